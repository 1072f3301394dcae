# ==============================================================================
# xtalk_delay_sim.tcl : worst paths under the crosstalk bound and quiet
# ==============================================================================

# Environment: DEF, VIEWS, SPEF, SPEF_LATE, SPEF_EARLY (or empty), CORNER,
# MODE, CHECK (setup or hold), PATHS and OUT, the prefix of the files written.
fconfigure stdout -buffersize 1000000
suppress_message STA 1212
suppress_message STA 1010
suppress_message STA 1140

set corner  $::env(CORNER)
set mode    $::env(MODE)
set root    [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set out     $::env(OUT)

# The quiet reading and the bound are two corners of one session, so that
# each worst path under the bound is traced again through the same pins
# and edges with quiet parasitics.
define_corners quiet bound
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/*.lef]] {
  read_lef $lef
}
foreach reading {quiet bound} {
  read_liberty -corner $reading $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $::env(VIEWS)/*.lib]] {
    read_liberty -corner $reading $lib
  }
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

# Under the bound, late arrivals read SPEF_LATE, the copy with the bound's
# coupling factors written in, and early arrivals read SPEF_EARLY, or the
# couplings at zero where it is empty.
read_spef -corner quiet $::env(SPEF)
read_spef -corner bound -max $::env(SPEF_LATE)
if {$::env(SPEF_EARLY) ne ""} {
  read_spef -corner bound -min $::env(SPEF_EARLY)
} else {
  read_spef -corner bound -min -coupling_reduction_factor 0.0 $::env(SPEF)
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF -resistance kohm
set delay [dict get {setup max hold min} $::env(CHECK)]
set count $::env(PATHS)
set options {-format full_clock_expanded -fields {input_pin slew cap net} -digits 5}
set parsed $options
sta::parse_report_path_options "report_checks" parsed "full" 0

set worst [lrange [find_timing_paths -corner bound -path_delay $delay -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $worst] != $count} {
  error "xtalk delay: [llength $worst] $::env(CHECK) paths found, $count asked for"
}
sta::redirect_file_begin ${out}_signoff.rpt
sta::report_path_ends $worst
sta::redirect_file_end

# The worst paths' pins, edges and nets are read before the next search,
# which frees them
set edges {^ rise v fall}
set traces {}
set path_nets {}
foreach end $worst {
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set trace [list -[dict get $edges [$first edge]]_from [$first pin]]
  foreach point [lrange $points 1 end-1] {
    lappend trace -[dict get $edges [$point edge]]_through [$point pin]
  }
  lappend trace -[dict get $edges [$last edge]]_to [$last pin]
  lappend traces $trace

  set pins [[$end path] pins]
  if {[set capture [$end target_clk_path]] ne "NULL"} {
    lappend pins {*}[$capture pins]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    } else {
      set net [$pin net]
    }
    if {$net ne "NULL" && $net ne ""} {
      dict set path_nets [get_full_name $net] $net
    }
  }
}

# Each path again through every pin with its edge, under the bound and
# quiet, without the derates, so that its delays are those the simulator
# is held to
unset_timing_derate
foreach reading {bound quiet} {
  close [open ${out}_$reading.rpt w]
  foreach trace $traces {
    report_checks -corner $reading -path_delay $delay {*}$trace {*}$options >> ${out}_$reading.rpt
  }
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc is_driver {pin} {
  return [expr {[sta::pin_direction $pin] in {output tristate}}]
}

# Pin loads of each net on the paths, as the timer takes them (fF).
# Output ports are loaded as the constraints give, from the SPEF's pins.
set nets [open ${out}_nets.tsv w]
dict for {name net} $path_nets {
  foreach pin [all_of [$net pin_iterator]] {
    if {[is_driver $pin]} {
      continue
    } elseif {[set port [$pin liberty_port]] ne "NULL"} {
      puts $nets [join [list load $name [get_full_name $pin] [[[$pin instance] cell] name] \
        [get_property $port capacitance]] \t]
    } else {
      error "xtalk delay: load pin [get_full_name $pin] of $name has no library pin"
    }
  }
}

foreach clock [all_clocks] {
  puts $nets [join [list clock [get_name $clock] [get_property $clock period]] \t]
}

# Every driven net's level in the mode and its fastest edges, read on the
# early side of the bound, where no coupling slows them
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input" || [sta::port_direction $port] in {power ground}} {
    continue
  }
  set pin [sta::get_port_pin $port]
  puts $nets [join [list edge [get_full_name $port] [sta::pin_sim_logic_value $pin] \
    [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]] \t]
}
foreach net [get_nets -hierarchical *] {
  set driver ""
  foreach pin [all_of [$net pin_iterator]] {
    if {[is_driver $pin]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    continue
  }
  puts $nets [join [list edge [get_full_name $net] [sta::pin_sim_logic_value $driver] \
    [get_property $driver slew_min_rise] [get_property $driver slew_min_fall]] \t]
}
puts $nets "end"
close $nets
puts "SCRIPT FINISHED"
