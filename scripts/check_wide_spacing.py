#!/usr/bin/env python3
# ==============================================================================
# check_wide_spacing.py : spacing of wide-rule wires on the routed DEF
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import sys
import time
from array import array
from collections import defaultdict

RULE = "wide_spacing"
RULE_FACTOR = 3

# Closer wire per net, derived in the Floorplan and Clocking document,
# section 6.4.1
LIMIT_UM = 4.5

# The channel between the template and the lanes, section 6.4 of the
# Floorplan and Clocking document
CHANNEL = (1239.0, 990.0, 1439.0, 1190.0)
TILE_UM = 200.0
BIN_UM = 10.0
RUN_UM = 1.0

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                        "sky130_fd_sc_hd.tlef")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ==============================================================================
# Technology LEF
# ==============================================================================

def read_tech_lef(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = {"name": words[1], "type": None, "width": None, "spacing": None}
                in_table = False
            elif head == "VIA" and layer is None and via is None and ";" not in words:
                via = {"name": words[1], "shapes": []}
            elif layer is not None:
                if head == "END" and len(words) > 1 and words[1] == layer["name"]:
                    if layer["type"] == "ROUTING":
                        layers[layer["name"]] = layer
                    layer = None
                elif head == "TYPE":
                    layer["type"] = words[1]
                elif head == "WIDTH" and not in_table and layer["width"] is None:
                    layer["width"] = float(words[1])
                elif head == "SPACING" and layer["spacing"] is None and len(words) == 3:
                    layer["spacing"] = float(words[1])
                elif head == "SPACINGTABLE":
                    in_table = True
                elif in_table and head == "WIDTH" and layer["spacing"] is None:
                    layer["spacing"] = float(words[2])
            elif via is not None:
                if head == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = via["shapes"]
                    via = None
                elif head == "LAYER":
                    via_layer = words[1]
                elif head == "RECT":
                    box = [float(v) for v in words[1:5]]
                    via["shapes"].append((via_layer, box))
    for name, entry in layers.items():
        if entry["width"] is None or entry["spacing"] is None:
            raise Unreadable("technology LEF: layer %s has no width or spacing" % name)
    return layers, vias


# ==============================================================================
# DEF reading
# ==============================================================================

class Layout:
    def __init__(self):
        self.units = None
        self.rules = {}
        self.vias = {}
        self.nets = []
        self.net_index = {}
        self.supply = set()
        self.use = {}
        self.ruled = {}
        self.shapes = defaultdict(lambda: (array("l"), array("l"), array("l"), array("l"), array("l")))
        self.counts = defaultdict(int)

    def net_id(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.nets)
            self.net_index[name] = index
            self.nets.append(name)
        return index

    def add_shape(self, layer, box, net):
        xlo, ylo, xhi, yhi, owner = self.shapes[layer]
        xlo.append(int(round(box[0])))
        ylo.append(int(round(box[1])))
        xhi.append(int(round(box[2])))
        yhi.append(int(round(box[3])))
        owner.append(net)


def statements(handle, first_line, end_marker):
    tokens = []
    number = first_line
    start = first_line
    for line in handle:
        number += 1
        if line.startswith(end_marker):
            if tokens:
                raise Unreadable("line %d: statement from line %d has no closing ';'" % (number, start))
            return number
        words = line.split()
        if not words:
            continue
        if not tokens:
            start = number
        tokens.extend(words)
        if words[-1] == ";":
            yield start, tokens
            tokens = []
    raise Unreadable("no '%s' line" % end_marker.strip())


def read_def(path, tech_layers, tech_vias):
    layout = Layout()
    for name, shapes in tech_vias.items():
        layout.vias[name] = [(layer, box) for layer, box in shapes if layer in tech_layers]
    sections = set()
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                layout.units = float(words[3])
            elif head == "VIAS":
                if layout.units is None:
                    raise Unreadable("line %d: VIAS before UNITS" % number)
                number = consume(handle, number, "END VIAS", lambda start, tokens: read_via(layout, start, tokens))
                sections.add(head)
            elif head == "NONDEFAULTRULES":
                number = consume(handle, number, "END NONDEFAULTRULES",
                                 lambda start, tokens: read_rule(layout, start, tokens))
                sections.add(head)
            elif head == "PINS":
                number = consume(handle, number, "END PINS", lambda start, tokens: read_pin(layout, start, tokens))
                sections.add(head)
            elif head in ("NETS", "SPECIALNETS"):
                if layout.units is None:
                    raise Unreadable("line %d: %s before UNITS" % (number, head))
                special = head == "SPECIALNETS"
                number = consume(handle, number, "END " + head,
                                 lambda start, tokens: read_net(layout, start, tokens, special, tech_layers))
                sections.add(head)
    for needed in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
        if needed not in sections:
            raise Unreadable("no %s section" % needed)
    return layout


def consume(handle, number, end_marker, reader):
    generator = statements(handle, number, end_marker)
    while True:
        try:
            start, tokens = next(generator)
        except StopIteration as stop:
            return stop.value
        if tokens[0] != "-":
            raise Unreadable("line %d: unexpected '%s'" % (start, " ".join(tokens[:6])))
        reader(start, tokens)


def read_rule(layout, start, tokens):
    name = tokens[1]
    layers = {}
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise Unreadable("line %d: rule %s: unexpected '%s'" % (start, name, tokens[position]))
        keyword = tokens[position + 1]
        if keyword == "LAYER":
            entry = {"width": None, "spacing": None, "extension": None}
            layers[tokens[position + 2]] = entry
            position += 3
            while tokens[position] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                key = {"WIDTH": "width", "SPACING": "spacing", "WIREEXT": "extension"}.get(tokens[position])
                if key:
                    entry[key] = float(tokens[position + 1])
                position += 2
        elif keyword in ("HARDSPACING",):
            position += 2
        elif keyword in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            position += 2
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise Unreadable("line %d: rule %s: unknown item '%s'" % (start, name, keyword))
    layout.rules[name] = layers


def read_via(layout, start, tokens):
    name = tokens[1]
    fields = {}
    rects = []
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise Unreadable("line %d: via %s: unexpected '%s'" % (start, name, tokens[position]))
        keyword = tokens[position + 1]
        position += 2
        if keyword == "RECT":
            layer = tokens[position]
            values = [float(v) for v in tokens[position + 1:position + 9] if v not in ("(", ")")]
            rects.append((layer, [min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])]))
            position += 9
            continue
        values = []
        while tokens[position] not in ("+", ";"):
            values.append(tokens[position])
            position += 1
        fields[keyword] = values
    if "VIARULE" in fields:
        bottom, _, top = fields["LAYERS"]
        cut_x, cut_y = (float(v) for v in fields["CUTSIZE"])
        space_x, space_y = (float(v) for v in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(v) for v in fields["ENCLOSURE"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        origin = [float(v) for v in fields.get("ORIGIN", ["0", "0"])]
        offset = [float(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offset[0], offset[1]), (top, top_x, top_y, offset[2], offset[3])):
            half_x = array_x / 2 + enclosure_x
            half_y = array_y / 2 + enclosure_y
            center_x = origin[0] + shift_x
            center_y = origin[1] + shift_y
            rects.append((layer, [center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y]))
    elif "POLYGON" in fields:
        raise Unreadable("line %d: via %s is a polygon" % (start, name))
    # DEF vias are in database units, LEF vias in microns
    layout.vias[name] = [(layer, [v / layout.units for v in box]) for layer, box in rects]


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    transform = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [transform(x0, y0), transform(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_pin(layout, start, tokens):
    name = tokens[1]
    net = name
    ports = [[[], None]]
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] == "NET":
            net = tokens[position + 2]
        elif token == "+" and tokens[position + 1] == "PORT":
            if ports[-1][0]:
                ports.append([[], None])
        elif token == "+" and tokens[position + 1] == "LAYER":
            opening = tokens.index("(", position)
            values = [float(v) for v in tokens[opening:opening + 8] if v not in ("(", ")")]
            ports[-1][0].append((tokens[position + 2], values))
        elif token == "+" and tokens[position + 1] in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (float(tokens[position + 3]), float(tokens[position + 4]), tokens[position + 6])
        elif token == "+" and tokens[position + 1] in ("POLYGON", "VIA"):
            raise Unreadable("line %d: pin %s: %s is not read" % (start, name, tokens[position + 1]))
        position += 1
    index = layout.net_id(net)
    for boxes, place in ports:
        if place is None:
            continue
        for layer, values in boxes:
            box = orient_box(values, place[2])
            layout.add_shape(layer, (place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3]),
                             index)


def read_net(layout, start, tokens, special, tech_layers):
    name = tokens[1]
    index = layout.net_id(name)
    units = layout.units
    position = 2

    # Connections
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        position = close + 1
    rule = None
    use = "SIGNAL"
    routes = []
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise Unreadable("line %d: net %s: unexpected '%s'" % (start, name, tokens[position]))
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            begin = position
            while tokens[position] != ";" and not (tokens[position] == "+" and tokens[position + 1] in (
                    "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ROUTED", "FIXED", "COVER",
                    "NOSHIELD", "SHIELD", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE", "FIXEDBUMP",
                    "FREQUENCY", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "POLYGON", "RECT", "VIA")):
                position += 1
            routes.append(tokens[begin:position])
        elif keyword == "USE":
            use = tokens[position]
            position += 1
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[position]
            position += 1
        elif keyword in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE", "FIXEDBUMP",
                         "FREQUENCY", "SHIELDNET", "XTALK"):
            position += 1
        elif keyword == "PROPERTY":
            while tokens[position] not in ("+", ";"):
                position += 1
        elif special and keyword == "RECT":
            layer = tokens[position]
            values = [float(v) for v in tokens[position + 1:position + 9] if v not in ("(", ")")]
            layout.add_shape(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])), index)
            position += 9
        else:
            raise Unreadable("line %d: net %s: '+ %s' is not read" % (start, name, keyword))
    if use in ("POWER", "GROUND"):
        layout.supply.add(index)
    layout.use[index] = use
    if rule is not None and rule not in layout.rules:
        raise Unreadable("line %d: net %s names rule %s, which the DEF does not define" % (start, name, rule))
    widths = layout.rules.get(rule, {})
    ruled = rule == RULE
    if ruled:
        layout.ruled.setdefault(index, [])
    for route in routes:
        read_route(layout, start, name, index, route, special, widths, tech_layers, ruled, units)


