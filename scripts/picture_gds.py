#!/usr/bin/env python3
"""Picture of a window of a GDS, metal and via layers in the kit's numbering.

    scripts/picture_gds.py GDS X1 Y1 X2 Y2 PNG [--markers LYRDB]

Coordinates are in microns. The edge pairs of a KLayout report are drawn
over it in black, as the areas between their edges.
"""
import argparse
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

# Layer, datatype, colour, name
LAYERS = [(20, 0, 0x3060ff, "M2"), (30, 0, 0x20b040, "M3"), (25, 0, 0xff4040, "V2")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("box", nargs=4, type=float)
    parser.add_argument("png")
    parser.add_argument("--markers")
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@1" % (layer, datatype)
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 5
        view.insert_layer(view.end_layers(), props)
    if args.markers:
        layout = view.active_cellview().layout()
        marker_layer = layout.layer(1000, 0)
        top = view.active_cellview().cell
        for value in ElementTree.parse(args.markers).getroot().iter("value"):
            found = re.match(r"edge-pair: \(([^;]+);([^)]+)\)\|\(([^;]+);([^)]+)\)", value.text or "")
            if found:
                points = [db.DPoint(*map(float, text.split(","))) for text in found.groups()]
                pair = db.DEdgePair(db.DEdge(points[0], points[1]), db.DEdge(points[2], points[3]))
                top.shapes(marker_layer).insert(pair.polygon(0))
        props = lay.LayerPropertiesNode()
        props.source = "1000/0@1"
        props.name = "markers"
        props.fill_color = 0x000000
        props.frame_color = 0x000000
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(*args.box))
    view.save_image(args.png, args.size, args.size)
    print("wrote %s" % args.png)


if __name__ == "__main__":
    main()
