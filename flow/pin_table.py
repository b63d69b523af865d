#!/usr/bin/env python3
import argparse
import re
import sys

import defread

ORDER = {"north": 0, "east": 1, "south": 2, "west": 3}


def edge_of(x, y, die):
    lx, ly, ux, uy = die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def read_tracks(path):
    """Offset and step of each layer's tracks by direction: X tracks are upright lines at x = offset + k step."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
            if found:
                axis, offset, step, layer = found.groups()
                tracks[(layer, axis)] = (int(offset), int(step))
            elif line.startswith("COMPONENTS"):
                break
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with release 1.0's outline and pins")
    parser.add_argument("--source", required=True, help="release, commit and run that the DEF comes from")
    parser.add_argument("--die", nargs=4, type=float, help="new die in um; the DEF's own die if left out")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    units, die, _ = defread.header(options.def_file)
    if die is None:
        sys.exit(f"pin_table: {options.def_file} has no DIEAREA")
    tracks = read_tracks(options.def_file)
    new_die = [round(value * units) for value in options.die] if options.die else list(die)
    if new_die[0] != die[0] or new_die[1] != die[1]:
        sys.exit("pin_table: the new die must start where the release's die starts")

    # SIGNAL PINS
    # Supply pins are the power grid's straps and are left to it
    rows = []
    for statement in defread.statements(options.def_file, "PINS"):
        name = statement[0]
        if "SPECIAL" in statement:
            continue
        words = " ".join(statement).replace("+ ", "").split()
        if words.count("LAYER") != 1 or words.count("PORT") > 1:
            sys.exit(f"pin_table: pin {name} has more than one shape")
        layer_at = words.index("LAYER")
        layer = words[layer_at + 1]
        box = [int(words[layer_at + index]) for index in (3, 4, 7, 8)]
        place_at = next((index for index, word in enumerate(words) if word in ("FIXED", "PLACED")), None)
        if place_at is None or words[place_at + 5] != "N":
            sys.exit(f"pin_table: pin {name} is not placed, or not in orientation N")
        x = int(words[place_at + 2]) + (box[0] + box[2]) // 2
        y = int(words[place_at + 3]) + (box[1] + box[3]) // 2
        rows.append([name, edge_of(x, y, die), layer, x, y, box[2] - box[0], box[3] - box[1], x, y])
    if not rows:
        sys.exit(f"pin_table: no signal pins in {options.def_file}")

    # SCALING
    # Each pin keeps its edge, layer and depth from the edge. Its place along the edge is scaled by the new
    # edge's length over the old one, from the die's lower left corner, and snapped to the nearest track of its
    # layer across the edge.
    lengths = {"x": (die[2] - die[0], new_die[2] - new_die[0]), "y": (die[3] - die[1], new_die[3] - new_die[1])}
    for row in rows:
        name, edge, layer, x, y, width, height, _, _ = row
        along = "x" if edge in ("north", "south") else "y"
        old_length, new_length = lengths[along]
        position = x if along == "x" else y
        axis = "X" if along == "x" else "Y"
        if (layer, axis) not in tracks:
            sys.exit(f"pin_table: no {axis} tracks of {layer} in {options.def_file} for pin {name}")
        offset, step = tracks[(layer, axis)]
        scaled = offset + round((position * new_length / old_length - offset) / step) * step
        if along == "x":
            row[3] = scaled
            row[4] = y + (new_die[3] - die[3] if edge == "north" else 0)
        else:
            row[4] = scaled
            row[3] = x + (new_die[2] - die[2] if edge == "east" else 0)

    # CHECKS
    # Every pin stays inside the die and on its edge, in its release order, each on a track of its own
    faults = []
    for edge in ORDER:
        along = 3 if edge in ("north", "south") else 4
        release_order = sorted((row for row in rows if row[1] == edge), key=lambda row: row[along + 4])
        placed = [row[along] for row in release_order]
        if any(second <= first for first, second in zip(placed, placed[1:])):
            faults.append(f"{edge} pins lose their release order or share a track")
    for name, edge, layer, x, y, width, height, _, _ in rows:
        if x - width / 2 < new_die[0] or y - height / 2 < new_die[1] or x + width / 2 > new_die[2] \
                or y + height / 2 > new_die[3]:
            faults.append(f"{name} leaves the die")
        elif edge_of(x, y, new_die) != edge:
            faults.append(f"{name} leaves the {edge} edge")
    if faults:
        sys.exit(f"pin_table: {len(faults)} faults, first: {faults[0]}")

    # TABLE
    rows.sort(key=lambda row: (ORDER[row[1]], row[3] if row[1] in ("north", "south") else row[4], row[0]))
    size = lambda box: f"{(box[2] - box[0]) / units:.2f} x {(box[3] - box[1]) / units:.2f} um"
    with open(options.out, "w") as handle:
        handle.write(f"# Generated by flow/pin_table.py from the pins of {options.source},\n")
        handle.write(f"# scaled along each edge from its die of {size(die)} to {size(new_die)}.\n")
        handle.write("# Pin centres and shape sizes in um, die from (0, 0).\n")
        handle.write("name,edge,layer,x,y,width,height\n")
        for name, edge, layer, x, y, width, height, _, _ in rows:
            handle.write(f"{name},{edge},{layer},{x / units:.3f},{y / units:.3f},{width / units:.3f},"
                         f"{height / units:.3f}\n")
    print(f"pin_table: {len(rows)} pins written to {options.out}, die {size(new_die)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
