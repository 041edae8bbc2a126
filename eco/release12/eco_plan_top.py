#!/usr/bin/env python3
"""Netlist edits of the release 1.2 ECO of the top (the dealer's queue cap).

Reads release 1.1's routed top (netlist and DEF) and the synthesized patch
(gat_dealer_cap_patch), finds the nets that the patch's ports take and the
pins that its outputs must drive, and writes them as a Tcl plan for the
layout ECO (eco_top.tcl). It stops with an error where a pin cannot be told
to one side, so that no guess reaches the layout.

usage: eco_plan_top.py NETLIST_1_1.v DEF_1_1.def PATCH.v --lef LEF... --liberty LIB... -o PLAN.tcl
       eco_plan_top.py SYNTH_1_1.v - PATCH.v --lef LEF... --liberty LIB... --verilog ECO_SYNTH.v

The second form applies the same edits to release 1.1's synthesized top,
which has neither placement nor scan, and writes the netlist that the ECO's
equivalence chain compares with the RTL and with the ECO'd layout.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402
from netlist_sim import fail  # noqa: E402

TILES = 6
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
BLOCK = re.compile(r"^(gat_tile|fakeregfile)")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PREFIX = "eco12_"
PATTERNS = 8192


def def_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(4)), int(match.group(5)))
    if not locations:
        fail(f"no placed component in {path}")
    return locations


def odb_name(name):
    """A netlist name as the database keeps it: brackets that are part of a
    name, not a bus index, are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


class Top:
    def __init__(self, netlist, simulation):
        self.netlist = netlist
        self.sim = simulation

    def register(self, name):
        """The one instance of an RTL register bit (NAME$_...)."""
        matches = [inst for inst in self.netlist.instances if inst.startswith(name + "$_")]
        if len(matches) != 1:
            fail(f"{len(matches)} instances hold register {name}")
        return matches[0]

    def pin(self, inst, pin):
        net = self.netlist.instances[inst][1].get(pin)
        if net is None:
            fail(f"{inst} has no {pin}")
        return net

    def cell(self, inst):
        return self.netlist.instances[inst][0]

    def value(self, net):
        return self.sim.values[net]

    def through_buffers(self, net):
        """The nets that carry net's value through buffers and inverters,
        each with its polarity (True where equal)."""
        found = []
        queue = [(net, True)]
        seen = set()
        while queue:
            current, same = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append((current, same))
            for inst, pin in self.sim.loads[current]:
                cell = self.cell(inst)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    for out in self.sim.outputs_of(inst):
                        queue.append((out, same != bool(INVERTER.match(cell))))
        return found


