"""Stream the finished DEF to GDS with the kit's cell and macro layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)

    # Cells come from their layouts alone: the LEF abstracts' obstructions
    # would otherwise land as drawn metal.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    for gds in args.gds:
        layout.read(gds)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top}")

    # Every cell that the design places must have come with a layout.
    placed = set(instance.cell_index for instance in top.each_inst())
    empty = sorted(
        layout.cell(index).name
        for index in placed
        if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()
    )
    if empty:
        sys.exit("gds: no layout for " + " ".join(empty))

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.out)
    print(f"gds: {args.out} with {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
