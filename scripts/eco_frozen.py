import argparse
import json
import re
import sys
from pathlib import Path

HEADER = """\
# Written by make eco-frozen (scripts/eco_frozen.py) from the ECO patch and the report of the
# ECO's last layout step; not edited by hand. The removed cells drive nothing once the changed
# endpoints are rewired, the added flops are the new registers, and the added clock buffers are
# the new leaves that clock them alone.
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
    parser.add_argument("--clock-leaves", required=True, type=Path, help="new clock leaves of the place step")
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

    rows = arguments.clock_leaves.read_text().splitlines()
    if not rows or not rows[0].startswith("leaf\t"):
        sys.exit(f"eco_frozen: no table of clock leaves in {arguments.clock_leaves}")
    leaves = sorted(row.split("\t")[0] for row in rows[1:] if row.strip())
    if not leaves:
        sys.exit(f"eco_frozen: {arguments.clock_leaves} lists no clock leaf")

    text = HEADER + "[frozen]\nexcept = [\n" + quoted(removed + added + leaves) + "\n]\n"
    arguments.out.write_text(text)
    print(f"eco_frozen: {len(removed)} removed cells, {len(added)} added flops and {len(leaves)} clock leaves "
          f"in {arguments.out}")


if __name__ == "__main__":
    main()
