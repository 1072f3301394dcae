# ==============================================================================
# image.tcl : picture of a placed springsnail_upt layout
# ==============================================================================

set root     [file normalize [file join [file dirname [info script]] .. ..]]
set build    $root/build/springsnail_upt
set platform $::env(FLOW_HOME)/platforms/sky130hd
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build/views/*.lef]] {
  read_lef $lef
}
read_def $build/$stage.def

# Cells, macros and supply straps, without the tracks and rails
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Layers/met2" visible false
gui::set_display_controls "Layers/met3" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Pins/*" visible true
save_image -resolution 4.0 $build/$stage.png
