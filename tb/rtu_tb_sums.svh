  // Adder, error lane and magnitude compare cases of the special test

  typedef enum int {SUM_FIRST, SUM_SECOND, SUM_RESULT} sum_adder_t;

  function automatic logic [31:0] sum_single(logic sign, int field, logic [22:0] fraction);
    return {sign, 8'(field), fraction};
  endfunction

  // Every row of the matrix is the same and the ray is all ones, so every coordinate adds the
  // same four operands p0 = m(i,0) to p2 = m(i,2) and t, and the direction coordinates see
  // t = +0. Consecutive transforms start the deal two tiles apart, so two copies of a case
  // reach all eight tiles. A case with a nonzero t needs four, because only the origin
  // coordinates carry it.
  task automatic sum_everywhere(logic [31:0] p0, logic [31:0] p1, logic [31:0] p2, logic [31:0] t);
    logic [31:0] one;
    int copies;
    one = 32'h3f800000;
    copies = (t == 32'd0) ? 2 : 4;
    for (int copy = 0; copy < copies; copy++)
      special_case(ray_from(one, one, one, one, one, one),
                   matrix_from_rows(p0, p1, p2, t, p0, p1, p2, t, p0, p1, p2, t), '0, '0);
    if (handoff_queue.size() > 64)
      wait (handoff_queue.size() < 16);
  endtask

  // Operands a and b of one adder: s1 = p0 + p1, s2 = p2 + t, r = s1 + s2
  task automatic sum_in_adder(sum_adder_t adder, logic [31:0] a, logic [31:0] b);
    case (adder)
      SUM_FIRST: sum_everywhere(a, b, 32'd0, 32'd0);
      SUM_SECOND: sum_everywhere(32'd0, 32'd0, a, b);
      default: sum_everywhere(a, 32'd0, b, 32'd0);
    endcase
  endtask

  // Far path at every alignment distance. The smaller operand has its guard bit set, its
  // round bit clear and a single dropped bit just below the edge, so with an even larger
  // operand the sticky bit alone decides between the tie and rounding up. Signs and
  // operand order alternate.
  task automatic sum_far_cases();
    for (int adder = 0; adder < 3; adder++)
      for (int distance = 0; distance <= 28; distance++)
        for (int subtract = 0; subtract < 2; subtract++) begin
          logic [23:0] significand;
          logic [31:0] larger;
          logic [31:0] smaller;
          significand = 24'h800000;
          if (distance >= 1 && distance <= 24)
            significand[distance - 1] = 1'b1;
          if (distance >= 4 && distance <= 27)
            significand[distance - 4] = 1'b1;
          larger = sum_single(1'b0, 140, 23'd0);
          smaller = sum_single(subtract[0], 140 - distance, significand[22:0]);
          if ((distance + subtract) % 2 == 0)
            sum_in_adder(sum_adder_t'(adder), larger, smaller);
          else
            sum_in_adder(sum_adder_t'(adder), smaller, larger);
        end
  endtask

  // Cancellation to every leading-zero count
  task automatic sum_near_pair(sum_adder_t adder, int field, int zeros, bit apart, bit negative, bit swapped);
    logic [23:0] difference;
    logic [23:0] below;
    logic [31:0] upper;
    logic [31:0] lower;

    // The difference as the near path holds it, with bit 24 worth the larger hidden bit
    below = (24'd1 << (24 - zeros)) - 24'd1;
    difference = (24'd1 << (24 - zeros)) | (24'h555555 & below);
    if (apart) begin
      if (zeros == 1)
        difference = 24'h800000;
      upper = sum_single(negative, field + 1, 23'd0);
      lower = sum_single(!negative, field, 23'(24'h800000 - difference));
    end else begin
      upper = sum_single(negative, field, 23'(difference >> 1));
      lower = sum_single(!negative, field, 23'd0);
    end

    if (swapped)
      sum_in_adder(adder, lower, upper);
    else
      sum_in_adder(adder, upper, lower);
  endtask

  task automatic sum_near_cases();
    for (int adder = 0; adder < 3; adder++) begin
      for (int zeros = 1; zeros <= 24; zeros++) begin
        if (zeros <= 23)
          sum_near_pair(sum_adder_t'(adder), 100, zeros, 1'b0, zeros[1], zeros[0]);
        sum_near_pair(sum_adder_t'(adder), 100, zeros, 1'b1, zeros[2], !zeros[0]);
      end

      // Exponent 12: results around the flush edge
      for (int zeros = 10; zeros <= 14; zeros++)
        sum_near_pair(sum_adder_t'(adder), 12, zeros, 1'b0, zeros[0], zeros[1]);
    end
  endtask

  // Operand encodings: exponent fields with one bit set or one bit clear at each adder
  // input, NaN translations with a single fraction bit, and subnormal translations beside
  // the smallest normal product, which they must not move
  task automatic sum_encoding_cases();
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int clear = 0; clear < 2; clear++) begin
        logic [31:0] value;
        value = sum_single(bit_index[0], (clear != 0) ? (255 ^ (1 << bit_index)) : (1 << bit_index), 23'h400001);
        sum_everywhere(value, 32'd0, 32'd0, 32'd0);
        sum_everywhere(32'd0, value, 32'd0, 32'd0);
        sum_everywhere(32'd0, 32'd0, value, 32'd0);
        sum_everywhere(32'd0, 32'd0, 32'd0, value);
      end

    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      sum_everywhere(32'd0, 32'd0, 32'h3f800000, sum_single(bit_index[0], 255, 23'd1 << bit_index));
      sum_everywhere(32'd0, 32'd0, sum_single(bit_index[1], 1, 23'd0), sum_single(bit_index[1], 0, 23'd1 << bit_index));
    end
  endtask

  // Error tail: r = M from one product whose significand has at most one bit below the
  // hidden bit, so that the dropped mask and the sticky unit of 2^-24 |r| decide E, with
  // P both subnormal and normal
  task automatic sum_tail_cases();
    int fields[4] = '{127, 132, 133, 140};
    foreach (fields[n])
      for (int low = 0; low <= 23; low++)
        sum_everywhere(sum_single(low[0], fields[n], (low == 0) ? 23'd0 : 23'd1 << (23 - low)), 32'd0, 32'd0, 32'd0);

    // P + 2^-24 |r| exactly one unit below the next binade of P, up to the top of binary16
    for (int power = 7; power <= 37; power++)
      sum_everywhere(sum_single(1'b0, 127 + power, 23'h600000), sum_single(1'b0, 124 + power, 23'h700000),
                     32'd0, 32'd0);
  endtask

  // Magnitude compare: every pair of p0, p1, p2 and t tied, and one unit apart in both
  // orders. The two patterns put every magnitude bit at 0 in one and at 1 in the other, and
  // opposite signs keep r small, so that a wrong M shows in E.
  task automatic sum_compare_cases();
    logic [31:0] patterns[2] = '{32'h2aaaaaaa, 32'h55555555};
    foreach (patterns[n])
      for (int higher = 0; higher < 4; higher++)
        for (int other = 0; other < 4; other++) begin
          logic [31:0] lanes[4];
          if (other == higher)
            continue;
          for (int tie = 0; tie < 2; tie++) begin
            if (tie != 0 && other < higher)
              continue;
            lanes = '{32'd0, 32'd0, 32'd0, 32'd0};
            lanes[higher] = patterns[n] + ((tie != 0) ? 32'd0 : 32'd1);
            lanes[other] = patterns[n] | 32'h80000000;
            sum_everywhere(lanes[0], lanes[1], lanes[2], lanes[3]);
          end
        end
  endtask

  // The carry test of the error lane's bound sum B01 + (B2 + A) at its edge: the
  // significands and the lost bit of the smaller term add up to 2,047 or 2,048, so the
  // lost bit alone decides whether the sum moves to the next binade. Such sums need
  // nonzero incoming error terms, so a nested transform first gives the slot error
  // terms near 0.5 (products of 2^20 that cancel), and a level-0 transform is then
  // searched whose terms m_j e_j meet the edge on one coordinate. Four copies in a row
  // deal that coordinate to every tile of its parity.
  function automatic bit bound_sum_edge(logic [15:0] a, logic [15:0] b);
    logic [4:0] a_exponent;
    logic [4:0] b_exponent;
    logic [10:0] larger;
    logic [10:0] smaller;
    int distance;
    logic [11:0] aligned;
    logic lost;
    if (a[14:10] == 5'd31 || b[14:10] == 5'd31)
      return 1'b0;
    a_exponent = (a[14:10] == 5'd0) ? 5'd1 : a[14:10];
    b_exponent = (b[14:10] == 5'd0) ? 5'd1 : b[14:10];
    if (a_exponent >= b_exponent) begin
      larger = {a[14:10] != 5'd0, a[9:0]};
      smaller = {b[14:10] != 5'd0, b[9:0]};
      distance = int'(a_exponent) - int'(b_exponent);
    end else begin
      larger = {b[14:10] != 5'd0, b[9:0]};
      smaller = {a[14:10] != 5'd0, a[9:0]};
      distance = int'(b_exponent) - int'(a_exponent);
    end
    aligned = (distance >= 11) ? 12'd0 : 12'(smaller >> distance);
    lost = (distance >= 11) ? (smaller != 0) : ((smaller & ~(11'h7ff << distance)) != 0);
    return ((12'(larger) + aligned + 12'(lost)) >= 12'd2048) != ((12'(larger) + aligned + 12'(!lost)) >= 12'd2048);
  endfunction

  task automatic bound_sum_cases(int per_coordinate);
    logic [63:0] state;
    logic [31:0] big;
    logic [RAY_W-1:0] ray;
    logic [MATRIX_W-1:0] first;
    logic [255:0] carried;
    state = 64'h2b7e151628aed2a6;
    big = 32'h44800000;
    ray = ray_from(big, big, big, big, big, big);
    first = matrix_from_rows(big, {1'b1, big[30:0]}, 32'h0, 32'h3f800000,
                             big, {1'b1, big[30:0]}, 32'h0, 32'h3fa00000,
                             big, {1'b1, big[30:0]}, 32'h0, 32'h3fc00000);
    carried = transform(first, {{ERR_W{1'b0}}, ray});
    for (int c = 0; c < 6; c++) begin
      int found;
      int tries;
      found = 0;
      tries = 0;
      while (found < per_coordinate && tries < 200000) begin
        logic [31:0] m [3];
        logic [15:0] e [3];
        logic [31:0] row_entries [12];
        logic [MATRIX_W-1:0] second;
        longint due;
        tries++;
        for (int j = 0; j < 3; j++) begin
          state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
          m[j] = {state[63], 8'(125 + int'(state[62:61])), state[60:38]};
          e[j] = (c < 3) ? carried[192+16*j +: 16] : carried[240 +: 16];
        end
        if (state[37])
          m[1] = 32'h0;
        if (!bound_sum_edge(half_sum(error_product(m[0], e[0]), error_product(m[1], e[1])),
                            half_sum(error_product(m[2], e[2]), 16'h0001)))
          continue;
        for (int k = 0; k < 12; k++)
          row_entries[k] = 32'h0;
        for (int j = 0; j < 3; j++)
          row_entries[4*(c % 3) + j] = m[j];
        second = {row_entries[11], row_entries[10], row_entries[9], row_entries[8], row_entries[7], row_entries[6],
                  row_entries[5], row_entries[4], row_entries[3], row_entries[2], row_entries[1], row_entries[0]};
        due = cycle + 2;
        push_dispatch(special_slot, ray, due);
        push_handoff(special_slot, 1, first, due + 1);
        for (int k = 0; k < 4; k++)
          push_handoff(special_slot, 0, second, due + 2 + k);
        special_slot = (special_slot + 1) % SLOTS;
        found++;
        if (handoff_queue.size() > 64)
          wait (handoff_queue.size() < 16);
      end
      if (found < per_coordinate)
        fail($sformatf("bound sum edge: %0d of %0d cases found for coordinate %0d", found, per_coordinate, c));
    end
  endtask

  task automatic sum_cases();
    sum_far_cases();
    sum_near_cases();
    sum_encoding_cases();
    sum_tail_cases();
    sum_compare_cases();
    bound_sum_cases(4);
  endtask
