#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PATTERN_BITS = 256   # bits compared on every chain after it has filled
PERIOD_NS = 10.0


class CheckError(Exception):
    pass


# CHAIN TRACE
# Follows a net through buffers and inverters to the scan inputs and ports that it reaches.
def reach(connectivity, net, inverted, seen):
    ends = []
    for instance, pin, _ in connectivity.loads.get(net, []):
        if instance == "port":
            ends.append(("port", pin, inverted))
            continue
        model = connectivity.library[connectivity.module.instances[instance][0]]
        follower = model.follower()
        if follower and follower[0] == pin:
            output = connectivity.pin_net(instance, model.outputs()[0])
            if output is not None and output not in seen:
                seen.add(output)
                ends += reach(connectivity, output, inverted ^ follower[1], seen)
        elif pin == "SI" and model.scan_path():
            ends.append((instance, pin, inverted))
    return ends


def trace_chains(connectivity):
    module = connectivity.module
    chains = []
    index = 0
    while f"scan_in[{index}]" in module.directions:
        if f"scan_out[{index}]" not in module.directions:
            raise CheckError(f"scan_in[{index}] has no scan_out[{index}]")
        net = connectivity.resolve(f"scan_in[{index}]")
        flops = []
        inverted = False
        members = set()
        while True:
            ends = [end for end in reach(connectivity, net, False, {net})
                    if end[0] != "port" or end[1].startswith("scan_out")]
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                found = ", ".join(f"{name}/{pin}" if name != "port" else pin for name, pin, _ in ends) or "nothing"
                raise CheckError(f"chain {index}: after {where} the scan path reaches {found}")
            name, pin, step_inverted = ends[0]
            inverted ^= step_inverted
            if name == "port":
                if pin != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends at {pin}")
                break
            if name in members:
                raise CheckError(f"chain {index} passes {name} twice")
            members.add(name)
            flops.append(name)
            output, flop_inverted = connectivity.library[module.instances[name][0]].scan_path()
            inverted ^= flop_inverted
            net = connectivity.pin_net(name, output)
            if net is None:
                raise CheckError(f"chain {index}: {name}/{output} is not connected")
        chains.append({"flops": flops, "inverted": inverted})
        index += 1
    if not chains:
        raise CheckError("the netlist has no scan_in[0]")
    return chains


def unchained_flops(connectivity, chains):
    chained = {flop for chain in chains for flop in chain["flops"]}
    library = connectivity.library
    return sorted(name for name, (cell, _) in connectivity.module.instances.items()
                  if library[cell].scan_path() and name not in chained)


# TESTBENCH
def port_list(module):
    ports = []
    for name in module.ports:
        width = module.widths.get(name)
        bit = f"{name}[{width[1]}]" if width else name
        ports.append((name, module.directions[bit], width))
    return ports


def write_bench(path, module, chains, clocks, enable, holds):
    count = len(chains)
    longest = max(len(chain["flops"]) for chain in chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {longest + PATTERN_BITS};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};")
    lines.append("")
    connections = []
    for name, direction, width in port_list(module):
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = "'0"
            if name in clocks:
                value = "1'b0"
            elif name == enable:
                value = "1'b1"
            elif name in holds:
                value = holds[name]
            lines.append(f"  logic {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", "  ulrs_top dut (", ",\n".join(connections), "  );", ""]
    half = PERIOD_NS / 2
    for clock in clocks:
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += [f"""
  // One pseudo-random stream a chain, so that crossed chains are seen.
  bit sent [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][7];
      end
    end
  end

  // Inputs change 1 ns after a falling edge and scan_out is read 1 ns before the next one.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      #8.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) begin
            if (mismatches[chain] < 3)
              $display("chain %0d: cycle %0d reads %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain]);
            mismatches[chain]++;
          end
        end
      end
      #1.0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d LENGTH %0d INVERTED %0d COMPARED %0d MISMATCHES %0d", chain, LENGTH[chain],
               INVERTED[chain], compared[chain], mismatches[chain]);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule"""]
    Path(path).write_text("\n".join(lines) + "\n")


# RUN
def run_simulation(command, top, files, log, timeout):
    words = [word.replace("{top}", top).replace("{files}", str(files)) for word in shlex.split(command)]
    if not any("{files}" in word for word in shlex.split(command)):
        raise CheckError("the simulator command has no {files}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"simulator {words[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {timeout} s, log {log}")
    return result.returncode, time.time() - start


def judge(log, chains, returncode):
    text = Path(log).read_text(errors="replace")
    results = {int(m.group(1)): m.groups()[1:] for m in re.finditer(
        r"^SCAN CHAIN (\d+) LENGTH (\d+) INVERTED (\d) COMPARED (\d+) MISMATCHES (\d+)$", text, re.M)}
    failures = []
    for index, chain in enumerate(chains):
        if index not in results:
            failures.append(f"chain {index}: no result in the log")
            continue
        length, inverted, compared, mismatches = (int(value) for value in results[index])
        state = "pass" if mismatches == 0 and compared >= PATTERN_BITS else "FAIL"
        polarity = "inverting" if inverted else "non-inverting"
        print(f"chain {index:2d}  {length:5d} flops  {polarity:13s}  {compared} bits compared  {mismatches} mismatches  {state}")
        if state != "pass":
            failures.append(f"chain {index}: {mismatches} mismatches in {compared} bits")
    if "SCAN SHIFT DONE" not in text:
        failures.append("the simulation did not finish")
    if returncode != 0:
        failures.append(f"the simulator exited with {returncode}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ulrs_top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for other inputs, else 0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        library = netlist.read_models(args.models)
        module = netlist.flat_top(args.netlist, args.top)
        if module.name != "ulrs_top":
            raise CheckError("the bench drives ulrs_top")
        connectivity = netlist.Connectivity(module, library)
        chains = trace_chains(connectivity)
        loose = unchained_flops(connectivity, chains)
        holds = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if name not in module.ports or not value:
                raise CheckError(f"--hold {item}: no such input")
            holds[name] = value
        for clock in args.clocks + [args.enable]:
            if clock not in module.ports:
                raise CheckError(f"the netlist has no port {clock}")
        print(f"{len(chains)} chains, {sum(len(c['flops']) for c in chains)} scan flops, {len(loose)} in no chain")
        bench = out / "scan_shift_tb.sv"
        write_bench(bench, module, chains, args.clocks, args.enable, holds)
        files = out / "files.f"
        files.write_text("\n".join([str(Path(path).resolve()) for path in args.models]
                                   + [str(Path(args.netlist).resolve()), str(bench.resolve())]) + "\n")
        log = out / "scan_shift.log"
        returncode, seconds = run_simulation(args.simulator, "scan_shift_tb", files, log, args.timeout)
        print(f"simulation: {seconds:.0f} s, log {log}")
        failures = judge(log, chains, returncode)
        if loose:
            failures.append(f"{len(loose)} scan flops in no chain, first {loose[0]}")
    except (CheckError, netlist.ReadError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    for failure in failures:
        print(f"SCAN SHIFT FAIL: {failure}")
    if failures:
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
