Release 1.3.2: the BIST phase in STATUS at a core reset.

A core reset clears the BIST's draining and running flags at the clk edge at which it
raises the notice that crosses to pclk, so the three synchronized bits can change at one
edge, and a first stage that resolves late shows some of the changes one pclk edge before
the others. STATUS could then show BIST_DRAINING after BIST_RUNNING in a run's first
march element, show BIST_IDLE with CORE_RESET at 0 in a run that an APB reset had hidden,
accept a start there, and show a phase together with CORE_RESET. The pclk half now holds
a phase flag's fall that only a core reset makes for the one edge at which it can be seen
before the notice, does not show draining at the edge after one that read running, and
shows no phase while the core is seen in reset. The status synchronizer is no longer
cleared by the APB reset, so the reading of the edge before is there from the first edge
after an APB reset on. STATUS reads as before wherever each synchronizer resolves at the
first edge.

diff -ruN a/rtl/rtu_apb_regs.sv b/rtl/rtu_apb_regs.sv
--- a/rtl/rtu_apb_regs.sv
+++ b/rtl/rtu_apb_regs.sv
@@ -7,7 +7,9 @@
 // BIST fail bits are copied into pclk only under a synchronized flag. A core reset is kept
 // on core_reset_n until the pclk half has seen it and dropped its requests, so a start
 // that was in flight is never carried out after the reset. The BIST phase crosses as a
-// Gray code made in rtu_mbist, so only one of its two bits changes at a time.
+// Gray code made in rtu_mbist. A core reset clears both of its bits at the edge that
+// raises the notice, and STATUS holds such a fall for the one edge at which it can be
+// seen before the notice, so it never shows a phase the core was not in.
 module rtu_apb_regs
   import rtu_pkg::*;
 (
@@ -95,6 +97,8 @@
   logic                               draining_sync;
   logic                               running_sync;
   logic                               done_sync;
+  logic [1:0]                         phase_before_q;
+  logic                               hold_off_q;
   logic                               apb_live_q;
   logic                               pready_q;
   logic                               pslverr_q;
@@ -111,6 +115,11 @@
   logic [COUNTERS-1:0][APB_DATA_W-1:0] snapshot_q;
 
   logic                               core_held;
+  logic                               fall_unseen;
+  logic                               running_held;
+  logic                               draining_held;
+  logic                               running_shown;
+  logic                               draining_shown;
   logic                               bist_busy;
   logic                               bist_in_flight;
   logic                               bist_idle;
@@ -230,18 +239,18 @@
     end
   end
 
-  // Crossings into pclk
+  // Crossings into pclk. No APB reset clears them, so that the BIST phase below has the
+  // reading of the edge before from the first edge after an APB reset on.
   rtu_sync #(
     .WIDTH (6)
   ) u_status_sync (
     .clk      (pclk),
-    .rst_n    (apb_reset_n),
+    .rst_n    (1'b1),
     .data_in  ({notice_raised_q, snapshot_ack_q, start_ack_q, bist_done, bist_running, bist_draining}),
     .data_out ({notice_sync, snapshot_ack_sync, start_ack_sync, done_sync, running_sync, draining_sync})
   );
 
-  // The synchronizers hold their reset values on the first edge after the reset, so
-  // nothing acts on them before the second
+  // Nothing acts on the synchronizers before the second edge after an APB reset
   always_ff @(posedge pclk) begin
     if (!apb_reset_n) begin
       apb_live_q <= 1'b0;
@@ -250,11 +259,36 @@
     end
   end
 
+  // BIST phase as STATUS shows it. In a run, running falls only together with the rise of
+  // done, and draining falls alone only while running is up. Any other fall comes from a
+  // core reset, which raises the notice at the same clk edge, so a first stage that
+  // resolves late can show the fall one edge before the notice. Such a fall is held for
+  // that edge, and draining is not shown at the edge after one that read running, where
+  // the fall of running can be seen before that of draining. Once the core is seen in
+  // reset no phase is shown. No fall is held at the first edge after an APB reset, whose
+  // readings come from while the clk half took the APB reset as the notice's
+  // confirmation, nor at the edge after a held one, whose reading has resolved.
+  always_ff @(posedge pclk) begin
+    if (!apb_reset_n) begin
+      phase_before_q <= '0;
+      hold_off_q <= 1'b1;
+    end else begin
+      phase_before_q <= {running_sync, draining_sync};
+      hold_off_q <= !apb_live_q || running_held || draining_held;
+    end
+  end
+
+  assign fall_unseen = !hold_off_q && !notice_sync && !done_sync;
+  assign running_held = fall_unseen && phase_before_q[1] && !running_sync;
+  assign draining_held = fall_unseen && phase_before_q[0] && !phase_before_q[1] && !draining_sync;
+  assign running_shown = running_sync || running_held;
+  assign draining_shown = (draining_sync && !phase_before_q[1]) || draining_held;
+
   // Status
   assign core_held = notice_sync || confirm_q;
   assign bist_in_flight = (bist_state_q == BIST_REQUEST) || (bist_state_q == BIST_WAIT) ||
                           (bist_state_q == BIST_ACTIVE) || (bist_state_q == BIST_SETTLE);
-  assign bist_busy = draining_sync || running_sync;
+  assign bist_busy = (draining_sync || draining_held || running_shown) && !core_held;
   assign bist_idle = !bist_in_flight && !bist_busy && !start_ack_sync;
   assign start_allowed = !core_held && bist_idle;
   assign snapshot_busy = (snapshot_state_q != SNAPSHOT_IDLE) || snapshot_ack_sync;
@@ -264,8 +298,8 @@
     status_word = '0;
     status_word[0] = core_held;
     status_word[1] = bist_idle;
-    status_word[2] = draining_sync && !running_sync;
-    status_word[3] = running_sync;
+    status_word[2] = draining_shown && !running_shown && !core_held;
+    status_word[3] = running_shown && !core_held;
     status_word[4] = bist_state_q == BIST_DONE;
     status_word[5] = bist_state_q == BIST_ABORTED;
     status_word[6] = snapshot_busy;
diff -ruN a/rtl/rtu_mbist.sv b/rtl/rtu_mbist.sv
--- a/rtl/rtu_mbist.sv
+++ b/rtl/rtu_mbist.sv
@@ -184,8 +184,9 @@
   // Status, as registers because they cross to pclk. The banks are the BIST's exactly
   // while it runs. Draining and running form a Gray-coded phase (idle 00, draining 01,
   // running 11, then 10 from the second march element on), so one bit changes at each
-  // step of a run and the pclk side never reads a mixed phase. Draining stays up through
-  // the first element for that, and hold does not change.
+  // step of a run. Draining stays up through the first element for that, and hold does
+  // not change. A core reset clears both at once, and rtu_apb_regs holds such a fall
+  // until it sees the reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       draining_q <= 1'b0;
