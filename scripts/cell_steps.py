#!/usr/bin/env python3
# ==============================================================================
# cell_steps.py : placed cells by the flow stage that added them
# ==============================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "springsnail_upt"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
CELL_LEF = os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd_merged.lef")

# Stage, its database and its log, in flow order
STAGES = (
    ("synth", "1_synth.v", None),
    ("floorplan", "2_floorplan.def", "2_floorplan.log"),
    ("place", "3_place.def", "3_place.log"),
    ("cts", "4_cts.def", "4_cts.log"),
    ("route", "5_route.def", "5_route.log"),
    ("eco", "5_eco.def", "5_eco.log"),
    ("antenna", "5_antenna.def", "5_antenna.log"),
    ("final", "6_final.def", "6_final.log"),
)
STAGE_NAMES = [stage for stage, _, _ in STAGES]

# ==============================================================================
# Kinds of cell
# ==============================================================================

# Kind, its label, and whether sign-off counts it among the placed cells
KINDS = (
    ("synthesized", "synthesized cells", True),
    ("taps", "well taps and end caps", False),
    ("ties", "tie cells", True),
    ("ports", "port buffers", True),
    ("reset", "reset tree buffers and repeaters", True),
    ("lockups", "scan lockup latches", True),
    ("spares", "spare cells", True),
    ("tree", "clock tree buffers and inverters", True),
    ("gate_copies", "clock gate copies", True),
    ("free_firsts", "free-register first buffers", True),
    ("sram_firsts", "SRAM gate first buffers", True),
    ("leaves", "clock leaf buffers", True),
    ("repair", "placement repair buffers", True),
    ("tree_repair", "clock tree stage repair buffers", True),
    ("setup", "timing repair (setup) cells", True),
    ("hold", "hold buffers", True),
    ("eco_repair", "ECO slew and load repair buffers", True),
    ("eco_splits", "ECO leaf splits", True),
    ("diodes", "antenna diodes", True),
    ("antenna_cells", "antenna repeaters and loads", True),
    ("other", "other", True),
    ("fill", "fill and decap", False),
)
LABELS = {kind: label for kind, label, _ in KINDS}
PLACED_KINDS = {kind for kind, _, placed in KINDS if placed}

REPAIR_NAMES = r"^(load_slew|max_cap|max_length|wire|fanout)\d+$"

# Kind, stages where the flow adds it (None: any), instance name and master
# patterns. The first rule that matches a cell where it first appears wins.
# The resizer names its cells by the step (rebuffer, hold, load_slew and the
# like), the tree builder its own clkbuf_ cells, and the router's antenna
# repair its repeaters antbuf and its open-output loads antload.
RULES = (
    ("fill", None, None, r"__(fill|decap)_\d+$"),
    ("taps", None, None, r"__tapvpwrvgnd_\d+$"),
    ("diodes", None, None, r"__diode_\d+$"),
    ("spares", {"place"}, r"^spare_g\d+_", None),
    ("ties", None, None, r"__conb_\d+$"),
    ("reset", {"place"}, r"^reset_tree_\w+?_(l\d+_\d+|root|repeater_\d+)$", None),
    ("lockups", {"place"}, r"^scan_lockup_\d+_\d+$", None),
    ("ports", {"cts"}, r"^(input|output)\d+$", None),
    ("gate_copies", {"cts"}, r"\.u_cell_copy\d+$", r"__sdlclkp_\d+$"),
    ("sram_firsts", {"cts"}, r"\.u_gate[01]\.u_cell_first$", None),
    ("leaves", {"cts"}, r"_leaf$", None),
    ("free_firsts", {"cts"}, r"_free\d+$", None),
    ("tree", {"cts"}, r"^(clkbuf_|clkinv_|clkload\d|delaybuf_)", None),
    ("eco_splits", {"eco"}, r"_split$", None),
    ("hold", None, r"^hold\d+$", None),
    ("setup", {"place", "cts", "route", "eco"}, r"^(rebuffer|remap|split|clone)\d+$", None),
    ("eco_repair", {"eco"}, REPAIR_NAMES, None),
    ("repair", {"place"}, REPAIR_NAMES, None),
    ("tree_repair", {"cts"}, REPAIR_NAMES, None),
    ("antenna_cells", {"route", "eco"}, r"^ant(buf|load)\d+$", None),
    ("antenna_cells", {"antenna"}, r"^antenna_pin_buffer_\d+$", None),
)


