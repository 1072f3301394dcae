# ==============================================================================
# gates.tcl : register clock gates and leaf pairs of the core_clk tree
# ==============================================================================

# The placer lays out a gated group by its data paths, bit by bit, so one
# report FIFO entry covers about 700 by 750 um. A gate on such a group would
# feed a tree of its own across the core. Each register clock gate is
# therefore copied once for every cluster of its registers that lie
# together, and each copy drives its cluster through one leaf buffer. The
# copies share the gate's clock, enable and test enable, so each behaves as
# the gate did for its registers.

# Clock pins split in two along the longer side of their box, until each
# part holds at most max_sinks pins within a box of max_span by max_span
proc split_sinks_by_place {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit  [expr {int($max_span * [[ord::get_db_block] getDefUnits])}]
  if {[llength $sinks] <= $max_sinks && $width <= $limit && $height <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [$sink getAvgXY] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set cut [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks_by_place [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span] \
    [split_sinks_by_place [lrange $sorted $cut end] $max_sinks $max_span]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Leaf pairs
# ------------------------------------------------------------------------------

# Leaf drivers by load: leaf_cells is a list of {cell most_sinks}, smallest
# first, and the last cell takes any larger count
proc leaf_cell_for {count leaf_cells} {
  foreach entry $leaf_cells {
    lassign $entry cell most
    if {$count <= $most} {
      return $cell
    }
  }
  return [lindex $leaf_cells end 0]
}

# Every register clock pin of core_clk is driven through a pair of cells next
# to it: a first cell, which is a copy of the register's clock gate or, for a
# free register, a small buffer, and a leaf buffer that drives at most
# max_sinks pins within max_span. Gated and free registers then lie equally
# deep below the tree that the builder lays over the first cells, so that the
# builder need not delay either kind to balance them.
proc leaf_pair {first sinks leaf_cells name} {
  set block [ord::get_db_block]
  set leaf_cell [leaf_cell_for [llength $sinks] $leaf_cells]
  set leaf  [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] ${name}_leaf]
  set inner [odb::dbNet_create $block ${name}_first_clk]
  set outer [odb::dbNet_create $block ${name}_leaf_clk]
  $inner setSigType CLOCK
  $outer setSigType CLOCK
  set output [expr {[$first findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  [$first findITerm $output] disconnect
  [$first findITerm $output] connect $inner
  [$leaf findITerm A] connect $inner
  [$leaf findITerm X] connect $outer
  foreach sink $sinks {
    $sink disconnect
    $sink connect $outer
  }
  place_at_centre $first $sinks
  place_at_centre $leaf $sinks

  # A pair whose registers all lie in one placement region joins it. Left
  # out, the legalizer put the pairs of the sample FIFO's core_clk registers
  # over 100 um outside the TDM region, and their first cells drove that
  # wire at the end of the tree (0.50 ns at ss, the latest core_clk sinks of
  # run xtalk-16b).
  set groups [lsort -unique [lmap sink $sinks {[$sink getInst] getGroup}]]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    foreach cell [list $first $leaf] {
      if {[$cell getGroup] eq "NULL"} {
        [lindex $groups 0] addInst $cell
      }
    }
  }
}

proc build_leaf_pairs {clock_net max_sinks max_span gate_cell free_cell leaf_cell} {
  set free_pairs [expr {$free_cell ne ""}]
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set gate_master [$db findMaster $gate_cell]
  set pairs 0
  set gates 0

  # Gated registers
  foreach inst [$block getInsts] {
    if {![string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {\.u_gate[01]\.u_cell$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    $inst swapMaster $gate_master
    incr gates
    set index 0
    foreach part [split_sinks_by_place $sinks $max_sinks $max_span] {
      if {$index == 0} {
        set first $inst
      } else {
        set first [odb::dbInst_create $block $gate_master [$inst getName]_copy$index]
        foreach pin {CLK GATE SCE} {
          [$first findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
      }
      leaf_pair $first $part $leaf_cell [string map {.u_cell {}} [$inst getName]]_$index
      incr index
      incr pairs
    }
    odb::dbNet_destroy $output
  }

  # Free registers: flip-flop clock pins straight on the clock net
  set index 0
  if {!$free_pairs} {
    puts [format "gates: %d register clock gates, %d leaf pairs, at most %d clock pins within %.0f um each" \
      $gates $pairs $max_sinks $max_span]
    return
  }
  set net [$block findNet $clock_net]
  set sinks {}
  set memory_gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "*sdlclkp*" [[$inst getMaster] getName]]} {
      if {[regexp {\.u_gate[01]\.u_cell$} [$inst getName]]} {
        lappend memory_gates $inst
      }
      continue
    }
    lappend sinks $iterm
  }
  foreach part [split_sinks_by_place $sinks $max_sinks $max_span] {
    set first [odb::dbInst_create $block [$db findMaster $free_cell] ${clock_net}_free$index]
    [$first findITerm A] connect $net
    leaf_pair $first $part $leaf_cell ${clock_net}_free$index
    incr index
    incr pairs
  }

  # The SRAM port gates are leaves of pairs of their own, with a buffer as
  # the first cell, so that each macro clock pin arrives with the registers
  foreach gate $memory_gates {
    set first [odb::dbInst_create $block [$db findMaster $free_cell] [$gate getName]_first]
    set inner [odb::dbNet_create $block [$gate getName]_first_clk]
    $inner setSigType CLOCK
    [$first findITerm A] connect $net
    [$first findITerm X] connect $inner
    set clock [$gate findITerm CLK]
    $gate setDoNotTouch 0
    $clock disconnect
    $clock connect $inner
    $gate setDoNotTouch 1
    lassign [$clock getAvgXY] found x y
    $first setLocation $x $y
    $first setPlacementStatus PLACED
  }
  puts [format "gates: %d register clock gates, %d leaf pairs (%d free), %d SRAM gates behind a buffer, at most %d clock pins within %.0f um each" \
    $gates $pairs $index [llength $memory_gates] $max_sinks $max_span]
}

# Each leaf buffer takes the smallest cell whose clock pins stay within
# max_slew at the loaded corner, on the current parasitics
proc size_leaf_buffers {cells max_slew} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  foreach inst [$block getInsts] {
    if {![string match "*_leaf" [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach cell $cells {
      $inst swapMaster [$db findMaster $cell]
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $max_slew} {
        break
      }
    }
  }
}

proc report_leaf_buffers {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*_leaf" [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  dict for {cell count} $counts {
    puts [format "clock: %5d leaf buffers %s" $count $cell]
  }
}
