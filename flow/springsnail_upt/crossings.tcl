# ==============================================================================
# crossings.tcl : synchronizer pairs and reset buffer trees
# ==============================================================================

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# First and second stages by synchronizer and bit: a dict from
# "synchronizer bit" to {first second}
proc sync_pairs {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*_sync)\.stage([12])(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName] -> sync stage bit]} {
      continue
    }
    dict set stages "$sync $bit" $stage $inst
  }
  set pairs {}
  dict for {key entry} $stages {
    if {![dict exists $entry 1] || ![dict exists $entry 2]} {
      error "crossings: synchronizer $key lacks a stage"
    }
    dict set pairs $key [list [dict get $entry 1] [dict get $entry 2]]
  }
  return $pairs
}

# The two stages go side by side at their midpoint, first stage west, for the
# detailed placer to legalize. Global placement sets them by their other
# nets, which left stage pairs up to some hundred um apart.
proc sync_pairs_place {} {
  set moved 0
  dict for {key pair} [sync_pairs] {
    lassign $pair first second
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    $first setLocation $x $y
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    incr moved
  }
  puts "crossings: $moved synchronizer stage pairs placed side by side"
}

# After the first legalization each second stage is moved onto the row
# above or below its first stage, at the nearest site free of fixed cells
# and inside the stage's region, and both stages are locked for the next
# legalization, which moves the other cells out of their way. Legalized
# beside each other, the stages had ended up to 19.3 um apart where the
# placement was dense (run signoff-15).
proc sync_pairs_stack {} {
  set block [ord::get_db_block]
  set site  [[lindex [$block getRows] 0] getSite]
  set step  [$site getWidth]
  set rows  {}
  foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {key pair} [sync_pairs] {
    set box [[lindex $pair 0] getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set stacked 0
  dict for {key pair} [sync_pairs] {
    lassign $pair first second
    lassign [$first getLocation] x y
    set width  [[$second getMaster] getWidth]
    set height [[$second getMaster] getHeight]
    set bounds {}
    set group [$second getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    # Candidates by distance from the first stage: the rows above and below
    # first, then the first stage's own row and the rows two away, which a
    # pair against a macro or a region edge needs.
    set candidates {}
    foreach dy [list $height [expr {-$height}] 0 [expr {2 * $height}] [expr {-2 * $height}]] {
      for {set shift -40} {$shift <= 40} {incr shift} {
        lappend candidates [list [expr {abs($dy) + abs($shift * $step)}] $shift $dy]
      }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance shift dy
      set cy [expr {$y + $dy}]
      if {![dict exists $rows $cy]} {
        continue
      }
      set cx [expr {$x + $shift * $step}]
      set row ""
      foreach segment [dict get $rows $cy] {
        set box [$segment getBBox]
        if {$cx >= [$box xMin] && $cx + $width <= [$box xMax]} {
          set row $segment
        }
      }
      if {$row eq ""} {
        continue
      }
      set origin [lindex [$row getOrigin] 0]
      set cx [expr {$origin + (($cx - $origin) / $step) * $step}]
      set site_box [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
      if {[llength $bounds] && ![box_inside $site_box $bounds]} {
        continue
      }
      if {[box_hits $site_box $fixed]} {
        continue
      }
      $second setOrient [$row getOrient]
      $second setLocation $cx $cy
      set found 1
      break
    }
    if {!$found} {
      error "crossings: no free site beside the first stage of $key"
    }
    set box [$second getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $first setPlacementStatus LOCKED
    $second setPlacementStatus LOCKED
    incr stacked
  }
  puts "crossings: $stacked second stages stacked on their first stage's row neighbour"
}

proc box_hits {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

proc box_inside {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $x1 <= $a1 && $y0 >= $b0 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# Stage pairs held in place through a legalization
proc sync_pairs_lock {status} {
  dict for {key pair} [sync_pairs] {
    foreach inst $pair {
      $inst setPlacementStatus $status
    }
  }
}

# Once the chains are stitched, each first stage's output net holds only
# its second stage's D and SCD, and dont_touch keeps every repair off it. A
# hold repair at the tree stage had put a buffer there, where the two stages
# hung on different leaves of the tree.
proc sync_pairs_hold {} {
  dict for {key pair} [sync_pairs] {
    set net [[[lindex $pair 0] findITerm Q] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $pair 1]} {
        error "crossings: first stage of $key also drives [[$iterm getInst] getName]"
      }
    }
    $net setDoNotTouch 1
  }
}

# After the tree is built, each second stage takes its clock from the net
# of its first stage, so that the pair sees no skew.
proc sync_pairs_share_clock {} {
  set moved 0
  dict for {key pair} [sync_pairs] {
    lassign $pair first second
    set first_clock  [scan_pin $first {CLK CLK_N}]
    set second_clock [scan_pin $second {CLK CLK_N}]
    if {[$first_clock getNet] ne [$second_clock getNet]} {
      $second_clock disconnect
      $second_clock connect [$first_clock getNet]
      incr moved
    }
  }
  puts "crossings: $moved second stages moved onto their first stage's clock net"
}

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

# Nets that drive at least min_pins register set or reset pins: the outputs
# of the reset synchronizers
proc reset_nets {min_pins} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr count
      }
    }
    if {$count >= $min_pins} {
      lappend nets $net
    }
  }
  return $nets
}

# The net's loads are split by place into groups of at most leaf_pins within
# leaf_span, each driven by a leaf_cell at its centre. The drivers of one
# level are split again, fanout at most to a driver, until one level has at
# most fanout drivers, which a root buffer at their centre feeds.
proc reset_tree_build {net name leaf_pins leaf_span fanout leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "crossings: reset net [$net getName] has no driver"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load_count [llength $loads]

  set level  1
  set master $leaf_cell
  set groups [split_sinks_by_place $loads $leaf_pins $leaf_span]
  set buffers {}
  while {1} {
    set inputs {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_l${level}_$index]
      set output [odb::dbNet_create $block ${name}_l${level}_${index}_out]
      [$buffer findITerm X] connect $output
      foreach load $group {
        $load disconnect
        $load connect $output
      }
      place_at_centre $buffer $group
      lappend inputs [$buffer findITerm A]
      lappend buffers $buffer
      incr index
    }
    puts [format "crossings: %s level %d, %d x %s" $name $level $index $master]
    if {[llength $inputs] <= $fanout} {
      break
    }
    set groups [split_sinks_by_place $inputs $fanout 10000.0]
    set master $upper_cell
    incr level
  }

  # The synchronizer, its multiplexer and the root move to the centre of
  # the top level, which halves the root net against a root beside the
  # synchronizer where the placer had put it
  set root   [odb::dbInst_create $block [$db findMaster $upper_cell] ${name}_root]
  set output [odb::dbNet_create $block ${name}_root_out]
  [$root findITerm X] connect $output
  foreach input $inputs {
    $input connect $output
  }
  [$root findITerm A] connect $net
  place_at_centre $root $inputs
  lassign [$root getLocation] x y
  set row [[$root getMaster] getHeight]
  set movers [list [$driver getInst]]
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL" && [regexp {_reset_sync\.stage2} [[$source getInst] getName]]} {
      dict for {key pair} [sync_pairs] {
        if {[lindex $pair 1] eq [$source getInst]} {
          lappend movers {*}$pair
        }
      }
    }
  }
  set offset $row
  foreach mover $movers {
    $mover setLocation $x [expr {$y + $offset}]
    $mover setPlacementStatus PLACED
    set offset [expr {$offset + $row}]
  }
  lappend buffers $root
  puts [format "crossings: %s, %d loads, %d levels below the root, %d buffers" \
    $name $load_count $level [llength $buffers]]
}

