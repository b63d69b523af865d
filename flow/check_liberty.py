#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys


# LIBERTY
def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                items.append(("attribute", name, tokens[position + 1].strip('"')))
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append(("group", name, arguments, body()))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append(("complex", name, arguments))
        return items

    return body()


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        _, _, arguments, items = group
        template = templates.get(arguments[0], {}) if arguments else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        indexes = [template.get("index_1", []), template.get("index_2", [])]
        rows = []
        for item in items:
            if item[0] == "complex" and item[1] in ("index_1", "index_2"):
                indexes[int(item[1][-1]) - 1] = numbers(item[2][0])
            if item[0] == "complex" and item[1] == "values":
                rows = [numbers(row) for row in item[2]]
        self.indexes = indexes
        self.rows = rows

    def value(self, point):
        if len(self.rows) == 1 and len(self.rows[0]) == 1:
            return self.rows[0][0]
        if len(self.rows) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def read_templates(library):
    templates = {}
    for item in library[3]:
        if item[0] == "group" and item[1] == "lu_table_template":
            template = {}
            for entry in item[3]:
                if entry[0] == "attribute":
                    template[entry[1]] = entry[2]
                elif entry[0] == "complex":
                    template[entry[1]] = numbers(entry[2][0])
            templates[item[2][0]] = template
    return templates


def read_liberty(path):
    library = parse_liberty(path)[0]
    templates = read_templates(library)
    pins = {}
    attributes = {}

    def collect(items):
        for item in items:
            if item[0] == "group" and item[1] == "pin":
                pins[item[2][0]] = item[3]
            elif item[0] == "group" and item[1] in ("bus", "cell"):
                collect(item[3])

    for item in library[3]:
        if item[0] == "attribute":
            attributes[item[1]] = item[2]
        elif item[0] == "group" and item[1] == "cell":
            collect(item[3])
    arcs = {}
    loads = {}
    for pin, items in pins.items():
        capacitances = {item[1]: float(item[2]) for item in items
                        if item[0] == "attribute" and item[1].endswith("capacitance")}
        if "capacitance" in capacitances:
            loads[pin] = {edge: capacitances.get(f"{edge}_capacitance", capacitances["capacitance"])
                          for edge in ("rise", "fall")}
        for item in items:
            if item[0] != "group" or item[1] != "timing":
                continue
            fields = {entry[1]: entry[2] for entry in item[3] if entry[0] == "attribute"}
            tables = {entry[1]: Table(entry, templates) for entry in item[3] if entry[0] == "group"}
            arcs.setdefault(pin, []).append({
                "related": fields.get("related_pin"),
                "type": fields.get("timing_type"),
                "early": "sdf_cond" in fields,
                "tables": tables,
            })
    return attributes, arcs, loads


def read_driver(paths, cell, pin):
    """Delay and transition tables of a driving cell's arc to its output pin, from the first library that has it."""
    for path in paths:
        with open(path) as handle:
            if not re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', handle.read()):
                continue
        library = parse_liberty(path)[0]
        templates = read_templates(library)
        for item in library[3]:
            if item[0] != "group" or item[1] != "cell" or item[2][0] != cell:
                continue
            for group in item[3]:
                if group[0] != "group" or group[1] != "pin" or group[2][0] != pin:
                    continue
                for timing in group[3]:
                    if timing[0] == "group" and timing[1] == "timing":
                        return {entry[1]: Table(entry, templates) for entry in timing[3] if entry[0] == "group"}
    return None


