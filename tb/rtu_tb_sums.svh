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

  task automatic sum_cases();
    sum_far_cases();
    sum_near_cases();
    sum_encoding_cases();
    sum_tail_cases();
    sum_compare_cases();
  endtask