# The timing-driven placer buffers nets of many loads as it goes, so the
# reset nets are held by dont_touch through global placement.
proc reset_nets_hold {min_pins} {
  set nets [reset_nets $min_pins]
  if {[llength $nets] == 0} {
    error "crossings: no reset net with $min_pins or more set or reset pins"
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $nets
}

# The nets and buffers of a tree, from the synchronizer's net down through
# buffers to the register pins
proc reset_tree_items {net} {
  set nets {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  return [list $nets $buffers]
}

# Each tree is named by the clock port of its registers. A repair of the
# trees' nets alone, with the tree buffers and every other net held, then
# puts repeaters into long wires and into nets that the router's estimate
# sees flipped by their neighbours: the core reset's root net, 2.8 mm long
# with a root beside the synchronizer, could swing by 0.72 of the supply.
# The same repair with the tree buffers free sized the root down to buf_2
# and strung 30 repeaters, which cut the recovery slack at placement to
# 1.4 ns. The nets above the leaves are routed at twice the layer's
# spacing. Every net and buffer of a tree is then marked dont_touch, so
# that no later repair strings it again.
proc reset_trees_build {nets leaf_pins leaf_span fanout leaf_cell upper_cell max_wire} {
  set names {}
  foreach net $nets {
    $net setDoNotTouch 0
    set port ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set port [scan_clock_port [scan_pin [$iterm getInst] {CLK CLK_N}]]
        break
      }
    }
    reset_tree_build $net reset_tree_$port $leaf_pins $leaf_span $fanout $leaf_cell $upper_cell
    lappend names reset_tree_$port
  }

  # Repeaters on the long wires of the trees alone, the tree buffers kept
  # as built
  set tree_nets {}
  foreach net $nets {
    lassign [reset_tree_items $net] some_nets buffers
    lappend tree_nets {*}$some_nets
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
    }
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] && $net ni $tree_nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire
  foreach net $held {
    $net setDoNotTouch 0
  }

  create_ndr -name reset_spacing -spacing *2
  set repeaters 0
  foreach net $nets name $names {
    lassign [reset_tree_items $net] tree_nets buffers
    foreach buffer $buffers {
      if {![string match ${name}_* [$buffer getName]]} {
        $buffer rename ${name}_repeater_[incr repeaters]
      }
      $buffer setDoNotTouch 1
    }
    foreach tree_net $tree_nets {
      set leaf 0
      foreach iterm [$tree_net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        assign_ndr -ndr reset_spacing -net [$tree_net getName]
      }
      $tree_net setDoNotTouch 1
    }
    puts [format "crossings: %s, %d buffers, %d nets" $name [llength $buffers] [llength $tree_nets]]
  }
}
