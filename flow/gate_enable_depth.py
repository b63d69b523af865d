#!/usr/bin/env python3
"""Logic levels from registers, memories and ports to each clock gate's enable in a flat netlist."""
import argparse
import re
import sys

from lefinfo import read_macros

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
# Cells that start a path: flops, latches, clock gates, ties and memories
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dll|dlh|s?lgcp|slgcp|tie)|^RM_IHPSG13_")
# Repeaters and inverters add no level of logic
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
# Pins of the flops' asynchronous resets: their nets are the domains' reset outputs, which start a path as a
# register does
RESET_PIN = "RESET_B"


def fail(message):
    sys.exit(f"gate enable depth: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--gate", default="sg13g2_slgcp_1", help="clock gate cell")
    parser.add_argument("--enable", default="GATE", help="the gate's functional enable pin")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macros = read_macros(options.lef)
    text = open(options.netlist).read()
    body = text[text.index(");") + 2:] if ");" in text else text
    driver = {}
    inputs = {}
    kinds = {}
    count = 0
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in macros:
            fail(f"{cell} ({name}) is in no LEF given")
        count += 1
        kinds[name] = cell
        inputs[name] = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if not net:
                continue
            # A bus pin connects a concatenation of nets, bit by bit
            pin_info = macros[cell]["pins"].get(pin) or macros[cell]["pins"].get(f"{pin}[0]", {})
            direction = pin_info.get("direction", "")
            if not direction:
                fail(f"pin {pin} of {cell} has no direction in the LEF")
            nets = [part.strip() + (" " if part.strip().startswith("\\") else "")
                    for part in net.strip("{} ").split(",")] if net.startswith("{") else [net]
            for index, bit in enumerate(nets):
                bit = bit.strip()
                if direction == "OUTPUT":
                    driver[bit] = name
                else:
                    inputs[name][f"{pin}.{index}" if len(nets) > 1 else pin] = bit
    if not count:
        fail(f"no cell instance read from {options.netlist}")

    resets = {net for name, pins in inputs.items() if SEQUENTIAL.match(kinds[name])
              for pin, net in pins.items() if pin == RESET_PIN}
    depth = {}

    def levels(net, trail=()):
        """Logic cells on the longest path from a start point to the net."""
        source = driver.get(net)
        if source is None or net in resets or SEQUENTIAL.match(kinds[source]):
            return 0
        if source in depth:
            return depth[source]
        if source in trail:
            fail(f"combinational loop through {source}")
        worst = max((levels(value, trail + (source,)) for value in inputs[source].values()), default=0)
        depth[source] = worst + (0 if REPEATER.match(kinds[source]) else 1)
        return depth[source]

    sys.setrecursionlimit(100000)
    gates = sorted(name for name, cell in kinds.items() if cell == options.gate)
    if not gates:
        fail(f"no {options.gate} in {options.netlist}")
    # The depth is information, with no limit: each gate's own enable setup and hold are checked at every corner
    # in both modes by the clock report
    counts = {}
    with open(options.out, "w") as handle:
        handle.write(f"# clock gate, logic levels to {options.enable} (information, no limit)\n")
        for gate in gates:
            net = inputs[gate].get(options.enable)
            if net is None:
                fail(f"{gate} has no {options.enable} connection")
            value = levels(net)
            counts[value] = counts.get(value, 0) + 1
            handle.write(f"{gate.lstrip(chr(92))} {value}\n")
        summary = ", ".join(f"{counts[value]} at {value}" for value in sorted(counts))
        handle.write(f"# {len(gates)} gates by levels: {summary}\n")
    print(f"gate enable depth: {len(gates)} gates by levels: {summary} ({options.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
