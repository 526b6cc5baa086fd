#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BANK = "fakeram_256x128"
MACRO_COUNTS = {"fakeram_256x128": 8, "fakeram_256x64": 2, "fakeram7_128x64": 1, "fakeram7_64x256": 2}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 0.3  # um; snapping to sites and tracks
PIN_EDGES = [
    (r"desc_.*|uci_.*|sym_strobe", "west"),
    (r"ifft_.*", "east"),
    (r"cfg_.*|clk|rst_n", "north"),
    (r"scan_.*", "south"),
]
SCAN_CHAINS = {"clk": 16, "cfg_clk": 1}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24} {detail}")
        self.failures += not passed


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"size": (0, 0), "class": "", "pins": {}})
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "", "rect": None})
            elif words[0] == "END" and words[1:2] == [name]:
                macro = pin = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return masters


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    routed_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    special_layers = {}
    for item in statements(text, "SPECIALNETS"):
        special_layers[item.split()[1]] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers}


def unescape(name):
    return name.replace("\\", "")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def read_make_variables(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


# CHECKS
def check_outline(report, design, core, numbers, aspect):
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("core aspect", abs(width / height - aspect) < 0.01,
                 f"{width:.2f} x {height:.2f} um, {width / height:.3f} against {aspect}")
    die = design["die"]
    inside = die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]
    report.check("core inside die", inside, f"die {die[2]:.2f} x {die[3]:.2f} um")
    sized = (numbers["cell_area"] + numbers["tap_area"] + numbers["macro_area"]) / (width * height)
    report.check("sizing utilisation", abs(sized - numbers["utilisation"]) < 0.01,
                 f"{100 * sized:.1f}% of synthesized cells, taps and macros against {100 * numbers['utilisation']:.0f}%")


def check_utilisation(report, design, masters, core, ceiling):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check("cell views", False, f"no LEF for {component['master']}")
            return
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    placed = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check("placed utilisation", placed <= ceiling, f"{100 * placed:.1f}% with cells, taps and macros, ceiling {100 * ceiling:.0f}%")


