#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP_COLOURS = {
    "assembly": 0xFFD400,
    "output": 0xFF4040,
    "dft_operand": 0x40C0FF,
    "dft_bank": 0xFF8000,
}
LANE_COLOURS = [0x40E040, 0xE040E0, 0x40E0E0, 0xE08040]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def def_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;", re.S)
    cells = {}
    for name, master, x, y, orient in pattern.findall(section):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


def read_plan(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    plan = []
    for line in lines[1:]:
        if line.strip():
            row = dict(zip(header, line.split("\t")))
            for key in ("x", "y", "slice_lx", "slice_ly", "slice_ux", "slice_uy"):
                row[key] = float(row[key])
            plan.append(row)
    return plan


def colour(group):
    if group in GROUP_COLOURS:
        return GROUP_COLOURS[group]
    match = re.search(r"(\d+)$", group)
    return LANE_COLOURS[int(match.group(1)) % len(LANE_COLOURS)] if match else 0xFFFFFF


def draw(path, die, cells, sizes, plan, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    scale = 1000
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    sliced = {row["register"]: row["group"] for row in plan}
    top.shapes(layer("die")).insert(db.Box(0, 0, int(die[2] * scale), int(die[3] * scale)))
    for name, (master, x, y, _) in cells.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        key = "macro" if h > 1.0 else sliced.get(name, "cell")
        top.shapes(layer(key)).insert(db.Box(int(x * scale), int(y * scale), int((x + w) * scale), int((y + h) * scale)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"die": 0x303030, "macro": 0x909090, "cell": 0x2C4468}
    for key, index in layers.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = node.frame_color = styles.get(key, colour(key))
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    height = int(width * die[3] / die[2])
    view.zoom_box(db.DBox(0, 0, die[2], die[3]))
    view.save_image(str(path), width, height)


def main():
    parser = argparse.ArgumentParser(description="Offset of each sliced register from its planned slice position.")
    parser.add_argument("--plan", required=True, help="slices.tsv written by the placement")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", help="PNG of the layout with the slices coloured")
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = def_components(args.def_file)
    plan = read_plan(args.plan)
    if not plan:
        sys.exit("slice_report.py: the plan lists no register")

    # OFFSETS
    # A register is inside its slice when its centre lies in the slice box.
    rows = []
    missing = []
    outside = []
    groups = {}
    for entry in plan:
        name = entry["register"]
        if name not in cells or cells[name][0] not in sizes:
            missing.append(name)
            continue
        master, x, y, _ = cells[name]
        w, h = sizes[master]
        centre_x = x + w / 2
        centre_y = y + h / 2
        dx = x - entry["x"]
        dy = y - entry["y"]
        inside = entry["slice_lx"] <= centre_x <= entry["slice_ux"] and entry["slice_ly"] <= centre_y <= entry["slice_uy"]
        if not inside:
            outside.append(name)
        stats = groups.setdefault(entry["group"], [0, 0.0, 0.0, 0])
        stats[0] += 1
        stats[1] = max(stats[1], abs(dx))
        stats[2] = max(stats[2], abs(dy))
        stats[3] += 0 if inside else 1
        rows.append(f"{name:70} {entry['group']:12} {entry['slice']:26} {dx:8.3f} {dy:8.3f} {'yes' if inside else 'NO'}")

    # REPORT
    lines = [f"{'group':12} {'registers':>9} {'max dx um':>10} {'max dy um':>10} {'outside':>8}"]
    for group in sorted(groups):
        count, max_dx, max_dy, out = groups[group]
        lines.append(f"{group:12} {count:9d} {max_dx:10.3f} {max_dy:10.3f} {out:8d}")
    lines.append(f"{'all':12} {len(rows):9d} {'':10} {'':10} {len(outside):8d}")
    lines.append(f"missing from the layout: {len(missing)}")
    lines.extend(f"  {name}" for name in missing)
    lines.append("")
    lines.append(f"{'register':70} {'group':12} {'slice':26} {'dx um':>8} {'dy um':>8} inside")
    lines.extend(rows)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(groups) + 3]))

    if args.picture:
        draw(args.picture, die, cells, sizes, plan, args.width)

    if missing or outside:
        print(f"SLICE OFFSETS FAIL: {len(outside)} registers outside their slices, {len(missing)} missing")
        return 1
    print(f"SLICE OFFSETS PASS: {len(rows)} registers inside their slices")
    return 0


if __name__ == "__main__":
    sys.exit(main())
