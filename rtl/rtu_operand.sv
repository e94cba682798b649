// Operand stage and delay line
//
// The operand register takes the read word at the edge after the read was issued, together with
// the matrix, which is still in the hand-off's intake entry. The read was issued only with A1 high,
// so A2 is high at that edge and the register's previous job moves into the tiles at the same
// time. Job c of transform n goes to tile (6n + c) mod 8, and slot, level and the dealing rotation
// follow the tiles in a delay line that moves on A2 as their stages do.
module rtu_operand
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          advance_a2,

  input  logic                          head_issue,
  input  logic [SLOT_W-1:0]             issued_slot,
  input  logic                          issued_nested,
  input  logic [MATRIX_W-1:0]           issued_matrix,
  input  logic [WORD_W-1:0]             read_word,

  output logic [TILES-1:0]              op_valid,
  output logic [TILES-1:0][COORD_W-1:0] op_coord,
  output logic [MATRIX_W-1:0]           op_matrix,
  output logic [RAY_W-1:0]              op_ray,
  output logic [ERR_W-1:0]              op_err,

  output logic                          result_valid,
  output logic [SLOT_W-1:0]             result_slot,
  output logic                          result_nested,
  output logic [1:0]                    result_rotation,
  output logic                          next_result_valid,

  output logic                          idle
);

  localparam int COORDINATES = 6;
  localparam int STAGES = TILE_LATENCY + 1;

  // Dealing rotation
  // The first tile of transform n is 6n mod 8, always even, so two bits hold half of it. It falls
  // by one step (two tiles) for every transform.
  logic       issue_valid;
  logic [1:0] issue_rotation;
  logic [1:0] deal_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_rotation <= '0;
      deal_rotation <= '0;
    end else begin
      issue_valid <= head_issue;
      if (head_issue) begin
        issue_rotation <= deal_rotation;
        deal_rotation <= deal_rotation - 2'd1;
      end
    end
  end

  // Jobs of the issued transform by tile
  logic [TILES-1:0]              deal_valid;
  logic [TILES-1:0][COORD_W-1:0] deal_coord;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      deal_coord[t] = COORD_W'(t) - {issue_rotation, 1'b0};
      deal_valid[t] = deal_coord[t] < COORD_W'(COORDINATES);
    end
  end

  // Operand register
  logic              operand_valid;
  logic              operand_clk;
  logic [SLOT_W-1:0] operand_slot;
  logic              operand_nested;
  logic [1:0]        operand_rotation;
  logic [WORD_W-1:0] operand_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      op_valid <= '0;
    end else if (issue_valid) begin
      operand_valid <= 1'b1;
      op_valid <= deal_valid;
    end else if (advance_a2) begin
      operand_valid <= 1'b0;
      op_valid <= '0;
    end
  end

  rtu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_slot <= issued_slot;
    operand_nested <= issued_nested;
    operand_rotation <= issue_rotation;
    operand_word <= read_word;
    op_matrix <= issued_matrix;
    op_coord <= deal_coord;
  end

  assign op_ray = operand_word[RAY_W-1:0];
  assign op_err = operand_word[WORD_W-1:RAY_W];

  // Delay line beside the tiles
  // Stage 0 matches the tile input registers and the last stage the tile output registers.
  logic                          line_clk;
  logic [STAGES-1:0]             line_valid;
  logic [STAGES-1:0][SLOT_W-1:0] line_slot;
  logic [STAGES-1:0]             line_nested;
  logic [STAGES-1:0][1:0]        line_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (advance_a2) begin
      line_valid <= {line_valid[STAGES-2:0], operand_valid};
    end
  end

  rtu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (advance_a2 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_slot <= {line_slot[STAGES-2:0], operand_slot};
    line_nested <= {line_nested[STAGES-2:0], operand_nested};
    line_rotation <= {line_rotation[STAGES-2:0], operand_rotation};
  end

  assign result_valid = line_valid[STAGES-1];
  assign result_slot = line_slot[STAGES-1];
  assign result_nested = line_nested[STAGES-1];
  assign result_rotation = line_rotation[STAGES-1];
  assign next_result_valid = line_valid[STAGES-2];

  assign idle = ~issue_valid & ~operand_valid & ~(|line_valid);

`ifndef SYNTHESIS
  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && !advance_a2)) else $error("rtu_operand: read word arrives while the stages hold");
    end
  end
`endif

endmodule
