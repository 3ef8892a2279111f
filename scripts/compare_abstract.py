# ==============================================================
#  compare_abstract.py   LEF abstract against a reference abstract
# ==============================================================

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field

OUTLINE = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
REQUIRED = ["CLASS", "SIZE"]
SHAPES = ("RECT", "POLYGON", "PATH", "VIA")
SHOWN = 8

failures = 0


class AbstractError(Exception):
    pass


@dataclass
class Pin:
    name: str
    statements: dict = field(default_factory=dict)    # keyword -> words
    ports: list = field(default_factory=list)         # one sorted tuple of shapes a port


def verdict(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} compare-abstract: {text}")
    if not ok:
        failures += 1


# --------------------------------------------------------------
#  Reader
# --------------------------------------------------------------

def tokens(path):
    text = open(path).read()
    return [word for line in text.splitlines() for word in line.split("#", 1)[0].replace(";", " ; ").split()]


def statement(words, position, path):
    """Words of the statement at position, up to its semicolon."""
    end = position
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise AbstractError(f"{path}: statement {words[position]} has no semicolon")
    return words[position:end], end + 1


def nanometres(value, path):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise AbstractError(f"{path}: {value} is not a number") from None


def shape(words, layer, path):
    """One port shape as (layer, kind, coordinates in nm)."""
    kind, values = words[0], [word for word in words[1:] if word not in ("MASK", "ITERATE")]
    if kind == "VIA":
        return (values[-1], kind, tuple(nanometres(value, path) for value in values[:-1]))
    if layer is None:
        raise AbstractError(f"{path}: {kind} before any LAYER")
    if kind == "RECT" and len(values) != 4:
        raise AbstractError(f"{path}: unreadable RECT {' '.join(words)}")
    return (layer, kind, tuple(nanometres(value, path) for value in values))


def read_port(words, position, path):
    shapes = []
    layer = None
    port_class = ""
    while position < len(words) and words[position] != "END":
        keyword = words[position]
        found, position = statement(words, position, path)
        if keyword == "LAYER":
            layer = found[1]
        elif keyword == "CLASS":
            port_class = found[1]
        elif keyword in SHAPES:
            shapes.append(shape(found, layer, path))
        elif keyword not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "EXCEPTPGNET"):
            raise AbstractError(f"{path}: unread statement {keyword} in a port")
    if position == len(words):
        raise AbstractError(f"{path}: port without END")
    return (port_class, tuple(sorted(shapes))), position + 1


def read_abstract(path, top):
    words = tokens(path)
    start = next((index for index in range(len(words) - 1) if words[index] == "MACRO" and words[index + 1] == top), None)
    if start is None:
        raise AbstractError(f"{path}: no MACRO {top}")
    outline, pins, position = {}, {}, start + 2
    while True:
        if position >= len(words):
            raise AbstractError(f"{path}: MACRO {top} without END")
        keyword = words[position]
        if keyword == "END":
            if words[position + 1:position + 2] != [top]:
                raise AbstractError(f"{path}: END {' '.join(words[position + 1:position + 2])} closes MACRO {top}")
            return outline, pins
        if keyword == "PIN":
            pin = Pin(words[position + 1])
            position += 2
            while words[position:position + 2] != ["END", pin.name]:
                if position >= len(words):
                    raise AbstractError(f"{path}: PIN {pin.name} without END")
                if words[position] == "PORT":
                    port, position = read_port(words, position + 1, path)
                    pin.ports.append(port)
                else:
                    found, position = statement(words, position, path)
                    pin.statements[found[0]] = found[1:]
            if pin.name in pins:
                raise AbstractError(f"{path}: PIN {pin.name} given twice")
            pins[pin.name] = pin
            position += 2
        elif keyword == "OBS":
            while position < len(words) and words[position] != "END":
                position += 1
            position += 1
        else:
            found, position = statement(words, position, path)
            outline[keyword] = found[1:]


# --------------------------------------------------------------
#  Comparison
# --------------------------------------------------------------

