#!/usr/bin/env python3
# ============================================================================
# seam.py  Clip, connectivity and DRC markers of the stacked seam
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# North output of the lower instance and the south input it meets
ABUTTED = {
    "sync_out": "sync_in",
    "scan_out": "scan_in",
    "scan_en_out": "scan_en",
    "test_mode_out": "test_mode",
}

# Routing layers and the cuts between them, bottom up, as GDS layer and
# datatype. Drawing (0) and pin (2) shapes of a metal are one conductor.
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
CUTS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125)]
PIN_LAYER = ("Metal4", 50, 2)
SUPPLY_PIN_LAYER = ("TopMetal1", 126, 2)
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL  seam: {message}")
    sys.exit(1)


def partner(name):
    base, _, index = name.partition("[")
    if base not in ABUTTED:
        return None
    return ABUTTED[base] + ("[" + index if index else "")


# ----------------------------------------------------------------------------
# Pair and clip
# ----------------------------------------------------------------------------

# Returns the layout with a top cell that holds the chosen instances, the
# upper one directly above the lower unless shifted, and the seam's height.
def pair_layout(gds, top, shift, which):
    layout = db.Layout()
    layout.read(gds)
    macro = layout.cell(top)
    if macro is None:
        fail(f"{gds}: no cell {top}")
    die = macro.bbox()
    if die.bottom != 0 or die.left != 0:
        fail(f"{gds}: {top} does not start at the origin ({die})")
    height = die.height()
    pair = layout.create_cell(f"{top}_pair")
    dx, dy = (round(value / layout.dbu) for value in shift)
    if "lower" in which:
        pair.insert(db.CellInstArray(macro.cell_index(), db.Trans(0, 0)))
    if "upper" in which:
        pair.insert(db.CellInstArray(macro.cell_index(), db.Trans(dx, height + dy)))
    return layout, pair, height, die.width()


# A planted Metal4 bar along the seam from the first north pin to the next,
# which shorts two abutted pairs
def plant_bridge(layout, pair, height):
    number, datatype = PIN_LAYER[1], PIN_LAYER[2]
    pins = []
    shapes = pair.begin_shapes_rec(layout.find_layer(number, datatype))
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if box.top == height:
            pins.append(box)
        shapes.next()
    if len(pins) < 2:
        fail("no two north pins to bridge")
    first, second = sorted(pins, key=lambda box: box.left)[:2]
    bar = db.Box(first.left, height - 200, second.right, height + 200)
    pair.shapes(layout.layer(number, 0)).insert(bar)
    return bar


def clip_box(layout, height, width, band_um):
    band = round(band_um / layout.dbu)
    margin = round(5.0 / layout.dbu)
    return db.Box(-margin, height - band, width + margin, height + band)


def command_clip(arguments):
    layout, pair, height, width = pair_layout(arguments.gds, arguments.top, arguments.shift, ("lower", "upper"))
    box = clip_box(layout, height, width, arguments.band_um)
    clipped = layout.cell(layout.clip(pair.cell_index(), box))
    clipped.name = arguments.clip_top
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(arguments.out, options)
    print(f"SEAM clip {arguments.out}: {clipped.name}, x {box.left * layout.dbu:.2f} to {box.right * layout.dbu:.2f} um, "
          f"y {box.bottom * layout.dbu:.2f} to {box.top * layout.dbu:.2f} um, seam at y = {height * layout.dbu:.2f} um, "
          f"upper shifted by {arguments.shift[0]:g}, {arguments.shift[1]:g} um")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Nets of the clip, and the pins inside it with their names and boxes