def read_route(layout, start, name, index, tokens, special, widths, tech_layers, ruled, units):
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] == "NEW":
            position += 1
            continue
        layer = tokens[position]
        if layer not in tech_layers:
            raise Unreadable("line %d: net %s: unknown routing layer '%s'" % (start, name, layer))
        position += 1
        taper = False
        width = None
        if special:
            width = float(tokens[position])
            position += 1
        last = None
        last_extension = None
        while position < count and tokens[position] != "NEW":
            token = tokens[position]
            if token == "(":
                close = position + 1
                while tokens[close] != ")":
                    close += 1
                values = tokens[position + 1:close]
                position = close + 1
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                extension = float(values[2]) if len(values) > 2 else None
                if last is not None:
                    if width is None:
                        width = segment_width(layer, taper, widths, tech_layers, units)
                    add_segment(layout, start, name, index, layer, last, (x, y), last_extension, extension,
                                width, widths, ruled and not special, taper, units)
                last = (x, y)
                last_extension = extension
            elif token == "+":
                keyword = tokens[position + 1]
                if keyword == "SHAPE" or keyword == "MASK":
                    position += 3
                elif keyword == "STYLE":
                    raise Unreadable("line %d: net %s: wire styles are not read" % (start, name))
                else:
                    raise Unreadable("line %d: net %s: '+ %s' inside a wire" % (start, name, keyword))
            elif token == "TAPER":
                taper = True
                position += 1
            elif token == "TAPERRULE":
                taper = True
                position += 2
            elif token == "MASK":
                position += 2
            elif token == "STYLE":
                raise Unreadable("line %d: net %s: wire styles are not read" % (start, name))
            elif token == "VIRTUAL":
                values = tokens[position + 2:position + 4]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                last = (x, y)
                last_extension = None
                position += 5
            elif token == "RECT":
                if last is None:
                    raise Unreadable("line %d: net %s: RECT without a point" % (start, name))
                values = [float(v) for v in tokens[position + 2:position + 6]]
                layout.add_shape(layer, (last[0] + values[0], last[1] + values[1],
                                         last[0] + values[2], last[1] + values[3]), index)
                layout.counts["patch"] += 1
                position += 7
            elif token == "DO":
                raise Unreadable("line %d: net %s: via arrays are not read" % (start, name))
            else:
                shapes = layout.vias.get(token)
                if shapes is None or last is None:
                    raise Unreadable("line %d: net %s: unknown item '%s'" % (start, name, token))
                position += 1
                orient = "N"
                if position < count and tokens[position] in ORIENTS:
                    orient = tokens[position]
                    position += 1
                via_layers = []
                for via_layer, box in shapes:
                    if via_layer not in tech_layers:
                        continue
                    moved = orient_box([v * units for v in box], orient)
                    layout.add_shape(via_layer, (last[0] + moved[0], last[1] + moved[1],
                                                 last[0] + moved[2], last[1] + moved[3]), index)
                    via_layers.append(via_layer)
                layout.counts["via"] += 1
                others = [other for other in via_layers if other != layer]
                if layer in via_layers and others:
                    layer = others[-1]
                    if not special:
                        width = None


