// ============================================================================
// regs_lost_tb.sv : LOST interrupt bit against a clear in one cycle
// ============================================================================

`timescale 1ns/1ps

module regs_lost_tb;

`define UNIT_CORE
`define UNIT_REGS
`define UNIT_WATCHDOG 1ms
`include "unit_harness.svh"

  localparam int RESET_CYCLES = 8;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Offsets are core cycles from the cycle in which req_n falls. The request
  // is raised LEAD_CYCLES after the start edge of each trial.
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 8;
  localparam int OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int LEAD_CYCLES  = 6;

  // ==========================================================================
  // Interrupt level
  // ==========================================================================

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

  // The unit's outputs are checked 1 ns after rst_n falls
  task automatic checked_reset(input string label);
    fork
      core_reset(RESET_CYCLES);
      begin
        @(negedge rst_n);
        #1;
        if (core_in_reset !== 1'b1 || ack !== 1'b0 || irq_level !== 1'b0) begin
          fail($sformatf("%s: in reset core_in_reset %b ack %b irq_level %b", label, core_in_reset, ack,
                         irq_level));
        end
      end
    join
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
    checked_reset("read after reset");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "first read after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "read after reset");
    expect_irq(1'b0, "after reset");

    // The same with a write at once
    write_register(ADDR_IRQ_ENABLE, 32'h10, "before reset");
    pulse_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "before reset");
    checked_reset("write after reset");
    write_register(ADDR_IRQ_ENABLE, 32'h10, "first write after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h10, "first write after reset");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "first write after reset");
    expect_irq(1'b0, "first write after reset");
    pulse_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_LOST, "lost after reset");
    expect_irq(1'b1, "lost after reset");

    finish_run();
  end

endmodule
