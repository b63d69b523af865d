#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # CELL AND MACRO LAYOUTS
    libraries = []
    names = set()
    for path in options.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        names.update(cell.name for cell in library.each_cell())

    # DEF WITH THE LEF VIEWS
    # Every instance must resolve to a cell of the kit's layouts, so that no LEF abstract ends up in the GDS
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = options.lef
    config.map_file = options.map
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_fills = True
    layout = db.Layout()
    layout.read(options.def_file, load)

    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds merge: no cell {options.top} in {options.def_file}")
    masters = set()
    for path in options.lef:
        with open(path) as handle:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()} & masters
    missing = sorted(used - names)
    if missing:
        sys.exit("gds merge: no layout for " + " ".join(missing))
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        sys.exit("gds merge: empty layout for " + " ".join(empty))

    # STREAM OUT
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell is not None and cell.parent_cells() == 0 and cell.name != options.top:
            cell.prune_cell()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(options.out, save)
    print(f"gds merge: {options.out}, {top.bbox().width() * layout.dbu:.2f} x "
          f"{top.bbox().height() * layout.dbu:.2f} um, {len(used)} cell types from the kit's layouts")


if __name__ == "__main__":
    main()
