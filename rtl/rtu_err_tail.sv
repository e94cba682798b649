// Last step of the error lane: E = P (+) up16(2^-24 |r|).
//
// T2 = up16(2^-24 |r|) never exceeds P, because |r| <= 4M while P >= T1 = up16(2^-21 M).
// So R = 2^-24 |r| lies on a grid no coarser than that of P, two upward roundings on
// nested grids equal one, and E = up16(P + R) without forming T2. The first rank shifts
// the significand of r onto the grid of P with a sticky unit, the second adds as
// rtu_err_add does, and the caller gives +Inf instead where r is an infinity or a NaN.
module rtu_err_tail (
  input  logic align_clk,
  input  logic [15:0] partial,
  input  logic [31:0] result,
  output logic [15:0] bound
);

  logic [4:0] partial_exponent;
  logic [23:0] result_significand;
  logic [9:0] shift;
  logic [23:0] dropped_mask;

  logic [14:0] partial_q;
  logic [10:0] aligned_q;
  logic lost_q;

  logic [4:0] larger_exponent;
  logic [10:0] larger_significand;
  logic [11:0] total;
  logic [15:0] plain;
  logic [11:0] halved;
  logic [5:0] carried_exponent;

  // R = significand x 2^(field - 174); one unit of P is 2^(exponent - 25)
  assign partial_exponent = (partial[14:10] == 5'd0) ? 5'd1 : partial[14:10];
  assign result_significand = (result[30:23] == 8'd0) ? 24'd0 : {1'b1, result[22:0]};
  assign shift = 10'd149 + {5'd0, partial_exponent} - {2'b00, result[30:23]};
  assign dropped_mask = ~({24{1'b1}} << shift);

  always_ff @(posedge align_clk) begin
    partial_q <= partial[14:0];
    aligned_q <= 11'(result_significand >> shift);
    lost_q <= |(result_significand & dropped_mask);
  end

  assign larger_exponent = (partial_q[14:10] == 5'd0) ? 5'd1 : partial_q[14:10];
  assign larger_significand = {partial_q[14:10] != 5'd0, partial_q[9:0]};

  assign total = {1'b0, larger_significand} + {1'b0, aligned_q} + {11'd0, lost_q};
  assign plain = {1'b0, partial_q} + {5'd0, aligned_q} + {15'd0, lost_q};
  assign halved = {1'b0, larger_significand} + {1'b0, aligned_q} + {11'd0, lost_q} + 12'd1;
  assign carried_exponent = {1'b0, larger_exponent} + 6'd1;

  always_comb begin
    if (partial_q[14:10] == 5'd31) begin
      bound = 16'h7c00;
    end else if (total[11]) begin
      bound = (carried_exponent >= 6'd31) ? 16'h7c00 : {1'b0, carried_exponent[4:0], halved[10:1]};
    end else begin
      bound = (plain >= 16'h7c00) ? 16'h7c00 : plain;
    end
  end

endmodule
