#!/usr/bin/env python3
"""Fails CI on router DRC violations or negative slack of the routed layout that the pending list
does not name."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.append(words[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or fnmatchcase_prefix(key, item) for key in keys)


def fnmatchcase_prefix(key, item):
    # A row NAME:CHECK covers every item of that check.
    return key.count(":") == 1 and item.startswith(key + ":")


def worst_slacks(path):
    text = Path(path).read_text()
    slacks = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)\s*$", text, re.MULTILINE)
        if not match:
            sys.exit(f"LAYOUT GATE FAIL: no 'worst slack {kind}' line in {path}")
        slacks[kind] = float(match.group(1))
    return slacks


def drc_count(path):
    text = Path(path).read_text()
    count = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if text.strip() and count == 0:
        sys.exit(f"LAYOUT GATE FAIL: {path} holds text but no violation line that could be read")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="final timing report of the flow")
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--name", default="ulrs")
    args = parser.parse_args()

    for path in [args.timing, args.pending, *args.drc]:
        if not Path(path).is_file():
            sys.exit(f"LAYOUT GATE FAIL: missing {path}")
    keys = pending_keys(args.pending)

    failures = []
    slacks = worst_slacks(args.timing)
    for kind, check in (("max", "setup"), ("min", "hold")):
        slack = slacks[kind]
        state = "met" if slack >= 0 else "listed" if listed(keys, f"{args.name}:slack:{check}") else "FAIL"
        print(f"{check:6s} worst slack {slack:8.2f} ps  {state}")
        if state == "FAIL":
            failures.append(f"{check} slack {slack} ps")
    for path in args.drc:
        count = drc_count(path)
        state = "clean" if count == 0 else "listed" if listed(keys, f"{args.name}:routing") else "FAIL"
        print(f"router DRC {count:6d}  {path}  {state}")
        if state == "FAIL":
            failures.append(f"{count} router DRC violations in {path}")

    if failures:
        print("LAYOUT GATE FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("LAYOUT GATE PASS")


if __name__ == "__main__":
    main()
