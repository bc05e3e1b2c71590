#!/usr/bin/env python3
# Yield-approved cell list

import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "FF")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
DRIVE = re.compile(r"^(?P<function>.+?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<variant>[A-Za-z]*)$")
STACK_LIMIT = 4
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def fail(message):
    print(f"cell_list: error: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


LIBERTY_EVENTS = {
    "cell": re.compile(r"cell\s*\(\s*\"?(\w+)"),
    "pin": re.compile(r"pin\s*\(\s*\"?(\w+)"),
    "direction": re.compile(r"direction\s*:\s*\"?(\w+)"),
    "ff": re.compile(r"ff\s*\("),
    "latch": re.compile(r"latch\s*\("),
    "statetable": re.compile(r"statetable\s*\("),
    "ff_bank": re.compile(r"ff_bank\s*\("),
    "latch_bank": re.compile(r"latch_bank\s*\("),
    "clock_gate": re.compile(r"clock_gating_integrated_cell\s*:"),
    "clock_cell": re.compile(r"is_clock_cell\s*:\s*true"),
}


def read_liberty(path):
    """Cells of one Liberty file, each with its sequential kind and output pins."""
    with open_text(path) as text:
        content = text.read()
    events = []
    for kind, pattern in LIBERTY_EVENTS.items():
        for match in pattern.finditer(content):
            before = content[match.start() - 1] if match.start() else " "
            if before.isalnum() or before == "_":
                continue
            events.append((match.start(), kind, match.group(1) if pattern.groups else None))
    events.sort()
    cells = {}
    cell = None
    pin = None
    for position, kind, value in events:
        if kind == "cell":
            cell = value
            pin = None
            cells[cell] = {"kind": set(), "outputs": set()}
        elif cell is None:
            continue
        elif kind == "pin":
            pin = value
        elif kind == "direction":
            if pin is not None and value == "output":
                cells[cell]["outputs"].add(pin)
        else:
            cells[cell]["kind"].add(kind)
    return cells


def read_netlist(path):
    """Subcircuits of a CDL file: pins and transistors (name, drain, gate, source, model)."""
    circuits = {}
    name = None
    lines = []
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:].strip()
            else:
                lines.append(line.strip())
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name = words[1]
            circuits[name] = {"pins": words[2:], "devices": []}
        elif keyword == ".ENDS":
            name = None
        elif name and keyword.startswith("M"):
            circuits[name]["devices"].append((words[0], words[1], words[2], words[3], words[5].lower()))
    return circuits


def read_lef_classes(path):
    """Macro name to LEF class."""
    classes = {}
    macro = None
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None
    return classes


def longest_stack(circuit, polarity, rail):
    """Longest chain of series transistors of one polarity from the rail to a stage node.

    The chain starts at VSS for nmos and VDD for pmos and runs through internal nodes, which join only
    source and drain terminals of that polarity (no port, gate or device of the other polarity). It ends
    at the first node that is not internal, the stage's output. Parallel fingers count once.
    """
    pins = set(circuit["pins"])
    gates = {device[2] for device in circuit["devices"]}
    terminals = collections.Counter()
    same = collections.Counter()
    neighbours = collections.defaultdict(list)
    for name, drain, gate, source, model in circuit["devices"]:
        for node in (drain, source):
            terminals[node] += 1
        if model.startswith(polarity):
            neighbours[drain].append((source, name, gate))
            neighbours[source].append((drain, name, gate))
            same[drain] += 1
            same[source] += 1

    def internal(node):
        return node not in pins and node not in gates and same[node] == terminals[node]

    best = []

    def walk(node, seen, path):
        nonlocal best
        if len(path) > len(best):
            best = list(path)
        if path and not internal(node):
            return
        for other, name, gate in neighbours[node]:
            if other in seen:
                continue
            seen.add(other)
            path.append(f"{name}({gate})")
            walk(other, seen, path)
            path.pop()
            seen.discard(other)

    walk(rail, {rail}, [])
    return best


def drive_of(base):
    """Drive strength from the name (INVxp33 is 0.33, NAND2x1p5 is 1.5), or None.

    The kit writes a drive below one as xpNN, which is what the fractional-drive rule removes. Drives such
    as x1p5 or x5p33 lie above one and stay.
    """
    match = DRIVE.match(base)
    if not match:
        return None
    whole = match.group("whole")
    fraction = match.group("fraction")
    if not whole and not fraction:
        return None
    return float(f"{whole or 0}.{fraction or 0}")


