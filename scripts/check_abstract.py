# ==============================================================
#  check_abstract.py   LEF abstract against the routed DEF and GDS
# ==============================================================

import argparse
import sys
import tomllib

from layout_text import LayoutError, read_def, read_lef, side, uncovered

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LIMIT = 0.0005    # um, half the database unit

failures = 0


def verdict(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} check-abstract: {text}")
    if not ok:
        failures += 1


def same_rect(first, second):
    return all(abs(a - b) <= LIMIT for a, b in zip(first, second))


def inside(rect, outer):
    return (rect[0] >= outer[0] - LIMIT and rect[1] >= outer[1] - LIMIT and
            rect[2] <= outer[2] + LIMIT and rect[3] <= outer[3] + LIMIT)


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > LIMIT and \
        min(first[3], second[3]) - max(first[1], second[1]) > LIMIT


def shape_text(shapes, die):
    return ", ".join(f"{layer} {side(rect, die)} ({rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f})"
                     for layer, rect in shapes)


# --------------------------------------------------------------
#  Outline and signal pins
# --------------------------------------------------------------

def check_outline(design, macro):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    verdict(abs(macro.size[0] - width) <= LIMIT and abs(macro.size[1] - height) <= LIMIT,
            f"size {macro.size[0]:.3f} x {macro.size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    verdict(same_rect(macro.origin, (-design.die[0], -design.die[1])),
            f"origin ({macro.origin[0]:.3f}, {macro.origin[1]:.3f}), die corner ({design.die[0]:.3f}, {design.die[1]:.3f})")


