#!/usr/bin/env python3
# ==============================================================
#  undriven_capture.py   Fault: a flop captures an undriven net
# ==============================================================

# Deliberate test bug. In the routed netlist (release 3.1's unless a
# path is given) the data input of the m_axis_tvalid flop is taken
# from a new net that nothing drives, an unknown source that the plan
# does not name.

import re
import sys

netlist_path = sys.argv[1] if len(sys.argv) > 1 else "build/eco3/flow/final.v"
pattern = r"\\u_result\.m_axis_tvalid\$\S* "

text = open(netlist_path).read()
found = list(re.finditer(r"^\s*sg13g2_sdfrbpq_\d+\s+(" + pattern + r")\s*\(", text, re.M))
if len(found) != 1:
    sys.exit(f"undriven_capture: {len(found)} m_axis_tvalid flops in {netlist_path}, expected 1")
start = found[0].start()
end = text.find(";", start)
block, count = re.subn(r"\.D\((\\\S+ |[^)]+)\)", ".D(fault_floating)", text[start:end])
if count != 1:
    sys.exit(f"undriven_capture: no data input on {found[0].group(1).strip()}")
text = text[:start] + "\n wire fault_floating;\n" + block + text[end:]
open(netlist_path, "w").write(text)
print(f"undriven_capture: {found[0].group(1).strip()} captures the undriven net fault_floating")
