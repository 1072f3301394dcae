#!/usr/bin/env python3
# ==============================================================================
# glitch_sim.py : crosstalk glitch simulation of extracted victim nets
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

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
MODELS = os.path.join(PDK, "libs.tech", "combined", "sky130.lib.spice")
CELLS = os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "spice", "sky130_fd_sc_hd.spice")
CELL_LIB = os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "lib")

CORNERS = {
    "ss": {"library": "sky130_fd_sc_hd__ss_100C_1v60", "models": "ss", "temperature": 100, "supply": 1.60},
    "ff": {"library": "sky130_fd_sc_hd__ff_n40C_1v95", "models": "ff", "temperature": -40, "supply": 1.95},
}

# Driving cells of the constraints for top-level inputs
CLOCK_PORTS = ("core_clk", "tdm_bclk", "pclk")
CLOCK_PORT_CELL = "sky130_fd_sc_hd__clkbuf_4"
INPUT_PORT_CELL = "sky130_fd_sc_hd__buf_4"
OUTPUT_PORT_LOAD_FF = 20.0
RECEIVER_LOAD_FF = 5.0

SUPPLY_PINS = {"VPWR": "vpwr", "VPB": "vpwr", "VGND": "0", "VNB": "0"}
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")

# ==============================================================================
# Timeline (ns)
# ==============================================================================

# The victim passes through both edges before it settles at its held level,
# so that receivers clocked or reset by it start from a known state.
# Receivers with their own clock are then loaded by one pulse, and the data
# of receivers clocked by the victim is turned over, so that a glitch that
# clocks them shows as a flip.
SETUP_RAMP = 0.05
PRELOAD = 0.2
PHASES = (1.5, 3.0, 4.5)
PULSE = 0.4
DATA_LEAD = 0.5
LOAD = 6.0
TURN = 7.0
EDGE = 8.0
DIRECT_AGGRESSORS = True
DECAY = 4.0
# A 10 ps step limit and the simulator's own tolerances moved no peak by
# 0.1 mV against 2 ps and reltol 1e-4 on a scan_en victim, in a fifth of
# the time (run xtalk-16d). With the aggressor ramps on the ladder below,
# 50 ps moved no peak of net194 at ff by 1 uV against 10 ps and took 852
# time points instead of 1,794.
STEP_PS = 5.0
MAX_STEP_PS = 50.0

# Each aggressor's ramp is shortened to the next step down a ladder of 2%
# steps, and the aggressors on one step share one source. Every distinct
# ramp end is a breakpoint after which the simulator restarts from a small
# step, and net194's 716 ends within 0.5 ns took 4,860 time points. A faster
# ramp can only raise the peak. With the 50 ps limit above, every receiver's
# peak of the 123 nets simulated at ff on the release 1.6 layout rose by 0.2
# to 4.9 mV against exact ramps at 10 ps.
RAMP_LADDER = 1.02

# Checks on the simulated waves, as shares of the supply
HELD_TOLERANCE = 0.05
DECAYED = 0.02
RAIL_TOLERANCE = 0.10


class InputError(Exception):
    pass


# ==============================================================================
# SPEF
# ==============================================================================

