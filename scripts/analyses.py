# ==============================================================================
# analyses.py : timing of the known risks on the routed layout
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

MODES = ("func", "shift")
CORNERS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95",
}
READ_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
READ_MACRO_COUNT = 7
SRAM_MASTERS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
DOMAIN_OF_CLOCK = {"scan_clk_core": "core", "scan_clk_tdm": "tdm", "scan_clk_apb": "apb"}
REPORTS = ("sram_read", "accumulator", "scan_crossings", "sram_hold")

# ==============================================================================
# Timing dumps
# ==============================================================================

# Both modes read the same layout, libraries and parasitics
LOAD = r"""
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
set dbu [expr {double([$block getDefUnits])}]
set out [open %(dump)s w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The database keeps the DEF's escaped brackets, the timer does not
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "no instance $name in the layout" }
  return $inst
}

proc cell_centre {name} {
  return [centre [find_inst $name]]
}

# Worst path of a query, as: slack startpoint endpoint stages cells
proc worst {args} {
  set best ""
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} { lappend cells $cell }
      }
      set best [list $slack [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]] [expr {[llength $cells] - 1}] $cells]
    }
  }
  return $best
}

proc is_hold_cell {name} {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} { return 1 }
  return [expr {![regexp {^antbuf[0-9]+$} $name] && [regexp {dlygate|dlymetal|clkdlybuf} $master]}]
}

proc hold_cells {cells} {
  set found {}
  foreach cell $cells {
    if {[is_hold_cell $cell]} {
      set master [[find_inst $cell] getMaster]
      set area [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
      lappend found "$cell:[$master getName]:[format %%.3f $area]"
    }
  }
  return [expr {[llength $found] ? [join $found ,] : "-"}]
}

# Worst hold at every SRAM input pin but the clocks
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {%(sram_masters)s}} { continue }
  set name [$inst getName]
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set data {}
  foreach pin $pins {
    if {![regexp {/clk[01]$} [get_full_name $pin]]} { lappend data $pin }
  }
  foreach corner {%(corners)s} {
    set path [worst -to $data -path_delay min -corner $corner -group_path_count 1]
    if {$path eq ""} {
      puts $out "SRAMHOLD %(mode)s $name $master $corner none"
    } else {
      puts $out "SRAMHOLD %(mode)s $name $master $corner [join [lrange $path 0 2]]"
    }
  }
}
"""

