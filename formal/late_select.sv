// -----------------------------------------------------------------------------
//  late_select.sv                            Dispatch with mc_rsp_valid as a late select
// -----------------------------------------------------------------------------

// The dispatch forms the next value of each register that a beat changes
// twice, without a beat and with mc_rsp_valid high, and lets mc_rsp_valid
// select at the register. This proof compares it with the form before that
// change (formal/variants/dispatch_before.patch), register for register: from
// any state in which every register of the two matches, the outputs match and
// so do the registers a cycle later. With the first cycle assumed to match,
// the proof by induction of depth 2 covers every input sequence.
module late_select (
  input  logic         clk, rst_n, drain, drain_late, mc_rsp_valid,
  input  logic [511:0] mc_rsp_data,
  input  logic         read_accepted, read_skipped, read_sent,
  input  logic [5:0]   read_sent_key,
  input  logic [41:0]  read_sent_line,
  input  logic         read_wanted, read_pop, response_valid, fresh_write,
  input  logic [5:0]   fresh_key,
  input  logic [41:0]  fresh_line,
  input  logic         intake_valid,
  input  logic [5:0]   intake_key,
  input  logic [41:0]  intake_line,
  input  logic [511:0] intake_data,
  input  logic         line_space
);
  typedef struct packed {
    logic mc_rsp_ready, read_space, intake_take, intake_leaving, key_stage_write, key_stage_read,
          allocate_valid, allocate_write, allocate_direct;
    logic [1:0] arrival, arrival_next;
    logic [7:0] blk_in_key_valid; logic [5:0] blk_in_key_id; logic [7:0] blk_in_valid, blk_in_decrypt;
    logic [41:0] blk_in_line; logic [511:0] blk_in_data;
  } out_t;
  out_t o_old, o_new;

  mee_dispatch_before u_old (.*,
    .mc_rsp_ready(o_old.mc_rsp_ready), .read_space(o_old.read_space), .intake_take(o_old.intake_take),
    .intake_leaving(o_old.intake_leaving), .key_stage_write(o_old.key_stage_write), .key_stage_read(o_old.key_stage_read),
    .allocate_valid(o_old.allocate_valid), .allocate_write(o_old.allocate_write), .allocate_direct(o_old.allocate_direct),
    .arrival(o_old.arrival), .arrival_next(o_old.arrival_next), .blk_in_key_valid(o_old.blk_in_key_valid),
    .blk_in_key_id(o_old.blk_in_key_id), .blk_in_valid(o_old.blk_in_valid), .blk_in_decrypt(o_old.blk_in_decrypt),
    .blk_in_line(o_old.blk_in_line), .blk_in_data(o_old.blk_in_data));
  mee_dispatch u_new (.*,
    .mc_rsp_ready(o_new.mc_rsp_ready), .read_space(o_new.read_space), .intake_take(o_new.intake_take),
    .intake_leaving(o_new.intake_leaving), .key_stage_write(o_new.key_stage_write), .key_stage_read(o_new.key_stage_read),
    .allocate_valid(o_new.allocate_valid), .allocate_write(o_new.allocate_write), .allocate_direct(o_new.allocate_direct),
    .arrival(o_new.arrival), .arrival_next(o_new.arrival_next), .blk_in_key_valid(o_new.blk_in_key_valid),
    .blk_in_key_id(o_new.blk_in_key_id), .blk_in_valid(o_new.blk_in_valid), .blk_in_decrypt(o_new.blk_in_decrypt),
    .blk_in_line(o_new.blk_in_line), .blk_in_data(o_new.blk_in_data));

  // Every register of the form before against its counterpart in the RTL
  logic state_eq;
  logic [15:0] copies_eq;
  for (genvar p = 0; p < 8; p++) begin : g_copy
    assign copies_eq[p]     = u_old.g_partition[p].u_control.q == u_new.g_partition[p].u_control.q;
    assign copies_eq[8 + p] = u_old.g_data_select[p].u_select.q == u_new.g_data_select[p].u_select.q;
  end
  assign state_eq = &copies_eq &&
    u_old.read_head == u_new.read_head && u_old.read_tail == u_new.read_tail &&
    u_old.reads_started == u_new.reads_started && u_old.reads_open == u_new.reads_open &&
    u_old.read_queue_key == u_new.read_queue_key && u_old.read_queue_line == u_new.read_queue_line &&
    u_old.key_valid == u_new.key_valid && u_old.armed == u_new.armed &&
    u_old.armed_direct == u_new.armed_direct && u_old.last_group == u_new.last_group &&
    u_old.write_pending == u_new.write_pending && u_old.key_id == u_new.key_id &&
    u_old.key_line == u_new.key_line && u_old.block_valid == u_new.block_valid &&
    u_old.block_write == u_new.block_write && u_old.block_direct == u_new.block_direct &&
    u_old.block_line == u_new.block_line && u_old.history_lower == u_new.history_lower &&
    u_old.history_upper == u_new.history_upper && u_old.capture == u_new.capture &&
    u_old.mc_rsp_ready == u_new.mc_rsp_ready;

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (state_eq);
    else       assert (state_eq);
    if (state_eq) assert (o_old == o_new);
  end
endmodule