def check_signal_pins(design, macro):
    signals = sorted(name for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND"))
    missing = [name for name in signals if name not in macro.pins]
    extra = [name for name in macro.pins if name not in design.pins]
    verdict(not missing, f"{len(signals) - len(missing)} of {len(signals)} signal pins of the DEF in the abstract"
            + (f", missing {missing[:5]}" if missing else ""))
    verdict(not extra, "no pin that the DEF lacks" + (f", extra {extra[:5]}" if extra else ""))

    wrong = []
    for name in signals:
        if name not in macro.pins:
            continue
        expected, found = design.pins[name], macro.pins[name]
        if expected.direction != found.direction or expected.use != found.use:
            wrong.append(f"{name}: {found.direction} {found.use}, DEF {expected.direction} {expected.use}")
            continue
        unmatched = [shape for shape in expected.shapes
                     if not any(layer == shape[0] and same_rect(rect, shape[1]) for layer, rect in found.shapes)]
        if unmatched or len(found.shapes) != len(expected.shapes):
            wrong.append(f"{name}: {shape_text(found.shapes, design.die)}, DEF {shape_text(expected.shapes, design.die)}")
    verdict(not wrong, f"direction, layer, side and position of {len(signals) - len(missing)} signal pins"
            + (f"; {len(wrong)} differ, such as {wrong[:3]}" if wrong else ""))


# --------------------------------------------------------------
#  Supply pins
# --------------------------------------------------------------

def check_supply_pins(design, macro, sources):
    for net, points in sorted(sources.items()):
        if net not in design.pins or net not in macro.pins:
            verdict(False, f"{net} missing from the {'DEF' if net not in design.pins else 'abstract'}")
            continue
        expected, found = design.pins[net], macro.pins[net]
        verdict(found.use == expected.use and found.direction == expected.direction,
                f"{net} is {found.direction} {found.use}, DEF {expected.direction} {expected.use}")

        layers = sorted({layer for layer, _ in found.shapes})
        wanted = sorted({point[0] for point in points})
        verdict(layers == wanted, f"{net} pins on {', '.join(layers) or 'no layer'}, feed points on {', '.join(wanted)}")

        taken = []
        for layer, x, y in points:
            holders = [rect for shape_layer, rect in found.shapes
                       if shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            taken.extend(holders)
            verdict(len(holders) == 1, f"{net} feed point ({x:.3f}, {y:.3f}) on {layer} in {len(holders)} pin shapes")
        spare = [rect for _, rect in found.shapes if rect not in taken]
        verdict(len(found.shapes) == len(points) and not spare,
                f"{net} has {len(found.shapes)} pin shapes for {len(points)} feed points")

        outside = [rect for layer, rect in found.shapes
                   if not any(shape_layer == layer and inside(rect, strap) for shape_layer, strap in expected.shapes)]
        verdict(not outside, f"{net} pin shapes lie on the DEF's {net} pins"
                + (f", {len(outside)} do not, such as {outside[0]}" if outside else ""))


# --------------------------------------------------------------
#  Obstructions
# --------------------------------------------------------------

def check_obstructions(design, macro):
    die = design.die
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in ROUTING_LAYERS:
        rects = macro.obstructions.get(layer, [])
        open_area = uncovered(die, rects)
        verdict(open_area <= LIMIT * die_area, f"{layer} blocked over the die, {open_area:.3f} um2 open")

    routed = sorted(design.routed_layers - set(ROUTING_LAYERS))
    verdict(not routed, "signal routing on Metal1 to Metal5 only" + (f", also on {routed}" if routed else ""))

    # Every supply shape of the layout lies under an obstruction or a
    # pin of its own net, and no obstruction covers a supply pin.
    for net, shapes in sorted(design.special_shapes.items()):
        pin_shapes = macro.pins[net].shapes if net in macro.pins else []
        open_shapes = []
        for layer, rect, kind in shapes:
            cover = macro.obstructions.get(layer, []) + [pin for pin_layer, pin in pin_shapes if pin_layer == layer]
            if uncovered(rect, cover) > LIMIT:
                open_shapes.append(f"{layer} {kind} ({' '.join(f'{value:.3f}' for value in rect)})")
        verdict(not open_shapes, f"{len(shapes)} {net} wires and vias covered by obstructions or {net} pins"
                + (f", {len(open_shapes)} open, such as {open_shapes[0]}" if open_shapes else ""))
        blocked = [(layer, rect) for layer, rect in pin_shapes
                   if any(overlaps(rect, obstruction) for obstruction in macro.obstructions.get(layer, []))]
        verdict(not blocked, f"no obstruction over the {net} pins" + (f", {len(blocked)} covered" if blocked else ""))


# --------------------------------------------------------------
#  GDS
# --------------------------------------------------------------

def gds_layers(map_file):
    """(layer, datatype) of pin shapes and pin names, from the stream map."""
    shapes, names = {}, {}
    for line in open(map_file):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            names[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif words[1] == "PIN,LEFPIN":
            shapes[words[0]] = (int(words[2]), int(words[3]))
    return shapes, names


def check_gds(gds_file, map_file, top, design, macro):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_file)
    cell = layout.cell(top)
    if cell is None:
        verdict(False, f"no cell {top} in {gds_file}")
        return
    dbu = layout.dbu
    box = cell.bbox()
    verdict(same_rect((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu),
                      (-macro.origin[0], -macro.origin[1], macro.size[0] - macro.origin[0], macro.size[1] - macro.origin[1])),
            f"GDS extent {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")

    shape_layers, name_layers = gds_layers(map_file)
    pin_rects, labels = {}, {}
    for layer, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            pin_rects[layer] = [(shape.bbox().left * dbu, shape.bbox().bottom * dbu, shape.bbox().right * dbu,
                                 shape.bbox().top * dbu) for shape in cell.shapes(index).each() if shape.is_box()]
    for layer, (number, datatype) in name_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x * dbu, shape.text_pos.y * dbu))

    wrong = []
    for name, pin in sorted(macro.pins.items()):
        for layer, rect in pin.shapes:
            if pin.use in ("POWER", "GROUND"):
                if not any(inside(rect, other) for other in pin_rects.get(layer, [])):
                    wrong.append(f"{name} {layer} {rect} on no GDS pin shape")
                continue
            if not any(same_rect(rect, other) for other in pin_rects.get(layer, [])):
                wrong.append(f"{name} {layer} {rect} has no equal GDS pin shape")
            if not any(label_layer == layer and rect[0] - LIMIT <= x <= rect[2] + LIMIT and rect[1] - LIMIT <= y <= rect[3] + LIMIT
                       for label_layer, x, y in labels.get(name, [])):
                wrong.append(f"{name} {layer} has no GDS label inside")
    verdict(not wrong, f"pin shapes and labels of {len(macro.pins)} pins in the GDS"
            + (f"; {len(wrong)} differ, such as {wrong[:3]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        macro = read_lef(args.lef, args.top)
        sources = tomllib.loads(open(args.config).read())["power"]["sources"]
    except (LayoutError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        verdict(False, f"cannot read the inputs: {error}")
        return 1
    if design.name != args.top:
        verdict(False, f"the DEF is of {design.name}, not {args.top}")
        return 1

    check_outline(design, macro)
    check_signal_pins(design, macro)
    check_supply_pins(design, macro, sources)
    check_obstructions(design, macro)
    try:
        check_gds(args.gds, args.map, args.top, design, macro)
    except (OSError, RuntimeError, ValueError) as error:
        verdict(False, f"cannot read {args.gds}: {error}")

    print(f"check-abstract: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
