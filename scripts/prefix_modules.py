#!/usr/bin/env python3
# Prefixed copy of an RTL release

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)
LINE_COMMENT = re.compile(r"//[^\n]*")
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)


def fail(message):
    print(f"prefix_modules: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--root", required=True, help="folder that the source paths are relative to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="file list to write, one path a line")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # Read every source and find the names that it declares
    texts = {}
    declared = {}
    for source in arguments.sources:
        path = os.path.join(arguments.root, source)
        if not os.path.isfile(path):
            fail(f"no source {path}")
        with open(path) as handle:
            texts[source] = handle.read()
        code = BLOCK_COMMENT.sub("", LINE_COMMENT.sub("", texts[source]))
        for kind, name in DECLARATION.findall(code):
            if name in declared:
                fail(f"{kind} {name} is declared twice")
            declared[name] = kind
    if not declared:
        fail(f"no module or package in {len(texts)} files under {arguments.root}")

    # Rename every whole-word use of a declared name, so instances and package imports follow
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(declared, key=len, reverse=True)) + r")(?![\w$])")
    os.makedirs(arguments.out, exist_ok=True)
    written = []
    uses = 0
    for source, text in texts.items():
        renamed, count = pattern.subn(lambda match: arguments.prefix + match.group(1), text)
        uses += count
        target = os.path.join(arguments.out, os.path.basename(source))
        if target in written:
            fail(f"two sources named {os.path.basename(source)}")
        with open(target, "w") as handle:
            handle.write(renamed)
        written.append(target)

    with open(arguments.list, "w") as handle:
        handle.write("".join(path + "\n" for path in written))

    counts = []
    for kind in sorted(set(declared.values())):
        number = sum(1 for declared_kind in declared.values() if declared_kind == kind)
        counts.append(f"{number} {kind}" + ("s" if number != 1 else ""))
    print(f"prefix_modules: {len(written)} files from {arguments.root} into {arguments.out}, "
          f"{' and '.join(counts)} renamed with {arguments.prefix} ({uses} uses)", flush=True)


if __name__ == "__main__":
    main()
