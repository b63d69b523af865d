#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def read_map(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, number, datatype = fields
            spec = (int(number), int(datatype))
            if name == "NAME":
                layers.setdefault(purposes.split("/")[0], {})["label"] = spec
            elif "NET" in purposes.split(",") or purposes == "VIA":
                layers.setdefault(name, {})["drawing"] = spec
            elif purposes == "PIN,LEFPIN":
                layers.setdefault(name, {})["pin"] = spec
            elif name == "DIEAREA":
                layers.setdefault(name, {})["drawing"] = spec
    return layers


def read_lef(path, dbu):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "SIZE":
                size = (round(float(fields[1]) / dbu), round(float(fields[3]) / dbu))
            elif keyword == "PIN":
                pin = fields[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "DIRECTION" and pin:
                pins[pin]["direction"] = fields[1]
            elif keyword == "USE" and pin:
                pins[pin]["use"] = fields[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                box = db.Box(*[round(float(value) / dbu) for value in fields[1:5]])
                if in_obstruction:
                    obstructions.setdefault(layer, db.Region()).insert(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
            elif keyword == "POLYGON":
                sys.exit(f"lef check: polygons are not read ({line.strip()})")
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif keyword == "END" and len(fields) == 1 and in_obstruction:
                in_obstruction = False
    return size, pins, obstructions


def read_spacing(path, dbu):
    """Plain minimum spacing of each layer of a technology LEF."""
    spacing = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"] and len(fields) == 2 and layer is None:
                layer = fields[1]
            elif layer and fields[:2] == ["END", layer]:
                layer = None
            elif layer and fields[:1] == ["SPACING"] and len(fields) == 2 and layer not in spacing:
                spacing[layer] = round(float(fields[1]) / dbu)
    return spacing


def read_ports(path):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"lef check: no module in {path}")
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def box_text(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the view with supply pins")
    parser.add_argument("--map", required=True, help="layer map of the GDS")
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing kept free around supply pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"lef check: no cell {options.top} in {options.gds}")
    dbu = layout.dbu
    layers = read_map(options.map)
    size, pins, obstructions = read_lef(options.lef, dbu)
    rows = []
    failures = []

    def result(item, fault, text):
        rows.append((item, "FAIL" if fault else "pass", text))
        if fault:
            failures.append(item)

    def layer_index(name, purpose):
        spec = layers.get(name, {}).get(purpose)
        if spec is None:
            sys.exit(f"lef check: the layer map has no {purpose} layer for {name}")
        return layout.find_layer(*spec)

    def shapes(name, purpose):
        index = layer_index(name, purpose)
        return [] if index is None else list(top.shapes(index).each())

    # OUTLINE
    boundary = [shape.box for shape in shapes("DIEAREA", "drawing") if shape.is_box()]
    outline = db.Box(0, 0, *size) if size else None
    result("outline", size is None or boundary != [outline] or not top.bbox().inside(outline),
           f"LEF SIZE {size[0] * dbu:.2f} x {size[1] * dbu:.2f} um, GDS boundary "
           f"{', '.join(box_text(box, dbu) for box in boundary) or 'none'}" if size else "LEF has no SIZE")

    # PORTS OF THE NETLIST
    ports = read_ports(options.netlist)
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    unmatched = sorted(set(ports) ^ set(pins))
    wrong = sorted(name for name in set(ports) & set(pins) if directions[ports[name]] != pins[name]["direction"])
    result("pin names and directions", unmatched or wrong or not pins,
           f"{len(pins)} LEF pins, {len(ports)} netlist ports; not in both: {' '.join(unmatched[:10]) or 'none'}; "
           f"direction differs: {' '.join(wrong[:10]) or 'none'}")

    # SIGNAL PINS
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    gds_pins = {}
    for layer in ROUTING_LAYERS:
        boxes = [shape.box for shape in shapes(layer, "pin") if shape.is_box()]
        labels = [shape.text for shape in shapes(layer, "label") if shape.is_text()]
        for box in boxes:
            names = {label.string for label in labels if box.contains(label.trans.disp)}
            gds_pins[(layer, box.left, box.bottom, box.right, box.top)] = names
    lef_signal = {(layer, box.left, box.bottom, box.right, box.top): name
                  for name, pin in signal.items() for layer, box in pin["shapes"]}
    lef_supply = {(layer, box.left, box.bottom, box.right, box.top): name
                  for name, pin in supply.items() for layer, box in pin["shapes"]}
    missing = [f"{name} {key[0]} {box_text(db.Box(*key[1:]), dbu)}"
               for key, name in sorted(lef_signal.items()) if key not in gds_pins]
    misnamed = [f"{name} in GDS as {' '.join(sorted(gds_pins[key])) or 'no label'}"
                for key, name in sorted(lef_signal.items()) if key in gds_pins and gds_pins[key] != {name}]
    unlisted = [f"{key[0]} {box_text(db.Box(*key[1:]), dbu)}" for key in sorted(gds_pins)
                if key not in lef_signal and key not in lef_supply]
    per_layer = {}
    for key in lef_signal:
        per_layer[key[0]] = per_layer.get(key[0], 0) + 1
    result("signal pins", missing or misnamed or unlisted or not lef_signal,
           f"{len(lef_signal)} LEF rectangles ({', '.join(f'{count} on {layer}' for layer, count in sorted(per_layer.items()))}) "
           f"against {len(gds_pins) - len(lef_supply)} labelled GDS pin shapes; missing in GDS: {len(missing)}, "
           f"name differs: {len(misnamed)}, GDS pin shapes not in LEF: {len(unlisted)}")
    for text in (missing + misnamed + unlisted)[:20]:
        rows.append(("", "", text))

    # SUPPLY PINS
    # The GDS labels each supply net once, so every pin shape takes its net from the connectivity of the metal and
    # via layers, flattened through cells and macros
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    extraction.threads = options.threads
    stack = []
    for metal, cut in zip(ROUTING_LAYERS, CUT_LAYERS + [None]):
        stack.append(extraction.make_layer(layer_index(metal, "drawing"), metal))
        if cut:
            stack.append(extraction.make_layer(layer_index(cut, "drawing"), cut))
    for region in stack:
        extraction.connect(region)
    for lower, upper in zip(stack, stack[1:]):
        extraction.connect(lower, upper)
    supply_labels = extraction.make_text_layer(layer_index("TopMetal1", "label"), "TopMetal1.label")
    extraction.connect(stack[-1], supply_labels)
    extraction.extract_netlist()
    metals = dict(zip(ROUTING_LAYERS, stack[0::2]))
    circuit = extraction.netlist().circuit_by_name(options.top)
    net_metal = {}
    for name in supply:
        net = circuit.net_by_name(name) if circuit else None
        for layer, region in metals.items():
            net_metal[(name, layer)] = extraction.shapes_of_net(net, region, True) if net else db.Region()
    for name in sorted(supply):
        keys = [key for key, owner in lef_supply.items() if owner == name]
        absent = [key for key in keys if key not in gds_pins]
        off = [key for key in keys if key[0] not in metals
               or not (db.Region(db.Box(*key[1:])) - net_metal[(name, key[0])]).is_empty()]
        result(f"supply pin {name}", not keys or absent or off,
               f"{len(keys)} LEF rectangles on {' '.join(sorted({key[0] for key in keys}))}; missing in GDS: "
               f"{len(absent)}; not wholly on the net's metal in GDS: {len(off)}")
        for key in off[:10]:
            rows.append(("", "", f"{name} {key[0]} {box_text(db.Box(*key[1:]), dbu)} off the net's metal"))
    result("supply pins", len(supply) != 2, f"{len(supply)} supply pins: {' '.join(sorted(supply))}")

    # OBSTRUCTIONS
    # Every drawn shape of a routing layer, flattened through cells and macros, lies under an obstruction or a pin of
    # that layer
    store = db.DeepShapeStore()
    store.threads = options.threads
    die = db.Region(outline) if outline else db.Region()
    for layer in ROUTING_LAYERS:
        index = layer_index(layer, "drawing")
        drawn = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
        blocked = obstructions.get(layer, db.Region())
        pinned = db.Region()
        for key in list(lef_signal) + list(lef_supply):
            if key[0] == layer:
                pinned.insert(db.Box(*key[1:]))
        uncovered = drawn - (blocked + pinned)
        outside = blocked - die
        result(f"obstruction {layer}", not uncovered.is_empty() or not outside.is_empty(),
               f"{blocked.count()} rectangles; drawn area outside obstructions and pins {uncovered.area() * dbu * dbu:.3f} um2 "
               f"in {uncovered.count()} shapes; obstruction outside the die {outside.area() * dbu * dbu:.3f} um2")
    # PIN ACCESS
    # No obstruction overlaps a pin shape, a signal pin reaches the die edge, and a supply pin keeps its layer's
    # spacing free of obstruction all round, where the chip's straps join it from above
    spacing = read_spacing(options.tech, dbu)
    edge_free = 0
    no_edge = []
    covered = []
    crowded = []
    for key, name in list(lef_signal.items()) + list(lef_supply.items()):
        box = db.Box(*key[1:])
        blocked = obstructions.get(key[0], db.Region())
        if not (db.Region(box) & blocked).is_empty():
            covered.append(f"{name} {key[0]} {box_text(box, dbu)}")
        if name in supply:
            margin = spacing.get(key[0])
            if margin is None or not (db.Region(box.enlarged(margin, margin)) & blocked).is_empty():
                crowded.append(f"{name} {key[0]} {box_text(box, dbu)}")
        elif not box.inside(outline.enlarged(-1, -1)):
            edge_free += 1
        else:
            no_edge.append(name)
    covered_signal = [text for text in covered if text.split()[0] not in supply]
    covered_supply = [text for text in covered if text.split()[0] in supply]
    result("pins free of obstruction", covered, f"{len(lef_signal) + len(lef_supply) - len(covered)} of "
           f"{len(lef_signal) + len(lef_supply)} pin rectangles clear of every obstruction of their layer; under one: "
           f"{len(covered_signal)} signal and {len(covered_supply)} supply pin rectangles")
    for text in covered_signal[:5] + covered_supply[:5]:
        rows.append(("", "", f"under an obstruction: {text}"))
    result("signal pins at the edge", no_edge, f"{edge_free} of {len(lef_signal)} signal pin rectangles reach the die "
           f"edge; not reaching it: {' '.join(no_edge[:10]) or 'none'}")
    result("supply pin spacing", crowded or not lef_supply,
           f"{len(lef_supply) - len(crowded)} of {len(lef_supply)} supply pin rectangles keep "
           + ", ".join(f"{spacing[layer] * dbu:g} um on {layer}" for layer in sorted({key[0] for key in lef_supply})
                       if layer in spacing)
           + " free of obstruction around them")
    for text in crowded[:10]:
        rows.append(("", "", f"obstruction within spacing: {text}"))
    for layer in CHIP_LAYERS:
        index = layer_index(layer, "drawing")
        count = 0 if index is None else db.Region(top.begin_shapes_rec(index), store).count()
        used = sum(1 for key in list(lef_signal) + list(lef_supply) if key[0] == layer) + obstructions.get(
            layer, db.Region()).count()
        result(f"free {layer}", count or used, f"{count} GDS shapes, {used} LEF pin and obstruction rectangles")

    # REPORT
    with open(options.out, "w") as handle:
        handle.write(f"{'item':28s} {'result':6s}  detail\n")
        for item, verdict, text in rows:
            handle.write(f"{item:28s} {verdict:6s}  {text}\n")
        handle.write(f"\n{options.lef} against {options.gds} and the ports of {options.netlist}\n")
    with open(options.out) as handle:
        sys.stdout.write(handle.read())
    if failures:
        sys.exit(f"lef check: {len(failures)} items differ: {' '.join(failures)}")


if __name__ == "__main__":
    main()
