# ==============================================================================
# signal_integrity.tcl : timing under the crosstalk bound, one corner
# ==============================================================================

# Environment: DEF, VIEWS, SPEF, CORNER, MODE, READING (full or bound), OUT,
# the stem of the outputs, SPEF_LATE and SPEF_EARLY, CLOCK_ARRIVALS (the full
# reading's quiet clock arrivals, read by the bound reading), PROBE_NET, and
# NETS, the file for each net's driver and fastest edges, or empty.
fconfigure stdout -buffersize 1000000
suppress_message STA 1212
suppress_message STA 1010

set corner  $::env(CORNER)
set mode    $::env(MODE)
set reading $::env(READING)
set stem    $::env(OUT)
set root    [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit     $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/*.lef]] {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(VIEWS)/*.lib]] {
  read_liberty $lib
}
read_def $::env(DEF)

# ------------------------------------------------------------------------------
# Constraints as the sign-off reads them
# ------------------------------------------------------------------------------

set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set core_clk_period 10.1725
set SIGNOFF_CORNER  $corner
set SIGNOFF_ROLE    [dict get $roles $corner]
set SIGNOFF_MODE    $mode
foreach name {core_clk_period SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
  set ::env($name) [set $name]
}
set ::clock_tree_built 1
cd $root
source constraints/springsnail_upt_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set_cmd_units -time ns -capacitance fF -resistance kohm

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc timed {value} {
  expr {$value ni {INF -INF} && [string is double -strict $value] && abs($value) < 1e20}
}

proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation -> count]} {
    error "signal integrity: cannot read the parasitic annotation report"
  }
  return $count
}

proc driver_of {net} {
  set driver ""
  foreach pin [all_of [$net pin_iterator]] {
    set direction [sta::pin_direction $pin]
    if {[$pin is_top_level_port] ? $direction eq "input" : $direction in {output tristate}} {
      set driver $pin
    }
  }
  return $driver
}

# Late and early arrival of every clock network pin, rise and fall
proc clock_arrivals {} {
  set pins {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  set arrivals [dict create]
  foreach pin $pins {
    set values {}
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      lappend values [get_property $pin $property]
    }
    dict set arrivals [get_full_name $pin] $values
  }
  return $arrivals
}

proc spread {arrivals pin edge} {
  if {![dict exists $arrivals $pin]} {
    error "signal integrity: $pin is on a clock path but has no clock arrival"
  }
  lassign [dict get $arrivals $pin] late_rise early_rise late_fall early_fall
  if {$edge eq "rise"} {
    return [expr {$late_rise - $early_rise}]
  }
  return [expr {$late_fall - $early_fall}]
}

# The timer's clock reconvergence credit of one path, with the last pin
# that its launch and capture clock paths share and the edge of each there.
# Input pins are reported too, because the shared pin can be the clock pin
# of a clock gate whose own enable is checked.
proc path_credit {path_end} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  sta::set_report_path_digits 6
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set launch {}
  set capture {}
  set credit 0.0
  set side launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+([\^v])\s+(\S+)} $line -> edge pin]} {
      lappend $side [list $pin [expr {$edge eq "^" ? "rise" : "fall"}]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    }
  }
  set common {}
  foreach first $launch second $capture {
    if {[lindex $first 0] ne [lindex $second 0]} {
      break
    }
    set common [list [lindex $first 0] [lindex $first 1] [lindex $second 1]]
  }
  return [list $credit $common [lmap entry $capture {lindex $entry 0}]]
}

proc common_spread {arrivals common} {
  lassign $common pin launch_edge capture_edge
  expr {min([spread $arrivals $pin $launch_edge], [spread $arrivals $pin $capture_edge])}
}

proc worst_paths {side count} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  lrange [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]] 0 [expr {$count - 1}]
}

proc write_side {out side} {
  set failing [llength [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  puts $out [format "worst\t%s\t%.4f\t%d" $side [expr {[sta::worst_slack_cmd $side] * 1e9}] $failing]
  foreach entry [worst_paths $side 10] {
    set path [lindex $entry 1]
    puts $out [format "path\t%s\t%.4f\t%s\t%s" $side [expr {[$path slack] * 1e9}] \
      [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
  }
}

# ------------------------------------------------------------------------------
# Setup without the common path's crosstalk credit
# ------------------------------------------------------------------------------

# Launch and capture of a setup check are edges one period apart, so the
# credit may hold the quiet reading's spread at the common pin only. Each
# path loses the credit under the bound less the quiet credit at the same
# pin and edges. The loss of any path is at most the bound's spread at some
# pin of its capture clock path, so the endpoints and their paths are
# searched in order of slack until no path left out can reach the ten
# worst or change the count below zero. The figures are exact.
proc setup_without_common_credit {out bound_arrivals quiet_arrivals} {
  set largest 0.0
  foreach {pin values} $bound_arrivals {
    lassign $values late_rise early_rise late_fall early_fall
    foreach spread [list [expr {$late_rise - $early_rise}] [expr {$late_fall - $early_fall}]] {
      if {[timed $spread] && $spread > $largest} {
        set largest $spread
      }
    }
  }

  set tenth [lindex [lindex [worst_paths max 10] end] 0]
  set limit [expr {max($tenth * 1e9, 0.0) + $largest + 0.001}]
  # Path ends last only until the next search, so each is read at once
  set ends {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
    lappend ends [list [expr {[$path slack] * 1e9}] [$path pin] [lindex [path_credit $path] 2]]
  }
  set ends [lsort -real -index 0 $ends]

  set kept {}
  set failing 0
  set searched 0
  set credits [dict create]
  foreach entry $ends {
    lassign $entry slack endpoint capture
    set ranked [lsort -real -index 0 $kept]
    set threshold [expr {[llength $ranked] >= 10 ? [lindex [lindex $ranked 9] 0] : 1e30}]
    if {$slack - $largest >= max($threshold, 0.0)} {
      break
    }
    set target $threshold
    if {$slack >= 0.0} {
      set target [expr {max($threshold, 0.0)}]
    }
    set reach 0.0
    foreach pin $capture {
      foreach edge {rise fall} {
        set value [spread $bound_arrivals $pin $edge]
        if {[timed $value]} {
          set reach [expr {max($reach, $value)}]
        }
      }
    }
    if {$slack - $reach >= $target} {
      if {$slack < 0.0} {
        incr failing
      }
      continue
    }

    set count 16
    while {1} {
      set paths [sta::find_timing_paths -path_delay max -to $endpoint -group_path_count $count \
        -endpoint_path_count $count -sort_by_slack]
      set best ""
      set last $slack
      foreach path $paths {
        set path_slack [expr {[$path slack] * 1e9}]
        set last [expr {max($last, $path_slack)}]
        set start [get_full_name [get_property $path startpoint]]
        if {![dict exists $credits $start]} {
          lassign [path_credit $path] credit common
          if {$credit > 0.0} {
            if {$common eq ""} {
              error "signal integrity: $start to [get_full_name $endpoint] has a credit and no common pin"
            }
            set found [common_spread $bound_arrivals $common]
            if {abs($found - $credit) > 0.0005} {
              error [format "signal integrity: credit %.6f ns of %s to %s is not the spread %.6f ns at %s" \
                $credit $start [get_full_name $endpoint] $found [lindex $common 0]]
            }
            set quiet [common_spread $quiet_arrivals $common]
          } else {
            set quiet 0.0
          }
          dict set credits $start [list $credit $quiet [lindex $common 0]]
        }
        lassign [dict get $credits $start] credit quiet pin
        set removed [expr {max($credit - $quiet, 0.0)}]
        set corrected [expr {$path_slack - $removed}]
        if {$best eq "" || $corrected < [lindex $best 0]} {
          set best [list $corrected $path_slack $credit $quiet $start [get_full_name $endpoint] $pin \
            [get_property $path startpoint] $endpoint]
        }
      }
      incr searched [llength $paths]
      if {[llength $paths] < $count || $last - $reach >= min([lindex $best 0], $target)} {
        break
      }
      set count [expr {$count * 4}]
      if {$count > 65536} {
        error "signal integrity: more than 65536 setup paths to [get_full_name $endpoint] within reach of the credit"
      }
    }
    set credits [dict create]
    lappend kept $best
    if {[lindex $best 0] < 0.0} {
      incr failing
    }
  }

  set ranked [lrange [lsort -real -index 0 $kept] 0 9]
  if {![llength $ranked]} {
    error "signal integrity: no setup path under the bound"
  }
  set worst [lindex $ranked 0]
  puts $out [format "worst\tmax\t%.4f\t%d" [lindex $worst 0] $failing]
  puts $out [format "credit\tmax\t%.4f\t%d\t%d" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [llength [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0]] $searched]
  foreach entry $ranked {
    lassign $entry corrected path_slack credit quiet start endpoint pin
    puts $out [format "path\tmax\t%.4f\t%s\t%s\t%.4f\t%.6f\t%.6f\t%s" $corrected $endpoint $start $path_slack \
      $credit $quiet [expr {$pin eq "" ? "-" : $pin}]]
  }
  return $worst
}

# The quiet reading's own credit on the worst path must be the one taken
proc check_quiet_credit {out worst} {
  lassign $worst corrected path_slack credit quiet start endpoint pin start_pin end_pin
  if {[$start_pin is_top_level_port]} {
    set from [get_ports $start]
  } else {
    set from [$start_pin instance]
  }
  set paths [sta::find_timing_paths -path_delay max -from $from -to $end_pin -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "signal integrity: the quiet reading has no setup path from $start to $endpoint"
  }
  set timer [lindex [path_credit [lindex $paths 0]] 0]
  if {abs($timer - $quiet) > 0.0005} {
    error [format "signal integrity: quiet credit %.6f ns taken from %s to %s, the timer gives %.6f ns" \
      $quiet $start $endpoint $timer]
  }
  puts $out [format "selfcheck\t%s\t%s\t%.6f\t%.6f" $start $endpoint $quiet $timer]
}

proc write_probe {out pin} {
  puts $out [format "probe\t%s\t%.6f\t%.6f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}

proc write_arrivals {path arrivals} {
  set file [open $path w]
  dict for {pin values} $arrivals {
    puts $file [join [concat [list $pin] $values] \t]
  }
  close $file
}

proc read_arrivals {path} {
  set arrivals [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split $line \t]
    if {[llength $words] != 5} {
      error "signal integrity: $path: unparsed line: $line"
    }
    dict set arrivals [lindex $words 0] [lrange $words 1 end]
  }
  close $file
  return $arrivals
}

# ------------------------------------------------------------------------------
# Quiet reading
# ------------------------------------------------------------------------------

# A register clock pin deep in the tree shows that the full reading moved the
# edges. The windowed reading is probed at the driver of the net that it
# couples most.
if {$reading eq "full"} {
  set probe [lindex [lsort -index 0 [lmap pin [all_registers -clock_pins] {list [get_full_name $pin] $pin}]] 0 1]
} elseif {$reading eq "bound"} {
  set probe [driver_of [get_nets $::env(PROBE_NET)]]
  if {$probe eq ""} {
    error "signal integrity: probe net $::env(PROBE_NET) has no driver"
  }
} else {
  error "signal integrity: unknown reading $reading"
}

if {$reading eq "full"} {
  read_spef $::env(SPEF)
  set out [open ${stem}_quiet.tsv w]
  puts $out "reading\tquiet\t$mode\t$corner"
  puts $out "unannotated\t[unannotated]"
  write_side $out max
  write_side $out min
  write_probe $out $probe
  puts $out "end"
  close $out
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > ${stem}_quiet_hold.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > ${stem}_quiet_setup.rpt
  set quiet_arrivals [clock_arrivals]
  write_arrivals ${stem}_clocks.tsv $quiet_arrivals
} else {
  set quiet_arrivals [read_arrivals $::env(CLOCK_ARRIVALS)]
}

# ------------------------------------------------------------------------------
# Reading under the bound
# ------------------------------------------------------------------------------

# The timer takes no factor above one on a coupling, so the late side reads a
# copy of the parasitics with each coupling capacitor written at its factor.
# The full reading puts every coupling at the largest factor late and at zero
# early. The windowed reading's copies write each coupling in its victim's own
# section: counted ones at their factor late and zero early, the others at
# their extracted value.
if {$reading eq "full"} {
  read_spef -max $::env(SPEF_LATE)
  read_spef -min -coupling_reduction_factor 0.0 $::env(SPEF)
} else {
  read_spef -max $::env(SPEF_LATE)
  read_spef -min $::env(SPEF_EARLY)
}

set out [open ${stem}_$reading.tsv w]
puts $out "reading\t$reading\t$mode\t$corner"
puts $out "unannotated\t[unannotated]"
foreach clock [all_clocks] {
  puts $out [format "clock\t%s\t%.6f" [get_name $clock] [get_property $clock period]]
}
write_side $out min
set worst [setup_without_common_credit $out [clock_arrivals] $quiet_arrivals]

# Every endpoint under a given hold slack with its setup slack, for the
# repair stage of specification section 12.6. The setup slacks are read once
# the paths are listed, because each reading starts a new search.
if {$reading eq "bound" && [info exists ::env(ENDPOINT_SLACK)]} {
  set listed {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $::env(ENDPOINT_SLACK)] {
    lappend listed [list [$path pin] [expr {[$path slack] * 1e9}]]
  }
  set list [open ${stem}_${reading}_endpoints.tsv w]
  puts $list "pin\thold_ns\tsetup_ns"
  foreach entry $listed {
    lassign $entry pin hold
    set setup [get_property $pin slack_max]
    puts $list [format "%s\t%.4f\t%s" [get_full_name $pin] $hold [expr {[timed $setup] ? [format %.4f $setup] : "-"}]]
  }
  close $list
}
write_probe $out $probe
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > ${stem}_${reading}_hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > ${stem}_${reading}_setup.rpt

# ------------------------------------------------------------------------------
# Switching windows
# ------------------------------------------------------------------------------

# Each net's earliest arrival at its driver and latest at any of its pins,
# over every clock that launches it, its fastest edge at the driver and its
# slowest at any pin. A net that the mode holds constant is listed apart.
if {$reading eq "full"} {
  set windows [open ${stem}_windows.tsv w]
  puts $windows [join {net early_ns late_ns slew_min_ns slew_max_ns clocks} \t]
  set driven {}
  foreach net [get_nets -hierarchical *] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set early {}
    set fastest {}
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [get_property $driver $property]
      if {[timed $value]} {
        lappend early $value
      }
    }
    foreach property {slew_min_rise slew_min_fall} {
      set value [get_property $driver $property]
      if {[timed $value]} {
        lappend fastest $value
      }
    }
    set late {}
    set slowest {}
    foreach pin [all_of [$net pin_iterator]] {
      foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[timed $value]} {
          lappend late $value
        }
      }
      set value [get_property $pin slew_max]
      if {[timed $value]} {
        lappend slowest $value
      }
    }
    set clocks [lsort [lmap clock [get_property $driver clock_domains] {get_name $clock}]]
    if {![llength $clocks] || ![llength $early] || ![llength $late]} {
      set window {- -}
      set clocks -
    } else {
      set window [list [format %.6f [tcl::mathfunc::min {*}$early]] [format %.6f [tcl::mathfunc::max {*}$late]]]
      set clocks [join $clocks ,]
    }
    set edges {}
    foreach values [list $fastest $slowest] function {min max} {
      if {[llength $values]} {
        lappend edges [format %.6f [tcl::mathfunc::$function {*}$values]]
      } else {
        lappend edges -
      }
    }
    puts $windows [join [concat [list [get_full_name $net]] $window $edges [list $clocks]] \t]
    lappend driven [list $net $driver]
  }
  close $windows

  # scan_en changes between shift and capture at the test controller's own
  # time, so in shift mode only what stays constant without it is held.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set held [open ${stem}_held.tsv w]
  puts $held [join {net value} \t]
  foreach entry $driven {
    lassign $entry net driver
    set value [sta::pin_sim_logic_value $driver]
    if {$value in {0 1}} {
      puts $held [join [list [get_full_name $net] $value] \t]
    }
  }
  close $held
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  }
}

# ------------------------------------------------------------------------------
# Drivers and edges
# ------------------------------------------------------------------------------

# For the glitch estimate: each net's driver, its cell's drive resistance,
# whether the net is held constant, and its fastest edge, read on the
# early side, where no coupling slows it.
if {$::env(NETS) ne ""} {
  set nets [open $::env(NETS) w]
  foreach {kind cell} $::env(PORT_CELLS) {
    set pin [get_lib_pins -quiet */$cell/X]
    if {[llength $pin] != 1} {
      error "signal integrity: no single output pin of $cell"
    }
    puts $nets [join [list port_cell $kind $cell [get_property $pin drive_resistance] - - -] \t]
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [sta::port_direction $port] in {power ground}} {
      continue
    }
    set pin [sta::get_port_pin $port]
    set value [sta::pin_sim_logic_value $pin]
    puts $nets [join [list [get_full_name $port] [get_full_name $port] port 0 $value \
      [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]] \t]
  }
  foreach net [get_nets -hierarchical *] {
    set driver ""
    foreach pin [all_of [$net pin_iterator]] {
      set direction [sta::pin_direction $pin]
      if {[$pin is_top_level_port] ? $direction eq "input" : $direction in {output tristate}} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    set value [sta::pin_sim_logic_value $driver]
    set rise [get_property $driver slew_min_rise]
    set fall [get_property $driver slew_min_fall]
    if {[$driver is_top_level_port]} {
      set cell port
      set resistance 0
    } elseif {[set port [$driver liberty_port]] eq "NULL"} {
      set cell [[[$driver instance] cell] name]
      set resistance 0
    } else {
      set cell [[[$driver instance] cell] name]
      set resistance [get_property $port drive_resistance]
    }
    puts $nets [join [list [get_full_name $net] [get_full_name $driver] $cell $resistance $value $rise $fall] \t]
  }
  close $nets
}

# ------------------------------------------------------------------------------
# Quiet credit on the worst setup path
# ------------------------------------------------------------------------------

read_spef $::env(SPEF)
check_quiet_credit $out $worst
puts $out [format "quiet_probe\t%s\t%.6f\t%.6f" [get_full_name $probe] [get_property $probe arrival_max_rise] \
  [get_property $probe arrival_min_rise]]
puts $out "end"
close $out
puts "SCRIPT FINISHED"
