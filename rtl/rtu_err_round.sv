// Rounds a positive value up to binary16.
//
// The value is significand x 2^(exponent - WIDTH + 1), with the leading one of the
// significand in its top bit, plus a nonzero remainder below it where sticky is set.
// We shift right into the binary16 grid (further for subnormals), keep eleven bits and
// add one when anything was dropped. The hidden bit of the kept bits is dropped into
// the exponent field, so a carry out of the fraction moves the exponent up and the
// largest finite value rounds to +Inf on its own.
module rtu_err_round #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] significand,
  input  logic signed [9:0] exponent,
  input  logic sticky,
  output logic [15:0] value
);

  localparam int DROP = WIDTH - 11;

  logic signed [10:0] biased;
  logic subnormal;
  logic [3:0] extra_shift;
  logic [5:0] shift;
  logic [10:0] kept;
  logic [WIDTH-1:0] dropped_mask;
  logic lost;
  logic [15:0] truncated;

  assign biased = 11'(exponent) + 11'sd15;
  assign subnormal = biased < 11'sd1;

  // Subnormal shift, saturated where nothing of the significand is kept
  always_comb begin
    if (!subnormal) begin
      extra_shift = 4'd0;
    end else if (biased < -11'sd10) begin
      extra_shift = 4'd11;
    end else begin
      extra_shift = 4'(11'sd1 - biased);
    end
  end

  assign shift = 6'(DROP) + 6'(extra_shift);
  assign kept = 11'(significand >> shift);
  assign dropped_mask = ~({WIDTH{1'b1}} << shift);
  assign lost = (|(significand & dropped_mask)) | sticky;
  assign truncated = subnormal ? {6'd0, kept[9:0]} : {1'b0, biased[4:0], kept[9:0]};

  always_comb begin
    if (significand == '0 && !sticky) begin
      value = 16'h0000;
    end else if (exponent > 10'sd15) begin
      value = 16'h7c00;
    end else begin
      value = truncated + {15'd0, lost};
    end
  end

endmodule
