#!/usr/bin/env python3
"""Spare cell list"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Read the placed spare cells from the layout
    if not arguments.def_file.exists():
        sys.exit(f"spare_list: {arguments.def_file} is missing")
    text = arguments.def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"spare_list: {arguments.def_file} gives no distance units")
    scale = float(units.group(1))
    cells = []
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if match and match.group(1).startswith(arguments.prefix):
            name, master, x, y, orient = match.groups()
            group = name[len(arguments.prefix):].split("_", 1)[0]
            cells.append((group, name, master, int(x) / scale, int(y) / scale, orient))
    if not cells:
        sys.exit(f"spare_list: no cell in {arguments.def_file} starts with {arguments.prefix}")

    # Write one row a cell, then each group's centre
    groups = {}
    for group, _, _, x, y, _ in cells:
        groups.setdefault(group, []).append((x, y))
    with arguments.out.open("w") as handle:
        handle.write("# spare cells of the final layout, written by scripts/spare_list.py; inputs tied low, outputs open\n")
        handle.write("group\tinstance\tmaster\tx_um\ty_um\torient\n")
        for group, name, master, x, y, orient in sorted(cells):
            handle.write(f"{group}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\n")
    for group in sorted(groups):
        points = groups[group]
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        print(f"spare_list: group {group}, {len(points)} cells near ({centre_x:.1f}, {centre_y:.1f}) um")
    print(f"spare_list: {len(cells)} cells in {len(groups)} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
