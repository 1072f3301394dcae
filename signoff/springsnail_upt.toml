# ==============================================================================
# springsnail_upt.toml : sign-off configuration of springsnail_upt
# ==============================================================================

include = "signoff/springsnail_upt.limits.toml"
design  = "design.json"

# One scan clock drives all three clock pins in shift
related_clocks = [["scan_clk_core", "scan_clk_tdm", "scan_clk_apb"]]

[files]
synth = "build/springsnail_upt/1_synth.v"
def   = "build/springsnail_upt/6_final.def"
gds   = "build/springsnail_upt/6_final.gds"

# The core period of both modes and the workload run that gives power. The
# other end of the core_clk range is measured on the same layout with
# -D core_period=11.6257 -D power_run=test=workload,period_ns=11.6257.
[vars]
core_period = "10.1725"
power_run   = "test=workload"

# ------------------------------------------------------------------------------
# Targets of release 1.4
# ------------------------------------------------------------------------------

# The 98.304 MHz speed grade, the faster end of the core_clk range
[[goal]]
figure = "period_ns"
max    = 10.1725

# Release 1.3's power goal, held at the faster clock
[[goal]]
figure = "power_mw"
max    = 77.5

# The hub sees no change: outline, pins and their order, ports, macro places
# and the met5 supply straps with their via4 cuts are those of release 1.2.
# The frame is written from release 1.2's final DEF by scripts/frozen_frame.py
# (make release-frame).
[frozen]
start  = "signoff/release_1.2_frame.def"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
layers = ["met5", "via4"]
reason = "releases 1.3 and 1.4 are new layouts of release 1.2's block inside the same frame"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/springsnail_upt_func.sdc"]
vars = { core_clk_period = "$core_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/springsnail_upt_shift.sdc"]
vars = { core_clk_period = "$core_period" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time LEF copies with antenna gate areas on the input pins (tools/synth.mk)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/springsnail_upt/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/springsnail_upt/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = "the SRAM Liberty asks for 0.04 ns of slew on these pins, which no cell of the kit meets; they are held to the constraints' design-wide limit"

# ------------------------------------------------------------------------------
# Clock crossings: functional mode
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.write_gray", "u_sample_fifo.wr_live", "u_sample_fifo.wr_clear"]
reason = "tdm_bclk to core_clk: the sample FIFO's Gray write pointer and its restart levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.read_gray", "u_sample_fifo.rd_hold"]
reason = "core_clk to tdm_bclk: the sample FIFO's Gray read pointer and the reader's hold level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req_n"]
reason = "pclk to core_clk: the APB request level of the 4-phase handshake, carried active low so that the first stage resets to 0"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_regs.core_in_reset", "u_regs.irq_level"]
reason = "core_clk to pclk: the acknowledge level, the core-in-reset flag and the interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.entry"]
to     = ["u_history.frame"]
reason = "FIFO frame words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.req_addr", "u_apb_slave.req_wdata", "u_apb_slave.req_write"]
to     = ["u_regs.access_addr", "u_regs.access_wdata", "u_regs.access_write"]
reason = "held request, loaded when req_n falls and taken on the synchronized falling edge of req_n"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
to     = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "held answer, loaded when ack rises and taken when the synchronized ack is seen"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tdm_rst_n", "presetn"]
modes  = ["func"]
reason = "each reset port is released through its own upt_reset_sync"

# ------------------------------------------------------------------------------
# Clock crossings: scan shift
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tdm_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode takes every reset straight from its port, and the resets stay released while the chains shift"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word-addressed, so address bits 1:0 are ignored, and a transfer starts on psel alone"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

