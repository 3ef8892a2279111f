#!/usr/bin/env python3
# ==============================================================
#  select_on_tie.py   Fault: one record select left on its tie
# ==============================================================

# Deliberate test bug. The data input A1 of the first record select on
# the config net goes back to its group's tie-low net in the ECO's
# DEF, as if the ECO had not rewired it.

import re
import sys

def_path = "build/eco2/flow/final.def"
text = open(def_path).read()

config = re.search(r"^\s*- eco2_config\b.*?;\s*$", text, re.S | re.M)
pin = re.search(r"\(\s*(spare_(\d+)_mux2)\s+A1\s*\)", config.group(0)) if config else None
if not pin:
    sys.exit(f"select_on_tie: no select on eco2_config in {def_path}")

tie = re.search(rf"^\s*- spare_{pin.group(2)}_tielo_2_out\b", text, re.M)
if not tie:
    sys.exit(f"select_on_tie: no tie net of group {pin.group(2)} in {def_path}")

start = config.start() + pin.start()
text = text[:start] + text[config.start() + pin.end():]
tie = re.search(rf"^\s*- spare_{pin.group(2)}_tielo_2_out\b", text, re.M)
text = text[:tie.end()] + f" ( {pin.group(1)} A1 )" + text[tie.end():]
open(def_path, "w").write(text)
print(f"select_on_tie: {pin.group(1)}/A1 moved to spare_{pin.group(2)}_tielo_2_out in {def_path}")
