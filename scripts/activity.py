#!/usr/bin/env python3
"""Register load shares of the RTL under the workload run of the bench."""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CLOCK_PORTS = {"clk_core": "core", "clk_pix": "pix", "PCLK": "apb"}

# Synchronized resets that let each domain's cycles count
DOMAIN_RESETS = {"core": "core_rst_sync_n", "pix": "pix_rst_sync_n", "apb": "apb_rst_sync_n"}

# A band cycle is one that the band counter counts: from a band's start to its
# last pixel, less the cycles that wait for FIFO credit
BAND_SIGNALS = ["u_regs.band_start", "u_regs.band_running", "u_regs.tail_running"]
BAND_PAUSE = "u_regs.credit_stall"

# Input valid of each pipeline stage, then the same-cycle stall
STAGE_VALIDS = ["sq_valid", "gi_valid", "pj_valid", "issue_first", "tp_valid", "cubic_valid", "blend_valid",
                "color_valid", "hold"]

CLOCK_MUX_CELL = "sg13g2_mux2_2"
CLOCK_GATE_CELL = "sg13g2_slgcp_1"

FLOP_TYPES = {"$dff", "$adff", "$aldff"}

# Cells whose output bit depends on the same bit of each input
BITWISE = {"$and": ["A", "B"], "$or": ["A", "B"], "$xor": ["A", "B"], "$xnor": ["A", "B"],
           "$not": ["A"], "$pos": ["A"], "$mux": ["A", "B"], "$_MUX_": ["A", "B"]}
COMMUTATIVE = {"$and", "$or", "$xor", "$xnor"}


sys.setrecursionlimit(100000)


def fail(message):
    sys.exit("activity: FAIL, " + message)


# SOURCES

def gather_sources(args, design, build):
    if args.revision:
        folder = build / "rtl"
        folder.mkdir(parents=True, exist_ok=True)
        for name in design["files"]:
            text = subprocess.run(["git", "show", f"{args.revision}:{name}"], check=True,
                                  capture_output=True, text=True).stdout
            (folder / Path(name).name).write_text(text)
        return [folder / Path(name).name for name in design["files"]]
    return [Path(args.rtl) / Path(name).name for name in design["files"]]


def kit_stubs(sources, model_files, path):
    """Black boxes for the kit cells and macros that the RTL instantiates."""
    text = "\n".join(re.sub(r"//.*", "", source.read_text()) for source in sources)
    words = set(re.findall(r"\b\w+\b", text))
    stubs = []
    for model in model_files:
        body = re.sub(r"//.*", "", Path(model).read_text(errors="replace"))
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", body, re.S | re.M):
            name = match.group(1)
            if name not in words:
                continue
            ports = []
            for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([\w\s,]+);",
                                                      match.group(3), re.M):
                for port in names.split(","):
                    ports.append(f"{direction} {width} {port.strip()}")
            stubs.append(f"(* blackbox *)\nmodule {name} ({', '.join(ports)});\nendmodule\n")
            words.discard(name)
    path.write_text("".join(stubs))


# ELABORATION

def elaborate(sources, top, build):
    """Flatten the RTL with every array as plain registers and write it back as one module."""
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        "read_verilog -lib stubs.v",
        "read_slang --no-implicit-memories --top " + top + " "
        + " ".join(str(source.resolve()) for source in sources),
        "hierarchy -top " + top,
        "proc",
        "flatten",
        "delete t:$check c:$past$*",
        "memory_collect",
        "memory_map -rom-only",
        "write_json elaborated.json",
        "opt_clean",
        "bmuxmap",
        "demuxmap",
        "simplemap t:$bwmux",
        "opt_clean",
        "write_json netlist.json",
        "write_verilog -norename -noattr netlist.v",
        "",
    ]))
    result = subprocess.run(["yosys", "-q", "-l", "elaborate.log", "elaborate.ys"], cwd=build,
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        fail("elaboration failed, see " + str(build / "elaborate.log"))


def register_name(cell_name):
    """The RTL register behind a flop that elaboration named."""
    match = re.fullmatch(r"\$driver\$(.+)", cell_name)
    if not match:
        fail(f"flop {cell_name} has no register name")
    return match.group(1)


def unit_of(register):
    head = register.split(".")[0] if "." in register else "wbe"
    return re.sub(r"\[\d+\]$", "", head)


def flop_cells(module):
    """Every storage cell of the module, by name. A latch or an unknown kind fails."""
    flops = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind.startswith("$mem")):
            if kind not in FLOP_TYPES:
                fail(f"{cell_name} elaborates to {kind}")
            flops[cell_name] = cell
    return flops


