#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from floorplan_picture import MACRO_GROUPS, Drawing, add_note, micron_box, read_def, read_lef, ring, text

LABEL_SIZE = 6.0

# Each overflowed gcell edge is drawn as a square this wide, centred on its gcell, because a gcell
# is under a micron across and would not show at the picture's scale.
MARK_SIZE = 3.0
MARK_COLOURS = {"Horizontal": 0xE03131, "Vertical": 0x1971C2}

MARKER = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                    r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_markers(path):
    text_ = Path(path).read_text()
    markers = []
    for kind, nets, capacity, usage, _, lx, ly, ux, uy in MARKER.findall(text_):
        markers.append((kind, len(nets.split()), int(capacity), int(usage),
                        (float(lx) + float(ux)) / 2, (float(ly) + float(uy)) / 2))
    # Every marker of the report must be read, or the map would show less overflow than there is.
    if len(markers) != text_.count("violation type:"):
        raise ValueError(f"{path}: read {len(markers)} of {text_.count('violation type:')} markers")
    return markers


TOTAL_ROW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", re.M)


def last_overflow(path):
    """Edges over capacity in the last congestion table of the global route log."""
    text_ = Path(path).read_text()
    reports = text_.count("Final congestion report:")
    totals = TOTAL_ROW.findall(text_)
    if reports == 0 or len(totals) != reports:
        raise ValueError(f"{path}: {reports} congestion tables, {len(totals)} total rows read")
    return int(totals[-1][2])


def main():
    parser = argparse.ArgumentParser(description="Map of the global route's overflowed gcell edges.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--log", required=True,
                        help="log of the global route stage, whose last congestion table gives the count")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        die, _, components, _ = read_def(args.def_file)
        # The router writes the report only when edges are left over capacity, so a route that
        # ends clean leaves none. The log's last table must agree with the report, or with its
        # absence, so that a missing or stale report is never drawn as a clean route.
        overflow = last_overflow(args.log)
        if Path(args.report).exists():
            markers = read_markers(args.report)
            if len(markers) != overflow:
                raise ValueError(f"{args.report}: {len(markers)} edges, the log's last table {overflow}")
        elif overflow == 0:
            markers = []
        else:
            raise ValueError(f"no {args.report}, where the log's last table has {overflow} edges over capacity")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"congestion picture: {error}")
        return 1

    drawing = Drawing()
    die_lx, die_ly, die_ux, die_uy = die

    # MACROS
    macro_layer = drawing.layer(0xE9ECEF, 0x868E96)
    for name, master, x, y, _ in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            print(f"congestion picture: no LEF view of {master}")
            return 1
        if master in MACRO_GROUPS:
            width, height = view["size"]
            macro_layer.insert(micron_box(x, y, x + width, y + height))
    drawing.layer(0x343A40).insert(ring(die, 0.7))

    # OVERFLOW
    mark_layers = {kind: drawing.layer(colour) for kind, colour in MARK_COLOURS.items()}
    for kind, _, _, _, x, y in markers:
        half = MARK_SIZE / 2
        mark_layers[kind].insert(micron_box(x - half, y - half, x + half, y + half))

    # LEGEND
    labels = drawing.text_layer(0xFFFFFF)
    top = die_ly - 10.0
    text(labels, args.title, die_lx, top, LABEL_SIZE)
    for row, (kind, colour) in enumerate(MARK_COLOURS.items()):
        count = sum(1 for marker in markers if marker[0] == kind)
        y = top - (row + 1) * 8.0
        drawing.layer(colour).insert(micron_box(die_lx, y - 1.5, die_lx + 3.0, y + 1.5))
        text(labels, f"{kind.lower()} edges over capacity: {count}", die_lx + 6.0, y, LABEL_SIZE)
    bottom = top - 3 * 8.0

    frame = db.DBox(die_lx - 6.0, bottom - 2.0, die_ux + 6.0, die_uy + 6.0)
    drawing.save(args.png, frame, args.width)
    add_note(args.png, f"Drawn by flow/congestion_picture.py from {Path(args.report).name} "
                       f"and {Path(args.def_file).name}")
    print(f"congestion picture: {len(markers)} overflowed edges, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