def main():
    parser = argparse.ArgumentParser(description="Write the allowed and dont-use cell lists.")
    parser.add_argument("--out", type=Path, required=True, help="build folder for the lists")
    parser.add_argument("--flow-home", type=Path, default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"))
    arguments = parser.parse_args()
    if not arguments.flow_home or not arguments.pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set (or --flow-home and --pdk-root given)")
    platform = arguments.flow_home / "platforms" / "asap7"
    liberty_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    netlist_dir = arguments.pdk_root / "asap7" / "netlist"

    # Read the Liberty files of each flavour and corner
    liberty = {}
    for flavour, tag in FLAVOURS.items():
        for corner in CORNERS:
            files = set()
            for family in FAMILIES:
                found = sorted(liberty_dir.glob(f"asap7sc7p5t_{family}_{tag}_{corner}_nldm_*.lib*"))
                if not found:
                    fail(f"no {family} Liberty for {tag} at {corner} in {liberty_dir}")
                files.update(path.resolve() for path in found)
            cells = {}
            for path in sorted(files):
                cells.update(read_liberty(path))
            liberty[flavour, corner] = cells
            print(f"read {len(files)} Liberty files for {tag} {corner}: {len(cells)} cells")
        slow = set(liberty[flavour, "SS"])
        fast = set(liberty[flavour, "FF"])
        if slow != fast:
            fail(f"{tag} cells differ between SS and FF: {sorted(slow ^ fast)}")

    # Read the transistor netlists and the cell LEF
    netlists = {}
    classes = {}
    for flavour in FLAVOURS:
        path = netlist_dir / f"asap7sc7p5t_28_{flavour}.cdl"
        if not path.is_file():
            fail(f"missing cell netlist {path}")
        netlists.update(read_netlist(path))
        lefs = sorted(lef_dir.glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if not lefs:
            fail(f"missing cell LEF for flavour {flavour} in {lef_dir}")
        for lef in lefs:
            classes.update(read_lef_classes(lef))
    print(f"read {len(netlists)} transistor netlists and {len(classes)} LEF macros")

    # Judge every cell of the kit; fill, tap and decap cells have no Liberty and come from the LEF
    records = []
    for flavour in FLAVOURS:
        logic = liberty[flavour, "SS"]
        physical = [name for name, kind in classes.items()
                    if kind in PHYSICAL_CLASSES and name not in logic
                    and CELL_SUFFIX.match(name) and CELL_SUFFIX.match(name).group("flavour") == flavour]
        for name in sorted(logic) + sorted(physical):
            match = CELL_SUFFIX.match(name)
            if not match or match.group("flavour") != flavour:
                fail(f"cell {name} does not carry the suffix of flavour {flavour}")
            base = match.group("base")
            is_logic = name in logic
            circuit = netlists.get(name)
            if circuit is None and is_logic:
                fail(f"no transistor netlist for {name}, so its stacks can't be judged")
            reasons = []
            # Only a cell with an output has a drive, so a fill cell such as FILLERxp5 keeps its name
            drive = drive_of(base) if is_logic and logic[name]["outputs"] else None
            if drive is not None and drive < 1:
                reasons.append("fractional_drive")
            stacks = {}
            for polarity, rail in (("nmos", "VSS"), ("pmos", "VDD")):
                stacks[polarity] = longest_stack(circuit, polarity, rail) if circuit else []
            height = max(len(path) for path in stacks.values())
            if height >= STACK_LIMIT:
                reasons.append("four_high_stack")
            kinds = sorted(logic[name]["kind"]) if is_logic else []
            # The Liberty marks no clock buffer or inverter, so the kit's own prefix CK names them (CKINVDC)
            clock_by_name = base.startswith("CK")
            if flavour == "SL" and (kinds or clock_by_name):
                reasons.append("slvt_sequential_or_clock")
            records.append({
                "name": name, "flavour": flavour, "base": base, "logic": is_logic, "drive": drive,
                "stacks": stacks, "height": height, "kinds": kinds, "clock_by_name": clock_by_name,
                "reasons": reasons,
            })

    # Count what each rule removes
    total = len(records)
    removed = [record for record in records if record["reasons"]]
    allowed = [record for record in records if not record["reasons"]]
    print(f"cells judged: {total} ({sum(r['logic'] for r in records)} with Liberty, "
          f"{sum(not r['logic'] for r in records)} physical only)")
    for rule in ("fractional_drive", "four_high_stack", "slvt_sequential_or_clock"):
        hits = [record for record in records if rule in record["reasons"]]
        alone = [record for record in hits if record["reasons"] == [rule]]
        bases = sorted({record["base"] for record in hits})
        print(f"rule {rule}: {len(hits)} cells ({len(alone)} by this rule alone), "
              f"{len(bases)} names: {' '.join(bases)}")
    print(f"removed {len(removed)}, allowed {len(allowed)} "
          f"(R {sum(r['flavour'] == 'R' for r in allowed)}, L {sum(r['flavour'] == 'L' for r in allowed)}, "
          f"SL {sum(r['flavour'] == 'SL' for r in allowed)})")

    # Show the rules on named cells
    by_name = {record["name"]: record for record in records}
    for name in ("NAND2xp5_ASAP7_75t_R", "NAND2x1p5_ASAP7_75t_R", "AND4x1_ASAP7_75t_L",
                 "AND3x1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_L"):
        record = by_name.get(name)
        if record is None:
            fail(f"example cell {name} is missing from the kit")
        deepest = max(record["stacks"].items(), key=lambda item: len(item[1]))
        verdict = "removed: " + ", ".join(record["reasons"]) if record["reasons"] else "allowed"
        print(f"example {name}: drive {record['drive']}, deepest stack {record['height']} "
              f"{deepest[0]} {' '.join(deepest[1])}, kind {','.join(record['kinds']) or 'combinational'}"
              f" -> {verdict}")

    # Write the lists
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "allowed_cells.txt").write_text("".join(f"{r['name']}\n" for r in allowed))
    (arguments.out / "dont_use_cells.txt").write_text("".join(f"{r['name']}\n" for r in removed))
    (arguments.out / "physical_cells.txt").write_text(
        "".join(f"{r['name']}\n" for r in allowed if not r["logic"]))
    with open(arguments.out / "cell_reasons.tsv", "w") as table:
        table.write("cell\tflavour\tdrive\tstack\tkind\treasons\n")
        for record in records:
            table.write(f"{record['name']}\t{record['flavour']}\t{record['drive'] or ''}\t{record['height']}\t"
                        f"{','.join(record['kinds']) or ('clock_by_name' if record['clock_by_name'] else '')}\t"
                        f"{','.join(record['reasons'])}\n")
    print(f"wrote {arguments.out}/allowed_cells.txt, dont_use_cells.txt, physical_cells.txt, cell_reasons.tsv")


if __name__ == "__main__":
    main()
