#!/usr/bin/env python3
# ==============================================================================
# xtalk_delay_sim.py : simulated crosstalk delay of the worst paths
# ==============================================================================

import argparse
import itertools
import json
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from glitch_sim import (CELL_LIB, CELLS, CLOCK_PORT_CELL, CLOCK_PORTS, CORNERS, INPUT_PORT_CELL,  # noqa: E402
                        MODELS, OUTPUT_PORT_LOAD_FF, RECEIVER_LOAD_FF, SUPPLY_PINS, Cell, InputError, NodeNames,
                        check_connected, driver_of, group_end, groups, read_liberty, read_spef, read_subckts,
                        short, table, unescape, victim_couplings)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNER_FILES = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}

# The kit's ss Liberty is matched by its original discrete device models,
# which the combined models run about 20% faster than at ss (inv_16 into
# 155 fF: 0.182 ns in the Liberty, 0.162 ns discrete, 0.145 ns combined).
# At ff the combined models match the Liberty within 1% and the discrete
# ones run 33% fast. Each corner takes the set that reproduces its Liberty.
# The discrete set is read as the few files that the cell netlists use,
# which gives the same waveforms as the whole corner in a tenth of the time.
DISCRETE = os.path.join(os.path.dirname(os.path.dirname(MODELS)), "ngspice")
DEVICES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(MODELS))), "libs.ref", "sky130_fd_pr", "spice")
MODEL_LINES = {
    "ss": [".param mc_mm_switch=0", ".param mc_pr_switch=0", ".option scale=1.0u",
           '.include "%s"' % os.path.join(DISCRETE, "parameters", "lod.spice"),
           ".param sky130_fd_pr__nfet_01v8__dlc_rotweak=0 sky130_fd_pr__pfet_01v8_hvt__dlc_rotweak=0"]
    + ['.include "%s"' % os.path.join(DEVICES, name) for name in (
        "sky130_fd_pr__nfet_01v8__ss.pm3.spice", "sky130_fd_pr__nfet_01v8__mismatch.corner.spice",
        "sky130_fd_pr__pfet_01v8_hvt__ss.pm3.spice", "sky130_fd_pr__pfet_01v8_hvt__mismatch.corner.spice",
        "sky130_fd_pr__diode_pw2nd_05v5.model.spice")]
    + ['.include "%s"' % os.path.join(DISCRETE, "r+c", "res_typical__cap_typical.spice"),
       '.include "%s"' % os.path.join(DISCRETE, "sky130_fd_pr__model__r+c.model.spice")],
    "ff": [".lib %s ff" % MODELS],
}

# Liberty edges run from 20% to 80% of the supply
SLEW_SHARE = 0.6

# Neighbour alignment: steps of at most a quarter of the victim's
# transition, over the span in which a neighbour's ramp can still move the
# victim's last 50% crossing
STEPS_PER_TRANSITION = 4

# Quiet stage delays are held to the timer's: within 15% (or 5 ps) counts
# as agreeing, and beyond 35% the deck is taken not to reproduce the stage.
# Where the simulated stage is the faster, its shift is scaled up by the
# ratio of the two delays, because a stronger driver than the Liberty's
# would understate the push-out.
CALIBRATION_SHARE = 0.15
CALIBRATION_LIMIT = 0.35
CALIBRATION_FLOOR_NS = 0.005

# A simulated push-out within 1 ps of the bound's is read as equal
COMPARE_FLOOR_NS = 0.001

# Timeline (ns). A flip-flop or clock gate that drives a stage is first
# taken to the opposite state by a clock pulse, so that the measured edge
# moves its output. The pulse is half as long at ff.
PORT_RAMP = 0.001
PRELOAD_EDGE = 0.1
PRELOAD_RAMP = 0.02
PRELOAD_WIDTH = 1.0
DATA_CHANGE = 1.6
SEQUENTIAL_EDGE = 3.0
PRELOAD_SCALE = {"ss": 1.0, "ff": 0.5}
LEAD = 0.1
TAIL = 0.2
STEP_PS = 5.0
MAX_STEP_PS = 20.0

# The receiver must end within 10% of the supply of its final level
SETTLED_SHARE = 0.10

# Instant (ns) of the neighbours' ramps in the quiet runs, after every stop
QUIET_INSTANT = 1000.0

# A deck holds stages up to this many circuit nodes. Stages in one deck
# share each run's time steps, so a run costs more per stage as the deck
# grows, against the model reading that each deck pays once.
DECK_NODES = 20000
DECK_STAGES = {"ss": 3, "ff": 4}


def fail(message):
    print("xtalk delay: FAIL: " + message)
    sys.exit(1)


# ==============================================================================
# Timer
# ==============================================================================

def scaled_copy(source, target, factor):
    section = None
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
            writer.write(line)


def run_timer(args, runs):
    """One session per check and corner, at most args.jobs at a time"""
    pending = list(runs)
    running = []
    while pending or running:
        while pending and len(running) < args.jobs:
            run = pending.pop(0)
            env = dict(os.environ, DEF=args.def_file, VIEWS=args.views, SPEF=run["spef"],
                       SPEF_LATE=run["spef_late"], SPEF_EARLY=run["spef_early"], CORNER=CORNER_FILES[run["corner"]],
                       MODE=args.mode,
                       CHECK=run["check"], PATHS=str(args.paths), OUT=run["prefix"])
            command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                       os.path.join(ROOT, "scripts", "xtalk_delay_sim.tcl")]
            log = open(run["prefix"] + ".log", "w")
            running.append((run, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                                  stdin=subprocess.DEVNULL), log))
        time.sleep(2)
        for entry in list(running):
            run, process, log = entry
            if process.poll() is None:
                continue
            log.close()
            running.remove(entry)
            with open(run["prefix"] + ".log", errors="replace") as handle:
                text = handle.read()
            if process.returncode != 0 or "SCRIPT FINISHED" not in text:
                raise InputError("timer run %s failed, see %s.log" % (os.path.basename(run["prefix"]),
                                                                        run["prefix"]))


# ==============================================================================
# Path reports
# ==============================================================================

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(r"^\s*((?:%s\s+){2,4})([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$" % NUMBER)
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
TEXT_LINE = re.compile(r"^\s*((?:%s\s+){1,2})(?:[\^v]\s+)?([a-z].*?)\s*$" % NUMBER)
EDGES = {"^": "rise", "v": "fall"}


def read_report(path):
    """Paths of a full_clock_expanded report with input pins, slews, caps and nets"""
    paths = []
    current = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "segments": [[]], "notes": {}, "line": number}
            paths.append(current)
            continue
        if current is None or not line.strip() or line.startswith(("Endpoint", "Path ", "Corner", "-----")):
            if current is not None and line.startswith("Endpoint: "):
                current["end"] = line.split()[1]
            elif current is not None and line.startswith("Path Group: "):
                current["group"] = line.split(": ", 1)[1]
            continue
        if re.match(r"^\s+\(.*\)$", line) or re.match(r"^\s+(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$", line):
            continue
        match = PIN_LINE.match(line)
        if match:
            values = [float(word) for word in match.group(1).split()]
            point = {"edge": EDGES[match.group(2)], "pin": match.group(3), "cell": match.group(4),
                     "time": values[-1], "delay": values[-2], "slew": values[-3] if len(values) >= 3 else None,
                     "cap": values[0] if len(values) == 4 else None}
            if point["cell"] in ("in", "out"):
                point["kind"] = "port_" + point["cell"]
            else:
                point["kind"] = "out" if len(values) == 4 else "in"
            current["segments"][-1].append(point)
            continue
        match = NET_LINE.match(line)
        if match:
            current["segments"][-1].append({"kind": "net", "net": match.group(1)})
            continue
        match = TEXT_LINE.match(line)
        if match:
            values = [float(word) for word in match.group(1).split()]
            text = match.group(2)
            if text.startswith("slack"):
                current["slack"] = values[-1]
                current = None
                continue
            if text == "data arrival time":
                current["arrival"] = values[-1]
                current["segments"].append([])
            elif text == "data required time":
                current["required"] = values[-1]
            else:
                current["segments"][-1].append({"kind": "text", "text": text, "time": values[-1],
                                                "delay": values[0] if len(values) == 2 else None})
                current["notes"][text] = values[0] if len(values) == 2 else values[-1]
            continue
        raise InputError("%s: unparsed line: %s" % (where, line.strip()))
    if current is not None:
        raise InputError("%s: the path from %s has no slack line" % (path, current["start"]))
    for entry in paths:
        for key in ("end", "slack", "arrival", "required"):
            if key not in entry:
                raise InputError("%s: the path from line %d has no %s" % (path, entry["line"], key))
    return paths


