#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

# Findings of gatesyn ref that make an x of the reference a don't-care, and those that stop the check
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}
STOP_KINDS = {"stop"}


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def strip_ports(text, ports):
    """Turns output ports into internal wires, so that the netlist has the reference's ports."""
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            fail(f"{count} output declarations of {port} in the netlist")
    # An escaped name ends at white space, so it keeps a blank before the comma
    start, end = header.span(1)
    names = [name + " " if name.startswith("\\") else name for name in names]
    return text[:start] + ",\n    ".join(names) + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Input folder and job file of an eqcheck run")
    parser.add_argument("--folder", required=True, help="working folder; the reference is already in its in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", help="design.json, whose clocks are listed")
    parser.add_argument("--clocks", nargs="+", help="the clocks, where no design.json names them")
    parser.add_argument("--stages", required=True, help="the synthesis stages, as hints")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--clock-gates", choices=("as_cells", "as_enables"), help="how library clock gates are read")
    parser.add_argument("--race", choices=("free", "hold"), help="whether an edge counts as its clear ends")
    parser.add_argument("--max-differences", type=int, help="differences reported at most")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE, inputs held so at the start")
    parser.add_argument("--reset-cycles", type=int, help="clocks for which the reset is held")
    parser.add_argument("--trace", action="store_true", help="waves of a difference into trace.vcd")
    parser.add_argument("--registers", choices=("paired", "free"), help="registers one to one, or free")
    parser.add_argument("--control-rule", choices=("on", "off"), help="the pulse rule; off by default with several "
                                                                       "clocks")
    options = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its own folder
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "ref.v")
    if not options.design and not options.clocks:
        fail("neither --design nor --clocks")
    for path in (reference, reference + ".boxes", options.netlist) + ((options.design,) if options.design else ()):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not os.path.isdir(options.stages):
        fail(f"missing synthesis stages {options.stages}")

    # FINDINGS
    kinds = {}
    with open(reference + ".findings") as handle:
        for line in handle:
            kind, _, place = line.rstrip("\n").partition(" ")
            kinds.setdefault(kind, []).append(place)
    for kind in sorted(STOP_KINDS & kinds.keys()):
        fail(f"the reference was not written: {kind} {kinds[kind][0]}")
    dont_care = sorted(DONT_CARE_KINDS & kinds.keys())
    for kind in dont_care + (["z"] if "z" in kinds else []):
        print(f"eqcheck_job: reference finding {kind}: {len(kinds[kind])}, first {kinds[kind][0]}")

    # NETLIST AND HINTS
    with open(options.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_ports(text, options.remove_ports))

    # Hard links keep the copy of the stages cheap, and are no symbolic links
    hints = os.path.join(inputs, "stages")
    shutil.rmtree(hints, ignore_errors=True)
    try:
        shutil.copytree(os.path.realpath(options.stages), hints, copy_function=os.link)
    except OSError:
        shutil.rmtree(hints, ignore_errors=True)
        shutil.copytree(os.path.realpath(options.stages), hints)

    # JOB
    if options.clocks:
        clocks = options.clocks
    else:
        with open(options.design) as handle:
            clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    if not clocks:
        fail(f"no clocks in {options.design}")
    constants = {}
    for item in options.constants:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {options.top}",
        f"verilog_design2_top: {options.top}",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in options.libs)}",
        "mode: replace",
        "coarse_cells: true",
        f"golden_x: {'dont_care' if dont_care and options.registers != 'paired' else 'free'}",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # With several clocks the pulse rule has no single clock to judge by, so crossings and glitches stay unchecked
    if options.control_rule == "off" or len(clocks) > 1 and options.control_rule != "on":
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    resets = {}
    for item in options.reset:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"reset {item} is not NAME=0 or NAME=1")
        resets[name] = value
    if resets:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}")
    if options.reset_cycles:
        lines.append(f"reset_cycles: {options.reset_cycles}")
    if options.clock_gates:
        lines.append(f"clock_gates: {options.clock_gates}")
    if options.race:
        lines.append(f"race: {options.race}")
    if options.max_differences:
        lines.append(f"max_reported_differences: {options.max_differences}")
    # Paired registers take no don't-care, so an x of the reference then has to hold for every value
    if options.registers:
        lines.append(f"registers: {options.registers}")
    if options.trace:
        lines.append("trace_vcd: trace.vcd")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: {options.netlist} against the RTL, clocks {' '.join(clocks)}, job in {folder}")


if __name__ == "__main__":
    main()
