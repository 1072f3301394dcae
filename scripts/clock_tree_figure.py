#!/usr/bin/env python3
# ==============================================================================
# clock_tree_figure.py : picture of the routed core_clk tree
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.join(ROOT, "build", "springsnail_upt")
PORT = "core_clk"

# ------------------------------------------------------------------------------
# Tree cells and sinks
# ------------------------------------------------------------------------------

CELL_PREFIX = "sky130_fd_sc_hd__"
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|inv|buf)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__\w*df\w*_\d+$")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl\w*_\d+$")
SRAM = re.compile(r"^sky130_sram_")
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")

INPUT_PIN = {"repeater": "A", "gate": "CLK"}
OUTPUT_PINS = {"repeater": ("X", "Y"), "gate": ("GCLK",)}
NO_SIGNAL_PINS = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The border is 5% of the die's short side and the width 1000 px, which puts
# the die where it lies in the routed layout picture.
WIDTH = 1000
BORDER = 0.05
FONT = "DejaVu-Sans"
LEVEL_COLOURS = ["#ff4d4d", "#ff9933", "#ffe14d", "#a6e22e", "#33cc66", "#33d6c4",
                 "#4da6ff", "#7a7aff", "#b57dff", "#ff66cc", "#ffffff", "#d2a86e"]
BACKGROUND = "#000000"
DIE_FILL = "#232328"
DIE_EDGE = "#9a9a9e"
MACRO_FILL = "#45454a"
MACRO_EDGE = "#8a8a8e"
SINK_COLOUR = "#8c8c8c"
CROWDED = 100
TEXT_COLOUR = "#e8e8e8"


class FigureError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

def default_lefs(def_file):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = [os.path.join(flow_home, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef")]
    paths += sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(def_file)), "views", "*.lef")))
    return paths


