// -----------------------------------------------------------------------------
//  mee_sim_pkg.sv                            Fault injection for simulation
// -----------------------------------------------------------------------------

package mee_sim_pkg;

  // Tag RAM bit flip
  // A testbench arms the flip, and the next write to tag_flip_addr in either
  // way stores its word XORed with tag_flip_mask and disarms it.
  logic        tag_flip_armed = 1'b0;
  logic [7:0]  tag_flip_addr;
  logic [63:0] tag_flip_mask;

endpackage
