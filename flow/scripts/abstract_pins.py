#!/usr/bin/env python3
"""Cut a block abstract's obstructions back around its signal pins.

A wire of the parent that ends on a pin has an end-of-line keep-out
(LEF58_EOLKEEPOUT) beside and ahead of its end. Behind the pin the block's
own wire of the same net goes on, and the abstract shows it as obstruction,
so the keep-out would reach it wherever the parent's wire ends. Each pin's
layer is therefore cleared of obstruction over the pin, the keep-out's side
extension either side of it and its forward extension past the pin's inner
end, each one grid step more. Other nets of the block lie at least a
spacing from the pin, so the clearing takes at most a grid step or two of
their obstruction, and the pocket that it leaves holds no other wire with
its spacing.

Where LAYERS are named, the obstruction on each of them becomes one
rectangle over the whole block: the parent then lays no wire of its own on
those layers over the block, not even where the abstract shows a gap near
the edge, since a gap that keeps the LEF's spacing can still break a rule of
the layout deck (a corner-to-corner spacing on M3 between a top wire and the
tile's own via, run base-signoff-1).

usage: abstract_pins.py TECH_LEF BLOCK_LEF [LAYERS]
LAYERS is a comma-separated list, such as M1,M2,M3,M4. The block's LEF is
rewritten in place.
"""

import math
import re
import sys


def keep_outs(tech_path):
    """End-of-line width, side and forward extension of each routing
    layer's keep-out, in um."""
    rules = {}
    text = open(tech_path).read()
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        found = re.search(r"EOLKEEPOUT\s+([\d.]+)\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block.group(2))
        if found:
            rules[block.group(1)] = (float(found.group(1)), float(found.group(3)), float(found.group(4)))
    grid = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
    return rules, float(grid.group(1)) if grid else 0.001


def beyond(value, grid):
    """One grid step past the rule's extension rounded up to the grid, so
    that what is left of the obstruction does not even touch the keep-out."""
    return round((math.ceil(value / grid - 1e-6) + 1) * grid, 6)


def minus(rect, cut):
    """Pieces of rect outside cut."""
    x1, y1, x2, y2 = rect
    c1, d1, c2, d2 = cut
    if c1 >= x2 or c2 <= x1 or d1 >= y2 or d2 <= y1:
        return [rect]
    pieces = []
    if d1 > y1:
        pieces.append((x1, y1, x2, d1))
    if d2 < y2:
        pieces.append((x1, d2, x2, y2))
    low, high = max(y1, d1), min(y2, d2)
    if c1 > x1:
        pieces.append((x1, low, c1, high))
    if c2 < x2:
        pieces.append((c2, low, x2, high))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def facing(piece, pin_rects, rule, grid):
    """A piece narrower than the end-of-line width has line ends of its
    own, whose keep-out must not reach a pin either: such a piece, left by
    the cut or by the abstract's splitting of its obstruction, goes."""
    width, side, forward = rule
    side, forward = beyond(side, grid), beyond(forward, grid)
    x1, y1, x2, y2 = piece
    reach = []
    if x2 - x1 < width:
        reach.append((x1 - side, y1 - forward, x2 + side, y2 + forward))
    if y2 - y1 < width:
        reach.append((x1 - forward, y1 - side, x2 + forward, y2 + side))
    for c1, d1, c2, d2 in reach:
        for p1, q1, p2, q2 in pin_rects:
            if c1 < p2 and p1 < c2 and d1 < q2 and q1 < d2:
                return True
    return False


def main():
    tech_path, lef_path = sys.argv[1:3]
    covered = [name for name in (sys.argv[3] if len(sys.argv) > 3 else "").split(",") if name]
    rules, grid = keep_outs(tech_path)
    lines = open(lef_path).read().splitlines()

    size = next(re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
                if re.match(r"\s*SIZE\s", line))
    width, height = float(size.group(1)), float(size.group(2))

    # PINS
    cuts = {}
    pins = {}
    pin = use = layer = None
    count = 0
    for line in lines:
        if re.match(r"\s*PIN\s", line):
            pin, use = line.split()[1], "SIGNAL"
        elif pin and re.match(r"\s*USE\s", line):
            use = line.split()[1]
        elif pin and re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
        elif pin and re.match(r"\s*LAYER\s", line):
            layer = line.split()[1]
        elif pin and use in ("SIGNAL", "CLOCK") and re.match(r"\s*RECT\s", line):
            x1, y1, x2, y2 = map(float, line.split()[1:5])
            if layer not in rules:
                sys.exit(f"abstract_pins: pin {pin} on {layer}, which has no end-of-line keep-out rule")
            side, forward = (beyond(value, grid) for value in rules[layer][1:])
            if y1 <= 0:
                cut = (x1 - side, y1, x2 + side, y2 + forward)
            elif y2 >= height:
                cut = (x1 - side, y1 - forward, x2 + side, y2)
            elif x1 <= 0:
                cut = (x1, y1 - side, x2 + forward, y2 + side)
            elif x2 >= width:
                cut = (x1 - forward, y1 - side, x2, y2 + side)
            else:
                sys.exit(f"abstract_pins: pin {pin} does not touch the block's edge")
            cuts.setdefault(layer, []).append(cut)
            pins.setdefault(layer, []).append((x1, y1, x2, y2))
            count += 1
    if not count:
        sys.exit("abstract_pins: no signal pin found")

    # OBSTRUCTIONS
    out = ["# Obstructions cleared around the signal pins by the layers' end-of-line",
           "# keep-out" + (", and " + ", ".join(covered) + " covered whole" if covered else "")
           + ", written by flow/scripts/abstract_pins.py from the abstract."]
    in_obs = False
    layer = None
    removed = added = 0
    done = set()
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        elif in_obs and re.match(r"\s*LAYER\s", line):
            layer = line.split()[1]
            if layer in covered:
                indent = line[:len(line) - len(line.lstrip())]
                out.append(line)
                out.append(indent + "  RECT  0 0 " + f"{width:g} {height:g}" + " ;")
                done.add(layer)
                continue
        elif in_obs and layer in covered and re.match(r"\s*RECT\s", line):
            removed += 1
            continue
        elif in_obs and layer in cuts and re.match(r"\s*RECT\s", line):
            indent = line[:len(line) - len(line.lstrip())]
            pieces = [tuple(map(float, line.split()[1:5]))]
            for cut in cuts[layer]:
                pieces = [part for piece in pieces for part in minus(piece, cut)]
            pieces = [piece for piece in pieces if not facing(piece, pins[layer], rules[layer], grid)]
            if len(pieces) != 1 or pieces[0] != tuple(map(float, line.split()[1:5])):
                removed += 1
                added += len(pieces)
                for piece in pieces:
                    out.append(indent + "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in piece) + " ;")
                continue
        out.append(line)
    missing = [name for name in covered if name not in done]
    if missing:
        sys.exit(f"abstract_pins: the abstract has no obstruction on {', '.join(missing)} to cover")
    open(lef_path, "w").write("\n".join(out) + "\n")
    print(f"abstract_pins: {count} pin shapes, {removed} obstruction rectangles cut or covered, {added} pieces kept"
          + (f", {', '.join(covered)} covered whole" if covered else ""))


if __name__ == "__main__":
    main()
