// -----------------------------------------------------------------------------
//  mee_intake.sv                             Fabric request port and write intake
// -----------------------------------------------------------------------------

module mee_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [47:0]  fab_req_addr,
  input  logic [5:0]   fab_req_key_id,
  input  logic         fab_req_write,
  input  logic [511:0] fab_req_data,

  input  logic [63:0]  key_active,
  input  logic [4:0]   occupancy,
  input  logic         table_pop,

  // Allocation in the request table
  output logic         accept,
  output logic         accept_write,
  output logic [5:0]   accept_key,
  output logic [41:0]  accept_line,
  output logic         accept_key_ok,

  // Lookup straight from the port
  input  logic         bypass_allowed,
  output logic         bypass_valid,

  // Write waiting for dispatch
  output logic         fresh_write,
  output logic         intake_valid,
  output logic [5:0]   intake_key,
  output logic [41:0]  intake_line,
  output logic [511:0] intake_data,
  input  logic         intake_take,
  input  logic         intake_leaving
);

  logic       intake_next;
  logic [5:0] occupancy_next;

  // ---------------------------------------------------------------------------
  //  Acceptance
  // ---------------------------------------------------------------------------

  assign accept       = fab_req_valid && fab_req_ready;
  assign accept_write = fab_req_write;
  assign accept_key   = fab_req_key_id;
  assign accept_line  = fab_req_addr[47:6];

  // The key check is registered and applied a cycle later, which keeps the
  // key multiplexer off the paths from the pins.
  assign bypass_valid = accept && bypass_allowed;
  assign fresh_write  = accept && fab_req_write;

  always_ff @(posedge clk) begin
    accept_key_ok <= key_active[fab_req_key_id];
  end

  // ---------------------------------------------------------------------------
  //  Write intake register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else if (fresh_write) begin
      intake_valid <= 1'b1;
    end else if (intake_take) begin
      intake_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && fab_req_write) begin
      intake_key  <= fab_req_key_id;
      intake_line <= fab_req_addr[47:6];
      intake_data <= fab_req_data;
    end
  end

  // ---------------------------------------------------------------------------
  //  Ready
  // ---------------------------------------------------------------------------

  // The intake takes a new write in the cycle its block enters the
  // partitions.
  assign intake_next    = (intake_valid && !intake_leaving) || (accept && fab_req_write);
  assign occupancy_next = {1'b0, occupancy} + {5'd0, accept} - {5'd0, table_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= !drain && occupancy_next < 6'd16 && !intake_next;
    end
  end

endmodule
