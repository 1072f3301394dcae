// ============================================================================
// resets_lost_tb.sv : LOST and irq across the three resets together
// ============================================================================

`timescale 1ns/1ps

module resets_lost_tb;

`define UNIT_BLOCK
`define UNIT_WATCHDOG 20ms
`include "unit_harness.svh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // The resets fall in each pclk cycle of a transfer, counted from its
  // setup phase, up to LAST_CUT, for each kind of transfer. A LOST event is
  // forced at a core edge from the second after the fall to the eighth.
  // The eighth comes no later than the second edge after core_rst_n rises,
  // at which the core still holds its reset.
  localparam int KINDS        = 3;
  localparam int LAST_CUT     = 8;
  localparam int FIRST_EVENT  = 0;
  localparam int LAST_EVENT   = 6;
  localparam int PROBES       = 8;

  // A transfer that starts in a later pclk cycle after core_rst_n rises
  // than this is never refused
  localparam int LAST_REFUSAL = 4;

  // Each reset at its minimum length, or core_rst_n held as long as
  // tdm_rst_n so that presetn ends while the core is still in reset
  localparam int PATTERNS     = 2;
  localparam int EACH_MINIMUM = 0;
  localparam int CORE_LONGER  = 1;

  // ==========================================================================
  // Report forced onto the solver's outputs
  // ==========================================================================

  // A report needs a whole burst, so the solver's outputs are forced for one
  // core cycle instead
  task automatic push_report();
    @(posedge core_clk);
    #1;
    force dut.rep_status = 16'h00C8;
    force dut.rep_valid  = 1'b1;
    @(posedge core_clk);
    #1;
    release dut.rep_valid;
    release dut.rep_status;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  localparam int KIND_READ  = 0;
  localparam int KIND_CLEAR = 1;
  localparam int KIND_WRITE = 2;

  int refused_total  = 0;
  int answered_total = 0;
  int first_answered = 0;
  int cut_total     = 0;
  int events_total  = 0;

  initial begin
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          aborted;
    string       kind_name [KINDS];
    string       pattern_name [PATTERNS];

    kind_name    = '{"IRQ_STATUS read", "LOST clear", "register write"};
    pattern_name = '{"at their minimum", "with core_rst_n longer"};

    // All resets from the start, each at its minimum length, then the
    // stream runs. Nothing is pending but RESTART and irq stays low.
    irq_low = 1'b1;
    fork
      begin
        #(TDM_RESET);
        tdm_rst_n = 1'b1;
      end
    join_none
    #(CORE_RESET);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (8) @(posedge pclk);
    expect_register(ADDR_ID, ID_VALUE, "start");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "start");
    expect_register(ADDR_REPORT2, 32'd0, "start");
    wait_live("start");
    expect_register(ADDR_IRQ_STATUS, IRQ_RESTART, "start");
    read_register(ADDR_STATUS, value, "start");
    if ((value & STATUS_COUNT) !== 32'd0) begin
      fail($sformatf("start: STATUS %h, reports after reset", value));
    end
    irq_low = 1'b0;
    if (irq_wrong != 0) begin
      fail($sformatf("start: irq high in %0d pclk cycles after reset", irq_wrong));
    end
    irq_wrong = 0;

    for (int cut = 1; cut <= LAST_CUT; cut++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        string       trial;
        int          event_cycle;
        int          written [$];
        int          probe_start;
        bit          lost_before;
        bit          report_before;
        bit          answered;
        int          pattern;
        realtime     core_rise;
        logic [31:0] probe_value;

        event_cycle = FIRST_EVENT + (3 * (cut - 1) + kind) % (LAST_EVENT - FIRST_EVENT + 1);
        pattern     = (cut + kind) % PATTERNS;
        trial       = $sformatf("resets %s in cycle %0d of a %s, event at core edge %0d", pattern_name[pattern], cut,
                                kind_name[kind], event_cycle + 2);

        // Random state before the resets: configuration, enables, LOST and
        // a waiting report. irq is high when LOST is set.
        write_register(ADDR_IRQ_STATUS, IRQ_ALL, trial);
        repeat (1 + $urandom() % 4) begin
          int r;
          r = $urandom() % REGISTERS;
          written.push_back(r);
          write_register(REGISTER_ADDR[r], $urandom() & REGISTER_MASK[r], trial);
        end
        write_register(ADDR_IRQ_ENABLE, ($urandom() & IRQ_ALL) | IRQ_LOST, trial);
        lost_before   = ($urandom() % 4) != 0;
        report_before = ($urandom() % 2) != 0;
        if (lost_before) begin
          pulse_drop();
        end
        if (report_before) begin
          push_report();
        end
        #(IRQ_DELAY);
        if (lost_before && irq !== 1'b1) begin
          fail($sformatf("%s: irq low with LOST set and enabled", trial));
        end
        read_register(ADDR_IRQ_STATUS, value, trial);
        if ((value & IRQ_LOST) != (lost_before ? IRQ_LOST : 32'd0)
            || (value & IRQ_REPORT) != (report_before ? IRQ_REPORT : 32'd0)) begin
          fail($sformatf("%s: IRQ_STATUS %h before the resets, LOST %b report %b", trial, value, lost_before,
                         report_before));
        end

        // The three resets fall together in cycle cut of a transfer, each
        // held for its minimum length. A LOST event comes in core cycle
        // event_cycle from the fall. The fall keeps off the output sample
        // 1 ns after the falling pclk edge, with which it would race.
        repeat ($urandom() % 3) @(posedge pclk);
        fork
          begin
            @(negedge core_rst_n);
            repeat (event_cycle) @(posedge core_clk);
            pulse_drop();
            events_total++;
          end
        join_none
        fork
          begin
            logic [31:0] rdata;
            logic        cut_error;
            int          cut_cycles;
            bit          cut_aborted;
            case (kind)
              KIND_READ:  apb(1'b0, ADDR_IRQ_STATUS, 32'd0, rdata, cut_error, cut_cycles, cut_aborted);
              KIND_CLEAR: apb(1'b1, ADDR_IRQ_STATUS, IRQ_LOST, rdata, cut_error, cut_cycles, cut_aborted);
              default:    apb(1'b1, ADDR_DET_FLOOR, $urandom(), rdata, cut_error, cut_cycles, cut_aborted);
            endcase
            cut_total += int'(cut_aborted);
          end
          begin
            @(posedge pclk);
            repeat (cut - 1) @(posedge pclk);
            #(1.05 + real'($urandom() % 170) / 10.0);
            core_rst_n = 1'b0;
            tdm_rst_n  = 1'b0;
            presetn    = 1'b0;
            irq_low    = 1'b1;
            core_rise  = $realtime + 1.0e6;
            fork
              begin
                #(TDM_RESET);
                tdm_rst_n = 1'b1;
              end
              begin
                #(pattern == CORE_LONGER ? TDM_RESET : CORE_RESET);
                core_rst_n = 1'b1;
                core_rise  = $realtime;
              end
            join_none
            #(APB_RESET);
            presetn = 1'b1;
          end
        join

        // First access in the first pclk cycle after presetn rises, then
        // one after the other until one is answered. A transfer that starts
        // while core_rst_n is low is refused, and a refused one starts no
        // later than LAST_REFUSAL cycles after core_rst_n rises.
        answered = 1'b0;
        for (int probe = 0; probe < PROBES && !answered; probe++) begin
          int  start_cycle;
          bit  core_low;
          if (kind == KIND_WRITE) begin
            probe_value = $urandom();
            apb(1'b1, ADDR_DET_FLOOR, probe_value, value, error, cycles, aborted);
          end else begin
            apb(1'b0, ADDR_ID, 32'd0, value, error, cycles, aborted);
          end
          core_low    = setup_edge < core_rise || core_rst_n !== 1'b1;
          start_cycle = core_low ? 0 : int'($ceil((setup_edge - core_rise) / PCLK_PERIOD));
          if (aborted || error === 1'bx) begin
            fail($sformatf("%s: probe %0d after the resets gave no answer", trial, probe));
            break;
          end
          if (error === 1'b1) begin
            refused_total++;
            if (start_cycle > LAST_REFUSAL || value !== 32'd0) begin
              fail($sformatf("%s: probe starting in cycle %0d after core_rst_n rose refused with %h", trial,
                             start_cycle, value));
            end
          end else begin
            answered = 1'b1;
            answered_total++;
            if (core_low) begin
              fail($sformatf("%s: probe %0d answered while core_rst_n was low", trial, probe));
            end
            if (kind != KIND_WRITE && value !== ID_VALUE) begin
              fail($sformatf("%s: first answered read of ID gave %h", trial, value));
            end
            if (probe == 0) begin
              first_answered++;
            end
          end
        end
        wait fork;
        if (!answered) begin
          fail($sformatf("%s: no access answered after the resets", trial));
        end
        if (kind == KIND_WRITE) begin
          expect_register(ADDR_DET_FLOOR, probe_value & REGISTER_MASK[14], trial);
          written.push_back(14);
        end

        // Reset values, no report, LOST clear, before and after the stream
        // restart, and irq low throughout
        foreach (written[i]) begin
          if (!(kind == KIND_WRITE && written[i] == 14)) begin
            expect_register(REGISTER_ADDR[written[i]], REGISTER_RESET[written[i]], trial);
          end
        end
        expect_register(ADDR_CTRL, CTRL_RESET, trial);
        expect_register(ADDR_IRQ_ENABLE, 32'd0, trial);
        for (int pass = 0; pass < 2; pass++) begin
          read_register(ADDR_IRQ_STATUS, value, trial);
          if ((value & ~IRQ_RESTART) !== 32'd0) begin
            fail($sformatf("%s: IRQ_STATUS %h after the resets", trial, value));
          end
          read_register(ADDR_STATUS, value, trial);
          if ((value & STATUS_COUNT) !== 32'd0) begin
            fail($sformatf("%s: STATUS %h, reports after the resets", trial, value));
          end
          expect_register(ADDR_REPORT2, 32'd0, trial);
          if (pass == 0) begin
            wait_live(trial);
          end
        end
        expect_register(ADDR_IRQ_STATUS, IRQ_RESTART, trial);
        irq_low = 1'b0;
        if (irq_wrong != 0) begin
          fail($sformatf("%s: irq high in %0d pclk cycles from the resets", trial, irq_wrong));
        end
        irq_wrong = 0;

        // Every source enabled: only RESTART is pending
        write_register(ADDR_IRQ_ENABLE, IRQ_ALL, trial);
        if (irq !== 1'b1) begin
          fail($sformatf("%s: irq low with RESTART pending and enabled", trial));
        end
        write_register(ADDR_IRQ_STATUS, IRQ_RESTART, trial);
        if (irq !== 1'b0) begin
          fail($sformatf("%s: irq high with nothing pending", trial));
        end
        write_register(ADDR_IRQ_ENABLE, 32'd0, trial);
      end
    end

    $display("%0d trials, %0d transfers cut, %0d events in reset, %0d pclk cycles in reset", LAST_CUT * KINDS,
             cut_total, events_total, reset_cycles);
    $display("probes after the resets: %0d refused, %0d answered, %0d of them the first", refused_total,
             answered_total, first_answered);
    if (cut_total == 0 || refused_total == 0 || first_answered == 0) begin
      fail("the sweep missed a cut transfer or a refused probe");
    end

    finish_run();
  end

endmodule
