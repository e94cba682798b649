// One coordinate of a transform per cycle: r = (p0 + p1) + (p2 + t) in binary32 and its
// binary16 error bound E.
//
// A job sits in the port registers at plan edge 3 and leaves the output registers at
// edge 11, with the products at 5, the first sums at 7 and r at 9. Beside them the error
// lane has the terms B by edge 6, T1 at 7 and P at 9, and adds the term in |r| over
// edges 10 and 11. Every stage holds while the registered advance (A2) is low, and its
// data registers are clocked through a gate that the valid bit of the entering job opens.
module rtu_tile
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic op_valid,
  input  logic [COORD_W-1:0] op_coord,
  input  logic [MATRIX_W-1:0] op_matrix,
  input  logic [RAY_W-1:0] op_ray,
  input  logic [ERR_W-1:0] op_err,
  output logic res_valid,
  output logic [31:0] res_value,
  output logic [15:0] res_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int FIRST_EDGE = 3;
  localparam int LAST_EDGE = FIRST_EDGE + TILE_LATENCY;

  logic reset_q;
  logic advance_q;
  logic [LAST_EDGE:FIRST_EDGE] stage_valid;
  logic [LAST_EDGE:FIRST_EDGE] gate_enable;
  logic [LAST_EDGE:FIRST_EDGE] stage_clk;

  logic [COORD_W-1:0] coord_q [4];
  logic [MATRIX_W-1:0] matrix_q;
  logic [RAY_W-1:0] ray_q;
  logic [ERR_W-1:0] err_q;

  logic direction [4];
  logic [1:0] row [4];
  logic [31:0] factor [3];
  logic [31:0] coordinate [3];
  logic [15:0] term [3];
  logic [31:0] translation;

  logic [31:0] translation_4q;
  logic [31:0] translation_5q;
  logic [31:0] product [3];
  logic [15:0] bound [3];

  logic [30:0] magnitude [4];
  logic [3:0] not_below [4];
  logic [3:0] largest_select;
  logic [30:0] largest;
  logic [30:0] largest_q;
  logic [15:0] product_error;
  logic [15:0] bound_01;
  logic [15:0] bound_2a;
  logic [15:0] bound_01_q;
  logic [15:0] bound_2a_q;
  logic [15:0] product_error_7q;
  logic [15:0] product_error_8q;
  logic [15:0] bound_sum;
  logic [15:0] bound_sum_q;
  logic [31:0] partial_first;
  logic [31:0] partial_second;
  logic [15:0] partial_error;
  logic [15:0] partial_error_q;
  logic [31:0] result;
  logic [31:0] result_q;
  logic result_special_q;
  logic [15:0] total_error;

  // Port registers of reset and advance
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // A2 has no reset of its own. It copies the spine's A1 exactly, so it agrees with the
  // spine's A2 from the first edge after reset whatever value A1 resets to, and every
  // stage it steers is cleared or held open by reset_q meanwhile.
  always_ff @(posedge clk) begin
    advance_q <= advance;
  end

  // Valid bits on the free-running clock
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= '0;
    end else if (advance_q) begin
      stage_valid <= {stage_valid[LAST_EDGE-1:FIRST_EDGE], op_valid};
    end
  end

  // Stage clock gates, held open during reset
  assign gate_enable[FIRST_EDGE] = (op_valid & advance_q) | reset_q;

  for (genvar edge_index = FIRST_EDGE + 1; edge_index <= LAST_EDGE; edge_index++) begin : g_enable
    assign gate_enable[edge_index] = (stage_valid[edge_index-1] & advance_q) | reset_q;
  end

  for (genvar edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin : g_gate
    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[edge_index]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[edge_index])
    );
  end

  // Edge 3: operand registers. The coordinate index has one copy for each product and
  // one for the translation, to keep the fan-out of the selects low.
  always_ff @(posedge stage_clk[3]) begin
    coord_q <= '{op_coord, op_coord, op_coord, op_coord};
    matrix_q <= op_matrix;
    ray_q <= op_ray;
    err_q <= op_err;
  end

  // Operand selection
  for (genvar k = 0; k < 4; k++) begin : g_select
    assign direction[k] = coord_q[k] >= COORD_W'(3);
    assign row[k] = direction[k] ? 2'(coord_q[k] - COORD_W'(3)) : 2'(coord_q[k]);
  end

  for (genvar j = 0; j < 3; j++) begin : g_operand
    always_comb begin
      case (row[j])
        2'd0: factor[j] = matrix_q[32*j +: 32];
        2'd1: factor[j] = matrix_q[128 + 32*j +: 32];
        default: factor[j] = matrix_q[256 + 32*j +: 32];
      endcase
    end

    assign coordinate[j] = direction[j] ? ray_q[96 + 32*j +: 32] : ray_q[32*j +: 32];
    assign term[j] = direction[j] ? err_q[48 +: 16] : err_q[16*j +: 16];
  end

  always_comb begin
    case (row[3])
      2'd0: translation = direction[3] ? 32'd0 : matrix_q[96 +: 32];
      2'd1: translation = direction[3] ? 32'd0 : matrix_q[224 +: 32];
      default: translation = direction[3] ? 32'd0 : matrix_q[352 +: 32];
    endcase
  end

  // Edges 4 and 5: products, and the error terms B over edges 4 to 6
  for (genvar j = 0; j < 3; j++) begin : g_product
    rtu_fp32_mul u_mul (
      .product_clk (stage_clk[4]),
      .result_clk  (stage_clk[5]),
      .a           (factor[j]),
      .b           (coordinate[j]),
      .product     (product[j])
    );

    rtu_err_product u_err_product (
      .prepare_clk (stage_clk[4]),
      .product_clk (stage_clk[5]),
      .result_clk  (stage_clk[6]),
      .factor      (factor[j]),
      .term        (term[j]),
      .bound       (bound[j])
    );
  end

  always_ff @(posedge stage_clk[4]) begin
    translation_4q <= translation;
  end

  always_ff @(posedge stage_clk[5]) begin
    translation_5q <= translation_4q;
  end

  // Edges 6 and 7: first sums
  rtu_fp32_add u_add_first (
    .align_clk  (stage_clk[6]),
    .result_clk (stage_clk[7]),
    .a          (product[0]),
    .b          (product[1]),
    .sum        (partial_first)
  );

  rtu_fp32_add u_add_second (
    .align_clk  (stage_clk[6]),
    .result_clk (stage_clk[7]),
    .a          (product[2]),
    .b          (translation_5q),
    .sum        (partial_second)
  );

  // Largest magnitude M of the products and the flushed translation, by comparing
  // every pair at once
  for (genvar j = 0; j < 3; j++) begin : g_magnitude
    assign magnitude[j] = product[j][30:0];
  end

  assign magnitude[3] = (translation_5q[30:23] == 8'd0) ? 31'd0 : translation_5q[30:0];

  for (genvar i = 0; i < 4; i++) begin : g_compare
    for (genvar k = 0; k < 4; k++) begin : g_against
      if (k < i) begin : g_before
        assign not_below[i][k] = magnitude[i] > magnitude[k];
      end else begin : g_after
        assign not_below[i][k] = magnitude[i] >= magnitude[k];
      end
    end

    assign largest_select[i] = &not_below[i];
  end

  always_comb begin
    largest = '0;
    for (int i = 0; i < 4; i++) begin
      largest = largest | (magnitude[i] & {31{largest_select[i]}});
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    largest_q <= largest;
  end

  // Edge 7: T1 = up16(2^-21 M), and the flush term A = 2^-24 added to B2, which is
  // one step up the binary16 encoding
  rtu_err_scale #(
    .SHIFT (21)
  ) u_product_error (
    .magnitude (largest_q),
    .bound     (product_error)
  );

  rtu_err_add u_bound_01 (
    .a   (bound[0]),
    .b   (bound[1]),
    .sum (bound_01)
  );

  assign bound_2a = (bound[2][14:10] == 5'd31) ? 16'h7c00 : bound[2] + 16'd1;

  always_ff @(posedge stage_clk[7]) begin
    bound_01_q <= bound_01;
    bound_2a_q <= bound_2a;
    product_error_7q <= product_error;
  end

  // Edges 8 and 9: final sum, and P = ((B0 + B1) + (B2 + A)) + T1 beside it
  rtu_fp32_add u_add_result (
    .align_clk  (stage_clk[8]),
    .result_clk (stage_clk[9]),
    .a          (partial_first),
    .b          (partial_second),
    .sum        (result)
  );

  rtu_err_add u_bound_sum (
    .a   (bound_01_q),
    .b   (bound_2a_q),
    .sum (bound_sum)
  );

  always_ff @(posedge stage_clk[8]) begin
    bound_sum_q <= bound_sum;
    product_error_8q <= product_error_7q;
  end

  rtu_err_add u_partial_error (
    .a   (bound_sum_q),
    .b   (product_error_8q),
    .sum (partial_error)
  );

  always_ff @(posedge stage_clk[9]) begin
    partial_error_q <= partial_error;
  end

  // Edges 10 and 11: E = P + up16(2^-24 |r|), or +Inf for an infinite or NaN r
  rtu_err_tail u_total_error (
    .align_clk (stage_clk[10]),
    .partial   (partial_error_q),
    .result    (result),
    .bound     (total_error)
  );

  always_ff @(posedge stage_clk[10]) begin
    result_q <= result;
    result_special_q <= result[30:23] == 8'hff;
  end

  always_ff @(posedge stage_clk[11]) begin
    if (reset_q) begin
      res_value <= 32'd0;
      res_error <= 16'd0;
    end else begin
      res_value <= result_q;
      res_error <= result_special_q ? 16'h7c00 : total_error;
    end
  end

  assign res_valid = stage_valid[LAST_EDGE];
  assign scan_out = '0;

endmodule
