#!/usr/bin/env python3
# ==============================================================
#  scan_view.py   Scan chain view of the routed layout
# ==============================================================

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk", "tck"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

sys.setrecursionlimit(20000)

# Shift condition, which also holds for the clocks in capture
HELD = {"test_mode": 1, "scan_en": 1}


def fail(text):
    print(f"scan-view FAIL: {text}")
    sys.exit(1)


for path in [args.netlist, args.def_file, args.chains] + args.liberty:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# --------------------------------------------------------------
#  Boolean functions of the Liberty
# --------------------------------------------------------------


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unreadable function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            node = ("or" if operator != "^" else "xor", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unreadable function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unreadable function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# --------------------------------------------------------------
#  Liberty
# --------------------------------------------------------------

liberty_token = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\']+|[{}():;,]', re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = liberty_token.findall(text)
    cells = {}
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            following = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if following == "{":
                group = {"kind": token, "args": arguments, "attrs": {}, "groups": []}
                if stack:
                    stack[-1]["groups"].append(group)
                if token == "cell" and len(stack) == 1:
                    cells[arguments[0]] = group
                stack.append(group)
                index = close + 2
            else:
                index = close + 2 if following == ";" else close + 1
            continue
        if index + 2 < len(tokens) and tokens[index + 1] == ":" and stack:
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
            continue
        index += 1
    return cells


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_gate = group["attrs"].get("clock_gating_integrated_cell")
        self.gate_pins = {}
        self.storage = None
        self.clock_pin = None
        self.clock_active = None
        for child in group["groups"]:
            if child["kind"] == "pin":
                pin = child["args"][0]
                attributes = child["attrs"]
                direction = attributes.get("direction")
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    self.outputs[pin] = attributes.get("function")
                for role in ("clock", "enable", "test", "out"):
                    if attributes.get(f"clock_gate_{role}_pin") == "true":
                        self.gate_pins[role] = pin
            elif child["kind"] in ("ff", "latch"):
                self.storage = child["kind"]
                key = "clocked_on" if child["kind"] == "ff" else "enable"
                control = parse_function(child["attrs"][key])
                pins = pins_of(control)
                if len(pins) != 1:
                    raise ValueError(f"{name}: {key} '{child['attrs'][key]}' is not one pin")
                self.clock_pin = pins.pop()
                self.clock_active = evaluate(control, {self.clock_pin: 1})
                if child["kind"] == "latch":
                    self.data_pin = child["attrs"]["data_in"].strip()
        self.functions = {}
        if not self.storage and not self.clock_gate:
            for pin, function in self.outputs.items():
                if function:
                    self.functions[pin] = parse_function(function)


cells = {}
for path in args.liberty:
    try:
        found = {name: Cell(name, group) for name, group in read_liberty(path).items()}
    except (ValueError, KeyError, IndexError) as error:
        fail(f"{path}: {error}")
    if not found:
        fail(f"no cell in {path}")
    cells.update(found)

# --------------------------------------------------------------
#  Netlist
# --------------------------------------------------------------

text = open(args.netlist).read()
module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    fail(f"no module in {args.netlist}")
top, body = module.group(1), module.group(3)

identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

aliases = {}
for left, right in re.findall(r"^\s*assign\s+(" + identifier + r"(?:\[\d+\])?)\s*=\s*(" + identifier + r"(?:\[\d+\])?)\s*;", body, re.M):
    aliases[plain(left)] = plain(right)

instances = {}
unknown_cells = collections.Counter()
for cell, name, connections in re.findall(r"^\s*(\w+)\s+(" + identifier + r")\s*\((.*?)\)\s*;", body, re.S | re.M):
    if cell in ("input", "output", "inout", "wire", "assign", "module"):
        continue
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + identifier + r"(?:\[\d+\])?)?\s*\)", connections)
            if net}
    instances[plain(name)] = (cell, pins)
    if cell not in cells:
        unknown_cells[cell] += 1

drivers = {}
for name, direction in ports.items():
    if direction == "input":
        drivers[name] = ("port", name, None)
for name, (cell, pins) in instances.items():
    library = cells.get(cell)
    if not library:
        continue
    for pin, net in pins.items():
        if pin in library.outputs:
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net][1]} and {name}")
            drivers[net] = ("cell", name, pin)


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# --------------------------------------------------------------
#  Tracing
# --------------------------------------------------------------

