// -----------------------------------------------------------------------------
//  mee_tie_low.sv                            Constant low with its own tie cell
// -----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the net it drives gets a
// tie cell of its own instead of sharing one with the other constants
(* keep_hierarchy *)
module mee_tie_low (
  output logic low
);

  assign low = 1'b0;

endmodule