def is_macro(master, masters):
    return masters[master]["class"].startswith("BLOCK") and not master.startswith("sky130_ef_sc_hd__")


def classify(name, master, stage):
    if stage == "synth":
        return "synthesized"
    for kind, stages, name_pattern, master_pattern in RULES:
        if stages is not None and stage not in stages:
            continue
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return kind
    return "other"


# ==============================================================================
# Readers
# ==============================================================================

def read_lef(paths):
    """Master: (class, area in um2, has a signal pin)."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"class": "", "area": 0.0, "signal": False}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            masters[name]["signal"] = True
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_netlist(path, masters):
    """Instance: master, from a flat structural netlist."""
    cells = {}
    declaration = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match and match.group(1) in masters:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise RuntimeError(f"no cell instance found in {path}")
    return cells


def read_def(path):
    """Instance: master, from the COMPONENTS section."""
    cells = {}
    inside = ended = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            text += line
            if ";" in line:
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    raise RuntimeError(f"unparsed component in {path}: {text.strip()[:80]}")
                cells[words[1].replace("\\", "")] = words[2]
                text = ""
    if not ended:
        raise RuntimeError(f"{path} has no complete COMPONENTS section")
    return cells


# Lines that the flow's own scripts print, and the counts taken from them
LOG_LINES = {
    "swapped": ("floorplan", r"^scan: (\d+) flip-flops swapped"),
    "lockups": ("place", r"^scan: (\d+) lockup latches"),
    "spares": ("place", r"^spares: \d+ groups, (\d+) cells"),
    "reset": ("place", r"^crossings: reset_tree_\w+, (\d+) buffers, \d+ nets$"),
    "gates": ("cts", r"^gates: (\d+) register clock gates, (\d+) leaf pairs \((\d+) free\), (\d+) SRAM gates behind a buffer"),
    "leaves": ("cts", r"^clock:\s+(\d+) leaf buffers \S+$"),
    "eco_splits": ("eco", r"^eco: (\d+) core_clk leaves sized up or split$"),
    "antenna_cells": ("antenna", r"^antenna: (\d+) pins given a buffer$"),
}
MISSES = re.compile(r"^(\w+): (.+): design rule misses: slew (\d+), capacitance (\d+), fanout (\d+)$")


def read_logs(build):
    found = {key: [] for key in LOG_LINES}
    misses = []
    for stage, _, log in STAGES:
        if log is None:
            continue
        path = os.path.join(build, log)
        if not os.path.exists(path):
            raise RuntimeError(f"no stage log at {path}")
        with open(path, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                for key, (log_stage, pattern) in LOG_LINES.items():
                    match = re.match(pattern, line) if log_stage == stage else None
                    if match:
                        found[key].append(tuple(int(value) for value in match.groups()))
                match = MISSES.match(line)
                if match:
                    misses.append({"stage": stage, "step": f"{match.group(1)}: {match.group(2)}",
                                   "slew": int(match.group(3)), "capacitance": int(match.group(4)),
                                   "fanout": int(match.group(5))})
    for key in ("swapped", "lockups", "spares", "gates", "eco_splits", "antenna_cells"):
        if len(found[key]) != 1:
            raise RuntimeError(f"{len(found[key])} lines for {key} in the {LOG_LINES[key][0]} log, expected one")
    for key in ("reset", "leaves"):
        if not found[key]:
            raise RuntimeError(f"no line for {key} in the {LOG_LINES[key][0]} log")
    return found, misses


# ==============================================================================
# Steps
# ==============================================================================

def trace(build, masters):
    """Each cell's first stage and kind, the stage counts and the placement repair buffers."""
    layouts = {}
    for stage, database, _ in STAGES:
        path = os.path.join(build, database)
        if not os.path.exists(path):
            raise RuntimeError(f"no {stage} database at {path}")
        layouts[stage] = read_netlist(path, masters) if stage == "synth" else read_def(path)
        unknown = {master for master in layouts[stage].values() if master not in masters}
        if unknown:
            raise RuntimeError(f"{database} uses masters that no LEF gives: {sorted(unknown)[:5]}")

    kind_of = {}
    added = {stage: Counter() for stage in STAGE_NAMES}
    removed = {stage: Counter() for stage in STAGE_NAMES}
    resized = Counter()
    previous = {}
    repair = []
    for stage in STAGE_NAMES:
        cells = {name: master for name, master in layouts[stage].items() if not is_macro(master, masters)}
        for name, master in cells.items():
            # A later stage may take up the name of a cell that an earlier
            # one removed, and the name then stands for the new cell.
            if name not in previous:
                kind_of[name] = (stage, classify(name, master, stage))
                added[stage][kind_of[name][1]] += 1
            elif previous[name] != master:
                resized[stage] += 1
        for name in previous:
            if name not in cells:
                removed[stage][kind_of[name][1]] += 1
        if stage == "place":
            repair = [name for name in cells if kind_of[name] == ("place", "repair")]
        previous = cells
    return layouts, kind_of, added, removed, resized, repair


