#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--cell-gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells that have no layout and stay empty")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.cell_gds:
        if not os.path.isfile(path):
            print(f"def2gds: {path} not found")
            return 1

    # Take the platform's layer map and reader settings, with LEF paths made
    # absolute: relative ones count from the DEF's folder, and vias are lost
    # without an error when they miss
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cell_gds]
    options.lefdef_config = config

    print(f"def2gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"def2gds: expected one top cell, found {len(top)}")
        return 1

    # Every cell below the top must have a layout, unless it is a black box
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top[0].cell_index() or cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in args.black_box):
            empty.append(cell.name)
    if empty:
        print(f"def2gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    layout.write(args.gds_file)
    instances = sum(1 for _ in top[0].each_inst())
    print(f"def2gds: wrote {args.gds_file}, top cell {top[0].name}, {instances} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
