#!/usr/bin/env python3
# ==============================================================================
# handoff_obstruct.py : abstract obstructions cut to the L and pins
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_outline(def_path):
    with open(def_path) as handle:
        head = handle.read(1 << 20)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", head, re.M | re.S).group(1)
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        return units, db.Region(db.Box(points[0], points[1]))
    return units, db.Region(db.Polygon(points))


def read_clearances(tech_path, units):
    """Widest spacing of each routing layer, which the hub's router keeps to an obstruction."""
    clearances = {}
    with open(tech_path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if "TYPE ROUTING" not in body:
            continue
        body = re.sub(r"#.*", "", body)
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            values += [float(value) for value in re.findall(r"WIDTH\s+[\d.]+\s+([\d.]+)", table.group(1))]
        if values:
            clearances[name] = round(max(values) * units)
    return clearances


def main():
    parser = argparse.ArgumentParser(description="Cut the abstract's obstructions to the outline, less each pin's access")
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    units, outline = read_outline(args.def_path)
    clearances = read_clearances(args.tech_lef, units)
    with open(args.lef) as handle:
        text = handle.read()

    # Pin shapes by layer
    pins = {}
    for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+", text, re.S | re.M):
        layer = None
        for line in body.split("\n"):
            match = re.match(r"\s+LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                box = db.Box(*[round(float(value) * units) for value in match.groups()])
                pins.setdefault(layer, db.Region()).insert(box)

    # The tool blocks each layer over the bounding box
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{args.lef}: no obstructions")
    box = outline.bbox()
    layers = []
    for line in text[start + 7:end].split("\n"):
        match = re.match(r"\s+LAYER (\S+) ;", line)
        if match:
            layers.append(match.group(1))
            continue
        match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or db.Box(*[round(float(value) * units) for value in match.groups()]) != box:
            sys.exit(f"{args.lef}: obstruction line is not the bounding box: {line.strip()}")

    # The L, less a clearance round every pin on the same layer
    cut = ["", "  OBS"]
    for layer in layers:
        blocked = outline.dup()
        if layer in pins:
            blocked -= pins[layer].sized(clearances.get(layer, 0))
        blocked.merge()
        cut.append(f"    LAYER {layer} ;")
        for polygon in blocked.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    sys.exit(f"{args.lef}: {layer} obstruction is not rectilinear")
                piece_box = piece.bbox()
                cut.append("     RECT  " + " ".join(f"{value / units:.3f}" for value in
                                                      (piece_box.left, piece_box.bottom, piece_box.right, piece_box.top)) + " ;")
    with open(args.lef, "w") as handle:
        handle.write(text[:start] + "\n".join(cut) + text[end:])
    print(f"handoff_obstruct: {len(layers)} layers cut to the outline, "
          f"{sum(region.count() for region in pins.values())} pin shapes left open")


if __name__ == "__main__":
    main()
