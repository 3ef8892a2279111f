#!/usr/bin/env python3
# ==============================================================
#  flop_on_tck.py   Fault: one moved flop left on its tck leaf
# ==============================================================

# Deliberate test bug. The clock pin of u_tap.ir[2] goes back from the
# falling-edge clock to its release 3.0 leaf in the ECO's DEF, as if
# the ECO had not moved it.

import re
import sys

def_path = "build/eco3/flow/final.def"
text = open(def_path).read()
pin = r" ( u_tap.ir\[2\]$_DFFE_PN0P_ CLK )"

new_net = re.search(r"^\s*- eco3_tck_update\b.*?;\s*$", text, re.S | re.M)
if not new_net or pin not in new_net.group(0):
    sys.exit(f"flop_on_tck: u_tap.ir[2] is not on eco3_tck_update in {def_path}")
start = new_net.start() + new_net.group(0).index(pin)
text = text[:start] + text[start + len(pin):]

leaf = re.search(r"^\s*- clknet_leaf_2_tck\b", text, re.M)
if not leaf:
    sys.exit(f"flop_on_tck: no net clknet_leaf_2_tck in {def_path}")
text = text[:leaf.end()] + pin + text[leaf.end():]
open(def_path, "w").write(text)
print(f"flop_on_tck: u_tap.ir[2]/CLK moved back to clknet_leaf_2_tck in {def_path}")