# The hub feeds each met5 strap where it meets the outline: the lower band's
# straps at the west and east edges, the arm's at the west edge only, because
# they stop at the notch keep-out. The points follow the frozen outline.
# The workload is the bench's run at the design's core period.
[power]
workload = "$power_run"
sources.VDD = [
  ["met5", 0.000, 1945.880],
  ["met5", 0.000, 1765.880],
  ["met5", 0.000, 1585.880],
  ["met5", 0.000, 1405.880],
  ["met5", 0.000, 1225.880],
  ["met5", 0.000, 1045.880],
  ["met5", 3165.000, 1045.880],
  ["met5", 0.000, 865.880],
  ["met5", 3165.000, 865.880],
  ["met5", 0.000, 685.880],
  ["met5", 3165.000, 685.880],
  ["met5", 0.000, 505.880],
  ["met5", 3165.000, 505.880],
  ["met5", 0.000, 325.880],
  ["met5", 3165.000, 325.880],
  ["met5", 0.000, 145.880],
  ["met5", 3165.000, 145.880]
]
sources.VSS = [
  ["met5", 0.000, 2035.880],
  ["met5", 0.000, 1855.880],
  ["met5", 0.000, 1675.880],
  ["met5", 0.000, 1495.880],
  ["met5", 0.000, 1315.880],
  ["met5", 0.000, 1135.880],
  ["met5", 3165.000, 1135.880],
  ["met5", 0.000, 955.880],
  ["met5", 3165.000, 955.880],
  ["met5", 0.000, 775.880],
  ["met5", 3165.000, 775.880],
  ["met5", 0.000, 595.880],
  ["met5", 3165.000, 595.880],
  ["met5", 0.000, 415.880],
  ["met5", 3165.000, 415.880],
  ["met5", 0.000, 235.880],
  ["met5", 3165.000, 235.880],
  ["met5", 0.000, 55.880],
  ["met5", 3165.000, 55.880]
]

# ------------------------------------------------------------------------------
# Faults in the track-loss interrupt logic (from release 1.2)
# ------------------------------------------------------------------------------

# Each damages one term of the RTL, which the bench must
# catch: set, clear, enable write, the OR onto irq, both reads, both resets
# and the event's qualifier.
[[fault]]
name  = "lost_never_set"
build = "sed -i \"s/{track_drop, stream_restart/{1'b0, stream_restart/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_clear_ignored"
build = "sed -i \"s/access_wdata\\[4:1\\] : 4'd0/{1'b0, access_wdata[3:1]} : 4'd0/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_enable_not_written"
build = "sed -i \"s/irq_enable <= access_wdata\\[4:0\\]/irq_enable <= {1'b0, access_wdata[3:0]}/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_not_on_irq"
build = "sed -i \"s/|(irq_status & irq_enable)/|(irq_status[3:0] \\& irq_enable[3:0])/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_status_reads_0"
build = "sed -i \"s/{27'd0, irq_status}/{28'd0, irq_status[3:0]}/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_enable_reads_0"
build = "sed -i \"s/{27'd0, irq_enable}/{28'd0, irq_enable[3:0]}/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_status_without_reset"
build = "sed -i \"s/irq_sticky <= 4'd0;/irq_sticky[3:1] <= 3'd0;/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_enable_without_reset"
build = "sed -i \"s/irq_enable <= 5'd0;/irq_enable[3:0] <= 4'd0;/\" rtl/upt_regs.sv"
fails = "bench"

[[fault]]
name  = "lost_set_without_residual"
build = "sed -i \"s/pc == P_LOST && lost_any && /pc == P_LOST \\&\\& /\" rtl/upt_solver.sv"
fails = "bench"

# ------------------------------------------------------------------------------
# Faults: clock gates held open
# ------------------------------------------------------------------------------

# A gate whose enable is stuck at 1 changes only power, so the bench passes
# it. The gate activity check must fail on one gate of each group forced open.

