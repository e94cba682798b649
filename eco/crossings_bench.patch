Release 1.3.1: bench cases of the clock-domain crossings of the APB registers.

1. The top-level bench's short_reset test adds a second 2 ns core reset begun 0 to 20 ns
   after lh_ready rose from a first one, at 16 spacings and clk phases. lh_ready must
   stay low until at least the third pclk edge after the second fall, and STATUS read
   at the sixth pclk edge after it must show CORE_RESET.
2. The APB unit bench adds 300 trials of a BIST that drains behind a stalled spine
   through an APB reset, with the drain ending at a random phase. While the run goes on,
   every start is refused, BIST_IDLE reads 0 and BIST_DRAINING and BIST_RUNNING never
   read 1 together, at every pclk edge, and the run starts once. Run with the
   synchronizer stand-in whose first stage takes a change at the first or the second
   edge, it fails on release 1.3's RTL.

diff -ruN a/tb/rtu_apb_tb.sv b/tb/rtu_apb_tb.sv
--- a/tb/rtu_apb_tb.sv
+++ b/tb/rtu_apb_tb.sv
@@ -72,6 +72,7 @@
   // Spine model
   logic                    spine_ready;
   logic                    spine_idle;
+  logic                    spine_stalled;
   logic                    traffic_on;
   logic [BANKS-1:0]        function_enable;
   logic                    function_write;
@@ -123,6 +124,7 @@
   logic apb_reset_seen;
   longint event_counts [5];
   int last_wait_states;
+  time last_effect_time;
 
   // Clocks: 909 ps and 10 ns, with a phase that drifts between them
   initial begin
@@ -242,7 +244,8 @@
   end
 
   // Spine: ports close the cycle after hold, work stays in flight 2 to 20 cycles, one
-  // bank access per cycle, idle registered so that it lags by a cycle
+  // bank access per cycle, idle registered so that it lags by a cycle. A stalled output
+  // keeps every job in flight.
   always @(posedge clk) begin
     function_enable <= '0;
     function_write <= 1'b0;
@@ -261,7 +264,7 @@
       work_t job;
 
       finished = -1;
-      for (int index = 0; index < work_queue.size(); index++) begin
+      for (int index = 0; index < work_queue.size() && !spine_stalled; index++) begin
         if (work_queue[index].remaining != 0) begin
           work_queue[index].remaining = work_queue[index].remaining - 5'd1;
         end else if (finished < 0) begin
@@ -428,6 +431,32 @@
     end
   end
 
+  // STATUS at every pclk edge of a run watched by the test, as a read taking effect at that
+  // edge would see it
+  bit run_watch;
+  int idle_in_run;
+  int draining_and_running;
+  int start_pulses;
+
+  always @(posedge pclk) begin
+    if (run_watch && bist_hold) begin
+      if (u_regs.status_word[BIST_IDLE]) begin
+        idle_in_run++;
+        $display("%0t ERROR: STATUS shows BIST_IDLE during a run", $time);
+      end
+      if (u_regs.status_word[BIST_DRAINING] && u_regs.status_word[BIST_RUNNING]) begin
+        draining_and_running++;
+        $display("%0t ERROR: STATUS shows BIST_DRAINING and BIST_RUNNING together", $time);
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    if (bist_start) begin
+      start_pulses++;
+    end
+  end
+
   // No APB answer while the APB side is in reset, after the edge that applies it
   logic apb_reset_q;
   always @(posedge pclk) begin
@@ -470,6 +499,7 @@
     end
     read_data = apb_prdata;
     error = apb_pslverr;
+    last_effect_time = $time - PCLK_HALF_PS;
     @(posedge pclk);
     #1;
     apb_psel = 1'b0;
