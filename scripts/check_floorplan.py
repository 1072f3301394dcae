#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan, keep-out, pin, scan and synchronizer rules
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# ------------------------------------------------------------------------------
# Floorplan rules
# ------------------------------------------------------------------------------

ASPECT = 1.5
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
KEEPOUT = 10.0
INSET = 10.0
CHANNEL = 60.0
WIDEST_GAP = 150.0
SRAM_STEP = 6.9
SRAM_LIFT = (0.8, 1.5)
ROW_MIN_WIDTH = 14.0
CHAINS = 8
CHAIN_SPREAD = 1.05
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
WIRE_HALF_WIDTH = {"li1": 85.0, "met1": 70.0, "met2": 70.0, "met3": 150.0, "met4": 150.0, "met5": 800.0}

TDM_PINS = {"tdm_bclk", "tdm_rst_n", "tdm_fsync", "tdm_sdata[0]", "tdm_sdata[1]"}
PIN_GAP = 0.5
WEST_PINS = {"core_clk", "core_rst_n"}
SOUTH_PATTERN = re.compile(
    r"^(pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|"
    r"pslverr|irq|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
ORIENTATIONS = {"hist_north": "FS", "hist_south": "N", "tmpl": "FS"}

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
LOCKUP = re.compile(r"^scan_lockup_")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)_")
BUFFER_DEPTH = 32
SYNC_STAGE = re.compile(r"^((?:[^.]+\.)*u_[^.]*sync[^.]*)\.stage([12])(\\?\[\d+\\?\])?(\$\S*)?$")
SYNC_DISTANCE = 20.0
SYNC_TARGET = 15.0


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def read_def(path):
    design = {"units": 1000.0, "die": [], "components": {}, "pins": {}, "nets": {},
              "special": [], "rows": [], "blockages": []}
    with open(path) as handle:
        text = handle.read().split("\n")
    section = None
    body = []
    for line in text:
        stripped = line.strip()
        head = stripped.split(" ")[0] if stripped else ""
        if section is None:
            if head == "UNITS":
                design["units"] = float(stripped.split()[3])
            elif head == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif head == "ROW":
                words = stripped.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
                body = []
        elif stripped.startswith("END " + section):
            parse_section(design, section, body)
            section = None
        else:
            body.append(stripped)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, float(x), float(y), orient)
            else:
                words = statement.split()
                design["components"][words[1]] = (words[2], "UNPLACED", 0.0, 0.0, "N")
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            if layer and place:
                rect = orient_rect([float(v) for v in layer.groups()[1:]], place.group(4))
                x, y = float(place.group(2)), float(place.group(3))
                box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                design["pins"][name] = {"layer": layer.group(1), "box": box,
                                        "net": net.group(1) if net else name,
                                        "use": use.group(1) if use else "SIGNAL"}
            else:
                design["pins"][name] = {"layer": None, "box": None, "net": net.group(1) if net else name,
                                        "use": use.group(1) if use else "SIGNAL"}
        elif section == "BLOCKAGES":
            soft = "SOFT" in statement
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            kind = "placement" if "PLACEMENT" in statement else statement.split()[2]
            if rect:
                design["blockages"].append((kind, soft, tuple(float(v) for v in rect.groups())))
        elif section in ("NETS", "SPECIALNETS"):
            parse_net(design, section, statement)


