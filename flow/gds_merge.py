#!/usr/bin/env python3
# ==========================================================================
# gds_merge.py    GDS of a routed DEF with its cells' layouts
# ==========================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell library GDS")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks' GDS")
    parser.add_argument("--allow-empty", default="", help="regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths are relative and would be resolved from the
    # DEF's folder, where the vias would be lost, so every LEF is named here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    library = set()
    for path in args.cells:
        cells = db.Layout()
        cells.read(path)
        library.update(cell.name for cell in cells.each_cell())

    # Blocks come first with their own copies of the cells, which the
    # library files then leave as they are. A block's own cells, such as
    # its vias, take the block's name as a prefix, because the top's DEF
    # may hold other cells of the same name.
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        for source in block.top_cells():
            for index in source.called_cells():
                cell = block.cell(index)
                if cell.name not in library:
                    cell.name = f"{source.name}_{cell.name}"
        renamed = f"{args.out}.block.gds"
        block.write(renamed)
        layout.read(renamed)
        os.remove(renamed)

    read = db.LoadLayoutOptions()
    read.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.cells:
        layout.read(path, read)

    # Every cell under the top must have a layout, but those allowed empty.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {', '.join(sorted(empty))}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No dates in the header, so that a rebuild gives the same bytes
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}, {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
