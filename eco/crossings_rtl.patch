Release 1.3.1: the clock-domain crossings of the APB registers.

1. A core reset that began soon after the core had left the previous one was not
   confirmed by the APB side: the core took the still-high confirmation of the previous
   reset as the answer to the new notice and left reset after six clk edges. The notice
   to the pclk half is now raised only once the previous confirmation has been seen low,
   the core stays in reset until then, and the request and confirmation synchronizers
   are no longer cleared by the core reset, so their true levels are seen from the first
   edge after it.
2. BIST_DRAINING and BIST_RUNNING crossed as two synchronizer bits that changed at one
   clk edge, so a late first stage could show both or neither for one pclk edge, and
   after an APB reset BIST_IDLE could read 1 and a start be accepted during a run. The
   BIST's draining and running flags now form a Gray-coded phase: draining stays up
   through the first march element, and STATUS shows BIST_DRAINING only while running
   is low.

diff -ruN a/rtl/rtu_apb_regs.sv b/rtl/rtu_apb_regs.sv
--- a/rtl/rtu_apb_regs.sv
+++ b/rtl/rtu_apb_regs.sv
@@ -6,7 +6,8 @@
 // start pulse. Requests cross with four-phase handshakes, and the held counters and the
 // BIST fail bits are copied into pclk only under a synchronized flag. A core reset is kept
 // on core_reset_n until the pclk half has seen it and dropped its requests, so a start
-// that was in flight is never carried out after the reset.
+// that was in flight is never carried out after the reset. The BIST phase crosses as a
+// Gray code made in rtu_mbist, so only one of its two bits changes at a time.
 module rtu_apb_regs
   import rtu_pkg::*;
 (
@@ -76,6 +77,8 @@
   logic                               confirm_sync;
   logic                               apb_reset_clk_n;
   logic                               reset_notice_q;
+  logic                               notice_raised_q;
+  logic                               notice_confirmed;
   logic                               handshake_reset_n;
   logic                               start_ack_q;
   logic                               start_pulse_q;
@@ -108,6 +111,7 @@
   logic [COUNTERS-1:0][APB_DATA_W-1:0] snapshot_q;
 
   logic                               core_held;
+  logic                               bist_busy;
   logic                               bist_in_flight;
   logic                               bist_idle;
   logic                               snapshot_busy;
@@ -126,13 +130,13 @@
   logic                               start_accepted;
   logic                               snapshot_accepted;
 
-  // Crossings into clk. They reset with core_reset_sync_n, not core_reset_n, because the
-  // reset extension below waits on them.
+  // Crossings into clk. No core reset clears them, because the reset extension below
+  // must see the true levels from the first edge after a reset on.
   rtu_sync #(
     .WIDTH (3)
   ) u_request_sync (
     .clk      (clk),
-    .rst_n    (core_reset_sync_n),
+    .rst_n    (1'b1),
     .data_in  ({confirm_q, snapshot_request_q, start_request_q}),
     .data_out ({confirm_sync, snapshot_request_sync, start_request_sync})
   );
@@ -146,17 +150,31 @@
     .data_out (apb_reset_clk_n)
   );
 
-  // Core reset extension. The notice is set by every core reset, however short, and is
-  // cleared only once the pclk half has confirmed it, or is itself in reset, and both of
-  // its requests are seen low.
+  // Core reset extension. Every core reset, however short, sets the notice, and the core
+  // stays in reset while it is set. The notice is raised to the pclk half only once the
+  // confirmation of the last one is seen low, so a reset soon after another is confirmed
+  // again. It is cleared once the pclk half has confirmed it, or is itself in reset, and
+  // both of its requests are seen low.
+  assign notice_confirmed = notice_raised_q && (confirm_sync || !apb_reset_clk_n) &&
+                            !start_request_sync && !snapshot_request_sync;
+
   always_ff @(posedge clk) begin
     if (!core_reset_sync_n) begin
       reset_notice_q <= 1'b1;
