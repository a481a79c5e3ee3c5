#!/usr/bin/env python3
# ============================================================================
# decap_marker.py  One DRC marker, its shapes and a picture
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.rdb as rdb

# Layers drawn, as GDS layer and datatype, with frame, fill and stipple
LAYERS = [
    ("Activ", 1, 0, 0x00a000, 0x00c000, 3),
    ("GatPoly", 5, 0, 0xc00000, 0xe04040, 7),
    ("Cont", 6, 0, 0x202020, 0x404040, 1),
    ("Metal1", 8, 0, 0x0020e0, 0x4060ff, 8),
    ("Via1", 19, 0, 0x000000, 0x000000, 0),
]
METAL1 = (8, 0)
MARKER = (1000, 0)


def fail(message):
    print(f"FAIL  decap_marker: {message}")
    sys.exit(1)


def marker_pairs(report, rule):
    database = rdb.ReportDatabase()
    database.load(report)
    pairs = []
    for item in database.each_item():
        if database.category_by_id(item.category_id()).name().strip("'") != rule:
            continue
        cell = database.cell_by_id(item.cell_id())
        for value in item.each_value():
            if value.is_edge_pair():
                pairs.append((cell.name(), value.edge_pair()))
    return pairs


# Metal1 shapes near the marker with the cell that holds each, in the top
# cell's coordinates
def shapes_near(layout, top, window):
    layer = layout.find_layer(*METAL1)
    found = []
    iterator = db.RecursiveShapeIterator(layout, top, layer, window.to_itype(layout.dbu), True)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(iterator.trans())
            owner = layout.cell(iterator.cell_index()).name
            path = [f"{element.inst().cell.name}@{element.inst().dcplx_trans.disp}" for element in iterator.path()]
            found.append((owner, path, polygon.to_dtype(layout.dbu)))
        iterator.next()
    return found


# Picture zoomed to an edge pair, which is drawn on a layer of its own with
# a ruler across it
def draw(layout, top, pair, label, png, view_um):
    marker_layer = layout.layer(*MARKER)
    top.shapes(marker_layer).insert(pair.bbox().to_itype(layout.dbu))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for name, layer, datatype, frame, fill, pattern in LAYERS + [("marker", *MARKER, 0xff00ff, 0xff00ff, 1)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@{index + 1}"
        node.name = name
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        node.width = 3 if (layer, datatype) == MARKER else 2 if (layer, datatype) == METAL1 else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    centre = pair.bbox().center()
    half = view_um / 2
    view.zoom_box(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Across the middle of the facing run of the two edges, or between the
    # closest ends where they do not face
    first, second = pair.first, pair.second
    ruler = lay.Annotation()
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        ruler.p1, ruler.p2 = db.DPoint(first.p1.x, (low + high) / 2), db.DPoint(second.p1.x, (low + high) / 2)
    elif first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        ruler.p1, ruler.p2 = db.DPoint((low + high) / 2, first.p1.y), db.DPoint((low + high) / 2, second.p1.y)
    else:
        ruler.p1 = min((first.p1, first.p2), key=lambda point: min(point.distance(second.p1), point.distance(second.p2)))
        ruler.p2 = min((second.p1, second.p2), key=lambda point: point.distance(ruler.p1))
    ruler.fmt = label
    ruler.style = lay.Annotation.StyleArrowBoth
    view.insert_annotation(ruler)
    view.save_image(png, 640, 640)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="the deck's lyrdb")
    parser.add_argument("--rule", default="M1.b")
    parser.add_argument("--space-um", type=float, required=True, help="the rule's value")
    parser.add_argument("--index", type=int, default=0, help="marker number, west to east")
    parser.add_argument("--view-um", type=float, default=6.0)
    parser.add_argument("--png")
    arguments = parser.parse_args()

    markers = marker_pairs(arguments.report, arguments.rule)
    if not markers:
        fail(f"{arguments.report}: no {arguments.rule} marker")
    markers.sort(key=lambda entry: (entry[1].bbox().left, entry[1].bbox().bottom))
    print(f"MARKERS {arguments.rule}: {len(markers)}")
    if arguments.index >= len(markers):
        fail(f"{arguments.rule}: no marker {arguments.index}")
    cell, pair = markers[arguments.index]

    # A deep run reports a marker inside one cell in that cell's own
    # coordinates, which hold for each of its instances.
    if cell != arguments.top:
        fail(f"marker {arguments.index} lies in cell {cell}, not in {arguments.top}; run the deck flat")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds}: no top cell {arguments.top}")

    first, second = pair.first, pair.second
    spacing = pair.distance()
    print(f"MARKER {arguments.rule} {arguments.index} in {cell}: box {pair.bbox()}, spacing {spacing:.3f} um "
          f"against {arguments.space_um:.3f} um")
    print(f"MARKER edges {first} and {second}")

    # The shapes that hold the two edges
    window = pair.bbox().enlarged(0.01)
    for owner, path, polygon in shapes_near(layout, top, window):
        touches = [name for name, edge in (("first", first), ("second", second))
                   if any(edge.bbox().enlarged(0.002).inside(polygon_edge.bbox().enlarged(0.002))
                          or polygon_edge.bbox().enlarged(0.002).inside(edge.bbox().enlarged(0.002))
                          for polygon_edge in polygon.each_edge())]
        if touches:
            print(f"SHAPE {'/'.join(touches)} edge: {owner} {' '.join(path)} {polygon}")

    if arguments.png:
        draw(layout, top, pair, f"{arguments.rule} {spacing:.3f} um", arguments.png, arguments.view_um)
        print(f"PNG {arguments.png}")


if __name__ == "__main__":
    main()
