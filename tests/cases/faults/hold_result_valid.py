#!/usr/bin/env python3
# ==============================================================
#  hold_result_valid.py   Fault: result valid flop without reset
# ==============================================================

# Deliberate test bug. In the routed netlist the reset pin of the
# m_axis_tvalid flop is tied high and its data input is taken from
# its own output, so the flop keeps its unknown start value.

import re
import sys

netlist_path = "build/flow/final.v"
pattern = r"\\u_result\.m_axis_tvalid\$\S* "

text = open(netlist_path).read()
found = list(re.finditer(r"^\s*sg13g2_sdfrbpq_\d+\s+(" + pattern + r")\s*\(", text, re.M))
if len(found) != 1:
    sys.exit(f"hold_result_valid: {len(found)} m_axis_tvalid flops in {netlist_path}, expected 1")
start = found[0].start()
end = text.find(";", start)
block = text[start:end]
output = re.search(r"\.Q\((\\\S+ |[^)]+)\)", block)
if not output or ".RESET_B(" not in block or ".D(" not in block:
    sys.exit(f"hold_result_valid: pins of {found[0].group(1).strip()} not found")
block = re.sub(r"\.RESET_B\((\\\S+ |[^)]+)\)", ".RESET_B(fault_tie_high)", block)
block = re.sub(r"\.D\((\\\S+ |[^)]+)\)", lambda match: f".D({output.group(1)})", block)
tie = " sg13g2_tiehi fault_tie (.L_HI(fault_tie_high));\n"
text = text[:start] + "\n wire fault_tie_high;\n" + tie + block + text[end:]
open(netlist_path, "w").write(text)
print(f"hold_result_valid: {found[0].group(1).strip()} holds its value and has no reset")