def stages_of(path, check, report):
    """Driver input to receiver input for every net along the path, in order"""
    late = {"setup": ("late", "early"), "hold": ("early", "late")}[check]
    stages = []
    for number, (segment, side) in enumerate(zip(path["segments"][:2], late)):
        part = "launch" if number == 0 else "capture"
        points = segment
        clock = None
        for point in points:
            match = re.match(r"^clock (\S+) \((rise|fall) edge\)$", point.get("text", ""))
            if match:
                clock = match.group(1)
                break
        for index, point in enumerate(points):
            if point["kind"] not in ("out", "port_in"):
                continue
            if point["kind"] == "port_in":
                before = points[index - 1] if index else None
                if before is None or before["kind"] != "text":
                    raise InputError("%s: port %s has no launch time ahead of it" % (report, point["pin"]))
                source = {"pin": None, "edge": point["edge"], "time": before["time"], "slew": 0.0,
                          "cell": None}
            else:
                source = points[index - 1] if index else None
                instance = point["pin"].rpartition("/")[0]
                if source is None or source["kind"] != "in" or source["pin"].rpartition("/")[0] != instance:
                    raise InputError("%s: output %s has no input pin of its own cell ahead of it" % (
                        report, point["pin"]))
            if index + 2 >= len(points) or points[index + 1]["kind"] != "net" or \
                    points[index + 2]["kind"] not in ("in", "port_out"):
                raise InputError("%s: output %s is not followed by its net and a receiver" % (report, point["pin"]))
            receiver = points[index + 2]
            if receiver["pin"].rpartition("/")[0] == path["start"] and part == "launch":
                part_here = "launch clock"
            else:
                part_here = part if part == "capture" else None
            stages.append({"part": part_here, "side": side, "clock": clock, "source": source, "driver": point,
                           "net": points[index + 1]["net"], "receiver": receiver})
    # Stages up to the startpoint's clock pin are the launch clock
    seen_clock = any(stage["part"] == "launch clock" for stage in stages)
    in_clock = seen_clock
    for stage in stages:
        if stage["part"] == "launch clock":
            in_clock = False
        elif stage["part"] is None:
            stage["part"] = "launch clock" if in_clock else "data"
    for stage in stages:
        stage["delay"] = stage["receiver"]["time"] - stage["source"]["time"]
    return stages


def stage_key(stage):
    source = stage["source"]
    return (source["pin"] or "port " + stage["driver"]["pin"], source["edge"], stage["driver"]["pin"],
            stage["receiver"]["pin"], stage["side"])


# ==============================================================================
# Nets and windows
# ==============================================================================

def read_nets(path):
    loads = {}
    edges = {}
    clocks = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if "end" not in lines:
        raise InputError("%s is incomplete" % path)
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        try:
            if words[0] == "load" and len(words) == 5:
                loads.setdefault(words[1], {})[words[2]] = (words[3], float(words[4]))
            elif words[0] == "edge" and len(words) == 5:
                edges[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "clock" and len(words) == 3:
                clocks[words[1]] = float(words[2])
            elif words[0] == "end" or not line:
                continue
            else:
                raise ValueError
        except ValueError:
            raise InputError("%s:%d: unparsed line: %s" % (path, number, line))
    return loads, edges, clocks


def read_windows(path):
    """Switching window of each net: early and late arrival, slews and clocks, - where none"""
    windows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["net", "early_ns", "late_ns", "slew_min_ns", "slew_max_ns", "clocks"]
        if header != expected:
            raise InputError("%s: header %s, expected %s" % (path, " ".join(header), " ".join(expected)))
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                early, late, fastest, slowest = (None if word == "-" else float(word) for word in words[1:5])
            except ValueError:
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            if None not in (early, late) and early > late or None not in (fastest, slowest) and fastest > slowest:
                raise InputError("%s:%d: window or slews out of order" % (path, number))
            clocks = [] if words[5] == "-" else sorted(words[5].split(","))
            windows[words[0]] = {"early": early, "late": late, "slew": fastest, "clocks": clocks}
    return windows


def read_pin_caps(corner, masters):
    """Rise and fall capacitance (fF) of each input pin of the kit cells"""
    path = os.path.join(CELL_LIB, CORNERS[corner]["library"] + ".lib")
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
    if not unit or unit.group(2).lower() != "pf":
        raise InputError("%s: no capacitive_load_unit in pF" % path)
    scale = float(unit.group(1)) * 1e3
    caps = {}
    for master in masters:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(master), text)
        if not match:
            raise InputError("%s: no cell %s" % (path, master))
        for head, start, end in groups(text, match.end(), group_end(text, match.end())):
            pin = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', head)
            if not pin:
                continue
            values = {}
            for edge in ("rise", "fall"):
                found = re.search(r"\b%s_capacitance\s*:\s*([0-9.eE+-]+)\s*;" % edge, text[start:end])
                if found:
                    values[edge] = float(found.group(1)) * scale
            if len(values) == 2:
                caps[(master, pin.group(1))] = values
    return caps


# ==============================================================================
# Stage circuits
# ==============================================================================

def driver_setting(cell, pin, pin_edge, output, output_edge):
    """Fixed inputs, data changes and preload of a driver so that pin's edge moves output"""
    if cell.kind == "logic":
        others = [name for name in cell.inputs if name != pin]
        function = cell.functions.get(output)
        if function is None:
            return None
        choices = []
        for values in itertools.product((False, True), repeat=len(others)):
            fixed = dict(zip(others, values))
            high = function(dict(fixed, **{pin: True}))
            low = function(dict(fixed, **{pin: False}))
            if high != low and high == (pin_edge == output_edge):
                choices.append(fixed)
        if not choices:
            return None
        return {"fixed": choices[0], "choices": choices, "data": {}, "preload": None}
    if cell.kind == "gate" and pin == "CLK" and output == "GCLK" and pin_edge == output_edge:
        fixed = {name: name == "GATE" for name in cell.inputs if name != "CLK"}
        return {"fixed": fixed, "choices": [fixed], "data": {}, "preload": "step" if pin_edge == "fall" else None}
    if cell.kind == "flop" and output in ("Q", "Q_N") and (pin, pin_edge) in (("CLK", "rise"), ("CLK_N", "fall")):
        target = (output_edge == "rise") != (output == "Q_N")
        fixed = {}
        data = {}
        for name in cell.inputs:
            if name in ("RESET_B", "SET_B", "DE"):
                fixed[name] = True
            elif name in ("SCE", "SCD"):
                fixed[name] = False
            elif name == "D":
                data[name] = target
            elif name != pin:
                return None
        if "D" not in data:
            return None
        return {"fixed": fixed, "choices": [fixed], "data": data, "preload": "pulse"}
    return None


def ramp(times_values):
    return "pwl(" + " ".join("%.5fn %.4g" % (when, value) for when, value in times_values) + ")"


