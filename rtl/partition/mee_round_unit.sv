// -----------------------------------------------------------------------------
// mee_round_unit.sv
// Two-stage AES-128 round for encryption and decryption
// -----------------------------------------------------------------------------

module mee_round_unit (
  input  logic         clk,
  input  logic         whiten,
  input  logic         advance,
  input  logic         entry_decrypt,
  input  logic [127:0] whitened,
  input  logic [127:0] round_key,
  input  logic [127:0] output_tweak,
  output logic [127:0] result
);

  logic [15:0]  stage1_decrypt;
  logic [15:0]  stage2_decrypt;
  logic [127:0] stage1_state;
  logic [127:0] substituted;
  logic [127:0] mixed;

  // ---- Decrypt flags --------------------------------------------------------

  // Every byte lane keeps its own copy of the block's decrypt flag, so no select
  // net has more than about twenty loads. Each copy feeds back on itself, so
  // synthesis cannot merge them.
  always_ff @(posedge clk) begin
    stage1_decrypt <= {16{whiten & entry_decrypt}} | ({16{advance}} & stage2_decrypt);
    stage2_decrypt <= stage1_decrypt;
  end

  // ---- ShiftRows and S-boxes ------------------------------------------------

  // Byte 4c + r of a block holds row r of column c, first byte in the top bits.
  // The S-box register is the boundary between stage 1 and stage 2.
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int TARGET         = 4 * column + row;
      localparam int FORWARD_SOURCE = 4 * ((column + row) % 4) + row;
      localparam int INVERSE_SOURCE = 4 * ((column + 4 - row) % 4) + row;

      mee_sbox u_sbox (
        .clk            (clk),
        .forward_value  (stage1_state[127 - 8 * FORWARD_SOURCE -: 8]),
        .inverse_value  (stage1_state[127 - 8 * INVERSE_SOURCE -: 8]),
        .input_decrypt  (stage1_decrypt[TARGET]),
        .output_decrypt (stage2_decrypt[TARGET]),
        .result         (substituted[127 - 8 * TARGET -: 8])
      );
    end

    mee_mix_column u_mix_column (
      .column    (substituted[127 - 32 * column -: 32]),
      .round_key (round_key[127 - 32 * column -: 32]),
      .decrypt   (stage2_decrypt[4 * column +: 4]),
      .mixed     (mixed[127 - 32 * column -: 32])
    );
  end

  // ---- Round state and output -----------------------------------------------

  // With neither select high the state clears, so an idle unit stops toggling.
  // The output register loads every cycle and is read only with its valid bit.
  always_ff @(posedge clk) begin
    stage1_state <= ({128{whiten}} & whitened) | ({128{advance}} & mixed);
    result       <= substituted ^ round_key ^ output_tweak;
  end

endmodule
