// ============================================================================
// unit_harness.svh : shared parts of the unit benches
// ============================================================================

// Included inside a bench module. The bench defines UNIT_BLOCK (the whole
// block), or UNIT_CORE with UNIT_SOLVER, UNIT_REGS and UNIT_TRACK, before
// the include to take the design and stimulus of that kind, and
// UNIT_WATCHDOG as the time limit of a run. The reporting and the register
// map come with every bench.

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s at %t", message, $realtime);
    $error("%s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  endtask

`ifdef UNIT_WATCHDOG
  initial begin
    #(`UNIT_WATCHDOG);
    fail("watchdog");
    $finish;
  end
`endif

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_PERF_SNAP   = 12'h018;
  localparam logic [11:0] ADDR_BLOCKS_SNAP = 12'h020;
  localparam logic [11:0] ADDR_DET_FLOOR   = 12'h0A8;
  localparam logic [11:0] ADDR_REPORT2     = 12'h0C8;
  localparam logic [11:0] ADDR_REPORT_POP  = 12'h0CC;
  localparam logic [11:0] ADDR_TEMPLATE    = 12'h400;

  localparam logic [31:0] ID_VALUE         = 32'h5550_5431;
  localparam logic [31:0] CTRL_BANK_EN     = 32'h01;
  localparam logic [31:0] CTRL_DET_EN      = 32'h02;
  localparam logic [31:0] CTRL_TRACK_EN    = 32'h04;
  localparam logic [31:0] CTRL_TRACK_RESET = 32'h08;
  localparam logic [31:0] CTRL_RESET       = 32'h04;
  localparam logic [31:0] STATUS_LIVE      = 32'h01;
  localparam logic [31:0] STATUS_TRACKING  = 32'h20;
  localparam logic [31:0] STATUS_COUNT     = 32'h1F00;
  localparam logic [31:0] IRQ_REPORT       = 32'h01;
  localparam logic [31:0] IRQ_OVERRUN      = 32'h04;
  localparam logic [31:0] IRQ_RESTART      = 32'h08;
  localparam logic [31:0] IRQ_LOST         = 32'h10;
  localparam logic [31:0] IRQ_ALL          = 32'h1F;

  // Read-write configuration registers, their writable bits and reset
  // values (DET_FLOOR as the specification's register map gives it)
  localparam int REGISTERS = 16;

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

`ifdef UNIT_BLOCK

  // ==========================================================================
  // Whole block: clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD = 11.6257;
  localparam real BCLK_PERIOD = 40.6901;
  localparam real PCLK_PERIOD = 20.0;
  localparam real CORE_RESET  = 80.0;
  localparam real TDM_RESET   = 163.0;
  localparam real APB_RESET   = 80.0;

  localparam int APB_TIMEOUT  = 100;
  localparam int LIVE_TIMEOUT = 60;

  // irq follows IRQ_STATUS within one core cycle and three pclk cycles
  localparam real IRQ_DELAY = CORE_PERIOD + 3.0 * PCLK_PERIOD + 1.0;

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
  // Whole block: design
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

  // ==========================================================================
  // Whole block: TDM frames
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
  // Whole block: APB master
  // ==========================================================================

  // presetn at the last rising edge, so that a cycle counts as after the
  // reset only when it starts with presetn high
  logic    presetn_at_edge = 1'b0;
  realtime setup_edge;

  always @(posedge pclk) begin
    presetn_at_edge <= presetn;
  end

  // Inputs change 2 ns after pclk. A transfer counts its cycles from the
  // setup phase to the cycle with pready, both included, and setup_edge
  // keeps the time of the edge that starts it. presetn low ends it without
  // an answer and the master drops psel at once, unless hold is set. A held
  // transfer keeps its access phase through the reset, and since_reset
  // counts its cycles from the first one after presetn rises.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, input bit hold,
                              output logic [31:0] rdata, output logic error, output int cycles, output bit aborted,
                              output int since_reset);
    bit reset_seen;
    rdata       = 'x;
    error       = 1'bx;
    aborted     = 1'b0;
    reset_seen  = 1'b0;
    since_reset = 0;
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

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output int cycles, output bit aborted);
    int since_reset;
    apb_transfer(write, addr, data, 1'b0, rdata, error, cycles, aborted, since_reset);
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
  // Whole block: outputs in reset and irq
  // ==========================================================================

  // presetn clears the slave asynchronously, so its outputs are 0 in every
  // pclk cycle in which presetn is low. pready answers only a selected
  // transfer. While irq_low or irq_high is set, irq_wrong counts the pclk
  // cycles in which irq is not at that level. The outputs are sampled 1 ns
  // after the falling edge, because a reset that falls on the edge itself
  // races the sample.
  int reset_cycles = 0;
  bit irq_low      = 1'b0;
  bit irq_high     = 1'b0;
  int irq_wrong    = 0;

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
    if ((irq_low && irq !== 1'b0) || (irq_high && irq !== 1'b1)) begin
      irq_wrong++;
    end
  end

  // ==========================================================================
  // Whole block: loss event, resets and stream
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

  // Each reset is low for its minimum length
  task automatic apb_reset();
    presetn = 1'b0;
    #(APB_RESET);
    presetn = 1'b1;
  endtask

  task automatic tdm_reset();
    tdm_rst_n = 1'b0;
    #(TDM_RESET);
    tdm_rst_n = 1'b1;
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

  // The first transfer after presetn takes 10 or 11 cycles
  localparam int FIRST_SHORTEST = 10;
  localparam int FIRST_LONGEST  = 11;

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

  // All resets from time 0, released together, then the stream runs
  task automatic start_block();
    #(CORE_RESET + TDM_RESET);
    core_rst_n = 1'b1;
    tdm_rst_n  = 1'b1;
    presetn    = 1'b1;
    repeat (8) @(posedge pclk);
    expect_register(ADDR_ID, ID_VALUE, "start");
    wait_live("start");
  endtask

`endif

`ifdef UNIT_CORE

  // ==========================================================================
  // Core clock and reset
  // ==========================================================================

  localparam real CORE_PERIOD = 11.6257;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // rst_n falls between edges and rises 1 ns after one, as the reset
  // synchronizer drives it. The task returns at the first edge after rst_n
  // rises.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
  endtask

`endif

`ifdef UNIT_SOLVER

  // ==========================================================================
  // Solver
  // ==========================================================================

  localparam int         MAX_CASES       = 256;
  localparam int         SOLVE_LIMIT     = 20_000;
  localparam logic [7:0] OP_BURST        = 8'd0;
  localparam logic [7:0] OP_TRACK_RESET  = 8'd1;
  localparam logic [7:0] OP_TRACK_ENABLE = 8'd2;
  localparam logic [7:0] OP_RESET        = 8'd3;
  localparam logic [7:0] OP_ABORT        = 8'd4;
  localparam logic [7:0] OP_END          = 8'hFF;

  localparam logic [15:0] REPORT_LOADED = 16'h0040;
  localparam logic [15:0] REPORT_LOST   = 16'h0080;
  localparam logic [15:0] REPORT_BYPASS = 16'h0100;
  localparam logic [15:0] REPORT_FAILED = 16'h0200;
  localparam logic [15:0] REPORT_TRACK  = REPORT_LOADED | REPORT_LOST | REPORT_BYPASS;

  logic         pick_valid   = 1'b0;
  logic [95:0]  pick_arrival = '0;
  logic [5:0]   pick_found   = '0;
  logic [15:0]  pick_lag     = '0;
  logic         pick_ready;

  logic [191:0] cfg_mic_pos;
  logic [15:0]  cfg_sound;
  logic [15:0]  cfg_start_x;
  logic [15:0]  cfg_start_y;
  logic [15:0]  cfg_start_z;
  logic [15:0]  cfg_zmin;
  logic [3:0]   cfg_max_iter;
  logic [31:0]  cfg_det_floor;
  logic [7:0]   cfg_alpha;
  logic [7:0]   cfg_beta;
  logic [15:0]  cfg_lost;
  logic         track_enable;
  logic         track_reset;

  logic         rep_valid;
  logic [15:0]  rep_x;
  logic [15:0]  rep_y;
  logic [15:0]  rep_z;
  logic [15:0]  rep_quality;
  logic [15:0]  rep_status;
  logic [15:0]  rep_lag;
  logic [95:0]  report_word;
  logic         busy;
  logic         tracking;
  logic         track_drop;

  upt_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .pick_valid    (pick_valid),
    .pick_arrival  (pick_arrival),
    .pick_found    (pick_found),
    .pick_lag      (pick_lag),
    .pick_ready    (pick_ready),
    .cfg_mic_pos   (cfg_mic_pos),
    .cfg_sound     (cfg_sound),
    .cfg_start_x   (cfg_start_x),
    .cfg_start_y   (cfg_start_y),
    .cfg_start_z   (cfg_start_z),
    .cfg_zmin      (cfg_zmin),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_det_floor (cfg_det_floor),
    .cfg_alpha     (cfg_alpha),
    .cfg_beta      (cfg_beta),
    .cfg_lost      (cfg_lost),
    .track_enable  (track_enable),
    .track_reset   (track_reset),
    .rep_valid     (rep_valid),
    .rep_x         (rep_x),
    .rep_y         (rep_y),
    .rep_z         (rep_z),
    .rep_quality   (rep_quality),
    .rep_status    (rep_status),
    .rep_lag       (rep_lag),
    .busy          (busy),
    .tracking      (tracking),
    .track_drop    (track_drop)
  );

  assign report_word = {rep_lag, rep_status, rep_quality, rep_z, rep_y, rep_x};

  // ==========================================================================
  // Solver cases
  // ==========================================================================

  // Each case word holds the record kind, the picker's outputs and the
  // model's report. Records past the end of the file read as OP_END.
  logic [31:0]  config_words [16];
  logic [223:0] case_words [MAX_CASES];

  task automatic load_cases(input string folder);
    for (int i = 0; i < MAX_CASES; i++) begin
      case_words[i] = '1;
    end
    $readmemh({folder, "config.mem"}, config_words);
    $readmemh({folder, "cases.mem"}, case_words);
    for (int m = 0; m < 6; m++) begin
      cfg_mic_pos[32*m +: 32] = config_words[m];
    end
    cfg_sound     = config_words[6][15:0];
    cfg_start_x   = config_words[7][15:0];
    cfg_start_y   = config_words[8][15:0];
    cfg_start_z   = config_words[9][15:0];
    cfg_zmin      = config_words[10][15:0];
    cfg_max_iter  = config_words[11][3:0];
    cfg_det_floor = config_words[12];
    cfg_alpha     = config_words[13][7:0];
    cfg_beta      = config_words[14][7:0];
    cfg_lost      = config_words[15][15:0];
  endtask

  // A burst is offered at a falling edge once the solver is ready, and the
  // task returns at the falling edge after the one that takes it
  task automatic offer_burst(input logic [223:0] word);
    while (!pick_ready) begin
      @(negedge clk);
    end
    pick_found   = word[213:208];
    pick_lag     = word[207:192];
    pick_arrival = word[191:96];
    pick_valid   = 1'b1;
    @(negedge clk);
    pick_valid   = 1'b0;
  endtask