constant_cache = {}


# Value of a net under the shift condition, or None
def constant(net, depth=0):
    net = resolve(net)
    if net in constant_cache:
        return constant_cache[net]
    constant_cache[net] = None
    driver = drivers.get(net)
    value = None
    if driver and driver[0] == "port":
        value = HELD.get(driver[1])
    elif driver and depth < 200:
        cell, pins = instances[driver[1]]
        function = cells[cell].functions.get(driver[2])
        if function is not None:
            known = {pin: constant(pins[pin], depth + 1) if pin in pins else None for pin in pins_of(function)}
            if None not in known.values():
                value = evaluate(function, known)
    constant_cache[net] = value
    return value


# The one input that a cell output follows, and whether it inverts
def through(name, pin):
    cell, pins = instances[name]
    library = cells[cell]
    if library.clock_gate:
        clock, enable, test = (library.gate_pins.get(role) for role in ("clock", "enable", "test"))
        if not clock or pin != library.gate_pins.get("out"):
            raise LookupError(f"clock gate {name} ({cell}) has no clock and output pin in the Liberty")
        if not any(constant(pins.get(other, "")) == 1 for other in (enable, test) if other):
            raise LookupError(f"clock gate {name} is not held open in test mode")
        return clock, 0
    function = library.functions.get(pin)
    if function is None:
        return None
    free = [input_pin for input_pin in sorted(pins_of(function)) if constant(pins.get(input_pin, "")) is None]
    fixed = {input_pin: constant(pins[input_pin]) for input_pin in pins_of(function) if input_pin not in free}
    followed = []
    for candidate in free:
        for others in range(1 << (len(free) - 1)):
            values = dict(fixed)
            rest = [other for other in free if other != candidate]
            values.update({other: others >> bit & 1 for bit, other in enumerate(rest)})
            low = evaluate(function, {**values, candidate: 0})
            high = evaluate(function, {**values, candidate: 1})
            if low != high:
                followed.append(candidate)
                break
    if len(followed) != 1:
        return None
    candidate = followed[0]
    values = dict(fixed)
    results = set()
    for others in range(1 << (len(free) - 1)):
        rest = [other for other in free if other != candidate]
        values.update({other: others >> bit & 1 for bit, other in enumerate(rest)})
        results.add((evaluate(function, {**values, candidate: 0}), evaluate(function, {**values, candidate: 1})))
    if results == {(0, 1)}:
        return candidate, 0
    if results == {(1, 0)}:
        return candidate, 1
    return None


