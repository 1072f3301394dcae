# ==============================================================================
# antenna.tcl : buffers at the pins that OpenROAD's antenna check lists
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_xtalk.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each listed pin gets a buffer of its own beside it, on the macro's edge
# nearest the pin, so that the wire into the pin is a few microns long. A
# diode there did not help: OpenROAD credits no diode to the met3 run at the
# pin, whatever the layout tool's check says.
set pins {}
set list [open $build/5_eco_antenna_pins.txt]
while {[gets $list line] >= 0} {
  if {[llength $line] == 2} {
    lappend pins $line
  }
}
close $list

if {[llength $pins] > 0} {
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set clearance [expr {int(2.0 * [$block getDefUnits])}]
  set index 0
  foreach entry $pins {
    lassign $entry net_name pin_name
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $term_name]
    set net   [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set distances [list \
      [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right] \
      [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top]]
    set edge [lindex [lsort -integer -index 0 $distances] 0 1]
    switch $edge {
      left   { set x [expr {[$box xMin] - $clearance - [$buffer_master getWidth]}] }
      right  { set x [expr {[$box xMax] + $clearance}] }
      bottom { set y [expr {[$box yMin] - $clearance - [$buffer_master getHeight]}] }
      top    { set y [expr {[$box yMax] + $clearance}] }
    }
    # The net loses a pin, so it is routed anew
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin_name] \
      -location $location -buffer_name antenna_pin_buffer_$index -net_name antenna_pin_net_$index
    puts "antenna: buffer $index at ($x, $y) before $pin_name on net [$net getName]"
    incr index
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1
}
puts "antenna: [llength $pins] pins given a buffer"

check_placement -verbose
detailed_route -check_only -output_drc $build/5_antenna_drc.rpt

write_db  $build/5_antenna.odb
write_def $build/5_antenna.def
