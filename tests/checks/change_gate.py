import argparse
import re
import sys
from pathlib import Path

# Pin-compatible swaps that change the function of a gate.
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "XOR2x2": "XNOR2x2"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cell", default="AND2x2", choices=sorted(SWAPS))
    parser.add_argument("--skip", type=int, default=0, help="instances of the cell to pass over first")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    pattern = re.compile(r"^(\s*)" + arguments.cell + r"(_ASAP7_75t_(?:L|R|SL))(\s+)(\S+)(\s*\()", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) <= arguments.skip:
        sys.exit(f"change gate: {len(matches)} instances of {arguments.cell} in {arguments.netlist}")
    match = matches[arguments.skip]
    new_master = SWAPS[arguments.cell] + match.group(2)
    changed = text[:match.start()] + match.group(1) + new_master + match.group(3) + match.group(4) + match.group(5) \
        + text[match.end():]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(changed)
    print(f"change gate: {match.group(4)} is now {new_master} in place of {arguments.cell}{match.group(2)}")


if __name__ == "__main__":
    main()
