#!/usr/bin/env python3
"""Small PNG of a placed DEF: cells, macros and pins, drawn by KLayout."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MACRO_COUNTS, box, read_def, read_lef_sizes  # noqa: E402

CELLS = db.LayerInfo(1, 0)
MACROS = db.LayerInfo(2, 0)
PINS = db.LayerInfo(3, 0)
DIE = db.LayerInfo(4, 0)
SPARES = db.LayerInfo(5, 0)

# Pins are far below a pixel, so each is drawn as a tick of this length.
PIN_TICK = 2.5
# A spare group is one row high, so it is drawn as a box this much larger.
SPARE_MARGIN = 1.5
SPARE_GROUP = re.compile(r"^(spare_g\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_lef_sizes()
    _, die, components, pins, _, _, _ = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kembs_crs")
    cells = top.shapes(layout.layer(CELLS))
    macros = top.shapes(layout.layer(MACROS))
    ticks = top.shapes(layout.layer(PINS))
    top.shapes(layout.layer(DIE)).insert(db.DBox(*die))

    # cells and macros, and the spare groups on top
    groups = defaultdict(list)
    for name, (master, location) in components.items():
        if location is None or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        outline = db.DBox(*box(location, sizes[master]))
        group = SPARE_GROUP.match(name)
        if group:
            groups[group.group(1)].append(outline)
            continue
        (macros if master in MACRO_COUNTS else cells).insert(outline)
    spares = top.shapes(layout.layer(SPARES))
    for outlines in groups.values():
        extent = db.DBox()
        for outline in outlines:
            extent += outline
        spares.insert(extent.enlarged(SPARE_MARGIN, SPARE_MARGIN))

    # pins, as ticks pointing into the die
    for name, (layer, location, net, special) in pins.items():
        if special or location is None:
            continue
        x, y = location
        if abs(x - die[0]) < 0.5:
            tick = db.DBox(die[0], y - 0.2, die[0] + PIN_TICK, y + 0.2)
        elif abs(x - die[2]) < 0.5:
            tick = db.DBox(die[2] - PIN_TICK, y - 0.2, die[2], y + 0.2)
        elif abs(y - die[1]) < 0.5:
            tick = db.DBox(x - 0.2, die[1], x + 0.2, die[1] + PIN_TICK)
        else:
            tick = db.DBox(x - 0.2, die[3] - PIN_TICK, x + 0.2, die[3])
        ticks.insert(tick)

    view = lay.LayoutView()
    view.set_config("background-color", "#14181c")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for info, color, dither, width in (
            (DIE, 0x78909c, 1, 1),
            (CELLS, 0x43a047, 0, 0),
            (MACROS, 0xb0bec5, 2, 2),
            (PINS, 0xffc107, 0, 1),
            (SPARES, 0xff4081, 0, 1)):
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d" % (info.layer, info.datatype)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = round(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print(args.png)


if __name__ == "__main__":
    main()