UNITS = {"*C_UNIT": {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6},
         "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    __slots__ = ("key", "total", "pins", "ground", "couplings", "resistors", "line")

    def __init__(self, key, total, line):
        self.key = key
        self.total = total
        self.pins = []
        self.ground = []
        self.couplings = []
        self.resistors = []
        self.line = line


def read_spef(path):
    names = {}
    nets = {}
    scale = {}
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            try:
                if net is not None:
                    if section in ("*CAP", "*RES") and head.isdigit():
                        value = float(words[-1])
                        if not 0 <= value < 1e30:
                            raise ValueError
                        if section == "*CAP" and len(words) == 3:
                            net.ground.append((words[1], value * scale["*C_UNIT"]))
                        elif section == "*CAP" and len(words) == 4:
                            net.couplings.append((words[1], words[2], value * scale["*C_UNIT"]))
                        elif section == "*RES" and len(words) == 4:
                            net.resistors.append((words[1], words[2], value * scale["*R_UNIT"]))
                        else:
                            raise ValueError
                    elif section == "*CONN" and head in ("*P", "*I") and len(words) >= 3:
                        pin = {"kind": head, "node": words[1], "direction": words[2], "cell": None}
                        rest = words[3:]
                        while rest:
                            if rest[0] == "*D" and len(rest) >= 2:
                                pin["cell"] = rest[1]
                                rest = rest[2:]
                            elif rest[0] == "*C" and len(rest) >= 3:
                                float(rest[1]), float(rest[2])
                                rest = rest[3:]
                            elif rest[0] == "*L" and len(rest) >= 2:
                                float(rest[1])
                                rest = rest[2:]
                            elif rest[0] == "*S" and len(rest) >= 3:
                                float(rest[1]), float(rest[2])
                                rest = rest[3:]
                            else:
                                raise ValueError
                        if pin["direction"] not in ("I", "O", "B"):
                            raise ValueError
                        net.pins.append(pin)
                    elif head == "*CONN" and section is None and len(words) == 1:
                        section = head
                    elif head == "*CAP" and section == "*CONN" and len(words) == 1:
                        section = head
                    elif head == "*RES" and section in ("*CONN", "*CAP") and len(words) == 1:
                        section = head
                    elif head == "*END" and len(words) == 1:
                        nets[net.key] = net
                        net = None
                        section = "nets"
                    else:
                        raise ValueError
                elif head == "*D_NET" and len(words) == 3 and section in ("nets", "*PORTS", "*NAME_MAP", "header"):
                    if words[1] in nets:
                        raise InputError(f"{path}:{number}: net {words[1]} given twice")
                    net = Net(words[1], float(words[2]) * scale["*C_UNIT"], number)
                    section = None
                elif section == "header" and head in HEADER_KEYS:
                    pass
                elif section == "header" and head in UNITS and len(words) == 3:
                    scale[head] = float(words[1]) * UNITS[head][words[2].upper()]
                elif head in ("*NAME_MAP", "*PORTS") and len(words) == 1 and section in ("header", "*NAME_MAP"):
                    section = head
                elif head in ("*POWER_NETS", "*GROUND_NETS") and section != "nets":
                    pass
                elif section == "*NAME_MAP" and len(words) == 2 and re.match(r"^\*[0-9]+$", head):
                    names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if net is not None or section != "nets":
        raise InputError(f"{path} is cut short")
    for unit in UNITS:
        if unit not in scale:
            raise InputError(f"{path}: no {unit}")

    # Every net's total matches its own capacitors (to the six digits written)
    for net in nets.values():
        total = sum(value for _, value in net.ground) + sum(value for _, _, value in net.couplings)
        if abs(total - net.total) > 1e-5 * net.total + 1e-21:
            raise InputError(f"{path}:{net.line}: net {names.get(net.key, net.key)} totals {net.total * 1e15:.4f} fF,"
                             f" its capacitors sum to {total * 1e15:.4f} fF")
    return Parasitics(path, names, nets)


class Parasitics:
    def __init__(self, path, names, nets):
        self.path = path
        self.names = names
        self.nets = nets
        self.owner = {}
        for net in nets.values():
            for pin in net.pins:
                node = pin["node"]
                if pin["kind"] == "*P" and node in names:
                    node = names[node]
                if node in self.owner:
                    raise InputError(f"{path}: pin {node} is on nets {self.net_name(self.owner[node])} and"
                                     f" {self.net_name(net.key)}")
                self.owner[node] = net.key
        self.by_name = {}
        for key in nets:
            self.by_name[unescape(names.get(key, key))] = key

    def net_name(self, key):
        return unescape(self.names.get(key, key))

    def pin_name(self, node):
        instance, _, pin = node.partition(":")
        return f"{unescape(self.names.get(instance, instance))}/{pin}"

    def node_net(self, node):
        if node in self.owner:
            return self.owner[node]
        if node in self.names and self.names[node] in self.owner:
            return self.owner[self.names[node]]
        prefix, colon, _ = node.partition(":")
        if colon and prefix in self.nets:
            return prefix
        raise InputError(f"{self.path}: node {node} lies on no net")

    def lookup(self, name):
        key = self.by_name.get(name) or self.by_name.get(unescape(name))
        if key is None:
            raise InputError(f"net {name} is not in {self.path}")
        return key


# ==============================================================================
# Victims
# ==============================================================================

def read_victims(path):
    with open(path) as handle:
        try:
            victims = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    if not isinstance(victims, list) or not victims:
        raise InputError(f"{path}: expected a list of victims")
    for index, victim in enumerate(victims):
        label = f"{path}: victim {index}"
        if not isinstance(victim, dict) or not {"net", "held", "slews"} <= set(victim) <= {"net", "held", "slews", "quiet"}:
            raise InputError(f"{label}: expected the keys net, held and slews, and quiet at most besides")
        if not isinstance(victim.get("quiet", []), list):
            raise InputError(f"{label}: quiet must list the coupled nets that hold still")
        if not isinstance(victim["net"], str) or victim["held"] not in ("low", "high"):
            raise InputError(f"{label}: net must be a name and held low or high")
        if not isinstance(victim["slews"], dict):
            raise InputError(f"{label}: slews must map aggressor nets to ns")
        for name, slew in victim["slews"].items():
            if isinstance(slew, bool) or not isinstance(slew, (int, float)) or not slew > 0:
                raise InputError(f"{label}: slew of {name} must be a positive number of ns")
    return victims


# ==============================================================================
# Cells
# ==============================================================================

# The kit netlist writes the antenna diode's area and perimeter without their
# unit suffixes (4.347e+11 for 4.347e+11p), which the simulator reads as a
# diode 1e12 times its size that pins the victim at its start level. Such a
# cell gets its own copy in the deck with the suffixes put back.
DIODE_SCALES = {"area": 1e-12, "perim": 1e-6, "pj": 1e-6}


def read_subckts(masters):
    """Ports of each cell, and a corrected copy of any cell whose diode sizes lack their suffixes"""
    pins = {}
    copies = {}
    master = None
    with open(CELLS) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[0].lower() == ".subckt" and words[1] in masters:
                master = words[1]
                pins[master] = words[2:]
                body = []
                fixed = False
            elif master and words and words[0].lower() == ".ends":
                if fixed:
                    copies[master] = (f"{master}_sized", body)
                master = None
            elif master and words:
                for position, word in enumerate(words):
                    name, equals, value = word.partition("=")
                    if equals and name.lower() in DIODE_SCALES and re.match(r"^[0-9.eE+-]+$", value):
                        words[position] = f"{name}={float(value) * DIODE_SCALES[name.lower()]:.6g}"
                        fixed = True
                body.append(" ".join(words))
    for master in masters:
        if master not in pins:
            raise InputError(f"{master}: no cell netlist in {CELLS}")
    return pins, copies


# ==============================================================================
# Models
# ==============================================================================

# The kit's models put 48 size bins inside each transistor's subcircuit, and
# the simulator copies every bin into each instance, which took 188 s of
# net194's 195 s at ff before the first time step. Each run therefore reads
# a copy of the corner's model section in which the transistor subcircuits
# keep only the bins that contain a size of the cells in its decks. The bins
# that remain stay in the kit's order, so every transistor selects the bin
# that it did before, and the results are the same to the last digit. The
# simulator's HSPICE mode also drops the unused bins, but it evaluates the
# models differently and moved the on-current of inv_1's pull-up by 2%.
FET_MODELS = os.path.join(PDK, "libs.tech", "combined", "continuous", "models_fet.spice")
SIZE_SCALE = 1e-6
SIZE_UNITS = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}
BIN_TOLERANCE = 1e-3


def fet_sizes(masters):
    """Length and width (m) of every transistor in the given cells, by device"""
    sizes = {}
    master = None
    with open(CELLS) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[0].lower() == ".subckt":
                master = words[1] if words[1] in masters else None
            elif words and words[0].lower() == ".ends":
                master = None
            elif master and words and words[0][0] in "Xx":
                device = next((word for word in words if word.startswith("sky130_fd_pr__")), None)
                values = dict(word.split("=", 1) for word in words if "=" in word)
                if device is None or not {"l", "w"} <= set(values):
                    continue
                size = []
                for key in ("l", "w"):
                    match = re.match(r"^([0-9.eE+-]+?)([munp]?)$", values[key])
                    if not match:
                        raise InputError(f"{master}: unparsed size {key}={values[key]}")
                    size.append(float(match.group(1)) * SIZE_UNITS[match.group(2)] * SIZE_SCALE)
                sizes.setdefault(device, set()).add(tuple(size))
    return sizes


