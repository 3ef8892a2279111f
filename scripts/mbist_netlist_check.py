#!/usr/bin/env python3
# ==============================================================
#  mbist_netlist_check.py   Memory BIST runs on the netlist
# ==============================================================

import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--cell-models", nargs="+", required=True)
parser.add_argument("--sram-models", nargs="+", required=True)
parser.add_argument("--fault-model", required=True)
parser.add_argument("--fault-memory", type=int, required=True)
parser.add_argument("--fault-path", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("simulator", nargs="+", help="simulator command; the file list is appended")
args = parser.parse_args()

MEMORIES = 12

problems = []


def verdict(passed, text):
    print(f"mbist-check {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


inputs = [args.netlist, args.bench, args.fault_model] + args.cell_models + args.sram_models
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    verdict(False, "missing " + ", ".join(missing))
if not 0 <= args.fault_memory < MEMORIES:
    verdict(False, f"fault memory {args.fault_memory} out of 0 to {MEMORIES - 1}")

# --------------------------------------------------------------
#  Runs
# --------------------------------------------------------------

# The clean run takes the kit's memory model. The fault run takes
# the project's model, which plants the stuck bit named by plusarg.
runs = {
    "clean": {"models": ["+define+FUNCTIONAL"] + args.sram_models, "plusargs": [], "expected": None},
    "fault": {"models": [args.fault_model],
              "plusargs": [f"+fault_memory={args.fault_path}", f"+expect_fail={args.fault_memory}"],
              "expected": args.fault_memory},
}

figure_line = re.compile(r"FIGURE mbist_cycles (\d+)$")
status_line = re.compile(r"MBIST status done ([01xz]) fail ([01xz]{12}) expected ([01]{12})$")
known_line  = re.compile(r"MBIST (configuration loaded after \d+ cycles|PASS|error at .*|FAIL.*)$")
plant_line  = re.compile(r"sram_model: bit \d+ of word \d+ stuck at [01] in (\S+)$")

os.makedirs(args.out, exist_ok=True)
results = {}
for name, run in runs.items():
    files = os.path.join(args.out, f"{name}.f")
    log = os.path.join(args.out, f"{name}.log")
    with open(files, "w") as out:
        out.write("\n".join([args.bench, args.netlist] + args.cell_models + run["models"]) + "\n")
        out.write("--top dlu_mbist_tb\n")
        out.write("".join(f"{plusarg}\n" for plusarg in run["plusargs"]))

    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(args.simulator + [files], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        problems.append(f"{name}: simulation stopped after {args.timeout} s, see {log}")
        results[name] = {"seconds": args.timeout}
        continue
    except OSError as error:
        verdict(False, f"simulator did not start: {error}")

    result = {"seconds": time.time() - start, "cycles": None, "done": None, "fail": None, "planted": []}
    passed = False
    for line in open(log):
        line = line.rstrip("\n")
        if match := figure_line.match(line):
            result["cycles"] = int(match.group(1))
        elif match := status_line.match(line):
            result["done"] = match.group(1)
            result["fail"] = match.group(2)
        elif match := plant_line.match(line):
            result["planted"].append(match.group(1))
        elif line.startswith("MBIST") and not known_line.match(line):
            problems.append(f"{name}: unparsed bench line: {line}")
        if line == "MBIST PASS":
            passed = True
        elif line.startswith("MBIST") and ("FAIL" in line or "error" in line):
            problems.append(f"{name}: {line}")

    if status != 0:
        problems.append(f"{name}: simulator exit code {status}, see {log}")
    if not passed:
        problems.append(f"{name}: no MBIST PASS from the bench")
    if result["cycles"] is None:
        problems.append(f"{name}: no cycle figure")

    # fail bits print as bits 12:1, memory 11 first
    expected = ["0"] * MEMORIES
    if run["expected"] is not None:
        expected[MEMORIES - 1 - run["expected"]] = "1"
    if result["done"] != "1" or result["fail"] != "".join(expected):
        problems.append(f"{name}: status done {result['done']} fail {result['fail']}, "
                        f"expected done 1 fail {''.join(expected)}")

    wanted = 0 if run["expected"] is None else 1
    if len(result["planted"]) != wanted:
        problems.append(f"{name}: {len(result['planted'])} memories with a planted fault, expected {wanted}")
    results[name] = result

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------

print(f"{'run':<6}  {'cycles':>6}  {'done':>4}  {'fail bits 11..0':<15}  {'time':>5}  planted")
for name, result in results.items():
    planted = ", ".join(result.get("planted", [])) or "-"
    print(f"{name:<6}  {str(result.get('cycles')):>6}  {str(result.get('done')):>4}  "
          f"{str(result.get('fail')):<15}  {result['seconds']:>4.0f}s  {planted}")
for name, result in results.items():
    if result.get("cycles") is not None:
        print(f"FIGURE mbist_cycles {result['cycles']}")
        break

for problem in problems:
    print(f"  {problem}")
cycles = results.get("clean", {}).get("cycles")
summary = (f"{cycles} cycles from request to s_axis_tready, "
           f"fault in memory {args.fault_memory} flagged alone, {args.netlist}")
count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
verdict(not problems, summary if not problems else f"{count}, {args.netlist}")
