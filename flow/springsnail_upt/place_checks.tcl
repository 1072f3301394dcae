# ==============================================================================
# place_checks.tcl : supply, macro and constraint checks on the placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set database $build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set faults 0

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "place_checks: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
puts "place_checks: $open_supplies unconnected supply pins"
if {$open_supplies} {
  incr faults
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "place_checks: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "place_checks: macro [$inst getName] lies outside the die"
    incr faults
  }
  lappend macros $inst
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "place_checks: macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}
puts "place_checks: [llength $macros] macros checked"
if {[llength $macros] != 9} {
  puts "place_checks: expected nine macros"
  incr faults
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The recipe fails on any warning that a name in the constraints matched
# nothing, so the constraints are read here with the warnings in the log.
set sdc $root/constraints/${design}_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc

# Scan data pins are deselected by scan_en, which the functional constraints
# hold at 0, so a chain head fed from scan_in is not counted here.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set scan_heads 0
foreach line [split $report "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  if {[string match "*/SCD" $pin]} {
    incr scan_heads
    continue
  }
  puts "place_checks: unconstrained endpoint $pin"
  incr unconstrained
}
puts "place_checks: $unconstrained unconstrained endpoints, $scan_heads scan chain heads left out"
if {$unconstrained} {
  incr faults
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults} {
  puts "place_checks: FAIL ($faults faults)"
  exit 1
}
puts "place_checks: PASS"
