#!/usr/bin/env python3
# ==============================================================
#  swap_error_lines.py   Fault: two memory error lines exchanged
# ==============================================================

# Deliberate test bug. The error lines of memories 6 and 7 are
# exchanged where the BIST controller collects them in the routed
# netlist, so that a fault in memory 7 sets fail bit 6.

import re
import sys

netlist_path = "build/flow/final.v"
memories = (6, 7)

text = open(netlist_path).read()
loads = []
for memory in memories:
    net = f"\\g_bank[{memory}].u_bank.bist_error "
    found = [match for match in re.finditer(r"\.(\w+)\(" + re.escape(net) + r"\)", text)
             if match.group(1) not in ("Q", "SCD")]
    if len(found) != 1:
        sys.exit(f"swap_error_lines: {len(found)} loads of {net.strip()} in {netlist_path}, expected 1")
    loads.append((found[0].start(), found[0].end(), found[0].group(1), net))

(first_start, first_end, first_pin, first_net), (second_start, second_end, second_pin, second_net) = sorted(loads)
text = (text[:first_start] + f".{first_pin}({second_net})" + text[first_end:second_start]
        + f".{second_pin}({first_net})" + text[second_end:])
open(netlist_path, "w").write(text)
print(f"swap_error_lines: error lines of memories {memories[0]} and {memories[1]} exchanged")
