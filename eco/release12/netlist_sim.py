"""Gate-level netlists of the top for the release 1.2 ECO plan: reading them,
and a bit-parallel simulation of the logic between their registers."""
import collections
import gzip
import random
import re
import sys


def fail(message):
    sys.exit(f"eco_plan_top: {message}")


# NETLIST
def split_items(text):
    """Comma-separated items, with brackets and braces kept whole."""
    items = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def net_bits(token):
    """The nets of a connection, most significant first: a name, a
    constant or a concatenation of them."""
    token = token.strip()
    if token.startswith("{"):
        bits = []
        for item in split_items(token[1:-1]):
            bits += net_bits(item)
        return bits
    constant = re.match(r"^(\d+)'b([01]+)$", token)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    return [net_name(token)]


class Netlist:
    """One flat module: its ports and its cells, each with its pins (a bus
    pin as PIN[i]) and their nets."""

    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not module:
            fail(f"no module in {path}")
        self.name = module.group(1)
        self.inputs = set()
        self.outputs = set()
        body = text[module.end():]
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path} has assign statements, which the plan does not read")
        self.instances = {}
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            cell, name, pins_text = match.groups()
            if cell in ("input", "output", "wire", "inout", "module"):
                continue
            pins = {}
            for item in split_items(pins_text):
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", item, re.S)
                if not pin:
                    fail(f"unread connection {item!r} of {name} in {path}")
                if pin.group(2).strip() == "":
                    continue
                bits = net_bits(pin.group(2))
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = net
            self.instances[net_name(name)] = (cell, pins)


# CELL VIEWS
def lef_directions(paths):
    """Pin directions of every macro of the LEFs, blocks included."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
    return directions


def compile_function(function):
    """A Liberty function as a Python function of a dict of bit vectors."""
    expression = function.strip()
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "(-1)", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([\])])\s+(v\[|\(|~)", r"\1 & \2", expression)
    return eval("lambda v: " + expression)


def liberty_functions(paths):
    """Output functions of the combinational cells of the Liberty files.
    Cells with a register, latch or clock gate are left out."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            if re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.M):
                continue
            outputs = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                block = body[pin.end():]
                end = re.search(r"^\s*pin\s*\(", block, re.M)
                block = block[:end.start()] if end else block
                if re.search(r"direction\s*:\s*output", block):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                    if not function:
                        break
                    outputs[pin.group(1)] = compile_function(function.group(1))
            else:
                if outputs:
                    functions[name] = outputs
    if not functions:
        fail("no cell function in the Liberty files")
    return functions


# SIMULATION
class Simulation:
    """Random states of every register, latch, block output and input port,
    and the logic between them evaluated for all patterns at once, each bit
    of a value being one pattern. Nets in held keep a constant."""

    def __init__(self, netlist, directions, functions, patterns, held, seed=1):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.observed = []
        combinational = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                fail(f"no LEF gives the pins of {cell} ({name})")
            for pin, net in pins.items():
                if self.direction(cell, pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell in functions:
                combinational.add(name)
            else:
                for pin in pins:
                    if self.direction(cell, pin) != "OUTPUT":
                        self.observed.append((name, pin))
        self.combinational = combinational
        for port in netlist.outputs:
            self.observed.append(("<port>", port))

        generator = random.Random(seed)
        self.values = {"1'b0": 0, "1'b1": self.mask}
        for port in sorted(netlist.inputs):
            self.values[port] = generator.getrandbits(patterns)
        for net in sorted(self.driver):
            if self.driver[net][0] not in combinational:
                self.values[net] = generator.getrandbits(patterns)
        for net, value in held.items():
            if net not in self.values:
                fail(f"held net {net} is not an input")
            self.values[net] = self.mask if value else 0
        self.order = self._order()
        self.position = {name: index for index, name in enumerate(self.order)}
        self.evaluate(self.values, self.order)

    def direction(self, cell, pin):
        pins = self.directions[cell]
        return pins.get(pin, pins.get(pin.split("[")[0], "INPUT"))

    def outputs_of(self, name):
        cell, pins = self.netlist.instances[name]
        return [net for pin, net in pins.items() if self.direction(cell, pin) == "OUTPUT"]

    def _order(self):
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for name in sorted(self.combinational):
            cell, pins = self.netlist.instances[name]
            pending = {net for pin, net in pins.items() if self.direction(cell, pin) != "OUTPUT"
                       and net in self.driver and self.driver[net][0] in self.combinational}
            waiting[name] = len(pending)
            for net in pending:
                users[net].append(name)
            if not pending:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.outputs_of(name):
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.combinational):
            fail(f"{len(self.combinational) - len(order)} cells sit on a combinational loop")
        return order

    def evaluate(self, values, order, flipped=None):
        for name in order:
            cell, pins = self.netlist.instances[name]
            inputs = {}
            for pin, net in pins.items():
                if self.direction(cell, pin) == "OUTPUT":
                    continue
                if net not in values:
                    fail(f"net {net} at {name}/{pin} has no driver")
                inputs[pin] = values[net] ^ (self.mask if flipped == (name, pin) else 0)
            for pin, function in self.functions[cell].items():
                if pin in pins:
                    values[pins[pin]] = function(inputs) & self.mask

    def cone(self, name):
        """A combinational cell and the combinational cells after it, in
        evaluation order."""
        reached = {name}
        nets = list(self.outputs_of(name))
        while nets:
            net = nets.pop()
            for load, _ in self.loads[net]:
                if load not in reached and load in self.position:
                    reached.add(load)
                    nets += self.outputs_of(load)
        return sorted(reached, key=self.position.get)

    def observable(self, name, pin):
        """Patterns in which inverting the value that one input pin sees
        changes the input of a register, latch, clock gate, block or output
        port."""
        cone = self.cone(name)
        values = dict(self.values)
        self.evaluate(values, cone, flipped=(name, pin))
        changed = {net for member in cone for net in self.outputs_of(member) if values[net] != self.values[net]}
        seen = 0
        for load_name, load_pin in self.observed:
            net = load_pin if load_name == "<port>" else self.netlist.instances[load_name][1][load_pin]
            if net in changed:
                seen |= values[net] ^ self.values[net]
        return seen
