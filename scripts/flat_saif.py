#!/usr/bin/env python3
# ==============================================================
#  flat_saif.py   SAIF of the RTL with the netlist's flat names
# ==============================================================

# The netlist is flat, with names such as g_bank[0].u_bank.rd_data[0],
# while the simulator nests an instance for every level of the RTL. The
# nets below the scope are therefore written into the scope itself,
# with the levels joined by dots.

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ValueError(f"unparsed text {text[position:].strip()[:40]!r}")


def tree(items):
    stack = [[]]
    for item in items:
        if item == "(":
            stack.append([])
        elif item == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(item)
    if len(stack) != 1:
        raise ValueError("unbalanced '('")
    return stack[0]


def collect(instance, prefix, nets):
    for entry in instance[2:]:
        if not isinstance(entry, list) or not entry:
            continue
        if entry[0] == "NET":
            for net in entry[1:]:
                name = prefix + net[0]
                if name in nets:
                    raise ValueError(f"net {name} twice")
                nets[name] = net[1:]
        elif entry[0] == "INSTANCE":
            collect(entry, prefix + entry[1] + "\\.", nets)


def render(entry):
    if isinstance(entry, list):
        return "(" + " ".join(render(item) for item in entry) + ")"
    return entry


def main():
    parser = argparse.ArgumentParser(description="SAIF of the RTL with the flat netlist's names")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path with '/', such as dlu_tb/dut")
    parser.add_argument("--window-ps", type=float, help="expected duration, checked to 1 ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.saif) as handle:
            top = tree(tokens(handle.read()))
    except (OSError, ValueError) as error:
        sys.exit(f"flat_saif: {args.saif}: {error}")
    if len(top) != 1 or top[0][0] != "SAIFILE":
        sys.exit(f"flat_saif: {args.saif}: not a SAIF file")
    saif = top[0]

    header = [entry for entry in saif[1:] if entry[0] != "INSTANCE"]
    if args.window_ps is not None:
        fields = {entry[0]: entry[1:] for entry in header}
        units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
        try:
            scale = float(fields["TIMESCALE"][0]) * units[fields["TIMESCALE"][1]]
            duration = float(fields["DURATION"][0]) * scale
        except (KeyError, IndexError, ValueError):
            sys.exit(f"flat_saif: {args.saif}: no DURATION or TIMESCALE")
        if abs(duration - args.window_ps) > 1000.0:
            sys.exit(f"flat_saif: {args.saif}: lasts {duration:.0f} ps, the window {args.window_ps:.0f} ps")
    level = [entry for entry in saif[1:] if entry[0] == "INSTANCE"]
    path = args.scope.split("/")
    for name in path:
        level = [entry for entry in level if entry[1] == name]
        if len(level) != 1:
            sys.exit(f"flat_saif: {args.saif}: no instance {name} of scope {args.scope}")
        instance = level[0]
        level = [entry for entry in instance[2:] if isinstance(entry, list) and entry[0] == "INSTANCE"]

    nets = {}
    try:
        collect(instance, "", nets)
    except ValueError as error:
        sys.exit(f"flat_saif: {args.saif}: {error}")
    if not nets:
        sys.exit(f"flat_saif: {args.saif}: no nets below {args.scope}")

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for entry in header:
            out.write(render(entry) + "\n")
        for name in path:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for name, values in nets.items():
            out.write(f"({name} {' '.join(render(value) for value in values)})\n")
        out.write(")\n" + ")" * len(path) + "\n)\n")
    print(f"flat_saif: {len(nets)} nets below {args.scope}")


if __name__ == "__main__":
    main()
