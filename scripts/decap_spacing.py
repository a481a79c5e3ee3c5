#!/usr/bin/env python3
# ============================================================================
# decap_spacing.py  Closest Metal1 approach to the decap cells
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

from decap_marker import draw, shapes_near

METAL1 = (8, 0)
BOUNDARY = (189, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", default="sg13g2_decap_*", help="name pattern of the cells examined")
    parser.add_argument("--skip", help="name pattern of cells whose Metal1 is left out of the other Metal1")
    parser.add_argument("--reach-um", type=float, default=0.30, help="spacings under this are listed")
    parser.add_argument("--rail-um", type=float, default=0.44, help="height of the rails")
    parser.add_argument("--rule-um", type=float, required=True, help="the deck's Metal1 space")
    parser.add_argument("--list", type=int, default=5)
    parser.add_argument("--pick", type=int, default=0, help="pair drawn, closest first")
    parser.add_argument("--view-um", type=float, default=6.0)
    parser.add_argument("--png")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"decap_spacing: no top cell {arguments.top} in {arguments.gds}")
    layer = layout.find_layer(*METAL1)
    if layer is None:
        sys.exit(f"decap_spacing: no Metal1 in {arguments.gds}")

    # Metal1 of the cells examined, and all other Metal1 (cells, wires and
    # vias) merged as the deck merges it
    examined = db.Region()
    others = db.Region()
    iterator = top.begin_shapes_rec(layer)
    while not iterator.at_end():
        polygon = iterator.shape().polygon.transformed(iterator.trans())
        owner = layout.cell(iterator.cell_index()).name
        if fnmatch.fnmatch(owner, arguments.cells):
            examined.insert(polygon)
        elif not (arguments.skip and fnmatch.fnmatch(owner, arguments.skip)):
            others.insert(polygon)
        iterator.next()
    if examined.is_empty():
        sys.exit(f"decap_spacing: no Metal1 in cells {arguments.cells}")

    # The rails of the cells examined count with the other Metal1, so that
    # only the cells' own fingers are measured, since every cell shares the
    # rails.
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        sys.exit(f"decap_spacing: no placement boundary layer in {arguments.gds}")
    half = round(arguments.rail_um / 2 / layout.dbu)
    rails = db.Region()
    iterator = top.begin_shapes_rec(boundary)
    while not iterator.at_end():
        if fnmatch.fnmatch(layout.cell(iterator.cell_index()).name, arguments.cells):
            box = iterator.shape().bbox().transformed(iterator.trans())
            rails.insert(db.Box(box.left, box.bottom - half, box.right, box.bottom + half))
            rails.insert(db.Box(box.left, box.top - half, box.right, box.top + half))
        iterator.next()
    others += examined & rails
    examined -= rails
    examined.merge()
    others.merge()

    # Facing edges of the two sets under the reach. Shapes that touch, such
    # as the rails of abutted cells, give no pair.
    reach = round(arguments.reach_um / layout.dbu)
    pairs = [pair for pair in examined.separation_check(others, reach, False, db.Metrics.Euclidian).each()
             if pair.distance() > 0]
    pairs.sort(key=lambda pair: pair.distance())
    rule = round(arguments.rule_um / layout.dbu)
    below = sum(1 for pair in pairs if pair.distance() < rule)
    against = f"Metal1 outside {arguments.skip}" if arguments.skip else "other Metal1"
    print(f"SPACING {arguments.gds}: {len(pairs)} pairs of {arguments.cells} Metal1 and {against} "
          f"under {arguments.reach_um:g} um, {below} under {arguments.rule_um:g} um")
    for pair in pairs[:arguments.list]:
        print(f"SPACING {pair.distance() * layout.dbu:.3f} um at {pair.to_dtype(layout.dbu)}")
    if not pairs:
        print(f"SPACING none under {arguments.reach_um:g} um")
        return
    if arguments.pick >= len(pairs):
        sys.exit(f"decap_spacing: no pair {arguments.pick}")

    # Shapes on either side of the pair drawn
    pair = pairs[arguments.pick].to_dtype(layout.dbu)
    for owner, path, polygon in shapes_near(layout, top, pair.bbox().enlarged(0.005)):
        print(f"SHAPE {owner} {' '.join(path)} {polygon}")
    if arguments.png:
        draw(layout, top, pair, f"{pair.distance():.3f} um", arguments.png, arguments.view_um)
        print(f"PNG {arguments.png}")


if __name__ == "__main__":
    main()
