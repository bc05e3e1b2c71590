#!/usr/bin/env python3
"""Spare cell list"""

import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+")
GRID_STEP_UM = 0.5


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    """Components, rows, units and the pins of each net of a DEF"""
    if not path.exists():
        sys.exit(f"spare_list: {path} is missing")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"spare_list: {path} gives no distance units")
    components = {}
    rows = []
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orient)
            continue
        match = ROW.match(line)
        if match:
            rows.append(tuple(int(value) for value in match.groups()))
    nets_start = text.find("\nNETS ")
    nets_end = text.find("\nEND NETS", nets_start)
    if nets_start < 0 or nets_end < 0:
        sys.exit(f"spare_list: {path} has no NETS section")
    pins_of_net = {}
    for entry in text[nets_start:nets_end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = entry.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        pins_of_net[unescape(head.group(1))] = frozenset((unescape(inst), pin) for inst, pin in pins)
    if not rows:
        sys.exit(f"spare_list: {path} has no rows")
    return float(units.group(1)), components, rows, pins_of_net


# Output pins of the kit's cells that a spare can have
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}


def connections(pins_of_net, names):
    """Each pin of the named cells: the driver of an input, the loads of an output"""
    found = {}
    for pins in pins_of_net.values():
        drivers = {(inst, pin) for inst, pin in pins if pin in OUTPUT_PINS or inst == "PIN"}
        for inst, pin in pins:
            if inst in names:
                found[(inst, pin)] = (pins - drivers) if pin in OUTPUT_PINS else drivers - {(inst, pin)}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--start", type=Path, help="layout before a metal-only change, to find the spares it used")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Read the placed spare cells from the layout
    print(f"spare_list: reading {arguments.def_file}", flush=True)
    scale, components, rows, pins_of_net = read_layout(arguments.def_file)
    cells = []
    for name, (master, x, y, orient) in components.items():
        if name.startswith(arguments.prefix):
            group = name[len(arguments.prefix):].split("_", 1)[0]
            cells.append((group, name, master, x / scale, y / scale, orient))
    if not cells:
        sys.exit(f"spare_list: no cell in {arguments.def_file} starts with {arguments.prefix}")
    names = {name for _, name, *_ in cells}

    # Mark a spare as used where any of its pins joins other pins than at the start
    used = set()
    if arguments.start:
        print(f"spare_list: reading {arguments.start}", flush=True)
        _, start_components, _, start_pins = read_layout(arguments.start)
        missing = names - set(start_components)
        if missing:
            sys.exit(f"spare_list: {len(missing)} spares are not in {arguments.start}, such as {sorted(missing)[:3]}")
        now = connections(pins_of_net, names)
        before = connections(start_pins, names)
        # An input with another driver, or an output with a new load, puts its cell to use. A tie cell that
        # only lost loads, or a cell whose input left its tie, is not itself used for that.
        for inst, pin in set(now) | set(before):
            after_pins = now.get((inst, pin), frozenset())
            before_pins = before.get((inst, pin), frozenset())
            if pin in OUTPUT_PINS:
                if after_pins - before_pins:
                    used.add(inst)
            elif after_pins != before_pins:
                used.add(inst)

    # Find the core point farthest from every group that the change left free
    groups = {}
    for group, name, _, x, y, _ in cells:
        groups.setdefault(group, []).append((x, y, name))
    free = [group for group in sorted(groups) if not any(name in used for _, _, name in groups[group])]
    centres = {group: (sum(x for x, _, _ in points) / len(points), sum(y for _, y, _ in points) / len(points))
               for group, points in groups.items()}
    left = min(x for x, _, _, _ in rows) / scale
    right = max(x + count * step for x, _, count, step in rows) / scale
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    bottom = heights[0] / scale
    top = (heights[-1] + row_height) / scale

    def farthest(group_names):
        if not group_names:
            return math.inf, (left, bottom)
        worst, worst_point = 0.0, (left, bottom)
        steps_x = int((right - left) / GRID_STEP_UM) + 1
        steps_y = int((top - bottom) / GRID_STEP_UM) + 1
        xs = [min(left + index * GRID_STEP_UM, right) for index in range(steps_x)] + [right]
        ys = [min(bottom + index * GRID_STEP_UM, top) for index in range(steps_y)] + [top]
        for x in xs:
            for y in ys:
                nearest = min(math.hypot(centres[group][0] - x, centres[group][1] - y) for group in group_names)
                if nearest > worst:
                    worst, worst_point = nearest, (x, y)
        return worst, worst_point

    worst_all, point_all = farthest(sorted(groups))
    worst_free, point_free = farthest(free)

    # Write one row a cell, then each group's centre and use
    with arguments.out.open("w") as handle:
        handle.write("# spare cells of the final layout, written by scripts/spare_list.py; an unused spare has its\n")
        handle.write("# inputs tied low and its output open\n")
        handle.write(f"# worst distance from a core point to a group's centre {worst_all:.1f} um, to a wholly unused group's {worst_free:.1f} um\n")
        handle.write("group\tinstance\tmaster\tx_um\ty_um\torient\tuse\n")
        for group, name, master, x, y, orient in sorted(cells):
            handle.write(f"{group}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{'used' if name in used else 'free'}\n")
    for group in sorted(groups):
        points = groups[group]
        taken = sorted(name for _, _, name in points if name in used)
        note = f", {len(taken)} used: {' '.join(taken)}" if taken else ""
        print(f"spare_list: group {group}, {len(points)} cells near ({centres[group][0]:.1f}, {centres[group][1]:.1f}) um{note}")
    print(f"spare_list: worst distance from a core point to a group's centre {worst_all:.1f} um at "
          f"({point_all[0]:.1f}, {point_all[1]:.1f}) um")
    print(f"spare_list: {len(free)} of {len(groups)} groups wholly unused; worst distance to one {worst_free:.1f} um at "
          f"({point_free[0]:.1f}, {point_free[1]:.1f}) um")
    print(f"spare_list: {len(cells)} cells in {len(groups)} groups, {len(used)} used, written to {arguments.out}")

    # Fail on a spare flop taken into use, which would need the clock tree and a chain
    flops = sorted(name for _, name, master, *_ in cells if name in used and re.match(r"^(SDF|DFF|DHL|DLL)", master))
    if flops:
        print(f"spare_list: FAIL {len(flops)} spare flops are used: {' '.join(flops)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
