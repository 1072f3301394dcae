# ==============================================================================
# signal_integrity.tcl : timing under the crosstalk bound, one corner
# ==============================================================================

# Environment: DEF, VIEWS, SPEF, CORNER, MODE, READING (bound or quiet), OUT,
# and NETS, the file for each net's driver and fastest edges, or empty.
fconfigure stdout -buffersize 1000000
suppress_message STA 1212
suppress_message STA 1010

set corner  $::env(CORNER)
set mode    $::env(MODE)
set reading $::env(READING)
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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The bound: late edges see every coupling capacitance doubled, as if each
# neighbour switched against the victim, and early edges none, as if each
# switched with it. The quiet reading grounds each coupling once, as the
# sign-off does.
# The timer takes no factor above one on a coupling, so the late side reads
# a copy of the parasitics with every coupling capacitor written doubled.
if {$reading eq "bound"} {
  read_spef -max $::env(SPEF_LATE)
  read_spef -min -coupling_reduction_factor 0.0 $::env(SPEF)
} elseif {$reading eq "quiet"} {
  read_spef $::env(SPEF)
} else {
  error "signal integrity: unknown reading $reading"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  error "signal integrity: cannot read the parasitic annotation report"
}

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF -resistance kohm
set out [open $::env(OUT) w]
puts $out "reading\t$reading\t$mode\t$corner"
puts $out "unannotated\t$unannotated"
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set failing 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr failing
  }
  puts $out [format "worst\t%s\t%.4f\t%d" $side [expr {$worst * 1e9}] $failing]
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "path\t%s\t%.4f\t%s\t%s" $side [expr {[$path slack] * 1e9}] \
      [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
  }
}
# One register clock pin deep in the core_clk tree, whose late and early
# arrivals show that the reading moved the edges
set probe [lindex [lsort [lmap pin [all_registers -clock_pins -clock [get_clocks core_clk]] {get_full_name $pin}]] 0]
puts $out [format "probe\t%s\t%.6f\t%.6f" $probe [get_property [get_pins $probe] arrival_max_rise] \
  [get_property [get_pins $probe] arrival_min_rise]]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > [file rootname $::env(OUT)]_hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > [file rootname $::env(OUT)]_setup.rpt

# ------------------------------------------------------------------------------
# Drivers and edges
# ------------------------------------------------------------------------------

# For the glitch estimate: each net's driver, its cell's drive resistance,
# whether the net is held constant, and its fastest edge, read on the
# early side, where no coupling slows it.
proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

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

puts $out "end"
close $out
puts "SCRIPT FINISHED"
