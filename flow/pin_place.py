#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def read_ports(netlist, top):
    """Bits of the top module's ports in declaration order, as (name, direction)."""
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\s*\(", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                found = declaration.match(line)
                if not found:
                    continue
                direction, msb, lsb, name = found.groups()
                name = name.lstrip("\\")
                if msb is None:
                    ports.append((name, direction))
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    for bit in range(int(lsb), int(msb) - step, -step):
                        ports.append((f"{name}[{bit}]", direction))
    return ports


def base(name):
    return name.split("[")[0]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(base(name), pattern) or fnmatch.fnmatchcase(name, pattern)
               for pattern in patterns)


def spread(names, centre, pitch, low, high):
    """Positions along an edge for names in order, centred, kept within [low, high]."""
    span = pitch * (len(names) - 1)
    start = min(max(centre - span / 2, low), high - span)
    if start < low:
        sys.exit(f"pin_place: {len(names)} pins at {pitch} um do not fit between {low:.1f} and {high:.1f}")
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", nargs=4, type=float, required=True)
    parser.add_argument("--anchors", required=True, help="key and value lines from the macro placement")
    parser.add_argument("--north", nargs="+", required=True)
    parser.add_argument("--east", nargs="+", required=True)
    parser.add_argument("--west", nargs="+", required=True)
    parser.add_argument("--north-layer", required=True)
    parser.add_argument("--side-layer", required=True)
    parser.add_argument("--pitch", type=float, default=4.0)
    parser.add_argument("--corner", type=float, default=60.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.top)
    if not ports:
        sys.exit(f"pin_place: no ports of {options.top} in {options.netlist}")
    anchors = {}
    with open(options.anchors) as handle:
        for line in handle:
            key, value = line.split()
            anchors[key] = float(value)

    lx, ly, ux, uy = options.die
    names = [name for name, _ in ports]
    sides = {"north": [], "east": [], "west": []}
    for name in names:
        found = [side for side in sides if matches(name, getattr(options, side))]
        if len(found) != 1:
            sys.exit(f"pin_place: port {name} matches sides {found or 'none'}")
        sides[found[0]].append(name)

    def pick(side, pattern):
        return [name for name in sides[side] if fnmatch.fnmatchcase(base(name), pattern)]

    low, high = options.corner, None
    places = []

    # NORTH
    # The clock sits in the middle of the edge, where its tree starts; read requests go west of it, data east
    requests = pick("north", "m_axi_ar*")
    returns = [name for name in sides["north"] if name.startswith("m_axi_") and name not in requests]
    others = [name for name in sides["north"] if not name.startswith("m_axi_")]
    centre = (lx + ux) / 2
    row = requests + others + returns
    clock_at = len(requests) + others.index("clk_core") if "clk_core" in others else len(row) // 2
    start = centre - clock_at * options.pitch
    high = ux - options.corner
    for name, x in spread(row, start + options.pitch * (len(row) - 1) / 2, options.pitch, lx + low, high):
        places.append((name, options.north_layer, x, uy))

    # EAST
    # Video pins face the FIFO's read side, with the pixel clock among them
    row = [name for name in sides["east"] if name != "clk_pix"]
    if "clk_pix" in sides["east"]:
        row.insert(len(row) // 2, "clk_pix")
    for name, y in spread(row, anchors["east_centre"], options.pitch, ly + low, uy - options.corner):
        places.append((name, options.side_layer, ux, y))

    # WEST
    # The APB bridge and its registers lie south of the bank array, scan and test ports go north of it
    scan = [name for name in sides["west"] if matches(name, ["scan_*", "test_mode"])]
    bus = [name for name in sides["west"] if name not in scan]
    south = spread(bus, anchors["west_bus_centre"], options.pitch, ly + low, anchors["west_split"])
    north = spread(scan, anchors["west_scan_centre"], options.pitch, anchors["west_split"], uy - options.corner)
    for name, y in south + north:
        places.append((name, options.side_layer, lx, y))

    with open(options.out, "w") as handle:
        for name, layer, x, y in places:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-force_to_die_boundary\n")
    print(f"pins: {len(sides['north'])} north, {len(sides['east'])} east, {len(sides['west'])} west")
    return 0


if __name__ == "__main__":
    sys.exit(main())