def write_models(section, sizes, folder):
    """The kit's model section with the transistor bins cut to the given sizes; its path"""
    def holds(bounds, length, width):
        return (bounds["lmin"] * (1 - BIN_TOLERANCE) <= length <= bounds["lmax"] * (1 + BIN_TOLERANCE)
                and bounds["wmin"] * (1 - BIN_TOLERANCE) <= width <= bounds["wmax"] * (1 + BIN_TOLERANCE))

    lines = open(FET_MODELS).read().splitlines()
    kept = []
    device = None
    selectable = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == [".subckt"]:
            device = words[1]
        elif words[:1] == [".ends"]:
            device = None
        if device not in sizes or words[:1] != [".model"]:
            kept.append(lines[index])
            index += 1
            continue

        # A card runs on through its continuation lines and any comments among them
        end = index + 1
        while end < len(lines) and (lines[end][:1] in ("+", "*") or not lines[end].strip()):
            end += 1
        card = " ".join(lines[index:end])
        bounds = {key.lower(): float(value) for key, value in
                  re.findall(r"\b([lw]m(?:in|ax))\s*=\s*([0-9.eE+-]+)", card, re.I)}
        if len(bounds) != 4 or any(holds(bounds, *size) for size in sizes[device]):
            kept.extend(lines[index:end])
            selectable[device] = selectable.get(device, 0) + 1
        index = end
    for device in sizes:
        if any(line.split()[:2] == [".subckt", device] for line in lines) and not selectable.get(device):
            raise InputError(f"{FET_MODELS}: no bin of {device} holds the cells' sizes")
    fets = os.path.join(folder, f"models_fet_{section}.spice")
    with open(fets, "w") as handle:
        handle.write("\n".join(kept) + "\n")

    # The corner's section of the library, with every file named in full
    base = os.path.dirname(MODELS)
    body = None
    with open(MODELS) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == [".lib", section]:
                body = []
            elif body is not None and words[:1] == [".endl"]:
                break
            elif body is not None and words[:1] == [".include"] and len(words) == 2:
                target = os.path.join(base, words[1])
                body.append(f".include {fets if target == FET_MODELS else target}\n")
            elif body is not None:
                body.append(line)
    if not body or not any(fets in line for line in body):
        raise InputError(f"{MODELS}: no section {section} that includes {FET_MODELS}")
    models = os.path.join(folder, f"models_{section}.spice")
    with open(models, "w") as handle:
        handle.writelines(body)
    return models


def groups(text, start, end):
    """(head, body_start, body_end) of every group directly inside text[start:end]"""
    depth = 0
    head_start = start
    position = start
    pattern = re.compile(r'[{};"]')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        position = match.end()
        character = match.group()
        if character == '"':
            position = text.index('"', position) + 1
        elif character == "{":
            if depth == 0:
                head = text[head_start:match.start()].strip()
                body_start = position
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                yield head, body_start, match.start()
                head_start = position
            if depth < 0:
                return
        elif depth == 0:
            head_start = position


def group_end(text, start):
    """Index of the brace that closes the group whose body starts at start"""
    depth = 1
    pattern = re.compile(r'[{}"]')
    position = start
    while depth:
        match = pattern.search(text, position)
        if not match:
            raise InputError("a Liberty group is not closed")
        position = match.end()
        if match.group() == '"':
            position = text.index('"', position) + 1
        else:
            depth += 1 if match.group() == "{" else -1
    return position - 1


def read_liberty(corner, masters):
    path = os.path.join(CELL_LIB, CORNERS[corner]["library"] + ".lib")
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master in masters:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(master), text)
        if not match:
            raise InputError(f"{path}: no cell {master}")
        end_of_cell = group_end(text, match.end())
        cell = {"pins": {}, "sequential": False}
        for head, start, end in groups(text, match.end(), end_of_cell):
            kind = head.split("(")[0].strip()
            if kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell["sequential"] = True
            elif kind == "pin":
                name = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', head).group(1)
                body = text[start:end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?\s*;', body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"\s*;', body)
                cell["pins"][name] = {"direction": direction.group(1) if direction else None,
                                      "function": function.group(1) if function else None}
        if re.search(r"clock_gating_integrated_cell\s*:", text[match.end():end_of_cell]):
            cell["sequential"] = True
        cells[master] = cell
    return cells


OPERATORS = {"!": "not", "&": "and", "*": "and", "|": "or", "+": "or", "(": "(", ")": ")", "0": "False",
             "1": "True"}


def parse_function(text, inputs):
    """A Liberty function of the inputs as a predicate (! & * | + and parentheses, as the kit writes them)"""
    words = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", text):
        if token in inputs:
            words.append(f"values[{token!r}]")
        elif token in OPERATORS:
            words.append(OPERATORS[token])
        else:
            raise InputError(f"unparsed function {text}")
    try:
        code = compile(" ".join(words), text, "eval")
    except SyntaxError:
        raise InputError(f"unparsed function {text}")
    return lambda values: bool(eval(code, {"__builtins__": {}}, {"values": values}))


class Cell:
    """A kit cell with its pins sorted into inputs, outputs, supplies and their roles"""

    def __init__(self, master, pins, liberty, copy=None):
        self.master = master
        self.pins = pins
        self.instance = copy[0] if copy else master
        self.copy = copy
        self.inputs = []
        self.outputs = []
        for pin in pins:
            if pin in SUPPLY_PINS:
                continue
            entry = liberty["pins"].get(pin)
            if entry is None or entry["direction"] not in ("input", "output"):
                raise InputError(f"{master}: pin {pin} is neither a supply nor a Liberty input or output")
            (self.inputs if entry["direction"] == "input" else self.outputs).append(pin)
        self.functions = {}
        if "DIODE" in self.inputs and len(self.inputs) == 1 and not self.outputs:
            self.kind = "diode"
        elif not liberty["sequential"]:
            self.kind = "logic"
            for pin in self.outputs:
                text = liberty["pins"][pin]["function"]
                if text is None:
                    raise InputError(f"{master}: output {pin} has no function")
                self.functions[pin] = parse_function(text, self.inputs)
        elif "GCLK" in self.outputs:
            self.kind = "gate"
        elif "CLK" in self.inputs or "CLK_N" in self.inputs:
            self.kind = "flop"
        elif "GATE" in self.inputs or "GATE_N" in self.inputs:
            self.kind = "latch"
        else:
            raise InputError(f"{master}: a sequential cell of no known kind")
        if self.kind in ("gate", "flop", "latch"):
            known = set(CLOCK_PINS) | {"D", "DE", "SCD", "SCE", "RESET_B", "SET_B"}
            unknown = [pin for pin in self.inputs if pin not in known]
            unknown += [pin for pin in self.outputs if pin not in ("Q", "Q_N", "GCLK")]
            if unknown:
                raise InputError(f"{master} cannot be held: no setting for pins {' '.join(unknown)}")

    def sensitizing(self, moving, output=None):
        """Fixed values of the other inputs that pass the moving inputs, all at one level, to an output"""
        others = [pin for pin in self.inputs if pin not in moving]
        outputs = [output] if output else self.outputs
        for values in itertools.product((False, True), repeat=len(others)):
            fixed = dict(zip(others, values))
            for pin in outputs:
                low = self.functions[pin](dict(fixed, **{name: False for name in moving}))
                high = self.functions[pin](dict(fixed, **{name: True for name in moving}))
                if low != high:
                    return fixed, pin, high
        return None


