// -----------------------------------------------------------------------------
//  fakeram_256x64.sv                         Tag RAM macro behavioural model
// -----------------------------------------------------------------------------

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import mee_sim_pkg::*;

  logic [63:0] memory [256];

  // A read during a write returns the old word, and rd_out holds while
  // ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Write with fault hook
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (tag_flip_armed && addr_in == tag_flip_addr) begin
        memory[addr_in] <= wd_in ^ tag_flip_mask;
        tag_flip_armed  <= 1'b0;
      end
      else begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
