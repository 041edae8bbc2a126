#!/usr/bin/env python3
"""What an ECO changed in a routed layout, from the DEFs before and after.

Prints instances added, removed, resized and moved (fill cells apart), the
nets whose wiring changed and the layers of their new wiring, and the
share of the start's placement and wiring left as it was. Exits 1 on a DEF
it cannot read.

usage: eco_record.py START.def ECO.def
"""
import re
import sys

FILL = re.compile(r"^(FILLER_|TAP_|PHY_)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            if current:
                nets[current] = "".join(text)
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), (int(match.group(4)), int(match.group(5))), match.group(6))
            elif re.match(r"\s*-\s", line):
                sys.exit(f"eco_record: unread component line in {path}: {line.strip()}")
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                if current:
                    nets[current] = "".join(text)
                current = match.group(1).replace("\\", "")
                text = [line[match.end():]]
            else:
                text.append(line)
    if not components or not nets:
        sys.exit(f"eco_record: no components or nets in {path}")
    return components, nets


def routing(text):
    """The wiring statements of a net, without its pin list."""
    index = text.find("+ ROUTED")
    return text[index:] if index >= 0 else ""


def layers(text):
    found = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", text):
        found.add(match.group(1))
    return found


def wire_length(text):
    total = 0
    for statement in re.split(r"\bNEW\b|\+ ROUTED", text):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous:
                px, py = previous
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
                total += abs(x - px) + abs(y - py)
            else:
                x = int(x) if x != "*" else 0
                y = int(y) if y != "*" else 0
            previous = (x, y)
    return total


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_cells, start_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(name)}

    start_logic = logic(start_cells)
    eco_logic = logic(eco_cells)
    added = sorted(set(eco_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(eco_logic))
    resized = sorted(name for name in set(start_logic) & set(eco_logic) if start_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in set(start_logic) & set(eco_logic)
                   if start_logic[name][0] == eco_logic[name][0] and start_logic[name][1:] != eco_logic[name][1:])
    unchanged = len(start_logic) - len(removed) - len(resized) - len(moved)
    fill_start = {name: value for name, value in start_cells.items() if FILL.match(name)}
    fill_eco = {name: value for name, value in eco_cells.items() if FILL.match(name)}
    fill_kept = sum(1 for name, value in fill_start.items() if fill_eco.get(name) == value)

    routed_start = {name: routing(text) for name, text in start_nets.items() if routing(text)}
    routed_eco = {name: routing(text) for name, text in eco_nets.items() if routing(text)}
    new_nets = sorted(set(routed_eco) - set(routed_start))
    rerouted = sorted(name for name in set(routed_start) & set(routed_eco) if routed_start[name] != routed_eco[name])
    lost = sorted(set(routed_start) - set(routed_eco))
    touched_layers = set()
    for name in new_nets + rerouted:
        touched_layers |= layers(routed_eco[name])
    kept_nets = len(routed_start) - len(rerouted) - len(lost)
    length_start = sum(wire_length(text) for text in routed_start.values())
    length_kept = sum(wire_length(routed_start[name]) for name in routed_start
                      if name in routed_eco and routed_eco[name] == routed_start[name])

    print(f"instances, fill apart: {len(start_logic)} before, {len(eco_logic)} after")
    print(f"  added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, unchanged {unchanged}")
    print(f"  placement unchanged: {100.0 * unchanged / len(start_logic):.3f}% of release 1.0's instances")
    print(f"fill cells: {len(fill_start)} before, {len(fill_eco)} after, {fill_kept} in the same place")
    print(f"routed nets: {len(routed_start)} before, {len(routed_eco)} after")
    print(f"  new {len(new_nets)}, routed again {len(rerouted)}, no longer routed {len(lost)}")
    print(f"  layers of the new and rerouted wiring: {', '.join(sorted(touched_layers)) or 'none'}")
    print(f"  wiring unchanged: {100.0 * kept_nets / len(routed_start):.3f}% of release 1.0's routed nets, "
          f"{100.0 * length_kept / max(length_start, 1):.3f}% of its wire length")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("routed again", rerouted), ("no longer routed", lost)):
        if names:
            shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
            print(f"{title}: {shown}")


if __name__ == "__main__":
    main()
