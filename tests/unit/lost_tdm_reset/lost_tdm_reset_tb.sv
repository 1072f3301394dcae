// ============================================================================
// lost_tdm_reset_tb.sv : LOST and irq across a TDM reset alone
// ============================================================================

`timescale 1ns/1ps

module lost_tdm_reset_tb;

`define UNIT_BLOCK
`define UNIT_WATCHDOG 2ms
`include "unit_harness.svh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // LOST events are placed in core cycles from the one in which tdm_rst_n
  // falls, from before the reset to after the stream restart. The reset
  // falls LEAD_CYCLES core edges after the start of each trial.
  localparam int FIRST_EVENT  = -3;
  localparam int LAST_EVENT   = 56;
  localparam int LEAD_CYCLES  = 1 - FIRST_EVENT;
  localparam int RESET_PHASES = 4;

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          restart_cycle;
    bit          seen_down;
    bit          seen_up;

    // All resets, then the stream runs
    start_block();
    write_register(ADDR_IRQ_STATUS, 32'h1E, "start");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "start");
    write_register(ADDR_IRQ_ENABLE, IRQ_LOST, "start");
    if (irq !== 1'b0) begin
      fail("start: irq high with nothing pending");
    end

    // LOST set and enabled raises irq
    pulse_drop();
    #(IRQ_DELAY);
    if (irq !== 1'b1) begin
      fail("start: irq not high after the loss");
    end
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "start");

    // ------------------------------------------------------------------------
    // LOST held across the TDM reset, with the reset at several points of a
    // frame. irq stays high in every pclk cycle, and register reads during
    // the reset see LOST set and the stream stop and restart.
    // ------------------------------------------------------------------------

    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      string trial;
      trial = $sformatf("LOST held, reset at bit %0d", 37 * phase);
      irq_wrong = 0;
      irq_high       = 1'b1;
      wait (bit_position == 37 * phase);
      fork
        tdm_reset();
      join_none
      seen_down = 1'b0;
      seen_up   = 1'b0;
      for (int reads = 0; reads < LIVE_TIMEOUT && !seen_up; reads++) begin
        read_register(ADDR_STATUS, value, trial);
        if ((value & STATUS_LIVE) == 0) begin
          seen_down = 1'b1;
        end else if (seen_down) begin
          seen_up = 1'b1;
        end
        read_register(ADDR_IRQ_STATUS, value, trial);
        if ((value & ~IRQ_RESTART) !== IRQ_LOST) begin
          fail($sformatf("%s: IRQ_STATUS %h during the reset", trial, value));
        end
      end
      if (!seen_down || !seen_up) begin
        fail($sformatf("%s: STATUS.LIVE seen low %b and high again %b", trial, seen_down, seen_up));
      end
      expect_register(ADDR_IRQ_STATUS, IRQ_LOST | IRQ_RESTART, trial);
      expect_register(ADDR_IRQ_ENABLE, IRQ_LOST, trial);
      write_register(ADDR_IRQ_STATUS, IRQ_RESTART, trial);
      expect_register(ADDR_IRQ_STATUS, IRQ_LOST, trial);
      irq_high = 1'b0;
      if (irq_wrong != 0) begin
        fail($sformatf("%s: irq low in %0d pclk cycles", trial, irq_wrong));
      end
    end

    // ------------------------------------------------------------------------
    // LOST cleared, then an event in each core cycle from before the TDM
    // reset to after the stream restart. It sets LOST and raises irq.
    // ------------------------------------------------------------------------

    restart_cycle = -1;
    for (int k = FIRST_EVENT; k <= LAST_EVENT; k++) begin
      string trial;
      int    count;
      trial = $sformatf("event at core cycle %0d of the reset", k);
      write_register(ADDR_IRQ_STATUS, IRQ_LOST | IRQ_RESTART, trial);
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high after the clear", trial));
      end
      expect_register(ADDR_IRQ_STATUS, 32'd0, trial);
      @(posedge core_clk);
      fork
        begin
          repeat (LEAD_CYCLES) @(posedge core_clk);
          #3;
          tdm_reset();
        end
        begin
          repeat (LEAD_CYCLES - 1 + k) @(posedge core_clk);
          pulse_drop();
          #(IRQ_DELAY);
          if (irq !== 1'b1) begin
            fail($sformatf("%s: irq not high %0.1f ns after the event", trial, IRQ_DELAY));
          end
          irq_wrong = 0;
          irq_high       = 1'b1;
        end
        begin
          count = -LEAD_CYCLES - 1;
          do begin
            @(negedge core_clk);
            count++;
          end while (dut.stream_restart !== 1'b1 && count < 4 * LAST_EVENT);
          if (restart_cycle < 0) begin
            restart_cycle = count;
          end
        end
      join
      wait_live(trial);
      expect_register(ADDR_IRQ_STATUS, IRQ_LOST | IRQ_RESTART, trial);
      irq_high = 1'b0;
      if (irq_wrong != 0) begin
        fail($sformatf("%s: irq low in %0d pclk cycles after the event", trial, irq_wrong));
      end
    end
    $display("events from core cycle %0d to %0d of the TDM reset, stream restart in cycle %0d", FIRST_EVENT,
             LAST_EVENT, restart_cycle);
    if (restart_cycle < 0 || restart_cycle + 4 > LAST_EVENT) begin
      fail("the events do not reach past the stream restart");
    end

    finish_run();
  end

endmodule
