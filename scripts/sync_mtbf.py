#!/usr/bin/env python3
# ==============================================================================
# sync_mtbf.py : synchronizer MTBF from the routed layout
# ==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "springsnail_upt"
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
MODELS = os.path.join(PDK, "libs.tech", "combined", "sky130.lib.spice")
CELLS = os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "spice", "sky130_fd_sc_hd.spice")
CELL_LIB = os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "lib")
CELL_LAYOUTS = os.path.join(PDK, "libs.ref", "sky130_fd_sc_hd", "mag")
MAGIC_RC = os.path.join(PDK, "libs.tech", "magic", "sky130A.magicrc")

CORNERS = {
    "ss": {"library": "sky130_fd_sc_hd__ss_100C_1v60", "models": "ss", "temperature": 100, "supply": 1.60},
    "tt": {"library": "sky130_fd_sc_hd__tt_025C_1v80", "models": "tt", "temperature": 25, "supply": 1.80},
    "ff": {"library": "sky130_fd_sc_hd__ff_n40C_1v95", "models": "ff", "temperature": -40, "supply": 1.95},
}
SECONDS_PER_YEAR = 365.25 * 24 * 3600

# ==============================================================================
# Core periods and toggle rates
# ==============================================================================

# The constraints time the layout at one core period. A stage-to-stage path
# on core_clk gains or loses the difference at any other period.
CORE_CLOCK = "core_clk"
CORE_PERIODS = (("98.304 MHz", 10.1725), ("86.016 MHz", 11.6257))
JUDGED_PERIOD = CORE_PERIODS[0][0]

BCLK_PER_FRAME = 80       # bits 0 to 79 from a frame sync edge make a frame
PCLK_PER_REQUEST = 6      # shortest request cycle, after a refusal or presetn
CORE_RESET_NS = 80.0
TDM_RESET_NS = 162.76
APB_RESET_NS = 80.0


def request_hz(clocks):
    return 2e9 / (PCLK_PER_REQUEST * clocks["pclk"])


def core_reset_cycle_hz(clocks):
    return 1e9 / (CORE_RESET_NS + 2 * clocks[CORE_CLOCK])


# Highest average edge rate of each synchronized signal, in Hz, from the
# clock periods of the constraints (ns). The core period is the fastest, so
# every rate holds at the slower core clock as well.
TOGGLE_RATES = {
    "u_sample_fifo.write_gray": (
        lambda clocks: 2e9 / (BCLK_PER_FRAME * clocks["tdm_bclk"]),
        "two edges per bit in 80 bclk cycles: a step takes a whole frame, and a restart clears the pointer"
        " once before the next step (in streaming 96 kHz for bit 0 and 48 kHz for bits 1 and 2)"),
    "u_sample_fifo.read_gray": (
        lambda clocks: 2e9 / (BCLK_PER_FRAME * clocks["tdm_bclk"]),
        "as the write pointer, since no frame is read before it is written"),
    "u_sample_fifo.wr_live": (
        lambda clocks: 1e9 / clocks["tdm_bclk"],
        "one edge per bclk cycle: it falls on a frame sync edge out of place, which can come every second"
        " cycle, and rises in the next cycle while the hold is seen"),
    "u_sample_fifo.wr_clear": (
        lambda clocks: 2e9 / (3 * clocks["tdm_bclk"]),
        "two edges per 3 bclk cycles: it rises after the hold is seen at two edges and falls after one"),
    "u_sample_fifo.rd_hold": (
        lambda clocks: 1e9 / clocks["tdm_bclk"] + 2 * core_reset_cycle_hz(clocks),
        "one edge for each edge of wr_live, since each needs wr_live seen at the other level, and two per"
        " core reset, which sets it"),
    "u_apb_slave.req_n": (
        request_hz,
        "two edges per 6 pclk cycles: 8 for a transfer back to back, 6 when a request is refused at a core"
        " reset, 8 or more when presetn cuts it"),
    "u_regs.ack": (
        request_hz,
        "no more edges than req_n: it rises on a request edge and falls when req_n is seen high"),
    "u_regs.core_in_reset": (
        lambda clocks: 2 * core_reset_cycle_hz(clocks),
        "two edges per core reset, which holds the flag for 80 ns and two core cycles"),
    "u_regs.irq_level": (
        lambda clocks: 2 * (request_hz(clocks) / 2 + core_reset_cycle_hz(clocks)),
        "two edges per executed transfer or core reset: only these can make it fall"),
    "core_rst_n": (
        lambda clocks: 1e9 / CORE_RESET_NS,
        "one release per minimum reset (80 ns)"),
    "tdm_rst_n": (
        lambda clocks: 1e9 / TDM_RESET_NS,
        "one release per minimum reset (162.76 ns)"),
    "presetn": (
        lambda clocks: 1e9 / APB_RESET_NS,
        "one release per minimum reset (80 ns)"),
}

# Release 1.4 carried the request active high from u_apb_slave.req, with
# the same edges, so that layout reads with the same bound.
EARLIER_NAMES = {"u_apb_slave.req": "u_apb_slave.req_n"}

# ==============================================================================
# Stage timing on the layout
# ==============================================================================

