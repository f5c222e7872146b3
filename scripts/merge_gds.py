#!/usr/bin/env python3
"""Streams the routed DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts, looked up by the LEF macro names
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # The LEF paths are given whole, because the technology's own list counts
    # from the DEF's folder and loses the vias elsewhere.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    merged = db.Layout()
    merged.read(args.def_file, options)
    top = merged.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Every placed cell must have come with its layout.
    empty = sorted({merged.cell(instance.cell_index).name for instance in top.each_inst()
                    if merged.cell(instance.cell_index).is_empty()})
    if empty:
        sys.exit("no layout for " + ", ".join(empty))

    output = db.Layout()
    output.dbu = merged.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.out)
    print(f"wrote {args.out}: {output.top_cell().name}, {output.cells()} cells")


if __name__ == "__main__":
    main()
