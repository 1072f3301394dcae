// ============================================================================
// solver_tb.sv : solver and tracker reports against the model
// ============================================================================

`timescale 1ns / 1ps

module solver_tb;

`define UNIT_CORE
`define UNIT_SOLVER
`include "unit_harness.svh"

  localparam int ABORT_CYCLES = 700;

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  int report_count;

  always @(posedge clk) begin
    if (rst_n && rep_valid) begin
      report_count <= report_count + 1;
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  int bursts;
  int most_cycles;

  task automatic check_known(input string where);
    if ($isunknown({pick_ready, busy, tracking, rep_valid, report_word})) begin
      fail($sformatf("unknown output %s", where));
    end
  endtask

  task automatic run_burst(input int number, input logic [223:0] word);
    int          cycles;
    logic [95:0] expected;

    expected = word[95:0];
    cycles   = 0;
    offer_burst(word);
    if (pick_ready || !busy) begin
      fail($sformatf("case %0d: burst not taken", number));
    end
    while (!rep_valid && cycles < SOLVE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!rep_valid) begin
      fail($sformatf("case %0d: no report", number));
      return;
    end
    check_known($sformatf("at case %0d", number));
    if (report_word !== expected) begin
      fail($sformatf("case %0d: report %h, model %h", number, report_word, expected));
    end
    if (cycles > most_cycles) begin
      most_cycles = cycles;
    end
    bursts++;
    @(negedge clk);
    if (rep_valid) begin
      fail($sformatf("case %0d: report longer than one cycle", number));
    end
  endtask

  // Reset held for four cycles, then known outputs and an idle solver
  task automatic pulse_reset(input int number);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check_known($sformatf("in reset at case %0d", number));
    rst_n = 1'b1;
    @(negedge clk);
    check_known($sformatf("after reset at case %0d", number));
    if (!pick_ready || busy || tracking || rep_valid) begin
      fail($sformatf("case %0d: state after reset", number));
    end
  endtask

  // A burst cut short by a reset gives no report
  task automatic abort_burst(input int number, input logic [223:0] word);
    offer_burst(word);
    repeat (ABORT_CYCLES) begin
      @(negedge clk);
      if (rep_valid) begin
        fail($sformatf("case %0d: report before the reset", number));
      end
    end
    pulse_reset(number);
  endtask

  initial begin
    string cases;
    int    count;

    cases = "tests/cases/solver/";
    void'($value$plusargs("cases=%s", cases));
    load_cases(cases);

    bursts       = 0;
    most_cycles  = 0;
    report_count = 0;
    pick_valid   = 1'b0;
    pick_arrival = '0;
    pick_found   = '0;
    pick_lag     = '0;
    track_enable = 1'b1;
    track_reset  = 1'b0;
    rst_n        = 1'b0;

    // Reset
    repeat (4) @(negedge clk);
    check_known("in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check_known("after reset");
    if (!pick_ready || busy || tracking) begin
      fail("state after reset");
    end

    // Records in order
    count = 0;
    while (count < MAX_CASES && case_words[count][223:216] != OP_END) begin
      case (case_words[count][223:216])
        OP_BURST: begin
          run_burst(count, case_words[count]);
        end
        OP_TRACK_RESET: begin
          track_reset = 1'b1;
          @(negedge clk);
          track_reset = 1'b0;
          if (tracking) begin
            fail($sformatf("case %0d: track held after reset pulse", count));
          end
        end
        OP_TRACK_ENABLE: begin
          track_enable = case_words[count][208];
          @(negedge clk);
        end
        OP_RESET: begin
          pulse_reset(count);
        end
        OP_ABORT: begin
          abort_burst(count, case_words[count]);
        end
        default: begin
          fail($sformatf("case %0d: unknown record", count));
        end
      endcase
      count++;
    end

    repeat (4) @(negedge clk);
    if (report_count != bursts || bursts == 0) begin
      fail($sformatf("%0d reports for %0d bursts", report_count, bursts));
    end
    $display("bursts %0d, longest solve %0d cycles", bursts, most_cycles);
    finish_run();
  end

endmodule
