#!/usr/bin/env python3
# ============================================================================
# liberty_subset.py : Liberty copy with only the named cells
# ============================================================================
"""Copies a Liberty file with its header and only the named cell groups, so
that a mapping step can use no other cell. Fails when a named cell is
missing."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
    first = pattern.search(text)
    if first is None:
        raise SystemExit(f"{args.lib}: no cell groups")
    parts = [text[:first.start()]]
    found = set()
    position = first.start()
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        depth = 0
        index = text.index("{", match.start())
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if match.group(1) in args.cell:
            parts.append(text[match.start():index + 1] + "\n")
            found.add(match.group(1))
        position = index + 1
    missing = sorted(set(args.cell) - found)
    if missing:
        raise SystemExit(f"{args.lib}: no cell {', '.join(missing)}")
    parts.append("}\n")
    with open(args.out, "w") as handle:
        handle.write("".join(parts))


if __name__ == "__main__":
    main()
