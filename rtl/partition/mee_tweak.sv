// -----------------------------------------------------------------------------
// mee_tweak.sv
// Block tweak from the 44-bit block address
// -----------------------------------------------------------------------------

module mee_tweak (
  input  logic [43:0]  address,
  output logic [127:0] tweak
);

  assign tweak = {~address, address, ~address[39:0]};

endmodule
