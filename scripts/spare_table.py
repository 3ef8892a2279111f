#!/usr/bin/env python3
# ==============================================================
#  spare_table.py   Spare cell groups of a placed or routed DEF
# ==============================================================

import argparse
import csv
import os
import re
import sys
import textwrap

# Spare group, in row order from the left
GROUP = [
    ("inv_1",   "sg13g2_inv_1"),
    ("inv_2",   "sg13g2_inv_1"),
    ("nand2",   "sg13g2_nand2_1"),
    ("nor2",    "sg13g2_nor2_1"),
    ("aoi21",   "sg13g2_a21oi_1"),
    ("oai21",   "sg13g2_o21ai_1"),
    ("mux2",    "sg13g2_mux2_1"),
    ("buf",     "sg13g2_buf_4"),
    ("flop",    "sg13g2_sdfrbpq_1"),
    ("tielo_1", "sg13g2_tielo"),
    ("tielo_2", "sg13g2_tielo"),
    ("tiehi",   "sg13g2_tiehi"),
]
MASTERS = dict(GROUP)
TIES = ("tielo_1", "tielo_2", "tiehi")
TIE_LOAD_LIMIT = 8

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
ROTATED = {"E", "W", "FE", "FW"}


class TableError(Exception):
    pass


# --------------------------------------------------------------
#  Inputs
# --------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise TableError(f"{path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif not macro:
                continue
            elif words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[:1] == ["DIRECTION"]:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[:1] == ["USE"]:
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                macro = None
    for _, master in GROUP:
        if master not in macros or macros[master]["size"] is None:
            raise TableError(f"{master} has no MACRO with a SIZE in {' '.join(paths)}")
    return macros


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and components and nets):
        raise TableError(f"{path}: UNITS, a two-point DIEAREA, COMPONENTS or NETS missing")
    dbu = int(units.group(1))
    origin = (int(die.group(1)) / dbu, int(die.group(2)) / dbu)

    instances = {}
    for statement in components.group(1).split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise TableError(f"{path}: unreadable component {statement.strip()[:60]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if place:
            location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
        instances[unescape(name)] = (master, location)

    # Connections stand before the first option of a net, ahead of
    # any routing, whose points look like connections.
    connected = {}
    for statement in nets.group(1).split(";")[:-1]:
        head = re.split(r"\s\+\s", " " + statement.strip() + " ", maxsplit=1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
        if not match:
            raise TableError(f"{path}: unreadable net {statement.strip()[:60]}")
        pins = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        connected[unescape(match.group(1))] = pins
    return origin, instances, connected


def read_chains(path):
    """Chain and place in shift order of every flop of the chain file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    places = {}
    chain = None
    position = 0
    for number, line in enumerate(lines, 1):
        if match := re.match(r"chain (\d+) length \d+ ", line):
            chain, position = int(match.group(1)), 0
        elif chain is not None and re.match(r"  \S+ lockup ", line):
            continue
        elif chain is not None and (match := re.match(r"  (\S+) \S+$", line)):
            position += 1
            places[unescape(match.group(1))] = (chain, position)
        elif line.strip():
            raise TableError(f"{path}:{number}: unreadable line")
    if not places:
        raise TableError(f"{path}: no chains")
    return places


# --------------------------------------------------------------
#  Checks
# --------------------------------------------------------------

def spare_groups(instances):
    groups = {}
    for name, (master, location) in instances.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in MASTERS:
            raise TableError(f"instance {name} does not follow spare_<group>_<cell>")
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, location)
    if not groups:
        raise TableError("no spare groups, no instance is named spare_*")

    # Groups are numbered from 0 as they are placed, so a gap is a
    # group that was lost.
    absent = sorted(set(range(max(groups) + 1)) - set(groups))
    if absent:
        raise TableError(f"group {absent[0]} has no cells, groups run from 0 to {max(groups)}")
    return dict(sorted(groups.items()))


def check_group(group, cells, macros, connected, pin_nets, instances, chain_places, chain_file):
    problems = []
    missing = [f"spare_{group}_{cell}" for cell, _ in GROUP if cell not in cells]
    if missing:
        return [f"group {group} lacks {', '.join(missing)}"]
    for cell, (name, master, location) in cells.items():
        if master != MASTERS[cell]:
            problems.append(f"{name} is {master}, {MASTERS[cell]} expected")
        if location is None:
            problems.append(f"{name} is not placed")
    if problems:
        return problems
    rows = {(location[1], location[2]) for _, _, location in cells.values()}
    if len(rows) > 1:
        problems.append(f"group {group} stands on {len(rows)} rows, one expected")

    for cell, (name, master, _) in cells.items():
        for pin, info in macros[master]["pins"].items():
            if info["direction"] != "INPUT" or info["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = pin_nets.get((name, pin))
            if net is None:
                problems.append(f"{name} {pin} is unconnected")
            elif not any(driving(owner, other, instances, macros) for owner, other in connected[net]):
                problems.append(f"{name} {pin} is on {net}, which nothing drives")

    for cell in TIES:
        name, master, _ = cells[cell]
        for pin, info in macros[master]["pins"].items():
            if info["direction"] != "OUTPUT" or (name, pin) not in pin_nets:
                continue
            net = pin_nets[(name, pin)]
            loads = len(connected[net]) - 1
            if loads > TIE_LOAD_LIMIT:
                problems.append(f"{name} drives {loads} pins on {net}, at most {TIE_LOAD_LIMIT} allowed")

    flop = cells["flop"][0]
    if chain_places is not None and flop not in chain_places:
        problems.append(f"{flop} is in no chain of {chain_file}")
    return problems


def driving(owner, pin, instances, macros):
    if owner == "PIN":
        return True
    master = instances.get(owner, (None, None))[0]
    info = macros.get(master, {"pins": {}})["pins"].get(pin)
    return info is not None and info["direction"] in ("OUTPUT", "INOUT")


def used_cells(group, cells, macros, pin_nets):
    """Cells of a group that a change has taken: an input off the group's
    own ties, or an output that drives a net."""
    ties = {pin_nets.get((cells[cell][0], pin)) for cell in TIES for pin in ("L_LO", "L_HI")} - {None}
    used = []
    for cell, (name, master, _) in cells.items():
        if cell in TIES:
            continue
        pins = macros[master]["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        if cell == "flop":
            taken = any(pin_nets.get((name, pin)) not in ties for pin in ("D", "RESET_B"))
        else:
            taken = (any(pin_nets.get((name, pin)) not in ties for pin in inputs)
                     or any((name, pin) in pin_nets for pin in outputs))
        if taken:
            nets = ", ".join(f"{pin} {pin_nets[(name, pin)]}" for pin in sorted(pins) if (name, pin) in pin_nets)
            used.append((name, master, str(group), nets))
    return used


def group_box(cells, macros, origin):
    corners = []
    for _, master, (x, y, orientation) in cells.values():
        width, height = macros[master]["size"]
        if orientation in ROTATED:
            width, height = height, width
        corners.append((x - origin[0], y - origin[1], x - origin[0] + width, y - origin[1] + height))
    return (min(box[0] for box in corners), min(box[1] for box in corners),
            max(box[2] for box in corners), max(box[3] for box in corners))


# --------------------------------------------------------------
#  Output
# --------------------------------------------------------------

def rst_table(headings, rows):
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, ("   " + "  ".join(text.ljust(width) for text, width in zip(headings, widths))).rstrip(), rule]
    lines += [("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths))).rstrip() for row in rows]
    return lines + [rule]


def write_rst(path, def_path, rows, headings, macros, chained, used):
    cell_rows = []
    for cell, master in GROUP:
        width, height = macros[master]["size"]
        cell_rows.append([f"``spare_<group>_{cell}``", f"``{master}``", f"{width * height:.2f}"])
    group_area = sum(macros[master]["size"][0] * macros[master]["size"][1] for _, master in GROUP)
    count = len(rows)

    summary = (f"The block holds {count} groups of spare cells for metal-only changes, {count * len(GROUP)} "
               f"cells of {count * group_area:,.2f} um2. Every group stands on one standard-cell row. As the "
               "groups are built, the gate inputs and the flop's data input are tied through the group's own "
               "tie cells, the gate outputs are left open, and the flop's reset is held off by the tie-high "
               "cell.")
    places = ("The corners of each group's cells are given in um from the lower left corner of the die, with "
              "the orientation of the group's row.")
    if chained:
        places += (" The flop's scan chain and its place among the chain's flops, counted from the scan input, "
                   "are given beside them.")

    lines = [
        ".. ============================================================",
        f"..  {os.path.basename(path)}   Generated by scripts/spare_table.py from {def_path}",
        ".. ============================================================",
        "..  Rebuild with make spare-table, not by hand.",
        "",
        "Spare Cells",
        "===========",
        "",
        textwrap.fill(summary, 78),
        "",
        "1 Cells of a group",
        "------------------",
        "",
        "Each group holds the twelve cells below.",
        "",
        ".. table:: Cells of a spare group",
        "",
    ]
    lines += rst_table(["Instance", "Master", "Area (um2)"], cell_rows)
    lines += [
        "",
        "2 Groups",
        "--------",
        "",
        textwrap.fill(places, 78),
        "",
        ".. table:: Spare groups",
        "",
    ]
    lines += rst_table(headings, rows)
    lines.append("")
    if used:
        lines += [
            "3 Used cells",
            "------------",
            "",
            textwrap.fill(f"A metal-only change has taken the {len(used)} cells below, with the nets of their pins. "
                          "The other cells of their groups stay tied.", 78),
            "",
            ".. table:: Used spare cells",
            "",
        ]
        lines += rst_table(["Cell", "Master", "Group", "Nets"], [[f"``{n}``", f"``{m}``", g, t] for n, m, g, t in used])
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_csv(path, def_path, rows, headings):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {os.path.basename(path)}   Generated by scripts/spare_table.py from {def_path}\n")
        writer = csv.writer(handle)
        writer.writerow(headings)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Spare cell table of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, then any macro LEF")
    parser.add_argument("--chains", help="chain order file of the scan stitcher")
    parser.add_argument("--out", required=True, help="reStructuredText table; the CSV is written beside it")
    args = parser.parse_args()

    csv_path = os.path.splitext(args.out)[0] + ".csv"
    for path in (args.out, csv_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        macros = read_lef(args.lef)
        origin, instances, connected = read_def(args.def_file)
        chain_places = read_chains(args.chains) if args.chains else None
    except TableError as error:
        print(f"spare-table FAIL: {error}")
        return 1
    try:
        groups = spare_groups(instances)
    except TableError as error:
        print(f"spare-table FAIL: {args.def_file}: {error}")
        return 1

    spares = {name for cells in groups.values() for name, _, _ in cells.values()}
    pin_nets = {}
    for net, pins in connected.items():
        for owner, pin in pins:
            if owner in spares:
                pin_nets[(owner, pin)] = net

    problems = []
    for group, cells in groups.items():
        problems += check_group(group, cells, macros, connected, pin_nets, instances, chain_places, args.chains)
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"spare-table FAIL: {args.def_file}: {problems[0]}{more}")
        return 1

    # Table rows
    headings = ["Group", "X0 (um)", "Y0 (um)", "X1 (um)", "Y1 (um)", "Orientation", "Cells", "Used"]
    csv_headings = ["group", "x0_um", "y0_um", "x1_um", "y1_um", "orientation", "cells", "used"]
    if chain_places is not None:
        headings += ["Chain", "Place"]
        csv_headings += ["chain", "place"]
    rows = []
    used = []
    for group, cells in groups.items():
        box = group_box(cells, macros, origin)
        taken = used_cells(group, cells, macros, pin_nets)
        used += taken
        row = [str(group)] + [f"{value:.3f}" for value in box] + [cells["flop"][2][2], str(len(cells)),
                                                                  " ".join(SPARE_NAME.match(name).group(2)
                                                                           for name, _, _, _ in taken) or "-"]
        if chain_places is not None:
            row += [str(value) for value in chain_places[cells["flop"][0]]]
        rows.append(row)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_rst(args.out, args.def_file, rows, headings, macros, chain_places is not None, used)
    write_csv(csv_path, args.def_file, rows, csv_headings)
    print(f"spare-table PASS: {len(groups)} groups of {len(GROUP)} cells from {args.def_file}, {len(used)} used, "
          f"written to {args.out} and {csv_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