# ==============================================================================
# Stimuli
# ==============================================================================

def levels(changes, supply):
    """PWL from (time ns, logic level) pairs, each change ramped over SETUP_RAMP"""
    level = changes[0][1]
    points = [(0.0, level)]
    for when, value in changes[1:]:
        if value != level:
            points += [(when, level), (when + SETUP_RAMP, value)]
            level = value
    return "pwl(" + " ".join(f"{when:.4f}n {supply if value else 0}" for when, value in points) + ")"


def victim_sequence(held):
    """The victim's levels from the start: both edges, then the held level"""
    high = held == "high"
    return [(0.0, not high), (PHASES[0], high), (PHASES[1], not high), (PHASES[2], high)]


def pulses(times, active_low=False):
    changes = [(0.0, active_low)]
    for when in times:
        changes += [(when, not active_low), (when + PULSE, active_low)]
    return changes


def hold_driver(cell, output, held):
    """Stimulus per input pin that takes the driver's output through the victim sequence"""
    sequence = victim_sequence(held)
    stimulus = {}
    if cell.kind == "logic":
        order = sorted(cell.inputs, key=lambda pin: pin != "A")
        for moving in order:
            found = cell.sensitizing([moving], output)
            if found:
                fixed, _, rising = found
                stimulus = {pin: [(0.0, value)] for pin, value in fixed.items()}
                stimulus[moving] = [(when, value == rising) for when, value in sequence]
                return stimulus, f"{moving} moving, " + (", ".join(f"{pin}={int(value)}" for pin, value in
                                                                    sorted(fixed.items())) or "no other input")
        raise InputError(f"driver cell {cell.master} cannot be held: no input reaches {output}")
    if cell.kind == "gate" and output == "GCLK":
        stimulus["CLK"] = sequence
        stimulus["GATE"] = [(0.0, True)]
        if "SCE" in cell.inputs:
            stimulus["SCE"] = [(0.0, False)]
        return stimulus, "CLK moving, GATE=1, SCE=0"
    if cell.kind == "flop" and output in ("Q", "Q_N"):
        invert = output == "Q_N"
        captures = [PRELOAD] + list(PHASES)
        values = [value != invert for _, value in sequence]
        data = [(0.0, values[0])] + [(when - DATA_LEAD, value) for when, value in zip(captures[1:], values[1:])]
        for pin in cell.inputs:
            if pin == "D":
                stimulus[pin] = data
            elif pin in ("CLK", "CLK_N"):
                stimulus[pin] = pulses(captures, active_low=pin == "CLK_N")
            elif pin in ("RESET_B", "SET_B", "DE"):
                stimulus[pin] = [(0.0, True)]
            elif pin in ("SCE", "SCD"):
                stimulus[pin] = [(0.0, False)]
        return stimulus, "loaded through D by clock pulses, resets released, SCE=0"
    if cell.kind == "latch" and output in ("Q", "Q_N"):
        invert = output == "Q_N"
        for pin in cell.inputs:
            if pin == "D":
                stimulus[pin] = [(when, value != invert) for when, value in sequence]
            elif pin == "GATE":
                stimulus[pin] = [(0.0, True)]
            elif pin == "GATE_N":
                stimulus[pin] = [(0.0, False)]
            else:
                stimulus[pin] = [(0.0, True)]
        return stimulus, "transparent, D moving"
    raise InputError(f"driver cell {cell.master} (pin {output}) cannot be held")


def hold_receiver(cell, pins, held):
    """Stimulus per other input pin of a receiver whose pins on the victim are given"""
    level = held == "high"
    stimulus = {}
    if cell.kind == "diode":
        return stimulus, "antenna diode"
    if cell.kind == "logic":
        found = cell.sensitizing(pins)
        if not found:
            raise InputError(f"{cell.master}: {' '.join(pins)} reach no output")
        fixed, _, _ = found
        stimulus = {name: [(0.0, value)] for name, value in fixed.items()}
        return stimulus, (", ".join(f"{name}={int(value)}" for name, value in sorted(fixed.items()))
                          or "single input")
    if cell.kind == "gate":
        for name in cell.inputs:
            if name not in pins:
                stimulus[name] = [(0.0, "CLK" in pins and name == "GATE")]
        return stimulus, "GATE=1, SCE=0" if "CLK" in pins else "CLK low, other enable 0"

    # Flip-flops and latches: clock low and resets released, data chosen so
    # that a glitch through the selected path shows at the output
    clocked = any(pin in CLOCK_PINS for pin in pins)
    state = False if clocked else True if "RESET_B" in pins else False if "SET_B" in pins else level
    scan = "SCE" in pins and level
    enabled = level if "DE" in pins else True
    for name in cell.inputs:
        if name in pins:
            continue
        if name in CLOCK_PINS:
            stimulus[name] = pulses([LOAD])
        elif name in ("RESET_B", "SET_B"):
            stimulus[name] = [(0.0, True)]
        elif name == "SCE":
            stimulus[name] = [(0.0, scan)]
        elif name == "DE":
            stimulus[name] = [(0.0, enabled)]
        elif name in ("D", "SCD"):
            selected = (name == "SCD") == scan and enabled
            value = state if selected else not state
            stimulus[name] = [(0.0, value)] + ([(TURN, not value)] if clocked else [])
    if clocked:
        return stimulus, f"loaded {int(state)} by the victim's edges, data then turned to {int(not state)}"
    return stimulus, f"clock low, selected data {int(state)}" + (" on the scan path" if scan else "")


# ==============================================================================
# Deck
# ==============================================================================

class NodeNames(dict):
    """SPEF node to simulator node, lower case and unique"""

    def __init__(self):
        super().__init__()
        self.used = set()

    def __call__(self, node):
        if node not in self:
            name = "n_" + re.sub(r"[^a-z0-9_]", "_", node.lstrip("*").lower())
            if name in self.used:
                name += f"_{len(self)}"
            self.used.add(name)
            self[node] = name
        return self[node]


