# ==============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap, after the floorplan
# ------------------------------------------------------------------------------

# Every flip-flop takes its scan twin (dfrtp to sdfrtp and so on). The clock
# gates already have a test enable and stay as they are. The twin has two
# more pins, which swapMaster refuses, so the flop is made anew under its own
# name and takes over its nets.
proc scan_swap_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
      continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
      error "scan: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped, SCE on scan_en"
}

# ------------------------------------------------------------------------------
# Stitch, after the first global placement
# ------------------------------------------------------------------------------

# The clock port behind a pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach input {CLK A A_N} {
      set next [$inst findITerm $input]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        set net [$next getNet]
        break
      }
    }
  }
  error "scan: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has none of $names"
}

proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set iterm [scan_pin $inst {Q Q_N}]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads is removed with the cells that only drove it
proc scan_drop_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[scan_has_outputs $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach upstream $inputs {
      scan_drop_dead_net $upstream
    }
  }
}

proc scan_has_outputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc scan_stitch_chains {count lockup_master band_height report} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set band  [expr {round($band_height * $dbu)}]
  set lockup [$db findMaster $lockup_master]

  # Scan flops by clock domain, in a serpentine over horizontal bands
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set port [scan_clock_port [scan_pin $inst {CLK CLK_N}]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $port [list $row $key $inst]
  }
  set order {}
  foreach port [lsort [dict keys $domains]] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $domains $port]]] {
      lappend order [list $port [lindex $entry 2]]
    }
  }
  foreach entry [lsort [dict keys $domains]] {
    puts [format "scan: %-10s %6d flops" $entry [llength [dict get $domains $entry]]]
  }

  # Each synchronizer's second stage right behind its first stage, so that
  # the first stage's output stays within the pair
  set seconds {}
  dict for {key pair} [sync_pairs] {
    dict set seconds [lindex $pair 0] [lindex $pair 1]
  }
  set followers [dict values $seconds]
  set paired {}
  foreach entry $order {
    set inst [lindex $entry 1]
    if {$inst in $followers} {
      continue
    }
    lappend paired $entry
    if {[dict exists $seconds $inst]} {
      lappend paired [list [lindex $entry 0] [dict get $seconds $inst]]
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "scan: [llength $order] flops, [llength $paired] after pairing the synchronizer stages"
  }
  set order $paired

  # Equal shares; a cut behind a first stage moves one place on
  set total [llength $order]
  set cuts {0}
  for {set k 1} {$k < $count} {incr k} {
    set cut [expr {$k * $total / $count}]
    if {[dict exists $seconds [lindex $order [expr {$cut - 1}] 1]]} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts $total
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chains [lrange $order [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
  }

  # Wiring, with a lockup latch at each change of clock domain
  set file [open $report w]
  set lockups 0
  for {set k 0} {$k < $count} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_net_$k"]
      $scan_in connect $net
    }
    set names [list "scan_in\[$k\]"]
    set previous_port ""
    set previous ""
    set index 0
    foreach entry [lindex $chains $k] {
      lassign $entry port inst
      if {$previous ne "" && $port ne $previous_port} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$index"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[scan_pin $previous {CLK CLK_N}] getNet]
        set net [odb::dbNet_create $block "scan_lockup_q_${k}_$index"]
        [$latch findITerm Q] connect $net
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $latch setPlacementStatus PLACED
        lappend names [$latch getName]
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      lappend names [$inst getName]
      set net [scan_output_net $inst]
      set previous $inst
      set previous_port $port
      incr index
    }

    # The netlist ties scan_out low: the tie is dropped for the last flop.
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL"} {
      scan_drop_dead_net $tie
    }
    $scan_out connect $net
    lappend names "scan_out\[$k\]"
    puts $file "chain $k [expr {$index}] [join $names { }]"
    puts [format "scan: chain %d, %d flops" $k $index]
  }
  close $file
  puts "scan: $lockups lockup latches, named scan_lockup_<chain>_<position>"
}
