#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

# MACRO GROUPS
MACRO_GROUPS = {
    "fakeram_256x128": ("symbol banks", "bank", 0x9DB8DA, 0x4F6D9A),
    "fakeram_256x64": ("RE maps", "map", 0xA8CFA0, 0x4E7F48),
    "fakeram7_128x64": ("base sequence", "seq", 0xE2C08F, 0x9C7444),
    "fakeram7_64x256": ("DFT buffers", "DFT buf", 0xC4B0DC, 0x7E5C9C),
}

# SLICE GROUPS
SLICE_GROUPS = {
    "lanes": ("RE lanes", 0xE03131),
    "phase": ("phase to I/Q", 0xF08C00),
    "assembly": ("word assembly", 0x9C36B5),
    "dft_lanes": ("DFT lanes", 0x0C8599),
    "dft_operand": ("DFT operands", 0x1971C2),
    "dft_bank": ("DFT output banks", 0x74B816),
    "read_capture": ("read capture", 0x2F9E44),
    "output": ("IFFT output", 0xE64980),
}

# PIN INTERFACES
PIN_GROUPS = {
    "scheduler": ("scheduler", 0x1864AB),
    "encoder": ("encoder", 0x15AABF),
    "ifft": ("IFFT", 0xC92A2A),
    "configuration": ("configuration", 0x7048E8),
    "clocks": ("clocks, resets", 0xE8590C),
    "scan": ("scan", 0x495057),
}

# Standard-cell density by bin, from white to light grey-blue.
DENSITY_STEPS = [(0.15, 0xF1F3F6), (0.35, 0xE6EAF0), (0.55, 0xDAE0E8), (0.75, 0xCDD5E0), (2.0, 0xBFCAD8)]
DENSITY_BIN = 2.7

SLICE_CLOSING = 3.0
LABEL_SIZE = 6.0


def slice_group(group, register):
    if re.fullmatch(r"lane\d+", group):
        return "phase" if ".u_phase_iq." in register else "lanes"
    if re.fullmatch(r"dft_lane\d+", group):
        return "dft_lanes"
    if group in ("output", "output_fifo"):
        return "output"
    if group in ("assembly", "dft_operand", "dft_bank", "read_capture"):
        return group
    raise ValueError(f"slice group {group} of {register} has no colour")


def pin_group(name):
    if name in ("clk", "rst_n", "cfg_clk", "cfg_rst_n"):
        return "clocks"
    for prefix, group in (("desc_", "scheduler"), ("uci_", "encoder"), ("sym_strobe", "encoder"),
                          ("ifft_", "ifft"), ("cfg_", "configuration"), ("scan_", "scan")):
        if name.startswith(prefix):
            return group
    raise ValueError(f"pin {name} has no interface")


def blend(colour, share):
    parts = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    parts = [round(part * share + 255 * (1 - share)) for part in parts]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


# LEF AND DEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name is None or not words:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    rows = [[int(value) / scale for value in row.groups()] for row in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise ValueError(f"{path}: rows missing, or rows that are not single horizontal runs")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for item in section.group(2).split(";"):
        if not item.strip():
            continue
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if words[0] != "-" or not place:
            raise ValueError(f"{path}: component not placed or not read: {item.strip()[:80]}")
        components.append((words[1].replace("\\", ""), words[2], int(place.group(1)) / scale,
                           int(place.group(2)) / scale, place.group(3)))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = []
    for item in section.group(2).split(";"):
        if not item.strip():
            continue
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not place:
            raise ValueError(f"{path}: pin {name} is not placed")
        pins.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale))
    return [int(value) / scale for value in die.groups()], rows, components, pins


