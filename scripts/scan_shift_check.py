#!/usr/bin/env python3
# ==============================================================
#  scan_shift_check.py   Scan shift and capture simulation of every chain
# ==============================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("simulator", nargs="+", help="simulator command; the file list is appended")
args = parser.parse_args()

problems = []


def verdict(passed, text):
    print(f"scan-check {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


missing = [path for path in [args.netlist, args.chains, args.bench] + args.models if not os.path.isfile(path)]
if missing:
    verdict(False, "missing " + ", ".join(missing))

# --------------------------------------------------------------
#  Chain file
# --------------------------------------------------------------

header_line = re.compile(r"chain (\d+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
flop_line   = re.compile(r"  (\S+) (tck|ring_clk|clk)$")
latch_line  = re.compile(r"  (\S+) lockup (\S+) -> (\S+)$")

chains = []
for number, line in enumerate(open(args.chains), 1):
    line = line.rstrip("\n")
    if match := header_line.match(line):
        index, length, scan_in, scan_out = map(int, match.groups())
        if index != len(chains) or scan_in != index or scan_out != index:
            problems.append(f"{args.chains}:{number}: chain {index} out of order or on other ports")
        chains.append({"length": length, "flops": [], "latches": [], "domains": []})
    elif chains and (match := flop_line.match(line)):
        chains[-1]["flops"].append(match.group(1).replace("\\", ""))
        if not chains[-1]["domains"] or chains[-1]["domains"][-1] != match.group(2):
            chains[-1]["domains"].append(match.group(2))
    elif chains and (match := latch_line.match(line)):
        chains[-1]["latches"].append(match.group(1))
    else:
        problems.append(f"{args.chains}:{number}: unparsed line")

if not chains:
    verdict(False, f"no chain in {args.chains}")
for index, chain in enumerate(chains):
    if chain["length"] != len(chain["flops"]):
        problems.append(f"chain {index}: header length {chain['length']}, {len(chain['flops'])} flops listed")
    if len(chain["latches"]) != len(chain["domains"]) - 1:
        problems.append(f"chain {index}: {len(chain['domains'])} clock domains, {len(chain['latches'])} lockup latches")

# --------------------------------------------------------------
#  Netlist against the chain file
# --------------------------------------------------------------

instance_line = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(")
cells = {}
for line in open(args.netlist):
    if match := instance_line.match(line):
        cells[match.group(2).lstrip("\\")] = match.group(1)

scan_flops = {name for name, cell in cells.items() if cell.startswith("sg13g2_sdf")}
latches = {name for name, cell in cells.items() if cell.startswith("sg13g2_dll")}
listed = collections.Counter(flop for chain in chains for flop in chain["flops"])
listed_latches = {latch for chain in chains for latch in chain["latches"]}

twice = [name for name, count in listed.items() if count > 1]
absent = [name for name in listed if name not in scan_flops]
unchained = scan_flops - set(listed)
if twice:
    problems.append(f"{len(twice)} flops listed twice, first {twice[0]}")
if absent:
    problems.append(f"{len(absent)} listed flops are no scan flop in the netlist, first {absent[0]}")
if unchained:
    problems.append(f"{len(unchained)} scan flops of the netlist in no chain, first {sorted(unchained)[0]}")
if listed_latches != latches:
    problems.append(f"lockup latches: {len(listed_latches)} listed, {len(latches)} in the netlist")

# --------------------------------------------------------------
#  Capture flops
# --------------------------------------------------------------

# The capture test loads the result output register, which is gated on
# pop = used[head] & finished[head] & (~m_axis_tvalid | m_axis_tready),
# and record[0], which it loads from at head 0. A flop that resets to 1
# may hold its value inverted, so it cannot take a pattern bit as is.
capture_roles = [
    ("data",     re.compile(r"u_result\.m_axis_tdata\[(\d+)\]$")),
    ("record",   re.compile(r"u_result\.record\[0\]\[(\d+)\]$")),
    ("used",     re.compile(r"u_result\.used\[(\d+)\]$")),
    ("finished", re.compile(r"u_result\.finished\[(\d+)\]$")),
    ("head",     re.compile(r"u_result\.head\[(\d+)\]$")),
    ("valid",    re.compile(r"u_result\.m_axis_tvalid()$")),
]

placed = []
for index, chain in enumerate(chains):
    for position, flop in enumerate(chain["flops"]):
        base, _, kind = flop.partition("$")
        for role, pattern in capture_roles:
            if match := pattern.match(base):
                if re.search(r"_[PN]{2}1", kind):
                    problems.append(f"capture test: {flop} resets to 1")
                placed.append((role, int(match.group(1) or 0), index, position))

roles = collections.Counter(role for role, *_ in placed)
if not (roles["data"] > 0 and roles["record"] == roles["data"] and roles["valid"] == 1
        and roles["used"] == roles["finished"] == 2 ** roles["head"] > 1):
    problems.append("capture test: the chains hold " +
                    ", ".join(f"{roles[role]} {role}" for role, _ in capture_roles) +
                    " flops of u_result, not a whole output register and gate enable")

# --------------------------------------------------------------
#  Simulation
# --------------------------------------------------------------

os.makedirs(args.out, exist_ok=True)
files = os.path.join(args.out, "files.f")
log = os.path.join(args.out, "sim.log")
capture = os.path.join(args.out, "capture.txt")
with open(capture, "w") as out:
    for role, bit, index, position in placed:
        out.write(f"{role} {bit} {index} {position}\n")
with open(files, "w") as out:
    out.write("\n".join([args.bench, args.netlist] + args.models) + "\n")
    out.write("--top dlu_scan_tb\n")
    for index, chain in enumerate(chains):
        out.write(f"+length{index}={chain['length']}\n")
    out.write(f"+capture={capture}\n")

start = time.time()
try:
    with open(log, "w") as out:
        status = subprocess.run(args.simulator + [files], stdout=out, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    verdict(False, f"simulation stopped after {args.timeout} s, see {log}")
except OSError as error:
    verdict(False, f"simulator did not start: {error}")
seconds = time.time() - start

result_line = re.compile(r"SCAN chain (\d+) measured (-?\d+) expected (\d+) unknown (\d+) (ok|MISMATCH)$")
capture_line = re.compile(r"SCAN capture (hold|load): (.*) (ok|MISMATCH)$")
measured = {}
captured = {}
passed = False
for line in open(log):
    line = line.rstrip("\n")
    if not line.startswith("SCAN"):
        continue
    if match := result_line.match(line):
        index, length, expected, unknown = map(int, match.groups()[:4])
        measured[index] = (length, expected, unknown, match.group(5))
    elif match := capture_line.match(line):
        captured[match.group(1)] = (match.group(2), match.group(3))
        if match.group(3) != "ok":
            problems.append(line)
    elif line == "SCAN PASS":
        passed = True
    elif not re.match(r"SCAN (shifted \d+ cycles$|chains differ|FAIL)", line):
        problems.append(f"unparsed bench line: {line}")
    if "FAIL" in line:
        problems.append(line)

if status != 0:
    problems.append(f"simulator exit code {status}")
if not passed:
    problems.append("no SCAN PASS from the bench")
if sorted(measured) != list(range(len(chains))):
    problems.append(f"results for chains {sorted(measured)}, expected 0 to {len(chains) - 1}")
if sorted(captured) != ["hold", "load"]:
    problems.append(f"capture results for {sorted(captured)}, expected hold and load")

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------

print(f"{'chain':>5}  {'listed':>6}  {'measured':>8}  {'latches':>7}  {'X after flush':>13}  result")
for index, chain in enumerate(chains):
    length, expected, unknown, result = measured.get(index, (None, None, None, "no result"))
    if length != chain["length"] or unknown != 0:
        problems.append(f"chain {index}: measured {length}, listed {chain['length']}, {unknown} unknown bits")
    print(f"{index:>5}  {chain['length']:>6}  {str(length):>8}  {len(chain['latches']):>7}  {str(unknown):>13}  {result}")

for pattern, (text, result) in sorted(captured.items()):
    print(f"capture {pattern}: {text} {result}")

lengths = [measured[index][0] for index in measured if measured[index][0] > 0]
if not lengths or max(lengths) - min(lengths) > 1:
    problems.append(f"measured lengths {min(lengths, default=0)} to {max(lengths, default=0)} differ by more than one")

for problem in problems:
    print(f"  {problem}")
summary = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"{len(listed_latches)} lockup latches, capture test of u_result.m_axis_tdata, "
           f"{seconds:.0f} s, {args.netlist}")
count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
verdict(not problems, summary if not problems else f"{count}, {summary}")
