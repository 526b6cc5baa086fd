#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, run_simulation  # noqa: E402

HERE = Path(__file__).resolve().parent
LIMIT = 0.15
WINDOWS = ("idle", "busy", "primed")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_CELLS = ("Sequential", "Combinational", "Clock")
ANNOTATED_SHARE = 0.95


# WORKLOAD
def write_list(path, sources, plusargs):
    path.write_text("\n".join(str(source) for source in sources) + "\n" + "\n".join(plusargs) + "\n")


def windows_of(log):
    text = Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise CheckError(f"the workload run did not pass, see {log}")
    figures = {m.group(1): int(m.group(2)) for m in re.finditer(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    windows = {}
    for name in WINDOWS:
        start, end = figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")
        if start is None or end is None:
            raise CheckError(f"the workload run printed no FIGURE {name}_start_ns or {name}_end_ns")
        if end <= start:
            raise CheckError(f"the {name} window is empty ({start} to {end} ns)")
        windows[name] = (start, end)
    return windows


# POWER
def run_timer(command, script, environment, log, timeout):
    words = [word.replace("{script}", str(script)) for word in shlex.split(command)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **environment})
    except FileNotFoundError:
        raise CheckError(f"timer {words[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        raise CheckError(f"the timer exited with {result.returncode}, log {log}")
    return read_power(log)


def read_power(log):
    text = Path(log).read_text(errors="replace")
    annotation = re.search(r"^vcd\s+(\d+)\s*\n\s*unannotated\s+(\d+)", text, re.M)
    report = re.search(r"^POWER REPORT BEGIN$(.*?)^POWER REPORT END$", text, re.S | re.M)
    if not annotation or not report:
        raise CheckError(f"no activity annotation or power report in {log}")
    annotated, unannotated = int(annotation.group(1)), int(annotation.group(2))
    if annotated == 0 or unannotated / (annotated + unannotated) > 1 - ANNOTATED_SHARE:
        raise CheckError(f"only {annotated} of {annotated + unannotated} pins have activity, see {log}")
    number = r"([-+0-9.eE]+)"
    groups = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}\s", report.group(1), re.M)
        if not row:
            raise CheckError(f"no {group} row in the power report of {log}")
        groups[group] = [float(value) for value in row.groups()]
    parts = sum(groups[group][3] for group in GROUPS[:-1])
    if abs(parts - groups["Total"][3]) > 1e-3 * max(groups["Total"][3], 1e-12):
        raise CheckError(f"the groups of {log} do not add up to the total")
    return groups


def read_tree(log):
    text = Path(log).read_text(errors="replace")
    section = re.search(r"^TREE REPORT BEGIN$(.*?)^TREE REPORT END$", text, re.S | re.M)
    if not section or "tree above gates" not in section.group(1):
        raise CheckError(f"no clock tree split in {log}")
    return section.group(1).strip("\n")


def main():
    parser = argparse.ArgumentParser(description="Idle and primed power against full load, from the workload run's segments.")
    parser.add_argument("--sources", nargs="+", required=True, help="models, netlist and testbench files")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--workload", required=True, help="plusargs of the workload run")
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--rc", default="", help="wire settings for estimates when there is no SPEF")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        sources = []
        for source in args.sources + [str(HERE / "activity_tb.sv")]:
            if not Path(source).is_file():
                raise CheckError(f"{source}: no such file")
            sources.append(Path(source).resolve())
        for source in [args.def_file, args.sdc] + args.lef + args.lib + [args.spef or args.rc]:
            if not source or not Path(source).is_file():
                raise CheckError(f"{source or 'a SPEF or wire settings file'}: no such file")
        plusargs = shlex.split(args.workload)

        # The full run gives the windows, and one run for each window dumps its activity.
        listing = out / "workload.f"
        write_list(listing, sources, plusargs)
        log = out / "workload.log"
        returncode, seconds = run_simulation(args.simulator, "activity_tb", listing, log, args.timeout)
        if returncode != 0:
            raise CheckError(f"the workload run exited with {returncode}, see {log}")
        windows = windows_of(log)
        print(f"workload run: {seconds:.0f} s, windows " + ", ".join(f"{name} {start} to {end} ns" for name, (start, end) in windows.items()))

        power = {}
        for name, (start, end) in windows.items():
            dump = out / f"{name}.vcd"
            listing = out / f"{name}.f"
            write_list(listing, sources, plusargs + [f"+dump_file={dump}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"])
            log = out / f"{name}.log"
            returncode, seconds = run_simulation(args.simulator, "activity_tb", listing, log, args.timeout)
            if returncode != 0 or f"ACTIVITY WINDOW {start:.3f} {end:.3f}" not in Path(log).read_text(errors="replace"):
                raise CheckError(f"the {name} window was not dumped, see {log}")
            environment = {
                "CHECK_LEFS": " ".join(args.lef), "CHECK_LIBS": " ".join(args.lib), "CHECK_DEF": args.def_file,
                "CHECK_SDC": args.sdc, "CHECK_SPEF": args.spef, "CHECK_RC": args.rc, "CHECK_VCD": str(dump),
                "CHECK_SCOPE": "activity_tb/bench/dut", "CHECK_TREE": "1" if name == "idle" else "0",
            }
            power[name] = run_timer(args.timer, HERE / "idle_power.tcl", environment, out / f"{name}_power.log", args.timeout)
            if not args.keep_dumps:
                dump.unlink()
            print(f"{name}: dumped in {seconds:.0f} s, power read")
    except CheckError as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1

    # REPORT
    try:
        tree = read_tree(out / "idle_power.log")
    except CheckError as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1
    print("idle window by place in the clk tree, mW:")
    print(tree)

    def standard(name):
        return sum(power[name][group][3] for group in STANDARD_CELLS)

    print(f"{'window':8s} {'ns':>13s} {'cells mW':>9s} {'leakage':>8s} {'clock':>8s} {'macros mW':>10s}")
    for name, (start, end) in windows.items():
        groups = power[name]
        leakage = sum(groups[group][2] for group in STANDARD_CELLS)
        print(f"{name:8s} {start:6d}-{end:<6d} {1e3 * standard(name):9.3f} {1e3 * leakage:8.3f} "
              f"{1e3 * groups['Clock'][3]:8.3f} {1e3 * groups['Macro'][3]:10.3f} (estimate)")
    idle = standard("idle") / standard("busy")
    primed = standard("primed") / standard("busy")
    print(f"primed wait against full load: {100 * primed:.1f}% of standard-cell power")
    verdict = "PASS" if idle <= args.limit else "FAIL"
    print(f"IDLE POWER {verdict}: idle {100 * idle:.1f}% of full load, standard cells only, limit {100 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
