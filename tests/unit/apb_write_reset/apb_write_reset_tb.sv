// ============================================================================
// apb_write_reset_tb.sv : register writes cut by presetn
// ============================================================================

`timescale 1ns/1ps

module apb_write_reset_tb;

`define UNIT_BLOCK
`define UNIT_WATCHDOG 4ms
`include "unit_harness.svh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // presetn falls in each pclk cycle of a write, counted from its setup
  // phase, up to LAST_CUT, at each phase of CUT_PHASES after the edge.
  localparam int  LAST_CUT   = 8;
  localparam int  PHASES     = 2;
  localparam real CUT_PHASES [PHASES] = '{5.0, 15.0};
  localparam int  IDLE_CYCLES  = 3;

  // A write after idle takes 7 or 8 cycles, so a cut in its setup phase
  // comes before any request, and one from cycle LATE_CUT on comes after
  // the core has written.
  localparam int AFTER_IDLE_SHORTEST = 7;
  localparam int AFTER_IDLE_LONGEST  = 8;
  localparam int LATE_CUT            = AFTER_IDLE_LONGEST - 1;

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] model [REGISTERS];

  // Every register of the model and the control and interrupt registers
  // against the values they held, apart from the one index skipped
  task automatic check_registers(input int skip, input string label);
    for (int r = 0; r < REGISTERS; r++) begin
      if (r != skip) begin
        expect_register(REGISTER_ADDR[r], model[r], label);
      end
    end
    expect_register(ADDR_CTRL, CTRL_RESET, label);
    expect_register(ADDR_IRQ_ENABLE, IRQ_RESTART, label);
    expect_register(ADDR_IRQ_STATUS, IRQ_RESTART, label);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  localparam int FIRST_READ  = 0;
  localparam int FIRST_WRITE = 1;
  localparam int HELD        = 2;
  localparam int ROUNDS      = 3;

  int outcome_old [ROUNDS][LAST_CUT + 1];
  int outcome_new [ROUNDS][LAST_CUT + 1];
  int completed   [ROUNDS][LAST_CUT + 1];

  initial begin
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          aborted;
    int          since_reset;
    int          trial_count;
    string       round_name [ROUNDS];

    round_name  = '{"read first", "write first", "held"};
    trial_count = 0;

    // All resets, then the stream runs and RESTART drives irq
    start_block();
    expect_register(ADDR_IRQ_STATUS, IRQ_RESTART, "start");
    write_register(ADDR_IRQ_ENABLE, IRQ_RESTART, "start");
    #(IRQ_DELAY);
    if (irq !== 1'b1) begin
      fail("start: irq low with RESTART pending and enabled");
    end

    // Random values in every register, each write timed after idle
    for (int r = 0; r < REGISTERS; r++) begin
      model[r] = $urandom() & REGISTER_MASK[r];
      repeat (IDLE_CYCLES + r % 3) @(posedge pclk);
      apb_transfer(1'b1, REGISTER_ADDR[r], model[r], 1'b0, value, error, cycles, aborted, since_reset);
      if (error !== 1'b0 || aborted || cycles < AFTER_IDLE_SHORTEST || cycles > AFTER_IDLE_LONGEST) begin
        fail($sformatf("start: write %h after idle took %0d cycles, pslverr %b", REGISTER_ADDR[r], cycles, error));
      end
    end
    check_registers(-1, "start");

    // ------------------------------------------------------------------------
    // presetn in each cycle of a write. The master drops the write and the
    // first access after the reset is a read or a write of the same
    // register, or the master holds the access phase through the reset.
    // ------------------------------------------------------------------------

    for (int round = 0; round < ROUNDS; round++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int cut = 1; cut <= LAST_CUT; cut++) begin
          string       trial;
          int          target;
          logic [31:0] old_value;
          logic [31:0] new_value;
          logic [31:0] third_value;
          logic [31:0] first_value;
          logic [31:0] final_value;
          logic        cut_error;
          int          cut_cycles;
          bit          cut_aborted;
          int          cut_since;

          target      = trial_count % REGISTERS;
          trial_count++;
          old_value   = model[target];
          new_value   = ~old_value & REGISTER_MASK[target];
          third_value = $urandom() & REGISTER_MASK[target];
          trial       = $sformatf("%s, presetn %0.0f ns into cycle %0d of a write to %h", round_name[round],
                                  CUT_PHASES[phase], cut, REGISTER_ADDR[target]);

          // Write after idle, cut by presetn of its minimum length
          repeat (IDLE_CYCLES) @(posedge pclk);
          fork
            apb_transfer(1'b1, REGISTER_ADDR[target], new_value, round == HELD, value, cut_error, cut_cycles,
                         cut_aborted, cut_since);
            begin
              @(posedge pclk);
              repeat (cut - 1) @(posedge pclk);
              #(CUT_PHASES[phase]);
              apb_reset();
            end
          join
          if (!cut_aborted && cut_error !== 1'b0) begin
            fail($sformatf("%s: the write ended with pslverr %b", trial, cut_error));
          end
          if (round == HELD) begin
            if (cut_aborted) begin
              fail($sformatf("%s: the held write was not answered", trial));
            end else if (cut_since > 0) begin
              count_first(cut_since, trial);
            end
          end else if (!cut_aborted) begin
            completed[round][cut]++;
          end

          // First access in the first cycle after presetn rises
          if (round == FIRST_READ) begin
            apb(1'b0, REGISTER_ADDR[target], 32'd0, first_value, error, cycles, aborted);
          end else if (round == FIRST_WRITE) begin
            apb(1'b1, REGISTER_ADDR[target], third_value, value, error, cycles, aborted);
          end
          if (round != HELD) begin
            if (aborted || error !== 1'b0) begin
              fail($sformatf("%s: first access after presetn gave pslverr %b, cut short %b", trial, error, aborted));
            end
            count_first(cycles, trial);
          end

          // The written register holds the old or the new value, and no
          // other register changed
          read_register(REGISTER_ADDR[target], final_value, trial);
          if (round == FIRST_READ && final_value !== first_value) begin
            fail($sformatf("%s: first read %h, then %h", trial, first_value, final_value));
          end
          if (round == FIRST_WRITE) begin
            if (final_value !== third_value) begin
              fail($sformatf("%s: read %h after the first write of %h", trial, final_value, third_value));
            end
          end else if (final_value === old_value) begin
            outcome_old[round][cut]++;
          end else if (final_value === new_value) begin
            outcome_new[round][cut]++;
          end else begin
            fail($sformatf("%s: register holds %h, neither old %h nor new %h", trial, final_value, old_value,
                           new_value));
          end
          check_registers(target, trial);
          #(IRQ_DELAY);
          if (irq !== 1'b1) begin
            fail($sformatf("%s: irq low after the reset with RESTART pending", trial));
          end

          // Where the order is fixed
          if (round == FIRST_READ && cut == 1 && final_value !== old_value) begin
            fail($sformatf("%s: a write cut in its setup phase took effect", trial));
          end
          if (round != FIRST_WRITE && cut >= LATE_CUT && final_value !== new_value) begin
            fail($sformatf("%s: a write cut after the core wrote did not take effect", trial));
          end
          if (round == HELD && final_value !== new_value) begin
            fail($sformatf("%s: a held write did not take effect", trial));
          end
          model[target] = final_value;
        end
      end
    end

    // Outcomes by cycle of the cut
    for (int round = 0; round < ROUNDS; round++) begin
      $write("%s:", round_name[round]);
      for (int cut = 1; cut <= LAST_CUT; cut++) begin
        $write(" cycle %0d old %0d new %0d done %0d", cut, outcome_old[round][cut], outcome_new[round][cut],
               completed[round][cut]);
        $write("%s", cut == LAST_CUT ? "\n" : ",");
      end
    end
    $display("%0d trials, %0d pclk cycles in reset, first transfers after it took %0d to %0d cycles", trial_count,
             reset_cycles, first_fewest, first_most);
    if (outcome_old[FIRST_READ][1] == 0 || outcome_new[FIRST_READ][LATE_CUT] == 0) begin
      fail("the sweep does not reach both outcomes");
    end

    finish_run();
  end

endmodule
