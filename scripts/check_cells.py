#!/usr/bin/env python3
# Netlist cell check

import argparse
import collections
import json
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[^\sA-Za-z0-9_\\])
""", re.S | re.X)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
    "specify", "endspecify", "timeunit", "timeprecision",
}


def fail(message):
    print(f"check_cells: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_list(path):
    if not path.is_file():
        fail(f"missing cell list {path}")
    names = {line.strip() for line in path.read_text().splitlines()}
    names.discard("")
    if not names:
        fail(f"empty cell list {path}")
    return names


def read_modules(path):
    """Each module of a structural netlist with its instances as (master, instance) pairs."""
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text(errors="replace")
    modules = {}
    module = None
    statement = []
    for match in TOKEN.finditer(text):
        if match.lastgroup == "comment":
            continue
        token = match.group()
        if module is None:
            if token in ("module", "macromodule"):
                module = ""
            continue
        if module == "":
            module = token
            modules[module] = []
            statement = ["module"]
            continue
        if token == "endmodule":
            module = None
            statement = []
            continue
        if token == ";":
            if statement and statement[0] not in DECLARATIONS and statement[0] != "module":
                modules[module].append(instance_of(statement, path))
            statement = []
            continue
        statement.append(token)
    if module is not None:
        fail(f"{path}: module {module or '?'} has no endmodule")
    if not modules:
        fail(f"{path}: no module found")
    return modules


def instance_of(statement, path):
    """Master and instance name of one instantiation statement."""
    master = statement[0]
    rest = statement[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, token in enumerate(rest[1:], start=1):
            depth += (token == "(") - (token == ")")
            if depth == 0:
                rest = rest[index + 1:]
                break
    if rest and rest[0] == "(":
        return master, ""
    if len(rest) < 2 or rest[1] not in ("(", "["):
        fail(f"{path}: can't read the statement beginning '{' '.join(statement[:6])}'")
    return master, rest[0]


def flatten(modules, top):
    """Count of each leaf master, over every instance below the top."""
    counts = collections.Counter()
    memo = {}

    def leaves(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            fail(f"module {name} instantiates itself")
        total = collections.Counter()
        for master, instance in modules[name]:
            if master in modules:
                total.update(leaves(master, trail | {name}))
            else:
                total[master] += 1
        memo[name] = total
        return total

    counts.update(leaves(top, frozenset()))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the allowed cell list and the SLVT share.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--allowed", type=Path, required=True, help="allowed cell list, one name a line")
    parser.add_argument("--physical", type=Path,
                        help="physical-only cells, left out of the SLVT share (default: physical_cells.txt beside the list)")
    parser.add_argument("--macro", action="append",
                        help="macro master, counted apart (default: the macros of design.json)")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    arguments = parser.parse_args()

    # Find the physical-only cells and the macros
    if arguments.physical is None:
        arguments.physical = arguments.allowed.parent / "physical_cells.txt"
    if arguments.macro is None:
        design = Path("design.json")
        arguments.macro = json.loads(design.read_text()).get("macros") or [] if design.is_file() else []

    # Read the list and the netlist
    allowed = read_list(arguments.allowed)
    physical = read_list(arguments.physical)
    modules = read_modules(arguments.netlist)
    print(f"read {len(allowed)} allowed cells, {len(modules)} modules from {arguments.netlist}")
    top = arguments.top
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"can't tell the top among {tops}; give --top")
        top = tops[0]
    if top not in modules:
        fail(f"top {top} is not in {arguments.netlist}")
    counts = flatten(modules, top)

    # Sort instances into macros, cells on the list and cells outside it
    macros = {master: count for master, count in counts.items() if master in arguments.macro}
    outside = {master: count for master, count in counts.items()
               if master not in allowed and master not in arguments.macro}
    cells = {master: count for master, count in counts.items() if master in allowed}
    logic = {master: count for master, count in cells.items() if master not in physical}
    flavours = collections.Counter()
    for master, count in logic.items():
        match = FLAVOUR.search(master)
        flavours[match.group(1) if match else "other"] += count
    logic_total = sum(logic.values())
    slvt_share = flavours["SL"] / logic_total if logic_total else 0.0

    # Report the figures
    print(f"top {top}: {sum(counts.values())} leaf instances")
    print(f"macros: {sum(macros.values())} ({', '.join(f'{m} {c}' for m, c in sorted(macros.items())) or 'none'})")
    print(f"cells on the list: {sum(cells.values())} ({logic_total} logic, "
          f"{sum(cells.values()) - logic_total} physical only)")
    print(f"logic cells by flavour: R {flavours['R']}, L {flavours['L']}, SL {flavours['SL']}"
          + (f", other {flavours['other']}" if flavours["other"] else ""))
    print(f"FIGURE cells_outside_list {sum(outside.values())}")
    print(f"FIGURE slvt_share_pct {100 * slvt_share:.2f}")

    # Judge both limits
    failed = False
    if outside:
        failed = True
        print(f"FAIL: {sum(outside.values())} instances of {len(outside)} cells outside the list:")
        for master, count in sorted(outside.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {master} {count}")
    else:
        print("pass: no instance outside the list")
    if logic_total == 0:
        failed = True
        print("FAIL: no logic cell found, so the SLVT share can't be judged")
    elif slvt_share > SLVT_LIMIT:
        failed = True
        print(f"FAIL: SLVT share {100 * slvt_share:.2f}% is above {100 * SLVT_LIMIT:.0f}%")
    else:
        print(f"pass: SLVT share {100 * slvt_share:.2f}% is within {100 * SLVT_LIMIT:.0f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
