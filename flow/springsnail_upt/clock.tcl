# ==============================================================================
# clock.tcl : clock trees, port budgets and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build/3_place.odb
load_constraints

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every switching port gets its own buffer, which sign-off asks for. The clock
# ports are left to the tree.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clock nets are estimated on met3 and met4, where they are routed.
set_wire_rc -clock -layers {met3 met4}
estimate_parasitics -placement

# With clock buffers alone the tree builder stacks eight or nine levels at
# about 0.45 ns each, which puts core_clk past its 3.5 ns insertion limit at
# ss. Inverter levels with a 0.4 ns slew aim and long buffer spans keep it
# near 3.1 ns. Every core sink, the SRAM clock gates among them, hangs on one
# tree, so the macro clock pins stay balanced with their capture registers.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16} \
  -distance_between_buffers 900 \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 70 \
  -max_slew 0.4 \
  -max_skew 0.3

estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# ------------------------------------------------------------------------------
# Scenes after the tree
# ------------------------------------------------------------------------------

# The APB port budgets count from the mean clock arrival, which exists only
# once the tree is built, so both modes' constraints are read again now.
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Slew and load are mended here with a margin, because a repair on global
# routes crowded the template's lower corners to eight times their tracks.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1

# The margin covers the gap between the placement estimate and the fast
# corner's minimum extraction.
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

write_db  $build/4_cts.odb
write_def $build/4_cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $build/4_cts.rpt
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
