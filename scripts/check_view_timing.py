#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

WORKER = Path(__file__).with_name("view_timing.tcl")
INSTANCE = "u_macro"


def run_session(args, name, libs, sdc, wrapper=None):
    out_dir = Path(args.out)
    result_file = out_dir / f"{name}.slack"
    result_file.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "VIEW_TIMING_LIBS": " ".join(libs),
        "VIEW_TIMING_LEFS": " ".join(args.lef),
        "VIEW_TIMING_DEF": args.def_file,
        "VIEW_TIMING_SPEF": "" if wrapper else (args.spef or ""),
        "VIEW_TIMING_SDC": str(sdc),
        "VIEW_TIMING_WRAPPER": str(wrapper) if wrapper else "",
        "VIEW_TIMING_WRAPPER_TOP": f"{args.top}_wrapper",
        "VIEW_TIMING_OUT": str(result_file),
    })
    command = [word.replace("{script}", str(WORKER)) for word in shlex.split(args.timer)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
        output, code = result.stdout + result.stderr, result.returncode
    except FileNotFoundError as error:
        output, code = f"{error}\n", None
    except subprocess.TimeoutExpired as timeout:
        output, code = (timeout.stdout or b"").decode(errors="replace") + "\ntimed out\n", None
    (out_dir / f"{name}.log").write_text(output)
    if code != 0 or not result_file.is_file():
        raise CheckError(f"the {name} session ended with {code} and wrote no slack, see {out_dir / (name + '.log')}")
    return read_slacks(result_file)


class CheckError(Exception):
    pass


def number(text, path):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unread slack '{text}' in {path}")


def read_slacks(path):
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"unread line in {path}: {line}")
        name, kind, setup, hold = words
        ports[name] = (kind, number(setup, path), number(hold, path))
    if not ports:
        raise CheckError(f"no port in {path}")
    return ports


