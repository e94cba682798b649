// Output merge, output buffer and advance
//
// The merge register takes the eight tile results beside the delay line's slot and rotation, and
// the rotation puts the six coordinates in order on the way to the output. The output register
// drives the bt_ port and a three-entry buffer behind it holds the results that are still in flight
// when the advance falls. The advance (A1) is computed here from the free space in the output stage
// and never from bt_ready, which reaches only the output register's load and the buffer's read side.
// A nested result goes to its bank's write buffer at the edge where it leaves the merge register.
module rtu_merge
  import rtu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         result_valid,
  input  logic [SLOT_W-1:0]            result_slot,
  input  logic                         result_nested,
  input  logic [1:0]                   result_rotation,
  input  logic                         next_result_valid,
  input  logic [TILES-1:0]             res_valid,
  input  logic [TILES-1:0][31:0]       res_value,
  input  logic [TILES-1:0][15:0]       res_error,

  output logic                         advance_a1,
  output logic                         advance_a2,

  output logic                         bt_valid,
  input  logic                         bt_ready,
  output logic [SLOT_W-1:0]            bt_slot,
  output logic [RAY_W-1:0]             bt_ray,
  output logic [ERR_W-1:0]             bt_err,

  output logic                         writeback_valid,
  output logic [SLOT_W-1:0]            writeback_slot,
  output logic [WORD_W-1:0]            writeback_word,

  output logic                         idle,
  output logic                         event_output
);

  localparam int COORDINATES = 6;
  localparam int BUFFER_DEPTH = 3;
  localparam int CAPACITY = BUFFER_DEPTH + 1;
  localparam int POINTER_W = 2;
  localparam int COUNT_W = 3;
  localparam int OUTPUT_W = SLOT_W + WORD_W;

  // Merge register
  logic                   merge_valid;
  logic                   merge_clk;
  logic [SLOT_W-1:0]      merge_slot;
  logic                   merge_nested;
  logic [1:0]             merge_rotation;
  logic [TILES-1:0][31:0] merge_value;
  logic [TILES-1:0][15:0] merge_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance_a2) begin
      merge_valid <= result_valid;
    end
  end

  rtu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((advance_a2 & result_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_slot <= result_slot;
    merge_nested <= result_nested;
    merge_rotation <= result_rotation;
    merge_value <= res_value;
    merge_error <= res_error;
  end

  // Coordinates in order
  // Coordinate c of a transform dealt from tile 2r is in tile (2r + c) mod 8.
  logic [COORDINATES-1:0][31:0] coordinate_value;
  logic [COORDINATES-1:0][15:0] coordinate_error;
  logic [15:0]                  direction_error;
  logic [WORD_W-1:0]            merged_word;

  always_comb begin
    for (int c = 0; c < COORDINATES; c++) begin
      coordinate_value[c] = merge_value[COORD_W'(c) + {merge_rotation, 1'b0}];
      coordinate_error[c] = merge_error[COORD_W'(c) + {merge_rotation, 1'b0}];
    end
  end

  // Largest direction term
  // Error terms are never negative and never NaN, so their bit patterns order as their values.
  always_comb begin
    direction_error = coordinate_error[3];
    if (coordinate_error[4] > direction_error) begin
      direction_error = coordinate_error[4];
    end
    if (coordinate_error[5] > direction_error) begin
      direction_error = coordinate_error[5];
    end
  end

  assign merged_word = {direction_error, coordinate_error[2], coordinate_error[1], coordinate_error[0],
                        coordinate_value[5], coordinate_value[4], coordinate_value[3],
                        coordinate_value[2], coordinate_value[1], coordinate_value[0]};

  // Output register and buffer
  logic                                  output_valid;
  logic [BUFFER_DEPTH-1:0][OUTPUT_W-1:0] buffer_entry;
  logic [OUTPUT_W-1:0]                   buffer_head;
  logic [POINTER_W-1:0]                  buffer_read;
  logic [POINTER_W-1:0]                  buffer_write;
  logic [COUNT_W-1:0]                    buffer_count;
  logic                                  buffer_used;
  logic                                  merge_push;
  logic                                  output_load;
  logic                                  bypass;
  logic                                  transfer;

  assign buffer_used = buffer_count != '0;
  assign merge_push = advance_a2 & merge_valid;
  assign transfer = output_valid & bt_ready;
  assign output_load = ~output_valid | bt_ready;
  assign bypass = output_load & ~buffer_used;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(BUFFER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Both outcomes of the output register's load are built from registers, and bt_ready only
  // selects between them at the end, because it arrives late in the cycle.
  logic [COUNT_W-1:0] count_if_load;
  logic [COUNT_W-1:0] count_if_hold;

  assign count_if_load = buffer_used ? buffer_count - 1'b1 + COUNT_W'(merge_push) : '0;
  assign count_if_hold = buffer_count + COUNT_W'(merge_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (output_load) begin
        output_valid <= buffer_used | merge_push;
        buffer_count <= count_if_load;
      end else begin
        buffer_count <= count_if_hold;
      end
      if (output_load && buffer_used) begin
        buffer_read <= next_pointer(buffer_read);
      end
      if (merge_push && !bypass) begin
        buffer_write <= next_pointer(buffer_write);
      end
    end
  end

  // The entry at the write pointer is free whenever a result can arrive, so it takes every
  // result and only the pointer depends on the bypass.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer_entry
    logic                entry_clk;
    logic [OUTPUT_W-1:0] entry;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((merge_push & (buffer_write == POINTER_W'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {merge_slot, merged_word};
    end

    assign buffer_entry[i] = entry;
  end

  always_comb begin
    case (buffer_read)
      2'd0: buffer_head = buffer_entry[0];
      2'd1: buffer_head = buffer_entry[1];
      default: buffer_head = buffer_entry[2];
    endcase
  end

  logic output_clk;

  rtu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((output_load & (buffer_used | merge_push)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (buffer_used) begin
      {bt_slot, bt_err, bt_ray} <= buffer_head;
    end else begin
      {bt_slot, bt_err, bt_ray} <= {merge_slot, merged_word};
    end
  end

  assign bt_valid = output_valid;

  // Advance
  // A1 may rise for the next cycle only if the output stage can take, without any transfer, every
  // result that can still be pushed: those of the moves already decided by A2 and A1, plus one move
  // for the new A1. The results come from the merge register and the last two stages of the tiles
  // in that order.
  logic [COUNT_W-1:0] occupancy;
  logic [1:0]         moves;
  logic [COUNT_W-1:0] arriving;

  assign occupancy = COUNT_W'(output_valid) + buffer_count;
  assign moves = 2'd1 + 2'(advance_a2) + 2'(advance_a1);
  assign arriving = COUNT_W'(merge_valid)
                  + COUNT_W'(result_valid && moves >= 2'd2)
                  + COUNT_W'(next_result_valid && moves == 2'd3);

  logic advance_next;

  assign advance_next = (4'(occupancy) + 4'(arriving)) <= 4'(CAPACITY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_a1 <= 1'b1;
      advance_a2 <= 1'b1;
    end else begin
      advance_a1 <= advance_next;
      advance_a2 <= advance_a1;
    end
  end

  // Write-back
  assign writeback_valid = merge_push & merge_nested;
  assign writeback_slot = merge_slot;
  assign writeback_word = merged_word;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_output <= 1'b0;
    end else begin
      event_output <= transfer;
    end
  end

  assign idle = ~merge_valid & ~output_valid & ~buffer_used;

`ifndef SYNTHESIS
  // Checks
  logic [TILES-1:0] expected_tiles;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      expected_tiles[t] = (COORD_W'(t) - {result_rotation, 1'b0}) < COORD_W'(COORDINATES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(merge_push && !bypass && buffer_count == COUNT_W'(BUFFER_DEPTH))) else $error("rtu_merge: output buffer overflow");
      assert (!(buffer_used && !output_valid)) else $error("rtu_merge: buffer holds results behind an empty output register");
      assert (!(advance_a2 && result_valid && res_valid != expected_tiles)) else $error("rtu_merge: tile results out of step with the delay line");
      assert (!(advance_a2 && !result_valid && res_valid != '0)) else $error("rtu_merge: tile result without a job");
    end
  end
`endif

endmodule
