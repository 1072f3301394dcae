# ==============================================================================
# eco_final.tcl : release 1.2 database, checks and reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set eco_build $root/build/${design}_eco
read_def $eco_build/7_3_splice.def
set ::clock_tree_built 1
load_scenes

# ------------------------------------------------------------------------------
# Checks of the whole layout
# ------------------------------------------------------------------------------

check_placement -verbose
detailed_route -check_only -output_drc $eco_build/7_eco_drc.rpt
check_antennas -report_file $eco_build/7_eco_antenna.rpt

set fill_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
write_db  $eco_build/7_eco.odb
write_def $eco_build/7_eco.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $eco_build/7_eco.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules -for_timing
set report $eco_build/7_eco.rpt
file delete $report
foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    set name [get_name $scene]
    report_checks -scenes $name -path_delay min_max -format slack_only >> $report
  }
}
set_mode func
report_design_rule_misses "eco: routed"
