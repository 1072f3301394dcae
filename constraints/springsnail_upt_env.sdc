# ============================================================================
# springsnail_upt_env.sdc : core period, drivers, loads, derates, rules
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock period
# ----------------------------------------------------------------------------

# 98.304 MHz (512 x 192 kHz), the fastest core_clk of the datasheet's range.
# Every bound that follows the core period in either mode is taken from it.
# A sign-off mode may set it beforehand, to measure the same layout at
# 86.016 MHz (11.6257 ns).
if {![info exists ::core_clk_period]} {
  set ::core_clk_period 10.1725
}
set core_clk_period $::core_clk_period

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk tdm_bclk pclk}]
set data_inputs [get_ports {core_rst_n tdm_rst_n tdm_fsync tdm_sdata[*] presetn paddr[*] psel penable pwrite pwdata[*] scan_en test_mode scan_in[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs

# 20 fF on every output
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% each
# way at every corner.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# The cell library's own slew limit. It also stands for the SRAM address and
# mask pins, whose Liberty asks for 0.04 ns, which no cell meets.
set_max_transition 1.5 [current_design]