def check_macros(report, design, masters, core, halo):
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    report.check("macro count", counts == MACRO_COUNTS, ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    unplaced = [unescape(name) for name, c in macros.items() if c["location"] is None]
    report.check("macros placed", not unplaced, ", ".join(unplaced) or f"{len(macros)} placed")
    if unplaced:
        return {}
    boxes = {name: box(c, masters) for name, c in macros.items()}

    turned = [f"{unescape(n)} {ORIENTATIONS[c['orient']]}" for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    report.check("macro orientation", not turned, ", ".join(turned) or "all R0 or MY")

    banks = sorted((boxes[n][0], c["orient"]) for n, c in macros.items() if c["master"] == BANK)
    pairs = [orient for _, orient in banks] == ["N", "FN"] * (len(banks) // 2)
    report.check("bank pairs", pairs, "west to east " + " ".join(ORIENTATIONS[o] for _, o in banks))
    bank_bottoms = {round(boxes[n][1], 3) for n, c in macros.items() if c["master"] == BANK}
    report.check("bank row on south edge", bank_bottoms == {round(core[1], 3)},
                 f"bank rows at {sorted(bank_bottoms)} um, core edge {core[1]:.2f} um")
    row_east = max(boxes[n][2] for n, c in macros.items() if c["master"] == BANK)

    outside = [unescape(n) for n, b in boxes.items()
               if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    report.check("macros inside core", not outside, ", ".join(outside) or "all inside")

    crowded = []
    loose = []
    for name, b in boxes.items():
        others = [gap(b, other) for other_name, other in boxes.items() if other_name != name]
        if min(others) < halo - 1e-3:
            crowded.append(unescape(name))
        at_edge = min(b[0] - core[0], b[1] - core[1], core[2] - b[2], core[3] - b[3]) <= TOLERANCE
        at_halo = any(abs(g - halo) <= TOLERANCE for g in others)
        if not (at_edge or at_halo):
            loose.append(unescape(name))
    report.check("macro spacing", not crowded, ", ".join(crowded) or f"no two macros closer than the {halo} um halo")
    report.check("macro anchoring", not loose, ", ".join(loose) or "each touches a core edge or another macro's halo")

    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        cell = box(component, masters)
        for macro_box in boxes.values():
            keep_out = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if cell[0] < keep_out[2] - 1e-3 and cell[2] > keep_out[0] + 1e-3 and cell[1] < keep_out[3] - 1e-3 and cell[3] > keep_out[1] + 1e-3:
                intruders.append(unescape(name))
                break
    report.check("macro keep-outs", not intruders, ", ".join(intruders[:5]) or f"no cell within {halo} um of a macro")
    return {"boxes": boxes, "row_west": min(boxes[n][0] for n, c in macros.items() if c["master"] == BANK),
            "row_east": row_east, "bank": next(n for n, c in macros.items() if c["master"] == BANK)}


def check_pins(report, design, masters, macro_info, min_layer, max_layer):
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        base = unescape(name)
        edge = next((side for pattern, side in PIN_EDGES if re.fullmatch(pattern, base.split("[")[0])), None)
        if pin["location"] is None:
            misplaced.append(f"{base} unplaced")
            continue
        x, y = pin["location"]
        sides = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        if edge is None or sides[edge] > 1.0:
            misplaced.append(f"{base} {min(sides, key=sides.get)}")
        elif edge == "south" and macro_info and x > macro_info["row_west"]:
            misplaced.append(f"{base} under the bank row")
    report.check("pin sides", not misplaced, ", ".join(misplaced[:6]) or f"{len(signal_pins)} signal pins on their edges")

    if macro_info:
        bank = design["components"][macro_info["bank"]]
        pins = masters[BANK]["pins"]
        off = []
        for bit in range(128):
            pin = signal_pins.get(f"ifft_data\\[{bit}\\]") or signal_pins.get(f"ifft_data[{bit}]")
            rect = pins[f"rd_out[{bit}]"]["rect"]
            target = bank["location"][1] + (rect[1] + rect[3]) / 2
            if pin is None or pin["location"] is None or abs(pin["location"][1] - target) > 0.1:
                off.append(str(bit))
        report.check("ifft pin heights", not off, f"bits {', '.join(off[:8])} off" if off else "each data bit at its rd_out height")

    layers = sorted({pin["layer"] for pin in signal_pins.values() if pin["layer"]})
    report.check("pin layers", all(layer_index(l) in range(layer_index(min_layer), layer_index(max_layer) + 1) for l in layers),
                 f"signal pins on {', '.join(layers)}")
    supply = sorted({pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")})
    report.check("supply pin layers", supply == ["M9"], f"supply pins on {', '.join(supply) or 'none'}")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else -1


def check_layers(report, design, variables):
    low, high = variables.get("MIN_ROUTING_LAYER"), variables.get("MAX_ROUTING_LAYER")
    report.check("routing layer settings", (low, high) == ("M2", "M7"), f"signals on {low} to {high}")
    signal = sorted(design["routed_layers"])
    above = [layer for layer in signal if layer_index(layer) > 7]
    report.check("signal wiring", not above, f"signal wires on {', '.join(signal) or 'no layer yet'}")
    strap_nets = sorted(net for net, layers in design["special_layers"].items() if {"M8", "M9"} & layers)
    report.check("M8 and M9 supply only", strap_nets == ["VDD", "VSS"], f"M8 and M9 carry {', '.join(strap_nets) or 'nothing'}")


def check_scan(report, design, masters):
    components = design["components"]
    pin_net = {}
    loads = {}
    ports = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                ports.setdefault(net, []).append(unescape(pin))
                continue
            pin_net[(instance, pin)] = net
            if masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "INPUT":
                loads.setdefault(net, []).append((instance, pin))
    port_net = {port: net for net, names in ports.items() for port in names}

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return instance
        return None

    # The clock port behind a clock pin, through buffers, inverters and clock gates.
    def clock_root(net):
        for _ in range(64):
            if net in ports:
                return ports[net][0]
            instance = driver(net)
            if instance is None:
                return None
            master = components[instance]["master"]
            if not master.startswith(("ICG", "BUF", "HB", "INV", "CKINV")):
                return None
            net = pin_net.get((instance, "CLK" if master.startswith("ICG") else "A"))
        return None

    # Scan inputs and scan output ports that a net reaches, through the buffers and inverter pairs that repair added.
    def next_in_chain(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            found += [f"port {name}" for name in ports.get(current, []) if name.startswith("scan_out")]
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    found.append(instance)
                elif pin == "A" and components[instance]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                    pending.append(pin_net.get((instance, "Y")))
        return found

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = set()
    faults = []
    counts = {}
    chain = 0
    while f"scan_in[{chain}]" in port_net:
        members = []
        reached = next_in_chain(port_net[f"scan_in[{chain}]"])
        while len(reached) == 1 and not reached[0].startswith("port ") and reached[0] not in members:
            members.append(reached[0])
            reached = next_in_chain(pin_net.get((reached[0], "QN")))
        if reached != [f"port scan_out[{chain}]"]:
            faults.append(f"chain {chain} ends at {', '.join(unescape(r) for r in reached) or 'nothing'}")
        roots = {clock_root(pin_net.get((member, "CLK"))) for member in members}
        if len(roots) == 1:
            root = roots.pop()
            counts[root] = counts.get(root, 0) + 1
        else:
            faults.append(f"chain {chain} mixes clocks {', '.join(sorted(str(r) for r in roots))}")
        if members and "sync_stage1" in members[-1]:
            faults.append(f"chain {chain} ends on {unescape(members[-1])}")
        chained.update(members)
        chain += 1
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops in no chain")
    summary = ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))
    report.check("scan chains", not faults and counts == SCAN_CHAINS,
                 "; ".join(faults[:4]) or f"{summary}, {len(chained)} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by flow/floorplan.py")
    parser.add_argument("--numbers", required=True, help="floorplan.tcl written by flow/floorplan.py")
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--ceiling", type=float, default=0.70, help="placed utilisation")
    args = parser.parse_args()

    report = Report()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    variables = read_make_variables(args.config)
    core = [float(v) for v in read_make_variables(args.floorplan)["CORE_AREA"].split()]
    numbers = {m.group(1): float(m.group(2)) for m in re.finditer(r"^\s+(\w+) ([-0-9.eE+]+)", Path(args.numbers).read_text(), re.M)}
    halo = float(variables["MACRO_ROWS_HALO_X"])

    check_outline(report, design, core, numbers, args.aspect)
    check_utilisation(report, design, masters, core, args.ceiling)
    macro_info = check_macros(report, design, masters, core, halo)
    check_pins(report, design, masters, macro_info, variables["MIN_ROUTING_LAYER"], variables["MAX_ROUTING_LAYER"])
    check_layers(report, design, variables)
    check_scan(report, design, masters)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
