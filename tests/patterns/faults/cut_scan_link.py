#!/usr/bin/env python3
# ==============================================================
#  cut_scan_link.py   Planted fault: one scan link without delay
# ==============================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdf", required=True, help="rewritten in place")
parser.add_argument("--flop", required=True, help="the flop whose SCD the link reaches")
args = parser.parse_args()

for path in (args.netlist, args.sdf):
    if not os.path.isfile(path):
        sys.exit(f"cut_scan_link: {path} missing")

# --------------------------------------------------------------
#  Link in the netlist
# --------------------------------------------------------------

statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")
cells = {}
drivers = {}
for match in statement.finditer(open(args.netlist).read()):
    name = match.group(2).lstrip("\\")
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
    cells[name] = (match.group(1), pins)
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (name, pin)

if args.flop not in cells or "SCD" not in cells[args.flop][1]:
    sys.exit(f"cut_scan_link: {args.flop} is no scan flop of {args.netlist}")

# Buffers and inverters back from SCD to the launching flop's Q
path = [(args.flop, "SCD")]
net = cells[args.flop][1]["SCD"]
while True:
    if net not in drivers:
        sys.exit(f"cut_scan_link: no driver of {net}")
    name, pin = drivers[net]
    cell, pins = cells[name]
    if pin == "Q":
        path.append((name, "CLK"))
        break
    if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        sys.exit(f"cut_scan_link: {name} ({cell}) on the link is no buffer or inverter")
    path.append((name, "A"))
    net = pins["A"]

# --------------------------------------------------------------
#  SDF copy
# --------------------------------------------------------------

def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


loads = {f"{sdf_name(name)}/{pin}" for name, pin in path if pin != "CLK"}
arcs = {sdf_name(name) for name, _ in path[1:]}
values = re.compile(r"\((-?[0-9.]*)::(-?[0-9.]*)\)")
cut = 0
instance = None
temporary = args.sdf + ".cut"
with open(args.sdf) as source, open(temporary, "w") as out:
    for line in source:
        if match := re.match(r"\s*\(INSTANCE (\S*)\)", line):
            instance = match.group(1)
        fields = line.split()
        if fields and fields[0] == "(INTERCONNECT" and fields[2] in loads:
            line, count = values.subn("(0.0000::0.0000)", line)
            cut += count > 0
        elif fields and fields[0] == "(IOPATH" and instance in arcs and fields[1] in ("A", "CLK"):
            line, count = values.subn("(0.0000::0.0000)", line)
            cut += count > 0
        out.write(line)
os.replace(temporary, args.sdf)

print(f"cut_scan_link: {cut} delays set to 0 on the link "
      + " -> ".join(f"{name}/{pin}" for name, pin in reversed(path)) + f" in {args.sdf}")
if cut == 0:
    sys.exit(1)