def parse_net(design, section, statement):
    name = statement.split()[1]
    first_plus = statement.find(" + ")
    connections = statement[:first_plus] if first_plus > 0 else statement
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[len(name) + 2:])
    wires = []
    for routed in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
        tokens = routed.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0.0
        position = 1
        if section == "SPECIALNETS" and position < len(tokens) and re.match(r"^\d+$", tokens[position]):
            width = float(tokens[position])
            position += 1
        points = []
        vias = []
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                last = (x, y)
                points.append(last)
            elif token == "+" and position + 1 < len(tokens) and tokens[position + 1].upper() in ("SHAPE", "STYLE", "MASK"):
                position += 2
            elif token in ("+", ";") or token.startswith("+"):
                break
            elif token.upper() == "TAPER":
                pass
            elif token.upper() in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "VIRTUAL", "RECT"):
                position += 1
            elif last is not None and re.match(r"^[A-Za-z_]", token):
                vias.append((token, last))
            position += 1
        wires.append((layer, width, points, vias))
    if section == "NETS":
        design["nets"][name] = {"pins": pairs, "wires": wires}
    else:
        design["special"].append((name, wires))


def orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    transform = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    moved = [transform(x, y) for x, y in corners]
    return (min(p[0] for p in moved), min(p[1] for p in moved),
            max(p[0] for p in moved), max(p[1] for p in moved))


def component_box(component, masters, units):
    master, status, x, y, orient = component
    width = masters[master]["width"] * units
    height = masters[master]["height"] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_boxes(wires):
    for layer, width, points, vias in wires:
        for start, end in zip(points, points[1:]):
            half = width / 2.0
            yield layer, (min(start[0], end[0]) - (half if start[1] != end[1] else 0),
                          min(start[1], end[1]) - (half if start[0] != end[0] else 0),
                          max(start[0], end[0]) + (half if start[1] != end[1] else 0),
                          max(start[1], end[1]) + (half if start[0] != end[0] else 0)), start, end


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = [os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
    paths += sorted(glob.glob(os.path.join(ROOT, "build/springsnail_upt/views/*.lef")))
    return paths


# ------------------------------------------------------------------------------
# Outline and L core
# ------------------------------------------------------------------------------

class Outline:
    def __init__(self, die, units):
        xs = sorted(set(p[0] for p in die))
        ys = sorted(set(p[1] for p in die))
        if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
            raise ValueError("the outline is not an L of six corners: %s" % die)
        self.width = xs[2] / units
        self.height = ys[2] / units
        self.notch_x = xs[1] / units
        self.notch_y = ys[1] / units
        if (xs[2], ys[2]) in die or (xs[1], ys[1]) not in die:
            raise ValueError("the notch is not at the north-east corner")
        self.units = units

    def keepout(self):
        u = self.units
        return ((self.notch_x - KEEPOUT) * u, (self.notch_y - KEEPOUT) * u, self.width * u, self.height * u)

    def l_core_area(self):
        outer = (self.width - 2 * INSET) * (self.height - 2 * INSET)
        notch = (self.width - self.notch_x + KEEPOUT - INSET) * (self.height - self.notch_y + KEEPOUT - INSET)
        return outer - notch


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, ok, detail):
        print("%-5s %-28s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def check_outline(report, outline):
    aspect = outline.width / outline.height
    notch_w = (outline.width - outline.notch_x) / outline.width
    notch_h = (outline.height - outline.notch_y) / outline.height
    report.rule("outline", abs(aspect - ASPECT) < 0.002 and abs(notch_w - NOTCH_WIDTH) < 0.001
                and abs(notch_h - NOTCH_HEIGHT) < 0.001,
                "%.2f x %.2f um, aspect %.4f, notch %.2f x %.2f um (%.4f W, %.4f H)" % (
                    outline.width, outline.height, aspect, outline.width - outline.notch_x,
                    outline.height - outline.notch_y, notch_w, notch_h))


def check_keepout(report, design, masters, outline):
    region = outline.keepout()
    units = design["units"]
    inside = [name for name, component in design["components"].items()
              if overlaps(component_box(component, masters, units), region)]
    report.rule("keep-out: instances", not inside,
                "%d instances (cells, taps, fill, macros) in the notch or keep-out%s" % (
                    len(inside), (": " + ", ".join(inside[:5])) if inside else ""))

    rows = [row for row in design["rows"]
            if overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + 2720), region)]
    report.rule("keep-out: rows", not rows, "%d rows reach into the keep-out" % len(rows))

    shapes = 0
    checked = 0
    for net, wires in design["special"]:
        for layer, box, start, end in wire_boxes(wires):
            checked += 1
            if overlaps(box, region):
                shapes += 1
        for layer, width, points, vias in wires:
            for via, point in vias:
                checked += 1
                if region[0] < point[0] < region[2] and region[1] < point[1] < region[3]:
                    shapes += 1
    report.rule("keep-out: supply", checked > 0 and shapes == 0,
                "%d of %d supply wires and vias in the keep-out" % (shapes, checked))

    strays = []
    crossings = 0
    segments = 0
    for name, net in design["nets"].items():
        tdm = any(kind == "PIN" and pin in TDM_PINS for kind, pin in net["pins"])
        for layer, width, points, vias in net["wires"]:
            half = WIRE_HALF_WIDTH.get(layer, 150.0)
            for start, end in zip(points, points[1:]):
                segments += 1
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                       max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                if not overlaps(box, region):
                    continue
                horizontal = start[1] == end[1]
                in_west_strip = box[1] >= outline.notch_y * units and box[2] <= outline.notch_x * units
                if tdm and horizontal and layer == "met3" and in_west_strip:
                    crossings += 1
                else:
                    strays.append(name)
            for via, point in vias:
                if region[0] < point[0] < region[2] and region[1] < point[1] < region[3]:
                    strays.append(name)
    report.rule("keep-out: signal wires", not strays,
                "%d signal segments read, %d TDM crossings on met3, %d other wires or vias in the keep-out%s" % (
                    segments, crossings, len(strays), (": " + ", ".join(sorted(set(strays))[:5])) if strays else ""))

    pins = [name for name, pin in design["pins"].items()
            if pin["box"] and overlaps(pin["box"], region) and name not in TDM_PINS and pin["use"] == "SIGNAL"]
    report.rule("keep-out: pins", not pins, "%d pins other than the TDM pins in the keep-out" % len(pins))


