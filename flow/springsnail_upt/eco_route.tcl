# ==============================================================================
# eco_route.tcl : route the changed nets with every other net held
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set eco_build $root/build/${design}_eco

# The router moves the wires of nets that it was not asked to touch. In this
# scratch session every other net becomes special, its routed shapes special
# wires, so that they stand as obstructions and stay where they are. The
# session reads the DEF, since the same edit on the database stops the router.
read_def $eco_build/7_1_edit.def
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read [open $eco_build/patch/nets_changed.txt]]] "\n"] {
  dict set changed $name 1
}

# ------------------------------------------------------------------------------
# Held nets as special wires
# ------------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set shape_itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [string map {\\ ""} [$net getName]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $changed] to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -allow_congestion -verbose

# A metal-only change adds no cells, so antennas are cured by metal bridges
# alone, without diodes or repeaters.
detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -bridge_antennas \
  -output_drc $eco_build/7_2_route_drc.rpt \
  -verbose 1

# The held shapes are dropped before the DEF is written, because some cannot
# be written as special wires. Only the routed nets are taken from it.
foreach net [$block getNets] {
  if {[dict exists $changed [string map {\\ ""} [$net getName]]]} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $eco_build/7_2_route.def
