// Test sequences of rtu_tb

  // ---------------------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------------------

  typedef enum int {WALK_ROTATE, WALK_RANDOM} walk_t;

  bit traffic_on = 1'b0;
  walk_t traffic_walk = WALK_ROTATE;
  int traffic_nested = 50;
  int traffic_dispatch = 30;
  int traffic_gap = 0;
  int traffic_first = 0;
  int traffic_span = SLOTS;
  int traffic_position = 0;
  int traffic_avoid_bank = -1;
  longint traffic_edge = 0;

  function automatic int traffic_slot(int offset);
    int slot;
    if (traffic_walk == WALK_RANDOM)
      slot = traffic_first + random_below(traffic_span);
    else
      slot = traffic_first + (traffic_position + offset) % traffic_span;
    if (slot % BANKS == traffic_avoid_bank)
      slot = slot ^ 1;
    return slot;
  endfunction

  initial begin : traffic
    forever begin
      @(negedge clk);
      if (traffic_on && rst_n) begin
        while (handoff_queue.size() < 4) begin
          int slot;
          logic [LEVEL_W-1:0] level;
          if (traffic_edge < cycle + 2)
            traffic_edge = cycle + 2;
          if (traffic_gap != 0 && random_chance(traffic_gap))
            traffic_edge = traffic_edge + random_between(1, 6);
          slot = traffic_slot(0);
          level = random_level(traffic_nested);
          push_handoff(slot, level, random_matrix(), traffic_edge);
          if (random_chance(traffic_dispatch) && dispatch_queue.size() < 4) begin
            slot = traffic_slot(traffic_span / 2);
            push_dispatch(slot, random_ray(), traffic_edge);
          end
          traffic_position++;
          traffic_edge++;
        end
      end
    end
  end

  task automatic traffic_start(walk_t walk, int first, int span, int nested, int dispatch, int gap);
    traffic_walk = walk;
    traffic_first = first;
    traffic_span = span;
    traffic_nested = nested;
    traffic_dispatch = dispatch;
    traffic_gap = gap;
    traffic_position = 0;
    traffic_edge = cycle + 2;
    traffic_on = 1'b1;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained rate, latency, activity for power, counters
  // ---------------------------------------------------------------------------

  localparam int SUSTAINED_HANDOFFS = 3000;
  localparam int WARM_UP = 200;

  task automatic measure_latency();
    push_handoff(5, '0, random_matrix(), cycle + 2);
    drain("lone hand-off");
    $display("FIGURE latency_cycles %0d", last_latency);
    if (last_latency > 18)
      fail($sformatf("latency %0d cycles exceeds the limit of 18", last_latency));
    else if (last_latency != LATENCY)
      fail($sformatf("latency %0d cycles, the interface states %0d", last_latency, LATENCY));
  endtask

  task automatic test_workload();
    longint base;
    longint window_start;
    longint window_end;
    longint count_start;
    longint count_end;
    real start_ns;
    real rate;

    start_up(1'b1);
    measure_latency();

    // One hand-off per cycle over every slot in turn, with dispatches half a turn ahead
    base = cycle + 4;
    for (int k = 0; k < SUSTAINED_HANDOFFS; k++) begin
      logic [LEVEL_W-1:0] level;
      level = random_level(75);
      push_handoff(k % SLOTS, level, random_matrix(), base + k);
      if (random_chance(50))
        push_dispatch((k + SLOTS / 2) % SLOTS, random_ray(), base + k);
    end

    window_start = base + WARM_UP;
    window_end = base + SUSTAINED_HANDOFFS - 100;
    wait (cycle >= window_start);
    @(negedge clk);
    count_start = handoff_count;
    window_start = cycle;
    start_ns = $realtime;
    wait (cycle >= window_end);
    @(negedge clk);
    count_end = handoff_count;
    window_end = cycle;
    rate = real'(count_end - count_start) / real'(window_end - window_start);
    $display("FIGURE transforms_per_cycle %0.4f", rate);
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    if (rate < 1.0)
      fail($sformatf("sustained rate %0.4f hand-offs per cycle, below one", rate));

    drain("workload");
    check_counters("after the workload", 1'b1);
    $display("workload: %0d outputs checked, %0d dispatches, %0d write-backs, longest latency %0d",
             checked_count, dispatch_count, writeback_count, longest_latency);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: bt_ready patterns against a full pipeline
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    int closed;

    start_up(1'b1);
    traffic_start(WALK_ROTATE, 0, SLOTS, 60, 40, 0);

    // Single drops at every distance, then drops of two to five cycles
    for (int gap = 1; gap <= 24; gap++)
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        ready_plan.push_back(1'b0);
        for (int k = 0; k < gap; k++)
          ready_plan.push_back(1'b1);
      end
    for (int length = 2; length <= 5; length++)
      for (int gap = 1; gap <= 10; gap++) begin
        for (int k = 0; k < length; k++)
          ready_plan.push_back(1'b0);
        for (int k = 0; k < gap; k++)
          ready_plan.push_back(1'b1);
      end
    ready_mode = READY_PLAN;
    wait (ready_plan.size() == 0);
    $display("backpressure: drop pattern done at edge %0d, %0d outputs", cycle, output_count);

    // Random bursts
    ready_percent = 50;
    ready_burst = 12;
    ready_mode = READY_RANDOM;
    wait_cycles(1500);
    ready_percent = 80;
    ready_burst = 3;
    wait_cycles(500);
    $display("backpressure: random bursts done at edge %0d, %0d outputs", cycle, output_count);

    // Long hold: the unit must fill, close lh_ready and lose nothing
    ready_mode = READY_LOW;
    closed = 0;
    for (int k = 0; k < 500; k++) begin
      wait_cycles(1);
      if (lh_ready === 1'b0)
        closed++;
    end
    if (closed == 0)
      fail("bt_ready low for 500 cycles but lh_ready never fell");
    if (bt_valid !== 1'b1)
      fail("bt_valid low at the end of a 500-cycle hold");
    ready_mode = READY_HIGH;
    wait_cycles(100);

    // A receiver that waits for bt_valid before it raises bt_ready
    ready_mode = READY_AFTER_VALID;
    wait_cycles(800);
    traffic_stop();
    wait_queues_empty(2000, "receiver waiting for valid");
    begin
      int waited;
      waited = 0;
      while (expected_queue.size() != 0 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (expected_queue.size() != 0)
        fail("a receiver that waits for bt_valid did not get every output");
    end
    drain("backpressure");
    check_counters("after back-pressure", 1'b0, 400);
    $display("backpressure: %0d outputs checked, longest latency %0d", checked_count, longest_latency);
  endtask

  // ---------------------------------------------------------------------------
  // meetings: every row of the slot meeting table, and bank contention
  // ---------------------------------------------------------------------------

  int meeting_slot = 0;

  function automatic int next_meeting_slot();
    meeting_slot = (meeting_slot + 1) % (SLOTS / 2);
    return meeting_slot;
  endfunction

  task automatic meeting_case(int row, int distance, logic [LEVEL_W-1:0] level);
    int slot;
    longint base;
    logic [LEVEL_W-1:0] follow_level;
    slot = next_meeting_slot();
    base = cycle + 3;
    case (row)
      // Hand-off, then a dispatch (same cycle at distance 0)
      1: begin
        push_handoff(slot, level, random_matrix(), base);
        push_dispatch(slot, random_ray(), base + distance);
        follow_level = random_level(50);
        push_handoff(slot, follow_level, random_matrix(), base + distance + 1);
        push_handoff(slot, '0, random_matrix(), base + distance + 30);
      end
      // Dispatch, then a hand-off
      2: begin
        push_dispatch(slot, random_ray(), base);
        push_handoff(slot, level, random_matrix(), base + distance);
        push_handoff(slot, '0, random_matrix(), base + distance + 1);
      end
      // Nested hand-off, then a hand-off
      3: begin
        push_handoff(slot, LEVEL_W'(1), random_matrix(), base);
        push_handoff(slot, level, random_matrix(), base + distance);
        push_handoff(slot, '0, random_matrix(), base + distance + 1);
      end
      // Two dispatches
      default: begin
        push_dispatch(slot, random_ray(), base);
        push_dispatch(slot, random_ray(), base + distance);
        push_handoff(slot, level, random_matrix(), base + distance + 1);
        push_handoff(slot, '0, random_matrix(), base + distance + 2);
      end
    endcase
    wait_queues_empty(400, $sformatf("meeting row %0d distance %0d", row, distance));
  endtask

  task automatic bank_contention();
    int target;
    longint base;
    longint first_edge;
    int handoffs;

    // Reads of bank 0 in every cycle, from every slot of that bank but the target
    target = 4 * 50;
    fill_slots(0, SLOTS, 1);
    dispatch_longest_wait = 0;
    base = cycle + 4;
    handoffs = 0;
    for (int k = 0; k < 300; k++) begin
      int slot;
      slot = 4 * (k % 48);
      push_handoff(slot, '0, random_matrix(), base + k);
    end
    // Eight dispatches to one slot of the read bank: each waits for the write before it
    for (int k = 0; k < 8; k++)
      push_dispatch(target, random_ray(), base + 20 + k);
    first_edge = base + 20;
    wait (dispatch_queue.size() == 0 || cycle > base + 300);
    if (dispatch_queue.size() != 0)
      fail($sformatf("dispatches to slot %0d of a bank read in every cycle: %0d still waiting after 280 cycles",
                     target, dispatch_queue.size()));
    $display("meetings: dispatches under continuous reads waited at most %0d cycles each", dispatch_longest_wait);
    if (dispatch_longest_wait > DISPATCH_WAIT_LIMIT)
      fail($sformatf("a dispatch waited %0d cycles behind reads of its bank, limit %0d",
                     dispatch_longest_wait, DISPATCH_WAIT_LIMIT));
    wait_queues_empty(1000, "bank contention");
    push_handoff(target, '0, random_matrix(), cycle + 2);
    drain("dispatches under continuous reads");

    // Two dispatches to one slot and a hand-off to it, inside a stream of reads of its bank
    base = cycle + 4;
    for (int k = 0; k < 600; k++) begin
      int group;
      group = k / 20;
      if (k % 20 == 8 + group % 10)
        push_handoff(4 * (48 + group % 16), '0, random_matrix(), base + k);
      else begin
        logic [LEVEL_W-1:0] level;
        level = random_level(50);
        push_handoff(4 * (k % 48), level, random_matrix(), base + k);
      end
      if (k % 20 == 6 || k % 20 == 7)
        push_dispatch(4 * (48 + group % 16), random_ray(), base + k);
    end
    drain("two dispatches and a hand-off under continuous reads");

    // The same with level-0 reads alone, so that no write-back holds a buffer entry and both
    // dispatches reach the write buffer in consecutive cycles. Each case starts from empty
    // queues and puts the hand-off two to eight cycles after the first dispatch.
    for (int distance = 2; distance <= 8; distance++) begin
      int slot;
      slot = 4 * (48 + distance);
      base = cycle + 4;
      for (int k = 0; k < 24; k++)
        push_handoff((k == 6 + distance) ? slot : 4 * k, '0, random_matrix(), base + k);
      push_dispatch(slot, random_ray(), base + 6);
      push_dispatch(slot, random_ray(), base + 7);
      drain($sformatf("two dispatches and a hand-off %0d cycles later under level-0 reads", distance));
    end

    // Write buffer full: dispatches to many slots of bank 1 and nested reads of bank 1
    base = cycle + 4;
    for (int k = 0; k < 200; k++) begin
      logic [LEVEL_W-1:0] level;
      level = random_level(50);
      push_handoff(1 + 4 * (k % 40), level, random_matrix(), base + k);
      if (k % 2 == 0)
        push_dispatch(1 + 4 * (40 + (k / 2) % 20), random_ray(), base + k);
    end
    drain("bank contention");
    dispatch_longest_wait = 0;
  endtask

  task automatic check_meeting_coverage();
    string missing;
    missing = "";
    for (int distance = 0; distance <= 2; distance++) begin
      if (distance == 0) begin
        if (meetings[KIND_HANDOFF][KIND_DISPATCH][0] == 0)
          missing = {missing, " level-0 hand-off and dispatch in one cycle;"};
        if (meetings[KIND_NESTED][KIND_DISPATCH][0] == 0)
          missing = {missing, " nested hand-off and dispatch in one cycle;"};
        continue;
      end
      if (meetings[KIND_DISPATCH][KIND_HANDOFF][distance] + meetings[KIND_DISPATCH][KIND_NESTED][distance] == 0)
        missing = {missing, $sformatf(" dispatch then hand-off at %0d;", distance)};
      if (meetings[KIND_NESTED][KIND_HANDOFF][distance] + meetings[KIND_NESTED][KIND_NESTED][distance] == 0)
        missing = {missing, $sformatf(" nested hand-off then hand-off at %0d;", distance)};
      if (meetings[KIND_NESTED][KIND_DISPATCH][distance] == 0)
        missing = {missing, $sformatf(" nested hand-off then dispatch at %0d;", distance)};
      if (meetings[KIND_HANDOFF][KIND_DISPATCH][distance] == 0)
        missing = {missing, $sformatf(" level-0 hand-off then dispatch at %0d;", distance)};
      if (meetings[KIND_DISPATCH][KIND_DISPATCH][distance] == 0)
        missing = {missing, $sformatf(" two dispatches at %0d;", distance)};
    end
    if (missing != "")
      fail({"meeting cases that never happened:", missing});
  endtask

  task automatic test_meetings();
    int distances[10] = '{0, 1, 2, 3, 4, 6, 9, 13, 16, 21};

    start_up(1'b1);
    foreach (distances[n]) begin
      meeting_case(1, distances[n], '0);
      meeting_case(1, distances[n], LEVEL_W'(2));
      if (distances[n] != 0) begin
        meeting_case(2, distances[n], '0);
        meeting_case(2, distances[n], LEVEL_W'(1));
        meeting_case(3, distances[n], '0);
        meeting_case(3, distances[n], LEVEL_W'(3));
        meeting_case(4, distances[n], '0);
        meeting_case(4, distances[n], LEVEL_W'(1));
      end
    end
    drain("meeting table");

    // The same rows mixed at random over eight slots, with back-pressure
    ready_percent = 70;
    ready_burst = 4;
    ready_mode = READY_RANDOM;
    traffic_start(WALK_RANDOM, 200, 8, 50, 60, 20);
    wait_cycles(2500);
    traffic_stop();
    drain("random meetings");

    bank_contention();
    check_meeting_coverage();
    $display("meetings: %0d outputs checked", checked_count);
  endtask

  // ---------------------------------------------------------------------------
  // special: special values, extreme magnitudes and the model's vectors
  // ---------------------------------------------------------------------------

  localparam int SPECIAL_VALUES = 32;

  function automatic logic [31:0] special_value(int index);
    case (index)
      0: return 32'h00000000;   // +0
      1: return 32'h80000000;   // -0
      2: return 32'h7f800000;   // +Inf
      3: return 32'hff800000;   // -Inf
      4: return 32'h7fc00000;   // quiet NaN
      5: return 32'h7f800001;   // signalling NaN
      6: return 32'hffc12345;   // negative NaN with payload
      7: return 32'h00000001;   // smallest subnormal
      8: return 32'h007fffff;   // largest subnormal
      9: return 32'h80400000;   // negative subnormal
      10: return 32'h00800000;  // smallest normal
      11: return 32'h80800001;
      12: return 32'h7f7fffff;  // largest finite
      13: return 32'hff7fffff;
      14: return 32'h3f800000;  // 1
      15: return 32'hbf800000;  // -1
      16: return 32'h71800000;  // 2^100
      17: return 32'h0d800000;  // 2^-100
      18: return 32'h5f800000;  // 2^64
      19: return 32'h1f800000;  // 2^-64
      20: return 32'h3f800001;  // 1 + ulp
      21: return 32'h3f7fffff;  // 1 - ulp/2
      22: return 32'h7f000000;  // 2^127
      23: return 32'h00c00000;
      24: return 32'h33800000;  // 2^-24
      25: return 32'h34000000;  // 2^-23
      26: return 32'h4b000001;
      27: return 32'hcb000000;
      28: return 32'h49742400;  // 1,000,000
      29: return 32'h49f42400;  // 2,000,000
      30: return 32'h3fffffff;
      default: return 32'h3f7ffffe;
    endcase
  endfunction

  function automatic logic [31:0] mixed_value(int special_percent, int low_exponent, int high_exponent);
    if (random_chance(special_percent))
      return special_value(random_below(SPECIAL_VALUES));
    return random_single(low_exponent, high_exponent);
  endfunction

  function automatic logic [RAY_W-1:0] special_ray();
    logic [RAY_W-1:0] ray;
    int low;
    int high;
    low = random_chance(50) ? 1 : 100;
    high = random_chance(50) ? 254 : 160;
    for (int k = 0; k < 6; k++)
      ray[32*k +: 32] = mixed_value(30, low, high);
    return ray;
  endfunction

  function automatic logic [MATRIX_W-1:0] special_matrix();
    logic [MATRIX_W-1:0] matrix;
    int low;
    int high;
    low = random_chance(50) ? 1 : 100;
    high = random_chance(50) ? 254 : 150;
    for (int k = 0; k < 12; k++)
      matrix[32*k +: 32] = mixed_value(25, low, high);
    return matrix;
  endfunction

  function automatic logic [MATRIX_W-1:0] matrix_from_rows(logic [31:0] m00, logic [31:0] m01, logic [31:0] m02, logic [31:0] m03,
                                                        logic [31:0] m10, logic [31:0] m11, logic [31:0] m12, logic [31:0] m13,
                                                        logic [31:0] m20, logic [31:0] m21, logic [31:0] m22, logic [31:0] m23);
    return {m23, m22, m21, m20, m13, m12, m11, m10, m03, m02, m01, m00};
  endfunction

  function automatic logic [RAY_W-1:0] ray_from(logic [31:0] ox, logic [31:0] oy, logic [31:0] oz,
                                                logic [31:0] dx, logic [31:0] dy, logic [31:0] dz);
    return {dz, dy, dx, oz, oy, ox};
  endfunction

  int special_slot = 0;

  // A dispatch, its hand-off in the next cycle, and a follow-up hand-off on a nested chain
  task automatic special_case(logic [RAY_W-1:0] ray, logic [MATRIX_W-1:0] matrix, logic [LEVEL_W-1:0] level,
                              logic [MATRIX_W-1:0] next_matrix);
    longint due;
    due = cycle + 2;
    push_dispatch(special_slot, ray, due);
    push_handoff(special_slot, level, matrix, due + 1);
    if (level != '0)
      push_handoff(special_slot, level - 1, next_matrix, due + 2);
    special_slot = (special_slot + 1) % SLOTS;
  endtask

  task automatic directed_special_cases();
    logic [MATRIX_W-1:0] identity;
    logic [31:0] one;
    one = 32'h3f800000;
    identity = matrix_from_rows(one, 0, 0, 0, 0, one, 0, 0, 0, 0, one, 0);

    // Infinite origin error times a zero matrix element on the next level
    special_case(ray_from(32'h49f42400, one, one, one, one, one),
                 matrix_from_rows(32'h49742400, 0, 0, 0, 0, one, 0, 0, 0, 0, one, 0), LEVEL_W'(1), identity);

    // Exact cancellation: p0 + p1 = 0 and p2 + t = 0
    special_case(ray_from(32'h40400000, 32'h40400000, 32'h40a00000, one, one, one),
                 matrix_from_rows(one, 32'hbf800000, one, 32'hc0a00000, one, one, one, 0, 0, 0, 0, 0),
                 LEVEL_W'(1), identity);

    // Signed zeros: (-0) + (-0) stays -0 on an origin coordinate, becomes +0 on a direction
    special_case(ray_from(32'h80000000, 32'h80000000, 32'h80000000, 32'h80000000, 32'h80000000, 32'h80000000),
                 matrix_from_rows(one, one, one, 32'h80000000, one, one, one, 0, 32'hbf800000, one, one, 32'h80000000),
                 '0, identity);

    // Products that overflow, sums that overflow, infinities of opposite sign
    special_case(ray_from(32'h71800000, 32'h7f7fffff, one, 32'h7f800000, 32'hff800000, one),
                 matrix_from_rows(32'h71800000, 0, 0, 0, 0, 32'h7f000000, 32'h7f7fffff, 32'h7f7fffff,
                                  one, one, 0, 0), LEVEL_W'(1), identity);

    // Tiny results: flushed, and rounded up to the smallest normal
    special_case(ray_from(32'h20000000, 32'h00800001, 32'h00800000, one, one, one),
                 matrix_from_rows(32'h0d800000, 0, 0, 0, 32'h3f7ffffe, 0, 0, 0, 0, 0, 32'h3f7fffff, 0),
                 '0, identity);

    // Ties to even in the last sum
    special_case(ray_from(one, 32'h33800000, 0, 32'h3f800001, 32'h33800000, 0),
                 matrix_from_rows(one, one, 0, 0, one, 0, 0, 32'h33800000, 0, one, 0, 32'h3f800000),
                 '0, identity);

    // Subnormal ray, matrix and translation are read as zeros
    special_case(ray_from(32'h00000001, 32'h807fffff, 32'h00400000, 32'h00000003, one, one),
                 matrix_from_rows(32'h71800000, 32'h00000001, 0, 32'h00000010, one, one, one, 32'h80400000,
                                  one, 0, 0, 0), LEVEL_W'(2), identity);

    // NaN inputs, infinity times zero
    special_case(ray_from(32'h7f800001, 0, one, 32'h7f800000, one, one),
                 matrix_from_rows(one, one, one, 0, 0, one, 0, 0, 0, 0, one, 32'hffc00001),
                 LEVEL_W'(1), identity);

    // A difference of two tiny products that flushes to zero
    special_case(ray_from(32'h32800000, 32'h32800000, one, 32'h32800000, 32'h32800000, one),
                 matrix_from_rows(32'h0dc00000, 32'h8da00000, 0, 0, 32'h8dc00000, 32'h0da00000, 0, 0,
                                  32'h0dc00000, 32'h8dc00001, 0, 0), LEVEL_W'(1), identity);

    // Products whose significand rounds up into the next binade
    special_case(ray_from(32'h3ffff836, 32'h3fffe8a4, 32'hbfffc1bf, 32'h3fffb9f9, 32'h3ffff836, 32'h3fffe8a4),
                 matrix_from_rows(32'h3f8003e5, 32'h3f800baf, 32'h3f801f28, 0, 32'hbf80230d, 32'h3f8003e5, 32'h3f800baf, 0,
                                  32'h3f801f28, 32'h3f80230d, 32'h3f8003e5, 0), LEVEL_W'(1), identity);

    // Products exactly halfway between two binary32 values, which round down to the even one.
    // Their low bits are zero only after carries between the multiplier's carry-save rows.
    // Only the z column is nonzero, so every coordinate is that product, and each case goes
    // twice so that it reaches every tile.
    for (int k = 0; k < 8; k++) begin
      logic [31:0] factors [4] = '{32'h3f900000, 32'h3fc00000, 32'h3ff80000, 32'h3fe00000};
      logic [31:0] coordinates [4] = '{32'h3fa36324, 32'h3fd40816, 32'h3ff0aab0, 32'h3f81e3ce};
      special_case(ray_from(one, one, coordinates[k / 2], one, one, coordinates[k / 2]),
                   matrix_from_rows(0, 0, factors[k / 2], 0, 0, 0, factors[k / 2], 0, 0, 0, factors[k / 2], 0),
                   '0, identity);
    end

    // Huge and tiny exponents that cancel, and a matrix element that rounds up to 2 in the error lane
    special_case(ray_from(32'h0d800000, 32'h71800000, 32'h3f800000, 32'h0d800000, 32'h71800000, one),
                 matrix_from_rows(32'h71800000, 32'h0d800000, 32'h3fffffff, 0, 32'h7f000000, 0, 0, 0,
                                  0, 32'h3fffffff, 0, 0), LEVEL_W'(3), identity);
  endtask

  // Model vectors: check the reference against them, and send those whose word the unit can hold
  task automatic vector_cases();
    int file;
    int line_number;
    int fields;
    int sent;
    int compared;
    string line;
    logic [MATRIX_W-1:0] matrix;
    logic [WORD_W-1:0] word;
    logic [RAY_W-1:0] ray;
    logic [ERR_W-1:0] error_terms;

    file = $fopen(vector_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", vector_path));
      return;
    end
    line_number = 0;
    sent = 0;
    compared = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 8 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h %h %h", matrix, word, ray, error_terms);
      if (fields != 4) begin
        fail($sformatf("%s line %0d: %0d fields", vector_path, line_number, fields));
        continue;
      end
      compared++;
      if (transform(matrix, word) !== {error_terms, ray})
        fail($sformatf("%s line %0d: the testbench model gives %h, the file %h", vector_path, line_number,
                       transform(matrix, word), {error_terms, ray}));
      // The unit can only hold error terms that it wrote itself, so the ray goes in with zero
      // terms and a nested second hand-off carries nonzero ones.
      special_case(word[RAY_W-1:0], matrix, LEVEL_W'(1), matrix);
      sent++;
      if (handoff_queue.size() > 64)
        wait (handoff_queue.size() < 16);
    end
    $fclose(file);
    $display("special: %0d vectors compared with the testbench model, %0d rays and matrices sent through the unit",
             compared, sent);
    if (compared == 0)
      fail($sformatf("%s holds no vectors", vector_path));
  endtask

  // Error terms near the top of binary16: the first level leaves bounds of 2^14 to 2^17, and the
  // next one adds them up past 65504
  task automatic large_error_chains(int count);
    logic [MATRIX_W-1:0] scale;
    logic [MATRIX_W-1:0] next;
    logic [RAY_W-1:0] ray;
    for (int k = 0; k < count; k++) begin
      scale = random_matrix();
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
          scale[32*(4*i+j) +: 32] = (i == j) ? random_single(127, 127) : 32'h0;
      next = random_matrix();
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
          next[32*(4*i+j) +: 32] = random_single(126, 127);
      ray = random_ray();
      for (int c = 0; c < 3; c++)
        ray[32*c +: 32] = random_single(161, 165);
      special_case(ray, scale, LEVEL_W'(1), next);
    end
  endtask

  // The inverse of an odd number modulo 2^64, by Newton's iteration
  function automatic logic [63:0] inverse_odd(logic [63:0] value);
    logic [63:0] inverse;
    inverse = value;
    for (int k = 0; k < 6; k++)
      inverse = inverse * (64'd2 - value * inverse);
    return inverse;
  endfunction

  // Products placed exactly at and just beside the multiplier's rounding points, at bit 24
  // for products of 2 or more and at bit 23 below, and products just under 2 that round up
  // into the next binade. The low bits of such a product are chosen and the second
  // significand is solved for them: with the first significand's odd part inverted
  // modulo a power of two, and with trailing zeros in the first for an exact tie, which
  // odd factors can't give. Each case has one product lane nonzero, so every coordinate
  // is that product rounded once. The cases draw from a generator of their own, so the
  // rest of the test keeps its draws.
  task automatic rounding_products(int count);
    logic [63:0] state;
    logic [31:0] one;
    int made;
    state = 64'h9e3779b97f4a7c15;
    one = 32'h3f800000;
    made = 0;
    while (made < count) begin
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] product;
      logic [63:0] modulus;
      logic [63:0] target;
      logic [63:0] span;
      logic [31:0] first;
      logic [31:0] second;
      logic upper;
      int kind;
      int offset;
      int zeros;
      int lane;
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      kind = int'(state[50:48]);
      // Half the cases are exact ties; the rest lie 1 to 3 units beside one, +1 most often
      case (int'(state[59:56]))
        0, 1, 2, 3, 4, 5, 6, 7: offset = 0;
        8, 9, 10: offset = 1;
        11: offset = -1;
        12: offset = 2;
        13: offset = -2;
        14: offset = 3;
        default: offset = -3;
      endcase
      zeros = (offset == 0) ? 2 + int'(state[55:51]) % 19 : 0;
      a = ({40'd0, 1'b1, state[40:18]} & ~((64'd1 << zeros) - 64'd1)) | (64'd1 << zeros);
      if (kind >= 6) begin
        // Just under 2, rounding up to 2
        a = {40'd0, 1'b1, state[40:18]};
        b = ((64'd1 << 47) - 64'd1) / a - 64'(state[62:61]);
        product = a * b;
        if (product < (64'd1 << 47) - (64'd1 << 22))
          continue;
      end else begin
        upper = kind < 3;
        modulus = upper ? (64'd1 << 25) : (64'd1 << 24);
        target = (modulus >> 2) + 64'(signed'(offset));
        span = modulus >> zeros;
        b = ((target >> zeros) * inverse_odd(a >> zeros)) & (span - 64'd1);
        if (span <= (64'd1 << 23))
          b = b + span * (((64'd1 << 23) - b + span - 64'd1) / span + 64'(state[47:32]) % ((64'd1 << 23) / span));
        product = a * b;
        if ((product >> 47) != 64'(upper) || (product & (modulus - 64'd1)) != target)
          continue;
      end
      if (b < (64'd1 << 23) || b >= (64'd1 << 24))
        continue;
      first = {state[63], 8'd127, a[22:0]};
      second = {state[60], 8'd127, b[22:0]};
      lane = made % 3;
      case (lane)
        0: special_case(ray_from(first, one, one, first, one, one),
                        matrix_from_rows(second, 0, 0, 0, second, 0, 0, 0, second, 0, 0, 0), '0, '0);
        1: special_case(ray_from(one, first, one, one, first, one),
                        matrix_from_rows(0, second, 0, 0, 0, second, 0, 0, 0, second, 0, 0), '0, '0);
        default: special_case(ray_from(one, one, first, one, one, first),
                              matrix_from_rows(0, 0, second, 0, 0, 0, second, 0, 0, 0, second, 0), '0, '0);
      endcase
      made++;
      if (handoff_queue.size() > 64)
        wait (handoff_queue.size() < 16);
    end
  endtask

  // Products that expose the carries of the multiplier's reduction tree. Each pair is
  // {factor, coordinate}. A bit-level model of the tree picked them from 36,000 random and
  // near-tie products, so that every carry term that any of those exposed when stuck at 0
  // or 1 is exposed by one of these. Each pair goes through every lane twice in a row,
  // because two consecutive transforms between them reach all eight tiles.
  localparam int TREE_PAIRS = 66;

  task automatic tree_products();
    logic [63:0] pairs [TREE_PAIRS] = '{
      64'h3fc00000_3fc87b06, 64'hbfe00000_3f93549c, 64'h3f9b8821_bfb9e327, 64'hbfb7b1a1_bfb38d9f,
      64'h3f8503a1_3f8b73bd, 64'hbfe40000_3fa90c20, 64'h3f94ebdb_bfb0e754, 64'hbf9da45c_bfa69691,
      64'h3fb48ef3_3f85c500, 64'hbfe92026_3fb1a6ba, 64'h3fb93a0d_bfea7f49, 64'hbfad7fca_bfbc472a,
      64'h3faa277d_3fcff129, 64'hbf8bc31c_3ff8d0f7, 64'h3f878ed3_bfa766d2, 64'hbfc6f1b1_bf85ba88,
      64'h3fe3b2e5_3fd13000, 64'hbfbc7ef5_3fc042a3, 64'h3fc45775_bfafe460, 64'hbfa0b277_bf998e8e,
      64'h3fb07967_3ff3cf45, 64'hbf842805_3fb9f328, 64'h3fc994cf_bfdb186a, 64'hbf8e6e8a_bf81a382,
      64'h3fbce009_3f8ddfff, 64'hbfca2484_3faf3cb6, 64'h3f83bfcf_bfb631a2, 64'hbfff15d1_bfbbbc35,
      64'h3fe87838_3ff12eb7, 64'hbfdca521_3fb4a35d, 64'h3fb1030b_bf97bfeb, 64'hbfee24d3_bfea372f,
      64'h3f933365_3fd7c66d, 64'hbfc54090_3ffa85c7, 64'h3ff2ed6d_bf83ff76, 64'hbfa1fefd_bfe2962f,
      64'h3f93a7cb_3fd8e874, 64'hbfb819b8_3fd0450e, 64'h3feefe46_bfb4aeea, 64'hbfb94391_bfaba9ec,
      64'h3fef98d8_3fa13000, 64'hbf95a781_3f853102, 64'h3f8128e3_bfbea335, 64'hbf9c4104_bf96007e,
      64'h3fa6cb1b_3f92eaa3, 64'hbfc489d4_3ff4400d, 64'h3ff6c2be_bfbd90af, 64'hbffef6d9_bf9d3c6c,
      64'h3fd4d4a4_3fdb1624, 64'hbfa91070_3fa0196e, 64'h3f85d893_bfbe5d98, 64'hbff1518f_bf86e296,
      64'h3fd7c93b_3f8e2f82, 64'hbf86ec08_3fe6bb18, 64'h3f871674_bfaef61e, 64'hbfa3ea67_bfac5299,
      64'h3fcd20e0_3fb71c8e, 64'hbfe77ff9_3fb314a3, 64'h3fc5171a_bfdff729, 64'hbfb13c03_bfc03186,
      64'h3fd34fec_3fd38fd2, 64'hbfece612_3f921136, 64'h3fcff63b_bf8ab9c5, 64'hbfe0e375_bfd5ff66,
      64'h3fa3e24c_3fc47a02, 64'hbfca37df_3fc5ff59
    };
    logic [31:0] one;
    one = 32'h3f800000;
    foreach (pairs[n]) begin
      logic [31:0] factor;
      logic [31:0] coordinate;
      factor = pairs[n][63:32];
      coordinate = pairs[n][31:0];
      for (int k = 0; k < 6; k++)
        case (k / 2)
          0: special_case(ray_from(coordinate, one, one, coordinate, one, one),
                          matrix_from_rows(factor, 0, 0, 0, factor, 0, 0, 0, factor, 0, 0, 0), '0, '0);
          1: special_case(ray_from(one, coordinate, one, one, coordinate, one),
                          matrix_from_rows(0, factor, 0, 0, 0, factor, 0, 0, 0, factor, 0, 0), '0, '0);
          default: special_case(ray_from(one, one, coordinate, one, one, coordinate),
                                matrix_from_rows(0, 0, factor, 0, 0, 0, factor, 0, 0, 0, factor, 0), '0, '0);
        endcase
      if (handoff_queue.size() > 64)
        wait (handoff_queue.size() < 16);
    end
  endtask

  task automatic test_special();
    start_up(1'b0);
    directed_special_cases();
    large_error_chains(80);
    for (int k = 0; k < 500; k++) begin
      logic [RAY_W-1:0] ray;
      logic [MATRIX_W-1:0] matrix;
      logic [LEVEL_W-1:0] level;
      ray = special_ray();
      matrix = special_matrix();
      level = random_level(50);
      special_case(ray, matrix, level, special_matrix());
      if (handoff_queue.size() > 64)
        wait (handoff_queue.size() < 16);
    end
    vector_cases();
    rounding_products(960);
    tree_products();
    sum_cases();
    drain("special values");
    $display("special: %0d outputs checked", checked_count);
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed traffic over a few slots, gaps and receiver behaviours
  // ---------------------------------------------------------------------------

  task automatic test_random();
    start_up(1'b1);
    for (int phase = 0; phase < 8; phase++) begin
      int span;
      int first;
      int nested;
      int dispatch;
      int gap;
      span = (phase % 2 == 0) ? random_between(2, 12) : SLOTS;
      first = random_below(SLOTS - span + 1);
      nested = random_between(0, 100);
      dispatch = random_between(0, 80);
      gap = random_between(0, 40);
      traffic_start((phase % 3 == 0) ? WALK_ROTATE : WALK_RANDOM, first, span, nested, dispatch, gap);
      case (random_below(4))
        0: ready_mode = READY_HIGH;
        1: begin
          ready_percent = random_between(20, 95);
          ready_burst = random_between(1, 20);
          ready_mode = READY_RANDOM;
        end
        2: ready_mode = READY_AFTER_VALID;
        default: begin
          ready_percent = 90;
          ready_burst = 2;
          ready_mode = READY_RANDOM;
        end
      endcase
      wait_cycles(random_between(300, 700));
    end
    traffic_stop();
    drain("random traffic");
    $display("random: %0d outputs checked", checked_count);
  endtask
