#!/usr/bin/env python3
# ==============================================================================
# noise_margin.py : DC noise margins of the glitch-critical receivers
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
MODELS = os.path.join(PDK, "libs.tech", "combined", "sky130.lib.spice")
CELLS = os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "spice", "sky130_fd_sc_hd.spice")
PREFIX = "sky130_fd_sc_hd__"

CORNERS = {
    "ss": {"models": "ss", "temperature": 100, "supply": 1.60},
    "tt": {"models": "tt", "temperature": 25, "supply": 1.80},
    "ff": {"models": "ff", "temperature": -40, "supply": 1.95},
}
RAILS = {"VPWR": "vpwr", "VPB": "vpwr", "VGND": "0", "VNB": "0"}

# ==============================================================================
# Receivers
# ==============================================================================

RECEIVERS = (
    ("clock tree", "clkbuf_4", "A"), ("clock tree", "clkbuf_8", "A"), ("clock tree", "clkbuf_16", "A"),
    ("clock tree", "clkinv_16", "A"), ("clock tree", "inv_16", "A"), ("clock tree", "buf_16", "A"),
    ("clock tree", "sdlclkp_4", "CLK"),
    ("clock tree", "dfxtp_1", "CLK"), ("clock tree", "sdfxtp_1", "CLK"), ("clock tree", "sdfxtp_2", "CLK"),
    ("clock tree", "sedfxtp_1", "CLK"), ("clock tree", "sedfxtp_2", "CLK"), ("clock tree", "sdfrtp_1", "CLK"),
    ("clock tree", "sdfrtp_2", "CLK"), ("clock tree", "dfrtp_1", "CLK"),
    ("clock tree", "dlxtn_1", "GATE_N"),
    ("reset tree", "buf_8", "A"), ("reset tree", "buf_16", "A"),
    ("reset tree", "mux2_1", "A0"), ("reset tree", "mux2_1", "A1"), ("reset tree", "mux2_1", "S"),
    ("reset tree", "sdfrtp_1", "RESET_B"), ("reset tree", "sdfrtp_2", "RESET_B"),
    ("reset tree", "dfrtp_1", "RESET_B"), ("reset tree", "sdfstp_1", "SET_B"),
    ("synchronizer", "sdfrtp_1", "D"), ("synchronizer", "sdfrtp_1", "SCD"), ("synchronizer", "sdfrtp_1", "SCE"),
    ("synchronizer", "sdfstp_1", "D"), ("synchronizer", "sdfstp_1", "SCD"), ("synchronizer", "sdfstp_1", "SCE"),
    ("scan enable", "sdfxtp_1", "SCE"), ("scan enable", "sedfxtp_1", "SCE"), ("scan enable", "sdfrtp_1", "SCE"),
    ("test mode", "mux2_1", "S"), ("scan enable", "sdlclkp_4", "SCE"),
    ("reset tree", "mux2_2", "A0"), ("reset tree", "mux2_2", "A1"), ("test mode", "mux2_2", "S"),
    ("synchronizer", "sdfstp_2", "D"), ("synchronizer", "sdfstp_2", "SCD"),
    ("synchronizer", "sdfrtp_4", "D"), ("synchronizer", "sdfrtp_4", "SCD"),
    ("clock tree", "dlxtn_2", "GATE_N"), ("clock tree", "dlxtn_4", "GATE_N"), ("clock tree", "sdfrtp_4", "CLK"),
    ("clock tree", "sdfstp_1", "CLK"), ("clock tree", "sdfstp_2", "CLK"), ("clock tree", "sdfstp_4", "CLK"),
    ("clock tree", "sdfxtp_4", "CLK"), ("clock tree", "sedfxtp_4", "CLK"), ("clock tree", "clkbuf_1", "A"),
    ("clock tree", "clkbuf_2", "A"),
    ("reset tree", "buf_1", "A"), ("reset tree", "buf_2", "A"), ("reset tree", "buf_4", "A"),
    ("reset tree", "buf_6", "A"), ("reset tree", "buf_12", "A"), ("reset tree", "sdfrtp_4", "RESET_B"),
    ("reset tree", "sdfstp_2", "SET_B"), ("reset tree", "sdfstp_4", "SET_B"), ("reset tree", "sedfxtp_1", "SCD"),
    ("synchronizer", "sdfrtp_2", "D"), ("synchronizer", "sdfrtp_2", "SCD"),
    ("scan enable", "inv_1", "A"), ("scan enable", "inv_2", "A"), ("scan enable", "inv_4", "A"),
    ("scan enable", "inv_6", "A"), ("scan enable", "inv_8", "A"), ("scan enable", "inv_12", "A"),
    ("scan enable", "clkinv_1", "A"), ("scan enable", "clkinv_2", "A"), ("scan enable", "clkinv_4", "A"),
    ("scan enable", "clkinv_8", "A"),
    ("scan enable", "sdfrtp_2", "SCE"), ("scan enable", "sdfrtp_4", "SCE"), ("scan enable", "sdfstp_2", "SCE"),
    ("scan enable", "sdfstp_4", "SCE"), ("scan enable", "sdfxtp_2", "SCE"), ("scan enable", "sdfxtp_4", "SCE"),
    ("scan enable", "sedfxtp_2", "SCE"), ("scan enable", "sedfxtp_4", "SCE"),
    ("clock tree", "sdlclkp_1", "CLK"), ("scan enable", "sdlclkp_1", "SCE"),
)