`endif

`ifdef UNIT_REGS

  // ==========================================================================
  // Register unit
  // ==========================================================================

  localparam int ACK_TIMEOUT = 40;

  logic         req_n     = 1'b1;
  logic [11:0]  req_addr  = '0;
  logic [31:0]  req_wdata = '0;
  logic         req_write = 1'b0;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         core_in_reset;
  logic         irq_level;

  logic         tmpl_en0;
  logic         tmpl_we0;
  logic [3:0]   tmpl_wmask0;
  logic [7:0]   tmpl_addr0;
  logic [31:0]  tmpl_wdata0;
  logic         rep_pop;

  logic         stream_restart = 1'b0;
  logic         overrun        = 1'b0;
  logic         block_done     = 1'b0;

  logic         bank_enable;
  logic         det_enable;
  logic         ctrl_track_enable;
  logic         ctrl_track_reset;

  // Solver status from the solver where the bench has one
`ifdef UNIT_SOLVER
  logic         solver_busy;

  assign solver_busy = busy;
`else
  logic         solver_busy = 1'b0;
  logic         tracking    = 1'b0;
  logic         track_drop  = 1'b0;
`endif

  upt_regs #(
    .LANES (4)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .req_n          (req_n),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .core_in_reset  (core_in_reset),
    .irq_level      (irq_level),
    .tmpl_en0       (tmpl_en0),
    .tmpl_we0       (tmpl_we0),
    .tmpl_wmask0    (tmpl_wmask0),
    .tmpl_addr0     (tmpl_addr0),
    .tmpl_wdata0    (tmpl_wdata0),
    .tmpl_rdata0    (32'd0),
    .rep_head       (96'd0),
    .rep_count      (5'd0),
    .rep_overflow   (1'b0),
    .rep_pop        (rep_pop),
    .stream_live    (1'b0),
    .stream_restart (stream_restart),
    .bank_busy      (1'b0),
    .block_done     (block_done),
    .overrun        (overrun),
    .primed         (1'b0),
    .armed          (1'b0),
    .capturing      (1'b0),
    .solver_busy    (solver_busy),
    .tracking       (tracking),
    .track_drop     (track_drop),
    .bank_enable    (bank_enable),
    .det_enable     (det_enable),
    .track_enable   (ctrl_track_enable),
    .track_reset    (ctrl_track_reset),
    .cfg_mag_shift  (),
    .cfg_nf_shift   (),
    .cfg_thresh     (),
    .cfg_prime      (),
    .cfg_stop       (),
    .cfg_holdoff    (),
    .cfg_fraction   (),
    .cfg_mic_pos    (),
    .cfg_sound      (),
    .cfg_start_x    (),
    .cfg_start_y    (),
    .cfg_start_z    (),
    .cfg_zmin       (),
    .cfg_max_iter   (),
    .cfg_det_floor  (),
    .cfg_alpha      (),
    .cfg_beta       (),
    .cfg_lost       ()
  );

  // ==========================================================================
  // Register unit: request master
  // ==========================================================================

  // The request is driven as upt_apb_slave drives it, but 1 ns after a core
  // edge, so that the cycle of the access inside the unit is fixed by the
  // cycle in which the task is called. A call at a core edge asserts req_n
  // in the cycle that this edge starts, once ack is low.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int cycles;
    #1;
    while (ack !== 1'b0) begin
      @(posedge clk);
      #1;
    end
    if (core_in_reset !== 1'b0) begin
      fail($sformatf("request to %h asserted with core_in_reset %b", addr, core_in_reset));
    end
    req_addr  = addr;
    req_wdata = data;
    req_write = write;
    req_n     = 1'b0;
    cycles    = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (ack !== 1'b1) begin
      fail($sformatf("request to %h never acknowledged", addr));
    end
    rdata     = ack_rdata;
    error     = ack_error;
    req_n     = 1'b1;
    req_addr  = 12'($urandom());
    req_wdata = $urandom();
    req_write = 1'($urandom());
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input string label);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, data, rdata, error);
    if (error !== 1'b0 || rdata !== 32'd0) begin
      fail($sformatf("%s: write %h gave data %h error %b", label, addr, rdata, error));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata, input string label);
    logic error;
    access(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read %h gave error %b", label, addr, error));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string label);
    logic [31:0] rdata;
    read_register(addr, rdata, label);
    if (rdata !== want) begin
      fail($sformatf("%s: read %h gave %h, expected %h", label, addr, rdata, want));
    end
  endtask

`endif

