# ============================================================================
# synth.tcl : flat gatesyn synthesis of springsnail_upt
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR VIEWS_DIR LANES RTL_FILES.. (LANES may be empty)
lassign $argv out_dir views_dir lanes
set rtl_files [lrange $argv 3 end]

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set sram_lefs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

# The slow corner comes first and sets the units. The SRAM views are the
# run-time copies without the 0.04 ns pin slew limit.
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef -tech    $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $sram_lefs/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef -library $sram_lefs/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Probe and power-domain cells
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$lanes ne ""} {
  read_rtl -parameter LANES=$lanes
}
read_rtl -top springsnail_upt {*}$rtl_files

# Registers keep their RTL names and polarity, also where they are constant
# or equal to another, because the sign-off RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/springsnail_upt_func.sdc

# The port clock gates of the SRAM wrappers stay as instantiated
set_dont_touch [get_cells {*.u_gate0.u_cell *.u_gate1.u_cell}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir/reports
synthesize -stages $out_dir/equiv/in/stages

write_netlist $out_dir/1_synth.v

report_results                    > $out_dir/reports/synth_results.txt
report_cell_usage                 > $out_dir/reports/synth_cells.txt
report_design_area                > $out_dir/reports/synth_area.txt
report_wns                        > $out_dir/reports/synth_slack.txt
report_tns                        >> $out_dir/reports/synth_slack.txt
report_checks -path_count 20      > $out_dir/reports/synth_paths.txt
report_checks -path_count 200 -format end > $out_dir/reports/synth_ends.txt
report_estimate -path_count 4     > $out_dir/reports/synth_estimate.txt