# Functional-mode levels of the inputs that are not swept
HELD = {"CLK": 0, "D": 0, "SCD": 0, "SCE": 0, "DE": 1, "RESET_B": 1, "SET_B": 1, "GATE": 1, "GATE_N": 1,
        "A0": 0, "A1": 0, "S": 0}

# States swept for each pin, as changes to the held levels. A select or
# enable only reaches the output node when its two data inputs differ, so
# both orders are taken. SCD is deselected in functional mode, so its
# margin is taken in scan shift (SCE high). The clock gate's SCE only acts
# while GATE is low. A set or reset pin is taken in both clock phases.
STATES = {
    "D": ({"SCD": 0}, {"SCD": 1}),
    "SCD": ({"SCE": 1, "D": 0}, {"SCE": 1, "D": 1}),
    "SCE": ({"D": 1, "SCD": 0}, {"D": 0, "SCD": 1}),
    "A0": ({"S": 0, "A1": 0}, {"S": 0, "A1": 1}),
    "A1": ({"S": 1, "A0": 0}, {"S": 1, "A0": 1}),
    "S": ({"A0": 0, "A1": 1}, {"A0": 1, "A1": 0}),
    "RESET_B": ({"CLK": 0, "D": 1}, {"CLK": 1, "D": 1}),
    "SET_B": ({"CLK": 0, "D": 0}, {"CLK": 1, "D": 0}),
}
CELL_STATES = {
    ("sdlclkp_4", "SCE"): ({"GATE": 0},),
    ("sdlclkp_1", "SCE"): ({"GATE": 0},),
}

# A set or reset pin is held released in operation, so its high margin is
# taken on a falling input with the opposite state stored (the value of
# ASYNC is the stored Q), and Q must flip on the way. Its low margin is
# taken on a rising input from the asserted state.
ASYNC = {"RESET_B": 1, "SET_B": 0}

STEP = 0.001              # grid of the transfer curves (V)
DRIVEN = 0.5              # least swing of a followed node, share of the supply

# The simulator's DC sweep was seen to throw a holding latch into its other
# state, at its second point and where a step falls back to a fresh
# operating point. Every sweep is therefore a transient ramp slow enough to
# be static, and is run again five times faster. A V_IL, V_IH or flip level
# that moves by more than STATIC between the two fails the run.
RAMP = 100e-6             # s from one rail to the other
RAMP_POINTS = 10000
FAST = 5
STATIC = 0.003            # V

# The operating point can leave a latch that no input drives near its
# metastable point, so the ramp starts only after it has settled.
SETTLE = 5e-6             # s before the ramp

# ==============================================================================
# Cell netlists
# ==============================================================================

def read_cells(path):
    if not os.path.exists(path):
        raise RuntimeError(f"no cell netlist at {path}")
    with open(path) as handle:
        raw = handle.read().splitlines()
    lines = []
    for number, line in enumerate(raw, 1):
        if line.startswith("+") and lines:
            lines[-1] = (lines[-1][0], lines[-1][1] + " " + line[1:])
        else:
            lines.append((number, line))
    cells = {}
    current = None
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"pins": words[2:], "devices": [], "other": []}
            cells[words[1]] = current
        elif keyword == ".ends":
            current = None
        elif current is not None:
            current["other" if words[0][0] not in "Xx" else "devices"].append((number, words))
    return cells


