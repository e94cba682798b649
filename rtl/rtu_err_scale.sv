// Binary16 bound up16(2^-SHIFT |v|) of a binary32 magnitude.
//
// A zero or subnormal v gives +0, and an infinity or NaN gives +Inf.
module rtu_err_scale #(
  parameter int SHIFT = 21
) (
  input  logic [30:0] magnitude,
  output logic [15:0] bound
);

  logic [7:0] exponent_field;
  logic signed [9:0] exponent;
  logic [15:0] rounded;

  assign exponent_field = magnitude[30:23];
  assign exponent = 10'($signed({2'b00, exponent_field})) - 10'sd127 - 10'(SHIFT);

  rtu_err_round #(
    .WIDTH (24)
  ) u_round (
    .significand ({1'b1, magnitude[22:0]}),
    .exponent    (exponent),
    .sticky      (1'b0),
    .value       (rounded)
  );

  always_comb begin
    if (exponent_field == 8'd0) begin
      bound = 16'h0000;
    end else if (exponent_field == 8'hff) begin
      bound = 16'h7c00;
    end else begin
      bound = rounded;
    end
  end

endmodule
