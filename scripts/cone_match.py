#!/usr/bin/env python3
# ==============================================================
#  cone_match.py   Functional matching of ECO cones to the layout
# ==============================================================

import argparse
import collections
import hashlib
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="netlist of the layout that the ECO starts from")
parser.add_argument("--netlist", required=True, help="resynthesized netlist")
parser.add_argument("--liberty", required=True)
parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
parser.add_argument("--clock-pin", default="CLK")
parser.add_argument("--vectors", type=int, default=16384)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# --------------------------------------------------------------
#  Cell functions
# --------------------------------------------------------------


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = {"outputs": {}, "inputs": [], "state": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["state"] = True
            elif cell is not None and depth == cell_depth + 1:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match and match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    # Liberty operators as bit operators on integers of one bit a vector
    text = re.sub(r"\b0\b", "zero", text)
    text = re.sub(r"\b1\b", "one", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(f"({text}) & one", text, "eval")


# --------------------------------------------------------------
#  Netlists
# --------------------------------------------------------------

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)")
port_pattern = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, body in instance_pattern.findall(text):
        if master == "module":
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in pin_pattern.findall(body) if net.strip()})
    inputs = set()
    for high, low, name in port_pattern.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    aliases = {plain(target): plain(source) for target, source in assign_pattern.findall(text)}
    return cells, inputs, aliases


# --------------------------------------------------------------
#  Simulation
# --------------------------------------------------------------

# Every free input gets the same random vectors in both netlists:
# the output of a register, latch or memory by instance and pin, a
# port by name. Blocks of 1024 vectors take biased bits, so that wide
# AND and OR terms are seen both ways.
biases = [(1, 1), (1, 2), (2, 1), (1, 3), (3, 1), (1, 4), (4, 1)]
block = 1024


def free_vectors(key, vectors):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    result = 0
    for start in range(0, vectors, block):
        ands, ors = biases[0] if start == 0 else generator.choice(biases)
        value = generator.getrandbits(block)
        for _ in range(1, ands):
            value &= generator.getrandbits(block)
        for _ in range(1, ors):
            value |= generator.getrandbits(block)
        result |= value << start
    return result & ((1 << vectors) - 1)


def simulate(cells, inputs, aliases, library, vectors, side):
    drivers = {}
    readers = collections.defaultdict(list)
    blocks = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        for pin, net in pins.items():
            if cell is None:
                blocks[net].append(f"{name}/{pin}")
            elif pin in cell["outputs"]:
                drivers[net] = (name, pin)
            elif pin in cell["inputs"]:
                readers[net].append((name, pin))

    values = {}
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        if cell is not None and cell["state"]:
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = free_vectors(f"{name}/{pin}", vectors)
    for net in inputs:
        values[net] = free_vectors(net, vectors)

    # Nets that no cell of the library drives come from a memory pin,
    # or float and match nothing.
    for net in set(readers) | set(blocks):
        if net not in values and net not in drivers:
            key = min(blocks[net]) if blocks[net] else f"{side}:{net}"
            values[net] = free_vectors(key, vectors)

    pending = {}
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        if cell is None or cell["state"]:
            continue
        for pin in cell["inputs"]:
            if pin not in pins:
                pins[pin] = f"{side}:{name}/{pin}"
                values[pins[pin]] = free_vectors(pins[pin], vectors)
        pending[name] = len({pins[pin] for pin in cell["inputs"] if pins[pin] not in values})
    ready = [name for name, count in pending.items() if count == 0]

    compiled = {}
    while ready:
        name = ready.pop()
        master, pins = cells[name]
        cell = library[master]
        scope = {pin: values[pins[pin]] for pin in cell["inputs"]}
        scope["zero"] = 0
        scope["one"] = (1 << vectors) - 1
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            net = pins[pin]
            if function is None:
                values[net] = free_vectors(f"{name}/{pin}", vectors)
            else:
                code = compiled.setdefault((master, pin), compile_function(function))
                values[net] = eval(code, {}, scope)
            for reader in {reader for reader, _ in readers[net]}:
                if reader in pending and pending[reader] > 0:
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)

    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        sys.exit(f"cone_match: {len(stuck)} cells of the {side} netlist were never evaluated, {stuck[0]} first")
    for target, source in aliases.items():
        if source in values:
            values[target] = values[source]
    return values, drivers, readers


library = read_liberty(args.liberty)
layout_cells, layout_inputs, layout_aliases = read_netlist(args.layout)
new_cells, new_inputs, new_aliases = read_netlist(args.netlist)
layout_values, layout_drivers, layout_readers = simulate(layout_cells, layout_inputs, layout_aliases, library, args.vectors, "layout")
new_values, new_drivers, new_readers = simulate(new_cells, new_inputs, new_aliases, library, args.vectors, "netlist")