def transistors(master, cell):
    devices = []
    for number, words in cell["devices"]:
        if len(words) < 6 or "fet" not in words[5]:
            raise RuntimeError(f"{CELLS}:{number}: {master} holds an instance that is not a transistor")
        kind = "p" if "pfet" in words[5] else "n"
        devices.append({"name": words[0], "drain": words[1], "gate": words[2], "source": words[3], "kind": kind})
    if cell["other"]:
        number = cell["other"][0][0]
        raise RuntimeError(f"{CELLS}:{number}: {master} holds a line that is not a transistor")
    return devices


def first_nodes(master, cell, pin):
    """Nodes that the pin's transistors drive, one set per transistor"""
    devices = transistors(master, cell)
    gates = {device["gate"] for device in devices}
    kinds = {}
    for device in devices:
        for terminal in (device["drain"], device["source"]):
            kinds.setdefault(terminal, set()).add(device["kind"])
    outputs = [name for name in cell["pins"] if name not in RAILS and name not in gates]

    # A stage output feeds a gate or a port, or joins the pull-up to the
    # pull-down. Any other node sits inside a series stack and is walked
    # through to the output.
    def is_output(node):
        return node in gates or node in outputs or kinds.get(node) == {"n", "p"}

    reached = []
    for device in devices:
        if device["gate"] != pin:
            continue
        nodes = set()
        for terminal in (device["drain"], device["source"]):
            if terminal in RAILS:
                continue
            seen = {terminal}
            queue = [terminal]
            while queue:
                node = queue.pop(0)
                if is_output(node):
                    nodes.add(node)
                    continue
                for other in devices:
                    if node in (other["drain"], other["source"]):
                        far = other["source"] if other["drain"] == node else other["drain"]
                        if far not in RAILS and far not in seen:
                            seen.add(far)
                            queue.append(far)
        if not nodes:
            raise RuntimeError(f"{master}: {device['name']} on {pin} drives no stage output")
        reached.append({"device": device["name"], "kind": device["kind"], "nodes": sorted(nodes),
                        "pass": device["drain"] not in RAILS and device["source"] not in RAILS
                        and is_output(device["drain"]) and is_output(device["source"])})
    if not reached:
        raise RuntimeError(f"{master}: no transistor has its gate on {pin}")
    return reached, outputs

# ==============================================================================
# Decks
# ==============================================================================

def plan(receivers, cells):
    """Sweeps of every receiver, grouped by cell"""
    groups = {}
    for use, cell_name, pin in receivers:
        master = PREFIX + cell_name
        cell = cells[master]
        if pin not in cell["pins"] or pin in RAILS:
            raise RuntimeError(f"{master} has no input pin {pin} (pins {' '.join(cell['pins'])})")
        reached, outputs = first_nodes(master, cell, pin)
        if pin in outputs:
            raise RuntimeError(f"{master}: {pin} is an output")
        group = groups.setdefault(master, {"cell": cell, "outputs": outputs, "receivers": {}, "sweeps": []})
        if pin in group["receivers"]:
            group["receivers"][pin]["uses"].append(use)
            continue
        if pin in ASYNC and "Q" not in outputs:
            raise RuntimeError(f"{master}: no Q to watch while {pin} falls")
        states = CELL_STATES.get((cell_name, pin), STATES.get(pin, ({},)))
        receiver = {"pin": pin, "uses": [use], "reached": reached, "states": []}
        nodes = sorted({node for entry in reached for node in entry["nodes"]})
        for change in states:
            for name in change:
                if name not in cell["pins"]:
                    raise RuntimeError(f"{master}: the state of {pin} sets {name}, which the cell lacks")
            levels = {}
            for name in cell["pins"]:
                if name in RAILS or name in outputs or name == pin:
                    continue
                if name not in HELD:
                    raise RuntimeError(f"{master}: no held level for {name}")
                levels[name] = change.get(name, HELD[name])
            state = {"levels": levels}
            for kind in ("rise", "fall") if pin in ASYNC else ("rise",):
                sweep = {"index": len(group["sweeps"]), "pin": pin, "levels": levels, "nodes": nodes,
                         "kind": kind}
                group["sweeps"].append(sweep)
                state[kind] = sweep
            receiver["states"].append(state)
        group["receivers"][pin] = receiver
    return groups


def short(master):
    return master.replace(PREFIX, "")


def vector(sweep, node, group):
    if node in group["outputs"]:
        return f"v(out{sweep['index']}_{node.lower()})"
    return f"v(x{sweep['index']}.{node})".lower()


