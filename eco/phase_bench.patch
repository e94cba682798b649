Release 1.3.2: the APB unit bench's cases of a core reset in a BIST run's first march
element, and a watch of the BIST phase in STATUS at every pclk edge.

diff -ruN a/tb/rtu_apb_tb.sv b/tb/rtu_apb_tb.sv
--- a/tb/rtu_apb_tb.sv
+++ b/tb/rtu_apb_tb.sv
@@ -457,6 +457,45 @@
     end
   end
 
+  // The BIST phase in STATUS at every pclk edge at which a read can take effect, as such a
+  // read would return it. Once a run has shown BIST_RUNNING, BIST_DRAINING must not come
+  // back until a reading shows neither, across an APB reset too; CORE_RESET never comes
+  // with a phase; and while idle_barred is set, BIST_IDLE must not read 1 before
+  // CORE_RESET has.
+  bit shown_running;
+  bit shown_reset;
+  bit idle_barred;
+  int draining_after_running;
+  int phase_in_reset;
+  int idle_before_reset;
+
+  always @(posedge pclk) begin
+    logic [31:0] word;
+    if (u_regs.apb_live_q) begin
+      word = u_regs.status_word;
+      if (word[BIST_DRAINING] && shown_running) begin
+        draining_after_running++;
+        $display("%0t ERROR: STATUS %h shows BIST_DRAINING after BIST_RUNNING", $time, word);
+      end
+      if (word[CORE_RESET] && (word[BIST_DRAINING] || word[BIST_RUNNING])) begin
+        phase_in_reset++;
+        $display("%0t ERROR: STATUS %h shows a BIST phase with CORE_RESET", $time, word);
+      end
+      if (idle_barred && !shown_reset && word[BIST_IDLE] && !word[CORE_RESET]) begin
+        idle_before_reset++;
+        $display("%0t ERROR: STATUS %h shows BIST_IDLE in a run, before CORE_RESET", $time, word);
+      end
+      if (word[BIST_RUNNING]) begin
+        shown_running = 1'b1;
+      end else if (!word[BIST_DRAINING]) begin
+        shown_running = 1'b0;
+      end
+      if (word[CORE_RESET]) begin
+        shown_reset = 1'b1;
+      end
+    end
+  end
+
   // No APB answer while the APB side is in reset, after the edge that applies it
   logic apb_reset_q;
   always @(posedge pclk) begin
