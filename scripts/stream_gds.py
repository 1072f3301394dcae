#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py : DEF to GDS with the cell and SRAM layouts
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = range(67, 73)
BOUNDARY = (235, 4)

# DEF orientation against the KLayout transformation of an instance
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135,
}
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}


# ------------------------------------------------------------------------------
# DEF and LEF facts
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    facts = {}
    facts["design"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    facts["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    facts["die"] = points

    facts["components"] = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+ \S+)*? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        facts["components"][re.sub(r"\\(.)", r"\1", name)] = (master, int(x), int(y), orient)

    facts["pins"] = set(re.findall(r"^\s*- (\S+) \+ NET", section(text, "PINS"), re.M))

    vias = Counter()
    for name in ("NETS", "SPECIALNETS"):
        for via, columns, rows in re.findall(r"\)\s+([A-Za-z_][\w$]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?",
                                             section(text, name)):
            if via not in ROUTE_WORDS:
                vias[via] += int(columns or 1) * int(rows or 1)
    facts["vias"] = vias
    return facts


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

def stream(args, design):
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    # Paths that are left relative count from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Blockages and regions stay in the database, since the kit has no layer for them
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(design)

    # LEF views of the cells give way to their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # The two SRAMs share their bit and periphery cells, which are identical
    # in both files, so a second copy replaces the first rather than adding to it.
    cells = db.LoadLayoutOptions()
    cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, cells)

    # Pin shapes also on the drawing datatype, so that they count as metal
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is not None:
            drawing = layout.layer(number, DRAWING_DATATYPE)
            top.shapes(drawing).insert(top.shapes(pins))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    saved = db.SaveLayoutOptions()
    saved.format = "GDS2"
    saved.gds2_write_timestamps = False
    result.write(args.out, saved)


# ------------------------------------------------------------------------------
# Check against the DEF
# ------------------------------------------------------------------------------

def check(args, facts):
    layout = db.Layout()
    layout.read(args.out)
    scale = facts["units"] * layout.dbu
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [facts["design"]]:
        faults.append(f"top cells {tops}, expected {facts['design']}")
        return faults
    top = layout.top_cell()

    # Outline
    die = db.Polygon([db.Point(round(x / scale), round(y / scale)) for x, y in facts["die"]])
    boundary = layout.find_layer(*BOUNDARY)
    outlines = [shape.polygon for shape in top.shapes(boundary).each()] if boundary is not None else []
    if len(outlines) != 1 or db.Region(outlines[0]) ^ db.Region(die):
        faults.append(f"outline {outlines} against DIEAREA {die}")

    # Cells: one instance a component, of the same master, in the same place
    sizes = lef_sizes(args.lef)
    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        found[instance.property(1)] = (name, instance.trans)
    if len(found) != len(facts["components"]):
        faults.append(f"{len(found)} instances against {len(facts['components'])} components")
    misplaced = []
    for name, (master, x, y, orient) in facts["components"].items():
        if name not in found or found[name][0] != master:
            misplaced.append(name)
            continue
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(found[name][1])
        origin = db.Point(round(x / scale), round(y / scale))
        if box.p1 != origin or found[name][1].rot != ORIENTATIONS[orient].rot:
            misplaced.append(name)
    if misplaced:
        faults.append(f"{len(misplaced)} components missing or misplaced, first {misplaced[:5]}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        faults.append(f"cells without layout: {empty[:10]}")

    # Pins: a label on the top cell for each
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    missing = facts["pins"] - labels
    if missing:
        faults.append(f"{len(missing)} pins without a label, first {sorted(missing)[:5]}")

    # Vias of the routing, counting arrays in full
    placed = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            placed[name[4:]] += instance.size()
    if placed != facts["vias"]:
        differ = sorted(set(placed) | set(facts["vias"]))
        faults.append("vias differ: " + ", ".join(
            f"{via} {placed[via]}/{facts['vias'][via]}" for via in differ if placed[via] != facts["vias"][via]))

    print(f"stream_gds: {args.out}: top {tops[0]}, {len(found)} instances of "
          f"{len({master for master, _ in found.values()})} cells, {sum(placed.values())} vias, "
          f"{len(facts['pins'] & labels)} pin labels, die {top.bbox_per_layer(boundary) if boundary is not None else None}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    facts = read_def(args.def_file)
    stream(args, facts["design"])
    faults = check(args, facts)
    for fault in faults:
        print(f"stream_gds: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