def check_connected(spef, net, driver_node):
    links = {}
    for first, second, _ in net.resistors:
        links.setdefault(first, []).append(second)
        links.setdefault(second, []).append(first)
    reached = {driver_node}
    waiting = [driver_node]
    while waiting:
        for other in links.get(waiting.pop(), []):
            if other not in reached:
                reached.add(other)
                waiting.append(other)
    nodes = {node for node, _ in net.ground} | set(links) | {pin["node"] for pin in net.pins}
    nodes |= {node for first, second, _ in net.couplings for node in (first, second)
              if spef.node_net(node) == net.key}
    loose = sorted(nodes - reached)
    if loose:
        raise InputError(f"net {spef.net_name(net.key)}: {len(loose)} nodes ({', '.join(loose[:3])}) have no"
                         f" resistive path to the driver")


def driver_of(spef, net):
    drivers = [pin for pin in net.pins if (pin["kind"] == "*I" and pin["direction"] == "O")
               or (pin["kind"] == "*P" and pin["direction"] == "I")]
    if len(drivers) != 1:
        raise InputError(f"net {spef.net_name(net.key)} has {len(drivers)} drivers, one is needed")
    return drivers[0]


def port_name(spef, pin):
    return unescape(spef.names.get(pin["node"], pin["node"]))


def instance_lines(cell, nodes, prefix, stimulus, sources):
    """The cell's instance line, its outputs loaded, and its held inputs queued as sources"""
    lines = []
    outputs = []
    order = []
    for pin in cell.pins:
        if pin in SUPPLY_PINS:
            order.append(SUPPLY_PINS[pin])
        elif pin in nodes:
            order.append(nodes[pin])
        elif pin in cell.outputs:
            order.append(f"{prefix}_{pin.lower()}")
            lines.append(f"c{prefix}_{pin.lower()} {order[-1]} 0 {RECEIVER_LOAD_FF}f")
            outputs.append(order[-1])
        else:
            order.append(f"{prefix}_{pin.lower()}")
            sources.append((order[-1], stimulus[pin]))
    lines.append(f"x{prefix} {' '.join(order)} {cell.instance}")
    return lines, outputs


def victim_couplings(spef, key):
    """Couplings of the victim by aggressor, those inside the victim, and nets with zero values only"""
    couplings = {}
    internal = []
    zero = set()
    for first, second, value in spef.nets[key].couplings:
        owners = (spef.node_net(first), spef.node_net(second))
        if owners == (key, key):
            internal.append((first, second, value))
        elif owners[0] == key:
            couplings.setdefault(owners[1], []).append((first, second, value))
        elif owners[1] == key:
            couplings.setdefault(owners[0], []).append((second, first, value))
        else:
            raise InputError(f"net {spef.net_name(key)}: a coupling {first} {second} touches neither of its nodes")
    for other in list(couplings):
        if not any(value > 0 for _, _, value in couplings[other]):
            zero.add(other)
            del couplings[other]
    return couplings, internal, zero


def ladder_ramp(slew):
    """Full ramp (ns) of a 20% to 80% slew, rounded down to a step of the ladder"""
    return RAMP_LADDER ** math.floor(math.log(slew / 0.6) / math.log(RAMP_LADDER))


def aggressor_lines(spef, key, other, number, slew, rising, supply, node_name, sources):
    aggressor = spef.nets[other]
    name = spef.net_name(other)
    source = driver_of(spef, aggressor)
    check_connected(spef, aggressor, source["node"])
    mirrored = sorted(entry for entry in aggressor.couplings
                      if key in (spef.node_net(entry[0]), spef.node_net(entry[1])) and entry[2] > 0)
    given = sorted(entry for entry in spef.nets[key].couplings
                   if other in (spef.node_net(entry[0]), spef.node_net(entry[1])) and entry[2] > 0)
    if mirrored != given:
        raise InputError(f"couplings of {spef.net_name(key)} to {name} differ between the two nets' sections")

    # Each neighbour's coupled nodes all follow its driver pin's ramp at
    # once. Its own wire would slow the edge towards its far end, so the
    # ideal ramp at every node is a bound, and the deck then holds the
    # victim's network alone.
    if DIRECT_AGGRESSORS:
        start, end = (0, supply) if rising else (supply, 0)
        ramp = ladder_ramp(slew)
        node = f"ramp{round(ramp * 1e6)}"
        lines = ["", f"* aggressor {name}, slew {slew} ns, ramp {ramp:.5f} ns at every coupled node"]
        if node not in sources:
            sources.add(node)
            lines.append(f"v{node} {node} 0 pwl(0 {start} {EDGE}n {start} {EDGE + ramp:.5f}n {end})")
        driver = port_name(spef, source) if source["kind"] == "*P" else spef.pin_name(source["node"])
        return lines, {"net": name, "slew_ns": slew, "ramp_ns": ramp, "driver": driver, "grounded_ff": 0.0,
                       "node": node}

    lines = ["", f"* aggressor {name}, slew {slew} ns"]
    for count, (first, second, value) in enumerate(aggressor.resistors, 1):
        lines.append(f"ra{number}_{count} {node_name(first)} {node_name(second)} {value:.6g}")
    for count, (node, value) in enumerate(aggressor.ground, 1):
        if value > 0:
            lines.append(f"ca{number}_{count} {node_name(node)} 0 {value:.6g}")
    grounded = 0.0
    for count, (first, second, value) in enumerate(aggressor.couplings, 1):
        owners = (spef.node_net(first), spef.node_net(second))
        if key in owners or value == 0:
            continue
        if owners == (other, other):
            lines.append(f"caa{number}_{count} {node_name(first)} {node_name(second)} {value:.6g}")
        else:
            lines.append(f"cag{number}_{count} {node_name(first if owners[0] == other else second)} 0 {value:.6g}")
            grounded += value
    start, end = (0, supply) if rising else (supply, 0)
    lines.append(f"vagg{number} {node_name(source['node'])} 0 pwl(0 {start} {EDGE}n {start}"
                 f" {EDGE + slew / 0.6:.5f}n {end})")
    driver = port_name(spef, source) if source["kind"] == "*P" else spef.pin_name(source["node"])
    return lines, {"net": name, "slew_ns": slew, "driver": driver, "grounded_ff": grounded * 1e15}


