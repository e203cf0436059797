// -----------------------------------------------------------------------------
//  free_ram.sv                               Macros with unconstrained read data
// -----------------------------------------------------------------------------

// The read data is left undriven and the proof script makes it a free input
// in every cycle, so the proofs hold for any RAM contents.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
