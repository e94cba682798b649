// March C- memory BIST for the four ray-state banks
//
// A start raises hold, which closes the hand-off and dispatch ports, and waits until the
// spine is idle. We look at idle only after hold has been up for four cycles, and only
// when it is high on two edges in a row, so a transfer taken while the ports were closing
// is never missed.
// The banks are then the BIST's: March C- runs once with a solid and once with a
// checkerboard background, every bank gets the same access in every cycle, and a read word
// is compared two edges after its access was issued. Bank contents are lost.
//
// A core reset clears every register here, so this block cannot report an aborted run.
// The APB side remembers that the run had not finished and reports it, and aborted is
// tied low.
module rtu_mbist
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    hold,
  input  logic                    idle,
  output logic                    draining,
  output logic                    running,
  output logic                    done,
  output logic                    aborted,
  output logic [BANKS-1:0]        fail,
  output logic                    active,
  output logic [ADDR_W-1:0]       addr,
  output logic                    write,
  output logic [WORD_W-1:0]       write_data,
  output logic [BANKS-1:0]        select,
  input  logic [BANKS*WORD_W-1:0] read_data
);

  localparam int DRAIN_CYCLES = 4;
  localparam int LAST_ELEMENT = 5;
  localparam logic [ADDR_W-1:0] LAST_POSITION = '1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_MARCH,
    STATE_FLUSH
  } state_t;

  state_t            state_q;
  logic [2:0]        drain_count_q;
  logic              idle_q;
  logic              idle_before_q;
  logic              flush_count_q;

  logic              background_q;
  logic [2:0]        element_q;
  logic [ADDR_W-1:0] position_q;
  logic              phase_q;

  logic              write_even_q;
  logic              write_odd_q;
  logic              issue_check_q;
  logic              issue_even_q;
  logic              issue_odd_q;
  logic              compare_q;
  logic              compare_even_q;
  logic              compare_odd_q;

  logic              draining_q;
  logic              running_q;
  logic              done_q;
  logic [BANKS-1:0]  fail_q;
  logic [ADDR_W-1:0] addr_q;
  logic              write_q;
  logic              access_q;

  logic              drained;
  logic              op_read;
  logic              op_write;
  logic              read_value;
  logic              write_value;
  logic              descending;
  logic [ADDR_W-1:0] op_address;
  logic              last_of_address;
  logic              last_of_element;
  logic [1:0]        write_pattern;
  logic [1:0]        read_pattern;
  logic [BANKS-1:0]  mismatch;

  // Word pattern as {odd bits, even bits}. The checkerboard word is 0x5555... at even
  // addresses and 0xAAAA... at odd ones, and a one inverts it.
  function automatic logic [1:0] pattern(input logic checkerboard, input logic odd_address,
                                         input logic value);
    if (checkerboard) begin
      return {odd_address ^ value, ~(odd_address ^ value)};
    end
    return {value, value};
  endfunction

  // March C- elements
  //   0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign op_read = (element_q != 3'd0) && !phase_q;
  assign op_write = (element_q == 3'd0) || phase_q;
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_address = descending ? ~position_q : position_q;
  assign last_of_address = (element_q == 3'd0) || (element_q == 3'(LAST_ELEMENT)) || phase_q;
  assign last_of_element = last_of_address && (position_q == LAST_POSITION);
  assign write_pattern = pattern(background_q, op_address[0], write_value);
  assign read_pattern = pattern(background_q, op_address[0], read_value);

  assign drained = (drain_count_q == 3'(DRAIN_CYCLES)) && idle_q && idle_before_q;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      drain_count_q <= '0;
      idle_q <= 1'b0;
      idle_before_q <= 1'b0;
      flush_count_q <= 1'b0;
      background_q <= 1'b0;
      element_q <= '0;
      position_q <= '0;
      phase_q <= 1'b0;
    end else begin
      idle_q <= idle;
      idle_before_q <= idle_q;

      unique case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_DRAIN;
            drain_count_q <= '0;
          end
        end

        STATE_DRAIN: begin
          if (drain_count_q != 3'(DRAIN_CYCLES)) begin
            drain_count_q <= drain_count_q + 3'd1;
          end
          if (drained) begin
            state_q <= STATE_MARCH;
            background_q <= 1'b0;
            element_q <= '0;
            position_q <= '0;
            phase_q <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (!last_of_address) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            position_q <= position_q + 1'b1;
          end

          if (last_of_element) begin
            if (element_q != 3'(LAST_ELEMENT)) begin
              element_q <= element_q + 3'd1;
            end else if (!background_q) begin
              element_q <= '0;
              background_q <= 1'b1;
            end else begin
              state_q <= STATE_FLUSH;
              flush_count_q <= 1'b0;
            end
          end
        end

        STATE_FLUSH: begin
          flush_count_q <= 1'b1;
          if (flush_count_q) begin
            state_q <= STATE_IDLE;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Status, as registers because they cross to pclk. The banks are the BIST's exactly
  // while it runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      unique case (state_q)
        STATE_IDLE: begin
          if (start) begin
            draining_q <= 1'b1;
            done_q <= 1'b0;
          end
        end

        STATE_DRAIN: begin
          if (drained) begin
            draining_q <= 1'b0;
            running_q <= 1'b1;
          end
        end

        STATE_FLUSH: begin
          if (flush_count_q) begin
            running_q <= 1'b0;
            done_q <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Bank access, one per cycle while marching
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      access_q <= 1'b0;
      write_even_q <= 1'b0;
      write_odd_q <= 1'b0;
      issue_check_q <= 1'b0;
      issue_even_q <= 1'b0;
      issue_odd_q <= 1'b0;
    end else if (state_q == STATE_MARCH) begin
      addr_q <= op_address;
      write_q <= op_write;
      access_q <= 1'b1;
      write_even_q <= write_pattern[0];
      write_odd_q <= write_pattern[1];
      issue_check_q <= op_read;
      issue_even_q <= read_pattern[0];
      issue_odd_q <= read_pattern[1];
    end else begin
      write_q <= 1'b0;
      access_q <= 1'b0;
      issue_check_q <= 1'b0;
    end
  end

  // Read check: the macro captures the access one edge after issue, and its word is
  // compared at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      compare_even_q <= 1'b0;
      compare_odd_q <= 1'b0;
    end else begin
      compare_q <= issue_check_q;
      compare_even_q <= issue_even_q;
      compare_odd_q <= issue_odd_q;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_compare
    assign mismatch[bank] = |(read_data[bank*WORD_W +: WORD_W] ^ {(WORD_W/2){compare_odd_q, compare_even_q}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (state_q == STATE_IDLE && start) begin
      fail_q <= '0;
    end else if (compare_q) begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign hold = draining_q || running_q;
  assign draining = draining_q;
  assign running = running_q;
  assign done = done_q;
  assign aborted = 1'b0;
  assign fail = fail_q;
  assign active = running_q;
  assign addr = addr_q;
  assign write = write_q;
  assign write_data = {(WORD_W/2){write_odd_q, write_even_q}};
  assign select = {BANKS{access_q}};

endmodule
