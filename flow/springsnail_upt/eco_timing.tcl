# ==============================================================================
# eco_timing.tcl : slack of the paths through the ECO cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set eco_build $root/build/${design}_eco
read_db $eco_build/7_eco.odb
set ::clock_tree_built 1
load_scenes

# Sign-off's parasitics when a folder is given, else the maximum rules
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach {corner library} $scene_libraries {
    set spef [glob $::env(SPEF_DIR)/${corner}_*.spef]
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
  set source "sign-off parasitics"
} else {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set source "maximum-rule extraction"
}

# ------------------------------------------------------------------------------
# Endpoints and startpoints of the patch
# ------------------------------------------------------------------------------

# Cells of the patch from its placement record
set place [open $eco_build/patch/place.json]
set text [read $place]
close $place
set flops {}
foreach {match name master} [regexp -all -inline {"spare": "([^"]+)",\s*"master": "([^"]+)"} $text] {
  if {[string match *df*tp* $master]} {
    lappend flops $name
  }
}
set changed {}
foreach line [split [exec grep {: changed$} $eco_build/patch/patch.log] "\n"] {
  lappend changed [lindex [split [string trim [lindex [split $line :] 0]] /] 0]
}

set endpoints {}
foreach name [concat $flops $changed] {
  lappend endpoints [get_pins -of_objects [get_cells $name] -filter "direction == input && name == D"]
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $eco_build/7_eco_timing.rpt w]
puts $report "slack of the ECO paths ($source), ns"
puts $report [format "%-6s %-6s %-40s %9s %9s" mode corner endpoint setup hold]
foreach mode {func shift} {
  set_mode $mode
  foreach corner {ss tt ff} {
    foreach pin $endpoints {
      set paths_max [find_timing_paths -to $pin -path_delay max -scenes ${mode}_$corner]
      set paths_min [find_timing_paths -to $pin -path_delay min -scenes ${mode}_$corner]
      set setup [worst_slack $paths_max]
      set hold  [worst_slack $paths_min]
      puts $report [format "%-6s %-6s %-40s %9s %9s" $mode $corner [get_full_name $pin] $setup $hold]
    }
    foreach flop $flops {
      set pin [get_pins $flop/Q]
      set paths_max [find_timing_paths -from $pin -path_delay max -scenes ${mode}_$corner]
      set paths_min [find_timing_paths -from $pin -path_delay min -scenes ${mode}_$corner]
      set setup [worst_slack $paths_max]
      set hold  [worst_slack $paths_min]
      puts $report [format "%-6s %-6s %-40s %9s %9s" $mode $corner "from $flop/Q" $setup $hold]
    }
  }
}
set_mode func
report_checks -scenes func_ss -through [get_pins spare_g0*/Y] -path_delay max -format full -digits 3 > $eco_build/7_eco_worst.rpt
close $report
