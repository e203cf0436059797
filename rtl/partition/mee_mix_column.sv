// -----------------------------------------------------------------------------
// mee_mix_column.sv
// Column mixing and round key addition
// -----------------------------------------------------------------------------

module mee_mix_column (
  input  logic [31:0] column,
  input  logic [31:0] round_key,
  input  logic [3:0]  decrypt,
  output logic [31:0] mixed
);

  logic [31:0] keyed;
  logic [7:0]  even_term;
  logic [7:0]  odd_term;
  logic [31:0] premixed;
  logic [31:0] mix_input;
  logic [7:0]  total;
  logic [31:0] mix_output;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // InvMixColumns as MixColumns after a multiply by {04}x^2 + {05}
  assign keyed     = column ^ round_key;
  assign even_term = xtime(xtime(keyed[31:24] ^ keyed[15:8]));
  assign odd_term  = xtime(xtime(keyed[23:16] ^ keyed[7:0]));
  assign premixed  = keyed ^ {even_term, odd_term, even_term, odd_term};

  // Each row has its own copy of the decrypt flag
  for (genvar row = 0; row < 4; row++) begin : g_row
    assign mix_input[31 - 8 * row -: 8] = decrypt[row] ? premixed[31 - 8 * row -: 8] : column[31 - 8 * row -: 8];
  end

  // MixColumns
  assign total = mix_input[31:24] ^ mix_input[23:16] ^ mix_input[15:8] ^ mix_input[7:0];

  assign mix_output[31:24] = mix_input[31:24] ^ total ^ xtime(mix_input[31:24] ^ mix_input[23:16]);
  assign mix_output[23:16] = mix_input[23:16] ^ total ^ xtime(mix_input[23:16] ^ mix_input[15:8]);
  assign mix_output[15:8]  = mix_input[15:8]  ^ total ^ xtime(mix_input[15:8]  ^ mix_input[7:0]);
  assign mix_output[7:0]   = mix_input[7:0]   ^ total ^ xtime(mix_input[7:0]   ^ mix_input[31:24]);

  // Round key addition, here only for encryption
  for (genvar row = 0; row < 4; row++) begin : g_key
    assign mixed[31 - 8 * row -: 8] = mix_output[31 - 8 * row -: 8] ^ (round_key[31 - 8 * row -: 8] & {8{!decrypt[row]}});
  end

endmodule
