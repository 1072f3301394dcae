#!/usr/bin/env python3
# ==============================================================================
# signal_integrity.py : crosstalk delay and glitch bounds of the routed layout
# ==============================================================================

import argparse
import collections
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SHORT = {"ss_100C_1v60": "ss", "tt_025C_1v80": "tt", "ff_n40C_1v95": "ff"}
SUPPLY = {"ss": 1.60, "tt": 1.80, "ff": 1.95}
MODES = ("func", "shift")
GLITCH_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")

# Liberty edges run from 20% to 80% of the supply
SLEW_SHARE = 0.6

CLOCK_PORTS = ("core_clk", "tdm_bclk", "pclk")
RESET_PORTS = ("core_rst_n", "tdm_rst_n", "presetn")
TEST_PORTS = ("scan_en", "test_mode")
PASS_CELLS = re.compile(r"__(clkbuf|clkinv|buf|inv|clkdlybuf\w*|dlygate\w*)_\d+$")
GATE_CELLS = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
RESET_PINS = ("RESET_B", "SET_B")

# Antenna diodes load a net but receive nothing
DIODE_CELL = re.compile(r"__diode_\d+$")

# A tie cell's output is a poly resistor of 0.09 squares to the rail, which
# ngspice reads as 5.8 ohms at ss and 4.6 at ff with the kit's models.
TIE_CELL = re.compile(r"__conb_\d+$")
TIE_OHMS = 5.8

SIMULATED_WORST = 10
SIMULATED_SHARE = 0.5