def check_logs(found, added, resized):
    """The flow's own counts against the databases."""
    register_gates, pairs, free, sram_gates = found["gates"][0]
    expected = (
        ("flip-flops swapped at the floorplan", found["swapped"][0][0], resized["floorplan"]),
        ("scan lockup latches", found["lockups"][0][0], added["place"]["lockups"]),
        ("spare cells", found["spares"][0][0], added["place"]["spares"]),
        ("reset tree buffers", sum(count for count, in found["reset"]), added["place"]["reset"]),
        ("clock gate copies", pairs - free - register_gates, added["cts"]["gate_copies"]),
        ("free-register first buffers", free, added["cts"]["free_firsts"]),
        ("SRAM gate first buffers", sram_gates, added["cts"]["sram_firsts"]),
        ("clock leaf buffers", pairs, added["cts"]["leaves"]),
        ("clock leaf buffers by size", sum(count for count, in found["leaves"]), added["cts"]["leaves"]),
        ("antenna pin buffers", found["antenna_cells"][0][0], added["antenna"]["antenna_cells"]),
    )
    rows = [{"item": item, "log": log, "layout": layout, "agrees": log == layout}
            for item, log, layout in expected]

    # A leaf that is only sized up keeps its cell, so the log bounds the splits
    splits = found["eco_splits"][0][0]
    rows.append({"item": "ECO leaf splits (at most the leaves sized up or split)", "log": splits,
                 "layout": added["eco"]["eco_splits"], "agrees": added["eco"]["eco_splits"] <= splits})
    return rows


