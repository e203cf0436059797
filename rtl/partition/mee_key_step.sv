// -----------------------------------------------------------------------------
// mee_key_step.sv
// On-the-fly round keys, forward and backward
// -----------------------------------------------------------------------------

module mee_key_step (
  input  logic         clk,
  input  logic         incoming_valid,
  input  logic [63:0]  incoming_words,
  input  logic         incoming_decrypt,
  input  logic         whiten,
  input  logic         advance,
  input  logic [127:0] entry_key,
  input  logic         entry_decrypt,
  input  logic [3:0]   stage1_round,
  output logic [127:0] round_key
);

  logic         stage1_decrypt;
  logic         stage2_decrypt;
  logic [31:0]  incoming_word;
  logic [31:0]  stepped_word;
  logic [31:0]  schedule_word;
  logic [31:0]  rotated_word;
  logic [31:0]  substituted_word;
  logic [127:0] stage1_key;
  logic [3:0]   schedule_round;
  logic [7:0]   round_constant;
  logic [31:0]  mixing_word;
  logic [31:0]  prefix1;
  logic [31:0]  prefix2;
  logic [31:0]  prefix3;
  logic [127:0] next_key;

  // ---- Schedule word --------------------------------------------------------

  // The S-box input of the next step is registered one cycle ahead, so no
  // select sits in front of the key S-boxes. The incoming words are words 2
  // and 3 of the key entering the entry register. A backward step needs word 3
  // of the previous round key, which is w3 ^ w2 of the current one.
  assign incoming_word = incoming_decrypt ? incoming_words[31:0] ^ incoming_words[63:32] : incoming_words[31:0];

  always_ff @(posedge clk) begin
    schedule_word <= incoming_valid ? incoming_word : stepped_word;
  end

  // ---- S-boxes in the cycle of stage 2 --------------------------------------

  // The key travels beside its block, so the four key S-boxes serve whichever
  // block is in stage 2 and no slot needs its own.
  assign rotated_word = {schedule_word[23:0], schedule_word[31:24]};

  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    mee_sbox u_sbox (
      .clk            (clk),
      .forward_value  (rotated_word[8 * index +: 8]),
      .inverse_value  (rotated_word[8 * index +: 8]),
      .input_decrypt  (1'b0),
      .output_decrypt (1'b0),
      .result         (substituted_word[8 * index +: 8])
    );
  end

  always_ff @(posedge clk) begin
    stage1_key     <= ({128{whiten}} & entry_key) | ({128{advance}} & round_key);
    stage1_decrypt <= (whiten & entry_decrypt) | (advance & stage2_decrypt);
    stage2_decrypt <= stage1_decrypt;
  end

  // ---- Key step in the cycle of stage 1 -------------------------------------

  // Decryption in round r steps from round key 11 - r down to 10 - r
  assign schedule_round = stage1_decrypt ? 4'd11 - stage1_round : stage1_round;

  mee_round_constant u_round_constant (
    .round    (schedule_round),
    .constant (round_constant)
  );

  assign mixing_word = substituted_word ^ {round_constant, 24'h000000};

  // Forward word i is the XOR of words 0 to i and the mixing word
  assign prefix1 = stage1_key[127:96] ^ stage1_key[95:64];
  assign prefix2 = prefix1 ^ stage1_key[63:32];
  assign prefix3 = prefix2 ^ stage1_key[31:0];

  assign next_key[127:96] = stage1_key[127:96] ^ mixing_word;
  assign next_key[95:64]  = stage1_decrypt ? prefix1 : prefix1 ^ mixing_word;
  assign next_key[63:32]  = stage1_decrypt ? stage1_key[95:64] ^ stage1_key[63:32] : prefix2 ^ mixing_word;
  assign next_key[31:0]   = stage1_decrypt ? stage1_key[63:32] ^ stage1_key[31:0]  : prefix3 ^ mixing_word;

  // Backward, w3 ^ w2 of the next key is w3 ^ w1 of this one
  assign stepped_word = stage1_decrypt ? stage1_key[95:64] ^ stage1_key[31:0] : prefix3 ^ mixing_word;

  always_ff @(posedge clk) begin
    round_key <= next_key;
  end

endmodule
