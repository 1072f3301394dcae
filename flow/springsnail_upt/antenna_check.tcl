# ==============================================================================
# antenna_check.tcl : antenna pins of a routed DEF, as OpenROAD judges them
# ==============================================================================

# The layout tool's own check passed a net into an SRAM address pin whose
# met3 run OpenROAD's check, which the sign-off uses, fails at a ratio of
# 1,309 against 400 (run signoff-13). This script is run in OpenROAD on the
# routed DEF and lists each violating pin for the antenna stage.

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/*.lef]] {
  read_lef $lef
}
read_def $::env(DEF)

check_antennas -report_file $::env(REPORT)

# A pin block of the report is "Pin: INSTANCE/PIN (CELL)" and its layers;
# the pin is listed once if any of its lines is marked VIOLATED.
set report [open $::env(REPORT)]
set pins {}
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
    dict set pins $pin $net
  }
}
close $report

set out [open $::env(PINS) w]
dict for {pin net} $pins {
  puts $out "$net $pin"
}
close $out
puts "antenna_check: [dict size $pins] pins over an antenna limit"
