#!/usr/bin/env python3
# ==============================================================
#  capture_mask.py   Scan cells that can capture an unknown
# ==============================================================

import argparse
import collections
import os
import re
import sys
import traceback

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--memory", nargs="+", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--held", nargs="+", default=["test_mode=1", "scan_en=0"])
parser.add_argument("--bank-registers", required=True)
parser.add_argument("--bank-bits", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

CITATION = re.compile(r"Gapan-DLU Design Plan, sections? \d+(\.\d+)*")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def fail(text):
    print(f"FAIL capture-mask: {text}")
    sys.exit(1)


# A crash still ends on a FAIL line
def crashed(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"FAIL capture-mask: stopped by {kind.__name__}: {error}")


sys.excepthook = crashed

for path in [args.netlist, args.chains, args.sources] + args.liberty + args.memory:
    if not os.path.isfile(path):
        fail(f"missing {path}")

held = {}
for item in args.held:
    match = re.fullmatch(r"(\w+)=([01])", item)
    if not match:
        fail(f"held port '{item}' is not NAME=0 or NAME=1")
    held[match.group(1)] = int(match.group(2))

# --------------------------------------------------------------
#  Boolean functions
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
            node = ("xor" if operator == "^" else "or", node, term())
        return node

    # Juxtaposed operands are an AND, as in "A B"
    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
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
            if peek() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            take()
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


def names_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_of(child) for child in node[1:]))


def compile_function(node):
    def source(node):
        kind = node[0]
        if kind == "const":
            return str(node[1])
        if kind == "pin":
            return f"v[{node[1]!r}]"
        if kind == "not":
            return f"(1 - {source(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({source(node[1])} {operator} {source(node[2])})"

    return eval(f"lambda v: {source(node)}")


class Function:
    def __init__(self, text):
        node = parse_function(text)
        self.names = sorted(names_of(node))
        self.evaluate = compile_function(node)


