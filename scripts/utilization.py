#!/usr/bin/env python3
# ==============================================================================
# utilization.py : utilization over the L-shaped core
# ==============================================================================

import argparse
import sys

from check_floorplan import Outline, default_lefs, read_def, read_lef_masters

# Routing closed at 68% on met1 to met4 in an earlier sky130hd block and failed at 74%
FINAL_LIMIT = 68.0


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the L core of springsnail_upt")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--target", type=float, default=None, help="expected utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from --target")
    parser.add_argument("--max", type=float, default=FINAL_LIMIT, help="highest utilization in percent")
    args = parser.parse_args()

    try:
        masters = read_lef_masters(args.lef or default_lefs())
        design = read_def(args.def_file)
        outline = Outline(design["die"], design["units"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("utilization: FAIL, cannot read the layout: %s" % error)
        return 1

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master is None:
            print("utilization: FAIL, no LEF view of %s (%s)" % (component[0], name))
            return 1
        kind = master["class"]
        if kind == "BLOCK" or kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            print("utilization: FAIL, %s has class %s" % (component[0], kind))
            return 1
        areas[group] += master["width"] * master["height"]
        counts[group] += 1

    core = outline.l_core_area()
    used = areas["cells"] + areas["taps"] + areas["macros"]
    percent = 100.0 * used / core
    box = (outline.width - 20.0) * (outline.height - 20.0)
    print("%-10s %8s %14s %9s" % ("group", "count", "area_um2", "share_%"))
    for group in ("cells", "taps", "macros"):
        print("%-10s %8d %14.1f %9.2f" % (group, counts[group], areas[group], 100.0 * areas[group] / core))
    print("%-10s %8s %14.1f %9.2f" % ("L core", "", core, 100.0))
    print("utilization_pct %.2f over the L core (%.2f over the core's bounding box)" % (percent, 100.0 * used / box))

    failed = False
    if args.target is not None and abs(percent - args.target) > args.tolerance:
        print("utilization: %.2f%% is more than %.1f points from the target %.1f%%" % (percent, args.tolerance, args.target))
        failed = True
    if percent > args.max:
        print("utilization: %.2f%% is above the limit of %.1f%%" % (percent, args.max))
        failed = True
    print("utilization: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
