# ==============================================================================
# xtalk_hold.tcl : hold repair under the crosstalk bound, routed
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_eco.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Delay cells at the failing endpoints
# ------------------------------------------------------------------------------

# Each line of the list names an endpoint pin that misses hold under the
# crosstalk bound and the delay cell that covers its miss. The cell goes in
# front of the pin alone, at the pin, so no other sink of the net moves. An
# SRAM pin's cell placed at the macro's origin drove 199 fF across it.
set sinks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] $iterm
    }
  }
}

set list [open $::env(HOLD_REPAIRS)]
set repairs [split [string trim [read $list]] \n]
close $list

global_route -start_incremental
set inserted 0
foreach line $repairs {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] pin cell
  set name [string map {\\ ""} $pin]
  if {![dict exists $sinks $name]} {
    error "xtalk_hold: no input pin $pin"
  }
  set iterm [dict get $sinks $name]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "xtalk_hold: no cell $cell"
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master xtalk_hold_$inserted]
  set delayed [odb::dbNet_create $block xtalk_hold_net_$inserted]
  $iterm disconnect
  $iterm connect $delayed
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $net
    } elseif {[$term isOutputSignal]} {
      $term connect $delayed
    }
  }
  set pin_box [$iterm getBBox]
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  incr inserted
}
puts "xtalk_hold: $inserted delay cells inserted"

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -verbose 1

detailed_route -check_only -output_drc $build/5_xtalk_drc.rpt
check_antennas -report_file $build/5_xtalk_antenna.rpt

write_db  $build/5_xtalk.odb
write_def $build/5_xtalk.def