def deck(master, group, corner, folder, ramp):
    settings = CORNERS[corner]
    supply = settings["supply"]
    cell = group["cell"]
    lines = [f"* {master} input ramps over {ramp * 1e6:g} us at {corner}",
             f".lib {MODELS} {settings['models']}",
             f".include {CELLS}",
             f".temp {settings['temperature']}",
             ".option reltol=1e-6 abstol=1e-15 vntol=1e-9",
             f"vsupply vpwr 0 {supply}",
             f"vrise rise 0 pwl(0 0 {SETTLE:.4e} 0 {SETTLE + ramp:.4e} {supply})",
             f"vfall fall 0 pwl(0 {supply} {SETTLE:.4e} {supply} {SETTLE + ramp:.4e} 0)"]
    initial = []
    for sweep in group["sweeps"]:
        index = sweep["index"]
        nets = []
        for name in cell["pins"]:
            if name in RAILS:
                nets.append(RAILS[name])
            elif name == sweep["pin"]:
                nets.append(sweep["kind"])
            elif name in group["outputs"]:
                nets.append(f"out{index}_{name.lower()}")
            else:
                nets.append("vpwr" if sweep["levels"][name] else "0")
        lines.append(f"x{index} {' '.join(nets)} {master}")

        # An active-low set or reset pulls its first nodes to the supply, so
        # the state that it would destroy starts with them low
        if sweep["kind"] == "fall":
            initial += [f"{vector(sweep, node, group)}=0" for node in sweep["nodes"]]
    if initial:
        lines.append(".ic " + " ".join(initial))

    vectors = ["v(rise)", "v(fall)"]
    for sweep in group["sweeps"]:
        vectors += [vector(sweep, node, group) for node in sweep["nodes"]]
        vectors += [vector(sweep, name, group) for name in group["outputs"] if name not in sweep["nodes"]]
    lines += [".control", "set noaskquit", "set num_threads=1", "set wr_singlescale", "set wr_vecnames",
              f"tran {ramp / RAMP_POINTS:.4e} {SETTLE + ramp:.4e}",
              f"wrdata {output_path(folder, master, corner, ramp)} " + " ".join(vectors),
              "echo DONE", "quit", ".endc", ".end"]
    return "\n".join(lines) + "\n"


def output_path(folder, master, corner, ramp):
    return os.path.join(folder, f"{short(master)}_{corner}_{ramp * 1e6:g}us.txt")


def run_decks(jobs, count, timeout):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    waiting = list(jobs)
    running = []
    failures = []
    while waiting or running:
        while waiting and len(running) < count:
            job = waiting.pop(0)
            output = open(job["log"], "w")
            process = subprocess.Popen(["ngspice", "-b", job["deck"]], stdout=output, stderr=subprocess.STDOUT,
                                       cwd=os.path.dirname(job["deck"]), env=environment)
            running.append((job, process, output, time.time()))
        time.sleep(0.5)
        for entry in list(running):
            job, process, output, started = entry
            code = process.poll()
            if code is None and time.time() - started > timeout:
                process.kill()
                process.wait()
                code = "a time-out"
            if code is not None:
                output.close()
                running.remove(entry)
                if code != 0:
                    failures.append(f"{os.path.basename(job['deck'])} ended with {code}, see {job['log']}")
    if failures:
        raise RuntimeError("; ".join(failures))
    for job in jobs:
        with open(job["log"], errors="replace") as handle:
            text = handle.read()
        if not re.search(r"^DONE$", text, re.M):
            raise RuntimeError(f"{os.path.basename(job['deck'])} did not run to its end, see {job['log']}")
        error = re.search(r"^.*\berror\b.*$", text, re.M | re.I)
        if error:
            raise RuntimeError(f"{os.path.basename(job['deck'])}: {error.group(0).strip()}")

# ==============================================================================
# Sweep results
# ==============================================================================

def read_columns(path):
    if not os.path.exists(path):
        raise RuntimeError(f"no simulator output at {path}")
    with open(path) as handle:
        rows = handle.read().splitlines()
    if not rows:
        raise RuntimeError(f"{path} is empty")
    names = [name.lower() for name in rows[0].split()]
    data = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split()
        if len(fields) != len(names):
            raise RuntimeError(f"{path}:{number}: {len(fields)} columns, the header has {len(names)}")
        try:
            data.append([float(field) for field in fields])
        except ValueError:
            raise RuntimeError(f"{path}:{number}: unparsed line: {row.strip()}")
    return names, data


