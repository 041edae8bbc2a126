#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

SYNCHRONIZERS = ["u_fabric_reset_sync", "u_core_reset_sync"]
SCAN_PINS = {"SE", "SI"}
ASAP7_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"

# Kit cells that the RTL instantiates, as boxes with their pin directions.
KIT_BOXES = """(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module DLLx1_ASAP7_75t_R (output Q, input D, input CLK);
endmodule
"""


class Kind:
    """How a cell type passes a dependence: comb cells pass every input to
    every output, the others end it at their checked inputs."""

    def __init__(self, comb, checked=(), follower=False, copy_pins=()):
        self.comb = comb
        self.checked = set(checked)          # inputs that must not depend on a synchronizer
        self.follower = follower             # buffer or inverter
        self.copy_pins = set(copy_pins)      # data inputs that may take a plain copy


# YOSYS RUNS
def run_yosys(script, work, name):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", path], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise RuntimeError("yosys failed (%s):\n%s" % (log, "\n".join(tail)))


def rtl_design(tree, top, boxes, work):
    rtl = os.path.join(tree, "rtl")
    package = os.path.join(rtl, "gat_pkg.sv")
    sources = [package] + sorted(set(glob.glob(os.path.join(rtl, "*.sv"))) - {package})
    sources += sorted(glob.glob(os.path.join(rtl, "models", "*.v")))
    kit = os.path.join(work, "kit_boxes.v")
    with open(kit, "w") as handle:
        handle.write(KIT_BOXES)
    boxed = " ".join("--blackboxed-module %s" % box for box in boxes)
    json_path = os.path.join(work, top + ".json")
    # Memories become flops, and every cell single-bit gates, so that the cone
    # of a flop input is exact to the bit.
    run_yosys("\n".join([
        "read_slang --best-effort-hierarchy %s %s --top %s %s" % (" ".join(sources), kit, top, boxed),
        "hierarchy -top %s" % top,
        "proc",
        "chformal -remove",
        "memory -nomap",
        "memory_map",
        "techmap",
        "opt_clean",
        "flatten",
        "opt_clean",
        "write_json %s" % json_path,
    ]) + "\n", work, "rtl")
    return json_path


def netlist_design(netlist, top, liberty, work):
    json_path = os.path.join(work, top + ".json")
    lines = ["read_liberty -lib %s" % path for path in liberty]
    lines += [
        "read_verilog %s" % netlist,
        "hierarchy -check -top %s" % top,
        "flatten",
        "opt_clean",
        "write_json %s" % json_path,
    ]
    run_yosys("\n".join(lines) + "\n", work, "netlist")
    return json_path


# RTL CELL KINDS
FLOP_DATA = {"D", "E"}


def generic_kind(cell_type, ports):
    if not cell_type.startswith("$_"):
        return None
    match = re.match(r"\$_(\w+?)_", cell_type)
    family = match.group(1) if match else ""
    if family in ("DFF", "DFFE", "ALDFF", "ALDFFE", "DFFSR", "DFFSRE", "DLATCH", "DLATCHSR", "SR"):
        return Kind(False, FLOP_DATA & ports, copy_pins={"D"} if family in ("DFF", "ALDFF") else ())
    if family in ("SDFF", "SDFFE", "SDFFCE"):
        return Kind(False, (FLOP_DATA | {"R"}) & ports)
    return Kind(True, follower=cell_type in ("$_BUF_", "$_NOT_"))


def box_kind(ports, directions):
    checked = [port for port in ports if directions.get(port) == "input"
               and port not in SCAN_PINS and not re.fullmatch(r"h?clk|CLK", port)]
    return Kind(False, checked, copy_pins=["D"] if "D" in checked else ())


# LIBERTY CELL KINDS
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)


