// -----------------------------------------------------------------------------
//  mee_copy_load_reg.sv                      Loaded register copy kept apart
// -----------------------------------------------------------------------------

// The counterpart of mee_copy_reg for a register that holds its value until
// loaded. The load stays inside the copy, so that synthesis can give each
// copy its own clock gate beside it.
(* keep_hierarchy *)
module mee_copy_load_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (load) begin
      q <= d;
    end
  end

endmodule
