#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def layer_names(path):
    """Names of the layer map's layer and datatype pairs, a routing line before the pin and fill lines."""
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or line.startswith("#") or not words[2].isdigit() or not words[3].isdigit():
                continue
            name, kinds, layer, datatype = words
            if name == "NAME":
                label = f"{kinds} text"
            elif {"NET", "VIA"} & set(kinds.split(",")):
                label = name
            else:
                label = f"{name} {kinds.lower()}"
            key = (int(layer), int(datatype))
            if key not in names or label == name:
                names[key] = label
    return names


def top_cell(layout, path):
    tops = [cell for cell in layout.top_cells() if not cell.is_empty()]
    if len(tops) != 1:
        sys.exit(f"mask compare: {path} has {len(tops)} top cells with shapes")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS of the change")
    parser.add_argument("--map", required=True, help="the kit's layer map, for the layers' names")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--out", help="table of every layer, written as well as printed")
    options = parser.parse_args()

    names = layer_names(options.map)
    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))
    (before, before_top), (after, after_top) = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"mask compare: database units {before.dbu} and {after.dbu} differ")
    if before_top.name != after_top.name:
        print(f"mask compare: top cells {before_top.name} and {after_top.name}")

    pairs = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos()})

    # POLYGONS
    # Both layouts are flattened tile by tile, so that the difference is exact whatever the two hierarchies are
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = options.threads
    processor.tile_size(options.tile, options.tile)
    differences = {}
    statements = []
    for index, (layer, datatype) in enumerate(pairs):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{index}", before, before_top.cell_index(), before.layer(info))
        processor.input(f"b{index}", after, after_top.cell_index(), after.layer(info))
        differences[(layer, datatype)] = db.Region()
        processor.output(f"x{index}", differences[(layer, datatype)])
        statements.append(f"_output(x{index}, a{index} ^ b{index})")
    processor.queue("; ".join(statements))
    processor.execute("mask compare")

    # TEXTS
    labels = {}
    for (layer, datatype) in pairs:
        found = []
        for layout, top in layouts:
            texts = set()
            iterator = top.begin_shapes_rec(layout.layer(db.LayerInfo(layer, datatype)))
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                texts.add((text.string, text.x, text.y))
                iterator.next()
            found.append(texts)
        labels[(layer, datatype)] = len(found[0] ^ found[1])

    # REPORT
    rows = []
    changed = []
    for layer, datatype in pairs:
        region = differences[(layer, datatype)].merged()
        area = region.area() * before.dbu * before.dbu
        name = names.get((layer, datatype), "")
        differs = not region.is_empty() or labels[(layer, datatype)] > 0
        rows.append(f"{layer}/{datatype}\t{name}\t{'differs' if differs else 'same'}\t{area:.4f}\t{region.count()}\t"
                    f"{labels[(layer, datatype)]}")
        if differs:
            changed.append(f"{layer}/{datatype} {name or '(not in the map)'}: {area:.4f} um2 in {region.count()} "
                           f"polygons, {labels[(layer, datatype)]} texts")
    if options.out:
        with open(options.out, "w") as handle:
            handle.write("layer\tname\tstate\tarea_um2\tpolygons\ttexts\n")
            handle.write("\n".join(rows) + "\n")
    for line in changed:
        print(f"mask compare: {line}")
    print(f"mask compare: {len(changed)} of {len(pairs)} layers differ")


if __name__ == "__main__":
    main()
