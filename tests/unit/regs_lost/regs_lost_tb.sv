// ============================================================================
// regs_lost_tb.sv : LOST interrupt bit against a clear in one cycle
// ============================================================================

`timescale 1ns/1ps

module regs_lost_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  localparam real CORE_PERIOD  = 11.6257;
  localparam int  RESET_CYCLES = 8;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Registers and sweep
  // ==========================================================================

  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_PERF_SNAP   = 12'h018;
  localparam logic [11:0] ADDR_BLOCKS_SNAP = 12'h020;

  localparam logic [31:0] IRQ_OVERRUN = 32'h04;
  localparam logic [31:0] IRQ_RESTART = 32'h08;
  localparam logic [31:0] IRQ_LOST    = 32'h10;

  // Offsets are core cycles from the cycle in which req rises. The request
  // is raised LEAD_CYCLES after the start edge of each trial.
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 8;
  localparam int OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int LEAD_CYCLES  = 6;
  localparam int ACK_TIMEOUT  = 40;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         req            = 1'b0;
  logic [11:0]  req_addr       = '0;
  logic [31:0]  req_wdata      = '0;
  logic         req_write      = 1'b0;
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
  logic         track_drop     = 1'b0;

  logic         bank_enable;
  logic         det_enable;
  logic         track_enable;
  logic         track_reset;
  logic [5:0]   cfg_mag_shift;
  logic [3:0]   cfg_nf_shift;
  logic [15:0]  cfg_thresh;
  logic [15:0]  cfg_prime;
  logic [7:0]   cfg_stop;
  logic [15:0]  cfg_holdoff;
  logic [7:0]   cfg_fraction;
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

  upt_regs #(
    .LANES (4)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .req            (req),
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
    .solver_busy    (1'b0),
    .tracking       (1'b0),
    .track_drop     (track_drop),
    .bank_enable    (bank_enable),
    .det_enable     (det_enable),
    .track_enable   (track_enable),
    .track_reset    (track_reset),
    .cfg_mag_shift  (cfg_mag_shift),
    .cfg_nf_shift   (cfg_nf_shift),
    .cfg_thresh     (cfg_thresh),
    .cfg_prime      (cfg_prime),
    .cfg_stop       (cfg_stop),
    .cfg_holdoff    (cfg_holdoff),
    .cfg_fraction   (cfg_fraction),
    .cfg_mic_pos    (cfg_mic_pos),
    .cfg_sound      (cfg_sound),
    .cfg_start_x    (cfg_start_x),
    .cfg_start_y    (cfg_start_y),
    .cfg_start_z    (cfg_start_z),
    .cfg_zmin       (cfg_zmin),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_det_floor  (cfg_det_floor),
    .cfg_alpha      (cfg_alpha),
    .cfg_beta       (cfg_beta),
    .cfg_lost       (cfg_lost)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
    $error("%s", message);
  endtask

  // ==========================================================================
  // Request master
  // ==========================================================================

  // The request is driven as upt_apb_slave drives it, but 1 ns after a core
  // edge, so that the cycle of the write inside the unit is fixed by the
  // cycle in which the task is called. The task is called at a core edge
  // and raises req in the cycle that this edge starts, once ack is low.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int cycles;
    #1;
    while (ack !== 1'b0) begin
      @(posedge clk);
      #1;
    end
    if (core_in_reset !== 1'b0) begin
      fail($sformatf("request to %h raised with core_in_reset %b", addr, core_in_reset));
    end
    req_addr  = addr;
    req_wdata = data;
    req_write = write;
    req       = 1'b1;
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
    req       = 1'b0;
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

  // irq_level is registered from IRQ_STATUS and IRQ_ENABLE
  task automatic expect_irq(input logic want, input string label);
    repeat (2) @(posedge clk);
    #1;
    if (irq_level !== want) begin
      fail($sformatf("%s: irq_level %b, expected %b", label, irq_level, want));
    end
  endtask

  // ==========================================================================
  // Core-side events
  // ==========================================================================

  task automatic pulse_restart();
    @(posedge clk);
    #1;
    stream_restart = 1'b1;
    @(posedge clk);
    #1;
    stream_restart = 1'b0;
  endtask

  task automatic pulse_drop();
    @(posedge clk);
    #1;
    track_drop = 1'b1;
    @(posedge clk);
    #1;
    track_drop = 1'b0;
  endtask

  task automatic pulse_overrun();
    @(posedge clk);
    #1;
    overrun = 1'b1;
    @(posedge clk);
    #1;
    overrun = 1'b0;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n falls between edges and rises 1 ns after one, as the reset
  // synchronizer drives it. The task returns at the first edge after rst_n
  // rises, where core_in_reset falls.
  task automatic core_reset(input string label);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    #1;
    if (core_in_reset !== 1'b1 || ack !== 1'b0 || irq_level !== 1'b0) begin
      fail($sformatf("%s: in reset core_in_reset %b ack %b irq_level %b", label, core_in_reset, ack, irq_level));
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Write strobe against a counted event
  // ==========================================================================

  // PERF_SNAP copies the counts before the increments of its own cycle. A
  // block_done pulse that the snapshot misses therefore lies in the cycle of
  // the write or later, and the first such offset is the cycle of the write.
  int write_offset;

  task automatic locate_write();
    logic [31:0] snap;
    int          pulses;
    bit          counted [OFFSETS];
    pulses       = 0;
    write_offset = LAST_OFFSET + 1;
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      @(posedge clk);
      fork
        begin
          repeat (LEAD_CYCLES) @(posedge clk);
          write_register(ADDR_PERF_SNAP, $urandom(), "snapshot");
        end
        begin
          repeat (LEAD_CYCLES + k) @(posedge clk);
          #1;
          block_done = 1'b1;
          @(posedge clk);
          #1;
          block_done = 1'b0;
        end
      join
      read_register(ADDR_BLOCKS_SNAP, snap, "snapshot");
      if (snap !== 32'(pulses) && snap !== 32'(pulses + 1)) begin
        fail($sformatf("snapshot at offset %0d gave %0d blocks, %0d pulsed before", k, snap, pulses));
      end
      counted[k - FIRST_OFFSET] = (snap === 32'(pulses + 1));
      pulses++;
      if (!counted[k - FIRST_OFFSET] && write_offset > LAST_OFFSET) begin
        write_offset = k;
      end
    end
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      if (counted[k - FIRST_OFFSET] !== (k < write_offset)) begin
        fail($sformatf("snapshot at offset %0d counted %b, the write lies at offset %0d",
                       k, counted[k - FIRST_OFFSET], write_offset));
      end
    end
    if (write_offset - FIRST_OFFSET < 2 || LAST_OFFSET - write_offset < 2) begin
      fail($sformatf("write at offset %0d is not inside the sweep", write_offset));
    end
    $display("write strobe at offset %0d", write_offset);
  endtask

  // ==========================================================================
  // Clear against events
  // ==========================================================================

  // Each trial sets RESTART and LOST, clears both with one write of 0x18 and
  // pulses both events together at offset k. OVERRUN stays set throughout,
  // because 0x18 must not clear it. An event before the write is cleared; an
  // event in the cycle of the write or later leaves the bit set.
  task automatic clear_sweep(input logic [31:0] enable, input string label);
    logic [31:0] status;
    logic [31:0] want;
    logic        lost_set [OFFSETS];
    logic        restart_set [OFFSETS];
    write_register(ADDR_IRQ_ENABLE, enable, label);
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      string trial;
      trial = $sformatf("%s, offset %0d", label, k);

      // Start state
      pulse_drop();
      pulse_restart();
      expect_register(ADDR_IRQ_STATUS, IRQ_OVERRUN | IRQ_RESTART | IRQ_LOST, {trial, ", start"});
      expect_irq(1'b1, {trial, ", start"});

      // Clear and events
      @(posedge clk);
      fork
        begin
          repeat (LEAD_CYCLES) @(posedge clk);
          write_register(ADDR_IRQ_STATUS, IRQ_RESTART | IRQ_LOST, trial);
        end
        begin
          repeat (LEAD_CYCLES + k) @(posedge clk);
          #1;
          stream_restart = 1'b1;
          track_drop     = 1'b1;
          @(posedge clk);
          #1;
          stream_restart = 1'b0;
          track_drop     = 1'b0;
        end
      join

      // Outcome
      read_register(ADDR_IRQ_STATUS, status, trial);
      lost_set[k - FIRST_OFFSET]    = status[4];
      restart_set[k - FIRST_OFFSET] = status[3];
      want = IRQ_OVERRUN | ((k >= write_offset) ? (IRQ_RESTART | IRQ_LOST) : 32'd0);
      if (status[4] !== status[3]) begin
        fail($sformatf("%s: LOST %b differs from RESTART %b", trial, status[4], status[3]));
      end
      if (status !== want) begin
        fail($sformatf("%s: IRQ_STATUS %h, expected %h", trial, status, want));
      end
      expect_irq(|(want[4:0] & enable[4:0]), trial);
    end

    // Offsets on each side of the write
    $write("%s: LOST by offset", label);
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      $write(" %0d:%b", k, lost_set[k - FIRST_OFFSET]);
    end
    $write("\n");
    if (lost_set[write_offset - FIRST_OFFSET] !== 1'b1 || lost_set[write_offset - 1 - FIRST_OFFSET] !== 1'b0
        || restart_set[write_offset - FIRST_OFFSET] !== 1'b1 || restart_set[write_offset - 1 - FIRST_OFFSET] !== 1'b0) begin
      fail($sformatf("%s: the sweep does not cross the clear at offset %0d", label, write_offset));
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    // Reset values
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    expect_register(ADDR_IRQ_STATUS, 32'd0, "reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "reset value");

    // IRQ_ENABLE bit 4 written and read
    write_register(ADDR_IRQ_ENABLE, 32'h10, "enable");
    expect_register(ADDR_IRQ_ENABLE, 32'h10, "enable");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, "enable");
    expect_register(ADDR_IRQ_ENABLE, 32'h1F, "enable");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFEF, "enable");
    expect_register(ADDR_IRQ_ENABLE, 32'h0F, "enable");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010, "enable");
    expect_register(ADDR_IRQ_ENABLE, 32'h10, "enable");

    // LOST alone, its enable and its own clear
    expect_irq(1'b0, "no cause");
    pulse_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "lost alone");
    expect_irq(1'b1, "lost alone");
    write_register(ADDR_IRQ_ENABLE, 32'h0F, "lost masked");
    expect_irq(1'b0, "lost masked");
    write_register(ADDR_IRQ_ENABLE, 32'h10, "lost enabled");
    expect_irq(1'b1, "lost enabled");
    pulse_restart();
    write_register(ADDR_IRQ_STATUS, IRQ_RESTART, "clear restart");
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "clear restart");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFEF, "clear the others");
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "clear the others");
    write_register(ADDR_IRQ_STATUS, IRQ_LOST, "clear lost");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "clear lost");
    expect_irq(1'b0, "clear lost");

    // Cycle of the write strobe
    locate_write();

    // Clear against events, with LOST and then RESTART enabled
    pulse_overrun();
    clear_sweep(IRQ_LOST, "LOST enabled");
    clear_sweep(IRQ_RESTART, "RESTART enabled");
    write_register(ADDR_IRQ_STATUS, 32'h1F, "clear all");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "clear all");

    // rst_n alone clears LOST and IRQ_ENABLE bit 4, then a read at once
    write_register(ADDR_IRQ_ENABLE, 32'h1F, "before reset");
    pulse_drop();
    pulse_restart();
    expect_register(ADDR_IRQ_STATUS, IRQ_RESTART | IRQ_LOST, "before reset");
    expect_irq(1'b1, "before reset");
    core_reset("read after reset");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "first read after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "read after reset");
    expect_irq(1'b0, "after reset");

    // The same with a write at once
    write_register(ADDR_IRQ_ENABLE, 32'h10, "before reset");
    pulse_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "before reset");
    core_reset("write after reset");
    write_register(ADDR_IRQ_ENABLE, 32'h10, "first write after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h10, "first write after reset");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "first write after reset");
    expect_irq(1'b0, "first write after reset");
    pulse_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "lost after reset");
    expect_irq(1'b1, "lost after reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog");
    $finish;
  end

endmodule
