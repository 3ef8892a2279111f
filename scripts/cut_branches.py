#!/usr/bin/env python3
# ==============================================================
#  cut_branches.py   Routed branches to removed pins cut away
# ==============================================================
"""For each listed net, finds the pins that the start DEF connects and
the patched DEF no longer does, and removes the wiring that leads only
to them: from each such pin's access points on its Metal1 shapes
(read from the cells' LEF), wires, vias and patches
are taken away back to the first point where the remaining route
branches or reaches another pin. Every other line of the patched DEF
is kept as it is, and a segment is rewritten only where it is cut
short."""

import argparse
import re
import sys
from collections import defaultdict


def unescape(name):
    return name.replace("\\", "")


# --------------------------------------------------------------
#  DEF and LEF reading
# --------------------------------------------------------------

def read_macros(lefs):
    """Each macro's size and the Metal1 rectangles of each pin, in um."""
    sizes, pins = {}, {}
    for path in lefs:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and layer == "Metal1" and words[:1] == ["RECT"]:
                pins.setdefault((macro, pin), []).append(tuple(float(w) for w in words[1:5]))
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_components(text):
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        places[unescape(name)] = (master, int(x), int(y), orient)
    return places


def pin_boxes(instance, pin, places, sizes, pins, units):
    """The pin's Metal1 rectangles in DEF units, for rows of orientation N, S, FN or FS."""
    master, x, y, orient = places[instance]
    width, height = (round(v * units) for v in sizes[master])
    boxes = []
    for x1, y1, x2, y2 in pins.get((master, pin), []):
        x1, y1, x2, y2 = (round(v * units) for v in (x1, y1, x2, y2))
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit(f"cut-branches: orientation {orient} of {instance} is not handled")
        boxes.append((x + x1, y + y1, x + x2, y + y2))
    if not boxes:
        sys.exit(f"cut-branches: no Metal1 shape of {master}/{pin}")
    return boxes