# Port or storage cell behind a net, through followers
def source(net):
    inverted = 0
    path = []
    for _ in range(256):
        net = resolve(net)
        driver = drivers.get(net)
        if driver is None:
            raise LookupError(f"net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1], None), inverted, path
        name, pin = driver[1], driver[2]
        cell, pins = instances[name]
        if cells[cell].storage:
            return ("cell", name, pin), inverted, path
        step = through(name, pin)
        if step is None:
            raise LookupError(f"net {net} is driven by {name} ({cell}), which follows no single input")
        input_pin, flip = step
        if input_pin not in pins:
            raise LookupError(f"{name} ({cell}) has pin {input_pin} unconnected")
        path.append(name)
        inverted ^= flip
        net = pins[input_pin]
    raise LookupError(f"net {net} is more than 256 cells from its source")


def clock_of(name):
    cell, pins = instances[name]
    library = cells[cell]
    if library.clock_pin not in pins:
        raise LookupError(f"{name} has no net on {library.clock_pin}")
    origin, inverted, _ = source(pins[library.clock_pin])
    if origin[0] != "port" or origin[1] not in args.clocks:
        raise LookupError(f"clock of {name} comes from {origin[1]}, not from a clock port")
    active = library.clock_active ^ inverted
    if library.storage == "ff":
        return origin[1], "rise" if active else "fall"
    return origin[1], "high" if active else "low"


# --------------------------------------------------------------
#  Chains
# --------------------------------------------------------------

problems = []
if unknown_cells:
    problems.append(f"cells missing from the Liberty: {', '.join(sorted(unknown_cells))}")

scan_flops = {name for name, (cell, _) in instances.items()
              if cell in cells and cells[cell].storage == "ff" and "SCD" in cells[cell].inputs}
latches = {name for name, (cell, _) in instances.items() if cell in cells and cells[cell].storage == "latch"}

following = collections.defaultdict(list)
for name in sorted(scan_flops | latches):
    cell, pins = instances[name]
    data_pin = "SCD" if name in scan_flops else cells[cell].data_pin
    if data_pin not in pins:
        problems.append(f"{name}: no net on {data_pin}")
        continue
    try:
        origin, inverted, _ = source(pins[data_pin])
    except LookupError as error:
        if name in scan_flops:
            problems.append(f"scan input of {name}: {error}")
        continue
    if inverted:
        problems.append(f"scan input of {name} is inverted from {origin[1]}")
    following[origin[1]].append(name)

scan_in_ports = sorted((name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda n: int(n[8:-1]))
scan_out_ports = {name for name in ports if re.fullmatch(r"scan_out\[\d+\]", name)}

ends = {}
for port in sorted(scan_out_ports):
    try:
        origin, inverted, _ = source(port)
    except LookupError as error:
        problems.append(f"{port}: {error}")
        continue
    if inverted:
        problems.append(f"{port} is inverted from {origin[1]}")
    ends[origin[1]] = port

chains = []
chained = set()
for port in scan_in_ports:
    members = []
    current = port
    while current not in ends:
        successors = following.get(current, [])
        if len(successors) != 1:
            problems.append(f"chain from {port} {'ends' if not successors else 'forks'} after {current}: "
                            f"{len(successors)} scan inputs follow it")
            break
        current = successors[0]
        if current in chained:
            problems.append(f"chain from {port} runs into {current} twice")
            break
        chained.add(current)
        members.append(current)
    chains.append({"scan_in": port, "scan_out": ends.get(current), "members": members})

if len(chains) != len(scan_out_ports):
    problems.append(f"{len(chains)} scan inputs and {len(scan_out_ports)} scan outputs")
unchained = sorted(scan_flops - chained)
if unchained:
    problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")

for chain in chains:
    flop_count = 0
    chain["rows"] = []
    for name in chain["members"]:
        try:
            clock, edge = clock_of(name)
        except LookupError as error:
            problems.append(str(error))
            clock, edge = "?", "?"
        if name in scan_flops:
            flop_count += 1
        chain["rows"].append((name, instances[name][0], clock, edge, flop_count if name in scan_flops else None))
    chain["length"] = flop_count

# --------------------------------------------------------------
#  Layout and chain file
# --------------------------------------------------------------

components = {}
inside = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
        components[match.group(1).replace("\\", "")] = match.group(2)
if not components:
    problems.append(f"no COMPONENTS section in {args.def_file}")
for chain in chains:
    for name, cell, *_ in chain["rows"]:
        if components and components.get(name) != cell:
            problems.append(f"{name} is {components.get(name, 'absent')} in {args.def_file}, {cell} in the netlist")

header_line = re.compile(r"chain (\d+) length (\d+) (scan_in\[\d+\]) (scan_out\[\d+\])$")
flop_line = re.compile(r"  (\S+) (\S+)$")
latch_line = re.compile(r"  (\S+) lockup (\S+) -> (\S+)$")
listed = []
for number, line in enumerate(open(args.chains), 1):
    line = line.rstrip("\n")
    if match := header_line.match(line):
        listed.append({"header": (int(match.group(2)), match.group(3), match.group(4)), "members": []})
    elif listed and (match := latch_line.match(line)):
        listed[-1]["members"].append((match.group(1).replace("\\", ""), "lockup", match.group(2), match.group(3)))
    elif listed and (match := flop_line.match(line)):
        listed[-1]["members"].append((match.group(1).replace("\\", ""), match.group(2)))
    else:
        problems.append(f"{args.chains}:{number}: unparsed line")

if len(listed) != len(chains):
    problems.append(f"{args.chains} lists {len(listed)} chains, the netlist has {len(chains)}")
for index, (chain, entry) in enumerate(zip(chains, listed)):
    if entry["header"] != (chain["length"], chain["scan_in"], chain["scan_out"]):
        problems.append(f"chain {index}: listed as {entry['header']}, traced as "
                        f"{(chain['length'], chain['scan_in'], chain['scan_out'])}")
    traced = [row[0] for row in chain["rows"]]
    names = [member[0] for member in entry["members"]]
    if traced != names:
        first = next((k for k, (a, b) in enumerate(zip(traced, names)) if a != b), min(len(traced), len(names)))
        problems.append(f"chain {index}: shift order differs from {args.chains} at cell {first + 1}")
        continue
    for position, (row, member) in enumerate(zip(chain["rows"], entry["members"])):
        if len(member) == 2 and member[1] != row[2]:
            problems.append(f"chain {index}: {row[0]} listed on {member[1]}, traced to {row[2]}")
        if len(member) == 4:
            before = chain["rows"][position - 1][2] if position else None
            after = chain["rows"][position + 1][2] if position + 1 < len(chain["rows"]) else None
            if (member[2], member[3]) != (before, after) or row[2] != before:
                problems.append(f"chain {index}: lockup {row[0]} listed {member[2]} -> {member[3]}, "
                                f"traced on {row[2]} between {before} and {after}")

# A chain that changes clock must do so through a lockup latch
for index, chain in enumerate(chains):
    previous = None
    for name, cell, clock, edge, flop in chain["rows"]:
        if flop is None:
            previous = None
            continue
        if previous and previous != clock:
            problems.append(f"chain {index}: {previous} to {clock} at {name} without a lockup latch")
        previous = clock

if problems:
    for problem in problems[:20]:
        print(f"  {problem}")
    fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}, no view written")

# --------------------------------------------------------------
#  View
# --------------------------------------------------------------

name_width = max(len(row[0]) for chain in chains for row in chain["rows"])
cell_width = max(len(row[1]) for chain in chains for row in chain["rows"])
lines = [
    "# ==============================================================",
    f"#  {os.path.basename(args.out)}   Scan chains of the routed {top} layout",
    "# ==============================================================",
    "#",
    f"# Written by scripts/scan_view.py from {args.netlist}, checked against",
    f"# {args.def_file} and {args.chains}. Not edited by hand.",
    "#",
    "# The file serves people and scripts alike. Lines that begin with '#' are",
    "# comments, and every other line holds fields separated by spaces. Each",
    "# chain begins with the line",
    "#",
    "#   chain N scan_in[N] scan_out[N] length FLOPS latches LATCHES",
    "#",
    "# which is followed by the cells of the chain in shift order, the cell next",
    "# to the scan input first, one a line:",
    "#",
    "#   order  flop  instance  cell  clock  edge",
    "#",
    "# order counts every cell of the chain and flop counts the flops alone, so",
    "# the last flop of a chain drives its scan output. A lockup latch has '-' for",
    "# flop and takes no shift cycle. clock is the clock port that reaches the",
    "# cell's clock pin and edge is traced with test_mode and scan_en at 1. A flop",
    "# shifts on the rise or fall of that port. A lockup latch gives the level",
    "# (low or high) of the port at which it is transparent. Instance names are",
    "# those of the flat netlist, without the escape of Verilog.",
    "",
]
for index, chain in enumerate(chains):
    latch_count = sum(1 for row in chain["rows"] if row[4] is None)
    lines.append(f"chain {index} {chain['scan_in']} {chain['scan_out']} length {chain['length']} latches {latch_count}")
    for order, (name, cell, clock, edge, flop) in enumerate(chain["rows"], 1):
        lines.append(f"  {order:>5}  {str(flop) if flop else '-':>5}  {name:<{name_width}}  {cell:<{cell_width}}  "
                     f"{clock:<8}  {edge}")
    lines.append("")

os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
open(args.out, "w").write("\n".join(lines))
lengths = [chain["length"] for chain in chains]
latch_total = sum(1 for chain in chains for row in chain["rows"] if row[4] is None)
edges = collections.Counter((row[2], row[3]) for chain in chains for row in chain["rows"])
print(f"scan-view PASS: {args.out}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{latch_total} lockup latches, " + ", ".join(f"{count} {clock} {edge}" for (clock, edge), count in sorted(edges.items())))
