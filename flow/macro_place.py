#!/usr/bin/env python3
import argparse
import math
import re
import sys

from lefinfo import read_macro_sizes

BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
GRID = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CURVE = "RM_IHPSG13_1P_512x16_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[0]) if numbers else 0


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", required=True, help="lines of instance and master")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--halo-pins", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True, help="between the banks and beside the array")
    parser.add_argument("--column-channel", type=float, required=True, help="between the curves")
    parser.add_argument("--column-gap-x", type=float, required=True, help="least room between the array and the column")
    parser.add_argument("--spine", type=float, required=True, help="room for logic between the bank rows")
    parser.add_argument("--column-gap", type=float, required=True, help="room for logic above the FIFO")
    parser.add_argument("--site", nargs=2, type=float, default=[0.48, 3.78])
    parser.add_argument("--min-width", action="store_true", help="print the least core width and stop")
    parser.add_argument("--out")
    parser.add_argument("--anchors", help="file for the places that the pins are set against")
    options = parser.parse_args()

    sizes = read_macro_sizes(options.lef)
    by_master = {}
    with open(options.macros) as handle:
        for line in handle:
            if line.strip():
                name, master = line.split()
                by_master.setdefault(master, []).append(name)
    for master in by_master:
        by_master[master].sort(key=index_of)

    banks = by_master.get(BANK, [])
    grid = by_master.get(GRID, [])
    curves = by_master.get(CURVE, [])
    fifo = by_master.get(FIFO, [])
    if (len(banks), len(grid), len(curves), len(fifo)) != (8, 1, 3, 1):
        sys.exit(f"macro_place: expected 8 banks, 1 grid memory, 3 curves and 1 FIFO, "
                 f"found {len(banks)}, {len(grid)}, {len(curves)} and {len(fifo)}")

    halo, halo_pins, channel = options.halo, options.halo_pins, options.channel
    bank_w, bank_h = sizes[BANK]
    grid_w, grid_h = sizes[GRID]
    curve_w, curve_h = sizes[CURVE]
    fifo_w, fifo_h = sizes[FIFO]

    # Banks in two rows of four with channels between, then the east column
    array_w = 4 * bank_w + 3 * channel
    column_w = max(grid_w, fifo_w, 3 * curve_w + 2 * options.column_channel)
    # Snapping to the site grid may push each macro up to one site east
    least_width = halo + array_w + options.column_gap_x + column_w + halo + 8 * options.site[0]
    if options.min_width:
        print(f"{least_width:.2f}")
        return 0

    lx, ly, ux, uy = options.core
    if ux - lx < least_width - 1e-6:
        sys.exit(f"macro_place: core is {ux - lx:.1f} um wide, the macro plan needs {least_width:.1f} um")
    site_x, row_y = options.site
    places = []

    # BANK ARRAY
    # Upper banks keep their pins at the bottom (R0) and lower banks are mirrored (MX), so both face the spine
    spine_centre = (ly + uy) / 2
    upper_y = snap(spine_centre + options.spine / 2 + halo_pins, row_y) + row_y
    lower_y = snap(spine_centre - options.spine / 2 - halo_pins - bank_h, row_y)
    x = snap_up(lx + halo, site_x)
    for column in range(4):
        places.append((banks[column], x, upper_y, "R0"))
        places.append((banks[column + 4], x, lower_y, "MX"))
        x = snap_up(x + bank_w + channel, site_x)

    # EAST COLUMN
    column_x = ux - halo - column_w
    grid_x = snap(ux - halo - grid_w, site_x)
    grid_y = snap(uy - halo - grid_h, row_y)
    places.append((grid[0], grid_x, grid_y, "R0"))

    fifo_x = snap(ux - halo - fifo_w, site_x)
    fifo_y = snap(ly + halo, row_y) + row_y
    places.append((fifo[0], fifo_x, fifo_y, "MX"))

    # Curves sit above the FIFO with room for the interpolation between their pins and the FIFO's
    curve_y = snap(fifo_y + fifo_h + halo_pins + options.column_gap + halo, row_y) + row_y
    x = snap_up(column_x, site_x)
    for name in curves:
        places.append((name, x, curve_y, "MX"))
        x = snap_up(x + curve_w + options.column_channel, site_x)

    if curve_y + curve_h + halo_pins > grid_y - halo:
        sys.exit("macro_place: the east column does not fit between the grid memory and the FIFO")

    anchors = {
        "east_centre": fifo_y + fifo_h + halo_pins + options.column_gap / 2,
        "west_split": spine_centre,
        "west_bus_centre": (ly + lower_y - halo) / 2,
        "west_scan_centre": (upper_y + bank_h + halo + uy) / 2,
    }
    with open(options.anchors, "w") as handle:
        for key, value in anchors.items():
            handle.write(f"{key} {value:.3f}\n")

    lines = [f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact"
             for name, x, y, orient in places]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name, x, y, orient in places:
        print(f"macro {name} at {x:.2f} {y:.2f} {orient}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
