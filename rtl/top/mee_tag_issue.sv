// -----------------------------------------------------------------------------
//  mee_tag_issue.sv                          Tag operation issue and results
// -----------------------------------------------------------------------------

module mee_tag_issue (
  input  logic             clk,
  input  logic             rst_n,

  // Candidates, highest priority first
  input  logic             update_valid,
  input  logic             update_release,
  input  logic [12:0]      update_line,
  input  logic             update_way,
  input  logic [5:0]       update_key,
  output logic             update_taken,

  input  logic             fill_valid,
  input  logic [41:0]      fill_line,
  input  logic [23:0]      fill_owners,
  input  logic             fill_dirty,
  output logic             fill_taken,

  input  logic             walk_valid,
  input  logic [2:0]       walk_bank,
  input  logic [7:0]       walk_set,
  input  logic             walk_way,
  input  logic [5:0]       walk_key,
  output logic             walk_taken,

  input  logic             lookup_valid,
  input  logic [3:0]       lookup_entry,
  input  logic [41:0]      lookup_line,
  input  logic             lookup_pin,
  output logic             lookup_taken,

  input  logic             bypass_valid,
  input  logic [3:0]       bypass_entry,
  input  logic [41:0]      bypass_line,
  input  logic             bypass_pin,
  output logic             bypass_taken,

  // Partition tag ports, the request fields once for each column
  output logic [7:0]       tag_req_valid,
  input  logic [7:0]       tag_req_ready,
  output logic [3:0][2:0]  tag_req_op,
  output logic [3:0][4:0]  tag_req_id,
  output logic [3:0][7:0]  tag_req_set,
  output logic [3:0][28:0] tag_req_tag,
  output logic [3:0]       tag_req_way,
  output logic [3:0][1:0]  tag_req_field,
  output logic [3:0][5:0]  tag_req_owner,
  output logic [3:0][23:0] tag_req_owners,
  output logic [3:0]       tag_req_dirty,
  output logic [3:0]       tag_req_pin,

  input  logic [7:0]       tag_rsp_valid,
  input  logic [7:0][4:0]  tag_rsp_id,
  input  logic [7:0]       tag_rsp_hit,
  input  logic [7:0]       tag_rsp_way,
  input  logic [7:0][5:0]  tag_rsp_owner,
  input  logic [7:0]       tag_rsp_error,
  input  logic [7:0]       tag_rsp_retry,
  input  logic [7:0]       tag_rsp_wb,
  input  logic [7:0][28:0] tag_rsp_wb_tag,
  input  logic [7:0][63:0] tag_rsp_word,

  // Registered result, one per cycle at most
  output logic             result_lookup,
  output logic             result_fill,
  output logic             result_walk,
  output logic [3:0]       result_entry,
  output logic             result_hit,
  output logic             result_way,
  output logic [5:0]       result_owner,
  output logic             result_error,
  output logic             result_retry,
  output logic             result_writeback,
  output logic [28:0]      result_writeback_tag,
  output logic [63:0]      result_word
);

  // Operation codes
  localparam logic [2:0] OP_LOOKUP  = 3'd0;
  localparam logic [2:0] OP_UPDATE  = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_FILL    = 3'd3;
  localparam logic [2:0] OP_WALK    = 3'd4;

  // Identifiers of operations that do not belong to a request
  localparam logic [4:0] ID_OWNER   = 5'b10000;
  localparam logic [4:0] ID_FILL    = 5'b10001;
  localparam logic [4:0] ID_WALK    = 5'b10010;

  logic        issue_free;
  logic        issue_load;
  logic [2:0]  next_bank;
  logic [2:0]  next_op;
  logic [4:0]  next_id;
  logic [41:0] next_line;
  logic        next_way;
  logic [5:0]  next_owner;
  logic        next_pin;

  // Request fields sent to every bank
  localparam int REQUEST_BITS = 80;

  logic [REQUEST_BITS-1:0]       next_request;
  logic [3:0][REQUEST_BITS-1:0]  request;

  // ---------------------------------------------------------------------------
  //  Selection
  // ---------------------------------------------------------------------------

  // The issue register takes an operation only when empty, so the banks'
  // readies, which cross a partition row, drive its valid bits alone. An
  // operation can then leave every other cycle.
  assign issue_free = !(|tag_req_valid);

  assign update_taken = issue_free && update_valid;
  assign fill_taken   = issue_free && !update_valid && fill_valid;
  assign walk_taken   = issue_free && !update_valid && !fill_valid && walk_valid;
  assign lookup_taken = issue_free && !update_valid && !fill_valid && !walk_valid && lookup_valid;
  assign bypass_taken = issue_free && !update_valid && !fill_valid && !walk_valid &&
                        !lookup_valid && bypass_valid;

  assign issue_load = update_taken || fill_taken || walk_taken || lookup_taken || bypass_taken;

  // The port request is the last choice, so its path from the pins passes
  // through the final multiplexer only.
  always_comb begin
    next_op    = OP_LOOKUP;
    next_id    = {1'b0, bypass_entry};
    next_line  = bypass_line;
    next_way   = 1'b0;
    next_owner = '0;
    next_pin   = bypass_pin;
    if (update_valid) begin
      next_op    = update_release ? OP_RELEASE : OP_UPDATE;
      next_id    = ID_OWNER;
      next_line  = {29'd0, update_line};
      next_way   = update_way;
      next_owner = update_key;
      next_pin   = 1'b0;
    end else if (fill_valid) begin
      next_op    = OP_FILL;
      next_id    = ID_FILL;
      next_line  = fill_line;
      next_pin   = 1'b0;
    end else if (walk_valid) begin
      next_op    = OP_WALK;
      next_id    = ID_WALK;
      next_line  = {29'd0, walk_set, walk_bank, 2'd0};
      next_way   = walk_way;
      next_owner = walk_key;
      next_pin   = 1'b0;
    end else if (lookup_valid) begin
      next_id    = {1'b0, lookup_entry};
      next_line  = lookup_line;
      next_pin   = lookup_pin;
    end
  end

  assign next_bank = next_line[4:2];

  // ---------------------------------------------------------------------------
  //  Issue register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_req_valid <= '0;
    end else if (issue_load) begin
      tag_req_valid <= 8'd1 << next_bank;
    end else if (|(tag_req_valid & tag_req_ready)) begin
      tag_req_valid <= '0;
    end
  end

  // The fields go to every bank. Column c has its own copy for partitions c
  // and c+4, since one register cannot reach the banks of all four columns
  // in time. The copies load in every cycle in which no bank request is
  // valid, so their clock gates take the empty flag alone and the selection
  // reaches only the valid bits. The fields count only with a valid bit.
  assign next_request = {next_op, next_id, next_line[12:5], next_line[41:13], next_way,
                         next_line[1:0], next_owner, fill_owners, fill_dirty, next_pin};

  for (genvar c = 0; c < 4; c++) begin : g_column
    mee_copy_load_reg #(.WIDTH(REQUEST_BITS)) u_request (
      .clk  (clk),
      .load (issue_free),
      .d    (next_request),
      .q    (request[c])
    );

    assign {tag_req_op[c], tag_req_id[c], tag_req_set[c], tag_req_tag[c], tag_req_way[c],
            tag_req_field[c], tag_req_owner[c], tag_req_owners[c], tag_req_dirty[c],
            tag_req_pin[c]} = request[c];
  end

  // ---------------------------------------------------------------------------
  //  Result register
  // ---------------------------------------------------------------------------

  // One operation is accepted per cycle and every bank answers four cycles
  // after acceptance, so at most one bank answers in a cycle.
  logic        any_valid;
  logic [4:0]  any_id;
  logic        any_hit;
  logic        any_way;
  logic [5:0]  any_owner;
  logic        any_error;
  logic        any_retry;
  logic        any_writeback;
  logic [28:0] any_writeback_tag;
  logic [63:0] any_word;

  always_comb begin
    any_id     = '0;
    any_hit    = 1'b0;
    any_way    = 1'b0;
    any_owner  = '0;
    any_error  = 1'b0;
    any_retry  = 1'b0;
    any_writeback     = 1'b0;
    any_writeback_tag = '0;
    any_word   = '0;
    for (int b = 0; b < 8; b++) begin
      if (tag_rsp_valid[b]) begin
        any_id     = any_id     | tag_rsp_id[b];
        any_hit    = any_hit    | tag_rsp_hit[b];
        any_way    = any_way    | tag_rsp_way[b];
        any_owner  = any_owner  | tag_rsp_owner[b];
        any_error  = any_error  | tag_rsp_error[b];
        any_retry  = any_retry  | tag_rsp_retry[b];
        any_writeback     = any_writeback     | tag_rsp_wb[b];
        any_writeback_tag = any_writeback_tag | tag_rsp_wb_tag[b];
        any_word   = any_word   | tag_rsp_word[b];
      end
    end
  end

  assign any_valid = |tag_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lookup <= 1'b0;
      result_fill   <= 1'b0;
      result_walk   <= 1'b0;
    end else begin
      result_lookup <= any_valid && !any_id[4];
      result_fill   <= any_valid && any_id == ID_FILL;
      result_walk   <= any_valid && any_id == ID_WALK;
    end
  end

  // Result fields are sampled in every cycle and read only with a valid
  always_ff @(posedge clk) begin
    result_entry         <= any_id[3:0];
    result_hit           <= any_hit;
    result_way           <= any_way;
    result_owner         <= any_owner;
    result_error         <= any_error;
    result_retry         <= any_retry;
    result_writeback     <= any_writeback;
    result_writeback_tag <= any_writeback_tag;
    result_word          <= any_word;
  end

  // ---------------------------------------------------------------------------
  //  Checks
  // ---------------------------------------------------------------------------

  // Checks start once reset has acted, since every flop powers up unknown.
  // They judge partition outputs, and the core reset reaches the partitions
  // three cycles after this block, so rst_n must be seen low for four cycles
  // in a row. A single low cycle at power-up can come from the reset
  // synchronizer's own unknown state.
  bit [2:0] reset_history = 3'b000;
  bit       checked       = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n && &reset_history) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert ($countones(tag_rsp_valid) <= 1)
        else $error("two tag banks answered in one cycle");
      assert (request[1] === request[0] && request[2] === request[0] && request[3] === request[0])
        else $error("tag request copies differ");
    end
  end

endmodule