# SIGN-OFF TIMING
def read_timing(path):
    facts = {"period": {}, "uncertainty": {}, "delay": {}, "reference": {}, "derate": {}, "load": {},
             "driver": {}, "slack": [], "sink": {}, "bounded": set()}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                facts["period"][fields[1]] = float(fields[2])
            elif kind == "reference":
                facts["reference"][fields[1]] = float(fields[3])
            elif kind == "sink":
                facts["sink"].setdefault(fields[1], []).append(float(fields[3]))
            elif kind == "slack":
                facts["slack"].append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "sdc":
                command, arguments = fields[1], fields[2:]
                if command == "set_clock_uncertainty":
                    side = "setup" if "-setup" in arguments else "hold"
                    facts["uncertainty"][(arguments[-1], side)] = float(arguments[1])
                elif command in ("set_input_delay", "set_output_delay"):
                    clock = arguments[arguments.index("-clock") + 1].split(":", 1)[1]
                    side = "min" if "-min" in arguments else "max"
                    port = arguments[-1].split(":", 1)[1]
                    facts["delay"].setdefault(port, {"clock": clock, "reference": "-reference_pin" in arguments})
                    facts["delay"][port][side] = float(arguments[0])
                    facts["delay"][port]["direction"] = "input" if command == "set_input_delay" else "output"
                elif command == "set_timing_derate":
                    facts["derate"]["early" if "-early" in arguments else "late"] = float(arguments[-1])
                elif command == "set_load":
                    # The sign-off writes capacitance in fF
                    facts["load"][arguments[-1].split(":", 1)[1]] = float(arguments[-2]) / 1000.0
                elif command == "set_driving_cell":
                    options = dict(zip(arguments[:-1:2], arguments[1:-1:2]))
                    facts["driver"][arguments[-1].split(":", 1)[1]] = (
                        options["-lib_cell"], options["-pin"],
                        {edge: float(options.get(f"-input_transition_{edge}", 0.0)) for edge in ("rise", "fall")})
                elif command in ("set_max_delay", "set_min_delay"):
                    facts["bounded"].update(re.findall(r"ports:([^\s{}]+)", line))
    return facts


