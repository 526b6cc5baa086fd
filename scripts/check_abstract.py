#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class CheckError(Exception):
    pass


# LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstructions, pin = True, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstructions:
                    macro["obstructions"].append((layer, box))
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise CheckError(f"{path} line {number}: a shape outside any pin or obstruction")
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number} can't be read: {line.strip()}")
    if macro["size"] is None or not macro["pins"]:
        raise CheckError(f"{path} has no macro size or no pins")
    return macro


# DEF
ORIENTATIONS = {"N"}


def read_def(path, supply):
    layout = {"pins": {}, "straps": {net: [] for net in supply}, "die": None}
    units = None
    section = None
    pin = None
    net = None
    text = Path(path).read_text()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        # A section's END carries no semicolon, so it opens the next statement.
        while len(words) >= 2 and words[0] == "END" and words[1] != "DESIGN":
            if words[1] in ("PINS", "SPECIALNETS"):
                section = None
            words = words[2:]
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = tuple(value / units for value in values[:4])
        elif words[0] == "PINS":
            section = "pins"
        elif words[0] == "SPECIALNETS":
            section = "special"
        if section == "pins" and words[0] == "-":
            layout["pins"][words[1]] = read_def_pin(words, units, path)
        elif section == "special" and words[0] == "-" and words[1] in supply:
            layout["straps"][words[1]] += read_straps(words, units)
        if words[:2] == ["END", "DESIGN"]:
            break
    if units is None or layout["die"] is None or not layout["pins"]:
        raise CheckError(f"{path} has no units, die area or pins")
    return layout


def read_def_pin(words, units, path):
    pin = {"direction": None, "use": None, "shapes": []}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            corners = [float(words[index + n]) / units for n in (3, 4, 7, 8)]
            layers.append((words[index + 1], corners))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{path}: pin {words[1]} has orientation {orientation}, which is not read")
            for layer, (lx, ly, ux, uy) in layers:
                pin["shapes"].append((layer, (x + lx, y + ly, x + ux, y + uy)))
            layers = []
            index += 6
            continue
        index += 1
    if layers:
        raise CheckError(f"{path}: pin {words[1]} has shapes without a placement")
    return pin


# Straight special wires, each a path of two points with a width and no extension.
def read_straps(words, units):
    text = " ".join(words)
    straps = []
    pattern = r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)(?! \S*VIA)"
    for layer, width, x1, y1, x2, y2 in re.findall(pattern, text):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = float(width) / 2
        x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        straps.append((layer, tuple(value / units for value in box)))
    return straps


# GDS
def read_layer_map(path):
    text = Path(path).read_text()
    match = re.search(r"layer_map\(('[^)]*')\)", text)
    if not match:
        raise CheckError(f"no layer map in {path}")
    names = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", match.group(1)):
        names[name] = (int(layer), int(datatype))
    return names


def read_gds(path, layer_map, metals):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu

    def shapes(name):
        if name not in layer_map:
            raise CheckError(f"the layer map has no {name}")
        index = layout.find_layer(*layer_map[name])
        return [] if index is None else list(top.shapes(index).each())

    def box_of(shape):
        box = shape.bbox()
        return (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)

    die = [box_of(shape) for shape in shapes("DIEAREA")]
    if len(die) != 1:
        raise CheckError(f"{path} has {len(die)} die boxes")
    lx, ly = die[0][0], die[0][1]

    # Coordinates count from the die's lower left corner, as in the LEF.
    def local(shape):
        box = box_of(shape)
        return (box[0] - lx, box[1] - ly, box[2] - lx, box[3] - ly)

    result = {"size": (die[0][2] - lx, die[0][3] - ly), "labels": {}, "pins": {}, "metal": {}}
    for metal in metals:
        result["pins"][metal] = [local(shape) for shape in shapes(f"{metal}.PIN") if not shape.is_text()]
        result["metal"][metal] = [local(shape) for shape in shapes(metal) if shape.is_box() or shape.is_polygon() or shape.is_path()]
        for shape in shapes(f"{metal}.LABEL"):
            if shape.is_text():
                position = (shape.text_pos.x * scale - lx, shape.text_pos.y * scale - ly)
                result["labels"].setdefault(shape.text_string, []).append((metal, position))
    return result