# WRAPPER
def bus_name(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def write_wrapper(path, top, ports):
    buses = {}
    for name, (kind, _, _) in ports.items():
        base, index = bus_name(name)
        direction = "output" if kind == "output" else "input"
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise CheckError(f"bus {base} mixes directions")
        if index is not None:
            entry[1].add(index)
    names = sorted(buses)
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for base in names:
        direction, indices = buses[base]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in names)
    lines += [f"  {top} {INSTANCE} (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


# The delivered SDC names the SRAM cells in its derates, and those lie inside the model. Any other
# object inside the block cannot be read at the wrapper, so it stops the check.
def wrapper_constraints(delivered, path):
    kept = []
    for line in delivered.read_text().splitlines():
        if line.startswith("current_design"):
            continue
        if line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        if re.search(r"get_(pins|cells|nets|lib_cells)\b", line):
            raise CheckError(f"{delivered} names an object inside the block: {line}")
        kept.append(line)
    path.write_text("\n".join(kept) + "\n")


# COMPARISON
def group_of(port):
    return bus_name(port)[0]


def compare(mode, corner, flat, delivered, model, tolerance, report, latency_free=()):
    failures = []
    groups = {}
    for name, (kind, flat_setup, flat_hold) in flat.items():
        if kind == "clock":
            continue
        if name not in model or name not in delivered:
            failures.append(f"{mode} {corner}: {name} is missing at the wrapper or under the delivered constraints")
            continue
        _, model_setup, model_hold = model[name]
        _, sdc_setup, sdc_hold = delivered[name]
        entry = groups.setdefault(group_of(name), {"ports": 0, "kind": kind, "unconstrained": 0, "model_only": 0,
                                                   "not_compared": 0})
        entry["ports"] += 1
        for check, flat_slack, model_slack, sdc_slack in (("setup", flat_setup, model_setup, sdc_setup),
                                                          ("hold", flat_hold, model_hold, sdc_hold)):
            # A bound that ignores clock latency has no arc in a timing model, so its setup is not compared.
            if check == "setup" and name in latency_free:
                entry["not_compared"] += 1
                continue
            if math.isinf(flat_slack) and math.isinf(model_slack):
                entry["unconstrained"] += 1
                continue
            if math.isinf(flat_slack):
                entry["model_only"] += 1
                continue
            if math.isinf(model_slack) or math.isinf(sdc_slack):
                failures.append(f"{mode} {corner}: {check} of {name} is timed flat ({flat_slack:.2f} ps) "
                                f"and not at the wrapper or under the delivered constraints")
                continue
            gap = model_slack - flat_slack
            sdc_gap = sdc_slack - flat_slack
            worst = entry.get(check)
            if worst is None:
                entry[check] = {"flat": flat_slack, "model": model_slack, "gap": gap, "gap_port": name,
                                "low": gap, "sdc": sdc_gap}
            else:
                worst["flat"] = min(worst["flat"], flat_slack)
                worst["model"] = min(worst["model"], model_slack)
                worst["low"] = min(worst["low"], gap)
                worst["sdc"] = max(worst["sdc"], sdc_gap)
                if gap > worst["gap"]:
                    worst["gap"], worst["gap_port"] = gap, name
            if gap > tolerance:
                failures.append(f"{mode} {corner}: the model is {gap:.2f} ps optimistic on {check} at {name} "
                                f"(flat {flat_slack:.2f}, wrapper {model_slack:.2f})")
            if sdc_gap > tolerance:
                failures.append(f"{mode} {corner}: the delivered constraints are {sdc_gap:.2f} ps optimistic on "
                                f"{check} at {name} on the flat layout")

    def cell(entry, check):
        if check not in entry:
            return f"{'-':>9} {'-':>9} {'-':>17} {'-':>7}"
        values = entry[check]
        return (f"{values['flat']:9.2f} {values['model']:9.2f} {values['low']:+8.2f}{values['gap']:+9.2f} "
                f"{values['sdc']:+7.2f}")

    for base in sorted(groups, key=lambda key: (groups[key]["kind"], key)):
        entry = groups[base]
        line = f"{mode:5} {corner:6} {base:12} {entry['kind']:6} {entry['ports']:5}  {cell(entry, 'setup')}  {cell(entry, 'hold')}"
        if entry["unconstrained"]:
            line += f"  ({entry['unconstrained']} checks untimed in both)"
        if entry["model_only"]:
            line += f"  ({entry['model_only']} checks timed at the wrapper alone)"
        if entry["not_compared"]:
            line += f"  ({entry['not_compared']} setup checks not compared, latency-free bound)"
        print(line)
        report.append(line)
    return failures


# AGAINST SIGN-OFF
# The sign-off command's table of the worst path at each endpoint, at one mode and corner. An input
# takes the worst of the paths that start at it, an output the worst path that ends at it. A port
# whose paths are all beaten at their endpoints by paths from elsewhere has no figure.
def signoff_slacks(path, ports):
    if not path.is_file():
        raise CheckError(f"missing sign-off timing {path}")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7 or words[1] not in ("max", "min"):
            raise CheckError(f"unread line in {path}: {line}")
        side, check, _, value, end, start = words[1:]
        port = end if check.startswith("output") else start
        if port not in ports:
            continue
        slack = number(value, path) * 1000
        entry = found.setdefault(port, [math.inf, math.inf])
        index = 0 if side == "max" else 1
        entry[index] = min(entry[index], slack)
    if not found:
        raise CheckError(f"no port slack in {path}")
    return found


def compare_signoff(mode, corner, flat, model, signoff, report, latency_free=()):
    groups = {}
    for name, (kind, _, _) in flat.items():
        if kind == "clock" or name not in model:
            continue
        entry = groups.setdefault(group_of(name), {"kind": kind, "ports": 0, "missing": 0})
        entry["ports"] += 1
        if name not in signoff:
            entry["missing"] += 1
            continue
        for index, check in ((0, "setup"), (1, "hold")):
            signoff_slack, model_slack = signoff[name][index], model[name][index + 1]
            if check == "setup" and name in latency_free:
                entry["free"] = min(entry.get("free", math.inf), signoff_slack)
                continue
            if math.isinf(signoff_slack) or math.isinf(model_slack):
                continue
            gap = model_slack - signoff_slack
            worst = entry.setdefault(check, {"signoff": signoff_slack, "model": model_slack, "low": gap, "high": gap})
            worst["signoff"] = min(worst["signoff"], signoff_slack)
            worst["model"] = min(worst["model"], model_slack)
            worst["low"] = min(worst["low"], gap)
            worst["high"] = max(worst["high"], gap)

    def cell(entry, check):
        if check not in entry:
            return f"{'-':>9} {'-':>9} {'-':>17}"
        values = entry[check]
        return f"{values['signoff']:9.2f} {values['model']:9.2f} {values['low']:+8.2f}{values['high']:+9.2f}"

    for base in sorted(groups, key=lambda key: (groups[key]["kind"], key)):
        entry = groups[base]
        line = (f"{mode:5} {corner:6} {base:12} {entry['kind']:6} {entry['ports']:5}  {cell(entry, 'setup')}  "
                f"{cell(entry, 'hold')}")
        if entry["missing"]:
            line += f"  ({entry['missing']} ports without a sign-off path)"
        if "free" in entry:
            line += f"  (sign-off setup {entry['free']:.2f} under the latency-free bound, not compared)"
        print(line)
        report.append(line)


def main():
    parser = argparse.ArgumentParser(description="Times a wrapper of the macro's Liberty view against the flat layout.")
    parser.add_argument("--timer", required=True, help="command template of the timer, with {script}")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIB")
    parser.add_argument("--views", required=True, help="folder of TOP_CORNER.lib and TOP_MODE_CORNER.sdc")
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which the model may be optimistic")
    parser.add_argument("--latency-free", nargs="*", default=[],
                        help="ports whose setup bound ignores clock latency, reported and not compared")
    parser.add_argument("--signoff", help="sign-off output folder, whose port slacks are listed against the models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = parser.parse_args()

    views = Path(args.views)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    report = []
    against_signoff = []
    header = (f"{'mode':5} {'corner':6} {'ports':12} {'kind':6} {'count':>5}  "
              f"{'setup flat':>9} {'model':>9} {'model - flat':>17} {'sdc':>7}  "
              f"{'hold flat':>9} {'model':>9} {'model - flat':>17} {'sdc':>7}")
    print(header)
    report.append(header)
    if args.latency_free:
        note = (f"setup not compared at {', '.join(args.latency_free)}: the flat bound ignores clock latency, "
                f"which the model's arcs include")
        print(note)
        report.append(note)
    try:
        needed = [args.def_file, *args.lef, *(sdc for _, sdc in args.mode),
                  *(lib for corner in args.corner for lib in corner[1:])]
        if args.spef:
            needed.append(args.spef)
        for mode, _ in args.mode:
            for corner in args.corner:
                needed += [views / f"{args.top}_{corner[0]}.lib", views / f"{args.top}_{mode}_{corner[0]}.sdc"]
                if args.signoff:
                    needed.append(Path(args.signoff) / "timing" / mode / corner[0].upper() / "sta.tsv")
        for path in needed:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")

        for mode, sdc in args.mode:
            for corner, *libs in args.corner:
                flat = run_session(args, f"flat_{mode}_{corner}", libs, sdc)
                delivered_sdc = views / f"{args.top}_{mode}_{corner}.sdc"
                delivered = run_session(args, f"delivered_{mode}_{corner}", libs, delivered_sdc)
                wrapper = out_dir / f"{args.top}_wrapper.v"
                write_wrapper(wrapper, args.top, flat)
                wrapper_sdc = out_dir / f"wrapper_{mode}_{corner}.sdc"
                wrapper_constraints(delivered_sdc, wrapper_sdc)
                model_lib = views / f"{args.top}_{corner}.lib"
                model = run_session(args, f"wrapper_{mode}_{corner}", [*libs, str(model_lib)], wrapper_sdc, wrapper)
                failures += compare(mode, corner, flat, delivered, model, args.tolerance, report,
                                    set(args.latency_free))
                if args.signoff:
                    table = Path(args.signoff) / "timing" / mode / corner.upper() / "sta.tsv"
                    against_signoff.append((mode, corner, flat, model, signoff_slacks(table, flat)))
    except CheckError as error:
        failures.append(str(error))

    # The sign-off extracts the layout again and times it on its own, so its port slacks differ
    # from the flow's, from which the models are written. They are listed and not judged.
    if against_signoff:
        header = (f"{'mode':5} {'corner':6} {'ports':12} {'kind':6} {'count':>5}  "
                  f"{'setup so':>9} {'model':>9} {'model - sign-off':>17}  "
                  f"{'hold so':>9} {'model':>9} {'model - sign-off':>17}")
        note = "model against sign-off, listed and not judged"
        for line in ("", note, header):
            print(line)
            report.append(line)
        for entry in against_signoff:
            compare_signoff(*entry, report, set(args.latency_free))

    # VERDICT
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more, see {out_dir / 'view_timing.rpt'}")
    report += [f"FAIL {failure}" for failure in failures]
    verdict = f"VIEW TIMING {'FAIL' if failures else 'PASS'}: tolerance {args.tolerance} ps"
    print(verdict)
    report.append(verdict)
    (out_dir / "view_timing.rpt").write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
