// Self-checking top-level testbench of rtu_top
`timescale 1ns/1ps

module rtu_tb;
  import rtu_pkg::*;
  import rtu_tb_model::*;

  // Interface figures the checks rely on
  localparam int LATENCY = 14;
  localparam int DISPATCH_WAIT_LIMIT = 16;
  localparam int DRAIN_LIMIT = 4000;
  localparam int MAX_REPORTS = 40;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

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

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu_top dut (
    .clk, .rst_n, .pclk, .presetn,
    .lh_valid, .lh_ready, .lh_slot, .lh_level, .lh_matrix,
    .dsp_valid, .dsp_ready, .dsp_slot, .dsp_ray,
    .bt_valid, .bt_ready, .bt_slot, .bt_ray, .bt_err,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.909;
  real apb_period_ns = 10.0;
  real apb_phase_ns = 3.217;
  real watchdog_us = 0.0;
  string vector_path = "tests/cases/rtu_vectors.hex";

  // Random numbers
  // A generator of our own keeps a seed's stimulus the same in every simulator.
  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Clocks
  initial begin : core_clock
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ps = int'(core_period_ns * 500.0);
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    int high_ps;
    int low_ps;
    int phase_ps;
    void'($value$plusargs("pclk_ns=%f", apb_period_ns));
    void'($value$plusargs("pclk_phase_ns=%f", apb_phase_ns));
    high_ps = int'(apb_period_ns * 500.0);
    low_ps = int'(apb_period_ns * 1000.0) - high_ps;
    phase_ps = int'(apb_phase_ns * 1000.0);
    #(phase_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #(high_ps * 1ps) pclk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // Edge counts and times
  longint cycle = 0;
  real clk_rise_ns = 0.0;
  real clk_rise_before_ns = 0.0;
  real pclk_rise_ns = 0.0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    clk_rise_before_ns <= clk_rise_ns;
    clk_rise_ns <= $realtime;
  end

  always @(posedge pclk) pclk_rise_ns <= $realtime;

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, cycle + 1, message);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR: further errors are counted but not shown");
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin : watchdog
    #1ns;
    if (watchdog_us <= 0.0)
      watchdog_us = 60.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Reference state: slots and outputs in acceptance order
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [SLOT_W-1:0] slot;
    logic [LEVEL_W-1:0] level;
    bit known;
    logic [WORD_W-1:0] result;
    longint accepted;
    int serial;
  } expected_t;

  expected_t expected_queue[$];
  logic [WORD_W-1:0] slot_word [SLOTS];
  bit slot_known [SLOTS];

  // Request kinds for meeting coverage
  localparam int KIND_NONE = 0;
  localparam int KIND_DISPATCH = 1;
  localparam int KIND_HANDOFF = 2;
  localparam int KIND_NESTED = 3;
  localparam int MEETING_SPAN = 24;

  longint slot_last_edge [SLOTS];
  int slot_last_kind [SLOTS];
  int meetings [4][4][MEETING_SPAN];

  // Counts since the last core reset
  longint handoff_count = 0;
  longint dispatch_count = 0;
  longint output_count = 0;
  longint output_last_edge = 0;
  longint writeback_count = 0;
  longint checked_count = 0;
  longint handoff_serial = 0;
  int last_latency = 0;
  int longest_latency = 0;

  longint ready_low_cycles = 0;
  longint ready_low_episodes = 0;
  bit bt_ready_previous = 1'b1;

  function automatic void forget_slots();
    for (int s = 0; s < SLOTS; s++) begin
      slot_known[s] = 1'b0;
      slot_last_kind[s] = KIND_NONE;
    end
  endfunction

  function automatic void note_meeting(int slot, int kind, longint due);
    longint distance;
    if (slot_last_kind[slot] != KIND_NONE) begin
      distance = due - slot_last_edge[slot];
      if (distance < MEETING_SPAN)
        meetings[slot_last_kind[slot]][kind][distance]++;
    end
    slot_last_kind[slot] = kind;
    slot_last_edge[slot] = due;
  endfunction

  function automatic void accept_handoff(logic [SLOT_W-1:0] slot, logic [LEVEL_W-1:0] level,
                                         logic [MATRIX_W-1:0] matrix, longint due);
    expected_t item;
    item.slot = slot;
    item.level = level;
    item.known = slot_known[slot];
    item.result = item.known ? transform(matrix, slot_word[slot]) : '0;
    item.accepted = due;
    item.serial = int'(handoff_serial);
    expected_queue.push_back(item);
    handoff_serial++;
    handoff_count++;
    if (level != '0) begin
      slot_word[slot] = item.result;
      writeback_count++;
    end
    note_meeting(slot, (level != '0) ? KIND_NESTED : KIND_HANDOFF, due);
  endfunction

  function automatic void accept_dispatch(logic [SLOT_W-1:0] slot, logic [RAY_W-1:0] ray, longint due);
    slot_word[slot] = {{ERR_W{1'b0}}, ray};
    slot_known[slot] = 1'b1;
    dispatch_count++;
    note_meeting(slot, KIND_DISPATCH, due);
  endfunction

  function automatic string coordinate_name(int c);
    case (c)
      0: return "origin x";
      1: return "origin y";
      2: return "origin z";
      3: return "direction x";
      4: return "direction y";
      default: return "direction z";
    endcase
  endfunction

  function automatic void check_output(expected_t item);
    logic [WORD_W-1:0] seen;
    seen = {bt_err, bt_ray};
    if (bt_slot !== item.slot) begin
      fail($sformatf("output %0d: slot %0d, expected %0d (hand-off accepted at edge %0d)",
                     item.serial, bt_slot, item.slot, item.accepted));
      return;
    end
    if (!item.known) begin
      return;
    end
    checked_count++;
    for (int k = 0; k < 4; k++)
      if (bt_err[16*k+15] !== 1'b0 || (bt_err[16*k+10 +: 5] === 5'h1f && bt_err[16*k +: 10] !== '0))
        fail($sformatf("output %0d slot %0d: error term %0d is %h, not a non-negative binary16 value or +Inf",
                       item.serial, item.slot, k, bt_err[16*k +: 16]));
    if (seen !== item.result) begin
      for (int c = 0; c < 6; c++)
        if (seen[32*c +: 32] !== item.result[32*c +: 32])
          fail($sformatf("output %0d slot %0d: %s is %h, expected %h", item.serial, item.slot,
                         coordinate_name(c), seen[32*c +: 32], item.result[32*c +: 32]));
      for (int k = 0; k < 4; k++)
        if (seen[RAY_W+16*k +: 16] !== item.result[RAY_W+16*k +: 16])
          fail($sformatf("output %0d slot %0d: error term %0d is %h, expected %h", item.serial, item.slot,
                         k, seen[RAY_W+16*k +: 16], item.result[RAY_W+16*k +: 16]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [SLOT_W-1:0] slot;
    logic [LEVEL_W-1:0] level;
    logic [MATRIX_W-1:0] matrix;
    longint due;
  } handoff_t;

  typedef struct {
    logic [SLOT_W-1:0] slot;
    logic [RAY_W-1:0] ray;
    longint due;
  } dispatch_t;

  handoff_t handoff_queue[$];
  dispatch_t dispatch_queue[$];
  bit present_in_reset = 1'b0;
  longint dispatch_presented_edge = 0;
  int dispatch_longest_wait = 0;

  // A core reset seen between two edges counts at the next edge, for every block alike.
  bit reset_event = 1'b0;
  always @(negedge rst_n) reset_event = 1'b1;

  function automatic bit core_reset_edge();
    return !rst_n || reset_event;
  endfunction

  always @(posedge clk) begin : handoff_driver
    if (lh_valid && lh_ready && !core_reset_edge())
      void'(handoff_queue.pop_front());
    if (handoff_queue.size() != 0 && handoff_queue[0].due <= cycle + 2 && (rst_n || present_in_reset)) begin
      lh_valid <= 1'b1;
      lh_slot <= handoff_queue[0].slot;
      lh_level <= handoff_queue[0].level;
      lh_matrix <= handoff_queue[0].matrix;
    end else begin
      lh_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin : dispatch_driver
    if (dsp_valid && dsp_ready && !core_reset_edge())
      void'(dispatch_queue.pop_front());
    if (dispatch_queue.size() != 0 && dispatch_queue[0].due <= cycle + 2 && (rst_n || present_in_reset)) begin
      dsp_valid <= 1'b1;
      dsp_slot <= dispatch_queue[0].slot;
      dsp_ray <= dispatch_queue[0].ray;
    end else begin
      dsp_valid <= 1'b0;
    end
  end

  // Receiver behaviours
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PLAN, READY_AFTER_VALID} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  bit ready_plan[$];
  int ready_percent = 50;
  int ready_burst = 8;
  int ready_run = 0;
  bit ready_run_value = 1'b1;
  int ready_delay = 0;

  always @(posedge clk) begin : receiver
    case (ready_mode)
      READY_HIGH: bt_ready <= 1'b1;
      READY_LOW: bt_ready <= 1'b0;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          ready_run = random_between(1, ready_burst);
          ready_run_value = random_chance(ready_percent);
        end
        ready_run--;
        bt_ready <= ready_run_value;
      end
      READY_PLAN: bt_ready <= (ready_plan.size() != 0) ? ready_plan.pop_front() : 1'b1;
      default: begin
        // Ready rises only once valid has been seen, and falls after every transfer.
        if (bt_valid && bt_ready) begin
          bt_ready <= 1'b0;
          ready_delay = random_below(3);
        end else if (bt_valid && !bt_ready) begin
          if (ready_delay == 0)
            bt_ready <= 1'b1;
          else
            ready_delay--;
        end else begin
          bt_ready <= 1'b0;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Monitor and checker on clk
  // ---------------------------------------------------------------------------

  bit reset_previous_edge = 1'b0;
  logic lh_ready_previous = 1'b0;
  longint lh_fall_edge = 0;
  bit bt_clear_due = 1'b0;
  bit core_reset_acted = 1'b0;
  bit bt_stalled_previous = 1'b0;
  logic [SLOT_W+WORD_W-1:0] bt_payload_previous;

  always @(posedge clk) begin : monitor
    longint now;
    bit in_reset;
    now = cycle + 1;
    in_reset = core_reset_edge();
    reset_event <= 1'b0;

    // Ports closed behind a reset
    if (reset_previous_edge) begin
      if (lh_ready !== 1'b0 || dsp_ready !== 1'b0 || bt_valid !== 1'b0)
        fail($sformatf("core reset: lh_ready %b dsp_ready %b bt_valid %b after a reset edge",
                       lh_ready, dsp_ready, bt_valid));
    end else if (core_reset_acted && $isunknown({lh_ready, dsp_ready, bt_valid})) begin
      fail($sformatf("control output unknown: lh_ready %b dsp_ready %b bt_valid %b", lh_ready, dsp_ready, bt_valid));
    end

    if (in_reset) begin
      expected_queue.delete();
      forget_slots();
      handoff_count = 0;
      dispatch_count = 0;
      output_count = 0;
      writeback_count = 0;
      ready_low_cycles = 0;
      ready_low_episodes = 0;
      bt_stalled_previous = 1'b0;
    end else begin
      // In one cycle the hand-off counts before the dispatch.
      if (lh_valid && lh_ready)
        accept_handoff(lh_slot, lh_level, lh_matrix, now);
      if (dsp_valid && dsp_ready)
        accept_dispatch(dsp_slot, dsp_ray, now);

      // Receiver history for the stall counter
      if (!bt_ready) begin
        ready_low_cycles++;
        if (bt_ready_previous)
          ready_low_episodes++;
      end
      bt_ready_previous = bt_ready;

      // Output
      if (bt_valid === 1'b1 && bt_ready)
        output_last_edge = now;
      if (bt_valid === 1'b1) begin
        if (expected_queue.size() == 0)
          fail($sformatf("bt_valid with no hand-off outstanding (slot %0d)", bt_slot));
        else if (bt_ready) begin
          check_output(expected_queue[0]);
          last_latency = int'(now - expected_queue[0].accepted);
          if (last_latency > longest_latency)
            longest_latency = last_latency;
          void'(expected_queue.pop_front());
          output_count++;
        end
      end

      // Output rules: valid holds and the payload stays until the transfer
      if (bt_stalled_previous) begin
        if (bt_valid !== 1'b1)
          fail("bt_valid dropped without a transfer");
        else if ({bt_slot, bt_err, bt_ray} !== bt_payload_previous)
          fail("bt_ payload changed while bt_valid was high and bt_ready low");
      end
      bt_stalled_previous = bt_valid && !bt_ready;
      bt_payload_previous = {bt_slot, bt_err, bt_ray};
    end
    reset_previous_edge = in_reset;
    core_reset_acted = core_reset_acted || in_reset;

    // bt_ray and bt_err read zero from a core reset to the first output. They are judged once
    // the ports open, because the output register clears a few edges into the core reset,
    // which outlasts a short rst_n pulse.
    if (in_reset)
      bt_clear_due = 1'b1;
    else if (bt_valid === 1'b1)
      bt_clear_due = 1'b0;
    else if (bt_clear_due && lh_ready === 1'b1 && {bt_err, bt_ray} !== '0) begin
      fail($sformatf("bt_err %h bt_ray %h before the first output after a core reset, expected zero", bt_err, bt_ray));
      bt_clear_due = 1'b0;
    end

    if (lh_ready_previous === 1'b1 && lh_ready === 1'b0)
      lh_fall_edge = now;
    lh_ready_previous = lh_ready;

    // Longest wait of a presented dispatch
    if (!dsp_valid || (dsp_ready && !in_reset))
      dispatch_presented_edge = now;
    else if (int'(now - dispatch_presented_edge) > dispatch_longest_wait)
      dispatch_longest_wait = int'(now - dispatch_presented_edge);
  end

  // ---------------------------------------------------------------------------
  // APB master and its checks
  // ---------------------------------------------------------------------------

  typedef struct {
    int id;
    bit write;
    logic [APB_ADDR_W-1:0] address;
    logic [APB_DATA_W-1:0] data;
  } apb_request_t;

  typedef struct {
    logic [APB_DATA_W-1:0] data;
    bit error;
    bit dropped;
    real effect_ns;
    longint effect_cycle;
    bit effect_on_clk_edge;
  } apb_result_t;

  apb_request_t apb_requests[$];
  apb_result_t apb_results[int];
  int apb_next_id = 0;
  int apb_current_id = 0;
  int apb_wait_states = 0;
  int apb_effect_count = 0;
  real apb_effect_ns = 0.0;
  longint apb_effect_cycle = 0;
  bit apb_effect_on_clk_edge = 1'b0;
  bit apb_reset_previous_edge = 1'b0;
  bit apb_reset_acted = 1'b0;
  bit apb_after_reset = 1'b0;

  function automatic void apb_setup();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_requests[0].write;
    apb_paddr <= apb_requests[0].address;
    apb_pwdata <= apb_requests[0].data;
    apb_current_id = apb_requests[0].id;
    apb_wait_states = 0;
    void'(apb_requests.pop_front());
  endfunction

  always @(posedge pclk) begin : apb_master
    apb_result_t result;
    if (apb_reset_previous_edge && apb_pready !== 1'b0)
      fail("apb_pready high while the APB side is in reset");
    else if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    if (!presetn)
      apb_after_reset = 1'b1;
    apb_reset_previous_edge = !presetn;
    apb_reset_acted = apb_reset_acted || !presetn;

    if (apb_psel && !presetn) begin
      // An access in progress is dropped by the reset
      result.data = '0;
      result.error = 1'b1;
      result.dropped = 1'b1;
      result.effect_ns = 0.0;
      result.effect_cycle = 0;
      result.effect_on_clk_edge = 1'b0;
      apb_results[apb_current_id] = result;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (apb_psel && apb_penable) begin
      if (apb_wait_states == 0 && apb_pready !== 1'b1) begin
        // cycle counts the clk edges before this one. A clk edge in the same time step
        // may or may not have counted, so such an access is marked.
        apb_effect_ns = $realtime;
        apb_effect_cycle = cycle;
        apb_effect_on_clk_edge = ($realtime - clk_rise_ns < 0.001) || ($realtime - clk_rise_ns > core_period_ns - 0.001);
        apb_effect_count++;
      end
      if (apb_pready === 1'b1) begin
        result.data = apb_prdata;
        result.error = apb_pslverr;
        result.dropped = 1'b0;
        result.effect_ns = apb_effect_ns;
        result.effect_cycle = apb_effect_cycle;
        result.effect_on_clk_edge = apb_effect_on_clk_edge;
        apb_results[apb_current_id] = result;
        if (apb_after_reset ? apb_wait_states > 3 : apb_wait_states != 1)
          fail($sformatf("APB access to %h took %0d wait states", apb_paddr, apb_wait_states));
        if (apb_pslverr === 1'b1 && !apb_pwrite && apb_prdata !== '0)
          fail($sformatf("read of %h answered pslverr with data %h", apb_paddr, apb_prdata));
        apb_after_reset = 1'b0;
        if (apb_requests.size() != 0)
          apb_setup();
        else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
      end else begin
        apb_wait_states++;
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready is %b", apb_pready));
      end
    end else if (apb_psel) begin
      apb_penable <= 1'b1;
    end else if (apb_requests.size() != 0 && presetn) begin
      apb_setup();
    end
  end

  task automatic apb_access(input bit write, input logic [APB_ADDR_W-1:0] address, input logic [APB_DATA_W-1:0] data,
                            output apb_result_t result);
    apb_request_t request;
    int waited;
    request.id = apb_next_id;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_next_id++;
    apb_requests.push_back(request);
    waited = 0;
    while (!apb_results.exists(request.id) && waited < 2000) begin
      @(negedge pclk);
      waited++;
    end
    if (!apb_results.exists(request.id)) begin
      fail($sformatf("APB access to %h never completed", address));
      result.data = '0;
      result.error = 1'b1;
      result.dropped = 1'b1;
      return;
    end
    result = apb_results[request.id];
    apb_results.delete(request.id);
  endtask

  task automatic apb_write(input logic [APB_ADDR_W-1:0] address, input logic [APB_DATA_W-1:0] data, output bit error);
    apb_result_t result;
    apb_access(1'b1, address, data, result);
    error = result.error;
  endtask

  task automatic apb_read(input logic [APB_ADDR_W-1:0] address, output logic [APB_DATA_W-1:0] data, output bit error);
    apb_result_t result;
    apb_access(1'b0, address, '0, result);
    data = result.data;
    error = result.error;
  endtask

  // A read that must succeed and match under a mask
  task automatic apb_expect(input logic [APB_ADDR_W-1:0] address, input logic [APB_DATA_W-1:0] value,
                            input logic [APB_DATA_W-1:0] mask, input string what);
    logic [APB_DATA_W-1:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h answered pslverr", what, address));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // An access and the pslverr it must get
  task automatic apb_expect_error(input bit write, input logic [APB_ADDR_W-1:0] address, input logic [APB_DATA_W-1:0] data,
                                  input bit error, input string what);
    apb_result_t result;
    apb_access(write, address, data, result);
    if (result.error !== error)
      fail($sformatf("%s: %s of %h answered pslverr %b, expected %b", what, write ? "write" : "read", address,
                     result.error, error));
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  function automatic logic [31:0] random_single(int low_exponent, int high_exponent);
    logic [31:0] bits;
    bits = random32();
    bits[30:23] = 8'(random_between(low_exponent, high_exponent));
    return bits;
  endfunction

  // Matrix elements near unit scale, so that nested chains stay finite
  function automatic logic [MATRIX_W-1:0] random_matrix();
    logic [MATRIX_W-1:0] matrix;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++)
        matrix[32*(4*i+j) +: 32] = random_single(123, 126);
      matrix[32*(4*i+3) +: 32] = random_single(120, 134);
    end
    return matrix;
  endfunction

  function automatic logic [RAY_W-1:0] random_ray();
    logic [RAY_W-1:0] ray;
    for (int k = 0; k < 3; k++)
      ray[32*k +: 32] = random_single(115, 140);
    for (int k = 3; k < 6; k++)
      ray[32*k +: 32] = random_single(120, 127);
    return ray;
  endfunction

  function automatic logic [LEVEL_W-1:0] random_level(int nested_percent);
    if (random_chance(nested_percent))
      return LEVEL_W'(random_between(1, 3));
    return '0;
  endfunction

  function automatic void push_handoff(int slot, logic [LEVEL_W-1:0] level, logic [MATRIX_W-1:0] matrix, longint due);
    handoff_t item;
    item.slot = SLOT_W'(slot);
    item.level = level;
    item.matrix = matrix;
    item.due = due;
    handoff_queue.push_back(item);
  endfunction

  function automatic void push_dispatch(int slot, logic [RAY_W-1:0] ray, longint due);
    dispatch_t item;
    item.slot = SLOT_W'(slot);
    item.ray = ray;
    item.due = due;
    dispatch_queue.push_back(item);
  endfunction

  task automatic wait_queues_empty(int limit, string what);
    int waited;
    waited = 0;
    while ((handoff_queue.size() != 0 || dispatch_queue.size() != 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d hand-offs and %0d dispatches still not accepted after %0d cycles",
                     what, handoff_queue.size(), dispatch_queue.size(), limit));
  endtask

  // Every accepted hand-off leaves
  task automatic drain(string what, int limit = DRAIN_LIMIT);
    int waited;
    ready_mode = READY_HIGH;
    wait_queues_empty(limit, what);
    waited = 0;
    while (expected_queue.size() != 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (expected_queue.size() != 0) begin
      fail($sformatf("%s: %0d accepted hand-offs never left (oldest slot %0d, accepted at edge %0d)",
                     what, expected_queue.size(), expected_queue[0].slot, expected_queue[0].accepted));
      expected_queue.delete();
    end
    wait_cycles(4);
  endtask

  task automatic core_reset(int cycles, int offset_ps);
    @(posedge clk);
    #(offset_ps * 1ps) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(offset_ps * 1ps) rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(apb_period_ns * 0.37ns) presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(apb_period_ns * 0.41ns) presetn = 1'b1;
  endtask

  task automatic wait_ports_open(int limit, string what);
    int waited;
    waited = 0;
    while (!(lh_ready === 1'b1 && dsp_ready === 1'b1) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: lh_ready and dsp_ready still low after %0d cycles", what, limit));
  endtask

  // Power-on: both resets together, then every slot dispatched
  task automatic start_up(bit fill);
    #(core_period_ns * 0.1ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_apb_cycles(4);
    wait_cycles(3);
    presetn = 1'b1;
    wait_apb_cycles(1);
    #(core_period_ns * 0.3ns) rst_n = 1'b1;
    wait_ports_open(400, "start-up");
    if (fill)
      fill_slots(0, SLOTS, 1);
  endtask

  // Dispatch every slot in the range, one per cycle
  task automatic fill_slots(int first, int count, int stride);
    longint base;
    base = cycle + 2;
    for (int k = 0; k < count; k++)
      push_dispatch((first + k * stride) % SLOTS, random_ray(), base);
    wait_queues_empty(4 * count + 100, "slot fill");
    wait_cycles(30);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "rtu_tb_tests.svh"
  `include "rtu_tb_registers.svh"
  `include "rtu_tb_sums.svh"
  `include "rtu_tb_traffic.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_path));
    random_state = random_state ^ (longint'(seed) * 64'h9e3779b97f4a7c15);
    repeat (4) void'(random32());
    forget_slots();
    $display("rtu_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, core_period_ns, apb_period_ns);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "meetings": test_meetings();
      "special": test_special();
      "reset": test_reset();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "short_reset": test_short_reset();
      "random": test_random();
      "traffic": test_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
