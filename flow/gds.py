# ----------------------------------------------------------------------
# gds.py
# Streams a routed DEF with its cells' layouts to GDS
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF and its cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes LEF paths relative to the DEF's folder, so the list
    # is given in full here, every path made absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    for gds in args.gds:
        layout.read(gds)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top}")

    # Every cell that the design places needs drawn shapes
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.name in args.black_box:
            continue
        if child.is_empty() or child.bbox().empty():
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

    # Only the top cell and what it places are written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # Dates off, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out} with {top.child_cells()} cells under {args.top}")


if __name__ == "__main__":
    main()
