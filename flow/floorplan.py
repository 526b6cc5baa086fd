#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_WIDTH = 0.108
TAP_DISTANCE = 25.0
SCAN_FLOP_AREA = 1.35 * ROW_HEIGHT  # SDFHx1
SELECT_AREA = 0.13  # 2-to-1 select, one bit

BANK_MASTER = "fakeram_256x128"
MAP_MASTER = "fakeram_256x64"
DFT_MASTER = "fakeram7_64x256"
FIFO_WIDTH = 135  # data, port, symbol and last
DFT_STRIP_ROWS = 72  # 36 rows of I and 36 of Q
DFT_BANK_ROWS = 32  # one row a sample bit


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


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def lane_registers(path, unit):
    registers = {}
    pattern = re.compile(rf"^\s*(?:DFF|SDF)\w*\s+\\{re.escape(unit)}\.g_lane\[(\d+)\]\.", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        registers[match.group(1)] = registers.get(match.group(1), 0) + 1
    if not registers:
        sys.exit(f"floorplan.py: no lane registers of {unit} in the netlist")
    return registers


def operand_registers(path):
    pattern = re.compile(r"^\s*(?:DFF|SDF)\w*\s+\\u_dft_engine\.(?:u_operand\.stream|u_operand\.first|sweep_word)\[", re.M)
    count = len(pattern.findall(Path(path).read_text()))
    if count == 0:
        sys.exit("floorplan.py: no DFT operand registers in the netlist")
    return count


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description="Core size and channel widths from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilisation", type=float, default=0.62)
    parser.add_argument("--aspect", type=float, default=1.6, help="core width over height")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core edge, um")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="hold a released core instead of sizing one, um")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--channel-density", type=float, default=0.6)
    parser.add_argument("--repair-growth", type=float, default=0.04,
                        help="standard-cell area that placement repair adds, as a share")
    parser.add_argument("--read-stages", type=int, default=2, help="registers behind each bank read port")
    parser.add_argument("--fifo-entries", type=int, default=4, help="output FIFO words in the east channel")
    parser.add_argument("--dft-strip-lanes", type=int, default=4, help="DFT lanes abreast in one strip")
    parser.add_argument("--make", required=True, help="make include to write")
    parser.add_argument("--tcl", required=True, help="Tcl numbers to write")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    unknown = sorted(name for name in masters if name not in sizes)
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(unknown[:5])}")

    # AREAS
    macro_names = [name for name in masters if not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))]
    macro_area = sum(masters[name] * sizes[name][0] * sizes[name][1] for name in macro_names)
    cell_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in masters.items() if name not in macro_names)

    # The scan swap turns every plain flop into the scan flop of the same drive and Vt, and the
    # repair after placement adds buffers and sizes cells up. The core is sized for both, so that
    # the placed utilisation lands on the target.
    scan_growth = 0.0
    for name, count in masters.items():
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$", name)
        if match:
            scan_name = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            scan_growth += count * (sizes[scan_name][0] - sizes[name][0]) * sizes[name][1]
    cell_area = (cell_area + scan_growth) * (1 + args.repair_growth)

    # CORE
    # Taps depend on the row count, so the core is sized twice.
    tap_area = 0.0
    for _ in range(2):
        core_area = (cell_area + tap_area + macro_area) / args.utilisation
        height = math.sqrt(core_area / args.aspect)
        width = height * args.aspect
        rows = height / ROW_HEIGHT
        tap_area = rows * (width / TAP_DISTANCE + 2) * TAP_WIDTH * ROW_HEIGHT
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)

    # A released block keeps its outline, so that the pins and keep-clear bands at the top stand.
    # The utilisation target then gives way, within the checks' tolerance.
    if args.core:
        width = snap(args.core[0], SITE_WIDTH)
        height = snap(args.core[1], ROW_HEIGHT)
        rows = height / ROW_HEIGHT
        tap_area = rows * (width / TAP_DISTANCE + 2) * TAP_WIDTH * ROW_HEIGHT
    margin = snap(args.margin, ROW_HEIGHT)

    # CHANNELS
    # Each channel holds the read registers at its macros' pins, their balancing stages and the
    # gates around them, at a modest density. The east channel also holds the output FIFO.
    bank_height = sizes[BANK_MASTER][1]
    map_height = sizes[MAP_MASTER][1]
    dft_height = sizes[DFT_MASTER][1]
    register_share = 1.5  # register area plus the logic around it
    per_bank = 128 * args.read_stages * SCAN_FLOP_AREA * register_share / args.channel_density
    fifo = args.fifo_entries * FIFO_WIDTH * SCAN_FLOP_AREA * register_share / args.channel_density
    bank_edge_channel = snap(per_bank / bank_height + 2 * args.halo, SITE_WIDTH)
    bank_inner_channel = snap(2 * per_bank / bank_height + 2 * args.halo, SITE_WIDTH)
    bank_east_channel = snap((per_bank + fifo) / bank_height + 2 * args.halo, SITE_WIDTH)
    # The channel holds the registers that load from the buffer pins (the x_r words, the x_0 samples
    # and the sweep's half word) and, since both DFT buffers are written with the same word, the
    # write select of five sources (four bank words and the modulator) on each of the 256 bits.
    dft_capture = operand_registers(args.netlist) * SCAN_FLOP_AREA * register_share
    dft_write = 256 * 4 * SELECT_AREA
    dft_channel = snap((dft_capture + dft_write) / args.channel_density / dft_height + 2 * args.halo, SITE_WIDTH)
    small_channel = snap(2 * 64 * SCAN_FLOP_AREA * register_share / args.channel_density / map_height + 2 * args.halo, SITE_WIDTH)

    # WEST STACK
    # The DFT lanes stand abreast in strips under the DFT buffers, each as wide as half the buffer
    # pair, with the DFT output banks below them. The stack must clear the bank row and its halo.
    dft_lanes = len(lane_registers(args.netlist, "u_dft_engine"))
    dft_strip_lanes = min(dft_lanes, args.dft_strip_lanes)
    dft_strips = math.ceil(dft_lanes / dft_strip_lanes)
    stack = dft_height + args.halo + (dft_strips * DFT_STRIP_ROWS + DFT_BANK_ROWS) * ROW_HEIGHT
    if stack + bank_height + args.halo > height:
        sys.exit(f"floorplan.py: the DFT stack of {stack:.1f} um and the bank row do not fit in {height:.2f} um")

    # RESULTS
    core = (margin, margin, round(margin + width, 4), round(margin + height, 4))
    die = (0.0, 0.0, round(2 * margin + width, 4), round(2 * margin + height, 4))
    numbers = {
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "tap_area": round(tap_area, 1),
        "utilisation": args.utilisation,
        "core_width": width,
        "core_height": height,
        "halo": args.halo,
        "bank_edge_channel": bank_edge_channel,
        "bank_inner_channel": bank_inner_channel,
        "bank_east_channel": bank_east_channel,
        "dft_channel": dft_channel,
        "small_channel": small_channel,
        "dft_strip_lanes": dft_strip_lanes,
        "dft_strips": dft_strips,
        "dft_stack": round(stack, 2),
    }
    Path(args.make).write_text(
        "export DIE_AREA = " + " ".join(f"{v:g}" for v in die) + "\n"
        "export CORE_AREA = " + " ".join(f"{v:g}" for v in core) + "\n"
    )
    Path(args.tcl).write_text(
        "set ::floorplan [dict create \\\n"
        + " \\\n".join(f"  {key} {value:g}" for key, value in numbers.items())
        + "]\n"
    )
    for key, value in numbers.items():
        print(f"{key:20} {value:g}")
    cells = sum(count for name, count in masters.items() if name not in macro_names)
    slvt = sum(count for name, count in masters.items() if name.endswith("_ASAP7_75t_SL"))
    print(f"{'cells':20} {cells}")
    print(f"{'slvt_share':20} {slvt / cells:.3f}")


if __name__ == "__main__":
    main()
