"""Stream a routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes relative LEF and layout paths from the DEF's folder.
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]

    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    lefdef.dbu = 0.001
    options.lefdef_config = lefdef

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Every placed master must come with its drawn layout: a cell that only
    # has its LEF abstract would pass unnoticed until DRC or LVS.
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() or child.is_ghost_cell():
            empty.append(child.name)
    if empty:
        sys.exit(f"{len(empty)} masters without a layout: {' '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(list(top.each_child_cell()))} masters")


if __name__ == "__main__":
    main()
