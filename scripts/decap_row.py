#!/usr/bin/env python3
# ============================================================================
# decap_row.py  Two rows of kit cells for a DRC of their abutment
# ============================================================================

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL  decap_row: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the kit's cell library")
    parser.add_argument("--cells", nargs="+", required=True, help="cells of a row, west to east; NAME:flip mirrors one about its upright axis")
    parser.add_argument("--overlap-um", type=float, default=0.0, help="each cell moved west onto its neighbour")
    parser.add_argument("--top", default="row")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.create_cell(arguments.top)

    # Cells abut at their placement boundary (layer 189/4), not at the
    # outline of their shapes, which the wells overhang.
    boundary = layout.find_layer(189, 4)
    if boundary is None:
        fail(f"{arguments.gds}: no placement boundary layer")

    # The second row is flipped about the shared rail, as placed rows are,
    # and both rows start at the same x.
    height = None
    for row in (0, 1):
        x = 0
        for entry in arguments.cells:
            name, _, flip = entry.partition(":")
            cell = layout.cell(name)
            if cell is None:
                fail(f"{arguments.gds}: no cell {name}")
            box = cell.bbox_per_layer(boundary)
            if box.empty():
                fail(f"{name}: no placement boundary")
            if height is None:
                height = box.height()
            # A mirror about the upright axis is a rotation by 180 degrees
            # of the mirror about the row's axis.
            if row == 0 and not flip:
                place = db.Trans(0, False, x - box.left, -box.bottom)
            elif row == 0:
                place = db.Trans(2, True, x + box.right, -box.bottom)
            elif not flip:
                place = db.Trans(0, True, x - box.left, 2 * height + box.bottom)
            else:
                place = db.Trans(2, False, x + box.right, 2 * height + box.bottom)
            top.insert(db.CellInstArray(cell.cell_index(), place))
            x += box.width() - round(arguments.overlap_um / layout.dbu)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"ROW {arguments.out}: {' '.join(arguments.cells)}, two rows, overlap {arguments.overlap_um:g} um")


if __name__ == "__main__":
    main()
