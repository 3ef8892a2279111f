# ============================================================
#  layout_picture.py   PNG picture of the routed layout
# ============================================================
#
# Run by make picture. Signal wires are left out.
# Given def, the spare cell groups that it places are outlined, and
# given base_def as well, the cells that def adds are marked. Given
# used, the ECO's table of used spare cells, their groups are outlined
# in red.

import os
import re
import sys

import pya

gds = globals().get("gds")
png = globals().get("png")
def_file = globals().get("def")
base_def = globals().get("base_def")
used_file = globals().get("used")
width = int(globals().get("width", 600))


def fail(text):
    sys.stderr.write(f"layout_picture: {text}\n")
    sys.exit(1)


for path in (gds, def_file, base_def, used_file):
    if path is not None and not os.path.isfile(path):
        fail(f"missing input {path}")
if not gds or not png:
    fail("gds and png must be given")
if base_def is not None and def_file is None:
    fail("base_def needs def")
if used_file is not None and def_file is None:
    fail("used needs def")

# Masters left out of the cell area and of the added cells
FILLERS = re.compile(r"^sg13g2_(fill|decap)")
MACRO_PREFIX = "RM_IHPSG13"
TOP_METALS = {"TopMetal1": (126, 0), "TopMetal2": (134, 0)}
MARK_UM = 24.0
SPARE_MARK_UM = 30.0
SPARE_LINE_UM = 6.0
SPARE_NAME = re.compile(r"^spare_(\d+)_")


# --------------------------------------------------------------
#  Components of a DEF
# --------------------------------------------------------------

def components(path):
    """Placed components as name -> (master, x, y) in um."""
    found = {}
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return found
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", pending, re.S)
            pending = ""
            if not match:
                fail(f"{path}: unreadable component {line.strip()[:60]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if place:
                found[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    fail(f"{path}: no COMPONENTS section")


added = []
spares = {}
if def_file:
    current = components(def_file)
    for name, value in current.items():
        match = SPARE_NAME.match(name)
        if match:
            spares.setdefault(int(match.group(1)), []).append(value)
    if spares:
        print(f"layout_picture: {len(spares)} spare groups in {def_file}")
    else:
        print(f"layout_picture: no spare cells in {def_file}")
used_groups = set()
if used_file:
    for line in open(used_file):
        used_groups.update(int(number) for number in re.findall(r"\bspare_(\d+)_\w+", line))
    if not used_groups:
        fail(f"{used_file} names no spare cell")
    print(f"layout_picture: {len(used_groups)} used spare groups in {used_file}")
if base_def:
    base = components(base_def)
    added = [value for name, value in sorted(current.items()) if name not in base and not FILLERS.match(value[0])]
    removed = sum(1 for name, value in base.items() if name not in current and not FILLERS.match(value[0]))
    print(f"layout_picture: {len(added)} cells added, {removed} removed against {base_def}")


# --------------------------------------------------------------
#  Shapes of the picture
# --------------------------------------------------------------

source = pya.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu

cells = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = source.cell(instance.cell_index).name
    if name.startswith(MACRO_PREFIX):
        macros.insert(instance.bbox())
    elif name.startswith("sg13g2_") and not FILLERS.match(name):
        cells.insert(instance.bbox())
if macros.is_empty() or cells.is_empty():
    fail(f"{gds} has no macro or no standard cell under {top.name}")

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
layers = {}


def add(name, region):
    layers[name] = len(layers) + 1
    cell.shapes(picture.layer(layers[name], 0, name)).insert(region)


add("outline", pya.Region(top.bbox()) - pya.Region(top.bbox().enlarged(-1, -1)))
add("cells", cells.merged())
add("macros", macros)
for name, (number, datatype) in TOP_METALS.items():
    index = source.find_layer(number, datatype)
    straps = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    if straps.is_empty():
        fail(f"{gds} has no {name} straps")
    add(name, straps)

half = int(MARK_UM / 2 / dbu)
marks = pya.Region()
for _, x, y in added:
    centre = pya.Point(int(x / dbu), int(y / dbu))
    marks.insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
add("added", marks)

# Each group is outlined by a square of at least SPARE_MARK_UM that
# holds its whole row of cells.
line = int(SPARE_LINE_UM / dbu)
frames = pya.Region()
used_frames = pya.Region()
for number, group in spares.items():
    boxes = pya.Box()
    for master, x, y in group:
        corner = pya.Point(int(x / dbu), int(y / dbu))
        master_cell = source.cell(master)
        size = master_cell.bbox() if master_cell else pya.Box()
        boxes += pya.Box(corner, corner + pya.Vector(size.width(), size.height()))
    half = max(int(SPARE_MARK_UM / dbu), boxes.width(), boxes.height()) // 2 + line
    square = pya.Box(boxes.center().x - half, boxes.center().y - half, boxes.center().x + half, boxes.center().y + half)
    frame = pya.Region(square) - pya.Region(square.enlarged(-line, -line))
    if number in used_groups:
        used_frames.insert(frame)
    else:
        frames.insert(frame)
add("spares", frames)
add("used", used_frames)


# --------------------------------------------------------------
#  Drawing
# --------------------------------------------------------------

# Later layers of the list are drawn over earlier ones.
styles = [
    ("outline",   0x000000, 0x000000),
    ("cells",     0xaebfd9, 0xaebfd9),
    ("macros",    0x34405c, 0x1f2a40),
    ("TopMetal1", 0xf2b45a, 0xf2b45a),
    ("TopMetal2", 0x6fbf7f, 0x6fbf7f),
    ("added",     0xe00000, 0x600000),
    ("spares",    0xd000d0, 0xd000d0),
    ("used",      0xe00000, 0xe00000),
]

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = top.name
view.clear_layers()
for name, fill, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layers[name]}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = round(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 2, 0, pya.DBox(), False)
print(f"layout_picture: wrote {png}, {width} x {height}")
