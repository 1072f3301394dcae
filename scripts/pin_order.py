#!/usr/bin/env python3
# ==============================================================================
# pin_order.py : pin order on the notch's west side
# ==============================================================================

import argparse
import re
import sys

# Point (x, y) of a pin shape under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


EDGE_GAP_UM = 0.6


def inner_edge(points):
    """The vertical edge of the outline that lies inside its bounding box."""
    xs = [x for x, _ in points]
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(xs) < x1 < max(xs):
            return x1, min(y1, y2), max(y1, y2)
    return None


def main():
    parser = argparse.ArgumentParser(description="Pins on the notch's west side, from south to north")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    edge = inner_edge(points)
    if edge is None:
        print(f"pin_order: {args.def_file}: the outline has no inner vertical edge", file=sys.stderr)
        return 1
    edge_x, edge_low, edge_high = edge

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    found = []
    for block in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not shape or not place:
            continue
        layer = shape.group(1)
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(int(shape.group(i)), int(shape.group(j))) for i, j in ((2, 3), (4, 5))]
        left = int(place.group(1)) + min(x for x, _ in corners)
        right = int(place.group(1)) + max(x for x, _ in corners)
        bottom = int(place.group(2)) + min(y for _, y in corners)
        top = int(place.group(2)) + max(y for _, y in corners)
        # The TDM pins stop 0.5 um short of the notch edge (wide-metal spacing)
        if 0 <= edge_x - right <= EDGE_GAP_UM * units and edge_low <= bottom and top <= edge_high:
            found.append((bottom + top, name, layer, right - left, top - bottom,
                          direction.group(1) if direction else "-"))

    if not found:
        print(f"pin_order: {args.def_file}: no pin on the inner edge", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write(f"# Inner edge x = {edge_x / units:.3f} um, y = {edge_low / units:.3f} to "
                  f"{edge_high / units:.3f} um, from south to north\n")
        out.write(f"{'order':<6} {'pin':<14} {'direction':<10} {'layer':<6} "
                  f"{'x_um':>10} {'y_um':>10} {'width_um':>9} {'height_um':>9}\n")
        for order, (twice_y, name, layer, width, height, direction) in enumerate(sorted(found), 1):
            out.write(f"{order:<6} {name:<14} {direction:<10} {layer:<6} {edge_x / units:>10.3f} "
                      f"{twice_y / 2 / units:>10.3f} {width / units:>9.3f} {height / units:>9.3f}\n")
    print(f"pin_order: {len(found)} pins on the inner edge in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
