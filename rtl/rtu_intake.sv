// Hand-off intake and dispatch skid
//
// Both ports capture straight into two-entry circular buffers, and lh_ready and dsp_ready come
// from registers that never look at the same cycle's valid. Requests leave in order from the heads.
// An entry notes, when it is accepted, which entries of the other kind for its slot are already
// waiting (a hand-off counts before a dispatch of the same cycle), and it is held until those have
// left. Each entry also keeps a copy of the 32 scoreboard bits of its slot's group, so the heads'
// scoreboard checks start from registers.
module rtu_intake
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  input  logic                lh_valid,
  output logic                lh_ready,
  input  logic [SLOT_W-1:0]   lh_slot,
  input  logic [LEVEL_W-1:0]  lh_level,
  input  logic [MATRIX_W-1:0] lh_matrix,

  input  logic                dsp_valid,
  output logic                dsp_ready,
  input  logic [SLOT_W-1:0]   dsp_slot,
  input  logic [RAY_W-1:0]    dsp_ray,

  output logic                head_valid,
  output logic [SLOT_W-1:0]   head_slot,
  output logic                head_nested,
  output logic                head_waits,
  input  logic                head_issue,

  output logic [SLOT_W-1:0]   issued_slot,
  output logic                issued_nested,
  output logic [MATRIX_W-1:0] issued_matrix,

  output logic                dispatch_valid,
  output logic [SLOT_W-1:0]   dispatch_slot,
  output logic [RAY_W-1:0]    dispatch_ray,
  output logic                dispatch_waits,
  input  logic                dispatch_leave,

  input  logic [SLOTS-1:0]    scoreboard_next,
  output logic                head_busy,
  output logic                dispatch_busy,

  output logic                empty,
  output logic                event_handoff,
  output logic                event_dispatch
);

  localparam int HANDOFF_DEPTH = 2;
  localparam int DISPATCH_DEPTH = 2;
  localparam int HANDOFF_POINTER_W = $clog2(HANDOFF_DEPTH);
  localparam int DISPATCH_POINTER_W = $clog2(DISPATCH_DEPTH);
  localparam int GROUP_W = 5;
  localparam int GROUP_SIZE = 1 << GROUP_W;

  // Hand-off entries
  logic [HANDOFF_DEPTH-1:0]                     handoff_full;
  logic [HANDOFF_DEPTH-1:0][SLOT_W-1:0]         handoff_slots;
  logic [HANDOFF_DEPTH-1:0]                     handoff_nested;
  logic [HANDOFF_DEPTH-1:0][MATRIX_W-1:0]       handoff_matrices;
  logic [HANDOFF_DEPTH-1:0][DISPATCH_DEPTH-1:0] handoff_after;
  logic [HANDOFF_POINTER_W-1:0]                 handoff_read;
  logic [HANDOFF_POINTER_W-1:0]                 handoff_write;
  logic [HANDOFF_POINTER_W-1:0]                 handoff_issued;
  logic                                         recent_nested;
  logic                                         recent_dispatch;

  // Dispatch entries
  logic [DISPATCH_DEPTH-1:0]                    dispatch_full;
  logic [DISPATCH_DEPTH-1:0][SLOT_W-1:0]        dispatch_slots;
  logic [DISPATCH_DEPTH-1:0][RAY_W-1:0]         dispatch_rays;
  logic [DISPATCH_DEPTH-1:0][HANDOFF_DEPTH-1:0] dispatch_after;
  logic [DISPATCH_POINTER_W-1:0]                dispatch_read;
  logic [DISPATCH_POINTER_W-1:0]                dispatch_write;

  // Transfers and their entries
  logic                      handoff_push;
  logic                      dispatch_push;
  logic [HANDOFF_DEPTH-1:0]  handoff_push_mask;
  logic [HANDOFF_DEPTH-1:0]  handoff_pop_mask;
  logic [DISPATCH_DEPTH-1:0] dispatch_push_mask;
  logic [DISPATCH_DEPTH-1:0] dispatch_pop_mask;
  logic [HANDOFF_DEPTH-1:0]  handoff_full_next;
  logic [DISPATCH_DEPTH-1:0] dispatch_full_next;

  assign handoff_push = lh_valid & lh_ready;
  assign dispatch_push = dsp_valid & dsp_ready;

  always_comb begin
    handoff_push_mask = '0;
    handoff_pop_mask = '0;
    dispatch_push_mask = '0;
    dispatch_pop_mask = '0;
    handoff_push_mask[handoff_write] = handoff_push;
    handoff_pop_mask[handoff_read] = head_issue;
    dispatch_push_mask[dispatch_write] = dispatch_push;
    dispatch_pop_mask[dispatch_read] = dispatch_leave;
  end

  assign handoff_full_next = (handoff_full & ~handoff_pop_mask) | handoff_push_mask;
  assign dispatch_full_next = (dispatch_full & ~dispatch_pop_mask) | dispatch_push_mask;

  // Ready after a push and without one, so that valid only picks between them
  logic handoff_room_if_push;
  logic handoff_room_if_idle;
  logic dispatch_room_if_push;
  logic dispatch_room_if_idle;

  always_comb begin
    logic [HANDOFF_DEPTH-1:0]  handoff_left;
    logic [DISPATCH_DEPTH-1:0] dispatch_left;
    logic [HANDOFF_DEPTH-1:0]  handoff_write_mask;
    logic [DISPATCH_DEPTH-1:0] dispatch_write_mask;
    handoff_left = handoff_full & ~handoff_pop_mask;
    dispatch_left = dispatch_full & ~dispatch_pop_mask;
    handoff_write_mask = '0;
    dispatch_write_mask = '0;
    handoff_write_mask[handoff_write] = 1'b1;
    dispatch_write_mask[dispatch_write] = 1'b1;
    handoff_room_if_push = ~hold & ~(&(handoff_left | handoff_write_mask));
    handoff_room_if_idle = ~hold & ~(&handoff_left);
    dispatch_room_if_push = ~hold & ~(&(dispatch_left | dispatch_write_mask));
    dispatch_room_if_idle = ~hold & ~(&dispatch_left);
  end

  // Notes taken at acceptance
  // An entry that leaves at the same edge is not noted, so that a note never points at a
  // position that a younger request may fill next.
  logic [DISPATCH_DEPTH-1:0] new_handoff_after;
  logic [HANDOFF_DEPTH-1:0]  new_dispatch_after;

  always_comb begin
    for (int j = 0; j < DISPATCH_DEPTH; j++) begin
      new_handoff_after[j] = dispatch_full[j] & ~dispatch_pop_mask[j] & (dispatch_slots[j] == lh_slot);
    end
    for (int i = 0; i < HANDOFF_DEPTH; i++) begin
      new_dispatch_after[i] = (handoff_full[i] & ~handoff_pop_mask[i] & (handoff_slots[i] == dsp_slot))
                            | (handoff_push_mask[i] & (lh_slot == dsp_slot));
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_full <= '0;
      handoff_after <= '0;
      handoff_read <= '0;
      handoff_write <= '0;
      handoff_issued <= '0;
      recent_nested <= 1'b0;
      recent_dispatch <= 1'b0;
      dispatch_full <= '0;
      dispatch_after <= '0;
      dispatch_read <= '0;
      dispatch_write <= '0;
      lh_ready <= 1'b0;
      dsp_ready <= 1'b0;
      event_handoff <= 1'b0;
      event_dispatch <= 1'b0;
    end else begin
      handoff_full <= handoff_full_next;
      dispatch_full <= dispatch_full_next;
      for (int i = 0; i < HANDOFF_DEPTH; i++) begin
        if (handoff_push_mask[i]) begin
          handoff_after[i] <= new_handoff_after;
        end else begin
          handoff_after[i] <= handoff_after[i] & ~dispatch_pop_mask;
        end
      end
      for (int j = 0; j < DISPATCH_DEPTH; j++) begin
        if (dispatch_push_mask[j]) begin
          dispatch_after[j] <= new_dispatch_after;
        end else begin
          dispatch_after[j] <= dispatch_after[j] & ~handoff_pop_mask;
        end
      end
      handoff_read <= handoff_read + HANDOFF_POINTER_W'(head_issue);
      handoff_issued <= handoff_read;
      recent_nested <= head_issue & head_nested;
      recent_dispatch <= dispatch_leave;
      handoff_write <= handoff_write + HANDOFF_POINTER_W'(handoff_push);
      dispatch_read <= dispatch_read + DISPATCH_POINTER_W'(dispatch_leave);
      dispatch_write <= dispatch_write + DISPATCH_POINTER_W'(dispatch_push);
      lh_ready <= handoff_push ? handoff_room_if_push : handoff_room_if_idle;
      dsp_ready <= dispatch_push ? dispatch_room_if_push : dispatch_room_if_idle;
      event_handoff <= handoff_push;
      event_dispatch <= dispatch_push;
    end
  end

  // Payload, each entry behind its own clock gate
  for (genvar i = 0; i < HANDOFF_DEPTH; i++) begin : g_handoff_entry
    logic                entry_clk;
    logic [SLOT_W-1:0]   entry_slot;
    logic                entry_nested;
    logic [MATRIX_W-1:0] entry_matrix;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (handoff_push_mask[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= lh_slot;
      entry_nested <= |lh_level;
      entry_matrix <= lh_matrix;
    end

    assign handoff_slots[i] = entry_slot;
    assign handoff_nested[i] = entry_nested;
    assign handoff_matrices[i] = entry_matrix;
  end

  for (genvar j = 0; j < DISPATCH_DEPTH; j++) begin : g_dispatch_entry
    logic              entry_clk;
    logic [SLOT_W-1:0] entry_slot;
    logic [RAY_W-1:0]  entry_ray;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (dispatch_push_mask[j] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= dsp_slot;
      entry_ray <= dsp_ray;
    end

    assign dispatch_slots[j] = entry_slot;
    assign dispatch_rays[j] = entry_ray;
  end

  // Scoreboard groups of the entries
  // An entry that holds a request takes its group by its own slot. An empty one takes the group
  // of the slot at the port, which is right if the port fills it and does not matter otherwise,
  // so that valid stays out of this path.
  logic [HANDOFF_DEPTH-1:0][GROUP_SIZE-1:0]  handoff_group;
  logic [DISPATCH_DEPTH-1:0][GROUP_SIZE-1:0] dispatch_group;
  logic [GROUP_SIZE-1:0]                     lh_group;
  logic [GROUP_SIZE-1:0]                     dsp_group;

  function automatic logic [GROUP_SIZE-1:0] group_bits(input logic [SLOTS-1:0] board,
                                                       input logic [SLOT_W-1:0] slot);
    return board[slot[SLOT_W-1:GROUP_W] * GROUP_SIZE +: GROUP_SIZE];
  endfunction

  assign lh_group = group_bits(scoreboard_next, lh_slot);
  assign dsp_group = group_bits(scoreboard_next, dsp_slot);

  always_ff @(posedge clk) begin
    for (int i = 0; i < HANDOFF_DEPTH; i++) begin
      handoff_group[i] <= handoff_full[i] ? group_bits(scoreboard_next, handoff_slots[i]) : lh_group;
    end
    for (int j = 0; j < DISPATCH_DEPTH; j++) begin
      dispatch_group[j] <= dispatch_full[j] ? group_bits(scoreboard_next, dispatch_slots[j]) : dsp_group;
    end
  end

  // Heads
  assign head_valid = handoff_full[handoff_read];
  assign head_slot = handoff_slots[handoff_read];
  assign head_nested = handoff_nested[handoff_read];
  assign head_waits = |handoff_after[handoff_read];

  // Issued hand-off for the operand register
  // It stays in its entry until the next edge at least, because a push never takes the position
  // that is read out at the same edge.
  assign issued_slot = handoff_slots[handoff_issued];
  assign issued_nested = handoff_nested[handoff_issued];
  assign issued_matrix = handoff_matrices[handoff_issued];

  assign dispatch_valid = dispatch_full[dispatch_read];
  assign dispatch_slot = dispatch_slots[dispatch_read];
  assign dispatch_ray = dispatch_rays[dispatch_read];
  assign dispatch_waits = |dispatch_after[dispatch_read];

  // Busy slots
  // The scoreboard bit of a write committed at the last edge is set only at the next one, so the
  // heads also compare their slot with the nested hand-off that issued and the dispatch that left.
  logic [SLOT_W-1:0] recent_nested_slot;
  logic [SLOT_W-1:0] recent_dispatch_slot;

  always_ff @(posedge clk) begin
    recent_nested_slot <= head_slot;
    recent_dispatch_slot <= dispatch_slot;
  end

  assign head_busy = handoff_group[handoff_read][head_slot[GROUP_W-1:0]]
                   | (recent_nested & (recent_nested_slot == head_slot))
                   | (recent_dispatch & (recent_dispatch_slot == head_slot));
  assign dispatch_busy = dispatch_group[dispatch_read][dispatch_slot[GROUP_W-1:0]]
                       | (recent_nested & (recent_nested_slot == dispatch_slot))
                       | (recent_dispatch & (recent_dispatch_slot == dispatch_slot));

  assign empty = ~(|handoff_full) & ~(|dispatch_full);

`ifndef SYNTHESIS
  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_issue && !head_valid)) else $error("rtu_intake: issue from an empty intake");
      assert (!(dispatch_leave && !dispatch_valid)) else $error("rtu_intake: leave from an empty skid");
      assert (!(handoff_push && handoff_full[handoff_write])) else $error("rtu_intake: hand-off overwrites an entry");
      assert (!(dispatch_push && dispatch_full[dispatch_write])) else $error("rtu_intake: dispatch overwrites an entry");
    end
  end
`endif

endmodule
