#!/usr/bin/env python3
# ============================================================================
# placement_picture.py  Placed cells coloured by unit, with a legend
# ============================================================================

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order, each legend entry with its colour
GROUPS = [
    ("Gain",                  0x1f77b4, ["u_gain_c", "u_gain_a", "u_gain_b"]),
    ("Timing loop",           0x17becf, ["u_timing_loop"]),
    ("Delay lines",           0x2ca02c, ["u_delay_c", "u_delay_a", "u_delay_b"]),
    ("Canceller, neighbor a", 0xff7f0e, ["u_canceller.u_neighbor_a"]),
    ("Canceller, neighbor b", 0xd62728, ["u_canceller.u_neighbor_b"]),
    ("Canceller, center",     0x8c564b, ["u_canceller"]),
    ("Equalizer",             0x9467bd, ["u_equalizer"]),
    ("Adaptation",            0xe377c2, ["u_adapt"]),
    ("Viterbi detector",      0xbcbd22, ["u_viterbi"]),
    ("Lock detect",           0x7f7f7f, ["u_lock_detect"]),
    ("APB and settings",      0x000080, ["u_regs", "u_cfg_cdc"]),
    ("Resets, sync bus, scan", 0x000000, ["resets", "sync_bus", "scan", "top"]),
    ("Clock tree",            0xaec7e8, ["clock_tree"]),
]
SRAM_COLOUR = 0xc8c8c8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")

    group_of = {}
    for index, (label, colour, units) in enumerate(GROUPS):
        for unit in units:
            group_of[unit] = index
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    sram_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # SRAMs below, then the cells; the clock tree goes last so that it stays
    # visible over the logic it feeds.
    width = 0.0
    height = 0.0
    count = 0
    with open(arguments.cells) as handle:
        for row in csv.DictReader(handle):
            box = db.DBox(float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"]))
            width = max(width, box.right)
            height = max(height, box.top)
            if row["unit"] == "sram":
                top.shapes(sram_layer).insert(box)
                continue
            if row["unit"] not in group_of:
                sys.exit(f"unit {row['unit']} has no colour")
            top.shapes(layers[group_of[row["unit"]]]).insert(box)
            count += 1
    if not count:
        sys.exit(f"no cells in {arguments.cells}")
    core = db.DBox(0, 0, width, height)
    top.shapes(outline_layer).insert(db.DPath([core.p1, db.DPoint(core.left, core.top), core.p2,
                                               db.DPoint(core.right, core.bottom), core.p1], 2.0))

    # Legend to the east of the core, with text drawn as polygons
    generator = db.TextGenerator.default_generator()
    step = height / (len(GROUPS) + 2)
    size = step * 0.55
    left = width + 60
    entries = [(label, layers[index]) for index, (label, colour, units) in enumerate(GROUPS)]
    entries.append(("SRAM", sram_layer))
    for row, (label, layer) in enumerate(entries):
        bottom = height - (row + 1) * step
        top.shapes(layer).insert(db.DBox(left, bottom, left + size, bottom + size))
        text = generator.text(label, layout.dbu, size * 0.8 / generator.dheight())
        text.move(db.Vector(int((left + size * 1.6) / layout.dbu), int((bottom + size * 0.1) / layout.dbu)))
        top.shapes(text_layer).insert(text)
    legend_right = left + size * 1.6 + size * 0.8 / generator.dheight() * generator.dwidth() * 24

    # View with solid fills
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [(sram_layer, 101 - 1, SRAM_COLOUR)]
    styles += [(layer, index, colour) for index, ((label, colour, units), layer) in enumerate(zip(GROUPS, layers))]
    styles += [(outline_layer, 100, 0x000000), (text_layer, 101, 0x000000)]
    for layer, index, colour in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(-20, -20, legend_right, height + 20)
    image_height = int(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.out, arguments.width, image_height, 0, 0, 0, area, False)


if __name__ == "__main__":
    main()
