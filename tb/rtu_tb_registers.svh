// Register map and the tests that use it

  localparam logic [APB_ADDR_W-1:0] ADDRESS_ID = 12'h000;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_STATUS = 12'h008;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_HANDOFFS = 12'h010;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_DISPATCHES = 12'h014;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_OUTPUTS = 12'h018;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_WRITEBACKS = 12'h01c;
  localparam logic [APB_ADDR_W-1:0] ADDRESS_STALLS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h52545501;
  localparam logic [31:0] STATUS_RESET = 32'h00000002;
  localparam logic [31:0] CONTROL_START = 32'h00000001;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h00000002;

  localparam int CORE_RESET = 0;
  localparam int BIST_IDLE = 1;
  localparam int BIST_DRAINING = 2;
  localparam int BIST_RUNNING = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_ABORTED = 5;
  localparam int SNAPSHOT_BUSY = 6;
  localparam int SNAPSHOT_VALID = 7;
  localparam int BIST_FAIL = 8;

  // A run holds the banks for 1,282 cycles and takes 1,288 from an idle start
  localparam int BIST_RUN_CYCLES = 1282;
  localparam int BIST_IDLE_CYCLES = 1288;

  localparam logic [31:0] BIST_RESULT = 32'h00000f3e;

  // Behind a stall the core is idle from the edge of its last output. It sees idle on the
  // next two edges and takes the banks at the third, and lh_ready rises one edge after the
  // banks are given back.
  localparam int BIST_AFTER_OUTPUT_CYCLES = BIST_RUN_CYCLES + 4;

  // ---------------------------------------------------------------------------
  // Status, snapshots and counters
  // ---------------------------------------------------------------------------

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_read(ADDRESS_STATUS, status, error);
    if (error)
      fail("STATUS read answered pslverr");
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int limit, input string what,
                             output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while ((status & mask) !== (value & mask) && reads < limit);
    if ((status & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads %h after %0d reads, expected %h under mask %h", what, status, reads, value, mask));
  endtask

  // SNAPSHOT_BUSY reads 1 from the write on, and SNAPSHOT_VALID takes its place at one edge
  task automatic wait_snapshot(string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (status[SNAPSHOT_BUSY] === status[SNAPSHOT_VALID]) begin
        fail($sformatf("%s: STATUS %h during a snapshot, SNAPSHOT_BUSY and SNAPSHOT_VALID both %b", what, status,
                       status[SNAPSHOT_BUSY]));
        return;
      end
    end while (status[SNAPSHOT_BUSY] && reads < 12);
    if (status[SNAPSHOT_BUSY])
      fail($sformatf("%s: STATUS %h, snapshot still busy after %0d reads", what, status, reads));
  endtask

  task automatic take_snapshot(string what);
    bit error;
    apb_write(ADDRESS_CONTROL, CONTROL_SNAPSHOT, error);
    if (error)
      fail($sformatf("%s: snapshot request refused", what));
    wait_snapshot($sformatf("%s: snapshot", what));
  endtask

  // Two reads five pclk edges apart. Reads issued one after the other are four apart, and a
  // held bit that flips at every edge would read the same in both.
  task automatic read_counter(input logic [APB_ADDR_W-1:0] address, input string name, input string what,
                              output logic [31:0] value, output bit error);
    logic [31:0] again;
    bit error_again;
    apb_read(address, value, error);
    wait_apb_cycles(1);
    apb_read(address, again, error_again);
    if (error || error_again)
      fail($sformatf("%s: %s read answered pslverr after a snapshot", what, name));
    else if (again !== value)
      fail($sformatf("%s: %s reads %h, then %h with no snapshot between", what, name, value, again));
    error = error || error_again;
  endtask

  task automatic expect_counter(logic [APB_ADDR_W-1:0] address, string name, longint count, string what);
    logic [31:0] value;
    bit error;
    read_counter(address, name, what, value, error);
    if (!error && value !== count[31:0])
      fail($sformatf("%s: %s reads %0d, the testbench counted %0d", what, name, value, count));
  endtask

  // Counters against the testbench's own counts since the core left reset
  task automatic check_counters(string what, bit no_stalls = 1'b0, int least_stalls = 0);
    logic [31:0] stalls;
    bit error;
    longint bound;
    wait_cycles(40);
    take_snapshot(what);
    expect_counter(ADDRESS_HANDOFFS, "HANDOFFS", handoff_count, what);
    expect_counter(ADDRESS_DISPATCHES, "DISPATCHES", dispatch_count, what);
    expect_counter(ADDRESS_OUTPUTS, "OUTPUTS", output_count, what);
    expect_counter(ADDRESS_WRITEBACKS, "WRITEBACKS", writeback_count, what);

    // The pipeline can only hold for lack of buffer space while the receiver holds bt_ready
    // low, plus the two cycles of the registered advance after each such episode.
    read_counter(ADDRESS_STALLS, "STALLS", what, stalls, error);
    bound = no_stalls ? 0 : ready_low_cycles + 4 * ready_low_episodes;
    if (!error && longint'(stalls) > bound)
      fail($sformatf("%s: STALLS reads %0d, at most %0d expected (bt_ready low %0d cycles in %0d episodes)",
                     what, stalls, bound, ready_low_cycles, ready_low_episodes));
    else if (!error && stalls < least_stalls)
      fail($sformatf("%s: STALLS reads %0d, at least %0d expected", what, stalls, least_stalls));
    $display("%s: counters match, %0d hand-offs, %0d dispatches, %0d outputs, %0d write-backs, %0d stall cycles",
             what, handoff_count, dispatch_count, output_count, writeback_count, stalls);
  endtask

  // Snapshot in a steady stream of transfers. The request reaches clk within about three
  // cycles, as a start does, and each event reaches its counter within three more, so the
  // copy holds every transfer up to three cycles before the write takes effect and none
  // later than six cycles after it.
  task automatic snapshot_in_traffic(string what);
    logic [APB_ADDR_W-1:0] addresses [3] = '{ADDRESS_HANDOFFS, ADDRESS_DISPATCHES, ADDRESS_OUTPUTS};
    string names [3] = '{"HANDOFFS", "DISPATCHES", "OUTPUTS"};
    real sample_ns [$];
    longint samples [3][$];
    apb_result_t result;
    logic [31:0] value;
    bit error;
    bit sampling;

    sampling = 1'b1;
    fork
      while (sampling) begin
        @(negedge clk);
        sample_ns.push_back($realtime);
        samples[0].push_back(handoff_count);
        samples[1].push_back(dispatch_count);
        samples[2].push_back(output_count);
      end
      begin
        apb_access(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT, result);
        if (result.error)
          fail($sformatf("%s: snapshot request refused", what));
        wait_snapshot($sformatf("%s: snapshot", what));
        sampling = 1'b0;
      end
    join

    for (int c = 0; c < 3; c++) begin
      longint least;
      longint most;
      longint last;
      least = -1;
      most = -1;
      foreach (sample_ns[k]) begin
        if (sample_ns[k] <= result.effect_ns - 3.0 * core_period_ns)
          least = samples[c][k];
        if (sample_ns[k] <= result.effect_ns + 6.0 * core_period_ns)
          most = samples[c][k];
      end
      last = samples[c][$];
      if (least < 0 || last - most < 4) begin
        fail($sformatf("%s: %s counted %0d after the write, too few to time the snapshot", what, names[c],
                       last - most));
        continue;
      end
      read_counter(addresses[c], names[c], what, value, error);
      if (error)
        continue;
      if (longint'(value) < least || longint'(value) > most)
        fail($sformatf("%s: %s reads %0d, the testbench counted %0d to %0d around the write, %0d once the snapshot was valid",
                       what, names[c], value, least, most, last));
      else
        $display("%s: %s reads %0d, counted %0d to %0d around the write and %0d once valid", what, names[c], value,
                 least, most, last);
    end
  endtask

  // ---------------------------------------------------------------------------
  // BIST runs
  // ---------------------------------------------------------------------------

  task automatic wait_ports_closed(int limit, string what);
    int waited;
    waited = 0;
    while (!(lh_ready === 1'b0 && dsp_ready === 1'b0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: lh_ready %b dsp_ready %b, %0d cycles after a start", what, lh_ready, dsp_ready, limit));
  endtask

  // Follow an accepted start to its result
  task automatic watch_bist(logic [3:0] expected_fail, bit from_idle, bit expect_draining, string what);
    longint closed_edge;
    longint open_edge;
    bit ports_open;
    bit seen_draining;
    bit seen_running;
    bit tried_start;
    logic [31:0] status;

    wait_ports_closed(20, what);
    closed_edge = lh_fall_edge;
    ports_open = 1'b0;
    seen_draining = 1'b0;
    seen_running = 1'b0;
    tried_start = 1'b0;
    fork
      begin
        while (!(lh_ready === 1'b1 || dsp_ready === 1'b1) && cycle - closed_edge < 20000)
          wait_cycles(1);
        // Bank contents are lost: forget them before the first request can be accepted
        forget_slots();
        open_edge = cycle;
        ports_open = 1'b1;
        if (lh_ready !== 1'b1 || dsp_ready !== 1'b1)
          fail($sformatf("%s: lh_ready %b and dsp_ready %b do not open together after the run", what, lh_ready, dsp_ready));
      end
      while (!ports_open) begin
        read_status(status);
        if (ports_open)
          break;
        if (status[BIST_IDLE] || status[BIST_DONE] || status[BIST_ABORTED])
          fail($sformatf("%s: STATUS %h while the ports are closed for a run", what, status));
        seen_draining = seen_draining || (status[BIST_DRAINING] && !status[BIST_RUNNING]);
        seen_running = seen_running || status[BIST_RUNNING];
        if ((status[BIST_RUNNING] || status[BIST_DRAINING]) && !tried_start) begin
          apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_START, 1'b1, {what, ": start during a run"});
          tried_start = 1'b1;
        end
      end
    join

    $display("%s: ports closed for %0d cycles", what, open_edge - closed_edge);
    if (open_edge - closed_edge < BIST_RUN_CYCLES + 4)
      fail($sformatf("%s: ports open again after %0d cycles, a run takes %0d", what, open_edge - closed_edge,
                     BIST_RUN_CYCLES));
    if (from_idle) begin
      $display("FIGURE bist_cycles %0d", open_edge - closed_edge);
      if (open_edge - closed_edge > BIST_IDLE_CYCLES + 8)
        fail($sformatf("%s: ports closed for %0d cycles, an idle run takes %0d", what, open_edge - closed_edge,
                       BIST_IDLE_CYCLES));
    end
    if (!seen_running)
      fail($sformatf("%s: STATUS never showed BIST_RUNNING", what));
    if (expect_draining && !seen_draining)
      fail($sformatf("%s: STATUS never showed BIST_DRAINING while the output was stalled", what));

    wait_status(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 12, what, status);
    if ((status & BIST_RESULT) !== ((32'h1 << BIST_IDLE) | (32'h1 << BIST_DONE) | (32'(expected_fail) << BIST_FAIL)))
      fail($sformatf("%s: STATUS %h after the run, expected pass and fail bits %b", what, status, expected_fail));
  endtask

  // From an idle core with open ports: the start request passes two synchronizer flops,
  // the core takes it at the third clk edge after the write takes effect and drains from
  // the fourth, and lh_ready falls at the fifth, which the monitor records at the sixth.
  localparam int START_CLOSE_EDGES = 6;

  task automatic check_start_latency(apb_result_t start, string what);
    if (start.effect_on_clk_edge)
      $display("%s: the start took effect on a clk edge, its latency is not judged", what);
    else if (lh_fall_edge <= start.effect_cycle)
      fail($sformatf("%s: lh_ready did not fall after the start", what));
    else if (lh_fall_edge - start.effect_cycle != START_CLOSE_EDGES)
      fail($sformatf("%s: lh_ready seen low at the clk edge %0d after the start took effect, expected %0d", what,
                     lh_fall_edge - start.effect_cycle, START_CLOSE_EDGES));
  endtask

  task automatic run_bist(logic [3:0] expected_fail, string what);
    apb_result_t start;
    apb_access(1'b1, ADDRESS_CONTROL, CONTROL_START, start);
    if (start.error) begin
      fail($sformatf("%s: start refused", what));
      return;
    end
    check_start_latency(start, what);
    watch_bist(expected_fail, 1'b1, 1'b0, what);
  endtask

  // Start behind a stalled output, with level-0 hand-offs only so that nothing is written
  // back. However long the stall, the ports open a fixed time after the last output.
  task automatic bist_after_stall(int stall_cycles, string what);
    bit error;
    int waited;
    longint open_edge;
    logic [31:0] status;

    traffic_start(WALK_ROTATE, 0, SLOTS, 0, 0, 0);
    wait_cycles(100);
    ready_mode = READY_LOW;
    waited = 0;
    while (lh_ready !== 1'b0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    apb_write(ADDRESS_CONTROL, CONTROL_START, error);
    traffic_stop();
    if (error) begin
      fail($sformatf("%s: start refused", what));
      ready_mode = READY_HIGH;
      return;
    end
    wait_cycles(stall_cycles);
    ready_mode = READY_HIGH;

    waited = 0;
    while (lh_ready !== 1'b1 && waited < BIST_IDLE_CYCLES + 200) begin
      wait_cycles(1);
      waited++;
    end
    open_edge = cycle;
    forget_slots();
    $display("%s: ports open %0d cycles after the last output", what, open_edge - output_last_edge);
    if (lh_ready !== 1'b1)
      fail($sformatf("%s: ports still closed %0d cycles after the stall ended", what, waited));
    else if (open_edge - output_last_edge != BIST_AFTER_OUTPUT_CYCLES)
      fail($sformatf("%s: ports open %0d cycles after the last output, expected %0d", what,
                     open_edge - output_last_edge, BIST_AFTER_OUTPUT_CYCLES));
    wait_status(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 12, what, status);
    if ((status & BIST_RESULT) !== ((32'h1 << BIST_IDLE) | (32'h1 << BIST_DONE)))
      fail($sformatf("%s: STATUS %h after the run, expected a pass", what, status));
    drain(what);
  endtask

  // STATUS shows BIST_DONE from the seventh pclk edge after the run ends, and not at the
  // sixth. The run ends at the clk edge before lh_ready rises, and the first pclk edge after
  // it counts as one. A read is timed to take STATUS at the sixth.
  task automatic bist_result_delay();
    string what;
    bit error;
    int waited;
    int edges;
    real end_ns;
    real third_ns;
    apb_result_t result;
    logic [31:0] status;

    what = "BIST result delay";
    for (int attempt = 0; attempt < 3; attempt++) begin
      apb_write(ADDRESS_CONTROL, CONTROL_START, error);
      if (error) begin
        fail($sformatf("%s: start refused", what));
        return;
      end
      wait_ports_closed(20, what);
      waited = 0;
      while (lh_ready !== 1'b1 && waited < 4000) begin
        wait_cycles(1);
        waited++;
      end
      if (lh_ready !== 1'b1) begin
        fail($sformatf("%s: ports still closed %0d cycles into the run", what, waited));
        return;
      end
      end_ns = clk_rise_before_ns;
      forget_slots();

      // A pclk edge on the end itself may or may not see it, so such a run is repeated
      @(negedge pclk);
      if (pclk_rise_ns > end_ns + 0.001)
        edges = 1;
      else if (pclk_rise_ns < end_ns - 0.001)
        edges = 0;
      else begin
        wait_status(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 8, what, status);
        continue;
      end
      while (edges < 3) begin
        @(posedge pclk);
        third_ns = $realtime;
        edges++;
      end
      @(negedge pclk);
      apb_access(1'b0, ADDRESS_STATUS, '0, result);

      if (int'((result.effect_ns - third_ns) / apb_period_ns) != 3)
        fail($sformatf("%s: testbench read STATUS %0.3f ns after the third pclk edge, not three cycles", what,
                       result.effect_ns - third_ns));
      else if (result.error)
        fail($sformatf("%s: STATUS read answered pslverr", what));
      else if (result.data[BIST_RUNNING] || result.data[BIST_DONE])
        fail($sformatf("%s: STATUS %h at the sixth pclk edge after the run ended, BIST_DONE shows from the seventh",
                       what, result.data));
      wait_status(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 2, what, status);
      $display("%s: STATUS %h at the sixth pclk edge after the run ended, %h from the seventh on", what,
               result.data, status);
      return;
    end
    fail($sformatf("%s: every run ended on a pclk edge", what));
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic register_access();
    logic [APB_ADDR_W-1:0] unmapped [5] = '{12'h00c, 12'h024, 12'h028, 12'h100, 12'hffc};
    logic [APB_ADDR_W-1:0] counters [5] = '{ADDRESS_HANDOFFS, ADDRESS_DISPATCHES, ADDRESS_OUTPUTS,
                                            ADDRESS_WRITEBACKS, ADDRESS_STALLS};
    bit error;
    logic [31:0] status;

    apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID");
    apb_expect(12'h003, ID_VALUE, '1, "ID with address bits 1:0 set");
    apb_expect(ADDRESS_CONTROL, '0, '1, "CONTROL reads zero");
    apb_expect(ADDRESS_STATUS, STATUS_RESET, '1, "STATUS after reset");

    // Error responses
    foreach (unmapped[k]) begin
      apb_expect_error(1'b0, unmapped[k], '0, 1'b1, "unmapped read");
      apb_expect_error(1'b1, unmapped[k], '1, 1'b1, "unmapped write");
    end
    apb_expect_error(1'b1, ADDRESS_ID, 32'h12345678, 1'b1, "write to ID");
    apb_expect_error(1'b1, ADDRESS_STATUS, '1, 1'b1, "write to STATUS");
    foreach (counters[k]) begin
      apb_expect_error(1'b0, counters[k], '0, 1'b1, "counter read before a snapshot");
      apb_expect_error(1'b1, counters[k], '1, 1'b1, "write to a counter");
    end
    apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID after writes");
    apb_expect_error(1'b1, ADDRESS_CONTROL, 32'h0, 1'b0, "CONTROL write of zero");
    apb_expect_error(1'b1, ADDRESS_CONTROL, 32'hfffffffc, 1'b0, "CONTROL write of reserved bits");
    apb_expect(ADDRESS_STATUS, STATUS_RESET, '1, "STATUS after writes that do nothing");

    // A second snapshot request while the first is in flight, alone and with a start
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT, 1'b0, "snapshot request");
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT, 1'b1, "snapshot request while one is busy");
    wait_snapshot("first snapshot");
    expect_counter(ADDRESS_DISPATCHES, "DISPATCHES", dispatch_count, "first snapshot");
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT, 1'b0, "snapshot request");
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_START | CONTROL_SNAPSHOT, 1'b1, "start with a snapshot while one is busy");
    wait_cycles(40);
    if (lh_ready !== 1'b1 || dsp_ready !== 1'b1)
      fail("a refused start with snapshot closed the ports");
    wait_status(32'h1 << SNAPSHOT_VALID, (32'h1 << SNAPSHOT_VALID) | (32'h1 << SNAPSHOT_BUSY), 12, "snapshot", status);
    if (status !== (STATUS_RESET | (32'h1 << SNAPSHOT_VALID)))
      fail($sformatf("STATUS %h after a refused start with snapshot", status));

    // No counter read while a snapshot is in flight, though the last one was complete
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT, 1'b0, "snapshot request");
    apb_expect_error(1'b0, ADDRESS_HANDOFFS, '0, 1'b1, "counter read while a snapshot is busy");
    wait_snapshot("snapshot after a refused counter read");
  endtask

  // ---------------------------------------------------------------------------
  // bist: runs from idle, during traffic, behind a stalled output; counters
  // ---------------------------------------------------------------------------

  task automatic test_bist();
    apb_result_t start;
    bit error;
    logic [31:0] status;

    start_up(1'b1);
    register_access();

    // Start and snapshot in one write from idle, then a refused pair during the run
    apb_access(1'b1, ADDRESS_CONTROL, CONTROL_START | CONTROL_SNAPSHOT, start);
    if (start.error)
      fail("start with snapshot refused in an idle unit");
    else
      check_start_latency(start, "idle BIST");
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_START, 1'b1, "start while the last one is on its way");
    fork
      watch_bist(4'b0000, 1'b1, 1'b0, "idle BIST");
      begin
        wait_status(32'h1 << BIST_RUNNING, 32'h1 << BIST_RUNNING, 60, "run under way", status);
        apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_START | CONTROL_SNAPSHOT, 1'b1, "start with snapshot during a run");
        read_status(status);
        if (status[SNAPSHOT_BUSY])
          fail("a refused start with snapshot still asked for a snapshot");
      end
    join

    // Start during traffic: work already accepted completes, nothing leaves during the run
    fill_slots(0, SLOTS, 1);
    traffic_start(WALK_ROTATE, 0, SLOTS, 60, 40, 10);
    ready_percent = 85;
    ready_burst = 3;
    ready_mode = READY_RANDOM;
    wait_cycles(400);
    apb_write(ADDRESS_CONTROL, CONTROL_START, error);
    if (error)
      fail("start during traffic refused");
    watch_bist(4'b0000, 1'b0, 1'b0, "BIST during traffic");
    traffic_stop();
    drain("BIST during traffic");

    // Start behind an output held low for 200 cycles
    fill_slots(0, SLOTS, 1);
    traffic_start(WALK_ROTATE, 0, SLOTS, 60, 40, 0);
    wait_cycles(200);
    ready_mode = READY_LOW;
    begin
      int waited;
      waited = 0;
      while (lh_ready !== 1'b0 && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
    end
    apb_write(ADDRESS_CONTROL, CONTROL_START, error);
    if (error)
      fail("start behind a stalled output refused");
    fork
      watch_bist(4'b0000, 1'b0, 1'b1, "BIST behind a stalled output");
      begin
        wait_cycles(200);
        ready_mode = READY_HIGH;
      end
    join
    traffic_stop();
    drain("BIST behind a stalled output");

    // Stalls that end four cycles apart, so that the core turns idle at other points of
    // its drain count
    bist_after_stall(60, "BIST after a 60-cycle stall");
    bist_after_stall(64, "BIST after a 64-cycle stall");

    fill_slots(0, SLOTS, 1);
    traffic_start(WALK_RANDOM, 0, SLOTS, 50, 30, 0);
    wait_cycles(300);
    snapshot_in_traffic("snapshot in traffic");
    traffic_stop();
    drain("traffic after BIST");
    check_counters("after the BIST runs");
    bist_result_delay();
  endtask

  // ---------------------------------------------------------------------------
  // bist_fault: a stuck bit in one bank fails that bank alone
  // ---------------------------------------------------------------------------

  task automatic test_bist_fault();
    int fault_bank;
    logic [3:0] expected;
    bit error;

    if (!$value$plusargs("bist_fault_bank=%d", fault_bank))
      fault_bank = 2;
    expected = 4'b0001 << fault_bank;
    start_up(1'b0);
    run_bist(expected, "BIST with a stuck bit");

    // The other banks still serve traffic, and a second run gives the same result
    traffic_avoid_bank = fault_bank;
    for (int s = 0; s < SLOTS; s++)
      if (s % BANKS != fault_bank)
        push_dispatch(s, random_ray(), cycle + 2);
    wait_queues_empty(2000, "refill");
    traffic_start(WALK_RANDOM, 0, SLOTS, 50, 30, 0);
    wait_cycles(600);
    traffic_stop();
    drain("traffic beside a faulty bank");
    run_bist(expected, "second BIST with a stuck bit");
  endtask

  // ---------------------------------------------------------------------------
  // reset: each reset alone in traffic and in a BIST run
  // ---------------------------------------------------------------------------

  // Hand-off, dispatch and APB access presented in the first cycle after the core reset ends
  task automatic core_reset_in_traffic(int cycles, int offset_ps, bit hold_valid, string what);
    int slot;
    logic [31:0] status;
    bit error;

    take_snapshot(what);
    traffic_on = 1'b0;
    present_in_reset = hold_valid;
    @(posedge clk);
    #(offset_ps * 1ps) rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (!hold_valid) begin
      handoff_queue.delete();
      dispatch_queue.delete();
    end
    slot = random_below(SLOTS);
    push_handoff(slot, LEVEL_W'(1), random_matrix(), 0);
    push_dispatch((slot + 1) % SLOTS, random_ray(), 0);
    push_handoff((slot + 1) % SLOTS, '0, random_matrix(), 0);
    repeat (cycles) @(posedge clk);
    #(offset_ps * 1ps) rst_n = 1'b1;
    apb_read(ADDRESS_STATUS, status, error);
    if (error)
      fail($sformatf("%s: STATUS read in the first cycle after the reset answered pslverr", what));
    else if (!status[SNAPSHOT_VALID] || status[SNAPSHOT_BUSY])
      fail($sformatf("%s: STATUS %h, a finished snapshot must stay readable", what, status));
    apb_expect_error(1'b0, ADDRESS_OUTPUTS, '0, 1'b0, {what, ": counter read after the reset"});
    wait_queues_empty(400, what);
    present_in_reset = 1'b0;
    drain(what);
  endtask

  task automatic test_reset();
    logic [31:0] status;
    bit error;

    start_up(1'b1);

    // Core reset alone in traffic, three lengths and both ways of holding the valids
    for (int round = 0; round < 4; round++) begin
      traffic_start(WALK_ROTATE, 0, SLOTS, 60, 40, 10);
      ready_percent = 70;
      ready_burst = 4;
      ready_mode = READY_RANDOM;
      wait_cycles(random_between(150, 400));
      case (round)
        0: core_reset_in_traffic(8, random_between(100, 800), 1'b0, "core reset in traffic");
        1: core_reset_in_traffic(1, random_between(100, 800), 1'b1, "short core reset in traffic");
        2: core_reset_in_traffic(70, random_between(100, 800), 1'b0, "long core reset in traffic");
        default: core_reset_in_traffic(3, random_between(100, 800), 1'b1, "core reset with valids held");
      endcase
      check_counters("after a core reset");
      fill_slots(0, SLOTS, 1);
    end

    // APB reset alone in traffic: the traffic goes on, the registers return to reset values
    traffic_start(WALK_ROTATE, 0, SLOTS, 60, 40, 10);
    ready_mode = READY_HIGH;
    wait_cycles(300);
    take_snapshot("before the APB reset");
    fork
      apb_reset(3);
      begin
        apb_result_t result;
        apb_access(1'b0, ADDRESS_ID, '0, result);
        if (!result.dropped)
          fail("an APB access in progress was not dropped by the APB reset");
      end
      begin
        wait (presetn === 1'b0);
        apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID in the first cycle after an APB reset");
      end
    join
    apb_expect(ADDRESS_STATUS, STATUS_RESET, '1, "STATUS after an APB reset in traffic");
    apb_expect_error(1'b0, ADDRESS_HANDOFFS, '0, 1'b1, "counter read after an APB reset");
    wait_cycles(300);
    traffic_stop();
    drain("APB reset in traffic");
    check_counters("after an APB reset in traffic");

    // APB reset in the access phase of a read, before the edge that would answer it
    fork
      begin
        apb_result_t result;
        apb_access(1'b0, ADDRESS_ID, '0, result);
        if (!result.dropped)
          fail("a read in its access phase was not dropped by the APB reset");
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        #(apb_period_ns * 0.3ns) presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #(apb_period_ns * 0.41ns) presetn = 1'b1;
      end
    join
    apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID after an APB reset in an access");

    // A start in the first cycle after an APB reset with no run under way is accepted
    fork
      apb_reset(2);
      begin
        wait (presetn === 1'b0);
        apb_write(ADDRESS_CONTROL, CONTROL_START, error);
        if (error)
          fail("start in the first cycle after an APB reset refused with no run under way");
        else
          watch_bist(4'b0000, 1'b1, 1'b0, "BIST started right after an APB reset");
      end
    join
    fill_slots(0, SLOTS, 1);

    // Core reset in a BIST run, then a start in the first cycle after it ends
    reset_in_bist(1'b1);

    // APB reset in a BIST run
    reset_in_bist(1'b0);

    // Both resets together: with presetn low the core leaves reset four edges after rst_n
    // rises, and afterwards STATUS returns to its reset value with no run reported
    apb_write(ADDRESS_CONTROL, CONTROL_START, error);
    wait_cycles(100);
    fork
      apb_reset(20);
      begin
        int waited;
        wait (presetn === 1'b0);
        wait_cycles(20);
        core_reset(20, 300);
        waited = 0;
        while (lh_ready !== 1'b1 && waited < 10) begin
          wait_cycles(1);
          waited++;
        end
        if (lh_ready !== 1'b1 || presetn !== 1'b0)
          fail($sformatf("both resets: lh_ready %b %0d cycles after rst_n rose with presetn still low", lh_ready, waited));
      end
    join
    wait_ports_open(400, "both resets");
    wait_apb_cycles(8);
    apb_expect(ADDRESS_STATUS, STATUS_RESET, '1, "STATUS after both resets");
    wait_cycles(300);
    if (lh_ready !== 1'b1)
      fail("ports closed after both resets, with no start");
  endtask

  task automatic reset_in_bist(bit core);
    string what;
    logic [31:0] status;
    bit error;
    longint closed;

    what = core ? "core reset in a BIST run" : "APB reset in a BIST run";
    traffic_stop();
    drain(what);
    apb_write(ADDRESS_CONTROL, CONTROL_START, error);
    if (error)
      fail($sformatf("%s: start refused", what));
    wait_status(32'h1 << BIST_RUNNING, 32'h1 << BIST_RUNNING, 80, what, status);
    wait_cycles(500);

    if (core) begin
      push_dispatch(7, random_ray(), 0);
      push_handoff(7, '0, random_matrix(), 0);
      core_reset(6, 250);
      // Start in the first cycle after the reset: refused while CORE_RESET reads 1, else
      // accepted, reported as aborted and never carried out
      apb_write(ADDRESS_CONTROL, CONTROL_START, error);
      wait_status('0, 32'h1 << CORE_RESET, 30, what, status);
      wait_status(32'h1 << BIST_ABORTED, 32'h1 << BIST_ABORTED, 8, what, status);
      if ((status & BIST_RESULT) !== ((32'h1 << BIST_IDLE) | (32'h1 << BIST_ABORTED)))
        fail($sformatf("%s: STATUS %h, expected an aborted run and an idle BIST", what, status));
      wait_ports_open(400, what);
      closed = 0;
      for (int k = 0; k < 1500; k++) begin
        wait_cycles(1);
        if (lh_ready !== 1'b1)
          closed++;
      end
      if (closed != 0)
        fail($sformatf("%s: the ports closed for %0d cycles after the reset with no start", what, closed));
      read_status(status);
      if (status[BIST_RUNNING] || status[BIST_DRAINING] || !status[BIST_IDLE])
        fail($sformatf("%s: STATUS %h, a run began after the reset unasked", what, status));
      drain(what);
    end else begin
      fork
        apb_reset(3);
        begin
          // Refused: the run is still under way
          wait (presetn === 1'b0);
          apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_START, 1'b1, {what, ": start in the first cycle after it"});
        end
      join
      read_status(status);
      if (!status[BIST_RUNNING] || status[BIST_DONE] || status[BIST_ABORTED])
        fail($sformatf("%s: STATUS %h, the run should go on unreported", what, status));
      if (lh_ready !== 1'b0 || dsp_ready !== 1'b0)
        fail($sformatf("%s: ports open while the run goes on", what));
      wait_ports_open(2000, what);
      wait_apb_cycles(10);
      read_status(status);
      if ((status & BIST_RESULT) !== (32'h1 << BIST_IDLE))
        fail($sformatf("%s: STATUS %h after the run, which must not be reported", what, status));
      forget_slots();
    end

    // A new start is accepted and passes
    run_bist(4'b0000, {what, ": next run"});
    fill_slots(0, SLOTS, 1);
  endtask

  // ---------------------------------------------------------------------------
  // short_reset: core resets shorter than a pclk cycle just after a start
  // ---------------------------------------------------------------------------

  // CORE_RESET must rise after a core reset, however short, and fall again
  task automatic wait_core_reset_seen(input string what, output logic [31:0] status);
    bit seen_reset;
    seen_reset = 1'b0;
    status = '0;
    for (int k = 0; k < 12 && !(seen_reset && !status[CORE_RESET]); k++) begin
      read_status(status);
      seen_reset = seen_reset || status[CORE_RESET];
    end
    if (!seen_reset)
      fail($sformatf("%s: STATUS never showed CORE_RESET", what));
    else if (status[CORE_RESET])
      fail($sformatf("%s: CORE_RESET still reads 1", what));
  endtask

  // The APB side sees the core reset, then reports the run as aborted, and no run begins
  task automatic expect_aborted(string what);
    logic [31:0] status;
    int closed;

    wait_core_reset_seen(what, status);
    wait_status(32'h1 << BIST_ABORTED, (32'h1 << BIST_ABORTED) | (32'h1 << CORE_RESET), 8, what, status);
    if ((status & BIST_RESULT) !== ((32'h1 << BIST_IDLE) | (32'h1 << BIST_ABORTED)))
      fail($sformatf("%s: STATUS %h, expected an aborted run", what, status));

    wait_queues_empty(400, what);
    closed = 0;
    for (int k = 0; k < 400; k++) begin
      wait_cycles(1);
      if (lh_ready !== 1'b1 || dsp_ready !== 1'b1)
        closed++;
    end
    if (closed != 0)
      fail($sformatf("%s: the ports closed for %0d cycles with no start pending", what, closed));
    read_status(status);
    if (!status[BIST_IDLE] || status[BIST_RUNNING] || status[BIST_DRAINING])
      fail($sformatf("%s: STATUS %h, a run began unasked", what, status));
    drain(what);
  endtask

  // Core reset a few ns after a start takes effect, with accesses in the first cycle after it
  task automatic short_reset_case(real delay_ns, real length_ns);
    string what;
    bit error;
    int effects;

    what = $sformatf("core reset %0.1f ns long, %0.1f ns after a start", length_ns, delay_ns);
    effects = apb_effect_count;
    fork
      apb_write(ADDRESS_CONTROL, CONTROL_START, error);
      begin
        wait (apb_effect_count != effects);
        #(delay_ns * 1ns) rst_n = 1'b0;
        #(length_ns * 1ns) rst_n = 1'b1;
      end
    join
    if (error)
      fail($sformatf("%s: the start was refused, though it took effect before the reset", what));
    push_dispatch(9, random_ray(), 0);
    push_handoff(9, '0, random_matrix(), 0);
    expect_aborted(what);
  endtask

  task automatic test_short_reset();
    real delays[6] = '{4.0, 1.0, 2.5, 6.0, 9.0, 13.0};
    logic [31:0] status;
    bit error;
    int effects;
    real fall_ns;

    start_up(1'b0);
    foreach (delays[k])
      short_reset_case(delays[k], 4.0);
    short_reset_case(4.0, 12.0);
    short_reset_case(3.0, 0.3);

    // A start that takes effect after rst_n falls but before the APB side has seen the reset
    fork
      begin
        repeat (2) @(posedge pclk);
        #1ns rst_n = 1'b0;
        fall_ns = $realtime;
        #4ns rst_n = 1'b1;
      end
      begin
        apb_result_t result;
        @(posedge pclk);
        apb_access(1'b1, ADDRESS_CONTROL, CONTROL_START, result);
        if (result.effect_ns <= fall_ns || result.effect_ns > fall_ns + 2.0 * apb_period_ns)
          fail($sformatf("testbench: the start took effect %0.1f ns after rst_n fell", result.effect_ns - fall_ns));
        else if (result.error)
          fail($sformatf("start taking effect %0.1f ns after rst_n fell was refused", result.effect_ns - fall_ns));
      end
    join
    expect_aborted("start just after a short core reset");

    // A snapshot in flight at a core reset: dropped or complete, never left busy
    effects = apb_effect_count;
    fork
      apb_write(ADDRESS_CONTROL, CONTROL_SNAPSHOT, error);
      begin
        wait (apb_effect_count != effects);
        #4ns rst_n = 1'b0;
        #4ns rst_n = 1'b1;
      end
    join
    wait_core_reset_seen("snapshot in flight at a core reset", status);
    if (status[SNAPSHOT_BUSY])
      fail($sformatf("snapshot in flight at a core reset: STATUS %h, still busy", status));
    apb_expect_error(1'b0, ADDRESS_HANDOFFS, '0, !status[SNAPSHOT_VALID], "counter read after a dropped snapshot");
    push_dispatch(11, random_ray(), 0);
    push_handoff(11, LEVEL_W'(1), random_matrix(), 0);
    drain("snapshot in flight at a core reset");
    check_counters("after a snapshot in flight at a core reset");

    // A start written while CORE_RESET reads 1 is refused, as is a snapshot
    @(posedge clk);
    #0.2ns rst_n = 1'b0;
    wait_status(32'h1 << CORE_RESET, 32'h1 << CORE_RESET, 10, "long core reset", status);
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_START, 1'b1, "start during a core reset");
    apb_expect_error(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT, 1'b1, "snapshot during a core reset");
    apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID during a core reset");
    #5ns rst_n = 1'b1;

    // A start in the first cycle after CORE_RESET falls is accepted and runs
    wait_status('0, 32'h1 << CORE_RESET, 20, "end of a long core reset", status);
    apb_write(ADDRESS_CONTROL, CONTROL_START, error);
    if (error)
      fail("start in the first cycle after CORE_RESET fell was refused");
    else
      watch_bist(4'b0000, 1'b0, 1'b0, "run after a core reset");
  endtask
