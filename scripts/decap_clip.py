#!/usr/bin/env python3
# ============================================================================
# decap_clip.py  A window of a layout's GDS for a quick DRC
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--clip-top", default="clip")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"decap_clip: no top cell {arguments.top} in {arguments.gds}")

    window = db.DBox(*arguments.window).to_itype(layout.dbu)
    if not top.bbox().overlaps(window):
        sys.exit(f"decap_clip: window {arguments.window} lies outside {arguments.top}")

    # Cells cut by the window become clipped copies, and the rest keep
    # their own cells, so the deck still sees the hierarchy.
    clip = layout.cell(layout.clip(top.cell_index(), window))
    clip.name = arguments.clip_top

    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"CLIP {arguments.out}: {arguments.top} in {' '.join(f'{value:g}' for value in arguments.window)} um, "
          f"{sum(1 for _ in clip.each_inst())} instances")


if __name__ == "__main__":
    main()