# Internal node of a state table, such as a clock gate's latch. Rows
# that keep the state (N) give no value.
class StateTable:
    def __init__(self, inputs, node, table):
        self.names = inputs
        self.node = node
        self.rows = []
        for row in table.split(","):
            fields = [field.split() for field in row.replace("\\", " ").split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
                raise ValueError(f"unreadable state table row '{row.strip()}'")
            pattern, result = fields[0], fields[2][0]
            if any(level not in ("L", "H", "-") for level in pattern) or result not in ("L", "H", "N", "-"):
                raise ValueError(f"state table row '{row.strip()}' has levels other than L, H, - and N")
            self.rows.append(([{"L": 0, "H": 1, "-": None}[level] for level in pattern],
                              {"L": 0, "H": 1}.get(result)))

    def evaluate(self, values):
        for pattern, result in self.rows:
            if all(level is None or values[name] == level for name, level in zip(self.names, pattern)):
                return result
        raise ValueError(f"state table of {self.node} has no row for {values}")


# Constant value of a function over its inputs, and the inputs
# through which an unknown passes. Each input is 0, 1, F (a free
# value that the pattern sets) or X (possibly unknown). An X passes
# where flipping it changes the result for some value of the others.
judged = {}


def judge(function, states):
    key = (id(function), tuple(states[name] for name in function.names))
    if key in judged:
        return judged[key]
    varying = [name for name in function.names if states[name] in ("F", "X")]
    values = {name: states[name] for name in function.names if states[name] in (0, 1)}
    results = []
    for bits in range(1 << len(varying)):
        values.update({name: bits >> index & 1 for index, name in enumerate(varying)})
        results.append(function.evaluate(values))
    defined = {result for result in results if result is not None}
    constant = defined.pop() if len(defined) == 1 and None not in results else None
    passing = set()
    for index, name in enumerate(varying):
        if states[name] != "X":
            continue
        for bits in range(len(results)):
            if not bits >> index & 1:
                low, high = results[bits], results[bits | 1 << index]
                if low != high:
                    passing.add(name)
                    break
    judged[key] = (constant, passing)
    return judged[key]


# --------------------------------------------------------------
#  Liberty
# --------------------------------------------------------------

liberty_name = re.compile(r"\s*([A-Za-z_][\w.]*)\s*([:(])")
liberty_close = re.compile(r"\s*\}")
liberty_value = re.compile(r'[ \t]*("(?:[^"\\]|\\.)*"|[^;\n"]*?)[ \t]*(;|\n)')
liberty_arguments = re.compile(r'\(((?:"(?:[^"\\]|\\.)*"|[^()"])*)\)\s*(\{?)\s*;?')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), open(path).read(), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    root = {"kind": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = liberty_close.match(text, position)
        if match:
            if len(stack) == 1:
                raise ValueError(f"line {text.count(chr(10), 0, position) + 1}: unmatched brace")
            stack.pop()
            position = match.end()
            continue
        if not text[position:].strip():
            break
        match = liberty_name.match(text, position)
        if not match:
            raise ValueError(f"line {text.count(chr(10), 0, position) + 1}: unparsed")
        name, mark = match.groups()
        if mark == ":":
            value = liberty_value.match(text, match.end())
            if not value:
                raise ValueError(f"line {text.count(chr(10), 0, position) + 1}: unparsed value of {name}")
            stack[-1]["attrs"][name] = value.group(1).strip('"')
            position = value.end()
            continue
        group = liberty_arguments.match(text, match.end() - 1)
        if not group:
            raise ValueError(f"line {text.count(chr(10), 0, position) + 1}: unparsed arguments of {name}")
        arguments = [item.strip().strip('"') for item in re.findall(r'"[^"]*"|[^,]+', group.group(1))]
        if group.group(2) == "{":
            child = {"kind": name, "args": arguments, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        position = group.end()
    if len(stack) != 1:
        raise ValueError("unclosed group at the end")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError("no library group")
    return libraries[0]


class Cell:
    def __init__(self, name, group, library, memory):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.captures = {}
        self.table = None
        self.storage = set()
        self.kind = "memory" if memory else "logic"
        self.buses = {}
        for child in group["groups"]:
            if child["kind"] not in ("pin", "bus"):
                continue
            pin = child["args"][0]
            direction = child["attrs"].get("direction")
            if child["kind"] == "bus":
                types = [item for item in library["groups"]
                         if item["kind"] == "type" and item["args"] == [child["attrs"].get("bus_type")]]
                if len(types) != 1:
                    raise ValueError(f"bus {pin} has no type")
                first, last = int(types[0]["attrs"]["bit_from"]), int(types[0]["attrs"]["bit_to"])
                step = 1 if last >= first else -1
                self.buses[pin] = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
                pins = self.buses[pin]
            else:
                pins = [pin]
            if direction == "input":
                self.inputs += pins
            elif direction == "output":
                self.outputs += pins
                text = child["attrs"].get("function") or child["attrs"].get("state_function")
                if text and not memory:
                    self.functions[pin] = Function(text)
            elif direction != "internal":
                raise ValueError(f"pin {pin} has direction {direction}")
        if memory:
            return
        for child in group["groups"]:
            if child["kind"] == "ff":
                self.kind = "ff"
                roles = ("next_state", "clocked_on", "clear", "preset")
            elif child["kind"] == "latch":
                self.kind = "latch"
                roles = ("data_in", "enable", "clear", "preset")
            elif child["kind"] == "statetable":
                inputs = child["args"][0].split()
                self.kind = "statetable"
                self.table = StateTable(inputs, child["args"][1], child["attrs"].get("table", ""))
                continue
            else:
                continue
            for role in roles:
                if role in child["attrs"]:
                    self.captures[role] = Function(child["attrs"][role])
            self.storage = set(child["args"])
            if self.storage & set(self.inputs):
                raise ValueError(f"state variables {child['args']} clash with its pins")
        for pin in self.outputs:
            if pin not in self.functions:
                raise ValueError(f"no function on output {pin}")
        known = set(self.inputs) | {self.table.node if self.table else None}
        for pin, function in list(self.functions.items()) + list(self.captures.items()):
            stray = set(function.names) - known - self.storage
            if stray:
                raise ValueError(f"{pin} uses {', '.join(sorted(stray))}, which are no input")


# A cell that cannot be modelled fails only where the netlist uses it
cells = {}
unusable = {}
for path in args.liberty + args.memory:
    try:
        library = read_liberty(path)
    except ValueError as error:
        fail(f"{path}: {error}")
    groups = [group for group in library["groups"] if group["kind"] == "cell"]
    if not groups:
        fail(f"no cell in {path}")
    for group in groups:
        name = group["args"][0]
        try:
            cells[name] = Cell(name, group, library, path in args.memory)
        except (ValueError, KeyError, IndexError) as error:
            unusable[name] = f"{path}: {error}"

# --------------------------------------------------------------
#  Netlist
# --------------------------------------------------------------

netlist_token = re.compile(r"\s*(?:(\\\S+)(?=\s)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ_]+)|(\d+)|([()\[\]{},;.=:]))")

text = open(args.netlist).read()
tokens = []
position = 0
while position < len(text):
    if text.startswith("//", position):
        position = text.find("\n", position)
        position = len(text) if position < 0 else position
        continue
    match = netlist_token.match(text, position)
    if not match:
        if not text[position:].strip():
            break
        fail(f"{args.netlist} line {text.count(chr(10), 0, position) + 1}: unparsed text "
             f"'{text[position:position + 30].strip().splitlines()[0]}'")
    kind = match.lastindex
    value = match.group(kind)
    tokens.append((("escaped", "name", "constant", "number", "mark")[kind - 1],
                   value[1:] if kind == 1 else value, match.start(kind)))
    position = match.end()
tokens.append(("end", "", len(text)))
index = 0


def unparsed(expected):
    kind, value, offset = tokens[index]
    fail(f"{args.netlist} line {text.count(chr(10), 0, offset) + 1}: expected {expected}, found '{value}'")


def take(kind=None, value=None):
    global index
    token = tokens[index]
    if (kind and token[0] != kind) or (value and token[1] != value):
        unparsed(value or kind)
    index += 1
    return token[1]


def peek(value):
    return tokens[index][1] == value and tokens[index][0] in ("mark", "name")


def take_name():
    if tokens[index][0] not in ("name", "escaped"):
        unparsed("a name")
    return take()


widths = {}
directions = {}


def range_bits():
    high = int(take("number"))
    take("mark", ":")
    low = int(take("number"))
    take("mark", "]")
    step = 1 if low >= high else -1
    return list(range(high, low + step, step))


# Bits of an expression, most significant first
def expression():
    if peek("{"):
        take("mark", "{")
        bits = expression()
        while peek(","):
            take("mark", ",")
            bits += expression()
        take("mark", "}")
        return bits
    if tokens[index][0] == "constant":
        digits = take("constant").split("'")[1][1:].replace("_", "")
        width = int(tokens[index - 1][1].split("'")[0])
        if len(digits) > width:
            unparsed(f"a constant of {width} bits")
        return [f"1'b{digit.lower()}" for digit in digits.rjust(width, "0")]
    name = take_name()
    if peek("["):
        take("mark", "[")
        bit = take("number")
        take("mark", "]")
        return [f"{name}[{bit}]"]
    if name in widths:
        return [f"{name}[{bit}]" for bit in widths[name]]
    return [name]


instances = {}
assigns = []
take("name", "module")
top = take_name()
take("mark", "(")
while not peek(")"):
    take_name()
    if peek(","):
        take("mark", ",")
take("mark", ")")
take("mark", ";")
while not peek("endmodule"):
    if tokens[index][0] == "end":
        unparsed("endmodule")
    keyword = take("name")
    if keyword in ("input", "output", "inout", "wire"):
        bits = None
        if peek("["):
            take("mark", "[")
            bits = range_bits()
        while True:
            name = take_name()
            if bits is not None:
                widths[name] = bits
            if keyword != "wire":
                for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                    directions[net] = keyword
            if not peek(","):
                break
            take("mark", ",")
        take("mark", ";")
    elif keyword == "assign":
        left = expression()
        take("mark", "=")
        right = expression()
        take("mark", ";")
        if len(left) != len(right):
            unparsed(f"an assignment of {len(left)} bits")
        assigns += list(zip(left, right))
    else:
        if keyword in unusable:
            fail(f"cell {keyword} of {tokens[index][1]}: {unusable[keyword]}")
        if keyword not in cells:
            fail(f"cell {keyword} of {tokens[index][1]} is in no Liberty file")
        cell = cells[keyword]
        name = take_name()
        take("mark", "(")
        pins = {}
        while not peek(")"):
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            bits = [] if peek(")") else expression()
            take("mark", ")")
            if pin in cell.buses:
                if bits and len(bits) != len(cell.buses[pin]):
                    fail(f"{name}: {len(bits)} nets on bus {pin} of {len(cell.buses[pin])} bits")
                pins.update(zip(cell.buses[pin], bits))
            elif pin in cell.inputs or pin in cell.outputs:
                if len(bits) > 1:
                    fail(f"{name}: {len(bits)} nets on pin {pin}")
                if bits:
                    pins[pin] = bits[0]
            else:
                fail(f"{name}: cell {keyword} has no pin {pin}")
            if peek(","):
                take("mark", ",")
        take("mark", ")")
        take("mark", ";")
        if name in instances:
            fail(f"instance {name} appears twice")
        instances[name] = (cell, pins)

# Assignments act as buffers
buffer = Cell("assign", {"groups": [], "attrs": {}}, {"groups": []}, False)
buffer.inputs, buffer.outputs, buffer.functions = ["A"], ["Y"], {"Y": Function("A")}
for left, right in assigns:
    instances[f"assign {left}"] = (buffer, {"A": right, "Y": left})

# --------------------------------------------------------------
#  Drivers and loads
# --------------------------------------------------------------

drivers = {}
loads = collections.defaultdict(list)
for net, direction in directions.items():
    if direction == "input":
        drivers[net] = ("port", net)
    elif direction == "output":
        loads[net].append(("port", net))
    else:
        fail(f"port {net} is {direction}")
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in cell.outputs:
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net][1]} and {name}")
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# An input pin left open is a net of its own that nothing drives
unconnected = {}
for name, (cell, pins) in instances.items():
    if cell.kind == "memory":
        continue
    for pin in cell.inputs:
        if pin not in pins:
            net = f"{name}/{pin}"
            pins[pin] = net
            loads[net].append((name, pin))
            unconnected[net] = f"{cell.name}/{pin}"

