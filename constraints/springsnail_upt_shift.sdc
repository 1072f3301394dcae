# ============================================================================
# springsnail_upt_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The test controller drives one 20 MHz clock onto all three clock pins.
# Each pin gets its own clock so that the skew between the pins can be
# stated, and the three are timed together as synchronous clocks.
create_clock -name scan_clk_core -period 50.0 [get_ports core_clk]
create_clock -name scan_clk_tdm  -period 50.0 [get_ports tdm_bclk]
create_clock -name scan_clk_apb  -period 50.0 [get_ports pclk]

set scan_clocks {scan_clk_core scan_clk_tdm scan_clk_apb}

set_clock_uncertainty -setup 1.50 [get_clocks $scan_clocks]
set_clock_uncertainty -hold  0.05 [get_clocks $scan_clocks]

# Paths between two pins also carry the 0.3 ns of pin-to-pin skew
foreach launch $scan_clocks {
  foreach capture $scan_clocks {
    if {$launch ne $capture} {
      set_clock_uncertainty -setup 1.80 -from [get_clocks $launch] -to [get_clocks $capture]
      set_clock_uncertainty -hold  0.35 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift selects the scan inputs, opens the clock gates and takes every
# reset straight from its port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] springsnail_upt_env.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# 40% of the scan period, against the clock pin
set_input_delay  -clock scan_clk_core -min 0.0  [get_ports {scan_in[*]}]
set_input_delay  -clock scan_clk_core -max 20.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk_core -min 0.0  [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk_core -max 20.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# The resets stay released during shift and reach every register through the
# reset bypass, so they are bounded by one scan period and hold is not
# checked.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {core_rst_n tdm_rst_n presetn}]
set_false_path -hold                     -from [get_ports {core_rst_n tdm_rst_n presetn}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

set functional_inputs  [get_ports {tdm_fsync tdm_sdata[*] paddr[*] psel penable pwrite pwdata[*]}]
set functional_outputs [get_ports {prdata[*] pready pslverr irq}]

# The test controller holds the functional inputs still and ignores the
# functional outputs while the chains shift. They are bounded by one scan
# period, and hold is not checked.
set_max_delay -ignore_clock_latency 50.0 -from $functional_inputs
set_false_path -hold                     -from $functional_inputs
set_max_delay -ignore_clock_latency 50.0 -to   $functional_outputs
set_false_path -hold                     -to   $functional_outputs

# ----------------------------------------------------------------------------
# Functional crossings
# ----------------------------------------------------------------------------

set into_core [get_pins {
  u_sample_fifo.u_write_sync.stage1*/D
  u_sample_fifo.u_state_sync.stage1*/D
  u_history.frame*/D
  u_regs.u_req_sync.stage1*/D
  u_regs.access_addr*/D
  u_regs.access_wdata*/D
  u_regs.access_write*/D
}]
set into_tdm [get_pins {
  u_sample_fifo.u_hold_sync.stage1*/D
  u_sample_fifo.u_read_sync.stage1*/D
}]
set into_apb [get_pins {
  u_apb_slave.u_ack_sync.stage1*/D
  u_apb_slave.u_state_sync.stage1*/D
  u_apb_slave.prdata*/D
  u_apb_slave.pslverr*/D
}]

# The scan flops' Liberty checks the functional D pin whatever the scan
# enable, so the functional crossings would be timed here as synchronous
# paths. The scan enable deselects those D pins in shift, so each crossing
# keeps its functional bound of one core_clk period at the fastest core
# clock, and hold is not checked.
# Chains that cross domains enter the scan data pins and stay timed.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks scan_clk_tdm]  -to $into_core
set_false_path -hold                        -from [get_clocks scan_clk_tdm]  -to $into_core
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks scan_clk_apb]  -to $into_core
set_false_path -hold                        -from [get_clocks scan_clk_apb]  -to $into_core
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks scan_clk_core] -to $into_tdm
set_false_path -hold                        -from [get_clocks scan_clk_core] -to $into_tdm
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks scan_clk_core] -to $into_apb
set_false_path -hold                        -from [get_clocks scan_clk_core] -to $into_apb
