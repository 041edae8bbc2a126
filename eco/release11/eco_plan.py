#!/usr/bin/env python3
"""Netlist edits of the release 1.1 ECO of a tile.

Reads release 1.0's routed tile (netlist and DEF) and the synthesized patch
(gat_edge_choice_patch), finds the nets that the patch's ports take and the
pins that its outputs must drive, and writes them as a Tcl plan for the
layout ECO (eco_tile.tcl). It stops with an error where a pin cannot be
told to one side, so that no guess reaches the layout.

usage: eco_plan.py NETLIST_1_0.v DEF_1_0.def PATCH.v LEF... -o PLAN.tcl
       eco_plan.py SYNTH_1_0.v - PATCH.v LEF... --verilog ECO_SYNTH.v

The second form applies the same edits to release 1.0's synthesized
netlist, which has neither placement nor scan, and writes the netlist that
sign-off's equiv check compares with the ECO'd layout.
"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DLL|DHL|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PREFIX = "eco11_"


def parse_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def pin_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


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
    return locations


class Design:
    def __init__(self, instances, directions):
        self.instances = instances
        self.directions = directions
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions.get(cell, {}).get(pin) == "OUTPUT"]

    def reached(self, name, pin):
        """Registers and clock gates (name, pin) that a load pin reaches forward."""
        cell = self.instances[name][0]
        if SEQUENTIAL.match(cell):
            return {(name, pin)}
        found = set()
        for net in self.output_nets(name):
            if net not in self.memo:
                self.memo[net] = set()
                result = set()
                for load in self.loads[net]:
                    result |= self.reached(*load)
                self.memo[net] = result
            found |= self.memo[net]
        return found

    def flop(self, pattern):
        matches = [name for name in self.instances if re.match(pattern, name)]
        if len(matches) != 1:
            sys.exit(f"eco_plan: {len(matches)} instances match {pattern}")
        return matches[0]


def odb_name(name):
    """A netlist name as the database keeps it: brackets that are part of a
    name, not a bus index, are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


