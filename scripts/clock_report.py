#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

WORKER = Path(__file__).with_name("clock_report.tcl")


def run_session(args, mode, sdc, corner, libs):
    out_dir = Path(args.out)
    log = out_dir / f"{mode}_{corner}.log"
    env = dict(os.environ)
    env.update({
        "CLOCK_REPORT_LEFS": " ".join(args.lef),
        "CLOCK_REPORT_LIBS": " ".join(libs),
        "CLOCK_REPORT_DEF": args.def_file,
        "CLOCK_REPORT_SPEF": args.spef,
        "CLOCK_REPORT_SDC": sdc,
        "CLOCK_REPORT_MODE": mode,
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_OUT": str(out_dir / f"{mode}_{corner}.rpt"),
    })
    try:
        result = subprocess.run([args.tool, "-exit", str(WORKER)], env=env, capture_output=True, text=True,
                                timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") + "\ntimed out\n"
        code = None
    log.write_text(output)
    return mode, corner, code, [line.split()[1:] for line in output.splitlines() if line.startswith("RESULT ")]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and slew on a routed layout.")
    parser.add_argument("--tool", required=True, help="layout program that runs the Tcl worker")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIB")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = parser.parse_args()
    for path in [args.def_file, args.spef, *args.lef, *(sdc for _, sdc in args.mode),
                 *(lib for corner in args.corner for lib in corner[1:])]:
        if not Path(path).is_file():
            sys.exit(f"clock_report: missing file {path}")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    sessions = [(mode, sdc, corner[0], corner[1:]) for mode, sdc in args.mode for corner in args.corner]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))

    # VERDICT
    failures = []
    judged = 0
    print(f"{'mode':6} {'corner':8} {'clock':8} {'verdict':10} {'sinks':>6} {'latency (ps)':>15} {'skew':>6} "
          f"{'pins':>6} {'slew':>6} {'limit':>6} {'over':>5}")
    for mode, corner, code, lines in results:
        if code is None or not lines:
            failures.append(f"{mode} {corner}: the session ended with {code} and gave no result, see {args.out}")
            continue
        for words in lines:
            if len(words) < 4 or words[3] == "error":
                failures.append(f"{mode} {corner}: {' '.join(words)}")
                continue
            fields = dict(word.split("=", 1) for word in words[4:])
            print(f"{words[0]:6} {words[1]:8} {words[2]:8} {words[3]:10} {fields['sinks']:>6} "
                  f"{fields['latency'].replace(':', ' to '):>15} {fields['skew']:>6} {fields['pins']:>6} "
                  f"{fields['slew']:>6} {fields['limit']:>6} {fields['over']:>5}")
            if words[3] in ("met", "over"):
                judged += 1
            if words[3] == "over":
                failures.append(f"{mode} {corner} {words[2]}: {fields['over']} clock pins over {fields['limit']} ps")
        if code != 0 and not any(line[3] in ("error", "over") for line in lines if len(line) > 3):
            failures.append(f"{mode} {corner}: the session ended with {code}")
    if not judged and not failures:
        failures.append("no mode's constraints limit the clock-path slew, so nothing was judged")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
