#!/usr/bin/env python3
"""Registers that take data, in one cycle, from registers that another domain's reset copy clears."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Each clock and the reset port of its own domain. A reset synchronizer on a
# clock whose own reset is another port makes a copy of that port's reset.
DOMAIN_RESETS = {"clk_core": "core_rst_n", "clk_pix": "pix_rst_n", "PCLK": "PRESETn"}

# Functional mode
MODE_CONSTANTS = {"test_mode": 0, "scan_en": 0}

RESET_SYNC_MODULE = "wbe_reset_sync"
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
CLOCK_MUX_CELL = "sg13g2_mux2_2"
MEMORY_PREFIX = "RM_IHPSG13_"

FLOP_PINS = {"$dff": ["D"], "$dffe": ["D", "EN"], "$adff": ["D"], "$adffe": ["D", "EN"],
             "$aldff": ["D"], "$aldffe": ["D", "EN"], "$sdff": ["D", "SRST"],
             "$sdffe": ["D", "EN", "SRST"], "$sdffce": ["D", "EN", "SRST"]}

# Cells whose output bit i depends on bit i of these inputs alone
BITWISE = {"$and": ["A", "B"], "$or": ["A", "B"], "$xor": ["A", "B"], "$xnor": ["A", "B"],
           "$not": ["A"], "$pos": ["A"], "$bwmux": ["A", "B", "S"]}

# Cells whose every output bit may depend on every input bit
WHOLE = {"$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
         "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex",
         "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
         "$logic_not", "$logic_and", "$logic_or", "$pmux", "$bmux", "$demux", "$lut", "$sop"}


class TraceError(Exception):
    pass


# ELABORATION

def kit_stubs(sources, model_files, path):
    """Black boxes for the kit cells and memories that the RTL instantiates."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from activity import kit_stubs as write_stubs
    write_stubs(sources, model_files, path)


