#!/usr/bin/env python3
import argparse
import math
import os
import sys
import tomllib

import defread
from check_floorplan import read_settings
from lefinfo import read_macros
from macro_place import least_width


def die_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit(f"outline: {path} has no die_area_um2 goal with a max")
    return float(goals[0]["max"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="limits file with the die area goal")
    parser.add_argument("--cell-area", type=float, help="cell area in um2 that replaces the layout's, for an estimate")
    parser.add_argument("--check", action="store_true", help="judge the layout at the fixed outline of the config")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    settings = read_settings(options.config)
    need = ["UTILIZATION", "UTILIZATION_BAND", "CORE_ASPECT", "ASPECT_TOLERANCE", "SITE_WIDTH", "ROW_HEIGHT",
            "DIE_MARGIN", "DIE_AREA", "CORE_AREA", "FILL_CELLS", "MACRO_HALO", "MACRO_CHANNEL", "COLUMN_CHANNEL",
            "ARRAY_COLUMN_GAP"]
    missing = [name for name in need if name not in settings]
    if missing:
        sys.exit(f"outline: settings missing from {options.config}: {' '.join(missing)}")
    target = float(settings["UTILIZATION"])
    band = float(settings["UTILIZATION_BAND"])
    aspect = float(settings["CORE_ASPECT"])
    tolerance = float(settings["ASPECT_TOLERANCE"])
    site = float(settings["SITE_WIDTH"])
    row = float(settings["ROW_HEIGHT"])
    fill = set(settings["FILL_CELLS"].split())

    # AREAS
    cells = read_macros(options.lef)
    components = defread.components(options.def_file)
    if not components:
        sys.exit(f"outline: {options.def_file} has no components")
    unknown = sorted({part["master"] for part in components.values()} - set(cells))
    if unknown:
        sys.exit(f"outline: no LEF for {' '.join(unknown[:5])}")
    unplaced = [name for name, part in components.items() if part["status"] not in ("PLACED", "FIXED")]
    if unplaced:
        sys.exit(f"outline: {len(unplaced)} instances of {options.def_file} are not placed, first {unplaced[0]}")
    macro_area = cell_area = 0.0
    macros = 0
    for part in components.values():
        master = cells[part["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
            macros += 1
        elif part["master"] not in fill:
            cell_area += area
    layout_cell_area = cell_area
    if options.cell_area is not None:
        cell_area = options.cell_area

    # DERIVATION
    # Of the site and row counts within both bands, the core whose worse deviation, each against its own band,
    # is least. A die within the goal comes first.
    ideal_area = (cell_area + macro_area) / (target / 100)
    ideal_width = math.sqrt(ideal_area * aspect)
    ideal_height = ideal_width / aspect
    goal = die_goal(options.limits)
    margin_x = math.ceil(float(settings["DIE_MARGIN"]) / site - 1e-6) * site
    margin_y = math.ceil(float(settings["DIE_MARGIN"]) / row - 1e-6) * row
    least_area = (cell_area + macro_area) / ((target + band) / 100)
    most_area = (cell_area + macro_area) / ((target - band) / 100)
    widths = range(math.floor(math.sqrt(least_area * (aspect - tolerance)) / site),
                   math.ceil(math.sqrt(most_area * (aspect + tolerance)) / site) + 1)
    heights = range(math.floor(math.sqrt(least_area / (aspect + tolerance)) / row),
                    math.ceil(math.sqrt(most_area / (aspect - tolerance)) / row) + 1)
    best = None
    for sites in widths:
        for rows in heights:
            width, height = sites * site, rows * row
            utilization = 100 * (cell_area + macro_area) / (width * height)
            score = max(abs(utilization - target) / band, abs(width / height - aspect) / tolerance)
            over_goal = (width + 2 * margin_x) * (height + 2 * margin_y) > goal
            candidate = (score > 1 or over_goal, round(score, 6), width * height, width, height, utilization)
            best = min(best, candidate) if best else candidate
    _, score, _, width, height, utilization = best
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)

    sizes = {name: cells[name]["size"] for name in cells if cells[name]["class"] == "BLOCK"}
    least = least_width(sizes, float(settings["MACRO_HALO"]), float(settings["MACRO_CHANNEL"]),
                        float(settings["COLUMN_CHANNEL"]), float(settings["ARRAY_COLUMN_GAP"]), site)

    die_box = f"0 0 {die[2]:.2f} {die[3]:.2f}"
    core_box = " ".join(f"{value:.2f}" for value in core)
    source = "given estimate" if options.cell_area is not None else "layout"
    table = [
        ("layout", options.def_file),
        ("cells (mm2)", f"{cell_area / 1e6:.3f} ({source}; the layout has {layout_cell_area / 1e6:.3f} without fill)"),
        ("macros (mm2)", f"{macro_area / 1e6:.3f} ({macros} macros)"),
        (f"core at {target:g}% (mm2)", f"{ideal_area / 1e6:.3f}, ideally {ideal_width:.1f} x {ideal_height:.1f} um "
                                      f"at {aspect}:1"),
        ("core on the grid (um)", f"{width:.2f} x {height:.2f} ({round(width / site)} sites of {site}, "
                                  f"{round(height / row)} rows of {row})"),
        ("utilization (%)", f"{utilization:.2f}, within {target - band:g} to {target + band:g}"),
        ("aspect", f"{width / height:.4f}, within {aspect - tolerance:.2f} to {aspect + tolerance:.2f}"),
        ("die (um)", f"{die[2]:.2f} x {die[3]:.2f}, margins {margin_x:.2f} and {margin_y:.2f}"),
        ("die area (um2)", f"{die[2] * die[3]:,.0f}, goal at most {goal:,.0f}"),
        ("macro plan's least width", f"{least:.2f} um against the core's {width:.2f} um"),
    ]
    faults = []
    if score > 1:
        faults.append("no core on the site and row grid meets both the utilization and the aspect")
    if die[2] * die[3] > goal:
        faults.append(f"the die is over the goal of {goal:,.0f} um2")
    if least >= width:
        faults.append(f"the macro plan needs {least:.2f} um and the core is {width:.2f} um wide")

    # FIXED OUTLINE
    # The release's outline stands in the config, and the layout must keep the rule at it
    if options.check:
        fixed_die = [float(value) for value in settings["DIE_AREA"].split()]
        fixed_core = [float(value) for value in settings["CORE_AREA"].split()]
        fixed_width, fixed_height = fixed_core[2] - fixed_core[0], fixed_core[3] - fixed_core[1]
        fixed_utilization = 100 * (cell_area + macro_area) / (fixed_width * fixed_height)
        fixed_aspect = fixed_width / fixed_height
        fixed_area = (fixed_die[2] - fixed_die[0]) * (fixed_die[3] - fixed_die[1])
        table += [
            ("fixed core (um)", f"{fixed_width:.2f} x {fixed_height:.2f} ({fixed_width - width:+.2f} and "
                                f"{fixed_height - height:+.2f} against the derived core)"),
            ("utilization there (%)", f"{fixed_utilization:.2f}"),
            ("aspect there", f"{fixed_aspect:.4f}"),
            ("fixed die area (um2)", f"{fixed_area:,.0f}"),
        ]
        if abs(fixed_utilization - target) > band:
            faults.append(f"the layout is at {fixed_utilization:.2f}% of the fixed core, outside {target:g}% "
                          f"within {band:g}")
        if abs(fixed_aspect - aspect) > tolerance:
            faults.append(f"the fixed core is {fixed_aspect:.4f}:1, outside {aspect}:1 within {tolerance}")
        if fixed_area > goal:
            faults.append(f"the fixed die is over the goal of {goal:,.0f} um2")
        if least >= fixed_width:
            faults.append(f"the macro plan needs {least:.2f} um and the fixed core is {fixed_width:.2f} um wide")

    lines = [f"{label:<26} {value}" for label, value in table]
    lines += [f"export DIE_AREA = {die_box}", f"export CORE_AREA = {core_box}"]
    lines += [f"FAIL: {fault}" for fault in faults] or ["PASS"]
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
