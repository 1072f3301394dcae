# ==============================================================================
# cell_steps.tcl : limits that placement repair buffers serve
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sc_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views    $::env(CELL_STEPS_VIEWS)

# ------------------------------------------------------------------------------
# Placed layout at ss
# ------------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob -nocomplain $views/*.lef]] {
  read_lef $lef
}
read_liberty $sc_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob -nocomplain $views/*.lib]] {
  read_liberty $lib
}
read_def $::env(CELL_STEPS_DEF)
read_sdc $::env(CELL_STEPS_SDC)
source $platform/setRC.tcl

# The flow's own estimates follow the kit's maximum extraction rules, which
# OpenROAD cannot read, so the platform's signal and clock wire RC is scaled
# to stand in for them.
set scale $::env(CELL_STEPS_WIRE_SCALE)
set scene [sta::cmd_scene]
set ohm_per_um [expr {1e-6 / [sta::resistance_ui_sta 1.0]}]
set farad_per_um [expr {1e-6 / [sta::capacitance_ui_sta 1.0]}]
set_wire_rc -signal \
  -resistance [expr {$scale * [est::wire_signal_resistance $scene] * $ohm_per_um}] \
  -capacitance [expr {$scale * [est::wire_signal_capacitance $scene] * $farad_per_um}]
set_wire_rc -clock \
  -resistance [expr {$scale * [est::wire_clk_resistance $scene] * $ohm_per_um}] \
  -capacitance [expr {$scale * [est::wire_clk_capacitance $scene] * $farad_per_um}]

# The placement repair ran with scan_en and test_mode free of their case
# analysis and at most 20 loads on each, so they are timed the same way here.
# The timer checks no fanout at an input port, so that bound is applied below.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set port_fanout_limit 20
estimate_parasitics -placement
set length_limit [sta::distance_sta_ui [rsz::find_max_wire_length]]

# ------------------------------------------------------------------------------
# Checks on one net
# ------------------------------------------------------------------------------

# Worst slew against its limit over the net's pins, and the driver's load
# and fanout limit, from the timer's own check report
proc net_checks {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -net $net \
    -verbose -max_count 1000000 -digits 5
  set text [sta::redirect_string_end]
  set result [dict create slew_pin - slew 0 slew_limit 0 cap 0 cap_limit 0 fanout_limit 0]
  set worst_slew -1.0
  set worst_cap -1.0
  set pin -
  set limit 0
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)\s+([-0-9.eE]+)} $line -> kind limit]} {
      if {$kind eq "fanout"} {
        dict set result fanout_limit $limit
      }
    } elseif {[regexp {^slew\s+([-0-9.eE]+)} $line -> value] && $limit > 0} {
      if {$value / $limit > $worst_slew} {
        set worst_slew [expr {$value / $limit}]
        dict set result slew_pin $pin
        dict set result slew $value
        dict set result slew_limit $limit
      }
    } elseif {[regexp {^capacitance\s+([-0-9.eE]+)} $line -> value] && $limit > 0} {
      if {$value / $limit > $worst_cap} {
        set worst_cap [expr {$value / $limit}]
        dict set result cap $value
        dict set result cap_limit $limit
      }
    }
  }
  return $result
}

# Driver, load count and the longest driver-to-load distance in um
proc net_shape {db_net} {
  set units [[ord::get_db_block] getDefUnits]
  set driver -
  set points {}
  set loads 0
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] $x $y]
    } else {
      incr loads
      lappend points [list $x $y]
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list [$bterm getName] port [$box xCenter] [$box yCenter]]
    } else {
      incr loads
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  set length 0
  if {$driver ne "-"} {
    lassign $driver name master driver_x driver_y
    foreach point $points {
      lassign $point x y
      set length [expr {max($length, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  return [list $driver $loads [expr {double($length) / $units}]]
}

# The buffer's output net is merged into its input net and the buffer left
# unconnected. The returned list undoes it.
proc join_buffer {inst} {
  set input  [$inst findITerm A]
  set output [$inst findITerm X]
  set in_net  [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "cell_steps: buffer [$inst getName] has an open pin"
  }
  set moved_iterms {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      lappend moved_iterms $iterm
    }
  }
  set moved_bterms [$out_net getBTerms]
  $input disconnect
  $output disconnect
  foreach iterm $moved_iterms {
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach bterm $moved_bterms {
    $bterm disconnect
    $bterm connect $in_net
  }
  return [list $input $output $in_net $out_net $moved_iterms $moved_bterms]
}

proc split_buffer {undo} {
  lassign $undo input output in_net out_net moved_iterms moved_bterms
  foreach iterm $moved_iterms {
    $iterm disconnect
    $iterm connect $out_net
  }
  foreach bterm $moved_bterms {
    $bterm disconnect
    $bterm connect $out_net
  }
  $input connect $in_net
  $output connect $out_net
}

# The counts crash in OpenROAD unless a check report has run first.
proc design_rule_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1
  sta::redirect_string_end
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# ------------------------------------------------------------------------------
# Buffers taken out
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set names {}
set listing [open $::env(CELL_STEPS_BUFFERS)]
while {[gets $listing name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell_steps: no instance $name in the layout"
  }
  lappend names $name
}
close $listing
set mode $::env(CELL_STEPS_MODE)
if {$mode ni {each together}} {
  error "cell_steps: no mode $mode"
}
set out [open $::env(CELL_STEPS_OUT) w]

# Each buffer alone: its joined net is timed on a fresh estimate of that net
# alone, and the buffer is put back.
if {$mode eq "each"} {
  puts $out [join {buffer master driver driver_master loads_in loads_out scan_loads loads_joined length_um
    length_limit_um slew_pin slew_ns slew_limit_ns cap_pf cap_limit_pf fanout_limit} \t]
  foreach name $names {
    set inst [$block findInst $name]
    set sta_in  [get_nets -of_objects [get_pins $name/A]]
    set sta_out [get_nets -of_objects [get_pins $name/X]]
    set loads_in [expr {[lindex [net_shape [[$inst findITerm A] getNet]] 1] - 1}]
    set loads_out [lindex [net_shape [[$inst findITerm X] getNet]] 1]
    set scan_loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        incr scan_loads
      }
    }
    set undo [join_buffer $inst]
    est::estimate_parasitic_net $sta_in

    set checks [net_checks $sta_in]
    lassign [net_shape [lindex $undo 2]] driver loads length
    lassign $driver driver_name driver_master
    set fanout_limit [dict get $checks fanout_limit]
    if {$driver_master eq "port" && $driver_name in {scan_en test_mode}} {
      set fanout_limit $port_fanout_limit
    }
    puts $out [join [list $name [[$inst getMaster] getName] $driver_name $driver_master $loads_in \
      $loads_out $scan_loads $loads \
      [format %.1f $length] [format %.1f $length_limit] \
      [dict get $checks slew_pin] [dict get $checks slew] [dict get $checks slew_limit] \
      [dict get $checks cap] [dict get $checks cap_limit] $fanout_limit] \t]

    split_buffer $undo
    est::estimate_parasitic_net $sta_in
    est::estimate_parasitic_net $sta_out
  }
}

# All buffers together, with the design's slew, load and fanout misses before
# and after on a full estimate, and the checks of each net that took loads.
# The timer fails on a net left empty, so the buffers and their output nets
# are deleted.
if {$mode eq "together"} {
  puts $out "before\t[join [design_rule_misses] \t]"
  flush $out
  set taken [dict create]
  foreach name $names {
    dict set taken $name 1
  }
  set moved {}
  foreach name $names {
    set inst [$block findInst $name]
    set undo [join_buffer $inst]
    foreach iterm [lindex $undo 4] {
      set load [[$iterm getInst] getName]
      if {![dict exists $taken $load]} {
        lappend moved [list $load [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [lindex $undo 5] {
      lappend moved [list - [$bterm getName]]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [lindex $undo 3]
  }
  estimate_parasitics -placement
  puts $out "after\t[join [design_rule_misses] \t]"
  set joined [dict create]
  foreach load $moved {
    lassign $load inst_name term_name
    if {$inst_name eq "-"} {
      dict set joined [[$block findBTerm $term_name] getNet] 1
    } else {
      dict set joined [[[$block findInst $inst_name] findITerm $term_name] getNet] 1
    }
  }
  foreach db_net [dict keys $joined] {
    set checks [net_checks [get_nets [$db_net getName]]]
    lassign [net_shape $db_net] driver loads length
    puts $out [join [list net [$db_net getName] [lindex $driver 0] $loads [format %.1f $length] \
      [dict get $checks slew_pin] [dict get $checks slew] [dict get $checks slew_limit] \
      [dict get $checks cap] [dict get $checks cap_limit] [dict get $checks fanout_limit]] \t]
  }
}

puts $out "end"
close $out
puts "cell_steps: [llength $names] buffers timed ($mode), wire RC scale $scale,\
  minimum-delay wire length [format %.0f $length_limit] um"
