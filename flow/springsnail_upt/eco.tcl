# ==============================================================================
# eco.tcl : routed repair of slew, load and timing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build/5_route.odb
set ::clock_tree_built 1
load_scenes

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The scan_en and test_mode trees sit under case analysis in both modes, so
# the timer gives them no slew and no repair sees them, while sign-off found
# 3.2 ns at their leaves at ss. The case analysis is lifted for one repair of
# those nets and set again, and the changed nets are routed once more.
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
set test_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $test_ports
}
set_mode func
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

check_placement -verbose
detailed_route -check_only -output_drc $build/5_eco_drc.rpt
check_antennas -report_file $build/5_eco_antenna.rpt

write_db  $build/5_eco.odb
write_def $build/5_eco.def
