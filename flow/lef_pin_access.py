#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def read_units(lines):
    for line in lines:
        fields = line.replace(";", " ").split()
        if fields[:2] == ["DATABASE", "MICRONS"]:
            return int(fields[2])
    sys.exit("lef pin access: the LEF has no DATABASE MICRONS")


def box_of(fields, units):
    return db.Box(*[round(float(value) * units) for value in fields[1:5]])


def micron_text(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_pins(lines, units):
    """Rectangles of every pin by layer, and whether the pin is a supply."""
    pins = []
    pin = None
    supply = False
    layer = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "PIN":
            pin, supply = fields[1], False
        elif fields[0] == "OBS":
            break
        elif pin and fields[0] == "USE":
            supply = fields[1] in ("POWER", "GROUND")
        elif pin and fields[0] == "LAYER":
            layer = fields[1]
        elif pin and fields[0] == "RECT":
            pins.append((pin, supply, layer, box_of(fields, units)))
        elif pin and fields[0] == "POLYGON":
            sys.exit(f"lef pin access: pin {pin} has a polygon, which is not read")
        elif fields[:2] == ["END", pin]:
            pin = None
    return pins


def rectangles(region):
    """The region as rectangles, in whichever slicing gives fewer."""
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        pieces = list(region.decompose_trapezoids_to_region(mode).each())
        if not all(piece.is_box() for piece in pieces):
            sys.exit("lef pin access: an obstruction is not rectilinear")
        boxes = [piece.bbox() for piece in pieces]
        if best is None or len(boxes) < len(best):
            best = boxes
    return sorted(best, key=lambda box: (box.left, box.bottom))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spacing", nargs="*", default=[], metavar="LAYER=UM",
                        help="spacing kept free around the supply pins of a layer")
    options = parser.parse_args()

    with open(options.lef) as handle:
        lines = handle.read().split("\n")
    units = read_units(lines)
    spacing = {}
    for item in options.spacing:
        layer, value = item.split("=")
        spacing[layer] = round(float(value) * units)

    # AREAS KEPT FREE
    cuts = {}
    for name, supply, layer, box in read_pins(lines, units):
        if supply and layer not in spacing:
            sys.exit(f"lef pin access: no spacing given for the supply pin layer {layer}")
        margin = spacing[layer] if supply else 0
        cuts.setdefault(layer, []).append(box.enlarged(margin, margin))
    if not cuts:
        sys.exit("lef pin access: the LEF has no pins")

    # OBSTRUCTIONS
    output = []
    in_obstruction = False
    layer = None
    counts = {}
    for line in lines:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and fields[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif in_obstruction and fields[:1] == ["POLYGON"]:
            sys.exit("lef pin access: obstruction polygons are not read")
        elif in_obstruction and fields[:1] == ["RECT"]:
            box = box_of(fields, units)
            touched = [cut for cut in cuts.get(layer, []) if box.overlaps(cut)]
            if touched:
                indent = line[:len(line) - len(line.lstrip())]
                remainder = rectangles(db.Region(box) - db.Region(touched))
                for piece in remainder:
                    corners = (piece.left, piece.bottom, piece.right, piece.top)
                    output.append(f"{indent}RECT  {' '.join(micron_text(value, units) for value in corners)} ;")
                before, after = counts.get(layer, (0, 0))
                counts[layer] = (before + 1, after + len(remainder))
                continue
        output.append(line)

    with open(options.out, "w") as handle:
        handle.write("\n".join(output))
    for layer, (before, after) in sorted(counts.items()):
        print(f"lef pin access: {layer}: {before} obstruction rectangles over pins replaced by {after}")


if __name__ == "__main__":
    main()