[[fault]]
name    = "gate_open_sram256_capture1"
build   = "sed -i \"/upt_clock_gate u_gate_capture1 (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_sram_256x32.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_sram512_port0"
build   = "sed -i \"/upt_clock_gate u_gate0 (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_sram_512x32.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_fifo_entry"
build   = "sed -i \"/upt_clock_gate u_gate_entry (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_report_fifo.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_regs_config"
build   = "sed -i \"/upt_clock_gate u_gate_config (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_regs.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_regs_request"
build   = "sed -i \"/upt_clock_gate u_gate_request (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_regs.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_regs_answer"
build   = "sed -i \"/upt_clock_gate u_gate_answer (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_regs.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_regs_decode"
build   = "sed -i \"/upt_clock_gate u_gate_decode (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_regs.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_regs_gather"
build   = "sed -i \"/upt_clock_gate u_gate_gather (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_regs.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_regs_busy"
build   = "sed -i \"/upt_clock_gate u_gate_busy (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_regs.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_lane_half"
build   = "sed -i \"/upt_clock_gate u_gate_half (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_corr_lane.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_bank_tmpl"
build   = "sed -i \"/upt_clock_gate u_gate_tmpl (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_corr_bank.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_detector_datapath"
build   = "sed -i \"/upt_clock_gate u_gate_datapath (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_detector.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_picker_peak"
build   = "sed -i \"/upt_clock_gate u_gate_peak (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_picker.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_solver_operands"
build   = "sed -i \"/upt_clock_gate u_gate_operands (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_solver.sv"
command = "make gate-activity"
says    = "over its limit"

[[fault]]
name    = "gate_open_solver_mul_stages"
build   = "sed -i \"/upt_clock_gate u_gate_stages (/,/);/s/\\.enable\\( *\\)(.*)/.enable\\1(1'b1)/\" rtl/upt_solver_mul.sv"
command = "make gate-activity"
says    = "over its limit"

# ------------------------------------------------------------------------------
# Faults: gate enables narrower than their load conditions
# ------------------------------------------------------------------------------

# A missing term in an enable loses a load that only a rare case needs: the
# solver's start loading START_XY and START_Z, and the detector's restart
# clearing the noise floors while it is idle.

[[fault]]
name    = "position_gate_without_start"
build   = "sed -i \"s/assign position_load   = position_start || /assign position_load   = /\" rtl/upt_solver.sv"
command = "make unit-poppy-solver"
says    = "FAIL case"

[[fault]]
name    = "floor_gate_without_restart"
build   = "sed -i \"s/assign floor_update = restart | /assign floor_update = /\" rtl/upt_detector.sv"
command = "make unit-poppy-detect"
says    = "mismatch:"

# ------------------------------------------------------------------------------
# Faults: capture windows (from release 1.8)
# ------------------------------------------------------------------------------

# Each leaves a ring slot in a window that holds another lag: a trigger
# without the window test, lags after s dropped, staged lags never copied.

[[fault]]
name    = "detector_window_test_removed"
build   = "sed -i \"s/assign trigger     = arm_now \\& above \\& whole;/assign trigger     = arm_now \\& above;/\" rtl/upt_detector.sv"
command = "make unit-poppy-detect"
says    = "mismatch:"

[[fault]]
name    = "detector_staging_off"
build   = "sed -i \"s/assign stage_write = capturing \\& past_stop \\& in_stage;/assign stage_write = 1'b0;/\" rtl/upt_detector.sv"
command = "make unit-poppy-detect"
says    = "mismatch:"

[[fault]]
name    = "detector_copy_skipped"
build   = "sed -i \"s/assign copy_needed = |(stage_ready \\& (MICS'(1) << res_mic));/assign copy_needed = 1'b0;/\" rtl/upt_detector.sv"
command = "make unit-poppy-detect"
says    = "mismatch:"

# ------------------------------------------------------------------------------
# Faults: position clamp, TRACK_EN against LOST, resets (from release 1.4)
# ------------------------------------------------------------------------------

# The unit benches of release 1.4 must catch each. The first is mutant 27 of
# release 1.3's draw, which no earlier test caught.

