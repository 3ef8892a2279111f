#!/usr/bin/env python3
# ==============================================================
#  pattern_sim.py   Timed scan patterns against a zero-delay run
# ==============================================================

import argparse
import collections
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--mask", required=True)
parser.add_argument("--endpoints", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--cell-models", nargs="+", required=True)
parser.add_argument("--sram-models", nargs="+", required=True)
parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--out", required=True)
parser.add_argument("--patterns", type=int, required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--scan-en-after-capture", default="")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--zero-delay", required=True, help="simulator command; the file list is appended")
parser.add_argument("--timed", required=True, help="the same with {mtm}, {sdf} and {violations}")
parser.add_argument("--sdf-line", required=True, help="log line with cells matched, total, not found, "
                                                      "type mismatches and parse errors")
parser.add_argument("--violation-line", required=True, help="log line with the violation count")
parser.add_argument("--margin-column", required=True, help="report column of each miss in ps")
args = parser.parse_args()

DOMAINS = ["clk", "ring_clk", "tck"]
SKEWS = ["ring_clk 1.0 ns late", "ring_clk 1.0 ns early", "tck 1.0 ns late", "clk 1.0 ns late"]
CHAINS = 8

problems = []


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} pattern-sim: {text}")
    sys.exit(0 if passed else 1)


corners = []
for item in args.sdf:
    corner, _, path = item.partition("=")
    if not corner or not path:
        verdict(False, f"--sdf {item} is not CORNER=FILE")
    corners.append((corner, path))
if not corners:
    verdict(False, "no SDF corner given")
if args.patterns < 1:
    verdict(False, f"{args.patterns} patterns asked for")
if args.scan_en_after_capture and not re.fullmatch(r"[0-9]+(\.[0-9]+)?", args.scan_en_after_capture):
    verdict(False, f"scan_en after the capture edge must be a time in ns from 0, not {args.scan_en_after_capture}")

inputs = [args.netlist, args.chains, args.mask, args.endpoints, args.bench] + args.cell_models + args.sram_models
missing = [path for path in inputs + [path for _, path in corners] if not os.path.isfile(path)]
if missing:
    verdict(False, "missing " + ", ".join(missing))

# --------------------------------------------------------------
#  Chain view
# --------------------------------------------------------------

header_line = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) latches (\d+)$")
cell_line = re.compile(r"(\d+) +(\d+|-) +(\S+) +(\S+) +(clk|ring_clk|tck) +(rise|fall|low|high)$")

