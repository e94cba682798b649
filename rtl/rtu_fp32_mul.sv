// Binary32 product with round to nearest even and flush to zero.
//
// The first rank recodes b in radix-4 Booth digits and reduces the thirteen partial
// products of a to three rows. The second rank reduces them to two and adds the low 24
// bits, and beside that the high 24 bits plus 0, 1 and 2, from which the carry, top bit,
// guard and sticky pick the rounded half. A product is flushed only when its rounded
// value is below 2^-126, so one that rounds up to 2^-126 is kept.
module rtu_fp32_mul (
  input  logic product_clk,
  input  logic result_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int DIGITS = 13;

  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_significand;
  logic [26:0] b_recoded;
  logic [DIGITS-1:0] digit_negative;
  logic [47:0] partial [DIGITS];
  logic [47:0] level_1 [9];
  logic [47:0] level_2 [6];
  logic [47:0] level_3 [4];
  logic [47:0] level_4 [3];

  logic [47:0] row_q [3];
  logic signed [9:0] exponent_q;
  logic sign_q;
  logic nan_q;
  logic infinite_q;
  logic zero_q;

  logic [47:0] sum_row;
  logic [47:0] carry_row;
  logic [24:0] low;
  logic [23:0] high_plus_0;
  logic [23:0] high_plus_1;
  logic [23:0] high_plus_2;
  logic carry_in;
  logic [23:0] high;
  logic [21:0] zero_terms;
  logic low_sticky;
  logic round_high;
  logic round_low;
  logic low_step;
  logic [1:0] high_add;
  logic [1:0] low_add;
  logic [23:0] rounded_high;
  logic [23:0] rounded_low;
  logic [22:0] fraction;
  logic [1:0] exponent_step;
  logic signed [9:0] result_exponent;

  // Operand classes, subnormals read as zero
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinite = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_infinite = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_significand = {1'b1, a[22:0]};

  // Booth digits: bit 0 of the recoded word stands for b[-1]
  assign b_recoded = {2'b00, 1'b1, b[22:0], 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic one;
    logic two;
    logic [24:0] multiple;
    logic [47:0] row;

    assign one = b_recoded[2*i+1] ^ b_recoded[2*i];
    assign two = (b_recoded[2*i+2] & ~b_recoded[2*i+1] & ~b_recoded[2*i])
               | (~b_recoded[2*i+2] & b_recoded[2*i+1] & b_recoded[2*i]);
    assign digit_negative[i] = b_recoded[2*i+2];
    assign multiple = ({25{one}} & {1'b0, a_significand}) | ({25{two}} & {a_significand, 1'b0});
    assign row = {{23{digit_negative[i]}}, multiple ^ {25{digit_negative[i]}}};

    // The +1 of a negative digit rides in the free bits below the next row
    if (i == 0) begin : g_first
      assign partial[i] = row;
    end else begin : g_next
      assign partial[i] = (row << (2 * i)) | (48'(digit_negative[i-1]) << (2 * i - 2));
    end
  end

  // Carry-save reduction, 13 rows to 3
  for (genvar k = 0; k < 4; k++) begin : g_level_1
    assign level_1[2*k] = partial[3*k] ^ partial[3*k+1] ^ partial[3*k+2];
    assign level_1[2*k+1] = ((partial[3*k] & partial[3*k+1]) | (partial[3*k] & partial[3*k+2]) | (partial[3*k+1] & partial[3*k+2])) << 1;
  end

  assign level_1[8] = partial[12];

  for (genvar k = 0; k < 3; k++) begin : g_level_2
    assign level_2[2*k] = level_1[3*k] ^ level_1[3*k+1] ^ level_1[3*k+2];
    assign level_2[2*k+1] = ((level_1[3*k] & level_1[3*k+1]) | (level_1[3*k] & level_1[3*k+2]) | (level_1[3*k+1] & level_1[3*k+2])) << 1;
  end

  for (genvar k = 0; k < 2; k++) begin : g_level_3
    assign level_3[2*k] = level_2[3*k] ^ level_2[3*k+1] ^ level_2[3*k+2];
    assign level_3[2*k+1] = ((level_2[3*k] & level_2[3*k+1]) | (level_2[3*k] & level_2[3*k+2]) | (level_2[3*k+1] & level_2[3*k+2])) << 1;
  end

  assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
  assign level_4[1] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
  assign level_4[2] = level_3[3];

  always_ff @(posedge product_clk) begin
    row_q <= level_4;
    exponent_q <= 10'($signed({2'b00, a[30:23]})) + 10'($signed({2'b00, b[30:23]})) - 10'sd127;
    sign_q <= a[31] ^ b[31];
    nan_q <= a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
    infinite_q <= a_infinite | b_infinite;
    zero_q <= a_zero | b_zero;
  end

  // Last carry-save step, then the two halves side by side. Only the product modulo
  // 2^48 is right, since the Booth rows carry their signs to the top.
  assign sum_row = row_q[0] ^ row_q[1] ^ row_q[2];
  assign carry_row = ((row_q[0] & row_q[1]) | (row_q[0] & row_q[2]) | (row_q[1] & row_q[2])) << 1;

  assign low = {1'b0, sum_row[23:0]} + {1'b0, carry_row[23:0]};
  assign high_plus_0 = sum_row[47:24] + carry_row[47:24];
  assign high_plus_1 = sum_row[47:24] + carry_row[47:24] + 24'd1;
  assign high_plus_2 = sum_row[47:24] + carry_row[47:24] + 24'd2;
  assign carry_in = low[24];
  assign high = carry_in ? high_plus_1 : high_plus_0;

  // Sticky of bits 21 to 0 straight from the carry-save pair: the sum of two words is
  // zero exactly when every half sum equals the OR of the pair one place below
  assign zero_terms[0] = sum_row[0] ^ carry_row[0];

  for (genvar i = 1; i < 22; i++) begin : g_zero_term
    assign zero_terms[i] = (sum_row[i] ^ carry_row[i]) ^ (sum_row[i-1] | carry_row[i-1]);
  end

  assign low_sticky = |zero_terms;

  // Round to nearest even, at bit 24 when bit 47 is set and at bit 23 otherwise
  assign round_high = low[23] & (low[22] | low_sticky | high[0]);
  assign round_low = low[22] & (low_sticky | low[23]);
  assign low_step = low[23] & round_low;
  assign high_add = {1'b0, carry_in} + {1'b0, round_high};
  assign low_add = {1'b0, carry_in} + {1'b0, low_step};

  always_comb begin
    case (high_add)
      2'd0: rounded_high = high_plus_0;
      2'd1: rounded_high = high_plus_1;
      default: rounded_high = high_plus_2;
    endcase

    case (low_add)
      2'd0: rounded_low = high_plus_0;
      2'd1: rounded_low = high_plus_1;
      default: rounded_low = high_plus_2;
    endcase
  end

  // A rounding carry out of the top leaves a zero fraction and one more in the exponent
  always_comb begin
    if (high[23]) begin
      fraction = rounded_high[22:0];
      exponent_step = rounded_high[23] ? 2'd1 : 2'd2;
    end else begin
      fraction = {rounded_low[21:0], low[23] ^ round_low};
      exponent_step = rounded_low[23] ? 2'd1 : 2'd0;
    end
  end

  assign result_exponent = exponent_q + 10'($signed({8'd0, exponent_step}));

  always_ff @(posedge result_clk) begin
    if (nan_q) begin
      product <= 32'h7fc00000;
    end else if (infinite_q) begin
      product <= {sign_q, 8'hff, 23'd0};
    end else if (zero_q) begin
      product <= {sign_q, 31'd0};
    end else if (result_exponent >= 10'sd255) begin
      product <= {sign_q, 8'hff, 23'd0};
    end else if (result_exponent <= 10'sd0) begin
      product <= {sign_q, 31'd0};
    end else begin
      product <= {sign_q, result_exponent[7:0], fraction};
    end
  end

endmodule
