#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TARGET = 0.62
TOLERANCE = 0.01     # of the core area, either way
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01


def main():
    parser = argparse.ArgumentParser(description="Utilisation and outline of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--aspect", type=float, default=ASPECT)
    args = parser.parse_args()

    try:
        masters = netlist.read_lef(args.lef)
        design = netlist.read_def(args.def_file)
    except netlist.ReadError as error:
        print(f"UTILISATION FAIL: {error}")
        return 1

    # The core is the extent of the placement rows.
    rows = design["rows"]
    sites = netlist.read_sites(args.lef)
    if not rows:
        print("UTILISATION FAIL: the DEF has no rows")
        return 1
    for row in rows:
        if row["count_y"] != 1 or row["site"] not in sites:
            print(f"UTILISATION FAIL: row at y = {row['y']} um is not read (site {row['site']})")
            return 1
    core = [min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count_x"] * row["step_x"] for row in rows),
            max(row["y"] + sites[row["site"]][1] for row in rows)]

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0}
    unplaced = 0
    for component in design["components"].values():
        lef = masters.get(component["master"])
        if lef is None or lef["size"] is None:
            print(f"UTILISATION FAIL: no LEF view of {component['master']}")
            return 1
        if not component["placed"]:
            unplaced += 1
        if lef["class"] == "CORE SPACER":
            continue
        group = "macros" if lef["class"].startswith("BLOCK") else "taps" if lef["class"] == "CORE WELLTAP" else "cells"
        areas[group] += lef["size"][0] * lef["size"][1]
        counts[group] += 1
    if unplaced:
        print(f"UTILISATION FAIL: {unplaced} components are not placed")
        return 1

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    used = sum(areas.values())
    utilisation = used / core_area
    aspect = core_width / core_height

    print(f"die   {die_width:9.3f} x {die_height:9.3f} um  {die_width * die_height:10.1f} um2")
    print(f"core  {core_width:9.3f} x {core_height:9.3f} um  {core_area:10.1f} um2  aspect {aspect:.3f}")
    for group in areas:
        print(f"{group:6s} {counts[group]:8d}  {areas[group]:10.1f} um2  {100 * areas[group] / core_area:5.1f}%")
    failures = []
    if abs(utilisation - args.target) > args.tolerance:
        failures.append(f"utilisation {100 * utilisation:.1f}% against {100 * args.target:.0f}% "
                        f"+-{100 * args.tolerance:.0f}")
    if abs(aspect / args.aspect - 1) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.3f} against {args.aspect}")
    for failure in failures:
        print(f"UTILISATION FAIL: {failure}")
    if failures:
        return 1
    print(f"UTILISATION PASS: {100 * utilisation:.1f}% in {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
