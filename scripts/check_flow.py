#!/usr/bin/env python3
"""Routed-database gate"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Each figure with the test it must pass and the pending key that may excuse it
RULES = {
    "unconstrained_endpoints": (lambda value: value == 0, "flow_unconstrained"),
    "sdc_unmatched": (lambda value: value == 0, "flow_sdc_unmatched"),
    "illegal_placement": (lambda value: value == 0, "flow_placement"),
    "unconnected_vdd": (lambda value: value == 0, "flow_supply"),
    "unconnected_vss": (lambda value: value == 0, "flow_supply"),
    "unrouted_nets": (lambda value: value == 0, "flow_unrouted"),
    "router_violations": (lambda value: value == 0, "flow_router_violations"),
    "setup_slack_ps": (lambda value: value >= 0.0, "flow_setup_slack"),
    "hold_slack_ps": (lambda value: value >= 0.0, "flow_hold_slack"),
}

UNMATCHED = re.compile(r"WARNING STA-\d+\].*\bnot found\b")


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"check_flow: {path}:{number} cannot be read: {line!r}")
        figures[fields[0]] = float(fields[1])
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--pending", default=Path("tb/pending"), type=Path)
    arguments = parser.parse_args()

    # Read the figures and count constraints that matched nothing
    for path in (arguments.report, arguments.log):
        if not path.exists():
            sys.exit(f"check_flow: {path} is missing")
    figures = read_report(arguments.report)
    unmatched = [line for line in arguments.log.read_text().splitlines() if UNMATCHED.search(line)]
    figures["sdc_unmatched"] = len(unmatched)
    for line in unmatched:
        print(f"check_flow: constraint matches nothing: {line}")
    pending = read_pending(arguments.pending)

    # Judge each figure; a missing one fails
    failures = 0
    for name, (passes, key) in RULES.items():
        if name not in figures:
            print(f"check_flow: FAIL {name}: not in the report")
            failures += 1
            continue
        value = figures[name]
        if passes(value):
            print(f"check_flow: pass {name} {value:g}")
        elif any(fnmatch.fnmatchcase(key, row) for row in pending):
            row = next(row for row in sorted(pending) if fnmatch.fnmatchcase(key, row))
            print(f"check_flow: open {name} {value:g}, listed as {row} in {arguments.pending}")
        else:
            print(f"check_flow: FAIL {name} {value:g}")
            failures += 1
    print(f"check_flow: {'FAIL' if failures else 'PASS'} ({failures} failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