[[fault]]
name    = "position_clamp_start_inverted"
build   = "sed -i \"s/!pipe_busy && pc == P_ZLIM && position/!pipe_busy \\&\\& !(pc == P_ZLIM) \\&\\& position/\" rtl/upt_solver.sv"
command = "make unit-poppy-solver_zmin"
says    = "cycles before the report"

[[fault]]
name    = "position_clamp_removed"
build   = "sed -i \"s/pc == P_ZLIM && position\\[2\\] < zmin;/pc == P_ZLIM \\&\\& 1'b0;/\" rtl/upt_solver.sv"
command = "make unit-poppy-solver_zmin"
says    = "FAIL skipped solve"

[[fault]]
name    = "track_drop_needs_track_enable"
build   = "sed -i \"s/pc == P_LOST && lost_any && !flag_lost;/pc == P_LOST \\&\\& lost_any \\&\\& !flag_lost \\&\\& track_enable;/\" rtl/upt_solver.sv"
command = "make unit-poppy-track_enable_lost"
says    = "with report LOST 1"

[[fault]]
name    = "tracking_kept_with_track_enable_low"
build   = "sed -i \"s/end else if (track_reset || !track_enable) begin/end else if (track_reset) begin/\" rtl/upt_solver.sv"
command = "make unit-poppy-track_enable_lost"
says    = "track held with TRACK_EN low"

[[fault]]
name    = "held_write_data_cleared_by_presetn"
build   = "sed -i -e \"s/^  always_ff @(posedge pclk) begin\\$/  always_ff @(posedge pclk or negedge presetn) begin/\" -e \"s/^    if (raise) begin\\$/    if (!presetn) begin\\n      req_wdata <= 32'd0;\\n    end else if (raise) begin/\" rtl/upt_apb_slave.sv"
command = "make unit-poppy-apb_write_reset"
says    = "neither old"

[[fault]]
name    = "ack_copy_resets_to_0"
build   = "sed -i \"s/RESET_VALUE (1'b1)/RESET_VALUE (1'b0)/\" rtl/upt_apb_slave.sv"
command = "make unit-poppy-apb_write_reset"
says    = "first transfer after presetn took"

[[fault]]
name    = "lost_kept_by_resets_together"
build   = "sed -i \"s/irq_sticky <= 4'd0;/irq_sticky[3:1] <= 3'd0;/\" rtl/upt_regs.sv"
command = "make unit-poppy-resets_lost"
says    = "irq high with nothing pending"

[[fault]]
name    = "report_count_without_reset"
build   = "sed -i \"s/      count       <= 5'd0;/      count       <= count;/\" rtl/upt_report_fifo.sv"
command = "make unit-poppy-resets_lost"
says    = "expected 00000008"

[[fault]]
name    = "irq_kept_in_presetn"
build   = "sed -i \"s/      irq <= 1'b0;/      irq <= irq;/\" rtl/upt_apb_slave.sv"
command = "make unit-poppy-resets_lost"
says    = "FAIL in presetn"

# ------------------------------------------------------------------------------
# Faults: request held across a core reset (from release 1.5)
# ------------------------------------------------------------------------------

# The core acts on a request only once it has seen req_n high since its own
# reset. Either start value below lets a request held through the reset run
# at the release, which the req_held_reset unit bench must catch.

[[fault]]
name    = "held_request_executed"
build   = "sed -i \"s/req_last      <= 1'b1;/req_last      <= 1'b0;/\" rtl/upt_regs.sv"
command = "make unit-poppy-req_held_reset"
says    = "held request executed"

[[fault]]
name    = "request_copy_resets_withdrawn"
build   = "sed -i \"s/^    .WIDTH (1)\\$/    .WIDTH (1),\\n    .RESET_VALUE (1'b1)/\" rtl/upt_regs.sv"
command = "make unit-poppy-req_held_reset"
says    = "held request executed"
