#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched ECO sources
# ============================================================================
"""Writes a copy of design.json whose RTL and testbench files are the patched
copies in the ECO folder, with the ECO's extra bench runs appended."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--runs", help="extra plusargs lines, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            target = os.path.join(args.dir, path)
            if not os.path.exists(target):
                raise SystemExit(f"{target}: no patched copy")
            return target
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if args.runs:
        for line in open(args.runs):
            line = line.strip()
            if line and not line.startswith("#"):
                design["bench"]["plusargs"].append(line)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
