// -----------------------------------------------------------------------------
//  nutria_mee.sv                             Memory encryption engine top level
// -----------------------------------------------------------------------------

module nutria_mee (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out,

  // Fabric
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [47:0]  fab_req_addr,
  input  logic [5:0]   fab_req_key_id,
  input  logic         fab_req_write,
  input  logic [511:0] fab_req_data,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_write,
  output logic [511:0] fab_rsp_data,
  output logic         fab_rsp_poison,
  output logic         fab_rsp_error,

  // Memory controller
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic         mc_req_write,
  output logic [41:0]  mc_req_addr,
  output logic [511:0] mc_req_data,

  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [511:0] mc_rsp_data,

  // Tag fetch
  output logic         tf_req_valid,
  input  logic         tf_req_ready,
  output logic         tf_req_write,
  output logic [39:0]  tf_req_addr,
  output logic [63:0]  tf_req_data,

  input  logic         tf_rsp_valid,
  output logic         tf_rsp_ready,
  input  logic [63:0]  tf_rsp_data,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [63:0]  ring_in_data,

  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [63:0]  ring_out_data
);

  localparam int PARTITIONS = 8;
  localparam int COLUMNS    = PARTITIONS / 2;

  // Resets
  logic                         core_rst_n;
  logic                         partition_rst_n;
  logic                         drain;
  logic                         drain_late;
  logic                         ring_node_rst_n;

  // Register ring links, master to p0 to p3, p7 to p4 and back
  logic [PARTITIONS:0]          link_valid;
  logic [PARTITIONS:0]          link_write;
  logic [PARTITIONS:0]          link_response;
  logic [PARTITIONS:0]          link_error;
  logic [PARTITIONS:0]          link_broadcast;
  logic [PARTITIONS:0][2:0]     link_hop;
  logic [PARTITIONS:0][7:0]     link_index;
  logic [PARTITIONS:0][31:0]    link_data;

  // Key state and retirement
  logic                         retire_start;
  logic [5:0]                   retire_key;
  logic                         retire_busy;
  logic                         retire_waiting;
  logic [4:0]                   retire_boundary;
  logic                         activate_start;
  logic [5:0]                   activate_key;
  logic [63:0]                  key_active;
  logic [63:0]                  key_retired;
  logic                         fetch_error;

  // Intake
  logic                         accept;
  logic                         accept_write;
  logic [5:0]                   accept_key;
  logic [41:0]                  accept_line;
  logic                         accept_key_ok;
  logic                         bypass_allowed;
  logic                         bypass_valid;
  logic                         bypass_taken;
  logic                         fresh_write;
  logic                         intake_valid;
  logic [5:0]                   intake_key;
  logic [41:0]                  intake_line;
  logic [511:0]                 intake_data;
  logic                         intake_take;
  logic                         intake_leaving;

  // Request table
  logic [4:0]                   head;
  logic [4:0]                   tail;
  logic [4:0]                   occupancy;
  logic                         lookup_at_head;
  logic [15:0]                  entry_write;
  logic [15:0][5:0]             entry_key;
  logic [15:0][41:0]            entry_line;
  logic [15:0]                  entry_key_error;
  logic [15:0]                  entry_resolved;
  logic [15:0]                  entry_tag_error;
  logic [15:0]                  entry_owner_match;
  logic [15:0][5:0]             entry_owner;
  logic [15:0]                  entry_owner_pending;
  logic [15:0]                  entry_update_pending;
  logic [15:0]                  entry_inflight;
  logic [15:0]                  entry_stale;
  logic [15:0]                  entry_depends;
  logic [15:0]                  entry_forward;
  logic [15:0]                  entry_forwarded;
  logic                         table_pop;
  logic [5:0]                   queued;

  // Tag operations
  logic                         lookup_valid;
  logic [3:0]                   lookup_entry;
  logic [41:0]                  lookup_line;
  logic                         lookup_pin;
  logic                         lookup_taken;
  logic                         update_valid;
  logic                         update_release;
  logic [12:0]                  update_line;
  logic                         update_way;
  logic [5:0]                   update_key;
  logic                         update_taken;
  logic                         fill_valid;
  logic [41:0]                  fill_line;
  logic [23:0]                  fill_owners;
  logic                         fill_dirty;
  logic                         fill_taken;
  logic                         walk_valid;
  logic [2:0]                   walk_bank;
  logic [7:0]                   walk_set;
  logic                         walk_way;
  logic [5:0]                   walk_key;
  logic                         walk_taken;

  // Tag results
  logic                         result_lookup;
  logic                         result_fill;
  logic                         result_walk;
  logic [3:0]                   result_entry;
  logic                         result_hit;
  logic                         result_way;
  logic [5:0]                   result_owner;
  logic                         result_error;
  logic                         result_retry;
  logic                         result_writeback;
  logic [28:0]                  result_writeback_tag;
  logic [63:0]                  result_word;

  // Misses and write-backs
  logic                         miss_start;
  logic                         miss_active;
  logic                         miss_error;
  logic                         walk_writeback_valid;
  logic [39:0]                  walk_writeback_group;
  logic [63:0]                  walk_writeback_word;
  logic [1:0]                   writeback_count;
  logic                         fetch_idle;

  // Memory issue
  logic [4:0]                   issue_pointer;
  logic                         issue_write;
  logic [3:0]                   issue_entry;
  logic                         issue_release;
  logic [5:0]                   issue_owner;
