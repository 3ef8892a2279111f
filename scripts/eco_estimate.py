#!/usr/bin/env python3
# ==============================================================
#  eco_estimate.py   Spare groups and wire of a metal-only ECO
# ==============================================================
"""Chooses the spare cells of an ECO connection table as the ECO stage
does (nearest free group to each anchor, in table order) and estimates
the changed nets' wire from their pins' half-perimeter, against their
routed length in the start DEF."""

import argparse
import re
import sys


def tcl_list(text):
    """Splits a Tcl list of brace groups and bare words."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_table(path):
    text = open(path).read()
    tables = {}
    for name in ("eco_cells", "eco_pins"):
        match = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not match:
            sys.exit(f"eco-estimate: no {name} in {path}")
        tables[name] = [tcl_list(row) for row in tcl_list(match.group(1))]
    return tables


def read_def(path):
    units, places, nets, lengths = 1000, {}, {}, {}
    section, net, text = None, None, ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                           int(match.group(4)) / units)
        elif section == "nets":
            text += line
            if line.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    net = match.group(1).replace("\\", "")
                    nets[net] = [(i.replace("\\", ""), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                                 if i != "PIN"]
                    lengths[net] = routed_length(text, units)
                text = ""
    return places, nets, lengths


def routed_length(text, units):
    total = 0.0
    for path in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+(.*?)(?=\bNEW\b|;|\+)", text, re.S):
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            if last is not None:
                total += abs(px - last[0]) + abs(py - last[1])
            last = (px, py)
    return total / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    tables = read_table(args.table)
    places, nets, lengths = read_def(args.def_file)
    spares = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\d+)_(\w+?)(?:_\d)?$", name)
        if match and match.group(2) not in ("tielo", "tiehi"):
            spares.setdefault(match.group(2), []).append((name, x, y))

    changed = {}

    def touch(net, instance, pin, gained):
        changed.setdefault(net, {"gained": [], "lost": []})["gained" if gained else "lost"].append((instance, pin))

    # Pins that leave their net
    for instance, pin, net in tables["eco_pins"]:
        old = [n for n, pins in nets.items() if (instance, pin) in pins]
        if len(old) != 1:
            sys.exit(f"eco-estimate: {instance}/{pin} is on {len(old)} nets")
        touch(old[0], instance, pin, False)
        if net:
            touch(net, instance, pin, True)

    # Spare cells, nearest free to the anchor
    print("cell             kind   spare               group  distance_um")
    used = set()
    taken = {}
    for name, kind, anchor, connections in tables["eco_cells"]:
        anchors = [taken.get(item, item) for item in tcl_list(anchor)]
        ax = sum(places[item][1] for item in anchors) / len(anchors)
        ay = sum(places[item][2] for item in anchors) / len(anchors)
        free = [s for s in spares.get(kind, []) if s[0] not in used]
        if not free:
            sys.exit(f"eco-estimate: no free {kind}")
        spare, sx, sy = min(free, key=lambda s: (abs(s[1] - ax) + abs(s[2] - ay), s[0]))
        used.add(spare)
        taken[name] = spare
        group = spare.split("_")[1]
        print(f"{name:16s} {kind:6s} {spare:19s} {group:>5s}  {abs(sx - ax) + abs(sy - ay):11.1f}")
        pairs = tcl_list(connections)
        for pin_name, net in zip(pairs[0::2], pairs[1::2]):
            old = [n for n, pins in nets.items() if (spare, pin_name) in pins]
            for n in old:
                touch(n, spare, pin_name, False)
            touch(net, spare, pin_name, True)

    # Wire of each changed net: half-perimeter of its pins after the change
    print()
    print("net                          pins  routed_um  estimate_um")
    routed_total = estimate_total = 0.0
    for net, change in sorted(changed.items()):
        pins = [p for p in nets.get(net, []) if p not in change["lost"]] + change["gained"]
        points = [places[instance][1:] for instance, _ in pins]
        estimate = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points)
                    - min(p[1] for p in points)) if len(points) > 1 else 0.0
        routed = lengths.get(net, 0.0)
        routed_total += routed
        estimate_total += estimate
        print(f"{net:28s} {len(pins):5d}  {routed:9.1f}  {estimate:11.1f}")
    print()
    print(f"eco-estimate: {len(tables['eco_cells'])} spare cells, {len(changed)} changed nets, "
          f"{routed_total:.1f} um routed before, {estimate_total:.1f} um in half-perimeter after")


if __name__ == "__main__":
    main()
