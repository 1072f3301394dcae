#!/usr/bin/env python3
# ==============================================================================
# power_groups.py : sign-off power by class, unit and clock cell
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE_PCT = 0.1
CELL_PREFIX = "sky130_fd_sc_hd__"

# Clock tree cells carry the names that clock tree synthesis gives them, for
# example clkbuf_leaf_12_core_clk, clkbuf_4_3__f_core_clk and clkbuf_0_pclk,
# whatever their master. The name ends in the clock net that the cell drives
# from, which for a gated branch is the gate's output net.
CLOCK_TREE = re.compile(r"^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(\S+)$")
CLOCK_LOAD = re.compile(r"^clkload\d+$")

# The core_clk leaf pairs that the layout flow builds ahead of the tree: the
# leaf buffers (NAME_leaf), the first buffers of free registers
# (core_clk_freeN) and the buffers ahead of the SRAM port gates
# (GATE_first).
LEAF_PAIR = re.compile(r"(?:_leaf|^core_clk_free\d+|\.u_cell_first)$")
CLOCK_GATE = re.compile(r"^s?dlclkp_")
REGISTER = re.compile(r"^(?:s?e?df|dl[rx])")
TIE_FILL = re.compile(r"^(?:conb|fill|decap|tapvpwrvgnd|diode)_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
UNIT = re.compile(r"^(u_[^.]+)\.")

CLASSES = ("clock network", "registers", "combinational", "macros")
REPORT_FIGURES = {
    "clock network": "clock_power_mw",
    "registers": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macros": "macro_power_mw",
}
OTHER_GROUPS = (
    "clock tree cells",
    "clock gates",
    "tie, fill, tap and diode cells",
    "scan lockup latches",
    "spare cells",
    "logic named by synthesis",
    "cells added by the layout flow",
)


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.classes = defaultdict(float)
        self.groups = defaultdict(lambda: {"cells": 0, "flops": 0, "registers": 0.0, "macros": 0.0, "other": 0.0})
        self.tree_masters = defaultdict(lambda: [0, 0.0])
        self.tree_clocks = defaultdict(lambda: [0, 0.0])
        self.gate_masters = defaultdict(lambda: [0, 0.0])
        self.table_mw = 0.0
        self.allowance_mw = 0.0
        self.allowance_text = []
        self.report = {}


def classify(name, master):
    base = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else None
    leaf = name.rsplit(".", 1)[-1]
    tree = CLOCK_TREE.match(name)
    pair = base is not None and base.startswith("clkbuf_") and LEAF_PAIR.search(name)
    unit = UNIT.match(name)

    # Class, as the sign-off report's figures split the power
    if base is None:
        kind = "macros"
    elif tree or pair or CLOCK_LOAD.match(name) or CLOCK_GATE.match(base):
        kind = "clock network"
    elif REGISTER.match(base):
        kind = "registers"
    else:
        kind = "combinational"

    # Group, for the table by unit
    if tree or pair or CLOCK_LOAD.match(name):
        group = "clock tree cells"
    elif base is not None and CLOCK_GATE.match(base):
        group = "clock gates"
    elif base is not None and TIE_FILL.match(base):
        group = "tie, fill, tap and diode cells"
    elif unit:
        group = unit.group(1)
    elif leaf.startswith("scan_lockup"):
        group = "scan lockup latches"
    elif leaf.startswith("spare_"):
        group = "spare cells"
    elif SYNTHESIS_NAME.match(leaf):
        group = "logic named by synthesis"
    else:
        group = "cells added by the layout flow"
    return kind, group, tree.group(1) if tree else ("core_clk" if pair else None)


def read_allowance(path):
    with open(path, "rb") as limits:
        power = tomllib.load(limits).get("power", {})
    return {cell: float(value) for cell, value in power.get("macro_mw", {}).items()}


def read_run(folder, allowance):
    run = Run(folder)
    table_path = os.path.join(folder, "power", "instances.tsv")
    report_path = os.path.join(folder, "report.json")

    with open(report_path) as report:
        run.report = json.load(report).get("figures", {})
    if "power_mw" not in run.report:
        raise ValueError("%s has no power_mw figure" % report_path)

    macro_counts = defaultdict(int)
    with open(table_path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in ("instance", "cell", "total_w") if column not in header]
        if missing:
            raise ValueError("%s has no column %s" % (table_path, ", ".join(missing)))
        name_column = header.index("instance")
        cell_column = header.index("cell")
        power_column = header.index("total_w")

        for number, row in enumerate(reader, 2):
            try:
                name = row[name_column]
                master = row[cell_column]
                power_mw = float(row[power_column]) * 1.0e3
            except (IndexError, ValueError):
                raise ValueError("line %d of %s cannot be read: %s" % (number, table_path, "\t".join(row)))

            kind, group, clock = classify(name, master)
            extra = allowance.get(master, 0.0)
            run.table_mw += power_mw
            run.allowance_mw += extra
            run.classes[kind] += power_mw + extra
            entry = run.groups[group]
            entry["cells"] += 1
            if kind == "registers":
                entry["flops"] += 1
                entry["registers"] += power_mw
            elif kind == "macros":
                entry["macros"] += power_mw + extra
                macro_counts[master] += 1
            else:
                entry["other"] += power_mw

            short = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master
            if group == "clock tree cells":
                run.tree_masters[short][0] += 1
                run.tree_masters[short][1] += power_mw
                run.tree_clocks[clock or "clock load"][0] += 1
                run.tree_clocks[clock or "clock load"][1] += power_mw
            elif group == "clock gates":
                run.gate_masters[short][0] += 1
                run.gate_masters[short][1] += power_mw

    # The sign-off adds each macro's full-access allowance to the table
    for master, count in sorted(macro_counts.items()):
        if master in allowance:
            run.allowance_text.append("%d %s at %.1f mW" % (count, master, allowance[master]))
    return run


# ------------------------------------------------------------------------------
# reStructuredText output
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(line[column])) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        parts = []
        for column, value in enumerate(values):
            if column == 0:
                parts.append(str(value).ljust(widths[column]))
            else:
                parts.append(str(value).rjust(widths[column]))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return "%.3f" % (0.0 if abs(value) < 0.0005 else value)