# --------------------------------------------------------------
#  Chain view
# --------------------------------------------------------------

chain_place = {}
chain_latches = set()
chain = None
for number, line in enumerate(open(args.chains), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if fields[0] == "chain" and len(fields) >= 2 and fields[1].isdigit():
        chain = int(fields[1])
    elif chain is not None and len(fields) == 6 and fields[0].isdigit() and (fields[1].isdigit() or fields[1] == "-"):
        if fields[2] not in instances:
            fail(f"{args.chains} line {number}: {fields[2]} is not in {args.netlist}")
        if instances[fields[2]][0].name != fields[3]:
            fail(f"{args.chains} line {number}: {fields[2]} is a {instances[fields[2]][0].name} in {args.netlist}")
        if fields[1] == "-":
            chain_latches.add(fields[2])
        else:
            chain_place[fields[2]] = (chain, int(fields[1]))
    else:
        fail(f"{args.chains} line {number}: unparsed line '{line.strip()}'")
if not chain_place:
    fail(f"no scan cell in {args.chains}")

# --------------------------------------------------------------
#  Allowed sources
# --------------------------------------------------------------

allowed = {}
for number, line in enumerate(open(args.sources), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split(None, 2)
    if len(fields) != 3:
        fail(f"{args.sources} line {number}: unparsed line '{line.strip()}'")
    if not CITATION.search(fields[2]):
        fail(f"{args.sources} line {number}: the reason cites no section of the Gapan-DLU Design Plan")
    allowed[(fields[0], fields[1])] = fields[2].strip()

# --------------------------------------------------------------
#  Constants
# --------------------------------------------------------------

constants = {}
for net in list(drivers) + list(loads):
    if net.startswith("1'b"):
        if net[3] not in "01":
            fail(f"constant {net} is neither 0 nor 1")
        constants[net] = int(net[3])
for port, value in held.items():
    if directions.get(port) != "input":
        fail(f"held port {port} is no input of {top}")
    constants[port] = value


def states_of(cell, pins, unknown):
    states = {}
    for pin in cell.inputs:
        net = pins.get(pin)
        states[pin] = constants[net] if net in constants else "X" if unknown.get(net) else "F"
    return states


# The internal node of a state table is judged first and then feeds
# the output functions as another input.
def evaluate(name, unknown):
    cell, pins = instances[name]
    states = states_of(cell, pins, unknown)
    through = {pin: {pin} for pin in cell.inputs}
    if cell.table:
        constant, passing = judge(cell.table, states)
        states[cell.table.node] = constant if constant is not None else "X" if passing else "F"
        through[cell.table.node] = passing
    results = {}
    for pin, function in cell.functions.items():
        constant, passing = judge(function, states)
        results[pin] = (constant, set().union(*(through[input_pin] for input_pin in passing)))
    return results


pending = collections.deque(name for name, (cell, _) in instances.items() if cell.kind in ("logic", "statetable"))
queued = set(pending)
while pending:
    name = pending.popleft()
    queued.discard(name)
    cell, pins = instances[name]
    for pin, (constant, _) in evaluate(name, {}).items():
        net = pins.get(pin)
        if net is None or constant is None or net in constants:
            continue
        constants[net] = constant
        for load, _ in loads[net]:
            if load != "port" and load not in queued and instances[load][0].kind in ("logic", "statetable"):
                pending.append(load)
                queued.add(load)

# --------------------------------------------------------------
#  Unknowns
# --------------------------------------------------------------

# Kind and table entry of each source
origins = {}
unknown = collections.defaultdict(set)


def seed(net, source, kind, entry):
    origins[source] = (kind, entry)
    unknown[net].add(source)


for name, (cell, pins) in instances.items():
    if cell.kind == "memory":
        for pin in cell.outputs:
            if pins.get(pin):
                seed(pins[pin], f"{name}/{pin}", "memory", cell.name + "/" + pin.split("[")[0])
    elif cell.kind in ("ff", "latch") and name not in chain_place and name not in chain_latches:
        for pin in cell.outputs:
            if pins.get(pin):
                seed(pins[pin], name, "state", cell.name)
for net in loads:
    if net in drivers or net in constants or net.startswith("1'b"):
        continue
    if net in unconnected:
        seed(net, net, "unconnected", unconnected[net])
    else:
        seed(net, net, "undriven", net)

captured = collections.defaultdict(set)
reached_ports = collections.defaultdict(set)
changed = collections.deque(unknown)
while changed:
    net = changed.popleft()
    for name, port in loads[net]:
        if name == "port":
            reached_ports[port] |= unknown[net]
            continue
        cell, pins = instances[name]
        outputs = {}
        if cell.kind in ("logic", "statetable"):
            for pin, (_, passing) in evaluate(name, unknown).items():
                outputs[pin] = set().union(*(unknown[pins[input_pin]] for input_pin in passing))
        elif cell.kind in ("ff", "latch"):
            states = states_of(cell, pins, unknown)
            states.update({variable: "F" for variable in cell.storage})
            for function in cell.captures.values():
                for input_pin in judge(function, states)[1]:
                    captured[name] |= unknown[pins[input_pin]]
            # A chain latch passes what it captures. A storage cell
            # off the chains is an unknown of its own besides.
            if name not in chain_place:
                outputs = {pin: captured[name] | ({name} if name not in chain_latches else set())
                           for pin in cell.outputs}
        for pin, sources in outputs.items():
            out = pins.get(pin)
            if out and not sources <= unknown[out]:
                unknown[out] |= sources
                changed.append(out)

# --------------------------------------------------------------
#  Mask
# --------------------------------------------------------------

mask = sorted((chain_place[name] + (name, ",".join(sorted(sources))) for name, sources in captured.items()
               if name in chain_place and sources))
if not mask:
    fail("no scan cell can capture an unknown, so the tracing found nothing to mask")

used = collections.defaultdict(set)
for chain, flop, name, sources in mask:
    for source in sources.split(","):
        used[origins[source]].add(name)
seeded = collections.Counter(origins.values())

problems = []
print(f"capture-mask: {len(instances) - len(assigns)} instances, {len(chain_place)} scan flops, "
      f"{len(chain_latches)} chain latches, held {' '.join(args.held)}")
print(f"capture-mask: {'kind':<12} {'source':<48} {'pins':>6} {'cells':>6}")
for kind, entry in sorted(seeded):
    print(f"capture-mask: {kind:<12} {entry:<48} {seeded[(kind, entry)]:>6} {len(used[(kind, entry)]):>6}")
    if used[(kind, entry)] and (kind, entry) not in allowed:
        example = sorted(used[(kind, entry)])[0]
        problems.append(f"source {kind} {entry} is not in {args.sources}, and it reaches "
                        f"{plural(len(used[(kind, entry)]), 'scan cell')} (first {example})")
by_kind = collections.Counter()
for (kind, _), names in used.items():
    by_kind[kind] += len(names)
print("capture-mask: scan cells by source kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())
                                                              if count))
print(f"capture-mask: {len(mask)} scan cells on the list")
for latch in sorted(chain_latches & set(captured)):
    if captured[latch]:
        print(f"note: chain latch {latch} can capture an unknown and passes it on")
for port in sorted(reached_ports):
    print(f"note: output port {port} can show an unknown from {plural(len(reached_ports[port]), 'source')} "
          "before a capture")

bank = re.compile(args.bank_registers)
bank_bits = sum(1 for _, _, name, sources in mask
                if bank.search(name) and any(origins[source][0] == "memory" for source in sources.split(",")))
print(f"capture-mask: bank capture registers with a memory source {bank_bits}, plan {args.bank_bits}")
if bank_bits != args.bank_bits:
    problems.append(f"{bank_bits} bank capture registers with a memory source, the plan gives {args.bank_bits}")

# --------------------------------------------------------------
#  View
# --------------------------------------------------------------

header = [
    "# ==============================================================",
    f"#  {os.path.basename(args.out)}   Scan cells that can capture an unknown",
    "# ==============================================================",
    "#",
    f"# Written by scripts/capture_mask.py from {args.netlist}, with the chain",
    f"# view {args.chains}, the cell functions of",
] + [f"# {path}" for path in args.liberty + args.memory] + [
    f"# and the sources of {args.sources}. Not edited by hand.",
    "#",
    "# Each line below names a scan flop whose next state can be unknown after",
    f"# a capture cycle ({', '.join(args.held)}), whatever the pattern loads:",
    "#",
    "#   chain  flop  instance  source",
    "#",
    "# chain and flop are the numbers of the chain view, where flop counts the",
    "# flops from the scan input, 1 first. instance is the flat name without the",
    "# escape of Verilog. source is the unknown's origin, a memory output as",
    "# instance/pin, and several origins are separated by commas. The sources",
    "# allowed are:",
    "#",
] + [f"#   {kind} {entry}: {reason}" for (kind, entry), reason in sorted(allowed.items())] + ["#", ""]
if not problems:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as view:
        view.write("\n".join(header))
        for chain, flop, name, sources in mask:
            view.write(f"{chain} {flop} {name} {sources}\n")
    print(f"capture-mask: wrote {args.out}")
else:
    if os.path.exists(args.out):
        os.remove(args.out)
    if len(problems) == 1:
        fail(problems[0])
    for problem in problems:
        print(f"capture-mask: {problem}")
    fail(f"{len(problems)} problems, listed above")

kinds = sorted({origins[source][0] for _, _, _, sources in mask for source in sources.split(",")})
print(f"PASS capture-mask: {plural(len(mask), 'scan cell')} from {plural(len(kinds), 'source kind')} "
      f"({', '.join(kinds)}), each named by the plan")