def repair_causes(args, build, names, work):
    """Per-buffer checks of the joined nets, and the misses with every unneeded buffer out."""
    if not names:
        return [], None
    paths = {}

    def run(mode, buffers):
        listing = os.path.join(work, f"{mode}_buffers.txt")
        with open(listing, "w") as handle:
            handle.write("".join(name + "\n" for name in buffers))
        output = os.path.join(work, f"{mode}.tsv")
        if os.path.exists(output):
            os.remove(output)
        environment = dict(os.environ, CELL_STEPS_VIEWS=args.views, CELL_STEPS_SDC=args.sdc,
                           CELL_STEPS_DEF=os.path.join(build, "3_place.def"),
                           CELL_STEPS_WIRE_SCALE=str(args.wire_scale), CELL_STEPS_MODE=mode,
                           CELL_STEPS_BUFFERS=listing, CELL_STEPS_OUT=output)
        log = os.path.join(work, f"{mode}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     os.path.join(ROOT, "scripts", "cell_steps.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=ROOT)
        if result.returncode != 0:
            raise RuntimeError(f"openroad ({mode}) exited {result.returncode}, see {log}")
        if not os.path.exists(output):
            raise RuntimeError(f"openroad ({mode}) wrote no {output}, see {log}")
        with open(output) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[-1] != "end":
            raise RuntimeError(f"{output} is cut short")
        paths[mode] = output
        return lines[:-1]

    rows = list(csv.DictReader(run("each", names), delimiter="\t", quoting=csv.QUOTE_NONE))
    if [row["buffer"] for row in rows] != list(names):
        raise RuntimeError("the per-buffer checks do not list every repair buffer once")
    margin = 1.0 - args.margin / 100.0
    for row in rows:
        for key in ("slew_ns", "slew_limit_ns", "cap_pf", "cap_limit_pf", "fanout_limit",
                    "length_um", "length_limit_um"):
            row[key] = float(row[key])
        for key in ("loads_in", "loads_out", "scan_loads", "loads_joined"):
            row[key] = int(row[key])
        served = []
        if row["slew_limit_ns"] > 0 and row["slew_ns"] > row["slew_limit_ns"]:
            served.append("max slew")
        if row["cap_limit_pf"] > 0 and row["cap_pf"] > row["cap_limit_pf"]:
            served.append("max capacitance")
        if row["fanout_limit"] > 0 and row["loads_joined"] > row["fanout_limit"]:
            served.append("max fanout")
        if row["length_um"] > row["length_limit_um"]:
            served.append("max wire length")
        if not served and ((row["slew_limit_ns"] > 0 and row["slew_ns"] > margin * row["slew_limit_ns"])
                           or (row["cap_limit_pf"] > 0 and row["cap_pf"] > margin * row["cap_limit_pf"])):
            served.append("repair margin")
        row["serves"] = served

    unneeded = [row["buffer"] for row in rows if not row["serves"]]
    together = None
    if unneeded:
        together = {"nets": 0, "limit": [], "margin": []}
        for line in run("together", unneeded):
            words = line.split("\t")
            if len(words) == 4 and words[0] in ("before", "after"):
                together[words[0]] = dict(zip(("slew", "capacitance", "fanout"), map(int, words[1:])))
            elif len(words) == 11 and words[0] == "net":
                slew, slew_limit, cap, cap_limit = map(float, words[6:10])
                together["nets"] += 1
                if (slew_limit > 0 and slew > slew_limit) or (cap_limit > 0 and cap > cap_limit):
                    together["limit"].append(words[1].replace("\\", ""))
                elif (slew_limit > 0 and slew > margin * slew_limit) or (cap_limit > 0 and cap > margin * cap_limit):
                    together["margin"].append(words[1].replace("\\", ""))
            else:
                raise RuntimeError(f"unparsed line in {paths['together']}: {line}")
        if "before" not in together or "after" not in together:
            raise RuntimeError(f"{paths['together']} lacks the counts before or after")
    return rows, together


# ==============================================================================
# Report
# ==============================================================================

