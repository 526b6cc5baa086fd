import argparse
import fnmatch
import json
import sys
from pathlib import Path


# The rewire of one endpoint is left out. No cell is removed either, so that the endpoint keeps the
# release 1.1 logic that drove it.
def drop_rewire(patch, pattern, pin):
    dropped = [rewire for rewire in patch["rewire"] if fnmatch.fnmatchcase(rewire["inst"], pattern) and rewire["pin"] == pin]
    if len(dropped) != 1:
        sys.exit(f"fault patch: {len(dropped)} rewires match {pattern}/{pin}")
    patch["rewire"].remove(dropped[0])
    kept = len(patch["remove"])
    patch["remove"] = []
    return f"{dropped[0]['inst']}/{pin} keeps its release 1.1 net, and the {kept} cells that the patch removes stay"


# A new flop's data input takes its own inverted output, so that its load and reset logic is lost.
def loop_register(patch, pattern):
    found = [register for register in patch["registers"] if fnmatch.fnmatchcase(register["name"], pattern)]
    if len(found) != 1:
        sys.exit(f"fault patch: {len(found)} new registers match {pattern}")
    pins = found[0]["pins"]
    if "QN" not in pins or "D" not in pins:
        sys.exit(f"fault patch: {found[0]['name']} has pins {sorted(pins)}, not D and QN")
    pins["D"] = dict(pins["QN"])
    return f"{found[0]['name']}/D now reads its own QN net {pins['QN']}"


# Pin-compatible cells of another function
SWAPS = {"OAI21": "AOI21", "AOI21": "OAI21", "AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}


# The patch cell that reads the outputs of two new flops takes a cell of another function.
def swap_reader(patch, patterns):
    nets = []
    for pattern in patterns:
        found = [register for register in patch["registers"] if fnmatch.fnmatchcase(register["name"], pattern)]
        if len(found) != 1:
            sys.exit(f"fault patch: {len(found)} new registers match {pattern}")
        outputs = [found[0]["pins"][pin] for pin in ("Q", "QN") if pin in found[0]["pins"]]
        nets.append(outputs)
    readers = [cell for cell in patch["cells"]
               if all(any(net in cell["pins"].values() for net in outputs) for outputs in nets)]
    if len(readers) != 1:
        sys.exit(f"fault patch: {len(readers)} patch cells read both registers")
    cell = readers[0]
    family, _, rest = cell["master"].partition("x")
    if family not in SWAPS:
        sys.exit(f"fault patch: no swap for {cell['master']} of {cell['name']}")
    old = cell["master"]
    cell["master"] = SWAPS[family] + "x" + rest
    return f"{cell['name']} is now {cell['master']} in place of {old}"


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of an ECO patch with one fault.")
    parser.add_argument("--patch", required=True, type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop-rewire", metavar="INST/PIN", help="rewire to leave out, INST a glob pattern")
    fault.add_argument("--loop-register", metavar="INST", help="new flop whose D reads its QN, a glob pattern")
    fault.add_argument("--swap-reader", nargs=2, metavar="INST", help="two new flops whose common reader is swapped")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    patch = json.loads(arguments.patch.read_text())
    if arguments.drop_rewire:
        pattern, _, pin = arguments.drop_rewire.rpartition("/")
        message = drop_rewire(patch, pattern, pin)
    elif arguments.loop_register:
        message = loop_register(patch, arguments.loop_register)
    else:
        message = swap_reader(patch, arguments.swap_reader)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(patch, indent=1) + "\n")
    print(f"fault patch: {message}")


if __name__ == "__main__":
    main()
