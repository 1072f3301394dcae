// ============================================================================
// scan_check_tb.sv : shift mode flush through all eight chains
// ============================================================================

`timescale 1ns / 1ps

module scan_check_tb;

  // Chain lengths from the chain list of the layout under test
  `include "chains.svh"

  // ==========================================================================
  // Timing and pattern layout
  // ==========================================================================

  localparam real PERIOD     = 50.0;
  localparam real TIME_LIMIT = 1.0e6;

  // The sequence on each scan_in, in shift cycles: a 0011 flush, zeros, a
  // walking one (eight cycles later on each chain), zeros, then a
  // pseudo-random tail that differs between chains.
  localparam int SPAN        = LONGEST_CHAIN + 16;
  localparam int ZEROS_START = SPAN;
  localparam int ONE_START   = 2 * SPAN;
  localparam int ONE_STEP    = 8;
  localparam int TAIL_START  = 3 * SPAN + ONE_STEP * CHAINS;
  localparam int CYCLES      = TAIL_START + 2 * SPAN;
  localparam int REPORTED    = 4;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic scan_clk = 1'b0;

  initial begin
    forever #(PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  springsnail_upt dut (
    .core_clk   (scan_clk),
    .core_rst_n (1'b1),
    .tdm_bclk   (scan_clk),
    .tdm_rst_n  (1'b1),
    .tdm_fsync  (1'b0),
    .tdm_sdata  (2'b00),
    .pclk       (scan_clk),
    .presetn    (1'b1),
    .paddr      (12'h000),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'h0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(TIME_LIMIT);
    $error("FAIL time limit at %t", $realtime);
    $finish;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;

      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < ZEROS_START) begin
          sent[chain][cycle] = ((cycle + chain) / 2) % 2 == 1;
        end else if (cycle < TAIL_START) begin
          sent[chain][cycle] = cycle == ONE_START + ONE_STEP * chain;
        end else begin
          sent[chain][cycle] = lfsr[0];
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is read at the falling edge, half a period
  // away from the shifting edge. seen[c][k] is scan_out after rising edge k.
  task automatic shift();
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        if (cycle < CYCLES) begin
          scan_in[chain] = sent[chain][cycle];
        end
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  // The walking one leaves a chain of N flops N - 1 samples after it enters
  function automatic int measured_length(input int chain);
    int start;

    start = ONE_START + ONE_STEP * chain;
    for (int cycle = start; cycle < TAIL_START; cycle++) begin
      if (seen[chain][cycle] !== 1'b0) begin
        return seen[chain][cycle] === 1'b1 ? cycle - start + 1 : -1;
      end
    end
    return 0;
  endfunction

  task automatic check_chain(input int chain);
    int length;
    int wrong;
    int compared;

    length = measured_length(chain);
    if (length != CHAIN_FLOPS[chain]) begin
      if (length < 0) begin
        $display("FAIL chain %0d: scan_out unknown before the walking one arrived", chain);
      end else if (length == 0) begin
        $display("FAIL chain %0d: the walking one did not arrive", chain);
      end else begin
        $display("FAIL chain %0d: %0d cycles measured, %0d flops listed", chain, length, CHAIN_FLOPS[chain]);
      end
      failures++;
    end

    wrong    = 0;
    compared = 0;
    for (int cycle = CHAIN_FLOPS[chain] - 1; cycle < CYCLES; cycle++) begin
      logic expected;

      expected = sent[chain][cycle - CHAIN_FLOPS[chain] + 1];
      compared++;
      if (seen[chain][cycle] !== expected) begin
        if (wrong < REPORTED) begin
          $display("FAIL chain %0d: shift cycle %0d, scan_out %b, expected %b",
                   chain, cycle, seen[chain][cycle], expected);
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      $display("FAIL chain %0d: %0d of %0d bits wrong", chain, wrong, compared);
      failures++;
    end

    $display("chain %0d: %0d flops, %0d lockup latches, %0d cycles measured, %0d bits compared, %0d wrong",
             chain, CHAIN_FLOPS[chain], CHAIN_LOCKUPS[chain], length, compared, wrong);
  endtask

  initial begin
    #1;
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (failures > 0) begin
      $error("FAIL %0d chain checks", failures);
      $finish;
    end
    $display("PASS");
    $finish;
  end

endmodule
