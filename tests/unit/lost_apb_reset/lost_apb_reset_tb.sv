// ============================================================================
// lost_apb_reset_tb.sv : LOST and irq across an APB reset alone
// ============================================================================

`timescale 1ns/1ps

module lost_apb_reset_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD = 11.6257;
  localparam real BCLK_PERIOD = 40.6901;
  localparam real PCLK_PERIOD = 20.0;
  localparam real CORE_RESET  = 80.0;
  localparam real TDM_RESET   = 163.0;
  localparam real APB_RESET   = 80.0;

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
  localparam logic [31:0] IRQ_LOST    = 32'h10;

  // presetn falls in each pclk cycle of a read, counted from its setup
  // phase, up to LAST_CUT. LOST events are placed in core cycles from the
  // one in which presetn falls, FIRST_EVENT to LAST_EVENT, and presetn falls
  // LEAD_CYCLES core edges after the start of each trial.
  localparam int LAST_CUT     = 8;
  localparam int FIRST_EVENT  = -2;
  localparam int LAST_EVENT   = 12;
  localparam int LEAD_CYCLES  = 1 - FIRST_EVENT;
  localparam int APB_TIMEOUT  = 100;
  localparam int LIVE_TIMEOUT = 40;

  // The first transfer after presetn takes 9 or 10 cycles, and irq follows
  // the core again on the fifth pclk edge after presetn rises: the slave
  // leaves reset on the second, and irq takes three more.
  localparam int FIRST_SHORTEST = 9;
  localparam int FIRST_LONGEST  = 10;
  localparam int IRQ_EDGE       = 5;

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

  // Frames of random samples run throughout, launched 4 ns after the
  // falling edge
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
  // setup phase to the cycle with pready, both included. presetn low ends
  // it without an answer, and the master then drops psel at once.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output int cycles, output bit aborted);
    rdata   = 'x;
    error   = 1'bx;
    aborted = 1'b0;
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
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      if (cycles == APB_TIMEOUT) begin
        fail($sformatf("no pready for %h in %0d cycles", addr, cycles));
        aborted = 1'b1;
        break;
      end
      @(posedge pclk);
      #2;
      penable = 1'b1;
    end
    if (!aborted) begin
      @(posedge pclk);
      #2;
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input string label);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    bit          aborted;
    apb(1'b1, addr, data, rdata, error, cycles, aborted);
    if (error !== 1'b0 || aborted) begin
      fail($sformatf("%s: write %h gave pslverr %b, cut short %b", label, addr, error, aborted));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata, input string label);
    logic error;
    int   cycles;
    bit   aborted;
    apb(1'b0, addr, 32'd0, rdata, error, cycles, aborted);
    if (error !== 1'b0 || aborted) begin
      fail($sformatf("%s: read %h gave pslverr %b, cut short %b", label, addr, error, aborted));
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
  // Outputs in reset
  // ==========================================================================

  // presetn clears the slave asynchronously, so its outputs are 0 in every
  // pclk cycle in which presetn is low
  int reset_cycles = 0;
  int cut_reads     = 0;
  int first_fewest  = 1000;
  int first_most    = 0;

  task automatic count_first(input int cycles, input string label);
    if (cycles < first_fewest) begin
      first_fewest = cycles;
    end
    if (cycles > first_most) begin
      first_most = cycles;
    end
    if (cycles < FIRST_SHORTEST || cycles > FIRST_LONGEST) begin
      fail($sformatf("%s: first transfer took %0d cycles", label, cycles));
    end
  endtask

  always @(negedge pclk) begin
    if (presetn === 1'b0) begin
      reset_cycles++;
      if (prdata !== 32'd0 || pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("in presetn: prdata %h pready %b pslverr %b irq %b", prdata, pready, pslverr, irq));
      end
    end
  end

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
  // Resets
  // ==========================================================================

  // presetn is low for its minimum length
  task automatic apb_reset();
    presetn = 1'b0;
    #(APB_RESET);
    presetn = 1'b1;
  endtask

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

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic        error;
    int          cycles;
    bit          aborted;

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