class Clip:
    def __init__(self, layout, pair, box):
        self.dbu = layout.dbu
        # Flat, so that every net of the clip is one net of one circuit and
        # the two instances' halves can be compared as the same net
        cell = layout.cell(layout.clip(pair.cell_index(), box))
        cell.flatten(-1, True)
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        self.layers = {}
        for name, number in METALS:
            drawing = self.l2n.make_polygon_layer(layout.layer(number, 0), name)
            pins = self.l2n.make_polygon_layer(layout.layer(number, 2), name + "_pin")
            self.l2n.connect(drawing)
            self.l2n.connect(pins)
            self.l2n.connect(drawing, pins)
            self.layers[name] = drawing
        cuts = []
        for name, number in CUTS:
            cut = self.l2n.make_polygon_layer(layout.layer(number, 0), name)
            self.l2n.connect(cut)
            cuts.append(cut)
        for index, cut in enumerate(cuts):
            self.l2n.connect(self.layers[METALS[index][0]], cut)
            self.l2n.connect(cut, self.layers[METALS[index + 1][0]])
        self.l2n.extract_netlist()

        self.pins = []
        for (layer_name, number, datatype) in (PIN_LAYER, SUPPLY_PIN_LAYER):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                name = shape.property(1)
                pin = (str(name), layer_name, shape.bbox().transformed(shapes.trans()))
                if name is not None and pin not in self.pins:
                    self.pins.append(pin)
                shapes.next()

    def net_at(self, layer_name, point):
        return self.l2n.probe_net(self.layers[layer_name], point)

    def area(self, net):
        total = 0
        for name, _ in METALS:
            region = self.l2n.shapes_of_net(net, self.layers[name], True)
            total += region.merged().area()
        return total


def command_connect(arguments):
    layout, pair, height, width = pair_layout(arguments.gds, arguments.top, arguments.shift, ("lower", "upper"))
    box = clip_box(layout, height, width, arguments.band_um)
    if arguments.bridge:
        bar = plant_bridge(layout, pair, height)
        print(f"SEAM planted Metal4 bar {bar.transformed(db.CplxTrans(layout.dbu))} um")
    seam = Clip(layout, pair, box)
    alone = {}
    for side in ("lower", "upper"):
        layout_alone, pair_alone, _, _ = pair_layout(arguments.gds, arguments.top, arguments.shift, (side,))
        alone[side] = Clip(layout_alone, pair_alone, box)

    # Signal pins of each side on the seam, by name
    north = {name: pin for name, layer, pin in alone["lower"].pins
             if layer == PIN_LAYER[0] and pin.top == height}
    bottom = height + round(arguments.shift[1] / layout.dbu)
    south = {name: pin for name, layer, pin in alone["upper"].pins
             if layer == PIN_LAYER[0] and pin.bottom == bottom}
    if not north:
        fail("no north pin of the lower instance on the seam")
    if not south:
        fail("no south pin of the upper instance on the seam")

    misses = []
    checked = 0
    labelled = [(name, layer, pin) for name, layer, pin in seam.pins if layer == PIN_LAYER[0]]
    for name, pin in sorted(north.items()):
        expected = partner(name)
        if expected is None:
            misses.append(f"{name}: north pin with no partner name")
            continue
        if expected not in south:
            misses.append(f"{name}: no {expected} pin of the upper instance on the seam")
            continue
        checked += 1
        net = seam.net_at(PIN_LAYER[0], pin.center())
        other = seam.net_at(PIN_LAYER[0], south[expected].center())
        if net is None or other is None:
            misses.append(f"{name}: no net under the pin")
            continue
        on_net = sorted(pin_name for pin_name, layer, box_ in labelled
                        if seam.net_at(layer, box_.center()) is not None
                        and seam.net_at(layer, box_.center()).cluster_id == net.cluster_id)
        if net.cluster_id != other.cluster_id:
            met = " ".join(pin_name for pin_name in on_net if pin_name != name) or "no other pin"
            misses.append(f"{name}: open to {expected}, meets {met}")
            continue

        # The joined net must hold exactly the two pins, and exactly the
        # metal that each instance gives its own half.
        if on_net != sorted([name, expected]):
            misses.append(f"{name}: net also holds {' '.join(p for p in on_net if p not in (name, expected))}")
            continue
        lower_half = alone["lower"].area(alone["lower"].net_at(PIN_LAYER[0], pin.center()))
        upper_half = alone["upper"].area(alone["upper"].net_at(PIN_LAYER[0], south[expected].center()))
        joined = seam.area(net)
        if joined != lower_half + upper_half:
            misses.append(f"{name}: joined net has {joined * layout.dbu ** 2:.3f} um2 of metal, "
                          f"the halves {lower_half * layout.dbu ** 2:.3f} and {upper_half * layout.dbu ** 2:.3f}")
    for name in sorted(set(south) - {partner(name) for name in north}):
        misses.append(f"{name}: south pin of the upper instance with no north partner")

    # Supply straps cross the seam on TopMetal1 and must join their own net
    # and no signal pin.
    straps = sorted({(pin.center().x, name) for name, layer, pin in alone["lower"].pins
                     if layer == SUPPLY_PIN_LAYER[0] and name in SUPPLIES and pin.top == height})
    for x, name in straps:
        layer = SUPPLY_PIN_LAYER[0]
        below = seam.net_at(layer, db.Point(x, height - round(1.0 / layout.dbu)))
        above = seam.net_at(layer, db.Point(x, height + round(1.0 / layout.dbu)))
        if below is None or above is None or below.cluster_id != above.cluster_id:
            misses.append(f"{name} strap at x = {x * layout.dbu:.2f} um: open across the seam")
            continue
        foreign = [pin_name for pin_name, pin_layer, box_ in seam.pins
                   if seam.net_at(pin_layer, box_.center()) is not None
                   and seam.net_at(pin_layer, box_.center()).cluster_id == below.cluster_id
                   and pin_name != name]
        if foreign:
            misses.append(f"{name} strap at x = {x * layout.dbu:.2f} um: joined to {' '.join(sorted(set(foreign)))}")
    if not straps:
        fail("no supply strap of the lower instance reaches the seam")

    print(f"SEAM connectivity: {len(north)} north pins, {len(south)} south pins, {checked} pairs checked, "
          f"{len(straps)} supply straps across the seam, upper shifted by {arguments.shift[0]:g}, {arguments.shift[1]:g} um")
    for miss in misses:
        print(f"SEAM miss {miss}")
    if misses:
        fail(f"{len(misses)} connectivity misses")
    print("PASS  seam connectivity")