`ifdef MEE_REVISION_A1
  logic                         issue_dropped;
`endif
  logic                         read_space;
  logic                         read_skip;
  logic                         read_sent;
  logic [5:0]                   read_sent_key;
  logic [41:0]                  read_sent_line;
  logic [5:0]                   write_key;

  // Line buffer
  logic                         key_stage_write;
  logic                         key_stage_read;
  logic                         line_space;
  logic                         allocate_valid;
  logic                         allocate_write;
  logic                         allocate_direct;
  logic [1:0]                   arrival;
  logic [1:0]                   arrival_next;
  logic [31:0]                  partition_scan_out;
  logic [31:0]                  partition_scan_stage;
  logic [31:0]                  partition_scan_in;
  logic [511:0]                 merged_line;
  logic                         read_wanted;
  logic [511:0]                 write_line;
  logic [511:0]                 read_line;
  logic                         write_head_valid;
  logic                         write_head_ready;
  logic                         write_head_arriving;
  logic                         write_pop;
  logic                         read_head_valid;
  logic                         read_head_ready;
  logic                         read_head_arriving;
  logic                         read_pop;
  logic                         response_transfer;

  // Partition block ports
  logic [PARTITIONS-1:0]        blk_in_key_valid;
  logic [5:0]                   blk_in_key_id;
  logic [PARTITIONS-1:0]        blk_in_valid;
  logic [PARTITIONS-1:0]        blk_in_decrypt;
  logic [41:0]                  blk_in_line;
  logic [511:0]                 blk_in_data;
  logic [PARTITIONS-1:0]        blk_out_valid;
  logic [PARTITIONS-1:0][127:0] blk_out_data;

  // Partition tag ports, request fields once for each column
  logic [PARTITIONS-1:0]        tag_req_valid;
  logic [PARTITIONS-1:0]        tag_req_ready;
  logic [COLUMNS-1:0][2:0]      tag_req_op;
  logic [COLUMNS-1:0][4:0]      tag_req_id;
  logic [COLUMNS-1:0][7:0]      tag_req_set;
  logic [COLUMNS-1:0][28:0]     tag_req_tag;
  logic [COLUMNS-1:0]           tag_req_way;
  logic [COLUMNS-1:0][1:0]      tag_req_field;
  logic [COLUMNS-1:0][5:0]      tag_req_owner;
  logic [COLUMNS-1:0][23:0]     tag_req_owners;
  logic [COLUMNS-1:0]           tag_req_dirty;
  logic [COLUMNS-1:0]           tag_req_pin;
  logic [PARTITIONS-1:0]        tag_rsp_valid;
  logic [PARTITIONS-1:0][4:0]   tag_rsp_id;
  logic [PARTITIONS-1:0]        tag_rsp_hit;
  logic [PARTITIONS-1:0]        tag_rsp_way;
  logic [PARTITIONS-1:0][5:0]   tag_rsp_owner;
  logic [PARTITIONS-1:0]        tag_rsp_error;
  logic [PARTITIONS-1:0]        tag_rsp_retry;
  logic [PARTITIONS-1:0]        tag_rsp_wb;
  logic [PARTITIONS-1:0][28:0]  tag_rsp_wb_tag;
  logic [PARTITIONS-1:0][63:0]  tag_rsp_word;

  // Revision A1 nets at the write issue. Their names survive synthesis so
  // that the metal-only change can reach them.
  (* keep *) wire [5:0]          write_owner;
  (* keep *) wire                write_release;

  // ---------------------------------------------------------------------------
  //  Resets
  // ---------------------------------------------------------------------------

  mee_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .drain           (drain),
    .drain_late      (drain_late),
    .ring_node_rst_n (ring_node_rst_n)
  );

  // ---------------------------------------------------------------------------
  //  Register ring
  // ---------------------------------------------------------------------------

  mee_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_node_rst_n   (ring_node_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .drain             (drain),
    .drain_late        (drain_late),
    .reg_out_valid     (link_valid[0]),
    .reg_out_write     (link_write[0]),
    .reg_out_response  (link_response[0]),
    .reg_out_error     (link_error[0]),
    .reg_out_broadcast (link_broadcast[0]),
    .reg_out_hop       (link_hop[0]),
    .reg_out_index     (link_index[0]),
    .reg_out_data      (link_data[0]),
    .reg_in_valid      (link_valid[PARTITIONS]),
    .reg_in_write      (link_write[PARTITIONS]),
    .reg_in_response   (link_response[PARTITIONS]),
    .reg_in_error      (link_error[PARTITIONS]),
    .reg_in_broadcast  (link_broadcast[PARTITIONS]),
    .reg_in_hop        (link_hop[PARTITIONS]),
    .reg_in_index      (link_index[PARTITIONS]),
    .reg_in_data       (link_data[PARTITIONS]),
    .retire_start      (retire_start),
    .retire_key        (retire_key),
    .retire_busy       (retire_busy),
    .activate_start    (activate_start),
    .activate_key      (activate_key),
    .key_retired       (key_retired),
    .fetch_error       (fetch_error)
  );

  mee_key_state u_key_state (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .activate_start (activate_start),
    .activate_key   (activate_key),
    .retire_start   (retire_start),
    .retire_key     (retire_key),
    .key_active     (key_active),
    .key_retired    (key_retired)
  );

  // ---------------------------------------------------------------------------
  //  Requests
  // ---------------------------------------------------------------------------

  mee_intake u_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .drain          (drain),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_addr   (fab_req_addr),
    .fab_req_key_id (fab_req_key_id),
    .fab_req_write  (fab_req_write),
    .fab_req_data   (fab_req_data),
    .key_active     (key_active),
    .occupancy      (occupancy),
    .table_pop      (table_pop),
    .accept         (accept),
    .accept_write   (accept_write),
    .accept_key     (accept_key),
    .accept_line    (accept_line),
    .accept_key_ok  (accept_key_ok),
    .bypass_allowed (bypass_allowed),
    .bypass_valid   (bypass_valid),
    .fresh_write    (fresh_write),
    .intake_valid   (intake_valid),
    .intake_key     (intake_key),
    .intake_line    (intake_line),
    .intake_data    (intake_data),
    .intake_take    (intake_take),
    .intake_leaving (intake_leaving)
  );

  mee_request_table u_request_table (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .accept               (accept),
    .accept_write         (accept_write),
    .accept_key           (accept_key),
    .accept_line          (accept_line),
    .check_key_ok         (accept_key_ok),
    .bypass_taken         (bypass_taken),
    .bypass_allowed       (bypass_allowed),
    .head                 (head),
    .tail                 (tail),
    .occupancy            (occupancy),
    .lookup_at_head       (lookup_at_head),
    .retire_busy          (retire_busy),
    .retire_boundary      (retire_boundary),
    .lookup_valid         (lookup_valid),
    .lookup_entry         (lookup_entry),
    .lookup_line          (lookup_line),
    .lookup_pin           (lookup_pin),
    .lookup_taken         (lookup_taken),
    .update_valid         (update_valid),
    .update_release       (update_release),
    .update_line          (update_line),
    .update_way           (update_way),
    .update_key           (update_key),
    .update_taken         (update_taken),
    .result_lookup        (result_lookup),
    .result_entry         (result_entry),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .result_owner         (result_owner),
    .result_error         (result_error),
    .miss_start           (miss_start),
    .miss_active          (miss_active),
    .miss_error           (miss_error),
    .issue_write          (issue_write),
    .issue_entry          (issue_entry),
    .issue_release        (issue_release),
    .issue_owner          (issue_owner),
`ifdef MEE_REVISION_A1
    .issue_dropped        (issue_dropped),
`endif
    .table_pop            (table_pop),
    .entry_write          (entry_write),
    .entry_key            (entry_key),
    .entry_line           (entry_line),
    .entry_key_error      (entry_key_error),
    .entry_resolved       (entry_resolved),
    .entry_tag_error      (entry_tag_error),
    .entry_owner_match    (entry_owner_match),
    .entry_owner          (entry_owner),
    .entry_owner_pending  (entry_owner_pending),
    .entry_update_pending (entry_update_pending),
    .entry_inflight       (entry_inflight),
    .entry_stale          (entry_stale),
    .entry_depends        (entry_depends),
    .entry_forward        (entry_forward),
    .entry_forwarded      (entry_forwarded)
  );

  // ---------------------------------------------------------------------------
  //  Tag path
  // ---------------------------------------------------------------------------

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
    .bypass_entry         (tail[3:0]),
    .bypass_line          (accept_line),
    .bypass_pin           (accept_write),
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
    .result_entry         (result_entry),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .result_owner         (result_owner),
    .result_error         (result_error),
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
    .miss_error           (miss_error),
    .fetch_error          (fetch_error),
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
    .tf_req_valid         (tf_req_valid),
    .tf_req_ready         (tf_req_ready),
    .tf_req_write         (tf_req_write),
    .tf_req_addr          (tf_req_addr),
    .tf_req_data          (tf_req_data),
    .tf_rsp_valid         (tf_rsp_valid),
    .tf_rsp_ready         (tf_rsp_ready),
    .tf_rsp_data          (tf_rsp_data)
  );

  mee_retire_walk u_retire_walk (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .retire_start         (retire_start),
    .retire_key           (retire_key),
    .retire_busy          (retire_busy),
    .retire_waiting       (retire_waiting),
    .retire_boundary      (retire_boundary),
    .tail                 (tail),
    .occupancy            (occupancy),
    .queued               (queued),
    .accept               (accept),
    .response_valid       (fab_rsp_valid),
    .response_transfer    (response_transfer),
    .walk_valid           (walk_valid),
    .walk_bank            (walk_bank),
    .walk_set             (walk_set),
    .walk_way             (walk_way),
    .walk_key             (walk_key),
    .walk_taken           (walk_taken),
    .result_walk          (result_walk),
    .result_writeback     (result_writeback),
    .result_writeback_tag (result_writeback_tag),
    .result_word          (result_word),
    .walk_writeback_valid (walk_writeback_valid),
    .walk_writeback_group (walk_writeback_group),
    .walk_writeback_word  (walk_writeback_word),
    .writeback_count      (writeback_count),
    .fetch_idle           (fetch_idle)
  );

  // ---------------------------------------------------------------------------
  //  Data path
  // ---------------------------------------------------------------------------

  mee_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .drain            (drain),
    .drain_late       (drain_late),
    .mc_rsp_valid     (mc_rsp_valid),
    .mc_rsp_ready     (mc_rsp_ready),
    .mc_rsp_data      (mc_rsp_data),
    .read_accepted    (accept && !accept_write),
    .read_skipped     (read_skip),
    .read_sent        (read_sent),
    .read_sent_key    (read_sent_key),
    .read_sent_line   (read_sent_line),
    .read_space       (read_space),
    .read_wanted      (read_wanted),
    .read_pop         (read_pop),
    .response_valid   (fab_rsp_valid),
    .fresh_write      (fresh_write),
    .fresh_key        (accept_key),
    .fresh_line       (accept_line),
    .intake_valid     (intake_valid),
    .intake_key       (intake_key),
    .intake_line      (intake_line),
    .intake_data      (intake_data),
    .intake_take      (intake_take),
    .intake_leaving   (intake_leaving),
    .line_space       (line_space),
    .key_stage_write  (key_stage_write),
    .key_stage_read   (key_stage_read),
    .allocate_valid   (allocate_valid),
    .allocate_write   (allocate_write),
    .allocate_direct  (allocate_direct),
    .arrival          (arrival),
    .arrival_next     (arrival_next),
    .blk_in_key_valid (blk_in_key_valid),
    .blk_in_key_id    (blk_in_key_id),
    .blk_in_valid     (blk_in_valid),
    .blk_in_decrypt   (blk_in_decrypt),
    .blk_in_line      (blk_in_line),
    .blk_in_data      (blk_in_data)
  );

  mee_line_buffer u_line_buffer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .key_stage_write     (key_stage_write),
    .key_stage_read      (key_stage_read),
    .line_space          (line_space),
    .allocate_valid      (allocate_valid),
    .allocate_write      (allocate_write),
    .allocate_direct     (allocate_direct),
    .arrival             (arrival),
    .arrival_next        (arrival_next),
    .blk_out_valid       (blk_out_valid),
    .blk_out_data        (blk_out_data),
    .merged_line         (merged_line),
    .write_line          (write_line),
    .read_line           (read_line),
    .write_head_valid    (write_head_valid),
    .write_head_ready    (write_head_ready),
    .write_head_arriving (write_head_arriving),
    .write_pop           (write_pop),
    .read_head_valid     (read_head_valid),
    .read_head_ready     (read_head_ready),
    .read_head_arriving  (read_head_arriving),
    .read_pop            (read_pop)
  );

  mee_mc_issue u_mc_issue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tail                (tail),
    .issue_pointer       (issue_pointer),
    .accept              (accept),
    .accept_write        (accept_write),
    .entry_write         (entry_write),
    .entry_key           (entry_key),
    .entry_line          (entry_line),
    .entry_key_error     (entry_key_error),
    .entry_resolved      (entry_resolved),
    .entry_tag_error     (entry_tag_error),
    .entry_owner_match   (entry_owner_match),
    .entry_owner         (entry_owner),
    .entry_stale         (entry_stale),
    .entry_depends       (entry_depends),
    .entry_forward       (entry_forward),
    .entry_forwarded     (entry_forwarded),
    .result_lookup       (result_lookup),
    .result_entry        (result_entry),
    .result_hit          (result_hit),
    .result_error        (result_error),
    .result_owner        (result_owner),
    .write_head_valid    (write_head_valid),
    .write_head_ready    (write_head_ready),
    .write_head_arriving (write_head_arriving),
    .write_line          (write_line),
    .merged_line         (merged_line),
    .write_pop           (write_pop),
    .write_owner         (write_owner),
    .write_key           (write_key),
    .write_release       (write_release),
    .issue_write         (issue_write),
    .issue_entry         (issue_entry),
    .issue_release       (issue_release),
    .issue_owner         (issue_owner),
