# ============================================================================
# tb.patch : release 1.2 LOST interrupt tests on the frozen testbench
# ============================================================================

--- a/tb/springsnail_upt_tb.sv
+++ b/tb/springsnail_upt_tb.sv
@@ -58,6 +58,11 @@
   localparam logic [31:0] IRQ_REPORT       = 32'h1;
   localparam logic [31:0] IRQ_OVERFLOW     = 32'h2;
   localparam logic [31:0] IRQ_OVERRUN      = 32'h4;
+  localparam logic [31:0] IRQ_RESTART      = 32'h8;
+  localparam logic [31:0] IRQ_LOST         = 32'h10;
+  localparam logic [31:0] CTRL_DET_EN      = 32'h2;
+  localparam logic [31:0] CTRL_TRACK_EN    = 32'h4;
+  localparam logic [31:0] CTRL_TRACK_RESET = 32'h8;
 
   // ==========================================================================
   // Case data
@@ -240,9 +245,10 @@
 
   // Frames are launched from the falling bclk edge. A frame index past the
   // case's last frame stops the stream, which the receiver sees as a loss of
-  // alignment.
+  // alignment, unless stream_loop repeats the case from its first frame.
 
   bit          stream_enable;
+  bit          stream_loop;
   int          frame_index;
   int          bit_position;
   int          fsync_length;
@@ -267,6 +273,7 @@
     tdm_fsync = 1'b0;
     tdm_sdata = 2'b00;
     stream_enable = 1'b0;
+    stream_loop = 1'b0;
     frame_index = -1;
     bit_position = 127;
     fsync_length = 1;
@@ -282,11 +289,12 @@
         early_fsync_position = -1;
         if (stream_enable)
           frame_index++;
-        frame_data = (stream_enable && frame_index < frame_count) ? frame_words[frame_index] : '0;
+        frame_data = (stream_enable && frame_index < frame_count) ? frame_words[frame_index] :
+                     (stream_enable && stream_loop) ? frame_words[frame_index % frame_count] : '0;
         fsync_length = $urandom_range(32, 1);
         filler = $urandom;
       end
-      if (stream_enable && frame_index >= 0 && frame_index < frame_count) begin
+      if (stream_enable && frame_index >= 0 && (frame_index < frame_count || stream_loop)) begin
         tdm_fsync = bit_position < fsync_length;
         tdm_sdata = {tdm_bit(1), tdm_bit(0)};
       end else begin
@@ -639,7 +647,7 @@
     reader_enable = 1'b0;
     watch_enable = 1'b0;
     wait (!apb_lock && !watching);
-    stream_enable = 1'b0;
+    stream_enable = stream_loop;
   endtask
 
   task automatic check_report_count();
@@ -776,6 +784,7 @@
       "resets":     test_stream_case("resets");
       "stall":      test_stream_case("stall");
       "track":      test_track();
+      "lost":       test_lost();
       "registers":  test_registers();
       "apb_resets": test_apb_resets();
       default:      fail($sformatf("unknown test %s", test_name));
@@ -816,12 +825,30 @@
     read_checked(ADDR_IRQ_STATUS, status);
     if (status & IRQ_OVERRUN)
       fail("the bank overran during the workload");
+
+    // No fix of the workload is a loss, and TRACK_RESET drops the held track
+    // without setting LOST
+    if (status & IRQ_LOST)
+      fail("LOST set during the workload");
+    drop_track(CTRL_BANK_EN | CTRL_DET_EN | CTRL_TRACK_EN | CTRL_TRACK_RESET);
   endtask
 
   task automatic test_stream_case(input string name);
     load_case(name);
     run_case(1'b1, event_count == 0);
     check_report_count();
+
+    // No case loses a track, and clearing TRACK_EN drops a held one without
+    // setting LOST
+    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_LOST);
+    if (final_tracking)
+      drop_track(CTRL_BANK_EN | CTRL_DET_EN);
+  endtask
+
+  task automatic drop_track(input logic [31:0] ctrl);
+    write_checked(ADDR_CTRL, ctrl);
+    read_expect(ADDR_STATUS, 32'h0, 32'h20);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_LOST);
   endtask
 
   // --------------------------------------------------------------------------
@@ -832,6 +859,15 @@
     logic [31:0] status;
     bit found;
     load_case("track");
