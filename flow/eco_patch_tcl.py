#!/usr/bin/env python3
import argparse
import json
import re
import sys

REFERENCE_KINDS = ("db", "new", "const")
SPECIAL = re.compile(r'([\s;$\[\]{}"\\])')


class PatchError(Exception):
    pass


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    return SPECIAL.sub(r"\\\1", text) if text else "{}"


# Hierarchical names from the netlist carry escaped brackets in the database, as
# u_uci_queue.dft_uci_data\[13\]$_DFF_P_, while port bits such as scan_in[0] do not.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


# CHECKS
def reference(where, pin, value, new_nets):
    if not isinstance(value, dict) or len(value) != 1:
        raise PatchError(f"{where} pin {pin}: a pin reference has exactly one of {', '.join(REFERENCE_KINDS)}")
    kind, target = next(iter(value.items()))
    if kind not in REFERENCE_KINDS:
        raise PatchError(f"{where} pin {pin}: unknown reference kind {kind}")
    if kind == "new" and target not in new_nets:
        raise PatchError(f"{where} pin {pin}: net {target} is not in the patch's nets")
    if kind == "const" and target not in (0, 1):
        raise PatchError(f"{where} pin {pin}: constant {target} is neither 0 nor 1")
    return [kind, database_name(target) if kind == "db" else target]


def pins(where, entry, new_nets):
    if not entry.get("pins"):
        raise PatchError(f"{where} has no pins")
    return [[pin, reference(where, pin, value, new_nets)] for pin, value in entry["pins"].items()]


def convert(patch):
    for key in ("nets", "cells", "registers", "rewire", "remove"):
        if not isinstance(patch.get(key), list):
            raise PatchError(f"the patch has no list '{key}'")
    new_nets = set(patch["nets"])
    if len(new_nets) != len(patch["nets"]):
        raise PatchError("a net is listed twice in 'nets'")
    names = [entry["name"] for entry in patch["cells"] + patch["registers"]]
    if len(set(names)) != len(names):
        raise PatchError("an instance name is given twice")

    cells = []
    for entry in patch["cells"]:
        where = f"cell {entry['name']}"
        cells.append([database_name(entry["name"]), entry["master"], pins(where, entry, new_nets),
                      [database_name(name) for name in entry.get("near", [])]])
    registers = []
    for entry in patch["registers"]:
        where = f"register {entry['name']}"
        like = entry.get("clock", {}).get("like")
        if not like:
            raise PatchError(f"{where} names no register in clock.like")
        registers.append([database_name(entry["name"]), entry["master"], pins(where, entry, new_nets),
                          database_name(like), [database_name(name) for name in entry.get("near", [])]])
    rewires = []
    for entry in patch["rewire"]:
        where = f"rewire of {entry['inst']}"
        rewires.append([database_name(entry["inst"]), entry["pin"], reference(where, entry["pin"], entry["net"], new_nets)])
    removed = [database_name(name) for name in patch["remove"]]
    if len(set(removed)) != len(removed):
        raise PatchError("an instance is listed twice in 'remove'")

    return (
        f"set eco_nets {tcl(sorted(new_nets))}\n"
        f"set eco_cells {tcl(cells)}\n"
        f"set eco_registers {tcl(registers)}\n"
        f"set eco_rewires {tcl(rewires)}\n"
        f"set eco_removed {tcl(removed)}\n"
    )


def main():
    parser = argparse.ArgumentParser(description="Writes an ECO patch file as Tcl lists for the layout steps.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    try:
        with open(args.patch) as stream:
            patch = json.load(stream)
        text = convert(patch)
    except (OSError, ValueError, KeyError, PatchError) as error:
        print(f"eco patch {args.patch}: {error}", file=sys.stderr)
        return 1
    with open(args.tcl, "w") as stream:
        stream.write(text)
    print(f"eco patch: {len(patch['nets'])} nets, {len(patch['cells'])} cells, {len(patch['registers'])} registers, "
          f"{len(patch['rewire'])} rewires, {len(patch['remove'])} removals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