-    end else if ((confirm_sync || !apb_reset_clk_n) && !start_request_sync && !snapshot_request_sync) begin
+    end else if (notice_confirmed) begin
       reset_notice_q <= 1'b0;
     end
   end
 
+  // No reset, since the raised notice must outlast a core reset
+  always_ff @(posedge clk) begin
+    if ((reset_notice_q || !core_reset_sync_n) && (!confirm_sync || !apb_reset_clk_n)) begin
+      notice_raised_q <= 1'b1;
+    end else if (core_reset_sync_n && notice_confirmed) begin
+      notice_raised_q <= 1'b0;
+    end
+  end
+
   assign core_reset_n = core_reset_sync_n && !reset_notice_q;
 
   // Either reset clears the clk half of the handshakes
@@ -218,7 +236,7 @@
   ) u_status_sync (
     .clk      (pclk),
     .rst_n    (apb_reset_n),
-    .data_in  ({reset_notice_q, snapshot_ack_q, start_ack_q, bist_done, bist_running, bist_draining}),
+    .data_in  ({notice_raised_q, snapshot_ack_q, start_ack_q, bist_done, bist_running, bist_draining}),
     .data_out ({notice_sync, snapshot_ack_sync, start_ack_sync, done_sync, running_sync, draining_sync})
   );
 
@@ -236,7 +254,8 @@
   assign core_held = notice_sync || confirm_q;
   assign bist_in_flight = (bist_state_q == BIST_REQUEST) || (bist_state_q == BIST_WAIT) ||
                           (bist_state_q == BIST_ACTIVE) || (bist_state_q == BIST_SETTLE);
-  assign bist_idle = !bist_in_flight && !draining_sync && !running_sync && !start_ack_sync;
+  assign bist_busy = draining_sync || running_sync;
+  assign bist_idle = !bist_in_flight && !bist_busy && !start_ack_sync;
   assign start_allowed = !core_held && bist_idle;
   assign snapshot_busy = (snapshot_state_q != SNAPSHOT_IDLE) || snapshot_ack_sync;
   assign snapshot_allowed = !core_held && !snapshot_busy;
@@ -245,7 +264,7 @@
     status_word = '0;
     status_word[0] = core_held;
     status_word[1] = bist_idle;
-    status_word[2] = draining_sync;
+    status_word[2] = draining_sync && !running_sync;
     status_word[3] = running_sync;
     status_word[4] = bist_state_q == BIST_DONE;
     status_word[5] = bist_state_q == BIST_ABORTED;
@@ -371,12 +390,12 @@
             end
           end
           BIST_WAIT: begin
-            if (draining_sync || running_sync) begin
+            if (bist_busy) begin
               bist_state_q <= BIST_ACTIVE;
             end
           end
           BIST_ACTIVE: begin
-            if (done_sync && !draining_sync && !running_sync) begin
+            if (done_sync && !bist_busy) begin
               fail_q <= bist_fail;
               bist_settle_q <= '0;
               bist_state_q <= BIST_SETTLE;
diff -ruN a/rtl/rtu_mbist.sv b/rtl/rtu_mbist.sv
--- a/rtl/rtu_mbist.sv
+++ b/rtl/rtu_mbist.sv
@@ -182,7 +182,10 @@
   end
 
   // Status, as registers because they cross to pclk. The banks are the BIST's exactly
-  // while it runs.
+  // while it runs. Draining and running form a Gray-coded phase (idle 00, draining 01,
+  // running 11, then 10 from the second march element on), so one bit changes at each
+  // step of a run and the pclk side never reads a mixed phase. Draining stays up through
+  // the first element for that, and hold does not change.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       draining_q <= 1'b0;
@@ -199,11 +202,16 @@
 
         STATE_DRAIN: begin
           if (drained) begin
-            draining_q <= 1'b0;
             running_q <= 1'b1;
           end
         end
 
+        STATE_MARCH: begin
+          if (last_of_element && element_q == 3'd0) begin
+            draining_q <= 1'b0;
+          end
+        end
+
         STATE_FLUSH: begin
           if (flush_count_q) begin
             running_q <= 1'b0;