def table(header, rows, first_width, text_columns=1):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    widths[0] = max(widths[0], first_width)
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index < text_columns else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def report(args, build, masters, layouts, kind_of, added, removed, resized, log_rows, misses, causes, together):
    final = layouts["final"]
    order = [kind for kind, _, _ in KINDS]
    in_layout = Counter()
    area = Counter()
    for name, master in final.items():
        if is_macro(master, masters):
            continue
        kind = kind_of[name][1]
        in_layout[kind] += 1
        area[kind] += masters[master]["area"]

    # Sign-off counts every cell in the rows that has a signal pin
    placed = sum(1 for master in final.values()
                 if masters[master]["class"].startswith("CORE") and masters[master]["signal"])
    placed_sum = sum(in_layout[kind] for kind in PLACED_KINDS)
    if placed != placed_sum:
        raise RuntimeError(f"the kinds hold {placed_sum} placed cells, the layout {placed}")
    macros = sum(1 for master in final.values() if is_macro(master, masters))

    lines = [f"Cells of {DESIGN} by the stage that added them ({build})", ""]
    header = ["Added by"] + STAGE_NAMES + ["in layout", "area um2"]
    rows = []
    for kind in order:
        if kind in ("other", "fill", "taps") or not (in_layout[kind] or any(added[s][kind] for s in STAGE_NAMES)):
            continue
        rows.append([LABELS[kind]] + [added[s][kind] or "" for s in STAGE_NAMES]
                    + [in_layout[kind], f"{area[kind]:.1f}"])
    rows.append([LABELS["other"]] + [added[s]["other"] or "" for s in STAGE_NAMES]
                + [in_layout["other"], f"{area['other']:.1f}"])
    rows.append(["placed cells"] + [sum(added[s][k] for k in PLACED_KINDS) or "" for s in STAGE_NAMES]
                + [placed, f"{sum(area[k] for k in PLACED_KINDS):.1f}"])
    for kind in ("taps", "fill"):
        rows.append([LABELS[kind]] + [added[s][kind] or "" for s in STAGE_NAMES]
                    + [in_layout[kind], f"{area[kind]:.1f}"])
    lines += table(header, rows, 34)
    lines += ["", f"Placed cells are those in the rows with a signal pin; taps, fill, decap and the {macros} macros"
              " are not among them.", ""]

    header = ["Removed by"] + STAGE_NAMES[1:] + ["total"]
    rows = []
    for kind in order:
        counts = [removed[s][kind] for s in STAGE_NAMES[1:]]
        if any(counts):
            rows.append([LABELS[kind]] + [count or "" for count in counts] + [sum(counts)])
    rows.append(["all kinds"] + [sum(removed[s].values()) or "" for s in STAGE_NAMES[1:]]
                + [sum(sum(removed[s].values()) for s in STAGE_NAMES[1:])])
    rows.append(["cells given another master"] + [resized[s] or "" for s in STAGE_NAMES[1:]]
                + [sum(resized.values())])
    lines += table(header, rows, 34)

    others = sorted(name for name, (stage, kind) in kind_of.items() if kind == "other")
    if others:
        lines += ["", f"{len(others)} cells of no known kind, for example:"]
        lines += [f"  {name} ({final.get(name) or layouts[kind_of[name][0]][name]}, {kind_of[name][0]})"
                  for name in others[:10]]

    lines += ["", "The flow's own log lines against the databases:", ""]
    lines += table(["Count", "log", "layout", ""],
                   [[row["item"], row["log"], row["layout"], "" if row["agrees"] else "DIFFERS"] for row in log_rows], 34)
    if misses:
        lines += ["", "Design rule misses that the stages report:", ""]
        lines += table(["Step", "slew", "capacitance", "fanout"],
                       [[miss["step"], miss["slew"], miss["capacitance"], miss["fanout"]] for miss in misses], 34)

    summary = {}
    unneeded = []
    if not causes:
        lines += ["", "The placement stage added no slew or load repair buffer."]
    else:
        lines += ["", f"Placement repair buffers by the limit that the joined net would break (3_place.def at ss,"
                  f" wire RC x{args.wire_scale:g}, repair margin {args.margin:g}%):", ""]
        groups = Counter(" and ".join(row["serves"]) or "none" for row in causes)
        group_area = Counter()
        for row in causes:
            group_area[" and ".join(row["serves"]) or "none"] += masters[row["master"]]["area"]
        ordered = [group for group, _ in groups.most_common() if group not in ("repair margin", "none")]
        ordered += [group for group in ("repair margin", "none") if group in groups]
        rows = [[group, groups[group], f"{group_area[group]:.1f}"] for group in ordered]
        rows.append(["all", len(causes), f"{sum(group_area.values()):.1f}"])
        lines += table(["Serves", "buffers", "area um2"], rows, 34)
        each = Counter(limit for row in causes for limit in row["serves"] if limit != "repair margin")
        scan_only = [row for row in causes if row["scan_loads"] == row["loads_out"]]
        lines += ["", "Buffers by each limit they serve: " + ", ".join(
            f"{limit} {each[limit]}" for limit in ("max slew", "max capacitance", "max fanout", "max wire length"))
            + f" (minimum-delay wire length {causes[0]['length_limit_um']:.0f} um).",
            f"{len(scan_only)} of the {len(causes)} drive scan data pins (SCD) alone, and"
            f" {sum(1 for row in causes if 0 < row['scan_loads'] < row['loads_out'])} drive some."]
        summary = {group: {"buffers": groups[group], "area_um2": round(group_area[group], 3)} for group in groups}

        unneeded = [row for row in causes if not row["serves"]]
        cell_area = sum(area[k] for k in PLACED_KINDS)
        unneeded_area = sum(masters[row["master"]]["area"] for row in unneeded)
        remaining = sum(1 for row in unneeded if row["buffer"] in final)
        lines += ["", f"{len(unneeded)} buffers serve no limit: {unneeded_area:.1f} um2,"
                  f" {100.0 * unneeded_area / cell_area:.2f}% of the placed cell area; {remaining} remain in 6_final.def."]
        if together:
            before, after = together["before"], together["after"]
            lines.append(f"With all of them out at once the design's misses go from slew {before['slew']},"
                         f" capacitance {before['capacitance']}, fanout {before['fanout']} to slew {after['slew']},"
                         f" capacitance {after['capacitance']}, fanout {after['fanout']}. Of the {together['nets']}"
                         f" nets that take their loads, {len(together['limit'])} then break a limit and"
                         f" {len(together['margin'])} lie within the repair margin"
                         + (f" ({', '.join((together['limit'] + together['margin'])[:4])})."
                            if together["limit"] or together["margin"] else "."))
        if unneeded:
            lines += ["", "Examples (joined net: loads, driver-to-load length, worst slew and driver load"
                      " against their limits):", ""]
            rows = [[row["buffer"], row["master"].replace("sky130_fd_sc_hd__", ""), row["driver"].replace("\\", ""),
                     row["driver_master"].replace("sky130_fd_sc_hd__", ""), row["loads_joined"],
                     f"{row['length_um']:.0f}", f"{row['slew_ns']:.3f}/{row['slew_limit_ns']:.2f}",
                     f"{row['cap_pf']:.4f}/{row['cap_limit_pf']:.4f}"] for row in unneeded[:args.examples]]
            lines += table(["Buffer", "master", "driver", "driver master", "loads", "um", "slew ns", "load pF"],
                           rows, 16, 4)

    data = {
        "design": DESIGN,
        "build": build,
        "stages": [{"stage": stage, "database": database} for stage, database, _ in STAGES],
        "kinds": {kind: {"label": label, "placed": counted} for kind, label, counted in KINDS},
        "added": {stage: dict(added[stage]) for stage in STAGE_NAMES},
        "removed": {stage: dict(removed[stage]) for stage in STAGE_NAMES[1:]},
        "given_another_master": {stage: resized[stage] for stage in STAGE_NAMES[1:]},
        "layout": {kind: {"cells": in_layout[kind], "area_um2": round(area[kind], 3)} for kind in order if in_layout[kind]},
        "placed_cells": placed,
        "placed_area_um2": round(sum(area[k] for k in PLACED_KINDS), 3),
        "macros": macros,
        "other": {"cells": len(others), "examples": others[:20]},
        "log_checks": log_rows,
        "design_rule_misses": misses,
        "placement_repair": {
            "wire_scale": args.wire_scale,
            "margin_pct": args.margin,
            "by_limit": summary,
            "none": [{key: row[key] for key in ("buffer", "master", "driver", "driver_master", "loads_in",
                                                "loads_out", "scan_loads", "loads_joined", "length_um", "slew_pin", "slew_ns", "slew_limit_ns",
                                                "cap_pf", "cap_limit_pf")} for row in unneeded],
            "together": together,
            "buffers": [{key: row[key] for key in ("buffer", "master", "driver", "loads_out", "scan_loads",
                                                   "loads_joined", "length_um",
                                                   "slew_ns", "slew_limit_ns", "cap_pf", "cap_limit_pf",
                                                   "fanout_limit", "serves")} for row in causes],
        },
    }
    return lines, data


