# ==============================================================================
# views.tcl : hand-off views of the routed springsnail_upt layout
# ==============================================================================

set design   springsnail_upt
set sc_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set out      $::env(HANDOFF_DIR)
set corner   $::env(CORNER)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# One corner a session: with several loaded, every timing view takes the
# slow corner's clock-to-output and hides hold at the hub.
read_liberty $sc_lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
  read_liberty $lib
}
read_db $::env(ODB)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing views of one corner
# ------------------------------------------------------------------------------

if {$::env(VIEWS) eq "timing"} {
  set rc_rules [dict get {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
  } $corner]
  set spef $out/${design}_$corner.spef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
  write_spef $spef
  read_spef $spef

  # The copy of the constraints has no set_driving_cell, which the model
  # would otherwise count into every arc of a port.
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

if {$::env(VIEWS) eq "abstract"} {
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The abstract blocks every layer over the bounding box, notch included.
  # The notch holds the codec's ADC bank and its wires to the TDM pins, so
  # each obstruction is cut back to the L, one rectangle for each band.
  set block   [ord::get_db_block]
  set units   [$block getDefUnits]
  set outline [[$block getDieAreaPolygon] getPoints]
  set die     [$block getDieArea]
  set box     [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set bands {}
  set heights [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set edges {}
    foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
      lassign $from x1 y1
      lassign $to x2 y2
      if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} {
        lappend edges $x1
      }
    }
    foreach {left right} [lsort -integer $edges] {
      lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list $left $low $right $high] {
        expr {double($value) / $units}
      }]]
    }
  }

  set handle [open $lef]
  set text [read $handle]
  close $handle
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0} {
    error "views: $lef has no obstructions"
  }
  set kept [string range $text 0 $obstructions]
  set cut {}
  foreach line [split [string range $text $obstructions+1 end] \n] {
    if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      lappend cut $line
      continue
    }
    foreach value [list $x1 $y1 $x2 $y2] corner $box {
      if {abs($value * $units - $corner) > 1} {
        error "views: $lef: obstruction $x1 $y1 $x2 $y2 is not the bounding box"
      }
    }
    lappend cut {*}$bands
  }
  set handle [open $lef w]
  puts -nonewline $handle "$kept[join $cut \n]"
  close $handle

  # Tap, fill and decap cells carry no logic
  write_verilog -remove_cells {
    sky130_fd_sc_hd__tapvpwrvgnd_1
    sky130_fd_sc_hd__fill_*
    sky130_fd_sc_hd__decap_*
  } $out/$design.v

  # The APB budgets resolve against the slow corner's extracted tree
  read_spef $::env(SLOW_SPEF)
  foreach mode {func shift} {
    set_mode $mode
    read_sdc $::env(CONSTRAINTS)/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/${design}_$mode.sdc
  }
}
