#!/usr/bin/env python3
# ============================================================================
# merge_gds.py  GDS of the routed DEF with the cells' layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def options(tech_file, lefs):
    technology = db.Technology()
    technology.load(tech_file)
    load = technology.load_layout_options
    config = load.lefdef_config

    # LEF views and the layer map are named by absolute path, since the
    # technology's own paths would count from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
    config.read_lef_with_def = False

    # Cells come in as empty placeholders, filled from their GDS below.
    config.macro_resolution_mode = 2

    # Outlines, blockages and regions are no mask layers.
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    return load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, options(args.tech, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    # Reading each cell library into the layout merges its cells into the
    # placeholders of the same name.
    for gds in args.gds:
        layout.read(gds)

    # Every cell that the top cell uses must now have a layout, except the
    # SRAM's empty bit-cell placeholders.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")

    # Cells that the top does not use, from the libraries, are left out.
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    # No write time in the library and cell headers, so that the same DEF
    # always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"GDS {args.out}: {len(used)} cells, top {args.top}")


if __name__ == "__main__":
    main()
