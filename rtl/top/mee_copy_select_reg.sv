// -----------------------------------------------------------------------------
//  mee_copy_select_reg.sv                    Register with a late select kept apart
// -----------------------------------------------------------------------------

// A register whose next value is one of two formed ahead, chosen by an input
// that comes late in the cycle. The multiplexer stays inside the module, so
// that synthesis cannot move the late input deeper into the logic that forms
// the two values, and each copy keeps its own multiplexer beside it.
(* keep_hierarchy *)
module mee_copy_select_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             select,
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= select ? d1 : d0;
  end

endmodule
