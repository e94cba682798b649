// Aldeyjarfoss-RTU top: spine units, tiles, banks, registers and BIST
module rtu_top
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  lh_valid,
  output logic                  lh_ready,
  input  logic [SLOT_W-1:0]     lh_slot,
  input  logic [LEVEL_W-1:0]    lh_level,
  input  logic [MATRIX_W-1:0]   lh_matrix,

  input  logic                  dsp_valid,
  output logic                  dsp_ready,
  input  logic [SLOT_W-1:0]     dsp_slot,
  input  logic [RAY_W-1:0]      dsp_ray,

  output logic                  bt_valid,
  input  logic                  bt_ready,
  output logic [SLOT_W-1:0]     bt_slot,
  output logic [RAY_W-1:0]      bt_ray,
  output logic [ERR_W-1:0]      bt_err,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset_sync_n;
  logic apb_reset_n;
  logic core_reset_n;

  rtu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  rtu_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (apb_reset_n)
  );

  // Spine wiring
  logic                          hold;
  logic                          head_valid;
  logic [SLOT_W-1:0]             head_slot;
  logic                          head_nested;
  logic                          head_waits;
  logic                          head_busy;
  logic                          dispatch_busy;
  logic [SLOTS-1:0]              scoreboard_next;
  logic                          head_issue;
  logic [SLOT_W-1:0]             issued_slot;
  logic                          issued_nested;
  logic [MATRIX_W-1:0]           issued_matrix;
  logic                          dispatch_valid;
  logic [SLOT_W-1:0]             dispatch_slot;
  logic [RAY_W-1:0]              dispatch_ray;
  logic                          dispatch_waits;
  logic                          dispatch_leave;
  logic                          writeback_valid;
  logic [SLOT_W-1:0]             writeback_slot;
  logic [WORD_W-1:0]             writeback_word;
  logic [WORD_W-1:0]             read_word;
  logic                          advance_a1;
  logic                          advance_a2;
  logic                          result_valid;
  logic [SLOT_W-1:0]             result_slot;
  logic                          result_nested;
  logic [1:0]                    result_rotation;
  logic                          next_result_valid;
  logic                          intake_empty;
  logic                          arbiter_idle;
  logic                          operand_idle;
  logic                          merge_idle;
  logic                          event_handoff;
  logic                          event_dispatch;
  logic                          event_output;

  // Tile operands and results
  logic [TILES-1:0]              op_valid;
  logic [TILES-1:0][COORD_W-1:0] op_coord;
  logic [MATRIX_W-1:0]           op_matrix;
  logic [RAY_W-1:0]              op_ray;
  logic [ERR_W-1:0]              op_err;
  logic [TILES-1:0]              res_valid;
  logic [TILES-1:0][31:0]        res_value;
  logic [TILES-1:0][15:0]        res_error;

  // Bank ports
  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][ADDR_W-1:0]  bank_address;
  logic [BANKS-1:0][WORD_W-1:0]  bank_write_data;
  logic [BANKS-1:0][WORD_W-1:0]  bank_read_data;

  // BIST
  logic                          bist_start;
  logic                          bist_draining;
  logic                          bist_running;
  logic                          bist_done;
  logic                          bist_aborted;
  logic [BANKS-1:0]              bist_fail;
  logic                          bist_active;
  logic [ADDR_W-1:0]             bist_address;
  logic                          bist_write;
  logic [WORD_W-1:0]             bist_write_data;
  logic [BANKS-1:0]              bist_select;
  logic                          idle;

  // Intake
  rtu_intake u_intake (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .lh_valid       (lh_valid),
    .lh_ready       (lh_ready),
    .lh_slot        (lh_slot),
    .lh_level       (lh_level),
    .lh_matrix      (lh_matrix),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_slot       (dsp_slot),
    .dsp_ray        (dsp_ray),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_nested    (head_nested),
    .head_waits     (head_waits),
    .head_issue     (head_issue),
    .issued_slot    (issued_slot),
    .issued_nested  (issued_nested),
    .issued_matrix  (issued_matrix),
    .dispatch_valid (dispatch_valid),
    .dispatch_slot  (dispatch_slot),
    .dispatch_ray   (dispatch_ray),
    .dispatch_waits (dispatch_waits),
    .dispatch_leave (dispatch_leave),
    .scoreboard_next (scoreboard_next),
    .head_busy       (head_busy),
    .dispatch_busy   (dispatch_busy),
    .empty           (intake_empty),
    .event_handoff  (event_handoff),
    .event_dispatch (event_dispatch)
  );

  // Bank arbiter
  rtu_bank_arbiter u_bank_arbiter (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .advance_a1      (advance_a1),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_nested     (head_nested),
    .head_waits      (head_waits),
    .head_busy       (head_busy),
    .head_issue      (head_issue),
    .dispatch_valid  (dispatch_valid),
    .dispatch_slot   (dispatch_slot),
    .dispatch_ray    (dispatch_ray),
    .dispatch_waits  (dispatch_waits),
    .dispatch_busy   (dispatch_busy),
    .dispatch_leave  (dispatch_leave),
    .writeback_valid (writeback_valid),
    .writeback_slot  (writeback_slot),
    .writeback_word  (writeback_word),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .read_word       (read_word),
    .scoreboard_next (scoreboard_next),
    .idle            (arbiter_idle)
  );

  // Banks
  rtu_bank_ram u_bank_0 (
    .clk             (clk),
    .enable          (bank_enable[0]),
    .write           (bank_write[0]),
    .address         (bank_address[0]),
    .write_data      (bank_write_data[0]),
    .bist_active     (bist_active),
    .bist_enable     (bist_select[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bank_read_data[0])
  );

  rtu_bank_ram u_bank_1 (
    .clk             (clk),
    .enable          (bank_enable[1]),
    .write           (bank_write[1]),
    .address         (bank_address[1]),
    .write_data      (bank_write_data[1]),
    .bist_active     (bist_active),
    .bist_enable     (bist_select[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bank_read_data[1])
  );

  rtu_bank_ram u_bank_2 (
    .clk             (clk),
    .enable          (bank_enable[2]),
    .write           (bank_write[2]),
    .address         (bank_address[2]),
    .write_data      (bank_write_data[2]),
    .bist_active     (bist_active),
    .bist_enable     (bist_select[2]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bank_read_data[2])
  );

  rtu_bank_ram u_bank_3 (
    .clk             (clk),
    .enable          (bank_enable[3]),
    .write           (bank_write[3]),
    .address         (bank_address[3]),
    .write_data      (bank_write_data[3]),
    .bist_active     (bist_active),
    .bist_enable     (bist_select[3]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bank_read_data[3])
  );

  // Operand stage
  rtu_operand u_operand (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .advance_a2        (advance_a2),
    .head_issue        (head_issue),
    .issued_slot       (issued_slot),
    .issued_nested     (issued_nested),
    .issued_matrix     (issued_matrix),
    .read_word         (read_word),
    .op_valid          (op_valid),
    .op_coord          (op_coord),
    .op_matrix         (op_matrix),
    .op_ray            (op_ray),
    .op_err            (op_err),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_nested     (result_nested),
    .result_rotation   (result_rotation),
    .next_result_valid (next_result_valid),
    .idle              (operand_idle)
  );

  // Tiles
  rtu_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[0]),
    .op_coord  (op_coord[0]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[0]),
    .res_value (res_value[0]),
    .res_error (res_error[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  rtu_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[1]),
    .op_coord  (op_coord[1]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[1]),
    .res_value (res_value[1]),
    .res_error (res_error[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  rtu_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[2]),
    .op_coord  (op_coord[2]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[2]),
    .res_value (res_value[2]),
    .res_error (res_error[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  rtu_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[3]),
    .op_coord  (op_coord[3]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[3]),
    .res_value (res_value[3]),
    .res_error (res_error[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  rtu_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[4]),
    .op_coord  (op_coord[4]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[4]),
    .res_value (res_value[4]),
    .res_error (res_error[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  rtu_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[5]),
    .op_coord  (op_coord[5]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[5]),
    .res_value (res_value[5]),
    .res_error (res_error[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  rtu_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[6]),
    .op_coord  (op_coord[6]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[6]),
    .res_value (res_value[6]),
    .res_error (res_error[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  rtu_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .advance   (advance_a1),
    .op_valid  (op_valid[7]),
    .op_coord  (op_coord[7]),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid[7]),
    .res_value (res_value[7]),
    .res_error (res_error[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // Merge and output
  rtu_merge u_merge (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_nested     (result_nested),
    .result_rotation   (result_rotation),
    .next_result_valid (next_result_valid),
    .res_valid         (res_valid),
    .res_value         (res_value),
    .res_error         (res_error),
    .advance_a1        (advance_a1),
    .advance_a2        (advance_a2),
    .bt_valid          (bt_valid),
    .bt_ready          (bt_ready),
    .bt_slot           (bt_slot),
    .bt_ray            (bt_ray),
    .bt_err            (bt_err),
    .writeback_valid   (writeback_valid),
    .writeback_slot    (writeback_slot),
    .writeback_word    (writeback_word),
    .idle              (merge_idle),
    .event_output      (event_output)
  );

  // Registers and BIST
  assign idle = intake_empty & arbiter_idle & operand_idle & merge_idle;

  rtu_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .clk               (clk),
    .core_reset_sync_n (core_reset_sync_n),
    .core_reset_n      (core_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .bist_start        (bist_start),
    .bist_draining     (bist_draining),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_aborted      (bist_aborted),
    .bist_fail         (bist_fail),
    .event_handoff     (event_handoff),
    .event_dispatch    (event_dispatch),
    .event_output      (event_output),
    .event_writeback   (writeback_valid),
    .event_stall       (~advance_a2)
  );

  rtu_mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .start      (bist_start),
    .hold       (hold),
    .idle       (idle),
    .draining   (bist_draining),
    .running    (bist_running),
    .done       (bist_done),
    .aborted    (bist_aborted),
    .fail       (bist_fail),
    .active     (bist_active),
    .addr       (bist_address),
    .write      (bist_write),
    .write_data (bist_write_data),
    .select     (bist_select),
    .read_data  (bank_read_data)
  );

endmodule