def load_module(path, top):
    module = json.loads(path.read_text())["modules"][top]
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((net["hide_name"], name, index))
    for bit in names:
        names[bit].sort()
    return module, names


# GROUPS

def verilog_bit(name, index, net=None):
    """One bit of a net by its declared index, as the written netlist declares it."""
    escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    if net is None or len(net["bits"]) == 1 and not net.get("offset"):
        return escaped
    return f"{escaped}[{declared_index(net, index)}]"


def declared_index(net, index):
    offset = net.get("offset", 0)
    return offset + len(net["bits"]) - 1 - index if net.get("upto") else offset + index


class Netlist:
    def __init__(self, path, top):
        self.module, self.names = load_module(path, top)
        self.widths = {name: len(net["bits"]) for name, net in self.module["netnames"].items()}
        self.drivers = {}
        for cell_name, cell in self.module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.drivers[bit] = (cell_name, port, position)
        self.ports = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.ports[bit] = name
        self.classes = {}
        self.keys = {}
        # Hold conditions, as nodes: 0 never holds, 1 always holds
        self.nodes = {("never",): 0, ("always",): 1}
        self.node_list = [("never",), ("always",)]
        self.node_selects = {}
        self.holds = {}

    def reference(self, bit):
        """A Verilog expression for one net bit of the written netlist."""
        if bit in ("0", "1"):
            return "1'b" + bit
        if bit in ("x", "z") or bit not in self.names:
            fail(f"net bit {bit} cannot be referenced")
        hidden, name, index = self.names[bit][0]
        return verilog_bit(name, index, self.module["netnames"][name])

    def label(self, bit):
        if bit in ("0", "1"):
            return bit
        public = [verilog_bit(name, index, self.module["netnames"][name]).replace("\\", "").replace(" ", "")
                  for hidden, name, index in self.names.get(bit, []) if not hidden]
        if public:
            return min(public, key=lambda name: (name.count("."), len(name), name))
        return None

    # STRUCTURAL CLASSES

    def canonical(self, bit):
        """One number for every net bit with the same logic cone, as far as structure shows."""
        stack = [bit]
        open_bits = set()
        while stack:
            current = stack[-1]
            if current in self.classes:
                stack.pop()
                continue
            key, pending = self.structure(current)
            if pending:
                if current in open_bits:
                    fail(f"combinational loop through {self.label(current) or current}")
                open_bits.add(current)
                stack.extend(pending)
                continue
            self.classes[current] = self.keys.setdefault(key, len(self.keys))
            open_bits.discard(current)
            stack.pop()
        return self.classes[bit]

    def structure(self, bit):
        if isinstance(bit, str):
            return ("constant", bit), []
        driver = self.drivers.get(bit)
        if driver is None:
            return ("port", bit), []
        cell_name, port, position = driver
        cell = self.module["cells"][cell_name]
        kind = cell["type"]
        if kind in FLOP_TYPES or not kind.startswith("$"):
            return ("source", bit), []
        connections = cell["connections"]
        width = len(connections[port])
        bitwise = kind in BITWISE and all(len(connections[name]) == width for name in BITWISE[kind])
        if bitwise:
            inputs = [connections[name][position] for name in BITWISE[kind]]
            if kind in ("$mux", "$_MUX_"):
                inputs.append(connections["S"][0])
        else:
            inputs = [one for name in sorted(connections) if cell["port_directions"][name] == "input"
                      for one in connections[name]]
        pending = [one for one in inputs if not isinstance(one, str) and one not in self.classes]
        if pending:
            return None, pending
        classes = [one if isinstance(one, str) else self.classes[one] for one in inputs]
        if kind in COMMUTATIVE and bitwise:
            classes = sorted(classes, key=str)
        if bitwise:
            return (kind, tuple(classes)), []
        parameters = tuple(sorted(cell.get("parameters", {}).items()))
        return (kind, parameters, port, position, tuple(classes)), []

    # HOLD CONDITIONS

    def node(self, key, selects=None):
        if key not in self.nodes:
            self.nodes[key] = len(self.node_list)
            self.node_list.append(key)
            self.node_selects[self.nodes[key]] = selects
        return self.nodes[key]

    def hold(self, bit, flop_output):
        """The condition under which a flop's D input is its own output through the mux tree in front."""
        if bit == flop_output:
            return 1
        if isinstance(bit, str) or bit not in self.drivers:
            return 0
        memo = (bit, flop_output)
        if memo in self.holds:
            return self.holds[memo]
        cell_name, port, position = self.drivers[bit]
        cell = self.module["cells"][cell_name]
        connections = cell["connections"]
        result = 0
        if cell["type"] in ("$mux", "$_MUX_"):
            select = connections["S"][0]
            low = self.hold(connections["A"][position], flop_output)
            high = self.hold(connections["B"][position], flop_output)
            if isinstance(select, str):
                result = high if select == "1" else low
            elif low == high:
                result = low
            else:
                result = self.node(("mux", self.canonical(select), low, high), [select])
        elif cell["type"] == "$pmux":
            width = len(connections["Y"])
            selects = connections["S"]
            default = self.hold(connections["A"][position], flop_output)
            cases = [self.hold(connections["B"][case * width + position], flop_output)
                     for case in range(len(selects))]
            if all(case == default for case in cases):
                result = default
            elif any(isinstance(select, str) for select in selects):
                result = 0
            else:
                result = self.node(("pmux", tuple(self.canonical(select) for select in selects), default,
                                    tuple(cases)), list(selects))
        self.holds[memo] = result
        return result

    def hold_text(self, node, depth=0):
        """A short reading of a hold condition by net names, or None where it is long."""
        if node in (0, 1):
            return str(node)
        key = self.node_list[node]
        if key[0] != "mux" or depth > 2:
            return None
        name = self.label(self.node_selects[node][0])
        low = self.hold_text(key[2], depth + 1)
        high = self.hold_text(key[3], depth + 1)
        if name is None or low is None or high is None:
            return None
        if (low, high) == ("0", "1"):
            return name
        if (low, high) == ("1", "0"):
            return "!" + name
        if low == "0":
            return f"{name} & ({high})"
        if high == "0":
            return f"!{name} & ({low})"
        if high == "1":
            return f"{name} | ({low})"
        if low == "1":
            return f"!{name} | ({high})"
        return f"{name} ? ({high}) : ({low})"

    def trace_clock(self, bit):
        """The clock port behind a flop's clock pin and the gate on the way, if any."""
        gate = None
        for _ in range(8):
            if bit in self.ports:
                if self.ports[bit] not in CLOCK_PORTS:
                    fail(f"flop clocked from port {self.ports[bit]}")
                return CLOCK_PORTS[self.ports[bit]], gate
            driver = self.drivers.get(bit)
            if driver is None:
                fail(f"clock net {self.label(bit)} has no driver")
            cell = self.module["cells"][driver[0]]
            if cell["type"] == CLOCK_MUX_CELL:
                bit = cell["connections"]["A0"][0]
            elif cell["type"] == CLOCK_GATE_CELL:
                if gate is not None:
                    fail(f"gate {driver[0]} drives gate {gate}")
                gate = driver[0]
                bit = cell["connections"]["CLK"][0]
            else:
                fail(f"clock net {self.label(bit) or bit} is driven by {cell['type']}")
        fail("clock trace too deep")


