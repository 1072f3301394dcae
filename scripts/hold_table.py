# ==============================================================================
# hold_table.py : hold-buffer area by corner, mode and domain pair
# ==============================================================================

import argparse
import os
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "springsnail_upt"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
CELL_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")

BUDGET_SHARE = 0.08
MODES = ("func", "shift")
CORNERS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95",
}
DOMAIN_OF_PORT = {"core_clk": "core", "tdm_bclk": "tdm", "pclk": "apb"}

# Hold repair names its buffers hold<N>, and the repair under the crosstalk
# bound xtalk_hold_<N>. It may also turn a port or repair buffer into a delay
# cell, which then counts as a hold buffer too.
# The antenna repair uses delay cells as repeaters (antbuf<N>), and those do
# not count.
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

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open %(dump)s w]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { continue }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set held [regexp {^(hold|xtalk_hold_)[0-9]+$} $name]
  if {!$held && ![regexp {^antbuf[0-9]+$} $name] && [regexp {dlygate|dlymetal|clkdlybuf} [$master getName]]} {
    set held 1
  }
  if {!$held} { continue }
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst ""
  foreach corner {%(corners)s} {
    foreach path [find_timing_paths -through $output -path_delay min -corner $corner \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        set worst [list $slack $corner \
          [expr {$launch eq "" ? "none" : [get_full_name [lindex [get_property $launch sources] 0]]}] \
          [expr {$capture eq "" ? "none" : [get_full_name [lindex [get_property $capture sources] 0]]}] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    puts $out "UNTIMED $name [$master getName] $area"
  } else {
    puts $out "HOLD $name [$master getName] $area $worst"
  }
}
puts $out "CELLS $cell_area"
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
        parasitics = "\n".join(
            f"read_spef -corner {corner} {os.path.join(args.spef_dir, library.split('__')[1] + '.spef')}"
            for corner, library in CORNERS.items())
    else:
        parasitics = f"source {PLATFORM}/setRC.tcl\nestimate_parasitics -placement"
    script = DUMP % {
        "platform": PLATFORM,
        "views": args.views,
        "corners": " ".join(CORNERS),
        "liberty": "\n".join(liberty),
        "def": args.def_file,
        "sdc": os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc"),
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
        raise RuntimeError(f"{mode}: no dump at {path}")
    buffers = {}
    cell_area = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ["END"]:
                ended = True
            elif len(fields) == 2 and fields[0] == "CELLS":
                cell_area = float(fields[1])
            elif len(fields) == 9 and fields[0] == "HOLD":
                _, name, master, area, slack, corner, launch, capture, endpoint = fields
                buffers[name] = (master, float(area), float(slack), corner, launch, capture, endpoint)
            elif len(fields) == 4 and fields[0] == "UNTIMED":
                buffers[fields[1]] = (fields[2], float(fields[3]), None, None, None, None, None)
            else:
                raise RuntimeError(f"{mode}: unparsed line {number} of {path}: {line.strip()}")
    if not ended or cell_area is None:
        raise RuntimeError(f"{mode}: dump {path} is cut short")
    return buffers, cell_area


def domain(port):
    if port not in DOMAIN_OF_PORT:
        raise RuntimeError(f"clock on unknown port {port}")
    return DOMAIN_OF_PORT[port]


def main():
    parser = argparse.ArgumentParser(description="hold-buffer area by corner, mode and domain pair")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", DESIGN, "6_final.def"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build", DESIGN, "views"))
    parser.add_argument("--spef-dir", help="folder with one SPEF per corner, named as ss_100C_1v60.spef; "
                                           "else a placement estimate")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", DESIGN, "hold_table.rpt"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.def_file):
            raise RuntimeError(f"no layout at {args.def_file}")
        workdir = os.path.splitext(args.report)[0] + "_work"
        os.makedirs(workdir, exist_ok=True)
        found = {mode: run_mode(args, mode, workdir) for mode in MODES}
        names = set(found["func"][0])
        if names != set(found["shift"][0]):
            raise RuntimeError("the two modes found different hold buffers")
        cell_area = found["func"][1]

        # Each buffer counts once, for the scene and path where hold is
        # tightest through it over both modes and every corner.
        table = defaultdict(lambda: [0, 0.0])
        untimed = []
        for name in sorted(names):
            choices = []
            for mode in MODES:
                master, area, slack, corner, launch, capture, endpoint = found[mode][0][name]
                if slack is not None:
                    choices.append((slack, mode, corner, launch, capture, endpoint, area))
            if not choices:
                untimed.append(name)
                continue
            slack, mode, corner, launch, capture, endpoint, area = min(choices)
            macro = "/" in endpoint and endpoint.split("/")[0].endswith("u_sram")
            pair = f"{domain(launch)}->{domain(capture)}" + (" sram" if macro else "")
            entry = table[(corner, mode, pair)]
            entry[0] += 1
            entry[1] += area
        if untimed:
            raise RuntimeError(f"{len(untimed)} hold buffers lie on no timed path, first {untimed[0]}")
    except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"hold_table: FAIL: {error}")
        return 1

    total_count = sum(entry[0] for entry in table.values())
    total_area = sum(entry[1] for entry in table.values())
    budget = BUDGET_SHARE * cell_area
    passed = total_area < budget and total_count == len(names)
    source = f"with {args.spef_dir}" if args.spef_dir else "with placement estimates"
    lines = [f"Hold buffers of {os.path.basename(args.def_file)} {source}, each counted at the corner,"
             " mode and domain pair where hold through it is tightest", "",
             f"{'corner':6} {'mode':6} {'pair':16} {'cells':>6} {'area_um2':>10}"]
    for key in sorted(table):
        count, area = table[key]
        lines.append(f"{key[0]:6} {key[1]:6} {key[2]:16} {count:6d} {area:10.1f}")
    lines += [f"{'total':6} {'':6} {'':16} {total_count:6d} {total_area:10.1f}", "",
              f"standard-cell area {cell_area:.1f} um2, budget 8% = {budget:.1f} um2,"
              f" hold buffers {100.0 * total_area / cell_area:.2f}%"]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print("hold_table:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
