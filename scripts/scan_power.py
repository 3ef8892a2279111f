#!/usr/bin/env python3
# ==============================================================
#  scan_power.py   Random-fill scan shift power against functional
# ==============================================================

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--functional", required=True, help="folder of a whole sign-off run")
parser.add_argument("--layout", required=True, help="command that runs a layout Tcl script")
parser.add_argument("--window", type=int, default=200)
parser.add_argument("--ir-limit", type=float, default=1.6)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("simulator", nargs="+", help="simulator command; the file list is appended")
args = parser.parse_args()


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} scan-power: {text}")
    sys.exit(0 if passed else 1)


inputs = [args.netlist, args.def_file, args.spef, args.chains, args.bench, args.sources] + args.models
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    verdict(False, "missing " + ", ".join(missing))
os.makedirs(args.out, exist_ok=True)

# --------------------------------------------------------------
#  Functional power
# --------------------------------------------------------------

# The whole sign-off run's figure, or while that run is still going,
# the sum of its power table, which is what the figure is made from.
report = os.path.join(args.functional, "report.json")
table = os.path.join(args.functional, "power", "instances.tsv")
functional = None
layout_hash = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
if os.path.isfile(report):
    run = json.load(open(report))
    if "power_mw" in run.get("figures", {}):
        hashes = [value for name, value in run.get("inputs", {}).items() if name.endswith(".def")]
        if layout_hash not in hashes:
            verdict(False, f"{report} was not run on {args.def_file}")
        functional, origin, stamp = float(run["figures"]["power_mw"]), report, None
if functional is None and os.path.isfile(table):
    total = 0.0
    for number, line in enumerate(open(table)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            if fields[-1] != "total_w":
                verdict(False, f"{table}: unparsed header")
            continue
        try:
            total += float(fields[-1])
        except (ValueError, IndexError):
            verdict(False, f"{table}:{number + 1}: unparsed line")
    functional, origin, stamp = 1000.0 * total, table, os.path.getmtime(table)
if functional is None:
    verdict(False, f"no functional power in {args.functional} (power_mw or power/instances.tsv)")
if stamp is not None and stamp < os.path.getmtime(args.def_file):
    verdict(False, f"{origin} is older than {args.def_file}")
print(f"note functional power from {origin}")

# --------------------------------------------------------------
#  Shift simulation
# --------------------------------------------------------------

lengths = [int(value) for value in re.findall(r"^chain \d+ length (\d+) ", open(args.chains).read(), re.M)]
if not lengths:
    verdict(False, f"no chains in {args.chains}")
fill = max(lengths) + 16
dump = os.path.join(args.out, "shift.vcd")
if os.path.exists(dump):
    os.remove(dump)
file_list = os.path.join(args.out, "files.f")
with open(file_list, "w") as handle:
    handle.write("\n".join([args.bench, args.netlist] + args.models) + "\n")
    handle.write(f"--top dlu_scan_power_tb\n+fill={fill}\n+window={args.window}\n+dump={dump}\n")

log = os.path.join(args.out, "sim.log")
try:
    with open(log, "w") as handle:
        status = subprocess.run(args.simulator + [file_list], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    verdict(False, f"simulation timed out after {args.timeout} s; see {log}")
text = open(log).read()
window = re.findall(r"^SCAN POWER window (?:from|to) (\d+)", text, re.M)
if status != 0 or "SCAN POWER PASS" not in text or len(window) != 2 or not os.path.isfile(dump):
    verdict(False, f"simulation failed (exit {status}); see {log}")
start, end = (int(value) for value in window)
print(f"note shift of {args.window} cycles at 25 MHz after {fill} fill cycles, dumped from {start} to {end} ps")

# --------------------------------------------------------------
#  Power and drop
# --------------------------------------------------------------

environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SPEF=args.spef, SCAN_VCD=dump,
                   SCAN_VCD_SCOPE="dlu_scan_power_tb/dut", POWER_SOURCES=args.sources,
                   FUNCTIONAL_MW=f"{functional:.6f}", IR_LIMIT_PCT=str(args.ir_limit), SCAN_POWER_DIR=args.out)
power_log = os.path.join(args.out, "power.log")
command = shlex.split(args.layout) + ["-log", power_log, "scripts/scan_power.tcl"]
try:
    status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    verdict(False, f"power analysis timed out after {args.timeout} s; see {power_log}")
lines = [line for line in open(power_log).read().splitlines() if re.match(r"(PASS|FAIL|note) ", line)]
print("\n".join(lines))
verdict(status == 0 and "PASS scan-power" in lines, f"exit {status}; see {power_log}")
