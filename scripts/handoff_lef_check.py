#!/usr/bin/env python3
# ==============================================================================
# handoff_lef_check.py : abstract read back against the GDS and DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# sky130 GDS numbers of the routing layers
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN = 20, 16
BOUNDARY = (235, 4)
SUPPLY_LAYERS = {"met4", "met5"}

# An opening in an obstruction may reach this far from a pin of its layer
ACCESS_UM = 2.0

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135,
}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(path, units):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]

    def boxes(block):
        found, layer = [], None
        for line in block.split("\n"):
            match = re.match(r"\s+LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                found.append((layer, db.Box(*[round(float(value) * units) for value in match.groups()])))
        return found

    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    macro = {
        "name": name,
        "class": (re.search(r"^\s+CLASS (\S+)", body, re.M) or [None, None])[1],
        "size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None,
        "pins": {},
        "obstructions": {},
    }
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        macro["pins"][pin] = {
            "direction": (re.search(r"DIRECTION (\S+) ;", pin_body) or [None, None])[1],
            "use": (re.search(r"USE (\S+) ;", pin_body) or [None, "SIGNAL"])[1],
            "shapes": boxes(pin_body),
        }
    obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    for layer, box in boxes(obstructions.group(1) if obstructions else ""):
        macro["obstructions"].setdefault(layer, db.Region()).insert(box)
    return macro


def read_def(path):
    """Design name, units, outline and pins; the file is read up to its NETS."""
    head = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                break
            if line.startswith("COMPONENTS "):
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                continue
            head.append(line)
    text = "".join(head)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    outline = db.Polygon(db.Box(points[0], points[1])) if len(points) == 2 else db.Polygon(points)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(" ;\n"):
        match = re.search(r"- (\S+) \+ NET", entry)
        if not match:
            continue
        name = match.group(1)
        direction = (re.search(r"\+ DIRECTION (\S+)", entry) or [None, None])[1]
        use = (re.search(r"\+ USE (\S+)", entry) or [None, "SIGNAL"])[1]
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            shift = db.Trans(ORIENTATIONS[place.group(3)], db.Vector(int(place.group(1)), int(place.group(2))))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, db.Box(int(x1), int(y1), int(x2), int(y2)).transformed(shift)))
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    return design, units, outline, pins


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off abstract against the GDS and the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    print(f"lef check: {args.lef} against {args.def_path} and {args.gds}")
    failures = []
    design, units, outline, def_pins = read_def(args.def_path)
    lef = read_lef(args.lef, units)
    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu * units - 1) > 1e-9:
        failures.append(f"GDS database unit {layout.dbu} um does not match the DEF's {1 / units} um")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"GDS top cells {tops}, expected {design}")
    top = layout.cell(design)

    # Outline and notch
    region = db.Region(outline)
    box = outline.bbox()
    notch = db.Region(box) - region
    if lef["name"] != design or lef["class"] != "BLOCK":
        failures.append(f"LEF macro {lef['name']} of class {lef['class']}, expected {design} of class BLOCK")
    if lef["size"] != (box.width(), box.height()) or box.left != 0 or box.bottom != 0:
        failures.append(f"LEF size {lef['size']} against the DEF die box {box}")
    boundary_layer = layout.find_layer(*BOUNDARY)
    boundary = db.Region(top.shapes(boundary_layer)) if boundary_layer is not None else db.Region()
    if (boundary ^ region).count() or boundary.count() != 1:
        failures.append(f"GDS boundary {BOUNDARY} is not the DEF outline")
    print(f"  outline {outline.num_points()} corners, notch {notch.area() / units ** 2:.0f} um2")

    # Pins: name, direction, use, layer and place, in the DEF and the GDS
    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text.string, []).append(shape.text.trans.disp)
    for name in sorted(set(def_pins) - set(lef["pins"])):
        failures.append(f"pin {name}: in the DEF, missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF, not in the DEF")
    gds_pins = {}
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, PIN)
        gds_pins[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
        gds_pins[layer].merge()
    for name in sorted(set(def_pins) & set(lef["pins"])):
        ours, theirs = lef["pins"][name], def_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"pin {name}: {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        shapes = Counter((layer, box.to_s()) for layer, box in ours["shapes"])
        if shapes != Counter((layer, box.to_s()) for layer, box in theirs["shapes"]):
            failures.append(f"pin {name}: shapes {sorted(shapes)[:3]} in the LEF differ from the DEF's "
                            f"{sorted(Counter((layer, box.to_s()) for layer, box in theirs['shapes']))[:3]}")
        labelled = False
        for layer, box in ours["shapes"]:
            if layer not in GDS_LAYERS:
                failures.append(f"pin {name}: layer {layer} is not a routing layer")
                continue
            if (db.Region(box) - gds_pins[layer]).count():
                failures.append(f"pin {name}: {layer} {box.to_s()} is not a pin shape in the GDS")
            if any(box.contains(point) for point in labels.get(name, [])):
                labelled = True
        if not labelled:
            failures.append(f"pin {name}: no GDS label inside its shapes")

    # Supply straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            failures.append(f"supply pin {name} with USE {use} missing from the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers or not layers <= SUPPLY_LAYERS:
            failures.append(f"supply pin {name} on {sorted(layers)}, expected met4 or met5")
        for layer, box in pin["shapes"]:
            index = layout.find_layer(GDS_LAYERS.get(layer, 0), DRAWING)
            metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            if (db.Region(box) - metal.merged()).count():
                failures.append(f"supply pin {name}: {layer} {box.to_s()} is not metal in the GDS")
        print(f"  {name}: {len(pin['shapes'])} strap shapes on {', '.join(sorted(layers))}")

    # Obstructions over every layer in use, outside the pins' own access
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, DRAWING)
        if index is None or top.bbox_per_layer(index).empty():
            continue
        blocked = lef["obstructions"].get(layer)
        if blocked is None:
            failures.append(f"layer {layer} is used in the GDS but not obstructed in the LEF")
            continue
        blocked = blocked.merged()
        pins = db.Region([box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer])
        if (blocked & notch).count():
            failures.append(f"layer {layer}: obstruction inside the notch")
        if (blocked & pins).count():
            failures.append(f"layer {layer}: obstruction over a pin of the same layer")
        opening = (region - blocked) - pins.sized(round(ACCESS_UM * units))
        if opening.count():
            failures.append(f"layer {layer}: {opening.area() / units ** 2:.2f} um2 of the outline open away from any pin, "
                            f"first at {opening.bbox().to_s()}")
    print(f"  {len(lef['pins'])} pins, obstructions on {', '.join(sorted(lef['obstructions']))}")

    for line in failures[:40]:
        print(f"  FAIL {line}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"lef check: {verdict} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