def macro_roles(design):
    roles = {}
    for name, component in design["components"].items():
        master = component[0]
        if not master.startswith("sky130_sram_"):
            continue
        match = re.search(r"u_hist(\d)", name)
        if match:
            roles[name] = "hist_north" if int(match.group(1)) < 3 else "hist_south"
        elif "u_tmpl" in name:
            roles[name] = "tmpl"
        elif re.search(r"u_win\d", name):
            roles[name] = "win"
        else:
            roles[name] = "unknown"
    return roles


def check_macros(report, design, masters, outline):
    units = design["units"]
    roles = macro_roles(design)
    counts = defaultdict(int)
    for role in roles.values():
        counts[role] += 1
    report.rule("macros: set", counts == {"hist_north": 3, "hist_south": 3, "tmpl": 1, "win": 2},
                "found %s" % dict(counts))

    bad = []
    for name, role in roles.items():
        orient = design["components"][name][4]
        if role in ORIENTATIONS and orient != ORIENTATIONS[role]:
            bad.append("%s %s" % (name, orient))
    windows = sorted((design["components"][n][3], n) for n, r in roles.items() if r == "win")
    if len(windows) == 2:
        lower, upper = windows[0][1], windows[1][1]
        if design["components"][lower][4] != "N" or design["components"][upper][4] != "FS":
            bad.append("windows %s %s" % (design["components"][lower][4], design["components"][upper][4]))
    report.rule("macros: orientation", not bad,
                "history north FS, south N, template FS, windows N and FS%s" % (
                    ("; wrong: " + ", ".join(bad)) if bad else ""))

    lifts = []
    for name in roles:
        top = component_box(design["components"][name], masters, units)[3] / units
        lift = top - SRAM_STEP * int(top / SRAM_STEP)
        if not SRAM_LIFT[0] - 1e-6 <= lift <= SRAM_LIFT[1] + 1e-6:
            lifts.append("%s %.3f" % (name, lift))
    report.rule("macros: 6.9 um grid", not lifts,
                "top edges %.1f to %.1f um above a multiple of %.1f um%s" % (
                    SRAM_LIFT[0], SRAM_LIFT[1], SRAM_STEP, ("; off: " + ", ".join(lifts)) if lifts else ""))

    boxes = {name: component_box(design["components"][name], masters, units) for name in roles}
    core = (INSET * units, INSET * units, (outline.width - INSET) * units, (outline.height - INSET) * units)
    keep = outline.keepout()
    narrow = []
    unblocked = []
    soft = [b[2] for b in design["blockages"] if b[0] == "placement" and b[1]]
    for name, box in boxes.items():
        for side in ("west", "east", "south", "north"):
            if side == "west":
                limit = core[0]
            elif side == "south":
                limit = core[1]
            elif side == "north":
                limit = keep[1] if box[2] > keep[0] else core[3]
            else:
                limit = keep[0] if box[3] > keep[1] else core[2]
            for other, peer in boxes.items():
                if other == name:
                    continue
                if side in ("west", "east") and peer[1] < box[3] and box[1] < peer[3]:
                    if side == "east" and peer[0] >= box[2]:
                        limit = min(limit, peer[0])
                    if side == "west" and peer[2] <= box[0]:
                        limit = max(limit, peer[2])
                if side in ("south", "north") and peer[0] < box[2] and box[0] < peer[2]:
                    if side == "north" and peer[1] >= box[3]:
                        limit = min(limit, peer[1])
                    if side == "south" and peer[3] <= box[1]:
                        limit = max(limit, peer[3])
            edge = {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[side]
            gap = abs(limit - edge) / units
            if gap < CHANNEL - 0.5:
                narrow.append("%s %s %.1f" % (name, side, gap))
            if gap <= WIDEST_GAP:
                middle = (edge + limit) / 2.0
                if side in ("west", "east"):
                    point = (middle, (box[1] + box[3]) / 2.0)
                else:
                    point = ((box[0] + box[2]) / 2.0, middle)
                if side in ("south", "north") and limit != core[1] and limit != core[3] and limit != keep[1]:
                    spans = [peer for other, peer in boxes.items() if other != name
                             and peer[0] < box[2] and box[0] < peer[2]]
                    if spans:
                        peer = max(spans, key=lambda p: min(box[2], p[2]) - max(box[0], p[0]))
                        point = ((max(box[0], peer[0]) + min(box[2], peer[2])) / 2.0, middle)
                if not any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in soft):
                    unblocked.append("%s %s" % (name, side))
    report.rule("macros: strips and channels", not narrow,
                "every strip and channel at least %.0f um%s" % (CHANNEL, ("; narrow: " + ", ".join(narrow)) if narrow else ""))
    report.rule("macros: soft blockages", not unblocked,
                "strips and channels up to %.0f um wide carry a soft blockage%s" % (
                    WIDEST_GAP, ("; open: " + ", ".join(unblocked)) if unblocked else ""))
    return boxes, roles


