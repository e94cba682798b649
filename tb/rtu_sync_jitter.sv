// Stand-in for rtu_sync that lets each input change settle on a random side of the first
// edge, as a metastable first stage can, so every crossing sees zero or one extra cycle
module rtu_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sampled_q;
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // A bit that changed since the last edge is taken now or one edge later
  always_ff @(posedge clk) begin
    sampled_q <= data_in;
    for (int index = 0; index < WIDTH; index++) begin
      if (data_in[index] === sampled_q[index] || $urandom_range(1, 0) == 0) begin
        stage1_q[index] <= data_in[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_q <= RESET_VALUE;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
