// -----------------------------------------------------------------------------
// mee_sbox.sv
// Two-cycle AES S-box and inverse S-box
// -----------------------------------------------------------------------------

module mee_sbox (
  input  logic       clk,
  input  logic [7:0] forward_value,
  input  logic [7:0] inverse_value,
  input  logic       input_decrypt,
  input  logic       output_decrypt,
  output logic [7:0] result
);

  logic [7:0] forward_mapped;
  logic [7:0] inverse_mapped;
  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] high_square_scaled;
  logic [3:0] low_square;
  logic [3:0] cross_term;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [3:0] inverse_high;
  logic [3:0] inverse_low;
  logic [7:0] field_inverse;
  logic [7:0] forward_result;
  logic [7:0] inverse_result;

  // ---- First cycle: basis change and inversion ------------------------------

  // The field is GF(2^4) over x^4 + x + 1, extended by y^2 + y + {c}, and the
  // AES generator maps to {5a}. The inverse affine transform is folded into
  // the decryption map.
  assign forward_mapped[0] = forward_value[0] ^ forward_value[2];
  assign forward_mapped[1] = forward_value[1] ^ forward_value[2] ^ forward_value[5] ^ forward_value[6] ^ forward_value[7];
  assign forward_mapped[2] = forward_value[3];
  assign forward_mapped[3] = forward_value[1] ^ forward_value[3] ^ forward_value[6] ^ forward_value[7];
  assign forward_mapped[4] = forward_value[1] ^ forward_value[5] ^ forward_value[7];
  assign forward_mapped[5] = forward_value[2] ^ forward_value[3];
  assign forward_mapped[6] = forward_value[1] ^ forward_value[4] ^ forward_value[6] ^ forward_value[7];
  assign forward_mapped[7] = forward_value[5] ^ forward_value[7];

  assign inverse_mapped[0] = inverse_value[1] ^ inverse_value[2] ^ inverse_value[4] ^ inverse_value[5];
  assign inverse_mapped[1] = ~(inverse_value[2] ^ inverse_value[4] ^ inverse_value[5]);
  assign inverse_mapped[2] = inverse_value[0] ^ inverse_value[2] ^ inverse_value[5];
  assign inverse_mapped[3] = inverse_value[0] ^ inverse_value[1] ^ inverse_value[2] ^ inverse_value[4];
  assign inverse_mapped[4] = inverse_value[0] ^ inverse_value[1] ^ inverse_value[2] ^ inverse_value[3] ^ inverse_value[7];
  assign inverse_mapped[5] = ~(inverse_value[0] ^ inverse_value[1] ^ inverse_value[2] ^ inverse_value[4] ^ inverse_value[5] ^ inverse_value[7]);
  assign inverse_mapped[6] = inverse_value[3] ^ inverse_value[4] ^ inverse_value[5] ^ inverse_value[6];
  assign inverse_mapped[7] = inverse_value[1] ^ inverse_value[2] ^ inverse_value[6] ^ inverse_value[7];

  assign mapped = input_decrypt ? inverse_mapped : forward_mapped;
  assign high   = mapped[7:4];
  assign low    = mapped[3:0];

  // Norm {c} * high^2 + high * low + low^2
  assign high_square_scaled[0] = high[1] ^ high[2] ^ high[3];
  assign high_square_scaled[1] = high[2] ^ high[3];
  assign high_square_scaled[2] = high[0] ^ high[1] ^ high[2] ^ high[3];
  assign high_square_scaled[3] = high[0] ^ high[3];

  assign low_square[0] = low[0] ^ low[2];
  assign low_square[1] = low[2];
  assign low_square[2] = low[1] ^ low[3];
  assign low_square[3] = low[3];

  mee_gf16_multiply u_cross (
    .a       (high),
    .b       (low),
    .product (cross_term)
  );

  assign norm = high_square_scaled ^ cross_term ^ low_square;

  mee_gf16_inverse u_norm_inverse (
    .value   (norm),
    .inverse (norm_inverse)
  );

  // Inverse halves
  mee_gf16_multiply u_high (
    .a       (high),
    .b       (norm_inverse),
    .product (inverse_high)
  );

  mee_gf16_multiply u_low (
    .a       (high ^ low),
    .b       (norm_inverse),
    .product (inverse_low)
  );

  always_ff @(posedge clk) begin
    field_inverse <= {inverse_high, inverse_low};
  end

  // ---- Second cycle: basis change out ---------------------------------------

  // The affine transform is folded into the encryption map
  assign forward_result[0] = ~(field_inverse[0] ^ field_inverse[1] ^ field_inverse[2] ^ field_inverse[3] ^ field_inverse[4] ^ field_inverse[6] ^ field_inverse[7]);
  assign forward_result[1] = ~(field_inverse[0] ^ field_inverse[1]);
  assign forward_result[2] = field_inverse[0] ^ field_inverse[2] ^ field_inverse[3];
  assign forward_result[3] = field_inverse[0] ^ field_inverse[1] ^ field_inverse[2] ^ field_inverse[3] ^ field_inverse[4] ^ field_inverse[5];
  assign forward_result[4] = field_inverse[0] ^ field_inverse[3] ^ field_inverse[4] ^ field_inverse[6] ^ field_inverse[7];
  assign forward_result[5] = ~(field_inverse[1] ^ field_inverse[2] ^ field_inverse[4] ^ field_inverse[6] ^ field_inverse[7]);
  assign forward_result[6] = ~(field_inverse[4] ^ field_inverse[5] ^ field_inverse[6]);
  assign forward_result[7] = field_inverse[1] ^ field_inverse[2] ^ field_inverse[3] ^ field_inverse[4] ^ field_inverse[5] ^ field_inverse[6] ^ field_inverse[7];

  assign inverse_result[0] = field_inverse[0] ^ field_inverse[2] ^ field_inverse[5];
  assign inverse_result[1] = field_inverse[4] ^ field_inverse[7];
  assign inverse_result[2] = field_inverse[2] ^ field_inverse[5];
  assign inverse_result[3] = field_inverse[2];
  assign inverse_result[4] = field_inverse[2] ^ field_inverse[3] ^ field_inverse[6];
  assign inverse_result[5] = field_inverse[1] ^ field_inverse[3] ^ field_inverse[5];
  assign inverse_result[6] = field_inverse[1] ^ field_inverse[2] ^ field_inverse[4] ^ field_inverse[5];
  assign inverse_result[7] = field_inverse[1] ^ field_inverse[3] ^ field_inverse[5] ^ field_inverse[7];

  assign result = output_decrypt ? inverse_result : forward_result;

endmodule