def check_rows_and_taps(report, design, masters):
    units = design["units"]
    short = [row for row in design["rows"] if row[2] * row[3] / units < ROW_MIN_WIDTH]
    taps = defaultdict(list)
    for name, component in design["components"].items():
        if masters.get(component[0], {}).get("class") == "CORE WELLTAP":
            taps[component[3]].append(component[2])
    bare = 0
    for x, y, count, step in design["rows"]:
        if not any(x <= tx < x + count * step for tx in taps.get(y, [])):
            bare += 1
    report.rule("rows and taps", not short and bare == 0 and design["rows"],
                "%d rows, %d under %.0f um, %d without a tap" % (len(design["rows"]), len(short), ROW_MIN_WIDTH, bare))


def check_pins(report, design, boxes, roles, outline):
    units = design["units"]
    problems = []
    south = [b for n, b in boxes.items() if roles[n] == "hist_south"]
    windows = [b for n, b in boxes.items() if roles[n] == "win"]
    south_end = max(b[2] for b in south) if south else 0.0
    window_start = min(b[0] for b in windows) if windows else 0.0
    north = [b for n, b in boxes.items() if roles[n] == "hist_north"]
    central = (max(b[3] for b in south) if south else 0.0, min(b[1] for b in north) if north else 0.0)
    notch_x = outline.notch_x * units
    notch_y = outline.notch_y * units
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        box = pin["box"]
        if box is None:
            problems.append("%s unplaced" % name)
            continue
        if name in WEST_PINS:
            counts["west"] += 1
            if box[0] != 0 or not central[0] <= box[1] <= central[1]:
                problems.append("%s not on the west edge at the central region" % name)
        elif name in TDM_PINS:
            counts["inner"] += 1
            reach = notch_y + 0.25 * (outline.height * units - notch_y)
            # A TDM pin stops 0.5 um short of the notch edge, past met3 wide-metal spacing
            gap = notch_x - box[2]
            if not 0 <= gap <= PIN_GAP * units + 1 or pin["layer"] != "met3" or not notch_y <= box[1] <= reach:
                problems.append("%s not on met3 at the notch's west side near its south end" % name)
        elif SOUTH_PATTERN.match(name):
            counts["south"] += 1
            if box[1] != 0 or not (south_end <= box[0] and box[2] <= window_start):
                problems.append("%s not on the south edge between the history row and the windows" % name)
        else:
            problems.append("%s has no side in the plan" % name)
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append("%s on %s" % (name, pin["layer"]))
    report.rule("pins: sides", not problems and counts["west"] == 2 and counts["inner"] == 5,
                "west %d, inner %d, south %d%s" % (counts["west"], counts["inner"], counts["south"],
                                                   ("; " + "; ".join(problems[:6])) if problems else ""))


