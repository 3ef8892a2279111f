# ==============================================================
#  layout_text.py   DEF and LEF readers for the hand-off scripts
# ==============================================================

import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    special: bool
    shapes: list = field(default_factory=list)      # (layer, (x0, y0, x1, y1)) in um


@dataclass
class Design:
    name: str
    dbu: int
    die: tuple
    pins: dict
    special_shapes: dict                             # net -> [(layer, rect, "wire" or "via")]
    routed_layers: set


@dataclass
class Macro:
    name: str
    size: tuple
    origin: tuple
    pins: dict
    obstructions: dict                               # layer -> [rect]


def _orient(rect, orientation):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise LayoutError(f"unknown orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def _section(text, name):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no {name} section")
    return match.group(1)


def _statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]


# --------------------------------------------------------------
#  DEF
# --------------------------------------------------------------

def _via_shapes(text, dbu):
    """Metal shapes of each generated via, relative to its origin."""
    vias = {}
    match = re.search(r"^VIAS\b.*?;\s*$(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return vias
    for statement in _statements(match.group(1)):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        fields = dict(re.findall(r"\+\s+(\w+)\s+([^+]*)", statement))
        if "LAYERS" not in fields:
            # Vias given as RECT lists are not used on the top layers here.
            vias[name] = None
            continue
        if set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
            raise LayoutError(f"via {name} has fields this reader does not know: {sorted(fields)}")
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
        bottom, _, top = fields["LAYERS"].split()
        space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"].split())
        rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, margin_x, margin_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x = width / 2 + margin_x
            half_y = height / 2 + margin_y
            shapes.append((layer, (-half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu)))
        vias[name] = shapes
    return vias


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise LayoutError(f"{path}: DESIGN, UNITS or a two-point DIEAREA missing")
    dbu = int(units.group(1))
    die_rect = tuple(int(value) / dbu for value in die.groups())

    pins = {}
    for statement in _statements(_section(text, "PINS")):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            raise LayoutError(f"{path}: unreadable pin: {statement[:60]}")
        name, net = head.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pin = Pin(name, net, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                  "+ SPECIAL" in statement)
        ports = re.split(r"\+\s+PORT\b", statement)
        if len(ports) == 1:
            ports = [statement]
        for port in ports:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s*(?:\+\s*MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layers:
                continue
            if not place:
                raise LayoutError(f"{path}: pin {name} has a shape but no placement")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                x0, y0, x1, y1 = _orient(tuple(int(value) for value in corners), orientation)
                pin.shapes.append((layer, ((origin_x + x0) / dbu, (origin_y + y0) / dbu,
                                           (origin_x + x1) / dbu, (origin_y + y1) / dbu)))
        pins[name] = pin

    vias = _via_shapes(text, dbu)
    special_shapes = {}
    for statement in _statements(_section(text, "SPECIALNETS")):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        shapes = special_shapes.setdefault(net, [])
        for segment in re.split(r"\+\s+ROUTED\b|\bNEW\b", statement)[1:]:
            wire = re.match(r"\s*(\S+)\s+(\d+)\s+(.*)", segment, re.S)
            if not wire:
                continue
            layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
            via = re.search(r"\)\s*([A-Za-z_]\w*)\s*$", rest.strip())
            coordinates = []
            for x, y in points:
                x = coordinates[-1][0] if x == "*" else int(x)
                y = coordinates[-1][1] if y == "*" else int(y)
                coordinates.append((x, y))
            if via and via.group(1) in vias:
                if vias[via.group(1)] is None:
                    raise LayoutError(f"{path}: via {via.group(1)} is given as shapes, which this reader does not expand")
                x, y = coordinates[-1]
                for via_layer, (x0, y0, x1, y1) in vias[via.group(1)]:
                    shapes.append((via_layer, (x / dbu + x0, y / dbu + y0, x / dbu + x1, y / dbu + y1), "via"))
                continue
            # Special wires end flush with their points.
            half = width / 2
            for (xa, ya), (xb, yb) in zip(coordinates, coordinates[1:]):
                if ya == yb:
                    rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                elif xa == xb:
                    rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                else:
                    raise LayoutError(f"{path}: diagonal wire on {net}")
                shapes.append((layer, tuple(value / dbu for value in rect), "wire"))

    nets = re.search(r"^NETS\b.*?;\s*$(.*?)^END NETS", text, re.S | re.M)
    routed_layers = set()
    if nets:
        routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1)))
    return Design(design.group(1), dbu, die_rect, pins, special_shapes, routed_layers)


# --------------------------------------------------------------
#  LEF
# --------------------------------------------------------------

def read_lef(path, macro_name):
    text = open(path).read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro_name)}\s*$(.*?)^\s*END\s+{re.escape(macro_name)}\s*$", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no MACRO {macro_name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise LayoutError(f"{path}: MACRO {macro_name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)

    pins = {}
    for pin_match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.S | re.M):
        name, pin_body, closing = pin_match.groups()
        if closing != name:
            raise LayoutError(f"{path}: PIN {name} closed as {closing}")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pin = Pin(name, name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", False)
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            pin.shapes.extend(_layer_rects(port, path, name))
        pins[name] = pin

    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        for layer, rect in _layer_rects(obs.group(1), path, "OBS"):
            obstructions.setdefault(layer, []).append(rect)
    return Macro(macro_name, (float(size.group(1)), float(size.group(2))),
                 (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                 pins, obstructions)


def _layer_rects(body, path, owner):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) != 4 or layer is None:
                raise LayoutError(f"{path}: {owner}: unreadable RECT {' '.join(words)}")
            shapes.append((layer, tuple(float(value) for value in values)))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise LayoutError(f"{path}: {owner}: {words[0]} shapes are not read")
        elif words[0] not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
            raise LayoutError(f"{path}: {owner}: unread statement {words[0]}")
    return shapes


# --------------------------------------------------------------
#  Geometry
# --------------------------------------------------------------

def union_area(rects):
    """Area covered by a set of rectangles."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, window):
    x0, y0 = max(rect[0], window[0]), max(rect[1], window[1])
    x1, y1 = min(rect[2], window[2]), min(rect[3], window[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return (x0, y0, x1, y1)


def uncovered(rect, cover):
    """Area of rect that no rectangle of cover reaches."""
    parts = [part for part in (clip(other, rect) for other in cover) if part]
    return (rect[2] - rect[0]) * (rect[3] - rect[1]) - union_area(parts)


def subtract(rect, holes):
    """Rect less the holes, as rectangles, cut along x."""
    pieces = [rect]
    for hole in holes:
        next_pieces = []
        for piece in pieces:
            overlap = clip(hole, piece)
            if not overlap:
                next_pieces.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if overlap[0] > x0:
                next_pieces.append((x0, y0, overlap[0], y1))
            if overlap[2] < x1:
                next_pieces.append((overlap[2], y0, x1, y1))
            if overlap[1] > y0:
                next_pieces.append((overlap[0], y0, overlap[2], overlap[1]))
            if overlap[3] < y1:
                next_pieces.append((overlap[0], overlap[3], overlap[2], y1))
        pieces = next_pieces
    return pieces


def side(rect, die):
    """Edge of the die that a pin shape touches."""
    sides = []
    if abs(rect[0] - die[0]) < 1e-6:
        sides.append("west")
    if abs(rect[2] - die[2]) < 1e-6:
        sides.append("east")
    if abs(rect[1] - die[1]) < 1e-6:
        sides.append("south")
    if abs(rect[3] - die[3]) < 1e-6:
        sides.append("north")
    return "/".join(sides) if sides else "inside"
