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

# Snapping to the site grid may push each macro of a row up to one site east
SNAP_SITES = 8


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[0]) if numbers else 0


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def least_width(sizes, halo, channel, column_channel, column_gap_x, site_x):
    """Narrowest core that holds the plan: the bank array beside the east column, or the grid memory alone."""
    bank_w = sizes[BANK][0]
    array_w = 4 * bank_w + 3 * channel
    column_w = max(sizes[FIFO][0], 2 * sizes[CURVE][0] + column_channel)
    beside = halo + array_w + column_gap_x + column_w + halo
    grid_alone = halo + sizes[GRID][0] + halo
    return max(beside, grid_alone) + SNAP_SITES * site_x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", nargs=4, type=float)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", help="lines of instance and master")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--halo-pins", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True, help="between the banks")
    parser.add_argument("--column-channel", type=float, required=True, help="between the two upper curves")
    parser.add_argument("--column-gap-x", type=float, required=True, help="least room between the array and the column")
    parser.add_argument("--spine", type=float, required=True, help="room for logic between the bank rows")
    parser.add_argument("--column-gap", type=float, required=True, help="room for logic above the FIFO")
    parser.add_argument("--curve-gap", type=float, required=True, help="room for logic between the curve rows")
    parser.add_argument("--site", nargs=2, type=float, default=[0.48, 3.78])
    parser.add_argument("--min-width", action="store_true", help="print the least core width and stop")
    parser.add_argument("--out")
    options = parser.parse_args()

    sizes = read_macro_sizes(options.lef)
    missing = [master for master in (BANK, GRID, CURVE, FIFO) if master not in sizes]
    if missing:
        sys.exit(f"macro_place: no LEF for {' '.join(missing)}")
    halo, halo_pins, channel = options.halo, options.halo_pins, options.channel
    site_x, row_y = options.site
    least = least_width(sizes, halo, channel, options.column_channel, options.column_gap_x, site_x)
    if options.min_width:
        print(f"{least:.2f}")
        return 0
    if options.core is None or options.macros is None or options.out is None:
        sys.exit("macro_place: give --core, --macros and --out, or --min-width")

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

    bank_w, bank_h = sizes[BANK]
    grid_w, grid_h = sizes[GRID]
    curve_w, curve_h = sizes[CURVE]
    fifo_w, fifo_h = sizes[FIFO]

    lx, ly, ux, uy = options.core
    if ux - lx < least - 1e-6:
        sys.exit(f"macro_place: core is {ux - lx:.1f} um wide, the macro plan needs {least:.1f} um")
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
    array_east = x - channel + halo

    # EAST COLUMN
    # The FIFO stands at the south by the video pins with its pins up. One curve stands above it with its pins up,
    # and the other two above that with their pins down, so that the three face one band of curve logic.
    fifo_x = snap(ux - halo - fifo_w, site_x)
    fifo_y = snap(ly + halo, row_y) + row_y
    places.append((fifo[0], fifo_x, fifo_y, "MX"))

    single_x = snap(ux - halo - curve_w, site_x)
    single_y = snap(fifo_y + fifo_h + halo_pins + options.column_gap + halo, row_y) + row_y
    places.append((curves[2], single_x, single_y, "MX"))

    pair_y = snap(single_y + curve_h + 2 * halo_pins + options.curve_gap, row_y) + row_y
    pair_x = [snap(single_x - options.column_channel - curve_w, site_x), single_x]
    for name, x in zip(curves[:2], pair_x):
        places.append((name, x, pair_y, "R0"))
    column_west = min(fifo_x, pair_x[0]) - halo
    if column_west - array_east < options.column_gap_x - 1e-6:
        sys.exit(f"macro_place: the east column comes within {column_west - array_east:.1f} um of the bank array")

    # GRID MEMORY
    # In the north band at the east end, pins down towards the grid fetch and interpolation
    grid_x = snap(ux - halo - grid_w, site_x)
    grid_y = snap(uy - halo - grid_h, row_y)
    places.append((grid[0], grid_x, grid_y, "R0"))
    if pair_y + curve_h + halo > grid_y - halo_pins:
        sys.exit("macro_place: the east column does not fit between the grid memory and the FIFO")
    if grid_x - halo < array_east and grid_y - halo_pins < upper_y + bank_h + halo:
        sys.exit("macro_place: the grid memory reaches the upper bank row")

    lines = [f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact"
             for name, x, y, orient in places]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name, x, y, orient in places:
        print(f"macro {name} at {x:.2f} {y:.2f} {orient}")
    print(f"macro plan: least core width {least:.2f} um, core {ux - lx:.2f} um, "
          f"{column_west - array_east:.1f} um between the array and the east column")
    return 0


if __name__ == "__main__":
    sys.exit(main())
