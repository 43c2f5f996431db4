#!/usr/bin/env python3
"""Empty a block's copies of library cells in its GDS.

The top's GDS merge reads the kit's cell libraries and then the slice's GDS,
which carries its own copies of the same cells. KLayout adds a second copy's
shapes to the cell that is already there, so every standard cell in the top's
GDS held each shape twice, and sign-off read the slice as not drawn as in its
library. The hand-off copy of the slice keeps every library cell empty, to be
filled by the kit's GDS at the merge.

The router's generated vias are cells named VIA_..., and the top's DEF
defines some of the same names with other sizes, which the merge then
joined into one cell (M4 markers over the slices). Those cells get the
block's name as a prefix.

usage: gds_strip_library.py BLOCK_GDS OUT_GDS --top NAME --library GDS [GDS ...]
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", nargs="+", required=True)
    args = parser.parse_args()

    library = set()
    for path in args.library:
        layout = db.Layout()
        layout.read(path)
        library.update(cell.name for cell in layout.each_cell())
    if not library:
        sys.exit("gds_strip_library: the library files hold no cell")

    block = db.Layout()
    block.read(args.block)
    top = block.cell(args.top)
    if top is None:
        sys.exit(f"gds_strip_library: {args.block} has no cell {args.top}")
    if top.name in library:
        sys.exit(f"gds_strip_library: {args.top} is a library cell")
    emptied = 0
    renamed = 0
    for index in top.called_cells():
        cell = block.cell(index)
        if cell.name in library:
            cell.clear()
            emptied += 1
        elif cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
            renamed += 1
    block.write(args.out)
    print(f"gds_strip_library: {emptied} library cells emptied, {renamed} vias renamed in {args.out}")


if __name__ == "__main__":
    main()
