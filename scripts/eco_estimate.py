#!/usr/bin/env python3
# ==============================================================
#  eco_estimate.py   Spare groups and wire of a metal-only ECO
# ==============================================================
"""Chooses the spare cells of an ECO connection table as the ECO stage
does (nearest free group to each anchor, in table order) and estimates
the changed nets' wire from their pins' half-perimeter and spanning
tree, against their routed length in the start DEF. With --spef and
--spef-out it also writes the start SPEF with each changed net's
parasitics replaced by a spanning tree of its pins at the flow's wire
RC, and with --connect a list of the pin moves, so that the start
layout can be timed with the change before it is routed."""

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
    for name in ("eco_cells", "eco_pins", "eco_clock_pins"):
        match = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not match:
            if name == "eco_clock_pins":
                tables[name] = []
                continue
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


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def spanning_tree(points):
    """Prim's rectilinear spanning tree from the first point: (parent, child) index pairs."""
    if len(points) < 2:
        return []
    inside, edges = {0}, []
    best = {i: (abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]), 0) for i in range(1, len(points))}
    while best:
        child = min(best, key=lambda i: (best[i][0], i))
        edges.append((best.pop(child)[1], child))
        inside.add(child)
        for i in best:
            distance = abs(points[i][0] - points[child][0]) + abs(points[i][1] - points[child][1])
            if distance < best[i][0]:
                best[i] = (distance, child)
    return edges


# Wire RC by layer (platform setRC.tcl), ohm and pF per um. Signal nets
# run on Metal3 across and Metal2 up, clock nets on Metal5 across and
# Metal4 up, as the connection table routes them.
LAYER_RC = {"Metal2": (2.53519, 1.69121e-4), "Metal3": (1.54329, 1.82832e-4), "Metal4": (0.631424, 1.66454e-4),
            "Metal5": (0.684051, 8.57431e-5)}
WIRE_RC = {"signal": (LAYER_RC["Metal3"], LAYER_RC["Metal2"]), "clock": (LAYER_RC["Metal5"], LAYER_RC["Metal4"])}
OUTPUTS = ("X", "Y", "Q", "L_HI", "L_LO")


