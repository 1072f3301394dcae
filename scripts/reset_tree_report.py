# ==============================================================================
# reset_tree_report.py : reset tree structure, insertion, recovery and removal
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "springsnail_upt"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
CELL_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")

MODES = ("func", "shift")
CORNERS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95",
}
CLOCK_PORTS = ("core_clk", "tdm_bclk", "pclk")
THREADS = 4

# In shift the synchronizers pass their ports straight through, so a tree
# check may be left untimed by an exception on the port. In func every tree
# pin must be timed from the second stage.
PORT_MODES = ("shift",)

# Core reset release of the specification's timing budgets, in ns. The other
# two trees are held to a non-negative recovery slack.
CORE_RECOVERY = 3.0
OTHER_RECOVERY = 0.0
REMOVAL = 0.0

# ==============================================================================
# Timing session
# ==============================================================================

# Every set or reset pin is walked up through cells of one input to the
# first driver that is not one. For a tree pin that is the synchronizer's
# output mux, whose other input is the reset port. Recovery is taken at ss
# and removal at ff, each the worst path into the pin, and the insertion
# from the path that the second stage launches.
DUMP = r"""
set platform {%(platform)s}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob %(views)s/*.lef]] { read_lef $lef }
define_corners %(corners)s
%(liberty)s
read_def %(def)s
set clock_tree_built 1
read_sdc %(sdc)s
set_propagated_clock [all_clocks]
%(parasitics)s

proc walk_up {pin} {
  set cells {}
  for {set step 0} {$step < 500} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list $cells none - -]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        return [list $cells none - -]
      }
      return [list $cells port [get_full_name [lindex $port 0]] -]
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return [list $cells cell $cell [get_property $cell ref_name]]
    }
    lappend cells $cell
    set pin [lindex $inputs 0]
  }
  return [list $cells loop - -]
}

set out [open %(dump)s w]

# Set and reset pins
set heads {}
set tree_pins {}
foreach pin [get_pins -quiet -hierarchical {*/RESET_B */SET_B}] {
  lassign [walk_up $pin] cells kind head master
  set line "PIN [get_full_name $pin] $kind"
  if {$kind eq "cell"} {
    append line " [get_full_name $head] $master"
    dict lappend heads [get_full_name $head] $pin
  } else {
    append line " $head $master"
  }
  append line " [llength $cells]"
  foreach cell $cells {
    append line " [get_full_name $cell] [get_property $cell ref_name]"
  }
  puts $out $line
}

# Synchronizer outputs: a head with an input that the second stage drives
set stages {}
dict for {name pins} $heads {
  set head [get_cells $name]
  foreach input [get_pins -of_objects $head -filter "direction==input"] {
    lassign [walk_up $input] cells kind stage master
    if {$kind ne "cell" || ![regexp {reset_sync\.stage2} [get_full_name $stage]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $stage -filter "name==CLK"]
    set clocks [get_property $clock_pin clocks]
    set port -
    set clock_name -
    if {[llength $clocks] == 1} {
      set clock_name [get_full_name $clocks]
      set port [get_full_name [lindex [get_property $clocks sources] 0]]
    }
    lassign [walk_up [get_pins -of_objects $stage -filter "name==RESET_B"]] - reset_kind reset_port
    if {$reset_kind ne "port"} {
      set reset_port -
    }
    with_output_to_variable text [list report_arrival -scene ss -digits 4 $clock_pin]
    if {![regexp "\\($clock_name \\^\\) r \\S+:(\\S+)" $text -> clock_arrival] || $clock_arrival eq "---"} {
      set clock_arrival -
    }
    puts $out "SYNC $name [get_full_name $stage] $port $reset_port $clock_arrival"
    dict set stages $name $stage
    lappend tree_pins {*}$pins
  }
}

foreach cell [get_cells -quiet reset_tree_*] {
  puts $out "TREE [get_full_name $cell] [get_property $cell ref_name]"
}

# Worst recovery at ss and removal at ff
foreach pin $tree_pins {
  foreach delay {max min} scene {ss ff} {
    set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene \
                 -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $out "NOPATH $delay [get_full_name $pin]"
      continue
    }
    set path [lindex $paths 0]
    set clock [get_property $path startpoint_clock]
    set clock [expr {$clock eq "NULL" ? "-" : [get_full_name $clock]}]
    puts $out "SLACK $delay [get_full_name $pin] [get_property $path slack]\
      [get_full_name [get_property $path startpoint]] $clock"
  }
}

# Insertion from the second stage at ss
if {%(insertion)d} {
  dict for {name pins} $heads {
    if {![dict exists $stages $name]} {
      continue
    }
    set stage [dict get $stages $name]
    foreach pin $pins {
      set paths [find_timing_paths -from $stage -to $pin -path_delay max -scenes ss \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "NOPATH insertion [get_full_name $pin]"
        continue
      }
      set points [get_property [lindex $paths 0] points]
      puts $out "ARRIVAL [get_full_name $pin] [get_property [lindex $points end] arrival]"
    }
  }
}
puts $out "END"
close $out
"""


