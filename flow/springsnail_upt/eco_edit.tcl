# ==============================================================================
# eco_edit.tcl : release 1.2 patch onto the spare cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set eco_build $root/build/${design}_eco
read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# A pin leaves its net before it joins the new one. Tie nets of used spares
# and the old input nets of changed registers lose loads this way.
proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }

  # Spares and their tie nets are dont_touch: lifted for the edit, set again
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  set held_nets {}
  foreach touched [list $old_net $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held_nets $touched
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach touched $held_nets {
    $touched setDoNotTouch 1
  }
  $inst setDoNotTouch $held_inst
}

source $eco_build/patch/edits.tcl

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

set changed_nets [split [string trim [read [open $eco_build/patch/nets_changed.txt]]] "\n"]
set block [ord::get_db_block]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_nets] nets to route"

write_db  $eco_build/7_1_edit.odb
write_def $eco_build/7_1_edit.def
