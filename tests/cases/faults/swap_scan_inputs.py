#!/usr/bin/env python3
# ==============================================================
#  swap_scan_inputs.py   Fault: two scan inputs exchanged
# ==============================================================

# Deliberate test bug. The scan inputs of two neighbouring flops of
# one chain are exchanged in the routed netlist, so that the first
# of them loops on itself and the chain loses one flop.

import re
import sys

netlist_path = "build/flow/final.v"
chains_path = "build/flow/scan_chains.txt"
chain, position = 3, 100

flops = []
current = None
for line in open(chains_path):
    if match := re.match(r"chain (\d+) ", line):
        current = int(match.group(1))
    elif current == chain and (match := re.match(r"  (\S+) (clk|ring_clk|tck)$", line)):
        flops.append(match.group(1).replace("\\", ""))
if len(flops) <= position + 1:
    sys.exit(f"swap_scan_inputs: chain {chain} has {len(flops)} flops")

text = open(netlist_path).read()
spans = []
for name in flops[position:position + 2]:
    instance = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(f"\\{name} ") + r"\s*\(", text, re.M)
    start = instance.start() if instance else 0
    end = text.find(";", start)
    scan_input = re.search(r"\.SCD\((\\\S+ |[^)]+)\)", text[start:end]) if instance else None
    if not scan_input:
        sys.exit(f"swap_scan_inputs: no scan input of {name} in {netlist_path}")
    spans.append((start + scan_input.start(1), start + scan_input.end(1), scan_input.group(1)))

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(netlist_path, "w").write(text)
print(f"swap_scan_inputs: scan inputs of {flops[position]} and {flops[position + 1]} exchanged")
