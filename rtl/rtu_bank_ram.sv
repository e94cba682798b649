// One ray-state bank: the SRAM macro behind the BIST multiplexer
module rtu_bank_ram
  import rtu_pkg::*;
(
  input  logic              clk,

  input  logic              enable,
  input  logic              write,
  input  logic [ADDR_W-1:0] address,
  input  logic [WORD_W-1:0] write_data,

  input  logic              bist_active,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [ADDR_W-1:0] bist_address,
  input  logic [WORD_W-1:0] bist_write_data,

  output logic [WORD_W-1:0] read_data
);

  logic              ram_enable;
  logic              ram_write;
  logic [ADDR_W-1:0] ram_address;
  logic [WORD_W-1:0] ram_write_data;

  assign ram_enable = bist_active ? bist_enable : enable;
  assign ram_write = bist_active ? bist_write : write;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_write_data = bist_active ? bist_write_data : write_data;

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_write_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

endmodule