def main():
    parser = argparse.ArgumentParser(description="placed cells by the flow stage that added them")
    parser.add_argument("build", nargs="?", default=os.path.join(ROOT, "build", DESIGN),
                        help="folder with the stage databases and logs")
    parser.add_argument("--views", help="SRAM LEF and Liberty copies (default BUILD/views)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", f"{DESIGN}_func.sdc"))
    parser.add_argument("--out", help="folder for the report, the JSON and the work files (default BUILD/cell_steps)")
    # On the release 1.5 layout the placement estimate with the platform's
    # values gave 978 pF of wire, and sign-off's extraction at ss 1,313 pF.
    parser.add_argument("--wire-scale", type=float, default=1.3,
                        help="factor on the platform's wire RC for the placement estimate")
    parser.add_argument("--margin", type=float, default=20.0,
                        help="slew and load margin of the placement repair, in percent")
    parser.add_argument("--examples", type=int, default=12)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.wire_scale <= 0 or not 0 <= args.margin < 100 or not 1 <= args.threads <= 4:
        parser.error("--wire-scale must be positive, --margin within 0 to 100 and --threads 1 to 4")

    build = os.path.abspath(args.build)
    args.views = os.path.abspath(args.views or os.path.join(build, "views"))
    args.sdc = os.path.abspath(args.sdc)
    out = os.path.abspath(args.out or os.path.join(build, "cell_steps"))
    report_path = os.path.join(out, "cell_steps.rpt")
    json_path = os.path.join(out, "cell_steps.json")
    try:
        for path in (report_path, json_path):
            if os.path.exists(path):
                os.remove(path)
        if not os.path.isdir(build):
            raise RuntimeError(f"no build folder at {build}")
        lefs = sorted(os.path.join(args.views, name) for name in os.listdir(args.views) if name.endswith(".lef"))
        if not lefs:
            raise RuntimeError(f"no SRAM LEF in {args.views}")
        masters = read_lef([CELL_LEF] + lefs)
        found, misses = read_logs(build)
        layouts, kind_of, added, removed, resized, repair = trace(build, masters)
        log_rows = check_logs(found, added, resized)
        work = os.path.join(out, "work")
        os.makedirs(work, exist_ok=True)
        causes, together = repair_causes(args, build, repair, work)
        lines, data = report(args, build, masters, layouts, kind_of, added, removed, resized,
                             log_rows, misses, causes, together)
    except (RuntimeError, subprocess.SubprocessError, OSError, ValueError, KeyError) as error:
        print(f"cell_steps: FAIL: {error}")
        return 1

    differing = [row["item"] for row in log_rows if not row["agrees"]]
    verdict = f"FAIL: the logs and databases differ on {', '.join(differing)}" if differing else "PASS"
    lines += ["", f"cell_steps: {verdict}"]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(json_path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    print("\n".join(lines))
    print(f"cell_steps: report {report_path}, figures {json_path}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
