#!/usr/bin/env python3
"""Netlist edits of the release 1.3 ECO of the top (the register block's resets).

Reads release 1.2's routed top (netlist and DEF) and the synthesized patch
(gat_regs_reset_patch) and writes the edits as a Tcl plan for the layout
ECO, which eco/release12/eco_top.tcl carries out:

* every load of the fabric reset synchronizer's output inside the register
  block moves to regs_rst_n, the output's registered copy, in the same
  polarity, and the block's HREADYOUT and HRESP pass through the patch;
* the core side's kept write and its send take the patch's next states, and
  the held word's load enable takes the patch's, which the resets gate.

Cells that the edits leave without a load are removed. The plan stops with
an error where a net or a pin cannot be told, so that no guess reaches the
layout.

usage: eco_plan_top.py NETLIST_1_2.v DEF_1_2.def PATCH.v --lef LEF... --liberty LIB... -o PLAN.tcl
       eco_plan_top.py SYNTH_1_2.v - PATCH.v --lef LEF... --liberty LIB... --verilog ECO_SYNTH.v

The second form applies the same edits to release 1.2's synthesized top,
which has neither placement nor scan, for the ECO's equivalence chain.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "release12"))
import netlist_sim  # noqa: E402
from netlist_sim import fail  # noqa: E402
from eco_plan_top import BLOCK, BUFFER, INVERTER, Top, def_locations, odb_name, verilog_name, write_list  # noqa: E402

PREFIX = "eco13_"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
PATTERNS = 8192


class Planner:
    def __init__(self, netlist, simulation, locations):
        self.top = Top(netlist, simulation)
        self.netlist = netlist
        self.sim = simulation
        self.locations = locations
        self.rewire = []

    def register(self, name):
        """The one instance of an RTL register bit (NAME$_...); the tie cells
        that the flow names after a flop's constant pins are not it."""
        matches = [inst for inst in self.netlist.instances
                   if inst.startswith(name + "$_") and not self.top.cell(inst).startswith("TIE")]
        if len(matches) != 1:
            fail(f"{len(matches)} instances hold register {name}")
        return matches[0]

    def place(self, inst):
        if not self.locations or inst not in self.locations:
            return None
        return self.locations[inst]

    def copies(self, register):
        """The nets that carry a register's value through buffers and
        inverters, each with True where it is the value itself (the flops
        have QN alone)."""
        net = self.top.pin(self.register(register), "QN")
        return [(copy, not same) for copy, same in self.top.through_buffers(net)]

    def nearest(self, nets, anchor):
        """Of nets, the one whose driver stands nearest the anchor cell."""
        if not nets:
            return None
        point = self.place(anchor)
        if point is None:
            return nets[0]

        def distance(net):
            driver = self.place(self.sim.driver[net][0])
            return abs(driver[0] - point[0]) + abs(driver[1] - point[1]) if driver else 1 << 60

        return min(nets, key=lambda net: (distance(net), net))

    def source(self, register, true, anchor):
        nets = [net for net, polarity in self.copies(register) if polarity == true]
        net = self.nearest(nets, anchor)
        if net is None:
            fail(f"no copy of {register} in {'true' if true else 'inverted'} polarity")
        return net

    def value(self, register):
        return ~self.sim.values[self.top.pin(self.register(register), "QN")] & self.sim.mask

    def nets_of(self, vector):
        """Nets that carry a vector of the simulation, and those that carry
        its inverse."""
        mask = self.sim.mask
        true = sorted(net for net, value in self.sim.values.items() if value == vector and not net.startswith("1'b"))
        inverse = sorted(net for net, value in self.sim.values.items()
                         if value == (~vector & mask) and not net.startswith("1'b"))
        return true, inverse

    def reaches_only(self, inst, targets):
        """Whether every load after a cell's outputs, through buffers and
        inverters, is one of the target pins."""
        nets = list(self.sim.outputs_of(inst))
        seen = set()
        found = False
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.outputs:
                return False
            for load, pin in self.sim.loads[net]:
                cell = self.top.cell(load)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    nets += self.sim.outputs_of(load)
                elif (load, pin) in targets:
                    found = True
                else:
                    return False
        return found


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
    locations = def_locations(args.def_file) if args.def_file != "-" else None
    plan = Planner(netlist, simulation, locations)
    top = plan.top
    patch = netlist_sim.Netlist(args.patch)
    port_nets = {}
    new_output_nets = {}

    # FABRIC SIDE
    # The synchronizer output's loads, other than its registered copy's D
    # and the scan chain, are gates of the register block: each moves to the
    # copy of regs_rst_n of its polarity that stands nearest it.
    sync = plan.register("u_fabric_reset_sync.stage2")
    regs = plan.register("regs_rst_n")
    moved = 0
    for net, true in plan.copies("u_fabric_reset_sync.stage2"):
        for inst, pin in simulation.loads[net]:
            cell = top.cell(inst)
            if BUFFER.match(cell) or INVERTER.match(cell):
                continue
            if inst == regs and pin == "D":
                continue
            if inst not in simulation.combinational:
                if pin == "SI":
                    continue
                fail(f"{inst}/{pin} takes the synchronizer output straight into a register or block")
            plan.rewire.append((inst, pin, plan.source("regs_rst_n", true, inst)))
            moved += 1
    if not moved:
        fail("no gate reads the synchronizer output")

    # HREADYOUT and HRESP leave the rewired block through the patch, ahead
    # of any buffer in front of the port.
    for port, patch_in, patch_out in (("ahb_hreadyout", "ready_regs", "hreadyout"), ("ahb_hresp", "resp_regs", "hresp")):
        net = port
        while True:
            inst, pin = simulation.driver.get(net, (None, None))
            if inst is None:
                fail(f"{port} has no driver")
            if len(simulation.loads[net]) > (0 if net == port else 1):
                fail(f"{net} on the way to {port} has other loads")
            if not BUFFER.match(top.cell(inst)):
                break
            buffer_input = [item for item in top.netlist.instances[inst][1].items()
                            if simulation.direction(top.cell(inst), item[0]) != "OUTPUT"]
            if len(buffer_input) != 1:
                fail(f"buffer {inst} has {len(buffer_input)} inputs")
            previous = buffer_input[0][1]
            if previous == net:
                fail(f"buffer {inst} loops")
            load_pin = (inst, buffer_input[0][0])
            net = previous
        if net == port:
            new_net = PREFIX + patch_in
            plan.rewire.append((inst, pin, new_net))
            port_nets[patch_in] = new_net
            port_nets[patch_out] = port
        else:
            new_net = PREFIX + patch_out
            plan.rewire.append((load_pin[0], load_pin[1], new_net))
            port_nets[patch_in] = net
            new_output_nets[patch_out] = new_net
        port_nets.setdefault("anchor_" + patch_out, inst)
    fabric_anchor = port_nets.pop("anchor_hreadyout")
    port_nets.pop("anchor_hresp")

    # error_second takes the rewired block's next state only while HREADY
    # is low, so that an error's first cycle that the fall cuts short has no
    # second.
    error_second = plan.register("u_regs.error_second")
    port_nets["error_first"] = top.pin(error_second, "D")
    port_nets["hready"] = "ahb_hready"
    new_output_nets["error_second_next"] = PREFIX + "error_second_next"
    plan.rewire.append((error_second, "D", PREFIX + "error_second_next"))
    port_nets["sync_reset"] = plan.source("u_fabric_reset_sync.stage2", False, fabric_anchor)
    port_nets["regs_reset"] = plan.source("regs_rst_n", False, fabric_anchor)
    port_nets["phase_valid_n"] = plan.source("u_regs.phase_valid", False, fabric_anchor)
    port_nets["error_second_n"] = plan.source("u_regs.error_second", False, fabric_anchor)

    # CORE SIDE
    # The final revision's kept write also holds back the next word, so its
    # load enable leaves the kept one out; its held word has an address.
    final = any(name.startswith("u_regs_core.cfg_addr[") for name in netlist.instances)
    toggle = plan.value("u_regs_core.u_write_toggle.stage2")
    ack = plan.value("u_regs_core.write_ack")
    control = plan.value("u_regs.write_control")
    waiting = plan.value("u_regs_core.cfg_waiting")
    take_any = (toggle ^ ack) & ~control & simulation.mask
    if final:
        take_any &= ~waiting
    enable, enable_inverse = plan.nets_of(take_any)
    if not enable:
        fail("no net carries the held word's load enable")
    valid_flop = plan.register("u_regs_core.cfg_valid")
    waiting_flop = plan.register("u_regs_core.cfg_waiting")
    port_nets["take_any"] = plan.nearest(enable, valid_flop)
    ready = simulation.mask
    for tile in range(6):
        ready &= plan.value(f"u_batch.seen_idle[{tile}]")
    # Where synthesis kept only the inverse of tiles_ready, an inverter of
    # the patch's own makes it.
    extra_cells = []
    ready_nets, clearing_nets = plan.nets_of(ready)
    if ready_nets:
        port_nets["tiles_ready"] = plan.nearest(ready_nets, valid_flop)
    elif clearing_nets:
        port_nets["tiles_ready"] = PREFIX + "tiles_ready"
        extra_cells.append((PREFIX + "tiles_ready_inv", INVERTER_CELL,
                            {"A": plan.nearest(clearing_nets, valid_flop), "Y": PREFIX + "tiles_ready"}))
    else:
        fail("no net carries tiles_ready or its inverse")
    port_nets["core_reset"] = plan.source("regs_core_rst_n", False, valid_flop)
    port_nets["fabric_seen"] = plan.source("u_regs_core.u_fabric_reset.stage2", False, valid_flop)
    port_nets["cfg_waiting_n"] = plan.source("u_regs_core.cfg_waiting", False, valid_flop)

    # The held word's registers read the enable through their input muxes:
    # each load whose output reaches only those registers' D moves to the
    # patch's take, or its inverse to hold.
    words = [name for name in netlist.instances
             if re.match(r"^u_regs_core\.cfg_(data|addr)\[\d+\]\$", name)]
    targets = {(name, "D") for name in words}
    data_moved = 0
    enable_pins = {}
    for nets, patch_out in ((enable, "take"), (enable_inverse, "hold")):
        for net in nets:
            for copy, same in top.through_buffers(net):
                for inst, pin in simulation.loads[copy]:
                    cell = top.cell(inst)
                    if BUFFER.match(cell) or INVERTER.match(cell):
                        continue
                    out = patch_out if same else ("hold" if patch_out == "take" else "take")
                    if enable_pins.setdefault((inst, pin), out) != out:
                        fail(f"{inst}/{pin} reads the enable in both polarities")
    for (inst, pin), out in sorted(enable_pins.items()):
        if inst in simulation.combinational and plan.reaches_only(inst, targets):
            new_output_nets[out] = PREFIX + out
            plan.rewire.append((inst, pin, PREFIX + out))
            data_moved += 1
    if not data_moved:
        fail("no load of the held word's enable reaches its registers alone")
    for flop, patch_out in ((valid_flop, "cfg_valid_next"), (waiting_flop, "cfg_waiting_next")):
        new_output_nets[patch_out] = PREFIX + patch_out
        plan.rewire.append((flop, "D", PREFIX + patch_out))

    # PATCH CELLS
    cells = []
    connections = []

    def net_of(patch_net):
        if patch_net in port_nets:
            return port_nets[patch_net]
        if patch_net in new_output_nets:
            return new_output_nets[patch_net]
        if patch_net in patch.inputs:
            fail(f"patch input {patch_net} has no net in the top")
        return PREFIX + "net" + re.sub(r"\W", "_", patch_net)

    for name, (cell, pins) in sorted(patch.instances.items()):
        if cell not in functions:
            fail(f"patch cell {name} ({cell}) is not combinational")
        new_name = PREFIX + re.sub(r"\W", "_", name).strip("_")
        cells.append((new_name, cell))
        for pin, net in pins.items():
            connections.append((new_name, pin, net_of(net)))
    for name, cell, pins in extra_cells:
        cells.append((name, cell))
        for pin, net in pins.items():
            connections.append((name, pin, net))
    for port in patch.outputs:
        if not any(net == net_of(port) for inst, pin, net in connections
                   if simulation.direction(dict(cells)[inst], pin) == "OUTPUT"):
            fail(f"patch output {port} is driven by no patch cell")
    unused = [port for port in patch.outputs if net_of(port).startswith(PREFIX)
              and not any(net == net_of(port) for _, _, net in plan.rewire)]
    if unused:
        fail(f"patch outputs {unused} have no load in the top")

    # UNLOADED CELLS
    # Old cells whose outputs nothing reads any more, a few rounds deep. A
    # cell that had no load before the ECO is not its to remove.
    loads = collections.defaultdict(set)
    for net, pins in simulation.loads.items():
        loads[net] = set(pins)
    for inst, pin, net in plan.rewire:
        old = top.netlist.instances[inst][1][pin]
        if simulation.direction(top.cell(inst), pin) != "OUTPUT":
            loads[old].discard((inst, pin))
            loads[net].add((inst, pin))
    for inst, pin, net in connections:
        if simulation.direction(dict(cells)[inst], pin) != "OUTPUT":
            loads[net].add((inst, pin))
    removed = set()
    driven_anew = {net for inst, pin, net in plan.rewire if simulation.direction(top.cell(inst), pin) == "OUTPUT"}
    while True:
        dead = set()
        for inst in simulation.combinational - removed:
            outputs = simulation.outputs_of(inst)
            if all(not loads[net] and net not in netlist.outputs and net not in driven_anew for net in outputs) \
                    and any(simulation.loads[net] for net in outputs):
                dead.add(inst)
        if not dead:
            break
        removed |= dead
        for inst in dead:
            cell, pins = top.netlist.instances[inst]
            for pin, net in pins.items():
                if simulation.direction(cell, pin) != "OUTPUT":
                    loads[net].discard((inst, pin))
    plan.rewire = [item for item in plan.rewire if item[0] not in removed]
    new_nets = {net for _, _, net in connections + plan.rewire if net.startswith(PREFIX)}
    summary = (f"{len(cells)} cells, {len(new_nets)} new nets, {moved} synchronizer loads moved to regs_rst_n, "
               f"{data_moved} held word enable pins moved, {len(plan.rewire)} pins moved in all, "
               f"{len(removed)} cells left without a load removed ({'final' if final else 'base'} revision)")
    if args.verilog:
        write_verilog(args.netlist, args.verilog, cells, connections, plan.rewire, new_nets, removed)
        print(f"eco_plan_top: {summary}, written to {args.verilog}")
        for inst in sorted(removed):
            print(f"eco_plan_top: removed {inst} ({top.cell(inst)})")
        return

    # SEED LOCATIONS
    # Each new cell starts at the mean place of the drivers of the old nets
    # that it reads and of the old pins that it drives; cells among new ones
    # only are averaged from those, a few rounds.
    old_points = collections.defaultdict(list)
    for net in port_nets.values():
        driver = simulation.driver.get(net)
        if driver and driver[0] in locations and not BLOCK.match(top.cell(driver[0])):
            old_points[net].append(locations[driver[0]])
    for inst, pin, net in plan.rewire:
        if inst in locations:
            old_points[net].append(locations[inst])
    members = collections.defaultdict(list)
    for inst, pin, net in connections:
        members[net].append(inst)
    seeds = {}
    for _ in range(8):
        for name, _ in cells:
            points = []
            for inst, pin, net in connections:
                if inst != name:
                    continue
                points += old_points.get(net, [])
                points += [seeds[other] for other in members[net] if other != name and other in seeds]
            if points:
                seeds[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for name, _ in cells:
        if name not in seeds:
            fail(f"patch cell {name} has no old net to take a place from")

    dead_nets = sorted({net for inst in removed for net in top.netlist.instances[inst][1].values()
                        if not loads[net] and net not in netlist.inputs and net not in netlist.outputs
                        and not net.startswith("1'b")
                        and (simulation.driver.get(net, (None,))[0] in removed or net not in simulation.driver)})
    with open(args.output, "w") as out:
        out.write("# Generated by eco/release13/eco_plan_top.py from release 1.2's routed top and the\n")
        out.write("# synthesized patch; do not edit.\n")
        write_list(out, "eco_port_nets", [f"{{{port}}} {{{net}}}" for port, net in sorted(port_nets.items())])
        write_list(out, "eco_new_nets", [f"{{{net}}}" for net in sorted(new_nets)])
        write_list(out, "eco_cells", [f"{{{{{name}}} {master} {seeds[name][0]} {seeds[name][1]}}}" for name, master in cells])
        write_list(out, "eco_connections", [f"{{{{{inst}}} {pin} {{{net}}}}}" for inst, pin, net in connections])
        write_list(out, "eco_rewire", [f"{{{{{odb_name(inst)}}} {pin} {{{net}}}}}" for inst, pin, net in plan.rewire])
        write_list(out, "eco_removed", [f"{{{odb_name(inst)}}}" for inst in sorted(removed)])
        write_list(out, "eco_dead_nets", [f"{{{odb_name(net)}}}" for net in dead_nets])
        # Removed cells go first, and then the nets that they alone used.
        out.write("foreach name $eco_removed {\n")
        out.write("  set inst [[ord::get_db_block] findInst $name]\n")
        out.write("  if {$inst eq \"NULL\"} {\n")
        out.write("    utl::error FLW 970 \"No instance $name to remove.\"\n")
        out.write("  }\n")
        out.write("  odb::dbInst_destroy $inst\n")
        out.write("}\n")
        out.write("foreach name $eco_dead_nets {\n")
        out.write("  set net [[ord::get_db_block] findNet $name]\n")
        out.write("  if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n")
        out.write("    odb::dbNet_destroy $net\n")
        out.write("  }\n")
        out.write("}\n")
    print(f"eco_plan_top: {summary}")
    for inst in sorted(removed):
        print(f"eco_plan_top: removed {inst} ({top.cell(inst)})")


def write_verilog(source, target, cells, connections, rewire, new_nets, removed):
    """The synthesized netlist with the patch's cells and nets added, the
    moved pins on their new nets and the removed cells left out."""
    text = open(source).read()
    moves = collections.defaultdict(list)
    for inst, pin, net in rewire:
        moves[inst].append((pin, net))

    def instance(inst):
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(inst)).replace("\\ ", "\\s*")
                             + r"(\s*\()(.*?)(\);\n?)", re.M | re.S)
        match = pattern.search(text)
        if not match:
            fail(f"instance {inst} not found in {source}")
        return match

    for inst in removed:
        match = instance(inst)
        text = text[:match.start()] + text[match.end():]
    for inst, pin_moves in moves.items():
        match = instance(inst)
        body = match.group(3)
        for pin, net in pin_moves:
            body, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin,
                                  lambda m: m.group(1) + verilog_name(net).strip() + m.group(2), body)
            if count != 1:
                fail(f"pin {inst}/{pin} found {count} times in {source}")
        text = text[:match.start(3)] + body + text[match.end(3):]
    header = re.search(r"^module\b.*?\);\n", text, re.M | re.S)
    if not header:
        fail(f"no module header in {source}")
    wires = [f"  wire {verilog_name(net).strip()};" for net in sorted(new_nets)]
    text = text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():]
    added = ["  // release 1.3 ECO: the register block's reset patch (eco/release13/eco_plan_top.py)"]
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
