# ==============================================================================
# clock_tree_report.py : clock skew and insertion per domain
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "springsnail_upt"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
CELL_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")

# Limits of the specification's timing budgets, in ns
LIMITS = {
    "core": {"skew": 0.6, "insertion": 3.30},
    "tdm": {"skew": 0.5, "insertion": 3.0},
    "apb": {"skew": 0.5, "insertion": 3.0},
}
DOMAIN_OF_PORT = {"core_clk": "core", "tdm_bclk": "tdm", "pclk": "apb"}
MODES = ("func", "shift")
CORNERS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95",
}

# Every register clock pin of each clock, SRAM clock pins included, with the
# early and late arrival of the source's rising edge. Clock gates are not
# sinks: the SRAM pins behind them are.
DUMP = r"""
set platform {%(platform)s}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob %(views)s/*.lef]] { read_lef $lef }
read_liberty %(cell_lib)s
foreach lib [lsort [glob %(views)s/*.lib]] { read_liberty $lib }
read_def %(def)s
set clock_tree_built 1
read_sdc %(sdc)s
set_propagated_clock [all_clocks]
%(parasitics)s
# A sink is gated when a clock gate drives its net or the net of the leaf
# buffer that drives it
proc driver_cell {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
proc branch {pin} {
  set cell [driver_cell $pin]
  for {set level 0} {$level < 2 && $cell ne ""} {incr level} {
    if {[string match "*sdlclkp*" [get_property $cell ref_name]]} {
      return gated
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      break
    }
    set cell [driver_cell [lindex $inputs 0]]
  }
  return free
}
set out [open %(dump)s w]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { continue }
  set port [get_full_name [lindex $sources 0]]
  foreach pin [all_registers -clock_pins -clock $clock] {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set name [get_full_name $clock]
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
      regexp "\\($name \\^\\) r \\S+ f (\\S+):(\\S+)" $text -> early late
    }
    if {![info exists early] || $early eq "---"} {
      puts $out "UNTIMED [get_full_name $clock] $port [get_full_name $pin]"
    } else {
      puts $out "PIN [get_full_name $clock] $port [get_full_name $pin] $early $late [branch $pin]"
    }
    unset -nocomplain early late
  }
}
puts $out "END"
close $out
"""


def run_mode(args, mode, workdir):
    dump = os.path.join(workdir, f"{mode}.txt")
    if os.path.exists(dump):
        os.remove(dump)
    sdc = os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc")
    if args.spef:
        parasitics = f"read_spef {args.spef}"
    else:
        parasitics = f"source {PLATFORM}/setRC.tcl\nestimate_parasitics -placement"
    script = DUMP % {
        "platform": PLATFORM,
        "views": args.views,
        "cell_lib": os.path.join(CELL_LIB, CORNERS[args.corner] + ".lib"),
        "def": args.def_file,
        "sdc": sdc,
        "parasitics": parasitics,
        "dump": dump,
    }
    tcl = os.path.join(workdir, f"{mode}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(workdir, f"{mode}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", tcl], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"{mode}: openroad exited {result.returncode}, see {log}")
    return read_dump(dump, mode)


def read_dump(path, mode):
    if not os.path.exists(path):
        raise RuntimeError(f"{mode}: no arrival dump at {path}")
    sinks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ["END"]:
                ended = True
            elif len(fields) == 7 and fields[0] == "PIN" and fields[6] in ("gated", "free"):
                _, clock, port, pin, early, late, branch = fields
                if port not in DOMAIN_OF_PORT:
                    raise RuntimeError(f"{mode}: clock {clock} on unknown port {port}")
                sinks.setdefault(DOMAIN_OF_PORT[port], []).append((pin, float(early), float(late), branch))
            elif len(fields) == 4 and fields[0] == "UNTIMED":
                raise RuntimeError(f"{mode}: no arrival at {fields[3]} of {fields[1]}")
            else:
                raise RuntimeError(f"{mode}: unparsed line {number} of {path}: {line.strip()}")
    if not ended:
        raise RuntimeError(f"{mode}: arrival dump {path} is cut short")
    for domain in LIMITS:
        if not sinks.get(domain):
            raise RuntimeError(f"{mode}: no sinks found for the {domain} domain")
    return sinks


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion per domain")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", DESIGN, "6_final.def"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build", DESIGN, "views"))
    parser.add_argument("--spef", help="parasitics of the layout at the corner; else a placement estimate")
    parser.add_argument("--corner", default="ss", choices=sorted(CORNERS))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", DESIGN, "clock_tree.rpt"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    rows = []
    branches = []
    failed = False
    try:
        if not os.path.exists(args.def_file):
            raise RuntimeError(f"no layout at {args.def_file}")
        workdir = os.path.splitext(args.report)[0] + "_work"
        os.makedirs(workdir, exist_ok=True)
        for mode in MODES:
            sinks = run_mode(args, mode, workdir)
            for domain, limit in LIMITS.items():
                pins = sinks[domain]
                latest = max(pins, key=lambda item: item[2])
                earliest = min(pins, key=lambda item: item[2])
                skew = latest[2] - earliest[2]
                macros = sum(1 for pin in pins if re.search(r"/clk[01]$", pin[0]))
                ok = skew <= limit["skew"] and latest[2] <= limit["insertion"]
                failed |= not ok
                rows.append((mode, domain, len(pins), macros, earliest[2], latest[2], skew,
                             limit["skew"], limit["insertion"], "ok" if ok else "FAIL",
                             earliest[0], latest[0]))
                for branch in ("gated", "free"):
                    part = [pin for pin in pins if pin[3] == branch and not re.search(r"/clk[01]$", pin[0])]
                    if part:
                        branches.append((mode, domain, branch, len(part), min(p[2] for p in part),
                                         max(p[2] for p in part)))
    except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"clock_tree_report: FAIL: {error}")
        return 1

    lines = [f"Clock trees at {args.corner}, late arrivals of the rising edge, {os.path.basename(args.def_file)}"
             + (f" with {os.path.basename(args.spef)}" if args.spef else " with placement estimates"),
             "",
             f"{'mode':6} {'domain':6} {'sinks':>6} {'srams':>5} {'first':>7} {'last':>7} {'skew':>7}"
             f" {'limit':>6} {'insert':>6}  result",
             ]
    for row in rows:
        lines.append(f"{row[0]:6} {row[1]:6} {row[2]:6d} {row[3]:5d} {row[4]:7.3f} {row[5]:7.3f} {row[6]:7.3f}"
                     f" {row[7]:6.2f} {row[8]:6.2f}  {row[9]}")
    lines.append("")
    lines.append("Register sinks behind a clock gate and free, SRAM pins aside")
    lines.append("")
    lines.append(f"{'mode':6} {'domain':6} {'branch':6} {'sinks':>6} {'first':>7} {'last':>7}")
    for row in branches:
        lines.append(f"{row[0]:6} {row[1]:6} {row[2]:6} {row[3]:6d} {row[4]:7.3f} {row[5]:7.3f}")
    lines.append("")
    for row in rows:
        lines.append(f"{row[0]} {row[1]}: first {row[10]}, last {row[11]}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print("clock_tree_report:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
