import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equivalence job: {message}")


# Writes a copy of the netlist whose top has lost the named output ports, which stay as wires.
def strip_outputs(source, target, top, ports):
    text = source.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            fail(f"{port} is not a port of {top} in {source}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=2)
        if count != 1:
            fail(f"found {count} output declarations of {port} in {source}")
    target.write_text(text)


# Turns NAME=0 and NAME=1 items into a map of the job file.
def levels(items):
    pairs = []
    for item in items:
        name, _, value = item.partition("=")
        if not name or value not in ("0", "1"):
            fail(f"{item} is not NAME=0 or NAME=1")
        pairs.append(f"{name}: {value}")
    return "{" + ", ".join(pairs) + "}" if pairs else ""


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hints", type=Path, help="synthesis hints, for a proof against the RTL")
    parser.add_argument("--golden", type=Path, help="a netlist in place of the RTL reference")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--reset", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int)
    parser.add_argument("--setting", nargs="*", default=[])
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    inputs = work / "in"
    if (arguments.golden is None) == (arguments.hints is None):
        fail("give either --hints with the RTL reference in in/ref.v, or --golden")
    if arguments.golden:
        required = [arguments.netlist, arguments.golden]
        designs = ["  - 'in/gold.v'", "  - 'in/net.v'"]
    else:
        reference = inputs / "ref.v"
        required = [arguments.netlist, arguments.hints / "hints.lec", reference, Path(str(reference) + ".boxes")]
        designs = ["  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/net.v', 'in/ref.v.boxes']"]
    for path in required:
        if not path.is_file():
            fail(f"missing {path}")
    for library in arguments.lib:
        if not Path(library).is_file():
            fail(f"missing library {library}")

    strip_outputs(arguments.netlist, inputs / "net.v", arguments.top, arguments.remove_port)
    if arguments.golden:
        strip_outputs(arguments.golden, inputs / "gold.v", arguments.top, arguments.remove_port)
    else:
        shutil.rmtree(inputs / "hints", ignore_errors=True)
        shutil.copytree(arguments.hints, inputs / "hints")

    constants = levels(arguments.constant)
    resets = levels(arguments.reset)
    lines = [
        "input_paths:",
        *designs,
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(Path(library).resolve() for library in arguments.lib)}",
        f"clock: {quoted(arguments.clock)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    if arguments.hints:
        lines.append("hints: ['in/hints']")
    if constants:
        lines.append(f"constants: {constants}")
    if resets:
        if not arguments.reset_cycles:
            fail("a reset needs --reset-cycles")
        lines += [f"reset: {resets}", f"reset_cycles: {arguments.reset_cycles}"]
    for setting in arguments.setting:
        key, _, value = setting.partition("=")
        lines.append(f"{key}: {value}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
