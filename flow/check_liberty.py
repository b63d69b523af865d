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


def read_liberty(path):
    library = parse_liberty(path)[0]
    templates = {}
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
        elif item[0] == "group" and item[1] == "lu_table_template":
            template = {}
            for entry in item[3]:
                if entry[0] == "attribute":
                    template[entry[1]] = entry[2]
                elif entry[0] == "complex":
                    template[entry[1]] = numbers(entry[2][0])
            templates[item[2][0]] = template
        elif item[0] == "group" and item[1] == "cell":
            collect(item[3])
    arcs = {}
    for pin, items in pins.items():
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
    return attributes, arcs


# SIGN-OFF TIMING
def read_timing(path):
    facts = {"period": {}, "uncertainty": {}, "delay": {}, "reference": {}, "derate": {}, "load": {},
             "slack": [], "sink": {}, "bounded": set()}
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
                elif command in ("set_max_delay", "set_min_delay"):
                    facts["bounded"].update(re.findall(r"ports:([^\s{}]+)", line))
    return facts


def corner_conditions(folder):
    match = re.match(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", os.path.basename(folder))
    if not match:
        return None
    volts, fraction, minus, degrees = match.groups()
    return float(f"{volts}.{fraction}"), -float(degrees) if minus else float(degrees)


def port_timing(port, delay, facts, arcs, slew):
    """Slack of the port's worst path as the sign-off records it and as the Liberty view implies it."""
    clock = delay["clock"]
    reference = facts["reference"][clock]
    early = facts["derate"].get("early", 1.0)
    late = facts["derate"].get("late", 1.0)
    setup_room = facts["period"][clock] - facts["uncertainty"][(clock, "setup")]
    hold_room = facts["uncertainty"][(clock, "hold")]
    port_arcs = [arc for arc in arcs.get(port, []) if arc["related"] == clock]

    def extreme(pick, kinds, names, point, early_arcs=None):
        values = [arc["tables"][name].value(point) for arc in port_arcs if arc["type"] in kinds
                  and (early_arcs is None or arc["early"] == early_arcs) for name in names if name in arc["tables"]]
        return pick(values) if values else None

    # The port budgets count from the reference register's clock arrival, late for setup and early for hold. The
    # view's delays take the sign-off's derates, as the chip's timing will. Its checks carry them already.
    if delay["direction"] == "output":
        point = {"input_net_transition": slew, "total_output_net_capacitance": facts["load"].get(port, 0.0)}
        latest = extreme(max, ("rising_edge",), ("cell_rise", "cell_fall"), point, False)
        earliest = extreme(min, ("rising_edge",), ("cell_rise", "cell_fall"), point, True)
        view = (None if latest is None else setup_room + reference * late - delay["max"] - latest * late,
                None if earliest is None else earliest * early - reference * early - hold_room + delay["min"])
        kinds = ("output setup", "output hold")
        signoff = tuple(min((slack for side, kind, slack, end, start in facts["slack"] if kind == wanted and end == port),
                            default=None) for wanted in kinds)
    else:
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
        setup = extreme(max, ("setup_rising",), ("rise_constraint", "fall_constraint"), point)
        hold = extreme(max, ("hold_rising",), ("rise_constraint", "fall_constraint"), point)
        view = (None if setup is None else setup_room - reference * late - delay["max"] - setup,
                None if hold is None else reference * early + delay["min"] - hold_room - hold)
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
    parser.add_argument("--slew", type=float, required=True, help="clock and data transition at the ports, ns")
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
        attributes, arcs = read_liberty(library)
        facts = read_timing(os.path.join(folders[0], "sta.tsv"))
        early = facts["derate"].get("early", 1.0)
        late = facts["derate"].get("late", 1.0)
        if not facts["delay"] or not facts["slack"] or not facts["reference"]:
            sys.exit(f"liberty check: {folders[0]}/sta.tsv has no port budgets, slacks or clock references")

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
            timings = {port: port_timing(port, facts["delay"][port], facts, arcs, options.slew) for port in ports}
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
            point = {"input_net_transition": options.slew, "related_pin_transition": options.slew}
            tree = [arc["tables"][name].value(point) for arc in arcs.get(clock, [])
                    if arc["type"] == "max_clock_tree_path" for name in ("cell_rise",) if name in arc["tables"]]
            text = f"{max(tree):.3f}" if tree else "none"
            lines.append(f"{corner:6s} {clock} clock tree path {text} ns in the view, latest register arrival "
                         f"{max(arrivals):.3f} ns and mean {facts['reference'].get(clock, float('nan')):.3f} ns at sign-off")
            if not tree:
                failures.append(f"{corner} {clock} tree")

    lines.append("")
    lines.append(f"Slack in ns of the worst port of each group, from the sign-off's records and as the view implies with "
                 f"the same budgets, at {options.slew} ns transition on clock and data ports and the SDC's port loads. "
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
