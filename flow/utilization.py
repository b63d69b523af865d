#!/usr/bin/env python3
import argparse
import os
import sys

import defread
from lefinfo import read_macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--fill", nargs="*", default=[], help="fill cells, left out of the cell area")
    parser.add_argument("--target", type=float, required=True, help="utilization in percent")
    parser.add_argument("--band", type=float, required=True, help="points allowed either way of the target")
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--aspect-tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_macros(options.lef)
    units, die, rows = defread.header(options.def_file)
    components = defread.components(options.def_file)
    if die is None or not rows or not components:
        sys.exit(f"utilization: {options.def_file} has no die, rows or components")
    unknown = sorted({part["master"] for part in components.values()} - set(cells))
    if unknown:
        sys.exit(f"utilization: no LEF for {' '.join(unknown[:5])}")

    # CORE
    # The rows were cut around the memories, so the core is the box around all of them
    heights = {}
    boxes = []
    for site, x, y, orient, count, _, step in rows:
        boxes.append((x / units, y / units, (x + count * step) / units))
        heights[y] = True
    row_height = min(b - a for a, b in zip(sorted(heights), sorted(heights)[1:])) / units
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[1] for box in boxes) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units

    # AREAS
    areas = {"cells": 0.0, "fill": 0.0, "macros": 0.0}
    counts = {"cells": 0, "fill": 0, "macros": 0}
    unplaced = 0
    for part in components.values():
        master = cells[part["master"]]
        kind = "macros" if master["class"] == "BLOCK" else "fill" if part["master"] in options.fill else "cells"
        areas[kind] += master["size"][0] * master["size"][1]
        counts[kind] += 1
        if part["status"] not in ("PLACED", "FIXED"):
            unplaced += 1
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    low, high = options.target - options.band, options.target + options.band

    lines = [
        f"{'item':<22} {'value':>14}",
        f"{'core (um)':<22} {core[2] - core[0]:>7.1f} x {core[3] - core[1]:.1f}",
        f"{'core area (mm2)':<22} {core_area / 1e6:>14.3f}",
        f"{'die area (mm2)':<22} {die_area / 1e6:>14.3f}",
        f"{'standard cells':<22} {counts['cells']:>14,}",
        f"{'cell area (mm2)':<22} {areas['cells'] / 1e6:>14.3f}",
        f"{'macro area (mm2)':<22} {areas['macros'] / 1e6:>14.3f}",
        f"{'fill cells':<22} {counts['fill']:>14,}",
        f"{'unplaced instances':<22} {unplaced:>14,}",
        f"{'utilization (%)':<22} {utilization:>14.2f}",
        f"{'band (%)':<22} {f'{low:.1f} to {high:.1f}':>14}",
        f"{'aspect':<22} {aspect:>14.4f}",
        f"{'aspect band':<22} {f'{options.aspect - options.aspect_tolerance:.2f} to {options.aspect + options.aspect_tolerance:.2f}':>14}",
    ]
    passed = (low <= utilization <= high and abs(aspect - options.aspect) <= options.aspect_tolerance
              and unplaced == 0)
    lines.append(f"{'result':<22} {'pass' if passed else 'FAIL':>14}")
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
