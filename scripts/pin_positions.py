#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if start < 0 or end < 0:
        sys.exit(f"pin_positions: no PINS section in {path}")
    pins = []
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (direction and shape and placed) or entry.count("+ LAYER") != 1:
            sys.exit(f"pin_positions: cannot read pin {name}")
        if placed.group(3) != "N":
            sys.exit(f"pin_positions: pin {name} is placed {placed.group(3)}, only N is read")
        x0, y0, x1, y1 = [int(value) for value in shape.groups()[1:]]
        ox, oy = int(placed.group(1)), int(placed.group(2))
        box = [(ox + x0) / units, (oy + y0) / units, (ox + x1) / units, (oy + y1) / units]
        pins.append((name, direction.group(1).lower(), shape.group(1), box))
    return die, pins


def edge_of(box, die, grid):
    if abs(box[0] - die[0]) < grid:
        return "west"
    if abs(box[2] - die[2]) < grid:
        return "east"
    if abs(box[1] - die[1]) < grid:
        return "south"
    if abs(box[3] - die[3]) < grid:
        return "north"
    return None


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# RUNS AND GAPS
# Neighbouring pins of one bus with no gap between them form a run, given by its first and last
# bit, its span and its pitches. A gap is a stretch of the edge, its ends included, that holds no
# pin centre.
def print_runs(edge, items, length, gap):
    runs = []
    for centre, name, direction, layer, _, _ in sorted(items):
        bus, bit = bus_bit(name)
        if runs and runs[-1]["bus"] == bus and runs[-1]["direction"] == direction and centre - runs[-1]["last"] <= gap:
            run = runs[-1]
            run["pitches"].add(round(centre - run["last"], 3))
        else:
            run = {"bus": bus, "direction": direction, "layer": layer, "first": centre, "bits": [], "pitches": set()}
            runs.append(run)
        run["last"] = centre
        run["bits"].append(bit)
    for run in runs:
        bits = run["bits"]
        if bits[0] is None:
            label = run["bus"]
        elif len(bits) == 1:
            label = f"{run['bus']}[{bits[0]}]"
        elif bits == list(range(bits[0], bits[0] + len(bits))):
            label = f"{run['bus']}[{bits[0]}:{bits[-1]}] ascending"
        elif bits == list(range(bits[0], bits[0] - len(bits), -1)):
            label = f"{run['bus']}[{bits[0]}:{bits[-1]}] descending"
        else:
            label = f"{run['bus']}, {len(bits)} bits out of order"
        pitches = ", ".join(f"{pitch:.3f}" for pitch in sorted(run["pitches"])) or "-"
        print(f"  run {edge:5} {run['first']:9.3f} {run['last']:9.3f} {len(bits):4} {run['layer']:3} "
              f"{run['direction']:6} pitch {pitches:14} {label}")
    centres = [0.0] + sorted(item[0] for item in items) + [length]
    for low, high in zip(centres, centres[1:]):
        if high - low > gap:
            print(f"  gap {edge:5} {low:9.3f} {high:9.3f} {high - low:9.3f}")


def main():
    parser = argparse.ArgumentParser(description="Signal pin centres of a DEF by edge, as the integration notes give them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--grid", type=float, default=0.001, help="tolerance in um")
    parser.add_argument("--runs", action="store_true", help="also list runs of one bus and the gaps of each edge")
    parser.add_argument("--gap", type=float, default=1.0, help="least gap listed, in um")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # EDGES
    # West and east pins are listed by y, north and south pins by x, each with its size.
    rows = {"west": [], "east": [], "north": [], "south": []}
    for name, direction, layer, box in pins:
        edge = edge_of(box, die, args.grid)
        if edge is None:
            sys.exit(f"pin_positions: pin {name} does not touch the outline")
        centre = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        rows[edge].append((centre, name, direction, layer, box[2] - box[0], box[3] - box[1]))
    for edge, items in rows.items():
        print(f"{edge}: {len(items)} pins")
        for centre, name, direction, layer, width, height in sorted(items):
            print(f"  {edge:5} {centre:9.3f} {layer:3} {width:.3f} x {height:.3f} {direction:6} {name}")
        if args.runs:
            length = die[3] - die[1] if edge in ("west", "east") else die[2] - die[0]
            print_runs(edge, items, length, args.gap)


if __name__ == "__main__":
    main()
