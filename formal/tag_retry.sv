// -----------------------------------------------------------------------------
//  tag_retry.sv                              Tag bank retry answers at the top
// -----------------------------------------------------------------------------

module tag_retry (
  input  logic             clk,
  input  logic             rst_n,

  // Request table side of the tag issue
  input  logic             update_valid,
  input  logic             update_release,
  input  logic [12:0]      update_line,
  input  logic             update_way,
  input  logic [5:0]       update_key,
  input  logic             lookup_valid,
  input  logic [3:0]       lookup_entry,
  input  logic [41:0]      lookup_line,
  input  logic             lookup_pin,
  input  logic             bypass_valid,
  input  logic [3:0]       bypass_entry,
  input  logic [41:0]      bypass_line,
  input  logic             bypass_pin,
  input  logic             miss_start,

  // Retirement walk, which may send its operations at any time here
  input  logic             walk_valid,
  input  logic [2:0]       walk_bank,
  input  logic [7:0]       walk_set,
  input  logic             walk_way,
  input  logic [5:0]       walk_key,
  input  logic             walk_writeback_valid,
  input  logic [39:0]      walk_writeback_group,
  input  logic [63:0]      walk_writeback_word,
  input  logic             retire_waiting,
  input  logic [63:0]      key_active,

  // Tag fetch port
  input  logic             tf_req_ready,
  input  logic             tf_rsp_valid,
  input  logic [63:0]      tf_rsp_data
);

  logic             core_rst_n;
  logic             partition_rst_n;
  logic             drain;
  logic             drain_late;

  logic             update_taken;
  logic             fill_valid;
  logic [41:0]      fill_line;
  logic [23:0]      fill_owners;
  logic             fill_dirty;
  logic             fill_taken;
  logic             walk_taken;
  logic             lookup_taken;
  logic             bypass_taken;

  logic [7:0]       tag_req_valid;
  logic [7:0]       tag_req_ready;
  logic [3:0][2:0]  tag_req_op;
  logic [3:0][4:0]  tag_req_id;
  logic [3:0][7:0]  tag_req_set;
  logic [3:0][28:0] tag_req_tag;
  logic [3:0]       tag_req_way;
  logic [3:0][1:0]  tag_req_field;
  logic [3:0][5:0]  tag_req_owner;
  logic [3:0][23:0] tag_req_owners;
  logic [3:0]       tag_req_dirty;
  logic [3:0]       tag_req_pin;
  logic [7:0]       tag_rsp_valid;
  logic [7:0][4:0]  tag_rsp_id;
  logic [7:0]       tag_rsp_hit;
  logic [7:0]       tag_rsp_way;
  logic [7:0][5:0]  tag_rsp_owner;
  logic [7:0]       tag_rsp_error;
  logic [7:0]       tag_rsp_retry;
  logic [7:0]       tag_rsp_wb;
  logic [7:0][28:0] tag_rsp_wb_tag;
  logic [7:0][63:0] tag_rsp_word;

  logic             result_lookup;
  logic             result_fill;
  logic             result_walk;
  logic             result_retry;
  logic             result_writeback;
  logic [28:0]      result_writeback_tag;
  logic [63:0]      result_word;

  logic             miss_active;
  logic [1:0]       writeback_count;
  logic             fetch_idle;

  // ---------------------------------------------------------------------------
  //  Design
  // ---------------------------------------------------------------------------

  // The ring clock runs on clk here, since only the core side is checked
  mee_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .drain           (drain),
    .drain_late      (drain_late),
    .ring_node_rst_n ()
  );

  mee_tag_issue u_tag_issue (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .update_valid         (update_valid),
    .update_release       (update_release),
    .update_line          (update_line),
    .update_way           (update_way),
    .update_key           (update_key),
    .update_taken         (update_taken),
    .fill_valid           (fill_valid),
    .fill_line            (fill_line),
    .fill_owners          (fill_owners),
    .fill_dirty           (fill_dirty),
    .fill_taken           (fill_taken),
    .walk_valid           (walk_valid),
    .walk_bank            (walk_bank),
    .walk_set             (walk_set),
    .walk_way             (walk_way),
    .walk_key             (walk_key),
    .walk_taken           (walk_taken),
    .lookup_valid         (lookup_valid),
    .lookup_entry         (lookup_entry),
    .lookup_line          (lookup_line),
    .lookup_pin           (lookup_pin),
    .lookup_taken         (lookup_taken),
    .bypass_valid         (bypass_valid),
    .bypass_entry         (bypass_entry),
    .bypass_line          (bypass_line),
    .bypass_pin           (bypass_pin),
    .bypass_taken         (bypass_taken),
    .tag_req_valid        (tag_req_valid),
    .tag_req_ready        (tag_req_ready),
    .tag_req_op           (tag_req_op),
    .tag_req_id           (tag_req_id),
    .tag_req_set          (tag_req_set),
    .tag_req_tag          (tag_req_tag),
    .tag_req_way          (tag_req_way),
    .tag_req_field        (tag_req_field),
    .tag_req_owner        (tag_req_owner),
    .tag_req_owners       (tag_req_owners),
    .tag_req_dirty        (tag_req_dirty),
    .tag_req_pin          (tag_req_pin),
    .tag_rsp_valid        (tag_rsp_valid),
    .tag_rsp_id           (tag_rsp_id),
    .tag_rsp_hit          (tag_rsp_hit),
    .tag_rsp_way          (tag_rsp_way),
    .tag_rsp_owner        (tag_rsp_owner),
    .tag_rsp_error        (tag_rsp_error),
    .tag_rsp_retry        (tag_rsp_retry),
    .tag_rsp_wb           (tag_rsp_wb),
    .tag_rsp_wb_tag       (tag_rsp_wb_tag),
    .tag_rsp_word         (tag_rsp_word),
    .result_lookup        (result_lookup),
    .result_fill          (result_fill),
    .result_walk          (result_walk),
    .result_entry         (),
    .result_hit           (),
    .result_way           (),
    .result_owner         (),
    .result_error         (),
    .result_retry         (result_retry),
    .result_writeback     (result_writeback),
    .result_writeback_tag (result_writeback_tag),
    .result_word          (result_word)
  );

  mee_miss_handler u_miss_handler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .drain                (drain),
    .drain_late           (drain_late),
    .miss_start           (miss_start),
    .lookup_line          (lookup_line),
    .miss_active          (miss_active),
    .miss_error           (),
    .fetch_error          (),
    .key_active           (key_active),
    .retire_waiting       (retire_waiting),
    .retire_key           (walk_key),
    .fill_valid           (fill_valid),
    .fill_line            (fill_line),
    .fill_owners          (fill_owners),
    .fill_dirty           (fill_dirty),
    .fill_taken           (fill_taken),
    .result_fill          (result_fill),
    .result_retry         (result_retry),
    .result_writeback     (result_writeback),
    .result_writeback_tag (result_writeback_tag),
    .result_word          (result_word),
    .walk_writeback_valid (walk_writeback_valid),
    .walk_writeback_group (walk_writeback_group),
    .walk_writeback_word  (walk_writeback_word),
    .writeback_count      (writeback_count),
    .fetch_idle           (fetch_idle),
    .tf_req_valid         (),
    .tf_req_ready         (tf_req_ready),
    .tf_req_write         (),
    .tf_req_addr          (),
    .tf_req_data          (),
    .tf_rsp_valid         (tf_rsp_valid),
    .tf_rsp_ready         (),
    .tf_rsp_data          (tf_rsp_data)
  );

  // Partitions, with blocks and ring flits idle
  for (genvar p = 0; p < 8; p++) begin : g_partition
    localparam int C = p % 4;

    mee_partition u_partition (
      .clk               (clk),
      .rst_n             (partition_rst_n),
      .scan_en           (1'b0),
      .scan_in           (4'd0),
      .scan_out          (),
      .blk_in_key_valid  (1'b0),
      .blk_in_key_id     (6'd0),
      .blk_in_valid      (1'b0),
      .blk_in_decrypt    (1'b0),
      .blk_in_addr       (44'd0),
      .blk_in_data       (128'd0),
      .blk_out_valid     (),
      .blk_out_data      (),
      .tag_req_valid     (tag_req_valid[p]),
      .tag_req_ready     (tag_req_ready[p]),
      .tag_req_op        (tag_req_op[C]),
      .tag_req_id        (tag_req_id[C]),
      .tag_req_set       (tag_req_set[C]),
      .tag_req_tag       (tag_req_tag[C]),
      .tag_req_way       (tag_req_way[C]),
      .tag_req_field     (tag_req_field[C]),
      .tag_req_owner     (tag_req_owner[C]),
      .tag_req_owners    (tag_req_owners[C]),
      .tag_req_dirty     (tag_req_dirty[C]),
      .tag_req_pin       (tag_req_pin[C]),
      .tag_rsp_valid     (tag_rsp_valid[p]),
      .tag_rsp_id        (tag_rsp_id[p]),
      .tag_rsp_hit       (tag_rsp_hit[p]),
      .tag_rsp_way       (tag_rsp_way[p]),
      .tag_rsp_owner     (tag_rsp_owner[p]),
      .tag_rsp_error     (tag_rsp_error[p]),
      .tag_rsp_retry     (tag_rsp_retry[p]),
      .tag_rsp_wb        (tag_rsp_wb[p]),
      .tag_rsp_wb_tag    (tag_rsp_wb_tag[p]),
      .tag_rsp_word      (tag_rsp_word[p]),
      .reg_in_valid      (1'b0),
      .reg_in_write      (1'b0),
      .reg_in_response   (1'b0),
      .reg_in_error      (1'b0),
      .reg_in_broadcast  (1'b0),
      .reg_in_hop        (3'd0),
      .reg_in_index      (8'd0),
      .reg_in_data       (32'd0),
      .reg_out_valid     (),
      .reg_out_write     (),
      .reg_out_response  (),
      .reg_out_error     (),
      .reg_out_broadcast (),
      .reg_out_hop       (),
      .reg_out_index     (),
      .reg_out_data      ()
    );
  end

  // ---------------------------------------------------------------------------
  //  Environment
  // ---------------------------------------------------------------------------

  // The pin is held low for the first 16 cycles and then for at least 16
  // cycles each time it falls, the shortest reset that the design allows.
  logic [4:0] low_count   = 5'd0;
  logic [4:0] start_count = 5'd0;

  always_ff @(posedge clk) begin
    if (start_count != 5'd16) begin
      start_count <= start_count + 5'd1;
    end
    if (rst_n) begin
      low_count <= 5'd0;
    end else if (low_count != 5'd16) begin
      low_count <= low_count + 5'd1;
    end
  end

  always_comb begin
    if (start_count != 5'd16) begin
      assume (!rst_n);
    end
    if (low_count != 5'd0 && low_count != 5'd16) begin
      assume (!rst_n);
    end
  end

  // The top starts a miss only while none is outstanding
  always_comb begin
    assume (!(miss_start && miss_active));
  end

  // ---------------------------------------------------------------------------
  //  Properties
  // ---------------------------------------------------------------------------

  // A bank keeps its retry bit until its next answer. That bit must never
  // stand while another bank answers a FILL, and a FILL result must carry the
  // retry bit of the answering bank alone. The way of a retried answer must
  // never reach a lookup result, the only result whose way the request table
  // keeps.
  localparam logic [4:0] ID_FILL = 5'b10001;

  logic [7:0] fill_answer;
  logic [7:0] stale_retry;
  logic       answer_retry;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign fill_answer[b] = tag_rsp_valid[b] && tag_rsp_id[b] == ID_FILL;
    assign stale_retry[b] = tag_rsp_retry[b] && !tag_rsp_valid[b];
  end

  always_ff @(posedge clk) begin
    answer_retry <= |(tag_rsp_valid & tag_rsp_retry);
  end

  always_comb begin
    if (start_count == 5'd16) begin
      stale_unseen : assert (!(|fill_answer && |stale_retry));
      result_retry_own : assert (!(result_fill && result_retry != answer_retry));
      retry_way_unused : assert (!(answer_retry && result_lookup));
    end
  end

endmodule
