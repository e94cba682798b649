// Reset synchronizer: asserted with rst_n, released on the second clk edge after it rises
//
// The two flops are the only ones in the design with an asynchronous reset. Synthesis maps
// them to DFFASRHQNx1 cells, which have no scan equivalent, so they stay off the chains.
module rtu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_sync_n = stage2_q;

endmodule
