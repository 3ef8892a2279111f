#!/usr/bin/env python3
# ==============================================================
#  area_breakdown.py   Standard-cell area by class and by unit
# ==============================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter

# --------------------------------------------------------------
#  Classes
# --------------------------------------------------------------

CLASSES = [
    "scan flops",
    "other registers",
    "latches",
    "clock gates",
    "synthesis logic",
    "synthesis buffers and inverters",
    "synthesis cells resized by repair",
    "repair buffers",
    "repair logic",
    "port buffers",
    "clock tree",
    "hold cells",
    "tie cells",
    "antenna diodes",
    "scan stitching",
    "scan_en tree",
    "spare cells",
]
OUTSIDE = ["fill", "decap", "tap"]

# Rows of the unit table for cells whose name carries no unit
UNNAMED = {
    "synthesis logic": "synthesis, no unit name",
    "synthesis buffers and inverters": "synthesis, no unit name",
    "synthesis cells resized by repair": "synthesis, no unit name",
    "repair buffers": "repair",
    "repair logic": "repair",
    "port buffers": "port buffers",
    "clock tree": "clock tree",
    "hold cells": "hold",
    "tie cells": "ties",
    "antenna diodes": "antenna diodes",
    "scan stitching": "scan stitching",
    "scan_en tree": "scan_en tree",
    "spare cells": "spare cells",
}

BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")
AUTO_NAME = re.compile(r"_\d+_(_\d+)?$")
SCAN_ENABLE_TREE = re.compile(r"scan_en_((core|slow)_\d+_\d+|delay_\d+|repeat_\d+)$")


def fail(message):
    sys.exit(f"area_breakdown: {message}")


# --------------------------------------------------------------
#  Inputs
# --------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}: unparsed SIZE of {macro}: {line.strip()}")
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words == ["END", macro]:
                macro = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    instances = {}
    for number, statement in enumerate(match.group(2).split(";")[:-1], 1):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unparsed component {number}: {statement.strip()[:80]}")
        name = unescape(words[1])
        if name in instances:
            fail(f"{path}: component {name} twice")
        instances[name] = words[2]
    if match.group(2).rsplit(";", 1)[-1].strip():
        fail(f"{path}: unparsed text after the last component")
    if len(instances) != declared:
        fail(f"{path}: {len(instances)} components, the header declares {declared}")

    # Buffers and inverters drive clock nets from their X or Y pins.
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(f"{path}: no NETS section")
    clock_drivers = set()
    for statement in nets.group(1).split(";")[:-1]:
        if re.search(r"\+ USE CLOCK\b", statement):
            for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                if pin in ("X", "Y"):
                    clock_drivers.add(unescape(name))
    return instances, clock_drivers


def read_netlist(path, sizes):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    connection = re.compile(r"\.\w+\(\s*(\\\S+|[^()\s]+)\s*\)")
    cells = {}
    connections = {}
    name = None
    for number, line in enumerate(lines, 1):
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            master, name = match.group(1), unescape(match.group(2))
            if master not in sizes:
                fail(f"{path}:{number}: instance {name} of unknown master {master}")
            cells[name] = master
            connections[name] = []
        elif name:
            connections[name] += [unescape(net) for net in connection.findall(line)]
            if line.strip() == ");":
                name = None
    if not cells:
        fail(f"{path}: no cell instances")
    return cells, connections


def unit_name(name):
    return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])


# Synthesis names most cells by number. Each such cell is given the unit
# that most of its nets lead to, counting net names and the cells already
# placed, round by round outwards from the named registers.
def attribute(cells, connections):
    votes = {}
    units = {}
    for name, nets in connections.items():
        for net in nets:
            if "." in net:
                votes.setdefault(net, Counter())[unit_name(net)] += 1
        if "." in name:
            units[name] = unit_name(name)
    for name, unit in units.items():
        for net in connections[name]:
            votes.setdefault(net, Counter())[unit] += 1
    open_cells = [name for name in cells if name not in units and AUTO_NAME.match(name)]
    while open_cells:
        placed = {}
        for name in open_cells:
            total = Counter()
            for net in connections[name]:
                total.update(votes.get(net, {}))
            if total:
                placed[name] = min(total.items(), key=lambda item: (-item[1], item[0]))[0]
        if not placed:
            break
        for name, unit in placed.items():
            units[name] = unit
            for net in connections[name]:
                votes.setdefault(net, Counter())[unit] += 1
        open_cells = [name for name in open_cells if name not in placed]
    return units


# --------------------------------------------------------------
#  Classification
# --------------------------------------------------------------

