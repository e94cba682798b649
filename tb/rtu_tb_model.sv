// Reference arithmetic of one transform, for the testbench
package rtu_tb_model;

  localparam logic [31:0] SINGLE_NAN = 32'h7fc00000;
  localparam logic [15:0] HALF_INF = 16'h7c00;
  localparam int WIDE_W = 320;

  typedef logic [WIDE_W-1:0] wide_t;

  // Binary32 classes
  function automatic logic single_is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 23'd0;
  endfunction

  function automatic logic single_is_inf(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] == 23'd0;
  endfunction

  function automatic logic single_is_zero(logic [31:0] value);
    return value[30:0] == 31'd0;
  endfunction

  function automatic logic [31:0] flush_input(logic [31:0] value);
    if (value[30:23] == 8'd0)
      return {value[31], 31'd0};
    return value;
  endfunction

  // Position of the highest set bit of a nonzero value
  function automatic int highest_bit(wide_t value);
    int position;
    position = 0;
    for (int width = 256; width >= 1; width = width / 2)
      if ((value >> (position + width)) != '0)
        position = position + width;
    return position;
  endfunction

  function automatic int highest_bit64(longint unsigned value);
    int position;
    position = 0;
    for (int width = 32; width >= 1; width = width / 2)
      if ((value >> (position + width)) != 0)
        position = position + width;
    return position;
  endfunction

  // Round magnitude * 2^exponent to binary32: nearest even at 24 bits with an
  // unbounded exponent, then overflow to infinity and flush of tiny results.
  function automatic logic [31:0] round_single(logic sign, wide_t magnitude, int exponent);
    int top;
    int shift;
    int biased;
    logic [24:0] significand;
    logic round_bit;
    logic sticky;
    wide_t mask;

    top = highest_bit(magnitude);
    if (top > 23) begin
      shift = top - 23;
      significand = 25'(magnitude >> shift);
      round_bit = magnitude[shift-1];
      mask = (wide_t'(1) << (shift - 1)) - wide_t'(1);
      sticky = (magnitude & mask) != '0;
      exponent = exponent + shift;
      if (round_bit && (sticky || significand[0]))
        significand = significand + 25'd1;
      if (significand[24]) begin
        significand = significand >> 1;
        exponent = exponent + 1;
      end
    end else begin
      significand = 25'(magnitude << (23 - top));
      exponent = exponent - (23 - top);
    end

    biased = exponent + 150;
    if (biased >= 255)
      return {sign, 8'hff, 23'd0};
    if (biased <= 0)
      return {sign, 31'd0};
    return {sign, biased[7:0], significand[22:0]};
  endfunction

  // Binary32 product
  function automatic logic [31:0] single_mul(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic sign;
    wide_t product;

    a = flush_input(a_in);
    b = flush_input(b_in);
    sign = a[31] ^ b[31];
    if (single_is_nan(a) || single_is_nan(b))
      return SINGLE_NAN;
    if (single_is_inf(a) || single_is_inf(b)) begin
      if (single_is_zero(a) || single_is_zero(b))
        return SINGLE_NAN;
      return {sign, 8'hff, 23'd0};
    end
    if (single_is_zero(a) || single_is_zero(b))
      return {sign, 31'd0};

    product = wide_t'({1'b1, a[22:0]}) * wide_t'({1'b1, b[22:0]});
    return round_single(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // Binary32 sum
  function automatic logic [31:0] single_add(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    int a_exponent;
    int b_exponent;
    int base;
    wide_t a_magnitude;
    wide_t b_magnitude;

    a = flush_input(a_in);
    b = flush_input(b_in);
    if (single_is_nan(a) || single_is_nan(b))
      return SINGLE_NAN;
    if (single_is_inf(a) && single_is_inf(b))
      return (a[31] == b[31]) ? a : SINGLE_NAN;
    if (single_is_inf(a))
      return a;
    if (single_is_inf(b))
      return b;
    if (single_is_zero(a) && single_is_zero(b))
      return {a[31] & b[31], 31'd0};
    if (single_is_zero(a))
      return b;
    if (single_is_zero(b))
      return a;

    a_exponent = int'(a[30:23]) - 150;
    b_exponent = int'(b[30:23]) - 150;
    base = (a_exponent < b_exponent) ? a_exponent : b_exponent;
    a_magnitude = wide_t'({1'b1, a[22:0]}) << (a_exponent - base);
    b_magnitude = wide_t'({1'b1, b[22:0]}) << (b_exponent - base);

    if (a[31] == b[31])
      return round_single(a[31], a_magnitude + b_magnitude, base);
    if (a_magnitude > b_magnitude)
      return round_single(a[31], a_magnitude - b_magnitude, base);
    if (b_magnitude > a_magnitude)
      return round_single(b[31], b_magnitude - a_magnitude, base);
    return 32'h0;
  endfunction

  // Least binary16 value not below magnitude * 2^exponent
  function automatic logic [15:0] up16(longint unsigned magnitude, int exponent);
    int top;
    int floor_log;
    int step;
    int shift;
    longint unsigned quotient;
    longint unsigned encoded;

    if (magnitude == 0)
      return 16'h0000;
    top = highest_bit64(magnitude);
    floor_log = top + exponent;
    if (floor_log >= 16)
      return HALF_INF;

    step = (floor_log < -14) ? -24 : floor_log - 10;
    shift = step - exponent;
    if (shift <= 0)
      quotient = magnitude << (-shift);
    else if (shift >= 64)
      quotient = 1;
    else
      quotient = (magnitude >> shift) + (((magnitude << (64 - shift)) != 0) ? 1 : 0);

    if (floor_log < -14)
      encoded = quotient;
    else
      encoded = (longint'(floor_log + 15) << 10) + quotient - 1024;
    if (encoded >= 64'h7c00)
      return HALF_INF;
    return encoded[15:0];
  endfunction

  function automatic logic half_is_inf(logic [15:0] value);
    return value[14:10] == 5'h1f;
  endfunction

  // Finite binary16 magnitude in units of 2^-24
  function automatic longint unsigned half_units(logic [15:0] value);
    if (value[14:10] == 5'd0)
      return longint'(value[9:0]);
    return longint'({1'b1, value[9:0]}) << (value[14:10] - 1);
  endfunction

  function automatic logic [15:0] half_sum(logic [15:0] a, logic [15:0] b);
    if (half_is_inf(a) || half_is_inf(b))
      return HALF_INF;
    return up16(half_units(a) + half_units(b), -24);
  endfunction

  // Incoming error term of one product: up16(mh * e)
  function automatic logic [15:0] error_product(logic [31:0] m_in, logic [15:0] e);
    logic [31:0] m;
    longint unsigned rounded;
    int exponent;

    m = flush_input(m_in);
    if (single_is_zero(m) || e[14:0] == 15'd0)
      return 16'h0000;
    if (single_is_inf(m) || single_is_nan(m) || half_is_inf(e))
      return HALF_INF;

    rounded = longint'(m[22:13]) + 1024;
    if (m[12:0] != 13'd0)
      rounded = rounded + 1;
    exponent = int'(m[30:23]) - 150 + 13;
    return up16(rounded * half_units(e), exponent - 24);
  endfunction

  function automatic logic [30:0] single_magnitude(logic [31:0] value);
    return value[30:0];
  endfunction

  function automatic logic [15:0] scaled_bound(logic [31:0] value, int scale);
    if (single_is_zero(value))
      return 16'h0000;
    return up16(longint'({1'b1, value[22:0]}), int'(value[30:23]) - 150 - scale);
  endfunction

  // One coordinate c of the transform: value r and its error bound E
  function automatic void coordinate(input int c, input logic [383:0] matrix, input logic [255:0] word,
                                     output logic [31:0] value, output logic [15:0] bound);
    int row;
    logic [31:0] m [3];
    logic [31:0] x [3];
    logic [15:0] e [3];
    logic [31:0] p [3];
    logic [31:0] t;
    logic [31:0] s1;
    logic [31:0] s2;
    logic [31:0] largest;
    logic [15:0] b [3];
    logic [15:0] t1;
    logic [15:0] t2;
    logic [15:0] partial;

    row = c % 3;
    for (int j = 0; j < 3; j++) begin
      m[j] = matrix[32*(4*row+j) +: 32];
      x[j] = (c < 3) ? word[32*j +: 32] : word[96+32*j +: 32];
      e[j] = (c < 3) ? word[192+16*j +: 16] : word[240 +: 16];
      p[j] = single_mul(m[j], x[j]);
    end
    t = (c < 3) ? flush_input(matrix[32*(4*row+3) +: 32]) : 32'h0;

    s1 = single_add(p[0], p[1]);
    s2 = single_add(p[2], t);
    value = single_add(s1, s2);

    if (single_is_inf(value) || single_is_nan(value)) begin
      bound = HALF_INF;
      return;
    end

    // Error lane
    largest = {1'b0, single_magnitude(t)};
    for (int j = 0; j < 3; j++)
      if (single_magnitude(p[j]) > largest[30:0])
        largest = {1'b0, single_magnitude(p[j])};
    t1 = scaled_bound(largest, 21);
    t2 = scaled_bound({1'b0, value[30:0]}, 24);
    for (int j = 0; j < 3; j++)
      b[j] = error_product(m[j], e[j]);

    partial = half_sum(half_sum(b[0], b[1]), half_sum(b[2], 16'h0001));
    partial = half_sum(partial, t1);
    bound = half_sum(partial, t2);
  endfunction

  // Whole transform: bt_ray and bt_err for one hand-off
  function automatic logic [255:0] transform(logic [383:0] matrix, logic [255:0] word);
    logic [191:0] ray;
    logic [63:0] errors;
    logic [31:0] value;
    logic [15:0] bound;

    errors = '0;
    for (int c = 0; c < 6; c++) begin
      coordinate(c, matrix, word, value, bound);
      ray[32*c +: 32] = value;
      if (c < 3)
        errors[16*c +: 16] = bound;
      else if (bound > errors[48 +: 16])
        errors[48 +: 16] = bound;
    end
    return {errors, ray};
  endfunction

endpackage
