import argparse
import re
import sys
from pathlib import Path

# A flop's output pin and the level that it shows when the flop holds VALUE
OUTPUT_LEVEL = {"Q": lambda value: value, "QN": lambda value: 1 - value}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a netlist with a held control flop in which every gate that reads both "
                    "a register and the control sees the control's other level, and the register is held.")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist with the control already held")
    parser.add_argument("--control-tie", required=True, help="tie cell that holds the control flop's output")
    parser.add_argument("--register", required=True, help="instance name of the flop, as the netlist has it")
    parser.add_argument("--value", required=True, type=int, choices=(0, 1))
    parser.add_argument("--tie-high", required=True, help="CELL/PIN of the tie-high cell")
    parser.add_argument("--tie-low", required=True, help="CELL/PIN of the tie-low cell")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    instances = list(INSTANCE.finditer(text))
    by_name = {match.group(2).lstrip("\\"): match for match in instances}

    register = by_name.get(arguments.register)
    if register is None:
        sys.exit(f"ungate register: no instance {arguments.register} in {arguments.netlist}")
    register_pins = dict(PIN.findall(register.group(3)))
    outputs = [pin for pin in register_pins if pin in OUTPUT_LEVEL and register_pins[pin]]
    if len(outputs) != 1:
        sys.exit(f"ungate register: {arguments.register} has outputs {outputs}, not one Q or QN")
    register_net = register_pins[outputs[0]]

    tie = by_name.get(arguments.control_tie)
    if tie is None or not tie.group(1).startswith("TIE"):
        sys.exit(f"ungate register: no tie cell {arguments.control_tie} in {arguments.netlist}")
    control_net = list(dict(PIN.findall(tie.group(3))).values())[0]
    control_level = 1 if tie.group(1).startswith("TIEHI") else 0
    other = 1 - control_level

    # Gates that read both nets take the control's other level from a tie cell of their own.
    edits = []
    for match in instances:
        pins = dict(PIN.findall(match.group(3)))
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
        if register_net in inputs.values() and control_net in inputs.values():
            edits.append(match)
    if not edits:
        sys.exit(f"ungate register: no gate reads both {register_net} and {control_net}")

    cell, tie_pin = (arguments.tie_high if other else arguments.tie_low).split("/")
    level = OUTPUT_LEVEL[outputs[0]](arguments.value)
    hold_cell, hold_pin = (arguments.tie_high if level else arguments.tie_low).split("/")
    pieces = []
    last = 0
    for index, match in enumerate(sorted(edits + [register], key=lambda found: found.start())):
        pieces.append(text[last:match.start()])
        if match is register:
            pieces.append(f"  {hold_cell} held_register (.{hold_pin}({register_net}));\n")
        else:
            net = f"ungated_control_{index}"
            body = re.sub(r"\(\s*" + re.escape(control_net) + r"\s*\)", f"({net})", match.group(0))
            pieces.append(f"  wire {net};\n  {cell} ungated_tie_{index} (.{tie_pin}({net}));\n" + body)
        last = match.end()
    pieces.append(text[last:])
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(pieces))
    names = ", ".join(match.group(2) for match in edits)
    print(f"ungate register: {arguments.register} held at {arguments.value}; {len(edits)} gates that read it "
          f"see {control_net} at {other}: {names}")


if __name__ == "__main__":
    main()