def classify(name, master, synthesized, clock_drivers):
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if "tap" in master.lower() or name.upper().startswith("TAP_"):
        return "tap"

    # Spares and the scan_en tree go by name, ahead of the classes
    # that their masters and the scan_ prefix would give.
    if name.startswith("spare_"):
        return "spare cells"
    if SCAN_ENABLE_TREE.match(name):
        return "scan_en tree"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_sdfrbpq_"):
        return "scan flops"
    if re.match(r"sg13g2_s?df\w+$", master):
        return "other registers"
    if re.match(r"sg13g2_dl[hl]\w+$", master):
        return "latches"
    if re.match(r"sg13g2_s?lgcp_\d+$", master):
        return "clock gates"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if name in synthesized:
        if synthesized[name] != master:
            return "synthesis cells resized by repair"
        if BUFFER.match(master):
            return "synthesis buffers and inverters"
        return "synthesis logic"
    if name.startswith("scan_"):
        return "scan stitching"
    if name.startswith(("clkbuf", "clkload", "sram_clock_")):
        return "clock tree"
    if name in clock_drivers and BUFFER.match(master):
        return "clock tree"
    if name.startswith("hold"):
        return "hold cells"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if BUFFER.match(master) or DELAY.match(master):
        return "repair buffers"
    return "repair logic"


def unit_of(name, cell_class):
    if cell_class in ("spare cells", "scan_en tree"):
        return UNNAMED[cell_class]
    if name.startswith("scan_"):
        return UNNAMED["scan stitching"]
    if "." in name:
        return unit_name(name)
    if cell_class in UNNAMED and (cell_class not in CLASSES[4:7] or AUTO_NAME.match(name)):
        return UNNAMED[cell_class]
    return "dlu (top level)"


# --------------------------------------------------------------
#  Tables
# --------------------------------------------------------------

def table(title, rows, total_count, total_area):
    lines = [title, "-" * len(title), f"{'':36s} {'cells':>8s} {'area (um2)':>12s} {'share':>7s}"]
    for label, count, area in rows:
        share = 100.0 * area / total_area if total_area else 0.0
        lines.append(f"{label:36s} {count:8d} {area:12.1f} {share:6.2f}%")
    lines.append(f"{'total':36s} {total_count:8d} {total_area:12.1f} {100.0:6.2f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a routed DEF by class and by unit")
    parser.add_argument("--synth", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, then any macro LEF")
    parser.add_argument("--out", required=True, help="folder for area.txt and area.csv")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    synthesized, connections = read_netlist(args.synth, sizes)
    attributed = attribute(synthesized, connections)
    instances, clock_drivers = read_def(args.layout)

    by_class = {label: [0, 0.0] for label in CLASSES + OUTSIDE}
    by_unit = {}
    by_attributed = {}
    macros = [0, 0.0]
    cell_sum = 0.0
    for name, master in instances.items():
        if master not in sizes:
            fail(f"{args.layout}: instance {name} of unknown master {master}")
        area = sizes[master]
        if not master.startswith("sg13g2_"):
            macros[0] += 1
            macros[1] += area
            continue
        cell_class = classify(name, master, synthesized, clock_drivers)
        by_class[cell_class][0] += 1
        by_class[cell_class][1] += area
        if cell_class in OUTSIDE:
            continue
        cell_sum += area
        unit_row = unit_of(name, cell_class)
        for table_rows, row in ((by_unit, unit_row), (by_attributed, attributed.get(name, unit_row))):
            entry = table_rows.setdefault(row, [0, 0.0])
            entry[0] += 1
            entry[1] += area

    count = sum(by_class[label][0] for label in CLASSES)
    area = sum(by_class[label][1] for label in CLASSES)
    for label, rows in (("class", by_class), ("unit", by_unit), ("attributed unit", by_attributed)):
        rows_area = sum(value[1] for key, value in rows.items() if key not in OUTSIDE)
        if abs(rows_area - cell_sum) > 1e-3:
            fail(f"{label} sum {rows_area:.3f} um2 differs from the DEF's {cell_sum:.3f} um2")

    # Units first by area, then the rows of cells without a unit name
    inserted = set(UNNAMED.values())
    def ordered(rows):
        named = sorted((key for key in rows if key not in inserted), key=lambda key: -rows[key][1])
        return named + [key for key in dict.fromkeys(UNNAMED.values()) if key in rows]

    class_rows = [(label, *by_class[label]) for label in CLASSES]
    unit_rows = [(label, *by_unit[label]) for label in ordered(by_unit)]
    attributed_rows = [(label, *by_attributed[label]) for label in ordered(by_attributed)]
    outside_rows = [(label, *by_class[label]) for label in OUTSIDE]

    lines = [f"design   {os.path.basename(args.layout)}", f"netlist  {os.path.basename(args.synth)}", ""]
    lines += table("Standard-cell area by class", class_rows, count, area)
    lines += [""]
    lines += table("Standard-cell area by unit", unit_rows, count, area)
    lines += [""]
    lines += table("Standard-cell area by unit, numbered synthesis cells attributed through their nets",
                   attributed_rows, count, area)
    lines += ["", "Outside the total", "-----------------"]
    for label, cells, cells_area in outside_rows + [("macros", *macros)]:
        lines.append(f"{label:36s} {cells:8d} {cells_area:12.1f}")
    lines += ["", f"standard cells {count} instances, {area:.1f} um2 (fill, decap, tap and macros apart)"]
    text = "\n".join(lines) + "\n"

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "area.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "area.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "row", "cells", "area_um2"])
        tables = (("class", class_rows), ("unit", unit_rows), ("attributed unit", attributed_rows),
                  ("outside", outside_rows + [("macros", *macros)]))
        for name, rows in tables:
            for label, cells, cells_area in rows:
                writer.writerow([name, label, cells, f"{cells_area:.3f}"])
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
