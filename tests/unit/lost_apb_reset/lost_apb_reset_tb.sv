// ============================================================================
// lost_apb_reset_tb.sv : LOST and irq across an APB reset alone
// ============================================================================

`timescale 1ns/1ps

module lost_apb_reset_tb;

`define UNIT_BLOCK
`define UNIT_WATCHDOG 2ms
`include "unit_harness.svh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // presetn falls in each pclk cycle of a read, counted from its setup
  // phase, up to LAST_CUT. LOST events are placed in core cycles from the
  // one in which presetn falls, FIRST_EVENT to LAST_EVENT, and presetn falls
  // LEAD_CYCLES core edges after the start of each trial.
  localparam int LAST_CUT     = 8;
  localparam int FIRST_EVENT  = -2;
  localparam int LAST_EVENT   = 12;
  localparam int LEAD_CYCLES  = 1 - FIRST_EVENT;

  // irq follows the core again on the fifth pclk edge after presetn rises:
  // the slave leaves reset on the second, and irq takes three more.
  localparam int IRQ_EDGE = 5;

  // ==========================================================================
  // irq after presetn
  // ==========================================================================

  // irq after presetn rises: 0 up to the edge before IRQ_EDGE, then 1
  task automatic check_irq_after_reset(input string label);
    for (int edge_count = 1; edge_count <= IRQ_EDGE; edge_count++) begin
      @(posedge pclk);
      #1;
      if (irq !== (edge_count == IRQ_EDGE)) begin
        fail($sformatf("%s: irq %b after pclk edge %0d from the end of presetn", label, irq, edge_count));
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int cut_reads = 0;

  initial begin
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          aborted;

    // All resets, then the stream runs
    start_block();
    write_register(ADDR_IRQ_STATUS, 32'h1E, "start");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "start");
    write_register(ADDR_IRQ_ENABLE, IRQ_LOST, "start");
    if (irq !== 1'b0) begin
      fail("start: irq high with nothing pending");
    end

    // ------------------------------------------------------------------------
    // LOST set and enabled, presetn cutting a read of IRQ_STATUS in each
    // of its cycles. The first access after presetn is a read or a clear.
    // ------------------------------------------------------------------------

    for (int first = 0; first < 2; first++) begin
      for (int cut = 0; cut <= LAST_CUT; cut++) begin
        string trial;
        trial = $sformatf("%s first, presetn in cycle %0d of a read", first == 0 ? "read" : "clear", cut + 1);

        // LOST set
        if (irq !== 1'b1) begin
          pulse_drop();
          #(IRQ_DELAY);
        end
        if (irq !== 1'b1) begin
          fail($sformatf("%s: irq low before the reset", trial));
        end

        // Read cut by presetn, which ends 80 ns later
        fork
          begin
            apb(1'b0, ADDR_IRQ_STATUS, 32'd0, value, error, cycles, aborted);
            cut_reads += int'(aborted);
            if (!aborted && (error !== 1'b0 || value !== IRQ_LOST)) begin
              fail($sformatf("%s: read before the reset gave %h pslverr %b", trial, value, error));
            end
          end
          begin
            @(posedge pclk);
            repeat (cut) @(posedge pclk);
            #5;
            apb_reset();
          end
        join

        // First access in the first cycle after presetn rises
        fork
          check_irq_after_reset(trial);
          begin
            if (first == 0) begin
              apb(1'b0, ADDR_IRQ_STATUS, 32'd0, value, error, cycles, aborted);
              if (aborted || error !== 1'b0 || value !== IRQ_LOST) begin
                fail($sformatf("%s: first read gave %h pslverr %b cut short %b", trial, value, error, aborted));
              end
            end else begin
              apb(1'b1, ADDR_IRQ_STATUS, IRQ_LOST, value, error, cycles, aborted);
              if (aborted || error !== 1'b0) begin
                fail($sformatf("%s: first write gave pslverr %b cut short %b", trial, error, aborted));
              end
            end
            count_first(cycles, trial);
          end
        join

        // A clear has reached irq when it completes
        if (irq !== (first == 0)) begin
          fail($sformatf("%s: irq %b after the first transfer", trial, irq));
        end
        expect_register(ADDR_IRQ_STATUS, first == 0 ? IRQ_LOST : 32'd0, trial);
        expect_register(ADDR_IRQ_ENABLE, IRQ_LOST, trial);
      end
    end

    // ------------------------------------------------------------------------
    // LOST cleared, then an event in each core cycle from before presetn
    // falls to after it rises. LOST is set, and the first read shows it.
    // ------------------------------------------------------------------------

    for (int k = FIRST_EVENT; k <= LAST_EVENT; k++) begin
      string trial;
      trial = $sformatf("event in core cycle %0d of presetn", k);
      write_register(ADDR_IRQ_STATUS, IRQ_LOST, trial);
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high after the clear", trial));
      end
      @(posedge core_clk);
      fork
        begin
          repeat (LEAD_CYCLES) @(posedge core_clk);
          #3;
          apb_reset();
          apb(1'b0, ADDR_IRQ_STATUS, 32'd0, value, error, cycles, aborted);
          if (aborted || error !== 1'b0 || value !== IRQ_LOST) begin
            fail($sformatf("%s: first read gave %h pslverr %b cut short %b", trial, value, error, aborted));
          end
          count_first(cycles, trial);
        end
        begin
          repeat (LEAD_CYCLES - 1 + k) @(posedge core_clk);
          pulse_drop();
        end
      join
      if (irq !== 1'b1) begin
        fail($sformatf("%s: irq low after the first read", trial));
      end
    end

    $display("presetn in cycles 1 to %0d of a read, %0d of %0d reads cut short", LAST_CUT + 1, cut_reads,
             2 * (LAST_CUT + 1));
    $display("events in core cycles %0d to %0d of presetn", FIRST_EVENT, LAST_EVENT);
    $display("%0d pclk cycles in reset, first transfers after it took %0d to %0d cycles", reset_cycles,
             first_fewest, first_most);

    finish_run();
  end

endmodule
