// -----------------------------------------------------------------------------
//  mee_secded_decode.sv                      Extended Hamming tag word decoder
// -----------------------------------------------------------------------------

module mee_secded_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic int data_position(input int index);
    return index + 3 + int'(index >= 1) + int'(index >= 4) + int'(index >= 11) + int'(index >= 26);
  endfunction

  logic [56:0] received;
  logic [63:0] expected;
  logic [5:0]  syndrome;
  logic        parity;

  always_comb begin
    for (int i = 0; i < 57; i++) begin
      received[i] = word[data_position(i)];
    end
  end

  // Syndrome from recomputed check bits
  mee_secded_encode u_expected (
    .data (received),
    .word (expected)
  );

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = expected[1 << k] ^ word[1 << k];
    end
  end

  assign parity = ^word;

  // Single-bit correction
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data[i] = received[i] ^ (parity && syndrome == 6'(data_position(i)));
    end
  end

  assign corrected     = parity;
  assign uncorrectable = !parity && syndrome != 6'd0;

endmodule
