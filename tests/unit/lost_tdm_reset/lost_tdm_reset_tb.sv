// ============================================================================
// lost_tdm_reset_tb.sv : LOST and irq across a TDM reset alone
// ============================================================================

`timescale 1ns/1ps

module lost_tdm_reset_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD = 11.6257;
  localparam real BCLK_PERIOD = 40.6901;
  localparam real PCLK_PERIOD = 20.0;
  localparam real CORE_RESET  = 80.0;
  localparam real TDM_RESET   = 163.0;

  logic core_clk   = 1'b0;
  logic tdm_bclk   = 1'b0;
  logic pclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic tdm_rst_n  = 1'b0;
  logic presetn    = 1'b0;

  // Phases apart, so that the three clocks slide against each other
  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.7;
    forever #(BCLK_PERIOD / 2.0) tdm_bclk = ~tdm_bclk;
  end

  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Registers and sweep
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;

  localparam logic [31:0] ID_VALUE    = 32'h5550_5431;
  localparam logic [31:0] STATUS_LIVE = 32'h01;
  localparam logic [31:0] IRQ_RESTART = 32'h08;
  localparam logic [31:0] IRQ_LOST    = 32'h10;

  // LOST events are placed in core cycles from the one in which tdm_rst_n
  // falls, from before the reset to after the stream restart. The reset
  // falls LEAD_CYCLES core edges after the start of each trial.
  localparam int FIRST_EVENT  = -3;
  localparam int LAST_EVENT   = 56;
  localparam int LEAD_CYCLES  = 1 - FIRST_EVENT;
  localparam int RESET_PHASES = 4;
  localparam int APB_TIMEOUT  = 100;
  localparam int LIVE_TIMEOUT = 40;

  // irq follows IRQ_STATUS within one core cycle and three pclk cycles
  localparam real IRQ_DELAY = CORE_PERIOD + 3.0 * PCLK_PERIOD + 1.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        tdm_fsync = 1'b0;
  logic [1:0]  tdm_sdata = 2'b00;
  logic [11:0] paddr     = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [31:0] pwdata    = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  springsnail_upt dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tdm_bclk   (tdm_bclk),
    .tdm_rst_n  (tdm_rst_n),
    .tdm_fsync  (tdm_fsync),
    .tdm_sdata  (tdm_sdata),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s at %t", message, $realtime);
    $error("%s", message);
  endtask

  // ==========================================================================
  // TDM frames
  // ==========================================================================

  // Frames of random samples run throughout, through the TDM reset too,
  // launched 4 ns after the falling edge.
  int bit_position = 127;

  initial begin
    forever begin
      @(negedge tdm_bclk);
      #4;
      bit_position = bit_position == 127 ? 0 : bit_position + 1;
      tdm_fsync    = bit_position < 4;
      tdm_sdata    = 2'($urandom());
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Inputs change 2 ns after pclk. A transfer counts its cycles from the
  // setup phase to the cycle with pready, both included.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int cycles;
    @(posedge pclk);
    #2;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : 32'($urandom());
    cycles  = 0;
    forever begin
      @(negedge pclk);
      cycles++;
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      if (cycles == APB_TIMEOUT) begin
        fail($sformatf("no pready for %h in %0d cycles", addr, cycles));
        rdata = 'x;
        error = 1'b1;
        break;
      end
      @(posedge pclk);
      #2;
      penable = 1'b1;
    end
    @(posedge pclk);
    #2;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input string label);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: write %h gave pslverr %b", label, addr, error));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata, input string label);
    logic error;
    apb(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read %h gave pslverr %b", label, addr, error));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string label);
    logic [31:0] rdata;
    read_register(addr, rdata, label);
    if (rdata !== want) begin
      fail($sformatf("%s: read %h gave %h, expected %h", label, addr, rdata, want));
    end
  endtask

  // ==========================================================================
  // irq monitor
  // ==========================================================================

  // While irq_high is set, irq must be 1 at every pclk cycle
  bit irq_high = 1'b0;
  int irq_low_cycles = 0;

  always @(negedge pclk) begin
    if (irq_high && irq !== 1'b1) begin
      irq_low_cycles++;
    end
  end

  // ==========================================================================
  // Loss event
  // ==========================================================================

  // A track loss needs a whole burst, so the solver's track_drop output is
  // forced high for one core cycle instead
  task automatic pulse_drop();
    @(posedge core_clk);
    #1;
    force dut.track_drop = 1'b1;
    @(posedge core_clk);
    #1;
    release dut.track_drop;
  endtask

  // ==========================================================================
  // Stream
  // ==========================================================================

  task automatic wait_live(input string label);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status, label);
      reads++;
    end while ((status & STATUS_LIVE) == 0 && reads < LIVE_TIMEOUT);
    if ((status & STATUS_LIVE) == 0) begin
      fail($sformatf("%s: stream not live after %0d reads", label, reads));
    end
  endtask

  // tdm_rst_n is low for its minimum length
  task automatic tdm_reset();
    tdm_rst_n = 1'b0;
    #(TDM_RESET);
    tdm_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          restart_cycle;
    bit          seen_down;
    bit          seen_up;

    // All resets, then the stream runs
    #(CORE_RESET + TDM_RESET);
    core_rst_n = 1'b1;
    tdm_rst_n  = 1'b1;
    presetn    = 1'b1;
    repeat (8) @(posedge pclk);
    expect_register(ADDR_ID, ID_VALUE, "start");
    wait_live("start");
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
      irq_low_cycles = 0;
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
      if (irq_low_cycles != 0) begin
        fail($sformatf("%s: irq low in %0d pclk cycles", trial, irq_low_cycles));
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
          irq_low_cycles = 0;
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
      if (irq_low_cycles != 0) begin
        fail($sformatf("%s: irq low in %0d pclk cycles after the event", trial, irq_low_cycles));
      end
    end
    $display("events from core cycle %0d to %0d of the TDM reset, stream restart in cycle %0d", FIRST_EVENT,
             LAST_EVENT, restart_cycle);
    if (restart_cycle < 0 || restart_cycle + 4 > LAST_EVENT) begin
      fail("the events do not reach past the stream restart");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