# COMPARISON
def same_box(first, second, grid):
    return all(abs(a - b) <= grid + 1e-9 for a, b in zip(first, second))


def side_of(box, die, grid):
    lx, ly, ux, uy = die
    sides = [side for side, touches in (("west", abs(box[0] - lx) <= grid), ("east", abs(box[2] - ux) <= grid),
                                        ("south", abs(box[1] - ly) <= grid), ("north", abs(box[3] - uy) <= grid))
             if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def contains(box, point, grid):
    return box[0] - grid <= point[0] <= box[2] + grid and box[1] - grid <= point[1] <= box[3] + grid


def compare(lef, layout, gds, args):
    failures = []
    grid = args.grid
    lx, ly, ux, uy = layout["die"]
    die = (0.0, 0.0, ux - lx, uy - ly)

    def local(box):
        return (box[0] - lx, box[1] - ly, box[2] - lx, box[3] - ly)

    # SIZE
    gds_size = gds["size"]
    print(f"size: LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f}, DEF {die[2]:.3f} x {die[3]:.3f}, "
          f"GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um")
    if not same_box((0, 0, *lef["size"]), die, grid):
        failures.append(f"LEF size {lef['size']} differs from the DEF die {die[2:]}")
    if not same_box((0, 0, *gds_size), die, grid):
        failures.append(f"GDS die {gds_size} differs from the DEF die {die[2:]}")

    # NAMES
    lef_names, def_names, gds_names = set(lef["pins"]), set(layout["pins"]), set(gds["labels"])
    for name in sorted(def_names - lef_names):
        failures.append(f"{name} is a DEF pin and not in the LEF")
    for name in sorted(lef_names - def_names):
        failures.append(f"{name} is in the LEF and not a DEF pin")
    for name in sorted(def_names - gds_names):
        failures.append(f"{name} has no label in the GDS")
    for name in sorted(gds_names - def_names):
        failures.append(f"the GDS labels {name}, which is no DEF pin")

    # SIGNAL PINS
    placed = Counter()
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = lef["pins"][name], layout["pins"][name]
        if name in args.supply:
            continue
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if len(lef_pin["shapes"]) != 1 or len(def_pin["shapes"]) != 1:
            failures.append(f"{name}: {len(lef_pin['shapes'])} LEF shapes and {len(def_pin['shapes'])} DEF shapes, one each expected")
            continue
        (lef_layer, lef_box), (def_layer, def_box) = lef_pin["shapes"][0], def_pin["shapes"][0]
        def_box = local(def_box)
        lef_side, def_side = side_of(lef_box, die, grid), side_of(def_box, die, grid)
        placed[(lef_side, lef_layer)] += 1
        if lef_layer != def_layer:
            failures.append(f"{name}: layer {lef_layer} in the LEF, {def_layer} in the DEF")
        if lef_layer in args.supply_layers or lef_layer not in args.obstruct:
            failures.append(f"{name}: a signal pin on {lef_layer}")
        if lef_side != def_side or lef_side in ("inside", "corner"):
            failures.append(f"{name}: side {lef_side} in the LEF, {def_side} in the DEF")
        if not same_box(lef_box, def_box, grid):
            failures.append(f"{name}: LEF shape {lef_box} is off the DEF shape {def_box}")
        labels = gds["labels"].get(name, [])
        if len(labels) != 1:
            failures.append(f"{name}: {len(labels)} labels in the GDS")
            continue
        metal, position = labels[0]
        if metal != lef_layer:
            failures.append(f"{name}: labelled on {metal} in the GDS, on {lef_layer} in the LEF")
        shapes = [box for box in gds["pins"].get(metal, []) if contains(box, position, grid)]
        if not any(same_box(box, lef_box, grid) for box in shapes):
            failures.append(f"{name}: no GDS pin shape under its label matches the LEF shape {lef_box}")
    for (side, layer), count in sorted(placed.items()):
        print(f"signal pins: {count:4d} on the {side} edge, {layer}")

    # SUPPLY PINS
    for name in args.supply:
        if name not in lef["pins"] or name not in layout["pins"]:
            continue
        lef_pin = lef["pins"][name]
        expected_use = layout["pins"][name]["use"]
        if lef_pin["use"] != expected_use:
            failures.append(f"{name}: use {lef_pin['use']} in the LEF, {expected_use} in the DEF")
        def_shapes = [(layer, local(box)) for layer, box in layout["pins"][name]["shapes"]]
        def_shapes += [(layer, local(box)) for layer, box in layout["straps"][name] if layer in args.supply_layers
                       and not any(layer == pin_layer for pin_layer, _ in layout["pins"][name]["shapes"])]
        for layer in args.supply_layers:
            lef_boxes = [box for shape_layer, box in lef_pin["shapes"] if shape_layer == layer]
            def_boxes = [box for shape_layer, box in def_shapes if shape_layer == layer]
            print(f"supply pin {name}: {len(lef_boxes)} shapes on {layer} in the LEF, {len(def_boxes)} in the DEF")
            if not lef_boxes:
                failures.append(f"{name} has no pin shape on {layer}")
            unmatched = [box for box in lef_boxes if not any(same_box(box, other, grid) for other in def_boxes)]
            missing = [box for box in def_boxes if not any(same_box(box, other, grid) for other in lef_boxes)]
            if unmatched or missing:
                failures.append(f"{name} on {layer}: {len(unmatched)} LEF shapes not in the DEF, "
                                f"{len(missing)} DEF shapes not in the LEF")
            gds_boxes = gds["pins"].get(layer, []) + gds["metal"].get(layer, [])
            absent = [box for box in lef_boxes if not any(same_box(box, other, grid) for other in gds_boxes)]
            if absent:
                failures.append(f"{name} on {layer}: {len(absent)} LEF shapes have no equal shape in the GDS")
        for shape_layer, _ in lef_pin["shapes"]:
            if shape_layer not in args.supply_layers:
                failures.append(f"{name} has a pin shape on {shape_layer}")
                break
        for metal, position in gds["labels"].get(name, []):
            if not any(layer == metal and contains(box, position, grid) for layer, box in lef_pin["shapes"]):
                failures.append(f"{name}: its GDS label on {metal} lies on no LEF shape of the net")

    # OBSTRUCTIONS
    blocked = {layer for layer, box in lef["obstructions"] if same_box(box, die, grid)}
    layers = {layer for layer, _ in lef["obstructions"]}
    print(f"obstructions: {' '.join(sorted(layers))}")
    for layer in args.obstruct:
        if layer not in blocked:
            failures.append(f"the LEF does not block {layer} over the whole macro")
    for layer in sorted(layers - set(args.obstruct)):
        failures.append(f"the LEF blocks {layer}, which should stay open")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds the LEF abstract of the macro to its DEF and GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that the LEF must block")
    parser.add_argument("--supply", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--grid", type=float, required=True, help="tolerance in um")
    args = parser.parse_args()
    try:
        for path in (args.lef, args.def_file, args.gds, args.layer_map):
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, args.supply)
        gds = read_gds(args.gds, read_layer_map(args.layer_map), list(dict.fromkeys(args.obstruct + args.supply_layers)))
        failures = compare(lef, layout, gds, args)
    except CheckError as error:
        failures = [str(error)]
    except (ValueError, IndexError) as error:
        failures = [f"a view could not be read: {error}"]
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"VIEW ABSTRACT {'FAIL' if failures else 'PASS'}: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