+
+    // TRACK_CFG.LOST at 0 after the sixteenth report makes the seventeenth,
+    // which finds the FIFO full, a loss
+    fork
+      begin
+        wait_frame_bit(4650, 0);
+        write_checked(ADDR_TRACK_CFG, 32'h0000_6080);
+      end
+    join_none
     run_case(1'b0, 1'b1);
     read_checked(ADDR_STATUS, status);
     if (status[12:8] != 5'd16)
@@ -839,6 +875,8 @@
     read_checked(ADDR_IRQ_STATUS, status);
     if (!(status & IRQ_OVERFLOW))
       fail("no OVERFLOW after the seventeenth report");
+    if (!(status & IRQ_LOST))
+      fail("no LOST from the seventeenth report, a loss at the full FIFO");
 
     // Drain in order, with the report count after every pop; the last
     // expected report was dropped
@@ -880,7 +918,7 @@
   function automatic register_t rw_register(input int number);
     case (number)
       0:  return '{ADDR_CTRL,              32'h0000_0004, 32'h0000_0007};
-      1:  return '{ADDR_IRQ_ENABLE,        32'h0000_0000, 32'h0000_000F};
+      1:  return '{ADDR_IRQ_ENABLE,        32'h0000_0000, 32'h0000_001F};
       2:  return '{ADDR_DET_SCALE,         32'h2000_0916, 32'hFFFF_0F3F};
       3:  return '{ADDR_DET_PRIME,         32'h0000_0400, 32'h0000_FFFF};
       4:  return '{ADDR_DET_STOP,          32'h02BC_00F0, 32'hFFFF_00FF};
@@ -913,7 +951,7 @@
       register = rw_register(number);
       read_expect(register.address, register.reset_value, '1);
     end
-    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h7);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h17);
     read_expect(ADDR_REPORT0, 32'h0, '1);
     read_expect(ADDR_REPORT1, 32'h0, '1);
     read_expect(ADDR_REPORT2, 32'h0, '1);
@@ -1237,4 +1275,146 @@
         end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Lost track interrupt
+  // --------------------------------------------------------------------------
+
+  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
+                               input int frames, input string what);
+    logic [31:0] data;
+    real deadline;
+    deadline = $realtime + frames * FRAME_NS;
+    forever begin
+      read_checked(address, data);
+      if ((data & mask) === value)
+        return;
+      if ($realtime > deadline) begin
+        fail($sformatf("no %s within %0d frames, 0x%03h reads 0x%08h", what, frames, address, data));
+        return;
+      end
+      #(2000.0);
+    end
+  endtask
+
+  // CAPTURING can fall up to 1 us before SOLVING rises, so the detector and
+  // the solver must be seen idle twice, 2 us apart
+  task automatic wait_idle(input logic [31:0] ctrl);
+    write_checked(ADDR_CTRL, ctrl);
+    poll_register(ADDR_STATUS, 32'h18, 32'h0, 40, "idle detector and solver");
+    #(2000.0);
+    poll_register(ADDR_STATUS, 32'h18, 32'h0, 40, "idle detector and solver");
+  endtask
+
+  task automatic test_lost();
+    logic [31:0] scale;
+    logic [31:0] data;
+    bit traffic;
+
+    // The second fix of the first_fix case lies 2.5 mm from the first. With
+    // TRACK_CFG.LOST at 1 mm it loses the track and is reported as the fix
+    // itself. With ALPHA 0.5 the case's filtered position F is the prediction
+    // A plus half the residual, so the fix is 2F - A on each axis.
+    load_case("first_fix");
+    for (int number = 0; number < write_count; number++)
+      if (write_words[number][43:32] == ADDR_TRACK_CFG)
+        write_words[number][31:16] = 16'h0010;
+    expect_words[1][79:64] = expect_words[1][79:64] | 16'h00C0;
+    for (int axis = 0; axis < 3; axis++)
+      expect_words[1][16 * axis +: 16] = 2 * expect_words[1][16 * axis +: 16] - expect_words[0][16 * axis +: 16];
+
+    // The first fix is loaded with no track held, which is not a loss
+    stream_loop = 1'b1;
+    fork
+      begin
+        wait_frame_bit(850, 0);
+        if (reports_read != 1)
+          fail($sformatf("%0d reports read at frame 850, expected 1", reports_read));
+        read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_LOST);
+      end
+    join_none
+    run_case(1'b1, 1'b0);
+    check_report_count();
+
+    // Loss pending and masked, kept by a clear of the other causes
+    $display("lost: interrupt, %t", $realtime);
+    read_expect(ADDR_IRQ_STATUS, IRQ_LOST, IRQ_LOST | IRQ_OVERFLOW | IRQ_REPORT);
+    if (irq !== 1'b0)
+      fail("irq high while LOST is masked");
+    write_checked(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_OVERRUN | IRQ_RESTART);
+    read_expect(ADDR_IRQ_STATUS, IRQ_LOST, IRQ_LOST);
+
+    // A write to IRQ_ENABLE or IRQ_STATUS has reached irq when it completes
+    write_checked(ADDR_IRQ_ENABLE, IRQ_LOST);
+    if (irq !== 1'b1)
+      fail("irq low with LOST pending and enabled");
+    read_expect(ADDR_IRQ_ENABLE, IRQ_LOST, '1);
+    write_checked(ADDR_IRQ_STATUS, IRQ_LOST);
+    if (irq !== 1'b0)
+      fail("irq high after LOST was cleared");
+    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_LOST);
+
+    // Clearing TRACK_EN drops the track without a loss
+    $display("lost: track dropped, %t", $realtime);
+    drop_track(CTRL_BANK_EN);
+
+    // Captures of noise from here on: a zero threshold puts every lag above
+    // it, and captures that stop at the trigger with one iteration give a
+    // report every few frames. Fixes with TRACK_EN 0 are never losses.
+    read_checked(ADDR_DET_SCALE, scale);
+    write_checked(ADDR_DET_SCALE, scale & 32'h0000_FFFF);
+    write_checked(ADDR_DET_STOP, 32'h0);
+    write_checked(ADDR_SOLVE_CFG, 32'h0);
+    write_checked(ADDR_CTRL, CTRL_BANK_EN | CTRL_DET_EN);
+    poll_register(ADDR_STATUS, 32'h1F00, 32'h0200, 100, "second report with TRACK_EN 0");
+    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_LOST);
+
+    // TRACK_RESET drops a track loaded from noise without a loss
+    write_checked(ADDR_CTRL, CTRL_BANK_EN | CTRL_DET_EN | CTRL_TRACK_EN);
+    poll_register(ADDR_STATUS, 32'h20, 32'h20, 100, "track loaded from noise");
+    wait_idle(CTRL_BANK_EN | CTRL_TRACK_EN);
+    write_checked(ADDR_IRQ_STATUS, IRQ_LOST);
+    read_expect(ADDR_STATUS, 32'h20, 32'h20);
+    drop_track(CTRL_BANK_EN | CTRL_TRACK_EN | CTRL_TRACK_RESET);
+
+    // A loss whose report finds the FIFO full sets LOST and OVERFLOW. Every
+    // report after the clear is dropped, since nothing is popped.
+    $display("lost: report FIFO full, %t", $realtime);
+    write_checked(ADDR_CTRL, CTRL_BANK_EN | CTRL_DET_EN | CTRL_TRACK_EN);
+    poll_register(ADDR_STATUS, 32'h1F00, 32'h1000, 200, "full report FIFO");
+    write_checked(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_LOST);
+    poll_register(ADDR_IRQ_STATUS, IRQ_LOST, IRQ_LOST, 100, "loss with the report FIFO full");
+    wait_idle(CTRL_BANK_EN | CTRL_TRACK_EN);
+    read_expect(ADDR_STATUS, 32'h1000, 32'h1F00);
+    read_expect(ADDR_IRQ_STATUS, IRQ_REPORT | IRQ_OVERFLOW | IRQ_LOST, IRQ_REPORT | IRQ_OVERFLOW | IRQ_LOST);
+    if (irq !== 1'b1)
+      fail("irq low with LOST pending and enabled");
+
+    // Core reset alone while captures, the stream and APB reads go on
+    $display("lost: core reset, %t", $realtime);
+    write_checked(ADDR_CTRL, CTRL_BANK_EN | CTRL_DET_EN | CTRL_TRACK_EN);
+    traffic = 1'b1;
+    fork
+      begin
+        bit error;
+        while (traffic)
+          apb_read(ADDR_STATUS, data, error);
+      end
+      begin
+        #(random_between(1000.0, 4000.0));
+        pulse_core_reset();
+        access_after_reset();
+        traffic = 1'b0;
+      end
+    join
+    read_retry(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'h0)
+      fail($sformatf("IRQ_ENABLE reads 0x%08h after a core reset", data));
+    read_expect(ADDR_IRQ_STATUS, 32'h0, IRQ_LOST | IRQ_OVERRUN | IRQ_OVERFLOW | IRQ_REPORT);
+    read_expect(ADDR_STATUS, 32'h0, 32'h1F20);
+    if (irq !== 1'b0)
+      fail("irq high after a core reset");
+    stream_loop = 1'b0;
+    stream_enable = 1'b0;
+  endtask
+
 endmodule