def build_groups(declared, netlist):
    """Register bits that share clock, gate and hold condition, each bit in exactly one group."""
    groups = {}
    placed = collections.Counter()
    flops = flop_cells(netlist.module)
    for cell_name, width in sorted(declared.items()):
        register = register_name(cell_name)
        unit = unit_of(register)
        cell = flops.get(cell_name)
        if cell is None:
            # Never read, so elaboration dropped it, as synthesis does
            group = groups.setdefault((unit, "core", None, "unread"), {"bits": [], "registers": set()})
            group["registers"].add(register)
            group["bits"] += [None] * width
            placed.update((cell_name, index) for index in range(width))
            continue
        if len(cell["connections"]["Q"]) != width:
            fail(f"register {register} changed width in elaboration")
        if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
            fail(f"register {register} loads on the falling edge")
        domain, gate = netlist.trace_clock(cell["connections"]["CLK"][0])

        # A register loads when any of its bits loads
        holds = {netlist.hold(data, output) for data, output in zip(cell["connections"]["D"], cell["connections"]["Q"])}
        if 0 in holds:
            hold = 0
        elif len(holds) == 1:
            hold = holds.pop()
        else:
            hold = netlist.node(("all",) + tuple(sorted(holds)), [])

        # Registers with no hold logic share "every cycle", but each keeps its own row
        condition = hold if hold else re.sub(r"\[\d+\]", "", register)
        group = groups.setdefault((unit, domain, gate, condition), {"bits": [], "registers": set()})
        group["registers"].add(register)
        group["bits"] += cell["connections"]["Q"]
        group["hold"] = hold
        group["source"] = cell["attributes"].get("src", "").split("|")[0]
        placed.update((cell_name, index) for index in range(width))

    wrong = [(name, index) for name, width in declared.items() for index in range(width)
             if placed[(name, index)] != 1]
    if wrong or sum(placed.values()) != sum(declared.values()):
        fail(f"register bits not in exactly one group, first {wrong[:1]}")
    for group in groups.values():
        group["registers"] = sorted(group["registers"])
    return groups


