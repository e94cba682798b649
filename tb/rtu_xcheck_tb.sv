// Four-state reset check of rtu_top: no control output unknown after reset without traffic
`timescale 1ns/1ps

module rtu_xcheck_tb;
  import rtu_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic lh_valid = 1'b0;
  logic lh_ready;
  logic [SLOT_W-1:0] lh_slot = '0;
  logic [LEVEL_W-1:0] lh_level = '0;
  logic [MATRIX_W-1:0] lh_matrix = '0;
  logic dsp_valid = 1'b0;
  logic dsp_ready;
  logic [SLOT_W-1:0] dsp_slot = '0;
  logic [RAY_W-1:0] dsp_ray = '0;
  logic bt_valid;
  logic bt_ready = 1'b0;
  logic [SLOT_W-1:0] bt_slot;
  logic [RAY_W-1:0] bt_ray;
  logic [ERR_W-1:0] bt_err;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic [APB_DATA_W-1:0] apb_pwdata = '0;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu_top dut (
    .clk, .rst_n, .pclk, .presetn,
    .lh_valid, .lh_ready, .lh_slot, .lh_level, .lh_matrix,
    .dsp_valid, .dsp_ready, .dsp_slot, .dsp_ray,
    .bt_valid, .bt_ready, .bt_slot, .bt_ray, .bt_err,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  real core_period_ns = 0.909;
  int errors = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0 * 1ns) clk = 1'b1;
      #(core_period_ns / 2.0 * 1ns) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #3.217ns;
    forever begin
      pclk = 1'b1;
      #5ns pclk = 1'b0;
      #5ns;
    end
  end

  // One input can be left unknown to see the check fail
  string floating = "";

  task automatic drive_reset(logic core_value, logic apb_value);
    rst_n = (floating == "rst_n") ? 1'bx : core_value;
    presetn = (floating == "presetn") ? 1'bx : apb_value;
  endtask

  initial begin : floating_input
    if ($value$plusargs("undriven=%s", floating)) begin
      $display("rtu_xcheck_tb: %s left unknown", floating);
      case (floating)
        "lh_valid": lh_valid = 1'bx;
        "dsp_valid": dsp_valid = 1'bx;
        "bt_ready": bt_ready = 1'bx;
        "apb_psel": apb_psel = 1'bx;
        "rst_n", "presetn": ;
        default: $display("rtu_xcheck_tb: no input %s", floating);
      endcase
    end
  end

  always @(posedge clk)
    if (core_checked && $isunknown({lh_ready, dsp_ready, bt_valid})) begin
      errors++;
      if (errors <= 10)
        $display("ERROR at %0.3f ns: lh_ready %b dsp_ready %b bt_valid %b", $realtime, lh_ready, dsp_ready, bt_valid);
    end

  always @(posedge pclk)
    if (apb_checked && $isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      if (errors <= 10)
        $display("ERROR at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end

  initial begin : main
    #0.1ns;
    drive_reset(1'b0, 1'b0);

    // Checked from the second edge of each reset on
    repeat (2) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (4) @(posedge pclk);
    #1ns;
    drive_reset(1'b0, 1'b1);
    #2ns;
    drive_reset(1'b1, 1'b1);

    repeat (2000) @(posedge clk);
    if (lh_ready !== 1'b1 || dsp_ready !== 1'b1)
      $display("note: lh_ready %b dsp_ready %b after 2000 cycles", lh_ready, dsp_ready);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown control outputs", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
