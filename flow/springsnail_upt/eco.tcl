# ==============================================================================
# eco.tcl : routed repair of slew, load and timing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build/5_route.odb
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# A plain extraction stops on an open or a short. The second hands the wires
# to the timer, since the repair below ran on placement estimates before and
# left seven scan-enable pins 8 ps over their slew limit (run signoff-2).
extract_parasitics -ext_model_file $rc_rules
extract_parasitics -for_timing -ext_model_file $rc_rules
report_design_rule_misses "eco: routed"

# The scan_en and test_mode trees sit under case analysis in both modes, so
# the timer gives them no slew and no repair sees them. The case analysis is
# lifted for one repair of those trees alone, on the extracted wires, and set
# again, and the changed nets are routed once more. Every other net is held
# by dont_touch during it: a design-wide repair there buffered some 1,600
# nets and the router could not mend the result (run eco-extracted). Those
# are left to the routed repair below, which routes them in small rounds.
proc buffer_tree_nets {port} {
  set nets {}
  set queue [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach pin [get_pins -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "input"
          || ![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell] {
        if {[get_property $output direction] eq "output"} {
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  return $nets
}

set test_ports [get_ports {scan_en test_mode}]
set test_nets [concat [buffer_tree_nets scan_en] [buffer_tree_nets test_mode]]
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 1
  }
}
foreach net $test_nets {
  [sta::sta_to_db_net $net] setDoNotTouch 0
}
puts "eco: [llength $test_nets] scan_en and test_mode tree nets repaired alone"
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
report_design_rule_misses "eco: routed, scan_en and test_mode free"
global_route -start_incremental

# Functional mode holds the test trees still while their neighbours switch,
# and a weak driver lets the coupled charge through: an inv_1 of the setup
# repair held a 500 um scan_en branch to two clock gates and gave the
# highest glitch estimate of the layout (run xtalk-16c). Every buffer and
# inverter of the trees is at least size 8, and each register that feeds a
# synchronizer is at least size 4, before the trees are repaired.
set sized 0
foreach net $test_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(sky130_fd_sc_hd__(?:buf|inv|clkbuf|clkinv))_([0-9]+)$} [[$inst getMaster] getName] -> family size]
      && $size < 8} {
    $inst swapMaster [[ord::get_db] findMaster ${family}_8]
    incr sized
  }
}
foreach inst [$block getInsts] {
  if {![regexp {_sync\.stage1} [$inst getName]]} {
    continue
  }
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  if {$source eq "NULL"} {
    continue
  }
  set register [$source getInst]
  if {[regexp {^(sky130_fd_sc_hd__s\w*df\w*)_[12]$} [[$register getMaster] getName] -> family]
      && [[ord::get_db] findMaster ${family}_4] ne "NULL"} {
    $register swapMaster [[ord::get_db] findMaster ${family}_4]
    incr sized
  }
}
puts "eco: $sized test tree drivers and synchronizer sources sized up"
repair_design -case_ports -slew_margin 10 -cap_margin 10
report_design_rule_misses "eco: scan_en and test_mode trees repaired"

# The nets of the repaired trees take the wide spacing of the tree stage
# before they are routed again.
foreach port {scan_en test_mode} {
  foreach net [buffer_tree_nets $port] {
    set net [sta::sta_to_db_net $net]
    if {[$net getNonDefaultRule] eq "NULL" && [llength [$net getITerms]] > 1} {
      assign_ndr -ndr wide_spacing -net [$net getName]
    }
  }
}
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $test_ports
}
set_mode func
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -verbose 1

# Slew and load were left open on the global routes (run route-first), so
# about 3,000 slew and 1,000 load misses reach this stage. Each round repairs
# on extracted wires, routes the changed nets, extracts again and is undone
# if it made things worse. The wires are extracted with the kit's maximum
# rules, as sign-off does at ss, because the nominal ones left 423 slew
# misses there.
repair_routed_timing \
  -setup_margin 0.05 \
  -hold_margin 0.10 \
  -extract_args [list -ext_model_file $rc_rules] \
  -design_args {-slew_margin 10 -cap_margin 10} \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}

report_design_rule_misses "eco: after repair"

# ------------------------------------------------------------------------------
# Clock pins with slow edges
# ------------------------------------------------------------------------------

# Sign-off holds register clock pins to 150 ps of slew at tt, about 0.22 ns
# at ss. The tree stage now keeps them within 0.20 ns at ss on estimates,
# and no leaf needed a split on the layout of run route-spread; 91 did with
# the tree of release 1.0 (run eco-split). Any leaf that routing still slows
# past 0.22 ns at ss on the extracted wires is split here, and its nets
# routed.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set slow {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    if {[get_property $pin slew_max] > $limit} {
      dict set slow [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set count 0
  foreach name [dict keys $slow] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {__(clkbuf_(4|8|16)|clkinv_16|inv_16)$} [[$inst getMaster] getName]]} {
      continue
    }

    # A leaf sized below clkbuf_16 is sized up before it is split
    set larger [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
                            sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr count
      continue
    }
    set input_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [$box xCenter] [$box yCenter]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set location [$inst getLocation]
    set own [expr {[lindex $location [expr {$axis - 1}]]}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mean [expr {([tcl::mathfunc::max {*}[lmap p $low {lindex $p $axis}]] + [tcl::mathfunc::min {*}[lmap p $low {lindex $p $axis}]]) / 2}]
    set high_mean [expr {([tcl::mathfunc::max {*}[lmap p $high {lindex $p $axis}]] + [tcl::mathfunc::min {*}[lmap p $high {lindex $p $axis}]]) / 2}]
    set moved [expr {abs($own - $low_mean) > abs($own - $high_mean) ? $low : $high}]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    set sx 0
    set sy 0
    foreach point $moved {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
    $copy setPlacementStatus PLACED
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach point $moved {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr count
  }
  return $count
}

global_route -start_incremental
set split_leaves [split_slow_leaves 0.22]
puts "eco: $split_leaves core_clk leaves sized up or split"
global_connect
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -verbose 1

# The reroute moves some neighbouring wires, so the routed repair runs again
# on what it leaves (one data net 16 ps over its slew limit, run eco-split).
repair_routed_timing \
  -setup_margin 0.05 \
  -hold_margin 0.10 \
  -extract_args [list -ext_model_file $rc_rules] \
  -design_args {-slew_margin 10 -cap_margin 10} \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
report_design_rule_misses "eco: after the leaf split"

check_placement -verbose
detailed_route -check_only -output_drc $build/5_eco_drc.rpt
check_antennas -report_file $build/5_eco_antenna.rpt

write_db  $build/5_eco.odb
write_def $build/5_eco.def