def corner_conditions(folder):
    match = re.match(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", os.path.basename(folder))
    if not match:
        return None
    volts, fraction, minus, degrees = match.groups()
    return float(f"{volts}.{fraction}"), -float(degrees) if minus else float(degrees)


def port_drive(port, facts, loads, drivers, slew):
    """{edge: (delay, transition)} at the port, from the sign-off's driving cell into the view's port capacitance."""
    if port not in facts["driver"]:
        return {edge: (0.0, slew) for edge in ("rise", "fall")}
    cell, pin, transitions = facts["driver"][port]
    tables = drivers[(cell, pin)]
    drive = {}
    for edge in ("rise", "fall"):
        point = {"input_net_transition": transitions[edge],
                 "total_output_net_capacitance": loads.get(port, {}).get(edge, 0.0)}
        unloaded = dict(point, total_output_net_capacitance=0.0)
        # The timer counts only what the port's load adds to the driving cell's delay
        delay = tables[f"cell_{edge}"].value(point) - tables[f"cell_{edge}"].value(unloaded)
        drive[edge] = (delay, tables[f"{edge}_transition"].value(point))
    return drive


def port_timing(port, delay, facts, arcs, drive):
    """Slack of the port's worst path as the sign-off records it and as the Liberty view implies it."""
    clock = delay["clock"]
    reference = facts["reference"][clock]
    early = facts["derate"].get("early", 1.0)
    late = facts["derate"].get("late", 1.0)
    setup_room = facts["period"][clock] - facts["uncertainty"][(clock, "setup")]
    hold_room = facts["uncertainty"][(clock, "hold")]
    port_arcs = [arc for arc in arcs.get(port, []) if arc["related"] == clock]
    clock_delay, clock_slew = drive(clock)["rise"]

    def extreme(pick, kinds, names, point, early_arcs=None):
        values = [arc["tables"][name].value(point) for arc in port_arcs if arc["type"] in kinds
                  and (early_arcs is None or arc["early"] == early_arcs) for name in names if name in arc["tables"]]
        return pick(values) if values else None

    # The port budgets count from the reference register's clock arrival, late for setup and early for hold. The
    # view's delays take the sign-off's derates, as the chip's timing will. Its checks carry them already.
    # The sign-off's clock reaches the clock pin through its driving cell, which the reference arrival contains and
    # the view leaves out, so that delay is added to the view's clock side.
    if delay["direction"] == "output":
        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": facts["load"].get(port, 0.0)}
        latest = extreme(max, ("rising_edge",), ("cell_rise", "cell_fall"), point, False)
        earliest = extreme(min, ("rising_edge",), ("cell_rise", "cell_fall"), point, True)
        view = (None if latest is None
                else setup_room + reference * late - delay["max"] - (clock_delay + latest) * late,
                None if earliest is None
                else (clock_delay + earliest) * early - reference * early - hold_room + delay["min"])
        kinds = ("output setup", "output hold")
        signoff = tuple(min((slack for side, kind, slack, end, start in facts["slack"] if kind == wanted and end == port),
                            default=None) for wanted in kinds)
    else:
        setups = []
        holds = []
        for edge, (data_delay, data_slew) in drive(port).items():
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
            setup = extreme(max, ("setup_rising",), (f"{edge}_constraint",), point)
            hold = extreme(max, ("hold_rising",), (f"{edge}_constraint",), point)
            if setup is not None:
                setups.append(setup + data_delay * late)
            if hold is not None:
                holds.append(hold - data_delay * early)
        view = (setup_room + clock_delay * early - reference * late - delay["max"] - max(setups) if setups else None,
                reference * early + delay["min"] - hold_room - clock_delay * late - max(holds) if holds else None)
        kinds = ("setup", "hold")
        signoff = tuple(min((slack for side, kind, slack, end, start in facts["slack"] if kind == wanted and start == port),
                            default=None) for wanted in kinds)
    return view, signoff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views, with DESIGN_CORNER.lib")
    parser.add_argument("--design", required=True)
    parser.add_argument("--timing", required=True, help="sign-off timing folder of the Liberty's mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slew", type=float, required=True,
                        help="transition at a port that the sign-off gives no driving cell, ns")
    parser.add_argument("--setup-tolerance", type=float, required=True, help="largest optimism of the view, ns")
    parser.add_argument("--hold-tolerance", type=float, required=True, help="largest optimism of the view, ns")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    failures = []
    early = late = 1.0
    header = (f"{'corner':6s} {'ports':16s} {'n':>4s} {'check':6s} {'budget':>7s} {'sign-off':>9s} {'view':>9s} "
              f"{'compared':>8s} {'optimism':>9s} {'pessimism':>9s}  result")
    lines.append(header)
    for corner in options.corners:
        library = os.path.join(options.views, f"{options.design}_{corner}.lib")
        folders = sorted(glob.glob(os.path.join(options.timing, f"{corner}_*")))
        if len(folders) != 1 or not os.path.isfile(os.path.join(folders[0], "sta.tsv")):
            sys.exit(f"liberty check: no single sign-off timing folder {options.timing}/{corner}_* with sta.tsv")
        attributes, arcs, loads = read_liberty(library)
        facts = read_timing(os.path.join(folders[0], "sta.tsv"))
        early = facts["derate"].get("early", 1.0)
        late = facts["derate"].get("late", 1.0)
        if not facts["delay"] or not facts["slack"] or not facts["reference"]:
            sys.exit(f"liberty check: {folders[0]}/sta.tsv has no port budgets, slacks or clock references")

        # Driving cells
        # Their tables come from the corner's library list that make exports (SLOW_LIBS, TYP_LIBS, FAST_LIBS)
        cell_libraries = os.environ.get(f"{corner.upper()}_LIBS", "").split()
        drivers = {}
        for cell, pin in sorted(set((cell, pin) for cell, pin, _ in facts["driver"].values())):
            drivers[(cell, pin)] = read_driver(cell_libraries, cell, pin)
            if drivers[(cell, pin)] is None:
                sys.exit(f"liberty check: no library in {corner.upper()}_LIBS has the driving cell {cell}/{pin}")
        drives = {}

        def drive(port):
            if port not in drives:
                drives[port] = port_drive(port, facts, loads, drivers, options.slew)
            return drives[port]

        # Operating point of the view against the sign-off corner
        conditions = corner_conditions(folders[0])
        stated = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
        if conditions is None or abs(conditions[0] - stated[0]) > 1e-6 or abs(conditions[1] - stated[1]) > 15:
            failures.append(f"{corner} conditions")
        lines.append(f"{corner:6s} view at {stated[0]} V, {stated[1]} C against sign-off {os.path.basename(folders[0])}")

        groups = {}
        for port, delay in sorted(facts["delay"].items()):
            if port in facts["bounded"]:
                continue
            groups.setdefault(f"{delay['clock']} {delay['direction']}s", []).append(port)
        for group, ports in sorted(groups.items()):
            timings = {port: port_timing(port, facts["delay"][port], facts, arcs, drive) for port in ports}
            output = facts["delay"][ports[0]]["direction"] == "output"
            for index, check in enumerate(("setup", "hold")):
                budget = max(facts["delay"][port]["max" if check == "setup" else "min"] for port in ports)
                views = [timing[0][index] for timing in timings.values() if timing[0][index] is not None]
                pairs = [(timing[0][index], timing[1][index]) for timing in timings.values()
                         if timing[0][index] is not None and timing[1][index] is not None]
                signoffs = [pair[1] for pair in pairs]
                optimism = max((view - signoff for view, signoff in pairs), default=None)
                pessimism = max((signoff - view for view, signoff in pairs), default=None)
                tolerance = options.setup_tolerance if check == "setup" else options.hold_tolerance
                # Sign-off records the worst path at each endpoint, which covers every output but only those inputs
                # whose path is the worst at some register. Only the view's optimism is judged, since pessimism costs
                # margin but hides no violation.
                fault = (len(views) != len(ports) or (output and len(pairs) != len(ports))
                         or (pairs and optimism > tolerance))
                if fault:
                    failures.append(f"{corner} {group} {check}")

                def number(value):
                    return f"{value:9.3f}" if value is not None else f"{'none':>9s}"

                lines.append(f"{corner:6s} {group:16s} {len(ports):4d} {check:6s} {budget:7.3f} "
                             f"{number(min(signoffs, default=None))} {number(min(views, default=None))} "
                             f"{len(pairs):8d} {number(optimism)} {number(pessimism)}  {'FAIL' if fault else 'pass'}")

        # Clock tree paths of the view against the latest register clock arrival
        for clock, arrivals in sorted(facts["sink"].items()):
            clock_delay, clock_slew = drive(clock)["rise"]
            point = {"input_net_transition": clock_slew, "related_pin_transition": clock_slew}
            tree = [clock_delay + arc["tables"][name].value(point) for arc in arcs.get(clock, [])
                    if arc["type"] == "max_clock_tree_path" for name in ("cell_rise",) if name in arc["tables"]]
            text = f"{max(tree):.3f}" if tree else "none"
            lines.append(f"{corner:6s} {clock} clock tree path {text} ns in the view, latest register arrival "
                         f"{max(arrivals):.3f} ns and mean {facts['reference'].get(clock, float('nan')):.3f} ns at sign-off")
            if not tree:
                failures.append(f"{corner} {clock} tree")

    lines.append("")
    lines.append(f"Slack in ns of the worst port of each group, from the sign-off's records and as the view implies with "
                 f"the same budgets, port loads and driving cells. A driving cell gives its port the transition and "
                 f"the delay that its capacitance in the view adds, the clock's in the view's clock tree paths too, "
                 f"and a port without one takes {options.slew} ns and no delay. "
                 f"The view's delays take the sign-off's derates ({early} early, {late} late), and its checks, "
                 f"which carry them already, are taken as written. "
                 f"Optimism is the view's slack over the sign-off's, judged against {options.setup_tolerance} ns (setup) "
                 f"and {options.hold_tolerance} ns (hold), on every port for outputs and on the recorded ports for "
                 f"inputs. A group whose inputs sign-off never records is not compared.")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    if failures:
        sys.exit(f"liberty check: {len(failures)} items fail: {', '.join(failures)}")

if __name__ == "__main__":
    main()
