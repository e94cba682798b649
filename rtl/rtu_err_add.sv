// Sum of two nonnegative binary16 values, rounded up.
//
// The sum never subtracts, so the operands are only ordered by exponent. The one with
// the smaller exponent is shifted onto the grid of the other and rounded up there through
// a sticky unit. Where the sum carries into the next binade the grid doubles, and we
// halve and round up once more, which nested grids make equal to one rounding. Sign bits
// are ignored and an exponent field of 31 counts as +Inf.
module rtu_err_add (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [4:0] a_exponent;
  logic [4:0] b_exponent;
  logic [5:0] a_minus_b;
  logic [5:0] b_minus_a;
  logic swap;
  logic [14:0] larger;
  logic [4:0] larger_exponent;
  logic [10:0] larger_significand;
  logic [10:0] smaller_significand;
  logic [4:0] distance;
  logic [10:0] aligned;
  logic [10:0] dropped_mask;
  logic lost;
  logic [11:0] total;
  logic [15:0] plain;
  logic [11:0] halved;
  logic [5:0] carried_exponent;

  // Subnormals sit at exponent 1 without the hidden bit
  assign a_exponent = (a[14:10] == 5'd0) ? 5'd1 : a[14:10];
  assign b_exponent = (b[14:10] == 5'd0) ? 5'd1 : b[14:10];
  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign swap = a_minus_b[5];

  assign larger = swap ? b[14:0] : a[14:0];
  assign larger_exponent = swap ? b_exponent : a_exponent;
  assign larger_significand = {larger[14:10] != 5'd0, larger[9:0]};
  assign smaller_significand = swap ? {a[14:10] != 5'd0, a[9:0]} : {b[14:10] != 5'd0, b[9:0]};
  assign distance = swap ? b_minus_a[4:0] : a_minus_b[4:0];

  // Smaller operand on the grid of the larger one, rounded up
  assign aligned = smaller_significand >> distance;
  assign dropped_mask = ~(11'h7ff << distance);
  assign lost = |(smaller_significand & dropped_mask);

  // Same binade: the encodings simply add. Next binade: halve and round up.
  assign total = {1'b0, larger_significand} + {1'b0, aligned} + {11'd0, lost};
  assign plain = {1'b0, larger} + {5'd0, aligned} + {15'd0, lost};
  assign halved = {1'b0, larger_significand} + {1'b0, aligned} + {11'd0, lost} + 12'd1;
  assign carried_exponent = {1'b0, larger_exponent} + 6'd1;

  always_comb begin
    if (a[14:10] == 5'd31 || b[14:10] == 5'd31) begin
      sum = 16'h7c00;
    end else if (total[11]) begin
      sum = (carried_exponent >= 6'd31) ? 16'h7c00 : {1'b0, carried_exponent[4:0], halved[10:1]};
    end else begin
      sum = (plain >= 16'h7c00) ? 16'h7c00 : plain;
    end
  end

endmodule