FUNC = r"""
# History and template read paths
set lane_sum {}
foreach inst [$block getInsts] {
  if {[regexp {^u_corr_bank\.g_lane\[([0-9]+)\]\.} [plain [$inst getName]] -> lane]} {
    lassign [centre $inst] x y
    if {![dict exists $lane_sum $lane]} { dict set lane_sum $lane {0 0.0 0.0} }
    lassign [dict get $lane_sum $lane] count sum_x sum_y
    dict set lane_sum $lane [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}
set all_count 0
set all_x 0.0
set all_y 0.0
dict for {lane sums} $lane_sum {
  lassign $sums count sum_x sum_y
  puts $out "LANE $lane $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]"
  incr all_count $count
  set all_x [expr {$all_x + $sum_x}]
  set all_y [expr {$all_y + $sum_y}]
}
if {$all_count == 0} { error "no lane cells under u_corr_bank.g_lane" }
set lanes_x [expr {$all_x / $all_count}]
set lanes_y [expr {$all_y / $all_count}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne {%(read_macro)s}} { continue }
  set name [plain [$inst getName]]
  lassign [centre $inst] macro_x macro_y
  puts $out "MACRO $name $macro_x $macro_y"
  foreach port {0 1} {
    set clock_pin [get_pins $name/clk$port]
    set captures {}
    foreach path [find_timing_paths -from $clock_pin -path_delay max -corner ss \
                    -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set endpoint [get_property $path endpoint]
      set cell [get_full_name [get_cells -of_objects $endpoint]]
      if {[lsearch -exact $captures $cell] < 0} { lappend captures $cell }
    }
    if {![llength $captures]} {
      puts $out "NOREAD $name $port"
      continue
    }

    # Read pins: the centre of the port's dout pin shapes
    set pin_x 0.0
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[regexp "^dout$port\\\[" [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr pin_count
      }
    }
    if {$pin_count == 0} { error "$name has no dout$port pins" }
    set pin_x [expr {$pin_x / $pin_count}]
    set pin_y [expr {$pin_y / $pin_count}]

    set farthest 0.0
    foreach cell $captures {
      lassign [cell_centre $cell] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $farthest} { set farthest $distance }
    }
    puts $out "CAPTURE $name $port [llength $captures] $pin_x $pin_y $farthest"
    foreach corner {ss ff} {
      foreach {kind delay} {setup max hold min} {
        set path [worst -from $clock_pin -path_delay $delay -corner $corner -group_path_count 1]
        puts $out "READ $name $port $corner $kind [join [lrange $path 0 2]]"
      }
    }

    # Registers fed by the capture registers, scan data and enable pins aside
    set capture_clocks [get_pins -of_objects [get_cells $captures] -filter "is_clock"]
    set consumers {}
    set consumer_pins {}
    foreach path [find_timing_paths -from $capture_clocks -path_delay max -corner ss \
                    -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set endpoint [get_property $path endpoint]
      set pin_name [get_full_name $endpoint]
      if {[regexp {/(SCD|SCE)$} $pin_name] || [get_property $endpoint is_port]} { continue }
      lappend consumer_pins $endpoint
      set cell [get_full_name [get_cells -of_objects $endpoint]]
      if {[lsearch -exact $consumers $cell] < 0} { lappend consumers $cell }
    }
    if {![llength $consumers]} { error "the capture registers of $name port $port feed no register" }
    set farthest 0.0
    set farthest_cell ""
    foreach cell $consumers {
      lassign [cell_centre $cell] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_cell $cell
      }
    }
    set path [worst -from $capture_clocks -to $consumer_pins -path_delay max -corner ss -group_path_count 1]
    puts $out "CONSUME $name $port [llength $consumers] [join [lrange $path 0 2]] $farthest_cell $farthest"
    puts $out "LANES $name [expr {abs($lanes_x - $macro_x) + abs($lanes_y - $macro_y)}] $lanes_x $lanes_y"
  }
}

# Accumulator loop of each lane
dict for {lane sums} $lane_sum {
  set prefix "u_corr_bank.g_lane\[$lane\].u_lane"
  set accumulators [get_cells "$prefix.acc_*"]
  set clears [get_cells "$prefix.product_first*"]
  if {![llength $accumulators] || ![llength $clears]} { error "lane $lane has no accumulator or clear register" }
  set data {}
  foreach pin [get_pins -of_objects $accumulators -filter "direction == input"] {
    if {[regexp {/(D|DE)$} [get_full_name $pin]]} { lappend data $pin }
  }
  puts $out "ACCREGS $lane [llength $accumulators]"
  set path [worst -to $data -path_delay max -corner ss -group_path_count 1]
  puts $out "ACC $lane any [join [lrange $path 0 3]]"
  set from [get_pins -of_objects $accumulators -filter "is_clock"]
  set path [worst -from $from -to $data -path_delay max -corner ss -group_path_count 1]
  puts $out "ACC $lane loop [join [lrange $path 0 3]]"
  set from [get_pins -of_objects $clears -filter "is_clock"]
  set path [worst -from $from -to $data -path_delay max -corner ss -group_path_count 1]
  puts $out "ACC $lane clear [join [lrange $path 0 3]]"
}
puts $out "END"
close $out
"""