def register_summary(registers):
    collapsed = {re.sub(r"\[\d+\]", "[*]", register) for register in registers}

    # Fields of a structure are named once
    parents = collections.Counter(name.rsplit(".", 1)[0] for name in collapsed if name.count(".") > 1)
    shown = set()
    for name in collapsed:
        parent = name.rsplit(".", 1)[0]
        shown.add(parent + ".*" if name.count(".") > 1 and parents[parent] > 2 else name)
    return " ".join(sorted(shown))


# MONITOR

def hold_wire(node, netlist, declarations, emitted):
    """A wire for a hold condition, after the wires of its parts."""
    if node in (0, 1):
        return f"1'b{node}"
    if node in emitted:
        return emitted[node]
    key = netlist.node_list[node]
    selects = [netlist.reference(bit) for bit in netlist.node_selects[node]]
    if key[0] == "mux":
        low = hold_wire(key[2], netlist, declarations, emitted)
        high = hold_wire(key[3], netlist, declarations, emitted)
        expression = f"{selects[0]} ? {high} : {low}"
    elif key[0] == "all":
        expression = " & ".join(hold_wire(part, netlist, declarations, emitted) for part in key[1:])
    else:
        # One-hot selects, so a chain in any order reads the same
        expression = hold_wire(key[2], netlist, declarations, emitted)
        for select, case in reversed(list(zip(selects, key[3]))):
            expression = f"{select} ? {hold_wire(case, netlist, declarations, emitted)} : ({expression})"
    name = f"activity_hold_{node}"
    declarations.append(f"  wire {name} = {expression};")
    emitted[node] = name
    return name