def fail(message):
    print("signal integrity: " + message, file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# Parasitics
# ==============================================================================

def read_spef(path):
    names = {}
    nets = {}
    current = None
    section = None
    couplings = 0
    farads = ohms = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                farads = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                ohms = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                if farads is None or ohms is None:
                    fail("%s: no capacitance or resistance unit ahead of the nets" % path)
                words = line.split()
                current = {"total": float(words[2]), "ground": 0.0, "coupled": collections.defaultdict(float),
                           "pins": [], "ohms": 0.0, "node_ground": collections.defaultdict(float),
                           "node_coupled": [], "resistors": []}
                nets[words[1]] = current
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif current is not None and line.strip():
                words = line.split()
                if section == "conn":
                    if words[0] not in ("*I", "*P"):
                        fail("%s: unparsed connection line: %s" % (path, line.strip()))
                    cell = words[words.index("*D") + 1] if "*D" in words else "port"
                    current["pins"].append((words[1], words[2], cell))
                elif section == "cap":
                    if len(words) == 3:
                        current["ground"] += float(words[2]) * farads
                        current["node_ground"][words[1]] += float(words[2]) * farads
                    elif len(words) == 4:
                        current["node_coupled"].append((words[1], words[2], float(words[3]) * farads))
                        couplings += 1
                    else:
                        fail("%s: unparsed capacitance line: %s" % (path, line.strip()))
                elif section == "res":
                    if len(words) != 4:
                        fail("%s: unparsed resistance line: %s" % (path, line.strip()))
                    current["ohms"] += float(words[3]) * ohms
                    current["resistors"].append((words[1], words[2], float(words[3]) * ohms))

    def real(token):
        base, _, pin = token.partition(":")
        name = names.get(base, base.lstrip("*"))
        return name + ("/" + pin if pin else "")

    pin_net = {}
    result = {}
    for key, net in nets.items():
        name = names.get(key, key.lstrip("*"))
        net["tokens"] = [(token, real(token), direction, cell) for token, direction, cell in net["pins"]]
        net["pins"] = [(real(token), direction, cell) for token, direction, cell in net["pins"]]
        for pin, _, _ in net["pins"]:
            pin_net[pin] = name
        result[name] = net
    keyed = {key: names.get(key, key.lstrip("*")) for key in nets}

    def owner(node):
        base = node.partition(":")[0]
        return keyed.get(base) or pin_net.get(real(node))

    # Each coupling is written alike in both nets' sections, so either node
    # can be the net's own.
    for name, net in result.items():
        coupled = collections.defaultdict(float)
        nodes = []
        for first, second, farads in net["node_coupled"]:
            one, two = owner(first), owner(second)
            if one == name and two not in (None, name):
                nodes.append((first, two, farads))
            elif two == name and one not in (None, name):
                nodes.append((second, one, farads))
            elif one != name and two != name or None in (one, two):
                fail("%s: coupling %s %s in the section of %s joins no node of it to another net" % (
                    path, first, second, name))
        for node, other, farads in nodes:
            coupled[other] += farads
        net["coupled"] = coupled
        net["node_coupled"] = nodes
    return result, couplings


# ==============================================================================
# Timing under the bound
# ==============================================================================

# The full reading times every coupling at the largest factor that a counted
# neighbour can take, so its windows hold those of the windowed reading.
FULL_FACTOR = 3.0

Window = collections.namedtuple("Window", "early late fastest slowest clocks")


def scaled_copy(source, target, factor):
    section = None
    couplings = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                    section = word
            elif section == "*CAP":
                words = line.split()
                if len(words) == 4:
                    line = "%s %s %s %.6g\n" % (words[0], words[1], words[2], factor * float(words[3]))
                    couplings += 1
            writer.write(line)
    return couplings


# Each coupling is written alike in both nets' sections, and the timer reads
# each section for its own net alone, so a coupling can take one factor as
# seen from each of its nets.
def coupling_owners(path):
    names = {}
    pins = {}
    keys = set()
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                current = line.split()[1]
                keys.add(current)
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*END")):
                section = None
            elif section == "conn" and line.strip():
                pins[line.split()[1]] = current
    return {key: names.get(key, key.lstrip("*")) for key in keys}, pins


def read_windows(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["net", "early_ns", "late_ns", "slew_min_ns", "slew_max_ns", "clocks"]:
        fail("%s: no header line" % path)
    windows = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail("%s: unparsed line: %s" % (path, line))
        early, late, fastest, slowest = [None if word == "-" else float(word) for word in words[1:5]]
        clocks = () if words[5] == "-" else tuple(words[5].split(","))
        windows[words[0]] = Window(early, late, fastest, slowest, clocks)
    return windows


def read_held(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "net\tvalue":
        fail("%s: no header line" % path)
    return set(line.split("\t")[0] for line in lines[1:])


# A net's edges lie within its window, widened on each side by the full ramp
# of its slowest edge. Windows of one clock repeat every period.
def can_meet(victim, neighbour, periods):
    if victim is None or neighbour is None or not victim.clocks or victim.clocks != neighbour.clocks \
            or len(victim.clocks) != 1 or victim.slowest is None or neighbour.slowest is None:
        return True
    period = periods[victim.clocks[0]]
    first = (victim.early - victim.slowest / SLEW_SHARE, victim.late + victim.slowest / SLEW_SHARE)
    second = (neighbour.early - neighbour.slowest / SLEW_SHARE, neighbour.late + neighbour.slowest / SLEW_SHARE)
    if (first[1] - first[0]) + (second[1] - second[0]) >= period:
        return True
    return math.ceil((first[0] - second[1]) / period) <= math.floor((first[1] - second[0]) / period)


# The victim's driver delivers the neighbour's whole swing across the
# coupling once the neighbour's edge fits in the first half of its own.
def miller_factor(victim, neighbour):
    if victim is None or neighbour is None or not victim.slowest or not neighbour.fastest:
        return FULL_FACTOR
    return 1.0 + min(victim.slowest / neighbour.fastest, 2.0)


def windowed_copies(source, owners, windows, held, periods, late_target, early_target):
    nets, pins = owners
    stats = {kind: [0, 0.0] for kind in ("counted", "faster", "apart", "quiet")}
    weight = collections.defaultdict(float)
    decided = {}
    current = None
    section = None
    farads = None

    def owner(node):
        base = node.partition(":")[0]
        return base if base in nets else pins.get(node)

    with open(source) as reader, open(late_target, "w") as late, open(early_target, "w") as early:
        for line in reader:
            late_line = early_line = line
            if line.startswith("*C_UNIT"):
                words = line.split()
                farads = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[words[2].upper()]
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    current = line.split()[1]
                if word in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                    section = word
            elif section == "*CAP":
                words = line.split()
                if len(words) == 4:
                    one, two = owner(words[1]), owner(words[2])
                    other = two if one == current else one
                    if current not in (one, two) or other is None:
                        fail("%s: coupling %s %s in the section of %s joins no node of it to another net" % (
                            source, words[1], words[2], nets.get(current, current)))
                    pair = (current, other)
                    if pair not in decided:
                        victim, neighbour = nets[current], nets[other]
                        if victim in held or neighbour in held:
                            decided[pair] = ("quiet", 1.0)
                        elif not can_meet(windows.get(victim), windows.get(neighbour), periods):
                            decided[pair] = ("apart", 1.0)
                        else:
                            decided[pair] = ("counted", miller_factor(windows.get(victim), windows.get(neighbour)))
                    kind, factor = decided[pair]
                    value = float(words[3])
                    stats[kind][0] += 1
                    stats[kind][1] += value * farads
                    if kind == "counted":
                        late_line = "%s %s %s %.6g\n" % (words[0], words[1], words[2], factor * value)
                        early_line = "%s %s %s 0\n" % (words[0], words[1], words[2])
                        if factor > 2.0:
                            stats["faster"][0] += 1
                            stats["faster"][1] += value * farads
                        if windows.get(nets[current]) is not None and windows[nets[current]].clocks:
                            weight[nets[current]] += value
            late.write(late_line)
            early.write(early_line)
    if not weight:
        fail("%s: no counted coupling on a timed net to probe" % source)
    stats["probe"] = max(weight, key=weight.get)
    return stats


def read_timing(path, reading):
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    if not lines or lines[-1] != ["end"]:
        fail("%s is incomplete" % path)
    if lines[0][:2] != ["reading", reading]:
        fail("%s is not of the %s reading" % (path, reading))
    entry = {"paths": {"max": [], "min": []}, "clocks": {}}
    for words in lines:
        if words[0] == "worst":
            entry[words[1]] = float(words[2])
            entry[words[1] + "_failing"] = int(words[3])
        elif words[0] == "credit":
            entry["credit"] = float(words[2])
            entry["credit_failing"] = int(words[3])
            entry["searched"] = int(words[4])
        elif words[0] == "path" and len(words) == 5:
            entry["paths"][words[1]].append((float(words[2]), words[3], words[4]))
        elif words[0] == "path" and len(words) == 9:
            entry["paths"][words[1]].append((float(words[2]), words[3], words[4], float(words[5]), float(words[6]),
                                             float(words[7]), words[8]))
        elif words[0] == "clock":
            entry["clocks"][words[1]] = float(words[2])
        elif words[0] == "unannotated":
            entry["unannotated"] = int(words[1])
        elif words[0] in ("probe", "quiet_probe"):
            entry[words[0]] = (words[1], float(words[2]), float(words[3]))
        elif words[0] == "selfcheck":
            entry["selfcheck"] = (words[1], words[2], float(words[3]), float(words[4]))
        elif words[0] not in ("reading", "end"):
            fail("%s: unparsed line: %s" % (path, "\t".join(words)))
    for side in ("max", "min"):
        if side not in entry:
            fail("%s has no worst %s slack" % (path, side))
        entry["paths"][side].sort()
    return entry


def run_timing(args, out):
    folder = os.path.join(out, "timing")
    os.makedirs(folder, exist_ok=True)
    copies = []
    running = []
    try:
        return time_readings(args, folder, copies, running)
    finally:
        for entry, process, log in running:
            if process.poll() is None:
                process.terminate()
                process.wait()
        for path in copies:
            if os.path.exists(path):
                os.remove(path)


def time_readings(args, folder, copies, running):
    spef = {corner: os.path.join(args.spef_dir, corner + ".spef") for corner in CORNERS}
    full_late = {}
    for corner in CORNERS:
        full_late[corner] = os.path.join(folder, corner + "_couplings_full.spef")
        copies.append(full_late[corner])
        if scaled_copy(spef[corner], full_late[corner], FULL_FACTOR) == 0:
            fail("%s.spef holds no coupling capacitance" % corner)

    def job(mode, corner, reading, extra):
        stem = os.path.join(folder, "%s_%s" % (mode, SHORT[corner]))
        dump = mode == "func" and reading == "full" and corner in GLITCH_CORNERS
        env = dict(os.environ, DEF=args.def_file, VIEWS=args.views, CORNER=corner, MODE=mode, READING=reading,
                   OUT=stem, SPEF=spef[corner], SPEF_LATE=full_late[corner], SPEF_EARLY="", PROBE_NET="",
                   CLOCK_ARRIVALS=stem + "_clocks.tsv",
                   NETS=os.path.join(folder, "func_%s_nets.tsv" % SHORT[corner]) if dump else "",
                   PORT_CELLS=" ".join("%s %s" % (key, cell) for key, cell in args.port_cells.items()))
        env.update(extra)
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                   os.path.join(ROOT, "scripts", "signal_integrity.tcl")]
        return (mode, corner, reading, stem, env, command)

    pending = [job(mode, corner, "full", {}) for corner in CORNERS for mode in MODES]
    remaining = {corner: len(MODES) for corner in CORNERS}
    owners = {}
    couplings = {}
    started = time.time()
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner, reading, stem, env, command = entry = pending.pop(0)
            log = open("%s_%s.log" % (stem, reading), "w")
            running.append((entry, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log))
        time.sleep(2)
        for item in list(running):
            (mode, corner, reading, stem, env, command), process, log = item
            if process.poll() is None:
                continue
            log.close()
            running.remove(item)
            name = "%s_%s_%s" % (mode, SHORT[corner], reading)
            if process.returncode != 0 or "SCRIPT FINISHED" not in open("%s_%s.log" % (stem, reading)).read():
                fail("timing run %s failed, see %s_%s.log" % (name, stem, reading))
            print("signal integrity: %s timed at %.0f s" % (name, time.time() - started), flush=True)
            if reading == "bound":
                for path in (env["SPEF_LATE"], env["SPEF_EARLY"]):
                    os.remove(path)
                continue
            remaining[corner] -= 1
            if remaining[corner] == 0:
                os.remove(full_late[corner])
            full = read_timing(stem + "_full.tsv", "full")
            late, early = stem + "_couplings_late.spef", stem + "_couplings_early.spef"
            copies.extend([late, early])
            if corner not in owners:
                owners[corner] = coupling_owners(spef[corner])
            stats = windowed_copies(spef[corner], owners[corner], read_windows(stem + "_windows.tsv"),
                                    read_held(stem + "_held.tsv"), full["clocks"], late, early)
            couplings[(mode, corner)] = stats
            pending.append(job(mode, corner, "bound", {"SPEF_LATE": late, "SPEF_EARLY": early,
                                                       "PROBE_NET": stats["probe"]}))
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            stem = os.path.join(folder, "%s_%s" % (mode, SHORT[corner]))
            for reading in ("quiet", "full", "bound"):
                results["%s_%s_%s" % (mode, SHORT[corner], reading)] = read_timing(
                    "%s_%s.tsv" % (stem, reading), reading)
            results["%s_%s_couplings" % (mode, SHORT[corner])] = couplings[(mode, corner)]
    return results


def judge_timing(results, problems):
    rows = []
    couplings = []
    for mode in MODES:
        for corner in CORNERS:
            short = SHORT[corner]
            name = "%s %s" % (mode, short)
            quiet, full, bound = [results["%s_%s_%s" % (mode, short, reading)]
                                  for reading in ("quiet", "full", "bound")]
            if len(set(entry["unannotated"] for entry in (quiet, full, bound))) != 1:
                problems.append("%s: the readings annotate different nets" % name)
            for reading, entry in (("full", full), ("bound", bound)):
                if "probe" not in entry or "quiet_probe" not in entry:
                    fail("%s: no probe arrival in the %s reading" % (name, reading))
                pin, late, early = entry["probe"]
                if not (late > entry["quiet_probe"][1] + 1e-4 and early < entry["quiet_probe"][2] - 1e-4):
                    fail("%s: the %s reading leaves %s at %.4f / %.4f ns against %.4f / %.4f quiet, so it was not"
                         " applied" % (name, reading, pin, late, early, entry["quiet_probe"][1],
                                       entry["quiet_probe"][2]))

                # Each setup path must have lost its credit under the bound
                # less the quiet credit, and the worst must be the figure.
                paths = entry["paths"]["max"]
                if not paths or any(len(path) != 7 for path in paths) or "selfcheck" not in entry \
                        or "credit" not in entry:
                    fail("%s: the %s reading's setup figure has no record of the credit taken off" % (name, reading))
                for corrected, end, start, slack, credit, quiet_credit, pin in paths:
                    if abs(corrected - (slack - max(credit - quiet_credit, 0.0))) > 2e-4:
                        fail("%s: setup %.4f ns from %s to %s in the %s reading keeps the common path's crosstalk"
                             " credit (%.4f ns with %.6f ns of credit against %.6f ns quiet)" % (
                                 name, corrected, start, end, reading, slack, credit, quiet_credit))
                worst = paths[0]
                start, end, taken, timer = entry["selfcheck"]
                if abs(entry["max"] - worst[0]) > 1e-4 or (start, end) != (worst[2], worst[1]) \
                        or abs(taken - worst[5]) > 1e-6 or abs(taken - timer) > 5e-4 \
                        or entry["max"] > entry["credit"] + 1e-4:
                    fail("%s: the %s reading's worst setup %.4f ns keeps the common path's crosstalk credit or"
                         " does not match its worst path" % (name, reading, entry["max"]))
            counted = results["%s_%s_couplings" % (mode, short)]
            worst = bound["paths"]["max"][0]
            rows.append((mode, short, quiet["max"], full["max"], bound["max"], quiet["min"], full["min"],
                         bound["min"], bound["max_failing"], bound["min_failing"],
                         max(worst[4] - worst[5], 0.0)))
            couplings.append((mode, short) + tuple(counted[kind][0] for kind in ("counted", "faster", "apart",
                                                                                 "quiet"))
                             + tuple(counted[kind][1] * 1e12 for kind in ("counted", "apart", "quiet")))
            if short == "ss" and bound["max"] < 0.0:
                problems.append("%s: setup under the bound %.3f ns" % (name, bound["max"]))
            if bound["min"] < 0.0:
                problems.append("%s: hold under the bound %.3f ns" % (name, bound["min"]))
    return rows, couplings


# ==============================================================================
# Glitch-critical nets
# ==============================================================================

# The glitch estimate and its simulations read an extraction of their own
# that keeps couplings down to 0.01 fF or below, because the sign-off's
# 0.1 fF leaves out couplings that raised estimates by up to 45% on the
# release 1.6 layout. The note beside each SPEF names the DEF that it was
# extracted from.
GLITCH_THRESHOLD_FF = 0.01
SOURCE_FIELDS = ("def", "sha256", "corner", "coupling_threshold_ff")


def glitch_parasitics(folder, def_file):
    digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    found = {}
    for corner in GLITCH_CORNERS:
        spef = os.path.join(folder, corner + ".spef")
        note = os.path.join(folder, corner + ".source")
        for path in (spef, note):
            if not os.path.isfile(path):
                fail("missing glitch parasitics %s" % path)
        fields = {}
        for line in open(note):
            words = line.rstrip("\n").split("\t")
            if len(words) != 2 or words[0] not in SOURCE_FIELDS or words[0] in fields:
                fail("%s: unparsed line: %s" % (note, line.strip()))
            fields[words[0]] = words[1]
        if len(fields) != len(SOURCE_FIELDS):
            fail("%s lacks %s" % (note, ", ".join(key for key in SOURCE_FIELDS if key not in fields)))
        if fields["sha256"] != digest:
            fail("%s was extracted from %s, another DEF than %s" % (spef, fields["def"], def_file))
        if fields["corner"] != corner:
            fail("%s was extracted at %s" % (spef, fields["corner"]))
        try:
            threshold = float(fields["coupling_threshold_ff"])
        except ValueError:
            fail("%s: unparsed coupling threshold %s" % (note, fields["coupling_threshold_ff"]))
        if threshold > GLITCH_THRESHOLD_FF:
            fail("%s keeps couplings down to %g fF only, and the glitch check needs %g fF" % (
                spef, threshold, GLITCH_THRESHOLD_FF))
        found[corner] = (spef, threshold)
    return found


def critical_nets(nets, pairs):
    drivers = {}
    loads = collections.defaultdict(list)
    instance_pins = collections.defaultdict(dict)
    for name, net in nets.items():
        for pin, direction, cell in net["pins"]:
            instance, _, port = pin.rpartition("/")
            if direction == "O" and cell != "port":
                drivers[name] = (instance, port, cell)
            if direction == "I" and cell != "port" and not DIODE_CELL.search(cell):
                loads[name].append((instance, port, cell))
                instance_pins[instance][port] = name
            elif cell != "port":
                instance_pins[instance][port] = name
            if cell == "port" and direction == "I":
                drivers[name] = (pin, "", "port")

    def forward(start):
        found = []
        queue = [start]
        while queue:
            net = queue.pop(0)
            if net in found:
                continue
            found.append(net)
            for instance, port, cell in loads.get(net, []):
                if PASS_CELLS.search(cell) or (GATE_CELLS.search(cell) and port == "CLK"):
                    for other_port, other in instance_pins[instance].items():
                        if other_port in ("X", "Y", "GCLK") and other != net:
                            queue.append(other)
        return found

    # Clock leaves are the nets that reach a register or macro clock pin
    groups = collections.OrderedDict([("clock tree", []), ("clock leaf", [])])
    for port in CLOCK_PORTS:
        if port not in nets:
            fail("listed clock port net %s is not in the parasitics" % port)
        for net in forward(port):
            leaf = any(not (PASS_CELLS.search(cell) or (GATE_CELLS.search(cell) and port_name == "CLK"))
                       for _, port_name, cell in loads.get(net, []))
            groups["clock leaf" if leaf else "clock tree"].append(net)

    # Spare registers have their reset pins tied and hold no state.
    reset = []
    for name in nets:
        pins = [instance for instance, port, _ in loads.get(name, []) if port in RESET_PINS]
        if pins and not all(instance.startswith("spare_") for instance in pins):
            reset.append(name)
    queue = list(reset)
    while queue:
        net = queue.pop(0)
        driver = drivers.get(net)
        if driver is None or driver[2] == "port":
            continue
        instance, port, cell = driver
        if PASS_CELLS.search(cell) or re.search(r"__mux2i?_\d+$", cell):
            for other_port, other in instance_pins[instance].items():
                if other_port in ("A", "A0", "A1") and other not in reset:
                    reset.append(other)
                    queue.append(other)
    for port in RESET_PORTS:
        if port not in reset:
            fail("listed reset port net %s does not reach the reset trees" % port)
    groups["reset tree"] = reset

    sync = []
    for key, (first, second) in sorted(pairs.items()):
        pins = instance_pins.get(first)
        if not pins or "Q" not in pins or "D" not in pins:
            fail("listed synchronizer first stage %s is not in the parasitics" % first)
        sync.extend([pins["D"], pins["Q"]])
    groups["synchronizer"] = sync

    test = []
    for port in TEST_PORTS:
        if port not in nets:
            fail("listed test port net %s is not in the parasitics" % port)
        test.extend(forward(port))
    groups["test"] = test

    seen = set()
    for group in groups:
        groups[group] = [net for net in groups[group] if not (net in seen or seen.add(net))]
    return groups, drivers, loads


def sync_pairs(def_file):
    stages = collections.defaultdict(dict)
    pattern = re.compile(r"^\s*-\s+(\S*_sync)\.stage([12])(\\?\[\d+\\?\])?(\S*)\s+\S+\s")
    with open(def_file) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = (match.group(1) + "." + "stage" + match.group(2) + (match.group(3) or "")
                        + match.group(4)).replace("\\", "")
                stages[(match.group(1), match.group(3))][match.group(2)] = name
            elif line.startswith("END COMPONENTS"):
                break
    pairs = {}
    for key, found in stages.items():
        if "1" not in found or "2" not in found:
            fail("synchronizer %s lacks a stage in the DEF" % (key,))
        pairs[key] = (found["1"], found["2"])
    if not pairs:
        fail("no synchronizer stage pairs in the DEF")
    return pairs


def read_drivers(path):
    facts = {}
    ports = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) != 7:
            fail("%s: unparsed line: %s" % (path, line.strip()))
        net, pin, cell, resistance, value, rise, fall = words
        if net == "port_cell":
            ports[pin] = float(resistance)
            continue
        facts[net.replace("\\", "")] = {"pin": pin, "cell": cell, "kohm": float(resistance), "value": value,
                                        "rise": float(rise), "fall": float(fall)}
    if set(ports) != {"clock_ports", "data_inputs"}:
        fail("%s: no drive resistance of the ports' driving cells" % path)
    return facts, ports


def port_cells(sdc_path):
    cells = {}
    text = open(sdc_path).read()
    for match in re.finditer(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\S+\s+\$(\w+)", text):
        cells[match.group(2)] = match.group(1)
    if "clock_ports" not in cells or "data_inputs" not in cells:
        fail("%s: no driving cells for the clock and data inputs" % sdc_path)
    return cells


# A synchronizer's input net also feeds ordinary logic, whose glitches are
# timed like any data, so only the synchronizer's own stages count there.
SYNC_RECEIVER = re.compile(r"_sync\.stage[12]")


def judged(group, instance):
    return group != "synchronizer" or SYNC_RECEIVER.search(instance) is not None


def estimate(name, net, facts, margins, corner, polarity, drivers, loads, port_kohm, problems, group):
    supply = SUPPLY[SHORT[corner]]
    driver = facts.get(name)
    if driver is None:
        problems.append("%s: no driver read by the timer" % name)
        return None
    if driver["cell"] == "port":
        kohm = port_kohm[name in CLOCK_PORTS]
    elif TIE_CELL.search(driver["cell"]):
        kohm = TIE_OHMS / 1e3
    else:
        kohm = driver["kohm"]
        if kohm <= 0.0:
            problems.append("%s: driver %s has no drive resistance" % (name, driver["cell"]))
            return None
    edge = "rise" if polarity == "low" else "fall"
    switching = 0.0
    quiet = 0.0
    ramps = []
    slews = {}
    for other, farads in net["coupled"].items():
        aggressor = facts.get(other)
        if aggressor is None:
            problems.append("%s: neighbour %s has no driver read by the timer" % (name, other))
            continue
        if aggressor["value"] in ("0", "1"):
            quiet += farads
            continue
        slew = aggressor[edge]
        if slew <= 0.0:
            problems.append("%s: neighbour %s has no %s edge" % (name, other, edge))
            continue
        switching += farads
        ramps.append((farads, slew / SLEW_SHARE * 1e-9))
        slews[other] = slew
    total = net["ground"] + quiet + switching
    sharing = supply * switching / total if total > 0.0 else 0.0
    ramp_of = {other: slews[other] / SLEW_SHARE * 1e-9 for other in slews}
    peaks = distributed_peaks(net, kohm * 1e3, ramp_of, supply)
    receivers = loads.get(name, [])
    key = "low" if polarity == "low" else "high"
    margin = None
    weakest = None
    ratio = 0.0
    peak = 0.0
    for instance, port, cell in receivers:
        if not judged(group, instance):
            continue
        entry = margins.get((cell, port, SHORT[corner]))
        if entry is None:
            entry = margins.get(("macro", "any", SHORT[corner])) if not cell.startswith("sky130_fd_sc_hd") else None
        if entry is None:
            problems.append("%s: receiver %s/%s (%s) has no noise margin at %s" % (name, instance, port, cell,
                                                                                  SHORT[corner]))
            continue
        value = entry[key]
        here = min(peaks.get("%s/%s" % (instance, port), sharing), sharing)
        if margin is None or here / value > ratio:
            margin = value
            weakest = "%s/%s" % (instance, port)
            ratio = here / value
            peak = here
    if margin is None:
        return None
    return {"net": name, "corner": SHORT[corner], "held": polarity, "estimate": peak,
            "lumped": max(peaks.values()) if peaks else 0.0,
            "sharing": sharing, "margin": margin, "ratio": ratio, "receiver": weakest,
            "coupled_ff": (switching + quiet) * 1e15, "switching_ff": switching * 1e15,
            "ground_ff": net["ground"] * 1e15, "ohms": kohm * 1e3 + net["ohms"], "driver": driver["cell"],
            "slews": slews,
            "quiet": sorted(other for other in net["coupled"] if other not in slews)}


# The net is a tree of resistors from its driver pin. A neighbour's ramp
# injects Cc * Vdd / T at each coupled node, and a receiver sees it through
# the resistance that its path shares with that node's, the driver's own
# included. Each term saturates with the receiver's Elmore time constant, as
# a single pole does at the end of the ramp. The terms are added as if
# their peaks came at once.
def distributed_peaks(net, driver_ohms, ramp_of, supply):
    root = None
    for token, pin, direction, cell in net["tokens"]:
        if (direction == "O" and cell != "port") or (direction == "I" and cell == "port"):
            root = token
    neighbours = collections.defaultdict(list)
    for one, two, ohms in net["resistors"]:
        neighbours[one].append((two, ohms))
        neighbours[two].append((one, ohms))
    parent = {root: None}
    depth = {root: 0}
    path = {root: 0.0}
    queue = [root]
    while queue:
        node = queue.pop(0)
        for other, ohms in neighbours.get(node, []):
            if other not in parent:
                parent[other] = node
                depth[other] = depth[node] + 1
                path[other] = path[node] + ohms
                queue.append(other)

    def shared(one, two):
        if one not in parent or two not in parent:
            return 0.0
        while depth[one] > depth[two]:
            one = parent[one]
        while depth[two] > depth[one]:
            two = parent[two]
        while one != two:
            one = parent[one]
            two = parent[two]
        return path[one]

    capacitance = collections.defaultdict(float)
    for node, farads in net["node_ground"].items():
        capacitance[node] += farads
    injected = collections.defaultdict(list)
    for node, other, farads in net["node_coupled"]:
        capacitance[node] += farads
        if other in ramp_of:
            injected[node].append((farads, ramp_of[other]))
    peaks = {}
    for token, pin, direction, cell in net["tokens"]:
        if direction != "I" or cell == "port":
            continue
        tau = sum((driver_ohms + shared(token, node)) * farads for node, farads in capacitance.items())
        total = 0.0
        for node, terms in injected.items():
            ohms = driver_ohms + shared(token, node)
            for farads, ramp in terms:
                total += supply * ohms * farads / ramp * ((1.0 - math.exp(-ramp / tau)) if tau > 0.0 else 1.0)
        peaks[pin] = total
    return peaks


# The SRAM macros have no cell netlist to read a margin from, so their pins
# take the lowest margin of any listed cell. A reset pin has no low margin,
# because a rising glitch on an asserted reset leaves the state as it is,
# so the supply stands for it.
def read_margins(path):
    data = json.load(open(path))
    margins = {}
    for entry in data["receivers"]:
        supply = entry["supply"]
        low = entry["nm_l"] if entry["nm_l"] is not None else supply
        if entry["nm_h"] is None:
            fail("%s: no high margin for %s %s at %s" % (path, entry["cell"], entry["pin"], entry["corner"]))
        margins[("sky130_fd_sc_hd__" + entry["cell"], entry["pin"], entry["corner"])] = {"low": low,
                                                                                      "high": entry["nm_h"]}
    for corner in set(key[2] for key in margins):
        values = [value for key, value in margins.items() if key[2] == corner]
        margins[("macro", "any", corner)] = {"low": min(v["low"] for v in values),
                                             "high": min(v["high"] for v in values)}
    return margins


# ==============================================================================
# Report
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--glitch-spef-dir", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    glitch_spef = glitch_parasitics(args.glitch_spef_dir, args.def_file)

    for path in [args.def_file, args.margins] + [os.path.join(args.spef_dir, c + ".spef") for c in CORNERS]:
        if not os.path.isfile(path):
            fail("missing input %s" % path)

    # The parasitics must be those of this DEF: the sign-off run's report
    # beside them records the DEF that it extracted.
    report = os.path.join(os.path.dirname(os.path.abspath(args.spef_dir)), "report.json")
    if not os.path.isfile(report):
        fail("no sign-off report %s to tie the parasitics to the layout" % report)
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    recorded = [value for key, value in json.load(open(report)).get("inputs", {}).items()
                if key.endswith("6_final.def")]
    if recorded != [digest]:
        fail("the parasitics in %s were extracted from another DEF than %s" % (args.spef_dir, args.def_file))
    os.makedirs(args.out, exist_ok=True)
    problems = []

    args.port_cells = port_cells(os.path.join(ROOT, "constraints", "springsnail_upt_env.sdc"))
    timing = run_timing(args, args.out)
    timing_rows, coupling_rows = judge_timing(timing, problems)

    margins = read_margins(args.margins)
    pairs = sync_pairs(args.def_file)
    glitches = []
    groups_by_corner = {}
    for corner in GLITCH_CORNERS:
        nets, couplings = read_spef(glitch_spef[corner][0])
        if couplings == 0:
            fail("%s holds no coupling capacitance" % glitch_spef[corner][0])
        facts, ports = read_drivers(os.path.join(args.out, "timing", "func_%s_nets.tsv" % SHORT[corner]))
        groups, drivers, loads = critical_nets(nets, pairs)
        groups_by_corner[corner] = {group: len(members) for group, members in groups.items()}
        port_kohm = {True: ports["clock_ports"], False: ports["data_inputs"]}
        # Functional mode holds the test trees at known levels, so each of
        # their nets is checked at its own level alone.
        for group, members in groups.items():
            for name in members:
                value = facts.get(name, {}).get("value")
                if group == "test" and value not in ("0", "1"):
                    problems.append("%s: test tree net not held constant in functional mode" % name)
                polarities = {"0": ["low"], "1": ["high"]}.get(value, []) if group == "test" else ["low", "high"]
                for polarity in polarities:
                    entry = estimate(name, nets[name], facts, margins, corner, polarity, drivers, loads,
                                     port_kohm, problems, group)
                    if entry is not None:
                        entry["group"] = group
                        glitches.append(entry)

    for entry in glitches:
        if entry["ratio"] >= 1.0:
            problems.append("%s held %s at %s: estimate %.3f V over the margin %.3f V" % (
                entry["net"], entry["held"], entry["corner"], entry["estimate"], entry["margin"]))

    with open(os.path.join(args.out, "glitch_estimates.tsv"), "w") as table:
        table.write("corner\tgroup\tnet\theld\testimate_v\tlumped_v\tsharing_v\tmargin_v\tratio\tcoupled_ff"
                    "\tswitching_ff\tground_ff\tohms\tdriver\treceiver\n")
        for e in sorted(glitches, key=lambda e: -e["ratio"]):
            table.write("%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.2f\t%.2f\t%.2f\t%.1f\t%s\t%s\n" % (
                e["corner"], e["group"], e["net"], e["held"], e["estimate"], e["lumped"], e["sharing"], e["margin"],
                e["ratio"], e["coupled_ff"], e["switching_ff"], e["ground_ff"], e["ohms"], e["driver"],
                e["receiver"]))

    # Worst ten by share of margin, and every net over half of it
    ranked = sorted(glitches, key=lambda e: -e["ratio"])
    chosen = []
    for entry in ranked:
        if len(chosen) < SIMULATED_WORST or entry["ratio"] > SIMULATED_SHARE:
            chosen.append(entry)
    simulated = {}
    for corner in GLITCH_CORNERS:
        victims = [{"net": e["net"], "held": e["held"], "slews": e["slews"], "quiet": e["quiet"]}
                   for e in chosen if e["corner"] == SHORT[corner]]
        if not victims:
            continue
        folder = os.path.join(args.out, "glitch_" + SHORT[corner])
        os.makedirs(folder, exist_ok=True)
        victims_file = os.path.join(folder, "victims.json")
        json.dump(victims, open(victims_file, "w"), indent=1)
        command = [sys.executable, os.path.join(ROOT, "scripts", "glitch_sim.py"),
                   "--spef", glitch_spef[corner][0], "--corner", SHORT[corner],
                   "--victims", victims_file, "--out", folder, "--jobs", str(args.jobs)]
        if subprocess.run(command).returncode != 0:
            fail("glitch simulation at %s failed" % SHORT[corner])
        for entry in json.load(open(os.path.join(folder, "glitch_sim.json")))["victims"]:
            simulated[(entry["net"].replace("\\", ""), entry["held"], SHORT[corner])] = entry
    for entry in chosen:
        found = simulated.get((entry["net"], entry["held"], entry["corner"]))
        if found is None:
            problems.append("%s held %s at %s: not simulated" % (entry["net"], entry["held"], entry["corner"]))
            continue
        worst = None
        for receiver in found["receivers"]:
            instance = receiver["pin"].rpartition("/")[0]
            if not judged(entry["group"], instance) or DIODE_CELL.search(receiver["cell"]):
                continue
            port = receiver["pin"].rpartition("/")[2]
            limit = margins.get((receiver["cell"], port, entry["corner"]))
            if limit is None:
                limit = margins.get(("macro", "any", entry["corner"])) if not receiver["cell"].startswith(
                    "sky130_fd_sc_hd") else None
            if limit is None:
                problems.append("%s: simulated receiver %s has no margin" % (entry["net"], receiver["pin"]))
                continue
            margin = limit["low" if entry["held"] == "low" else "high"]
            if worst is None or receiver["peak_v"] / margin > worst[0]:
                worst = (receiver["peak_v"] / margin, receiver["peak_v"], margin, receiver["pin"])
        if worst is None:
            problems.append("%s held %s at %s: no judged receiver in the simulation" % (
                entry["net"], entry["held"], entry["corner"]))
            continue
        entry["simulated"] = worst[1]
        entry["simulated_margin"] = worst[2]
        entry["simulated_receiver"] = worst[3]
        if worst[0] >= 1.0:
            problems.append("%s held %s at %s: simulated %.3f V at %s over its margin %.3f V" % (
                entry["net"], entry["held"], entry["corner"], worst[1], worst[3], worst[2]))

    lines = ["Signal integrity of %s" % args.def_file, "",
             "Timing, quiet reading against the full and windowed readings of the crosstalk bound (ns),",
             "setup under the bound without the common path's crosstalk credit", "",
             "%-6s %-3s %8s %8s %8s %8s %8s %8s %9s %9s %8s" % (
                 "mode", "", "setup", "setup", "setup", "hold", "hold", "hold", "setup <0", "hold <0", "credit"),
             "%-6s %-3s %8s %8s %8s %8s %8s %8s %9s %9s %8s" % (
                 "", "", "quiet", "full", "bound", "quiet", "full", "bound", "bound", "bound", "removed")]
    for row in timing_rows:
        lines.append("%-6s %-3s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9d %9d %8.3f" % row)
    lines += ["", "Couplings of the windowed reading, each as seen from its victim", "",
              "%-6s %-3s %9s %9s %9s %9s %10s %10s %10s" % ("mode", "", "counted", "above 2", "apart", "quiet",
                                                          "counted pF", "apart pF", "quiet pF")]
    for row in coupling_rows:
        lines.append("%-6s %-3s %9d %9d %9d %9d %10.2f %10.2f %10.2f" % row)
    lines += ["", "Glitch-critical nets by kind and corner", ""]
    for corner, (spef, threshold) in glitch_spef.items():
        lines.append("%-3s parasitics with couplings down to %g fF: %s" % (SHORT[corner], threshold, spef))
    lines += [""]
    for corner, counts in groups_by_corner.items():
        for group, count in counts.items():
            members = [e for e in glitches if e["group"] == group and e["corner"] == SHORT[corner]]
            worst = max(members, key=lambda e: e["ratio"]) if members else None
            lines.append("%-3s %-13s %5d nets, worst %s" % (
                SHORT[corner], group, count,
                "%.3f V of %.3f V (%s held %s)" % (worst["estimate"], worst["margin"], worst["net"], worst["held"])
                if worst else "none"))
    lines += ["", "Simulated nets: estimate, simulated peak and margin (V)", "",
              "%-3s %-5s %-44s %8s %8s %8s %7s" % ("", "held", "net", "estimate", "peak", "margin", "cc fF")]
    for entry in chosen:
        lines.append("%-3s %-5s %-44s %8.3f %8s %8.3f %7.1f" % (
            entry["corner"], entry["held"], entry["net"][:44], entry["estimate"],
            "%.3f" % entry["simulated"] if "simulated" in entry else "none", entry["margin"], entry["coupled_ff"]))
    lines += [""]
    for problem in problems:
        lines.append("miss: " + problem)
    lines.append("signal integrity: %s, %d misses" % ("passed" if not problems else "failed", len(problems)))
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "signal_integrity.rpt"), "w").write(text)
    json.dump({"def": {"path": args.def_file, "sha256": digest},
               "timing": timing_rows, "couplings": coupling_rows, "glitches": chosen, "groups": groups_by_corner,
               "problems": problems}, open(os.path.join(args.out, "signal_integrity.json"), "w"), indent=1)
    print(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