def run_layout(args, workdir):
    dump = os.path.join(workdir, "stages.txt")
    if os.path.exists(dump):
        os.remove(dump)
    corners = " ".join(f"{corner} {os.path.join(CELL_LIB, settings['library'] + '.lib')}"
                       for corner, settings in CORNERS.items())
    spefs = []
    for corner, settings in CORNERS.items():
        spef = os.path.join(args.spef_dir, settings["library"].split("__")[1] + ".spef")
        if not os.path.exists(spef):
            raise RuntimeError(f"no parasitics for {corner} at {spef}")
        spefs.append(f"{corner} {spef}")
    session = os.path.join(workdir, "stages.tcl")
    with open(session, "w") as handle:
        handle.write(f"set platform {{{PLATFORM}}}\n")
        handle.write(f"set views {{{args.views}}}\n")
        handle.write(f"set corners {{{corners}}}\n")
        handle.write(f"set spefs {{{' '.join(spefs)}}}\n")
        handle.write(f"set def_file {{{args.def_file}}}\n")
        handle.write(f"set sdc_file {{{os.path.join(ROOT, 'constraints', DESIGN + '_func.sdc')}}}\n")
        handle.write(f"set dump {{{dump}}}\n")
        handle.write(f"source {{{os.path.join(ROOT, 'scripts', 'sync_mtbf.tcl')}}}\n")
    with open(os.path.join(workdir, "stages.log"), "w") as log:
        command = ["openroad", "-no_splash", "-exit", "-threads", "1", session]
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "a time-out"
    if code != 0:
        raise RuntimeError(f"openroad ended with {code}, see {workdir}/stages.log")


def read_stages(path):
    if not os.path.exists(path):
        raise RuntimeError(f"no stage dump at {path}")
    clocks, slacks, stages = {}, {}, []
    count = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if ended:
                raise RuntimeError(f"{path}:{number}: line after END")
            if fields == ["END"]:
                ended = True
            elif len(fields) == 3 and fields[0] == "CLOCK":
                clocks[fields[1]] = float(fields[2])
            elif len(fields) == 4 and fields[0] == "SLACK" and fields[2] in CORNERS:
                slacks[(fields[1], fields[2])] = float(fields[3])
            elif len(fields) == 11 and fields[0] == "SYNC" and fields[6] in ("data", "reset"):
                stages.append({"name": fields[1], "master": fields[2], "partner": fields[3],
                               "partner_master": fields[4], "clock": fields[5], "kind": fields[6],
                               "start": fields[7], "start_clock": fields[8], "drivers": int(fields[9]),
                               "gates": int(fields[10])})
            elif len(fields) == 2 and fields[0] == "STAGES":
                count = int(fields[1])
            else:
                raise RuntimeError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise RuntimeError(f"{path} is cut short")
    if count is None or count != len(stages) or not stages:
        raise RuntimeError(f"{path}: {len(stages)} synchronizer stages, the dump counts {count}")
    for needed in (CORE_CLOCK, "tdm_bclk", "pclk"):
        if needed not in clocks:
            raise RuntimeError(f"{path}: no clock {needed}")
    for stage in stages:
        if stage["clock"] not in clocks:
            raise RuntimeError(f"{path}: {stage['name']} is captured by an unknown clock {stage['clock']}")
        stage["slack"] = {}
        for corner in CORNERS:
            if (stage["name"], corner) not in slacks:
                raise RuntimeError(f"{path}: no {corner} slack for {stage['name']}")
            stage["slack"][corner] = slacks[(stage["name"], corner)]
        stage["unit"], stage["bit"] = re.match(r"^(.*)\.stage1(\[[0-9]+\])?", stage["name"]).groups()
        stage["bit"] = stage["bit"] or ""

        # The edge rates hold for a signal straight from one register or port
        if stage["drivers"] != 1 or stage["gates"] != 0:
            raise RuntimeError(f"{stage['name']}: input cone with startpoint count {stage['drivers']} and gate"
                               f" count {stage['gates']}, where one register or port and buffers are allowed")
        if stage["kind"] == "data" and stage["start_clock"] == stage["clock"]:
            raise RuntimeError(f"{stage['name']}: {stage['start']} is on the capturing clock {stage['clock']}")

        source = re.sub(r"/[A-Z_]+$", "", stage["start"])
        source = re.sub(r"\$.*$", "", source)
        stage["signal"] = source
        source = re.sub(r"\[[0-9]+\]$", "", source)
        stage["source"] = EARLIER_NAMES.get(source, source)
        if stage["source"] not in TOGGLE_RATES:
            raise RuntimeError(f"no toggle rate for {source} into {stage['name']}")

    # A synchronizer that the name search misses would drop out of the sum
    missing = sorted(set(TOGGLE_RATES) - {stage["source"] for stage in stages})
    if missing:
        raise RuntimeError(f"no synchronizer found for {', '.join(missing)}")
    return clocks, stages


# ==============================================================================
# Cell extraction
# ==============================================================================