# --------------------------------------------------------------
#  Layout signals
# --------------------------------------------------------------

# A layout net can stand for a cone net unless it is a delay cell's
# output or feeds scan inputs alone, so that no functional load goes
# onto a hold buffer or a scan link.
def usable(net):
    driver = layout_drivers.get(net)
    if driver and layout_cells[driver[0]][0].startswith("sg13g2_dlygate"):
        return False
    loads = layout_readers.get(net, [])
    return any(pin != "SCD" for _, pin in loads)


index = collections.defaultdict(list)
full = (1 << args.vectors) - 1
for net, value in layout_values.items():
    if ":" in net or not usable(net):
        continue
    index[value].append(net)

# --------------------------------------------------------------
#  Cones and cut
# --------------------------------------------------------------

patterns = [re.compile(pattern) for pattern in args.registers]
targets = sorted(name for name in new_cells if any(pattern.search(name) for pattern in patterns))
if not targets:
    sys.exit("cone_match: no register of the netlist matches the patterns")


def combinational(net):
    driver = new_drivers.get(net)
    if driver is None:
        return None
    cell = library[new_cells[driver[0]][0]]
    return None if cell["state"] else driver


def kind(net):
    master = new_cells[combinational(net)[0]][0]
    if master.startswith("sg13g2_buf_"):
        return "buffer"
    if master.startswith("sg13g2_tie"):
        return "tie"
    return "gate"


def gate_inputs(net):
    name, _ = combinational(net)
    master, pins = new_cells[name]
    return [pins[pin] for pin in library[master]["inputs"]]


def register_inputs(name):
    master, pins = new_cells[name]
    return [pins[pin] for pin in library[master]["inputs"] if pin != args.clock_pin and pin in pins]


# Each cone net costs the new gates it needs: none where a layout net
# has its function, one inverter where a layout net has the
# complement, or its own gate and those of its inputs. Shared inputs
# are counted once per load, which only biases the choice towards
# matches.
choices = {}
costs = {}


def cost(net):
    if net in costs:
        return costs[net]
    if combinational(net) is None or kind(net) == "tie":
        costs[net] = 0
        return 0
    value = new_values[net]
    constant = value in (0, full)
    exact = [] if constant else index.get(value, [])
    inverted = [] if constant else index.get(full ^ value, [])
    if exact:
        choices[net] = ("exact", exact)
        costs[net] = 0
        return 0
    build = sum(cost(source) for source in gate_inputs(net)) + (kind(net) == "gate")
    if inverted and build > 1:
        choices[net] = ("inverted", inverted)
        costs[net] = 1
        return 1
    choices[net] = ("build", [])
    costs[net] = build
    return build


for name in targets:
    for net in register_inputs(name):
        cost(net)

cut = {}
built = []
seen = set()


def walk(net):
    if net in seen or combinational(net) is None or kind(net) == "tie":
        return
    seen.add(net)
    decision, nets = choices[net]
    if decision != "build":
        cut[net] = (decision, nets)
        return
    if kind(net) == "gate":
        built.append(combinational(net)[0])
    for source in gate_inputs(net):
        walk(source)


for name in targets:
    for net in register_inputs(name):
        walk(net)

# Whole cones, for the record
whole = set()
queue = [net for name in targets for net in register_inputs(name)]
while queue:
    net = queue.pop()
    if net in whole or combinational(net) is None or kind(net) == "tie":
        continue
    whole.add(net)
    queue.extend(gate_inputs(net))


def found(value):
    return value not in (0, full) and bool(index.get(value))


driven = [net for net in whole if kind(net) == "gate"]
matched = [net for net in driven if found(new_values[net])]
complemented = [net for net in driven if not found(new_values[net]) and found(full ^ new_values[net])]
with open(args.out, "w") as handle:
    for net in sorted(cut):
        decision, nets = cut[net]
        handle.write(f"{net} {decision} {' '.join(sorted(nets))}\n")
    for name in sorted(built):
        handle.write(f"{name} build\n")

exact_cut = sum(1 for decision, _ in cut.values() if decision == "exact")
print(f"cone_match: {len(targets)} registers, {len(driven)} gate outputs in their cones, "
      f"{len(matched)} equal to a layout net, {len(complemented)} only to a complemented one")
print(f"cone_match: cut at {exact_cut} equal and {len(cut) - exact_cut} complemented nets, {len(built)} gates left to build")