def run_mode(args, mode, workdir):
    dump = os.path.join(workdir, f"{mode}.txt")
    if os.path.exists(dump):
        os.remove(dump)
    liberty = []
    for corner, library in CORNERS.items():
        liberty.append(f"read_liberty -corner {corner} {os.path.join(CELL_LIB, library + '.lib')}")
        liberty.append(f"foreach lib [lsort [glob {args.views}/*.lib]] {{ read_liberty -corner {corner} $lib }}")
    if args.spef_dir:
        parasitics = "\n".join(f"read_spef -corner {corner} {spef_path(args.spef_dir, corner)}" for corner in CORNERS)
    else:
        parasitics = f"source {PLATFORM}/setRC.tcl\nestimate_parasitics -placement"
    script = DUMP % {
        "platform": PLATFORM,
        "views": args.views,
        "corners": " ".join(CORNERS),
        "liberty": "\n".join(liberty),
        "def": args.def_file,
        "sdc": sdc_path(mode),
        "parasitics": parasitics,
        "insertion": 1 if mode == "func" else 0,
        "dump": dump,
    }
    tcl = os.path.join(workdir, f"{mode}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(workdir, f"{mode}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", str(THREADS), "-no_splash", "-exit", tcl],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"{mode}: openroad exited {result.returncode}, see {log}")
    dump = read_dump(dump, mode)
    dump["unread"] = unread_parasitics(log)
    return dump


# A SPEF node that the timer can't place leaves its net without its wires.
# The reader names them in warnings, which it stops printing after 1000.
def unread_parasitics(log):
    with open(log, errors="replace") as handle:
        return [line.strip() for line in handle
                if re.match(r"\[(WARNING|ERROR) STA-\d+\]", line) and ".spef" in line]


def spef_path(folder, corner):
    return os.path.join(folder, CORNERS[corner].split("__")[1] + ".spef")


def sdc_path(mode):
    return os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc")


def read_dump(path, mode):
    if not os.path.exists(path):
        raise RuntimeError(f"{mode}: no dump at {path}")
    dump = {"pins": {}, "syncs": {}, "tree": {}, "slack": {}, "nopath": set(), "arrival": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if ended:
                raise RuntimeError(f"{mode}: line {number} of {path} after its end")
            if fields == ["END"]:
                ended = True
            elif len(fields) >= 6 and fields[0] == "PIN" and fields[5].isdigit() \
                    and len(fields) == 6 + 2 * int(fields[5]) \
                    and fields[2] in ("cell", "port", "none", "loop"):
                cells = list(zip(fields[6::2], fields[7::2]))
                dump["pins"][fields[1]] = (fields[2], fields[3], fields[4], cells)
            elif len(fields) == 6 and fields[0] == "SYNC":
                _, head, stage, port, reset_port, clock_arrival = fields
                if port not in CLOCK_PORTS:
                    raise RuntimeError(f"{mode}: synchronizer {stage} on clock port {port}")
                if reset_port == "-":
                    raise RuntimeError(f"{mode}: synchronizer {stage} has no reset port")
                if port in dump["syncs"]:
                    raise RuntimeError(f"{mode}: two synchronizers on {port}")
                arrival = None if clock_arrival == "-" else float(clock_arrival)
                dump["syncs"][port] = {"head": head, "stage": stage, "reset_port": reset_port,
                                       "clock_arrival": arrival}
            elif len(fields) == 3 and fields[0] == "TREE":
                dump["tree"][fields[1]] = fields[2]
            elif len(fields) == 6 and fields[0] == "SLACK" and fields[1] in ("max", "min"):
                _, delay, pin, slack, start, clock = fields
                dump["slack"][(delay, pin)] = (float(slack), start, clock)
            elif len(fields) == 3 and fields[0] == "NOPATH" and fields[1] in ("max", "min", "insertion"):
                dump["nopath"].add((fields[1], fields[2]))
            elif len(fields) == 3 and fields[0] == "ARRIVAL":
                dump["arrival"][fields[1]] = float(fields[2])
            else:
                raise RuntimeError(f"{mode}: unparsed line {number} of {path}: {line.strip()}")
    if not ended:
        raise RuntimeError(f"{mode}: dump {path} is cut short")
    for port in CLOCK_PORTS:
        if port not in dump["syncs"]:
            raise RuntimeError(f"{mode}: no reset synchronizer found for {port}")
    return dump


# ==============================================================================
# Constraints
# ==============================================================================

# The mode's constraint lines that name a port, env file included, as
# (file, line, text)
def constraint_lines(mode, port):
    found = []
    first = sdc_path(mode)
    for path in (first, os.path.join(os.path.dirname(first), f"{DESIGN}_env.sdc")):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = " ".join(line.split())
                if text.startswith("#") or not re.search(rf"\b{re.escape(port)}\b", text):
                    continue
                found.append((os.path.basename(path), number, text))
    return found


def exception_for(mode, port, delay):
    for name, number, text in constraint_lines(mode, port):
        if delay == "min" and text.startswith("set_false_path") and "-hold" in text and "-from" in text:
            return f"{text} ({name}:{number})"
        if delay == "max" and text.startswith("set_max_delay") and "-from" in text:
            return f"{text} ({name}:{number})"
    return None


# ==============================================================================
# Structure
# ==============================================================================

# A tree path runs from the pin up through reset_tree_<port>_l1_<n>, _l2_<n>
# and so on to reset_tree_<port>_root, which the synchronizer's output drives.
# The tree step's own repeaters (reset_tree_<port>_repeater_<n>) may stand
# between two levels and count as none.
def is_repeater(cell, port):
    return re.fullmatch(rf"reset_tree_{re.escape(port)}_repeater_\d+", cell) is not None


def tree_levels(port, cells):
    return [(cell, master) for cell, master in cells if not is_repeater(cell, port)]


def walk_check(port, cells):
    faults = []
    prefix = f"reset_tree_{port}_"
    cells = tree_levels(port, cells)
    for index, (cell, master) in enumerate(cells):
        if not cell.startswith(prefix):
            faults.append((cell, master, "not a tree buffer"))
            continue
        if index == len(cells) - 1:
            if cell != prefix + "root":
                faults.append((cell, master, "under the synchronizer in place of the root"))
        elif not re.fullmatch(rf"{re.escape(prefix)}l{index + 1}_\d+", cell):
            faults.append((cell, master, f"{level_of(cell, port)} buffer at level {index + 1} from the pin"))
    if not cells:
        faults.append(("-", "-", "pin driven by the synchronizer directly"))
    return faults


def structure(dump):
    trees = {port: {"pins": [], "levels": Counter(), "cells": {}, "faults": defaultdict(set)}
             for port in CLOCK_PORTS}
    head_port = {sync["head"]: port for port, sync in dump["syncs"].items()}
    reset_ports = {sync["reset_port"] for sync in dump["syncs"].values()}
    others = {"stage": 0, "tied": 0}
    strays = []
    for pin, (kind, head, master, cells) in sorted(dump["pins"].items()):
        instance = pin.rsplit("/", 1)[0]
        if kind == "cell" and head in head_port:
            tree = trees[head_port[head]]
            tree["pins"].append(pin)
            tree["levels"][len(tree_levels(head_port[head], cells))] += 1
            for cell, cell_master in cells:
                tree["cells"][cell] = cell_master
            for cell, cell_master, fault in walk_check(head_port[head], cells):
                tree["faults"][(cell, cell_master, fault)].add(pin)
        elif kind == "port" and head in reset_ports and re.search(r"reset_sync\.stage[12]", instance):
            others["stage"] += 1
        elif kind == "cell" and re.search(r"__conb_", master):
            others["tied"] += 1
        else:
            strays.append((pin, kind, head, master))
    for port, tree in trees.items():
        reached = set(tree["cells"])
        for cell, master in dump["tree"].items():
            if cell.startswith(f"reset_tree_{port}_") and cell not in reached:
                tree["faults"][(cell, master, "on no path from a set or reset pin")] = set()
        if not tree["pins"]:
            tree["faults"][("-", "-", "no set or reset pin")] = set()
        if len(tree["levels"]) > 1:
            tree["faults"][("-", "-", "levels differ between pins")] = set()
    return trees, others, strays


# ==============================================================================
# Report
# ==============================================================================

def level_of(cell, port):
    if cell == f"reset_tree_{port}_root":
        return "root"
    if is_repeater(cell, port):
        return "repeater"
    found = re.fullmatch(rf"reset_tree_{re.escape(port)}_l(\d+)_\d+", cell)
    return f"l{found.group(1)}" if found else "other"


def timing(dumps, trees, min_recovery):
    rows = []
    misses = []
    for mode in MODES:
        dump = dumps[mode]
        for port in CLOCK_PORTS:
            sync = dump["syncs"][port]
            pins = [pin for pin, entry in dump["pins"].items() if entry[0] == "cell" and entry[1] == sync["head"]]
            if sorted(pins) != sorted(trees[port]["pins"]):
                misses.append(f"{mode} {port}: tree pins differ from those of the func session")
            for delay, check, corner in (("max", "recovery", "ss"), ("min", "removal", "ff")):
                limit = REMOVAL if delay == "min" else (min_recovery if port == "core_clk" else OTHER_RECOVERY)
                timed = [(dump["slack"][(delay, pin)], pin) for pin in pins if (delay, pin) in dump["slack"]]
                untimed = [pin for pin in pins if (delay, pin) in dump["nopath"]]
                missing = len(pins) - len(timed) - len(untimed)
                if missing:
                    misses.append(f"{mode} {port} {check}: {missing} pins missing from the dump")
                    rows.append((mode, port, check, corner, len(timed), None, limit, "missing figures", "FAIL", "-"))
                    continue
                if not timed:
                    reason = exception_for(mode, sync["reset_port"], delay) if mode in PORT_MODES else None
                    if reason is None:
                        misses.append(f"{mode} {port} {check}: no timed path at any pin")
                        rows.append((mode, port, check, corner, 0, None, limit, "not timed", "FAIL", "-"))
                    else:
                        rows.append((mode, port, check, corner, 0, None, limit, f"not timed: {reason}", "-", "-"))
                    continue
                if untimed:
                    misses.append(f"{mode} {port} {check}: {len(untimed)} of {len(pins)} pins not timed,"
                                  f" first {sorted(untimed)[0]}")
                (slack, start, clock), pin = min(timed)
                if slack < limit:
                    misses.append(f"{mode} {port} {check}: {slack:.3f} ns at {pin}, limit {limit:.2f}")
                ok = slack >= limit and not untimed
                if clock == "-":
                    bound = exception_for(mode, sync["reset_port"], delay) or "no bound found in the constraints"
                    source = f"from the port {start}, {bound}"
                else:
                    source = f"from {start} ({clock})"
                rows.append((mode, port, check, corner, len(timed), slack, limit, source,
                             "ok" if ok else "FAIL", pin))
    return rows, misses


def insertion(dump, trees):
    rows = []
    misses = []
    for port in CLOCK_PORTS:
        sync = dump["syncs"][port]
        pins = trees[port]["pins"]
        arrivals = [dump["arrival"][pin] for pin in pins if pin in dump["arrival"]]
        if sync["clock_arrival"] is None:
            misses.append(f"func {port}: no arrival at the clock pin of {sync['stage']}")
            continue
        if len(arrivals) != len(pins) or not pins:
            misses.append(f"func {port}: insertion missing at {len(pins) - len(arrivals)} pins")
            continue
        rows.append((port, sync["stage"], sync["clock_arrival"], len(pins),
                     min(arrivals) - sync["clock_arrival"], max(arrivals) - sync["clock_arrival"]))
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description="reset tree structure, insertion, recovery and removal")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", DESIGN, "6_final.def"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build", DESIGN, "views"))
    parser.add_argument("--spef-dir", help="folder with one SPEF per corner, named as ss_100C_1v60.spef; "
                                           "else a placement estimate")
    parser.add_argument("--min-recovery", type=float, default=CORE_RECOVERY,
                        help="core reset recovery limit at ss, in ns")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", DESIGN, "reset_tree.rpt"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for name in ("def_file", "views", "spef_dir", "report"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))

    try:
        if not os.path.exists(args.def_file):
            raise RuntimeError(f"no layout at {args.def_file}")
        if args.spef_dir:
            for corner in CORNERS:
                if not os.path.exists(spef_path(args.spef_dir, corner)):
                    raise RuntimeError(f"no parasitics at {spef_path(args.spef_dir, corner)}")
        workdir = os.path.splitext(args.report)[0] + "_work"
        os.makedirs(workdir, exist_ok=True)
        dumps = {mode: run_mode(args, mode, workdir) for mode in MODES}
        trees, others, strays = structure(dumps["func"])
        timing_rows, misses = timing(dumps, trees, args.min_recovery)
        insertion_rows, insertion_misses = insertion(dumps["func"], trees)
        misses += insertion_misses
        for mode in MODES:
            unread = dumps[mode]["unread"]
            if unread:
                misses.append(f"{mode}: {len(unread)}{'+' if len(unread) >= 1000 else ''} parasitic items not read,"
                              f" first: {unread[0]}")
    except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"reset_tree_report: FAIL: {error}")
        return 1

    # Structure
    source = (f"with {spef_path(args.spef_dir, 'ss')} and {spef_path(args.spef_dir, 'ff')}" if args.spef_dir
              else "with placement estimates, no extracted parasitics")
    lines = [f"Reset trees of {args.def_file} {source}",
             f"Modes {' and '.join(MODES)} from {os.path.basename(sdc_path('func'))} and"
             f" {os.path.basename(sdc_path('shift'))}, corners {CORNERS['ss']} and {CORNERS['ff']}", "",
             "Structure, from every set and reset pin up to the synchronizer's output"
             " (levels: buffers in series, root included, repeaters left out)", "",
             f"{'tree':9} {'synchronizer':20} {'port':11} {'pins':>5} {'levels':>7} {'cells':>6} {'faults':>6}  result"]
    for port, tree in trees.items():
        sync = dumps["func"]["syncs"][port]
        levels = sorted(tree["levels"])
        level_text = "-" if not levels else f"{levels[0]}" if len(levels) == 1 else f"{levels[0]}-{levels[-1]}"
        ok = not tree["faults"]
        lines.append(f"{port:9} {sync['stage'].split('.')[0]:20} {sync['reset_port']:11} {len(tree['pins']):5d}"
                     f" {level_text:>7} {len(tree['cells']):6d} {len(tree['faults']):6d}  {'ok' if ok else 'FAIL'}")
        if not ok:
            misses.append(f"{port} tree: {len(tree['faults'])} faults")
    for port, tree in trees.items():
        if len(tree["levels"]) > 1:
            spread = ", ".join(f"{level} ({count})" for level, count in sorted(tree["levels"].items()))
            lines.append(f"{port} cells from pin to synchronizer (pins): {spread}")
    lines.append("")
    lines.append(f"Set and reset pins outside the trees: {others['stage']} on synchronizer stages (from their ports),"
                 f" {others['tied']} tied to a constant, {len(strays)} elsewhere")
    for pin, kind, head, master in strays:
        lines.append(f"  {pin}: driven by {kind} {head} {master}")
        misses.append(f"{pin}: driven by {kind} {head}, outside every reset tree")

    lines += ["", "Cells by level and master", "",
              f"{'tree':9} {'level':6} {'master':28} {'cells':>6}"]
    for port, tree in trees.items():
        counts = Counter((level_of(cell, port), master) for cell, master in tree["cells"].items())
        order = sorted(counts, key=lambda key: (key[0] == "other", key[0] != "root",
                                                -int(key[0][1:]) if key[0][1:].isdigit() else 0, key[1]))
        for level, master in order:
            lines.append(f"{port:9} {level:6} {master:28} {counts[(level, master)]:6d}")

    # Insertion
    lines += ["", "Insertion at ss in func mode, from the second stage's clock pin to each set or reset pin", "",
              f"{'tree':9} {'second stage':42} {'clock':>7} {'pins':>5} {'min':>7} {'max':>7}"]
    for port, stage, clock, count, earliest, latest in insertion_rows:
        lines.append(f"{port:9} {stage:42} {clock:7.3f} {count:5d} {earliest:7.3f} {latest:7.3f}")

    # Recovery and removal
    lines += ["", "Worst recovery at ss and removal at ff over each tree's pins", "",
              f"{'mode':6} {'tree':9} {'check':9} {'corner':6} {'pins':>5} {'slack':>8} {'limit':>6}  result  path"]
    for mode, port, check, corner, count, slack, limit, text, result, pin in timing_rows:
        figure = "-" if slack is None else f"{slack:.3f}"
        lines.append(f"{mode:6} {port:9} {check:9} {corner:6} {count:5d} {figure:>8} {limit:6.2f}"
                     f"  {result:6}  {text}")
    lines.append("")
    for mode, port, check, corner, count, slack, limit, text, result, pin in timing_rows:
        if pin != "-":
            lines.append(f"{mode} {port} {check}: worst at {pin}")

    # Faults
    faulty = [(port, key, pins) for port, tree in trees.items() for key, pins in sorted(tree["faults"].items())]
    if faulty:
        lines += ["", "Structure faults", "", f"{'tree':9} {'cell':40} {'master':28} {'pins':>5}  fault"]
        for port, (cell, master, fault), pins in faulty:
            lines.append(f"{port:9} {cell:40} {master:28} {len(pins):5d}  {fault}")

    if misses:
        lines += ["", "Misses", ""] + [f"  {miss}" for miss in misses]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print("reset_tree_report:", "FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
