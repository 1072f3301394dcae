#!/usr/bin/env python3
# ==============================================================================
# set_pin_vias.py : drops router vias that merge with hidden cell contacts
# ==============================================================================

import argparse
import re
import sys

# The set pin of sdfstp joins its left li1 shape to its met1 bar through a
# contact that the cell's LEF leaves out. A router via on that li1 shape
# overlaps the hidden contact, and the two merge into a 0.295 um contact,
# over the 0.17 um of rule ct.1_b. The via is redundant where the router's
# met1 already lies on the pin's met1 bar, so it is dropped. Boxes are in
# um from the cell's origin in orientation N, as li1 left shape and met1 bar.
CELL = re.compile(r"^sky130_fd_sc_hd__sdfstp_\d+$")
HEIGHT = 2.72
LI1 = (6.64, 1.445, 7.065, 1.765)
MET1 = (6.58, 1.415, 6.87, 1.645)
VIA_HALF = 0.085


def flip(box, orient):
    x0, y0, x1, y1 = box
    if orient == "N":
        return box
    if orient == "FS":
        return (x0, HEIGHT - y1, x1, HEIGHT - y0)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    units = None
    cells = {}
    section = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and CELL.match(match.group(2)):
                cells[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None:
        sys.exit("set_pin_vias: no units in %s" % args.def_file)

    dropped = []
    net = None
    boxes = []
    out = []
    in_nets = False
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                boxes = []
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if pin == "SET_B" and instance in cells:
                    x, y, orient = cells[instance]
                    li1, met1 = flip(LI1, orient), flip(MET1, orient)
                    if li1 is None:
                        sys.exit("set_pin_vias: %s has orientation %s" % (instance, orient))
                    boxes.append((instance, x / units, y / units, li1, met1))
            via = re.match(r"(\s*)NEW li1 \( (\d+) (\d+) \) L1M1_PR(?:_\w+)?( ;)?\s*$", line)
            if via and boxes:
                vx, vy = int(via.group(2)) / units, int(via.group(3)) / units
                for instance, x, y, li1, met1 in boxes:
                    cx, cy = vx - x, vy - y
                    overlaps_li1 = li1[0] < cx + VIA_HALF and cx - VIA_HALF < li1[2] and li1[1] <= cy <= li1[3]
                    on_met1 = met1[0] <= cx - VIA_HALF < met1[2] and met1[1] <= cy <= met1[3]
                    if overlaps_li1 and on_met1:
                        dropped.append("%s %s/SET_B at (%.3f, %.3f)" % (net, instance, vx, vy))
                        if via.group(4):
                            out[-1] = out[-1].rstrip() + " ;"
                        line = None
                        break
        if line is not None:
            out.append(line)

    open(args.def_file, "w").write("\n".join(out))
    with open(args.report, "w") as handle:
        handle.write("set_pin_vias: %d vias dropped\n" % len(dropped))
        for entry in dropped:
            handle.write(entry + "\n")
    print("set_pin_vias: %d vias dropped" % len(dropped))


if __name__ == "__main__":
    main()