def segment_width(layer, taper, widths, tech_layers, units):
    rule = widths.get(layer)
    if rule is not None and rule["width"] is not None and not taper:
        return rule["width"]
    return tech_layers[layer]["width"] * units


def add_segment(layout, start, name, index, layer, first, second, first_extension, second_extension, width,
                widths, ruled, tapered, units):
    if first[0] != second[0] and first[1] != second[1]:
        raise Unreadable("line %d: net %s: diagonal wire on %s" % (start, name, layer))
    if first == second:
        return
    half = width / 2.0
    rule = widths.get(layer)
    default = half
    if rule is not None and rule["extension"] is not None:
        default = rule["extension"]
    low, high = (first, second) if first <= second else (second, first)
    low_extension = first_extension if low is first else second_extension
    high_extension = second_extension if low is first else first_extension
    low_extension = default if low_extension is None else low_extension
    high_extension = default if high_extension is None else high_extension
    horizontal = first[1] == second[1]
    if horizontal:
        box = (low[0] - low_extension, low[1] - half, high[0] + high_extension, high[1] + half)
    else:
        box = (low[0] - half, low[1] - low_extension, high[0] + half, high[1] + high_extension)
    layout.add_shape(layer, box, index)
    layout.counts["segment"] += 1

    # Wire that the router narrows to the signal rule near pins (TAPER) is
    # measured with the rest, because it couples as any other wire of the net.
    # Via pads of a ruled net are left out, since a pad spans at most 0.4 um
    # along a wire, but they stand as neighbours of other nets' wires.
    if ruled:
        layout.ruled[index].append((layer, horizontal, low, high, width, tapered))


