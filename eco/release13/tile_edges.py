#!/usr/bin/env python3
"""Shapes of the tile's GDS that reach past its outline, as a Tcl list for the top's edge repair."""

import argparse
import re

import klayout.db as db

# Routing layers of the kit's GDS, datatype 0.
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def outline_of(lef_path, macro):
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        raise SystemExit("no SIZE of %s in %s" % (macro, lef_path))
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="gat_tile")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width, height = outline_of(args.lef, args.macro)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro)
    if cell is None:
        raise SystemExit("no cell %s in %s" % (args.macro, args.gds))
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))

    # SHAPES PAST THE OUTLINE
    # Each piece outside the outline, as a box in microns of the tile's own
    # frame; merged first, so that stacked vias give one box a layer.
    lines = []
    counts = []
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            counts.append("%s 0" % name)
            continue
        outside = (db.Region(cell.begin_shapes_rec(index)).merged() - outline).merged()
        boxes = [piece.bbox().to_dtype(layout.dbu) for piece in outside.each()]
        for box in boxes:
            lines.append("  {%s %.4f %.4f %.4f %.4f}" % (name, box.left, box.bottom, box.right, box.top))
        counts.append("%s %d" % (name, len(boxes)))

    with open(args.output, "w") as out:
        out.write("# Written by eco/release13/tile_edges.py from %s.\n" % args.gds)
        out.write("set tile_edge_outline {%.4f %.4f}\n" % (width, height))
        out.write("set tile_edge_shapes {\n%s\n}\n" % "\n".join(lines))
    print("shapes past the outline of %s (%.3f x %.3f um): %s" % (args.macro, width, height, ", ".join(counts)))


if __name__ == "__main__":
    main()
