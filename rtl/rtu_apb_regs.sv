// APB registers of the unit, in both clock domains
//
// The pclk half answers every APB access with one wait state, keeps the control and
// status registers and its own copy of the last counter snapshot. The clk half counts the
// core events, copies the counters into a held register on request and issues the BIST
// start pulse. Requests cross with four-phase handshakes, and the held counters and the
// BIST fail bits are copied into pclk only under a synchronized flag. A core reset is kept
// on core_reset_n until the pclk half has seen it and dropped its requests, so a start
// that was in flight is never carried out after the reset.
module rtu_apb_regs
  import rtu_pkg::*;
(
  input  logic                  pclk,
  input  logic                  apb_reset_n,
  input  logic                  clk,
  input  logic                  core_reset_sync_n,
  output logic                  core_reset_n,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic                  bist_start,
  input  logic                  bist_draining,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic                  bist_aborted,
  input  logic [BANKS-1:0]      bist_fail,

  input  logic                  event_handoff,
  input  logic                  event_dispatch,
  input  logic                  event_output,
  input  logic                  event_writeback,
  input  logic                  event_stall
);

  // Register map, by word address
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_HANDOFFS = 10'h004;
  localparam logic [9:0] WORD_DISPATCHES = 10'h005;
  localparam logic [9:0] WORD_OUTPUTS = 10'h006;
  localparam logic [9:0] WORD_WRITEBACKS = 10'h007;
  localparam logic [9:0] WORD_STALLS = 10'h008;

  localparam logic [APB_DATA_W-1:0] ID_VALUE = 32'h5254_5501;
  localparam int COUNTERS = 5;
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  // pclk view of a BIST run that this side started
  typedef enum logic [2:0] {
    BIST_NONE,
    BIST_REQUEST,
    BIST_WAIT,
    BIST_ACTIVE,
    BIST_SETTLE,
    BIST_DONE,
    BIST_ABORTED
  } bist_state_t;

  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_REQUEST,
    SNAPSHOT_SETTLE
  } snapshot_state_t;

  // clk half
  logic                               start_request_sync;
  logic                               snapshot_request_sync;
  logic                               confirm_sync;
  logic                               apb_reset_clk_n;
  logic                               reset_notice_q;
  logic                               handshake_reset_n;
  logic                               start_ack_q;
  logic                               start_pulse_q;
  logic                               snapshot_ack_q;
  logic                               snapshot_capture;
  logic [COUNTERS-1:0]                event_q;
  logic [COUNTERS-1:0][APB_DATA_W-1:0] count_q;
  logic [COUNTERS-1:0][APB_DATA_W-1:0] held_q;

  // pclk half
  logic                               notice_sync;
  logic                               start_ack_sync;
  logic                               snapshot_ack_sync;
  logic                               draining_sync;
  logic                               running_sync;
  logic                               done_sync;
  logic                               apb_live_q;
  logic                               pready_q;
  logic                               pslverr_q;
  logic [APB_DATA_W-1:0]              prdata_q;
  logic                               confirm_q;
  logic                               start_request_q;
  bist_state_t                        bist_state_q;
  logic [1:0]                         bist_settle_q;
  logic [BANKS-1:0]                   fail_q;
  logic                               snapshot_request_q;
  snapshot_state_t                    snapshot_state_q;
  logic [1:0]                         snapshot_settle_q;
  logic                               snapshot_valid_q;
  logic [COUNTERS-1:0][APB_DATA_W-1:0] snapshot_q;

  logic                               core_held;
  logic                               bist_in_flight;
  logic                               bist_idle;
  logic                               snapshot_busy;
  logic                               start_allowed;
  logic                               snapshot_allowed;
  logic [APB_DATA_W-1:0]              status_word;
  logic [9:0]                         word_address;
  logic                               access;
  logic                               address_known;
  logic                               writable;
  logic                               counter_read;
  logic [APB_DATA_W-1:0]              read_word;
  logic                               start_wanted;
  logic                               snapshot_wanted;
  logic                               access_error;
  logic                               start_accepted;
  logic                               snapshot_accepted;

  // Crossings into clk. They reset with core_reset_sync_n, not core_reset_n, because the
  // reset extension below waits on them.
  rtu_sync #(
    .WIDTH (3)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_reset_sync_n),
    .data_in  ({confirm_q, snapshot_request_q, start_request_q}),
    .data_out ({confirm_sync, snapshot_request_sync, start_request_sync})
  );

  rtu_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_to_clk (
    .clk      (clk),
    .rst_n    (core_reset_sync_n),
    .data_in  (apb_reset_n),
    .data_out (apb_reset_clk_n)
  );

  // Core reset extension. The notice is set by every core reset, however short, and is
  // cleared only once the pclk half has confirmed it, or is itself in reset, and both of
  // its requests are seen low.
  always_ff @(posedge clk) begin
    if (!core_reset_sync_n) begin
      reset_notice_q <= 1'b1;
    end else if ((confirm_sync || !apb_reset_clk_n) && !start_request_sync && !snapshot_request_sync) begin
      reset_notice_q <= 1'b0;
    end
  end

  assign core_reset_n = core_reset_sync_n && !reset_notice_q;

  // Either reset clears the clk half of the handshakes
  assign handshake_reset_n = core_reset_n && apb_reset_clk_n;

  // BIST start
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      start_ack_q <= 1'b0;
      start_pulse_q <= 1'b0;
    end else begin
      start_pulse_q <= 1'b0;
      if (!start_request_sync) begin
        start_ack_q <= 1'b0;
      end else if (!start_ack_q && !bist_draining && !bist_running) begin
        start_ack_q <= 1'b1;
        start_pulse_q <= 1'b1;
      end
    end
  end

  assign bist_start = start_pulse_q;

  // Event counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_q <= '0;
      count_q <= '0;
    end else begin
      event_q <= {event_stall, event_writeback, event_output, event_dispatch, event_handoff};
      for (int index = 0; index < COUNTERS; index++) begin
        count_q[index] <= count_q[index] + APB_DATA_W'(event_q[index]);
      end
    end
  end

  // Counter snapshot
  assign snapshot_capture = handshake_reset_n && snapshot_request_sync && !snapshot_ack_q;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      held_q <= '0;
    end else if (snapshot_capture) begin
      held_q <= count_q;
    end
  end

  // Crossings into pclk
  rtu_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk      (pclk),
    .rst_n    (apb_reset_n),
    .data_in  ({reset_notice_q, snapshot_ack_q, start_ack_q, bist_done, bist_running, bist_draining}),
    .data_out ({notice_sync, snapshot_ack_sync, start_ack_sync, done_sync, running_sync, draining_sync})
  );

  // The synchronizers hold their reset values on the first edge after the reset, so
  // nothing acts on them before the second
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_live_q <= 1'b0;
    end else begin
      apb_live_q <= 1'b1;
    end
  end

  // Status
  assign core_held = notice_sync || confirm_q;
  assign bist_in_flight = (bist_state_q == BIST_REQUEST) || (bist_state_q == BIST_WAIT) ||
                          (bist_state_q == BIST_ACTIVE) || (bist_state_q == BIST_SETTLE);
  assign bist_idle = !bist_in_flight && !draining_sync && !running_sync && !start_ack_sync;
  assign start_allowed = !core_held && bist_idle;
  assign snapshot_busy = (snapshot_state_q != SNAPSHOT_IDLE) || snapshot_ack_sync;
  assign snapshot_allowed = !core_held && !snapshot_busy;

  always_comb begin
    status_word = '0;
    status_word[0] = core_held;
    status_word[1] = bist_idle;
    status_word[2] = draining_sync;
    status_word[3] = running_sync;
    status_word[4] = bist_state_q == BIST_DONE;
    status_word[5] = bist_state_q == BIST_ABORTED;
    status_word[6] = snapshot_busy;
    status_word[7] = snapshot_valid_q;
    status_word[11:8] = (bist_state_q == BIST_DONE) ? fail_q : '0;
  end

  // Address decode
  assign word_address = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !pready_q && apb_live_q;

  always_comb begin
    address_known = 1'b1;
    writable = 1'b0;
    counter_read = 1'b0;
    read_word = '0;
    unique case (word_address)
      WORD_ID: begin
        read_word = ID_VALUE;
      end
      WORD_CONTROL: begin
        writable = 1'b1;
      end
      WORD_STATUS: begin
        read_word = status_word;
      end
      WORD_HANDOFFS: begin
        counter_read = 1'b1;
        read_word = snapshot_q[0];
      end
      WORD_DISPATCHES: begin
        counter_read = 1'b1;
        read_word = snapshot_q[1];
      end
      WORD_OUTPUTS: begin
        counter_read = 1'b1;
        read_word = snapshot_q[2];
      end
      WORD_WRITEBACKS: begin
        counter_read = 1'b1;
        read_word = snapshot_q[3];
      end
      WORD_STALLS: begin
        counter_read = 1'b1;
        read_word = snapshot_q[4];
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  assign start_wanted = apb_pwrite && (word_address == WORD_CONTROL) && apb_pwdata[0];
  assign snapshot_wanted = apb_pwrite && (word_address == WORD_CONTROL) && apb_pwdata[1];

  assign access_error = !address_known ||
                        (apb_pwrite && !writable) ||
                        (!apb_pwrite && counter_read && !snapshot_valid_q) ||
                        (start_wanted && !start_allowed) ||
                        (snapshot_wanted && !snapshot_allowed);

  assign start_accepted = access && start_wanted && !access_error;
  assign snapshot_accepted = access && snapshot_wanted && !access_error;

  // Response, one wait state after the first cycle of the access phase
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (access) begin
      pready_q <= 1'b1;
      pslverr_q <= access_error;
      prdata_q <= (apb_pwrite || access_error) ? '0 : read_word;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // Core reset confirmation
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      confirm_q <= 1'b0;
    end else if (apb_live_q) begin
      confirm_q <= notice_sync;
    end
  end

  // BIST run. A run counts as seen only once the core has shown it draining or running,
  // so the done flag of an earlier run is never taken for this one. The fail bits are
  // copied under done and shown after SETTLE_CYCLES more edges without a core reset,
  // which covers a reset that cleared them just before the copy. A core reset also
  // clears the BIST's own state, so an aborted run is known only here and bist_aborted
  // is not used.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      start_request_q <= 1'b0;
      bist_state_q <= BIST_NONE;
      bist_settle_q <= '0;
      fail_q <= '0;
    end else if (apb_live_q) begin
      if (notice_sync) begin
        start_request_q <= 1'b0;
        if (bist_in_flight) begin
          bist_state_q <= BIST_ABORTED;
        end
      end else if (start_accepted) begin
        start_request_q <= 1'b1;
        bist_state_q <= BIST_REQUEST;
        fail_q <= '0;
      end else begin
        unique case (bist_state_q)
          BIST_REQUEST: begin
            if (start_ack_sync) begin
              start_request_q <= 1'b0;
              bist_state_q <= BIST_WAIT;
            end
          end
          BIST_WAIT: begin
            if (draining_sync || running_sync) begin
              bist_state_q <= BIST_ACTIVE;
            end
          end
          BIST_ACTIVE: begin
            if (done_sync && !draining_sync && !running_sync) begin
              fail_q <= bist_fail;
              bist_settle_q <= '0;
              bist_state_q <= BIST_SETTLE;
            end
          end
          BIST_SETTLE: begin
            bist_settle_q <= bist_settle_q + 2'd1;
            if (bist_settle_q == SETTLE_CYCLES) begin
              bist_state_q <= BIST_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Counter snapshot, copied under the acknowledge and checked as the fail bits are
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      snapshot_request_q <= 1'b0;
      snapshot_state_q <= SNAPSHOT_IDLE;
      snapshot_settle_q <= '0;
      snapshot_valid_q <= 1'b0;
    end else if (apb_live_q) begin
      if (notice_sync) begin
        snapshot_request_q <= 1'b0;
        snapshot_state_q <= SNAPSHOT_IDLE;
      end else if (snapshot_accepted) begin
        snapshot_request_q <= 1'b1;
        snapshot_state_q <= SNAPSHOT_REQUEST;
        snapshot_valid_q <= 1'b0;
      end else begin
        unique case (snapshot_state_q)
          SNAPSHOT_REQUEST: begin
            if (snapshot_ack_sync) begin
              snapshot_request_q <= 1'b0;
              snapshot_settle_q <= '0;
              snapshot_state_q <= SNAPSHOT_SETTLE;
            end
          end
          SNAPSHOT_SETTLE: begin
            if (snapshot_settle_q != SETTLE_CYCLES) begin
              snapshot_settle_q <= snapshot_settle_q + 2'd1;
            end else if (!snapshot_ack_sync) begin
              snapshot_state_q <= SNAPSHOT_IDLE;
              snapshot_valid_q <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      snapshot_q <= '0;
    end else if (apb_live_q && !notice_sync && snapshot_state_q == SNAPSHOT_REQUEST && snapshot_ack_sync) begin
      snapshot_q <= held_q;
    end
  end

endmodule
