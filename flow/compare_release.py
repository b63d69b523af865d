#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from check_liberty import Table, parse_liberty
from lefinfo import read_macros

ARC_COLUMNS = ["corner", "port", "related_pin", "timing_type", "when", "rise", "fall", "rise_transition",
               "fall_transition"]
PORT_COLUMNS = ["corner", "port", "direction", "capacitance", "rise_capacitance", "fall_capacitance",
                "max_transition", "max_capacitance"]
LEF_COLUMNS = ["item", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2"]
FIGURES = {"rise": ("cell_rise", "rise_constraint"), "fall": ("cell_fall", "fall_constraint"),
           "rise_transition": ("rise_transition",), "fall_transition": ("fall_transition",)}


def fail(text):
    sys.exit(f"release comparison: {text}")


def number(value):
    return "" if value is None else f"{value:.5f}"


# LIBERTY
def liberty_rows(path, corner, slew, load):
    """Port and arc figures of one corner's view, each arc table read at the given transition and load."""
    if not os.path.isfile(path):
        fail(f"no {path}")
    library = parse_liberty(path)[0]
    templates = {}
    cells = []
    for item in library[3]:
        if item[0] == "group" and item[1] == "lu_table_template":
            template = {}
            for entry in item[3]:
                if entry[0] == "attribute":
                    template[entry[1]] = entry[2]
                elif entry[0] == "complex":
                    template[entry[1]] = [float(value) for value in entry[2][0].replace(",", " ").split()]
            templates[item[2][0]] = template
        elif item[0] == "group" and item[1] == "cell":
            cells.append(item)
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")

    pins = {}

    def collect(items):
        for item in items:
            if item[0] == "group" and item[1] == "pin":
                pins[item[2][0]] = item[3]
            elif item[0] == "group" and item[1] == "bus":
                collect(item[3])

    collect(cells[0][3])
    point = {"input_net_transition": slew, "related_pin_transition": slew, "constrained_pin_transition": slew,
             "total_output_net_capacitance": load}
    ports = []
    arcs = []
    for port, items in sorted(pins.items()):
        fields = {entry[1]: entry[2] for entry in items if entry[0] == "attribute"}
        ports.append({"corner": corner, "port": port, "direction": fields.get("direction", "")}
                     | {name: fields.get(name, "") for name in PORT_COLUMNS[3:]})
        seen = {}
        for item in items:
            if item[0] != "group" or item[1] != "timing":
                continue
            attributes = {entry[1]: entry[2] for entry in item[3] if entry[0] == "attribute"}
            tables = {entry[1]: Table(entry, templates) for entry in item[3] if entry[0] == "group"}
            row = {"corner": corner, "port": port, "related_pin": attributes.get("related_pin", "-"),
                   "timing_type": attributes.get("timing_type", "combinational"),
                   "when": "early" if "sdf_cond" in attributes else "late"}
            key = tuple(row[name] for name in ARC_COLUMNS[:5])
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > 1:
                row["when"] += f" {seen[key]}"
            for column, names in FIGURES.items():
                values = [tables[name].value(point) for name in names if name in tables]
                row[column] = number(values[0]) if values else ""
            arcs.append(row)
    return ports, arcs


# LEF
def lef_rows(path):
    """Outline and pin rectangles of the one macro in an abstract LEF."""
    if not os.path.isfile(path):
        fail(f"no {path}")
    macros = read_macros([path])
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, macro = next(iter(macros.items()))
    with open(path) as handle:
        text = handle.read()
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)(?:\s+(\S+)\s+(\S+))?\s*;", text, re.M)
    rows = [{"item": "size", "name": name, "x1": f"{macro['size'][0]:.3f}", "y1": f"{macro['size'][1]:.3f}"},
            {"item": "origin", "name": name, "x1": f"{float(origin.group(1)) if origin else 0.0:.3f}",
             "y1": f"{float(origin.group(2)) if origin else 0.0:.3f}"},
            {"item": "class", "name": macro["class"]}]
    if foreign:
        rows.append({"item": "foreign", "name": foreign.group(1), "x1": f"{float(foreign.group(2) or 0):.3f}",
                     "y1": f"{float(foreign.group(3) or 0):.3f}"})
    for pin_name, pin in sorted(macro["pins"].items()):
        for layer, x1, y1, x2, y2 in sorted(pin["rects"]):
            rows.append({"item": "pin", "name": pin_name, "direction": pin["direction"], "use": pin["use"],
                         "layer": layer, "x1": f"{x1:.3f}", "y1": f"{y1:.3f}", "x2": f"{x2:.3f}", "y2": f"{y2:.3f}"})
    return [{column: row.get(column, "") for column in LEF_COLUMNS} for row in rows]


