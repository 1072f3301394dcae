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
repair_design -case_ports -slew_margin 10 -cap_margin 10
report_design_rule_misses "eco: scan_en and test_mode trees repaired"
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

check_placement -verbose
detailed_route -check_only -output_drc $build/5_eco_drc.rpt
check_antennas -report_file $build/5_eco_antenna.rpt

write_db  $build/5_eco.odb
write_def $build/5_eco.def
