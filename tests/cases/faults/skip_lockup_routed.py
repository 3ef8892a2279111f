#!/usr/bin/env python3
# ==============================================================
#  skip_lockup_routed.py   Fault: chain link around a lockup latch
# ==============================================================

# Deliberate test bug. The flop behind the first lockup latch from
# ring_clk to clk is fed from the latch's input in the routed layout,
# so the link changes clock with no latch between. The latch stays in
# place with its output unloaded.

import re
import sys

layout_path = "build/flow/final.def"
chains_path = "build/flow/scan_chains.txt"

latch = next((match.group(1) for line in open(chains_path)
              if (match := re.match(r"  (\S+) lockup ring_clk -> clk$", line))), None)
if not latch:
    sys.exit(f"skip_lockup_routed: no lockup latch from ring_clk to clk in {chains_path}")

text = open(layout_path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
statements = re.split(r"(?<=;)\n", text[start + 1:end])
data_net = [index for index, statement in enumerate(statements) if f"( {latch} D )" in statement]
output_net = [index for index, statement in enumerate(statements) if f"( {latch} Q )" in statement]
if len(data_net) != 1 or len(output_net) != 1:
    sys.exit(f"skip_lockup_routed: nets of {latch} not found in {layout_path}")

# Only the connections ahead of the first "+" name pins; the rest is wiring.
connections = statements[output_net[0]].split("+")[0]
loads = [item for item in re.findall(r"\( (?!\*|-?\d)\S+ \w+ \)", connections) if f"( {latch} " not in item]
if not loads:
    sys.exit(f"skip_lockup_routed: {latch} drives nothing in {layout_path}")
kept = connections
for load in loads:
    kept = kept.replace(" " + load, "")
statements[output_net[0]] = statements[output_net[0]].replace(connections, kept, 1)
statements[data_net[0]] = statements[data_net[0]].replace(f"( {latch} D )", f"( {latch} D ) " + " ".join(loads))

text = text[:start + 1] + "\n".join(statements) + text[end:]
open(layout_path, "w").write(text)
print(f"skip_lockup_routed: {' '.join(loads)} fed from the input of {latch}")
