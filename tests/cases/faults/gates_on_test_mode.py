#!/usr/bin/env python3
# ==============================================================
#  gates_on_test_mode.py   Fault: clock gates tested on test_mode
# ==============================================================

# Deliberate test bug. The test enable (SCE) of every clock gate is
# moved back from the scan_en tree to the test_mode net, as in release
# 2.0, so every gate stays open in capture. A netlist other than the
# routed one can be named as the first argument.

import re
import sys

netlist_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"

text = open(netlist_path).read()

# test_mode port or the output of its port buffer
test_mode_net = "test_mode"
for instance in re.finditer(r"^\s*sg13g2_buf_\w+\s+(\\\S+ |\w+)\s*\(([^;]*)\);", text, re.M):
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^)]+)\)", instance.group(2)))
    if pins.get("A", "").strip() == "test_mode" and "X" in pins:
        test_mode_net = pins["X"]
        break

gates = 0


def reconnect(instance):
    global gates
    gates += 1
    return re.sub(r"\.SCE\((\\\S+ |[^)]+)\)", f".SCE({test_mode_net})", instance.group(0))


text = re.sub(r"^\s*sg13g2_slgcp_1\s+(\\\S+ |\w+)\s*\([^;]*\);", reconnect, text, flags=re.M)
if gates == 0:
    sys.exit(f"gates_on_test_mode: no sg13g2_slgcp_1 in {netlist_path}")
open(netlist_path, "w").write(text)
print(f"gates_on_test_mode: SCE of {gates} clock gates on {test_mode_net.strip()}")
