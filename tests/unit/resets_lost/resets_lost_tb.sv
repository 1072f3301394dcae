// ============================================================================
// resets_lost_tb.sv : LOST and irq across the three resets together
// ============================================================================

`timescale 1ns/1ps

module resets_lost_tb;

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
  localparam logic [11:0] ADDR_REPORT2    = 12'h0C8;
  localparam logic [11:0] ADDR_DET_FLOOR  = 12'h0A8;

  localparam logic [31:0] ID_VALUE     = 32'h5550_5431;
  localparam logic [31:0] CTRL_RESET   = 32'h04;
  localparam logic [31:0] STATUS_LIVE  = 32'h01;
  localparam logic [31:0] STATUS_COUNT = 32'h1F00;
  localparam logic [31:0] IRQ_REPORT   = 32'h01;
  localparam logic [31:0] IRQ_RESTART  = 32'h08;
  localparam logic [31:0] IRQ_LOST     = 32'h10;
  localparam logic [31:0] IRQ_ALL      = 32'h1F;

  localparam int REGISTERS = 16;

  // Read-write configuration registers, their writable bits and reset
  // values (DET_FLOOR as the specification's register map gives it)
  localparam logic [11:0] REGISTER_ADDR [REGISTERS] = '{
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h080, 12'h084, 12'h088, 12'h08C,
    12'h090, 12'h094, 12'h098, 12'h09C, 12'h0A0, 12'h0A4, 12'h0A8, 12'h0AC
  };
  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
    32'hFFFF_0F3F, 32'h0000_FFFF, 32'hFFFF_00FF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_000F,
    32'hFFFF_FFFF, 32'hFFFF_FFFF
  };
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
    32'h2000_0916, 32'h0000_0400, 32'h02BC_00F0, 32'h0000_009A, 32'h0000_0000, 32'h0000_0A00, 32'h0000_1400,
    32'h0C80_0000, 32'h0C80_0A00, 32'h0C80_1400, 32'h0000_1C95, 32'h0640_0A00, 32'h0010_0140, 32'h0000_0008,
    32'h0000_8000, 32'h0C80_6080
  };

  // The resets fall in each pclk cycle of a transfer, counted from its
  // setup phase, up to LAST_CUT, for each kind of transfer. A LOST event is
  // forced at a core edge from the second after the fall to the eighth.
  // The eighth comes no later than the second edge after core_rst_n rises,
  // at which the core still holds its reset.
  localparam int KINDS        = 3;
  localparam int LAST_CUT     = 8;
  localparam int FIRST_EVENT  = 0;
  localparam int LAST_EVENT   = 6;
  localparam int APB_TIMEOUT  = 100;
  localparam int LIVE_TIMEOUT = 60;
  localparam int PROBES       = 8;

  // A transfer that starts in a later pclk cycle after core_rst_n rises
  // than this is never refused
  localparam int LAST_REFUSAL = 4;

  // Each reset at its minimum length, or core_rst_n held as long as
  // tdm_rst_n so that presetn ends while the core is still in reset
  localparam int PATTERNS     = 2;
  localparam int EACH_MINIMUM = 0;
  localparam int CORE_LONGER  = 1;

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
  // launched 4 ns after the falling edge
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

  // Time of the rising edge that starts the last setup phase
  realtime setup_edge;

  // Inputs change 2 ns after pclk. A transfer counts its cycles from the
  // setup phase to the cycle with pready, both included. presetn low ends
  // it without an answer, and the master then drops psel at once.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output int cycles, output bit aborted);
    rdata   = 'x;
    error   = 1'bx;
    aborted = 1'b0;
    @(posedge pclk);
    setup_edge = $realtime;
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
    paddr   = 12'($urandom());
    pwdata  = $urandom();
    pwrite  = 1'($urandom());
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
  // Outputs in reset and irq
  // ==========================================================================

  // presetn clears the slave asynchronously, so its outputs are 0 in every
  // pclk cycle in which presetn is low. While irq_low is set, irq must be 0
  // at every pclk cycle. The outputs are sampled 1 ns after the falling
  // edge, because a reset that falls on the edge itself races the sample.
  int reset_cycles   = 0;
  bit irq_low        = 1'b0;
  int irq_high_count = 0;

  always begin
    @(negedge pclk);
    #1;
    if (presetn === 1'b0) begin
      reset_cycles++;
      if (prdata !== 32'd0 || pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("in presetn: prdata %h pready %b pslverr %b irq %b", prdata, pready, pslverr, irq));
      end
    end
    if (irq_low && irq !== 1'b0) begin
      irq_high_count++;
    end
  end

  // ==========================================================================
  // Events forced onto the solver's outputs
  // ==========================================================================

  // A track loss and a report need a whole burst, so the solver's outputs
  // are forced for one core cycle instead
  task automatic pulse_drop();
    @(posedge core_clk);
    #1;
    force dut.track_drop = 1'b1;
    @(posedge core_clk);
    #1;
    release dut.track_drop;
  endtask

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
    if (irq_high_count != 0) begin
      fail($sformatf("start: irq high in %0d pclk cycles after reset", irq_high_count));
    end
    irq_high_count = 0;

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
        if (irq_high_count != 0) begin
          fail($sformatf("%s: irq high in %0d pclk cycles from the resets", trial, irq_high_count));
        end
        irq_high_count = 0;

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

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

endmodule