SHIFT = r"""
# Clock domain of every register and latch
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict set domain [get_full_name $cell] [get_full_name $clock]
  }
}

proc scan_data_pin {cell} {
  set pin [get_pins -quiet "$cell/SCD"]
  if {![llength $pin]} { set pin [get_pins -quiet "$cell/D"] }
  if {![llength $pin]} { error "$cell has no scan data pin" }
  return $pin
}

proc clock_pin {cell} {
  set pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"]
  if {[llength $pin] != 1} { error "$cell has [llength $pin] clock pins" }
  return $pin
}

proc link_hold {from to} {
  set path [worst -from $from -to $to -path_delay min -corner ff -group_path_count 1]
  if {$path eq ""} { error "no hold path from [get_full_name $from] to [get_full_name $to]" }
  return [list [lindex $path 0] [hold_cells [lindex $path 4]]]
}

source %(chains)s
set latch_count 0
foreach chain $chains {
  lassign $chain index cells
  set first [lindex $cells 0]
  set last [lindex $cells end]
  if {![dict exists $domain $first] || ![dict exists $domain $last]} { error "chain $index: no clock at its ends" }

  # Scan ports
  set path [lindex [find_timing_paths -from [get_ports "scan_in\[$index\]"] -to [scan_data_pin $first] \
                      -path_delay min -corner ff] 0]
  if {$path eq ""} { error "chain $index: no path from scan_in" }
  set launch [get_full_name [get_property $path startpoint_clock]]
  lassign [link_hold [get_ports "scan_in\[$index\]"] [scan_data_pin $first]] slack holds
  puts $out "LINK $index 0 scan_in\[$index\] $launch - - $first [dict get $domain $first] $slack $holds - -"

  set path [lindex [find_timing_paths -from [clock_pin $last] -to [get_ports "scan_out\[$index\]"] \
                      -path_delay min -corner ff] 0]
  if {$path eq ""} { error "chain $index: no path to scan_out" }
  set capture [get_full_name [get_property $path endpoint_clock]]
  lassign [link_hold [clock_pin $last] [get_ports "scan_out\[$index\]"]] slack holds
  puts $out "LINK $index [expr {[llength $cells] + 1}] $last [dict get $domain $last] - - scan_out\[$index\] $capture $slack $holds - -"

  # Changes of domain inside the chain
  set previous ""
  set latch ""
  set position 0
  foreach cell $cells {
    incr position
    if {[regexp {^scan_lockup_} $cell]} {
      set latch $cell
      incr latch_count
      continue
    }
    if {![dict exists $domain $cell]} { error "chain $index: $cell has no clock" }
    if {$previous ne "" && ($latch ne "" || [dict get $domain $cell] ne [dict get $domain $previous])} {
      if {$latch eq ""} {
        lassign [link_hold [clock_pin $previous] [scan_data_pin $cell]] slack holds
        puts $out "LINK $index $position $previous [dict get $domain $previous] - - $cell [dict get $domain $cell] $slack $holds - -"
      } else {
        set master [[[find_inst $latch] getMaster] getName]
        lassign [link_hold [clock_pin $previous] [get_pins "$latch/D"]] slack_in holds_in
        lassign [link_hold [get_pins "$latch/GATE_N"] [scan_data_pin $cell]] slack_out holds_out
        puts $out "LINK $index $position $previous [dict get $domain $previous] $latch:$master [dict get $domain $latch] $cell [dict get $domain $cell] $slack_in $holds_in $slack_out $holds_out"
      }
    }
    set previous $cell
    set latch ""
  }
}
puts $out "LATCHES $latch_count"
puts $out "END"
close $out
"""


# ==============================================================================
# Runs
# ==============================================================================

def tcl_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    if not os.path.exists(path):
        raise RuntimeError(f"no chain list at {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if (len(words) < 6 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit()
                    or words[3] != f"scan_in[{words[1]}]" or words[-1] != f"scan_out[{words[1]}]"):
                raise RuntimeError(f"{path}:{number}: not a chain line")
            cells = [tcl_name(word) for word in words[4:-1]]
            flops = [cell for cell in cells if not cell.startswith("scan_lockup_")]
            if len(flops) != int(words[2]):
                raise RuntimeError(f"{path}:{number}: chain {words[1]} lists {len(flops)} flops, not {words[2]}")
            chains.append((int(words[1]), cells))
    if not chains:
        raise RuntimeError(f"{path}: no chain")
    return chains


def write_chains(chains, path):
    def braced(name):
        if "{" in name or "}" in name:
            raise RuntimeError(f"chain cell name with a brace: {name}")
        return "{" + name + "}"
    with open(path, "w") as handle:
        handle.write("set chains {\n")
        for index, cells in chains:
            handle.write(f"  {{{index} {{{' '.join(braced(cell) for cell in cells)}}}}}\n")
        handle.write("}\n")


