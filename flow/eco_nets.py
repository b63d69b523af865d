#!/usr/bin/env python3
"""Find the nets of a netlist that compute given functions of given register outputs, best first."""
import argparse
import json
import re
import sys


def read_liberty(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell:
                functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, function, "eval")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", body):
            if connection.group(2):
                pins[connection.group(1)] = connection.group(2).lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--queries", required=True, help="JSON list: name, leaves, function, polarity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    with open(args.queries) as handle:
        queries = json.load(handle)

    # Drivers of combinational nets, and every load
    drivers = {}
    loads = {}
    registers = set()
    for name, (master, pins) in instances.items():
        cell = functions.get(master, {})
        sequential = any(function in ("IQ", "IQN") for function in cell.values())
        for pin, net in pins.items():
            if pin in cell:
                if sequential:
                    registers.add(net)
                else:
                    drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append(name)

    # One query at a time: its leaves are register outputs, each a column of a bit-parallel truth table
    compiled = {}
    results = []
    failed = False
    for query in queries:
        names = list(query["leaves"])
        for alias in names:
            if query["leaves"][alias] not in registers:
                sys.exit(f"eco_nets: leaf {alias} = {query['leaves'][alias]} is not a register output")
        rows = 1 << len(names)
        full = (1 << rows) - 1
        values = {}
        for index, alias in enumerate(names):
            column = 0
            for row in range(rows):
                if row >> index & 1:
                    column |= 1 << row
            values[query["leaves"][alias]] = column
        leaves = set(values)

        def evaluate(net, depth):
            if net in values:
                return values[net]
            if net not in drivers or depth > 16:
                values[net] = None
                return None
            name, master, pin = drivers[net]
            _, pins = instances[name]
            inputs = {}
            for other, other_net in pins.items():
                if other == pin:
                    continue
                value = evaluate(other_net, depth + 1)
                if value is None:
                    values[net] = None
                    return None
                inputs[other] = value
            key = (master, pin)
            if key not in compiled:
                compiled[key] = python_expression(functions[master][pin])
            constant = functions[master][pin].strip()
            if constant in ("0", "1"):
                values[net] = full if constant == "1" else 0
            else:
                values[net] = eval(compiled[key], {}, inputs) & full
            return values[net]

        # Nets reached from the leaves within a few levels
        frontier = list(leaves)
        seen = set(frontier)
        for _ in range(12):
            following = []
            for net in frontier:
                for load in loads.get(net, []):
                    master, pins = instances[load]
                    for pin, output in pins.items():
                        if pin in functions.get(master, {}) and output not in seen and output in drivers:
                            seen.add(output)
                            following.append(output)
            frontier = [net for net in following if evaluate(net, 0) is not None]

        wanted = 0
        code = compile(query["function"], query["name"], "eval")
        for row in range(rows):
            bits = {alias: bool(row >> index & 1) for index, alias in enumerate(names)}
            if eval(code, {}, bits):
                wanted |= 1 << row
        matches = []
        for net, value in values.items():
            if value is None or net in leaves:
                continue
            if value == wanted:
                matches.append(("true", net))
            elif value == full ^ wanted:
                matches.append(("inverted", net))
        matches.sort(key=lambda match: (match[0] != query.get("polarity", "true"), len(loads.get(match[1], [])),
                                        match[1]))
        if not matches:
            print(f"eco_nets: no net computes {query['name']} = {query['function']}")
            failed = True
            continue
        for polarity, net in matches:
            results.append((query["name"], net, polarity, drivers[net][0], len(loads.get(net, [])), len(matches)))

    with open(args.out, "w") as handle:
        handle.write("query\tnet\tpolarity\tdriver\tfanout\tmatches\n")
        for row in results:
            handle.write("\t".join(str(field) for field in row) + "\n")
    for row in results:
        print("\t".join(str(field) for field in row))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