def elaborate(sources, top, model_files, build):
    """Flatten the RTL to flops and word-level logic, marking the reset synchronizers' flops."""
    for path in [*sources, *model_files]:
        if not Path(path).is_file():
            raise TraceError(f"missing file {path}")
    build.mkdir(parents=True, exist_ok=True)
    kit_stubs(sources, model_files, build / "stubs.v")
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        "read_verilog -lib stubs.v",
        "read_slang --no-implicit-memories --top " + top + " "
        + " ".join(str(Path(source).resolve()) for source in sources),
        "hierarchy -top " + top,
        "proc",
        "flatten",
        "delete t:$check t:$print c:$past$*",
        "memory_collect",
        "memory_map -rom-only",
        "opt_clean",
        "write_json netlist.json",
        "",
    ]))
    result = subprocess.run(["yosys", "-q", "-l", "elaborate.log", "elaborate.ys"], cwd=build,
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise TraceError("elaboration failed, see " + str(build / "elaborate.log"))
    mark_reset_syncs(sources, build / "netlist.json")
    return build / "netlist.json"


def mark_reset_syncs(sources, path):
    """Mark the reset synchronizers' flops, found by the file that holds their module."""
    pattern = re.compile(r"^\s*module\s+" + RESET_SYNC_MODULE + r"\b", re.M)
    files = [Path(source).resolve() for source in sources if pattern.search(Path(source).read_text())]
    if len(files) != 1:
        raise TraceError(f"{len(files)} files hold module {RESET_SYNC_MODULE}")
    netlist = json.loads(path.read_text())
    for module in netlist["modules"].values():
        for cell in module["cells"].values():
            source_file = cell.get("attributes", {}).get("src", "").split(":")[0]
            if cell["type"] in FLOP_PINS and source_file and (path.parent / source_file).resolve() == files[0]:
                cell["attributes"]["reset_sync"] = "1"
    path.write_text(json.dumps(netlist))


# NETLIST

class Netlist:
    def __init__(self, path):
        modules = json.loads(Path(path).read_text())["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise TraceError(f"{path} has {len(tops)} top modules")
        module = modules[tops[0]]
        self.cells = module["cells"]
        self.port_of_bit = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.port_of_bit[bit] = (port, index)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output" or (not directions and pin in ("Y", "Q")):
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
        self.check_cell_types()

    def check_cell_types(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            known = (kind in FLOP_PINS or kind in BITWISE or kind in WHOLE or kind in ("$mux", "$scopeinfo")
                     or kind in (CLOCK_GATE_CELL, CLOCK_MUX_CELL) or kind.startswith(MEMORY_PREFIX))
            if not known:
                raise TraceError(f"unknown cell type {kind} ({name})")
            if kind.startswith(MEMORY_PREFIX) and "port_directions" not in cell:
                raise TraceError(f"memory {name} has no port directions")

    def constant(self, bit):
        """The value of a bit that functional mode holds, or None."""
        if bit in ("0", "1"):
            return int(bit)
        if bit in self.port_of_bit and self.port_of_bit[bit][0] in MODE_CONSTANTS:
            return MODE_CONSTANTS[self.port_of_bit[bit][0]]
        return None

    def inputs_of(self, name, pin, index):
        """Input bits that output bit (pin, index) of a combinational cell depends on."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            bits = []
            for input_pin in BITWISE[kind]:
                word = connections[input_pin]
                signed = int(cell["parameters"].get(input_pin + "_SIGNED", "0"), 2)
                if index < len(word):
                    bits.append(word[index])
                elif signed and word:
                    bits.append(word[-1])
            return bits
        if kind == "$mux":
            select = self.constant(connections["S"][0])
            if select is not None:
                return [connections["B" if select else "A"][index]]
            return [connections["A"][index], connections["B"][index], connections["S"][0]]
        if kind in WHOLE:
            directions = cell.get("port_directions", {})
            return [bit for input_pin, bits in connections.items()
                    if directions.get(input_pin, "input") == "input" and input_pin not in ("Y",)
                    for bit in bits]
        raise TraceError(f"{kind} ({name}) is not combinational")


# CLOCKS AND ASYNCHRONOUS CLEARS

def trace_clock(netlist, bit, gates):
    """Clock port behind a clock pin, with the clock gate passed on the way."""
    while True:
        if bit in netlist.port_of_bit:
            port = netlist.port_of_bit[bit][0]
            if port not in DOMAIN_RESETS:
                raise TraceError(f"clock from port {port}, which is no known clock")
            return port
        if bit not in netlist.driver:
            raise TraceError(f"undriven clock bit {bit}")
        name, pin, index = netlist.driver[bit]
        cell = netlist.cells[name]
        kind = cell["type"]
        if kind == CLOCK_GATE_CELL:
            gates.append(name)
            bit = cell["connections"]["CLK"][0]
        elif kind == CLOCK_MUX_CELL:
            select = netlist.constant(cell["connections"]["S"][0])
            if select is None:
                raise TraceError(f"clock mux {name} has no constant select")
            bit = cell["connections"]["A1" if select else "A0"][0]
        elif kind == "$pos":
            bit = cell["connections"]["A"][index]
        else:
            raise TraceError(f"clock passes {kind} ({name})")


def async_control(cell, name):
    """The asynchronous clear or set pin of a flop and the level that asserts it, or None."""
    kind = cell["type"]
    parameters = cell["parameters"]
    if kind in ("$adff", "$adffe"):
        return cell["connections"]["ARST"][0], int(parameters["ARST_POLARITY"], 2)
    if kind in ("$aldff", "$aldffe"):
        if any(bit not in ("0", "1") for bit in cell["connections"]["AD"]):
            raise TraceError(f"{name} loads asynchronously a value that is not constant")
        return cell["connections"]["ALOAD"][0], int(parameters["ALOAD_POLARITY"], 2)
    return None


def trace_clear(netlist, bit, level, name, at_port=False):
    """Reset synchronizers whose assertion drives the bit to the level, through buffers,
    inverters and AND-type logic. A synchronizer's own flop traces to its reset port instead."""
    value = netlist.constant(bit)
    if value is not None:
        if value == level:
            raise TraceError(f"{name} is held in reset")
        return set()
    if bit in netlist.port_of_bit:
        port = netlist.port_of_bit[bit][0]
        if not at_port:
            raise TraceError(f"{name} is cleared by port {port} without a reset synchronizer")
        return {port}
    if bit not in netlist.driver:
        raise TraceError(f"the asynchronous clear of {name} is undriven")
    driver, pin, index = netlist.driver[bit]
    cell = netlist.cells[driver]
    kind = cell["type"]
    connections = cell["connections"]
    if kind in FLOP_PINS:
        if at_port or "reset_sync" not in cell.get("attributes", {}):
            raise TraceError(f"{name} is cleared by flop {driver}, which is no reset synchronizer")
        return {instance_of(driver)}
    if kind == "$pos":
        return trace_clear(netlist, connections["A"][index], level, name, at_port)
    if kind in ("$not", "$logic_not"):
        if kind == "$logic_not" and len(connections["A"]) != 1:
            raise TraceError(f"{name}: clear through a wide $logic_not ({driver})")
        return trace_clear(netlist, connections["A"][index if kind == "$not" else 0], 1 - level, name, at_port)
    if kind == "$mux":
        select = netlist.constant(connections["S"][0])
        if select is None:
            raise TraceError(f"{name}: clear through a mux without a constant select ({driver})")
        return trace_clear(netlist, connections["B" if select else "A"][index], level, name, at_port)
    and_type = {"$and": 0, "$logic_and": 0, "$reduce_and": 0, "$or": 1, "$logic_or": 1, "$reduce_or": 1,
                "$reduce_bool": 1}
    if kind in and_type and and_type[kind] == level:
        if kind in ("$and", "$or"):
            inputs = [connections["A"][index], connections["B"][index]]
        elif kind in ("$logic_and", "$logic_or"):
            if len(connections["A"]) != 1 or len(connections["B"]) != 1:
                raise TraceError(f"{name}: clear through a wide {kind} ({driver})")
            inputs = [connections["A"][0], connections["B"][0]]
        else:
            inputs = connections["A"]
        sources = set()
        for input_bit in inputs:
            sources |= trace_clear(netlist, input_bit, level, name, at_port)
        return sources
    raise TraceError(f"{name}: clear through {kind} ({driver})")


def instance_of(cell_name):
    return register_name(cell_name).rsplit(".", 1)[0]


def register_name(cell_name):
    return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name


# READERS AND SOURCES

def reader_pins(cell):
    """Input pins that a storage element takes at its clock edge, each with its clock pin."""
    kind = cell["type"]
    if kind in FLOP_PINS:
        return [(pin, "CLK") for pin in FLOP_PINS[kind]]
    if kind == CLOCK_GATE_CELL:
        return [("GATE", "CLK"), ("SCE", "CLK")]
    pins = []
    for pin, direction in cell["port_directions"].items():
        if direction == "input" and not pin.endswith("CLK"):
            pins.append((pin, pin.split("_")[0] + "_CLK"))
    return pins


def direct_copy(netlist, bit, copies):
    """True where a bit is a copy's output through buffers, inverters or a test mux alone."""
    while bit in netlist.driver:
        name, pin, index = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] in FLOP_PINS:
            return "reset_sync" in cell.get("attributes", {}) and instance_of(name) in copies
        if cell["type"] in ("$pos", "$not"):
            bit = cell["connections"]["A"][index]
        elif cell["type"] == "$logic_not" and len(cell["connections"]["A"]) == 1:
            bit = cell["connections"]["A"][0]
        elif cell["type"] == "$mux" and netlist.constant(cell["connections"]["S"][0]) is not None:
            bit = netlist.inputs_of(name, pin, index)[0]
        else:
            return False
    return False


def cone_sources(netlist, start, source_index, memo):
    """Bit mask of the source flops that reach a bit through combinational logic alone."""
    stack = [(start, False)]
    on_path = set()
    while stack:
        bit, expanded = stack.pop()
        if bit in memo:
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            memo[bit] = 0
            continue
        name, pin, index = driver
        kind = netlist.cells[name]["type"]
        if kind in FLOP_PINS or kind.startswith(MEMORY_PREFIX) or kind in (CLOCK_GATE_CELL, CLOCK_MUX_CELL):
            memo[bit] = source_index.get(name, 0)
            continue
        inputs = netlist.inputs_of(name, pin, index)
        if expanded:
            mask = 0
            for input_bit in inputs:
                mask |= memo[input_bit]
            memo[bit] = mask
            on_path.discard(bit)
            continue
        if bit in on_path:
            raise TraceError(f"combinational loop through {name}")
        on_path.add(bit)
        stack.append((bit, True))
        stack.extend((input_bit, False) for input_bit in inputs if input_bit not in memo)
    return memo[start]


# CHECK

def find_paths(netlist):
    """Every (source, reader, copy) triple, with the reader bits or pins that it reaches."""
    flops = {name: cell for name, cell in netlist.cells.items() if cell["type"] in FLOP_PINS}
    sync_flops = {name for name, cell in flops.items() if "reset_sync" in cell.get("attributes", {})}
    if not sync_flops:
        raise TraceError(f"no {RESET_SYNC_MODULE} instance found")

    # Clocks
    clock_of = {}
    gate_of = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOP_PINS or kind == CLOCK_GATE_CELL:
            gates = []
            clock_of[name] = trace_clock(netlist, cell["connections"]["CLK"][0], gates)
            gate_of[name] = gates[0] if gates else None
        elif kind.startswith(MEMORY_PREFIX):
            for pin, clock_pin in reader_pins(cell):
                if clock_pin not in cell["connections"]:
                    raise TraceError(f"memory pin {name}.{pin} has no clock pin {clock_pin}")
                bit = cell["connections"][clock_pin][0]
                if netlist.constant(bit) is None:
                    clock_of[(name, clock_pin)] = trace_clock(netlist, bit, [])

    # Reset synchronizers: own resets and copies
    copies = {}
    for name in sync_flops:
        control = async_control(flops[name], name)
        if control is None:
            raise TraceError(f"reset synchronizer flop {name} has no asynchronous clear")
        ports = trace_clear(netlist, control[0], control[1], name, at_port=True)
        if len(ports) != 1:
            raise TraceError(f"reset synchronizer flop {name} is cleared by {len(ports)} ports")
        port = ports.pop()
        if DOMAIN_RESETS[clock_of[name]] != port:
            copies[instance_of(name)] = (port, clock_of[name])

    # Asynchronous clears
    clears = {}
    for name, cell in flops.items():
        if name in sync_flops:
            clears[name] = {instance_of(name)}
            continue
        control = async_control(cell, name)
        clears[name] = set() if control is None else trace_clear(netlist, control[0], control[1], name)

    # A clock gate matters only to its own flops, so it counts as cleared by
    # what clears every one of them
    gated = collections.defaultdict(list)
    for name, gate in gate_of.items():
        if gate is not None and name in flops:
            gated[gate].append(clears[name])
    for name, cell in netlist.cells.items():
        if cell["type"] == CLOCK_GATE_CELL:
            clears[name] = set.intersection(*gated[name]) if gated[name] else set()

    # Sources: flops that a copy clears
    sources = sorted(name for name in flops if clears[name] & copies.keys())
    source_index = {name: 1 << position for position, name in enumerate(sources)}

    found = collections.defaultdict(set)
    memo = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if not (kind in FLOP_PINS or kind == CLOCK_GATE_CELL or kind.startswith(MEMORY_PREFIX)):
            continue
        reader_clears = clears.get(name, set())
        for pin, clock_pin in reader_pins(cell):
            clock = clock_of.get(name) or clock_of.get((name, clock_pin))
            if clock is None:
                continue
            for index, bit in enumerate(cell["connections"].get(pin, [])):
                if kind in FLOP_PINS and pin == "D" and direct_copy(netlist, bit, copies):
                    continue
                mask = cone_sources(netlist, bit, source_index, memo)
                for position, source in enumerate(sources):
                    if not mask >> position & 1 or clock_of[source] != clock:
                        continue
                    for copy in clears[source] & copies.keys():
                        if copy not in reader_clears:
                            found[(copy, source, name)].add(pin if kind not in FLOP_PINS else index)
    return found, copies, clears


# REPORT

def reader_label(netlist, name, clears):
    """A reader's register or instance name and what it is."""
    kind = netlist.cells[name]["type"]
    if kind == CLOCK_GATE_CELL:
        return register_name(name).rsplit(".", 1)[0], "clock gate enable"
    if kind.startswith(MEMORY_PREFIX):
        return register_name(name).rsplit(".", 1)[0], "memory"
    resets = sorted(clears[name])
    return register_name(name), ("cleared by " + " and ".join(resets)) if resets else "no reset"


def report(netlist, found, copies, clears):
    by_copy = collections.defaultdict(dict)
    for (copy, source, reader), reached in found.items():
        label, kind = reader_label(netlist, reader, clears)
        if kind == "memory":
            kind = "memory pins " + " ".join(sorted(reached))
        elif kind != "clock gate enable":
            kind = f"{len(reached)} bit{'s' if len(reached) > 1 else ''}, {kind}"
        by_copy[copy][(register_name(source), label)] = kind
    pairs = sum(len(pairs) for pairs in by_copy.values())
    lines = [f"{pairs} register pairs take a reset copy's assertion within a cycle, {len(copies)} copies checked"]
    for copy in sorted(copies):
        port, clock = copies[copy]
        lines.append("")
        lines.append(f"{copy}: {port} seen in {clock}, {len(by_copy[copy])} pairs")
        width = max([len(source) for source, reader in by_copy[copy]] + [0])
        reader_width = max([len(reader) for source, reader in by_copy[copy]] + [0])
        for (source, reader), kind in sorted(by_copy[copy].items()):
            lines.append(f"  {source:<{width}} -> {reader:<{reader_width}}  {kind}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file naming the top and RTL files")
    parser.add_argument("--rtl", help="folder to read the design file's RTL files from")
    parser.add_argument("--sources", nargs="+", help="RTL files, instead of the design file's")
    parser.add_argument("--top", help="top module, with --sources")
    parser.add_argument("--models", nargs="*", default=[], help="kit Verilog models for the black boxes")
    parser.add_argument("--netlist", help="a flat netlist (Yosys JSON) to check instead of elaborating")
    parser.add_argument("--build", default="build/reset_copies")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        if args.netlist:
            netlist_path = Path(args.netlist)
            if not netlist_path.is_file():
                raise TraceError(f"missing file {netlist_path}")
        else:
            if args.sources:
                if not args.top:
                    raise TraceError("--sources needs --top")
                sources, top = [Path(source) for source in args.sources], args.top
            else:
                design = json.loads(Path(args.design).read_text())
                folder = Path(args.rtl) if args.rtl else Path(".")
                sources = [folder / Path(name).name if args.rtl else folder / name for name in design["files"]]
                top = design["top"]
            netlist_path = elaborate(sources, top, args.models, Path(args.build))
        netlist = Netlist(netlist_path)
        found, copies, clears = find_paths(netlist)
        lines = report(netlist, found, copies, clears)
    except TraceError as error:
        sys.stderr.write(f"reset-copies: ERROR, {error}\n")
        sys.exit(2)
    except Exception as error:
        sys.stderr.write(f"reset-copies: ERROR, stopped on {type(error).__name__}: {error}\n")
        sys.exit(2)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