def build(spef, victim, corner, cells, index, models):
    settings = CORNERS[corner]
    supply = settings["supply"]
    key = spef.lookup(victim["net"])
    net = spef.nets[key]
    name = spef.net_name(key)
    held = victim["held"]

    couplings, internal, zero = victim_couplings(spef, key)
    if not couplings:
        raise InputError(f"net {name} has no coupling capacitance in {spef.path}")
    slews = {spef.lookup(aggressor): slew for aggressor, slew in victim["slews"].items()}
    # Neighbours that the mode holds still couple as ground
    quiet = {spef.lookup(other) for other in victim.get("quiet", [])}
    both = sorted(spef.net_name(other) for other in quiet if other in slews)
    if both:
        raise InputError(f"victim {name}: nets both quiet and switching: {', '.join(both)}")
    held_still = {other: couplings.pop(other) for other in list(couplings) if other in quiet}
    missing = sorted(spef.net_name(other) for other in couplings if other not in slews)
    if missing:
        raise InputError(f"victim {name}: no slew for {len(missing)} coupled nets: {', '.join(missing)}")
    unused = sorted(spef.net_name(other) for other in slews if other not in couplings)

    # KLU factors these matrices in under half the time of the default
    # solver, with the same peaks to 1 uV.
    node_name = NodeNames()
    lines = [f"* glitch on {name} held {held} at {corner}, {len(couplings)} aggressors",
             f".include {models}",
             f".include {CELLS}",
             f".temp {settings['temperature']}",
             ".option method=gear klu",
             f"vsupply vpwr 0 {supply}"]

    # Victim network
    driver_pin = driver_of(spef, net)
    check_connected(spef, net, driver_pin["node"])
    lines += ["", f"* victim {name}"]
    for number, (first, second, value) in enumerate(net.resistors, 1):
        lines.append(f"rv{number} {node_name(first)} {node_name(second)} {value:.6g}")
    for number, (node, value) in enumerate(net.ground, 1):
        if value > 0:
            lines.append(f"cv{number} {node_name(node)} 0 {value:.6g}")
    for number, (first, second, value) in enumerate(internal, 1):
        if value > 0:
            lines.append(f"cvv{number} {node_name(first)} {node_name(second)} {value:.6g}")
    quiet_entries = [entry for other in sorted(held_still, key=spef.net_name) for entry in held_still[other]
                     if entry[2] > 0]
    for number, (mine, theirs, value) in enumerate(quiet_entries, 1):
        lines.append(f"cq{number} {node_name(mine)} 0 {value:.6g}")

    # Aggressors and couplings
    aggressors = []
    sources = set()
    ordered = sorted(couplings, key=spef.net_name)
    for number, other in enumerate(ordered, 1):
        text, record = aggressor_lines(spef, key, other, number, slews[other], held == "low", supply, node_name,
                                       sources)
        record["coupling_ff"] = sum(value for _, _, value in couplings[other]) * 1e15
        lines += text
        aggressors.append(record)
    lines += ["", "* coupling"]
    shared = {other: record.get("node") for other, record in zip(ordered, aggressors)}
    entries = [(other, entry) for other in ordered for entry in couplings[other] if entry[2] > 0]
    for number, (other, (mine, theirs, value)) in enumerate(entries, 1):
        lines.append(f"cc{number} {node_name(mine)} {shared[other] or node_name(theirs)} {value:.6g}")

    # Driver
    sources = []
    if driver_pin["kind"] == "*P":
        port = port_name(spef, driver_pin)
        master = CLOCK_PORT_CELL if port in CLOCK_PORTS else INPUT_PORT_CELL
        output = "X"
        driver_label = f"port {port}"
    else:
        master = driver_pin["cell"]
        output = driver_pin["node"].partition(":")[2]
        driver_label = spef.pin_name(driver_pin["node"])
    if master not in cells:
        raise InputError(f"driver cell {master} of {name} cannot be held")
    stimulus, driver_setup = hold_driver(cells[master], output, held)
    lines += ["", f"* driver {driver_label} {master}: {driver_setup}"]
    text, _ = instance_lines(cells[master], {output: node_name(driver_pin["node"])}, "drv", stimulus, sources)
    lines += text
    driver_cell = master
    used = {master}

    # Receivers, one cell per instance with every pin that it has on the victim
    receivers = []
    instances = {}
    for pin in net.pins:
        if pin is driver_pin:
            continue
        node = node_name(pin["node"])
        if pin["kind"] == "*P":
            port = port_name(spef, pin)
            lines += ["", f"* output port {port}", f"cport_{node} {node} 0 {OUTPUT_PORT_LOAD_FF}f"]
            receivers.append({"pin": f"port {port}", "cell": "output port", "node": node, "outputs": [],
                              "setup": f"{OUTPUT_PORT_LOAD_FF:g} fF, the constraints' output load"})
        elif pin["direction"] != "I":
            raise InputError(f"net {name}: pin {spef.pin_name(pin['node'])} is {pin['direction']}, not a receiver")
        else:
            instance, _, cell_pin = pin["node"].partition(":")
            instances.setdefault((instance, pin["cell"]), {})[cell_pin] = (node, spef.pin_name(pin["node"]))
    for number, ((instance, master), members) in enumerate(instances.items()):
        label = unescape(spef.names.get(instance, instance))
        if master not in cells:
            lines += ["", f"* receiver {label} {master}: no cell netlist, SPEF pin node capacitance only"]
            receivers += [{"pin": pin_label, "cell": master, "node": node, "outputs": [],
                           "setup": "macro pin, modelled by its SPEF node capacitance only"}
                          for node, pin_label in members.values()]
            continue
        cell = cells[master]
        for cell_pin in members:
            if cell_pin not in cell.inputs:
                raise InputError(f"{label}: {cell_pin} is not an input of {master}")
        stimulus, setup = hold_receiver(cell, sorted(members), held)
        lines += ["", f"* receiver {label} {master} on {' '.join(sorted(members))}: {setup}"]
        text, outputs = instance_lines(cell, {pin: node for pin, (node, _) in members.items()}, f"r{number}",
                                       stimulus, sources)
        lines += text
        used.add(master)
        receivers += [{"pin": pin_label, "cell": master, "node": node, "outputs": outputs, "setup": setup}
                      for node, pin_label in members.values()]
    if not receivers:
        raise InputError(f"net {name} has no receiver")

    for master in sorted(used):
        if cells[master].copy:
            instance, body = cells[master].copy
            lines += ["", f"* {master} with its diode sized in um",
                      f".subckt {instance} {' '.join(cells[master].pins)}"] + body + [".ends"]

    # Held inputs
    lines += ["", "* stimuli"]
    for node, changes in sources:
        wave = levels(changes, supply) if len(changes) > 1 else (supply if changes[0][1] else 0)
        lines.append(f"vs_{node} {node} 0 {wave}")

    # Transient and measurements
    stop = EDGE + max(slews[other] for other in couplings) / 0.6 + DECAY
    signals = [("d", node_name(driver_pin["node"]))]
    signals += [(f"p{number}", receiver["node"]) for number, receiver in enumerate(receivers)]
    signals += [(f"o_{node}", node) for node in sorted({node for receiver in receivers
                                                        for node in receiver["outputs"]})]
    lines += ["", ".control", "set noaskquit", "set num_threads=1",
              "save " + " ".join(sorted({node for _, node in signals})),
              f"tran {STEP_PS}p {stop:.4f}n 0 {MAX_STEP_PS}p"]
    measures = []
    for label, node in signals:
        for suffix, text in (("b", f"find v({node}) at={EDGE - 0.01:.4f}n"),
                             ("hi", f"max v({node}) from={EDGE:.4f}n to={stop - 0.001:.4f}n"),
                             ("lo", f"min v({node}) from={EDGE:.4f}n to={stop - 0.001:.4f}n"),
                             ("e", f"find v({node}) at={stop - 0.001:.4f}n")):
            lines.append(f"meas tran {label}_{suffix} {text}")
            measures.append(f"{label}_{suffix}")
    lines += [f"echo RESULT {measure} $&{measure}" for measure in measures]
    lines += ["echo DONE", "quit", ".endc", ".end"]

    safe = re.sub(r"[^A-Za-z0-9_.]", "_", name)
    job = {"net": name, "held": held, "corner": corner, "supply": supply, "driver": driver_label,
           "driver_cell": driver_cell,
           "driver_setup": driver_setup, "aggressors": aggressors,
           "coupling_ff": sum(value for _, (_, _, value) in entries) * 1e15,
           "ground_ff": sum(value for _, value in net.ground) * 1e15,
           "zero_coupled_nets": sorted(spef.net_name(other) for other in zero), "unused_slews": unused,
           "receivers": receivers, "measures": measures, "stop_ns": stop,
           "deck": f"{index:02d}_{safe}_{held}_{corner}.sp", "log": f"{index:02d}_{safe}_{held}_{corner}.log"}
    return job, "\n".join(lines) + "\n"


