#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : layer by layer difference of two GDS files
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

LAYER_ENTRY = re.compile(r"'([\w.]+) : (\d+)/(\d+)'")


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_names(tech):
    """Layer names of the technology's layer map, keyed by (layer, datatype)."""
    try:
        with open(tech) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read the technology file {tech}: {error.strerror}")
    names = {}
    for name, layer, datatype in LAYER_ENTRY.findall(text):
        key = (int(layer), int(datatype))
        base, _, purpose = name.partition(".")
        label = base if purpose == "drawing" else name

        # Some pairs carry two names (mcon.drawing and mcon.blockage)
        if key not in names or purpose == "drawing":
            names[key] = label
    if not names:
        raise Fault(f"{tech} has no layer map")
    return names


def check_file(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Fault(f"cannot read {path}: no such readable file")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"cannot read {path} as GDS: {str(error).splitlines()[0]}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Fault(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(path_a, path_b, names, threads):
    check_file(path_a)
    check_file(path_b)
    layout_a, top_a = read_layout(path_a)
    layout_b, top_b = read_layout(path_b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        raise Fault(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")

    # Deep regions keep the cell hierarchy, so the XOR of two layouts that
    # share their cells is worked out once per cell, not once per instance
    store = db.DeepShapeStore()
    store.threads = threads
    keys = {(info.layer, info.datatype) for info in layout_a.layer_infos()}
    keys |= {(info.layer, info.datatype) for info in layout_b.layer_infos()}
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        region_a, region_b = regions
        difference = region_a ^ region_b
        area = difference.area() * layout_a.dbu * layout_a.dbu
        rows.append((names.get(key, "(not in map)"), f"{key[0]}/{key[1]}", region_a.count(), region_b.count(), area,
                     not difference.is_empty()))
    return rows, top_a.name, top_b.name


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer on their flattened top cells")
    parser.add_argument("a", help="first GDS")
    parser.add_argument("b", help="second GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file holding the layer map")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names = read_names(args.tech)
        rows, top_a, top_b = compare(args.a, args.b, names, args.threads)
    except Fault as error:
        print(f"gds layers: FAIL, {error}")
        return 1

    print(f"A: {args.a} ({top_a})")
    print(f"B: {args.b} ({top_b})")
    print()
    print(f"{'layer':<20s} {'gds':>7s} {'shapes in A':>12s} {'shapes in B':>12s} {'A xor B um2':>13s}  changed")
    for name, key, count_a, count_b, area, changed in rows:
        print(f"{name:<20s} {key:>7s} {count_a:12d} {count_b:12d} {area:13.4f}  {'yes' if changed else 'no'}")
    changed = [name for name, *_, flag in rows if flag]
    print()
    print(f"gds layers: {len(changed)} of {len(rows)} layers changed" + (f" ({', '.join(changed)})" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
