#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of the standard cells and memories put in for their views."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology first")
    parser.add_argument("--layout", action="append", required=True, help="GDS file with the layouts of cells")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", help="name that the top cell must have")
    args = parser.parse_args()

    # Every macro is taken from its GDS by its FOREIGN name, never drawn from its LEF view.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.layout
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge: {len(tops)} top cells in {args.def_file}, wanted one")
    top = tops[0]
    if args.top and top.name != args.top:
        sys.exit(f"merge: the top cell is {top.name}, wanted {args.top}")

    # A placed cell without shapes had no layout in any of the files. Cells further down may be empty by
    # design, as some in the memories are.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    layout.write(args.gds_file)
    print(f"merge: {args.gds_file}, {len(top.called_cells())} cells below {top.name}")


if __name__ == "__main__":
    main()
