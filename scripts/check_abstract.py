#!/usr/bin/env python3
# Abstract against layout check

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = ("POWER", "GROUND")


class CheckError(Exception):
    """An input that can't be read, so nothing can be judged."""


def tokens_of(text, comment):
    """Words of a LEF or DEF text, without comments, with parentheses and semicolons apart."""
    text = re.sub(comment, " ", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def statement(tokens, start):
    """Tokens from start up to the next semicolon, and the index after it."""
    end = start
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise CheckError(f"statement '{' '.join(tokens[start:start + 6])}' has no semicolon")
    return tokens[start:end], end + 1


def microns(word, units, where):
    try:
        return round(float(word) * units)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is not a number") from None


def read_lef(path, units):
    """Size, pins and obstructions of the one macro in an abstract LEF, in database units."""
    tokens = tokens_of(path.read_text(errors="replace"), r"#[^\n]*")
    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} MACRO statements, expected exactly one")
    index = macros[0] + 1
    name = tokens[index]
    index += 1
    macro = {"name": name, "size": None, "origin": (0, 0), "class": None, "pins": {}, "obstructions": {}}
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            break
        if word == "PIN":
            index = read_lef_pin(tokens, index + 1, macro, units, path)
        elif word == "OBS":
            index = read_lef_shapes(tokens, index + 1, macro["obstructions"], units, f"{path}: OBS")
        else:
            words, index = statement(tokens, index)
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"{path}: can't read '{' '.join(words)}'")
                macro["size"] = (microns(words[1], units, path), microns(words[3], units, path))
            elif word == "ORIGIN":
                macro["origin"] = (microns(words[1], units, path), microns(words[2], units, path))
            elif word == "CLASS":
                macro["class"] = " ".join(words[1:])
    else:
        raise CheckError(f"{path}: MACRO {name} has no END {name}")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {name} has no SIZE")
    dx, dy = macro["origin"]
    if dx or dy:
        for shapes in [pin["shapes"] for pin in macro["pins"].values()] + [macro["obstructions"]]:
            for layer in shapes:
                shapes[layer] = [(x1 + dx, y1 + dy, x2 + dx, y2 + dy) for x1, y1, x2, y2 in shapes[layer]]
    return macro


def read_lef_pin(tokens, index, macro, units, path):
    name = tokens[index]
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    if name in macro["pins"]:
        raise CheckError(f"{path}: PIN {name} is given twice")
    macro["pins"][name] = pin
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == name:
            return index + 2
        if word == "PORT":
            index = read_lef_shapes(tokens, index + 1, pin["shapes"], units, f"{path}: PIN {name}")
            continue
        words, index = statement(tokens, index)
        if word == "DIRECTION":
            pin["direction"] = words[1]
        elif word == "USE":
            pin["use"] = words[1]
    raise CheckError(f"{path}: PIN {name} has no END {name}")


def read_lef_shapes(tokens, index, shapes, units, where):
    """Rectangles by layer up to the END of a PORT or OBS block."""
    layer = None
    while index < len(tokens):
        if tokens[index] == "END":
            return index + 1
        words, index = statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                numbers = numbers[1:]
            if layer is None or len(numbers) != 4:
                raise CheckError(f"{where}: can't read '{' '.join(words)}'")
            x1, y1, x2, y2 = (microns(word, units, where) for word in numbers)
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] != "CLASS":
            raise CheckError(f"{where}: '{words[0]}' shapes are not handled")
    raise CheckError(f"{where}: no END")


def read_def(path):
    """Design name, units, die box and pins of a DEF, in database units."""
    text = path.read_text(errors="replace")
    layout = {"design": None, "units": None, "die": None, "pins": {}}
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not design or not units or not die or not pins:
        missing = [name for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", pins))
                   if not found]
        raise CheckError(f"{path}: no {', '.join(missing)} statement")
    layout["design"] = design.group(1)
    layout["units"] = int(units.group(1))
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(points) < 4 or len(points) % 2:
        raise CheckError(f"{path}: can't read DIEAREA {die.group(1).strip()}")
    xs, ys = points[0::2], points[1::2]
    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
    tokens = tokens_of(pins.group(1), r"(?m)^\s*#[^\n]*") + ["END"]
    read_def_pins(tokens, 0, layout["pins"], path)
    if not layout["pins"]:
        raise CheckError(f"{path}: the PINS section is empty")
    return layout