def check_layers(report, design):
    high = sorted(set(name for name, net in design["nets"].items()
                      for layer, width, points, vias in net["wires"] if layer not in SIGNAL_LAYERS))
    segments = sum(len(net["wires"]) for net in design["nets"].values())
    report.rule("layers: signal wiring", not high,
                "%d routed pieces read, %d nets above met4%s" % (segments, len(high), (": " + ", ".join(high[:5])) if high else ""))

    settings = []
    for path in sorted(glob.glob(os.path.join(ROOT, "flow/springsnail_upt/*.tcl"))):
        with open(path) as handle:
            for line in handle:
                if line.strip().startswith("set_routing_layers"):
                    settings.append((os.path.basename(path), line.strip()))
    wrong = [s for s in settings if re.search(r"met5", s[1])]
    report.rule("layers: flow settings", settings and not wrong,
                "%d set_routing_layers lines in the flow, %d reach met5" % (len(settings), len(wrong)))


def clock_port(net, design, drivers, memo, depth=0):
    if net in memo:
        return memo[net]
    memo[net] = None
    result = None
    connections = design["nets"].get(net, {"pins": []})["pins"]
    for kind, name in connections:
        if kind == "PIN":
            result = name
    if result is None and depth < 40 and net in drivers:
        inst, pin, master = drivers[net]
        for source in ("CLK", "A", "A_N"):
            upstream = design["net_of"].get((inst, source))
            if upstream:
                result = clock_port(upstream, design, drivers, memo, depth + 1)
                break
    memo[net] = result
    return result


def index_pins(design, masters):
    if "net_of" in design:
        return
    components = design["components"]
    net_of = {}
    drivers = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = name
            master = components.get(inst, ("",))[0]
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[name] = (inst, pin, master)
    design["net_of"] = net_of
    design["drivers"] = drivers
    design["scan_flops"] = {n for n, c in components.items() if SCAN_FLOP.match(c[0])}


