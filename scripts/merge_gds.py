#!/usr/bin/env python3
# Final GDS merge

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("def_file", help="routed and filled DEF")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--black-boxes", default="", help="regular expression of macros that have no layout")
    arguments = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF files are named in full, so the vias come out wherever the DEF lies.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.def_file} has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    print(f"merge_gds: read {arguments.def_file}: {top.child_instances()} placements with the vias, dbu {layout.dbu} um")

    # Empty the cells that the DEF drew from their LEF
    # Vias stay, since the DEF alone defines them.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        masters.add(cell.name)
        cell.clear()
    print(f"merge_gds: {len(masters)} cell masters placed")

    # Load the cell layouts into them by name
    for path in arguments.gds:
        layout.read(path)
        print(f"merge_gds: merged {path}")

    # Keep the top's tree only
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    # Check that every cell has a layout, apart from the black boxes
    black_box = re.compile(arguments.black_boxes) if arguments.black_boxes else None
    missing = []
    boxes = []
    for cell in merged.each_cell():
        if cell.name == arguments.top or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() or cell.bbox().empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        fail(f"no layout for {', '.join(sorted(missing))}")
    print(f"merge_gds: black boxes without layout: {', '.join(sorted(boxes)) or 'none'}")
    if len(merged.top_cells()) != 1:
        fail(f"more than one top cell: {', '.join(cell.name for cell in merged.top_cells())}")

    # Write the stream
    merged.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