def edge_of(rect, width, height):
    """The outline edge that a pin rectangle touches, with its place along that edge."""
    _, x1, y1, x2, y2 = rect
    touching = [("west", x1 <= 1e-3, (y1 + y2) / 2), ("east", abs(x2 - width) <= 1e-3, (y1 + y2) / 2),
                ("south", y1 <= 1e-3, (x1 + x2) / 2), ("north", abs(y2 - height) <= 1e-3, (x1 + x2) / 2)]
    found = [(side, place) for side, touches, place in touching if touches]
    return found[0] if len(found) == 1 else (None, None)


def pin_moves(old_lef, new_lef, old_pins, new_pins, uses, new_uses, pin_changes):
    """Signal pins that keep edge, layer, size and order along their edge, and the places that changed."""
    sizes = []
    for table in (old_lef, new_lef):
        row = next(row for row in table if row["item"] == "size")
        sizes.append((float(row["x1"]), float(row["y1"])))
    moved = []
    orders = []
    for pins, (width, height), use_of in ((old_pins, sizes[0], uses), (new_pins, sizes[1], new_uses)):
        order = {}
        for name, shapes in pins.items():
            if use_of[name][1] in ("POWER", "GROUND"):
                continue
            if len(shapes) != 1:
                pin_changes.append(f"LEF pin {name}: {len(shapes)} rectangles, the comparison takes one")
                continue
            _, _, layer, *corners = next(iter(shapes))
            rect = (layer, *map(float, corners))
            side, place = edge_of(rect, width, height)
            if side is None:
                pin_changes.append(f"LEF pin {name}: not on exactly one edge of the outline")
                continue
            order.setdefault(side, []).append((place, name, layer, round(rect[3] - rect[1], 3),
                                               round(rect[4] - rect[2], 3)))
        orders.append(order)
    old_order, new_order = orders
    for side in sorted(set(old_order) | set(new_order)):
        before = sorted(old_order.get(side, []))
        after = sorted(new_order.get(side, []))
        if [item[1:] for item in before] != [item[1:] for item in after]:
            changed = [f"{a[1]}" for a, b in zip(before, after) if a[1:] != b[1:]]
            pin_changes.append(f"LEF {side} edge: pins, layers, sizes or order differ from the reference "
                               f"({len(before)} pins then, {len(after)} now; first difference at "
                               f"{changed[0] if changed else 'the end'})")
            continue
        shifts = [b[0] - a[0] for a, b in zip(before, after)]
        if max(abs(shift) for shift in shifts) < 1e-3:
            continue
        moved.append(f"{side} edge: {len(after)} signal pins in the reference's order, each moved along the edge "
                     f"by {min(shifts):+.2f} to {max(shifts):+.2f} um")
    for name in sorted(set(old_pins) & set(new_pins)):
        if uses[name] != new_uses[name]:
            pin_changes.append(f"LEF pin {name}: direction and use {uses[name]} then, {new_uses[name]} now")
        elif uses[name][1] in ("POWER", "GROUND") and old_pins[name] != new_pins[name]:
            moved.append(f"supply pin {name}: {len(old_pins[name])} rectangles then, {len(new_pins[name])} now")
    return moved


# REFERENCE TABLES
def write_table(path, header, columns, rows):
    with open(path, "w", newline="") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {path} ({len(rows)} rows)")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no reference table {path}")
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    header = [line[2:] for line in lines if line.startswith("# ")]
    rows = list(csv.DictReader(line for line in lines if line and not line.startswith("#")))
    if not rows:
        fail(f"{path} has no rows")
    return header, rows


def reference(options):
    generator = ("Generated by flow/compare_release.py table (make release-reference) from the views of "
                 f"{options.source}. Do not edit.")
    ports = []
    arcs = []
    for corner in options.corners:
        corner_ports, corner_arcs = liberty_rows(os.path.join(options.views, f"{options.design}_{corner}.lib"),
                                                 corner, options.slew, options.load)
        ports += corner_ports
        arcs += corner_arcs
    point = f"Each arc table is read at {options.slew:g} ns transition and {options.load:g} pF load, in ns."
    write_table(f"{options.out}_arcs.csv", [generator, point], ARC_COLUMNS, arcs)
    write_table(f"{options.out}_ports.csv", [generator, "Capacitance in pF, transition in ns."], PORT_COLUMNS, ports)
    write_table(f"{options.out}_lef.csv", [generator, "Outline and pin rectangles in um."], LEF_COLUMNS,
                lef_rows(os.path.join(options.views, f"{options.design}.lef")))