def read_def_pins(tokens, index, pins, path):
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        if words[0] != "-":
            raise CheckError(f"{path}: pin statement begins with '{words[0]}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        ports = []
        port = None
        position = 2
        while position < len(words):
            word = words[position]
            if word != "+":
                raise CheckError(f"{path}: pin {name}: can't read '{' '.join(words[position:position + 6])}'")
            key = words[position + 1]
            position += 2
            if key == "PORT" or (key in ("LAYER", "FIXED", "PLACED", "COVER") and port is None):
                port = {"shapes": [], "place": None}
                ports.append(port)
            if key == "DIRECTION":
                pin["direction"] = words[position]
                position += 1
            elif key == "USE":
                pin["use"] = words[position]
                position += 1
            elif key == "NET":
                position += 1
            elif key == "SPECIAL":
                pass
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                if words[position:position + 8:4] != ["(", "("] or words[position + 3:position + 8:4] != [")", ")"]:
                    raise CheckError(f"{path}: pin {name}: can't read the shape on {layer}")
                x1, y1 = int(words[position + 1]), int(words[position + 2])
                x2, y2 = int(words[position + 5]), int(words[position + 6])
                port["shapes"].append((layer, (x1, y1, x2, y2)))
                position += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                port["place"] = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                position += 5
            elif key == "PORT":
                pass
            else:
                raise CheckError(f"{path}: pin {name}: '+ {key}' is not handled")
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"{path}: pin {name} has a port without a location")
            x, y, orientation = port["place"]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{path}: pin {name}: orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                pin["shapes"].setdefault(layer, []).append(box)
        if not pin["shapes"]:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = pin
    return index + 2


def covered(rectangles, box):
    """Whether the union of rectangles covers the box."""
    xs = sorted({value for x1, _, x2, _ in rectangles for value in (x1, x2)} | {box[0], box[2]})
    ys = sorted({value for _, y1, _, y2 in rectangles for value in (y1, y2)} | {box[1], box[3]})
    xs = [x for x in xs if box[0] <= x <= box[2]]
    ys = [y for y in ys if box[1] <= y <= box[3]]
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(x1 <= left and right <= x2 and y1 <= bottom and top <= y2 for x1, y1, x2, y2 in rectangles):
                return False
    return True


