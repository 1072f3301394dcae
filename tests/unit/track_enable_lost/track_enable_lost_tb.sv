// ============================================================================
// track_enable_lost_tb.sv : TRACK_EN cleared across the tracker's LOST step
// ============================================================================

`timescale 1ns/1ps

module track_enable_lost_tb;

`define UNIT_CORE
`define UNIT_SOLVER
`define UNIT_REGS
`define UNIT_TRACK
`define UNIT_WATCHDOG 100ms
`include "unit_harness.svh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic sweep_clear = 1'b0;

  // The sweep clears TRACK_EN in the cycle at its offset and holds it low,
  // as a CTRL write that lands in that cycle would
  assign track_enable = ctrl_track_enable & ~sweep_clear;
  assign track_reset  = ctrl_track_reset;

  task automatic sweep_cycle(input bit hit);
    if (hit) begin
      sweep_clear = 1'b1;
    end
  endtask

  // ==========================================================================
  // Reports
  // ==========================================================================

  // A report with its tracker bits replaced
  function automatic logic [95:0] with_track_bits(input logic [95:0] report, input logic [15:0] bits);
    logic [95:0] result;
    result         = report;
    result[79:64] = (report[79:64] & ~REPORT_TRACK) | bits;
    return result;
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int first_burst;
  int lost_burst;

  initial begin
    logic [95:0]  lost_report;
    logic [95:0]  free_report;
    logic [95:0]  bypass_report;
    logic [95:0]  report;
    logic [95:0]  next_report;
    logic [31:0]  value;
    int           reports;
    int           drops;
    int           first_offset;
    int           last_offset;
    bit           lost_set [MAX_OFFSETS];
    bit           bypass_set [MAX_OFFSETS];

    load_cases("tests/cases/solver/");

    // First burst whose model report has LOST, the bursts since the last
    // track or core reset that build its track, and the burst after it
    find_lost_burst(first_burst, lost_burst);
    if (lost_burst < 0 || lost_burst == first_burst || case_words[lost_burst + 1][223:216] != OP_BURST) begin
      fail("the solver cases hold no held track, lost burst and next burst in a row");
      finish_run();
    end

    // ------------------------------------------------------------------------
    // Reference solve with TRACK_EN held high, against the model
    // ------------------------------------------------------------------------

    build_track(first_burst, lost_burst, "reference");
    trace_burst(lost_burst, lost_report, reports, drops);
    if (reports != 1 || lost_report !== case_words[lost_burst][95:0] || drops != 1
        || (lost_report[79:64] & REPORT_TRACK) != (REPORT_LOADED | REPORT_LOST)) begin
      fail($sformatf("reference: lost case gave %0d reports, last %h, model %h, %0d drops", reports, lost_report,
                     case_words[lost_burst][95:0], drops));
    end
    read_register(ADDR_IRQ_STATUS, value, "reference");
    if (value !== IRQ_LOST || irq_level !== 1'b1) begin
      fail($sformatf("reference: IRQ_STATUS %h irq_level %b after the loss", value, irq_level));
    end
    if (!(track_first > 0 && track_first <= track_last && track_last < lost_step && lost_step < report_step)) begin
      fail($sformatf("reference: steps out of order, track %0d to %0d, LOST %0d, report %0d", track_first,
                     track_last, lost_step, report_step));
    end
    $display("reference: track step %0d to %0d cycles after the pick, then LOST step %0d and report %0d",
             track_first, track_last, lost_step - track_first, report_step - track_first);

    // The next burst without a track, with TRACK_EN high and low
    write_register(ADDR_IRQ_STATUS, IRQ_LOST, "reference");
    write_register(ADDR_CTRL, 32'd0, "reference");
    read_register(ADDR_STATUS, value, "reference");
    if ((value & STATUS_TRACKING) != 0) begin
      fail($sformatf("reference: STATUS %h, track held with TRACK_EN 0", value));
    end
    run_burst(lost_burst + 1, 1'b0, 0, bypass_report, reports, drops);
    if (reports != 1 || (bypass_report[79:64] & REPORT_TRACK) != REPORT_BYPASS || drops != 0) begin
      fail($sformatf("reference: case %0d with TRACK_EN 0 gave %0d reports, last %h, %0d drops", lost_burst + 1,
                     reports, bypass_report, drops));
    end
    write_register(ADDR_CTRL, CTRL_TRACK_EN, "reference");
    run_burst(lost_burst + 1, 1'b0, 0, free_report, reports, drops);
    if (reports != 1 || free_report !== with_track_bits(bypass_report, REPORT_LOADED) || drops != 0) begin
      fail($sformatf("reference: case %0d without a track gave %0d reports, last %h, bypassed %h", lost_burst + 1,
                     reports, free_report, bypass_report));
    end
    read_register(ADDR_IRQ_STATUS, value, "reference");
    if (value !== 32'd0 || irq_level !== 1'b0) begin
      fail($sformatf("reference: IRQ_STATUS %h irq_level %b after TRACK_EN 0", value, irq_level));
    end

    // ------------------------------------------------------------------------
    // Sweep of the TRACK_EN fall from before the track step to after the
    // report
    // ------------------------------------------------------------------------

    sweep_bounds(first_offset, last_offset);
    for (int k = first_offset; k <= last_offset; k++) begin
      string trial;
      bit    lost;
      bit    bypass;
      trial = $sformatf("offset %0d", k - track_first);

      build_track(first_burst, lost_burst, trial);
      run_burst(lost_burst, 1'b1, k, report, reports, drops);
      lost   = report[71];
      bypass = report[72];

      // One report of the same fix. A fix that reaches the track step with
      // TRACK_EN high completes with its track, lost and loaded; one that
      // reaches it with TRACK_EN low is reported raw.
      if (reports != 1) begin
        fail($sformatf("%s: %0d reports", trial, reports));
      end
      if (report !== with_track_bits(lost_report, report[79:64] & REPORT_TRACK)) begin
        fail($sformatf("%s: report %h, reference %h apart from the tracker bits", trial, report, lost_report));
      end
      if (lost ? !report[70] : report[70]) begin
        fail($sformatf("%s: report status %h, LOADED differs from LOST", trial, report[79:64]));
      end
      if (!lost && !bypass) begin
        fail($sformatf("%s: report status %h, neither lost nor bypassed", trial, report[79:64]));
      end
      if (drops != int'(lost)) begin
        fail($sformatf("%s: %0d track drops with report LOST %b", trial, drops, lost));
      end

      // TRACK_EN low at the report marks it bypassed
      if (bypass != (k < report_step)) begin
        fail($sformatf("%s: BYPASS %b with the report at offset %0d", trial, bypass, report_step - track_first));
      end

      // LOST in IRQ_STATUS exactly with the report's LOST bit
      read_register(ADDR_IRQ_STATUS, value, trial);
      if (value !== (lost ? IRQ_LOST : 32'd0) || irq_level !== lost) begin
        fail($sformatf("%s: IRQ_STATUS %h irq_level %b with report LOST %b", trial, value, irq_level, lost));
      end

      // No track held, and later reports raw until TRACK_EN is set again
      read_register(ADDR_STATUS, value, trial);
      if ((value & STATUS_TRACKING) != 0) begin
        fail($sformatf("%s: STATUS %h, track held with TRACK_EN low", trial, value));
      end
      run_burst(lost_burst + 1, 1'b0, 0, next_report, reports, drops);
      if (reports != 1 || next_report !== bypass_report || drops != 0) begin
        fail($sformatf("%s: next report %h with TRACK_EN low, expected %h", trial, next_report, bypass_report));
      end
      sweep_clear = 1'b0;
      run_burst(lost_burst + 1, 1'b0, 0, next_report, reports, drops);
      if (reports != 1 || next_report !== free_report || drops != 0) begin
        fail($sformatf("%s: next report %h with TRACK_EN high again, expected %h", trial, next_report, free_report));
      end
      read_register(ADDR_IRQ_STATUS, value, trial);
      if (value !== (lost ? IRQ_LOST : 32'd0)) begin
        fail($sformatf("%s: IRQ_STATUS %h after the next bursts, report LOST %b", trial, value, lost));
      end

      // Where the order is fixed
      if (k < track_first && lost) begin
        fail($sformatf("%s: before the track step, LOST set", trial));
      end
      if (k > track_last && !lost) begin
        fail($sformatf("%s: after the track step, LOST not set", trial));
      end
      lost_set[k - first_offset]   = lost;
      bypass_set[k - first_offset] = bypass;
    end

    // Outcome by offset
    print_runs("LOST", lost_set, first_offset - track_first, last_offset - first_offset + 1);
    print_runs("BYPASS", bypass_set, first_offset - track_first, last_offset - first_offset + 1);
    if (lost_set[0] || !lost_set[last_offset - first_offset]
        || !bypass_set[0] || bypass_set[last_offset - first_offset]) begin
      fail("the sweep does not cross the track step and the report");
    end

    finish_run();
  end

endmodule
