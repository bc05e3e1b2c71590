#!/usr/bin/env python3
# Mask changes between two layouts

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"mask_changes: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_layer_names(path):
    """Map (layer, datatype) to a name from a KLayout layer properties (.lyp) or technology (.lyt) file."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer names from {path}: {error}")

    # Layer properties give each source its display name, such as "19   / 0     M1 drawing"
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
        if match and label:
            names[(int(match.group(1)), int(match.group(2)))] = label

    # A technology file gives names in its layer maps, such as 'M1 : 19/0'
    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        fail(f"{path} names no layer")
    return names


class AreaSum(db.TileOutputReceiver):
    """Add up the areas that the tiles give."""

    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def read_layout(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        if not layout.has_cell(name):
            fail(f"{path} has no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}); name one with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer with a geometric XOR.")
    parser.add_argument("old", help="layout before the change")
    parser.add_argument("new", help="layout after the change")
    parser.add_argument("--top", help="top cell of both layouts; default the single top cell of each")
    parser.add_argument("--layer-names", nargs="+", default=[],
                        help="KLayout .lyp or .lyt files that name the layers; the first file to name a layer wins")
    parser.add_argument("--layers", nargs="+", help="compare only these layers, by name or as LAYER/DATATYPE")
    parser.add_argument("--tile", type=float, default=50.0, help="tile size in um for the comparison")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="also write the report to this file, once the comparison has passed")
    arguments = parser.parse_args()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Read both layouts and their top cells
    started = time.time()
    names = {}
    by_name = {}
    for path in arguments.layer_names:
        for key, name in read_layer_names(path).items():
            names.setdefault(key, name)
            by_name.setdefault(name, key)
    layouts = []
    for path in (arguments.old, arguments.new):
        layout = read_layout(path)
        top = top_cell(layout, path, arguments.top)
        layouts.append((path, layout, top))
        say(f"mask_changes: read {path}: top cell {top.name}, {layout.cells()} cells, "
            f"{layout.layers()} layers, dbu {layout.dbu} um")
    (_, old_layout, old_top), (_, new_layout, new_top) = layouts
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"the database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    dbu = old_layout.dbu

    # Gather the layers of both layouts, or the ones asked for
    found = {}
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = True
    if arguments.layers:
        keys = []
        for text in arguments.layers:
            match = re.fullmatch(r"(\d+)/(\d+)", text)
            key = (int(match.group(1)), int(match.group(2))) if match else by_name.get(text)
            if key is None:
                fail(f"layer {text} is not named in {', '.join(arguments.layer_names) or 'any layer file'}")
            if key not in found:
                fail(f"layer {text} ({key[0]}/{key[1]}) is in neither layout")
            keys.append(key)
    else:
        keys = sorted(found)
    say(f"mask_changes: comparing {len(keys)} layers of {old_top.name} flattened, in tiles of {arguments.tile} um "
        f"on {arguments.threads} threads")

    # Count each layer's shapes over the flattened hierarchy
    counts = []
    for layout, top in ((old_layout, old_top), (new_layout, new_top)):
        occurrences = {top.cell_index(): 1}
        for index in layout.each_cell_top_down():
            weight = occurrences.get(index, 0)
            if weight == 0:
                continue
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                occurrences[child] = occurrences.get(child, 0) + weight * instance.size()
        side = {}
        for key in keys:
            index = layout.find_layer(*key)
            side[key] = 0 if index is None else sum(
                layout.cell(cell).shapes(index).size() * weight for cell, weight in occurrences.items())
        counts.append(side)

    # XOR every layer's flattened shapes tile by tile, and sum each side's area
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    differences = {}
    areas = {}
    for number, key in enumerate(keys):
        for side, layout, top in (("old", old_layout, old_top), ("new", new_layout, new_top)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(f"{side}{number}", top.begin_shapes_rec(index))
            areas[(side, key)] = AreaSum()
            processor.output(f"{side}_area{number}", areas[(side, key)])
            processor.queue(f"_output({side}_area{number}, ({side}{number} & _tile).area)")
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    try:
        processor.execute("mask_changes")
    except RuntimeError as error:
        fail(f"the comparison failed: {error}")

    # Report each layer with its shapes, area and area of difference, and the texts that differ
    say(f"{'layer':>9}  {'name':<24} {'shapes_old':>11} {'shapes_new':>11} {'area_old_um2':>14} {'area_new_um2':>14} "
        f"{'xor_um2':>12} {'texts':>6}")
    changed = []
    for key in keys:
        texts = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(*key)
            labels = db.Texts() if index is None else db.Texts(top.begin_shapes_rec(index))
            texts.append({(text.string, text.position().x, text.position().y) for text in labels.each()})
        old_area, new_area = (areas[(side, key)].total * dbu * dbu for side in ("old", "new"))
        xor_area = differences[key].area() * dbu * dbu
        text_changes = len(texts[0] ^ texts[1])
        name = names.get(key, "unnamed")
        say(f"{key[0]:>5}/{key[1]:<3}  {name:<24} {counts[0][key]:>11} {counts[1][key]:>11} {old_area:>14.3f} "
            f"{new_area:>14.3f} {xor_area:>12.4f} {text_changes:>6}")
        if xor_area > 0 or text_changes > 0:
            changed.append((key, name, xor_area, text_changes))

    # Give the verdict
    say(f"mask_changes: compared in {time.time() - started:.0f} s")
    if changed:
        listed = ", ".join(f"{name} ({key[0]}/{key[1]})" for key, name, _, _ in changed)
        say(f"mask_changes: {len(changed)} of {len(keys)} layers changed: {listed}")
    else:
        say(f"mask_changes: no layer changed among {len(keys)}")
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
