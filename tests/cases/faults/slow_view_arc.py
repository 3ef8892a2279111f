# ==============================================================
#  slow_view_arc.py   Deliberate test bug: one view arc 2% slower
# ==============================================================

import re
import sys

VIEW = "build/handoff/lib/dlu_func_slow_1p08V_125C.lib"

text = open(VIEW).read()
start = text.find('pin("m_axis_tvalid")')
end = text.find("\n    pin(", start + 1)
if start < 0 or end < 0:
    sys.exit(f"slow_view_arc: no m_axis_tvalid pin in {VIEW}")


def stretch(match):
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) * 1.02:.5f}", match.group(2))
    return match.group(1) + values


pin, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", stretch, text[start:end])
if count == 0:
    sys.exit(f"slow_view_arc: no delay table under m_axis_tvalid in {VIEW}")
open(VIEW, "w").write(text[:start] + pin + text[end:])
print(f"slow_view_arc: {count} delay tables of m_axis_tvalid stretched by 2%")
