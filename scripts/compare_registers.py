#!/usr/bin/env python3
# Registers of two releases

import argparse
import re
import sys

WORD_CELL = re.compile(r"^\s*\\\$(\w+)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
LIBRARY_CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
KEYWORDS = {"module", "input", "output", "wire", "reg", "assign", "endmodule", "inout"}


def pin(connections, name):
    match = re.search(r"\." + name + r"\((.*?)\)\s*(?:,|$)", connections.strip(), re.DOTALL)
    return match.group(1).strip().lstrip("\\").strip() if match else None


# Read the registers (word flops and latches) and the library cells of a reference
def read_reference(path):
    with open(path) as handle:
        text = handle.read()
    registers = {}
    for kind, parameters, _, connections in WORD_CELL.findall(text):
        if not re.search(r"dff|dlatch|^sr$|^ff$", kind):
            continue
        width = re.search(r"\.WIDTH\(\d+'d(\d+)\)", parameters)
        name = pin(connections, "Q")
        if width is None or name is None:
            print(f"compare_registers: FAIL cannot read a ${kind} cell of {path}", flush=True)
            sys.exit(1)
        registers[name] = (kind, int(width.group(1)), pin(connections, "CLK") or pin(connections, "EN") or "")
    cells = {}
    for master, instance, _ in LIBRARY_CELL.findall(text):
        if master not in KEYWORDS:
            cells[instance.lstrip("\\")] = master
    return registers, cells


def describe(entry):
    kind, width, clock = entry
    return f"{width} bits, ${kind} on {clock}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="reference of release 1.1")
    parser.add_argument("--design", required=True, help="reference of release 2.0")
    parser.add_argument("--limit", type=int, default=40)
    arguments = parser.parse_args()

    old_registers, old_cells = read_reference(arguments.reference)
    new_registers, new_cells = read_reference(arguments.design)
    if not old_registers or not new_registers:
        print("compare_registers: FAIL a reference holds no registers", flush=True)
        sys.exit(1)

    for label, registers, cells in (("release 1.1", old_registers, old_cells), ("release 2.0", new_registers, new_cells)):
        bits = sum(width for _, width, _ in registers.values())
        print(f"compare_registers: {label}: {len(registers)} registers of {bits} bits, {len(cells)} library cells "
              f"(clock gates and macros)", flush=True)

    # List what only one release has, and what changed width, kind or clock
    differences = []
    for name in sorted(set(old_registers) - set(new_registers)):
        differences.append(f"only in release 1.1: {name} ({describe(old_registers[name])})")
    for name in sorted(set(new_registers) - set(old_registers)):
        differences.append(f"only in release 2.0: {name} ({describe(new_registers[name])})")
    for name in sorted(set(old_registers) & set(new_registers)):
        if old_registers[name] != new_registers[name]:
            differences.append(f"changed: {name} ({describe(old_registers[name])} in 1.1, "
                               f"{describe(new_registers[name])} in 2.0)")
    for name in sorted(set(old_cells) | set(new_cells)):
        if old_cells.get(name) != new_cells.get(name):
            differences.append(f"cell {name}: {old_cells.get(name, 'none')} in 1.1, {new_cells.get(name, 'none')} in 2.0")

    if not differences:
        print("compare_registers: every register and cell of release 1.1 is in release 2.0 under its name, "
              "with its width and clock", flush=True)
        return
    print(f"compare_registers: {len(differences)} differences", flush=True)
    for line in differences[:arguments.limit]:
        print(f"  {line}", flush=True)
    if len(differences) > arguments.limit:
        print(f"  and {len(differences) - arguments.limit} more", flush=True)


if __name__ == "__main__":
    main()
