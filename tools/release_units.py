#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import release_differences

TOOLS = os.path.dirname(os.path.abspath(__file__))

# Nets of the top level that give a unit port its role
CLOCK_NETS = {"clk_core", "clk_pix", "PCLK", "scan_clk", "core_clk", "pix_clk", "apb_clk", "read_clk"}
RESET_NETS = {"core_rst_n", "pix_rst_n", "PRESETn", "core_rst_sync_n", "pix_rst_sync_n", "apb_rst_sync_n",
              "token_rst_n", "pix_up_core", "core_up_pix", "core_up_apb", "pix_up_apb"}
HELD_NETS = {"scan_en": 0, "test_mode": 0}

# The bridge's write selects as a function of the held address and direction. The checking top's vectors count
# from 0, so bit n of req_addr[14:2] is bit n - 2 there.
CORE_WRITES = ("{24{req_write}} & {{16{req_addr[12:8] == 5'b00001 && req_addr[3:2] != 2'b11}} & (16'd1 << "
               "req_addr[7:4]), {8{req_addr[12:5] == 8'd0}} & {req_addr[4:0] == 5'd13, req_addr[4:0] == 5'd12, "
               "req_addr[4:0] == 5'd11, req_addr[4:0] == 5'd10, req_addr[4:0] == 5'd9, req_addr[4:0] == 5'd8, "
               "req_addr[4:0] == 5'd4, req_addr[4:0] == 5'd3}}")
PIX_WRITES = "{4{req_write && req_addr[12:3] == 10'd0 && req_addr[2]}} & (4'd1 << req_addr[1:0])"

# Inputs that both copies of a unit see through the same logic, because the unit relies on the rest of the block
# for them: the port NAME becomes NAME_in, and the unit takes the expression. A new input that is named here takes
# the expression alone.
ENVIRONMENT = {
    # The register file's crv_req carries !cfg_enable, so a curve access comes only while the engine is stopped
    "wbe_curve": {"crv_req": "crv_req_in & !cfg_enable"},
    # The bridge holds each write select with the address and direction that it was decoded from
    "wbe_regs": {"req_select": CORE_WRITES},
    "wbe_pix_regs": {"req_select": PIX_WRITES},
    # The register file's zone strobes are release 2.0's colour write enable sent to the zone of the address
    "wbe_color": {"col_wr_zones": "{16{col_wr_en}} & (16'd1 << col_wr_zone)"},
}

# Outputs that a unit gained, each compared with what the reference release's copy gives for it: the release
# copy's top drives the port from the expression, over that copy's ports. An output that the unit lost is allowed
# where such an expression reads it.
RELEASE_OUTPUTS = {
    # One write strobe a colour zone in place of the write enable and the zone
    "wbe_regs": {"col_wr_zones": "{16{col_wr_en}} & (16'd1 << col_wr_zone)"},
}

# Outputs that a unit gained and that no expression of the release copy gives in every state, left open and not
# compared, each with the check that covers it instead
OPEN_OUTPUTS = {
    "wbe_apb": {
        "req_core_select": "held with req_addr from an unreset start; its assertion in wbe_apb checks it against "
                           "req_addr while a request is up, in every simulation",
        "req_pix_select": "as req_core_select",
    },
}

# Register cells of the reference and flip-flops of the netlist
REFERENCE_REGISTER = re.compile(r"^\s*\\?\$(?:a?dff\w*|sdff\w*|aldff\w*|dlatch\w*)\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*"
                                r"(\S+)\s*\((.*?)\);\n", re.S | re.M)
NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)


