#!/usr/bin/env python3
# ==============================================================
#  move_abstract_pin.py   Fault: one ECO abstract pin shape moved
# ==============================================================

# Deliberate test bug. The first shape of one signal pin on the east
# edge of the ECO's abstract is moved along the edge by one track, as
# a pin that the ECO stage had moved would be.

import re
import sys

abstract_path = "build/eco1/handoff/lef/dlu.lef"
pin = "m_axis_tvalid"
step = 0.42

text = open(abstract_path).read()
block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$.*?^\s*END {re.escape(pin)}\s*$", text, re.S | re.M)
rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block.group(0)) if block else None
if not rect:
    sys.exit(f"move_abstract_pin: no RECT of pin {pin} in {abstract_path}")

x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = f"RECT {x0:.3f} {y0 + step:.3f} {x1:.3f} {y1 + step:.3f} ;"
start = block.start() + rect.start()
text = text[:start] + moved + text[block.start() + rect.end():]
open(abstract_path, "w").write(text)
print(f"move_abstract_pin: {pin} moved by {step} um in {abstract_path}")
