// -----------------------------------------------------------------------------
//  mee_key_state.sv                          Active flag of every key ID
// -----------------------------------------------------------------------------

module mee_key_state (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        activate_start,
  input  logic [5:0]  activate_key,
  input  logic        retire_start,
  input  logic [5:0]  retire_key,

  output logic [63:0] key_active,
  output logic [63:0] key_retired
);

  // A retiring key is already inactive, so one bit per key ID is enough. The
  // retirement walk holds the retiring key ID itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_active <= '0;
    end else begin
      if (activate_start) begin
        key_active[activate_key] <= 1'b1;
      end
      if (retire_start) begin
        key_active[retire_key] <= 1'b0;
      end
    end
  end

  assign key_retired = ~key_active;

endmodule