def nearest(candidates, locations, anchor):
    """The candidate net whose driver stands nearest the anchor."""
    if not locations:
        return candidates[0][1]
    ax, ay = locations[anchor]
    return min(candidates, key=lambda item: (abs(item[0][0] - ax) + abs(item[0][1] - ay), item[1]))[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output")
    parser.add_argument("--verilog")
    args = parser.parse_args()
    if bool(args.output) == bool(args.verilog):
        fail("give either -o PLAN.tcl or --verilog ECO.v")

    directions = netlist_sim.lef_directions(args.lef)
    functions = netlist_sim.liberty_functions(args.liberty)
    netlist = netlist_sim.Netlist(args.netlist)
    simulation = netlist_sim.Simulation(netlist, directions, functions, PATTERNS, {"scan_en": 0})
    top = Top(netlist, simulation)
    locations = def_locations(args.def_file) if args.def_file != "-" else None
    patch = netlist_sim.Netlist(args.patch)

    def located(net):
        driver = simulation.driver.get(net)
        if not locations or not driver or driver[0] not in locations:
            return (0, 0)
        return locations[driver[0]]

    # INPUT PORTS
    # Registers hold their values inverted on QN, so the patch takes history,
    # the head beat and ends_ahead inverted. dealt is history[0]'s D, the
    # good edges that this cycle deals to each tile.
    port_nets = {}
    anchor = top.register("u_dealer.history[0][0]")
    port_nets["clk"] = top.pin(anchor, "CLK")
    for delay in range(3):
        for bit in range(4 * TILES):
            port_nets[f"history_n[{24 * delay + bit}]"] = top.pin(top.register(f"u_dealer.history[{delay}][{bit}]"), "QN")
    for bit in range(4 * TILES):
        port_nets[f"dealt[{bit}]"] = top.pin(top.register(f"u_dealer.history[0][{bit}]"), "D")
    used = {net for _, pins in patch.instances.values() for net in pins.values()}
    for bit in range(256):
        if f"beat_n[{bit}]" in used:
            port_nets[f"beat_n[{bit}]"] = top.pin(top.register(f"u_ingress.head_data[{bit}]"), "QN")
    for bit in range(11):
        port_nets[f"ends_ahead_n[{bit}]"] = top.pin(top.register(f"u_batch.ends_ahead[{bit}]"), "QN")

    # Each tile's src_level, from its pin or from the buffered copy whose
    # driver stands nearest the dealer.
    for tile in range(TILES):
        for bit in range(10):
            net = top.pin(f"u_tile_{tile}", f"src_level[{bit}]")
            copies = [(located(copy), copy) for copy, same in top.through_buffers(net) if same]
            port_nets[f"level[{10 * tile + bit}]"] = nearest(copies, locations, anchor)

    # The dealer's reset register drives a buffer tree; its QN is the reset,
    # active high, taken where its driver stands nearest the dealer.
    reset = top.pin(top.register("dealer_rst_n"), "QN")
    copies = [(located(copy), copy) for copy, same in top.through_buffers(reset) if same]
    port_nets["reset"] = nearest(copies, locations, anchor)

    # A tile's beat_ok is a gate whose three inputs carry its three beat
    # credit flops' QN, directly or through buffers, and whose output is 1
    # only when all three are 1. Repair may have cloned it: every such gate
    # is taken, and the patch's input is the first.
    no_credit = {}
    for tile in range(TILES):
        credits = [top.pin(top.register(f"u_dealer.beat_credits[{3 * tile + bit}]"), "QN") for bit in range(3)]
        bit_of = {}
        for bit, net in enumerate(credits):
            for copy, same in top.through_buffers(net):
                if same:
                    bit_of[copy] = bit
        found = []
        for inst in sorted({inst for net in bit_of for inst, _ in simulation.loads[net]}):
            cell, pins = top.netlist.instances[inst]
            if cell not in functions:
                continue
            inputs = {pin: net for pin, net in pins.items() if simulation.direction(cell, pin) != "OUTPUT"}
            if len(inputs) != 3 or sorted(bit_of.get(net, -1) for net in inputs.values()) != [0, 1, 2]:
                continue
            for pin, function in functions[cell].items():
                truth = []
                for combination in range(8):
                    values = {input_pin: -1 if (combination >> bit_of[net]) & 1 else 0
                              for input_pin, net in inputs.items()}
                    truth.append(function(values) & 1)
                if truth == [0] * 7 + [1]:
                    found.append(pins[pin])
        if not found:
            fail(f"tile {tile}: no gate forms beat credits at zero from {credits}")
        no_credit[tile] = found
        port_nets[f"no_credit[{tile}]"] = found[0]

    # OUTPUT PORTS
    # beat_ok feeds the tile choice, the rest of a split beat and the end
    # beat; only the choice takes the cap. The choice reads it only while no
    # split beat is due and the head beat is a source or edge beat, the other
    # two only outside that. Each load pin is given to one side by the
    # patterns of a random simulation in which it is observable: a pin seen
    # on both sides, or on neither, stops the plan. A buffer or inverter of
    # beat_ok whose loads all go to the choice is itself moved to the cap's
    # output, so that no cell is left without a load.
    second = ~top.value(top.pin(top.register("u_dealer.second"), "QN")) & simulation.mask
    kind_high = ~top.value(top.pin(top.register("u_ingress.head_data[255]"), "QN")) & simulation.mask
    choosing = ~second & ~kind_high & simulation.mask
    rewire = []
    new_output_nets = {}
    counts = collections.Counter()

    def side(tile, net, inst, pin):
        if inst not in simulation.combinational:
            fail(f"{inst}/{pin} takes beat_ok of tile {tile} straight into a register or block")
        seen = simulation.observable(inst, pin)
        inside = bin(seen & choosing).count("1")
        outside = bin(seen & ~choosing).count("1")
        if inside and outside:
            fail(f"{inst}/{pin} on {net} is seen by the choice ({inside} patterns) and elsewhere ({outside})")
        if not inside and not outside:
            fail(f"{inst}/{pin} on {net} is seen in none of {PATTERNS} patterns")
        return "choice" if inside else "kept"

    def sides(tile, net, same, seen_nets):
        """Each load below a net of beat_ok with its side, and the sides met."""
        if net in seen_nets:
            fail(f"beat_ok of tile {tile} loops through {net}")
        seen_nets.add(net)
        found = []
        for inst, pin in simulation.loads[net]:
            cell = top.cell(inst)
            if BUFFER.match(cell) or INVERTER.match(cell):
                below = []
                for out in simulation.outputs_of(inst):
                    below += sides(tile, out, same != bool(INVERTER.match(cell)), seen_nets)
                met = {entry[3] for entry in below}
                found.append((inst, pin, same, met.pop() if len(met) == 1 else "mixed", below))
            else:
                found.append((inst, pin, same, side(tile, net, inst, pin), []))
        return found

    def move(tile, entries):
        for inst, pin, same, where, below in entries:
            if where == "choice":
                port = f"no_room[{tile}]" if same else f"room[{tile}]"
                new_net = PREFIX + re.sub(r"\W", "_", port).strip("_")
                rewire.append((inst, pin, new_net))
                new_output_nets[port] = new_net
                counts["moved"] += 1
            elif where == "mixed":
                move(tile, below)
            else:
                counts["kept"] += 1

    for tile in range(TILES):
        seen_nets = set()
        for gate_output in no_credit[tile]:
            move(tile, sides(tile, gate_output, True, seen_nets))
        if not any(port in new_output_nets for port in (f"no_room[{tile}]", f"room[{tile}]")):
            fail(f"no load of beat_ok of tile {tile} goes to the choice")

    # PATCH CELLS
    # The patch's flops keep their RTL names under the dealer and become
    # scan flops, spliced into the chain ahead of the anchor flop.
    cells = []
    connections = []
    new_nets = set(new_output_nets.values())

    def net_of(patch_net):
        if patch_net in port_nets:
            return port_nets[patch_net]
        if patch_net in new_output_nets:
            return new_output_nets[patch_net]
        if patch_net in patch.inputs:
            fail(f"patch input {patch_net} has no net in the top")
        name = PREFIX + "net" + re.sub(r"\W", "_", patch_net)
        new_nets.add(name)
        return name

    anchor_pins = top.netlist.instances[anchor][1]
    scan = "SI" in anchor_pins
    flops = []
    for name, (cell, pins) in sorted(patch.instances.items()):
        if cell.startswith("DFF"):
            rtl_name = "u_dealer." + name
            new_name = odb_name(rtl_name) if args.output else rtl_name
            cells.append((new_name, SCAN_FLOP if scan else cell))
            flops.append(new_name)
        else:
            new_name = PREFIX + re.sub(r"\W", "_", name).strip("_")
            cells.append((new_name, cell))
        for pin, net in pins.items():
            connections.append((new_name, pin, net_of(net)))

    # Patch cells whose outputs nothing reads, such as the inverter of an
    # output that no load takes, are left out, a few rounds deep.
    while True:
        master_of = dict(cells)

        def is_output(inst, pin):
            return simulation.direction(master_of[inst], pin) == "OUTPUT"

        read = {net for inst, pin, net in connections if not is_output(inst, pin)} | {net for _, _, net in rewire}
        driven = collections.defaultdict(list)
        for inst, pin, net in connections:
            if is_output(inst, pin):
                driven[inst].append(net)
        dead = {name for name, nets in driven.items()
                if all(net.startswith(PREFIX) and net not in read for net in nets)}
        if not dead:
            break
        cells = [(name, master) for name, master in cells if name not in dead]
        connections = [item for item in connections if item[0] not in dead]
        flops = [name for name in flops if name not in dead]
        counts["swept"] += len(dead)
    new_nets = {net for _, _, net in connections + rewire if net.startswith(PREFIX)}

    summary = (f"{len(cells)} cells ({len(flops)} flops, {counts['swept']} unused left out), {len(new_nets)} new nets, "
               f"{len(rewire)} pins moved to the cap ({counts['kept']} left on beat_ok), reset from {port_nets['reset']}")
    if args.verilog:
        write_verilog(args.netlist, args.verilog, cells, connections, rewire, new_nets)
        print(f"eco_plan_top: {summary}, written to {args.verilog}")
        return

    scan_in = anchor_pins["SI"]
    scan_enable = anchor_pins["SE"]
    previous = scan_in
    for name in flops:
        connections.append((name, "SE", scan_enable))
        connections.append((name, "SI", previous))
        previous = [net for inst, pin, net in connections if inst == name and pin == "QN"][0]
    rewire.append((anchor, "SI", previous))

    # SEED LOCATIONS
    # Each new cell starts at the mean place of the drivers of the old nets
    # that it reads and of the old pins that it drives, clock, reset and scan
    # enable left out; cells among new ones only are averaged from those, a
    # few rounds. Legalization then finds the sites. A net driven by a tile
    # counts at its load nearest the anchor, since a block's place is its
    # corner and its pins lie along the spine.
    skip = {port_nets["clk"], port_nets["reset"], scan_enable}
    old_points = collections.defaultdict(list)
    anchor_x, anchor_y = locations[anchor]

    def standard(inst):
        return inst in locations and not BLOCK.match(top.cell(inst))

    for net in port_nets.values():
        driver = simulation.driver.get(net)
        if driver and standard(driver[0]):
            old_points[net].append(locations[driver[0]])
            continue
        placed = [locations[inst] for inst, _ in simulation.loads[net] if standard(inst)]
        if placed:
            old_points[net].append(min(placed, key=lambda point: abs(point[0] - anchor_x) + abs(point[1] - anchor_y)))
    for inst, pin, net in rewire:
        if inst in locations:
            old_points[net].append(locations[inst])
    members = collections.defaultdict(list)
    for inst, pin, net in connections:
        if net not in skip:
            members[net].append(inst)
    seeds = {}
    for _ in range(8):
        for name, _ in cells:
            points = []
            for inst, pin, net in connections:
                if inst != name or net in skip:
                    continue
                points += old_points.get(net, [])
                points += [seeds[other] for other in members[net] if other != name and other in seeds]
            if points:
                seeds[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for name, _ in cells:
        seeds.setdefault(name, locations[anchor])

    # The dealer's own registers and the choice's pins stand within a few
    # tens of microns, and the cap's flops feed the choice within the same
    # cycle. Seeds are held to that core, 10 um around it, so that cells
    # pulled towards a far tile's src_level do not string the cap along the
    # spine; the tile's value then crosses once, on its own net.
    core = [point for port, net in port_nets.items()
            if re.match(r"(history_n|dealt|ends_ahead_n|no_credit)\[", port) for point in old_points.get(net, [])]
    core += [locations[inst] for inst, _, _ in rewire if inst in locations]
    margin = 10000
    low_x = min(point[0] for point in core) - margin
    high_x = max(point[0] for point in core) + margin
    low_y = min(point[1] for point in core) - margin
    high_y = max(point[1] for point in core) + margin
    for name, (x, y) in seeds.items():
        seeds[name] = (min(max(x, low_x), high_x), min(max(y, low_y), high_y))

    with open(args.output, "w") as out:
        out.write("# Generated by eco/release12/eco_plan_top.py from release 1.1's routed top and the\n")
        out.write("# synthesized patch; do not edit.\n")
        write_list(out, "eco_port_nets", [f"{{{port}}} {{{net}}}" for port, net in sorted(port_nets.items())])
        write_list(out, "eco_new_nets", [f"{{{net}}}" for net in sorted(new_nets)])
        write_list(out, "eco_cells", [f"{{{{{name}}} {master} {seeds[name][0]} {seeds[name][1]}}}" for name, master in cells])
        write_list(out, "eco_connections", [f"{{{{{inst}}} {pin} {{{net}}}}}" for inst, pin, net in connections])
        write_list(out, "eco_rewire", [f"{{{{{odb_name(inst)}}} {pin} {{{net}}}}}" for inst, pin, net in rewire])
    print(f"eco_plan_top: {summary}, chain ahead of {anchor}")


def write_list(out, name, items):
    out.write(f"set {name} {{\n")
    for item in items:
        out.write(f"  {item}\n")
    out.write("}\n")


def write_verilog(source, target, cells, connections, rewire, new_nets):
    """The synthesized netlist with the patch's cells and nets added and the
    moved pins on their new nets."""
    text = open(source).read()
    moves = collections.defaultdict(list)
    for inst, pin, net in rewire:
        moves[inst].append((pin, net))
    for inst, pin_moves in moves.items():
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(inst)).replace("\\ ", "\\s*")
                             + r"(\s*\()(.*?)(\);)", re.M | re.S)
        match = pattern.search(text)
        if not match:
            fail(f"instance {inst} not found in {source}")
        body = match.group(3)
        for pin, net in pin_moves:
            body, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin,
                                  lambda m: m.group(1) + verilog_name(net).strip() + m.group(2), body)
            if count != 1:
                fail(f"pin {inst}/{pin} found {count} times in {source}")
        text = text[:match.start(3)] + body + text[match.end(3):]
    # Nets are declared ahead of any use, right after the port declarations.
    header = re.search(r"^module\b.*?\);\n", text, re.M | re.S)
    if not header:
        fail(f"no module header in {source}")
    wires = [f"  wire {verilog_name(net).strip()};" for net in sorted(new_nets)]
    text = text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():]
    added = ["  // release 1.2 ECO: the dealer cap's patch (eco/release12/eco_plan_top.py)"]
    pins = collections.defaultdict(list)
    for inst, pin, net in connections:
        pins[inst].append(f".{pin}({verilog_name(net).strip()})")
    for name, master in cells:
        added.append(f"  {master} {verilog_name(name)}({', '.join(pins[name])});")
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"no endmodule in {source}")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