def read_plan(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    plan = []
    for line in lines[1:]:
        if line.strip():
            entry = dict(zip(header, line.split("\t")))
            box = [float(entry[key]) for key in ("slice_lx", "slice_ly", "slice_ux", "slice_uy")]
            plan.append((entry["register"], entry["group"], box))
    return plan


# DRAWING
TEXT_COLOUR = 0x212529


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    # Layers are listed in drawing order, so a later layer covers an earlier one.
    def layer(self, fill, frame=None, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return self.top.shapes(self.layout.layer(number, 0))

    # Every text takes the one text colour of the view, while its origin is marked with the layer's
    # frame colour. A text layer therefore gets the colour that it is drawn on as its frame.
    def text_layer(self, background):
        return self.layer(background, background, 2)

    def save(self, path, box, width, oversampling=3):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)

        # Line widths and text strokes scale with the picture, so that a wide picture is the
        # 480-pixel one enlarged.
        scale = width / 480
        height = round(width * box.height() / box.width())
        view.save_image_with_options(str(path), width, height, oversampling * scale, oversampling,
                                     1 / (oversampling * scale), box, False)


def micron_box(lx, ly, ux, uy):
    return db.Box(round(lx / DBU), round(ly / DBU), round(ux / DBU), round(uy / DBU))


def ring(box, width):
    outer = db.Region(micron_box(*box))
    return outer - outer.sized(-round(width / DBU))


def text(shapes, string, x, y, size, halign="left", vertical=False):
    label = db.Text(string, db.Trans(1 if vertical else 0, False, round(x / DBU), round(y / DBU)))
    label.size = round(size / DBU)
    label.font = 2
    label.halign = {"left": db.Text.HAlignLeft, "center": db.Text.HAlignCenter}[halign]
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)


