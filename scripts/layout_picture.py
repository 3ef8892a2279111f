# ============================================================
#  layout_picture.py   PNG picture of the routed layout
# ============================================================
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG
# Run by make picture. It fails when the layout cannot be read.

import os
import sys

import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png or not os.path.exists(gds):
    sys.stderr.write(f"layout_picture: missing input {gds}\n")
    sys.exit(1)

# Layers drawn
properties = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
shown = {"Metal2", "Metal3", "Metal4", "Metal5"}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()

# Signal metals only: the power grid above them would hide the floorplan
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.name.split(".")[0].split(" ")[0] if layer.name else ""
    layer.visible = name in shown and layer.source_datatype == 0
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 602)
print(f"layout_picture: wrote {png}")