def scan_loads(design, net, end_net=None):
    components = design["components"]
    net_of = design["net_of"]
    flops = design["scan_flops"]
    frontier = [(net, 0)]
    loads = []
    for depth in range(BUFFER_DEPTH):
        loads = [(i, p, parity) for n, parity in frontier for i, p in design["nets"].get(n, {"pins": []})["pins"]
                 if (i in flops and p == "SCD") or (LOCKUP.match(i) and p == "D")]
        if loads or end_net in [n for n, parity in frontier]:
            break
        following = []
        for n, parity in frontier:
            for i, p in design["nets"].get(n, {"pins": []})["pins"]:
                master = components.get(i, ("",))[0]
                if BUFFER.match(master) and p != "X" and (i, "X") in net_of:
                    following.append((net_of[(i, "X")], parity))
                elif INVERTER.match(master) and p != "Y" and (i, "Y") in net_of:
                    following.append((net_of[(i, "Y")], 1 - parity))
        frontier = following
    return loads, frontier


def check_chains(report, design, masters, chain_file):
    index_pins(design, masters)
    net_of = design["net_of"]
    drivers = design["drivers"]
    flops = design["scan_flops"]
    memo = {}

    def domain(inst, pin_names):
        for pin in pin_names:
            net = net_of.get((inst, pin))
            if net:
                return clock_port(net, design, drivers, memo)
        return None

    lengths = []
    visited = set()
    problems = []
    lockups = 0
    for chain in range(CHAINS):
        pin_net = design["pins"].get("scan_in[%d]" % chain, {}).get("net")
        end_net = design["pins"].get("scan_out[%d]" % chain, {}).get("net")
        net = pin_net
        length = 0
        previous = None
        pending_lockup = None
        last = None
        while net is not None:
            loads, frontier = scan_loads(design, net, end_net)
            if end_net in [n for n, parity in frontier] and length > 0 and not loads:
                net = end_net
                break
            if len(loads) != 1:
                problems.append("chain %d: %d scan loads after net %s" % (chain, len(loads), net))
                break
            if loads[0][2]:
                problems.append("chain %d: an odd number of inverters after net %s" % (chain, net))
            loads = [(i, p) for i, p, parity in loads]
            inst, pin = loads[0]
            if inst in visited:
                problems.append("chain %d: %s reached twice" % (chain, inst))
                break
            visited.add(inst)
            if LOCKUP.match(inst):
                lockups += 1
                pending_lockup = inst
                net = net_of.get((inst, "Q"))
                continue
            here = domain(inst, ("CLK", "CLK_N"))
            if here is None:
                problems.append("chain %d: no clock port behind %s" % (chain, inst))
            if previous is not None:
                changed = here != domain(previous, ("CLK", "CLK_N"))
                if changed and pending_lockup is None:
                    problems.append("chain %d: %s to %s changes clock without a lockup latch" % (chain, previous, inst))
                if pending_lockup is not None:
                    gate = domain(pending_lockup, ("GATE_N",))
                    if not changed or gate != domain(previous, ("CLK", "CLK_N")):
                        problems.append("chain %d: lockup %s not clocked by the launching domain" % (chain, pending_lockup))
            pending_lockup = None
            previous = inst
            last = inst
            length += 1
            net = net_of.get((inst, "Q")) or net_of.get((inst, "Q_N"))
        if net != end_net:
            problems.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        if last is not None and "stage1" in last:
            problems.append("chain %d ends on %s" % (chain, last))
        lengths.append(length)
    missing = len(flops - visited)
    spread = (max(lengths) / max(1, min(lengths))) if lengths else 0.0
    report.rule("scan: chains", not problems and len(lengths) == CHAINS and min(lengths) > 0 and missing == 0
                and spread <= CHAIN_SPREAD,
                "%d chains of %s flops, %d lockup latches, %d scan flops outside the chains%s" % (
                    len(lengths), "/".join(str(n) for n in lengths), lockups, missing,
                    ("; " + "; ".join(problems[:5])) if problems else ""))
    if chain_file:
        listed = []
        with open(chain_file) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "chain":
                    listed.append(int(words[2]))
        report.rule("scan: chain list", listed == lengths,
                    "%s lists %s" % (os.path.basename(chain_file), "/".join(str(n) for n in listed)))