def layer_range(text):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1?(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not a layer range such as M1-M7")
    prefix, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{prefix}{number}" for number in range(low, high + 1)]


def compare(lef, layout, supply_layer, obstructed, units):
    """Every difference between the abstract and the layout, as lines of text."""
    faults = []
    scale = lambda value: f"{value / units:.3f}"
    box = lambda rectangle: "(" + " ".join(scale(value) for value in rectangle) + ")"

    # Compare the name, class and size
    if lef["name"] != layout["design"]:
        faults.append(f"macro {lef['name']} against design {layout['design']}")
    if lef["class"] is None or not lef["class"].startswith("BLOCK"):
        faults.append(f"macro class is {lef['class']}, not BLOCK")
    x1, y1, x2, y2 = layout["die"]
    die_size = (x2 - x1, y2 - y1)
    if lef["size"] != die_size:
        faults.append(f"size {scale(lef['size'][0])} x {scale(lef['size'][1])} um against the die's "
                      f"{scale(die_size[0])} x {scale(die_size[1])} um")
    print(f"size {scale(lef['size'][0])} x {scale(lef['size'][1])} um, die {scale(die_size[0])} x {scale(die_size[1])} um")

    # Compare the port lists
    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    for name in missing:
        faults.append(f"port {name} is in the layout but not in the abstract")
    for name in extra:
        faults.append(f"pin {name} is in the abstract but not in the layout")
    print(f"ports: {len(layout['pins'])} in the layout, {len(lef['pins'])} in the abstract")

    # Compare each port's direction, use, layers and shapes
    shifted = {name: {layer: sorted((a - x1, b - y1, c - x1, d - y1) for a, b, c, d in rectangles)
                      for layer, rectangles in pin["shapes"].items()}
               for name, pin in layout["pins"].items()}
    matched = 0
    for name in sorted(set(layout["pins"]) & set(lef["pins"])):
        want, have = layout["pins"][name], lef["pins"][name]
        before = len(faults)
        if want["direction"] != have["direction"]:
            faults.append(f"port {name}: direction {have['direction']} in the abstract, {want['direction']} in the layout")
        if want["use"] != have["use"]:
            faults.append(f"port {name}: use {have['use']} in the abstract, {want['use']} in the layout")
        want_shapes = shifted[name]
        have_shapes = {layer: sorted(rectangles) for layer, rectangles in have["shapes"].items() if rectangles}
        if set(want_shapes) != set(have_shapes):
            faults.append(f"port {name}: layers {','.join(sorted(have_shapes))} in the abstract, "
                          f"{','.join(sorted(want_shapes))} in the layout")
        for layer in sorted(set(want_shapes) & set(have_shapes)):
            if want_shapes[layer] != have_shapes[layer]:
                lost = [r for r in want_shapes[layer] if r not in have_shapes[layer]]
                added = [r for r in have_shapes[layer] if r not in want_shapes[layer]]
                detail = []
                if lost:
                    detail.append(f"{len(lost)} layout shapes not in the abstract, first {box(lost[0])}")
                if added:
                    detail.append(f"{len(added)} abstract shapes not in the layout, first {box(added[0])}")
                if not detail:
                    detail.append("the same shapes a different number of times")
                faults.append(f"port {name} on {layer}: {'; '.join(detail)}")
        matched += len(faults) == before
    print(f"ports that match in direction, use, layer and location: {matched}")

    # Check the supply pins
    supplies = {use: [name for name, pin in layout["pins"].items() if pin["use"] == use] for use in SUPPLY_USES}
    for use, names in supplies.items():
        if not names:
            faults.append(f"the layout has no {use.lower()} pin")
        for name in names:
            layers = set(shifted[name])
            count = sum(len(rectangles) for rectangles in shifted[name].values())
            print(f"supply {name} ({use.lower()}): {count} shapes on {', '.join(sorted(layers))}")
            if layers != {supply_layer}:
                faults.append(f"supply {name} lies on {', '.join(sorted(layers))}, not on {supply_layer} alone")
    for name, pin in lef["pins"].items():
        if pin["use"] in SUPPLY_USES and name not in supplies[pin["use"]]:
            faults.append(f"supply pin {name} of the abstract is not a {pin['use'].lower()} pin of the layout")

    # Check the obstructions
    outline = (0, 0) + die_size
    closed = []
    for layer in obstructed:
        if covered(lef["obstructions"].get(layer, []), outline):
            closed.append(layer)
        else:
            faults.append(f"obstructions on {layer} leave part of the outline open")
    print(f"obstructions cover the outline on {', '.join(closed) or 'no layer'}")
    supply_shapes = [r for name in supplies["POWER"] + supplies["GROUND"] for r in shifted[name].get(supply_layer, [])]
    blocking = [r for r in lef["obstructions"].get(supply_layer, [])
                if any(r[0] < s[2] and s[0] < r[2] and r[1] < s[3] and s[1] < r[3] for s in supply_shapes)]
    if blocking:
        faults.append(f"{len(blocking)} obstructions on {supply_layer} overlap the supply pins, first {box(blocking[0])}")
    print(f"obstruction layers: {', '.join(sorted(lef['obstructions'])) or 'none'}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the layout's DEF.")
    parser.add_argument("--lef", type=Path, required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the final layout")
    parser.add_argument("--supply-layer", default="M9", help="layer that carries the supply pins")
    parser.add_argument("--obstructed", type=layer_range, default=layer_range("M1-M7"),
                        help="layers that must be obstructed over the whole outline")
    arguments = parser.parse_args()

    # Read both views
    try:
        for path in (arguments.lef, arguments.def_file):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        print(f"check_abstract: reading {arguments.def_file}")
        layout = read_def(arguments.def_file)
        print(f"check_abstract: reading {arguments.lef}")
        lef = read_lef(arguments.lef, layout["units"])
    except CheckError as error:
        print(f"check_abstract: error: {error}", file=sys.stderr)
        sys.exit(2)

    # Compare them and judge
    faults = compare(lef, layout, arguments.supply_layer, arguments.obstructed, layout["units"])
    if faults:
        print(f"FAIL: {len(faults)} differences between {arguments.lef} and {arguments.def_file}:")
        for fault in faults[:50]:
            print(f"  {fault}")
        if len(faults) > 50:
            print(f"  and {len(faults) - 50} more")
        sys.exit(1)
    print(f"pass: {arguments.lef} matches {arguments.def_file}")


if __name__ == "__main__":
    main()
