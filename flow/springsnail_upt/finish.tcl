# ==============================================================================
# finish.tcl : fillers, supply connections and the final database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build/5_antenna.odb
set ::clock_tree_built 1
load_scenes

# ------------------------------------------------------------------------------
# Fillers and supplies
# ------------------------------------------------------------------------------

set fill_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The fillers carry only the rails, so the route is checked again, not redone.
detailed_route -check_only -output_drc $build/6_final_drc.rpt

write_db  $build/6_final.odb
write_def $build/6_final.def

# Router vias beside a contact of the sdfstp set pin that the cell's LEF
# leaves out merge with it and break ct.1_b (six in run signoff-16). They
# are moved onto that contact in the DEF, which the GDS, the views and the
# sign-off read. The database above keeps them where the router put them.
exec python3 $root/scripts/set_pin_vias.py --def $build/6_final.def --report $build/6_final_pin_vias.rpt
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Maximum rules, as sign-off takes them at ss
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre -for_timing
set report $build/6_final.rpt
file delete $report
foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    set name [get_name $scene]
    report_checks -scenes $name -path_delay min_max -format slack_only >> $report
    report_checks -scenes $name -path_delay min_max -format full_clock_expanded >> $report
  }
  report_clock_latency -digits 3
}
set_mode func
check_antennas -report_file $build/6_final_antenna.rpt
