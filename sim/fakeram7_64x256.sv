// -----------------------------------------------------------------------------
// fakeram7_64x256.sv
// Behavioural model of the 64x256 key RAM macro
// -----------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // A read in the cycle of a write to the same address returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
