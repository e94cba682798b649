// Error term B = up16(mh x e) of one matrix factor m and one binary16 error term e.
//
// mh is |m| rounded up to eleven significant bits, so the 11 x 11 product of mh and e is
// exact before the one rounding. The first rank rounds m up and normalizes a subnormal
// e, the second multiplies and the third rounds to binary16. A zero factor gives +0 even
// against +Inf. The sign of e is ignored and a NaN e counts as +Inf.
module rtu_err_product (
  input  logic prepare_clk,
  input  logic product_clk,
  input  logic result_clk,
  input  logic [31:0] factor,
  input  logic [15:0] term,
  output logic [15:0] bound
);

  logic [7:0] factor_field;
  logic [11:0] factor_rounded;
  logic [4:0] term_field;
  logic [3:0] term_leading;
  logic [10:0] term_significand;
  logic signed [9:0] term_exponent;

  logic [10:0] factor_significand_q;
  logic signed [9:0] factor_exponent_q;
  logic [10:0] term_significand_q;
  logic signed [9:0] term_exponent_q;
  logic zero_4q;
  logic infinite_4q;

  logic [21:0] product_q;
  logic signed [9:0] exponent_q;
  logic zero_5q;
  logic infinite_5q;

  logic [21:0] normalized;
  logic signed [9:0] normalized_exponent;
  logic [15:0] rounded;

  // Factor rounded up to eleven bits
  assign factor_field = factor[30:23];
  assign factor_rounded = {2'b01, factor[22:13]} + {11'd0, |factor[12:0]};

  // Term normalized, the exponent being that of its leading bit
  assign term_field = term[14:10];

  always_comb begin
    term_leading = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (term[bit_index]) begin
        term_leading = 4'(bit_index);
      end
    end
  end

  always_comb begin
    if (term_field != 5'd0) begin
      term_significand = {1'b1, term[9:0]};
      term_exponent = 10'($signed({5'd0, term_field})) - 10'sd15;
    end else begin
      term_significand = 11'(term[9:0] << (4'd10 - term_leading));
      term_exponent = 10'($signed({6'd0, term_leading})) - 10'sd24;
    end
  end

  always_ff @(posedge prepare_clk) begin
    factor_significand_q <= factor_rounded[11] ? 11'h400 : factor_rounded[10:0];
    factor_exponent_q <= 10'($signed({2'b00, factor_field})) - 10'sd127 + 10'($signed({9'd0, factor_rounded[11]}));
    term_significand_q <= term_significand;
    term_exponent_q <= term_exponent;
    zero_4q <= factor_field == 8'd0 || term[14:0] == 15'd0;
    infinite_4q <= factor_field == 8'hff || term_field == 5'd31;
  end

  // Exact product, leading bit at 21 or 20
  always_ff @(posedge product_clk) begin
    product_q <= factor_significand_q * term_significand_q;
    exponent_q <= factor_exponent_q + term_exponent_q;
    zero_5q <= zero_4q;
    infinite_5q <= infinite_4q;
  end

  assign normalized = product_q[21] ? product_q : {product_q[20:0], 1'b0};
  assign normalized_exponent = exponent_q + 10'($signed({9'd0, product_q[21]}));

  rtu_err_round #(
    .WIDTH (22)
  ) u_round (
    .significand (normalized),
    .exponent    (normalized_exponent),
    .sticky      (1'b0),
    .value       (rounded)
  );

  always_ff @(posedge result_clk) begin
    if (zero_5q) begin
      bound <= 16'h0000;
    end else if (infinite_5q) begin
      bound <= 16'h7c00;
    end else begin
      bound <= rounded;
    end
  end

endmodule
