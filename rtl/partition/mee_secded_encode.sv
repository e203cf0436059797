// -----------------------------------------------------------------------------
//  mee_secded_encode.sv                      Extended Hamming tag word encoder
// -----------------------------------------------------------------------------

module mee_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // Data bits take the positions that are not powers of two, in ascending
  // order (Satellite On-Board Encryption, Appendix A).
  function automatic int data_position(input int index);
    return index + 3 + int'(index >= 1) + int'(index >= 4) + int'(index >= 11) + int'(index >= 26);
  endfunction

  logic [63:0] scattered;
  logic [5:0]  check;

  // Data placement
  always_comb begin
    scattered = '0;
    for (int i = 0; i < 57; i++) begin
      scattered[data_position(i)] = data[i];
    end
  end

  // Check bits
  always_comb begin
    check = '0;
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < 64; position++) begin
        if (position[k]) begin
          check[k] = check[k] ^ scattered[position];
        end
      end
    end
  end

  // Codeword with overall parity
  always_comb begin
    word = scattered;
    for (int k = 0; k < 6; k++) begin
      word[1 << k] = check[k];
    end
    word[0] = ^{scattered, check};
  end

endmodule
