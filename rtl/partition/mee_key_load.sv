// -----------------------------------------------------------------------------
// mee_key_load.sv
// Final round key calculation for a key RAM write
// -----------------------------------------------------------------------------

module mee_key_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] key,
  input  logic         ram_busy,
  output logic         write,
  output logic [127:0] final_key,
  output logic         done
);

  localparam logic [4:0] IDLE          = 5'd0;
  localparam logic [4:0] WRITE_PENDING = 5'd21;

  logic [4:0]  step;
  logic        stepping;
  logic        key_update;
  logic [31:0] rotated_word;
  logic [31:0] substituted_word;
  logic [7:0]  round_constant;
  logic [31:0] mixing_word;
  logic [31:0] prefix1;
  logic [31:0] prefix2;
  logic [31:0] prefix3;

  // ---- Sequence -------------------------------------------------------------

  // Each round takes two steps because the S-boxes are registered. Step 2r
  // writes round key r.
  assign stepping   = (step != IDLE) && (step != WRITE_PENDING);
  assign key_update = stepping && !step[0];
  assign write      = (step == WRITE_PENDING) && !ram_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      done <= 1'b0;
    end else begin
      done <= write;
      if (start) begin
        step <= 5'd1;
      end else if (stepping) begin
        step <= step + 5'd1;
      end else if (write) begin
        step <= IDLE;
      end
    end
  end

  // ---- Forward key schedule -------------------------------------------------

  assign rotated_word = {final_key[23:0], final_key[31:24]};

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

  mee_round_constant u_round_constant (
    .round    (step[4:1]),
    .constant (round_constant)
  );

  assign mixing_word = substituted_word ^ {round_constant, 24'h000000};

  // Word i of the next round key is the XOR of words 0 to i and the mixing word
  assign prefix1 = final_key[127:96] ^ final_key[95:64];
  assign prefix2 = prefix1 ^ final_key[63:32];
  assign prefix3 = prefix2 ^ final_key[31:0];

  always_ff @(posedge clk) begin
    if (start) begin
      final_key <= key;
    end else if (key_update) begin
      final_key <= {final_key[127:96], prefix1, prefix2, prefix3} ^ {4{mixing_word}};
    end
  end

endmodule
