#!/usr/bin/env python3
# ==============================================================
#  change_base_layer.py   Fault: a shape added on Activ
# ==============================================================

# Deliberate test bug. One small Activ shape is added to the top cell
# of the ECO's GDS, as a change below the metal stack would.

import klayout.db as db

gds_path = "build/eco3/flow/final.gds"
layout = db.Layout()
layout.read(gds_path)
top = layout.cell("dlu")
top.shapes(layout.layer(1, 0)).insert(db.Box(100000, 100000, 100500, 100500))
layout.write(gds_path)
print(f"change_base_layer: Activ box added to {gds_path}")