class Stage:
    """One stage's victim network, driver and receivers as a subcircuit"""

    def __init__(self, number, key, first, spef, cells, liberty_caps, loads, edges, windows, corner):
        self.number = number
        self.corner = corner
        self.supply = CORNERS[corner]["supply"]
        self.key = key
        self.uses = []
        self.problem = None
        stage = first["bound"]
        self.side = stage["side"]
        self.direction = "against" if self.side == "late" else "with"
        self.rising = stage["receiver"]["edge"] == "rise"
        self.net_name = stage["net"]
        self.driver_label = stage["driver"]["pin"]
        self.master = stage["driver"]["cell"]
        self.counted = set()
        self.quiet_stage = first["quiet"]
        self.bound_stage = stage
        self.aggressors = []
        self.grounded_ff = 0.0
        self.lines = []
        try:
            self.build(spef, cells, liberty_caps, loads, edges, windows)
        except InputError as error:
            self.problem = str(error)

    def build(self, spef, cells, liberty_caps, loads, edges, windows):
        stage = self.bound_stage
        key = spef.lookup(self.net_name)
        net = spef.nets[key]
        driver_pin = driver_of(spef, net)
        check_connected(spef, net, driver_pin["node"])

        # Driver
        if stage["source"]["pin"] is None:
            port = stage["driver"]["pin"]
            self.master = CLOCK_PORT_CELL if port in CLOCK_PORTS else INPUT_PORT_CELL
            pin, output = "A", "X"
            label = "port %s" % port
        else:
            self.master = stage["driver"]["cell"]
            pin = stage["source"]["pin"].rpartition("/")[2]
            output = stage["driver"]["pin"].rpartition("/")[2]
            label = stage["driver"]["pin"]
            if driver_pin["kind"] != "*I" or spef.pin_name(driver_pin["node"]) != unescape(stage["driver"]["pin"]):
                raise InputError("%s: the SPEF drives %s from another pin" % (label, self.net_name))
        if self.master not in cells:
            raise InputError("driver %s (%s) has no cell netlist" % (label, self.master))
        cell = cells[self.master]
        setting = driver_setting(cell, pin, stage["source"]["edge"], output, stage["driver"]["edge"])
        if setting is None:
            raise InputError("driver %s (%s) cannot be set up for %s %s to %s %s" % (
                label, short(self.master), pin, stage["source"]["edge"], output, stage["driver"]["edge"]))
        self.setting = setting
        self.driver_label = label

        node_name = NodeNames()
        receiver_node = None
        for entry in net.pins:
            if entry is driver_pin:
                continue
            name = spef.pin_name(entry["node"]) if entry["kind"] == "*I" else \
                unescape(spef.names.get(entry["node"], entry["node"]))
            if name == unescape(stage["receiver"]["pin"]):
                receiver_node = entry["node"]
        if receiver_node is None:
            raise InputError("receiver %s is not on %s in the SPEF" % (stage["receiver"]["pin"], self.net_name))
        node_name[driver_pin["node"]] = "drv"
        node_name[receiver_node] = "rcv"
        node_name.used |= {"drv", "rcv"}

        couplings, internal, zero = victim_couplings(spef, key)
        lines = []
        for number, (first, second, value) in enumerate(net.resistors, 1):
            lines.append("r%d %s %s %.6g" % (number, node_name(first), node_name(second), value))
        for number, (node, value) in enumerate(net.ground, 1):
            if value > 0:
                lines.append("cg%d %s 0 %.6g" % (number, node_name(node), value))
        for number, (first, second, value) in enumerate(internal, 1):
            if value > 0:
                lines.append("ci%d %s %s %.6g" % (number, node_name(first), node_name(second), value))

        # Receivers as the timer's pin capacitances
        pin_caps = loads.get(self.net_name)
        if pin_caps is None:
            raise InputError("no pin loads of %s from the timer" % self.net_name)
        self.pin_ff = 0.0
        for number, entry in enumerate(net.pins):
            if entry is driver_pin:
                continue
            if entry["kind"] == "*P":
                value = OUTPUT_PORT_LOAD_FF
            else:
                name = spef.pin_name(entry["node"])
                found = pin_caps.get(name)
                if found is None:
                    raise InputError("load pin %s of %s has no capacitance from the timer" % (name, self.net_name))
                edge = "rise" if self.rising else "fall"
                value = liberty_caps.get((found[0], name.rpartition("/")[2]), {}).get(edge, found[1])
            self.pin_ff += value
            lines.append("cp%d %s 0 %.6gf" % (number, node_name(entry["node"]), value))

        # Neighbours, each on one port, or grounded where the mode holds it
        self.ports = []
        wire_ff = sum(value for _, value in net.ground) * 1e15 + sum(value for _, _, value in internal) * 1e15
        coupled_ff = 0.0
        for other in sorted(couplings, key=spef.net_name):
            name = spef.net_name(other)
            total = sum(value for _, _, value in couplings[other])
            coupled_ff += total * 1e15
            edge = edges.get(name)
            level, rise, fall = edge if edge else ("X", None, None)
            moving_rise = self.rising if self.direction == "with" else not self.rising
            slew = rise if moving_rise else fall
            window = windows.get(name) if windows is not None else None
            if window is not None and window["slew"]:
                slew = window["slew"]
            if window is not None and (window["early"] is None or window["late"] is None):
                window = None
            if level in ("0", "1") or slew is None or slew <= 0:
                port = "0"
                self.grounded_ff += total * 1e15
                self.aggressors.append({"net": name, "coupling_ff": total * 1e15, "held": level in ("0", "1"),
                                        "slew": None, "window": window})
            else:
                port = "a%d" % (len(self.ports) + 1)
                self.ports.append(port)
                self.aggressors.append({"net": name, "coupling_ff": total * 1e15, "held": False, "slew": slew,
                                        "window": window, "port": port})
            for number, (mine, _, value) in enumerate(couplings[other], 1):
                lines.append("cc_%s_%d %s %s %.6g" % (port if port != "0" else "g%d" % len(self.aggressors),
                                                     number, node_name(mine), port, value))
        self.zero_nets = len(zero)
        self.coupled_ff = coupled_ff
        self.wire_ff = wire_ff
        if edges is not None and any(a["slew"] is None and not a["held"] for a in self.aggressors):
            missing = [a["net"] for a in self.aggressors if a["slew"] is None and not a["held"]]
            raise InputError("no edge of neighbours %s of %s" % (", ".join(missing[:3]), self.net_name))

        # The SPEF and pin loads against the timer's load of the driver
        total = wire_ff + coupled_ff + self.pin_ff
        reported = self.quiet_stage["driver"]["cap"]
        if reported is not None and abs(total - reported) > 0.01 * reported + 0.05:
            raise InputError("%s: %.2f fF in the deck against the timer's %.2f fF" % (self.net_name, total, reported))

        # Driver pins: the side inputs are set once their levels are chosen
        self.order = []
        self.data_ports = []
        for name in cell.pins:
            if name in SUPPLY_PINS:
                self.order.append("vpwr" if SUPPLY_PINS[name] == "vpwr" else "0")
            elif name == pin:
                self.order.append("inp")
            elif name == output:
                self.order.append("drv")
            elif name in cell.outputs:
                self.order.append("o_" + name.lower())
                lines.append("co_%s o_%s 0 %gf" % (name.lower(), name.lower(), RECEIVER_LOAD_FF))
            elif name in setting["data"]:
                self.order.append("d_" + name.lower())
                self.data_ports.append((self.order[-1], setting["data"][name]))
            else:
                self.order.append(None)
        self.side_pins = [name for name, node in zip(cell.pins, self.order) if node is None]
        self.instance = cell.copy[0] if cell.copy else self.master
        self.port = stage["source"]["pin"] is None
        self.cell = cell
        self.node_count = len(set(node_name.values())) + 20
        ports = ["inp", "rcv", "drv"] + ["idl"] * self.port + [name for name, _ in self.data_ports] + self.ports
        ports.append("vpwr")
        self.lines = [".subckt st%d %s" % (self.number, " ".join(ports))] + lines

    def driver_nodes(self, fixed, output="drv"):
        side = iter("vpwr" if fixed[name] else "0" for name in self.side_pins)
        return " ".join(output if node == "drv" else next(side) if node is None else node for node in self.order)

    def subcircuit(self):
        lines = list(self.lines)
        lines.append("xdrv %s %s" % (self.driver_nodes(self.setting["fixed"]), self.instance))

        # The timer gives a port's driving cell the delay into its load less
        # the delay unloaded, so a copy of the cell with no load gives the
        # simulated stage its start.
        if self.port:
            lines.append("xidle %s %s" % (self.driver_nodes(self.setting["fixed"], "idl"), self.instance))
        return lines + [".ends"]

    # --------------------------------------------------------------------------
    # Runs
    # --------------------------------------------------------------------------

    def plan(self):
        """Input ramps, the span of neighbour instants and the timeline of the runs"""
        bound = self.bound_stage
        quiet = self.quiet_stage
        if bound["source"]["pin"] is None:
            self.input_full = {"quiet": PORT_RAMP, "bound": PORT_RAMP}
        else:
            self.input_full = {"quiet": quiet["source"]["slew"] / SLEW_SHARE,
                               "bound": bound["source"]["slew"] / SLEW_SHARE}
        cell_delay = bound["driver"]["time"] - bound["source"]["time"]
        driver_full = bound["driver"]["slew"] / SLEW_SHARE
        receiver_full = bound["receiver"]["slew"] / SLEW_SHARE
        moving = [aggressor for aggressor in self.aggressors if aggressor.get("port")]
        self.aggressor_full = max([aggressor["slew"] / SLEW_SHARE for aggressor in moving] or [0.0])

        # From a ramp that ends a transition ahead of the driver output's
        # 50% crossing, to one centred half a transition after the
        # receiver's. Each run's delay is checked to have returned to the
        # quiet one at the late end of the span.
        self.low = cell_delay - driver_full - self.aggressor_full / 2
        self.high = max(bound["delay"], quiet["delay"]) + receiver_full / 2 + self.aggressor_full / 2
        self.transition = min(bound["driver"]["slew"], bound["receiver"]["slew"])
        step = self.transition / STEPS_PER_TRANSITION
        count = max(2, int(math.ceil((self.high - self.low) / step)) + 1) if moving else 0
        self.step = (self.high - self.low) / (count - 1) if count else 0.0
        self.instants = [self.low + self.step * index for index in range(count)]

        base = SEQUENTIAL_EDGE * PRELOAD_SCALE[self.corner] if self.setting["preload"] else 0.0
        self.earliest = max(base + max(self.input_full.values()) / 2,
                            base + LEAD - self.low + self.aggressor_full / 2) + LEAD
        self.length = max(max(bound["delay"], quiet["delay"]) + 3 * receiver_full,
                          self.high + self.aggressor_full / 2 + receiver_full) + TAIL
        self.align(self.earliest)

    def align(self, at):
        """Input 50% crossing at at (ns), shared by the stages of a deck"""
        self.at = at
        self.settled = self.at + self.low - self.aggressor_full / 2 - LEAD
        self.stop = self.at + self.length

    def deck_lines(self, reference):
        """The stage's instance and sources, set as in the quiet run"""
        n = self.number
        lines = ["", "* stage %d: %s to %s on %s, neighbours %s, %s" % (
            n, self.driver_label, self.bound_stage["receiver"]["pin"], self.net_name, self.direction,
            ", ".join("%s=%d" % item for item in sorted(self.setting["fixed"].items())) or "no side inputs")]
        lines += self.subcircuit()

        # Input ramps, quiet and under the bound
        rising = self.bound_stage["source"]["edge"] == "rise"
        before, after = (0.0, self.supply) if rising else (self.supply, 0.0)
        self.inputs = {}
        for reading in ("quiet", "bound"):
            half = self.input_full[reading] / 2
            points = [(0.0, before)]
            width = PRELOAD_WIDTH * PRELOAD_SCALE[self.corner]
            if self.setting["preload"] == "pulse":
                points += [(PRELOAD_EDGE, before), (PRELOAD_EDGE + PRELOAD_RAMP, after),
                           (PRELOAD_EDGE + width, after), (PRELOAD_EDGE + width + PRELOAD_RAMP, before)]
            elif self.setting["preload"] == "step":
                points = [(0.0, after), (PRELOAD_EDGE, after), (PRELOAD_EDGE + PRELOAD_RAMP, before)]
            self.inputs[reading] = points + [(self.at - half, before), (self.at + half, after)]
        lines.append("vin%d in%d 0 %s" % (n, n, ramp(self.inputs["quiet"])))
        data_nodes = []
        for port, value in self.data_ports:
            node = "%s_%d" % (port, n)
            data_nodes.append(node)
            level = self.supply if value else 0.0
            change = DATA_CHANGE * PRELOAD_SCALE[self.corner]
            lines.append("v%s %s 0 %s" % (node, node, ramp([(0.0, self.supply - level), (change, self.supply - level),
                                                           (change + PRELOAD_RAMP, level)])))

        # Neighbours sharing a slew and a window share a source, a ramp at
        # the run's instant (the voltage of off) or the nearest instant
        # inside the window. A window that cannot meet the span leaves the
        # neighbour quiet.
        low, high = (0.0, self.supply) if self.rising else (self.supply, 0.0)
        start, end = (high, low) if self.direction == "against" else (low, high)
        lines.append("voff%d off%d 0 dc %g" % (n, n, QUIET_INSTANT))
        self.sources = {}
        self.counted = set()
        ports = []
        for port in self.ports:
            aggressor = next(entry for entry in self.aggressors if entry.get("port") == port)
            span = self.window_span(aggressor, reference)
            if span is None:
                ports.append("0")
                self.grounded_ff += aggressor["coupling_ff"]
                continue
            self.counted.add(aggressor["net"])
            full = round(aggressor["slew"] / SLEW_SHARE, 5)
            shape = (full, span)
            if shape not in self.sources:
                name = "ag%d_%d" % (n, len(self.sources))
                instant = "v(off%d)" % n if span == "free" else \
                    "min(max(v(off%d), %.5f), %.5f) + %g * u(v(off%d) - %g)" % (
                        n, span[0], span[1], QUIET_INSTANT, n, QUIET_INSTANT / 2)
                lines.append("b%s %s 0 v = %.4g + %.4g * min(max((time * 1e9 - %.5f - %s) / %.5f + 0.5, 0), 1)" % (
                    name, name, start, end - start, self.at, instant, full))
                self.sources[shape] = name
            ports.append(self.sources[shape])
        idle = ["z%d" % n] if self.port else []
        lines.append("x%d in%d r%d d%d %s vpwr st%d" % (n, n, n, n, " ".join(idle + data_nodes + ports), n))
        self.saved = ["r%d" % n, "d%d" % n] + idle
        return lines

    def window_span(self, aggressor, reference):
        """Instants of a neighbour's ramp that its window allows within the span, free, or None"""
        window = aggressor["window"]
        if window is None or not reference["clocks"] or window["clocks"] != reference["clocks"]:
            return "free"
        period = reference["period"]
        spans = []
        for shift in sorted({-period, 0.0, period}):
            low = max(window["early"] + shift - reference["time"], self.low)
            high = min(window["late"] + shift - reference["time"], self.high)
            if low <= high:
                spans.append((round(low, 5), round(high, 5)))
        if not spans:
            return None
        middle = (self.low + self.high) / 2
        return min(spans, key=lambda span: abs((span[0] + span[1]) / 2 - middle))

    def runs(self):
        return 2 + len(self.instants)

    def run_lines(self, run):
        """Source settings and measurements of one run: 0 quiet, 1 quiet at the bound's input slew, then aligned"""
        n = self.number
        lines = []
        measures = []
        if run >= self.runs():
            return lines, measures
        if run <= 1:
            lines.append("alter @vin%d[pwl] = [ %s ]" % (n, vector(self.inputs["quiet" if run == 0 else "bound"])))
            lines.append("alter voff%d dc = %g" % (n, QUIET_INSTANT))
        else:
            lines.append("alter voff%d dc = %.5f" % (n, self.instants[run - 2]))

        # The last 50% crossing where the neighbours push the edge out, the
        # first after they start where they pull it in
        edge = "rise" if self.rising else "fall"
        label = "%d_%d" % (n, run)
        if run >= 2 and self.direction == "with":
            lines.append("meas tran t%s when v(r%d)=%.4f td=%.4fn %s=1" % (label, n, self.supply / 2, self.settled,
                                                                         edge))
        else:
            lines.append("meas tran t%s when v(r%d)=%.4f %s=last" % (label, n, self.supply / 2, edge))
        measures.append("t" + label)
        if run <= 1:
            for share, name in ((0.2, "lo"), (0.8, "hi")):
                level = self.supply * (share if self.rising else 1 - share)
                lines.append("meas tran %s%s when v(r%d)=%.4f %s=last" % (name, label, n, level, edge))
                measures.append(name + label)
            lines.append("meas tran o%s when v(d%d)=%.4f %s=last" % (label, n, self.supply / 2,
                                                                   self.bound_stage["driver"]["edge"]))
            lines.append("meas tran e%s find v(r%d) at=%.4fn" % (label, n, self.stop - 0.01))
            measures += ["o" + label, "e" + label]
            if self.port:
                lines.append("meas tran z%s when v(z%d)=%.4f %s=last" % (label, n, self.supply / 2,
                                                                       self.bound_stage["driver"]["edge"]))
                measures.append("z" + label)
        return lines, measures

    def judge(self, values):
        """Simulated stage delays from the measurements, or the reason there are none"""
        n = self.number
        missing = [name for run in range(self.runs()) for name in self.run_lines(run)[1] if name not in values]
        if missing:
            return "no measurement %s" % ", ".join(missing[:4])
        final = self.supply if self.rising else 0.0
        for run in (0, 1):
            if abs(values["e%d_%d" % (n, run)] - final) > SETTLED_SHARE * self.supply:
                return "the receiver ends at %.3f V, not settled" % values["e%d_%d" % (n, run)]
        start = values["z%d_0" % n] * 1e9 if self.port else self.at
        self.sim_quiet = values["t%d_0" % n] * 1e9 - start
        self.sim_quiet_bound_slew = values["t%d_1" % n] * 1e9 - start
        self.sim_driver = values["o%d_0" % n] * 1e9 - start
        self.sim_slew = abs(values["hi%d_0" % n] - values["lo%d_0" % n]) * 1e9
        self.delays = [values["t%d_%d" % (n, run)] * 1e9 - start for run in range(2, self.runs())]
        if not self.delays:
            self.sim_noisy, self.worst_instant = self.sim_quiet_bound_slew, None
        else:
            pick = max if self.direction == "against" else min
            index = pick(range(len(self.delays)), key=lambda i: self.delays[i])
            self.sim_noisy, self.worst_instant = self.delays[index], self.instants[index]
        if self.direction == "against":
            self.sim_raw_shift = self.sim_noisy - self.sim_quiet
        else:
            self.sim_raw_shift = self.sim_quiet - self.sim_noisy
        if self.delays and abs(self.delays[-1] - self.sim_quiet_bound_slew) > COMPARE_FLOOR_NS:
            return "the neighbours still move the edge by %.4f ns at the end of the span" % (
                self.delays[-1] - self.sim_quiet_bound_slew)
        self.scale = max(1.0, self.quiet_stage["delay"] / self.sim_quiet) if self.sim_quiet > 0 else 1.0
        self.sim_shift = self.sim_raw_shift * self.scale
        return None