def monitor_text(groups, netlist, counts_path, watched):
    """Counters that the written netlist carries into the bench run."""
    band = []
    for name in BAND_SIGNALS + [BAND_PAUSE]:
        if netlist.widths.get(name) != 1:
            fail(f"band signal {name} not found")
    band = [verilog_bit(name, 0) for name in BAND_SIGNALS]
    pause = verilog_bit(BAND_PAUSE, 0)
    for name in DOMAIN_RESETS.values():
        if name not in netlist.widths:
            fail(f"reset {name} not found")

    lines = ["", "  // ACTIVITY COUNTERS", f"  localparam int ACTIVITY_GROUPS = {len(groups)};",
             "  longint activity_cycles [3][2];",
             "  longint activity_loads [ACTIVITY_GROUPS][2];",
             "  longint activity_changes [ACTIVITY_GROUPS][2];",
             "  longint activity_gate_opens [ACTIVITY_GROUPS][2];",
             f"  longint activity_watched [{max(len(watched), 1)}][2];",
             f"  wire activity_band = ({' | '.join(band)}) & !{pause};",
             "  reg activity_band_last [3];",
             "  reg activity_live_last [3];",
             "  initial begin",
             "    for (int group = 0; group < ACTIVITY_GROUPS; group++) begin",
             "      activity_loads[group] = '{0, 0};",
             "      activity_changes[group] = '{0, 0};",
             "      activity_gate_opens[group] = '{0, 0};",
             "    end",
             f"    for (int signal = 0; signal < {len(watched)}; signal++)",
             "      activity_watched[signal] = '{0, 0};",
             "    for (int domain = 0; domain < 3; domain++) begin",
             "      activity_cycles[domain] = '{0, 0};",
             "      activity_band_last[domain] = 1'b0;",
             "      activity_live_last[domain] = 1'b0;",
             "    end",
             "  end"]

    domains = list(DOMAIN_RESETS)
    emitted = {}
    for domain_index, domain in enumerate(domains):
        port = [port for port, name in CLOCK_PORTS.items() if name == domain][0]
        members = [(number, key, group) for number, (key, group) in enumerate(groups.items())
                   if key[1] == domain and key[3] != "unread"]
        declarations = []
        body = []
        band_now = "activity_band" if domain == "core" else "1'b0"
        live = DOMAIN_RESETS[domain]
        for number, key, group in members:
            unit, _, gate, _ = key
            width = len(group["bits"])
            value = "{" + ", ".join(netlist.reference(bit) for bit in reversed(group["bits"])) + "}"
            declarations.append(f"  wire [{width - 1}:0] activity_value_{number} = {value};")
            declarations.append(f"  reg [{width - 1}:0] activity_last_{number};")
            condition = []
            if gate is not None:
                cell = netlist.module["cells"][gate]["connections"]
                opens = f"({netlist.reference(cell['GATE'][0])} | {netlist.reference(cell['SCE'][0])})"
                condition.append(opens)
                body.append(f"      if ({opens} === 1'b1) begin activity_gate_opens[{number}][0]++;"
                            f" if (band) activity_gate_opens[{number}][1]++; end")
            if group["hold"]:
                condition.append("!" + hold_wire(group["hold"], netlist, declarations, emitted))
            load = " & ".join(condition) if condition else "1'b1"
            body.append(f"      if (({load}) === 1'b1) begin activity_loads[{number}][0]++;"
                        f" if (band) activity_loads[{number}][1]++; end")
            body.append(f"      if (activity_live_last[{domain_index}] && activity_value_{number} !== activity_last_{number})"
                        f" begin activity_changes[{number}][0]++;"
                        f" if (activity_band_last[{domain_index}]) activity_changes[{number}][1]++; end")
            body.append(f"      activity_last_{number} = activity_value_{number};")
        if domain == "core":
            for number, name in enumerate(watched):
                if name not in netlist.widths or netlist.widths[name] != 1:
                    fail(f"watched signal {name} not found as a single net")
                signal = verilog_bit(name, 0)
                body.append(f"      if ({signal} === 1'b1) begin activity_watched[{number}][0]++;"
                            f" if (band) activity_watched[{number}][1]++; end")
        lines += declarations
        # Changes are seen one edge late, so they take the band flag of that edge
        lines += [f"  always @(posedge {port}) begin : activity_{domain}",
                  f"    reg band;",
                  f"    band = {band_now} === 1'b1;",
                  f"    if ({live} === 1'b1) begin",
                  f"      activity_cycles[{domain_index}][0]++;",
                  f"      if (band) activity_cycles[{domain_index}][1]++;"]
        lines += body
        lines += ["    end",
                  f"    activity_live_last[{domain_index}] = {live} === 1'b1;",
                  f"    activity_band_last[{domain_index}] = band;",
                  "  end"]

    lines += ["  final begin : activity_report",
              "    int file;",
              f'    file = $fopen("{counts_path}", "w");',
              "    for (int domain = 0; domain < 3; domain++)",
              '      $fdisplay(file, "cycles %0d %0d %0d", domain, activity_cycles[domain][0], activity_cycles[domain][1]);',
              "    for (int group = 0; group < ACTIVITY_GROUPS; group++)",
              '      $fdisplay(file, "group %0d %0d %0d %0d %0d %0d %0d", group, activity_loads[group][0],'
              " activity_loads[group][1], activity_changes[group][0], activity_changes[group][1],"
              " activity_gate_opens[group][0], activity_gate_opens[group][1]);",
              f"    for (int signal = 0; signal < {len(watched)}; signal++)",
              '      $fdisplay(file, "watched %0d %0d %0d", signal, activity_watched[signal][0],'
              " activity_watched[signal][1]);",
              "    $fclose(file);",
              "  end", ""]
    return "\n".join(lines)


