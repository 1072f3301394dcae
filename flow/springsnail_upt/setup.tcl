# ==============================================================================
# setup.tcl : libraries and settings for springsnail_upt layout
# ==============================================================================

set design   springsnail_upt
set root     [file normalize [file join [file dirname [info script]] .. ..]]
set build    $root/build/$design
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sc_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Physical and timing views
# ------------------------------------------------------------------------------

# The SRAM views are run-time copies: the LEF gains antenna gate areas on the
# inputs and the Liberty loses the 0.04 ns slew limit that no cell can meet.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build/views/*.lef]] {
  read_lef $lef
}

read_liberty $sc_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $build/views/*.lib]] {
  read_liberty $lib
}

set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

source $platform/setRC.tcl

# Estimates foretell the kit's maximum extraction, which sign-off reads at ss.
# With the platform's layer values alone the tree stage saw core_clk 0.5 ns
# earlier than the same tree read on these rules.
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set_extraction_rules_file $rc_rules

# ------------------------------------------------------------------------------
# Sizes shared by the stages
# ------------------------------------------------------------------------------

set site_width   0.46
set row_height   2.72
set inset        10.0
set keepout      10.0
set channel      60.0
set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set lockup_cell  sky130_fd_sc_hd__dlxtn_1
set scan_chains  8

proc load_constraints {} {
  global root design
  set sdc $root/constraints/${design}_func.sdc
  if {![file exists $sdc]} {
    puts "setup: no $sdc, timing is not driven or reported"
    return 0
  }
  read_sdc $sdc
  return 1
}

# Slew, load and fanout misses of the loaded scenes, for the stage logs
proc report_design_rule_misses {stage} {
  puts [format "%s: design rule misses: slew %d, capacitance %d, fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
