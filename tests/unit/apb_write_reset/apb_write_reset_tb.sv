// ============================================================================
// apb_write_reset_tb.sv : register writes cut by presetn
// ============================================================================

`timescale 1ns/1ps

module apb_write_reset_tb;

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
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;

  localparam logic [31:0] ID_VALUE    = 32'h5550_5431;
  localparam logic [31:0] CTRL_VALUE  = 32'h04;
  localparam logic [31:0] STATUS_LIVE = 32'h01;
  localparam logic [31:0] IRQ_RESTART = 32'h08;

  localparam int REGISTERS = 16;

  // Read-write configuration registers and their writable bits
  localparam logic [11:0] REGISTER_ADDR [REGISTERS] = '{
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h080, 12'h084, 12'h088, 12'h08C,
    12'h090, 12'h094, 12'h098, 12'h09C, 12'h0A0, 12'h0A4, 12'h0A8, 12'h0AC
  };
  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
    32'hFFFF_0F3F, 32'h0000_FFFF, 32'hFFFF_00FF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_000F,
    32'hFFFF_FFFF, 32'hFFFF_FFFF
  };

  // presetn falls in each pclk cycle of a write, counted from its setup
  // phase, up to LAST_CUT, at each phase of CUT_PHASES after the edge.
  localparam int  LAST_CUT   = 8;
  localparam int  PHASES     = 2;
  localparam real CUT_PHASES [PHASES] = '{5.0, 15.0};
  localparam int  APB_TIMEOUT  = 100;
  localparam int  LIVE_TIMEOUT = 40;
  localparam int  IDLE_CYCLES  = 3;

  // A write after idle takes 6 or 7 cycles, so a cut in its setup phase
  // comes before any request, and one from cycle LATE_CUT on comes after
  // the core has written. The first transfer after presetn takes 9 or 10.
  localparam int AFTER_IDLE_SHORTEST = 6;
  localparam int AFTER_IDLE_LONGEST  = 7;
  localparam int LATE_CUT            = AFTER_IDLE_LONGEST - 1;
  localparam int FIRST_SHORTEST      = 9;
  localparam int FIRST_LONGEST       = 10;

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

  // presetn at the last rising edge, so that a cycle counts as after the
  // reset only when it starts with presetn high
  logic presetn_at_edge = 1'b0;

  always @(posedge pclk) begin
    presetn_at_edge <= presetn;
  end

  // Inputs change 2 ns after pclk. A transfer counts its cycles from the
  // setup phase to the cycle with pready, both included. presetn low ends
  // it without an answer and the master drops psel at once, unless hold is
  // set. A held transfer keeps its access phase through the reset, and
  // since_reset counts its cycles from the first one after presetn rises.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data, input bit hold,
                     output logic [31:0] rdata, output logic error, output int cycles, output bit aborted,
                     output int since_reset);
    bit reset_seen;
    rdata       = 'x;
    error       = 1'bx;
    aborted     = 1'b0;
    reset_seen  = 1'b0;
    since_reset = 0;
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
      if (presetn !== 1'b1 || presetn_at_edge !== 1'b1) begin
        reset_seen  = 1'b1;
        since_reset = 0;
        if (!hold && presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
      end else if (reset_seen) begin
        since_reset++;
      end
      if (pready === 1'b1 && presetn === 1'b1) begin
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
    paddr   = 12'($urandom());
    pwdata  = $urandom();
    pwrite  = 1'($urandom());
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input string label);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    bit          aborted;
    int          since_reset;
    apb(1'b1, addr, data, 1'b0, rdata, error, cycles, aborted, since_reset);
    if (error !== 1'b0 || aborted) begin
      fail($sformatf("%s: write %h gave pslverr %b, cut short %b", label, addr, error, aborted));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata, input string label);
    logic error;
    int   cycles;
    bit   aborted;
    int   since_reset;
    apb(1'b0, addr, 32'd0, 1'b0, rdata, error, cycles, aborted, since_reset);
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
  // Outputs in reset and between transfers
  // ==========================================================================

  // presetn clears the slave asynchronously, so its outputs are 0 in every
  // pclk cycle in which presetn is low. pready answers only a selected
  // transfer. The outputs are sampled 1 ns after the falling edge, because
  // a reset that falls on the edge itself races the sample.
  int reset_cycles = 0;

  always begin
    @(negedge pclk);
    #1;
    if (presetn === 1'b0) begin
      reset_cycles++;
      if (prdata !== 32'd0 || pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("in presetn: prdata %h pready %b pslverr %b irq %b", prdata, pready, pslverr, irq));
      end
    end
    if (pready === 1'b1 && psel !== 1'b1) begin
      fail("pready without a transfer");
    end
  end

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
    expect_register(ADDR_CTRL, CTRL_VALUE, label);
    expect_register(ADDR_IRQ_ENABLE, IRQ_RESTART, label);
    expect_register(ADDR_IRQ_STATUS, IRQ_RESTART, label);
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

  localparam int FIRST_READ  = 0;
  localparam int FIRST_WRITE = 1;
  localparam int HELD        = 2;
  localparam int ROUNDS      = 3;

  int outcome_old [ROUNDS][LAST_CUT + 1];
  int outcome_new [ROUNDS][LAST_CUT + 1];
  int completed   [ROUNDS][LAST_CUT + 1];
  int first_fewest = 1000;
  int first_most   = 0;

  task automatic count_first(input int cycles, input string label);
    if (cycles < first_fewest) begin
      first_fewest = cycles;
    end
    if (cycles > first_most) begin
      first_most = cycles;
    end
    if (cycles < FIRST_SHORTEST || cycles > FIRST_LONGEST) begin
      fail($sformatf("%s: first transfer after presetn took %0d cycles", label, cycles));
    end
  endtask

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
    #(CORE_RESET + TDM_RESET);
    core_rst_n = 1'b1;
    tdm_rst_n  = 1'b1;
    presetn    = 1'b1;
    repeat (8) @(posedge pclk);
    expect_register(ADDR_ID, ID_VALUE, "start");
    wait_live("start");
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
      apb(1'b1, REGISTER_ADDR[r], model[r], 1'b0, value, error, cycles, aborted, since_reset);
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
            apb(1'b1, REGISTER_ADDR[target], new_value, round == HELD, value, cut_error, cut_cycles, cut_aborted,
                cut_since);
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
            apb(1'b0, REGISTER_ADDR[target], 32'd0, 1'b0, first_value, error, cycles, aborted, since_reset);
          end else if (round == FIRST_WRITE) begin
            apb(1'b1, REGISTER_ADDR[target], third_value, 1'b0, value, error, cycles, aborted, since_reset);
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

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4ms;
    fail("watchdog");
    $finish;
  end

endmodule
