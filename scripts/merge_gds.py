# ==============================================================
#  merge_gds.py   Stream the routed DEF with cell and memory GDS
# ==============================================================
#
# klayout -zz -r scripts/merge_gds.py -rd def_file=D -rd out=G
#     -rd lefs="L1 L2" -rd gds="G1 G2" -rd map=M -rd top=T

import sys

import pya

lefs = lefs.split()
sources = gds.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = map
# Macros stay empty cells by name, to be filled from their GDS.
config.macro_resolution_mode = 1
config.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)

for source in sources:
    layout.read(source)

top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: no cell {top} in {def_file}")
    sys.exit(1)

# Every cell that the DEF places must have come with a GDS.
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    sys.exit(1)

for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.delete_cell_rec(index)

layout.write(out)
print(f"merge_gds: wrote {out} ({len(list(top_cell.each_inst()))} instances)")