# COMPARISON
def compare(options):
    lines = []
    pin_changes = []
    moved = []
    moves = []

    # Outline and pins of the LEF
    _, old_lef = read_table(f"{options.reference}_lef.csv")
    new_lef = lef_rows(options.lef or os.path.join(options.views, f"{options.design}.lef"))
    for item in ("size", "origin", "class", "foreign"):
        old = [tuple(row.values()) for row in old_lef if row["item"] == item]
        new = [tuple(row.values()) for row in new_lef if row["item"] == item]
        if old != new:
            text = (f"LEF {item}: reference {' '.join(filter(None, old[0][1:])) if old else 'none'}, "
                    f"now {' '.join(filter(None, new[0][1:])) if new else 'none'}")
            (moved if options.pins_may_move and item in ("size", "foreign") else pin_changes).append(text)
    old_pins = {}
    new_pins = {}
    for table, pins in ((old_lef, old_pins), (new_lef, new_pins)):
        for row in table:
            if row["item"] == "pin":
                pins.setdefault(row["name"], set()).add(tuple(row[column] for column in LEF_COLUMNS[2:]))
    uses = {row["name"]: (row["direction"], row["use"]) for row in old_lef if row["item"] == "pin"}
    new_uses = {row["name"]: (row["direction"], row["use"]) for row in new_lef if row["item"] == "pin"}
    if options.pins_may_move:
        moved += pin_moves(old_lef, new_lef, old_pins, new_pins, uses, new_uses, pin_changes)
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            pin_changes.append(f"LEF pin {name}: removed")
        elif name not in old_pins:
            pin_changes.append(f"LEF pin {name}: added")
        elif options.pins_may_move:
            continue
        elif old_pins[name] != new_pins[name]:
            gone = sorted(old_pins[name] - new_pins[name])
            added = sorted(new_pins[name] - old_pins[name])
            pin_changes.append(f"LEF pin {name}: reference {'; '.join(' '.join(shape) for shape in gone)}, now "
                               f"{'; '.join(' '.join(shape) for shape in added)}")
    lef_outline = {row["item"]: row for row in new_lef if row["item"] in ("size", "origin")}
    lines.append(f"LEF: {len(old_pins)} pins in the reference, {len(new_pins)} now, "
                 f"{sum(len(shapes) for shapes in new_pins.values())} rectangles; size "
                 f"{lef_outline['size']['x1']} x {lef_outline['size']['y1']} um at origin "
                 f"{lef_outline['origin']['x1']} {lef_outline['origin']['y1']}; "
                 f"{len(pin_changes)} differences")

    # Ports and arcs of the Liberty views
    header, old_arcs = read_table(f"{options.reference}_arcs.csv")
    _, old_ports = read_table(f"{options.reference}_ports.csv")
    point = re.search(r"at ([0-9.]+) ns transition and ([0-9.]+) pF load", " ".join(header))
    if not point:
        fail(f"{options.reference}_arcs.csv does not state its transition and load")
    slew, load = float(point.group(1)), float(point.group(2))
    capacitance_changes = []
    arc_changes = []
    for corner in options.corners:
        new_ports, new_arcs = liberty_rows(os.path.join(options.views, f"{options.design}_{corner}.lib"),
                                           corner, slew, load)
        old_by_port = {row["port"]: row for row in old_ports if row["corner"] == corner}
        new_by_port = {row["port"]: row for row in new_ports}
        if not old_by_port:
            fail(f"the reference has no ports at the {corner} corner")
        for port in sorted(set(old_by_port) | set(new_by_port)):
            old, new = old_by_port.get(port), new_by_port.get(port)
            if old is None or new is None or old["direction"] != new["direction"]:
                pin_changes.append(f"Liberty {corner} port {port}: reference "
                                   f"{old['direction'] if old else 'none'}, now {new['direction'] if new else 'none'}")
                continue
            for column in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"):
                if old[column] != new[column] and (not old[column] or not new[column] or abs(
                        float(new[column]) - float(old[column])) > options.capacitance):
                    capacitance_changes.append(f"{corner:5s} {port:20s} {column:16s} {old[column] or 'none':>9s} pF "
                                               f"-> {new[column] or 'none':>9s} pF")
        key_columns = ARC_COLUMNS[:5]
        old_by_arc = {tuple(row[column] for column in key_columns): row for row in old_arcs if row["corner"] == corner}
        new_by_arc = {tuple(row[column] for column in key_columns): row for row in new_arcs}
        for key in sorted(set(old_by_arc) | set(new_by_arc)):
            old, new = old_by_arc.get(key), new_by_arc.get(key)
            arc = f"{key[1]} from {key[2]} {key[3]} {key[4]}"
            if old is None or new is None:
                arc_changes.append(f"{corner:5s} {arc}: {'added' if old is None else 'removed'}")
                continue
            for figure in FIGURES:
                if (old[figure] == "") != (new[figure] == ""):
                    arc_changes.append(f"{corner:5s} {arc}: {figure} {'added' if old[figure] == '' else 'removed'}")
                elif old[figure] and abs(float(new[figure]) - float(old[figure])) > options.threshold:
                    moves.append((corner, key[1], key[2], f"{key[3]} {key[4]}", figure, float(old[figure]),
                                  float(new[figure])))
        lines.append(f"Liberty {corner}: {len(new_by_port)} ports and {len(new_by_arc)} arcs now, "
                     f"{len(old_by_port)} and {len(old_by_arc)} in the reference")

    # REPORT
    lines.append("")
    lines.append(f"Pin and outline changes: {len(pin_changes) or 'none'}")
    lines += [f"  {text}" for text in pin_changes]
    if options.pins_may_move:
        lines.append(f"Outline and pin places changed, with edge, layer, size and order kept: {len(moved) or 'none'}")
        lines += [f"  {text}" for text in moved]
    lines.append(f"Arcs added or removed: {len(arc_changes) or 'none'}")
    lines += [f"  {text}" for text in arc_changes]
    lines.append(f"Capacitance changes over {options.capacitance:g} pF: {len(capacitance_changes) or 'none'}")
    lines += [f"  {text}" for text in capacitance_changes]
    lines.append(f"Arcs that moved by more than {options.threshold:g} ns: {len(moves) or 'none'}")
    if moves:
        lines.append(f"  {'corner':6s} {'port':20s} {'related':9s} {'arc':22s} {'figure':16s} {'then (ns)':>9s} "
                     f"{'now (ns)':>9s} {'change':>8s}  reason")
        for corner, port, related, arc, figure, old, new in moves:
            lines.append(f"  {corner:6s} {port:20s} {related:9s} {arc:22s} {figure:16s} {old:9.3f} {new:9.3f} "
                         f"{new - old:+8.3f}")
    lines.append("")
    lef = options.lef or os.path.join(options.views, f"{options.design}.lef")
    lines.append(f"{lef} and the Liberty views in {options.views} against the reference figures in "
                 f"{options.reference}_*.csv. Arcs are read at {slew:g} ns transition and {load:g} pF load. " +
                 ("A signal pin that changes edge, layer, size, direction or its order along the edge fails, and so "
                  "does a pin added or removed; new places, the outline and the supply pins are listed. "
                  if options.pins_may_move else "A pin or outline change fails. ") +
                 "Moved arcs are listed for the integration notes, with the reason to fill.")
    verdict = "FAIL" if pin_changes else "pass"
    lines.append(f"release comparison: {verdict}, {len(pin_changes)} pin or outline changes, {len(moves)} moved arcs")
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    if pin_changes:
        fail(f"{len(pin_changes)} pin or outline changes against the reference")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the reference tables from a release's views")
    table.add_argument("--views", required=True)
    table.add_argument("--design", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--slew", type=float, required=True, help="transition at the ports, ns")
    table.add_argument("--load", type=float, required=True, help="load on the outputs, pF")
    table.add_argument("--source", required=True, help="the release's commit and layout run, for the header")
    table.add_argument("--out", required=True, help="path and prefix of the tables")
    check = commands.add_parser("compare", help="compare the views with the reference tables")
    check.add_argument("--views", required=True)
    check.add_argument("--lef", help="LEF in place of the one in the views")
    check.add_argument("--design", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--reference", required=True, help="path and prefix of the tables")
    check.add_argument("--threshold", type=float, required=True, help="largest arc change not listed, ns")
    check.add_argument("--capacitance", type=float, required=True, help="largest capacitance change not listed, pF")
    check.add_argument("--pins-may-move", action="store_true",
                       help="a new outline: list pin places and the outline, fail on edge, layer, size or order")
    check.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.command == "table":
        reference(options)
    else:
        compare(options)


if __name__ == "__main__":
    main()
