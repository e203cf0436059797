// -----------------------------------------------------------------------------
//  mee_sync2.sv                              Two-flop synchronizer
// -----------------------------------------------------------------------------

module mee_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  // No reset, because these flops also synchronize the reset pins
  always_ff @(posedge clk) begin
    capture <= d;
    q       <= capture;
  end

endmodule
