#!/usr/bin/env python3
# ==============================================================
#  splice_nets.py   Routed nets of one DEF into another DEF
# ==============================================================
"""Replaces the listed nets of the patched DEF by the same nets of the
routed DEF, whose connections must be equal, and leaves every other
line of the patched DEF as it is."""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def net_section(lines, path):
    """Index of the NETS line and of its END, and each net's lines."""
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice-nets: no NETS section in {path}")
    nets, order, current = {}, [], None
    for index in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if match:
            current = unescape(match.group(1))
            nets[current] = [index, index]
            order.append(current)
        elif current is None:
            sys.exit(f"splice-nets: {path}:{index + 1}: line outside a net")
        nets[current][1] = index
    return start, end, nets, order


def connections(text):
    head = re.split(r"\s\+\s", " " + text + " ", maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", help="DEF whose components must be the patched DEF's, line for line")
    args = parser.parse_args()

    wanted = [unescape(line.strip()) for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    _, _, patched_nets, _ = net_section(patched, args.patched)
    _, _, routed_nets, _ = net_section(routed, args.routed)

    # A metal-only change keeps every component as it was
    if args.start:
        start = open(args.start).read()
        section = re.compile(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", re.S | re.M)
        before, after = section.search(start), section.search("".join(patched))
        if not before or not after:
            sys.exit(f"splice-nets: no COMPONENTS section in {args.start if not before else args.patched}")
        if before.group(0) != after.group(0):
            sys.exit(f"splice-nets: the components of {args.patched} differ from {args.start}")
        print(f"splice-nets: {before.group(0).count(chr(10)) - 1} component lines equal to {args.start}")

    replacements = {}
    for name in wanted:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"splice-nets: net {name} missing from {args.patched if name not in patched_nets else args.routed}")
        first, last = patched_nets[name]
        old = "".join(patched[first:last + 1])
        first_routed, last_routed = routed_nets[name]
        new = "".join(routed[first_routed:last_routed + 1])
        if connections(old) != connections(new):
            sys.exit(f"splice-nets: net {name} joins other pins in {args.routed}")
        if " ROUTED " not in new:
            sys.exit(f"splice-nets: net {name} has no wiring in {args.routed}")
        replacements[first] = (last, new)

    # A spliced net that names a non-default rule needs the routed DEF's
    # rules, which hold the patched DEF's and the new ones.
    rules = re.compile(r"^NONDEFAULTRULES \d+ ;.*?^END NONDEFAULTRULES\n", re.S | re.M)
    if any("NONDEFAULTRULE" in text for _, text in replacements.values()):
        new_rules = rules.search("".join(routed))
        old_rules = rules.search("".join(patched))
        if not new_rules or not old_rules:
            sys.exit("splice-nets: a spliced net names a non-default rule that the DEFs do not both define")
        old_lines = old_rules.group(0).splitlines(keepends=True)
        first = next(i for i, line in enumerate(patched) if line == old_lines[0])
        replacements[first] = (first + len(old_lines) - 1, new_rules.group(0))
        print(f"splice-nets: non-default rules taken from {args.routed}")

    with open(args.out, "w") as output:
        index = 0
        while index < len(patched):
            if index in replacements:
                last, text = replacements[index]
                output.write(text)
                index = last + 1
            else:
                output.write(patched[index])
                index += 1
    print(f"splice-nets: {len(wanted)} nets of {args.routed} spliced into {args.out}")


if __name__ == "__main__":
    main()
