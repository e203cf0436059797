// -----------------------------------------------------------------------------
// mee_round_constant.sv
// Key schedule round constant lookup
// -----------------------------------------------------------------------------

module mee_round_constant (
  input  logic [3:0] round,
  output logic [7:0] constant
);

  always_comb begin
    case (round)
      4'd1:    constant = 8'h01;
      4'd2:    constant = 8'h02;
      4'd3:    constant = 8'h04;
      4'd4:    constant = 8'h08;
      4'd5:    constant = 8'h10;
      4'd6:    constant = 8'h20;
      4'd7:    constant = 8'h40;
      4'd8:    constant = 8'h80;
      4'd9:    constant = 8'h1b;
      4'd10:   constant = 8'h36;
      default: constant = 8'h00;
    endcase
  end

endmodule