def insert_monitor(netlist_path, top, text, output):
    source = netlist_path.read_text()
    start = re.search(r"^module\s+\\?" + re.escape(top) + r"\b", source, re.M)
    if not start:
        fail(f"module {top} not in the written netlist")
    end = source.find("\nendmodule", start.end())
    output.write_text(source[:end] + "\n" + text + source[end:])


# RUN

def simulate(args, design, build, netlist):
    bench = [str(Path(name).resolve()) for name in design["bench"]["files"]]
    command = args.simulator.split() + [str(netlist)] + bench + [f"+test={args.test}"]
    log = build / f"{args.test}.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=os.getcwd()).returncode
    lines = log.read_text().splitlines()
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the {args.test} run did not pass (exit {status}), see {log}")
    figure = [line for line in lines if line.startswith("FIGURE band_cycles")]
    return figure[0].split()[-1] if figure else None


def read_counts(path, groups):
    if not path.exists():
        fail(f"no counts in {path}")
    cycles = {}
    counts = {}
    watched = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "cycles":
            cycles[list(DOMAIN_RESETS)[int(fields[1])]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "group":
            counts[int(fields[1])] = [int(field) for field in fields[2:]]
        elif fields[0] == "watched":
            watched[int(fields[1])] = (int(fields[2]), int(fields[3]))
    if len(counts) != len(groups) or len(cycles) != 3:
        fail(f"counts file {path} is incomplete")
    return cycles, counts, watched


def share(count, cycles):
    return f"{count / cycles:.5f}" if cycles else ""


def write_table(groups, netlist, cycles, counts, path, header):
    rows = []
    for number, (key, group) in enumerate(groups.items()):
        unit, domain, gate, condition = key
        loads_all, loads_band, changes_all, changes_band, opens_all, opens_band = counts[number]
        whole, band = cycles[domain]
        measured = condition != "unread"
        if not measured:
            condition = "never read, dropped"
        elif not group["hold"]:
            condition = "every cycle"
        else:
            text = netlist.hold_text(group["hold"])
            source = re.sub(r"\.\d+(-.*)?$", "", Path(group["source"]).name)
            condition = f"held when {text}" if text else f"hold logic at {source}"
        rows.append({
            "unit": unit,
            "clock": domain,
            "registers": register_summary(group["registers"]),
            "bits": len(group["bits"]),
            "load_condition": condition,
            "gate": gate.split(".")[-2] if gate and "." in gate else (gate or ""),
            "gate_path": gate or "",
            "load_band": share(loads_band, band) if measured and domain == "core" else "",
            "load_all": share(loads_all, whole) if measured else "",
            "change_band": share(changes_band, band) if measured and domain == "core" else "",
            "change_all": share(changes_all, whole) if measured else "",
            "gate_open_band": share(opens_band, band) if gate and domain == "core" else "",
            "gate_open_all": share(opens_all, whole) if gate else "",
        })
    order = {"core": 0, "pix": 1, "apb": 2}
    rows.sort(key=lambda row: (row["unit"], order[row["clock"]], -row["bits"], row["registers"]))
    columns = ["unit", "clock", "bits", "load_band", "load_all", "change_band", "change_all", "gated",
               "gate_open_band", "gate_open_all", "load_condition", "registers"]
    with open(path, "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            row["gated"] = row["gate_path"] or "no"
            writer.writerow([row[column] for column in columns])
    return rows


def summary(rows, cycles):
    print(f"cycles: core {cycles['core'][0]} ({cycles['core'][1]} in bands), pix {cycles['pix'][0]}, "
          f"apb {cycles['apb'][0]}")
    print(f"{'unit':<20} {'clock':<5} {'registers':>9} {'gated':>7} {'under 50%':>9} {'stopped band':>13} "
          f"{'stopped all':>12}")
    units = collections.OrderedDict()
    for row in rows:
        units.setdefault((row["unit"], row["clock"]), []).append(row)
    totals = collections.Counter()
    for (unit, clock), members in units.items():
        bits = sum(row["bits"] for row in members)
        gated = sum(row["bits"] for row in members if row["gate_path"])
        quiet = sum(row["bits"] for row in members if row["load_all"] and float(row["load_all"]) < 0.5)
        stopped = sum(row["bits"] * (1 - float(row["gate_open_all"])) for row in members if row["gate_open_all"])
        stopped_band = sum(row["bits"] * (1 - float(row["gate_open_band"]))
                           for row in members if row["gate_open_band"])
        band_text = f"{stopped_band / bits:.3f}" if clock == "core" else ""
        print(f"{unit:<20} {clock:<5} {bits:>9} {gated:>7} {quiet:>9} {band_text:>13} {stopped / bits:>12.3f}")
        totals.update({"bits": bits, "gated": gated, "quiet": quiet})
        totals["stopped"] += stopped
    print(f"{'all':<20} {'':<5} {totals['bits']:>9} {totals['gated']:>7} {totals['quiet']:>9} {'':>13} "
          f"{totals['stopped'] / totals['bits']:>12.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--revision", help="take the RTL from this commit")
    source.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the stubs")
    parser.add_argument("--simulator", required=True, help="simulator command before the source files")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="", help="command line recorded in the table")
    parser.add_argument("--watch", nargs="*", default=STAGE_VALIDS, help="core nets whose high share is reported")
    parser.add_argument("--watch-out", help="table of the watched nets")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    sources = gather_sources(args, design, build)
    kit_stubs(sources, args.models, build / "stubs.v")
    elaborate(sources, top, build)

    elaborated = json.loads((build / "elaborated.json").read_text())["modules"][top]
    declared = {name: len(cell["connections"]["Q"]) for name, cell in flop_cells(elaborated).items()}
    netlist = Netlist(build / "netlist.json", top)
    groups = build_groups(declared, netlist)
    print(f"{sum(declared.values())} register bits in {len(groups)} groups")

    counts_path = build / "counts.txt"
    if counts_path.exists():
        counts_path.unlink()
    monitored = build / "netlist_monitored.sv"
    insert_monitor(build / "netlist.v", top, monitor_text(groups, netlist, counts_path, args.watch), monitored)
    figure = simulate(args, design, build, monitored)
    cycles, counts, watched = read_counts(counts_path, groups)

    origin = f"commit {args.revision}" if args.revision else f"the folder {args.rtl}"
    writer = f"scripts/activity.py ({args.command})" if args.command else "scripts/activity.py"
    period = re.search(r"\+period_ns=(\S+)", args.simulator)
    clock = f" with clk_core at {period.group(1)} ns" if period else ""
    header = (f"# Generated by {writer} from the RTL of {origin}, {args.test} run of the bench{clock} "
              f"(band_cycles {figure}). Do not edit.\n"
              "# Shares are of the group's own clock cycles after reset. A band cycle is one that the band "
              "counter counts. A change is a cycle in which at least one bit of the group changes.\n")
    rows = write_table(groups, netlist, cycles, counts, args.out, header)
    summary(rows, cycles)

    whole, band = cycles["core"]
    print(f"{'net':<20} {'band':>7} {'all':>7}")
    table = []
    for number, name in enumerate(args.watch):
        high_all, high_band = watched[number]
        table.append([name, share(high_band, band), share(high_all, whole)])
        print(f"{name:<20} {table[-1][1]:>7} {table[-1][2]:>7}")
    if args.watch_out:
        with open(args.watch_out, "w", newline="") as handle:
            handle.write(header)
            writer = csv.writer(handle)
            writer.writerow(["net", "high_band", "high_all"])
            writer.writerows(table)


if __name__ == "__main__":
    main()
