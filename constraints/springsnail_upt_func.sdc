# ============================================================================
# springsnail_upt_func.sdc : functional mode constraints
# ============================================================================

source [file join [file dirname [info script]] springsnail_upt_env.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_clk_period            [get_ports core_clk]
create_clock -name pclk     -period 20.0                        [get_ports pclk]

# The falling edge stands at 55% of the period, the codec's longest high
# phase, so that the low phase, which carries the TDM input budget, is the
# shortest the codec gives (18.3 ns).
create_clock -name tdm_bclk -period 40.6901 -waveform {0 22.3796} [get_ports tdm_bclk]

# The core setup uncertainty stays at 3% of the 86.016 MHz period, above
# 3% of the faster clock.
set_clock_uncertainty -setup 0.349 [get_clocks core_clk]
set_clock_uncertainty -setup 1.221 [get_clocks tdm_bclk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk tdm_bclk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# TDM interface
# ----------------------------------------------------------------------------

set tdm_inputs [get_ports {tdm_fsync tdm_sdata[*]}]

# Launched by the codec on the falling edge, timed against the clock pin
set_input_delay -clock tdm_bclk -clock_fall -min 2.0 $tdm_inputs
set_input_delay -clock tdm_bclk -clock_fall -max 9.0 $tdm_inputs

# ----------------------------------------------------------------------------
# APB interface
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set apb_clock   [at_mean_arrival pclk]

set_input_delay  {*}$apb_clock -min 1.0 $apb_inputs
set_input_delay  {*}$apb_clock -max 9.0 $apb_inputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through upt_reset_sync,
# so it has no input delay. Its path to the synchronizer is bounded by one
# period of that synchronizer's clock (core_rst_n by the fastest core_clk), and hold is not checked because the
# release is sampled again by the second stage.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n]
set_false_path -hold                        -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 40.6901 -from [get_ports tdm_rst_n]
set_false_path -hold                        -from [get_ports tdm_rst_n]
set_max_delay -ignore_clock_latency 20.0    -from [get_ports presetn]
set_false_path -hold                        -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every path between two clocks ends at an upt_sync first stage or at a
# register that a synchronized level qualifies. Setup is bounded by one
# core_clk period, the faster clock of each pair, so that the bits of a Gray
# pointer or a held word arrive within one capture cycle of each other. Hold
# is not checked between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks tdm_bclk] -to [get_clocks core_clk]
set_false_path -hold                        -from [get_clocks tdm_bclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to [get_clocks tdm_bclk]
set_false_path -hold                        -from [get_clocks core_clk] -to [get_clocks tdm_bclk]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks pclk]     -to [get_clocks core_clk]
set_false_path -hold                        -from [get_clocks pclk]     -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold                        -from [get_clocks core_clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched after placement, so these bounds apply only to a
# netlist that has them.
set scan_data_pins [get_pins -quiet */SCD]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]

# The scan ports carry nothing in this mode, because scan_en deselects every
# scan data pin and scan_out is ignored. They are bounded by one core_clk
# period, and hold is not checked.
if {[llength $scan_data_pins]} {
  set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports {scan_in[*]}]
  set_false_path -hold                        -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency $core_clk_period -to   [get_ports {scan_out[*]}]
  set_false_path -hold                        -to   [get_ports {scan_out[*]}]
}

# A chain that changes domain passes a lockup latch into a scan data pin of
# the next domain, which scan_en deselects here. Each such link is bounded
# like a crossing, and hold is not checked.
if {[llength $lockup_outputs]} {
  set_max_delay -ignore_clock_latency $core_clk_period -through $lockup_outputs
  set_false_path -hold                        -through $lockup_outputs
}
