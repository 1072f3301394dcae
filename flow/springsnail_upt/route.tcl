# ==============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
load_scenes

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals stay on met1 to met4, met5 carries the supply straps alone.
set_routing_layers -signal met1-met4 -clock met3-met4

# A fifth of each layer is held back for detailed routing. Heavier cuts on
# met1 and met2 (0.45 and 0.35) left 18 gcell edges short across the north
# arm, where the north history row and the template meet the core's nets.
# About three edges stay short by under half a track each, which detailed
# routing absorbs, so congestion is allowed.
set_global_routing_layer_adjustment met1-met4 0.2

global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $build/5_route_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ratio margin keeps nets clear of the limit that sign-off measures on the
# extracted layout.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $build/5_route_congestion.rpt

# ------------------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------------------

# Slew and load are left to the tree stage and to the routed repair. Here
# repair_design crowded both lower corners of the template to seven or eight
# times their tracks (6,000 to 7,000 gcell edges short, against 5 before).
estimate_parasitics -global_routing
report_design_rule_misses "route: global routes"
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $build/5_route_congestion.rpt -verbose

write_db $build/5_route_global.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -output_drc $build/5_route_drc.rpt \
  -verbose 1

# ------------------------------------------------------------------------------
# Antennas on the detailed routes
# ------------------------------------------------------------------------------

# The router skips its own antenna cure when it ends with markers left, as it
# does at the TDM pins, so the repair runs again on the detailed wires and
# the changed nets are routed once more. This took 2,014 nets down to 9.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
detailed_placement
detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -output_drc $build/5_route_drc.rpt \
  -verbose 1
check_antennas -report_file $build/5_route_antenna.rpt

write_db  $build/5_route.odb
write_def $build/5_route.def
