// Bank arbiter, slot scoreboard and write buffers
//
// Each bank takes one access per cycle. The head of the intake reads its bank while the advance
// (A1) is high and nothing orders it to wait. Dispatches and write-backs queue in a two-entry
// buffer per bank and take a cycle without a read, unless the buffer is full or its oldest entry
// has waited four cycles. A scoreboard bit per slot, set at the edge after a write is committed
// and cleared at the edge after the macro takes it, keeps every slot to one pending write.
module rtu_bank_arbiter
  import rtu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         advance_a1,

  input  logic                         head_valid,
  input  logic [SLOT_W-1:0]            head_slot,
  input  logic                         head_nested,
  input  logic                         head_waits,
  input  logic                         head_busy,
  output logic                         head_issue,

  input  logic                         dispatch_valid,
  input  logic [SLOT_W-1:0]            dispatch_slot,
  input  logic [RAY_W-1:0]             dispatch_ray,
  input  logic                         dispatch_waits,
  input  logic                         dispatch_busy,
  output logic                         dispatch_leave,

  input  logic                         writeback_valid,
  input  logic [SLOT_W-1:0]            writeback_slot,
  input  logic [WORD_W-1:0]            writeback_word,

  output logic [BANKS-1:0]             bank_enable,
  output logic [BANKS-1:0]             bank_write,
  output logic [BANKS-1:0][ADDR_W-1:0] bank_address,
  output logic [BANKS-1:0][WORD_W-1:0] bank_write_data,
  input  logic [BANKS-1:0][WORD_W-1:0] bank_read_data,
  output logic [WORD_W-1:0]            read_word,
  output logic [SLOTS-1:0]             scoreboard_next,

  output logic                         idle
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int BUFFER_DEPTH = 2;
  localparam int AGE_LIMIT = 4;
  localparam int AGE_W = $clog2(AGE_LIMIT + 1);

  logic [SLOTS-1:0] scoreboard;

  // Write buffers, two entries per bank
  logic [BANKS-1:0][BUFFER_DEPTH-1:0]              buffer_full;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][ADDR_W-1:0]  buffer_address;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][WORD_W-1:0]  buffer_data;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][AGE_W-1:0]   buffer_age;
  logic [BANKS-1:0]                                buffer_read;
  logic [BANKS-1:0]                                buffer_write;

  logic [BANK_W-1:0] read_bank;

  // Requests by bank
  logic [BANK_W-1:0] head_bank;
  logic [BANK_W-1:0] dispatch_bank;
  logic [BANK_W-1:0] writeback_bank;
  logic [BANKS-1:0]  writeback_here;
  logic [BANKS-1:0]  dispatch_here;
  logic [BANKS-1:0]  buffer_urgent;
  logic [BANKS-1:0]  read_grant;
  logic [BANKS-1:0]  write_grant;

  assign head_bank = head_slot[BANK_W-1:0];
  assign dispatch_bank = dispatch_slot[BANK_W-1:0];
  assign writeback_bank = writeback_slot[BANK_W-1:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      writeback_here[b] = writeback_valid & (writeback_bank == BANK_W'(b));
      dispatch_here[b] = dispatch_leave & (dispatch_bank == BANK_W'(b));
    end
  end

  // Read of the intake head
  assign head_issue = advance_a1 & head_valid & ~head_waits & ~head_busy & ~buffer_urgent[head_bank];

  // Dispatch into its write buffer
  // The room test ignores a write that leaves the buffer in the same cycle, to keep the read
  // decision out of this path. A write-back always finds room, because a full buffer always
  // writes.
  logic dispatch_room;

  assign dispatch_room = ~(|buffer_full[dispatch_bank])
                       | (~(&buffer_full[dispatch_bank]) & ~writeback_here[dispatch_bank]);
  assign dispatch_leave = dispatch_valid & ~dispatch_waits & ~dispatch_busy & dispatch_room;

  // Bank grants and macro ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_grant[b] = head_issue & (head_bank == BANK_W'(b));
      write_grant[b] = (|buffer_full[b]) & ~read_grant[b];
      bank_enable[b] = read_grant[b] | write_grant[b];
      bank_write[b] = write_grant[b];
      bank_address[b] = read_grant[b] ? head_slot[SLOT_W-1:BANK_W] : buffer_address[b][buffer_read[b]];
      bank_write_data[b] = buffer_data[b][buffer_read[b]];
    end
  end

  // Buffer positions taken and freed
  // A write-back and a dispatch to one bank in the same cycle take two positions, the write-back
  // first.
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] push_mask;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] pop_mask;
  logic [BANKS-1:0]                   push_one;
  logic [BANKS-1:0]                   push_two;

  always_comb begin
    push_mask = '0;
    pop_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      push_one[b] = writeback_here[b] | dispatch_here[b];
      push_two[b] = writeback_here[b] & dispatch_here[b];
      push_mask[b][buffer_write[b]] = push_one[b];
      push_mask[b][~buffer_write[b]] = push_two[b];
      pop_mask[b][buffer_read[b]] = write_grant[b];
    end
  end

  // Scoreboard updates, one edge after each commit and each write
  // The next scoreboard then comes from registers alone. The intake compares the heads with the
  // commits of the last edge, whose bits are not set yet.
  logic                         committed_nested;
  logic [SLOT_W-1:0]            committed_nested_slot;
  logic                         committed_dispatch;
  logic [SLOT_W-1:0]            committed_dispatch_slot;
  logic [BANKS-1:0]             written;
  logic [BANKS-1:0][ADDR_W-1:0] written_address;
  logic [SLOTS-1:0]             scoreboard_set;
  logic [SLOTS-1:0]             scoreboard_clear;

  always_comb begin
    scoreboard_set = (SLOTS'(committed_nested) << committed_nested_slot)
                   | (SLOTS'(committed_dispatch) << committed_dispatch_slot);
    scoreboard_clear = '0;
    for (int b = 0; b < BANKS; b++) begin
      scoreboard_clear = scoreboard_clear | (SLOTS'(written[b]) << {written_address[b], BANK_W'(b)});
    end
  end

  assign scoreboard_next = (scoreboard & ~scoreboard_clear) | scoreboard_set;

  always_ff @(posedge clk) begin
    committed_nested_slot <= head_slot;
    committed_dispatch_slot <= dispatch_slot;
    for (int b = 0; b < BANKS; b++) begin
      written_address[b] <= buffer_address[b][buffer_read[b]];
    end
  end

  // Next state of the buffers
  // The urgent flag of each bank is registered from it, to keep the age test out of the read
  // decision.
  logic [BANKS-1:0][BUFFER_DEPTH-1:0]            full_next;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][AGE_W-1:0] age_next;
  logic [BANKS-1:0]                              read_next;
  logic [BANKS-1:0]                              urgent_next;

  always_comb begin
    full_next = (buffer_full & ~pop_mask) | push_mask;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < BUFFER_DEPTH; p++) begin
        if (push_mask[b][p]) begin
          age_next[b][p] = '0;
        end else if (buffer_full[b][p] && buffer_age[b][p] < AGE_W'(AGE_LIMIT)) begin
          age_next[b][p] = buffer_age[b][p] + 1'b1;
        end else begin
          age_next[b][p] = buffer_age[b][p];
        end
      end
      read_next[b] = buffer_read[b] ^ write_grant[b];
      urgent_next[b] = (&full_next[b])
                     | (full_next[b][read_next[b]] & (age_next[b][read_next[b]] >= AGE_W'(AGE_LIMIT)));
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoreboard <= '0;
      committed_nested <= 1'b0;
      committed_dispatch <= 1'b0;
      written <= '0;
      buffer_full <= '0;
      buffer_age <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_urgent <= '0;
    end else begin
      scoreboard <= scoreboard_next;
      committed_nested <= head_issue & head_nested;
      committed_dispatch <= dispatch_leave;
      written <= write_grant;
      buffer_full <= full_next;
      buffer_age <= age_next;
      buffer_read <= read_next;
      buffer_urgent <= urgent_next;
      for (int b = 0; b < BANKS; b++) begin
        buffer_write[b] <= buffer_write[b] ^ (push_one[b] & ~push_two[b]);
      end
    end
  end

  // Buffered words, each entry behind its own clock gate
  // An entry takes the write-back when one arrives for its bank and it is the first position,
  // and the dispatch otherwise.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < BUFFER_DEPTH; p++) begin : g_entry
      logic              entry_clk;
      logic              take_writeback;
      logic [ADDR_W-1:0] entry_address;
      logic [WORD_W-1:0] entry_data;

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_mask[b][p] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      assign take_writeback = writeback_here[b] & (buffer_write[b] == 1'(p));

      always_ff @(posedge entry_clk) begin
        if (take_writeback) begin
          entry_address <= writeback_slot[SLOT_W-1:BANK_W];
          entry_data <= writeback_word;
        end else begin
          entry_address <= dispatch_slot[SLOT_W-1:BANK_W];
          entry_data <= {{ERR_W{1'b0}}, dispatch_ray};
        end
      end

      assign buffer_address[b][p] = entry_address;
      assign buffer_data[b][p] = entry_data;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (head_issue) begin
      read_bank <= head_bank;
    end
  end

  assign read_word = bank_read_data[read_bank];

  assign idle = ~(|buffer_full) & ~(|scoreboard);

`ifndef SYNTHESIS
  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((scoreboard_set & scoreboard) == '0) else $error("rtu_bank_arbiter: second write pending on a slot");
      assert ((scoreboard_clear & ~scoreboard) == '0) else $error("rtu_bank_arbiter: write to a slot without its scoreboard bit");
      assert ((push_mask & buffer_full & ~pop_mask) == '0) else $error("rtu_bank_arbiter: write buffer overflow");
      assert (!writeback_valid || scoreboard[writeback_slot]) else $error("rtu_bank_arbiter: write-back without its scoreboard bit");
      assert (!head_valid || head_busy == (scoreboard[head_slot] | scoreboard_set[head_slot]))
        else $error("rtu_bank_arbiter: intake copy of the scoreboard differs for the head");
      assert (!dispatch_valid || dispatch_busy == (scoreboard[dispatch_slot] | scoreboard_set[dispatch_slot]))
        else $error("rtu_bank_arbiter: intake copy of the scoreboard differs for the dispatch");
    end
  end
`endif

endmodule
