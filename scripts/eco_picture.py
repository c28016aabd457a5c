#!/usr/bin/env python3
"""PNG of the area that a metal ECO changed: cells, the cells of its table and the rerouted wires."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MACRO_COUNTS, box, read_def, read_lef_sizes  # noqa: E402

CELLS = db.LayerInfo(1, 0)
MACROS = db.LayerInfo(2, 0)
USED = db.LayerInfo(3, 0)
SPARES = db.LayerInfo(4, 0)
WIRES = {layer: db.LayerInfo(10 + number, 0) for number, layer in enumerate(["M1", "M2", "M3", "M4", "M5", "M6", "M7"])}
WIRE_COLORS = [0x90caf9, 0x42a5f5, 0xffee58, 0xff7043, 0xab47bc, 0x26c6da, 0xffffff]
WIRE_WIDTH = 0.12
MARGIN = 8.0
# The table's cells are a fraction of a row wide, so each is drawn this much larger.
USED_MARGIN = 0.6


def read_table(path):
    cells = set()
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if len(fields) == 3:
            cells.add(fields[0])
    return cells


def routed_segments(def_file, wanted):
    """Wire segments (layer, x0, y0, x1, y1) of the named nets, in um."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            tokens = part.split()
            if not tokens or tokens[0] not in WIRES:
                continue
            layer = tokens[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            for start, end in zip(points, points[1:]):
                segments.append((layer, start[0], start[1], end[0], end[1]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("nets")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_lef_sizes()
    _, die, components, _, _, _, _ = read_def(args.def_file)
    used = read_table(args.table)
    nets = {line.strip() for line in open(args.nets) if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kembs_crs")
    shapes = {info: top.shapes(layout.layer(info)) for info in [CELLS, MACROS, USED, SPARES, *WIRES.values()]}

    extent = db.DBox()
    for name, (master, location) in components.items():
        if location is None or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        outline = db.DBox(*box(location, sizes[master]))
        if name in used:
            shapes[USED].insert(outline.enlarged(USED_MARGIN, USED_MARGIN))
            extent += outline
        elif name.startswith("spare_g"):
            shapes[SPARES].insert(outline)
        else:
            shapes[MACROS if master in MACRO_COUNTS else CELLS].insert(outline)

    for layer, x0, y0, x1, y1 in routed_segments(args.def_file, nets):
        wire = db.DBox(min(x0, x1) - WIRE_WIDTH / 2, min(y0, y1) - WIRE_WIDTH / 2,
                       max(x0, x1) + WIRE_WIDTH / 2, max(y0, y1) + WIRE_WIDTH / 2)
        shapes[WIRES[layer]].insert(wire)
        extent += wire
    if extent.empty():
        sys.exit("eco picture: nothing of the table or the nets found in " + args.def_file)
    window = extent.enlarged(MARGIN, MARGIN) & db.DBox(*die)

    view = lay.LayoutView()
    view.set_config("background-color", "#14181c")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(CELLS, 0x2e5e30, 1), (MACROS, 0x607d8b, 2), (SPARES, 0x8d3a55, 0), (USED, 0xff4081, 0)]
    styles += [(info, color, 0) for info, color in zip(WIRES.values(), WIRE_COLORS)]
    for info, color, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d" % (info.layer, info.datatype)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    height = round(args.width * window.height() / window.width())
    view.save_image(args.png, args.width, height)
    print("%s: %.1f x %.1f um from (%.1f, %.1f)" % (args.png, window.width(), window.height(), window.left, window.bottom))


if __name__ == "__main__":
    main()