chains = []
for number, line in enumerate(open(args.chains), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    if match := header_line.match(line):
        index, scan_in, scan_out, length, latches = map(int, match.groups())
        if index != len(chains) or scan_in != index or scan_out != index:
            problems.append(f"{args.chains}:{number}: chain {index} out of order or on other ports")
        chains.append({"length": length, "latches": latches, "flops": [], "cells": 0, "clocks": []})
    elif chains and (match := cell_line.match(line)):
        order, flop, instance, cell, clock, edge = match.groups()
        chain = chains[-1]
        chain["cells"] += 1
        if int(order) != chain["cells"]:
            problems.append(f"{args.chains}:{number}: order {order} after {chain['cells'] - 1}")
        if flop != "-":
            chain["flops"].append(instance)
            if int(flop) != len(chain["flops"]):
                problems.append(f"{args.chains}:{number}: flop {flop} after {len(chain['flops']) - 1}")
            if not chain["clocks"] or chain["clocks"][-1] != clock:
                chain["clocks"].append(clock)
    else:
        problems.append(f"{args.chains}:{number}: unparsed line")

if len(chains) != CHAINS:
    problems.append(f"{args.chains}: {len(chains)} chains, the bench drives {CHAINS}")
for index, chain in enumerate(chains):
    if chain["length"] != len(chain["flops"]):
        problems.append(f"chain {index}: length {chain['length']}, {len(chain['flops'])} flops listed")
    if chain["latches"] != chain["cells"] - len(chain["flops"]):
        problems.append(f"chain {index}: {chain['latches']} latches, {chain['cells'] - len(chain['flops'])} listed")
if problems:
    verdict(False, "; ".join(problems[:5]))

cycles = max(chain["length"] for chain in chains)
position = {(index, number + 1): name for index, chain in enumerate(chains)
            for number, name in enumerate(chain["flops"])}
crossed = list(dict.fromkeys(pair for chain in chains for pair in zip(chain["clocks"], chain["clocks"][1:])))

# --------------------------------------------------------------
#  Mask
# --------------------------------------------------------------

mask = {}
for number, line in enumerate(open(args.mask), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        problems.append(f"{args.mask}:{number}: unparsed line")
        continue
    chain, flop, instance, source = int(fields[0]), int(fields[1]), fields[2], fields[3]
    listed = position.get((chain, flop))
    if listed is None:
        problems.append(f"{args.mask}:{number}: chain {chain} has no flop {flop}")
    elif listed != instance:
        problems.append(f"{args.mask}:{number}: chain {chain} flop {flop} is {listed}, not {instance}")
    elif (chain, flop) in mask:
        problems.append(f"{args.mask}:{number}: chain {chain} flop {flop} listed twice")
    else:
        mask[(chain, flop)] = source
if problems:
    verdict(False, "; ".join(problems[:5]))

# --------------------------------------------------------------
#  Crossing endpoints
# --------------------------------------------------------------

instance_line = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)(\s+)(\\\S+|\w+)(\s*\()")
netlist_cells = {}
for line in open(args.netlist):
    if match := instance_line.match(line):
        netlist_cells[match.group(4).lstrip("\\")] = match.group(2)

endpoints = {}
per_collection = collections.Counter()
for number, line in enumerate(open(args.endpoints), 1):
    fields = line.split()
    if len(fields) != 2 or not fields[1].endswith("/D"):
        problems.append(f"{args.endpoints}:{number}: unparsed line")
        continue
    collection, pin = fields
    instance = pin[:-2]
    cell = netlist_cells.get(instance)
    if cell is None or not cell.startswith("sg13g2_sdf"):
        problems.append(f"{args.endpoints}:{number}: {instance} is no scan flop of the netlist")
        continue
    endpoints[instance] = cell
    per_collection[collection] += 1
if not endpoints:
    problems.append(f"{args.endpoints}: no crossing endpoint")
if problems:
    verdict(False, "; ".join(problems[:5]))

os.makedirs(args.out, exist_ok=True)

# The kit's model of each endpoint cell, renamed, with its D checks
# conditioned on SCE at 0. The shift constraints remove hold from
# another clock at these pins because D is not selected while
# scan_en is 1, and the model would otherwise set the flop unknown on
# that unused path. SCD and SCE keep their checks.
models_text = open(args.cell_models[0]).read()
crossing_models = os.path.join(args.out, "crossing_cells.v")
with open(crossing_models, "w") as out:
    out.write("// Generated by tests/patterns/pattern_sim.py from " + args.cell_models[0] + "\n")
    for cell in sorted(set(endpoints.values())):
        match = re.search(r"^module " + cell + r" \(.*?^endmodule", models_text, re.M | re.S)
        scale = re.findall(r"^`timescale .*$", models_text[:match.start()] if match else "", re.M)
        if not match or not scale:
            verdict(False, f"no model of {cell} in {args.cell_models[0]}")
        text, count = re.subn(r"\$setuphold \(posedge CLK, (posedge|negedge) D,",
                              r"$setuphold (posedge CLK &&& (SCE == 1'b0), \1 D,", match.group(0))
        if count != 2:
            verdict(False, f"{count} D checks found in the model of {cell}, 2 expected")
        text = text.replace(f"module {cell} (", f"module {cell}_crossing (", 1)
        out.write(f"{scale[-1]}\n`celldefine\n{text}\n`endcelldefine\n")

crossing_netlist = os.path.join(args.out, "netlist_crossing.v")
renamed = 0
with open(crossing_netlist, "w") as out:
    for line in open(args.netlist):
        if (match := instance_line.match(line)) and match.group(4).lstrip("\\") in endpoints:
            line = line[:match.start(2)] + match.group(2) + "_crossing" + line[match.end(2):]
            renamed += 1
        out.write(line)
if renamed != len(endpoints):
    verdict(False, f"{renamed} of {len(endpoints)} crossing endpoints renamed in the netlist copy")


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


sdf_endpoints = {sdf_name(name): cell for name, cell in endpoints.items()}
crossing_sdf = {}
for corner, path in corners:
    copy = os.path.join(args.out, f"{corner}_crossing.sdf")
    renamed = 0
    with open(path) as source, open(copy, "w") as out:
        held = None
        for line in source:
            if held is not None:
                match = re.match(r"\s*\(INSTANCE (\S+)\)", line)
                if match and match.group(1) in sdf_endpoints:
                    held = held.replace('")', '_crossing")')
                    renamed += 1
                out.write(held)
                held = None
            if line.lstrip().startswith("(CELLTYPE "):
                held = line
                continue
            out.write(line)
        if held is not None:
            out.write(held)
    if renamed != len(endpoints):
        verdict(False, f"{renamed} of {len(endpoints)} crossing endpoints found in {path}")
    crossing_sdf[corner] = copy

# --------------------------------------------------------------
#  Patterns
# --------------------------------------------------------------

# Every chain gets a random fill, and each pattern captures one domain
# with one skew setting, so that twelve patterns take every pair once.
generator = random.Random(args.seed)
schedule = [(pattern % len(DOMAINS), pattern % len(SKEWS)) for pattern in range(args.patterns)]
loads = []
for pattern in range(args.patterns):
    load = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    loads.append(load)

load_path = os.path.join(args.out, "load.txt")
with open(load_path, "w") as out:
    for pattern, (domain, skew) in enumerate(schedule):
        out.write(f"{domain} {skew}\n")
        out.writelines(f"{value:02x}\n" for value in loads[pattern])
    out.write(f"-1 {args.patterns % len(SKEWS)}\n")
    out.writelines("00\n" for _ in range(cycles))


def loaded_bit(pattern, chain, flop):
    return str((loads[pattern][cycles - flop] >> chain) & 1)


# --------------------------------------------------------------
#  Simulation
# --------------------------------------------------------------

def file_list(name, netlist, models):
    path = os.path.join(args.out, f"{name}.f")
    plusargs = [f"+patterns={args.patterns}", f"+cycles={cycles}", f"+load={load_path}",
                f"+unload={os.path.join(args.out, name + '_unload.txt')}"]
    if args.scan_en_after_capture:
        plusargs.append(f"+scan_en_after_capture={args.scan_en_after_capture}")
    with open(path, "w") as out:
        out.write("\n".join([args.bench, netlist] + models + ["--top dlu_pattern_tb"] + plusargs) + "\n")
    return path


runs = {"zero": args.zero_delay.split() + [file_list("zero", args.netlist, args.cell_models + args.sram_models)]}
for corner, _ in corners:
    mtm = {"slow": "max", "fast": "min"}.get(corner.split("_")[0], "typ")
    command = args.timed.format(mtm=mtm, sdf=crossing_sdf[corner],
                                violations=os.path.join(args.out, f"{corner}_violations.txt"))
    models = [crossing_models] + args.cell_models + args.sram_models
    runs[corner] = command.split() + [file_list(corner, crossing_netlist, models)]


def simulate(name):
    log = os.path.join(args.out, f"{name}.log")
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(runs[name], stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"stopped after {args.timeout} s"
    except OSError as error:
        status = f"did not start: {error}"
    return name, status, time.time() - start


with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
    results = {name: (status, seconds) for name, status, seconds in pool.map(simulate, runs)}

# --------------------------------------------------------------
#  Results
# --------------------------------------------------------------

sdf_line = re.compile(args.sdf_line)
violation_line = re.compile(args.violation_line)
done_line = re.compile(rf"PATTERNS DONE {args.patterns} patterns of {cycles} cycles")


def read_run(name):
    status, seconds = results[name]
    log = os.path.join(args.out, f"{name}.log")
    run = {"seconds": seconds, "problems": [], "unload": {}, "violations": None, "worst": None, "annotated": None}
    if status != 0:
        run["problems"].append(f"simulator {status if isinstance(status, str) else f'exit code {status}'}, see {log}")
    text = open(log).read() if os.path.isfile(log) else ""
    if not done_line.search(text):
        run["problems"].append(f"no end of the patterns in {log}")
    for line in text.splitlines():
        if "PATTERNS FAIL" in line:
            run["problems"].append(line.strip())

    path = os.path.join(args.out, f"{name}_unload.txt")
    for number, line in enumerate(open(path) if os.path.isfile(path) else [], 1):
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[01xz]{%d}" % CHAINS, fields[2]):
            run["problems"].append(f"{path}:{number}: unparsed line")
            break
        key = (int(fields[0]), int(fields[1]))
        if key in run["unload"]:
            run["problems"].append(f"{path}:{number}: pattern {key[0]} cycle {key[1]} twice")
            break
        run["unload"][key] = fields[2]
    if len(run["unload"]) != args.patterns * cycles and not run["problems"]:
        run["problems"].append(f"{path}: {len(run['unload'])} strobes, {args.patterns * cycles} expected")

    if name == "zero":
        return run
    sdf = [match for line in text.splitlines() if (match := sdf_line.search(line))]
    if len(sdf) != 1:
        run["problems"].append(f"{len(sdf)} SDF summaries in {log}, one expected")
    else:
        matched, total, absent, mismatched, errors = map(int, sdf[0].groups())
        run["annotated"] = matched
        if matched != total or absent or mismatched or errors:
            run["problems"].append(f"SDF: {matched} of {total} cells matched, {absent} not found, "
                                   f"{mismatched} of another type, {errors} parse errors")
    counts = [int(match.group(1)) for line in text.splitlines() if (match := violation_line.search(line))]
    report = os.path.join(args.out, f"{name}_violations.txt")
    if len(counts) != 1 or not os.path.isfile(report):
        run["problems"].append(f"no violation count in {log} or no report {report}")
        return run
    rows = [line.rstrip("\n").split("\t") for line in open(report) if line.strip()]
    if not rows or args.margin_column not in rows[0]:
        run["problems"].append(f"{report}: no column {args.margin_column}")
        return run
    column = rows[0].index(args.margin_column)
    try:
        misses = [float(row[column]) for row in rows[1:]]
    except (ValueError, IndexError):
        run["problems"].append(f"{report}: unparsed row")
        return run
    if len(misses) != counts[0]:
        run["problems"].append(f"{report}: {len(misses)} rows, the log counts {counts[0]}")
    run["violations"] = counts[0]
    run["rows"] = rows
    if misses:
        run["worst"] = -max(misses) / 1000.0
    return run


zero = read_run("zero")
problems += [f"zero delay: {problem}" for problem in zero["problems"]]

# Bits that the capture changed, from the zero-delay run, so that a
# domain whose pulses reach no flop is seen
changed = collections.Counter()
zero_unknown = 0
masked_unknown = 0
for (pattern, cycle), bits in zero["unload"].items():
    for chain in range(CHAINS):
        flop = chains[chain]["length"] - cycle
        if flop < 1:
            continue
        bit = bits[CHAINS - 1 - chain]
        if (chain, flop) in mask:
            masked_unknown += bit not in "01"
            continue
        if bit not in "01":
            zero_unknown += 1
        elif bit != loaded_bit(pattern, chain, flop):
            changed[DOMAINS[schedule[pattern][0]]] += 1
if not zero["problems"]:
    for domain in DOMAINS:
        if schedule and any(DOMAINS[step[0]] == domain for step in schedule) and changed[domain] == 0:
            problems.append(f"the captures of {domain} changed no unmasked flop")

table = []
failures = []
for corner, _ in corners:
    run = read_run(corner)
    compared = masked = mismatches = unknown = 0
    examples = []
    if not zero["problems"] and not run["problems"]:
        for (pattern, cycle), bits in run["unload"].items():
            reference = zero["unload"][(pattern, cycle)]
            for chain in range(CHAINS):
                flop = chains[chain]["length"] - cycle
                if flop < 1:
                    continue
                if (chain, flop) in mask:
                    masked += 1
                    continue
                compared += 1
                bit = bits[CHAINS - 1 - chain]
                expected = reference[CHAINS - 1 - chain]
                if bit not in "01":
                    unknown += 1
                elif bit != expected:
                    mismatches += 1
                else:
                    continue
                if len(examples) < 5:
                    examples.append(f"pattern {pattern} chain {chain} flop {flop} {position[(chain, flop)]}: "
                                    f"{bit}, zero delay {expected}")
    for problem in run["problems"]:
        problems.append(f"{corner}: {problem}")
    reasons = []
    if run["violations"]:
        reasons.append(f"timing-check violations ({run['violations']})")
    if mismatches:
        reasons.append(f"mismatches ({mismatches})")
    if unknown:
        reasons.append(f"unknown bits outside the mask ({unknown})")
    if run["problems"]:
        reasons.append("no result")
    failures += [f"{corner} {reason}" for reason in reasons]
    table.append((corner, compared, masked, mismatches, unknown, run, examples))

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------

print(f"pattern-sim: {args.patterns} patterns of {cycles} shift cycles, "
      + ", ".join(f"{sum(1 for step in schedule if step[0] == index)} on {domain}" for index, domain in enumerate(DOMAINS)))
print(f"pattern-sim: skew settings {', '.join(f'{index} {text}' for index, text in enumerate(SKEWS))}; "
      f"chain 0 crosses {', '.join(f'{first} to {second}' for first, second in crossed)}")
print(f"pattern-sim: mask of {len(mask)} flops from {args.mask}")
print(f"pattern-sim: {len(endpoints)} crossing endpoints with D checks only at SCE 0, "
      + ", ".join(f"{name} {count}" for name, count in sorted(per_collection.items())))
print("pattern-sim: unmasked bits changed by the captures in the zero-delay run, "
      + ", ".join(f"{domain} {changed[domain]}" for domain in DOMAINS)
      + f", {zero_unknown} unknown, {zero['seconds']:.0f} s")
print(f"pattern-sim: masked bits unknown in the zero-delay run, {masked_unknown}")
if args.scan_en_after_capture:
    print(f"pattern-sim: scan_en rises {args.scan_en_after_capture} ns after the capture edge of pattern 0")
print()
print(f"{'corner':<17}  {'patterns':>8}  {'compared':>9}  {'masked':>7}  {'mismatches':>10}  {'unknown':>7}  "
      f"{'violations':>10}  {'worst margin':>12}  {'time':>6}")
for corner, compared, masked, mismatches, unknown, run, examples in table:
    violations = "-" if run["violations"] is None else str(run["violations"])
    worst = "none listed" if run["worst"] is None else f"{run['worst']:+.3f} ns"
    print(f"{corner:<17}  {args.patterns:>8}  {compared:>9}  {masked:>7}  {mismatches:>10}  {unknown:>7}  "
          f"{violations:>10}  {worst:>12}  {run['seconds']:>4.0f} s")
for corner, compared, masked, mismatches, unknown, run, examples in table:
    for example in examples:
        print(f"  {corner}: {example}")
    for row in run.get("rows", [])[1:6]:
        print(f"  {corner}: violation " + " ".join(row))
for problem in problems:
    print(f"  {problem}")

if problems and not failures:
    failures.append(problems[0])
verdict(not failures, ", ".join(failures) if failures else
        f"{len(corners)} corner{'s' if len(corners) > 1 else ''}, {args.patterns} patterns, no mismatch, unknown or violation outside the mask")