`ifdef MEE_REVISION_A1
    .issue_dropped       (issue_dropped),
`endif
    .read_space          (read_space),
    .read_skip           (read_skip),
    .read_sent           (read_sent),
    .read_sent_key       (read_sent_key),
    .read_sent_line      (read_sent_line),
    .mc_req_valid        (mc_req_valid),
    .mc_req_ready        (mc_req_ready),
    .mc_req_write        (mc_req_write),
    .mc_req_addr         (mc_req_addr),
    .mc_req_data         (mc_req_data)
  );

  // A write to a line it already owns releases its pin instead of updating
  assign write_release = write_owner == write_key;

  mee_response u_response (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .head                 (head),
    .tail                 (tail),
    .issue_pointer        (issue_pointer),
    .lookup_at_head       (lookup_at_head),
    .entry_write          (entry_write),
    .entry_key_error      (entry_key_error),
    .entry_tag_error      (entry_tag_error),
    .entry_owner_match    (entry_owner_match),
    .entry_owner_pending  (entry_owner_pending),
    .entry_update_pending (entry_update_pending),
    .entry_inflight       (entry_inflight),
    .read_head_valid      (read_head_valid),
    .read_head_ready      (read_head_ready),
    .read_head_arriving   (read_head_arriving),
    .read_line            (read_line),
    .merged_line          (merged_line),
    .read_wanted          (read_wanted),
    .read_pop             (read_pop),
    .table_pop            (table_pop),
    .queued               (queued),
    .response_transfer    (response_transfer),
    .fab_rsp_valid        (fab_rsp_valid),
    .fab_rsp_ready        (fab_rsp_ready),
    .fab_rsp_write        (fab_rsp_write),
    .fab_rsp_data         (fab_rsp_data),
    .fab_rsp_poison       (fab_rsp_poison),
    .fab_rsp_error        (fab_rsp_error)
  );

  // ---------------------------------------------------------------------------
  //  Partitions
  // ---------------------------------------------------------------------------

  mee_partition u_partition_0 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[3:0]),
    .scan_out          (partition_scan_out[3:0]),
    .blk_in_key_valid  (blk_in_key_valid[0]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[0]),
    .blk_in_decrypt    (blk_in_decrypt[0]),
    .blk_in_addr       ({blk_in_line, 2'd0}),
    .blk_in_data       (blk_in_data[127:0]),
    .blk_out_valid     (blk_out_valid[0]),
    .blk_out_data      (blk_out_data[0]),
    .tag_req_valid     (tag_req_valid[0]),
    .tag_req_ready     (tag_req_ready[0]),
    .tag_req_op        (tag_req_op[0]),
    .tag_req_id        (tag_req_id[0]),
    .tag_req_set       (tag_req_set[0]),
    .tag_req_tag       (tag_req_tag[0]),
    .tag_req_way       (tag_req_way[0]),
    .tag_req_field     (tag_req_field[0]),
    .tag_req_owner     (tag_req_owner[0]),
    .tag_req_owners    (tag_req_owners[0]),
    .tag_req_dirty     (tag_req_dirty[0]),
    .tag_req_pin       (tag_req_pin[0]),
    .tag_rsp_valid     (tag_rsp_valid[0]),
    .tag_rsp_id        (tag_rsp_id[0]),
    .tag_rsp_hit       (tag_rsp_hit[0]),
    .tag_rsp_way       (tag_rsp_way[0]),
    .tag_rsp_owner     (tag_rsp_owner[0]),
    .tag_rsp_error     (tag_rsp_error[0]),
    .tag_rsp_retry     (tag_rsp_retry[0]),
    .tag_rsp_wb        (tag_rsp_wb[0]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[0]),
    .tag_rsp_word      (tag_rsp_word[0]),
    .reg_in_valid      (link_valid[0]),
    .reg_in_write      (link_write[0]),
    .reg_in_response   (link_response[0]),
    .reg_in_error      (link_error[0]),
    .reg_in_broadcast  (link_broadcast[0]),
    .reg_in_hop        (link_hop[0]),
    .reg_in_index      (link_index[0]),
    .reg_in_data       (link_data[0]),
    .reg_out_valid     (link_valid[1]),
    .reg_out_write     (link_write[1]),
    .reg_out_response  (link_response[1]),
    .reg_out_error     (link_error[1]),
    .reg_out_broadcast (link_broadcast[1]),
    .reg_out_hop       (link_hop[1]),
    .reg_out_index     (link_index[1]),
    .reg_out_data      (link_data[1])
  );

  mee_partition u_partition_1 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[7:4]),
    .scan_out          (partition_scan_out[7:4]),
    .blk_in_key_valid  (blk_in_key_valid[1]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[1]),
    .blk_in_decrypt    (blk_in_decrypt[1]),
    .blk_in_addr       ({blk_in_line, 2'd1}),
    .blk_in_data       (blk_in_data[255:128]),
    .blk_out_valid     (blk_out_valid[1]),
    .blk_out_data      (blk_out_data[1]),
    .tag_req_valid     (tag_req_valid[1]),
    .tag_req_ready     (tag_req_ready[1]),
    .tag_req_op        (tag_req_op[1]),
    .tag_req_id        (tag_req_id[1]),
    .tag_req_set       (tag_req_set[1]),
    .tag_req_tag       (tag_req_tag[1]),
    .tag_req_way       (tag_req_way[1]),
    .tag_req_field     (tag_req_field[1]),
    .tag_req_owner     (tag_req_owner[1]),
    .tag_req_owners    (tag_req_owners[1]),
    .tag_req_dirty     (tag_req_dirty[1]),
    .tag_req_pin       (tag_req_pin[1]),
    .tag_rsp_valid     (tag_rsp_valid[1]),
    .tag_rsp_id        (tag_rsp_id[1]),
    .tag_rsp_hit       (tag_rsp_hit[1]),
    .tag_rsp_way       (tag_rsp_way[1]),
    .tag_rsp_owner     (tag_rsp_owner[1]),
    .tag_rsp_error     (tag_rsp_error[1]),
    .tag_rsp_retry     (tag_rsp_retry[1]),
    .tag_rsp_wb        (tag_rsp_wb[1]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[1]),
    .tag_rsp_word      (tag_rsp_word[1]),
    .reg_in_valid      (link_valid[1]),
    .reg_in_write      (link_write[1]),
    .reg_in_response   (link_response[1]),
    .reg_in_error      (link_error[1]),
    .reg_in_broadcast  (link_broadcast[1]),
    .reg_in_hop        (link_hop[1]),
    .reg_in_index      (link_index[1]),
    .reg_in_data       (link_data[1]),
    .reg_out_valid     (link_valid[2]),
    .reg_out_write     (link_write[2]),
    .reg_out_response  (link_response[2]),
    .reg_out_error     (link_error[2]),
    .reg_out_broadcast (link_broadcast[2]),
    .reg_out_hop       (link_hop[2]),
    .reg_out_index     (link_index[2]),
    .reg_out_data      (link_data[2])
  );

  mee_partition u_partition_2 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[11:8]),
    .scan_out          (partition_scan_out[11:8]),
    .blk_in_key_valid  (blk_in_key_valid[2]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[2]),
    .blk_in_decrypt    (blk_in_decrypt[2]),
    .blk_in_addr       ({blk_in_line, 2'd2}),
    .blk_in_data       (blk_in_data[383:256]),
    .blk_out_valid     (blk_out_valid[2]),
    .blk_out_data      (blk_out_data[2]),
    .tag_req_valid     (tag_req_valid[2]),
    .tag_req_ready     (tag_req_ready[2]),
    .tag_req_op        (tag_req_op[2]),
    .tag_req_id        (tag_req_id[2]),
    .tag_req_set       (tag_req_set[2]),
    .tag_req_tag       (tag_req_tag[2]),
    .tag_req_way       (tag_req_way[2]),
    .tag_req_field     (tag_req_field[2]),
    .tag_req_owner     (tag_req_owner[2]),
    .tag_req_owners    (tag_req_owners[2]),
    .tag_req_dirty     (tag_req_dirty[2]),
    .tag_req_pin       (tag_req_pin[2]),
    .tag_rsp_valid     (tag_rsp_valid[2]),
    .tag_rsp_id        (tag_rsp_id[2]),
    .tag_rsp_hit       (tag_rsp_hit[2]),
    .tag_rsp_way       (tag_rsp_way[2]),
    .tag_rsp_owner     (tag_rsp_owner[2]),
    .tag_rsp_error     (tag_rsp_error[2]),
    .tag_rsp_retry     (tag_rsp_retry[2]),
    .tag_rsp_wb        (tag_rsp_wb[2]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[2]),
    .tag_rsp_word      (tag_rsp_word[2]),
    .reg_in_valid      (link_valid[2]),
    .reg_in_write      (link_write[2]),
    .reg_in_response   (link_response[2]),
    .reg_in_error      (link_error[2]),
    .reg_in_broadcast  (link_broadcast[2]),
    .reg_in_hop        (link_hop[2]),
    .reg_in_index      (link_index[2]),
    .reg_in_data       (link_data[2]),
    .reg_out_valid     (link_valid[3]),
    .reg_out_write     (link_write[3]),
    .reg_out_response  (link_response[3]),
    .reg_out_error     (link_error[3]),
    .reg_out_broadcast (link_broadcast[3]),
    .reg_out_hop       (link_hop[3]),
    .reg_out_index     (link_index[3]),
    .reg_out_data      (link_data[3])
  );

  mee_partition u_partition_3 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[15:12]),
    .scan_out          (partition_scan_out[15:12]),
    .blk_in_key_valid  (blk_in_key_valid[3]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[3]),
    .blk_in_decrypt    (blk_in_decrypt[3]),
    .blk_in_addr       ({blk_in_line, 2'd3}),
    .blk_in_data       (blk_in_data[511:384]),
    .blk_out_valid     (blk_out_valid[3]),
    .blk_out_data      (blk_out_data[3]),
    .tag_req_valid     (tag_req_valid[3]),
    .tag_req_ready     (tag_req_ready[3]),
    .tag_req_op        (tag_req_op[3]),
    .tag_req_id        (tag_req_id[3]),
    .tag_req_set       (tag_req_set[3]),
    .tag_req_tag       (tag_req_tag[3]),
    .tag_req_way       (tag_req_way[3]),
    .tag_req_field     (tag_req_field[3]),
    .tag_req_owner     (tag_req_owner[3]),
    .tag_req_owners    (tag_req_owners[3]),
    .tag_req_dirty     (tag_req_dirty[3]),
    .tag_req_pin       (tag_req_pin[3]),
    .tag_rsp_valid     (tag_rsp_valid[3]),
    .tag_rsp_id        (tag_rsp_id[3]),
    .tag_rsp_hit       (tag_rsp_hit[3]),
    .tag_rsp_way       (tag_rsp_way[3]),
    .tag_rsp_owner     (tag_rsp_owner[3]),
    .tag_rsp_error     (tag_rsp_error[3]),
    .tag_rsp_retry     (tag_rsp_retry[3]),
    .tag_rsp_wb        (tag_rsp_wb[3]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[3]),
    .tag_rsp_word      (tag_rsp_word[3]),
    .reg_in_valid      (link_valid[3]),
    .reg_in_write      (link_write[3]),
    .reg_in_response   (link_response[3]),
    .reg_in_error      (link_error[3]),
    .reg_in_broadcast  (link_broadcast[3]),
    .reg_in_hop        (link_hop[3]),
    .reg_in_index      (link_index[3]),
    .reg_in_data       (link_data[3]),
    .reg_out_valid     (link_valid[4]),
    .reg_out_write     (link_write[4]),
    .reg_out_response  (link_response[4]),
    .reg_out_error     (link_error[4]),
    .reg_out_broadcast (link_broadcast[4]),
    .reg_out_hop       (link_hop[4]),
    .reg_out_index     (link_index[4]),
    .reg_out_data      (link_data[4])
  );

  mee_partition u_partition_4 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[19:16]),
    .scan_out          (partition_scan_out[19:16]),
    .blk_in_key_valid  (blk_in_key_valid[4]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[4]),
    .blk_in_decrypt    (blk_in_decrypt[4]),
    .blk_in_addr       ({blk_in_line, 2'd0}),
    .blk_in_data       (blk_in_data[127:0]),
    .blk_out_valid     (blk_out_valid[4]),
    .blk_out_data      (blk_out_data[4]),
    .tag_req_valid     (tag_req_valid[4]),
    .tag_req_ready     (tag_req_ready[4]),
    .tag_req_op        (tag_req_op[0]),
    .tag_req_id        (tag_req_id[0]),
    .tag_req_set       (tag_req_set[0]),
    .tag_req_tag       (tag_req_tag[0]),
    .tag_req_way       (tag_req_way[0]),
    .tag_req_field     (tag_req_field[0]),
    .tag_req_owner     (tag_req_owner[0]),
    .tag_req_owners    (tag_req_owners[0]),
    .tag_req_dirty     (tag_req_dirty[0]),
    .tag_req_pin       (tag_req_pin[0]),
    .tag_rsp_valid     (tag_rsp_valid[4]),
    .tag_rsp_id        (tag_rsp_id[4]),
    .tag_rsp_hit       (tag_rsp_hit[4]),
    .tag_rsp_way       (tag_rsp_way[4]),
    .tag_rsp_owner     (tag_rsp_owner[4]),
    .tag_rsp_error     (tag_rsp_error[4]),
    .tag_rsp_retry     (tag_rsp_retry[4]),
    .tag_rsp_wb        (tag_rsp_wb[4]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[4]),
    .tag_rsp_word      (tag_rsp_word[4]),
    .reg_in_valid      (link_valid[7]),
    .reg_in_write      (link_write[7]),
    .reg_in_response   (link_response[7]),
    .reg_in_error      (link_error[7]),
    .reg_in_broadcast  (link_broadcast[7]),
    .reg_in_hop        (link_hop[7]),
    .reg_in_index      (link_index[7]),
    .reg_in_data       (link_data[7]),
    .reg_out_valid     (link_valid[8]),
    .reg_out_write     (link_write[8]),
    .reg_out_response  (link_response[8]),
    .reg_out_error     (link_error[8]),
    .reg_out_broadcast (link_broadcast[8]),
    .reg_out_hop       (link_hop[8]),
    .reg_out_index     (link_index[8]),
    .reg_out_data      (link_data[8])
  );

  mee_partition u_partition_5 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[23:20]),
    .scan_out          (partition_scan_out[23:20]),
    .blk_in_key_valid  (blk_in_key_valid[5]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[5]),
    .blk_in_decrypt    (blk_in_decrypt[5]),
    .blk_in_addr       ({blk_in_line, 2'd1}),
    .blk_in_data       (blk_in_data[255:128]),
    .blk_out_valid     (blk_out_valid[5]),
    .blk_out_data      (blk_out_data[5]),
    .tag_req_valid     (tag_req_valid[5]),
    .tag_req_ready     (tag_req_ready[5]),
    .tag_req_op        (tag_req_op[1]),
    .tag_req_id        (tag_req_id[1]),
    .tag_req_set       (tag_req_set[1]),
    .tag_req_tag       (tag_req_tag[1]),
    .tag_req_way       (tag_req_way[1]),
    .tag_req_field     (tag_req_field[1]),
    .tag_req_owner     (tag_req_owner[1]),
    .tag_req_owners    (tag_req_owners[1]),
    .tag_req_dirty     (tag_req_dirty[1]),
    .tag_req_pin       (tag_req_pin[1]),
    .tag_rsp_valid     (tag_rsp_valid[5]),
    .tag_rsp_id        (tag_rsp_id[5]),
    .tag_rsp_hit       (tag_rsp_hit[5]),
    .tag_rsp_way       (tag_rsp_way[5]),
    .tag_rsp_owner     (tag_rsp_owner[5]),
    .tag_rsp_error     (tag_rsp_error[5]),
    .tag_rsp_retry     (tag_rsp_retry[5]),
    .tag_rsp_wb        (tag_rsp_wb[5]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[5]),
    .tag_rsp_word      (tag_rsp_word[5]),
    .reg_in_valid      (link_valid[6]),
    .reg_in_write      (link_write[6]),
    .reg_in_response   (link_response[6]),
    .reg_in_error      (link_error[6]),
    .reg_in_broadcast  (link_broadcast[6]),
    .reg_in_hop        (link_hop[6]),
    .reg_in_index      (link_index[6]),
    .reg_in_data       (link_data[6]),
    .reg_out_valid     (link_valid[7]),
    .reg_out_write     (link_write[7]),
    .reg_out_response  (link_response[7]),
    .reg_out_error     (link_error[7]),
    .reg_out_broadcast (link_broadcast[7]),
    .reg_out_hop       (link_hop[7]),
    .reg_out_index     (link_index[7]),
    .reg_out_data      (link_data[7])
  );

  mee_partition u_partition_6 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[27:24]),
    .scan_out          (partition_scan_out[27:24]),
    .blk_in_key_valid  (blk_in_key_valid[6]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[6]),
    .blk_in_decrypt    (blk_in_decrypt[6]),
    .blk_in_addr       ({blk_in_line, 2'd2}),
    .blk_in_data       (blk_in_data[383:256]),
    .blk_out_valid     (blk_out_valid[6]),
    .blk_out_data      (blk_out_data[6]),
    .tag_req_valid     (tag_req_valid[6]),
    .tag_req_ready     (tag_req_ready[6]),
    .tag_req_op        (tag_req_op[2]),
    .tag_req_id        (tag_req_id[2]),
    .tag_req_set       (tag_req_set[2]),
    .tag_req_tag       (tag_req_tag[2]),
    .tag_req_way       (tag_req_way[2]),
    .tag_req_field     (tag_req_field[2]),
    .tag_req_owner     (tag_req_owner[2]),
    .tag_req_owners    (tag_req_owners[2]),
    .tag_req_dirty     (tag_req_dirty[2]),
    .tag_req_pin       (tag_req_pin[2]),
    .tag_rsp_valid     (tag_rsp_valid[6]),
    .tag_rsp_id        (tag_rsp_id[6]),
    .tag_rsp_hit       (tag_rsp_hit[6]),
    .tag_rsp_way       (tag_rsp_way[6]),
    .tag_rsp_owner     (tag_rsp_owner[6]),
    .tag_rsp_error     (tag_rsp_error[6]),
    .tag_rsp_retry     (tag_rsp_retry[6]),
    .tag_rsp_wb        (tag_rsp_wb[6]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[6]),
    .tag_rsp_word      (tag_rsp_word[6]),
    .reg_in_valid      (link_valid[5]),
    .reg_in_write      (link_write[5]),
    .reg_in_response   (link_response[5]),
    .reg_in_error      (link_error[5]),
    .reg_in_broadcast  (link_broadcast[5]),
    .reg_in_hop        (link_hop[5]),
    .reg_in_index      (link_index[5]),
    .reg_in_data       (link_data[5]),
    .reg_out_valid     (link_valid[6]),
    .reg_out_write     (link_write[6]),
    .reg_out_response  (link_response[6]),
    .reg_out_error     (link_error[6]),
    .reg_out_broadcast (link_broadcast[6]),
    .reg_out_hop       (link_hop[6]),
    .reg_out_index     (link_index[6]),
    .reg_out_data      (link_data[6])
  );

  mee_partition u_partition_7 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[31:28]),
    .scan_out          (partition_scan_out[31:28]),
    .blk_in_key_valid  (blk_in_key_valid[7]),
    .blk_in_key_id     (blk_in_key_id),
    .blk_in_valid      (blk_in_valid[7]),
    .blk_in_decrypt    (blk_in_decrypt[7]),
    .blk_in_addr       ({blk_in_line, 2'd3}),
    .blk_in_data       (blk_in_data[511:384]),
    .blk_out_valid     (blk_out_valid[7]),
    .blk_out_data      (blk_out_data[7]),
    .tag_req_valid     (tag_req_valid[7]),
    .tag_req_ready     (tag_req_ready[7]),
    .tag_req_op        (tag_req_op[3]),
    .tag_req_id        (tag_req_id[3]),
    .tag_req_set       (tag_req_set[3]),
    .tag_req_tag       (tag_req_tag[3]),
    .tag_req_way       (tag_req_way[3]),
    .tag_req_field     (tag_req_field[3]),
    .tag_req_owner     (tag_req_owner[3]),
    .tag_req_owners    (tag_req_owners[3]),
    .tag_req_dirty     (tag_req_dirty[3]),
    .tag_req_pin       (tag_req_pin[3]),
    .tag_rsp_valid     (tag_rsp_valid[7]),
    .tag_rsp_id        (tag_rsp_id[7]),
    .tag_rsp_hit       (tag_rsp_hit[7]),
    .tag_rsp_way       (tag_rsp_way[7]),
    .tag_rsp_owner     (tag_rsp_owner[7]),
    .tag_rsp_error     (tag_rsp_error[7]),
    .tag_rsp_retry     (tag_rsp_retry[7]),
    .tag_rsp_wb        (tag_rsp_wb[7]),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag[7]),
    .tag_rsp_word      (tag_rsp_word[7]),
    .reg_in_valid      (link_valid[4]),
    .reg_in_write      (link_write[4]),
    .reg_in_response   (link_response[4]),
    .reg_in_error      (link_error[4]),
    .reg_in_broadcast  (link_broadcast[4]),
    .reg_in_hop        (link_hop[4]),
    .reg_in_index      (link_index[4]),
    .reg_in_data       (link_data[4]),
    .reg_out_valid     (link_valid[5]),
    .reg_out_write     (link_write[5]),
    .reg_out_response  (link_response[5]),
    .reg_out_error     (link_error[5]),
    .reg_out_broadcast (link_broadcast[5]),
    .reg_out_hop       (link_hop[5]),
    .reg_out_index     (link_index[5]),
    .reg_out_data      (link_data[5])
  );

  // ---------------------------------------------------------------------------
  //  Scan
  // ---------------------------------------------------------------------------

  // Each partition chain starts and ends on a plain register of the top, two
  // more stages of that chain, so that in function mode no path runs between
  // a scan pin at the west end and a partition across the die in one cycle.
  // The flow keeps these registers plain and off the top's own chains, which
  // it stitches.
  always_ff @(posedge clk) begin
    partition_scan_in    <= scan_in[31:0];
    partition_scan_stage <= partition_scan_out;
  end

  assign scan_out[31:0]  = partition_scan_stage;
  assign scan_out[44:32] = '0;

endmodule