def fail(message):
    sys.exit(f"release_units: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def top_instances(text):
    """Unit instances of the top level by module: instance names, parameter text and port connections."""
    pattern = re.compile(r"^\s*(wbe_\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    units = {}
    for found in pattern.finditer(text):
        module, parameters, instance, body = found.groups()
        connections = {}
        for port, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            connections[port] = net.strip()
        unit = units.setdefault(module, {"module": module, "instances": [], "parameters": parameters or "",
                                         "connections": connections})
        unit["instances"].append(instance)
    if not units:
        fail("no unit instances in the top level")
    return units


def run(command, log, cwd=None, environment=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                              env=environment).returncode


def port_table(files, cwd, out, log):
    if run(["gatesyn", "ports", "-o", out] + files, log, cwd) != 0:
        fail(f"port list failed, see {log}")
    with open(out) as handle:
        return json.load(handle)["modules"]


def ports_of(modules, module):
    if module not in modules:
        return None
    return {name: (port["direction"], len(port["bits"])) for name, port in modules[module]["ports"].items()}


def vector(width):
    return f" [{width - 1}:0]" if width > 1 else ""


def wrapper(name, unit, inner_ports, ports, parameters, environment, hidden, derived, replaced):
    """A top with the ports of both releases around one release's copy of the unit. Outputs that the top level
    leaves open are left open here too. A gained output that the copy lacks is driven from its expression, and a
    lost output is a wire that only such an expression reads."""
    declarations = []
    for port, (direction, width) in ports.items():
        if port not in hidden and port not in replaced:
            declarations.append(f"  {direction} wire{vector(width)} {port + '_in' if port in environment else port}")
    lines = [f"module {name} #(", "  " + parameters, ") (", ",\n".join(declarations), ");"]
    for port, expression in environment.items():
        lines.append(f"  wire{vector(ports[port][1])} {port} = {expression};")
    for port in replaced:
        if port in inner_ports:
            lines.append(f"  wire{vector(ports[port][1])} {port};")
    for port, expression in derived.items():
        if port not in inner_ports:
            lines.append(f"  assign {port} = {expression};")
    for port in hidden:
        if port in inner_ports:
            lines.append(f"  wire{vector(ports[port][1])} {port}_open;")
    lines.append(f"  {unit['module']} {unit['parameters']} {unit['instances'][0]} (")
    lines.append(",\n".join(f"    .{port} ({port + '_open' if port in hidden else port})" for port in inner_ports))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# NETLIST EDITS

def renames(release_reference, working_reference):
    """Registers of the working RTL that moved into a block of their own and are read through an alias with the
    name of release 1.2's register: working name -> release name."""
    release_words = set(release_differences.register_names(release_reference).values())
    working_words = set(release_differences.register_names(working_reference).values())
    with open(working_reference) as handle:
        text = handle.read()
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+\\?(\S+)\s*=\s*\\?(\S+)\s*;", text, re.M):
        aliases.setdefault(source, []).append(target)
    found = {}
    for word in sorted(working_words - release_words):
        names = [alias for alias in aliases.get(word, []) if alias in release_words and alias not in working_words]
        if len(names) == 1:
            found[word] = names[0]
    return found


def rename_netlist(text, names):
    for old, new in names.items():
        text = re.sub(r"\\" + re.escape(old) + r"(?=[\[\s$])", lambda _: "\\" + new, text)
    return text


def port_list(ports):
    """A module's port list without trailing blanks, but for the one that ends an escaped name."""
    ports = ports.rstrip()
    return ports + " " if re.search(r"\\\S+$", ports) else ports


def add_inputs(text, inputs):
    """Adds input ports to the first module of a netlist: a wire of that name becomes the input, or, where none is
    declared, a new input is declared."""
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header")
    start, end = header.span(1)
    text = text[:start] + port_list(header.group(1)) + "".join(f",\n    {name}" for name in inputs) + text[end:]
    declared = []
    for name in inputs:
        declaration = re.compile(r"^(\s*)wire(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}input{found.group(2) or ''} {name};\n"
                                                     f"{found.group(1)}wire{found.group(2) or ''} {name};", text)
        if count > 1:
            fail(f"{count} declarations of {name}")
        if count == 0:
            declared.append(f"  input {name};\n")
    if declared:
        body = re.search(r"\);\n", text[start:]).end() + start
        text = text[:body] + "".join(declared) + text[body:]
    return text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name.lstrip("\\") + " "


def cut_reference(text, words):
    """Removes the register cells of the reference that drive WORDS and makes those words inputs."""
    cut = []

    def remove(found):
        output = re.search(r"\.Q\s*\(\s*(\\?[^\s()]+)\s*\)", found.group(2))
        name = output.group(1).lstrip("\\") if output else None
        if name in words:
            cut.append(name)
            return ""
        return found.group(0)

    text = REFERENCE_REGISTER.sub(remove, text)
    missing = words - set(cut)
    if missing:
        fail(f"no register of the reference drives {sorted(missing)[0]} as a whole word")
    return add_inputs(text, [escaped(name) for name in cut])


def cut_netlist(text, words, widths):
    """Removes the flip-flops of the netlist named after WORDS. Each becomes an input of its own name, which drives
    the net that the flip-flop drove."""
    cut = []
    assigns = []

    def remove(found):
        cell, name, pins = found.groups()
        base = re.sub(r"\$\w+$", "", name.lstrip("\\"))
        word = re.sub(r"\[\d+\]$", "", base)
        if word not in words and base not in words:
            return found.group(0)
        outputs = re.findall(r"\.(Q\w*)\s*\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)", pins)
        if len(outputs) != 1 or outputs[0][0] != "Q":
            fail(f"flip-flop {name} ({cell}) drives {len(outputs)} outputs")
        cut.append(escaped(base))
        net = outputs[0][1].strip()
        if net.lstrip("\\") != base:
            assigns.append(f"  assign {net}{' ' if net.startswith(chr(92)) else ''} = {escaped(base)};\n")
        return ""

    text = NETLIST_CELL.sub(remove, text)
    # Bits that synthesis dropped because nothing reads them are inputs too, so that the ports match the reference's
    for word in sorted(words):
        bits = [word] if widths[word] == 1 else [f"{word}[{bit}]" for bit in range(widths[word])]
        cut += [escaped(bit) for bit in bits if escaped(bit) not in cut]
    text = add_inputs(text, cut)
    if assigns:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(assigns) + text[end:]
    return text


def add_outputs(text, outputs):
    """Adds output ports, each a name and the net that drives it, to the first module of a netlist."""
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header")
    start, end = header.span(1)
    text = text[:start] + port_list(header.group(1)) + "".join(f",\n    {name}" for name, _ in outputs) + text[end:]
    body = re.search(r"\);\n", text[start:]).end() + start
    text = text[:body] + "".join(f"  output {name};\n" for name, _ in outputs) + text[body:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(f"  assign {name} = {net};\n" for name, net in outputs) + text[end:]


def observe(reference_text, netlist_text, words, widths):
    """Gives every flip-flop of WORDS that the netlist has an output port in both designs, so that its data pin is
    compared even where the registers that read it are cut."""
    bits = {}
    for cell, name, pins in NETLIST_CELL.findall(netlist_text):
        base = re.sub(r"\$\w+$", "", name.lstrip("\\"))
        word = re.sub(r"\[\d+\]$", "", base)
        if word in words or base in words:
            output = re.search(r"\.Q\s*\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)", pins)
            if output:
                net = output.group(1).strip()
                bits[base] = net + " " if net.startswith("\\") else net
    golden, candidate = [], []
    for base, net in sorted(bits.items()):
        word = base if base in words else re.sub(r"\[\d+\]$", "", base)
        index = base[len(word):]
        name = escaped("observed." + base)
        golden.append((name, escaped(word) + index if widths[word] > 1 else escaped(word)))
        candidate.append((name, net))
    return add_outputs(reference_text, golden), add_outputs(netlist_text, candidate), len(bits)


class Scheduler:
    """Hands out processors, so that the jobs together never run on more than the limit."""

    def __init__(self, processors):
        self.free = list(processors)
        self.condition = threading.Condition()

    def take(self, count):
        with self.condition:
            self.condition.wait_for(lambda: len(self.free) >= count)
            taken, self.free = self.free[:count], self.free[count:]
            return taken

    def give(self, processors):
        with self.condition:
            self.free.extend(processors)
            self.condition.notify_all()


class Checker:
    def __init__(self, options, folders, modules, units, entries):
        self.options = options
        self.folders = folders
        self.modules = modules
        self.units = units
        self.entries = entries
        self.scheduler = Scheduler(options.cpus)
        self.synthesis_environment = dict(os.environ, RELEASE_LIBS=" ".join(options.libs),
                                          RELEASE_LEFS=" ".join(options.lefs),
                                          RELEASE_DONT_USE=" ".join(options.dont_use))
        self.lock = threading.Lock()

    def say(self, text):
        with self.lock:
            print(f"release_units: {text}", flush=True)

    def stages(self, folder):
        """The synthesis stages of the unit that FOLDER lies in."""
        while not os.path.isdir(os.path.join(folder, "synth", "stages")) and folder != os.path.dirname(folder):
            folder = os.path.dirname(folder)
        return os.path.join(folder, "synth", "stages")

    def pinned(self, processors, command):
        return ["taskset", "-c", ",".join(str(cpu) for cpu in processors)] + command

    def build(self, base, top, golden_text, candidate_text):
        """Reference of release 1.2's copy, reference and synthesis of the working copy."""
        libs = [word for lib in self.options.libs for word in ("--lib", lib)]
        for name, text in (("release_top.sv", golden_text), ("working_top.sv", candidate_text)):
            with open(os.path.join(base, name), "w") as handle:
                handle.write(text)
        processors = self.scheduler.take(1)
        try:
            for key, source in (("release", "release_top.sv"), ("working", "working_top.sv")):
                status = run(self.pinned(processors, ["gatesyn", "ref", "--top", top] + libs + [
                    "--findings", os.path.join(base, f"{key}.v.findings"), "-o", os.path.join(base, f"{key}.v")]
                    + self.folders[key + "_files"] + [os.path.join(base, source)]),
                    os.path.join(base, f"{key}_ref.log"), self.folders[key])
                if status != 0:
                    return f"{key} reference not written, see {base}/{key}_ref.log"
            synthesis = os.path.join(base, "synth")
            command = ["gatesyn", os.path.join(TOOLS, "release_unit_synth.tcl"), top, synthesis]
            status = run(self.pinned(processors, command + self.folders["working_files"]
                                     + [os.path.join(base, "working_top.sv")]),
                         os.path.join(base, "synth.log"), self.folders["working"], self.synthesis_environment)
            if status != 0:
                return f"synthesis failed, see {base}/synth.log"
        finally:
            self.scheduler.give(processors)
        return ""

    def prove(self, folder, top, reference, netlist, findings, roles, limit, threads, paired=True):
        """One run of the checker in FOLDER on copies of REFERENCE and NETLIST, register by register or, with
        PAIRED false, at the ports from a reset."""
        clocks, resets, held = roles
        os.makedirs(os.path.join(folder, "in"))
        shutil.copy(reference, os.path.join(folder, "in", "ref.v"))
        shutil.copy(findings, os.path.join(folder, "in", "ref.v.findings"))
        shutil.copy(os.path.splitext(findings)[0] + ".boxes", os.path.join(folder, "in", "ref.v.boxes"))
        result = {"folder": folder, "seconds": 0.0, "status": None, "verdict": "ERROR", "why": "", "report": None}
        job = [sys.executable, os.path.join(TOOLS, "eqcheck_job.py"), "--folder", folder, "--netlist", netlist,
               "--top", top, "--clocks"] + clocks
        job += ["--stages", self.stages(folder), "--libs"] + self.options.libs
        job += ["--threads", str(threads), "--wall", str(limit), "--clock-gates", "as_enables", "--race", "hold",
                "--max-differences", "100000", "--trace", "--control-rule", "off"]
        if paired:
            job += ["--registers", "paired"]
        else:
            job += ["--reset-cycles", str(self.options.reset_cycles)]
            if resets:
                job += ["--reset"] + [f"{port}=0" for port in resets]
        if held:
            job += ["--constants"] + [f"{port}={value}" for port, value in held.items()]
        if run(job, os.path.join(folder, "job.log")) != 0:
            result["why"] = f"no job file, see {folder}/job.log"
            return result

        processors = self.scheduler.take(threads)
        try:
            start = time.time()
            status = run(self.pinned(processors, ["eqcheck", "--config", "job.yaml"]),
                         os.path.join(folder, "run.log"), os.path.realpath(folder))
            result["seconds"] = time.time() - start
        finally:
            self.scheduler.give(processors)
        result["status"] = status
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
        except (OSError, ValueError):
            result["verdict"] = f"EXIT {status}"
            result["why"] = f"no report, see {folder}/run.log"
            return result
        verdict = report.get("verdict") or "NO VERDICT"
        if (status == 0) != (verdict == "EQUIVALENT") or status not in (0, 1, 2):
            verdict = f"EXIT {status}"
        result.update(verdict=verdict, why=report.get("why", ""), report=report)
        return result

    def check(self, module):
        """check_unit, with a fault of the script taken as the unit's error."""
        try:
            return self.check_unit(module)
        except (SystemExit, Exception) as error:
            self.say(f"{module:18} ERROR  {error}")
            return {"unit": module, "instances": self.units[module]["instances"], "seconds": 0.0, "hidden": [],
                    "limit": self.options.limits.get(module, self.options.wall), "result": "ERROR",
                    "why": str(error), "runs": [], "listed": 0}

    def check_unit(self, module):
        unit = self.units[module]
        options = self.options
        limit = options.limits.get(module, options.wall)
        threads = options.unit_threads.get(module, 1)
        base = os.path.join(options.build, "units", module)
        shutil.rmtree(base, ignore_errors=True)
        os.makedirs(base)
        summary = {"unit": module, "instances": unit["instances"], "limit": limit, "seconds": 0.0,
                   "result": "ERROR", "why": "", "runs": [], "listed": 0, "hidden": []}

        def finish(verdict, why=""):
            summary["result"] = verdict
            summary["why"] = why
            self.say(f"{module:18} {verdict:22} {summary['seconds']:6.0f} s  {why}")
            return summary

        def remaining():
            return max(1, int(limit - summary["seconds"]))

        def record(name, result):
            result["name"] = name
            summary["runs"].append(result)
            summary["seconds"] += result["seconds"]
            self.say(f"{module} {name}: {result['verdict']} after {result['seconds']:.0f} s {result['why']}")
            return result

        # PORTS
        old = ports_of(self.modules["release"], module)
        new = ports_of(self.modules["working"], module)
        if old is None or new is None:
            return finish("MISSING", f"{module} is not in the {'release' if old is None else 'working'} RTL")
        for port in set(old) & set(new):
            if old[port] != new[port]:
                return finish("PORTS", f"port {port} is {old[port]} in the release and {new[port]} now")
        removed = sorted(set(old) - set(new))
        derived = RELEASE_OUTPUTS.get(module, {})
        replaced = [port for port in removed if old[port][0] == "output"]
        gone = [port for port in replaced
                if not any(re.search(rf"\b{port}\b", expression) for expression in derived.values())]
        if gone:
            return finish("PORTS", f"outputs {', '.join(gone)} are gone")
        ports = dict(new)
        ports.update({port: old[port] for port in removed})
        connections = unit["connections"]
        clocks = [port for port in ports if connections.get(port) in CLOCK_NETS and ports[port][0] == "input"]
        resets = [port for port in ports if connections.get(port) in RESET_NETS and ports[port][0] == "input"]
        held = {port: HELD_NETS[connections[port]] for port in ports if connections.get(port) in HELD_NETS}
        opened = OPEN_OUTPUTS.get(module, {})
        hidden = [port for port in ports if ports[port][0] == "output" and port not in replaced
                  and (connections.get(port, "") == "" or port in opened)]
        environment = ENVIRONMENT.get(module, {})
        for port in sorted(set(new) - set(old)):
            taken = port in environment or any(re.search(rf"\b{port}\b", expression)
                                               for expression in environment.values())
            if new[port][0] != "input":
                if port not in derived and port not in opened:
                    return finish("PORTS", f"new output {port}")
                continue
            if port not in held and not taken:
                return finish("PORTS", f"new input {port} is neither held nor taken into the environment")
        if not clocks:
            return finish("PORTS", "no clock input")
        summary["hidden"] = hidden
        summary["added"] = sorted(port for port in set(new) - set(old) if new[port][0] == "input")
        summary["derived"] = sorted(port for port in set(new) - set(old) if port in derived)
        summary["opened"] = {port: opened[port] for port in sorted(set(new) - set(old)) if port in opened}
        roles = (clocks, resets, held)

        # DESIGNS
        top = f"{module}_release_check"
        why = self.build(base, top,
                         wrapper(top, unit, list(old), ports, options.top_parameters, environment, hidden, derived,
                                 replaced),
                         wrapper(top, unit, list(new), ports, options.top_parameters, environment, hidden, derived,
                                 replaced))
        if why:
            return finish("ERROR", why)
        reference = os.path.join(base, "release.v")
        names = renames(reference, os.path.join(base, "working.v"))
        with open(os.path.join(base, "synth", "net.v")) as handle:
            netlist_text = rename_netlist(handle.read(), names)
        netlist = os.path.join(base, "named.v")
        with open(netlist, "w") as handle:
            handle.write(netlist_text)
        with open(os.path.join(base, "renames.txt"), "w") as handle:
            handle.writelines(f"{old_name} {new_name}\n" for old_name, new_name in names.items())
        summary["renamed"] = len(names)
        findings_file = os.path.join(base, "release.v.findings")

        # LISTED REGISTERS
        # The words of release 1.2 that the list names become inputs of both designs, and everything else has to
        # be equal register by register. Then each entry alone is left in place, with the other entries' words
        # cut, and has to make a difference, or it is stale.
        registers = release_differences.register_names(reference)
        with open(reference) as handle:
            reference_text = handle.read()
        widths = {}
        for found in REFERENCE_REGISTER.finditer(reference_text):
            output = re.search(r"\.Q\s*\(\s*\\?([^\s()]+)\s*\)", found.group(2))
            width = re.search(r"WIDTH\s*\(\s*32'd(\d+)\s*\)", found.group(0))
            if output:
                widths[output.group(1)] = int(width.group(1)) if width else 1
        entries = [(pattern, reason) for pattern, reason in self.entries if pattern.split(".")[0] in unit["instances"]]
        if entries:
            words = {pattern: {word for word in set(registers.values()) if release_differences.matches(word, pattern)}
                     for pattern, _ in entries}
            for pattern, named in words.items():
                if not named:
                    return finish("LIST", f"{pattern} names no register of release 1.2")
            every = set().union(*words.values())
            summary["listed"] = len(every)

            def cut_run(name, folder, cut, observed=()):
                os.makedirs(folder)
                golden = cut_reference(reference_text, cut)
                candidate = cut_netlist(netlist_text, cut, widths)
                if observed:
                    golden, candidate, count = observe(golden, candidate, set(observed), widths)
                    if not count:
                        return None
                with open(os.path.join(folder, "release.v"), "w") as handle:
                    handle.write(golden)
                with open(os.path.join(folder, "named.v"), "w") as handle:
                    handle.write(candidate)
                return record(name, self.prove(os.path.join(folder, "run"), top, os.path.join(folder, "release.v"),
                                               os.path.join(folder, "named.v"), findings_file, roles, remaining(),
                                               threads))

            # Registers whose readers are all cut would go unread and uncompared, so every register that stays is
            # observed at a port of its own
            result = cut_run(f"registers, {len(every)} listed words cut", os.path.join(base, "listed"), every,
                             set(registers.values()) - every)
            if result["status"] != 0:
                return finish(result["verdict"], f"with the {len(every)} listed words taken as inputs: "
                                                 f"{result['why']}")
            # Each entry is shown with its registers in place and given output ports of their own, since cutting
            # the other entries' words can leave them unread
            for number, (pattern, _) in enumerate(entries, 1):
                result = cut_run(f"registers, {pattern} kept and observed", os.path.join(base, f"entry{number}"),
                                 every - words[pattern], words[pattern])
                if result is None:
                    return finish("STALE", f"{pattern} names no register that synthesis keeps, so nothing reads it")
                reasons = {reason.get("code") for reason in (result["report"] or {}).get("reasons") or []}
                if result["status"] == 0:
                    return finish("STALE", f"{pattern} is listed, but its registers do not differ")
                if result["status"] != 1 and not (result["status"] == 2 and reasons <= {"unmatched-registers"}
                                                  and "differs" in result["why"]):
                    return finish(result["verdict"], f"{pattern} was not shown to differ: {result['why']}")
            summary["method"] = "registers"
            return finish("EQUIVALENT", f"{len(every)} listed words taken as inputs, {len(entries)} entries shown")

        # REGISTER BY REGISTER
        result = record("registers", self.prove(os.path.join(base, "registers"), top, reference, netlist,
                                                findings_file, roles, remaining(), threads))
        if result["status"] == 0:
            summary["method"] = "registers"
            return finish("EQUIVALENT")
        diagnosis = (result["report"] or {}).get("diagnosis") or {}
        unexplained = self.explain(diagnosis.get("failing") or [], diagnosis, registers)
        with open(os.path.join(base, "differences.txt"), "w") as handle:
            handle.writelines(f"{name}\n" for name in unexplained)

        # PORTS FROM RESET
        # Where the names do not pair the registers, the ports are compared from a reset of both designs on,
        # with the registers free
        result = record("ports from reset", self.prove(os.path.join(base, "ports"), top, reference, netlist,
                                                       findings_file, roles, remaining(), threads, paired=False))
        if result["status"] == 0:
            summary["method"] = "ports from reset"
            return finish("EQUIVALENT")
        if unexplained:
            shown = ", ".join(unexplained[:6]) + (f" and {len(unexplained) - 6} more" if len(unexplained) > 6 else "")
            return finish(result["verdict"], f"{result['why']}; register by register, {len(unexplained)} points "
                                             f"differ and are not listed: {shown}")
        return finish(result["verdict"], result["why"])

    def explain(self, failing, diagnosis, registers):
        """What the checker names as different, in the RTL's names."""
        named = []
        for item in failing:
            name, pin = release_differences.readable(item.get("golden") or item.get("candidate"), registers)
            named.append(f"{name}{':' + pin if pin else ''}")
        for item in diagnosis.get("unmatched") or []:
            cause = item.get("cause", "")
            if not (cause.startswith("gate") or cause == "dead"):
                name, _ = release_differences.readable(item["register"], registers)
                named.append(f"{name} has no partner in the {item['design']} ({cause})")
        return named


def main():
    parser = argparse.ArgumentParser(description="Release 1.2's RTL against the working RTL, unit by unit")
    parser.add_argument("--reference", required=True, help="release 1.2's commit")
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--list", required=True, help="registers that may differ, one pattern and cause a line")
    parser.add_argument("--cpus", nargs="+", type=int, required=True, help="processors that the jobs may use")
    parser.add_argument("--wall", type=int, default=1800, help="time limit of a unit's runs together, seconds")
    parser.add_argument("--limit", nargs="*", default=[], help="UNIT=SECONDS")
    parser.add_argument("--unit-threads", nargs="*", default=[], help="UNIT=THREADS")
    parser.add_argument("--reset-cycles", type=int, default=8, help="clocks of reset before the ports count")
    parser.add_argument("--only", nargs="*", help="units to check, by module")
    parser.add_argument("--plant", help="FILE:OLD:NEW, a change planted into the working RTL's copy")
    parser.add_argument("--results", help="table of the results")
    options = parser.parse_args()
    options.limits = {item.split("=")[0]: int(item.split("=")[1]) for item in options.limit}
    options.unit_threads = {item.split("=")[0]: int(item.split("=")[1]) for item in options.unit_threads}
    for module, threads in options.unit_threads.items():
        if threads > len(options.cpus):
            fail(f"{module} takes {threads} threads, more than the {len(options.cpus)} processors given")
    entries = release_differences.read_list(options.list)

    # SOURCES
    # Both copies are read from the build folder, so that a plant never touches the checkout
    options.build = os.path.realpath(options.build)
    folders = {"release": os.path.join(options.build, "release"), "working": os.path.join(options.build, "working")}
    for folder in folders.values():
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    archive = subprocess.run(["git", "archive", options.reference, "rtl", options.design], capture_output=True)
    if archive.returncode != 0:
        fail(f"no commit {options.reference}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", folders["release"]], input=archive.stdout, check=True)
    shutil.copytree("rtl", os.path.join(folders["working"], "rtl"))
    shutil.copy(options.design, os.path.join(folders["working"], "design.json"))
    for key in ("release", "working"):
        with open(os.path.join(folders[key], "design.json")) as handle:
            folders[f"{key}_files"] = json.load(handle)["files"]
    if options.plant:
        path, old, new = options.plant.split(":", 2)
        target = os.path.join(folders["working"], path)
        with open(target) as handle:
            text = handle.read()
        text, count = re.subn(old, new, text)
        if count == 0:
            fail(f"plant {old!r} matches nothing in {path}")
        with open(target, "w") as handle:
            handle.write(text)
        print(f"release_units: planted {count} change(s) into the working copy of {path}")

    modules = {key: port_table(folders[f"{key}_files"], folders[key],
                               os.path.join(options.build, f"{key}_ports.json"),
                               os.path.join(options.build, f"{key}_ports.log")) for key in ("release", "working")}

    # UNITS
    # Every module that the top level instantiates, once for all of its instances
    with open(os.path.join(folders["working"], "rtl", "wbe.sv")) as handle:
        top_text = strip_comments(handle.read())
    units = top_instances(top_text)
    header = re.search(r"module\s+wbe\s*#\s*\((.*?)\)\s*\(", top_text, re.S)
    options.top_parameters = header.group(1).strip() if header else "parameter int UNUSED = 0"
    known = {instance for unit in units.values() for instance in unit["instances"]}
    for pattern, _ in entries:
        if pattern.split(".")[0] not in known:
            fail(f"{options.list}: {pattern} names no unit instance of the top level")
    selected = list(units)
    if options.only:
        unknown = sorted(set(options.only) - set(units))
        if unknown:
            fail(f"no such units: {' '.join(unknown)}")
        selected = [module for module in units if module in options.only]
    # Long limits start first
    order = sorted(selected, key=lambda module: -options.limits.get(module, options.wall))
    checker = Checker(options, folders, modules, units, entries)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(order)) as pool:
        results = list(pool.map(checker.check, order))

    # RESULTS
    lines = [f"{'unit':18} {'instances':28} {'result':16} {'method':16} {'listed':>6} {'time s':>7} {'limit s':>7}  "
             f"note"]
    passed = True
    for result in sorted(results, key=lambda item: item["unit"]):
        verdict = result["result"]
        notes = [result["why"]] if result["why"] else []
        if verdict != "EQUIVALENT":
            passed = False
        if result.get("added"):
            notes.append(f"new inputs {', '.join(result['added'])}")
        if result.get("derived"):
            notes.append(f"new outputs {', '.join(result['derived'])} against the release's expression")
        shut = [port for port in result["hidden"] if port not in result.get("opened", {})]
        if shut:
            notes.append(f"open outputs {', '.join(shut)}")
        for port, reason in result.get("opened", {}).items():
            notes.append(f"new output {port} not compared: {reason}")
        if result.get("renamed"):
            notes.append(f"{result['renamed']} words renamed")
        instances = ", ".join(result["instances"])
        if len(instances) > 28:
            instances = instances[:25] + "..."
        lines.append(f"{result['unit']:18} {instances:28} {verdict:16} {result.get('method', ''):16} "
                     f"{result['listed']:6} "
                     f"{result['seconds']:7.0f} {result['limit']:7}  {'; '.join(notes)}")
    lines.append("")
    runs = [(f"{result['unit']} {item['name']}", item) for result in sorted(results, key=lambda item: item["unit"])
            for item in result["runs"]]
    width = max([len(name) for name, _ in runs] + [3])
    lines.append(f"{'run':{width}} {'result':16} {'exit':>4} {'time s':>7}")
    for name, item in runs:
        lines.append(f"{name:{width}} {item['verdict']:16} {str(item['status']):>4} {item['seconds']:7.0f}")

    lines.append("")
    for pattern, reason in entries:
        if pattern.split(".")[0] in {instance for result in results for instance in result["instances"]}:
            lines.append(f"listed {pattern}: {reason}")
    lines.append(f"release_units: {len(results)} units, "
                 f"{sum(result['result'] == 'EQUIVALENT' for result in results)} equivalent: "
                 f"{'PASS' if passed else 'FAIL'}")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if options.results:
        with open(options.results, "w") as handle:
            handle.write(table)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