`ifdef UNIT_TRACK

  // ==========================================================================
  // Tracker sweeps: step trace
  // ==========================================================================

  localparam int MAX_OFFSETS = 200;

  // Cycles of the steps in the reference solve, read from the solver's pc
  // and counted from the first cycle in which it holds the burst. The track
  // step is every cycle with pc at P_TRACK, the last of which decides.
  int start_cycle;
  bit trace_enable = 1'b0;
  int track_first;
  int track_last;
  int lost_step;
  int load_step;
  int report_step;

  always @(negedge clk) begin
    if (trace_enable && u_solver.active) begin
      if (u_solver.pc == u_solver.P_TRACK) begin
        if (track_first < 0) begin
          track_first = cycle - start_cycle;
        end
        track_last = cycle - start_cycle;
      end
      if (track_drop) begin
        lost_step = cycle - start_cycle;
      end
      if (u_solver.pc == u_solver.P_LOAD && !u_solver.pipe_busy) begin
        load_step = cycle - start_cycle;
      end
    end
    if (trace_enable && rep_valid) begin
      report_step = cycle - start_cycle;
    end
  end

  task automatic trace_burst(input int number, output logic [95:0] report, output int reports, output int drops);
    track_first  = -1;
    track_last   = -1;
    lost_step    = -1;
    load_step    = -1;
    report_step  = -1;
    trace_enable = 1'b1;
    run_burst(number, 1'b0, 0, report, reports, drops);
    trace_enable = 1'b0;
  endtask

  // ==========================================================================
  // Tracker sweeps: bursts
  // ==========================================================================

  // A burst is offered at a falling edge and held from the next cycle. The
  // bench's sweep_cycle is called at each falling edge of the solve with
  // hit set at sweep_offset when use_sweep is set, and once more with hit
  // clear when the solve has ended.
  task automatic run_burst(input int number, input bit use_sweep, input int sweep_offset,
                           output logic [95:0] report, output int reports, output int drops);
    int offset;
    int waited;
    report  = 'x;
    reports = 0;
    drops   = 0;
    waited  = 0;
    @(negedge clk);
    offer_burst(case_words[number]);
    start_cycle = cycle;
    if (!busy) begin
      fail($sformatf("case %0d: burst not taken", number));
      return;
    end
    offset = 0;
    while ((busy || (use_sweep && offset <= sweep_offset)) && waited < SOLVE_LIMIT) begin
      sweep_cycle(use_sweep && offset == sweep_offset);
      if (rep_valid) begin
        report = report_word;
        reports++;
      end
      if (track_drop) begin
        drops++;
      end
      @(negedge clk);
      offset++;
      waited++;
    end
    sweep_cycle(1'b0);

    // The report comes in the cycle after the solver's last
    repeat (2) begin
      if (rep_valid) begin
        report = report_word;
        reports++;
      end
      if (track_drop) begin
        drops++;
      end
      @(negedge clk);
    end
    if (waited >= SOLVE_LIMIT) begin
      fail($sformatf("case %0d: solve not finished in %0d cycles", number, SOLVE_LIMIT));
    end
  endtask

  // A burst whose report the model gives
  task automatic model_burst(input int number, input string label);
    logic [95:0] report;
    int          reports;
    int          drops;
    run_burst(number, 1'b0, 0, report, reports, drops);
    if (reports != 1 || report !== case_words[number][95:0]) begin
      fail($sformatf("%s: case %0d gave %0d reports, last %h, model %h", label, number, reports, report,
                     case_words[number][95:0]));
    end
  endtask

  // The first burst whose model report has LOST, and the first of the
  // bursts since the last track or core reset that build its track
  task automatic find_lost_burst(output int first_burst, output int lost_burst);
    first_burst = 0;
    lost_burst  = -1;
    for (int i = 0; i < MAX_CASES - 1 && case_words[i][223:216] != OP_END; i++) begin
      if (case_words[i][223:216] == OP_TRACK_RESET || case_words[i][223:216] == OP_RESET) begin
        first_burst = i + 1;
      end else if (case_words[i][223:216] == OP_BURST && (case_words[i][79:64] & REPORT_LOST) != 0) begin
        lost_burst = i;
        break;
      end
    end
    for (int i = first_burst; i < lost_burst; i++) begin
      if (case_words[i][223:216] != OP_BURST) begin
        fail($sformatf("case %0d before the lost burst is not a burst", i));
      end
    end
    $display("cases %0d to %0d build the track, case %0d loses it, case %0d follows", first_burst,
             lost_burst - 1, lost_burst, lost_burst + 1);
  endtask

  // A core reset, LOST enabled, and the bursts that build the track
  localparam int TRACK_RESET_CYCLES = 8;

  task automatic build_track(input int first_burst, input int lost_burst, input string label);
    core_reset(TRACK_RESET_CYCLES);
    write_register(ADDR_IRQ_ENABLE, IRQ_LOST, label);
    for (int i = first_burst; i < lost_burst; i++) begin
      model_burst(i, label);
    end
  endtask

  // Offsets are counted in core cycles from the track step of the traced
  // burst. A sweep starts MARGIN_BEFORE cycles before it and ends
  // MARGIN_AFTER cycles after the report.
  localparam int MARGIN_BEFORE = 4;
  localparam int MARGIN_AFTER  = 3;

  task automatic sweep_bounds(output int first_offset, output int last_offset);
    first_offset = track_first - MARGIN_BEFORE;
    last_offset  = report_step + MARGIN_AFTER;
    if (last_offset - first_offset >= MAX_OFFSETS) begin
      fail($sformatf("sweep of %0d offsets is too long", last_offset - first_offset + 1));
      last_offset = first_offset + MAX_OFFSETS - 1;
    end
  endtask

  // Runs of equal outcome, by offset
  task automatic print_runs(input string label, input bit values [MAX_OFFSETS], input int first, input int count);
    int run_start;
    $write("%s by offset:", label);
    run_start = 0;
    for (int i = 1; i <= count; i++) begin
      if (i == count || values[i] != values[run_start]) begin
        $write("%s %b from %0d to %0d", run_start == 0 ? "" : ",", values[run_start], first + run_start,
               first + i - 1);
        run_start = i;
      end
    end
    $write("\n");
  endtask

`endif
