# ==============================================================================
# clock.tcl : clock trees, port budgets and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] gates.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] crossings.tcl]

read_db $build/3_place.odb
load_constraints

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every switching port gets its own buffer, which sign-off asks for. The clock
# ports are left to the tree.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# SRAM clock gates
# Each gate is moved next to its macro's clock pin and sized up, so that the
# long wire of its branch lies in the tree, driven by a tree cell, and the
# gate drives a few microns into the pin. The placer had left some gates
# 500 um from their macro, as sdlclkp_1 driving that wire (run signoff-2).
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_clearance [expr {int(4.0 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {![regexp {^(u_\w+)\.u_gate([01])\.u_cell$} [$inst getName] -> memory port]} {
    continue
  }
  set macro [$block findInst $memory.u_sram]
  set pin   [[$macro findITerm clk$port] getBBox]
  set edge  [$macro getBBox]
  $inst swapMaster $gate_master
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[$pin xCenter] - [$edge xMin] < $gate_clearance / 2} {
    set x [expr {[$edge xMin] - $gate_clearance - $width}]
    set y [expr {[$pin yCenter] - $height / 2}]
  } elseif {[$edge yMax] - [$pin yCenter] < $gate_clearance / 2} {
    set x [expr {[$pin xCenter] - $width / 2}]
    set y [expr {[$edge yMax] + $gate_clearance}]
  } else {
    set x [expr {[$pin xCenter] - $width / 2}]
    set y [expr {[$edge yMin] - $gate_clearance - $height}]
  }
  $inst setLocation $x $y
  $inst setDoNotTouch 1
}
detailed_placement

# Register clock gates and leaf pairs
# Every core_clk register is driven by a pair of cells beside it, a copy of
# its clock gate or a clkbuf_4 for a free register, then a leaf buffer for
# at most 16 clock pins within 100 um (gates.tcl). A gate on a whole group
# fed a tree of its own across the core, and the builder padded the free
# registers by whole stages to match it, which put core_clk at 3.4 to
# 4.6 ns at ss on the estimate (run cts-gating). With every register the same
# two cells deep, the builder balances the pair inputs alone.
build_leaf_pairs core_clk 16 100.0 sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_4 {{sky130_fd_sc_hd__clkbuf_16 20}}
detailed_placement

# The tree over the pair inputs is built from the strongest cells alone.
# clkinv_8 stages on the trunk and 70 um sink clusters made eleven levels
# and 3.70 to 4.56 ns at ss (run signoff-2). inv_16 drives 0.2 pF at ss in
# about two thirds of the time of clkinv_16. Upper levels get the
# double-width rule by default.
#
# The builder's latest pair input moves by up to 0.5 ns with its settings on
# one placement, and no setting is best on every placement (runs cts-trials,
# cts-gating). Each candidate is therefore built in a trial, its leaf
# buffers are sized, and it is timed at ss on estimates from the maximum
# rules. The tree with the latest register clock pin earliest among those
# with at most 0.45 ns of skew and no register clock pin over 0.20 ns is
# built again and kept. Register clock pins exclude the gates, whose own
# pins see the clock a pair delay early by design.
proc core_latency {} {
  estimate_parasitics -placement
  set first 1e9
  set last 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set late  [get_property $pin arrival_max_rise]
    set first [expr {min($first, $late)}]
    set last  [expr {max($last, $late)}]
  }
  return [list $first $last]
}

proc worst_clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The last candidate spaces the buffers over 1,400 um with clusters of 40.
# On the release 1.8 placement, 600 sinks more than release 1.7's, every
# setting of the first six left the latest pin at 3.36 ns or later, and
# spacings of 1,400 um or more with clusters of 36 or more took out a level
# (2.903 to 3.148 ns, run cts-18).
set tree_candidates {
  {sky130_fd_sc_hd__inv_16 900 100 20}
  {sky130_fd_sc_hd__inv_16 900 200 30}
  {sky130_fd_sc_hd__inv_16 700 300 40}
  {sky130_fd_sc_hd__inv_16 900 120 16}
  {sky130_fd_sc_hd__inv_16 800 100 20}
  {sky130_fd_sc_hd__inv_16 900 100 24}
  {sky130_fd_sc_hd__inv_16 1400 300 40}
}
proc build_tree {root distance span size} {
  clock_tree_synthesis \
    -clk_nets {core_clk tdm_bclk pclk} \
    -no_insertion_delay \
    -root_buf $root \
    -buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16} \
    -distance_between_buffers $distance \
    -sink_clustering_size $size \
    -sink_clustering_max_diameter $span \
    -max_slew 0.2 \
    -max_skew 0.3
  estimate_parasitics -placement
  size_leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} 0.19
}

