// Spine testbench of rtu_top, driven by a scenario from rtu_spine_scenario.py
`timescale 1ns/1ps

module rtu_spine_tb;
  import rtu_pkg::*;

  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_REPORTS = 20;
  localparam int STALL_LIMIT = 20000;
  localparam int RESET_CYCLES = 6;
  localparam int HOLD_START = 100;
  localparam int HOLD_CYCLES = 500;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  initial begin
    #3.217;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // Resets
  // Both fall just after time 0, so that the synchronizers see an edge.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Ports
  logic lh_valid = 1'b0;
  logic lh_ready;
  logic [SLOT_W-1:0] lh_slot = '0;
  logic [LEVEL_W-1:0] lh_level = '0;
  logic [MATRIX_W-1:0] lh_matrix = '0;

  logic dsp_valid = 1'b0;
  logic dsp_ready;
  logic [SLOT_W-1:0] dsp_slot = '0;
  logic [RAY_W-1:0] dsp_ray = '0;

  logic bt_valid;
  logic bt_ready = 1'b0;
  logic [SLOT_W-1:0] bt_slot;
  logic [RAY_W-1:0] bt_ray;
  logic [ERR_W-1:0] bt_err;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic [APB_DATA_W-1:0] apb_pwdata = '0;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu_top dut (
    .clk, .rst_n, .pclk, .presetn,
    .lh_valid, .lh_ready, .lh_slot, .lh_level, .lh_matrix,
    .dsp_valid, .dsp_ready, .dsp_slot, .dsp_ray,
    .bt_valid, .bt_ready, .bt_slot, .bt_ray, .bt_err,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out
  );

  // Random numbers
  // A generator of our own keeps a seed's stimulus the same in every simulator.
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[63:32] % limit);
  endfunction

  // Requests of the phase
  string phase_name;
  int handoff_gap;
  int dispatch_gap;
  int ready_mode;
  int reset_at;
  int latency_min;
  int latency_max;
  int write_limit;
  int paced;
  int bist_at;

  int handoff_count;
  int dispatch_count;
  int barrier_count;
  int handoff_order [MAX_REQUESTS];
  byte handoff_kind [MAX_REQUESTS];
  logic [SLOT_W-1:0] handoff_slots [MAX_REQUESTS];
  logic [LEVEL_W-1:0] handoff_levels [MAX_REQUESTS];
  logic [MATRIX_W-1:0] handoff_matrices [MAX_REQUESTS];
  logic [RAY_W-1:0] expected_rays [MAX_REQUESTS];
  logic [ERR_W-1:0] expected_errs [MAX_REQUESTS];
  int dispatch_order [MAX_REQUESTS];
  logic [SLOT_W-1:0] dispatch_slots [MAX_REQUESTS];
  logic [RAY_W-1:0] dispatch_rays [MAX_REQUESTS];
  int barrier_order [MAX_REQUESTS];

  // Progress of the phase
  int handoff_next;
  int dispatch_next;
  int barrier_next;
  bit handoff_taken;
  bit dispatch_taken;
  bit phase_running;
  bit reset_pending;
  bit bist_pending;
  bit bist_started;
  bit bist_finished;

  // Outputs still to come, in hand-off order
  int pending_index [$];
  longint pending_cycle [$];
  bit pending_checked [$];

  // Transfers since the core last left reset, for the event counters
  int count_handoffs;
  int count_dispatches;
  int count_outputs;
  int count_writebacks;
  int count_stalls;

  // Dispatch transfers waiting for their write into a macro, by slot
  longint dispatch_cycles [SLOTS][$];

  // Figures and faults
  longint cycle;
  longint last_progress;
  int errors;
  int reports;
  int outputs_checked;
  int phase_outputs;
  int phase_latency_low;
  int phase_latency_high;
  longint phase_first_output;
  longint phase_last_output;
  int phase_errors;
  int phases_passed;
  int phases_failed;

  task automatic fail(string message);
    errors++;
    phase_errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("ERROR %0t cycle %0d phase %s: %s", $realtime, cycle, phase_name, message);
    end
  endtask

  // Scenario file
  int scenario;

  function automatic bit read_phase();
    string word;
    int code;
    int value;
    handoff_count = 0;
    dispatch_count = 0;
    barrier_count = 0;
    code = $fscanf(scenario, "%s", word);
    if (code != 1 || word != "phase") begin
      return 1'b0;
    end
    code = $fscanf(scenario, "%s %d %d %d %d %d %d %d %d %d", phase_name, handoff_gap, dispatch_gap,
                   ready_mode, reset_at, latency_min, latency_max, write_limit, paced, bist_at);
    for (int order = 0; ; order++) begin
      code = $fscanf(scenario, "%s", word);
      if (word == "end") begin
        break;
      end else if (word == "D") begin
        code = $fscanf(scenario, "%h %h", dispatch_slots[dispatch_count], dispatch_rays[dispatch_count]);
        dispatch_order[dispatch_count] = order;
        dispatch_count++;
      end else if (word == "H" || word == "J" || word == "U") begin
        code = $fscanf(scenario, "%h %h %h %h %h", handoff_slots[handoff_count], handoff_levels[handoff_count],
                       handoff_matrices[handoff_count], expected_rays[handoff_count], expected_errs[handoff_count]);
        handoff_kind[handoff_count] = byte'(word.getc(0));
        handoff_order[handoff_count] = order;
        handoff_count++;
      end else if (word == "W") begin
        code = $fscanf(scenario, "%d", value);
        barrier_order[barrier_count] = order;
        barrier_count++;
      end else begin
        $fatal(1, "scenario: unknown request %s", word);
      end
    end
    return 1'b1;
  endfunction

  // Presentation rules
  // A request waits for a barrier before it and for every earlier request of the other kind
  // to its slot, so the scenario's expected outputs hold whatever the timing. A paced dispatch
  // waits for every earlier hand-off.
  function automatic bit before_barrier(int order);
    return barrier_next < barrier_count && barrier_order[barrier_next] < order;
  endfunction

  function automatic bit handoff_free(int index);
    int order = handoff_order[index];
    if (before_barrier(order)) begin
      return 1'b0;
    end
    for (int j = dispatch_next; j < dispatch_count && dispatch_order[j] < order; j++) begin
      if (dispatch_slots[j] == handoff_slots[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit dispatch_free(int index, int partner);
    int order = dispatch_order[index];
    if (before_barrier(order)) begin
      return 1'b0;
    end
    for (int i = handoff_next; i < handoff_count && handoff_order[i] < order; i++) begin
      if (i != partner && (paced != 0 || handoff_slots[i] == dispatch_slots[index])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Receiver on bt_
  logic seen_valid;
  int drop_period;
  int drop_count;
  longint phase_start;

  function automatic logic receiver_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return random_below(100) < 60;
      2: return seen_valid && random_below(100) < 70;
      3: begin
        if (drop_count == 0) begin
          drop_period = (drop_period % 16) + 1;
          drop_count = drop_period;
          return 1'b0;
        end
        drop_count--;
        return 1'b1;
      end
      4: return !(cycle - phase_start >= HOLD_START && cycle - phase_start < HOLD_START + HOLD_CYCLES);
      default: return 1'b1;
    endcase
  endfunction

  // Driver
  // Requests change at the negative edge, and the monitor sees transfers at the positive one.
  always @(negedge clk) begin
    if (handoff_taken) begin
      lh_valid = 1'b0;
      handoff_taken = 1'b0;
    end
    if (dispatch_taken) begin
      dsp_valid = 1'b0;
      dispatch_taken = 1'b0;
    end

    if (phase_running && !reset_pending && !bist_finished) begin
      // Barrier
      if (barrier_next < barrier_count && handoff_next + dispatch_next == barrier_order[barrier_next] - barrier_next
          && pending_index.size() == 0 && dut.idle) begin
        barrier_next++;
      end

      // Hand-off and dispatch in one cycle
      if (!lh_valid && !dsp_valid && handoff_next < handoff_count && handoff_kind[handoff_next] == "J"
          && dispatch_next < dispatch_count && dispatch_order[dispatch_next] == handoff_order[handoff_next] + 1) begin
        if (handoff_free(handoff_next) && dispatch_free(dispatch_next, handoff_next) && lh_ready && dsp_ready) begin
          lh_valid = 1'b1;
          lh_slot = handoff_slots[handoff_next];
          lh_level = handoff_levels[handoff_next];
          lh_matrix = handoff_matrices[handoff_next];
          dsp_valid = 1'b1;
          dsp_slot = dispatch_slots[dispatch_next];
          dsp_ray = dispatch_rays[dispatch_next];
        end
      end else begin
        if (!lh_valid && handoff_next < handoff_count && handoff_kind[handoff_next] != "J"
            && handoff_free(handoff_next) && random_below(100) >= handoff_gap) begin
          lh_valid = 1'b1;
          lh_slot = handoff_slots[handoff_next];
          lh_level = handoff_levels[handoff_next];
          lh_matrix = handoff_matrices[handoff_next];
        end
        if (!dsp_valid && dispatch_next < dispatch_count && dispatch_free(dispatch_next, -1)
            && random_below(100) >= dispatch_gap) begin
          dsp_valid = 1'b1;
          dsp_slot = dispatch_slots[dispatch_next];
          dsp_ray = dispatch_rays[dispatch_next];
        end
      end
    end

    bt_ready = receiver_ready();
  end

  // Monitor
  logic bt_held;
  logic [SLOT_W-1:0] held_slot;
  logic [RAY_W-1:0] held_ray;
  logic [ERR_W-1:0] held_err;

  logic rst_n_before;
  logic hold_before;
  int index;
  int latency;
  int slot;
  longint accepted;
  bit checked;

  always @(posedge clk) begin
    cycle++;

    // Closed ports from the first edge of a core reset
    if (!rst_n && !rst_n_before) begin
      if (lh_ready !== 1'b0 || dsp_ready !== 1'b0 || bt_valid !== 1'b0) begin
        fail($sformatf("ports open in reset: lh_ready %b dsp_ready %b bt_valid %b", lh_ready, dsp_ready, bt_valid));
      end
    end else if (rst_n && dut.core_reset_n) begin
      if ($isunknown({lh_ready, dsp_ready, bt_valid})) begin
        fail("unknown control output");
      end
    end
    rst_n_before = rst_n;

    // Hand-off transfer
    if (lh_valid && lh_ready) begin
      pending_index.push_back(handoff_next);
      pending_cycle.push_back(cycle);
      pending_checked.push_back(!bist_started && handoff_kind[handoff_next] != "U");
      count_handoffs++;
      if (handoff_levels[handoff_next] != 0) begin
        count_writebacks++;
      end
      handoff_next++;
      handoff_taken = 1'b1;
      last_progress = cycle;
      if (reset_at > 0 && handoff_next == reset_at) begin
        reset_pending = 1'b1;
      end
      if (bist_at > 0 && handoff_next == bist_at) begin
        bist_pending = 1'b1;
      end
    end

    // Dispatch transfer
    if (dsp_valid && dsp_ready) begin
      count_dispatches++;
      if (write_limit > 0) begin
        dispatch_cycles[dsp_slot].push_back(cycle);
      end
      dispatch_next++;
      dispatch_taken = 1'b1;
      last_progress = cycle;
    end

    // Output rules
    if (bt_held && rst_n) begin
      if (bt_valid !== 1'b1) begin
        fail("bt_valid fell without a transfer");
      end else if (bt_slot !== held_slot || bt_ray !== held_ray || bt_err !== held_err) begin
        fail("bt_ payload changed before the transfer");
      end
    end
    bt_held = bt_valid === 1'b1 && bt_ready !== 1'b1;
    held_slot = bt_slot;
    held_ray = bt_ray;
    held_err = bt_err;

    // Output transfer
    if (bt_valid && bt_ready) begin
      last_progress = cycle;
      count_outputs++;
      if (pending_index.size() == 0) begin
        fail($sformatf("output for slot %0d without a hand-off", bt_slot));
      end else begin
        index = pending_index.pop_front();
        accepted = pending_cycle.pop_front();
        checked = pending_checked.pop_front();
        latency = int'(cycle - accepted);
        if (bt_slot !== handoff_slots[index]) begin
          fail($sformatf("hand-off %0d: slot %0d, expected %0d", index, bt_slot, handoff_slots[index]));
        end else if (checked && (bt_ray !== expected_rays[index] || bt_err !== expected_errs[index])) begin
          fail($sformatf("hand-off %0d slot %0d: ray %h err %h, expected %h %h", index, bt_slot,
                         bt_ray, bt_err, expected_rays[index], expected_errs[index]));
        end
        if (latency_min > 0 && latency < latency_min) begin
          fail($sformatf("hand-off %0d: latency %0d below %0d", index, latency, latency_min));
        end
        if (latency_max > 0 && latency > latency_max) begin
          fail($sformatf("hand-off %0d: latency %0d above %0d", index, latency, latency_max));
        end
        if (phase_outputs == 0) begin
          phase_first_output = cycle;
        end
        phase_last_output = cycle;
        phase_outputs++;
        outputs_checked++;
        phase_latency_low = (latency < phase_latency_low) ? latency : phase_latency_low;
        phase_latency_high = (latency > phase_latency_high) ? latency : phase_latency_high;
      end
    end
    seen_valid = bt_valid === 1'b1 && !(bt_valid && bt_ready);

    // The advance stays high for a receiver that is always ready
    if (phase_running && ready_mode == 0 && rst_n && dut.core_reset_n && dut.advance_a1 !== 1'b1) begin
      fail("advance fell with bt_ready high");
    end

    // Dispatch writes reach the macro in time
    if (write_limit > 0 && rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if (dut.bank_enable[b] && dut.bank_write[b]) begin
          slot = {dut.bank_address[b], 2'(b)};
          if (dispatch_cycles[slot].size() != 0) begin
            accepted = dispatch_cycles[slot].pop_front();
            if (cycle - accepted > longint'(write_limit)) begin
              fail($sformatf("dispatch to slot %0d written %0d cycles after its transfer", slot, cycle - accepted));
            end
          end
        end
      end
    end

    // The ports close in the cycle after the BIST asks, and the banks are its alone while it runs
    if (rst_n && hold_before && (lh_ready !== 1'b0 || dsp_ready !== 1'b0)) begin
      fail("ports open while the BIST holds them");
    end
    hold_before = rst_n && dut.hold === 1'b1;
    if (rst_n && dut.bist_active === 1'b1) begin
      if (dut.bank_enable !== '0 || lh_ready !== 1'b0 || dsp_ready !== 1'b0 || bt_valid !== 1'b0) begin
        fail("spine active while the BIST has the banks");
      end
    end
    if (rst_n && dut.core_reset_n && dut.advance_a2 === 1'b0) begin
      count_stalls++;
    end

    if (phase_running && cycle - last_progress > STALL_LIMIT) begin
      fail("no progress");
      $fatal(1, "rtu_spine_tb: stopped after %0d cycles without a transfer", STALL_LIMIT);
    end
  end

  // Core reset in mid-traffic
  task automatic core_reset();
    repeat (random_below(8)) @(posedge clk);
    #(0.05 + 0.1 * real'(random_below(8)));
    rst_n = 1'b0;
    lh_valid = 1'b0;
    dsp_valid = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.05 + 0.1 * real'(random_below(8)));
    rst_n = 1'b1;
    pending_index.delete();
    pending_cycle.delete();
    pending_checked.delete();
    wait (dut.core_reset_n);
    count_handoffs = 0;
    count_dispatches = 0;
    count_outputs = 0;
    count_writebacks = 0;
    count_stalls = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      dispatch_cycles[slot].delete();
    end
    handoff_taken = 1'b0;
    dispatch_taken = 1'b0;
    $display("phase %s: core reset after %0d hand-offs, %0d outputs", phase_name, handoff_next, phase_outputs);
  endtask

  // APB accesses
  localparam logic [APB_ADDR_W-1:0] CONTROL = 12'h004;
  localparam logic [APB_ADDR_W-1:0] STATUS = 12'h008;
  localparam logic [APB_ADDR_W-1:0] HANDOFFS = 12'h010;

  task automatic apb_access(input bit write, input logic [APB_ADDR_W-1:0] address,
                            input logic [APB_DATA_W-1:0] data, output logic [APB_DATA_W-1:0] read_data,
                            output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // BIST in mid-traffic
  // Requests go on being presented during the run. Hand-offs accepted after the start may read
  // banks that the BIST has written, so their outputs are counted but not checked.
  task automatic run_bist();
    logic [APB_DATA_W-1:0] value;
    logic error;
    apb_access(1'b1, CONTROL, 32'h1, value, error);
    bist_started = 1'b1;
    if (error !== 1'b0) begin
      fail("BIST start refused");
      return;
    end
    wait (dut.bist_active === 1'b1);
    if (pending_index.size() != 0) begin
      fail($sformatf("BIST took the banks with %0d outputs still to come", pending_index.size()));
    end
    do begin
      apb_access(1'b0, STATUS, '0, value, error);
    end while (value[4] !== 1'b1 && value[5] !== 1'b1);
    if (value[4] !== 1'b1 || value[5] !== 1'b0 || value[11:8] !== 4'b0000) begin
      fail($sformatf("BIST ended with STATUS %h", value));
    end
    $display("phase %s: BIST passed after %0d hand-offs", phase_name, handoff_next);
  endtask

  // Counter snapshot against the transfers seen since the core left reset
  task automatic check_counters();
    logic [APB_DATA_W-1:0] value;
    logic error;
    int expected [5];
    apb_access(1'b1, CONTROL, 32'h2, value, error);
    if (error !== 1'b0) begin
      fail("snapshot refused");
      return;
    end
    do begin
      apb_access(1'b0, STATUS, '0, value, error);
    end while (value[6] === 1'b1 || value[7] !== 1'b1);
    expected = '{count_handoffs, count_dispatches, count_outputs, count_writebacks, count_stalls};
    for (int k = 0; k < 5; k++) begin
      apb_access(1'b0, HANDOFFS + APB_ADDR_W'(4 * k), '0, value, error);
      if (error !== 1'b0 || value !== APB_DATA_W'(expected[k])) begin
        fail($sformatf("counter at 0x%h reads %0d, expected %0d", HANDOFFS + APB_ADDR_W'(4 * k), value, expected[k]));
      end
    end
  endtask

  // Phases
  string scenario_path;
  int timeout_cycles;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_path)) begin
      scenario_path = "build/spine/scenario.txt";
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 64'h9e3779b97f4a7c15 + 1;
    end
    scenario = $fopen(scenario_path, "r");
    if (scenario == 0) begin
      $fatal(1, "rtu_spine_tb: cannot open %s", scenario_path);
    end

    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;

    while (read_phase()) begin
      handoff_next = 0;
      dispatch_next = 0;
      barrier_next = 0;
      phase_outputs = 0;
      phase_errors = 0;
      phase_latency_low = 1 << 30;
      phase_latency_high = 0;
      drop_period = 0;
      drop_count = 0;
      phase_start = cycle;
      last_progress = cycle;
      phase_running = 1'b1;

      if (reset_at > 0) begin
        wait (reset_pending);
        core_reset();
        reset_pending = 1'b0;
      end else if (bist_at > 0) begin
        wait (bist_pending);
        run_bist();
        bist_finished = 1'b1;
        wait (!lh_valid && !dsp_valid);
        wait (pending_index.size() == 0);
        @(posedge clk);
        wait (dut.idle);
        phase_running = 1'b0;
        bist_pending = 1'b0;
        bist_started = 1'b0;
        bist_finished = 1'b0;
        check_counters();
      end else begin
        wait (handoff_next == handoff_count && dispatch_next == dispatch_count);
        wait (pending_index.size() == 0);
        @(posedge clk);
        wait (dut.idle);
        // Rate of a stream without gaps, which must be one per cycle where no latency may vary
        if (ready_mode == 0 && handoff_gap == 0 && latency_min > 0) begin
          $display("phase %s: %0d transforms in %0d cycles from the first output to the last",
                   phase_name, phase_outputs, phase_last_output - phase_first_output + 1);
          if (latency_min == latency_max && phase_last_output - phase_first_output + 1 != longint'(phase_outputs)) begin
            fail("sustained stream below one transform per cycle");
          end
        end
        check_counters();
      end
      phase_running = 1'b0;
      @(negedge clk);

      $display("phase %s: %0d hand-offs, %0d dispatches, %0d outputs checked, latency %0d to %0d, %s",
               phase_name, handoff_next, dispatch_next, phase_outputs, phase_latency_low, phase_latency_high,
               phase_errors == 0 ? "pass" : "FAIL");
      if (phase_errors == 0) begin
        phases_passed++;
      end else begin
        phases_failed++;
      end
    end

    $display("rtu_spine_tb: %0d outputs checked, %0d errors", outputs_checked, errors);
    $display("%0d passed, %0d failed", phases_passed, phases_failed);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
