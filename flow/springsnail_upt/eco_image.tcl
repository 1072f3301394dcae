# ==============================================================================
# eco_image.tcl : pictures of the release 1.2 spare cell ECO
# ==============================================================================

set root      [file normalize [file join [file dirname [info script]] .. ..]]
set layout    $root/build/springsnail_upt
set eco_build $root/build/springsnail_upt_eco
set platform  $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $layout/views/*.lef]] {
  read_lef $lef
}
read_def $eco_build/7_eco.def

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Display controls
# ------------------------------------------------------------------------------

# The controls of image.tcl for a routed stage, with the cells hidden and the
# signal wiring drawn in a faint grey, so that only the ECO stands out
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Instances/StdCells/*"     visible false
gui::set_display_controls "Layers/li1"               visible false
gui::set_display_controls "Misc/Instances/Pins"      visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Names"     visible false
gui::set_display_controls "Misc/Regions"             visible false
gui::set_display_controls "Blockages/*"              visible false
gui::set_display_controls "Nets/Power"               visible false
gui::set_display_controls "Nets/Ground"              visible false
foreach layer {met1 met2 met3 met4} {
  gui::set_display_controls "Layers/$layer" color "#9090900c"
}

# ------------------------------------------------------------------------------
# Cells and nets of the ECO
# ------------------------------------------------------------------------------

# Used spares from the placement record, the routed nets from their list
set place [open $eco_build/patch/place.json]
set text [read $place]
close $place
set spares {}
foreach {match name function} [regexp -all -inline {"spare": "([^"]+)",\s*"master": "[^"]+",\s*"function": "([^"]+)"} $text] {
  dict set spares $name $function
}
if {[dict size $spares] == 0} {
  error "no used spare in $eco_build/patch/place.json"
}

set nets_file [open $eco_build/patch/nets_changed.txt]
set nets [split [string trim [read $nets_file]] "\n"]
close $nets_file

# Nets green (highlight group 0) under the used spares in yellow (group 1)
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name"
  }
  gui::highlight_net $name 0
}
foreach name [dict keys $spares] {
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name"
  }
  gui::highlight_inst $name 1
}

proc inst_centre {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
}

# ------------------------------------------------------------------------------
# Whole layout
# ------------------------------------------------------------------------------

# The area of the routed picture, with its macros and labels. The image is
# drawn at 2 um a pixel, not the 0.5 um of the routed picture, because the
# scaling to 1000 pixels would average the one-pixel ECO wires away.
set resolution 2.0
set label_size [expr {round(60 / $resolution)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 2
    lassign [inst_centre [$inst getName]] x y
    add_label -position [list $x $y] -color white -size $label_size [lindex [split [$inst getName] .] 0]
  }
}

# One label above the two new flops
set flop_x 0.0
set flop_y 0.0
set flops 0
dict for {name function} $spares {
  if {[string match {u_regs.irq_*\[4\]*} $function]} {
    lassign [inst_centre $name] x y
    set flop_x [expr {$flop_x + $x}]
    set flop_y [expr {max($flop_y, $y)}]
    incr flops
  }
}
if {$flops != 2} {
  error "$flops flops of IRQ_STATUS.LOST and IRQ_ENABLE.LOST in the placement record, not 2"
}
add_label -position [list [expr {$flop_x / 2}] [expr {$flop_y + 60}]] -color yellow \
  -size [expr {round(40 / $resolution)}] "IRQ_STATUS.LOST"

set die    [$block getDieArea]
set border [expr {0.05 * min([$die dx], [$die dy])}]
set area   [list [expr {([$die xMin] - $border) / $dbu}] [expr {([$die yMin] - $border) / $dbu}] \
                 [expr {([$die xMax] + $border) / $dbu}] [expr {([$die yMax] + $border) / $dbu}]]
set image [file normalize [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$eco_build/7_eco.png"}]]
file delete $image
save_image -area $area -resolution $resolution $image
if {![file exists $image]} {
  error "no image written to $image"
}

# ------------------------------------------------------------------------------
# Region of the used spares
# ------------------------------------------------------------------------------

# The box holds the used spares and every pin of the new nets, which reach
# the registers that the ECO feeds, and a margin of 40 um
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
set boxes {}
foreach name [dict keys $spares] {
  lappend boxes [[$block findInst $name] getBBox]
}
foreach name $nets {
  if {[string match eco_* $name]} {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
}
foreach box $boxes {
  set x_min [expr {min($x_min, [$box xMin] / $dbu)}]
  set y_min [expr {min($y_min, [$box yMin] / $dbu)}]
  set x_max [expr {max($x_max, [$box xMax] / $dbu)}]
  set y_max [expr {max($y_max, [$box yMax] / $dbu)}]
}
set margin 40.0
set zoom_area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
puts [format "eco image: zoom area (%.1f %.1f) to (%.1f %.1f) um" {*}$zoom_area]

# The macros lose their fill here, and the labels name the groups and the
# registers that the ECO feeds. The image is 1000 pixels wide.
gui::clear_highlights 2
gui::clear_labels
set zoom_resolution [expr {([lindex $zoom_area 2] - [lindex $zoom_area 0]) / 1000.0}]
set label_size [expr {round(9 / $zoom_resolution)}]

set groups {}
foreach name [dict keys $spares] {
  lassign [inst_centre $name] x y
  set group [lindex [split $name _] 1]
  dict lappend groups $group [list $x $y]
}
dict for {group points} $groups {
  set x [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  add_label -position [list $x [expr {$y - 12}]] -color white -size $label_size $group
}
dict for {name function} $spares {
  if {[string match {u_regs.irq_sticky\[4\]*} $function]} {
    set text IRQ_STATUS.LOST
  } elseif {[string match {u_regs.irq_enable\[4\]*} $function]} {
    set text IRQ_ENABLE.LOST
  } else {
    continue
  }
  lassign [inst_centre $name] x y
  add_label -position [list $x [expr {$y + 14}]] -color yellow -size $label_size $text
}
foreach name $nets {
  if {![string match eco_* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 3
      lassign [inst_centre [$inst getName]] x y
      set register [string map {\\ {}} [$inst getName]]
      regexp {^u_regs\.([a-z_]+(\[[0-9]+\])?)} $register match register
      add_label -position [list [expr {$x + 6}] $y] -color magenta -size $label_size $register
    }
  }
}

set zoom [file normalize [expr {[info exists ::env(ZOOM_FILE)] ? $::env(ZOOM_FILE) : "$eco_build/7_eco_zoom.png"}]]
file delete $zoom
save_image -area $zoom_area -resolution $zoom_resolution $zoom
if {![file exists $zoom]} {
  error "no image written to $zoom"
}