def net_blocks(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    blocks, current = {}, None
    for index in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if match:
            current = unescape(match.group(1))
            blocks[current] = [index, index]
        blocks[current][1] = index
    return blocks


def pins_of(text):
    head = re.split(r"\s\+\s", " " + text + " ", maxsplit=1)[0]
    return {(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if i != "PIN"}


# --------------------------------------------------------------
#  Routing elements
# --------------------------------------------------------------

def parse_routing(lines):
    """Routing elements of a net's lines: (line, layer, kind, points, rest)."""
    elements = []
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*)(\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*(;?)\s*$", line)
        if not match:
            continue
        body = match.group(4)
        points, last = [], None
        for x, y, extension in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", body.split("RECT")[0]):
            if extension:
                sys.exit(f"cut-branches: extension values are not handled: {line.strip()}")
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        rest = re.sub(r"^(\(\s*\S+\s+\S+\s*\)\s*)+", "", body).strip()
        if "RECT" in body:
            kind = "patch"
        elif len(points) == 2 and not rest:
            kind = "wire"
        elif len(points) == 1 and re.fullmatch(r"\S+", rest):
            kind = "via"
        else:
            sys.exit(f"cut-branches: routing statement not understood: {line.strip()}")
        elements.append({"line": number, "layer": match.group(3), "kind": kind, "points": points, "rest": rest,
                         "indent": match.group(1), "lead": match.group(2), "end": match.group(5)})
    return elements


def via_layers(name, layer):
    match = re.match(r"(?:Via|TopVia)(\d)", name)
    if not match:
        sys.exit(f"cut-branches: via {name} not understood")
    number = int(match.group(1))
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if name.startswith("TopVia"):
        return [metals[3 + number], metals[4 + number]]
    return [metals[number - 1], metals[number]]


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def cut(lines, removed_boxes, kept_boxes, net):
    """Lines of the net with the branches to the removed pins cut."""
    elements = parse_routing(lines)

    # Nodes are (layer, x, y). Wires are split at every node of their
    # layer that lies on them, so that a branch can leave mid-segment.
    nodes = defaultdict(set)
    for index, element in enumerate(elements):
        if element["kind"] == "wire":
            for point in element["points"]:
                nodes[element["layer"]].add(point)
        elif element["kind"] == "via":
            for layer in via_layers(element["rest"], element["layer"]):
                nodes[layer].add(element["points"][0])
        else:
            nodes[element["layer"]].add(element["points"][0])

    edges = {}
    adjacent = defaultdict(set)
    for index, element in enumerate(elements):
        if element["kind"] == "wire":
            start, end = element["points"]
            inner = sorted((p for p in nodes[element["layer"]] if on_segment(p, start, end)),
                           key=lambda p: abs(p[0] - start[0]) + abs(p[1] - start[1]))
            chain = [start] + inner + [end]
            for piece, (a, b) in enumerate(zip(chain, chain[1:])):
                key = ("wire", index, piece)
                edges[key] = ((element["layer"],) + a, (element["layer"],) + b)
        elif element["kind"] == "via":
            low, high = via_layers(element["rest"], element["layer"])
            key = ("via", index, 0)
            edges[key] = ((low,) + element["points"][0], (high,) + element["points"][0])
        else:
            key = ("patch", index, 0)
            point = (element["layer"],) + element["points"][0]
            edges[key] = (point, point)
    for key, (a, b) in edges.items():
        adjacent[a].add(key)
        adjacent[b].add(key)

    def inside(node, boxes):
        layer, x, y = node
        return layer == "Metal1" and any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)

    # Walk back from each access point inside a removed cell
    removed = set()
    start_nodes = [node for node in adjacent if inside(node, removed_boxes)]
    if not start_nodes:
        sys.exit(f"cut-branches: {net} has no access point on the removed pins")
    queue = list(start_nodes)
    while queue:
        node = queue.pop()
        if inside(node, kept_boxes) and node not in start_nodes:
            continue
        live = [key for key in adjacent[node] if key not in removed]
        real = [key for key in live if key[0] != "patch"]
        if len(real) > 1:
            continue
        for key in live:
            removed.add(key)
            a, b = edges[key]
            other = b if a == node else a
            if other != node:
                queue.append(other)

    # A removed pin that the remaining route passes through would short
    # its new net to this one.
    left = {node for key, pair in edges.items() if key not in removed for node in pair}
    touching = sorted(node for node in left if inside(node, removed_boxes))
    if touching:
        return None, touching[0], 0

    # Rewrite: untouched elements keep their lines, a cut wire keeps the
    # pieces that remain, joined where they touch.
    output = list(lines)
    dropped = defaultdict(int)
    for index, element in enumerate(elements):
        pieces = sorted(key for key in edges if key[1] == index)
        gone = [key for key in pieces if key in removed]
        if not gone:
            continue
        dropped[element["layer"] if element["kind"] != "via" else element["rest"]] += 1
        kept = [key for key in pieces if key not in removed]
        text = ""
        runs = []
        for key in kept:
            a, b = edges[key]
            if runs and runs[-1][1] == a[1:]:
                runs[-1][1] = b[1:]
            else:
                runs.append([a[1:], b[1:]])
        for a, b in runs:
            text += f"{element['indent']}NEW {element['layer']} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )\n"
        output[element["line"]] = text
    # The first statement must stay ROUTED and the last must end the net
    body = "".join(output)
    if "+ ROUTED" not in body:
        body = re.sub(r"(\n\s*)NEW ", r"\1+ ROUTED ", body, count=1)
    if not body.rstrip().endswith(";"):
        body = body.rstrip() + " ;\n"
    return body, dropped, len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gone", help="lines of net, instance and pin that leave, for a dry run on the start DEF")
    parser.add_argument("--reroute", required=True, help="nets left whole, to be routed again, one a line")
    args = parser.parse_args()

    sizes, pin_shapes = read_macros(args.lef)
    patched_text = open(args.def_file).read()
    start_text = open(args.start).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", patched_text).group(1))
    places = read_components(patched_text)
    patched = patched_text.splitlines(keepends=True)
    start = start_text.splitlines(keepends=True)
    patched_nets = net_blocks(patched)
    start_nets = net_blocks(start)

    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    leaving = {}
    if args.gone:
        for line in open(args.gone):
            if line.strip():
                net, instance, pin = line.split()
                leaving.setdefault(net, set()).add((instance, pin))
    replacements = {}
    report = []
    rerouted = []
    for net in wanted:
        if net not in patched_nets or net not in start_nets:
            sys.exit(f"cut-branches: net {net} missing")
        first, last = patched_nets[net]
        before = pins_of("".join(start[start_nets[net][0]:start_nets[net][1] + 1]))
        lines = patched[first:last + 1]
        after = pins_of("".join(lines))
        if args.gone:
            after = after - leaving.get(net, set())
        gone = before - after
        if not gone or after - before:
            sys.exit(f"cut-branches: {net} must only lose pins ({len(gone)} lost, {len(after - before)} gained)")
        removed_boxes = [box for instance, pin in gone for box in pin_boxes(instance, pin, places, sizes, pin_shapes, units)]
        kept_boxes = [box for instance, pin in after for box in pin_boxes(instance, pin, places, sizes, pin_shapes, units)]
        body, dropped, count = cut(lines, removed_boxes, kept_boxes, net)
        if body is None:
            # One access strap serves a removed pin and a kept one, so the
            # net cannot keep its wiring and is routed again whole.
            rerouted.append(net)
            report.append(f"{net}: the route to a kept pin passes the removed pin at {dropped[1:]}; routed again")
            continue
        replacements[first] = (last, body)
        layers = ", ".join(f"{layer} {number}" for layer, number in sorted(dropped.items()))
        report.append(f"{net}: {len(gone)} pins removed ({', '.join(sorted(i for i, _ in gone))}); "
                      f"{count} pieces cut; statements changed by layer: {layers}")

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
    with open(args.reroute, "w") as handle:
        handle.write("".join(f"{net}\n" for net in rerouted))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"cut-branches: {len(replacements)} nets cut in {args.out}, {len(rerouted)} left to be routed again")


if __name__ == "__main__":
    main()
