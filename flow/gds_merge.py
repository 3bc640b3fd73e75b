#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, SRAMs and hardened blocks.

The DEF is read with every macro as an empty cell, and each GDS file then fills the
empty cells of its own names. A cell that is already filled, such as a standard cell
that a block's GDS holds too, keeps its first layout.
"""
import argparse
import os
import re
import sys

import klayout.db as db


def design_name(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if found:
                return found.group(1)
    sys.exit(f"gds_merge: {path} names no design")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Macros as empty cells named after their FOREIGN, for the GDS files to fill
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_name = design_name(args.def_file)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_merge: no cell {top_name} after reading {args.def_file}")

    # Cells of the GDS files
    for path in args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} does not exist")
        cells = db.LoadLayoutOptions()
        cells.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, cells)

    # Every master placed in the design must have a layout now
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:10])}")

    saving = db.SaveLayoutOptions()
    saving.select_cell(top.cell_index())
    layout.write(args.out, saving)
    print(f"gds_merge: {args.out}, top cell {top_name}, {len(list(top.each_child_cell()))} child cells")


if __name__ == "__main__":
    main()