# PNG NOTE
# The note names no date or host, so the file stays the same from run to run.
def add_note(path, note):
    data = Path(path).read_bytes()
    header_end = 8 + 8 + 13 + 4
    body = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    Path(path).write_bytes(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the final layout: macros, slices, pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--plan", required=True, help="slices.tsv written by the placement")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        die, rows, components, pins = read_def(args.def_file)
        plan = read_plan(args.plan)
        slices = {}
        for register, group, box in plan:
            slices.setdefault((slice_group(group, register), group), db.Region()).insert(micron_box(*box))
        pin_groups = [(name, x, y, pin_group(name)) for name, x, y in pins]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"floorplan picture: {error}")
        return 1
    if not plan:
        print("floorplan picture: the slice plan lists no register")
        return 1

    # The core is the extent of the placement rows.
    die_lx, die_ly, die_ux, die_uy = die
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = [min(row[0] for row in rows), heights[0], max(row[0] + row[2] * row[3] for row in rows),
            heights[-1] + row_height]
    drawing = Drawing()

    # CELL DENSITY
    bins = {}
    macros = []
    for name, master, x, y, _ in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            print(f"floorplan picture: no LEF view of {master}")
            return 1
        width, height = view["size"]
        if view["class"].startswith("BLOCK"):
            macros.append((name, master, x, y, width, height))
            continue
        if view["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        key = (int((x + width / 2 - die_lx) / DENSITY_BIN), int((y + height / 2 - die_ly) / DENSITY_BIN))
        bins[key] = bins.get(key, 0.0) + width * height
    density_layers = [drawing.layer(colour) for _, colour in DENSITY_STEPS]
    for (column, row), area in sorted(bins.items()):
        share = area / DENSITY_BIN ** 2
        step = next(index for index, (limit, _) in enumerate(DENSITY_STEPS) if share < limit)
        lx = die_lx + column * DENSITY_BIN
        ly = die_ly + row * DENSITY_BIN
        box = [max(lx, core[0]), max(ly, core[1]), min(lx + DENSITY_BIN, core[2]), min(ly + DENSITY_BIN, core[3])]
        density_layers[step].insert(micron_box(*box))

    # SLICES
    # Each group of the plan is outlined on its own, so that the lanes stand apart. Gaps narrower
    # than twice the closing, such as the unused high bits of a stage, are filled to keep a band
    # whole at this scale.
    fills = {key: drawing.layer(blend(colour, 0.25)) for key, (_, colour) in SLICE_GROUPS.items()}
    outlines = {key: drawing.layer(colour) for key, (_, colour) in SLICE_GROUPS.items()}
    closing = round(SLICE_CLOSING / DBU)
    for (key, group), region in sorted(slices.items()):
        band = region.merged().sized(closing).sized(-closing)
        fills[key].insert(band)
        outlines[key].insert(band - band.sized(-round(0.6 / DBU)))

    # MACROS
    macro_layers = {}
    macro_labels = {}
    for master, (_, _, fill, frame) in MACRO_GROUPS.items():
        macro_layers[master] = drawing.layer(fill, frame)
    for master, (_, _, fill, _) in MACRO_GROUPS.items():
        macro_labels[master] = drawing.text_layer(fill)
    for name, master, x, y, width, height in sorted(macros):
        if master not in MACRO_GROUPS:
            print(f"floorplan picture: macro {name} of {master} has no group")
            return 1
        macro_layers[master].insert(micron_box(x, y, x + width, y + height))
        macro_layers[master].insert(ring([x, y, x + width, y + height], 0.5))
        index = re.search(r"(\d+)\.u_mem$", name)
        label = MACRO_GROUPS[master][1] + (f" {index.group(1)}" if index else "")
        text(macro_labels[master], label, x + width / 2, y + height / 2, LABEL_SIZE, "center", height > width)

    # OUTLINES
    drawing.layer(0x868E96).insert(ring(core, 0.35))
    drawing.layer(0x343A40).insert(ring(die, 0.7))

    # PINS
    # Each pin is marked outside its edge, far wider than the pin itself. Clocks and resets get longer
    # marks, so that they stand out among the configuration pins.
    pin_layers = {key: drawing.layer(colour) for key, (_, colour) in PIN_GROUPS.items()}
    for name, x, y, group in pin_groups:
        length = 7.0 if group == "clocks" else 4.5
        half = 0.5
        if x <= die_lx + 0.5:
            box = [die_lx - length, y - half, die_lx, y + half]
        elif x >= die_ux - 0.5:
            box = [die_ux, y - half, die_ux + length, y + half]
        elif y <= die_ly + 0.5:
            box = [x - half, die_ly - length, x + half, die_ly]
        elif y >= die_uy - 0.5:
            box = [x - half, die_uy, x + half, die_uy + length]
        else:
            print(f"floorplan picture: pin {name} is not on the die edge")
            return 1
        pin_layers[group].insert(micron_box(*box))

    # LEGEND
    labels = drawing.text_layer(0xFFFFFF)
    line = 8.0
    top = die_ly - 14.0
    columns = [
        ("SRAM macros", [(label, fill, frame) for label, _, fill, frame in MACRO_GROUPS.values()]),
        ("register slices", [(label, blend(colour, 0.25), colour) for label, colour in SLICE_GROUPS.values()]),
        ("pins", [(label, colour, colour) for label, colour in PIN_GROUPS.values()]),
    ]
    column_width = (die_ux - die_lx) / 3
    for column, (heading, entries) in enumerate(columns):
        x = die_lx + column * column_width
        text(labels, heading, x, top, LABEL_SIZE)
        for row, (label, fill, frame) in enumerate(entries):
            y = top - (row + 1) * line
            drawing.layer(fill).insert(micron_box(x, y - 2.5, x + 8.0, y + 2.5))
            drawing.layer(frame).insert(ring([x, y - 2.5, x + 8.0, y + 2.5], 0.6))
            text(labels, label, x + 11.0, y, LABEL_SIZE)
    bottom = top - max(7, max(len(entries) for _, entries in columns)) * line - 4.0

    # DENSITY KEY AND SCALE BAR
    y = top - 5 * line
    for step, (_, colour) in enumerate(DENSITY_STEPS):
        drawing.layer(colour).insert(micron_box(die_lx + step * 4.0, y - 2.5, die_lx + (step + 1) * 4.0, y + 2.5))
    text(labels, "cell density", die_lx + 23.0, y, LABEL_SIZE)
    y = top - 7 * line + 2.0
    drawing.layer(TEXT_COLOUR).insert(micron_box(die_lx, y, die_lx + 50.0, y + 1.2))
    text(labels, "50 um", die_lx + 55.0, y + 0.6, LABEL_SIZE)

    frame = db.DBox(die_lx - 10.0, bottom - 4.0, die_ux + 10.0, die_uy + 10.0)
    drawing.save(args.png, frame, args.width)
    add_note(args.png, f"Drawn by flow/floorplan_picture.py from {Path(args.def_file).name} and "
                       f"{Path(args.plan).name}")
    print(f"floorplan picture: {len(macros)} macros, {len(plan)} sliced registers in {len(slices)} bands, "
          f"{len(pin_groups)} pins, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