@@ -979,6 +1009,119 @@
     run_bist(4'b0000, "after the short APB resets");
   endtask
 
+  // Run that goes on after an APB reset, with its drain ending at a random phase. Starts
+  // are written back to back, or STATUS is read, until 500 ns into the run, then STATUS is
+  // read to its end. STATUS is also watched at every pclk edge from the first at which an
+  // access can take effect after the APB reset.
+  task automatic drain_end_after_apb_reset(input int trial, input bit starts);
+    logic error;
+    logic [31:0] status;
+    string label;
+    int pulses;
+    int written;
+    int accepted;
+    int judged;
+    int wrong;
+    bit running_seen;
+    time run_start;
+    time run_end;
+    time read_times [$];
+    logic [31:0] read_words [$];
+
+    label = $sformatf("drain end after an APB reset, trial %0d", trial);
+    written = 0;
+    accepted = 0;
+    running_seen = 1'b0;
+    run_start = 0;
+    run_end = 0;
+
+    // Work in flight, held there by a stalled output
+    traffic_on = 1'b1;
+    repeat (60) @(posedge clk);
+    spine_stalled = 1'b1;
+    pulses = start_pulses;
+    start_bist(error);
+    check(!error, {label, ": start accepted"});
+    repeat (20) @(posedge clk);
+    traffic_on = 1'b0;
+    check(bist_draining && work_queue.size() != 0, {label, ": the core drains with work in flight"});
+
+    presetn = 1'b0;
+    #30000;
+    presetn = 1'b1;
+
+    fork
+      begin
+        repeat (3) @(posedge pclk);
+        @(negedge pclk);
+        run_watch = 1'b1;
+      end
+      begin
+        #($urandom_range(140000, 40000));
+        spine_stalled = 1'b0;
+      end
+      begin
+        @(posedge bist_running);
+        run_start = $time;
+        running_seen = 1'b1;
+        @(negedge bist_running);
+        run_end = $time;
+      end
+      begin
+        for (int count = 0; count < 200 && (!running_seen || $time < run_start + 500000); count++) begin
+          if (starts) begin
+            start_bist(error);
+            written++;
+            if (!error) begin
+              accepted++;
+            end
+          end else begin
+            read_status(status);
+            read_times.push_back(last_effect_time);
+            read_words.push_back(status);
+          end
+        end
+        while (bist_running) begin
+          read_status(status);
+          read_times.push_back(last_effect_time);
+          read_words.push_back(status);
+        end
+      end
+    join
+    run_watch = 1'b0;
+
+    judged = 0;
+    wrong = 0;
+    foreach (read_times[index]) begin
+      if (read_times[index] < run_end) begin
+        judged++;
+        if (read_words[index][BIST_IDLE] || (read_words[index][BIST_DRAINING] && read_words[index][BIST_RUNNING])) begin
+          wrong++;
+          $display("%0t ERROR: %s: STATUS %h read during the run", read_times[index], label, read_words[index]);
+        end
+      end
+    end
+    check(wrong == 0, $sformatf("%s: %0d of %0d STATUS reads during the run show it idle or both draining and running",
+                                label, wrong, judged));
+    if (starts) begin
+      check(written > 0 && accepted == 0, $sformatf("%s: %0d of %0d starts during the run accepted", label, accepted, written));
+    end
+
+    // Nothing more runs, and the run is not reported
+    wait_bist_end(status);
+    check(start_pulses - pulses == 1 && !bist_hold,
+          $sformatf("%s: %0d BIST start pulses for one accepted start", label, start_pulses - pulses));
+    check(status[BIST_IDLE] === 1'b1 && status[BIST_DONE] === 1'b0 && status[BIST_ABORTED] === 1'b0,
+          $sformatf("%s: STATUS %h reports nothing of the run", label, status));
+  endtask
+
+  task automatic test_drain_end_after_apb_reset();
+    for (int trial = 0; trial < 300; trial++) begin
+      drain_end_after_apb_reset(trial, trial % 2 == 0);
+    end
+    run_bist(4'b0000, "after the drains that ended after an APB reset");
+  endtask
+
   // Both resets together at BIST cycle 500
   task automatic test_both_resets_mid_bist();
     logic error;
@@ -1089,7 +1232,12 @@
     stale_halves = 0;
     running_cycles = 0;
     running_lengths_wrong = 0;
+    run_watch = 1'b0;
+    idle_in_run = 0;
+    draining_and_running = 0;
+    start_pulses = 0;
     apb_reset_q = 1'b0;
+    spine_stalled = 1'b0;
     traffic_on = 1'b0;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -1122,6 +1270,7 @@
     test_core_reset_at_run_end();
     test_apb_reset_mid_bist();
     test_short_apb_resets();
+    test_drain_end_after_apb_reset();
     test_both_resets_mid_bist();
     test_apb_reset_first_access();
     test_snapshot_core_reset();
@@ -1134,6 +1283,8 @@
     check(pready_in_reset == 0, "no APB answer during the APB reset");
     check(stale_halves == 0, "each reset clears the other side's half of every handshake");
     check(running_lengths_wrong == 0, "every whole run has the banks for 1,282 cycles");
+    check(idle_in_run == 0, "STATUS never shows BIST_IDLE during a watched run");
+    check(draining_and_running == 0, "STATUS never shows BIST_DRAINING and BIST_RUNNING together");
 
     $display("apb: %0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
diff -ruN a/tb/rtu_tb_registers.svh b/tb/rtu_tb_registers.svh
--- a/tb/rtu_tb_registers.svh
+++ b/tb/rtu_tb_registers.svh
@@ -926,4 +926,110 @@
       fail("start in the first cycle after CORE_RESET fell was refused");
     else
       watch_bist(4'b0000, 1'b0, 1'b0, "run after a core reset");
+
+    // A second short reset 0 to 20 ns after the ports open from the first, on a grid and
+    // then moved to other clk phases
+    for (int k = 0; k < 8; k++)
+      second_reset_case(0.2 + 2.7 * k);
+    for (int k = 0; k < 8; k++)
+      second_reset_case(0.2 + 2.7 * k + 0.001 * random_between(0, 900));
+  endtask
+
+  // Two 2 ns core resets, the second starting spacing_ns after lh_ready rose from the
+  // first. The APB side must confirm the second as well, so lh_ready stays low until at
+  // least the third pclk edge after rst_n falls. CORE_RESET stays 1 for three pclk edges
+  // after the core leaves that reset, so it reads 1 at the sixth edge after the fall, when
+  // the first reset's CORE_RESET has long fallen.
+  task automatic second_reset_case(real spacing_ns);
+    string what;
+    real open_ns;
+    real fall_ns;
+    real reopen_ns;
+    real edge_ns [$];
+    int waited;
+    int read_edge;
+    int fall_edges;
+    int open_edges;
+    apb_result_t result;
+    logic [31:0] status;
+
+    what = $sformatf("second core reset %0.1f ns after the ports opened", spacing_ns);
+    wait_ports_open(400, what);
+    wait_cycles(random_between(1, 40));
+
+    // First reset
+    @(posedge clk);
+    #(random_between(50, 850) * 1ps) rst_n = 1'b0;
+    #2ns rst_n = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #0.1ns;
+      waited++;
+    end while (lh_ready !== 1'b1 && waited < 400);
+    if (lh_ready !== 1'b1) begin
+      fail($sformatf("%s: lh_ready still low %0d cycles after the first reset", what, waited));
+      return;
+    end
+    open_ns = $realtime - 0.1;
+
+    // Second reset, with a STATUS read that takes effect at the sixth pclk edge after it
+    fork
+      repeat (40) begin
+        @(posedge pclk);
+        edge_ns.push_back($realtime);
+      end
+      begin
+        #((spacing_ns - 0.1) * 1ns) rst_n = 1'b0;
+        fall_ns = $realtime;
+        fork
+          #2ns rst_n = 1'b1;
+          begin
+            repeat (3) @(posedge pclk);
+            @(negedge pclk);
+            apb_access(1'b0, ADDRESS_STATUS, '0, result);
+          end
+          begin
+            @(posedge clk);
+            waited = 0;
+            do begin
+              @(negedge clk);
+              waited++;
+            end while (lh_ready !== 1'b1 && waited < 400);
+            reopen_ns = clk_rise_ns;
+          end
+        join
+      end
+    join
+
+    read_edge = 0;
+    fall_edges = 0;
+    open_edges = 0;
+    foreach (edge_ns[k]) begin
+      if (edge_ns[k] > fall_ns && edge_ns[k] <= result.effect_ns + 0.0005)
+        read_edge++;
+      if (edge_ns[k] > fall_ns && edge_ns[k] <= reopen_ns)
+        fall_edges++;
+      if (edge_ns[k] > open_ns && edge_ns[k] <= reopen_ns)
+        open_edges++;
+    end
+
+    if (lh_ready !== 1'b1)
+      fail($sformatf("%s: lh_ready still low %0d cycles after rst_n fell", what, waited));
+    else if (fall_edges < 3)
+      fail($sformatf("%s: lh_ready rose %0.3f ns after rst_n fell, after %0d pclk edges, expected low until the third",
+                     what, reopen_ns - fall_ns, fall_edges));
+    else
+      $display("%s: lh_ready rose %0.3f ns after rst_n fell, %0d pclk edges after it and %0d after the ports opened",
+               what, reopen_ns - fall_ns, fall_edges, open_edges);
+
+    if (read_edge != 6)
+      fail($sformatf("%s: testbench read STATUS at pclk edge %0d after rst_n fell, not the sixth", what, read_edge));
+    else if (result.error)
+      fail($sformatf("%s: STATUS read answered pslverr", what));
+    else if (!result.data[CORE_RESET])
+      fail($sformatf("%s: STATUS %h at the sixth pclk edge after rst_n fell, CORE_RESET must read 1", what,
+                     result.data));
+
+    wait_status('0, 32'h1 << CORE_RESET, 20, what, status);
   endtask
