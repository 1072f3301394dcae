# ==============================================================================
# place.tcl : placement, scan stitching and placement reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] gates.tcl]
source [file join [file dirname [info script]] crossings.tcl]

read_db $build/2_floorplan.odb
set timed [load_constraints]

# Signal layers, met5 left to the supply straps
set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# At 0.45 the logic packed into the middle of the L at that density, and
# global routes there asked for up to 150% of the tracks on every layer; the
# router then took the nets there round by up to twelve times their box
# (run route-congestion). Spread at 0.25 with the routes looked at, the
# logic fills the open core between the macros, and the routed layout had
# no slew or load miss at its first extraction, against 472 and 154 at 0.35
# (run route-spread).
set density 0.25
set reset_nets [reset_nets_hold 16]
if {$timed} {
  global_placement -timing_driven -routability_driven -density $density
} else {
  global_placement -routability_driven -density $density
}

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

# Groups of 24 pins within 200 um, four buffers a driver above them,
# repeaters on wires over 1 mm and on nets that neighbours could flip
reset_trees_build $reset_nets 24 200.0 4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16 1000.0

# ------------------------------------------------------------------------------
# Synchronizer pairs and scan chains
# ------------------------------------------------------------------------------

sync_pairs_place
scan_stitch_chains $scan_chains $lockup_cell 100.0 $build/scan_chains.txt
sync_pairs_hold
global_connect

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

spares_place

# The constraints bound the lockup links and the scan ports only once the
# chains exist, so they are read again before any repair.
if {$timed} {
  load_constraints
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_rule_misses "place: before repair"

# Both modes hold scan_en and test_mode by case analysis, which hides their
# nets from every repair. The hold is lifted for this repair, so that both
# nets get buffer trees of at most 20 loads a driver before the clock tree,
# with the margin that the later stages keep for routing.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_max_fanout 20 $test_ports
repair_design -slew_margin 20 -cap_margin 20
report_design_rule_misses "place: after repair, scan_en and test_mode free"
set_case_analysis 0 $test_ports

repair_timing -setup

# Timing repair sizes up many of the drivers that the slew and load repair
# had buffered, which left 118 of its 2,258 buffers serving no limit or
# margin in release 1.5 (run cell-steps). Its buffers are taken out and the
# repair runs again on the sized drivers, so that only those that serve a
# limit or its margin come back.
set repair_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(load_slew|max_cap|max_length|wire|fanout)[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend repair_buffers [$inst getName]
  }
}
puts "place: [llength $repair_buffers] repair buffers taken out"
if {[llength $repair_buffers] > 0} {
  unset_case_analysis $test_ports
  remove_buffers {*}$repair_buffers
  repair_design -slew_margin 20 -cap_margin 20
  report_design_rule_misses "place: after the second repair"
  set_case_analysis 0 $test_ports
  repair_timing -setup
}
set repair_kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(load_slew|max_cap|max_length|wire|fanout)[0-9]+$} [$inst getName]]} {
    incr repair_kept
  }
}
puts "place: $repair_kept repair buffers after the second repair"

detailed_placement
sync_pairs_stack
detailed_placement
sync_pairs_lock PLACED
check_placement -verbose

write_db  $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells $tap_cell $build/3_place.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Slow corner, with the derates and uncertainty that the constraints set
estimate_parasitics -placement
set report $build/3_place.rpt
if {$timed} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay max -group_path_count 1 -format end
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
} else {
  puts "place: no constraints, timing not reported"
}

# Congestion estimate from a global route
global_route -allow_congestion -verbose -congestion_report_file $build/3_place_congestion.rpt