def write_verilog(source, target, cells, connections, rewire, new_nets):
    """The synthesized netlist with the patch's cells and nets added and the
    moved pins on their new nets."""
    text = open(source).read()
    moves = {}
    for inst, pin, net in rewire:
        moves.setdefault(inst, []).append((pin, net))
    for inst, pin_moves in moves.items():
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(inst)).replace("\\ ", "\\s*")
                             + r"(\s*\()(.*?)(\);)", re.M | re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"eco_plan: instance {inst} not found in {source}")
        body = match.group(3)
        for pin, net in pin_moves:
            body, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin, lambda m: m.group(1) + verilog_name(net).strip() + m.group(2), body)
            if count != 1:
                sys.exit(f"eco_plan: pin {inst}/{pin} found {count} times in {source}")
        text = text[:match.start(3)] + body + text[match.end(3):]
    # Nets are declared ahead of any use, right after the module header.
    header = re.search(r"^module\b.*?\);\n", text, re.M | re.S)
    if not header:
        sys.exit(f"eco_plan: no module header in {source}")
    wires = [f"  wire {verilog_name(net).strip()};" for net in sorted(new_nets)]
    text = text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():]
    added = ["  // release 1.1 ECO: the edge choice's patch (eco/release11/eco_plan.py)"]
    pins = {}
    for inst, pin, net in connections:
        pins.setdefault(inst, []).append(f".{pin}({verilog_name(net).strip()})")
    for name, master in cells:
        added.append(f"  {master} {verilog_name(name)}({', '.join(pins[name])});")
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"eco_plan: no endmodule in {source}")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    with open(target, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("patch")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("-o", "--output")
    parser.add_argument("--verilog")
    args = parser.parse_args()
    if bool(args.output) == bool(args.verilog):
        sys.exit("eco_plan: give either -o PLAN.tcl or --verilog ECO.v")

    directions = pin_directions(args.lefs)
    design = Design(parse_netlist(args.netlist), directions)
    locations = def_locations(args.def_file) if args.def_file != "-" else None
    patch = parse_netlist(args.patch)

    def qn(pattern):
        return design.instances[design.flop(pattern)][1]["QN"]

    def fifo(entry, bit):
        return rf"^u_src\.u_edges\.fifo\[{entry}\]\[{bit}\]\$"

    # INPUT PORTS
    # Every input is a flop's QN, so the patch takes each value inverted.
    port_nets = {}
    for bit in range(16):
        port_nets[f"head_n[{bit}]"] = qn(fifo(0, bit))
        port_nets[f"second_n[{bit}]"] = qn(fifo(1, bit))
    for bit in range(4):
        port_nets[f"count_n[{bit}]"] = qn(rf"^u_src\.u_edges\.fifo_count\[{bit}\]\$")
    for name in ("spare_valid", "marker_phase", "hold", "next_valid"):
        port_nets[f"{name}_n"] = qn(rf"^u_src\.u_issue\.{name}\$")
    for bit in range(3):
        port_nets[f"marker_index_n[{bit}]"] = qn(rf"^u_src\.u_issue\.marker_index\[{bit}\]\$")

    anchor = design.flop(r"^u_src\.u_issue\.spare_valid\$")
    anchor_cell, anchor_pins = design.instances[anchor]
    port_nets["clk"] = anchor_pins["CLK"]
    anchor_xy = locations[anchor] if locations else (0, 0)

    # The source side's reset register drives a buffer tree; its QN is the
    # reset, active high. The patch takes the net of that polarity whose
    # driver stands nearest the issue stage.
    reset_flop = design.flop(r"^rst_src_n\$")
    start = design.instances[reset_flop][1]["QN"]
    candidates = []
    queue = [(start, True)]
    seen = set()
    while queue:
        net, active_high = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if active_high:
            driver = design.driver[net][0]
            if locations:
                candidates.append((abs(locations[driver][0] - anchor_xy[0]) + abs(locations[driver][1] - anchor_xy[1]), net))
            else:
                candidates.append((0 if net == start else 1, net))
        for name, pin in design.loads[net]:
            cell = design.instances[name][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                for out in design.output_nets(name):
                    queue.append((out, active_high != bool(INVERTER.match(cell))))
    port_nets["reset"] = min(candidates)[1]

    # OUTPUT PORTS
    # Entry 0's flops feed their own hold path and the issue stage; only the
    # issue stage's pins move to picked_n. Entry 1's flops feed their own
    # hold path and entry 0's shift; only the latter moves to shift_n.
    def side(name, pin):
        groups = set()
        for register, _ in design.reached(name, pin):
            match = re.match(r"u_src\.u_edges\.fifo\[(\d)\]", register)
            if match:
                groups.add("entry" + match.group(1))
            elif register.startswith("u_src.u_issue."):
                groups.add("issue")
            else:
                groups.add(register)
        return groups

    rewire = []
    new_output_nets = {}
    for bit in range(16):
        for port, entry, wanted, kept in (("picked_n", 0, "issue", "entry0"), ("shift_n", 1, "entry0", "entry1")):
            if port == "picked_n" and bit > 13:
                continue
            net = qn(fifo(entry, bit))
            moved = 0
            for name, pin in design.loads[net]:
                if pin == "SI":
                    continue
                groups = side(name, pin)
                if groups == {wanted}:
                    new_net = f"{PREFIX}{port}_{bit}"
                    rewire.append((name, pin, new_net))
                    new_output_nets[f"{port}[{bit}]"] = new_net
                    moved += 1
                elif groups != {kept}:
                    sys.exit(f"eco_plan: {name}/{pin} on {net} reaches {sorted(groups)}")
            if moved == 0:
                sys.exit(f"eco_plan: no pin of {net} goes to {wanted}")

    # PATCH CELLS
    # The patch's flops keep their RTL names under the issue stage and
    # become scan flops, spliced into the chain ahead of the anchor flop.
    cells = []
    connections = []
    new_nets = set(new_output_nets.values())

    def net_of(patch_net):
        if patch_net in port_nets:
            return port_nets[patch_net]
        if patch_net in new_output_nets:
            return new_output_nets[patch_net]
        if re.match(r"^(picked_n|shift_n)\[", patch_net):
            sys.exit(f"eco_plan: patch output {patch_net} has no load in the tile")
        name = PREFIX + "net" + re.sub(r"\W", "_", patch_net)
        new_nets.add(name)
        return name

    scan = "SI" in anchor_pins
    flops = []
    for name, (cell, pins) in sorted(patch.items()):
        if cell.startswith("DFF"):
            new_name = "u_src.u_issue." + (odb_name(name) if args.output else name)
            cells.append((new_name, SCAN_FLOP if scan else cell))
            flops.append(new_name)
        else:
            new_name = PREFIX + re.sub(r"\W", "_", name).strip("_")
            cells.append((new_name, cell))
        for pin, net in pins.items():
            connections.append((new_name, pin, net_of(net)))

    if args.verilog:
        write_verilog(args.netlist, args.verilog, cells, connections, rewire, new_nets)
        print(f"eco_plan: {len(cells)} cells, {len(new_nets)} new nets, {len(rewire)} pins moved, "
              f"reset from {port_nets['reset']}, written to {args.verilog}")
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
    # Each new cell starts at the mean place of the old cells on its nets,
    # clock, reset and scan enable left out; cells among new ones only are
    # averaged from those, a few rounds. Legalization then finds the sites.
    skip = {port_nets["clk"], port_nets["reset"], scan_enable}
    members = collections.defaultdict(list)
    for inst, pin, net in connections:
        if net not in skip:
            members[net].append(inst)
    for inst, pin, net in rewire:
        members[net].append(inst)
    seeds = {}
    for round_ in range(6):
        for name, _ in cells:
            points = []
            for inst, pin, net in connections:
                if inst != name or net in skip:
                    continue
                for other in members[net]:
                    if other in locations and other not in seeds:
                        points.append(locations[other])
                    elif other in seeds and other != name:
                        points.append(seeds[other])
                if net in design.loads or net in design.driver:
                    for other, _ in design.loads[net] + ([design.driver[net]] if net in design.driver else []):
                        if other in locations:
                            points.append(locations[other])
            if points:
                seeds[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for name, _ in cells:
        seeds.setdefault(name, anchor_xy)

    with open(args.output, "w") as out:
        out.write("# Generated by eco/release11/eco_plan.py from release 1.0's routed tile and the\n")
        out.write("# synthesized patch; do not edit.\n")
        out.write(f"set eco_port_nets {{\n")
        for port, net in sorted(port_nets.items()):
            out.write(f"  {{{port}}} {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(new_nets):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master in cells:
            x, y = seeds[name]
            out.write(f"  {{{{{name}}} {master} {x} {y}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for inst, pin, net in connections:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewire {\n")
        for inst, pin, net in rewire:
            out.write(f"  {{{{{odb_name(inst)}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
    print(f"eco_plan: {len(cells)} cells ({len(flops)} scan flops), {len(new_nets)} new nets, "
          f"{len(rewire)} pins moved, reset from {port_nets['reset']}, chain ahead of {anchor}")


if __name__ == "__main__":
    main()