def start_mode(args, mode, workdir):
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
    fields = {
        "platform": PLATFORM,
        "views": args.views,
        "corners": " ".join(CORNERS),
        "liberty": "\n".join(liberty),
        "def": args.def_file,
        "sdc": os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc"),
        "parasitics": parasitics,
        "dump": dump,
        "mode": mode,
        "sram_masters": " ".join(SRAM_MASTERS),
        "read_macro": READ_MACRO,
        "chains": os.path.join(workdir, "chains.tcl"),
    }
    script = (LOAD + (FUNC if mode == "func" else SHIFT)) % fields
    tcl = os.path.join(workdir, f"{mode}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = open(os.path.join(workdir, f"{mode}.log"), "w")
    command = ["openroad", "-no_splash", "-exit", "-threads", str(args.threads), tcl]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log


def run_modes(args, workdir):
    write_chains(read_chains(args.chains), os.path.join(workdir, "chains.tcl"))
    sessions = {mode: start_mode(args, mode, workdir) for mode in MODES}
    failures = []
    for mode, (process, log) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "a time-out"
        log.close()
        if code != 0:
            failures.append(f"{mode}: openroad ended with {code}, see {log.name}")
    if failures:
        raise RuntimeError("; ".join(failures))


# ==============================================================================
# Dump readers
# ==============================================================================

def read_dump(path, mode):
    if not os.path.exists(path):
        raise RuntimeError(f"{mode}: no dump at {path}")
    found = {"sram_hold": [], "macros": {}, "captures": {}, "reads": {}, "consumers": {}, "lanes": {},
             "lane_distance": {}, "accumulators": {}, "acc_regs": {}, "links": [], "latches": None, "noread": []}
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{mode}: unparsed line {line_number} of {path}: {line.strip()}"
            if not fields:
                raise RuntimeError(where)
            kind = fields[0]
            if fields == ["END"]:
                ended = True
            elif kind == "SRAMHOLD" and len(fields) == 6 and fields[5] == "none":
                found["sram_hold"].append((fields[1], fields[2], fields[3], fields[4], None, None, None))
            elif kind == "SRAMHOLD" and len(fields) == 8:
                found["sram_hold"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5]),
                                           fields[7], fields[6]))
            elif kind == "MACRO" and len(fields) == 4:
                found["macros"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "NOREAD" and len(fields) == 3:
                found["noread"].append((fields[1], int(fields[2])))
            elif kind == "CAPTURE" and len(fields) == 7:
                found["captures"][(fields[1], int(fields[2]))] = (int(fields[3]), float(fields[6]))
            elif kind == "READ" and len(fields) == 8:
                found["reads"][(fields[1], int(fields[2]), fields[3], fields[4])] = (float(fields[5]), fields[7])
            elif kind == "CONSUME" and len(fields) == 9:
                found["consumers"][(fields[1], int(fields[2]))] = (int(fields[3]), float(fields[4]), fields[5],
                                                                    fields[6], fields[7], float(fields[8]))
            elif kind == "LANES" and len(fields) == 5:
                found["lane_distance"][fields[1]] = float(fields[2])
            elif kind == "LANE" and len(fields) == 5:
                found["lanes"][int(fields[1])] = (int(fields[2]), float(fields[3]), float(fields[4]))
            elif kind == "ACCREGS" and len(fields) == 3:
                found["acc_regs"][int(fields[1])] = int(fields[2])
            elif kind == "ACC" and len(fields) == 7:
                found["accumulators"][(int(fields[1]), fields[2])] = (float(fields[3]), fields[4], fields[5],
                                                                       int(fields[6]))
            elif kind == "LINK" and len(fields) == 13:
                found["links"].append(fields[1:])
            elif kind == "LATCHES" and len(fields) == 2:
                found["latches"] = int(fields[1])
            else:
                raise RuntimeError(where)
    if not ended:
        raise RuntimeError(f"{mode}: dump {path} is cut short")
    return found


# ==============================================================================
# Reports
# ==============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def slack_text(value):
    return "-" if value is None else f"{value:.3f}"


def sram_read_report(func, source):
    macros = sorted(func["macros"])
    if len(macros) != READ_MACRO_COUNT:
        raise RuntimeError(f"sram_read: {len(macros)} macros of {READ_MACRO}, not {READ_MACRO_COUNT}")
    rows = []
    worst = None
    for macro in macros:
        ports = [port for port in (0, 1) if (macro, port) in func["captures"]]
        if 1 not in ports:
            raise RuntimeError(f"sram_read: {macro} port 1 has no capture register")
        for port in ports:
            count, farthest_capture = func["captures"][(macro, port)]
            slacks = []
            for corner, kind in (("ss", "setup"), ("ff", "setup"), ("ss", "hold"), ("ff", "hold")):
                if (macro, port, corner, kind) not in func["reads"]:
                    raise RuntimeError(f"sram_read: no {kind} at {corner} for {macro} port {port}")
                slacks.append(func["reads"][(macro, port, corner, kind)][0])
            consumers, consumer_slack, _, _, far_cell, far_distance = func["consumers"][(macro, port)]
            lanes = func["lane_distance"][macro]
            worst = min([worst] + slacks + [consumer_slack]) if worst is not None else min(slacks + [consumer_slack])
            rows.append((macro.replace(".u_sram", ""), port, count, *[f"{value:.3f}" for value in slacks],
                         consumers, f"{consumer_slack:.3f}", f"{farthest_capture:.0f}", f"{lanes:.0f}",
                         f"{far_distance:.0f}"))
    header = ("macro", "port", "captures", "setup_ss", "setup_ff", "hold_ss", "hold_ff", "consumers",
              "next_setup_ss", "pins_to_capture_um", "centre_to_lanes_um", "centre_to_consumer_um")
    lines = [f"Read paths of the {READ_MACRO_COUNT} {READ_MACRO} macros, func mode, {source}",
             "Launch at the falling edge of the port clock, capture at the next rising edge of core_clk.",
             "Distances are Manhattan. SRAM figures rest on the typical-only macro Liberty: estimates.", ""]
    lines += table(header, rows)
    lines.append("")
    for macro in macros:
        for port in (0, 1):
            if (macro, port) in func["consumers"]:
                entry = func["consumers"][(macro, port)]
                lines.append(f"{macro} port {port}: next stage worst {entry[2]} -> {entry[3]},"
                             f" farthest consumer {entry[4]}")
    return lines, rows, worst


def accumulator_report(func, source):
    lanes = sorted(func["acc_regs"])
    if not lanes:
        raise RuntimeError("accumulator: no lane found")
    rows = []
    worst = None
    notes = []
    for lane in lanes:
        entries = []
        for kind in ("any", "loop", "clear"):
            if (lane, kind) not in func["accumulators"]:
                raise RuntimeError(f"accumulator: lane {lane} has no {kind} path")
            entries.append(func["accumulators"][(lane, kind)])
        worst = min(entry[0] for entry in entries) if worst is None else min([worst] + [e[0] for e in entries])
        rows.append((lane, func["acc_regs"][lane], *[f"{entry[0]:.3f}" for entry in entries], entries[1][3]))
        notes.append(f"lane {lane}: worst {entries[0][1]} -> {entries[0][2]}; loop {entries[1][1]} -> {entries[1][2]}")
    header = ("lane", "registers", "setup_any", "setup_loop", "setup_clear", "loop_stages")
    lines = [f"Accumulator setup at ss, func mode, {source}",
             "any: every path into acc_i and acc_q (D and DE); loop: from acc_* to acc_*;",
             "clear: from product_first through the clear select.", ""]
    lines += table(header, rows) + [""] + notes
    return lines, rows, worst


def scan_report(shift, source):
    if shift["latches"] is None:
        raise RuntimeError("scan_crossings: no latch count in the dump")
    rows = []
    worst = None
    latch_cells = set()
    hold_cells = {}
    for link in shift["links"]:
        chain, position, launch_cell, launch_clock, latch, latch_clock, capture_cell, capture_clock, \
            slack_in, holds_in, slack_out, holds_out = link
        if launch_clock == "-" or capture_clock == "-":
            raise RuntimeError(f"scan_crossings: chain {chain} link at {position} has no clock")
        if latch == "-" and launch_clock == capture_clock:
            continue
        if launch_clock not in DOMAIN_OF_CLOCK or capture_clock not in DOMAIN_OF_CLOCK:
            raise RuntimeError(f"scan_crossings: unknown clock {launch_clock} or {capture_clock}")
        slacks = [float(slack_in)] + ([float(slack_out)] if slack_out != "-" else [])
        worst = min(slacks) if worst is None else min([worst] + slacks)
        cells = [item for item in (holds_in, holds_out) if item != "-"]
        names = []
        for group in cells:
            for entry in group.split(","):
                name, master, area = entry.split(":")
                hold_cells[name] = (master, float(area))
                names.append(name)
        if latch != "-":
            latch_cells.add(latch)
        rows.append((chain, position, f"{DOMAIN_OF_CLOCK[launch_clock]}->{DOMAIN_OF_CLOCK[capture_clock]}",
                     launch_cell, latch.split(":")[0] if latch != "-" else "none",
                     latch.split(":")[1].replace("sky130_fd_sc_hd__", "") if latch != "-" else "-",
                     f"{float(slack_in):.3f}", f"{float(slack_out):.3f}" if slack_out != "-" else "-",
                     len(names), capture_cell))
    rows.sort(key=lambda row: (int(row[0]), int(row[1])))
    if len(latch_cells) != shift["latches"]:
        raise RuntimeError(f"scan_crossings: {shift['latches']} lockup latches in the chains,"
                           f" {len(latch_cells)} at changes of domain")
    header = ("chain", "position", "domains", "launch", "lockup", "cell", "hold_in_ff", "hold_out_ff",
              "hold_cells", "capture")
    lines = [f"Scan shift, changes of clock domain along each chain, hold at ff, {source}",
             "hold_in: launching flop (or scan_in) to the lockup latch D, or straight to the next scan input;",
             "hold_out: lockup latch to the next flop's scan input. Ports are timed against scan_clk_core.", ""]
    lines += table(header, rows)
    lines += ["", f"lockup latches {len(latch_cells)}, hold cells on these paths {len(hold_cells)},"
                  f" {sum(area for _, area in hold_cells.values()):.1f} um2"]
    for name in sorted(hold_cells):
        lines.append(f"hold cell {name} {hold_cells[name][0]} {hold_cells[name][1]:.3f} um2")
    return lines, rows, worst


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay(\s+\$sram_cells)?\s*$",
                             line)
            if match:
                derates[("sram" if match.group(3) else "cells", match.group(1))] = float(match.group(2))
    for key in (("cells", "early"), ("cells", "late"), ("sram", "early"), ("sram", "late")):
        if key not in derates:
            raise RuntimeError(f"sram_hold: no {key[1]} {key[0]} derate in {path}")
    return derates


