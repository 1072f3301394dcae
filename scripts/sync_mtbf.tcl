# ============================================================================
# sync_mtbf.tcl : synchronizer stage timing on the routed layout
# ============================================================================

# ----------------------------------------------------------------------------
# Layout, libraries and parasitics
# ----------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] { read_lef $lef }

define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
  read_liberty -corner $corner $library
  foreach lib [lsort [glob $views/*.lib]] { read_liberty -corner $corner $lib }
}

read_def $def_file
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
dict for {corner spef} $spefs { read_spef -corner $corner $spef }

set out [open $dump w]

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

proc lib_pin {cell name} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
  if {[llength $pin] != 1} { error "[get_full_name $cell] has no pin $name" }
  return $pin
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

foreach clock [all_clocks] {
  puts $out "CLOCK [get_full_name $clock] [get_property $clock period]"
}

set found 0
dict for {name cell} $registers {
  if {![regexp {^(.*)\.stage1(\[[0-9]+\])?(\$.*)?$} $name -> unit bit]} { continue }
  set partner ""
  dict for {other other_cell} $registers {
    set head "$unit.stage2$bit"
    if {$other eq $head || [string first "$head\$" $other] == 0} { set partner $other }
  }
  if {$partner eq ""} { error "$name has no second stage" }
  incr found

  set stage2 [dict get $registers $partner]
  set clock_pin [lib_pin $cell CLK]
  set data_pin [lib_pin $stage2 D]
  set master [get_property $cell ref_name]
  set master2 [get_property $stage2 ref_name]

  # Source of the first stage: a register in another domain, or a reset port
  # where the data input is tied
  set input [lib_pin $cell D]
  set source [lindex [find_timing_paths -to $input -path_delay max -group_path_count 1] 0]
  set kind data
  if {$source eq ""} {
    set kind reset
    set input ""
    foreach pin_name {RESET_B SET_B} {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
      if {[llength $pin]} { set input $pin }
    }
    if {$input eq ""} { error "$name has neither a timed data input nor an asynchronous pin" }
    set source [lindex [find_timing_paths -to $input -path_delay max -group_path_count 1] 0]
    if {$source eq ""} { error "$name has no timed path into its data or asynchronous pin" }
  }
  set start [get_full_name [get_property $source startpoint]]
  set start_clock [get_property $source startpoint_clock]
  set start_clock [expr {$start_clock in {"" NULL} ? "-" : [get_full_name $start_clock]}]

  # Input cone: startpoints, and cells other than registers, buffers and
  # inverters. The flat cone also holds the top instance, which has no name.
  set drivers [llength [get_fanin -to $input -startpoints_only -flat]]
  set gates 0
  foreach other [get_fanin -to $input -only_cells -flat] {
    set other_name [get_full_name $other]
    if {$other_name eq "" || [dict exists $registers $other_name]} { continue }
    set lib_cell [get_lib_cells -of_objects $other]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} { incr gates }
  }

  set capture_clock ""
  dict for {corner library} $corners {
    set path [lindex [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -corner $corner \
                        -group_path_count 1] 0]
    if {$path eq ""} { error "no path from $name to $partner at $corner" }
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    if {$launch ne $capture} { error "$name and $partner are clocked by $launch and $capture" }
    set capture_clock $capture
    puts $out "SLACK $name $corner [get_property $path slack]"
  }
  puts $out "SYNC $name $master $partner $master2 $capture_clock $kind $start $start_clock $drivers $gates"
}

puts $out "STAGES $found"
puts $out "END"
close $out