# ----------------------------------------------------------------------------
# DRC markers
# ----------------------------------------------------------------------------

# Markers within the margin of the clip's cut edges come from the cut, not
# from the layout, and are counted apart.
def command_markers(arguments):
    try:
        tree = ElementTree.parse(arguments.report)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{arguments.report}: {error}")
    # A nanometre of slack against rounding of the band's edges
    low = arguments.seam_um - arguments.band_um + arguments.margin_um - 0.001
    high = arguments.seam_um + arguments.band_um - arguments.margin_um + 0.001
    inside = {}
    at_cut = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        ys = []
        for value in item.iter("value"):
            text = value.text or ""
            for pair in text[text.find("(") + 1:text.rfind(")")].replace(";", " ").split():
                if "," in pair:
                    try:
                        ys.append(float(pair.split(",")[1].rstrip(")")))
                    except ValueError:
                        pass
        if not ys:
            fail(f"{arguments.report}: marker of {category} without coordinates")
        if min(ys) >= low and max(ys) <= high:
            target = inside
        elif min(ys) >= low - arguments.margin_um and max(ys) <= high + arguments.margin_um:
            target = at_cut
        else:
            fail(f"{arguments.report}: marker of {category} at y {min(ys):.3f} to {max(ys):.3f} um lies outside the clip")
        target[category] = target.get(category, 0) + 1
    print(f"SEAM drc {arguments.report}: {sum(inside.values())} markers inside y {low:.2f} to {high:.2f} um, "
          f"{sum(at_cut.values())} within {arguments.margin_um:g} um of the cut edges")
    for category, count in sorted(inside.items()):
        print(f"SEAM drc marker {category} {count}")
    for category, count in sorted(at_cut.items()):
        print(f"SEAM drc cut-edge {category} {count}")
    if arguments.expect:
        missing = [rule for rule in arguments.expect if rule not in inside]
        if missing:
            fail(f"no marker of {' '.join(missing)} inside the band")
        print(f"PASS  seam drc fault: {' '.join(arguments.expect)} found")
    elif inside:
        fail(f"{sum(inside.values())} DRC markers at the seam")
    else:
        print("PASS  seam drc")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("clip", "connect"):
        command = commands.add_parser(name)
        command.add_argument("--gds", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--band-um", type=float, default=20.0)
        command.add_argument("--shift", type=float, nargs=2, default=[0.0, 0.0], metavar=("X_UM", "Y_UM"))
        if name == "connect":
            command.add_argument("--bridge", action="store_true", help="plant a bar that shorts two pairs")
        if name == "clip":
            command.add_argument("--clip-top", default="seam")
            command.add_argument("--out", required=True)
    markers = commands.add_parser("markers")
    markers.add_argument("--report", required=True)
    markers.add_argument("--seam-um", type=float, required=True)
    markers.add_argument("--band-um", type=float, default=20.0)
    markers.add_argument("--margin-um", type=float, default=1.0)
    markers.add_argument("--expect", nargs="*", default=[])
    arguments = parser.parse_args()
    {"clip": command_clip, "connect": command_connect, "markers": command_markers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
