#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LIMIT = 0.28
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_in_use(args):
    if args.def_file:
        return [component["master"] for component in netlist.read_def(args.def_file)["components"].values()]
    module = netlist.flat_top(args.netlist, args.top)
    return [cell for cell, _ in module.instances.values()]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="ulrs_top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    try:
        masters = netlist.read_lef(args.lef)
        used = masters_in_use(args)
    except netlist.ReadError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1

    # Macros, taps, fill and decap are not counted as cells.
    counts = {name: 0 for name in VT_NAMES.values()}
    areas = dict(counts)
    skipped = 0
    for master in used:
        lef = masters.get(master)
        if lef is None:
            print(f"SLVT SHARE FAIL: no LEF view of {master}")
            return 1
        if not lef["class"].startswith("CORE") or lef["class"] in ("CORE WELLTAP", "CORE SPACER"):
            skipped += 1
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            print(f"SLVT SHARE FAIL: no threshold flavour in the name {master}")
            return 1
        vt = VT_NAMES[match.group(1)]
        counts[vt] += 1
        areas[vt] += lef["size"][0] * lef["size"][1]

    total = sum(counts.values())
    if total == 0:
        print("SLVT SHARE FAIL: no standard cells")
        return 1
    total_area = sum(areas.values())
    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s} {'area um2':>10s} {'share':>7s}")
    for vt in VT_NAMES.values():
        print(f"{vt:8s} {counts[vt]:8d} {100 * counts[vt] / total:6.1f}% {areas[vt]:10.1f} {100 * areas[vt] / total_area:6.1f}%")
    print(f"{'total':8s} {total:8d} {'':7s} {total_area:10.1f}   ({skipped} macros, taps and fill not counted)")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT SHARE {verdict}: {100 * share:.1f}% of cells, limit {100 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