def shape_text(item):
    layer, kind, values = item
    return f"{layer} {kind} ({' '.join(f'{value / 1000:.3f}' for value in values)})"


def compare_outline(reference, abstract):
    for keyword in OUTLINE:
        expected, found = reference.get(keyword), abstract.get(keyword)
        if keyword in REQUIRED and expected is None:
            verdict(False, f"{keyword} missing from the reference")
        elif expected is None and found is None:
            verdict(True, f"{keyword} given in neither")
        else:
            found_text = " ".join(found) if found is not None else "none"
            expected_text = " ".join(expected) if expected is not None else "none"
            verdict(expected == found, f"{keyword} {found_text}" + ("" if expected == found else f", reference {expected_text}"))


def compare_pins(reference, abstract):
    missing = sorted(set(reference) - set(abstract))
    extra = sorted(set(abstract) - set(reference))
    verdict(not missing and not extra, f"{len(set(reference) & set(abstract))} of {len(reference)} pin names"
            + (f", missing {missing[:SHOWN]}" if missing else "") + (f", extra {extra[:SHOWN]}" if extra else ""))

    common = sorted(set(reference) & set(abstract))
    wrong = []
    for name in common:
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            expected, found = reference[name].statements.get(keyword), abstract[name].statements.get(keyword)
            if expected != found:
                wrong.append(f"{name} {keyword} {' '.join(found or ['none'])}, reference {' '.join(expected or ['none'])}")
    verdict(not wrong, f"direction, use and shape of {len(common)} pins"
            + (f", {len(wrong)} differ: {'; '.join(wrong[:SHOWN])}" if wrong else ""))

    for supply in (False, True):
        group = [name for name in common
                 if (reference[name].statements.get("USE", [""])[0] in ("POWER", "GROUND")) == supply]
        count = sum(len(port[1]) for name in group for port in reference[name].ports)
        layers = sorted({item[0] for name in group for port in reference[name].ports for item in port[1]})
        moved = [name for name in group if sorted(reference[name].ports) != sorted(abstract[name].ports)]
        kind = "supply" if supply else "signal"
        verdict(not moved, f"{count} shapes of {len(group)} {kind} pins on {', '.join(layers) or 'no layer'}"
                + (f", {len(moved)} of them differ" if moved else ""))
        for name in moved[:SHOWN]:
            expected = Counter(item for port in reference[name].ports for item in port[1])
            found = Counter(item for port in abstract[name].ports for item in port[1])
            lost = sorted((expected - found).elements())
            gained = sorted((found - expected).elements())
            detail = []
            if lost:
                detail.append("lacks " + ", ".join(shape_text(item) for item in lost[:3]))
            if gained:
                detail.append("adds " + ", ".join(shape_text(item) for item in gained[:3]))
            if not detail:
                detail.append(f"{len(abstract[name].ports)} ports, reference {len(reference[name].ports)}, "
                              "or the same shapes in other ports or port classes")
            verdict(False, f"pin {name} " + ", ".join(detail))

    for name in common:
        others = sorted((set(reference[name].statements) | set(abstract[name].statements)) - {"DIRECTION", "USE", "SHAPE"})
        changed = [keyword for keyword in others
                   if reference[name].statements.get(keyword) != abstract[name].statements.get(keyword)]
        if changed:
            print(f"note compare-abstract: pin {name} {', '.join(changed)} differ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the released layout")
    parser.add_argument("--abstract", required=True, help="abstract under check")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        reference_outline, reference_pins = read_abstract(args.reference, args.top)
        outline, pins = read_abstract(args.abstract, args.top)
    except (AbstractError, OSError, IndexError) as error:
        verdict(False, f"cannot read the inputs: {error}")
        return 1
    if not reference_pins:
        verdict(False, f"{args.reference} has no pins")
        return 1

    print(f"note compare-abstract: {args.abstract} against {args.reference}")
    compare_outline(reference_outline, outline)
    compare_pins(reference_pins, pins)
    print(f"compare-abstract: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
