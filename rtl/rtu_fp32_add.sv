// Binary32 sum with round to nearest even and flush to zero.
//
// The near path takes an effective subtraction whose exponents are equal, or one apart
// with at least two leading bits cancelled. Its result is exact, so it needs a leading
// zero count and a left shift but no rounding. Every other case takes the far path,
// which aligns with guard, round and sticky bits, adds, shifts by at most one place and
// rounds. The first rank aligns and forms the near differences, the second finishes
// both paths and picks one.
module rtu_fp32_add (
  input  logic align_clk,
  input  logic result_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [7:0] a_field;
  logic [7:0] b_field;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic subtract;
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic swap;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [7:0] distance;
  logic [26:0] smaller_field;
  logic [26:0] aligned;
  logic [26:0] dropped_mask;
  logic smaller_lost;
  logic exponents_equal;
  logic a_one_above;
  logic b_one_above;
  logic [24:0] equal_a_first;
  logic [24:0] equal_b_first;
  logic [24:0] a_above;
  logic [24:0] b_above;
  logic [24:0] near_field;
  logic near_sign;

  logic [23:0] larger_significand_q;
  logic [26:0] aligned_q;
  logic [7:0] exponent_q;
  logic far_sign_q;
  logic [24:0] near_field_q;
  logic near_sign_q;
  logic near_q;
  logic subtract_q;
  logic zero_sign_q;
  logic nan_q;
  logic infinite_q;
  logic infinite_sign_q;

  logic [28:0] larger_extended;
  logic [28:0] smaller_extended;
  logic [28:0] far_total;
  logic [28:0] far_total_4;
  logic [28:0] far_total_3;
  logic [28:0] far_total_2;
  logic round_carry_case;
  logic round_normal_case;
  logic round_left_case;
  logic [28:0] rounded_carry_case;
  logic [28:0] rounded_normal_case;
  logic [28:0] rounded_left_case;
  logic [22:0] far_fraction;
  logic signed [9:0] far_exponent;
  logic far_zero;
  logic [4:0] leading_zeros;
  logic [24:0] near_shifted;
  logic signed [9:0] near_exponent;
  logic near_zero;

  // Operand classes, subnormals read as zero
  assign a_field = a[30:23];
  assign b_field = b[30:23];
  assign a_special = a_field == 8'hff;
  assign b_special = b_field == 8'hff;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_significand = (a_field == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = (b_field == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
  assign subtract = a[31] ^ b[31];

  // Far path: order by exponent and align
  assign a_minus_b = {1'b0, a_field} - {1'b0, b_field};
  assign b_minus_a = {1'b0, b_field} - {1'b0, a_field};
  assign swap = a_minus_b[8];
  assign larger_significand = swap ? b_significand : a_significand;
  assign smaller_significand = swap ? a_significand : b_significand;
  assign distance = swap ? b_minus_a[7:0] : a_minus_b[7:0];
  assign smaller_field = {smaller_significand, 3'b000};
  assign aligned = smaller_field >> distance;
  assign dropped_mask = ~({27{1'b1}} << distance);
  assign smaller_lost = |(smaller_field & dropped_mask);

  // Near path: the difference for each of the three exponent distances, with bit 24
  // weighing as the hidden bit of the larger exponent
  assign exponents_equal = a_field == b_field;
  assign a_one_above = a_minus_b == 9'd1;
  assign b_one_above = b_minus_a == 9'd1;
  assign equal_a_first = {1'b0, a_significand} - {1'b0, b_significand};
  assign equal_b_first = {1'b0, b_significand} - {1'b0, a_significand};
  assign a_above = {a_significand, 1'b0} - {1'b0, b_significand};
  assign b_above = {b_significand, 1'b0} - {1'b0, a_significand};

  always_comb begin
    if (a_one_above) begin
      near_field = a_above;
      near_sign = a[31];
    end else if (b_one_above) begin
      near_field = b_above;
      near_sign = b[31];
    end else if (equal_a_first[24]) begin
      near_field = {equal_b_first[23:0], 1'b0};
      near_sign = b[31];
    end else begin
      near_field = {equal_a_first[23:0], 1'b0};
      near_sign = a[31];
    end
  end

  always_ff @(posedge align_clk) begin
    larger_significand_q <= larger_significand;
    aligned_q <= {aligned[26:1], aligned[0] | smaller_lost};
    exponent_q <= swap ? b_field : a_field;
    far_sign_q <= swap ? b[31] : a[31];
    near_field_q <= near_field;
    near_sign_q <= near_sign;
    near_q <= subtract & (exponents_equal | ((a_one_above | b_one_above) & near_field[24:23] == 2'b00));
    subtract_q <= subtract;
    zero_sign_q <= a[31] & b[31];
    nan_q <= a_nan | b_nan | (a_special & b_special & subtract);
    infinite_q <= a_special | b_special;
    infinite_sign_q <= a_special ? a[31] : b[31];
  end

  // Far path: the sum with a unit added at each of the three rounding places
  assign larger_extended = {2'b00, larger_significand_q, 3'b000};
  assign smaller_extended = subtract_q ? ~{2'b00, aligned_q} : {2'b00, aligned_q};
  assign far_total = larger_extended + smaller_extended + 29'(subtract_q);
  assign far_total_4 = larger_extended + smaller_extended + 29'(subtract_q) + 29'd16;
  assign far_total_3 = larger_extended + smaller_extended + 29'(subtract_q) + 29'd8;
  assign far_total_2 = larger_extended + smaller_extended + 29'(subtract_q) + 29'd4;

  // Round to nearest even in each normalization case
  assign round_carry_case = far_total[3] & (|far_total[2:0] | far_total[4]);
  assign round_normal_case = far_total[2] & (|far_total[1:0] | far_total[3]);
  assign round_left_case = far_total[1] & (far_total[0] | far_total[2]);
  assign rounded_carry_case = round_carry_case ? far_total_4 : far_total;
  assign rounded_normal_case = round_normal_case ? far_total_3 : far_total;
  assign rounded_left_case = round_left_case ? far_total_2 : far_total;

  always_comb begin
    if (far_total[27]) begin
      far_fraction = rounded_carry_case[26:4];
      far_exponent = 10'($signed({2'b00, exponent_q})) + 10'sd1 + 10'($signed({9'd0, rounded_carry_case[28]}));
    end else if (far_total[26]) begin
      far_fraction = rounded_normal_case[25:3];
      far_exponent = 10'($signed({2'b00, exponent_q})) + 10'($signed({9'd0, rounded_normal_case[27]}));
    end else begin
      far_fraction = rounded_left_case[24:2];
      far_exponent = 10'($signed({2'b00, exponent_q})) - 10'sd1 + 10'($signed({9'd0, rounded_left_case[26]}));
    end
  end

  assign far_zero = larger_significand_q == 24'd0;

  // Near path: exact, so only normalized
  always_comb begin
    leading_zeros = 5'd25;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (near_field_q[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  end

  assign near_shifted = near_field_q << leading_zeros;
  assign near_exponent = 10'($signed({2'b00, exponent_q})) - 10'($signed({5'd0, leading_zeros}));
  assign near_zero = near_field_q == 25'd0;

  always_ff @(posedge result_clk) begin
    if (nan_q) begin
      sum <= 32'h7fc00000;
    end else if (infinite_q) begin
      sum <= {infinite_sign_q, 8'hff, 23'd0};
    end else if (near_q) begin
      if (near_zero) begin
        sum <= {zero_sign_q, 31'd0};
      end else if (near_exponent <= 10'sd0) begin
        sum <= {near_sign_q, 31'd0};
      end else begin
        sum <= {near_sign_q, near_exponent[7:0], near_shifted[23:1]};
      end
    end else if (far_zero) begin
      sum <= {zero_sign_q, 31'd0};
    end else if (far_exponent >= 10'sd255) begin
      sum <= {far_sign_q, 8'hff, 23'd0};
    end else if (far_exponent <= 10'sd0) begin
      sum <= {far_sign_q, 31'd0};
    end else begin
      sum <= {far_sign_q, far_exponent[7:0], far_fraction};
    end
  end

endmodule