def vector(points):
    return " ".join("%.5fn %.4g" % (when, value) for when, value in points)


# ==============================================================================
# Decks
# ==============================================================================

def write_decks(stages, corner, folder, references, jobs):
    """Stages of like run count and length together, one transient run per alignment"""
    settings = CORNERS[corner]
    for line in MODEL_LINES[corner]:
        path = line.split()[1].strip('"') if line.startswith((".include", ".lib")) else None
        if path and not os.path.exists(path):
            raise InputError("no device models %s" % path)
    ordered = sorted(stages, key=lambda stage: (stage.runs(), stage.earliest + stage.length))
    groups = []
    for stage in ordered:
        if not groups or groups[-1]["nodes"] + stage.node_count > DECK_NODES or \
                len(groups[-1]["stages"]) >= DECK_STAGES[corner]:
            groups.append({"stages": [], "nodes": 0})
        groups[-1]["stages"].append(stage)
        groups[-1]["nodes"] += stage.node_count

    # Enough decks to keep every simulator thread busy
    while len(groups) < 2 * jobs and any(len(group["stages"]) > 1 for group in groups):
        largest = max(groups, key=lambda group: group["nodes"] if len(group["stages"]) > 1 else -1)
        half = len(largest["stages"]) // 2
        moved = largest["stages"][half:]
        rest = {"stages": moved, "nodes": sum(stage.node_count for stage in moved)}
        largest["stages"] = largest["stages"][:half]
        largest["nodes"] -= rest["nodes"]
        groups.append(rest)
    decks = []
    for number, group in enumerate(groups):
        at = max(stage.earliest for stage in group["stages"])
        for stage in group["stages"]:
            stage.align(at)
        lines = ["* crosstalk delay of %d stages at %s" % (len(group["stages"]), corner)] + MODEL_LINES[corner] + [
                 ".include %s" % CELLS,
                 ".temp %s" % settings["temperature"],
                 ".option method=gear",
                 "vsupply vpwr 0 %s" % settings["supply"]]
        copies = set()
        saved = []
        for stage in group["stages"]:
            cell = stage.cell
            if cell.copy and cell.copy[0] not in copies:
                copies.add(cell.copy[0])
                lines += ["", "* %s with its diode sized in um" % cell.master,
                          ".subckt %s %s" % (cell.copy[0], " ".join(cell.pins))] + cell.copy[1] + [".ends"]
            lines += stage.deck_lines(references[stage.number])
            saved += stage.saved
            stage.deck = number
        stop = max(stage.stop for stage in group["stages"])
        lines += ["", ".control", "set noaskquit", "set num_threads=1", "save " + " ".join(saved)]
        measures = []
        for run in range(max(stage.runs() for stage in group["stages"])):
            lines.append("* run %d" % run)
            for stage in group["stages"]:
                text, names = stage.run_lines(run)
                lines += [line for line in text if line.startswith("alter")]
            lines.append("tran %gp %.4fn 0 %gp" % (STEP_PS, stop, MAX_STEP_PS))
            for stage in group["stages"]:
                text, names = stage.run_lines(run)
                lines += [line for line in text if line.startswith("meas")]
                measures += names
            lines += ["echo RESULT %s $&%s" % (name, name) for name in names_of(group["stages"], run)]
            lines.append("destroy all")
        lines += ["echo DONE", "quit", ".endc", ".end"]
        name = "deck_%s_%02d" % (corner, number)
        with open(os.path.join(folder, name + ".sp"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        decks.append({"deck": name + ".sp", "log": name + ".log", "folder": folder, "stages": group["stages"],
                      "nodes": group["nodes"], "stop": stop, "measures": measures,
                      "runs": max(stage.runs() for stage in group["stages"])})
    return decks


def write_side_deck(stages, corner, folder):
    """One run of every side-input choice of the multi-input drivers, each into the timer's lumped load"""
    choosing = [stage for stage in stages if len(stage.setting["choices"]) > 1]
    if not choosing:
        return None
    settings = CORNERS[corner]
    at = max(stage.input_full["quiet"] for stage in choosing) / 2 + LEAD
    stop = at + max(3 * (stage.quiet_stage["driver"]["time"] - stage.quiet_stage["source"]["time"]) +
                    2 * stage.quiet_stage["driver"]["slew"] / SLEW_SHARE for stage in choosing) + TAIL
    lines = ["* side inputs of %d drivers at %s" % (len(choosing), corner)] + MODEL_LINES[corner] + [
             ".include %s" % CELLS, ".temp %s" % settings["temperature"], ".option method=gear",
             "vsupply vpwr 0 %s" % settings["supply"], ".control", "set num_threads=1"]
    circuit = []
    measures = []
    saved = []
    for stage in choosing:
        n = stage.number
        rising = stage.quiet_stage["source"]["edge"] == "rise"
        before, after = (0.0, stage.supply) if rising else (stage.supply, 0.0)
        half = stage.input_full["quiet"] / 2
        circuit.append("vsin%d sin%d 0 %s" % (n, n, ramp([(0.0, before), (at - half, before), (at + half, after)])))
        for index, fixed in enumerate(stage.setting["choices"]):
            nodes = " ".join("sin%d" % n if node == "inp" else "so%d_%d_%s" % (n, index, node[2:])
                             if node.startswith("o_") else node
                             for node in stage.driver_nodes(fixed, "so%d_%d" % (n, index)).split())
            circuit.append("xs%d_%d %s %s" % (n, index, nodes, stage.instance))
            circuit.append("cs%d_%d so%d_%d 0 %.4gf" % (n, index, n, index, stage.quiet_stage["driver"]["cap"]))
            for extra in re.findall(r"\bso%d_%d_\w+" % (n, index), nodes):
                circuit.append("c%s %s 0 %gf" % (extra, extra, RECEIVER_LOAD_FF))
            saved.append("so%d_%d" % (n, index))
            measures.append(("s%d_%d" % (n, index), "when v(so%d_%d)=%.4f %s=last" % (
                n, index, stage.supply / 2, stage.quiet_stage["driver"]["edge"])))
        stage.side_at = at
    copies = set()
    header = []
    for stage in choosing:
        cell = stage.cell
        if cell.copy and cell.copy[0] not in copies:
            copies.add(cell.copy[0])
            header += [".subckt %s %s" % (cell.copy[0], " ".join(cell.pins))] + cell.copy[1] + [".ends"]
    lines += ["save " + " ".join(saved), "tran %gp %.4fn 0 %gp" % (STEP_PS, stop, MAX_STEP_PS)]
    lines += ["meas tran %s %s" % measure for measure in measures]
    lines += ["echo RESULT %s $&%s" % (name, name) for name, _ in measures]
    lines += ["echo DONE", "quit", ".endc"] + header + circuit + [".end"]
    name = "sides_%s" % corner
    with open(os.path.join(folder, name + ".sp"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"deck": name + ".sp", "log": name + ".log", "folder": folder, "stages": choosing}


def choose_side_inputs(deck):
    """The side inputs under which each driver's delay comes nearest to the timer's"""
    values = read_measures(deck)
    for stage in deck["stages"]:
        target = stage.quiet_stage["driver"]["time"] - stage.quiet_stage["source"]["time"]
        found = [(abs(values["s%d_%d" % (stage.number, index)] * 1e9 - stage.side_at - target), index)
                 for index in range(len(stage.setting["choices"])) if "s%d_%d" % (stage.number, index) in values]
        if not found:
            stage.problem = "no side-input choice of %s moves its output" % stage.driver_label
            continue
        stage.setting["fixed"] = stage.setting["choices"][min(found)[1]]


def names_of(stages, run):
    return [name for stage in stages for name in stage.run_lines(run)[1]]


def run_decks(decks, jobs, deadline):
    """Simulator runs, at most jobs at a time; runs not finished by the deadline are stopped"""
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    waiting = list(decks)
    running = []
    while waiting or running:
        while waiting and len(running) < jobs and time.time() < deadline:
            deck = waiting.pop(0)
            log = open(os.path.join(deck["folder"], deck["log"]), "w")
            process = subprocess.Popen(["ngspice", "-b", deck["deck"]], stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, cwd=deck["folder"], env=environment)
            running.append((deck, process, log, time.time()))
        if waiting and not running and time.time() >= deadline:
            for deck in waiting:
                deck["problem"] = "not started before the time cap"
            waiting = []
        time.sleep(0.5)
        for entry in list(running):
            deck, process, log, started = entry
            code = process.poll()
            if code is None and time.time() > deadline:
                process.kill()
                process.wait()
                code = "a stop at the time cap"
            if code is None:
                continue
            log.close()
            running.remove(entry)
            deck["seconds"] = time.time() - started
            if code != 0:
                deck["problem"] = "the simulator ended with %s, see %s" % (code, deck["log"])


def read_measures(deck):
    """Measured values by name; a measurement that found no crossing is left out"""
    path = os.path.join(deck["folder"], deck["log"])
    values = {}
    done = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if "singular matrix" in text or "Timestep too small" in text or text.startswith("Error on line"):
                raise InputError("%s:%d: %s" % (path, number, text))
            if text == "DONE":
                done = True
            elif text.startswith("RESULT"):
                words = text.split()
                if len(words) == 3:
                    try:
                        values[words[1].lower()] = float(words[2])
                    except ValueError:
                        raise InputError("%s:%d: unparsed line: %s" % (path, number, text))
                elif len(words) != 2:
                    raise InputError("%s:%d: unparsed line: %s" % (path, number, text))
    if not done:
        raise InputError("%s: the deck did not run to its end" % path)
    return values


# ==============================================================================
# Judgement
# ==============================================================================

def calibrated(stage, share=CALIBRATION_SHARE):
    error = stage.sim_quiet - stage.quiet_stage["delay"]
    return abs(error) <= max(share * stage.quiet_stage["delay"], CALIBRATION_FLOOR_NS)


def judge_paths(checks):
    """Per path: the bound's and the simulated shifts of every stage and their sums"""
    misses = []
    for check in checks:
        for path in check["paths"]:
            path["rows"] = []
            path["bound_sum"] = 0.0
            path["sim_sum"] = 0.0
            path["left_out"] = []
            for stage_number, (bound, quiet) in zip(path["stage_numbers"], zip(path["bound"], path["quiet"])):
                stage = check["stages"][stage_number]
                if bound["side"] == "late":
                    bound_shift = bound["delay"] - quiet["delay"]
                else:
                    bound_shift = quiet["delay"] - bound["delay"]
                row = {"stage": stage, "part": bound["part"], "side": bound["side"], "bound_shift": bound_shift,
                       "timer_quiet": quiet["delay"], "timer_bound": bound["delay"]}
                path["rows"].append(row)
                path["bound_sum"] += bound_shift
                if stage.problem:
                    path["left_out"].append(stage)
                    continue
                row["sim_shift"] = stage.sim_shift
                path["sim_sum"] += stage.sim_shift
            path["passed"] = not path["left_out"] and path["sim_sum"] <= path["bound_sum"] + COMPARE_FLOOR_NS
            label = "%s %s path %d to %s" % (check["check"], check["corner"], path["number"], path["end"])
            if path["left_out"]:
                misses.append("%s: %d stages not simulated, so the path is not checked" % (
                    label, len(path["left_out"])))
            elif not path["passed"]:
                misses.append("%s: simulated %.4f ns against the bound's %.4f ns" % (
                    label, path["sim_sum"], path["bound_sum"]))
        for stage in check["stages"].values():
            if stage.problem:
                misses.append("%s %s stage %d (%s to %s): not simulated, %s" % (
                    check["check"], check["corner"], stage.number, stage.driver_label,
                    stage.bound_stage["receiver"]["pin"], stage.problem))
            elif not calibrated(stage, CALIBRATION_LIMIT):
                misses.append("%s %s stage %d (%s): quiet %.4f ns simulated against the timer's %.4f ns" % (
                    check["check"], check["corner"], stage.number, stage.driver_label, stage.sim_quiet,
                    stage.quiet_stage["delay"]))
    return misses


# ==============================================================================
# Report
# ==============================================================================

NOTES = [
    "Timer figures are without the derates, as the simulator has none.",
    "Each neighbour is an ideal ramp at every node that it couples to, at its fastest edge in the mode, a bound"
    " stronger than its own driver and wire.",
    "Receivers are the timer's pin capacitances at their SPEF nodes. Each driver is the kit's cell netlist, its"
    " side inputs at the levels under which its delay into the timer's lumped load comes nearest to the timer's.",
    "Each stage is simulated alone with the timer's input slew, quiet in the quiet runs and under the bound in"
    " the aligned runs, so the push-out of the input slew is the timer's.",
    "All counted neighbours of a stage are aligned at one instant (inside each one's window where windows are"
    " read), swept in steps of at most a quarter of the victim's transition.",
    "The kit's cell netlists carry no layout parasitics, so large cells run faster than their Liberty; a"
    " simulated shift is scaled by the timer's quiet delay over the simulated one where that exceeds one.",
]


def format_ns(value):
    return "-" if value is None else "%.4f" % value


def report_lines(args, checks, misses, timings):
    lines = ["Crosstalk delay of the worst paths, simulated against the bound", "",
             "DEF %s" % args.def_file, "Parasitics %s" % args.spef_dir, "Cells %s" % CELLS,
             "Models: the discrete set of %s at ss, the combined set of %s at ff" % (DISCRETE, MODELS),
             "Neighbours: %s" % ("switching windows from %s" % args.windows if args.windows else
                                 "every neighbour counted and aligned freely, no windows read"), ""]
    lines += NOTES + [""]
    for check in checks:
        stages = [stage for stage in check["stages"].values() if not stage.problem]
        errors = [(stage.sim_quiet - stage.quiet_stage["delay"]) / stage.quiet_stage["delay"]
                  for stage in stages if stage.quiet_stage["delay"] > 0]
        within = sum(1 for stage in stages if calibrated(stage))
        lines.append("%s at %s (%s): %d paths, %d stages, %d simulated, %d stage runs in %d decks" % (
            check["check"], check["corner"], CORNER_FILES[check["corner"]], len(check["paths"]),
            len(check["stages"]), len(stages), sum(stage.runs() for stage in stages), len(check["decks"])))
        if errors:
            lines.append("  quiet calibration: %d of %d stages within %.0f%% or %.0f ps of the timer, %d within %.0f%%,"
                         " mean error %+.1f%%, mean of magnitudes %.1f%%, widest %+.1f%%" % (
                             within, len(stages), 100 * CALIBRATION_SHARE, 1000 * CALIBRATION_FLOOR_NS,
                             sum(1 for stage in stages if calibrated(stage, CALIBRATION_LIMIT)),
                             100 * CALIBRATION_LIMIT, 100 * sum(errors) / len(errors),
                             100 * sum(abs(e) for e in errors) / len(errors), 100 * max(errors, key=abs)))
        lines.append("")

    # Paths
    header = ("check", "path", "endpoint", "slack bound", "stages", "over", "bound sum", "simulated", "share",
              "result")
    rows = []
    for check in checks:
        for path in check["paths"]:
            share = path["sim_sum"] / path["bound_sum"] if path["bound_sum"] > 0 else float("nan")
            result = "not checked" if path["left_out"] else "passed" if path["passed"] else "FAILED"
            over = sum(1 for row in path["rows"] if row.get("sim_shift", 0.0) > row["bound_shift"] + COMPARE_FLOOR_NS)
            rows.append(("%s %s" % (check["check"], check["corner"]), path["number"], path["end"][:48],
                         "%.4f" % path["slack"], len(path["rows"]), over,
                         "%.4f" % path["bound_sum"], "%.4f" % path["sim_sum"], "%.2f" % share, result))
    lines += ["Paths: sum over stages of the slack each one loses (ns), push-out on late stages and speed-up"
              " on early ones, without the clock reconvergence credit; over counts the stages whose simulated"
              " shift exceeds the bound's", ""]
    lines += table(header, rows) + [""]

    # Stages
    header = ("check", "stage", "part", "side", "driver", "cell", "net", "quiet tm", "quiet sim", "error",
              "bound", "sim raw", "scale", "simulated", "nbrs", "cc fF", "runs", "step", "instant")
    rows = []
    over = []
    for check in checks:
        for stage in sorted(check["stages"].values(), key=lambda stage: stage.number):
            parts = sorted({use["part"] for use in stage.uses})
            if stage.problem:
                rows.append(("%s %s" % (check["check"], check["corner"]), stage.number, ",".join(parts),
                             stage.side, stage.driver_label[:40], short(stage.master), stage.net_name[:36],
                             "%.4f" % stage.quiet_stage["delay"], "-", "-",
                             "%.4f" % stage.bound_shift, "-", "-", "-", "-", "-", "-", "-", "left out"))
                continue
            error = (stage.sim_quiet - stage.quiet_stage["delay"]) / stage.quiet_stage["delay"] \
                if stage.quiet_stage["delay"] > 0 else 0.0
            rows.append(("%s %s" % (check["check"], check["corner"]), stage.number, ",".join(parts), stage.side,
                         stage.driver_label[:40], short(stage.master), stage.net_name[:36],
                         "%.4f" % stage.quiet_stage["delay"], "%.4f" % stage.sim_quiet, "%+.1f%%" % (100 * error),
                         "%.4f" % stage.bound_shift, "%.4f" % stage.sim_raw_shift, "%.2f" % stage.scale,
                         "%.4f" % stage.sim_shift, "%d/%d" % (len(stage.counted), len(stage.aggressors)),
                         "%.1f" % stage.coupled_ff, stage.runs(), format_ns(stage.step),
                         format_ns(stage.worst_instant)))
            if stage.sim_shift > stage.bound_shift + COMPARE_FLOOR_NS:
                over.append(stage)
    lines += ["Stages: quiet delay by the timer and simulated, and the shift under the bound and simulated (ns),"
              " the simulated one scaled by the quiet delays' ratio where the simulation is the faster; nbrs"
              " counts the neighbours that switch of all coupled, step the alignment step and instant the worst"
              " alignment after the input's 50% crossing", ""]
    lines += table(header, rows) + [""]
    if over:
        lines.append("Stages whose simulated shift exceeds the bound's:")
        for stage in over:
            lines.append("  %s stage %d, %s on %s: simulated %.4f ns, bound %.4f ns" % (
                stage.check, stage.number, stage.driver_label, stage.net_name, stage.sim_shift, stage.bound_shift))
        lines.append("")
    else:
        lines += ["No stage's simulated shift exceeds the bound's.", ""]
    lines += ["Timer runs %.0f s, SPEF and decks %.0f s, simulations %.0f s with %d at a time, %.0f s in all" % (
        timings["timer"], timings["decks"], timings["simulation"], args.jobs, timings["total"]), ""]
    for miss in misses:
        lines.append("miss: " + miss)
    lines.append("xtalk delay: %s, %d misses" % ("passed" if not misses else "failed", len(misses)))
    return lines


def results_json(checks, misses):
    entries = []
    for check in checks:
        stages = []
        for stage in sorted(check["stages"].values(), key=lambda stage: stage.number):
            entry = {"number": stage.number, "net": stage.net_name, "driver": stage.bound_stage["driver"]["pin"],
                     "receiver": stage.bound_stage["receiver"]["pin"], "side": stage.side,
                     "timer_quiet_ns": stage.quiet_stage["delay"], "timer_bound_ns": stage.bound_stage["delay"],
                     "bound_shift_ns": round(stage.bound_shift, 5), "problem": stage.problem}
            if not stage.problem:
                entry.update({"sim_quiet_ns": round(stage.sim_quiet, 5), "sim_noisy_ns": round(stage.sim_noisy, 5),
                              "sim_shift_ns": round(stage.sim_shift, 5),
                              "sim_raw_shift_ns": round(stage.sim_raw_shift, 5),
                              "scale": round(stage.scale, 4), "sim_driver_ns": round(stage.sim_driver, 5),
                              "sim_slew_ns": round(stage.sim_slew, 5), "step_ns": round(stage.step, 5),
                              "sim_quiet_bound_slew_ns": round(stage.sim_quiet_bound_slew, 5),
                              "worst_instant_ns": stage.worst_instant, "runs": stage.runs(),
                              "counted": sorted(stage.counted), "coupling_ff": round(stage.coupled_ff, 3),
                              "delays_ns": [round(value, 5) for value in stage.delays]})
            stages.append(entry)
        paths = [{"number": path["number"], "start": path["start"], "end": path["end"], "slack": path["slack"],
                  "bound_sum_ns": round(path["bound_sum"], 5),
                  "sim_sum_ns": round(path["sim_sum"], 5), "stages": path["stage_numbers"],
                  "passed": path["passed"]} for path in check["paths"]]
        entries.append({"check": check["check"], "corner": check["corner"], "paths": paths, "stages": stages})
    return {"checks": entries, "misses": misses}


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="simulated crosstalk delay of the worst paths against the bound")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--spef-dir", required=True, help="folder of the sign-off SPEF per corner")
    parser.add_argument("--mode", default="func", choices=("func", "shift"))
    parser.add_argument("--setup-corner", default="ss", choices=sorted(CORNER_FILES))
    parser.add_argument("--hold-corner", default="ff", choices=sorted(CORNER_FILES))
    parser.add_argument("--paths", type=int, default=10, help="worst paths per check")
    parser.add_argument("--late-spef", help="the bound's late parasitics; {mode}, {corner} (ss) and {corner_name}"
                        " (ss_100C_1v60) stand for their names. Without it a copy with every coupling times"
                        " --late-factor is written")
    parser.add_argument("--late-factor", type=float, default=2.0)
    parser.add_argument("--early-spef", help="the bound's early parasitics, named as --late-spef; without it the"
                        " early side reads every coupling at zero")
    parser.add_argument("--bound-reports", help="folder of the signal integrity check's timing reports, whose worst"
                        " slacks under the bound must match")
    parser.add_argument("--windows", help="switching windows, named as --late-spef;"
                        " without it every neighbour is counted and aligned freely")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--cap-minutes", type=float, default=25.0, help="stages not simulated by then are left out")
    args = parser.parse_args()
    if args.jobs < 1 or args.paths < 1:
        parser.error("--jobs and --paths must be positive")
    started = time.time()
    deadline = started + 60 * args.cap_minutes
    for name in ("def_file", "views", "spef_dir", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    timing = os.path.join(args.out, "timing")
    os.makedirs(timing, exist_ok=True)
    for stale in ("xtalk_delay_sim.rpt", "xtalk_delay_sim.json"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    try:
        # Timer: the worst paths under the bound and the same paths quiet
        runs = []
        late = {}
        for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
            spef = os.path.join(args.spef_dir, CORNER_FILES[corner] + ".spef")
            if not os.path.exists(spef):
                raise InputError("no SPEF %s" % spef)
            names = {"mode": args.mode, "corner": corner, "corner_name": CORNER_FILES[corner]}
            if args.late_spef:
                late[corner] = os.path.abspath(args.late_spef.format(**names))
            elif corner not in late:
                late[corner] = os.path.join(timing, "%s_couplings_x%g.spef" % (CORNER_FILES[corner], args.late_factor))
                scaled_copy(spef, late[corner], args.late_factor)
            if not os.path.exists(late[corner]):
                raise InputError("no late parasitics %s" % late[corner])
            early = os.path.abspath(args.early_spef.format(**names)) if args.early_spef else ""
            if early and not os.path.exists(early):
                raise InputError("no early parasitics %s" % early)
            runs.append({"check": check, "corner": corner, "spef": spef, "spef_late": late[corner], "spef_early": early,
                         "prefix": os.path.join(timing, "%s_%s_%s" % (args.mode, corner, check))})
        run_timer(args, runs)
        timer_done = time.time()

        checks = []
        for run in runs:
            check = {"check": run["check"], "corner": run["corner"], "stages": {}, "paths": []}
            listed = read_report(run["prefix"] + "_signoff.rpt")
            bound = read_report(run["prefix"] + "_bound.rpt")
            quiet = read_report(run["prefix"] + "_quiet.rpt")
            if not len(listed) == len(bound) == len(quiet) == args.paths:
                raise InputError("%s: %d paths listed, %d traced under the bound and %d quiet, %d asked for" % (
                    run["prefix"], len(listed), len(bound), len(quiet), args.paths))
            if args.bound_reports:
                signoff = os.path.join(args.bound_reports, "%s_%s_bound_%s.rpt" % (args.mode, run["corner"],
                                                                                    run["check"]))
                if not os.path.exists(signoff):
                    raise InputError("no report %s" % signoff)
                worst = min(path["slack"] for path in read_report(signoff))
                if abs(worst - listed[0]["slack"]) > 0.0005:
                    raise InputError("worst %s slack under the bound %.4f ns here, %.4f ns in %s" % (
                        run["check"], listed[0]["slack"], worst, signoff))
            keys = {}
            for number, (late_path, quiet_path) in enumerate(zip(bound, quiet), 1):
                bound_stages = stages_of(late_path, run["check"], run["prefix"] + "_bound.rpt")
                quiet_stages = stages_of(quiet_path, run["check"], run["prefix"] + "_quiet.rpt")
                if [stage_key(stage) for stage in bound_stages] != [stage_key(stage) for stage in quiet_stages]:
                    raise InputError("%s: path %d runs through other pins or edges quiet" % (run["prefix"], number))
                if [stage_key(stage) for stage in stages_of(listed[number - 1], run["check"], run["prefix"])] != \
                        [stage_key(stage) for stage in bound_stages]:
                    raise InputError("%s: path %d is traced through other pins or edges" % (run["prefix"], number))
                path = {"number": number, "start": late_path["start"], "end": late_path["end"],
                        "slack": listed[number - 1]["slack"], "bound": bound_stages,
                        "quiet": quiet_stages, "stage_numbers": []}
                for late_stage, quiet_stage in zip(bound_stages, quiet_stages):
                    key = stage_key(late_stage) + (round(late_stage["source"]["slew"], 4),
                                                   round(quiet_stage["source"]["slew"], 4))
                    if key not in keys:
                        keys[key] = {"bound": late_stage, "quiet": quiet_stage, "uses": []}
                    keys[key]["uses"].append({"path": number, "part": late_stage["part"]})
                    path["stage_numbers"].append(key)
                check["paths"].append(path)
            check["keys"] = keys
            checks.append(check)

        # Stage circuits from the SPEF of each corner
        spefs = {}
        for check, run in zip(checks, runs):
            corner = check["corner"]
            if corner not in spefs:
                spefs[corner] = read_spef(run["spef"])
            spef = spefs[corner]
            loads, edges, clocks = read_nets(run["prefix"] + "_nets.tsv")
            windows = None
            if args.windows:
                source = args.windows.format(mode=args.mode, corner=corner, corner_name=CORNER_FILES[corner])
                if not os.path.exists(source):
                    raise InputError("no switching windows %s" % source)
                windows = read_windows(source)
            masters = {CLOCK_PORT_CELL, INPUT_PORT_CELL}
            for entry in check["keys"].values():
                cell = entry["bound"]["driver"]["cell"]
                if cell.startswith("sky130_fd_sc_hd__"):
                    masters.add(cell)
            pins, copies = read_subckts(masters)
            liberty = read_liberty(corner, masters)
            cells = {master: Cell(master, pins[master], liberty[master], copies.get(master)) for master in masters}
            receivers = {cell for pins_of_net in loads.values() for cell, _ in pins_of_net.values()}
            liberty_caps = read_pin_caps(corner, {cell for cell in receivers if cell.startswith("sky130_fd_sc_hd__")})
            numbers = {}
            references = {}
            for number, (key, entry) in enumerate(check["keys"].items(), 1):
                stage = Stage(number, key, entry, spef, cells, liberty_caps, loads, edges, windows, corner)
                stage.uses = entry["uses"]
                stage.check = "%s %s" % (check["check"], corner)
                stage.bound_shift = (entry["bound"]["delay"] - entry["quiet"]["delay"]) if stage.side == "late" \
                    else (entry["quiet"]["delay"] - entry["bound"]["delay"])
                if not stage.problem:
                    stage.plan()
                check["stages"][number] = stage
                numbers[key] = number
                clock = entry["bound"]["clock"]
                references[number] = {"time": entry["bound"]["source"]["time"], "clocks": [clock] if clock else [],
                                      "period": clocks.get(clock, 0.0)}
            for path in check["paths"]:
                path["stage_numbers"] = [numbers[key] for key in path["stage_numbers"]]
            folder = os.path.join(args.out, "sim_%s_%s" % (check["check"], corner))
            os.makedirs(folder, exist_ok=True)
            check["folder"] = folder
            check["references"] = references
        del spefs

        # Side inputs of the multi-input drivers, then the stage decks
        sides = [write_side_deck([stage for stage in check["stages"].values() if not stage.problem],
                                 check["corner"], check["folder"]) for check in checks]
        sides = [deck for deck in sides if deck]
        run_decks(sides, args.jobs, deadline)
        for deck in sides:
            if deck.get("problem"):
                raise InputError(deck["problem"])
            choose_side_inputs(deck)
        for check in checks:
            simulated = [stage for stage in check["stages"].values() if not stage.problem]
            check["decks"] = write_decks(simulated, check["corner"], check["folder"], check["references"], args.jobs)
        decks_done = time.time()

        # Simulation of both checks' decks together, the largest first
        decks = [(check, deck) for check in checks for deck in check["decks"]]
        decks.sort(key=lambda item: -item[1]["nodes"] * item[1]["stop"])
        run_decks([deck for _, deck in decks], args.jobs, deadline)
        simulation_done = time.time()
        for check, deck in decks:
            if deck.get("problem"):
                for stage in deck["stages"]:
                    stage.problem = deck["problem"]
                continue
            values = read_measures(deck)
            for stage in deck["stages"]:
                stage.problem = stage.judge(values)
    except (InputError, OSError, subprocess.SubprocessError) as error:
        fail(str(error))

    misses = judge_paths(checks)
    timings = {"timer": timer_done - started, "decks": decks_done - timer_done,
               "simulation": simulation_done - decks_done, "total": time.time() - started}
    lines = report_lines(args, checks, misses, timings)
    with open(os.path.join(args.out, "xtalk_delay_sim.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "xtalk_delay_sim.json"), "w") as handle:
        json.dump(results_json(checks, misses), handle, indent=1)
        handle.write("\n")
    for check in checks:
        for path in check["paths"]:
            print("xtalk delay: %s %s path %d to %s: simulated %.4f ns, bound %.4f ns%s" % (
                check["check"], check["corner"], path["number"], path["end"], path["sim_sum"], path["bound_sum"],
                "" if path["passed"] else " (not passed)"))
    for miss in misses:
        print("xtalk delay: miss: " + miss)
    print("xtalk delay: %s, report %s" % ("PASS" if not misses else "FAIL",
                                         os.path.join(args.out, "xtalk_delay_sim.rpt")))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