# ==============================================================================
# Simulation
# ==============================================================================

def simulate(jobs, folder, limit, timeout):
    environment = dict(os.environ, OMP_NUM_THREADS="1")

    # Largest decks first, so that the last ones to start are short
    waiting = sorted(jobs, key=lambda job: -os.path.getsize(os.path.join(folder, job["deck"])))
    running = []
    failures = []
    while waiting or running:
        while waiting and len(running) < limit:
            job = waiting.pop(0)
            log = open(os.path.join(folder, job["log"]), "w")
            process = subprocess.Popen(["ngspice", "-b", job["deck"]], stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, cwd=folder, env=environment)
            running.append((job, process, log, time.time()))
        time.sleep(0.5)
        for entry in list(running):
            job, process, log, started = entry
            code = process.poll()
            if code is None and time.time() - started > timeout:
                process.kill()
                process.wait()
                code = "a time-out"
            if code is not None:
                log.close()
                running.remove(entry)
                job["seconds"] = time.time() - started
                if code != 0:
                    failures.append(f"{job['deck']} ended with {code}, see {job['log']}")
    if failures:
        raise InputError("; ".join(failures))


def read_results(job, folder):
    path = os.path.join(folder, job["log"])
    values = {}
    done = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if re.match(r"^(Error|ERROR)\b", text) or "singular matrix" in text or "Timestep too small" in text:
                raise InputError(f"{path}:{number}: {text}")
            if text == "DONE":
                done = True
            elif text.startswith("RESULT"):
                words = text.split()
                try:
                    values[words[1]] = float(words[2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed line: {text}")
    if not done:
        raise InputError(f"{path}: the deck did not run to its end")
    missing = [measure for measure in job["measures"] if measure not in values]
    if missing:
        raise InputError(f"{path}: no measurement {', '.join(missing)}")
    return values


def evaluate(job, values):
    supply = job["supply"]
    level = supply if job["held"] == "high" else 0.0
    label = f"{job['net']} ({job['deck']})"

    def deviation(name, reference):
        return max(abs(values[f"{name}_hi"] - reference), abs(values[f"{name}_lo"] - reference))

    for name in ["d"] + [f"p{number}" for number in range(len(job["receivers"]))]:
        if abs(values[f"{name}_b"] - level) > HELD_TOLERANCE * supply:
            raise InputError(f"{label}: {values[name + '_b']:.3f} V at {name} before the edge, not held {job['held']}")
        if abs(values[f"{name}_e"] - level) > DECAYED * supply:
            raise InputError(f"{label}: the glitch at {name} has not decayed by {job['stop_ns']:.2f} ns"
                             f" ({values[name + '_e']:.3f} V)")
    job["driver_peak_v"] = deviation("d", level)
    for number, receiver in enumerate(job["receivers"]):
        receiver["peak_v"] = deviation(f"p{number}", level)
        receiver["peak_share"] = receiver["peak_v"] / supply
        receiver["output_peak_v"] = None
        receiver["output"] = None
        for node in receiver["outputs"]:
            name = f"o_{node}"
            start = values[f"{name}_b"]
            if min(start, supply - start) > RAIL_TOLERANCE * supply:
                raise InputError(f"{label}: receiver {receiver['pin']} output at {start:.3f} V before the edge,"
                                 f" not at a rail")
            peak = deviation(name, start)
            receiver["output_peak_v"] = max(peak, receiver["output_peak_v"] or 0.0)
            if abs(values[f"{name}_e"] - start) > supply / 2:
                receiver["output"] = "flips"
            elif receiver["output"] != "flips":
                receiver["output"] = "propagates" if receiver["output_peak_v"] > supply / 2 else "holds"
    job["receivers"].sort(key=lambda receiver: -receiver["peak_v"])


# ==============================================================================
# Report
# ==============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


NOTES = [
    "Each aggressor is an ideal ramp at every node coupled to the victim, a bound stronger than its real driver.",
    f"Each aggressor's ramp is shortened by less than {100 * (RAMP_LADDER - 1):g}% to a step shared with others,"
    " which can only raise the peak.",
    "All aggressors switch together from one instant, against the victim's held level.",
    "An aggressor's couplings to nets other than the victim are grounded, and its receivers' pins are absent"
    " because the SPEF holds no pin capacitance.",
    "An SRAM macro pin is modelled by its SPEF node capacitance only, since the macros have no cell netlist.",
]


def report(args, spef_path, jobs, parse_seconds, run_seconds):
    settings = CORNERS[args.corner]
    lines = [f"Glitch simulation at {args.corner} ({settings['models']} models, {settings['temperature']} C,"
             f" {settings['supply']:.2f} V)",
             f"Parasitics {spef_path}",
             f"Cells {CELLS}",
             f"Models {MODELS}, transistor bins cut to the cells' sizes",
             ""] + NOTES + [""]
    header = ("net", "held", "driver", "aggressors", "cc_fF", "cg_fF", "receiver", "cell", "peak_V", "share",
              "out_peak_V", "out")
    rows = []
    for job in jobs:
        for number, receiver in enumerate(job["receivers"]):
            first = number == 0
            output = "-" if receiver["output_peak_v"] is None else f"{receiver['output_peak_v']:.3f}"
            state = receiver["output"] or "-"
            rows.append((job["net"] if first else "", job["held"] if first else "",
                         short(job["driver_cell"]) if first else "", len(job["aggressors"]) if first else "",
                         f"{job['coupling_ff']:.2f}" if first else "", f"{job['ground_ff']:.2f}" if first else "",
                         receiver["pin"], short(receiver["cell"]), f"{receiver['peak_v']:.3f}",
                         f"{100 * receiver['peak_share']:.1f}%", output, state))
    lines += table(header, rows)
    lines += [""]
    for job in jobs:
        extra = []
        if job["zero_coupled_nets"]:
            extra.append(f"{len(job['zero_coupled_nets'])} nets coupled by zero-valued capacitors only, left out")
        if job["unused_slews"]:
            extra.append(f"slews given for uncoupled nets {', '.join(job['unused_slews'])}")
        macros = [receiver["pin"] for receiver in job["receivers"] if receiver["setup"].startswith("macro")]
        if macros:
            extra.append(f"macro pins as capacitance only: {', '.join(macros)}")
        lines.append(f"{job['net']}: driver {job['driver']} ({short(job['driver_cell'])}), deck {job['deck']},"
                     f" {job['seconds']:.0f} s" + "".join(f"; {text}" for text in extra))
    lines += ["", f"SPEF read in {parse_seconds:.1f} s, simulations in {run_seconds:.0f} s with {args.jobs} at a time"]
    return lines


def results_json(args, spef_path, jobs):
    entries = []
    for job in jobs:
        entries.append({
            "net": job["net"], "corner": args.corner, "vdd": job["supply"], "held": job["held"],
            "driver": job["driver"], "driver_cell": job["driver_cell"], "driver_setup": job["driver_setup"],
            "driver_peak_v": round(job["driver_peak_v"], 5),
            "aggressor_count": len(job["aggressors"]), "coupling_ff": round(job["coupling_ff"], 4),
            "ground_ff": round(job["ground_ff"], 4),
            "aggressors": [dict(aggressor, coupling_ff=round(aggressor["coupling_ff"], 4),
                                grounded_ff=round(aggressor["grounded_ff"], 4)) for aggressor in job["aggressors"]],
            "zero_coupled_nets": job["zero_coupled_nets"], "unused_slews": job["unused_slews"],
            "receivers": [{"pin": receiver["pin"], "cell": receiver["cell"], "setup": receiver["setup"],
                           "peak_v": round(receiver["peak_v"], 5), "peak_share": round(receiver["peak_share"], 5),
                           "output_peak_v": None if receiver["output_peak_v"] is None
                           else round(receiver["output_peak_v"], 5),
                           "output": receiver["output"]} for receiver in job["receivers"]],
            "deck": job["deck"], "log": job["log"], "seconds": round(job["seconds"], 1)})
    return {"spef": spef_path, "corner": args.corner, "models": CORNERS[args.corner]["models"],
            "temperature": CORNERS[args.corner]["temperature"], "vdd": CORNERS[args.corner]["supply"],
            "notes": NOTES, "victims": entries}


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="crosstalk glitch simulation of extracted victim nets")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--victims", required=True, help="JSON list of {net, held, slews}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulator runs at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per simulator run")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be positive")
    args.out = os.path.abspath(args.out)
    spef_path = os.path.abspath(args.spef)

    try:
        for stale in ("glitch_sim.json", "glitch_sim.rpt"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
        victims = read_victims(args.victims)
        started = time.time()
        spef = read_spef(spef_path)
        parse_seconds = time.time() - started

        # Cells of every driver and receiver
        masters = set()
        for victim in victims:
            net = spef.nets[spef.lookup(victim["net"])]
            for pin in net.pins:
                if pin["kind"] == "*I" and pin["cell"] and pin["cell"].startswith("sky130_fd_sc_hd__"):
                    masters.add(pin["cell"])
                elif pin["kind"] == "*I" and pin["direction"] == "O":
                    raise InputError(f"driver cell {pin['cell']} of {victim['net']} cannot be held")
        masters |= {CLOCK_PORT_CELL, INPUT_PORT_CELL}
        pins, copies = read_subckts(masters)
        liberty = read_liberty(args.corner, masters)
        cells = {master: Cell(master, pins[master], liberty[master], copies.get(master)) for master in masters}

        os.makedirs(args.out, exist_ok=True)
        models = write_models(CORNERS[args.corner]["models"], fet_sizes(masters), args.out)
        jobs = []
        for index, victim in enumerate(victims):
            job, text = build(spef, victim, args.corner, cells, index, models)
            with open(os.path.join(args.out, job["deck"]), "w") as handle:
                handle.write(text)
            jobs.append(job)
        del spef

        started = time.time()
        simulate(jobs, args.out, args.jobs, args.timeout)
        run_seconds = time.time() - started
        for job in jobs:
            evaluate(job, read_results(job, args.out))
    except (InputError, OSError, subprocess.SubprocessError) as error:
        print(f"glitch_sim: FAIL: {error}")
        return 1

    lines = report(args, spef_path, jobs, parse_seconds, run_seconds)
    with open(os.path.join(args.out, "glitch_sim.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "glitch_sim.json"), "w") as handle:
        json.dump(results_json(args, spef_path, jobs), handle, indent=1)
        handle.write("\n")
    for job in jobs:
        worst = job["receivers"][0]
        print(f"glitch_sim: {job['net']} held {job['held']}: worst {worst['peak_v']:.3f} V"
              f" ({100 * worst['peak_share']:.1f}% of {job['supply']:.2f} V) at {worst['pin']}")
    print(f"glitch_sim: report {os.path.join(args.out, 'glitch_sim.rpt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
