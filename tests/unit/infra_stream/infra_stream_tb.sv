// ============================================================================
// infra_stream_tb.sv : TDM receiver, sample FIFO and stream restarts
// ============================================================================

`timescale 1ns/1ps

module infra_stream_tb;

`define UNIT_WATCHDOG 120ms
`include "unit_harness.svh"

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real BCLK_PERIOD = 40.6901;
  localparam real CORE_PERIOD = 11.6257;
  localparam real FRAME_TIME  = 128.0 * BCLK_PERIOD;
  localparam real TDM_RESET   = 163.0;
  localparam real CORE_RESET  = 80.0;

  logic tdm_bclk       = 1'b0;
  logic core_clk       = 1'b0;
  logic tdm_rst_pin_n  = 1'b0;
  logic core_rst_pin_n = 1'b0;
  real  duty           = 0.5;

  always begin
    tdm_bclk = 1'b1;
    #(BCLK_PERIOD * duty);
    tdm_bclk = 1'b0;
    #(BCLK_PERIOD * (1.0 - duty));
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  logic tdm_rst_n;
  logic core_rst_n;

  upt_reset_sync u_tdm_reset_sync (
    .clk       (tdm_bclk),
    .rst_n_in  (tdm_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (tdm_rst_n)
  );

  upt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        tdm_fsync = 1'b0;
  logic [1:0]  tdm_sdata = 2'b00;
  logic        frame_start;
  logic        frame_valid;
  logic [95:0] frame;
  logic        align_lost;
  logic        aligned;
  logic        rd_valid;
  logic [95:0] rd_frame;
  logic        rd_take = 1'b0;
  logic        stream_live;
  logic        restart;

  upt_tdm_rx u_rx (
    .clk         (tdm_bclk),
    .rst_n       (tdm_rst_n),
    .tdm_fsync   (tdm_fsync),
    .tdm_sdata   (tdm_sdata),
    .frame_start (frame_start),
    .frame_valid (frame_valid),
    .frame       (frame),
    .align_lost  (align_lost),
    .aligned     (aligned)
  );

  upt_sample_fifo u_fifo (
    .tdm_clk     (tdm_bclk),
    .tdm_rst_n   (tdm_rst_n),
    .wr_start    (frame_start),
    .wr_valid    (frame_valid),
    .wr_frame    (frame),
    .align_lost  (align_lost),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .rd_valid    (rd_valid),
    .rd_frame    (rd_frame),
    .rd_take     (rd_take),
    .stream_live (stream_live),
    .restart     (restart)
  );

  // ==========================================================================
  // Codec
  // ==========================================================================

  // Microphone m of frame f carries {f[12:0], m[2:0]}, so a reader can tell
  // the frame and the microphone of every sample.
  function automatic logic [15:0] sample_of(input int f, input int m);
    return {f[12:0], m[2:0]};
  endfunction

  int  next_frame      = 0;
  int  last_complete   = -1;
  int  early_requests  = 0;
  int  missing_request = 0;
  int  broken [int];
  real frame_time [int];
  event frame_sent;

  initial begin
    int  position;
    int  width;
    int  cut;
    int  f;
    bit  drop_sync;
    position  = 0;
    width     = 1;
    cut       = 128;
    f         = 0;
    drop_sync = 1'b0;
    forever begin
      @(negedge tdm_bclk);
      #(2.0 + 7.0 * real'($urandom() % 1000) / 1000.0);

      // Bit 79, the last sample bit, has been sampled
      if (position == 80) begin
        last_complete = f;
      end

      if (position == cut) begin
        if (cut < 80) begin
          broken[f] = 1;
        end
        f++;
        position = 0;
      end

      if (position == 0) begin
        width = 1 + $urandom() % 32;
        cut   = 128;
        drop_sync = 1'b0;
        if (early_requests > 0) begin
          early_requests--;
          cut = width + 1 + $urandom() % (127 - width);
        end
        if (missing_request > 0) begin
          missing_request--;
          drop_sync = 1'b1;
          broken[f] = 1;
        end
        frame_time[f] = $realtime;
        next_frame = f;
      end

      tdm_fsync = (position < width) && !drop_sync;
      for (int line = 0; line < 2; line++) begin
        int slot;
        int bit_number;
        slot       = position / 32;
        bit_number = 31 - position % 32;
        if (slot < 3 && bit_number >= 16) begin
          tdm_sdata[line] = sample_of(f, 3 * line + slot)[bit_number - 16];
        end else begin
          tdm_sdata[line] = $urandom() % 2;
        end
      end

      position++;
      if (position == 128) begin
        position = 0;
        f++;
        -> frame_sent;
      end
    end
  end

  task automatic wait_frames(input int count);
    repeat (count) @(frame_sent);
  endtask

  // ==========================================================================
  // Core reader
  // ==========================================================================

  int  last_frame     = -1;
  int  frames_read    = 0;
  int  restarts       = 0;
  int  lost_pulses    = 0;
  bit  gap_allowed    = 1'b1;
  bit  stall_gap      = 1'b0;
  int  stall_reads    = 0;
  int  waited         = 0;
  bit  first_after    = 1'b1;
  bit  reader_stalled = 1'b0;
  bit  greedy         = 1'b0;
  real restart_time   = 0.0;
  bit  counting       = 1'b0;

  task automatic check_frame(input logic [95:0] data);
    int number;
    number = data[15:3];
    for (int m = 0; m < 6; m++) begin
      if (data[16*m +: 16] !== sample_of(number, m)) begin
        fail($sformatf("microphone %0d out of step: %h in frame %0d (%h)", m, data[16*m +: 16], number, data));
        return;
      end
    end
    if (number > last_complete || broken.exists(number)) begin
      fail($sformatf("phantom frame %0d (complete up to %0d)", number, last_complete));
    end
    if (number <= last_frame) begin
      fail($sformatf("frame %0d read again or out of order after %0d", number, last_frame));
    end else if (number != last_frame + 1) begin
      if (stall_gap && stall_reads == 4) begin
        stall_gap = 1'b0;
      end else if (!gap_allowed) begin
        fail($sformatf("frame %0d follows %0d without a restart", number, last_frame));
      end
    end
    if (first_after && frame_time[number] < restart_time) begin
      fail($sformatf("frame %0d started before the restart", number));
    end
    stall_reads++;
    last_frame  = number;
    gap_allowed = 1'b0;
    first_after = 1'b0;
    frames_read++;
  endtask

  always @(negedge core_clk) begin
    rd_take <= 1'b0;
    if (core_rst_n === 1'b1) begin
      if ($isunknown({rd_valid, stream_live, restart})) begin
        fail("unknown stream control after reset");
      end
      if (rd_valid === 1'b1 && stream_live !== 1'b1) begin
        fail("frame offered while the stream is held");
      end
      // The random reader waits at most 600 cycles, so it never fills the FIFO.
      waited = (rd_valid === 1'b1) ? waited + 1 : 0;
      if (rd_valid === 1'b1 && !reader_stalled && (greedy || waited > 600 || $urandom() % 150 == 0)) begin
        check_frame(rd_frame);
        rd_take <= 1'b1;
        waited  = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (counting && restart === 1'b1) begin
      restarts++;
      restart_time = $realtime;
      gap_allowed  = 1'b1;
      first_after  = 1'b1;
    end
  end

  always @(posedge tdm_bclk) begin
    if (tdm_rst_n === 1'b1 && $isunknown({frame_start, frame_valid, align_lost, aligned})) begin
      fail("unknown receiver output after reset");
    end
    if (counting && align_lost === 1'b1) begin
      lost_pulses++;
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Steady stream: frames follow one another, no restart, no alignment loss
  task automatic steady(input int count, input string label);
    int restarts_before;
    int lost_before;
    int read_before;
    restarts_before = restarts;
    lost_before     = lost_pulses;
    read_before     = frames_read;
    wait_frames(count);
    if (restarts != restarts_before || lost_pulses != lost_before) begin
      fail($sformatf("%s: %0d restarts and %0d alignment losses in a steady stream", label,
                     restarts - restarts_before, lost_pulses - lost_before));
    end
    if (frames_read - read_before < count - 3) begin
      fail($sformatf("%s: %0d frames read in %0d frames", label, frames_read - read_before, count));
    end
    if (aligned !== 1'b1 || stream_live !== 1'b1) begin
      fail($sformatf("%s: stream not running", label));
    end
  endtask

  // After a disturbance the stream restarts and frames flow again
  task automatic recover(input int restarts_before, input int most, input string label);
    int read_before;
    wait_frames(6);
    read_before = frames_read;
    if (restarts <= restarts_before || restarts > restarts_before + most) begin
      fail($sformatf("%s: %0d restart pulses", label, restarts - restarts_before));
    end
    steady(12, label);
    if (frames_read == read_before) begin
      fail($sformatf("%s: the stream did not resume", label));
    end
  endtask

  // A greedy reader takes every frame at once, so a pointer that moved
  // under it shows as a phantom frame within a cycle.
  task automatic random_phase();
    greedy = $urandom() % 2;
    #(real'($urandom() % 100000) / 100000.0 * FRAME_TIME);
  endtask

  task automatic pulse_tdm_reset();
    tdm_rst_pin_n = 1'b0;
    #(TDM_RESET + real'($urandom() % 4) * real'($urandom() % 200));
    tdm_rst_pin_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_pin_n = 1'b0;
    #(CORE_RESET + real'($urandom() % 4) * real'($urandom() % 200));
    core_rst_pin_n = 1'b1;
  endtask

  initial begin
    int unsigned seed;
    int restarts_seen;
    int lost_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Start from both resets released at random times
    #(300.0 + real'($urandom() % 1000));
    tdm_rst_pin_n = 1'b1;
    counting      = 1'b1;
    #(real'($urandom() % 1000));
    core_rst_pin_n = 1'b1;
    recover(0, 1, "power-up");

    // Duty extremes
    duty = 0.45;
    steady(20, "duty 45%");
    duty = 0.55;
    steady(20, "duty 55%");
    duty = 0.5;

    // Early frame sync
    for (int i = 0; i < 6; i++) begin
      restarts_seen = restarts;
      lost_before = lost_pulses;
      early_requests = 1;
      wait_frames(3);
      if (lost_pulses == lost_before) begin
        fail("early frame sync: no alignment loss");
      end
      recover(restarts_seen, 1, "early frame sync");
    end

    // Missing frame sync
    for (int i = 0; i < 6; i++) begin
      restarts_seen = restarts;
      lost_before = lost_pulses;
      missing_request = 1;
      wait_frames(3);
      if (lost_pulses == lost_before) begin
        fail("missing frame sync: no alignment loss");
      end
      recover(restarts_seen, 1, "missing frame sync");
    end

    // TDM reset alone
    for (int i = 0; i < 25; i++) begin
      restarts_seen = restarts;
      random_phase();
      pulse_tdm_reset();
      recover(restarts_seen, 1, "tdm reset");
    end

    // Core reset alone
    for (int i = 0; i < 25; i++) begin
      restarts_seen = restarts;
      random_phase();
      pulse_core_reset();
      recover(restarts_seen, 1, "core reset");
    end

    // Both resets, overlapping at random offsets
    for (int i = 0; i < 8; i++) begin
      restarts_seen = restarts;
      random_phase();
      fork
        pulse_tdm_reset();
        begin
          #(real'($urandom() % 300));
          pulse_core_reset();
        end
      join
      recover(restarts_seen, 2, "both resets");
    end

    // One reset swept in 8 ns steps across the handshake of the other
    for (int i = 0; i < 80; i++) begin
      restarts_seen = restarts;
      random_phase();
      fork
        pulse_tdm_reset();
        begin
          #(8.0 * i);
          pulse_core_reset();
        end
      join
      recover(restarts_seen, 2, "core reset after a tdm reset");
    end
    for (int i = 0; i < 80; i++) begin
      restarts_seen = restarts;
      random_phase();
      fork
        pulse_core_reset();
        begin
          #(8.0 * i);
          pulse_tdm_reset();
        end
      join
      recover(restarts_seen, 2, "tdm reset after a core reset");
    end

    // A stalled reader fills the FIFO, and whole frames are dropped
    reader_stalled = 1'b1;
    wait_frames(8);
    if (rd_valid !== 1'b1) begin
      fail("stalled reader: no frame waiting");
    end
    // The four waiting frames follow the last one read, then the drop
    stall_gap      = 1'b1;
    stall_reads    = 0;
    reader_stalled = 1'b0;
    steady(12, "after a full FIFO");

    if (lost_pulses != 12) begin
      fail($sformatf("%0d alignment losses for 12 injected", lost_pulses));
    end

    $display("frames sent %0d, read %0d, restarts %0d, alignment losses %0d",
             next_frame, frames_read, restarts, lost_pulses);
    finish_run();
  end

endmodule