def sram_hold_report(found, source):
    derates = read_derates(os.path.join(ROOT, "constraints", f"{DESIGN}_env.sdc"))
    entries = {}
    for mode in MODES:
        for corner_mode, macro, master, corner, slack, pin, start in found[mode]["sram_hold"]:
            entries[(macro, corner_mode, corner)] = (slack, pin, start)
    macros = sorted({key[0] for key in entries})
    if len(macros) != 9:
        raise RuntimeError(f"sram_hold: {len(macros)} SRAM macros, not 9")
    rows = []
    worst = None
    notes = []
    for macro in macros:
        row = [macro.replace(".u_sram", "")]
        for mode in MODES:
            for corner in CORNERS:
                if (macro, mode, corner) not in entries:
                    raise RuntimeError(f"sram_hold: no {mode} {corner} figure for {macro}")
                slack, pin, start = entries[(macro, mode, corner)]
                if slack is None:
                    raise RuntimeError(f"sram_hold: no timed path into {macro} in {mode} at {corner}")
                worst = slack if worst is None else min(worst, slack)
                row.append(f"{slack:.3f}")
        rows.append(tuple(row))
        slack, pin, start = min(entries[(macro, mode, corner)] for mode in MODES for corner in CORNERS)
        notes.append(f"{macro}: worst {start} -> {pin}")
    header = ("macro",) + tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)
    lines = [f"Hold at the SRAM input pins (address, data, mask, selects), worst per macro, {source}",
             f"Derates: cells early {derates[('cells', 'early')]:.2f} late {derates[('cells', 'late')]:.2f},"
             f" SRAM cells early {derates[('sram', 'early')]:.2f} late {derates[('sram', 'late')]:.2f}.",
             "ESTIMATE: the SRAM Liberty is typical only (TT 1.8 V 25 C) and stands in at every corner.", ""]
    lines += table(header, rows) + [""] + notes
    return lines, rows, worst, derates


