#!/usr/bin/env python3
# Pin comparison with a released abstract

import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


class ReadError(Exception):
    """An abstract that can't be read, so nothing can be compared."""


def read_abstract(path):
    """Size and pins of the one macro in an abstract LEF, in database units."""
    if not path.is_file():
        raise ReadError(f"missing {path}")
    text = re.sub(r"#[^\n]*", " ", path.read_text(errors="replace"))
    units = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ReadError(f"{path}: no DATABASE MICRONS statement")
    units = int(units.group(1))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ReadError(f"{path}: {len(macros)} MACRO statements, expected exactly one")
    name = macros[0]
    body = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise ReadError(f"{path}: MACRO {name} has no END {name}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"{path}: MACRO {name} has no SIZE")
    to_units = lambda word: round(float(word) * units)
    macro = {"name": name, "units": units, "size": (to_units(size.group(1)), to_units(size.group(2))), "pins": {}}
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (to_units(origin.group(1)), to_units(origin.group(2))) if origin else (0, 0)

    # Read each pin's direction, use and rectangles by layer, in the order of the file
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = match.groups()
        if pin_name in macro["pins"]:
            raise ReadError(f"{path}: PIN {pin_name} is given twice")
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for statement in re.findall(r"^\s*((?:LAYER|RECT)\b[^;]*);", pin_body, re.M):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
                continue
            numbers = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                numbers = numbers[1:]
            if layer is None or len(numbers) != 4:
                raise ReadError(f"{path}: PIN {pin_name}: can't read '{statement.strip()}'")
            x1, y1, x2, y2 = (to_units(word) for word in numbers)
            shapes.append((layer, min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                           max(x1, x2) + shift[0], max(y1, y2) + shift[1]))
        if not shapes:
            raise ReadError(f"{path}: PIN {pin_name} has no shape")
        macro["pins"][pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not macro["pins"]:
        raise ReadError(f"{path}: MACRO {name} has no pins")
    return macro


def edge_of(pin, size):
    """The edge that a signal pin's shapes touch, or None."""
    width, height = size
    edges = set()
    for _, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= 0:
            edges.add("west")
        if x2 >= width:
            edges.add("east")
        if y1 <= 0:
            edges.add("south")
        if y2 >= height:
            edges.add("north")
    return edges.pop() if len(edges) == 1 else None


def position_along(pin, edge):
    """The centre of a pin's shapes along its edge, west to east or south to north."""
    _, x1, y1, x2, y2 = pin["shapes"][0]
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def edge_orders(macro):
    """Signal pins of each edge in order along it; pins on no single edge go under None."""
    orders = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        edge = edge_of(pin, macro["size"])
        position = position_along(pin, edge) if edge else 0
        orders.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in orders.items()}


def compare(released, built):
    """Every difference of the built abstract's pins from the released ones, as lines of text."""
    faults = []
    units = released["units"]
    um = lambda value: f"{value / units:.3f}"

    # Compare the outline
    if built["size"] != released["size"]:
        faults.append(f"size {um(built['size'][0])} x {um(built['size'][1])} um, released "
                      f"{um(released['size'][0])} x {um(released['size'][1])} um")

    # Compare the pin lists
    for name in sorted(set(released["pins"]) - set(built["pins"])):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(built["pins"]) - set(released["pins"])):
        faults.append(f"pin {name} is added")

    # Compare each pin's direction, use, edge, layer, size and place
    common = sorted(set(released["pins"]) & set(built["pins"]))
    for name in common:
        old, new = released["pins"][name], built["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key} {new[key]}, released {old[key]}")
        old_layers = sorted({shape[0] for shape in old["shapes"]})
        new_layers = sorted({shape[0] for shape in new["shapes"]})
        if old_layers != new_layers:
            faults.append(f"pin {name}: layer {','.join(new_layers)}, released {','.join(old_layers)}")
        if old["use"] in SUPPLY_USES:
            if old["shapes"] != new["shapes"]:
                faults.append(f"supply pin {name}: {len(new['shapes'])} shapes, released {len(old['shapes'])}, "
                              f"{len(set(old['shapes']) ^ set(new['shapes']))} differ")
            continue
        old_edge, new_edge = edge_of(old, released["size"]), edge_of(new, built["size"])
        if new_edge is None:
            faults.append(f"pin {name} lies on no single edge")
        elif old_edge != new_edge:
            faults.append(f"pin {name}: {new_edge} edge, released on the {old_edge} edge")
        old_sizes = sorted((x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in old["shapes"])
        new_sizes = sorted((x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in new["shapes"])
        if old_sizes != new_sizes:
            sizes = lambda found: ", ".join(f"{um(dx)} x {um(dy)}" for dx, dy in found)
            faults.append(f"pin {name}: size {sizes(new_sizes)} um, released {sizes(old_sizes)} um")
        elif [shape[1:3] for shape in old["shapes"]] != [shape[1:3] for shape in new["shapes"]]:
            _, x, y, _, _ = new["shapes"][0]
            _, old_x, old_y, _, _ = old["shapes"][0]
            faults.append(f"pin {name} moved to ({um(x)}, {um(y)}) um from ({um(old_x)}, {um(old_y)}) um")

    # Compare the order along each edge, of the pins that both abstracts hold
    old_orders, new_orders = edge_orders(released), edge_orders(built)
    for edge in ("north", "east", "south", "west"):
        old_order = [name for name in old_orders.get(edge, []) if name in built["pins"]]
        new_order = [name for name in new_orders.get(edge, []) if name in released["pins"]]
        if old_order != new_order:
            first = next((index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b),
                         min(len(old_order), len(new_order)))
            seen = new_order[first] if first < len(new_order) else "the edge's end"
            wanted = old_order[first] if first < len(old_order) else "the edge's end"
            faults.append(f"{edge} edge: pin order differs from place {first + 1}, {seen} where the release has {wanted}")
    return faults, len(common)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of an abstract LEF with a released abstract.")
    parser.add_argument("--lef", type=Path, required=True, help="abstract LEF of the built layout")
    parser.add_argument("--released", type=Path, required=True, help="abstract LEF of the release")
    arguments = parser.parse_args()

    # Read both abstracts
    try:
        print(f"compare_pins: reading {arguments.released}", flush=True)
        released = read_abstract(arguments.released)
        print(f"compare_pins: reading {arguments.lef}", flush=True)
        built = read_abstract(arguments.lef)
    except (OSError, ReadError, ValueError) as error:
        print(f"compare_pins: error: {error}", file=sys.stderr)
        print("compare_pins: FAIL, the abstracts could not be read")
        sys.exit(2)
    if built["units"] != released["units"]:
        print(f"compare_pins: FAIL, {built['units']} database units a micron against the release's {released['units']}")
        sys.exit(1)

    # Compare them and judge
    for edge, names in sorted(edge_orders(released).items(), key=lambda item: str(item[0])):
        print(f"compare_pins: release has {len(names)} signal pins on the {edge or 'no single'} edge", flush=True)
    faults, compared = compare(released, built)
    for fault in faults[:50]:
        print(f"  {fault}")
    if len(faults) > 50:
        print(f"  and {len(faults) - 50} more")
    if faults:
        print(f"compare_pins: FAIL, {len(faults)} differences from {arguments.released}, "
              f"{compared} pins compared of {len(released['pins'])} released and {len(built['pins'])} built")
        sys.exit(1)
    supplies = sum(pin["use"] in SUPPLY_USES for pin in released["pins"].values())
    print(f"compare_pins: PASS, {compared} pins compared with {arguments.released}: {compared - supplies} signal pins "
          f"on the same edge, layer, place and size and in the same order, {supplies} supply pins with the same shapes")


if __name__ == "__main__":
    main()