def spice_value(text):
    match = re.match(r"^([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)(meg|[munpf]?)$", text, re.I)
    if not match:
        raise RuntimeError(f"unparsed value {text}")
    scale = {"": 1.0, "meg": 1e6, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    return float(match.group(1)) * scale[match.group(2).lower()]


def read_subckt(path, master):
    """Ports, transistors and capacitor count of one subcircuit"""
    pins = None
    devices = {}
    capacitors = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if pins is None:
            if words[0].lower() == ".subckt" and len(words) > 1 and words[1] == master:
                pins = words[2:]
            continue
        if words[0].lower() == ".ends":
            return pins, devices, capacitors
        if words[0][0] in "Xx" and len(words) >= 6:
            drain, gate, source, bulk, model = words[1:6]
            settings = {}
            for word in words[6:]:
                if "=" not in word:
                    raise RuntimeError(f"{path}:{number}: unparsed device line")
                name, value = word.split("=", 1)
                settings[name.lower()] = spice_value(value)
            if "w" not in settings or "l" not in settings:
                raise RuntimeError(f"{path}:{number}: a device without w and l")
            # Both netlists give w and l in microns for the kit's models
            # (the kit netlist as 420000u), so they are compared as written.
            width = round(settings["w"] * settings.get("m", 1.0), 4)
            key = (model, gate, bulk, tuple(sorted((drain, source))), width, round(settings["l"], 4))
            devices[key] = devices.get(key, 0) + 1
        elif words[0][0] in "Cc" and len(words) >= 4:
            spice_value(words[3])
            capacitors += 1
        elif words[0][0] not in "+":
            raise RuntimeError(f"{path}:{number}: unparsed line: {line.strip()}")
    if pins is None:
        raise RuntimeError(f"no subcircuit {master} in {path}")
    raise RuntimeError(f"{path}: subcircuit {master} has no .ends")


def extract_cells(args, workdir, masters):
    folder = os.path.join(workdir, "extract")
    os.makedirs(folder, exist_ok=True)
    netlists = {}
    for master in sorted(masters):
        netlist = os.path.join(folder, master + ".spice")
        layout = os.path.join(CELL_LAYOUTS, master + ".mag")
        if args.reuse != "all":
            for stale in (netlist, os.path.join(folder, master + ".ext")):
                if os.path.exists(stale):
                    os.remove(stale)
            if not os.path.exists(layout):
                raise RuntimeError(f"{master}: no cell layout at {layout}")
            session = os.path.join(folder, master + ".tcl")
            with open(session, "w") as handle:
                handle.write(f"set cell {{{layout}}}\n")
                handle.write(f"set netlist {{{netlist}}}\n")
                handle.write(f"source {{{os.path.join(ROOT, 'scripts', 'sync_mtbf_extract.tcl')}}}\n")
            with open(os.path.join(folder, master + ".log"), "w") as log:
                command = ["magic", "-dnull", "-noconsole", "-rcfile", MAGIC_RC, session]
                try:
                    code = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                          cwd=folder, timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    code = "a time-out"
            if code != 0:
                raise RuntimeError(f"{master}: extraction ended with {code}, see {folder}/{master}.log")
            if not os.path.exists(os.path.join(folder, master + ".ext")):
                raise RuntimeError(f"{master}: the extraction wrote no {master}.ext in {folder}")
        if not os.path.exists(netlist):
            raise RuntimeError(f"{master}: no extracted netlist at {netlist}")

        # Same ports in the same order, and the same transistors on the same
        # nets, as the kit netlist
        kit_pins, kit_devices, _ = read_subckt(CELLS, master)
        pins, devices, capacitors = read_subckt(netlist, master)
        if pins != kit_pins:
            raise RuntimeError(f"{master}: extracted ports {' '.join(pins) or '(none)'},"
                               f" the kit has {' '.join(kit_pins)}")
        if devices != kit_devices:
            missing = sum((kit_devices[key] - devices.get(key, 0)) for key in kit_devices
                          if kit_devices[key] > devices.get(key, 0))
            extra = sum((devices[key] - kit_devices.get(key, 0)) for key in devices
                        if devices[key] > kit_devices.get(key, 0))
            raise RuntimeError(f"{master}: {sum(devices.values())} extracted transistors against"
                               f" {sum(kit_devices.values())} in the kit netlist, {missing} missing and"
                               f" {extra} extra")
        if capacitors == 0:
            raise RuntimeError(f"{master}: the extracted netlist holds no capacitance")
        netlists[master] = {"path": netlist, "pins": pins, "devices": sum(devices.values()),
                            "capacitors": capacitors}
    return netlists


# ==============================================================================
# Characterization decks
# ==============================================================================

SLEW_NS = 0.0793701      # 20 to 80%, a Liberty table index
LOAD_PF = 0.0046020800   # a Liberty table index
EARLY_NS = -1.0
LATE_NS = 0.5
BISECTIONS = 26
FIRST_EDGE_NS = 0.3
SECOND_EDGE_NS = 1.8
# The extracted cells resolve in up to 3.5 ns at ss near the metastable
# point, so each run lasts 5 ns after the second edge. A run that ends
# unresolved would misplace the bisection and bend the fit.
STOP_NS = 6.8
UNRESOLVED = 0.1          # share of the supply around the midpoint

# Distances before the metastable point swept after the bisection (s)
SWEEP = [10 ** (-exponent / 8) for exponent in range(104, 125)]

# The log region used for the fit (s). At ff the slope still grows above
# 0.1 ps, so the region stays below it.
FIT_NEAR = 3e-16
FIT_FAR = 1e-13
FIT_POINTS = 10

# The extracted cell must time close to the Liberty that the layout timing
# uses, or its tau and window do not stand for that cell.
RATIO_LOW = 0.8
RATIO_HIGH = 1.25


def deck(master, case, corner, netlist):
    settings = CORNERS[corner]
    supply = settings["supply"]
    ramp = SLEW_NS / 0.6 * 1e-9
    pins = netlist["pins"]
    async_pin = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else None
    if case == "release" and async_pin is None:
        raise RuntimeError(f"{master} has no asynchronous pin for a release case")
    nodes = {"CLK": "clk", "D": "d", "SCD": "0", "SCE": "0", "VGND": "0", "VNB": "0", "VPB": "vpwr",
             "VPWR": "vpwr", "Q": "q", "RESET_B": "async", "SET_B": "async"}
    for pin in pins:
        if pin not in nodes:
            raise RuntimeError(f"{master}: no stimulus for pin {pin}")

    # Moving edge and the level that it leaves
    if case == "rise":
        moving, start, end, data = "vd", 0.0, supply, None
        expect = "high"
    elif case == "fall":
        moving, start, end, data = "vd", supply, 0.0, None
        expect = "low"
    else:
        moving, start, end = "vasync", 0.0, supply
        data = supply if async_pin == "RESET_B" else 0.0
        expect = "high" if async_pin == "RESET_B" else "low"
    edge = "rise" if expect == "high" else "fall"

    first = FIRST_EDGE_NS * 1e-9
    high = 1.0e-9
    second = SECOND_EDGE_NS * 1e-9
    stop = STOP_NS * 1e-9
    clock = (f"pwl(0 0 {first:.6e} 0 {first + ramp:.6e} {supply} {high:.6e} {supply} "
             f"{high + ramp:.6e} 0 {second:.6e} 0 {second + ramp:.6e} {supply})")
    lines = [f"* {master} {case} at {corner}",
             f".lib {MODELS} {settings['models']}",
             f".include {netlist['path']}",
             f".temp {settings['temperature']}",
             ".option reltol=1e-6 abstol=1e-15 vntol=1e-9 method=gear",
             f"vsupply vpwr 0 {supply}",
             f"vclk clk 0 {clock}"]
    if case == "release":
        lines.append(f"vd d 0 {data}")
        lines.append(f"vasync async 0 pwl(0 {start} 1e-9 {start})")
    else:
        lines.append(f"vd d 0 pwl(0 {start} 1e-9 {start})")
        if async_pin:
            lines.append(f"vasync async 0 {supply}")
    lines.append(f"x1 {' '.join(nodes[pin] for pin in pins)} {master}")
    lines.append(f"cload q 0 {LOAD_PF * 1e-12:.6e}")

    # Bisection on the edge offset, then a sweep before the metastable point
    captured = f"qend > {supply / 2}" if expect == "high" else f"qend < {supply / 2}"
    run = [f"  let t0 = edge + off - ramp / 2",
           f"  let t1 = t0 + ramp",
           f"  let wave[2] = t0",
           f"  let wave[4] = t1",
           f"  alter @{moving}[pwl] = wave",
           f"  tran 1p {stop:.6e}",
           f"  let qend = -1",
           f"  meas tran qend find v(q) at={stop - 50e-12:.6e}",
           f"  let tcq = 0",
           f"  meas tran tcq trig v(clk) val={supply / 2} rise=2 targ v(q) val={supply / 2} {edge}=last",
           f"  echo RUN $&n",
           f"  print off qend tcq",
           f"  let n = n + 1"]
    sweep = " ".join(f"{distance:.6e}" for distance in SWEEP)
    lines += [".control",
              "set noaskquit",
              "set numdgt=15",
              "set num_threads=1",
              "save clk q",
              f"let edge = {second + ramp / 2:.9e}",
              f"let ramp = {ramp:.9e}",
              f"let lo = {EARLY_NS * 1e-9:.6e}",
              f"let hi = {LATE_NS * 1e-9:.6e}",
              "let off = lo",
              "let t0 = 0", "let t1 = 0",
              "let wave = vector(6)", "let wave[0] = 0", f"let wave[1] = {start}", f"let wave[3] = {start}",
              f"let wave[5] = {end}", "let qend = 0", "let tcq = 0", "let n = 0",
              "let off = lo"] + run + ["destroy all",
              "let off = hi"] + run + ["destroy all",
              f"while n < {BISECTIONS + 2}",
              "  let off = (lo + hi) / 2"] + ["  " + line for line in run] + [
              f"  if {captured}",
              "    let lo = off",
              "  else",
              "    let hi = off",
              "  end",
              "  destroy all",
              "end",
              "let centre = (lo + hi) / 2",
              f"compose distances values {sweep}",
              "let index = 0",
              f"while index < {len(SWEEP)}",
              "  let off = centre - distances[index]"] + ["  " + line for line in run] + [
              "  destroy all",
              "  let index = index + 1",
              "end",
              "echo DONE",
              "quit",
              ".endc",
              ".end"]
    return "\n".join(lines) + "\n", expect


def read_runs(path, expected_runs):
    if not os.path.exists(path):
        raise RuntimeError(f"no simulator output at {path}")
    runs = []
    done = False
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    position = 0
    while position < len(lines):
        line = lines[position].strip()
        position += 1
        if line == "DONE":
            done = True
            continue
        match = re.match(r"^RUN (\S+)$", line)
        if not match:
            continue
        values = {}
        for name in ("off", "qend", "tcq"):
            while position < len(lines) and not lines[position].strip():
                position += 1
            if position >= len(lines):
                raise RuntimeError(f"{path}: run {match.group(1)} is cut short")
            field = re.match(r"^(\w+) = (\S+)$", lines[position].strip())
            if not field or field.group(1) != name:
                raise RuntimeError(f"{path}:{position + 1}: unparsed line: {lines[position].strip()}")
            try:
                values[name] = float(field.group(2))
            except ValueError:
                raise RuntimeError(f"{path}:{position + 1}: unparsed line: {lines[position].strip()}")
            position += 1
        runs.append((values["off"], values["qend"], values["tcq"]))
    if not done:
        raise RuntimeError(f"{path}: the deck did not run to its end")
    if len(runs) != expected_runs:
        raise RuntimeError(f"{path}: {len(runs)} runs, not {expected_runs}")
    return runs


# ==============================================================================
# Fit
# ==============================================================================

def check_resolved(runs, supply, label):
    for offset, level, _ in runs:
        if abs(level - supply / 2) < UNRESOLVED * supply:
            raise RuntimeError(f"{label}: the output is still at {level:.3f} V at the end of the run"
                               f" with the edge {offset:.6e} s off")


def captured_test(expect, supply):
    def captured(run):
        return run[1] > supply / 2 if expect == "high" else (0 <= run[1] < supply / 2)
    return captured


def release_case(runs, expect, supply, label):
    """Slowest output and closest approach of a reset release to the clock edge"""
    check_resolved(runs, supply, label)
    captured = captured_test(expect, supply)
    if not captured(runs[0]) or captured(runs[1]):
        raise RuntimeError(f"{label}: the offsets {EARLY_NS} and {LATE_NS} ns do not straddle the capture edge")
    bisection = runs[:BISECTIONS + 2]
    early = max(run[0] for run in bisection if captured(run))
    late = min(run[0] for run in bisection if not captured(run))
    if early >= late:
        raise RuntimeError(f"{label}: capture is not monotonic in the offset")
    slowest = max(run[2] for run in runs if captured(run))
    return {"nominal": runs[0][2], "slowest": slowest, "width": late - early}


def fit_case(runs, expect, supply, label):
    check_resolved(runs, supply, label)
    captured = captured_test(expect, supply)

    if not captured(runs[0]) or captured(runs[1]):
        raise RuntimeError(f"{label}: the offsets {EARLY_NS} and {LATE_NS} ns do not straddle the capture edge")
    bisection = runs[:BISECTIONS + 2]
    early = max(run[0] for run in bisection if captured(run))
    late = min(run[0] for run in bisection if not captured(run))
    if early >= late:
        raise RuntimeError(f"{label}: capture is not monotonic in the offset")
    centre = (early + late) / 2
    width = late - early
    if width > FIT_NEAR / 10:
        raise RuntimeError(f"{label}: the bisection ends {width:.2e} s wide, too coarse for the fit")
    nominal = runs[0][2]
    if nominal <= 0:
        raise RuntimeError(f"{label}: no clock-to-output time at {EARLY_NS} ns")

    points = []
    for offset, level, delay in runs:
        distance = centre - offset
        if FIT_NEAR <= distance <= FIT_FAR:
            if not captured((offset, level, delay)) or delay <= 0:
                raise RuntimeError(f"{label}: not captured {distance:.2e} s before the metastable point")
            points.append((math.log(distance), delay))
    if len(points) < FIT_POINTS:
        raise RuntimeError(f"{label}: {len(points)} points in the log region, at least {FIT_POINTS} needed")

    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    slope = sxy / sxx
    tau = -slope
    t0 = mean_y - slope * mean_x
    residual = max(abs(y - (t0 + slope * x)) for x, y in points)
    syy = sum((y - mean_y) ** 2 for _, y in points)
    determination = sxy * sxy / (sxx * syy) if syy > 0 else 0.0
    if tau <= 0 or determination < 0.995:
        raise RuntimeError(f"{label}: clock-to-output is not logarithmic in the offset (R2 {determination:.4f})")

    # Slope of each half of the region, to catch a curve still bending
    points.sort()
    halves = [points[:count // 2], points[count // 2:]]
    slopes = []
    for half in halves:
        hx = sum(x for x, _ in half) / len(half)
        hy = sum(y for _, y in half) / len(half)
        slopes.append(-sum((x - hx) * (y - hy) for x, y in half) / sum((x - hx) ** 2 for x, _ in half))
    if abs(slopes[0] - slopes[1]) > 0.1 * tau:
        raise RuntimeError(f"{label}: tau is {slopes[0] * 1e12:.1f} ps near the metastable point and"
                           f" {slopes[1] * 1e12:.1f} ps farther out")

    # Window on both sides of the metastable point, taken as symmetric
    window = 2 * math.exp((t0 - nominal) / tau)
    return {"tau": tau, "window": window, "nominal": nominal, "points": count, "r2": determination,
            "residual": residual, "width": width, "centre": centre}


# ==============================================================================
# Liberty clock-to-output
# ==============================================================================

def liberty_groups(text, start):
    """Yield (head, body_start, body_end) of the groups directly inside the group whose body starts at start"""
    depth = 0
    position = start
    head_start = start
    while position < len(text):
        character = text[position]
        if character == "{":
            if depth == 0:
                head = text[head_start:position].strip().split(";")[-1].strip()
                body_start = position + 1
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                yield head, body_start, position
                head_start = position + 1
            if depth < 0:
                return
        elif character == ";" and depth == 0:
            head_start = position + 1
        position += 1


LIBERTY_TEXT = {}


def liberty_delay(corner, master, edge):
    path = os.path.join(CELL_LIB, CORNERS[corner]["library"] + ".lib")
    if path not in LIBERTY_TEXT:
        with open(path) as handle:
            LIBERTY_TEXT[path] = handle.read()
    text = LIBERTY_TEXT[path]
    match = re.search(r'cell\s*\(\s*"%s"\s*\)\s*\{' % re.escape(master), text)
    if not match:
        raise RuntimeError(f"{path}: no cell {master}")
    for head, start, end in liberty_groups(text, match.end()):
        if not re.match(r'pin\s*\(\s*"Q"\s*\)', head):
            continue
        for timing_head, timing_start, timing_end in liberty_groups(text, start):
            if not timing_head.startswith("timing"):
                continue
            body = text[timing_start:timing_end]
            if not re.search(r'related_pin\s*:\s*"CLK"', body) or not re.search(r"timing_type\s*:\s*\"?rising_edge", body):
                continue
            table = re.search(r"cell_%s\s*\([^)]*\)\s*\{(.*?)\}" % edge, body, re.S)
            if not table:
                raise RuntimeError(f"{path}: {master} has no cell_{edge} from CLK")
            numbers = {}
            for name in ("index_1", "index_2", "values"):
                item = re.search(r"%s\s*\((.*?)\)\s*;" % name, table.group(1), re.S)
                if not item:
                    raise RuntimeError(f"{path}: {master} cell_{edge} has no {name}")
                numbers[name] = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", item.group(1))]
            slews, loads, values = numbers["index_1"], numbers["index_2"], numbers["values"]
            if len(values) != len(slews) * len(loads):
                raise RuntimeError(f"{path}: {master} cell_{edge} table is not {len(slews)} by {len(loads)}")
            return interpolate(slews, loads, values, SLEW_NS, LOAD_PF)
    raise RuntimeError(f"{path}: {master} has no Q timing from CLK")


def interpolate(rows, columns, values, row, column):
    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if axis[index] <= value <= axis[index + 1]:
                return index
        raise RuntimeError(f"{value} lies outside the Liberty table index {axis}")
    i = bracket(rows, row)
    j = bracket(columns, column)
    u = (row - rows[i]) / (rows[i + 1] - rows[i])
    v = (column - columns[j]) / (columns[j + 1] - columns[j])
    width = len(columns)
    return ((1 - u) * (1 - v) * values[i * width + j] + u * (1 - v) * values[(i + 1) * width + j]
            + (1 - u) * v * values[i * width + j + 1] + u * v * values[(i + 1) * width + j + 1])


# ==============================================================================
# Characterization runs
# ==============================================================================

def characterize(args, workdir, stages, netlists):
    cases = set()
    for stage in stages:
        cases.add((stage["master"], "rise"))
        cases.add((stage["master"], "fall"))
        if stage["kind"] == "reset":
            cases.add((stage["master"], "release"))
    jobs = []
    for master, case in sorted(cases):
        for corner in CORNERS:
            name = f"{master.replace('sky130_fd_sc_hd__', '')}_{case}_{corner}"
            text, expect = deck(master, case, corner, netlists[master])
            jobs.append({"master": master, "case": case, "corner": corner, "expect": expect,
                         "deck": os.path.join(workdir, name + ".sp"), "output": os.path.join(workdir, name + ".out")})
            if args.reuse != "all":
                with open(jobs[-1]["deck"], "w") as handle:
                    handle.write(text)

    if args.reuse != "all":
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        waiting = list(jobs)
        running = []
        failures = []
        while waiting or running:
            while waiting and len(running) < args.jobs:
                job = waiting.pop(0)
                output = open(job["output"], "w")
                process = subprocess.Popen(["ngspice", "-b", job["deck"]], stdout=output,
                                           stderr=subprocess.DEVNULL, cwd=workdir, env=environment)
                running.append((job, process, output, time.time()))
            time.sleep(1)
            for entry in list(running):
                job, process, output, started = entry
                code = process.poll()
                if code is None and time.time() - started > args.timeout:
                    process.kill()
                    process.wait()
                    code = "a time-out"
                if code is not None:
                    output.close()
                    running.remove(entry)
                    if code != 0:
                        failures.append(f"{os.path.basename(job['deck'])} ended with {code}")
        if failures:
            raise RuntimeError("; ".join(failures))

    results = {}
    expected_runs = BISECTIONS + 2 + len(SWEEP)
    for job in jobs:
        label = f"{job['master']} {job['case']} {job['corner']}"
        runs = read_runs(job["output"], expected_runs)
        if job["case"] == "release":
            results[(job["master"], job["case"], job["corner"])] = release_case(runs, job["expect"],
                                                                               CORNERS[job["corner"]]["supply"], label)
            continue
        fitted = fit_case(runs, job["expect"], CORNERS[job["corner"]]["supply"], label)
        edge = "rise" if job["expect"] == "high" else "fall"
        fitted["liberty"] = liberty_delay(job["corner"], job["master"], edge) * 1e-9
        fitted["ratio"] = fitted["liberty"] / fitted["nominal"]
        if not RATIO_LOW <= fitted["ratio"] <= RATIO_HIGH:
            raise RuntimeError(f"{label}: the Liberty clock-to-output is {fitted['ratio']:.3f} times the"
                               f" extracted cell's, outside {RATIO_LOW} to {RATIO_HIGH}")
        fitted["scale"] = max(1.0, fitted["ratio"])
        results[(job["master"], job["case"], job["corner"])] = fitted
    return results


# ==============================================================================
# MTBF
# ==============================================================================

def log10_rate(resolution, fitted, clock_hz, data_hz, stretch=False):
    """log10 of the failure rate (1/s) of one stage, tau and the window stretched by the scale if asked"""
    scale = fitted["scale"] if stretch else 1.0
    tau = fitted["tau"] * scale
    window = fitted["window"] * scale
    return math.log10(window * clock_hz * data_hz) - resolution / tau / math.log(10)


def log10_sum(values):
    top = max(values)
    return top + math.log10(sum(10 ** (value - top) for value in values))


def evaluate(clocks, stages, results):
    periods = [(label, period) for label, period in CORE_PERIODS]
    rows = []
    for stage in stages:
        rate, reason = TOGGLE_RATES[stage["source"]]
        stage["data_hz"] = rate(clocks)
        stage["reason"] = reason
        # A release near the clock edge gives a bounded delay down to the
        # closest approach simulated, and below it is taken to resolve like
        # a data capture of the same cell
        cases = ("rise",) if stage["kind"] == "reset" else ("rise", "fall")
        choices = periods if stage["clock"] == CORE_CLOCK else [(f"{1e3 / clocks[stage['clock']]:.3f} MHz",
                                                                 clocks[stage["clock"]])]
        for label, period in choices:
            for corner in CORNERS:
                resolution = (stage["slack"][corner] + period - clocks[stage["clock"]]) * 1e-9
                if resolution <= 0:
                    raise RuntimeError(f"{stage['name']}: no resolution time at {corner} and {label}")
                if stage["kind"] == "reset":
                    release = results[(stage["master"], "release", corner)]
                    if release["slowest"] - release["nominal"] >= resolution:
                        raise RuntimeError(f"{stage['name']}: a release outlasts the resolution time at {corner}")
                rates = [log10_rate(resolution, results[(stage["master"], case, corner)], 1e9 / period,
                                    stage["data_hz"]) for case in cases]
                stretched = [log10_rate(resolution, results[(stage["master"], case, corner)], 1e9 / period,
                                        stage["data_hz"], stretch=True) for case in cases]
                rows.append({"stage": stage, "clock_label": label, "period": period, "corner": corner,
                             "resolution": resolution, "log_rate": max(rates), "log_rate_stretched": max(stretched)})
    return rows


def log10_years(log_rate):
    return -log_rate - math.log10(SECONDS_PER_YEAR)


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


def report(args, clocks, stages, results, rows, netlists):
    lines = [f"Synchronizer MTBF, {os.path.basename(args.def_file)} with {args.spef_dir}",
             f"Cell layouts {CELL_LAYOUTS}, extracted with capacitance",
             f"Kit cell netlists {CELLS}",
             f"Transistor models {MODELS}",
             "tau and T_w are fitted on each cell's extracted netlist. ratio is the Liberty clock-to-output",
             "over the extracted one at the same slew and load. The stretched figures multiply tau and T_w by",
             "the ratio where it exceeds 1, as a bound on the model, and are not the result.",
             f"Slew {SLEW_NS} ns (20 to 80%), load {LOAD_PF} pF, log region {FIT_NEAR:.0e} to {FIT_FAR:.0e} s."]
    if args.reuse:
        lines.append(f"Reused from the last run in {args.out}: the stage dump"
                     + (" and the extractions and simulator outputs." if args.reuse == "all" else "."))
    lines += ["", "Extraction (ports in order and transistors on their nets as in the kit netlist)", ""]
    header = ("cell", "ports", "transistors", "capacitors")
    body = [(short(master), " ".join(netlist["pins"]), netlist["devices"], netlist["capacitors"])
            for master, netlist in sorted(netlists.items())]
    lines += table(header, body)
    lines += ["", "Characterization", ""]
    header = ("cell", "case", "corner", "tcq_extracted_ns", "tcq_lib_ns", "ratio", "points", "r2", "tau_ps",
              "window_ps")
    body = []
    for (master, case, corner), fitted in sorted(results.items()):
        if case == "release":
            continue
        body.append((short(master), case, corner, f"{fitted['nominal'] * 1e9:.4f}", f"{fitted['liberty'] * 1e9:.4f}",
                     f"{fitted['ratio']:.3f}", fitted["points"], f"{fitted['r2']:.5f}", f"{fitted['tau'] * 1e12:.2f}",
                     f"{fitted['window'] * 1e12:.3g}"))
    lines += table(header, body)
    lines += ["", "Reset release against the clock edge: slowest clock-to-output reached", ""]
    header = ("cell", "corner", "tcq_nominal_ns", "tcq_slowest_ns", "closest_s")
    body = [(short(master), corner, f"{fitted['nominal'] * 1e9:.4f}", f"{fitted['slowest'] * 1e9:.4f}",
             f"{fitted['width']:.1e}") for (master, case, corner), fitted in sorted(results.items()) if case == "release"]
    lines += table(header, body)

    lines += ["", "Stages", ""]
    header = ("stage1", "cell", "stage2_cell", "capture", "source", "toggle_hz", "slack_ss", "slack_tt", "slack_ff")
    body = [(stage["name"], short(stage["master"]), short(stage["partner_master"]), stage["clock"], stage["signal"],
             f"{stage['data_hz']:.4g}", *[f"{stage['slack'][corner]:.3f}" for corner in CORNERS])
            for stage in stages]
    lines += table(header, body)
    lines += [""] + [f"toggle rate {source}: {reason}" for source, (_, reason) in TOGGLE_RATES.items()]

    lines += ["", "Stage MTBF (log10 years)", ""]
    header = ("stage1", "capture", "clock", "corner", "t_r_ns", "log10_mtbf_years", "stretched")
    body = [(row["stage"]["name"], row["stage"]["clock"], row["clock_label"], row["corner"],
             f"{row['resolution'] * 1e9:.3f}", f"{log10_years(row['log_rate']):.1f}",
             f"{log10_years(row['log_rate_stretched']):.1f}") for row in rows]
    lines += table(header, body)

    # Crossings: every stage of one synchronizer instance, rates added
    lines += ["", "Crossing MTBF (log10 years, worst corner)", ""]
    crossings = {}
    for row in rows:
        key = (row["stage"]["unit"], row["clock_label"], row["corner"])
        crossings.setdefault(key, []).append(row)
    summary = {}
    for (unit, label, corner), members in crossings.items():
        entry = summary.setdefault((unit, label), {"members": members, "worst": None, "stretched": None})
        total = log10_sum([member["log_rate"] for member in members])
        if entry["worst"] is None or total > entry["worst"][0]:
            entry["worst"] = (total, corner, min(member["resolution"] for member in members))
        stretched = log10_sum([member["log_rate_stretched"] for member in members])
        entry["stretched"] = stretched if entry["stretched"] is None else max(entry["stretched"], stretched)

    # Captures on pclk and tdm_bclk count at every core period
    for (unit, label), entry in summary.items():
        stage = entry["members"][0]["stage"]
        entry["periods"] = [name for name, _ in CORE_PERIODS] if stage["clock"] != CORE_CLOCK else [label]
        entry["years"] = log10_years(entry["worst"][0])
        entry["failed"] = JUDGED_PERIOD in entry["periods"] and entry["years"] < math.log10(args.min_years)
    header = ("synchronizer", "bits", "from", "to", "clock", "worst_corner", "t_r_ns", "log10_mtbf_years",
              "stretched", "bound")
    body = []
    for (unit, label), entry in sorted(summary.items()):
        stage = entry["members"][0]["stage"]
        total, corner, resolution = entry["worst"]
        source_clock = stage["start_clock"] if stage["kind"] == "data" else stage["source"]
        verdict = "not judged" if JUDGED_PERIOD not in entry["periods"] else "FAIL" if entry["failed"] else "met"
        body.append((unit, len(entry["members"]), source_clock, stage["clock"], label, corner,
                     f"{resolution * 1e9:.3f}", f"{entry['years']:.1f}", f"{log10_years(entry['stretched']):.1f}",
                     verdict))
    lines += table(header, body)

    # Bounds
    bounds = {}
    for period, _ in CORE_PERIODS:
        entries = {unit: entry for (unit, _), entry in summary.items() if period in entry["periods"]}
        lowest = min(entries, key=lambda unit: entries[unit]["years"])
        rate = 10 ** (log10_sum([entry["worst"][0] for entry in entries.values()]) + math.log10(SECONDS_PER_YEAR))
        bounds[period] = {"lowest": lowest, "years": entries[lowest]["years"], "rate": rate,
                           "failed": sorted(unit for unit, entry in entries.items() if entry["failed"])}
    judged = bounds[JUDGED_PERIOD]
    judged["rate_failed"] = judged["rate"] > args.max_rate
    lines += ["", f"Bounds at {JUDGED_PERIOD}, each synchronizer at its worst corner", ""]
    header = ("bound", "limit", "result", "synchronizer", "status")
    body = [("lowest MTBF", f"10^{math.log10(args.min_years):.2f} years", f"10^{judged['years']:.2f} years",
             judged["lowest"], "FAIL" if judged["failed"] else "met"),
            ("summed failure rate", f"{args.max_rate:.3g} per year", f"{judged['rate']:.3g} per year", "all",
             "FAIL" if judged["rate_failed"] else "met")]
    lines += table(header, body)
    for period, result in bounds.items():
        if period != JUDGED_PERIOD:
            lines += ["", f"At {period}, not judged: lowest MTBF 10^{result['years']:.2f} years"
                          f" ({result['lowest']}), summed failure rate {result['rate']:.3g} per year"]
    return lines, judged


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="synchronizer MTBF from the routed layout")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", DESIGN, "6_final.def"))
    parser.add_argument("--spef-dir", default=os.path.join(ROOT, "build", "signoff", "full", "parasitics"),
                        help="folder with one SPEF per corner, named as ss_100C_1v60.spef")
    parser.add_argument("--views", default=os.path.join(ROOT, "build", DESIGN, "views"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", DESIGN, "sync_mtbf"))
    parser.add_argument("--reuse", choices=("layout", "all"),
                        help="read the stage dump (layout) or also the simulator outputs (all) of the last run again")
    parser.add_argument("--jobs", type=int, default=8, help="simulator runs at a time")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--min-years", type=float, required=True,
                        help=f"lowest MTBF of any synchronizer at {JUDGED_PERIOD}, in years")
    parser.add_argument("--max-rate", type=float, required=True,
                        help=f"highest summed failure rate of all synchronizers at {JUDGED_PERIOD}, per year")
    args = parser.parse_args()
    if args.min_years <= 0 or args.max_rate <= 0 or args.jobs < 1:
        parser.error("--min-years, --max-rate and --jobs must be positive")

    # The simulator and Magic run in the work folder, so every path is made
    # absolute first.
    for name in ("def_file", "spef_dir", "views", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    workdir = os.path.join(args.out, "work")
    path = os.path.join(args.out, "sync_mtbf.rpt")
    try:
        if os.path.exists(path):
            os.remove(path)
        if args.reuse is None:
            if not os.path.exists(args.def_file):
                raise RuntimeError(f"no layout at {args.def_file}")
            os.makedirs(workdir, exist_ok=True)
            run_layout(args, workdir)
        clocks, stages = read_stages(os.path.join(workdir, "stages.txt"))
        netlists = extract_cells(args, workdir, {stage["master"] for stage in stages})
        results = characterize(args, workdir, stages, netlists)
        rows = evaluate(clocks, stages, results)
        lines, judged = report(args, clocks, stages, results, rows, netlists)
    except (RuntimeError, subprocess.SubprocessError, OSError, ValueError, KeyError) as error:
        print(f"sync_mtbf: FAIL: {error}")
        return 1

    reasons = []
    if judged["failed"]:
        reasons.append(f"{', '.join(judged['failed'])} below 10^{math.log10(args.min_years):.2f} years")
    if judged["rate_failed"]:
        reasons.append(f"summed failure rate {judged['rate']:.3g} per year above {args.max_rate:.3g}")
    verdict = "FAIL: " + "; ".join(reasons) if reasons else "PASS"
    lines += ["", f"sync_mtbf: {verdict}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sync_mtbf: lowest synchronizer MTBF 10^{judged['years']:.2f} years ({judged['lowest']}) at"
          f" {JUDGED_PERIOD}, bound 10^{math.log10(args.min_years):.2f}")
    print(f"sync_mtbf: summed failure rate {judged['rate']:.3g} per year at {JUDGED_PERIOD}, bound {args.max_rate:.3g}")
    print(f"sync_mtbf: report {path}")
    print(f"sync_mtbf: {verdict}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