# ==============================================================================
# Document tables
# ==============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


DOC_HEADERS = {
    "sram_read": ("Macro", "Port", "Setup ss", "Setup ff", "Hold ss", "Hold ff", "Next stage ss",
                  "Pins to capture", "Centre to lanes", "Centre to consumer"),
    "accumulator": ("Lane", "Registers", "Any path", "Loop", "Clear select", "Loop stages"),
    "scan_crossings": ("Chain", "Position", "Domains", "Lockup latch", "Cell", "Hold in", "Hold out",
                       "Hold cells"),
    "sram_hold": ("Macro", "func ss", "func tt", "func ff", "shift ss", "shift tt", "shift ff"),
}


def doc_rows(name, rows):
    if name == "sram_read":
        return [(row[0], row[1], *row[3:7], row[8], row[9], row[10], row[11]) for row in rows]
    if name == "scan_crossings":
        return [(row[0], row[1], row[2].replace("->", " to "), row[4], row[5], row[6], row[7], row[8])
                for row in rows]
    return rows


def update_doc(path, tables, run):
    """Replace each block between '.. analyses: NAME' and '.. analyses end' with the new table"""
    with open(path) as handle:
        text = handle.read()
    for name, rows in tables.items():
        pattern = re.compile(r"(^\.\. analyses: %s\n)(.*?)(^\.\. analyses end\n)" % name, re.M | re.S)
        if not pattern.search(text):
            raise RuntimeError(f"{path}: no block for {name}")
        body = "\n" + "\n".join(rst_table(DOC_HEADERS[name], doc_rows(name, rows))) + "\n\n"
        body += f"Generated by scripts/analyses.py from run {run}.\n\n"
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    with open(path, "w") as handle:
        handle.write(text)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="timing of the known risks on the routed layout")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", DESIGN, "6_final.def"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build", DESIGN, "views"))
    parser.add_argument("--spef-dir", help="folder with one SPEF per corner, named as ss_100C_1v60.spef; "
                                           "else a placement estimate")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", DESIGN, "scan_chains.txt"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", DESIGN, "analyses"))
    parser.add_argument("--reuse", action="store_true", help="read the dumps of the last run again")
    parser.add_argument("--doc", help="document whose analyses blocks take the new tables")
    parser.add_argument("--run", help="run name written under each table in --doc")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    workdir = os.path.join(args.out, "work")
    results = {}
    try:
        if args.doc and not args.run:
            raise RuntimeError("--doc needs --run")
        for name in REPORTS:
            report = os.path.join(args.out, f"{name}.rpt")
            if os.path.exists(report):
                os.remove(report)
        if not args.reuse:
            if not os.path.exists(args.def_file):
                raise RuntimeError(f"no layout at {args.def_file}")
            os.makedirs(workdir, exist_ok=True)
            source = (f"{os.path.basename(args.def_file)} with {args.spef_dir}" if args.spef_dir
                      else f"{os.path.basename(args.def_file)} with placement estimates")
            with open(os.path.join(workdir, "source.txt"), "w") as handle:
                handle.write(source + "\n")
            run_modes(args, workdir)
        with open(os.path.join(workdir, "source.txt")) as handle:
            source = handle.read().strip()
        if not source:
            raise RuntimeError(f"{workdir}/source.txt names no layout")
        found = {mode: read_dump(os.path.join(workdir, f"{mode}.txt"), mode) for mode in MODES}
        results["sram_read"] = sram_read_report(found["func"], source)
        results["accumulator"] = accumulator_report(found["func"], source)
        results["scan_crossings"] = scan_report(found["shift"], source)
        results["sram_hold"] = sram_hold_report(found, source)
    except (RuntimeError, subprocess.SubprocessError, OSError, ValueError, KeyError) as error:
        print(f"analyses: FAIL: {error}")
        return 1

    failed = False
    for name in REPORTS:
        lines, rows, worst = results[name][:3]
        verdict = "PASS" if worst >= 0 else "FAIL"
        failed |= worst < 0
        lines = lines + ["", f"worst slack {worst:.3f} ns: {verdict}"]
        with open(os.path.join(args.out, f"{name}.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"analyses: {name}: worst slack {worst:.3f} ns: {verdict}")
    if args.doc:
        try:
            update_doc(args.doc, {name: results[name][1] for name in REPORTS}, args.run)
        except (RuntimeError, OSError) as error:
            print(f"analyses: FAIL: {error}")
            return 1
        print(f"analyses: tables of {args.doc} rewritten for run {args.run}")
    print("analyses:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
