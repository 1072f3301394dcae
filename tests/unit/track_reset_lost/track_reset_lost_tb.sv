// ============================================================================
// track_reset_lost_tb.sv : TRACK_RESET swept across the tracker's LOST step
// ============================================================================

`timescale 1ns/1ps

module track_reset_lost_tb;

`define UNIT_CORE
`define UNIT_SOLVER
`define UNIT_REGS
`define UNIT_TRACK
`define UNIT_WATCHDOG 100ms
`include "unit_harness.svh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic sweep_reset = 1'b0;

  // The sweep's pulse joins the register unit's TRACK_RESET strobe
  assign track_reset  = ctrl_track_reset | sweep_reset;
  assign track_enable = ctrl_track_enable;

  task automatic sweep_cycle(input bit hit);
    sweep_reset = hit;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int first_burst;
  int lost_burst;

  initial begin
    logic [95:0]  lost_report;
    logic [95:0]  held_report;
    logic [95:0]  free_report;
    logic [95:0]  report;
    logic [95:0]  next_report;
    logic [31:0]  value;
    int           reports;
    int           drops;
    int           first_offset;
    int           last_offset;
    bit           lost_set [MAX_OFFSETS];
    bit           held_set [MAX_OFFSETS];

    load_cases("tests/cases/solver/");

    // First burst whose model report has LOST, the bursts since the last
    // track or core reset that build its track, and the burst after it,
    // which the model filters by the track loaded from the lost fix
    find_lost_burst(first_burst, lost_burst);
    if (lost_burst < 0 || lost_burst == first_burst || case_words[lost_burst + 1][223:216] != OP_BURST
        || (case_words[lost_burst + 1][79:64] & REPORT_LOADED) != 0) begin
      fail("the solver cases hold no held track, lost burst and filtered burst in a row");
      finish_run();
    end

    // Reference solve without TRACK_RESET, against the model
    build_track(first_burst, lost_burst, "reference");
    trace_burst(lost_burst, lost_report, reports, drops);
    if (reports != 1 || lost_report !== case_words[lost_burst][95:0] || drops != 1) begin
      fail($sformatf("reference: lost case gave %0d reports, last %h, model %h, %0d drops", reports, lost_report,
                     case_words[lost_burst][95:0], drops));
    end
    read_register(ADDR_IRQ_STATUS, value, "reference");
    if (value !== IRQ_LOST || irq_level !== 1'b1) begin
      fail($sformatf("reference: IRQ_STATUS %h irq_level %b after the loss", value, irq_level));
    end
    if (!(track_first > 0 && track_first <= track_last && track_last < lost_step && lost_step < load_step
          && load_step < report_step)) begin
      fail($sformatf("reference: steps out of order, track %0d to %0d, LOST %0d, load %0d, report %0d",
                     track_first, track_last, lost_step, load_step, report_step));
    end
    $display("reference: track step %0d to %0d cycles after the pick, then LOST step %0d, load %0d and report %0d",
             track_first, track_last, lost_step - track_first, load_step - track_first, report_step - track_first);
    run_burst(lost_burst + 1, 1'b0, 0, held_report, reports, drops);
    if (reports != 1 || held_report !== case_words[lost_burst + 1][95:0]) begin
      fail($sformatf("reference: case %0d gave %h, model %h", lost_burst + 1, held_report,
                     case_words[lost_burst + 1][95:0]));
    end

    // A TRACK_RESET write drops the track without setting LOST. The same
    // burst then starts afresh and is loaded.
    write_register(ADDR_IRQ_STATUS, IRQ_LOST, "reference");
    write_register(ADDR_CTRL, CTRL_TRACK_EN | CTRL_TRACK_RESET, "reference");
    read_register(ADDR_STATUS, value, "reference");
    if ((value & STATUS_TRACKING) != 0) begin
      fail($sformatf("reference: STATUS %h, track held after TRACK_RESET", value));
    end
    read_register(ADDR_IRQ_STATUS, value, "reference");
    if (value !== 32'd0 || irq_level !== 1'b0) begin
      fail($sformatf("reference: IRQ_STATUS %h irq_level %b after TRACK_RESET", value, irq_level));
    end
    run_burst(lost_burst + 1, 1'b0, 0, free_report, reports, drops);
    if (reports != 1 || (free_report[79:64] & (REPORT_LOADED | REPORT_LOST)) != REPORT_LOADED || drops != 0) begin
      fail($sformatf("reference: case %0d without a track gave %0d reports, last %h, %0d drops", lost_burst + 1,
                     reports, free_report, drops));
    end
    if (free_report === held_report) begin
      fail("reference: the next report does not tell a held track from none");
    end

    // Sweep
    sweep_bounds(first_offset, last_offset);
    for (int k = first_offset; k <= last_offset; k++) begin
      string trial;
      bit    lost;
      bit    held;
      trial = $sformatf("offset %0d", k - track_first);

      build_track(first_burst, lost_burst, trial);
      run_burst(lost_burst, 1'b1, k, report, reports, drops);
      lost = report[71];

      // One report, the fix loaded either way, LOST as its status bit
      if (reports != 1) begin
        fail($sformatf("%s: %0d reports", trial, reports));
      end
      if ({report[95:72], report[70:0]} !== {lost_report[95:72], lost_report[70:0]}) begin
        fail($sformatf("%s: report %h, reference %h apart from LOST", trial, report, lost_report));
      end
      if (drops != int'(lost)) begin
        fail($sformatf("%s: %0d track drops with report LOST %b", trial, drops, lost));
      end
      read_register(ADDR_IRQ_STATUS, value, trial);
      if (value !== (lost ? IRQ_LOST : 32'd0) || irq_level !== lost) begin
        fail($sformatf("%s: IRQ_STATUS %h irq_level %b with report LOST %b", trial, value, irq_level, lost));
      end

      // Track after the report: none, or this report's fix
      read_register(ADDR_STATUS, value, trial);
      held = (value & STATUS_TRACKING) != 0;
      run_burst(lost_burst + 1, 1'b0, 0, next_report, reports, drops);
      if (reports != 1 || (next_report !== (held ? held_report : free_report))) begin
        fail($sformatf("%s: next report %h with the track held %b, expected %h", trial, next_report, held,
                       held ? held_report : free_report));
      end

      // Where the order is fixed
      if (k < track_first && (lost || !held)) begin
        fail($sformatf("%s: before the track step, LOST %b held %b", trial, lost, held));
      end
      if (k > track_last && !lost) begin
        fail($sformatf("%s: after the track step, LOST not set", trial));
      end
      if (k >= report_step && held) begin
        fail($sformatf("%s: track held after a TRACK_RESET after the report", trial));
      end
      lost_set[k - first_offset] = lost;
      held_set[k - first_offset] = held;
    end

    // Outcome by offset
    print_runs("LOST", lost_set, first_offset - track_first, last_offset - first_offset + 1);
    print_runs("track held", held_set, first_offset - track_first, last_offset - first_offset + 1);
    if (lost_set[0] || !lost_set[last_offset - first_offset]
        || !held_set[0] || held_set[last_offset - first_offset]) begin
      fail("the sweep does not cross the track step and the report");
    end

    finish_run();
  end

endmodule