def plain(name):
    return re.sub(r"\$\S*$", "", name.replace("\\", ""))


def centre(design, masters, inst):
    if inst in design["pins"]:
        box = design["pins"][inst]["box"]
    else:
        box = component_box(design["components"][inst], masters, design["units"])
    if box is None:
        return None
    return ((box[0] + box[2]) / 2.0 / design["units"], (box[1] + box[3]) / 2.0 / design["units"])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def load_kind(design, masters, inst, pin):
    if inst == "PIN":
        return "port %s" % pin
    master = design["components"].get(inst, ("",))[0]
    if BUFFER.match(master) or INVERTER.match(master):
        return "repair buffer %s (%s)" % (plain(inst), master.replace("sky130_fd_sc_hd__", ""))
    if masters.get(master, {}).get("class") == "CORE ANTENNACELL":
        return "antenna diode %s" % plain(inst)
    if inst in design["scan_flops"] and pin == "SCD":
        return "scan input of %s" % plain(inst)
    return "%s pin %s (%s)" % (plain(inst), pin, master.replace("sky130_fd_sc_hd__", ""))


def check_synchronizers(report, design, masters):
    index_pins(design, masters)
    net_of = design["net_of"]

    # Pairs by unit and bit
    stages = defaultdict(lambda: {"1": [], "2": []})
    for name in design["components"]:
        match = SYNC_STAGE.match(name)
        if match:
            unit, stage, bit = match.group(1), match.group(2), match.group(3) or ""
            stages[plain(unit) + plain(bit)][stage].append(name)
    pairs = []
    unpaired = []
    for key in sorted(stages):
        found = stages[key]
        if len(found["1"]) > 1 or len(found["2"]) > 1:
            unpaired.append("%s has %d first and %d second stages" % (key, len(found["1"]), len(found["2"])))
        elif not found["2"]:
            unpaired.append("%s stage1 has no stage2" % key)
        elif not found["1"]:
            unpaired.append("%s stage2 has no stage1" % key)
        else:
            pairs.append((key, found["1"][0], found["2"][0]))
    units = set(re.sub(r"\[\d+\]$", "", key) for key in stages)
    report.rule("synchronizers: pairs", pairs and not unpaired,
                "%d synchronizers, %d stage pairs%s" % (
                    len(units), len(pairs), ("; " + "; ".join(unpaired[:5])) if unpaired else ""))
    if not pairs:
        for name in ("distance", "scan order", "stage1 load"):
            report.rule("synchronizers: " + name, False, "no stage pairs to check")
        return

    # Stage centres
    far = []
    widest = (0.0, "")
    for key, first, second in pairs:
        if "UNPLACED" in (design["components"][first][1], design["components"][second][1]):
            far.append((float("inf"), "%s unplaced" % key))
            continue
        gap = distance(centre(design, masters, first), centre(design, masters, second))
        widest = max(widest, (gap, key))
        if gap > SYNC_TARGET:
            far.append((gap, "%s %.1f um" % (key, gap)))
    far.sort(key=lambda item: -item[0])
    report.rule("synchronizers: distance", not far,
                "stage centres at most %.0f um apart (Manhattan; rule %.0f um), widest %.1f um at %s%s" % (
                    SYNC_TARGET, SYNC_DISTANCE, widest[0], widest[1],
                    ("; over: " + ", ".join(text for gap, text in far[:5])) if far else ""))

    # Scan successor
    misordered = []
    for key, first, second in pairs:
        output = net_of.get((first, "Q")) or net_of.get((first, "Q_N"))
        if output is None:
            misordered.append((float("inf"), "%s stage1 has no output net" % key))
            continue
        loads, frontier = scan_loads(design, output)
        if [(i, p) for i, p, parity in loads] == [(second, "SCD")]:
            if loads[0][2]:
                misordered.append((0.0, "%s stage2 follows through an odd number of inverters" % key))
            continue
        if not loads:
            misordered.append((float("inf"), "%s stage1 reaches no scan input" % key))
            continue
        here = centre(design, masters, first)
        gaps = [distance(here, centre(design, masters, i)) for i, p, parity in loads]
        away = max(gaps)
        reached = ", ".join("%s (%.0f um away)" % (load_kind(design, masters, i, p), gap)
                            for (i, p, parity), gap in list(zip(loads, gaps))[:3])
        misordered.append((away, "%s stage1 shifts into %s" % (key, reached)))
    misordered.sort(key=lambda item: -item[0])
    report.rule("synchronizers: scan order", not misordered,
                "%d of %d second stages are their first stage's scan successor%s" % (
                    len(pairs) - len(misordered), len(pairs),
                    ("; " + "; ".join(text for away, text in misordered[:5])) if misordered else ""))

    # First-stage fanout
    loaded = []
    for key, first, second in pairs:
        master = design["components"][first][0]
        outputs = [pin for pin, direction in masters.get(master, {}).get("pins", {}).items()
                   if direction == "OUTPUT" and (first, pin) in net_of]
        if not outputs:
            loaded.append((float("inf"), "%s stage1 has no output net" % key))
            continue
        pins = set()
        for pin in outputs:
            pins.update((i, p) for i, p in design["nets"][net_of[(first, pin)]]["pins"] if i != first)
        if (second, "D") not in pins:
            loaded.append((float("inf"), "%s stage1 does not drive stage2 D" % key))
        here = centre(design, masters, first)
        for inst, pin in sorted(pins - {(second, "D"), (second, "SCD")}):
            place = centre(design, masters, pin if inst == "PIN" else inst)
            away = distance(here, place) if place else float("inf")
            loaded.append((away, "%s stage1 also drives %s%s" % (
                key, load_kind(design, masters, inst, pin), (" (%.0f um away)" % away) if place else "")))
    loaded.sort(key=lambda item: -item[0])
    if loaded:
        detail = "%d %s; %s" % (len(loaded), "fault" if len(loaded) == 1 else "faults",
                                 "; ".join(text for away, text in loaded[:5]))
    else:
        detail = "%d first stages drive only their second stage's D and SCD" % len(pairs)
    report.rule("synchronizers: stage1 load", not loaded, detail)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of springsnail_upt")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--chains", default=None, help="chain list written by the stitching step")
    parser.add_argument("--no-scan", action="store_true", help="floorplan DEF, before the chains exist")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef_masters(args.lef or default_lefs())
        design = read_def(args.def_file)
        outline = Outline(design["die"], design["units"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  reading                      %s" % error)
        return 1
    unknown = sorted(set(c[0] for c in design["components"].values()) - set(masters))
    report.rule("views", not unknown, "%d instances, %d masters without a LEF view%s" % (
        len(design["components"]), len(unknown), (": " + ", ".join(unknown[:3])) if unknown else ""))
    if unknown:
        return 1

    check_outline(report, outline)
    check_keepout(report, design, masters, outline)
    boxes, roles = check_macros(report, design, masters, outline)
    check_rows_and_taps(report, design, masters)
    check_pins(report, design, boxes, roles, outline)
    check_layers(report, design)
    if args.no_scan:
        print("SKIP  scan: chains                 not stitched before placement (--no-scan)")
        print("SKIP  synchronizers                not placed or stitched before placement (--no-scan)")
    else:
        check_chains(report, design, masters, args.chains)
        check_synchronizers(report, design, masters)
    print("check_floorplan: %s, %d rules failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
