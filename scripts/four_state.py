#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from scan_shift import CheckError, run_simulation, trace_chains  # noqa: E402

BENCH = Path(__file__).resolve().parent / "four_state_tb.sv"
PHASES = 8


def sources(items):
    files = []
    for item in items:
        path = Path(item)
        if not path.is_file():
            raise CheckError(f"{path}: no such file")
        if path.suffix == ".f":
            root = Path.cwd()
            for line in path.read_text().splitlines():
                line = line.split("//")[0].split("#")[0].strip()
                if line:
                    listed = (root / line).resolve()
                    if not listed.is_file():
                        raise CheckError(f"{path} lists {line}, which does not exist")
                    files.append(listed)
        else:
            files.append(path.resolve())
    return files


def judge(log, returncode):
    text = Path(log).read_text(errors="replace")
    failures = [line for line in text.splitlines() if line.startswith("FOUR STATE UNKNOWN")]
    for line in text.splitlines():
        if line.startswith("FOUR STATE SHIFTING"):
            print(f"not judged: {line[len('FOUR STATE SHIFTING '):]}")
    phases = re.findall(r"^FOUR STATE PHASE (\d+) (.*): (\d+) clk samples$", text, re.M)
    for number, name, count in phases:
        print(f"phase {number}  {name:18s} {count:>6} clk samples")
        if int(count) == 0:
            failures.append(f"phase {name} took no samples")
    if len(phases) != PHASES or "FOUR STATE DONE" not in text:
        failures.append("the simulation did not finish")
    if returncode != 0:
        failures.append(f"the simulator exited with {returncode}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after power-up, resets and a scan shift.")
    parser.add_argument("--name", required=True, help="the design view, for the report")
    parser.add_argument("--sources", nargs="+", required=True, help="design files, models and file lists (.f)")
    parser.add_argument("--simulator", required=True, help="four-state command with {top} and {files}")
    parser.add_argument("--shift-cycles", type=int, default=1300)
    parser.add_argument("--chain-netlist", help="a stitched netlist, whose longest chain the shift must fill")
    parser.add_argument("--chain-models", nargs="*", default=[], help="cell models for reading that netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        # A shift shorter than the longest chain leaves the unknown power-up state in its tail flops.
        shift_cycles = args.shift_cycles
        if args.chain_netlist:
            module = netlist.flat_top(args.chain_netlist, "ulrs_top")
            chains = trace_chains(netlist.Connectivity(module, netlist.read_models(args.chain_models)))
            longest = max(len(chain["flops"]) for chain in chains)
            shift_cycles = max(shift_cycles, longest + 16)
            print(f"{args.name}: {len(chains)} chains, the longest of {longest} flops, {shift_cycles} shift cycles")
        files = sources(args.sources) + [BENCH]
        listing = out / "files.f"
        listing.write_text("\n".join(str(path) for path in files) + f"\n+shift_cycles={shift_cycles}\n")
        log = out / "four_state.log"
        returncode, seconds = run_simulation(args.simulator, "four_state_tb", listing, log, args.timeout)
        print(f"{args.name}: simulation {seconds:.0f} s, log {log}")
        failures = judge(log, returncode)
    except CheckError as error:
        print(f"FOUR STATE FAIL ({args.name}): {error}")
        return 1
    for failure in failures:
        print(f"FOUR STATE FAIL ({args.name}): {failure}")
    if failures:
        return 1
    print(f"FOUR STATE PASS ({args.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
