import argparse
import re
import sys
from pathlib import Path

# A flop's output pin and the level that it shows when the flop holds VALUE
OUTPUT_LEVEL = {"Q": lambda value: value, "QN": lambda value: 1 - value}


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a gate-level netlist in which one flop is replaced by a tie cell "
                    "that drives its output as if the flop held a constant.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--register", required=True, help="instance name of the flop, as the netlist has it")
    parser.add_argument("--value", required=True, type=int, choices=(0, 1))
    parser.add_argument("--tie-high", required=True, help="CELL/PIN of the tie-high cell")
    parser.add_argument("--tie-low", required=True, help="CELL/PIN of the tie-low cell")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    name = re.escape("\\" + arguments.register) + r"\s"
    instance = re.compile(r"^[ \t]*(\S+)[ \t]+" + name + r"\s*\((.*?)\);[ \t]*\n", re.S | re.M)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"hold_register: found {len(found)} instances named {arguments.register} in {arguments.netlist}")
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
    outputs = [pin for pin in pins if pin in OUTPUT_LEVEL and pins[pin]]
    if len(outputs) != 1:
        sys.exit(f"hold_register: {arguments.register} ({match.group(1)}) has outputs {outputs}, not one Q or QN")
    pin = outputs[0]
    level = OUTPUT_LEVEL[pin](arguments.value)
    cell, tie_pin = (arguments.tie_high if level else arguments.tie_low).split("/")

    tie = f"  {cell} held_{re.sub(r'[^A-Za-z0-9_]', '_', arguments.register)} (.{tie_pin}({pins[pin]}));\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:match.start()] + tie + text[match.end():])
    print(f"hold_register: {arguments.register} ({match.group(1)}) held at {arguments.value}, "
          f"{pin} net {pins[pin]} tied {level} by {cell}")


if __name__ == "__main__":
    main()
