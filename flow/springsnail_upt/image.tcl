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

# Cells, macros and met5 straps, without taps, rails and met4 stripes
set hidden {Instances/Physical/Welltap Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 1.5 {*}$options $build/$stage.png
