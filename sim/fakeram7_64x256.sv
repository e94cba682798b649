// Simulation model of the 64 x 256 single-port SRAM macro
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] memory [0:63];
  reg [255:0] stuck_mask;

  // Fault hook for the BIST
  // +bist_fault_bank=B, with +bist_fault_bit=N (default 0), keeps bit N of every word stuck at 1
  // in the instance whose path contains u_bank_B.
  initial begin : fault_hook
    integer fault_bank;
    integer fault_bit;
    string path;
    string key;
    stuck_mask = 256'd0;
    fault_bit = 0;
    if ($value$plusargs("bist_fault_bank=%d", fault_bank)) begin
      void'($value$plusargs("bist_fault_bit=%d", fault_bit));
      path = $sformatf("%m");
      key = $sformatf("u_bank_%0d", fault_bank);
      for (int i = 0; i + key.len() <= path.len(); i++) begin
        if (path.substr(i, i + key.len() - 1) == key) begin
          stuck_mask[fault_bit] = 1'b1;
        end
      end
      if (stuck_mask != 256'd0) begin
        $display("fakeram7_64x256: %s has bit %0d stuck at 1", path, fault_bit);
      end
    end
  end

  // Access
  // A read shows the word after its edge and any later edge replaces it, with X after a write or
  // an idle edge, so a design that samples rd_out a cycle late reads X. An unknown enable may
  // have written, so the addressed word is lost as well.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
      if (!$isunknown(addr_in)) begin
        memory[addr_in] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in | stuck_mask;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_mask;
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