def change(values):
    if len(values) < 2:
        return []
    difference = values[1] - values[0]
    return ["%+.3f" % (0.0 if abs(difference) < 0.0005 else difference)]


def print_section(title, sentence, header, rows):
    print(title)
    print("-" * len(title))
    print()
    print(sentence)
    print()
    print(rst_table(header, rows))
    print()


def column_names(labels, names):
    if len(labels) == 1:
        return list(names)
    return ["%s %s" % (name, label) for name in names for label in labels]


def main():
    parser = argparse.ArgumentParser(description="Group the sign-off power table by class, unit and clock cell")
    parser.add_argument("folders", nargs="+", help="one or two sign-off output folders (before, after)")
    parser.add_argument("--labels", default=None, help="column labels, comma separated (default: before,after)")
    parser.add_argument("--limits", default="signoff/springsnail_upt.limits.toml",
                        help="limits file whose [power] macro_mw the sign-off adds per macro")
    args = parser.parse_args()

    if len(args.folders) > 2:
        print("power groups: FAIL, give one or two folders")
        return 1
    labels = args.labels.split(",") if args.labels else (["mW"] if len(args.folders) == 1 else ["before", "after"])
    if len(labels) != len(args.folders):
        print("power groups: FAIL, %d labels for %d folders" % (len(labels), len(args.folders)))
        return 1

    try:
        allowance = read_allowance(args.limits)
        runs = [read_run(folder, allowance) for folder in args.folders]
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("power groups: FAIL, %s" % error)
        return 1

    if len(runs) == 1:
        title = "Power groups of %s" % runs[0].folder
    else:
        title = "Power groups of %s" % " and ".join("%s (%s)" % (run.folder, label) for run, label in zip(runs, labels))
    print(title)
    print("=" * len(title))
    print()

    # Classes
    rows = []
    for kind in CLASSES:
        values = [run.classes[kind] for run in runs]
        reported = [mw(run.report[REPORT_FIGURES[kind]]) if REPORT_FIGURES[kind] in run.report else "-" for run in runs]
        rows.append([kind] + [mw(value) for value in values] + reported + change(values))
    values = [sum(run.classes.values()) for run in runs]
    rows.append(["all"] + [mw(value) for value in values] + [mw(run.report["power_mw"]) for run in runs] + change(values))
    header = ["Class"] + column_names(labels, ["mW", "report mW"]) + (["Change mW"] if len(runs) == 2 else [])
    print_section(
        "Power by class",
        "The instances table gives no class, so each cell is classed by its master and name. The clock network "
        "holds the cells named by clock tree synthesis (clkbuf_..._CLOCK), the leaf pairs of the layout flow and the clock gates (sdlclkp and dlclkp), the "
        "registers hold every flop and latch master, macros are the cells outside the standard cell library, and "
        "all other cells are combinational. The macros include the full-access allowance of the limits file. "
        "The report's own class figures stand beside them.",
        header, rows)

    # Units and other groups
    units = sorted({group for run in runs for group in run.groups if group.startswith("u_")})
    others = [group for group in OTHER_GROUPS if any(group in run.groups for run in runs)]
    rows = []
    for group in units + others:
        flops = [str(run.groups[group]["flops"]) if group in run.groups else "0" for run in runs]
        registers = [run.groups[group]["registers"] if group in run.groups else 0.0 for run in runs]
        totals = [sum(run.groups[group][key] for key in ("registers", "macros", "other")) if group in run.groups else 0.0
                  for run in runs]
        rows.append([group] + flops + [mw(value) for value in registers] + [mw(value) for value in totals] + change(totals))
    header = ["Group"] + column_names(labels, ["flops"]) + column_names(labels, ["registers mW"]) \
        + column_names(labels, ["total mW"]) + (["Change mW"] if len(runs) == 2 else [])
    print_section(
        "Power by unit",
        "Each unit is the top-level instance u_NAME whose name its cells keep. Its total holds its registers, its "
        "macros with their allowance and the few other cells that keep its name. Clock tree cells, clock gates "
        "and tie, fill, tap and diode cells are grouped apart from the units, as are cells without a unit name.",
        header, rows)

    # Clock tree cells by master and by clock
    for title, attribute, first in (("Clock tree cells by master", "tree_masters", "Master"),
                                    ("Clock tree cells by clock net", "tree_clocks", "Clock net"),
                                    ("Clock gates by master", "gate_masters", "Master")):
        keys = sorted({key for run in runs for key in getattr(run, attribute)},
                      key=lambda key: -max(getattr(run, attribute)[key][1] if key in getattr(run, attribute) else 0.0
                                           for run in runs))
        rows = []
        for key in keys:
            counts = [str(getattr(run, attribute)[key][0]) if key in getattr(run, attribute) else "0" for run in runs]
            powers = [getattr(run, attribute)[key][1] if key in getattr(run, attribute) else 0.0 for run in runs]
            rows.append([key] + counts + [mw(value) for value in powers] + change(powers))
        counts = [str(sum(entry[0] for entry in getattr(run, attribute).values())) for run in runs]
        powers = [sum(entry[1] for entry in getattr(run, attribute).values()) for run in runs]
        rows.append(["all"] + counts + [mw(value) for value in powers] + change(powers))
        header = [first] + column_names(labels, ["count"]) + column_names(labels, ["mW"]) \
            + (["Change mW"] if len(runs) == 2 else [])
        sentence = {
            "tree_masters": "The clock tree cells of every clock are counted by master below.",
            "tree_clocks": "The same cells are counted below by the clock net that ends their instance names.",
            "gate_masters": "The clock gates (sdlclkp and dlclkp masters) are counted by master below.",
        }[attribute]
        print_section(title, sentence, header, rows)

    # Totals against the report
    rows = []
    failures = []
    names = ["instances table", "macro allowance", "total", "report power_mw", "difference %"]
    values = []
    for run, label in zip(runs, labels):
        total = run.table_mw + run.allowance_mw
        reported = run.report["power_mw"]
        difference = 100.0 * (total - reported) / reported if reported else float("inf")
        values.append([mw(run.table_mw), mw(run.allowance_mw), mw(total), mw(reported),
                       "%.4f" % (0.0 if abs(difference) < 0.00005 else difference)])
        if not abs(difference) <= TOLERANCE_PCT:
            failures.append("%s: the groups sum to %.3f mW, the report gives %.3f mW (%.4f%%, more than %.1f%%)"
                            % (run.folder, total, reported, difference, TOLERANCE_PCT))
    for index, name in enumerate(names):
        rows.append([name] + [entry[index] for entry in values])
    if len(runs) == 1:
        allowances = ", ".join(runs[0].allowance_text) or "none"
    else:
        allowances = "; ".join("%s %s" % (label, ", ".join(run.allowance_text) or "none") for run, label in zip(runs, labels))
    print_section(
        "Totals",
        "The groups sum to the instances table plus the macro allowance (%s), which must equal the report's power "
        "figure within %.1f%%." % (allowances, TOLERANCE_PCT),
        ["Figure"] + labels, rows)

    for failure in failures:
        print("power groups: FAIL, %s" % failure)
    if failures:
        return 1
    print("power groups: PASS, every total within %.1f%% of the report's power figure" % TOLERANCE_PCT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
