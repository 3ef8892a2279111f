#!/usr/bin/env python3
# ==============================================================
#  bypass_lockup.py   Fault: lockup latch taken out of a chain
# ==============================================================

# Deliberate test bug. The first lockup latch from ring_clk to clk is
# removed from the placed layout and the flop behind it is fed from
# the latch's input, so the chain changes clock without a latch.

import re
import sys

layout_path = "build/flow/place.def"
chains_path = "build/flow/scan_chains.txt"

latch = next((match.group(1) for line in open(chains_path)
              if (match := re.match(r"  (\S+) lockup ring_clk -> clk$", line))), None)
if not latch:
    sys.exit(f"bypass_lockup: no lockup latch from ring_clk to clk in {chains_path}")

text = open(layout_path).read()
pin = re.compile(r" \( " + re.escape(latch) + r" (\w+) \)")

# Component
component = re.compile(r"^\s*- " + re.escape(latch) + r" \S+ .*?;\n", re.M)
if len(component.findall(text)) != 1:
    sys.exit(f"bypass_lockup: {latch} not found once in the components of {layout_path}")
text = component.sub("", text)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, flags=re.M)

# Nets
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
statements = re.split(r"(?<=;)\n", text[start + 1:end])
data_net = [index for index, statement in enumerate(statements) if f"( {latch} D )" in statement]
output_net = [index for index, statement in enumerate(statements) if f"( {latch} Q )" in statement]
if len(data_net) != 1 or len(output_net) != 1:
    sys.exit(f"bypass_lockup: nets of {latch} not found in {layout_path}")
loads = [item for item in re.findall(r"\( \S+ \w+ \)", statements[output_net[0]]) if f"( {latch} " not in item]
statements[data_net[0]] = statements[data_net[0]].replace(f"( {latch} D )", " ".join(loads))
del statements[output_net[0]]
statements = [pin.sub("", statement) for statement in statements]
section = "\n".join(statements)
section = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - 1} ;", section)
text = text[:start + 1] + section + text[end:]
open(layout_path, "w").write(text)
print(f"bypass_lockup: {latch} removed, {' '.join(loads)} fed from its input")
