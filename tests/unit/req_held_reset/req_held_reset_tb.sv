// ============================================================================
// req_held_reset_tb.sv : request held asserted across a core reset
// ============================================================================

`timescale 1ns/1ps

module req_held_reset_tb;

`define UNIT_CORE
`define UNIT_REGS
`define UNIT_WATCHDOG 1ms
`include "unit_harness.svh"

  localparam int RESET_CYCLES = 8;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // req_n falls 1 ns after a core edge and rst_n 3 ns after the edge LEAD
  // edges later, for each LEAD up to LAST_LEAD. The core answers a template
  // write at its fifth edge and a register access at its sixth, so the sweep
  // runs from a request that the core never sees before the reset to one
  // that it has acknowledged. req_n stays low
  // for HELD_CYCLES after rst_n rises.
  localparam int LAST_LEAD   = 8;
  localparam int HELD_CYCLES = 24;

  localparam int KINDS         = 4;
  localparam int KIND_CTRL     = 0;
  localparam int KIND_TEMPLATE = 1;
  localparam int KIND_POP      = 2;
  localparam int KIND_READ     = 3;

  localparam logic [31:0] CTRL_HELD = CTRL_BANK_EN | CTRL_DET_EN | CTRL_TRACK_RESET;

  // ==========================================================================
  // Effects at the ports
  // ==========================================================================

  // While watching is set, every change that an executed request makes at
  // the unit's ports is counted. The controls must keep their reset values.
  bit    watching = 1'b0;
  int    watch_cycle;
  int    effects;
  string effect;

  always @(posedge clk) begin
    #1;
    if (watching) begin
      watch_cycle++;
      if (ack !== 1'b0 || tmpl_en0 !== 1'b0 || rep_pop !== 1'b0 || ctrl_track_reset !== 1'b0
          || {ctrl_track_enable, det_enable, bank_enable} !== CTRL_RESET[2:0]) begin
        if (effects == 0) begin
          effect = $sformatf("ack %b tmpl_en0 %b rep_pop %b CTRL outputs %b%b%b%b in cycle %0d", ack, tmpl_en0,
                             rep_pop, ctrl_track_reset, ctrl_track_enable, det_enable, bank_enable, watch_cycle);
        end
        effects++;
      end
    end
  end

  // Pulses of the template port and the pop strobe, counted at every edge
  int template_writes = 0;
  int pops            = 0;

  always @(posedge clk) begin
    #1;
    if (tmpl_en0 === 1'b1 && tmpl_we0 === 1'b1) begin
      template_writes++;
    end
    if (rep_pop === 1'b1) begin
      pops++;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic logic [11:0] kind_addr(input int kind, input int lead);
    case (kind)
      KIND_CTRL:     return ADDR_CTRL;
      KIND_TEMPLATE: return ADDR_TEMPLATE + 12'(4 * lead);
      KIND_POP:      return ADDR_REPORT_POP;
      default:       return ADDR_ID;
    endcase
  endfunction

  // A request of each kind, executed, changes the ports as below
  task automatic expect_executed(input int kind, input int lead, input logic [31:0] rdata, input int writes_before,
                                 input int pops_before, input string trial);
    case (kind)
      KIND_CTRL: begin
        if ({ctrl_track_enable, det_enable, bank_enable} !== CTRL_HELD[2:0]) begin
          fail($sformatf("%s: CTRL outputs %b%b%b after the new request", trial, ctrl_track_enable, det_enable,
                         bank_enable));
        end
      end
      KIND_TEMPLATE: begin
        if (template_writes != writes_before + 1 || tmpl_addr0 !== 8'(lead) || tmpl_wdata0 !== ~32'(lead)) begin
          fail($sformatf("%s: %0d template writes, word %0d data %h after the new request", trial,
                         template_writes - writes_before, tmpl_addr0, tmpl_wdata0));
        end
      end
      KIND_POP: begin
        if (pops != pops_before + 1) begin
          fail($sformatf("%s: %0d pops after the new request", trial, pops - pops_before));
        end
      end
      default: begin
        if (rdata !== ID_VALUE) begin
          fail($sformatf("%s: new read of ID gave %h", trial, rdata));
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int answered_before = 0;

  initial begin
    string kind_name [KINDS];
    kind_name = '{"CTRL write", "template write", "REPORT_POP", "ID read"};

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    expect_register(ADDR_ID, ID_VALUE, "start");

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int lead = 0; lead <= LAST_LEAD; lead++) begin
        string       trial;
        logic [31:0] rdata;
        logic        error;
        int          writes_before;
        int          pops_before;
        bit          answered;
        trial = $sformatf("%s asserted %0d edges before the reset", kind_name[kind], lead);

        // Request asserted once the last one is answered and withdrawn,
        // then the reset
        repeat (4) @(posedge clk);
        while (ack !== 1'b0) begin
          @(posedge clk);
        end
        @(posedge clk);
        #1;
        req_addr  = kind_addr(kind, lead);
        req_wdata = kind == KIND_TEMPLATE ? ~32'(lead) : CTRL_HELD;
        req_write = kind != KIND_READ;
        req_n     = 1'b0;
        answered  = 1'b0;
        repeat (lead) begin
          @(posedge clk);
          #1;
          answered = answered | ack;
        end
        answered_before += int'(answered);
        #2;
        rst_n = 1'b0;
        #1;
        if (core_in_reset !== 1'b1 || ack !== 1'b0 || tmpl_en0 !== 1'b0
            || {ctrl_track_enable, det_enable, bank_enable} !== CTRL_RESET[2:0]) begin
          fail($sformatf("%s: in reset core_in_reset %b ack %b tmpl_en0 %b CTRL outputs %b%b%b", trial,
                         core_in_reset, ack, tmpl_en0, ctrl_track_enable, det_enable, bank_enable));
        end

        // Released with the request still asserted: nothing happens
        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        rst_n       = 1'b1;
        watching    = 1'b1;
        watch_cycle = 0;
        effects     = 0;
        repeat (HELD_CYCLES) @(posedge clk);
        #1;
        if (core_in_reset !== 1'b0) begin
          fail($sformatf("%s: core_in_reset %b after the reset", trial, core_in_reset));
        end

        // Withdrawn for one to three cycles, as the slave does, and still
        // nothing
        req_n = 1'b1;
        repeat (1 + lead % 3) @(posedge clk);
        repeat (3) @(posedge clk);
        watching = 1'b0;
        if (effects != 0) begin
          fail($sformatf("%s: held request executed after the reset, %0d cycles with %s", trial, effects,
                         effect));
        end

        // A new request of the same kind is executed
        writes_before = template_writes;
        pops_before   = pops;
        @(posedge clk);
        access(kind != KIND_READ, kind_addr(kind, lead), kind == KIND_TEMPLATE ? ~32'(lead) : CTRL_HELD, rdata,
               error);
        if (error !== 1'b0) begin
          fail($sformatf("%s: new request gave error %b", trial, error));
        end
        repeat (2) @(posedge clk);
        #1;
        expect_executed(kind, lead, rdata, writes_before, pops_before, trial);
        write_register(ADDR_CTRL, CTRL_RESET, trial);
      end
    end

    $display("%0d trials, %0d requests answered before the reset", KINDS * (LAST_LEAD + 1), answered_before);
    if (answered_before == 0 || answered_before == KINDS * (LAST_LEAD + 1)) begin
      fail("the sweep does not reach both sides of the answer");
    end
    finish_run();
  end

endmodule
