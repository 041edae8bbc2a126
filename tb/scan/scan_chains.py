#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
RESET_PORT = re.compile(r"rst_n$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.order = []       # port names as declared
        self.ranges = {}      # every vector, ports and wires
        self.instances = []   # (cell, name, {pin: [bits]})
        self.aliases = {}     # assigned bit -> source bit


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def bits(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1], ","):
            result.extend(bits(module, part))
        return result
    if re.match(r"^\d*'[bhd]", expression):
        width = int(expression.split("'")[0] or 1)
        value = int(expression.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[expression.split("'")[1][0]])
        return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
    if expression.startswith("\\"):
        return [clean(expression)]
    match = re.match(r"^([\w$]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    match = re.match(r"^([\w$]+)\s*\[(\d+)\]$", expression)
    if match:
        return ["%s[%s]" % (match.group(1), match.group(2))]
    if expression in module.ranges:
        msb, lsb = module.ranges[expression]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (expression, index) for index in range(msb, lsb + step, step)]
    return [expression]


def parse(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(clean(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind, names = declaration.group(1), [clean(name) for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.ports[name] = (kind,) + module.ranges.get(name, (None, None))
                        module.order.append(name)
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if assign:
                for target, source in zip(bits(module, assign.group(1)), bits(module, assign.group(2))):
                    module.aliases[target] = source
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise NetlistError("%s: cannot read statement '%s'" % (path, statement[:80]))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", instance.group(3)):
                pins[pin.group(1)] = bits(module, pin.group(2))
            module.instances.append((instance.group(1), clean(instance.group(2)), pins))
        modules[module.name] = module


def index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for cell, name, pins in module.instances:
                sub = self.modules.get(cell)
                for pin, nets in pins.items():
                    if sub is not None:
                        if sub.ports.get(pin, ("",))[0] != "output":
                            continue
                        for net, port_bit in zip(nets, port_bits(sub, pin)):
                            drivers[net] = (cell, name, pins, port_bit)
                    elif pin in OUTPUT_PINS:
                        drivers[nets[0]] = (cell, name, pins, pin)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def clock(self, module, net):
        """Input port that clocks a pin, through buffers, inverters and clock gates."""
        drivers = self.driver_map(module)
        for _ in range(200):
            net = module.aliases.get(net, net)
            if net.split("[")[0] in module.ports and module.ports[net.split("[")[0]][0] == "input":
                return net
            if net not in drivers:
                raise NetlistError("%s: clock net %s has no driver" % (module.name, net))
            cell, name, pins, pin = drivers[net]
            if cell.startswith("ICG"):
                net = pins["CLK"][0]
            elif re.match(r"^(BUF|HB|INV|CKINV)", cell):
                net = pins["A"][0]
            else:
                raise NetlistError("%s: clock net %s is driven by %s %s" % (module.name, net, cell, name))
        raise NetlistError("%s: clock path of %s is too deep" % (module.name, net))

    def chain(self, module, out_bit):
        """Walk back from an output bit to the input bit that feeds it."""
        key = (module.name, out_bit)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module)
        flops, rising, inverted, latches, clocks, falling_late = 0, 0, 0, 0, set(), False
        elements = []
        net = out_bit
        while True:
            net = module.aliases.get(net, net)
            base = net.split("[")[0]
            if base in module.ports and module.ports[base][0] == "input":
                break
            if net not in drivers:
                raise NetlistError("%s: chain to %s stops at net %s, which has no driver" % (module.name, out_bit, net))
            cell, name, pins, pin = drivers[net]
            if cell in self.modules:
                sub = self.chain(self.modules[cell], pin)
                flops += sub["flops"]
                rising += sub["rising"]
                latches += sub["latches"]
                inverted ^= sub["inverted"]
                for sub_clock in sub["clocks"]:
                    bus = sub_clock.split("[")[0]
                    connected = pins[bus][port_bits(self.modules[cell], bus).index(sub_clock)]
                    clocks.add(self.clock(module, connected))
                elements.append(name)
                input_bits = port_bits(self.modules[cell], sub["from"].split("[")[0])
                net = pins[sub["from"].split("[")[0]][input_bits.index(sub["from"])]
            elif cell.startswith("SDF") and pin == "QN":
                falling = cell.startswith("SDFL")
                if not falling and flops > rising:
                    falling_late = True
                flops += 1
                rising += 0 if falling else 1
                inverted ^= 1
                clocks.add(self.clock(module, pins["CLK"][0]))
                elements.append(name)
                net = pins["SI"][0]
            elif re.match(r"^(DLL|DHL)", cell) and pin == "Q":
                latches += 1
                clocks.add(self.clock(module, pins["CLK"][0]))
                net = pins["D"][0]
            elif re.match(r"^(BUF|HB)", cell):
                net = pins["A"][0]
            elif cell.startswith("INV") or cell.startswith("CKINV"):
                # Repair may use any inverter on a long scan wire, the
                # clock-tree inverters (CKINVDC) among them.
                inverted ^= 1
                net = pins["A"][0]
            else:
                raise NetlistError("%s: chain to %s passes %s %s" % (module.name, out_bit, cell, name))
            if len(elements) > 10 ** 6:
                raise NetlistError("%s: chain to %s loops" % (module.name, out_bit))
        if falling_late:
            raise NetlistError("%s: chain to %s has a falling-edge flop behind a rising-edge one" % (module.name, out_bit))
        result = {"from": net, "to": out_bit, "flops": flops, "rising": rising, "inverted": inverted,
                  "latches": latches, "clocks": clocks, "first": elements[-1] if elements else "",
                  "last": elements[0] if elements else ""}
        self.memo[key] = result
        return result

    def scan_flops(self, module):
        count = 0
        for cell, name, pins in module.instances:
            if cell.startswith("SDF"):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(self.modules[cell])
        return count


def damage(path, out_path, victim, new_net):
    """Copy a netlist with the scan input of one flop moved to another net."""
    with open(path) as handle:
        text = handle.read()
    escaped = re.escape(victim) if not re.search(r"[^\w]", victim) else re.escape("\\" + victim) + r"\s"
    match = re.search(r"\b\w+\s+" + escaped + r"\s*\(", text)
    if not match:
        raise NetlistError("cannot find instance %s in %s" % (victim, path))
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed = re.sub(r"\.SI\(([^()]*)\)", lambda _: ".SI(%s)" % new_net, statement, count=1)
    with open(out_path, "w") as handle:
        handle.write(text[:match.start()] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist and write the table that the scan shift testbench includes.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--include", required=True, help="table for the testbench")
    parser.add_argument("--damage", help="also write a copy of the first netlist with one scan input moved")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            parse(path, modules)
        if arguments.top not in modules:
            raise NetlistError("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
        top = modules[arguments.top]
        tracer = Tracer(modules)
        chains = []
        for port in top.order:
            if top.ports[port][0] == "output" and port.startswith("scan_out"):
                for out_bit in port_bits(top, port):
                    chains.append(tracer.chain(top, out_bit))
        if not chains:
            raise NetlistError("%s has no scan outputs" % top.name)
        chains.sort(key=lambda chain: index(chain["to"]))
        clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
        for chain in chains:
            if len(chain["clocks"]) != 1:
                raise NetlistError("chain %s -> %s has clocks %s" % (chain["from"], chain["to"], sorted(chain["clocks"])))
            if not chain["from"].startswith("scan_in"):
                raise NetlistError("chain to %s starts at %s, not at a scan input" % (chain["to"], chain["from"]))
        starts = [chain["from"] for chain in chains]
        if len(set(starts)) != len(starts):
            raise NetlistError("two scan outputs share a scan input")
        on_chains = sum(chain["flops"] for chain in chains)
        total = tracer.scan_flops(top)
        if on_chains != total:
            raise NetlistError("%d scan flops, %d of them on chains" % (total, on_chains))
    except NetlistError as error:
        print("SCAN TRACE FAIL: %s" % error)
        return 1

    print("%-12s %-12s %-6s %7s %7s %7s %s" % ("scan in", "scan out", "clock", "flops", "latches", "invert", "first .. last"))
    for chain in chains:
        print("%-12s %-12s %-6s %7d %7d %7d %s .. %s" % (chain["from"], chain["to"], next(iter(chain["clocks"])),
              chain["flops"], chain["latches"], chain["inverted"], chain["first"], chain["last"]))
    print("%d scan flops, all on chains" % total)

    in_width = len(port_bits(top, "scan_in"))
    out_width = len(port_bits(top, "scan_out"))
    connections = []
    for port in top.order:
        direction = top.ports[port][0]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(".%s(%s)" % (port, "'1" if RESET_PORT.search(port) else "'0"))
        else:
            connections.append(".%s()" % port)
    with open(arguments.include, "w") as handle:
        handle.write("// Written by tb/scan/scan_chains.py from %s.\n" % " ".join(arguments.netlists))
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int IN_WIDTH = %d;\n" % in_width)
        handle.write("localparam int OUT_WIDTH = %d;\n" % out_width)
        handle.write("localparam int CLOCKS = %d;\n" % len(clocks))
        for key, values in (
                ("CHAIN_IN", [index(chain["from"]) for chain in chains]),
                ("CHAIN_OUT", [index(chain["to"]) for chain in chains]),
                ("FLOPS", [chain["flops"] for chain in chains]),
                ("CYCLES", [chain["rising"] for chain in chains]),
                ("INVERT", [chain["inverted"] for chain in chains]),
                ("CLOCK", [clocks.index(next(iter(chain["clocks"]))) for chain in chains])):
            handle.write("localparam int %s [CHAINS] = '{%s};\n" % (key, ", ".join(str(value) for value in values)))
        handle.write("localparam string CLOCK_NAME [CLOCKS] = '{%s};\n" % ", ".join('"%s"' % clock for clock in clocks))
        handle.write("`define SCAN_CLOCKS(clocks) %s\n" % ", ".join(
            "%s = clocks[%d]" % (clock, number) for number, clock in enumerate(clocks)))
        handle.write("`define SCAN_DUT %s dut (%s);\n" % (top.name, ", ".join(connections)))

    if arguments.damage:
        try:
            victim, new_net = pick_victim(tracer, top, chains[0])
            damage(arguments.netlists[0], arguments.damage, victim, new_net)
        except NetlistError as error:
            print("SCAN TRACE FAIL: %s" % error)
            return 1
        print("damaged copy %s: scan input of %s moved to %s" % (arguments.damage, victim, new_net))
    return 0


def pick_victim(tracer, module, chain):
    """A flop in the middle of a chain of the top module, and the net that
    feeds the flop before it, so that one flop drops out of the chain."""
    drivers = tracer.driver_map(module)
    order = []
    net = chain["to"]
    while True:
        net = module.aliases.get(net, net)
        if module.ports.get(net.split("[")[0], ("",))[0] == "input":
            break
        cell, name, pins, pin = drivers[net]
        if cell.startswith("SDF"):
            order.append((name, pins["SI"][0]))
            net = pins["SI"][0]
        elif "A" in pins:
            net = pins["A"][0]
        elif "D" in pins:
            net = pins["D"][0]
        else:
            raise NetlistError("the first chain of %s leaves the module; damage a flop of its own" % module.name)
    if len(order) < 3:
        raise NetlistError("chain to %s is too short to damage" % chain["to"])
    middle = len(order) // 2
    return order[middle][0], order[middle + 1][1]


if __name__ == "__main__":
    sys.exit(main())