def read_ramps(path, supply, ramp):
    """Both ramps resampled on the grid, rising from 0 and falling from vdd"""
    names, data = read_columns(path)
    for name in ("v(rise)", "v(fall)"):
        if name not in names:
            raise RuntimeError(f"{path}: no column {name}")
    if not data or data[-1][0] < SETTLE + ramp * (1 - 1e-6):
        raise RuntimeError(f"{path}: the ramp ends early")
    data = [row for row in data if row[0] >= SETTLE]
    if len(data) < RAMP_POINTS:
        raise RuntimeError(f"{path}: {len(data)} points on the ramp, fewer than {RAMP_POINTS}")
    count = int(round(supply / STEP))
    results = {}
    for kind, sign in (("rise", 1.0), ("fall", -1.0)):
        position = names.index(f"v({kind})")
        grid = [index * STEP for index in range(count)] + [supply]
        if kind == "fall":
            grid.reverse()
        columns = {name: [] for name in names}
        row = 0
        for level in grid:
            while row < len(data) - 2 and sign * (data[row + 1][position] - level) < 0:
                row += 1
            first, second = data[row], data[row + 1]
            span = second[position] - first[position]
            fraction = 0.0 if span == 0 else min(1.0, max(0.0, (level - first[position]) / span))
            for index, name in enumerate(names):
                columns[name].append(first[index] + fraction * (second[index] - first[index]))
        results[kind] = (columns, grid)
    return results


def unity_points(inputs, outputs, supply):
    """Lowest and highest input where the slope magnitude crosses 1, and where the output passes vdd/2"""
    order = sorted(range(len(inputs)), key=lambda index: inputs[index])
    x = [inputs[index] for index in order]
    y = [outputs[index] for index in order]
    centres = [(x[i] + x[i + 1]) / 2 for i in range(len(x) - 1)]
    slopes = [abs((y[i + 1] - y[i]) / (x[i + 1] - x[i])) for i in range(len(x) - 1)]
    crossings = []
    for i in range(len(slopes) - 1):
        if (slopes[i] - 1) * (slopes[i + 1] - 1) <= 0 and slopes[i] != slopes[i + 1]:
            fraction = (1 - slopes[i]) / (slopes[i + 1] - slopes[i])
            crossings.append(centres[i] + fraction * (centres[i + 1] - centres[i]))
    midpoint = None
    for i in range(len(x) - 1):
        if (y[i] - supply / 2) * (y[i + 1] - supply / 2) <= 0 and y[i] != y[i + 1]:
            midpoint = x[i] + (y[i] - supply / 2) / (y[i] - y[i + 1]) * (x[i + 1] - x[i])
            break
    if not crossings:
        return None, None, midpoint, max(slopes)
    return min(crossings), max(crossings), midpoint, max(slopes)


def flip_level(inputs, output, supply, stored, label):
    """Input at which Q passes mid-supply on the way down"""
    if (output[0] > supply / 2) != bool(stored):
        raise RuntimeError(f"{label}: Q is {output[0]:.3f} V with the pin released, so the latch does not"
                           f" hold Q = {stored}")
    if (output[-1] > supply / 2) == bool(stored):
        raise RuntimeError(f"{label}: Q is still {output[-1]:.3f} V with the pin at 0 V")
    crossings = []
    for i in range(len(inputs) - 1):
        if (output[i] - supply / 2) * (output[i + 1] - supply / 2) <= 0 and output[i] != output[i + 1]:
            fraction = (output[i] - supply / 2) / (output[i] - output[i + 1])
            crossings.append(inputs[i] + fraction * (inputs[i + 1] - inputs[i]))
    if len(crossings) != 1:
        raise RuntimeError(f"{label}: Q passes mid-supply {len(crossings)} times")
    return crossings[0]


def node_records(sweep, group, columns, inputs, supply, label):
    records = []
    for node in sweep["nodes"]:
        key = vector(sweep, node, group)
        if key not in columns:
            raise RuntimeError(f"{label}: no column {key} in the simulator output")
        values = columns[key]
        swing = max(values) - min(values)
        low, high, midpoint, steepest = unity_points(inputs, values, supply)
        followed = swing >= DRIVEN * supply
        if followed and low is None:
            raise RuntimeError(f"{label}: {node} swings {swing:.3f} V with no unity-gain point"
                               f" (steepest slope {steepest:.3f})")
        records.append({"node": node, "swing": swing, "v_il": low, "v_ih": high,
                        "midpoint": midpoint if followed else None, "steepest": steepest, "followed": followed})
    return records