# ==============================================================================
# Parallel runs
# ==============================================================================

def merged_length(intervals):
    if not intervals:
        return 0.0, []
    intervals.sort()
    runs = []
    low, high = intervals[0]
    for a, b in intervals[1:]:
        if a > high:
            runs.append((low, high))
            low, high = a, b
        elif b > high:
            high = b
    runs.append((low, high))
    return sum(b - a for a, b in runs), runs


class Bins:
    def __init__(self, shapes, wanted, size):
        self.size = size
        self.xlo, self.ylo, self.xhi, self.yhi, self.owner = shapes
        self.cells = defaultdict(list)
        for index in range(len(self.xlo)):
            for key in self.keys(self.xlo[index], self.ylo[index], self.xhi[index], self.yhi[index]):
                if key in wanted:
                    self.cells[key].append(index)

    def keys(self, xlo, ylo, xhi, yhi):
        size = self.size
        for column in range(int(xlo // size), int(xhi // size) + 1):
            for row in range(int(ylo // size), int(yhi // size) + 1):
                yield (column, row)

    def near(self, xlo, ylo, xhi, yhi):
        found = set()
        for key in self.keys(xlo, ylo, xhi, yhi):
            found.update(self.cells.get(key, ()))
        return found


def search_box(segment, spacing):
    layer, horizontal, low, high, width, tapered = segment
    half = width / 2.0
    if horizontal:
        return (low[0], low[1] - half - spacing, high[0], high[1] + half + spacing)
    return (low[0] - half - spacing, low[1], high[0] + half + spacing, high[1])


def measure(layout, spacing_of, units):
    size = BIN_UM * units
    wanted = defaultdict(set)
    for index, segments in layout.ruled.items():
        for segment in segments:
            box = search_box(segment, spacing_of[segment[0]])
            for column in range(int(box[0] // size), int(box[2] // size) + 1):
                for row in range(int(box[1] // size), int(box[3] // size) + 1):
                    wanted[segment[0]].add((column, row))
    bins = {layer: Bins(layout.shapes[layer], wanted[layer], size) for layer in wanted}

    results = {}
    for index, segments in layout.ruled.items():
        entry = {"length": defaultdict(float), "tapered": defaultdict(float), "closer": defaultdict(float),
                 "closer_tapered": defaultdict(float), "supply": defaultdict(float), "runs": [],
                 "neighbours": defaultdict(float), "tiles": defaultdict(float), "channel": [0.0, 0.0]}
        for segment in segments:
            layer, horizontal, low, high, width, tapered = segment
            spacing = spacing_of[layer]
            half = width / 2.0
            grid = bins[layer]
            if horizontal:
                axis_low, axis_high = low[0], high[0]
                body_low, body_high = low[1] - half, low[1] + half
            else:
                axis_low, axis_high = low[1], high[1]
                body_low, body_high = low[0] - half, low[0] + half

            # Neighbours closer than the rule. Only the parallel run inside the
            # ruled wire's end points counts. The supply straps and rails hold
            # still, so their runs are reported apart and not held to the limit.
            signal = []
            supply = []
            for shape in grid.near(*search_box(segment, spacing)):
                other = grid.owner[shape]
                if other == index:
                    continue
                if horizontal:
                    gap = max(grid.ylo[shape] - body_high, body_low - grid.yhi[shape])
                    start, end = max(axis_low, grid.xlo[shape]), min(axis_high, grid.xhi[shape])
                else:
                    gap = max(grid.xlo[shape] - body_high, body_low - grid.xhi[shape])
                    start, end = max(axis_low, grid.ylo[shape]), min(axis_high, grid.yhi[shape])
                if gap >= spacing or end <= start:
                    continue
                if other in layout.supply:
                    supply.append((start, end))
                else:
                    signal.append((start, end))
                    entry["neighbours"][other] += (end - start) / units

            # Totals
            length = (axis_high - axis_low) / units
            closer, runs = merged_length(signal)
            closer /= units
            entry["length"][layer] += length
            entry["closer"][layer] += closer
            entry["supply"][layer] += merged_length(supply)[0] / units
            if tapered:
                entry["tapered"][layer] += length
                entry["closer_tapered"][layer] += closer
            for a, b in runs:
                if horizontal:
                    where = ((a + b) / 2 / units, low[1] / units)
                else:
                    where = (low[0] / units, (a + b) / 2 / units)
                entry["runs"].append(((b - a) / units, layer, where, tapered))
            middle = ((low[0] + high[0]) / 2 / units, (low[1] + high[1]) / 2 / units)
            entry["tiles"][(int(middle[0] // TILE_UM), int(middle[1] // TILE_UM))] += closer
            if CHANNEL[0] <= middle[0] < CHANNEL[2] and CHANNEL[1] <= middle[1] < CHANNEL[3]:
                entry["channel"][0] += length
                entry["channel"][1] += closer
        results[index] = entry
    return results


# ==============================================================================
# Glitch estimates
# ==============================================================================

GLITCH_CORNERS = ("ss", "ff")
GLITCH_COLUMNS = ("corner", "net", "held", "estimate_v", "margin_v", "ratio")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_glitch(estimates_path, report_path, def_path):
    with open(report_path) as handle:
        report = json.load(handle)
    if not isinstance(report, dict):
        raise Unreadable("%s: not a glitch check report" % report_path)

    # Same layout
    record = report.get("def")
    recorded = record.get("sha256") if isinstance(record, dict) else None
    if not recorded:
        raise Unreadable("%s records no sha256 of the DEF that it checked" % report_path)
    digest = sha256_of(def_path)
    if recorded != digest:
        raise Unreadable("%s was made from another DEF (sha256 %s, not %s)" % (
            report_path, recorded[:16], digest[:16]))

    # Estimates
    rows = {}
    worst = {}
    with open(estimates_path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        missing = [name for name in GLITCH_COLUMNS if name not in header]
        if missing:
            raise Unreadable("%s has no column %s" % (estimates_path, ", ".join(missing)))
        column = {name: header.index(name) for name in GLITCH_COLUMNS}
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise Unreadable("%s line %d: %d fields, not %d" % (estimates_path, number, len(fields),
                                                                    len(header)))
            try:
                ratio, estimate, margin = (float(fields[column[name]]) for name in ("ratio", "estimate_v",
                                                                                   "margin_v"))
                finite = all(math.isfinite(value) for value in (ratio, estimate, margin))
            except ValueError:
                finite = False
            if not finite:
                raise Unreadable("%s line %d: ratio, estimate or margin is not a number" % (estimates_path,
                                                                                            number))
            net = fields[column["net"]].replace("\\", "")
            corner = fields[column["corner"]]
            held = fields[column["held"]]
            rows[(net, corner, held)] = ratio
            if (net, corner) not in worst or ratio > worst[(net, corner)]["ratio"]:
                worst[(net, corner)] = {"ratio": ratio, "estimate": estimate, "margin": margin, "held": held}
    corners = list(GLITCH_CORNERS) + sorted(set(key[1] for key in rows) - set(GLITCH_CORNERS))
    for corner in GLITCH_CORNERS:
        if not any(key[1] == corner for key in worst):
            raise Unreadable("%s holds no estimate at %s" % (estimates_path, corner))

    # The report's own list of estimates ties the table to the same run.
    listed = report.get("glitches")
    if not isinstance(listed, list) or not listed:
        raise Unreadable("%s lists no glitch estimates to match the table" % report_path)
    unmatched = 0
    for entry in listed:
        if not isinstance(entry, dict):
            unmatched += 1
            continue
        key = (str(entry.get("net", "")).replace("\\", ""), entry.get("corner"), entry.get("held"))
        ratio = entry.get("ratio")
        if key not in rows or not isinstance(ratio, (int, float)) or abs(rows[key] - ratio) > 1e-4:
            unmatched += 1
    if unmatched:
        raise Unreadable("%d of the %d estimates in %s differ from %s or are not in it" % (
            unmatched, len(listed), report_path, estimates_path))

    # A miss that names a net means that its estimate is not whole, for
    # example a receiver without a noise margin is left out of the ratio.
    misses = report.get("problems")
    if not isinstance(misses, list):
        raise Unreadable("%s holds no list of misses" % report_path)
    named = set(str(miss).split()[0].rstrip(":").replace("\\", "") for miss in misses if str(miss).split())
    return {"estimates": estimates_path, "report": report_path, "sha256": digest, "corners": corners,
            "worst": worst, "named": named}


def judge_exception(row, glitch, limit):
    reasons = []
    untapered = row["closer_um"] - row["closer_tapered_um"]
    if untapered > limit:
        reasons.append("%.2f um of it on untapered wire" % untapered)
    net = row["net"].replace("\\", "")
    worst = None
    for corner in glitch["corners"]:
        entry = glitch["worst"].get((net, corner))
        if entry is None:
            reasons.append("no glitch estimate at %s" % corner)
            continue
        if not entry["ratio"] < 1.0:
            reasons.append("glitch estimate at %s %.3f of the margin" % (corner, entry["ratio"]))
        if worst is None or entry["ratio"] > worst[1]["ratio"]:
            worst = (corner, entry)
    if net in glitch["named"]:
        reasons.append("named in the glitch check's misses")
    return reasons, worst


# ==============================================================================
# Report
# ==============================================================================

FIGURES = ("length", "tapered", "closer", "closer_tapered", "supply")


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def write_reports(args, layout, results, spacing_of, limit, problems, glitch, seconds):
    units = layout.units
    layers = [layer for layer in spacing_of if any(r["length"].get(layer) for r in results.values())]
    by_layer = {layer: {figure: sum(r[figure].get(layer, 0.0) for r in results.values()) for figure in FIGURES}
                for layer in layers}
    total = {figure: sum(value[figure] for value in by_layer.values()) for figure in FIGURES}

    # Nets
    rows = []
    for index, entry in results.items():
        closer = sum(entry["closer"].values())
        longest = max(entry["runs"]) if entry["runs"] else (0.0, "", (0.0, 0.0), False)
        neighbour = max(entry["neighbours"].items(), key=lambda item: item[1]) if entry["neighbours"] else None
        rows.append({"net": layout.nets[index], "use": layout.use.get(index, "SIGNAL"),
                     "length_um": round(sum(entry["length"].values()), 2),
                     "tapered_um": round(sum(entry["tapered"].values()), 2),
                     "closer_um": round(closer, 2),
                     "closer_tapered_um": round(sum(entry["closer_tapered"].values()), 2),
                     "supply_um": round(sum(entry["supply"].values()), 2),
                     "runs": len(entry["runs"]),
                     "longest_run_um": round(longest[0], 2), "longest_run_layer": longest[1],
                     "longest_run_at": [round(v, 2) for v in longest[2]],
                     "neighbour": layout.nets[neighbour[0]] if neighbour else "",
                     "neighbour_um": round(neighbour[1], 2) if neighbour else 0.0,
                     "over": closer > limit, "exception": False})
    rows.sort(key=lambda row: (-row["closer_um"], row["net"]))

    # Exceptions
    over = []
    exceptions = []
    for row in rows:
        if not row["over"]:
            continue
        if glitch is None:
            over.append((row, []))
            continue
        reasons, worst = judge_exception(row, glitch, limit)
        if reasons:
            over.append((row, reasons))
            continue
        row["exception"] = True
        row["glitch"] = {"corner": worst[0], "held": worst[1]["held"], "ratio": worst[1]["ratio"],
                         "estimate_v": worst[1]["estimate"], "margin_v": worst[1]["margin"]}
        exceptions.append(row)
    excused = {"nets": len(exceptions), "closer_um": round(sum(row["closer_um"] for row in exceptions), 2),
               "closer_tapered_um": round(sum(row["closer_tapered_um"] for row in exceptions), 2)}
    runs = [run for entry in results.values() for run in entry["runs"]]
    long_runs = [run for run in runs if run[0] >= RUN_UM]
    tiles = defaultdict(float)
    for entry in results.values():
        for tile, value in entry["tiles"].items():
            tiles[tile] += value
    channel = [sum(entry["channel"][i] for entry in results.values()) for i in range(2)]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "wide_spacing_nets.tsv"), "w") as table:
        table.write("net\tuse\tlength_um\ttapered_um\tcloser_um\tcloser_tapered_um\tsupply_um\truns\t"
                    "longest_run_um\tlayer\tx_um\ty_um\tneighbour\tneighbour_um\tover\texception\n")
        for row in rows:
            table.write("%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%.2f\t%s\t%.2f\t%.2f\t%s\t%.2f\t%s\t%s\n" % (
                row["net"], row["use"], row["length_um"], row["tapered_um"], row["closer_um"],
                row["closer_tapered_um"], row["supply_um"], row["runs"], row["longest_run_um"],
                row["longest_run_layer"], row["longest_run_at"][0], row["longest_run_at"][1], row["neighbour"],
                row["neighbour_um"], "yes" if row["over"] else "no", "yes" if row["exception"] else "no"))

    # Summary
    lines = ["Wide spacing rule on %s" % args.def_file, ""]
    lines.append("Rule %s on %d nets, limit %.1f um of wire closer than the rule per net" % (
        RULE, len(results), limit))
    lines.append("Read %d nets, %d wire segments, %d vias and %d patches" % (
        len(layout.nets), layout.counts["segment"], layout.counts["via"], layout.counts["patch"]))
    lines.append("")
    lines.append("layer   spacing (um)  wire (um)  tapered (um)  closer (um)  share   on tapered (um)"
                 "  beside supply (um)")
    for layer in layers + ["total"]:
        value = total if layer == "total" else by_layer[layer]
        lines.append("%-6s  %12s  %9.1f  %12.1f  %11.1f  %5.2f%%  %15.1f  %18.1f" % (
            layer, "" if layer == "total" else "%.2f" % (spacing_of[layer] / units), value["length"],
            value["tapered"], value["closer"], share(value["closer"], value["length"]),
            value["closer_tapered"], value["supply"]))
    lines.append("")
    lines.append("Closer runs: %d of %.1f um in all, %d of %.0f um or more of %.1f um" % (
        len(runs), sum(run[0] for run in runs), len(long_runs), RUN_UM, sum(run[0] for run in long_runs)))
    lines.append("Channel square (%.0f, %.0f) to (%.0f, %.0f) um: %.1f um of ruled wire, %.1f um closer (%.2f%%)" % (
        CHANNEL + (channel[0], channel[1], share(channel[1], channel[0]))))
    lines.append("")
    lines.append("Tiles of %.0f um with the most closer wire" % TILE_UM)
    lines.append("")
    lines.append("  x0 (um)   y0 (um)   closer (um)")
    for tile, value in sorted(tiles.items(), key=lambda item: -item[1])[:args.top]:
        if value <= 0.0:
            break
        lines.append("%9.0f %9.0f %13.1f" % (tile[0] * TILE_UM, tile[1] * TILE_UM, value))
    lines.append("")
    lines.append("Nets with the most closer wire")
    lines.append("")
    lines.append("net                                            wire (um)  closer (um)  on tapered  longest (um)"
                 "  at (um)                    neighbour")
    for row in rows[:args.top]:
        if row["closer_um"] <= 0.0:
            break
        lines.append("%-46s %10.1f %12.2f %11.2f %13.2f  %-4s (%7.1f, %7.1f)  %s (%.2f um)" % (
            row["net"], row["length_um"], row["closer_um"], row["closer_tapered_um"], row["longest_run_um"],
            row["longest_run_layer"], row["longest_run_at"][0], row["longest_run_at"][1], row["neighbour"],
            row["neighbour_um"]))
    lines.append("")

    # Closer runs that the glitch estimates already count
    if glitch is not None:
        lines.append("Exceptions, nets over the limit with glitch estimates under their margins at %s" % (
            " and ".join(glitch["corners"])))
        lines.append("Estimates %s, made from this DEF (sha256 %s)" % (glitch["estimates"], glitch["sha256"]))
        lines.append("")
        width = max([len(row["net"]) for row in exceptions] + [14])
        lines.append("%-*s  closer (um)  on tapered  worst ratio  corner  held  estimate (V)  margin (V)" % (
            width, "net"))
        for row in exceptions:
            worst = row["glitch"]
            lines.append("%-*s  %11.2f  %10.2f  %11.4f  %-6s  %-4s  %12.3f  %10.3f" % (
                width, row["net"], row["closer_um"], row["closer_tapered_um"], worst["ratio"], worst["corner"],
                worst["held"], worst["estimate_v"], worst["margin_v"]))
        lines.append("%-*s  %11.2f  %10.2f" % (width, "total, %d nets" % excused["nets"], excused["closer_um"],
                                               excused["closer_tapered_um"]))
        lines.append("")
    for problem in problems:
        lines.append("problem: " + problem)
    for row, reasons in over:
        lines.append("over the limit: %s, %.2f um closer than the rule%s" % (
            row["net"], row["closer_um"], "".join(", " + reason for reason in reasons)))
    failed = bool(over or problems)
    lines.append("check_wide_spacing: %s, %d nets over the limit of %.1f um, %s%d problems, %.0f s" % (
        "FAIL" if failed else "PASS", len(over), limit,
        "" if glitch is None else "%d exceptions, " % len(exceptions), len(problems), seconds))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "wide_spacing.rpt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "wide_spacing.json"), "w") as handle:
        json.dump({"def": args.def_file, "rule": RULE, "limit_um": limit, "layers": by_layer, "total": total,
                   "runs": len(runs), "runs_long": len(long_runs),
                   "runs_long_um": sum(run[0] for run in long_runs),
                   "channel": {"box_um": CHANNEL, "ruled_um": channel[0], "closer_um": channel[1]},
                   "nets": rows, "over": [row["net"] for row, reasons in over],
                   "exceptions": [row["net"] for row in exceptions], "excused": excused,
                   "glitch": None if glitch is None else {key: glitch[key] for key in (
                       "estimates", "report", "sha256", "corners")},
                   "problems": problems,
                   "pass": not failed}, handle, indent=1)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Spacing of the wide-rule wires on a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="closer run per net in um")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--glitch-estimates", help="glitch check table that may excuse a net over the limit")
    parser.add_argument("--glitch-report", help="glitch check json that records the DEF it checked")
    args = parser.parse_args()
    if (args.glitch_estimates is None) != (args.glitch_report is None):
        parser.error("--glitch-estimates and --glitch-report go together")
    began = time.time()

    # A failed run must not leave an earlier pass behind
    for name in ("wide_spacing.rpt", "wide_spacing.json", "wide_spacing_nets.tsv"):
        if os.path.isfile(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    glitch = None
    if args.glitch_estimates is not None:
        try:
            glitch = read_glitch(args.glitch_estimates, args.glitch_report, args.def_file)
        except (OSError, Unreadable, ValueError, AttributeError, TypeError) as error:
            print("check_wide_spacing: FAIL, glitch estimates not usable: %s" % error)
            return 1

    try:
        tech_layers, tech_vias = read_tech_lef(args.tech_lef)
        layout = read_def(args.def_file, tech_layers, tech_vias)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("check_wide_spacing: FAIL, input not read: %s" % error)
        return 1

    # Rule against the specification
    problems = []
    units = layout.units
    rule = layout.rules.get(RULE)
    if rule is None:
        print("check_wide_spacing: FAIL, the DEF defines no rule %s" % RULE)
        return 1
    spacing_of = {}
    for layer, entry in rule.items():
        if layer not in tech_layers or entry["spacing"] is None:
            problems.append("rule %s: layer %s has no spacing or is not a routing layer" % (RULE, layer))
            continue
        spacing_of[layer] = entry["spacing"]
        wanted = RULE_FACTOR * tech_layers[layer]["spacing"] * units
        if abs(entry["spacing"] - wanted) > 0.5:
            problems.append("rule %s spaces %s at %.3f um, not %d times %.3f um" % (
                RULE, layer, entry["spacing"] / units, RULE_FACTOR, tech_layers[layer]["spacing"]))
    if not layout.ruled:
        problems.append("no net carries the rule %s" % RULE)
    for index, segments in layout.ruled.items():
        missing = sorted(set(segment[0] for segment in segments) - set(spacing_of))
        if missing:
            problems.append("net %s has wire on %s, where the rule gives no spacing" % (
                layout.nets[index], ", ".join(missing)))
    layout.ruled = {index: [s for s in segments if s[0] in spacing_of] for index, segments in layout.ruled.items()}

    results = measure(layout, spacing_of, units)
    return write_reports(args, layout, results, spacing_of, args.limit, problems, glitch, time.time() - began)


if __name__ == "__main__":
    sys.exit(main())