estimate_parasitics -placement
set best_late 1e9
foreach candidate $tree_candidates {
  begin_trial
  build_tree {*}$candidate
  lassign [core_latency] early late
  set slew [worst_clock_pin_slew]
  end_trial -undo
  puts [format "clock: tree %s: core_clk sinks %.3f to %.3f ns, clock pins up to %.3f ns" $candidate $early $late $slew]
  set score [expr {$late - $early <= 0.45 && $slew <= 0.20 ? $late : $late + 10.0}]
  if {$score < $best_late} {
    set best_late $score
    set best_tree $candidate
  }
}
estimate_parasitics -placement
build_tree {*}$best_tree
puts [format "clock: kept tree %s: core_clk sinks %.3f to %.3f ns" $best_tree {*}[core_latency]]
report_leaf_buffers
sync_pairs_share_clock

estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# ------------------------------------------------------------------------------
# Scenes after the tree
# ------------------------------------------------------------------------------

# The APB port budgets count from the mean clock arrival, which exists only
# once the tree is built, so both modes' constraints are read again now.
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Slew and load are mended here with a margin, because a repair on global
# routes crowded the template's lower corners to eight times their tracks.
report_design_rule_misses "cts: before repair"
repair_design -slew_margin 20 -cap_margin 20
report_design_rule_misses "cts: after repair"
repair_timing -setup -setup_margin 0.1

# The margin covers the gap between the placement estimate and the fast
# corner's minimum extraction.
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock routing rule
# ------------------------------------------------------------------------------

# Clock nets above the leaves, the scan_en and test_mode trees, and each
# synchronizer's input and first-stage nets are routed at three times the
# layer's spacing, which leaves the next track free on each side on met1 to
# met4. At twice the spacing, met2 and met4 kept their neighbours on the
# next track, and the scan_en trees still coupled half their capacitance to
# switching nets (run xtalk-16a). Leaf nets, which reach the register clock
# pins, keep the signal rule. The root nets keep the tree builder's rule.
proc clock_tree_nets {port} {
  set above {}
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set through [regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [$master getName]]
      if {[regexp {__(sdlclkp|dlclkp)_[0-9]+$} [$master getName]]} {
        set through [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      }
      if {$through} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend above $net
    }
  }
  return [list $above $leaves]
}

proc assign_wide_spacing {nets} {
  set ruled 0
  foreach net $nets {
    if {[$net getNonDefaultRule] eq "NULL" && [llength [$net getITerms]] > 1} {
      assign_ndr -ndr wide_spacing -net [$net getName]
      incr ruled
    }
  }
  return $ruled
}

create_ndr -name wide_spacing -spacing *3
foreach port {core_clk tdm_bclk pclk} {
  lassign [clock_tree_nets $port] above leaves
  puts "cts: $port, [assign_wide_spacing $above] nets above the leaves at wide spacing, [llength $leaves] leaf nets"
}
foreach port {scan_en test_mode} {
  lassign [clock_tree_nets $port] above leaves
  puts "cts: $port, [assign_wide_spacing [concat $above $leaves]] tree nets at wide spacing"
}
set sync_nets {}
dict for {key pair} [sync_pairs] {
  set first [lindex $pair 0]
  lappend sync_nets [[$first findITerm D] getNet] [[$first findITerm Q] getNet]
}
puts "cts: [assign_wide_spacing $sync_nets] synchronizer input and first-stage nets at wide spacing"

write_db  $build/4_cts.odb
write_def $build/4_cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $build/4_cts.rpt
file delete $report
foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    set name [get_name $scene]
    report_checks -scenes $name -path_delay min_max -format slack_only >> $report
    report_checks -scenes $name -path_delay min_max -format full_clock_expanded >> $report
  }
  report_clock_latency -digits 3
}
set_mode func
