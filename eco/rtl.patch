# ============================================================================
# rtl.patch : release 1.2 track-loss interrupt on the frozen RTL
# ============================================================================

--- a/rtl/springsnail_upt.sv
+++ b/rtl/springsnail_upt.sv
@@ -110,6 +110,7 @@
   logic [15:0]         rep_lag;
   logic                solver_busy;
   logic                tracking;
+  logic                track_drop;
 
   logic                rep_pop;
   logic [95:0]         rep_head;
@@ -506,7 +507,8 @@
     .rep_status    (rep_status),
     .rep_lag       (rep_lag),
     .busy          (solver_busy),
-    .tracking      (tracking)
+    .tracking      (tracking),
+    .track_drop    (track_drop)
   );
 
   upt_report_fifo u_report_fifo (
@@ -558,6 +560,7 @@
     .capturing      (capturing),
     .solver_busy    (solver_busy),
     .tracking       (tracking),
+    .track_drop     (track_drop),
     .bank_enable    (bank_enable),
     .det_enable     (det_enable),
     .track_enable   (track_enable),
--- a/rtl/upt_regs.sv
+++ b/rtl/upt_regs.sv
@@ -44,6 +44,7 @@
   input  logic         capturing,
   input  logic         solver_busy,
   input  logic         tracking,
+  input  logic         track_drop,
 
   // Control and configuration
   output logic         bank_enable,
@@ -200,8 +201,8 @@
   // Address decode and read data
   // ==========================================================================
 
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
   logic [31:0] busy_snap;
   logic [31:0] blocks_snap;
   logic [31:0] mic_pos [6];
@@ -237,10 +238,10 @@
         writable   = 1'b0;
       end
       ADDR_IRQ_STATUS: begin
-        read_value = {28'd0, irq_status};
+        read_value = {27'd0, irq_status};
       end
       ADDR_IRQ_ENABLE: begin
-        read_value = {28'd0, irq_enable};
+        read_value = {27'd0, irq_enable};
       end
       ADDR_PERF_SNAP: begin
         read_value = 32'd0;
@@ -414,26 +415,26 @@
   // Interrupts
   // ==========================================================================
 
-  logic [3:1] irq_sticky;
-  logic [3:1] irq_event;
-  logic [3:1] irq_clear;
+  logic [4:1] irq_sticky;
+  logic [4:1] irq_event;
+  logic [4:1] irq_clear;
 
-  assign irq_event  = {stream_restart, overrun, rep_overflow};
-  assign irq_clear  = (write_strobe && access_addr == ADDR_IRQ_STATUS) ? access_wdata[3:1] : 3'd0;
+  assign irq_event  = {track_drop, stream_restart, overrun, rep_overflow};
+  assign irq_clear  = (write_strobe && access_addr == ADDR_IRQ_STATUS) ? access_wdata[4:1] : 4'd0;
   assign irq_status = {irq_sticky, (rep_count != 5'd0)};
 
   // A new event wins over a clear in the same cycle, so none is lost.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_sticky <= 3'd0;
-      irq_enable <= 4'd0;
+      irq_sticky <= 4'd0;
+      irq_enable <= 5'd0;
       irq_level  <= 1'b0;
     end else begin
       irq_sticky <= (irq_sticky & ~irq_clear) | irq_event;
       irq_level  <= |(irq_status & irq_enable);
 
       if (write_strobe && access_addr == ADDR_IRQ_ENABLE) begin
-        irq_enable <= access_wdata[3:0];
+        irq_enable <= access_wdata[4:0];
       end
     end
   end
--- a/rtl/upt_solver.sv
+++ b/rtl/upt_solver.sv
@@ -34,7 +34,8 @@
     output logic [15:0]  rep_status,
     output logic [15:0]  rep_lag,
     output logic         busy,
-    output logic         tracking
+    output logic         tracking,
+    output logic         track_drop
 );
 
     // ========================================================================
@@ -725,6 +726,11 @@
 
     assign lost_any        = |lost_axis;
 
+    // The track is dropped in the cycle that sets flag_lost. Every fix clears
+    // the flag on entry, so it is low at each P_LOST step.
+    assign track_drop      = active && !issue && current.kind == K_CTRL && !pipe_busy &&
+                             pc == P_LOST && lost_any && !flag_lost;
+
     // Square root and divider handshakes
     assign sqrt_start = active && pc == P_ROOT && !pipe_busy && !unit_started;
     assign div_setup  = active && !pipe_busy && !unit_started && !div_start &&