def liberty_cells(paths, wanted):
    """Pins, sequential groups and output functions of the wanted cells in
    the files, as dictionaries by cell name. Only the wanted cells' groups
    are parsed, because the timing tables make up most of each file."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell = {"pins": {}, "seq": [], "icg": False}
            cells[name] = cell
            stack = [("cell", name)]
            for match in TOKEN.finditer(text, start.end(), end):
                if match.group(1):
                    group, label = match.group(1), match.group(2).strip().strip('"')
                    stack.append((group, label))
                    if group == "pin" and len(stack) == 2:
                        cell["pins"][label] = {}
                    elif group in ("ff", "latch") and len(stack) == 2:
                        cell["seq"].append({"group": group})
                elif match.group(0) == "}":
                    stack.pop()
                    if not stack:
                        break
                else:
                    key, value = match.group(3), match.group(4).strip().strip('"')
                    if len(stack) == 1 and key == "clock_gating_integrated_cell":
                        cell["icg"] = True
                    elif len(stack) == 2 and stack[-1][0] == "pin":
                        cell["pins"][stack[-1][1]][key] = value
                    elif len(stack) == 2 and stack[-1][0] in ("ff", "latch"):
                        cell["seq"][-1][key] = value
    return cells


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def liberty_kind(cell):
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    if cell["icg"]:
        checked = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"]
        return Kind(False, checked)
    if cell["seq"]:
        data = set()
        for group in cell["seq"]:
            data |= pin_names(group.get("next_state", "")) | pin_names(group.get("data_in", ""))
        checked = (data & set(inputs)) - SCAN_PINS
        return Kind(False, checked, copy_pins=checked)
    functions = [attributes.get("function") for attributes in pins.values()
                 if attributes.get("direction") == "output"]
    if functions and all(functions):
        follower = len(inputs) == 1 and len(functions) == 1 \
            and re.fullmatch(r"\(?!?\s*%s\)?" % re.escape(inputs[0]), functions[0].replace(" ", "")) is not None
        return Kind(True, follower=follower)
    checked = [pin for pin in inputs if pins[pin].get("clock") != "true" and pin not in SCAN_PINS]
    return Kind(False, checked)


# CONE WALK
def public_names(module):
    """The best name of each bit, and every name that it has."""
    names = {}
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if width == 1 else "%s[%d]" % (name, position + offset)
            aliases[bit].append(label)
            best = names.get(bit)
            if best is None or best.count(".") < label.count(".") \
                    or (best.count(".") == label.count(".") and len(label) < len(best)):
                names[bit] = label
    return names, aliases


def walk(module, kinds, sources):
    cells = module["cells"]
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append((name, port))

    def outputs(name):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell["connections"].items() if directions.get(port) == "output"
                for bit in bits if isinstance(bit, int)]

    # Every input of a comb cell reaches all of its outputs. A bit stays a
    # plain copy of the source through buffers and inverters only.
    results = {}
    for source, bits in sources.items():
        parent = {bit: None for bit in bits}
        plain = set(bits)
        queue = collections.deque(bits)
        ends = []
        while queue:
            bit = queue.popleft()
            for name, port in loads[bit]:
                kind = kinds[name]
                if kind.comb:
                    for out in outputs(name):
                        if bit in plain and kind.follower:
                            plain.add(out)
                        if out not in parent:
                            parent[out] = bit
                            queue.append(out)
                elif port in kind.checked:
                    ends.append((name, port, bit, bit in plain and port in kind.copy_pins))
        results[source] = (parent, ends)
    return results


def path_text(parent, bit, names, limit=10):
    labels = []
    while bit is not None:
        label = names.get(bit)
        if label and (not labels or labels[-1] != label):
            labels.append(label)
        bit = parent[bit]
    labels.reverse()
    if len(labels) > limit:
        labels = labels[:limit // 2] + ["..."] + labels[-limit // 2:]
    return " > ".join(labels)


# A flattened cell's name starts with its instance path, and the register is
# the name that its output has in that instance.
def register_name(module, name, names, aliases):
    cell = module["cells"][name]
    plain = name.replace("\\", "")
    scope = None
    if plain.startswith("$flatten"):
        scope = plain[len("$flatten"):].rsplit(".$", 1)[0]
    elif plain.startswith("$"):
        scope = ""
    else:
        scope = plain.rsplit(".", 1)[0] if "." in plain else ""
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) != "output":
            continue
        for bit in bits:
            if not isinstance(bit, int) or bit not in names:
                continue
            label = names[bit]
            if scope is not None:
                own = [alias for alias in aliases[bit]
                       if (alias.startswith(scope + ".") if scope else True)
                       and "." not in alias[len(scope) + 1 if scope else 0:]]
                if own:
                    label = min(own, key=len)
            return re.sub(r"\[\d+\]$", "", label)
    return name


def main():
    parser = argparse.ArgumentParser(
        description="Find flop and box inputs that depend combinationally on a reset synchronizer's output.")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--rtl", metavar="TREE", help="copy of the sources whose rtl/ is elaborated")
    mode.add_argument("--netlist", metavar="FILE", help="gate-level Verilog netlist")
    parser.add_argument("--top", default="gat_top")
    parser.add_argument("--box", action="append", default=[], help="module kept as a black box (RTL)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty of the netlist's cells (default: the ASAP7 SS libraries)")
    parser.add_argument("--box-liberty", action="append", default=[],
                        help="Liberty of a macro in the netlist, read beside the cells' own")
    parser.add_argument("--sync", action="append", default=[], help="synchronizer instance")
    parser.add_argument("--work", required=True, help="folder for the elaborated design")
    arguments = parser.parse_args()
    synchronizers = arguments.sync or SYNCHRONIZERS
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.rtl:
        json_path = rtl_design(arguments.rtl, arguments.top, arguments.box or ["gat_tile"], arguments.work)
        library = {}
        subject = "RTL of %s" % arguments.rtl
    else:
        liberty = arguments.liberty or sorted(glob.glob(os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), ASAP7_LIBERTY)))
        if not liberty:
            raise RuntimeError("no Liberty files found")
        liberty = liberty + arguments.box_liberty
        for path in liberty:
            if not os.path.isfile(path):
                raise RuntimeError("no Liberty file %s" % path)
        json_path = netlist_design(arguments.netlist, arguments.top, liberty, arguments.work)
        subject = "netlist %s" % arguments.netlist

    with open(json_path) as handle:
        module = json.load(handle)["modules"][arguments.top]
    if arguments.netlist:
        library = liberty_cells(liberty, {cell["type"] for cell in module["cells"].values()})
    names, aliases = public_names(module)

    kinds = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            continue
        ports = set(cell["connections"])
        kind = generic_kind(cell["type"], ports)
        if kind is None and cell["type"] in library:
            kind = liberty_kind(library[cell["type"]])
        if kind is None and arguments.netlist:
            raise RuntimeError("cell %s of type %s is in no Liberty file given" % (name, cell["type"]))
        if kind is None:
            if cell["type"].startswith("$"):
                raise RuntimeError("cell %s of unexpected type %s" % (name, cell["type"]))
            kind = box_kind(ports, cell.get("port_directions", {}))
        kinds[name] = kind

    # Each synchronizer's output: the rst_out_n net in the RTL, the outputs of
    # its second flop in a netlist.
    sources = {}
    for sync in synchronizers:
        if arguments.rtl:
            net = module["netnames"].get(sync + ".rst_out_n")
            bits = [bit for bit in net["bits"] if isinstance(bit, int)] if net else []
        else:
            pattern = re.compile(r"(^|[./\\])%s[./\\].*stage2" % re.escape(sync))
            bits = []
            for name, cell in module["cells"].items():
                if name in kinds and pattern.search(name) and not kinds[name].comb:
                    directions = cell.get("port_directions", {})
                    bits += [bit for port, value in cell["connections"].items()
                             if directions.get(port) == "output" for bit in value if isinstance(bit, int)]
        if not bits:
            print("FAIL: no output of synchronizer %s found in the %s" % (sync, subject))
            return 2
        sources[sync] = bits

    ports = {name: port for name, port in module["ports"].items() if port["direction"] == "output"}
    # A netlist names its flops, the RTL only the nets that they drive.
    def register(name):
        if arguments.rtl:
            return register_name(module, name, names, aliases)
        return re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name.replace("\\", ""), count=1)

    results = walk(module, kinds, sources)
    print("reset cone check of %s, top %s" % (subject, arguments.top))
    offenders = collections.OrderedDict()
    for sync, (parent, ends) in results.items():
        copies = sorted({register(name) for name, _, _, copy in ends if copy})
        reached = sorted(name for name, port in ports.items() if any(bit in parent for bit in port["bits"]))
        print("%s: %d plain copies (%s), output ports %s" % (
            sync, len(copies), ", ".join(copies) or "none", ", ".join(reached) or "none"))
        for name, port, bit, copy in ends:
            if copy:
                continue
            entry = offenders.setdefault(register(name), {"pins": set(), "syncs": set(), "path": None, "bits": 0})
            entry["bits"] += 1
            entry["pins"].add(port)
            entry["syncs"].add(sync)
            if entry["path"] is None:
                entry["path"] = path_text(parent, bit, names)

    for label, entry in offenders.items():
        print("FLOP %s (%s, %d inputs) depends on %s: %s" % (
            label, " ".join(sorted(entry["pins"])), entry["bits"], " ".join(sorted(entry["syncs"])), entry["path"]))
    if offenders:
        print("FAIL: %d registers take a reset synchronizer's output through logic" % len(offenders))
        return 1
    print("PASS: no flop or box input takes a reset synchronizer's output through logic")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print("FAIL: the check could not run: %s" % error)
        sys.exit(2)