def measure(receiver, group, ramps, supply, label):
    """Node records of every state on one pair of ramps, and the flip levels"""
    pin = receiver["pin"]
    states = []
    for state in receiver["states"]:
        where = f"{label} at {describe(state['levels'])}"
        record = {"levels": state["levels"]}
        for kind in ("rise", "fall"):
            if kind in state:
                record[kind] = node_records(state[kind], group, *ramps[kind], supply, where)
        if pin not in ASYNC and not any(item["followed"] for item in record["rise"]):
            raise RuntimeError(f"{where}: no first node follows the pin")
        if pin in ASYNC:
            if not any(item["followed"] for item in record["fall"]):
                raise RuntimeError(f"{where}: no first node follows the falling pin")
            columns, inputs = ramps["fall"]
            record["flip"] = flip_level(inputs, columns[vector(state["fall"], "Q", group)], supply, ASYNC[pin],
                                        where)
        states.append(record)
    return states


def evaluate(groups, folder):
    results = []
    for master, group in sorted(groups.items()):
        for corner, settings in CORNERS.items():
            supply = settings["supply"]
            slow = read_ramps(output_path(folder, master, corner, RAMP), supply, RAMP)
            fast = read_ramps(output_path(folder, master, corner, RAMP / FAST), supply, RAMP / FAST)

            for pin, receiver in group["receivers"].items():
                label = f"{short(master)} {pin} {corner}"
                entry = {"cell": short(master), "pin": pin, "uses": receiver["uses"], "corner": corner,
                         "supply": supply}
                entry["states"] = measure(receiver, group, slow, supply, label)

                # Same levels on the faster ramp
                changes = [0.0]
                for record, quick in zip(entry["states"], measure(receiver, group, fast, supply,
                                                                  f"{label} ({RAMP / FAST * 1e6:g} us)")):
                    for kind in ("rise", "fall"):
                        for item, other in zip(record.get(kind, []), quick.get(kind, [])):
                            if item["followed"] != other["followed"]:
                                raise RuntimeError(f"{label}: {item['node']} follows the pin on one ramp only")
                            if item["followed"]:
                                changes += [abs(item["v_il"] - other["v_il"]), abs(item["v_ih"] - other["v_ih"])]
                    if "flip" in record:
                        changes.append(abs(record["flip"] - quick["flip"]))
                entry["ramp_change"] = max(changes)
                if entry["ramp_change"] > STATIC:
                    raise RuntimeError(f"{label}: a level moves {entry['ramp_change']:.4f} V between the"
                                       f" {RAMP * 1e6:g} and {RAMP / FAST * 1e6:g} us ramps, so the ramp is"
                                       f" not static")

                # Every transistor on the pin must reach a node that follows,
                # or the node search has taken a wrong turn
                followed = {item["node"] for record in entry["states"] for kind in ("rise", "fall")
                            for item in record.get(kind, []) if item["followed"]}
                for reach in receiver["reached"]:
                    if not followed & set(reach["nodes"]):
                        raise RuntimeError(f"{label}: {reach['device']} drives {' '.join(reach['nodes'])}, and"
                                           f" none of them follows the pin in any state")

                # Worst state and node of each margin
                high_kind = "fall" if pin in ASYNC else "rise"
                lows = [(record, item) for record in entry["states"] for item in record["rise"] if item["followed"]]
                highs = [(record, item) for record in entry["states"] for item in record[high_kind]
                         if item["followed"]]
                entry["v_il"] = entry["nm_l"] = entry["v_il_node"] = entry["v_il_levels"] = None
                if lows:
                    record, item = min(lows, key=lambda pair: pair[1]["v_il"])
                    entry["v_il"], entry["v_il_node"], entry["v_il_levels"] = item["v_il"], item["node"], \
                        record["levels"]
                    entry["nm_l"] = item["v_il"]
                elif pin not in ASYNC:
                    raise RuntimeError(f"{label}: no low margin")
                record, item = max(highs, key=lambda pair: pair[1]["v_ih"])
                entry["v_ih"], entry["v_ih_node"], entry["v_ih_levels"] = item["v_ih"], item["node"], \
                    record["levels"]
                entry["nm_h"] = supply - item["v_ih"]
                if pin in ASYNC:
                    entry["flip"] = max(record["flip"] for record in entry["states"])
                results.append(entry)
    return results


def describe(levels):
    return " ".join(f"{name}={value}" for name, value in levels.items()) or "no other input"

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


