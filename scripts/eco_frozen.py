import argparse
import json
import re
import sys
from pathlib import Path

HEADER = """\
# Written by make eco-frozen (scripts/eco_frozen.py) from the ECO patch and the report of the
# ECO's last layout step; not edited by hand. The removed cells drive nothing once the changed
# endpoints are rewired, and the added flops are the new registers on existing clock leaves.
"""


# Names that the report lists under a heading such as 'cells removed  109', one indented name a line.
def listed(report, heading):
    names = []
    inside = False
    for line in report.read_text().splitlines():
        if re.match(rf"^{heading}\s+\d+\s*$", line):
            inside = True
            continue
        if inside and line.startswith("  "):
            names.append(line.strip())
        elif inside:
            break
    if not inside:
        sys.exit(f"eco_frozen: no '{heading}' in {report}")
    return names


def quoted(names):
    return ",\n".join(f'  "{name}"' for name in names)


def main():
    parser = argparse.ArgumentParser(description="Writes the except list of the ECO's frozen table.")
    parser.add_argument("--patch", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="report of the last layout step")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    patch = json.loads(arguments.patch.read_text())
    removed = sorted(name.replace("\\", "") for name in listed(arguments.report, "cells removed"))
    added = sorted(register["name"] for register in patch["registers"])
    if not removed and not patch["remove"]:
        sys.exit("eco_frozen: the patch removes no cell, which the report should show")
    missing = sorted(set(patch["remove"]) - set(removed))
    if missing:
        sys.exit(f"eco_frozen: {len(missing)} cells of the patch's remove list are still placed, such as {missing[0]}")

    text = HEADER + "[frozen]\nexcept = [\n" + quoted(removed + added) + "\n]\n"
    arguments.out.write_text(text)
    print(f"eco_frozen: {len(removed)} removed cells and {len(added)} added flops in {arguments.out}")


if __name__ == "__main__":
    main()
