#!/usr/bin/env python3
# ==============================================================================
# set_pin_vias.py : puts router vias onto the set pin's own contact
# ==============================================================================

import argparse
import re
import sys

# The set pin of sdfstp joins its left li1 shape to its met1 bar through a
# contact that the cell's LEF leaves out. A router via on that li1 shape
# beside the hidden contact merges with it into a 0.295 um contact, over the
# 0.17 um of rule ct.1_b. Dropping the via left a met1 end that broke the
# router's met1 spacing rule (run release-1.6a), so the via moves onto the
# hidden contact instead, where its pads match the cell's own li1 and met1
# shapes, and the met1 wires that end on it move along with it. The moved
# via alone still failed that rule at the edge of the cell's met1 tab (run
# release-1.6b), so a met1 patch keeps the router's pad as well. Boxes are
# in um from the cell's origin in orientation N, PAD in DEF units. A net
# may reach several set pins, and each via is checked to be rewritten.
CELL = re.compile(r"^sky130_fd_sc_hd__sdfstp_\d+$")
HEIGHT = 2.72
LI1 = (6.64, 1.445, 7.065, 1.765)
MET1 = (6.58, 1.415, 6.87, 1.645)
CONTACT = (6.725, 1.53)
VIA_HALF = 0.085
PAD = (145, 115)


def flip(box, orient):
    if orient == "N":
        return box
    if orient == "FS":
        if len(box) == 2:
            return (box[0], HEIGHT - box[1])
        return (box[0], HEIGHT - box[3], box[2], HEIGHT - box[1])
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

    # Nets by their line ranges, with the set pins that each reaches
    starts = [index for index, line in enumerate(lines) if re.match(r"\s*- \S+", line)]
    nets_begin = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    nets_end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    starts = [index for index in starts if nets_begin < index < nets_end] + [nets_end]
    moved = []
    for begin, end in zip(starts, starts[1:]):
        boxes = []
        for line in lines[begin:end]:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if pin == "SET_B" and instance in cells:
                    x, y, orient = cells[instance]
                    if flip(LI1, orient) is None:
                        sys.exit("set_pin_vias: %s has orientation %s" % (instance, orient))
                    boxes.append((instance, x, y, flip(LI1, orient), flip(MET1, orient), flip(CONTACT, orient)))
        if not boxes:
            continue
        for index in range(begin, end):
            via = re.match(r"(\s*NEW li1 )\( (\d+) (\d+) \)( L1M1_PR\S*.*)$", lines[index])
            if not via:
                continue
            vx, vy = int(via.group(2)), int(via.group(3))
            for instance, x, y, li1, met1, contact in boxes:
                cx, cy = (vx - x) / units, (vy - y) / units
                if not (li1[0] < cx + VIA_HALF and cx - VIA_HALF < li1[2] and li1[1] <= cy <= li1[3]
                        and met1[0] <= cx - VIA_HALF < met1[2] and met1[1] <= cy <= met1[3]):
                    continue
                nx, ny = x + round(contact[0] * units), y + round(contact[1] * units)
                if (nx, ny) == (vx, vy):
                    break
                if ny != vy:
                    sys.exit("set_pin_vias: %s/SET_B via at (%d, %d) is off the contact's row" % (instance, vx, vy))
                old, new = "( %d %d )" % (vx, vy), "( %d %d )" % (nx, ny)
                rewritten = False
                for other in range(begin, end):
                    text = lines[other]
                    if old not in text:
                        continue
                    # Only the via and horizontal wires that end on it move
                    segment = re.match(r"\s*(?:\+ ROUTED|NEW) (\w+) (\( [-\d*]+ [-\d*]+ \)) (\( [-\d*]+ [-\d*]+ \))",
                                       text)
                    if other == index:
                        # A met1 patch keeps the router's pad where it was, so
                        # that the met1 shapes stay as the router checked them.
                        tail = via.group(4).rstrip()
                        last = tail.endswith(";")
                        lines[other] = via.group(1) + new + (tail[:-1].rstrip() if last else tail)
                        patch = "%sNEW met1 ( %d %d ) RECT ( %d %d %d %d )%s" % (
                            via.group(1).replace("NEW li1 ", ""), nx, ny, -PAD[0], -PAD[1], vx - nx + PAD[0],
                            PAD[1], " ;" if last else "")
                        lines[other] += "\n" + patch
                        rewritten = True
                    elif segment and segment.group(1) in ("met1", "li1") and re.search(
                            r"\( [-\d*]+ (\*|%d) \)" % vy, segment.group(3)) and segment.group(2) == old:
                        lines[other] = text.replace(old, new, 1)
                    else:
                        sys.exit("set_pin_vias: %s/SET_B via at (%d, %d) is joined by %s" % (
                            instance, vx, vy, text.strip()))
                if not rewritten:
                    sys.exit("set_pin_vias: %s/SET_B via at (%d, %d) was not rewritten" % (instance, vx, vy))
                moved.append("%s/SET_B via from (%.3f, %.3f) to (%.3f, %.3f)" % (
                    instance, vx / units, vy / units, nx / units, ny / units))
                break

    open(args.def_file, "w").write("\n".join(lines))
    with open(args.report, "w") as handle:
        handle.write("set_pin_vias: %d vias moved\n" % len(moved))
        for entry in moved:
            handle.write(entry + "\n")
    print("set_pin_vias: %d vias moved" % len(moved))


if __name__ == "__main__":
    main()
