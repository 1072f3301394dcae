#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : routed ECO nets into the edited DEF
# ============================================================================
"""Replaces the NETS entries of the listed nets in the edited DEF with their
entries from the ECO routing DEF, and fails where a net is missing, unrouted
or connected otherwise in the two files."""

import argparse
import re


def net_entries(path):
    entries = {}
    order = []
    inside = False
    current = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if current is None:
            match = re.match(r"\s*-\s+(\S+)", line)
            if not match:
                raise SystemExit(f"{path}: unparsed NETS line: {line.strip()[:80]}")
            current = match.group(1).replace("\\", "")
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            entries[current] = "".join(lines)
            order.append(current)
            current = None
    return entries


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    routed = net_entries(args.routed)
    edited = net_entries(args.edited)
    replacement = {}
    for name in names:
        if name not in routed or name not in edited:
            raise SystemExit(f"{name}: not in both DEF files")
        if "+ ROUTED" not in routed[name]:
            if len(connections(edited[name])) < 2:
                print(f"{name}: left with one pin, no wire")
                continue
            raise SystemExit(f"{name}: not routed")
        if connections(routed[name]) != connections(edited[name]):
            raise SystemExit(f"{name}: connected otherwise in the two files")
        replacement[name] = routed[name]

    done = set()
    with open(args.out, "w") as handle:
        inside = False
        current = None
        for line in open(args.edited):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                if current is None:
                    current = re.match(r"\s*-\s+(\S+)", line).group(1).replace("\\", "")
                name = current
                if line.rstrip().endswith(";"):
                    current = None
                if name in replacement:
                    if name not in done:
                        handle.write(replacement[name])
                        done.add(name)
                    continue
            handle.write(line)
    if done != set(replacement):
        raise SystemExit(f"nets not written: {sorted(set(replacement) - done)}")
    print(f"{len(done)} routed nets spliced")


if __name__ == "__main__":
    main()
