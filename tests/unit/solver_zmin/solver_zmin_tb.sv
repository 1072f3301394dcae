// ============================================================================
// solver_zmin_tb.sv : solver z limit at the start point and after a solve
// ============================================================================

`timescale 1ns/1ps

module solver_zmin_tb;

`define UNIT_CORE
`define UNIT_SOLVER
`define UNIT_WATCHDOG 100ms
`include "unit_harness.svh"

  localparam int RESET_CYCLES = 4;

  // The tracker runs throughout
  assign track_enable = 1'b1;
  assign track_reset  = 1'b0;

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // A held track forms its prediction and residual on each axis before it
  // can load a lost fix, six multiply-accumulate steps of four issue cycles
  // at least. ZMIN is read only at the start point and in the iterations,
  // so a value written this many cycles or fewer before the report must not
  // change it.
  localparam int LATE_CYCLES = 24;

  // Start points below the limit, as offsets from ZMIN and as values
  localparam int START_BELOW = 4;

  // ==========================================================================
  // Reset and bursts
  // ==========================================================================

  task automatic solver_reset();
    core_reset(RESET_CYCLES);
    @(negedge clk);
    if (!pick_ready || busy || tracking || rep_valid) begin
      fail("solver not idle after reset");
    end
  endtask

  // A burst is offered at a falling edge and counted from the next. With
  // change_at 0 or more, cfg_zmin takes new_zmin at that count and keeps it
  // until the report. cycles is the count at which the report was seen.
  task automatic run_burst(input logic [223:0] word, input int change_at, input logic [15:0] new_zmin,
                           output logic [95:0] report, output int reports, output int cycles);
    logic [15:0] old_zmin;
    int          count;
    old_zmin = cfg_zmin;
    report   = 'x;
    reports  = 0;
    cycles   = -1;
    offer_burst(word);
    if (!busy) begin
      fail("burst not taken");
      return;
    end
    count = 0;
    forever begin
      if (count == change_at) begin
        cfg_zmin = new_zmin;
      end
      if (rep_valid) begin
        report = report_word;
        reports++;
        cycles = count;
      end
      if (!busy || count >= SOLVE_LIMIT) begin
        break;
      end
      @(negedge clk);
      count++;
    end
    if (count >= SOLVE_LIMIT) begin
      fail($sformatf("solve not finished in %0d cycles", SOLVE_LIMIT));
    end

    // One report, one cycle long
    repeat (3) begin
      @(negedge clk);
      if (rep_valid) begin
        reports++;
      end
    end
    cfg_zmin = old_zmin;
  endtask

  task automatic model_burst(input int number, input string label);
    logic [95:0] report;
    int          reports;
    int          cycles;
    run_burst(case_words[number], -1, 16'd0, report, reports, cycles);
    if (reports != 1 || report !== case_words[number][95:0]) begin
      fail($sformatf("%s: case %0d gave %0d reports, last %h, model %h", label, number, reports, report,
                     case_words[number][95:0]));
    end
  endtask

  function automatic logic signed [15:0] report_z(input logic [95:0] report);
    return report[47:32];
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    logic signed [15:0] zmin;
    logic signed [15:0] start_z;
    logic signed [15:0] late_zmin;
    logic signed [15:0] starts [START_BELOW];
    logic [95:0]        reference;
    logic [95:0]        report;
    logic [95:0]        expected;
    logic [223:0]       word;
    int                 reports;
    int                 cycles;
    int                 first_burst;
    int                 lost_burst;
    int                 first_fixes [2];
    int                 skipped_burst;
    int                 late_trials;
    bit                 after_reset;

    load_cases("tests/cases/solver/");
    zmin          = cfg_zmin;
    start_z       = cfg_start_z;
    starts        = '{zmin - 16'sd1, 16'sd0, -zmin, -16'sh8000};
    if (zmin <= 16'sd0 || start_z <= zmin) begin
      fail($sformatf("the cases need 0 < ZMIN < z0, given ZMIN %0d z0 %0d", zmin, start_z));
    end

    // ------------------------------------------------------------------------
    // Bursts of the cases: the first two after a core reset, the first one
    // with too few microphones, and a lost track after a track reset
    // ------------------------------------------------------------------------

    first_fixes   = '{-1, -1};
    skipped_burst = -1;
    first_burst   = 0;
    lost_burst    = -1;
    after_reset   = 1'b1;
    for (int i = 0; i < MAX_CASES && case_words[i][223:216] != OP_END; i++) begin
      word = case_words[i];
      if (word[223:216] == OP_BURST) begin
        if (after_reset && first_fixes[1] < 0) begin
          first_fixes[first_fixes[0] < 0 ? 0 : 1] = i;
        end
        after_reset = 1'b0;
        if (skipped_burst < 0 && (!word[208] || $countones(word[213:209]) < 2)) begin
          skipped_burst = i;
        end
        if (lost_burst < 0 && (word[79:64] & REPORT_LOST) != 0) begin
          lost_burst = i;
        end
      end else begin
        after_reset = after_reset || word[223:216] == OP_RESET;
        if (lost_burst < 0) begin
          first_burst = i + 1;
        end
      end
    end
    if (first_fixes[1] < 0 || skipped_burst < 0 || lost_burst <= first_burst) begin
      fail($sformatf("the cases lack a burst: first fixes %0d %0d, skipped %0d, lost %0d after %0d",
                     first_fixes[0], first_fixes[1], skipped_burst, lost_burst, first_burst));
      finish_run();
    end
    $display("first fixes %0d and %0d, skipped solve %0d, track from %0d lost at %0d", first_fixes[0],
             first_fixes[1], skipped_burst, first_burst, lost_burst);

    // ------------------------------------------------------------------------
    // Start point below ZMIN: the solve runs exactly as from ZMIN
    // ------------------------------------------------------------------------

    foreach (first_fixes[f]) begin
      string label;
      label = $sformatf("case %0d", first_fixes[f]);
      solver_reset();
      model_burst(first_fixes[f], label);

      cfg_start_z = zmin;
      solver_reset();
      run_burst(case_words[first_fixes[f]], -1, 16'd0, reference, reports, cycles);
      if (reports != 1 || report_z(reference) < zmin) begin
        fail($sformatf("%s from z0 = ZMIN: %0d reports, last %h", label, reports, reference));
      end
      for (int s = 0; s < START_BELOW; s++) begin
        cfg_start_z = starts[s];
        solver_reset();
        run_burst(case_words[first_fixes[f]], -1, 16'd0, report, reports, cycles);
        if (reports != 1 || report !== reference) begin
          fail($sformatf("%s from z0 = %0d below ZMIN %0d: %0d reports, last %h, from ZMIN %h", label, starts[s],
                         zmin, reports, report, reference));
        end
      end
      cfg_start_z = start_z;
    end

    // ------------------------------------------------------------------------
    // A skipped solve reports its start point, with z raised to ZMIN
    // ------------------------------------------------------------------------

    word = case_words[skipped_burst];
    for (int s = -1; s < START_BELOW; s++) begin
      logic signed [15:0] z0;
      z0          = s < 0 ? start_z : starts[s];
      cfg_start_z = z0;
      solver_reset();
      run_burst(word, -1, 16'd0, report, reports, cycles);
      expected = {word[207:192], ~word[213:208], REPORT_FAILED[9:0], 16'd0, z0 < zmin ? zmin : z0, cfg_start_y,
                  cfg_start_x};
      if (reports != 1 || report !== expected) begin
        fail($sformatf("skipped solve from z0 = %0d: %0d reports, last %h, expected %h", z0, reports, report,
                       expected));
      end
    end
    cfg_start_z = start_z;

    // ------------------------------------------------------------------------
    // ZMIN raised above the fix while the tracker runs: the fix, the track
    // step and the report stay as they were
    // ------------------------------------------------------------------------

    late_trials = 0;
    for (int burst = lost_burst - 1; burst <= lost_burst; burst++) begin
      string label;
      int    report_cycle;
      label = $sformatf("case %0d", burst);
      solver_reset();
      for (int i = first_burst; i < burst; i++) begin
        model_burst(i, label);
      end
      run_burst(case_words[burst], -1, 16'd0, reference, reports, report_cycle);
      if (reports != 1 || reference !== case_words[burst][95:0] || report_cycle <= LATE_CYCLES) begin
        fail($sformatf("%s: %0d reports after %0d cycles, last %h, model %h", label, reports, report_cycle,
                       reference, case_words[burst][95:0]));
        continue;
      end
      late_zmin = report_z(reference) + 16'sd256;
      for (int k = 1; k <= LATE_CYCLES; k++) begin
        solver_reset();
        for (int i = first_burst; i < burst; i++) begin
          model_burst(i, label);
        end
        run_burst(case_words[burst], report_cycle - k, late_zmin, report, reports, cycles);
        late_trials++;
        if (reports != 1 || report !== reference || cycles != report_cycle) begin
          fail($sformatf("%s, ZMIN %0d from %0d cycles before the report: %0d reports after %0d cycles, last %h, reference %h",
                         label, late_zmin, k, reports, cycles, report, reference));
        end
      end
      $display("%s: report %0d cycles after the pick, ZMIN raised to %0d in each of the last %0d", label,
               report_cycle, late_zmin, LATE_CYCLES);
    end

    $display("%0d trials with ZMIN raised late", late_trials);
    finish_run();
  end

endmodule