def volts(value):
    return "-" if value is None else f"{value:.3f}"


def share(value, supply):
    return "-" if value is None else f"{value / supply:.3f}"


def lowest(entries, key):
    entries = [entry for entry in entries if entry[key] is not None]
    return min(entries, key=lambda entry: entry[key]) if entries else None


def report(groups, results, skipped, elapsed):
    lines = ["DC noise margins of the glitch-critical receivers",
             f"Kit cell netlists {CELLS}",
             f"Transistor models {MODELS}",
             f"Each pin is ramped from 0 to vdd over {RAMP * 1e6:g} us with the other inputs held, and the",
             "transfer to the first nodes that the pin's transistors drive is read on a 1 mV grid. Every",
             f"level is checked on a {RAMP / FAST * 1e6:g} us ramp, within {STATIC * 1e3:g} mV. V_IL and V_IH"
             " are the lowest and highest",
             "inputs where the slope magnitude is 1. NM_L = V_IL and NM_H = vdd - V_IH, each the worst over",
             "the held states and the nodes that follow the pin (a swing of at least half of vdd).",
             "A set or reset pin gets NM_L on a rising ramp from the asserted state, and NM_H and the flip",
             "level on a falling ramp from vdd with the opposite state stored. Flip is the input at which Q",
             "passes vdd/2, the highest over the clock phases. NM_L is given as none where no first node",
             "follows a rising input, because the stored state holds every one. V_mid is the input at",
             "which a node passes vdd/2."]
    if skipped:
        lines += ["", "Not in the kit, skipped: " + ", ".join(skipped)]

    lines += ["", "Margins (V, and share of vdd)", ""]
    header = ["cell", "pin", "use"]
    for corner, settings in CORNERS.items():
        header += [f"NM_L_{corner}", f"NM_H_{corner}", f"NM_L/vdd_{corner}", f"NM_H/vdd_{corner}"]
    body = []
    keyed = {(entry["cell"], entry["pin"], entry["corner"]): entry for entry in results}
    for cell, pin in dict.fromkeys((entry["cell"], entry["pin"]) for entry in results):
        row = [cell, pin, ", ".join(keyed[(cell, pin, "tt")]["uses"])]
        for corner in CORNERS:
            entry = keyed[(cell, pin, corner)]
            row += ["none" if entry["nm_l"] is None else volts(entry["nm_l"]), volts(entry["nm_h"]),
                    "none" if entry["nm_l"] is None else share(entry["nm_l"], entry["supply"]),
                    share(entry["nm_h"], entry["supply"])]
        body.append(row)
    lines += table(header, body)

    lines += ["", "Lowest margins over the receivers", ""]
    header = ["corner", "vdd", "NM_L", "NM_L/vdd", "receiver", "NM_H", "NM_H/vdd", "receiver"]
    body = []
    for corner, settings in CORNERS.items():
        entries = [entry for entry in results if entry["corner"] == corner]
        low = lowest(entries, "nm_l")
        high = lowest(entries, "nm_h")
        row = [corner, f"{settings['supply']:.2f}"]
        row += [volts(low["nm_l"]), share(low["nm_l"], low["supply"]), f"{low['cell']} {low['pin']}"] if low \
            else ["none", "-", "-"]
        row += [volts(high["nm_h"]), share(high["nm_h"], high["supply"]), f"{high['cell']} {high['pin']}"]
        body.append(row)
    lines += table(header, body)

    lines += ["", "Set and reset pins: state loss on a falling input", ""]
    header = ["cell", "pin", "corner", "vdd", "V_IH", "flip", "flip/vdd", "flip_CLK=0", "flip_CLK=1",
              "ramp_change"]
    body = []
    for entry in results:
        if entry["pin"] not in ASYNC:
            continue
        phases = {record["levels"]["CLK"]: record["flip"] for record in entry["states"]}
        body.append([entry["cell"], entry["pin"], entry["corner"], f"{entry['supply']:.2f}", volts(entry["v_ih"]),
                     volts(entry["flip"]), share(entry["flip"], entry["supply"]), volts(phases.get(0)),
                     volts(phases.get(1)), f"{entry['ramp_change']:.4f}"])
    lines += table(header, body)

    lines += ["", "First nodes, from the transistors gated by each pin", ""]
    header = ["cell", "pin", "nodes", "nfet", "pfet"]
    body = []
    for master, group in sorted(groups.items()):
        for pin, receiver in group["receivers"].items():
            sets = {}
            for reach in receiver["reached"]:
                name = reach["device"] + (" (pass)" if reach["pass"] else "")
                sets.setdefault(" ".join(reach["nodes"]), {"n": [], "p": []})[reach["kind"]].append(name)
            for nodes, devices in sets.items():
                names = [" ".join(devices[kind]) if len(devices[kind]) <= 4 else f"{len(devices[kind])} in parallel"
                         for kind in ("n", "p")]
                body.append([short(master), pin, nodes] + [name or "-" for name in names])
    lines += table(header, body)

    lines += ["", "Sweeps by state and node", ""]
    header = ["cell", "pin", "corner", "held", "sweep", "node", "swing", "follows", "V_IL", "V_IH", "V_mid",
              "slope_max"]
    body = []
    for entry in results:
        for record in entry["states"]:
            for kind in ("rise", "fall"):
                for item in record.get(kind, []):
                    body.append([entry["cell"], entry["pin"], entry["corner"], describe(record["levels"]),
                                 "falling" if kind == "fall" else "rising", item["node"], f"{item['swing']:.3f}",
                                 "yes" if item["followed"] else "no", volts(item["v_il"]), volts(item["v_ih"]),
                                 volts(item["midpoint"]), f"{item['steepest']:.2f}"])
    lines += table(header, body)
    lines += ["", f"{len(results)} receiver corners, {elapsed:.0f} s"]
    return lines

# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="DC noise margins of the glitch-critical receivers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulator runs at a time")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--receiver", action="append", metavar="CELL:PIN",
                        help="sweep only these receivers (cell without the library prefix)")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be positive")
    started = time.time()
    out = os.path.abspath(args.out)
    folder = os.path.join(out, "work")
    report_path = os.path.join(out, "noise_margin.rpt")
    json_path = os.path.join(out, "noise_margin.json")
    try:
        for stale in (report_path, json_path):
            if os.path.exists(stale):
                os.remove(stale)
        os.makedirs(folder, exist_ok=True)
        cells = read_cells(CELLS)

        # A cell missing from the kit is skipped only from the built-in list
        skipped = []
        if args.receiver:
            receivers = []
            for item in args.receiver:
                if item.count(":") != 1:
                    raise RuntimeError(f"--receiver {item}: not CELL:PIN")
                cell_name, pin = item.split(":")
                if PREFIX + cell_name not in cells:
                    raise RuntimeError(f"no cell {PREFIX + cell_name} in {CELLS}")
                receivers.append(("named", cell_name, pin))
        else:
            receivers = [item for item in RECEIVERS if PREFIX + item[1] in cells]
            skipped = sorted({item[1] for item in RECEIVERS if PREFIX + item[1] not in cells})
        groups = plan(receivers, cells)

        # Largest decks first
        jobs = []
        for master, group in sorted(groups.items(), key=lambda item: -len(item[1]["sweeps"])):
            for corner in CORNERS:
                for ramp in (RAMP, RAMP / FAST):
                    data = output_path(folder, master, corner, ramp)
                    if os.path.exists(data):
                        os.remove(data)
                    path = data[:-len(".txt")] + ".sp"
                    with open(path, "w") as handle:
                        handle.write(deck(master, group, corner, folder, ramp))
                    jobs.append({"deck": path, "log": data[:-len(".txt")] + ".log"})
        run_decks(jobs, args.jobs, args.timeout)
        results = evaluate(groups, folder)
        elapsed = time.time() - started
        lines = report(groups, results, skipped, elapsed)
    except (RuntimeError, subprocess.SubprocessError, OSError, ValueError, KeyError) as error:
        print(f"noise_margin: FAIL: {error}")
        return 1

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(json_path, "w") as handle:
        json.dump({"models": MODELS, "cells": CELLS, "step": STEP, "ramp": RAMP, "skipped": skipped,
                   "corners": CORNERS, "receivers": results}, handle, indent=1)
        handle.write("\n")
    for corner in CORNERS:
        entries = [entry for entry in results if entry["corner"] == corner]
        low = lowest(entries, "nm_l")
        high = lowest(entries, "nm_h")
        text = f"{volts(low['nm_l'])} V ({low['cell']} {low['pin']})" if low else "none"
        print(f"noise_margin: {corner} lowest NM_L {text}, lowest NM_H {volts(high['nm_h'])} V"
              f" ({high['cell']} {high['pin']})")
    print(f"noise_margin: report {report_path}")
    print(f"noise_margin: PASS, {len(results)} receiver corners in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
