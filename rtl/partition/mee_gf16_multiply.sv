// -----------------------------------------------------------------------------
// mee_gf16_multiply.sv
// Multiplier in GF(2^4) modulo x^4 + x + 1
// -----------------------------------------------------------------------------

module mee_gf16_multiply (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] product
);

  logic [3:0] a_times_x;
  logic [3:0] a_times_x2;
  logic [3:0] a_times_x3;

  // Multiples of a, so a late b passes one AND and two XOR levels
  assign a_times_x  = {a[2:0], 1'b0} ^ {2'b00, a[3], a[3]};
  assign a_times_x2 = {a_times_x[2:0], 1'b0} ^ {2'b00, a_times_x[3], a_times_x[3]};
  assign a_times_x3 = {a_times_x2[2:0], 1'b0} ^ {2'b00, a_times_x2[3], a_times_x2[3]};

  assign product = ({4{b[0]}} & a)
                 ^ ({4{b[1]}} & a_times_x)
                 ^ ({4{b[2]}} & a_times_x2)
                 ^ ({4{b[3]}} & a_times_x3);

endmodule
