#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import defread
from lefinfo import pin_edges, read_macros, read_tech_layers
from macro_place import BANK, least_width
from pin_table import edge_of, read_tracks

# DEF orientations that are flips of R0: R0, MX, MY, R180
FLIPS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def edges_after(orient, edges):
    """Edges of the placed macro that hold pins, for an R0 edge set and a flip."""
    swap = {"MX": {"S": "N", "N": "S"}, "MY": {"W": "E", "E": "W"},
            "R180": {"S": "N", "N": "S", "W": "E", "E": "W"}}.get(orient, {})
    return {swap.get(edge, edge) for edge in edges}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--floorplan", action="store_true", help="a floorplan: cells unplaced, chains not stitched")
    options = parser.parse_args()

    settings = read_settings(options.config)
    need = ["UTILIZATION", "UTILIZATION_BAND", "CORE_ASPECT", "ASPECT_TOLERANCE", "DIE_AREA", "CORE_AREA", "MACRO_HALO",
            "MACRO_HALO_PINS", "MACRO_CHANNEL", "COLUMN_CHANNEL", "ARRAY_COLUMN_GAP", "SITE_WIDTH",
            "MACRO_ORIENTATIONS", "PINS_NORTH", "PINS_EAST", "PINS_WEST", "PIN_RELEASE_DEF", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "STRAP_LAYER", "MACRO_STRAP_LAYER", "SCAN_CHAINS", "SCAN_CHAIN_MAX", "SCAN_TWINS",
            "SCAN_LOCKUP", "SYNC_FIRST_STAGE"]
    missing = [name for name in need if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings missing from {options.config}: {' '.join(missing)}")

    report = Report()
    cells = read_macros(options.lef[1:])
    layers = read_tech_layers(options.lef[0])
    units, die, rows = defread.header(options.def_file)
    components = defread.components(options.def_file)
    pins = defread.pins(options.def_file)
    if die is None or not rows or not components:
        sys.exit(f"check_floorplan: {options.def_file} has no die, rows or components")
    unknown = sorted({part["master"] for part in components.values()} - set(cells))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(unknown[:5])}")

    def box(name):
        part = components[name]
        width, height = cells[part["master"]]["size"]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = part["x"] / units, part["y"] / units
        return (x, y, x + width, y + height)

    # OUTLINE
    die_box = [value / units for value in die]
    die_area = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1])
    fixed_die = [float(value) for value in settings["DIE_AREA"].split()]
    report.check("outline", all(abs(a - b) < 0.001 for a, b in zip(die_box, fixed_die)),
                 f"die {' '.join(f'{value:.2f}' for value in die_box)} ({die_area / 1e6:.3f} mm2), "
                 f"fixed at {settings['DIE_AREA']}")
    row_boxes = []
    for site, x, y, orient, count, _, step in rows:
        row_boxes.append((x / units, y / units, (x + count * step) / units))
    row_height = float(settings.get("ROW_HEIGHT", "3.78"))
    core = (min(row[0] for row in row_boxes), min(row[1] for row in row_boxes),
            max(row[2] for row in row_boxes), max(row[1] for row in row_boxes) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    wanted = float(settings["CORE_ASPECT"])
    tolerance = float(settings["ASPECT_TOLERANCE"])
    report.check("aspect", abs(aspect - wanted) <= tolerance, f"core {core_width:.2f} x {core_height:.2f} um, "
                 f"{aspect:.4f}:1 against {wanted} within {tolerance}")

    # UTILIZATION
    macros = [name for name in components if cells[components[name]["master"]]["class"] == "BLOCK"]
    placed = {name for name, part in components.items() if part["status"] in ("PLACED", "FIXED")}
    required = set(macros) if options.floorplan else set(components)
    report.check("placed", required <= placed, f"{len(required & placed)} of {len(required)} "
                 f"{'macros' if options.floorplan else 'instances'} placed")
    standard = [name for name in components if name not in macros
                and not cells[components[name]["master"]]["name"].startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(cells[components[name]["master"]]["size"][0] * cells[components[name]["master"]]["size"][1]
                    for name in standard)
    macro_area = sum((box(name)[2] - box(name)[0]) * (box(name)[3] - box(name)[1]) for name in macros)
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    # The tree and hold repair still add cells, so the placed layout is held only below the band's top
    ceiling = float(settings["UTILIZATION"]) + float(settings["UTILIZATION_BAND"])
    report.check("utilization", utilization <= ceiling,
                 f"{utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2), "
                 f"at most {ceiling:.0f}% once placed")

    # MACROS
    # The plan's least width, from the memories' sizes and the config's halos and channels, below the core's
    sizes = {name: cell["size"] for name, cell in cells.items() if cell["class"] == "BLOCK"}
    least = least_width(sizes, float(settings["MACRO_HALO"]), float(settings["MACRO_CHANNEL"]),
                        float(settings["COLUMN_CHANNEL"]), float(settings["ARRAY_COLUMN_GAP"]),
                        float(settings["SITE_WIDTH"]))
    report.check("macro plan width", least < core_width, f"least {least:.2f} um, core {core_width:.2f} um")

    allowed = settings["MACRO_ORIENTATIONS"].split()
    halo, halo_pins = float(settings["MACRO_HALO"]), float(settings["MACRO_HALO_PINS"])
    channel = min(float(settings["MACRO_CHANNEL"]), float(settings["COLUMN_CHANNEL"]))
    keepouts = {}
    for name in macros:
        part = components[name]
        orient = FLIPS.get(part["orient"], part["orient"])
        report.check(f"orientation {name}", orient in allowed and part["status"] == "FIXED",
                     f"{orient}, {part['status']}")
        x1, y1, x2, y2 = box(name)
        report.check(f"inside core {name}", core[0] <= x1 and core[1] <= y1 and x2 <= core[2] and y2 <= core[3],
                     f"({x1:.2f} {y1:.2f}) ({x2:.2f} {y2:.2f})")
        facing = edges_after(orient, pin_edges(cells[part["master"]]))
        margin = {edge: halo_pins if edge in facing else halo for edge in "SNWE"}
        keepouts[name] = (x1 - margin["W"], y1 - margin["S"], x2 + margin["E"], y2 + margin["N"])
        # Pins face logic, never the core's edge
        room = {"S": y1 - core[1], "N": core[3] - y2, "W": x1 - core[0], "E": core[2] - x2}
        report.check(f"pin edge {name}", all(room[edge] >= halo_pins for edge in facing),
                     f"pins on {''.join(sorted(facing))}, " +
                     ", ".join(f"{edge} {room[edge]:.1f} um to the core edge" for edge in sorted(facing)))

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = box(first), box(second)
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < channel:
                report.check(f"channel {first} {second}", False, f"{max(gap_x, gap_y):.1f} um apart")

    intruders = []
    for name in (name for name in standard if name in placed):
        x1, y1, x2, y2 = box(name)
        for macro, (kx1, ky1, kx2, ky2) in keepouts.items():
            if x1 < kx2 - 1e-3 and x2 > kx1 + 1e-3 and y1 < ky2 - 1e-3 and y2 > ky1 + 1e-3:
                intruders.append((name, macro))
    report.check("keep-outs", not intruders, f"{len(intruders)} cells inside a halo of {halo_pins:.0f} um on pin "
                 f"edges and {halo:.0f} um elsewhere" + (f", first {intruders[0]}" if intruders else ""))

    # PINS
    sides = {"north": settings["PINS_NORTH"].split(), "east": settings["PINS_EAST"].split(),
             "west": settings["PINS_WEST"].split()}
    wrong = []
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        bare = name.split("[")[0]
        side = [side for side, patterns in sides.items()
                if any(fnmatch.fnmatchcase(bare, pattern) or fnmatch.fnmatchcase(name, pattern)
                       for pattern in patterns)]
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["x"] / units, pin["y"] / units
        at = [edge for edge, distance in (("west", x - die_box[0]), ("east", die_box[2] - x),
                                          ("south", y - die_box[1]), ("north", die_box[3] - y)) if distance < 2.0]
        if len(side) != 1 or side[0] not in at:
            wrong.append(f"{name} on {at or 'no edge'}, wanted {side or 'no side'}")
    report.check("pin sides", not wrong, f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} pins on their "
                 f"edge" + (f", first {wrong[0]}" if wrong else ""))

    # Each edge keeps release 1.0's pins in their order and on their layers
    _, release_die, _ = defread.header(settings["PIN_RELEASE_DEF"])
    release_pins = {name: pin for name, pin in defread.pins(settings["PIN_RELEASE_DEF"]).items()
                    if pin["use"] not in ("POWER", "GROUND")}

    def edge_order(found, die_of):
        order = defaultdict(list)
        for name, pin in found.items():
            if pin["x"] is None:
                continue
            edge = edge_of(pin["x"], pin["y"], die_of)
            order[edge].append((pin["x"] if edge in ("north", "south") else pin["y"], name, pin["layer"]))
        return {edge: [(name, layer) for _, name, layer in sorted(pins_of)] for edge, pins_of in order.items()}

    now, then = edge_order(signal_pins, die), edge_order(release_pins, release_die)
    moved = [edge for edge in sorted(set(now) | set(then)) if now.get(edge) != then.get(edge)]
    report.check("pin order", bool(release_pins) and not moved,
                 f"{len(release_pins)} pins of {settings['PIN_RELEASE_DEF']}" +
                 (f"; order or layers differ on the {', '.join(moved)} edge" if moved
                  else ", same edges, order and layers"))

    # Pin centres on their layer's tracks across the edge
    tracks = read_tracks(options.def_file)
    off_track = []
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            continue
        edge = edge_of(pin["x"], pin["y"], die)
        axis, position = ("X", pin["x"]) if edge in ("north", "south") else ("Y", pin["y"])
        offset, step = tracks.get((pin["layer"], axis), (None, None))
        if step is None or (position - offset) % step:
            off_track.append(name)
    report.check("pin tracks", not off_track, f"{len(signal_pins) - len(off_track)} of {len(signal_pins)} pins on "
                 f"a track" + (f", first off: {off_track[0]}" if off_track else ""))

    # ROUTING LAYERS
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    signal_layers = layers[:layers.index("Metal5") + 1]
    report.check("signal layers", low in signal_layers and high in signal_layers
                 and layers.index(low) <= layers.index(high), f"{low} to {high}, allowed Metal1 to Metal5")
    pin_layers = {pin["layer"] for pin in signal_pins.values()}
    report.check("pin layers", pin_layers <= set(signal_layers), f"{' '.join(sorted(pin_layers))}")
    nets = defread.nets(options.def_file)
    wired = set().union(*(net["layers"] for net in nets.values())) if nets else set()
    report.check("signal wires", wired <= set(signal_layers), f"{' '.join(sorted(wired)) or 'none yet'}")
    special = defread.nets(options.def_file, "SPECIALNETS")
    grid_layers = set().union(*(net["layers"] for net in special.values())) if special else set()
    report.check("grid layers", settings["STRAP_LAYER"] in grid_layers and "Metal1" in grid_layers
                 and settings["MACRO_STRAP_LAYER"] in grid_layers and "TopMetal2" not in grid_layers,
                 f"{' '.join(sorted(grid_layers))}; TopMetal2 is the chip's")
    supply_pins = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {pins[name]["layer"] for name in supply_pins}
    report.check("supply pins", supply_pins and supply_layers == {settings["STRAP_LAYER"]},
                 f"{' '.join(sorted(supply_pins))} on {' '.join(sorted(supply_layers))}")

    # MEMORY OUTPUT REGISTERS
    if not options.floorplan:
        reach = float(settings["MACRO_HALO_PINS"]) + 4 * float(settings.get("ROW_HEIGHT", "3.78"))
        far = []
        for net in nets.values():
            sources = [part for part, pin in net["connections"] if part in keepouts
                       and cells[components[part]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
            if not sources:
                continue
            ends = [part for part, pin in net["connections"] if part not in keepouts and part != "PIN"]
            memory = box(sources[0])
            for part in ends:
                x1, y1, x2, y2 = box(part)
                gap = max(memory[1] - y2, y1 - memory[3], 0.0)
                if gap > reach or len(ends) != 1:
                    far.append(f"{part} {gap:.0f} um from {sources[0]}")
        report.check("memory outputs", not far, f"{len(far)} memory outputs without their register within "
                     f"{reach:.0f} um of the pin edge" + (f", first {far[0]}" if far else ""))

    # SCAN CHAINS
    if options.floorplan:
        print("SKIP  scan chains: a floorplan, before the chains are stitched")
    else:
        check_chains(report, settings, components, pins, nets, cells)

    # SPARE CELLS
    if options.floorplan:
        print("SKIP  spare cells: a floorplan, before they are placed")
    else:
        check_spares(report, settings, components, nets, cells, box)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failures")
    return 1 if report.failures else 0


def check_chains(report, settings, components, pins, nets, cells):
    twins = {pair.split(":")[1] for pair in settings["SCAN_TWINS"].split()}
    lockup = settings["SCAN_LOCKUP"]
    first_stage = settings["SYNC_FIRST_STAGE"].split()

    # Connections by pin, with the driver of each net
    net_of = {}
    driver = {}
    loads = defaultdict(list)
    for name, net in nets.items():
        for part, pin in net["connections"]:
            net_of[(part, pin)] = name
            if part == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[name] = (part, pin)
                else:
                    loads[name].append((part, pin))
                continue
            master = cells[components[part]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[name] = (part, pin)
            else:
                loads[name].append((part, pin))

    def master(part):
        return components[part]["master"]

    def repeater(part):
        """The output pin and inversion of a buffer or inverter, else None."""
        if part == "PIN":
            return None
        kind = master(part)
        if kind.startswith("sg13g2_buf_"):
            return ("X", 0)
        if kind.startswith("sg13g2_inv_"):
            return ("Y", 1)
        return None

    def clock_port(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            part, pin = driver.get(net, (None, None))
            if part == "PIN":
                return pin
            if part is None:
                return None
            kind = master(part)
            follow = {"sg13g2_mux2": "A0", "sg13g2_slgcp": "CLK", "sg13g2_buf": "A", "sg13g2_inv": "A"}
            arm = next((value for prefix, value in follow.items() if kind.startswith(prefix)), None)
            if arm is None:
                return None
            net = net_of.get((part, arm))
        return None

    def scan_loads(net):
        """Scan data inputs that a net reaches through repeaters: SCD pins, lockup D pins and scan_out ports,
        each with the number of inversions on the way."""
        found, queue = [], [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            for part, pin in loads.get(current, []):
                if part == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((part, pin, inverted))
                elif repeater(part):
                    output, flip = repeater(part)
                    queue.append((net_of.get((part, output)), inverted ^ flip))
                elif master(part) in twins and pin == "SCD" or master(part) == lockup and pin == "D":
                    found.append((part, pin, inverted))
        return found

    flops = {name for name, part in components.items() if part["master"] in twins}
    chains = []
    faults = []
    chained = set()
    for port in sorted((name for name in pins if name.startswith("scan_in")),
                       key=lambda name: int(re.findall(r"\d+", name)[0])):
        chain, domain, net = [], None, net_of.get(("PIN", port))
        while True:
            reached = scan_loads(net)
            if len(reached) != 1:
                faults.append(f"{port}: after {len(chain)} flops the scan data reaches {len(reached)} inputs")
                break
            part, pin, inverted = reached[0]
            if inverted:
                faults.append(f"{port}: the scan data reaches {part} inverted")
            if part == "PIN":
                if chain and any(fnmatch.fnmatchcase(chain[-1].replace("\\", ""), pattern) for pattern in first_stage):
                    faults.append(f"{port}: ends on the synchronizer first stage {chain[-1]}")
                if pin.replace("scan_out", "") != port.replace("scan_in", ""):
                    faults.append(f"{port}: ends at {pin}")
                break
            if part in chained:
                faults.append(f"{port}: {part} is in two chains or a loop")
                break
            chained.add(part)
            if master(part) == lockup:
                net = net_of.get((part, "Q"))
                domain = None
                continue
            clock = clock_port(net_of.get((part, "CLK")))
            if domain is not None and clock != domain:
                faults.append(f"{port}: {part} changes from {domain} to {clock} without a lockup latch")
            domain = clock
            chain.append(part)
            net = net_of.get((part, "Q"))
        chains.append(chain)

    count = int(settings["SCAN_CHAINS"])
    longest = max((len(chain) for chain in chains), default=0)
    report.check("chain count", len(chains) == count, f"{len(chains)} chains, {count} wanted")
    report.check("chain length", longest <= int(settings["SCAN_CHAIN_MAX"]),
                 f"longest {longest}, at most {settings['SCAN_CHAIN_MAX']}; "
                 f"lengths {' '.join(str(len(chain)) for chain in chains)}")
    report.check("chained flops", chained >= flops, f"{len(flops & chained)} of {len(flops)} scan flops in a chain")
    report.check("chain order", not faults, f"{len(faults)} faults" + (f", first: {faults[0]}" if faults else ""))

    enable_port = "scan_en"
    off_enable = [flop for flop in flops if not reaches_port(net_of.get((flop, "SCE")), enable_port, driver,
                                                              net_of, components)]
    report.check("scan enable", not off_enable, f"{len(flops) - len(off_enable)} of {len(flops)} SCE pins on "
                 f"{enable_port}" + (f", first off: {off_enable[0]}" if off_enable else ""))


def check_spares(report, settings, components, nets, cells, box):
    gates = [pair.split(":") for pair in settings["SPARE_GATES"].split()]
    flop_master = settings["SPARE_FLOP"]
    tie_words = settings["TIE_CELLS"].split()
    ties = {tie_words[index]: "high" if tie_words[index + 1].endswith("HI") else "low"
            for index in range(0, len(tie_words), 2)}

    net_of = {}
    driver = {}
    for name, net in nets.items():
        for part, pin in net["connections"]:
            net_of[(part, pin)] = name
            if part != "PIN" and cells[components[part]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[name] = part
            elif part == "PIN" and pin in settings["CLOCK_ROOT_PORTS"].split():
                driver[name] = "PIN " + pin

    # GROUPS
    groups = defaultdict(list)
    for name, part in components.items():
        found = re.match(r"spare_(\d+)_", name)
        if found:
            groups[int(found.group(1))].append(name)
    wanted = sorted([flop_master] + [master for master, _ in gates])
    incomplete = [index for index, names in groups.items()
                  if sorted(components[name]["master"] for name in names if components[name]["master"] not in ties)
                  != wanted]
    area = sum(cells[components[name]["master"]]["size"][0] * cells[components[name]["master"]]["size"][1]
               for names in groups.values() for name in names)
    least = int(settings["SPARE_GROUPS_MIN"])
    report.check("spare groups", len(groups) >= least and not incomplete,
                 f"{len(groups)} groups, at least {least}" +
                 (f", {len(incomplete)} without the mix, first spare_{min(incomplete)}" if incomplete else ""))
    report.check("spare area", area <= float(settings["SPARE_AREA_MAX"]),
                 f"{area:.0f} um2, at most {settings['SPARE_AREA_MAX']} um2")

    # TIES AND OPEN OUTPUTS
    level = {master: tie_level for master, tie_level in gates}
    faults = []
    for names in groups.values():
        for name in names:
            master = components[name]["master"]
            if master in ties:
                continue
            for pin, data in cells[master]["pins"].items():
                if data["use"] != "SIGNAL":
                    continue
                net = net_of.get((name, pin))
                if data["direction"] == "OUTPUT":
                    others = [connection for connection in nets.get(net, {"connections": []})["connections"]
                              if connection != (name, pin)]
                    if master != flop_master and others:
                        faults.append(f"{name}/{pin} drives {len(others)} pins")
                    continue
                if master == flop_master:
                    expected = {"D": "low", "RESET_B": "high"}.get(pin)
                else:
                    expected = level[master]
                if expected is None:
                    continue
                tie = driver.get(net)
                if tie is None or tie.startswith("PIN") or ties.get(components[tie]["master"]) != expected:
                    faults.append(f"{name}/{pin} not tied {expected}")
    report.check("spare ties", not faults, f"{len(faults)} faults" + (f", first {faults[0]}" if faults else ""))

    # FLOP CLOCKS
    def root_port(net):
        """The clock port behind a root mux that reaches the net through buffers alone, else why not."""
        for _ in range(64):
            part = driver.get(net)
            if part is None:
                return "no driver"
            if part.startswith("PIN"):
                return part.split()[1]
            kind = components[part]["master"]
            if kind.startswith(("sg13g2_buf_", "sg13g2_mux2_")):
                net = net_of.get((part, "A0" if kind.startswith("sg13g2_mux2_") else "A"))
                continue
            return f"behind {part} ({kind})"
        return "no port"

    roots = settings["CLOCK_ROOT_PORTS"].split()
    clocked = defaultdict(int)
    off = []
    for names in groups.values():
        for name in names:
            if components[name]["master"] != flop_master:
                continue
            port = root_port(net_of.get((name, "CLK")))
            if port in roots:
                clocked[port] += 1
            else:
                off.append(f"{name}: {port}")
    report.check("spare flop clocks", not off, ", ".join(f"{port} {clocked[port]}" for port in roots) +
                 (f"; {len(off)} without a root clock, first {off[0]}" if off else ""))

    # PLACES
    # No spare cell in the spine between the bank rows or in a channel between two banks of a row
    banks = sorted((box(name) for name, part in components.items() if part["master"] == BANK),
                   key=lambda bank: bank[0])
    middle = (min(bank[1] for bank in banks) + max(bank[3] for bank in banks)) / 2 if banks else 0.0
    lower = [bank for bank in banks if bank[1] < middle]
    upper = [bank for bank in banks if bank[1] >= middle]
    halo, halo_pins = float(settings["MACRO_HALO"]), float(settings["MACRO_HALO_PINS"])
    keepouts = []
    if lower and upper:
        keepouts.append(("spine", (lower[0][0] - halo, max(bank[3] for bank in lower),
                                   lower[-1][2] + halo, min(bank[1] for bank in upper))))
    for row in (lower, upper):
        for west, east in zip(row, row[1:]):
            keepouts.append(("channel", (west[2], west[1] - halo_pins, east[0], west[3] + halo_pins)))
    inside = []
    for names in groups.values():
        for name in names:
            x1, y1, x2, y2 = box(name)
            for kind, (kx1, ky1, kx2, ky2) in keepouts:
                if x1 < kx2 and x2 > kx1 and y1 < ky2 and y2 > ky1:
                    inside.append(f"{name} in the {kind}")
    report.check("spare places", len(banks) == 8 and not inside,
                 f"{len(inside)} spare cells in the spine or a bank channel, {len(banks)} banks found" +
                 (f", first {inside[0]}" if inside else ""))


def reaches_port(net, port, driver, net_of, components):
    """Whether the net carries the port's value, through buffers and pairs of inverters."""
    inverted = 0
    for _ in range(64):
        part, pin = driver.get(net, (None, None))
        if part == "PIN":
            return pin == port and not inverted
        if part is None or not components[part]["master"].startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return False
        inverted ^= components[part]["master"].startswith("sg13g2_inv_")
        net = net_of.get((part, "A"))
    return False


if __name__ == "__main__":
    sys.exit(main())
