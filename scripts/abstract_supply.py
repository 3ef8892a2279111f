# ==============================================================
#  abstract_supply.py   Supply pins of the abstract at the feed points
# ==============================================================

import argparse
import re
import sys
import tomllib

from layout_text import LayoutError, read_def, read_lef, subtract


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return f"{indent}RECT {' '.join(number(value) for value in rect)} ;"


def feed_pins(design, sources):
    """A square of strap width, centred on each feed point."""
    pins = {}
    for net, points in sources.items():
        if net not in design.pins:
            raise LayoutError(f"{net} has no pin in the DEF")
        for layer, x, y in points:
            found = [rect for shape_layer, rect in design.pins[net].shapes
                     if shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(found) != 1:
                raise LayoutError(f"feed point {net} ({x}, {y}) on {layer} lies on {len(found)} pin shapes")
            strap = found[0]
            half = (strap[3] - strap[1]) / 2
            pins.setdefault(net, []).append((layer, (x - half, strap[1], x + half, strap[3])))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        macro = read_lef(args.lef, args.top)
        sources = tomllib.loads(open(args.sources).read())["sources"]
        pins = feed_pins(design, sources)
    except (LayoutError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"abstract_supply: {error}")
        return 1

    # The top supply layer is blocked on its straps alone, and left
    # open on the feed squares, so that the chip reaches the block
    # there and nowhere else.
    top_layers = {layer for shapes in pins.values() for layer, _ in shapes}
    holes = [rect for shapes in pins.values() for _, rect in shapes]
    obstructions = dict(macro.obstructions)
    for layer in top_layers:
        straps = [rect for net in pins for shape_layer, rect, kind in design.special_shapes.get(net, [])
                  if shape_layer == layer and kind == "wire"]
        obstructions[layer] = [piece for strap in straps for piece in subtract(strap, holes)]

    text = open(args.lef).read()
    for net, shapes in pins.items():
        body = [f"  PIN {net}"]
        body += [line for line in re.search(rf"^  PIN {net}\s*$(.*?)^    PORT", text, re.S | re.M).group(1).splitlines() if line.strip()]
        body.append("    PORT")
        for layer in sorted({layer for layer, _ in shapes}):
            body.append(f"      LAYER {layer} ;")
            body += [rect_line(rect, "        ") for shape_layer, rect in shapes if shape_layer == layer]
        body += ["    END", f"  END {net}"]
        text, count = re.subn(rf"^  PIN {net}\s*$.*?^  END {net}\s*$", "\n".join(body), text, flags=re.S | re.M)
        if count != 1:
            print(f"abstract_supply: PIN {net} found {count} times in {args.lef}")
            return 1

    body = ["  OBS"]
    for layer, rects in obstructions.items():
        body.append(f"    LAYER {layer} ;")
        body += [rect_line(rect, "     ") for rect in rects]
    body.append("  END")
    text, count = re.subn(r"^  OBS\s*$.*?^  END\s*$", "\n".join(body), text, flags=re.S | re.M)
    if count != 1:
        print(f"abstract_supply: OBS found {count} times in {args.lef}")
        return 1

    open(args.out, "w").write(text)
    for net, shapes in pins.items():
        print(f"abstract_supply: {net} on {len(shapes)} feed squares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
