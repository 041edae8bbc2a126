#!/usr/bin/env python3
"""What the release 1.2 ECO changed in the routed top, from the DEFs before
and after: instances added, removed, resized and moved (fill apart, tiles
included), nets routed again with the layers of their new wiring, and the
share of the start left as it was. Prints a summary and writes the figures
as JSON for the record's tables. Exits 1 on a DEF it cannot read.

usage: eco_record_top.py START.def ECO.def RECORD.json
"""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "release11"))
from eco_record import FILL, layers, read_def, routing, wire_length  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_cells, start_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])

    start_logic = {name: value for name, value in start_cells.items() if not FILL.match(name)}
    eco_logic = {name: value for name, value in eco_cells.items() if not FILL.match(name)}
    common = set(start_logic) & set(eco_logic)
    added = sorted(set(eco_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(eco_logic))
    resized = sorted(name for name in common if start_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in common
                   if start_logic[name][0] == eco_logic[name][0] and start_logic[name][1:] != eco_logic[name][1:])
    unchanged = len(start_logic) - len(removed) - len(resized) - len(moved)
    tiles = sorted(name for name, value in start_logic.items() if value[0] == "gat_tile")
    tiles_kept = sum(1 for name in tiles if eco_logic.get(name) == start_logic[name])
    fill_start = {name: value for name, value in start_cells.items() if FILL.match(name)}
    fill_eco = {name: value for name, value in eco_cells.items() if FILL.match(name)}
    fill_kept = sum(1 for name, value in fill_start.items() if fill_eco.get(name) == value)

    routed_start = {name: routing(text) for name, text in start_nets.items() if routing(text)}
    routed_eco = {name: routing(text) for name, text in eco_nets.items() if routing(text)}
    new_nets = sorted(set(routed_eco) - set(routed_start))
    rerouted = sorted(name for name in set(routed_start) & set(routed_eco) if routed_start[name] != routed_eco[name])
    lost = sorted(set(routed_start) - set(routed_eco))
    net_layers = {name: sorted(layers(routed_eco[name])) for name in new_nets + rerouted}
    layer_count = {}
    for found in net_layers.values():
        for layer in found:
            layer_count[layer] = layer_count.get(layer, 0) + 1
    kept_nets = len(routed_start) - len(rerouted) - len(lost)
    length_start = sum(wire_length(text) for text in routed_start.values())
    length_kept = sum(wire_length(routed_start[name]) for name in routed_start
                      if name in routed_eco and routed_eco[name] == routed_start[name])

    record = {
        "instances_start": len(start_logic), "instances_eco": len(eco_logic),
        "added": added, "removed": removed, "resized": resized, "moved": moved, "unchanged": unchanged,
        "added_masters": {name: eco_logic[name][0] for name in added},
        "resized_masters": {name: [start_logic[name][0], eco_logic[name][0]] for name in resized},
        "tiles": len(tiles), "tiles_kept": tiles_kept,
        "fill_start": len(fill_start), "fill_eco": len(fill_eco), "fill_kept": fill_kept,
        "routed_start": len(routed_start), "routed_eco": len(routed_eco),
        "new_nets": new_nets, "rerouted": rerouted, "lost": lost, "net_layers": net_layers,
        "layer_count": layer_count,
        "nets_unchanged_pct": 100.0 * kept_nets / len(routed_start),
        "placement_unchanged_pct": 100.0 * unchanged / len(start_logic),
        "wire_unchanged_pct": 100.0 * length_kept / max(length_start, 1),
    }
    with open(sys.argv[3], "w") as out:
        json.dump(record, out, indent=1, sort_keys=True)

    print(f"instances, fill apart: {len(start_logic)} before, {len(eco_logic)} after")
    print(f"  added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, "
          f"unchanged {unchanged} ({record['placement_unchanged_pct']:.3f}%)")
    print(f"  tiles in place: {tiles_kept} of {len(tiles)}")
    print(f"fill cells: {len(fill_start)} before, {len(fill_eco)} after, {fill_kept} in the same place")
    print(f"routed nets: {len(routed_start)} before, {len(routed_eco)} after")
    print(f"  new {len(new_nets)}, routed again {len(rerouted)}, no longer routed {len(lost)}")
    print("  nets with wiring on each layer: "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())) or "none"))
    print(f"  wiring unchanged: {record['nets_unchanged_pct']:.3f}% of the start's routed nets, "
          f"{record['wire_unchanged_pct']:.3f}% of its wire length")
    for title, names in (("removed", removed), ("resized", resized), ("moved", moved),
                         ("routed again", rerouted), ("no longer routed", lost)):
        if names:
            shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
            print(f"{title}: {shown}")


if __name__ == "__main__":
    main()