def read_lef(paths):
    """Size of every macro and the centre of each pin's first rectangle, in um."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise FigureError(f"cannot read LEF {path}: {error.strerror}")
        name = None
        pin = None
        in_port = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "PORT" and pin is not None:
                    in_port = True
                elif words[0] == "RECT" and in_port and pin not in masters[name]["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    masters[name]["pins"][pin] = ((x1 + x2) / 2.0, (y1 + y2) / 2.0)
                elif words[0] == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise FigureError("no MACRO in " + ", ".join(paths))
    return masters


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def statements(handle, first):
    """Statements of a DEF section up to its END line, joined across lines."""
    parts = []
    for line in handle:
        stripped = line.strip()
        if not parts and stripped.startswith("END " + first):
            return
        if not stripped:
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise FigureError(f"DEF ends inside {first}")


def read_components(handle, design):
    for text in statements(handle, "COMPONENTS"):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise FigureError(f"unparsed component: {text[:120]}")
        name, master = words[1], words[2]
        if NO_SIGNAL_PINS.match(master):
            design["skipped"] += 1
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        design["components"][name] = (master, place)


def read_pins(handle, design):
    for text in statements(handle, "PINS"):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise FigureError(f"unparsed pin: {text[:120]}")
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = (net, place)


def read_nets(handle, design):
    """Connections of every net, without the routed geometry after the first '+'."""
    for text in statements(handle, "NETS"):
        cut = len(text)
        for mark in (" + ", " ;"):
            found = text.find(mark)
            if 0 <= found < cut:
                cut = found
        words = text[:cut].replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            raise FigureError(f"unparsed net: {text[:120]}")
        name = words[1]
        connections = []
        index = 2
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise FigureError(f"unparsed connection in net {name}: {' '.join(words[index:index + 4])}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for instance, pin in connections:
            design["net_of"][(instance, pin)] = name


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {},
              "net_of": {}, "skipped": 0, "counts": {}}
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    try:
        handle = open(path)
    except OSError as error:
        raise FigureError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        try:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in readers:
                    design["counts"][words[0]] = int(words[1])
                    readers[words[0]](handle, design)
        except UnicodeDecodeError:
            raise FigureError(f"{path} is not a text DEF")
        except (ValueError, IndexError) as error:
            raise FigureError(f"unparsed DEF line in {path}: {error}")

    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design["counts"]:
            raise FigureError(f"no {section} section in {path}")
    if design["units"] is None:
        raise FigureError(f"no UNITS DISTANCE MICRONS in {path}")
    if not design["die"] or len(design["die"]) < 2:
        raise FigureError(f"no DIEAREA in {path}")
    if len(design["die"]) == 2:
        (x1, y1), (x2, y2) = design["die"]
        design["die"] = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    found = {"COMPONENTS": len(design["components"]) + design["skipped"],
             "PINS": len(design["pins"]), "NETS": len(design["nets"])}
    for section, count in found.items():
        if count != design["counts"][section]:
            raise FigureError(f"{section} declares {design['counts'][section]} entries, {count} read")
    return design


# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

def kind_of(master, pin):
    if REPEATER.match(master) and pin == INPUT_PIN["repeater"]:
        return "repeater"
    if CLOCK_GATE.match(master) and pin == INPUT_PIN["gate"]:
        return "gate"
    if FLOP.match(master) and pin == "CLK":
        return "flop"
    if LATCH.match(master) and pin == "GATE_N":
        return "latch"
    if SRAM.match(master) and pin in ("clk0", "clk1"):
        return "sram"
    if DIODE.match(master) and pin == "DIODE":
        return "diode"
    return None


def walk_tree(design):
    """Breadth-first walk from the port: cells with their level and driver, and the sinks."""
    if PORT not in design["pins"]:
        raise FigureError(f"no port {PORT} in PINS")
    root_net = design["pins"][PORT][0]
    if root_net not in design["nets"]:
        raise FigureError(f"net {root_net} of port {PORT} is missing from NETS")

    cells = {}
    sinks = []
    diodes = 0
    frontier = [(root_net, None, 0)]
    seen_nets = set()
    while frontier:
        following = []
        for net, driver, level in frontier:
            if net in seen_nets:
                raise FigureError(f"net {net} is reached twice, the tree has a loop")
            seen_nets.add(net)
            for instance, pin in design["nets"][net]:
                if instance == "PIN":
                    continue
                if instance not in design["components"]:
                    raise FigureError(f"{instance} on net {net} is not in COMPONENTS")
                master = design["components"][instance][0]
                if driver is not None and instance == driver[0]:
                    continue
                kind = kind_of(master, pin)
                if kind is None:
                    raise FigureError(f"load {instance}/{pin} ({master}) on net {net} is neither a "
                                      f"tree cell nor a sink")
                if kind == "diode":
                    diodes += 1
                elif kind in ("repeater", "gate"):
                    outputs = [design["net_of"][(instance, out)] for out in OUTPUT_PINS[kind]
                               if (instance, out) in design["net_of"]]
                    if len(outputs) != 1:
                        raise FigureError(f"output net of tree cell {instance} ({master}) not found")
                    cells[instance] = {"master": master, "level": level + 1, "driver": driver}
                    following.append((outputs[0], (instance, master), level + 1))
                else:
                    sinks.append({"instance": instance, "pin": pin, "master": master, "kind": kind,
                                  "level": level, "driver": driver})
        frontier = following
    return cells, sinks, diodes


# ------------------------------------------------------------------------------
# Placement in um
# ------------------------------------------------------------------------------

def placed(design, masters, instance):
    master, place = design["components"][instance]
    if place is None:
        raise FigureError(f"{instance} ({master}) is not placed")
    if master not in masters or masters[master]["size"] is None:
        raise FigureError(f"no LEF size for {master}")
    if place[2] not in ("N", "S", "FN", "FS"):
        raise FigureError(f"{instance} has orientation {place[2]}, which is not drawn")
    units = design["units"]
    return place[0] / units, place[1] / units, place[2], masters[master]


def centre(design, masters, instance):
    x, y, _, master = placed(design, masters, instance)
    width, height = master["size"]
    return x + width / 2.0, y + height / 2.0


def pin_point(design, masters, instance, pin):
    x, y, orient, master = placed(design, masters, instance)
    if pin not in master["pins"]:
        raise FigureError(f"no LEF shape for pin {pin} of {instance}")
    width, height = master["size"]
    pin_x, pin_y = master["pins"][pin]
    if orient in ("S", "FN"):
        pin_x = width - pin_x
    if orient in ("S", "FS"):
        pin_y = height - pin_y
    return x + pin_x, y + pin_y


# ------------------------------------------------------------------------------
# Level table
# ------------------------------------------------------------------------------

def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def level_rows(cells, sinks):
    depth = max([cell["level"] for cell in cells.values()] + [sink["level"] for sink in sinks] + [0])
    rows = []
    for level in range(0, depth + 1):
        masters = Counter(short(cell["master"]) for cell in cells.values() if cell["level"] == level)
        reached = [sink for sink in sinks if sink["level"] == level]
        if level == 0 and not reached:
            continue
        types = ", ".join(f"{name} x{count}" for name, count in
                          sorted(masters.items(), key=lambda item: (-item[1], item[0])))
        families = Counter()
        for name, count in masters.items():
            families[name.rsplit("_", 1)[0]] += count
        groups = ", ".join(f"{name} {count}" for name, count in
                           sorted(families.items(), key=lambda item: (-item[1], item[0])))
        rows.append({"level": level, "cells": sum(masters.values()), "types": types or "port",
                     "groups": groups or "port",
                     "sinks": len(reached), "sram": sum(1 for sink in reached if sink["kind"] == "sram")})
    return rows


def print_table(rows, sinks, diodes, def_file):
    print(f"{PORT} tree of {def_file}")
    width = max(len("Cell types"), max(len(row["types"]) for row in rows))
    header = f"{'Level':>5}  {'Cells':>6}  {'Cell types':<{width}}  {'Sinks':>6}  {'SRAM pins':>9}"
    print(header)
    print("-" * len(header))
    for row in rows:
        print(f"{row['level']:>5}  {row['cells']:>6}  {row['types']:<{width}}  {row['sinks']:>6}  {row['sram']:>9}")
    print("-" * len(header))
    kinds = Counter(sink["kind"] for sink in sinks)
    print(f"{'Total':>5}  {sum(row['cells'] for row in rows):>6}  {'':<{width}}  {len(sinks):>6}  {kinds['sram']:>9}")
    print(f"Sinks: {kinds['flop']} flip-flop CLK, {kinds['latch']} latch GATE_N, {kinds['sram']} SRAM clk0/clk1")
    print(f"Antenna diode pins on the tree nets, not drawn: {diodes}")


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def colour(level):
    return LEVEL_COLOURS[(level - 1) % len(LEVEL_COLOURS)]


def draw(design, masters, cells, sinks, rows, def_file, out):
    die = [(x / design["units"], y / design["units"]) for x, y in design["die"]]
    left = min(x for x, _ in die)
    right = max(x for x, _ in die)
    bottom = min(y for _, y in die)
    top = max(y for _, y in die)
    border = BORDER * min(right - left, top - bottom)
    scale = WIDTH / (right - left + 2 * border)
    height = round((top - bottom + 2 * border) * scale)

    def pixel(x, y):
        return (x - left + border) * scale, (top - y + border) * scale

    def point(x, y):
        return "%.1f,%.1f" % pixel(x, y)

    mvg = [f"viewbox 0 0 {WIDTH} {height}",
           f"fill {BACKGROUND}", f"rectangle 0,0 {WIDTH},{height}",
           f"font '{FONT}'"]

    # Die and macros
    mvg += [f"fill {DIE_FILL}", f"stroke {DIE_EDGE}", "stroke-width 1.5",
            "polygon " + " ".join(point(x, y) for x, y in die)]
    macros = sorted(name for name, (master, _) in design["components"].items() if SRAM.match(master))
    mvg += [f"fill {MACRO_FILL}", f"stroke {MACRO_EDGE}", "stroke-width 1"]
    labels = []
    for name in macros:
        x, y, _, master = placed(design, masters, name)
        width, length = master["size"]
        mvg.append(f"rectangle {point(x, y + length)} {point(x + width, y)}")
        labels.append((pixel(x + width / 2.0, y + length / 2.0), name))

    # Places of cells, sinks and port
    port_at = design["pins"][PORT][1]
    if port_at is None:
        raise FigureError(f"port {PORT} is not placed")
    positions = {name: centre(design, masters, name) for name in cells}
    positions[None] = (port_at[0] / design["units"], port_at[1] / design["units"])
    for sink in sinks:
        if sink["kind"] == "sram":
            sink["at"] = pin_point(design, masters, sink["instance"], sink["pin"])
        else:
            sink["at"] = centre(design, masters, sink["instance"])

    # Lines to sinks, then the sinks
    sink_loads = defaultdict(list)
    for sink in sinks:
        sink_loads[sink["driver"][0] if sink["driver"] else None].append(sink["at"])
    mvg += ["fill none", "stroke-width 0.6"]
    for driver, ends in sink_loads.items():
        mvg.append(f"stroke {colour(cells[driver]['level']) if driver else DIE_EDGE}")
        mvg += [f"line {point(*positions[driver])} {point(*end)}" for end in ends]
    mvg += [f"fill {SINK_COLOUR}", "stroke none"]
    for sink in sinks:
        x, y = pixel(*sink["at"])
        mvg.append(f"rectangle {x - 0.7:.1f},{y - 0.7:.1f} {x + 0.7:.1f},{y + 0.7:.1f}")

    # Tree levels, deepest first, so that the trunk is drawn over the leaves
    by_level = defaultdict(list)
    for name, cell in cells.items():
        by_level[cell["level"]].append(name)
    mvg += ["fill none", "stroke-width 1.3", f"stroke {DIE_EDGE}"]
    mvg += [f"line {point(*positions[None])} {point(*positions[name])}" for name in by_level.get(1, [])]
    for level in sorted(by_level, reverse=True):
        driven = by_level.get(level + 1, [])
        mvg += ["fill none", "stroke-width 1.3", f"stroke {colour(level)}"]
        mvg += [f"line {point(*positions[cells[name]['driver'][0]])} {point(*positions[name])}" for name in driven]
        radius = 2.0 if len(by_level[level]) > CROWDED else 3.2
        mvg += ["stroke #000000", "stroke-width 0.6", f"fill {colour(level)}"]
        for name in by_level[level]:
            x, y = pixel(*positions[name])
            mvg.append(f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")

    # Port and macro names
    x, y = pixel(*positions[None])
    mvg += ["fill #ffffff", "stroke none",
            f"polygon {x:.1f},{y - 5:.1f} {x + 8:.1f},{y:.1f} {x:.1f},{y + 5:.1f}",
            "font-size 11", f"text {x + 10:.1f},{y - 6:.1f} '{PORT}'",
            f"fill {TEXT_COLOUR}", "text-anchor middle"]
    for (x, y), name in labels:
        mvg.append(f"text {x:.1f},{y + 4:.1f} '{name}'")

    # Legend in the north-east corner
    line_height = 16
    right = WIDTH - border * scale - 8
    left = right - max(330, 190 + 6.5 * max(len(row["groups"]) for row in rows))
    top = border * scale + 8
    bottom = top + line_height * (len(rows) + 3) + 6
    columns = (left + 48, left + 88, left + 138, left + 180)
    mvg += ["text-anchor start", f"fill {BACKGROUND}", "fill-opacity 0.85", f"stroke {DIE_EDGE}",
            "stroke-width 1", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}",
            "fill-opacity 1", "stroke none", f"fill {TEXT_COLOUR}", "font-size 12",
            f"text {left + 10:.1f},{top + line_height:.1f} '{PORT} tree: {len(cells)} cells, {len(sinks)} sinks'",
            "font-size 11", "text-anchor end"]
    y = top + 2 * line_height
    mvg += [f"text {columns[0]:.1f},{y:.1f} 'Level'", f"text {columns[1]:.1f},{y:.1f} 'Cells'",
            f"text {columns[2]:.1f},{y:.1f} 'Sinks'", "text-anchor start",
            f"text {columns[3]:.1f},{y:.1f} 'Cell types'"]
    for index, row in enumerate(rows):
        y = top + (index + 3) * line_height
        if row["level"]:
            radius = 2.0 if row["cells"] > CROWDED else 3.2
            mvg += [f"stroke {colour(row['level'])}", "stroke-width 2",
                    f"line {left + 8:.1f},{y - 4:.1f} {left + 26:.1f},{y - 4:.1f}",
                    "stroke #000000", "stroke-width 0.6", f"fill {colour(row['level'])}",
                    f"circle {left + 17:.1f},{y - 4:.1f} {left + 17 + radius:.1f},{y - 4:.1f}"]
        mvg += ["stroke none", f"fill {TEXT_COLOUR}", "text-anchor end",
                f"text {columns[0]:.1f},{y:.1f} '{row['level']}'",
                f"text {columns[1]:.1f},{y:.1f} '{row['cells']}'",
                f"text {columns[2]:.1f},{y:.1f} '{row['sinks']}'", "text-anchor start",
                f"text {columns[3]:.1f},{y:.1f} '{row['groups']}'"]
    y = top + (len(rows) + 3) * line_height
    mvg += [f"fill {SINK_COLOUR}", f"rectangle {left + 16:.1f},{y - 5:.1f} {left + 18:.1f},{y - 3:.1f}",
            f"fill {TEXT_COLOUR}",
            f"text {left + 30:.1f},{y:.1f} 'sink (flip-flop CLK, latch GATE_N, SRAM clk0/clk1)'"]

    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "tree.mvg")
        with open(script, "w") as handle:
            handle.write("\n".join(mvg) + "\n")
        if os.path.exists(out):
            os.remove(out)

        # Dates are left out of the PNG so that the same DEF gives the same file
        note = f"Generated by scripts/clock_tree_figure.py from {os.path.basename(def_file)}"
        command = ["magick", "mvg:" + script, "-colors", "256", "-define", "png:exclude-chunks=date,time",
                   "-set", "comment", note, "PNG8:" + out]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise FigureError(f"magick did not run: {error}")
        if result.returncode != 0 or result.stderr.strip() or not os.path.exists(out):
            raise FigureError(f"magick exited {result.returncode}: {result.stderr.strip()[:400]}")
    return WIDTH, height


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=f"Picture and level table of the {PORT} tree")
    parser.add_argument("--def", dest="def_file", default=os.path.join(BUILD, "6_final.def"), help="routed DEF")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF with cell and macro sizes; by default the platform's and views/ beside the DEF")
    parser.add_argument("--out", default=os.path.join(BUILD, f"{PORT}_tree.png"), help="PNG to write")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        masters = read_lef(args.lef or default_lefs(args.def_file))
        cells, sinks, diodes = walk_tree(design)
        rows = level_rows(cells, sinks)
        print_table(rows, sinks, diodes, args.def_file)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        width, height = draw(design, masters, cells, sinks, rows, args.def_file, args.out)
    except FigureError as error:
        print(f"clock_tree_figure: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"clock_tree_figure: {width}x{height} picture written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