@@ -1122,6 +1161,110 @@
     run_bist(4'b0000, "after the drains that ended after an APB reset");
   endtask
 
+  // Core reset while both BIST phase flags may be up, in the first march element: rst_n
+  // low for 0.5 to 3 ns. Mode 0: no traffic, 4 to 200 clk cycles and a fraction after
+  // running rose. Mode 1: the same, in a run that an APB reset hid while it drained, so
+  // that BIST_IDLE rests on the phase flags alone. Mode 2: an APB reset after STATUS has
+  // shown BIST_RUNNING, and the core reset 5 to 25 ns after the pclk edge at which presetn
+  // was set low for 1 ns, so that it comes around the APB side's return, mostly while the
+  // clk half still takes the APB reset as the confirmation of the core's. From the start
+  // until eight pclk edges after CORE_RESET reads 0 again, the phase watch above judges
+  // every pclk edge, in modes 0 and 1 with BIST_IDLE barred until CORE_RESET reads 1.
+  task automatic core_reset_in_first_element(input int trial, input int mode);
+    logic error;
+    logic [31:0] status;
+    string label;
+    int pulses;
+
+    label = $sformatf("core reset in the first march element, mode %0d, trial %0d", mode, trial);
+    pulses = start_pulses;
+    shown_reset = 1'b0;
+    if (mode == 1) begin
+      traffic_on = 1'b1;
+      repeat (60) @(posedge clk);
+      spine_stalled = 1'b1;
+    end
+    start_bist(error);
+    check(!error, {label, ": start accepted"});
+
+    if (mode == 1) begin
+      repeat (20) @(posedge clk);
+      traffic_on = 1'b0;
+      presetn = 1'b0;
+      #30000;
+      presetn = 1'b1;
+      repeat (4) @(posedge pclk);
+      spine_stalled = 1'b0;
+    end
+    idle_barred = mode != 2;
+    if (!bist_running) begin
+      @(posedge bist_running);
+    end
+
+    if (mode == 2) begin
+      repeat (4) @(posedge pclk);
+      check(shown_running, {label, ": STATUS has shown BIST_RUNNING before the APB reset"});
+      #1;
+      presetn = 1'b0;
+      #1000;
+      presetn = 1'b1;
+      #($urandom_range(24000, 4000));
+    end else begin
+      repeat ($urandom_range(200, 4)) @(posedge clk);
+      #($urandom_range(CLK_PERIOD_PS - 1, 0));
+    end
+    rst_n = 1'b0;
+    #($urandom_range(3000, 500));
+    rst_n = 1'b1;
+
+    if (mode != 2) begin
+      wait_status(CORE_RESET, 1'b1, 20, status);
+      check(status[CORE_RESET] === 1'b1, {label, ": STATUS shows CORE_RESET"});
+      idle_barred = 1'b0;
+    end else begin
+      @(posedge core_reset_n);
+    end
+    wait_core_out_of_reset(label);
+    repeat (8) @(posedge pclk);
+
+    read_status(status);
+    if (mode == 0) begin
+      check(status[BIST_ABORTED] === 1'b1 && status[BIST_DONE] === 1'b0 && status[BIST_IDLE] === 1'b1,
+            $sformatf("%s: STATUS %h shows the run aborted", label, status));
+    end else begin
+      check(status[BIST_ABORTED] === 1'b0 && status[BIST_DONE] === 1'b0 && status[BIST_IDLE] === 1'b1,
+            $sformatf("%s: STATUS %h reports nothing of the hidden run", label, status));
+    end
+    check(start_pulses - pulses == 1 && !bist_hold,
+          $sformatf("%s: %0d BIST start pulses for one accepted start", label, start_pulses - pulses));
+  endtask
+
+  task automatic test_core_resets_in_first_element();
+    int draining_before;
+    int reset_before;
+    int idle_before;
+    int trials [3] = '{300, 200, 200};
+
+    for (int mode = 0; mode < 3; mode++) begin
+      draining_before = draining_after_running;
+      reset_before = phase_in_reset;
+      idle_before = idle_before_reset;
+      for (int trial = 0; trial < trials[mode]; trial++) begin
+        core_reset_in_first_element(trial, mode);
+      end
+      check(draining_after_running == draining_before,
+            $sformatf("core resets in the first march element, mode %0d: %0d pclk edges show BIST_DRAINING after BIST_RUNNING in %0d trials",
+                      mode, draining_after_running - draining_before, trials[mode]));
+      check(phase_in_reset == reset_before,
+            $sformatf("core resets in the first march element, mode %0d: %0d pclk edges show a phase with CORE_RESET",
+                      mode, phase_in_reset - reset_before));
+      check(idle_before_reset == idle_before,
+            $sformatf("core resets in the first march element, mode %0d: %0d pclk edges show BIST_IDLE before CORE_RESET",
+                      mode, idle_before_reset - idle_before));
+    end
+    run_bist(4'b0000, "after the core resets in the first march element");
+  endtask
+
   // Both resets together at BIST cycle 500
   task automatic test_both_resets_mid_bist();
     logic error;
@@ -1236,6 +1379,12 @@
     idle_in_run = 0;
     draining_and_running = 0;
     start_pulses = 0;
+    shown_running = 1'b0;
+    shown_reset = 1'b0;
+    idle_barred = 1'b0;
+    draining_after_running = 0;
+    phase_in_reset = 0;
+    idle_before_reset = 0;
     apb_reset_q = 1'b0;
     spine_stalled = 1'b0;
     traffic_on = 1'b0;
@@ -1271,6 +1420,7 @@
     test_apb_reset_mid_bist();
     test_short_apb_resets();
     test_drain_end_after_apb_reset();
+    test_core_resets_in_first_element();
     test_both_resets_mid_bist();
     test_apb_reset_first_access();
     test_snapshot_core_reset();
@@ -1285,6 +1435,8 @@
     check(running_lengths_wrong == 0, "every whole run has the banks for 1,282 cycles");
     check(idle_in_run == 0, "STATUS never shows BIST_IDLE during a watched run");
     check(draining_and_running == 0, "STATUS never shows BIST_DRAINING and BIST_RUNNING together");
+    check(draining_after_running == 0, "STATUS never shows BIST_DRAINING after BIST_RUNNING in a run");
+    check(phase_in_reset == 0, "STATUS never shows a BIST phase with CORE_RESET");
 
     $display("apb: %0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