def write_spef(start, out, nets, places, masters):
    """The start SPEF with the listed nets' D_NET sections replaced."""
    text = open(start).read()
    head, _, body = text.partition("*NAME_MAP")
    names, rest = {}, body
    mapping, _, rest = body.partition("\n\n")
    for index, name in re.findall(r"^\*(\d+)\s+(\S+)$", mapping, re.M):
        names[name.replace("\\", "")] = index
    next_index = max(int(i) for i in names.values()) + 1
    added = []

    def ref(name):
        nonlocal next_index
        if name not in names:
            names[name] = str(next_index)
            escaped = re.sub(r"([\[\]$.])", r"\\\1", name)
            added.append(f"*{next_index} {escaped}")
            next_index += 1
        return "*" + names[name]

    blocks = []
    for net, (kind, pins) in sorted(nets.items()):
        (r_across, c_across), (r_up, c_up) = WIRE_RC[kind]
        driver = [p for p in pins if p[1] in OUTPUTS]
        if len(driver) != 1:
            sys.exit(f"eco-estimate: {net} has {len(driver)} drivers")
        ordered = driver + [p for p in pins if p not in driver]
        points = [places[i][1:] for i, _ in ordered]
        caps = [0.0] * len(ordered)
        resistors = []
        for parent, child in spanning_tree(points):
            across = abs(points[parent][0] - points[child][0])
            up = abs(points[parent][1] - points[child][1])
            cap = c_across * across + c_up * up
            caps[parent] += cap / 2
            caps[child] += cap / 2
            resistors.append((parent, child, max(r_across * across + r_up * up, 0.01)))
        pin_refs = [f"{ref(i)}:{p}" for i, p in ordered]
        lines = [f"*D_NET {ref(net)} {sum(caps):.6g}", "*CONN"]
        for (instance, pin), pin_ref in zip(ordered, pin_refs):
            direction = "O" if pin in OUTPUTS else "I"
            lines.append(f"*I {pin_ref} {direction} *D {masters[instance]}")
        lines.append("*CAP")
        lines += [f"{k + 1} {pin_ref} {cap:.6g}" for k, (pin_ref, cap) in enumerate(zip(pin_refs, caps))]
        lines.append("*RES")
        lines += [f"{k + 1} {pin_refs[a]} {pin_refs[b]} {r:.6g}" for k, (a, b, r) in enumerate(resistors)]
        lines.append("*END")
        blocks.append("\n".join(lines))

    replaced = {names[n] for n in nets if n in names}
    kept = re.sub(r"^\*D_NET \*(\d+) .*?^\*END\n*", lambda m: "" if m.group(1) in replaced else m.group(0),
                  rest, flags=re.S | re.M)
    with open(out, "w") as handle:
        handle.write(head + "*NAME_MAP" + mapping + ("\n" + "\n".join(added) if added else "") + "\n\n")
        handle.write(kept.rstrip("\n") + "\n\n" + "\n\n".join(blocks) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for pin places at cell centres")
    parser.add_argument("--spef", help="start SPEF")
    parser.add_argument("--spef-out", help="start SPEF with the changed nets estimated")
    parser.add_argument("--connect", help="pin moves, as eco_connect lines")
    parser.add_argument("--cut", help="clock pins that leave their net, as net, instance and pin lines")
    args = parser.parse_args()

    tables = read_table(args.table)
    trunks = re.search(r"^set eco_clock_nets \{(.*?)\}", open(args.table).read(), re.M)
    trunk_nets = set(trunks.group(1).split()) if trunks else set()
    places, nets, lengths = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    masters = {name: master for name, (master, _, _) in places.items()}
    corners = dict(places)
    for name, (master, x, y) in list(places.items()):
        width, height = sizes.get(master, (0.0, 0.0))
        places[name] = (master, x + width / 2, y + height / 2)

    # Spares are chosen by their placement corners, as the ECO stage
    # chooses them, and wire is estimated between cell centres.
    spares = {}
    for name, (master, x, y) in corners.items():
        match = re.match(r"spare_(\d+)_(\w+?)(?:_\d)?$", name)
        if match and match.group(2) not in ("tielo", "tiehi"):
            spares.setdefault(match.group(2), []).append((name, x, y))

    changed, cut, moves = {}, {}, []

    def touch(net, instance, pin, gained):
        changed.setdefault(net, {"gained": [], "lost": []})["gained" if gained else "lost"].append((instance, pin))

    def old_net(instance, pin):
        old = [n for n, pins in nets.items() if (instance, pin) in pins]
        if len(old) > 1:
            sys.exit(f"eco-estimate: {instance}/{pin} is on {len(old)} nets")
        return old[0] if old else None

    # Clock pins leave their leaf, which is cut and not routed again
    clock_nets = set()
    for instance, pin, net in tables["eco_clock_pins"]:
        old = old_net(instance, pin)
        cut.setdefault(old, []).append((instance, pin))
        touch(net, instance, pin, True)
        clock_nets.add(net)
        moves.append((instance, pin, net))

    # Pins that leave their net
    for instance, pin, net in tables["eco_pins"]:
        old = old_net(instance, pin)
        if old is None:
            sys.exit(f"eco-estimate: {instance}/{pin} is on no net")
        touch(old, instance, pin, False)
        if net:
            touch(net, instance, pin, True)
        moves.append((instance, pin, net))

    # Spare cells, nearest free to the anchor
    print("cell             kind   spare               group  distance_um")
    used = set()
    taken = {}
    for name, kind, anchor, connections in tables["eco_cells"]:
        anchors = [taken.get(item, item) for item in tcl_list(anchor)]
        ax = sum(corners[item][1] for item in anchors) / len(anchors)
        ay = sum(corners[item][2] for item in anchors) / len(anchors)
        kind, _, group = kind.partition("/")
        free = [s for s in spares.get(kind, []) if s[0] not in used and (not group or s[0].split("_")[1] == group)]
        if not free:
            sys.exit(f"eco-estimate: no free {kind}")
        spare, sx, sy = min(free, key=lambda s: (abs(s[1] - ax) + abs(s[2] - ay), s[0]))
        used.add(spare)
        taken[name] = spare
        group = spare.split("_")[1]
        print(f"{name:16s} {kind:6s} {spare:19s} {group:>5s}  {abs(sx - ax) + abs(sy - ay):11.1f}")
        pairs = tcl_list(connections)
        for pin_name, net in zip(pairs[0::2], pairs[1::2]):
            old = old_net(spare, pin_name)
            if old:
                touch(old, spare, pin_name, False)
            touch(net, spare, pin_name, True)
            moves.append((spare, pin_name, net))
            if net in clock_nets and pin_name in OUTPUTS:
                pass


    # Wire of each changed net: half-perimeter and spanning tree of its
    # pins after the change
    print()
    print("net                          pins  routed_um  estimate_um  tree_um")
    routed_total = estimate_total = tree_total = 0.0
    after = {}
    for net, change in sorted(changed.items()):
        pins = [p for p in nets.get(net, []) if p not in change["lost"]] + change["gained"]
        after[net] = pins
        points = [places[instance][1:] for instance, _ in pins]
        estimate = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points)
                    - min(p[1] for p in points)) if len(points) > 1 else 0.0
        tree = sum(abs(points[a][0] - points[b][0]) + abs(points[a][1] - points[b][1])
                   for a, b in spanning_tree(points))
        routed = lengths.get(net, 0.0)
        routed_total += routed
        estimate_total += estimate
        tree_total += tree
        print(f"{net:28s} {len(pins):5d}  {routed:9.1f}  {estimate:11.1f}  {tree:7.1f}")
    print()
    for net, pins in sorted(cut.items()):
        print(f"cut: {net} loses the branches to {', '.join(sorted(f'{i}/{p}' for i, p in pins))}")
    print(f"eco-estimate: {len(tables['eco_cells'])} spare cells, {len(changed)} nets routed again, "
          f"{len(cut)} nets cut, {routed_total:.1f} um routed before, {estimate_total:.1f} um in "
          f"half-perimeter and {tree_total:.1f} um in spanning trees after")

    if args.spef_out:
        if not args.spef:
            sys.exit("eco-estimate: --spef-out needs --spef")
        estimated = {}
        for net, pins in after.items():
            if len(pins) < 2 or not any(p[1] in OUTPUTS for p in pins):
                continue
            clock = net in clock_nets or net in trunk_nets or any(p == "CLK" for _, p in pins)
            estimated[net] = ("clock" if clock else "signal", pins)
        write_spef(args.spef, args.spef_out, estimated, places, masters)
        print(f"eco-estimate: {len(estimated)} nets estimated in {args.spef_out}")
    if args.cut:
        with open(args.cut, "w") as handle:
            for net, pins in sorted(cut.items()):
                for instance, pin in pins:
                    handle.write(f"{net} {instance} {pin}\n")
    if args.connect:
        with open(args.connect, "w") as handle:
            for instance, pin, net in moves:
                handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")


if __name__ == "__main__":
    main()
