#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells and macros")
    parser.add_argument("--top", default="orthoclase_sed")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.cells:
        if not os.path.isfile(path):
            sys.exit(f"def_to_gds: missing input {path}")

    # Read the DEF with the technology's layer map
    # LEF paths are made absolute, because the reader counts relative ones from the DEF's folder and
    # loses the vias without an error when they are not found.
    tech = db.Technology()
    tech.load(os.path.abspath(args.lyt))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.macro_resolution_mode = 2
    config.paths_relative_to_cwd = True
    map_file = config.map_file
    if map_file and not os.path.isabs(map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), map_file)
    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Check that every cell has a layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: top cell {args.top} not found")
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.child_cells() == 0 and not child.name.startswith(("VIA", "via")):
            empty.append(child.name)
    if empty:
        sys.exit(f"def_to_gds: {len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:5])}")

    # Keep only the top cell's tree
    for index in list(layout.top_cells()):
        if index.cell_index() != top.cell_index():
            layout.delete_cell_rec(index.cell_index())

    print(f"writing {args.gds_file}: {top.child_cells()} cell masters")
    layout.write(args.gds_file)


if __name__ == "__main__":
    main()
