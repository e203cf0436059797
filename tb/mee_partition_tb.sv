// -----------------------------------------------------------------------------
//  mee_partition_tb.sv                       Partition tag port, full-rate cases
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mee_partition_tb;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_FILL   = 3'd3;
  localparam logic [2:0] OP_WALK   = 3'd4;
  localparam int         TIMEOUT   = 20000;

  typedef struct {
    bit         lookup;
    logic       hit;
    logic       way;
    logic       error;
    logic [4:0] id;
  } expected_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  real          period_ns     = 0.909;

  logic         tag_req_valid = 1'b0;
  logic         tag_req_ready;
  logic [2:0]   tag_req_op    = '0;
  logic [4:0]   tag_req_id    = '0;
  logic [7:0]   tag_req_set   = '0;
  logic [28:0]  tag_req_tag   = '0;
  logic         tag_req_way   = 1'b0;
  logic [23:0]  tag_req_owners = '0;
  logic         tag_rsp_valid;
  logic [4:0]   tag_rsp_id;
  logic         tag_rsp_hit;
  logic         tag_rsp_way;
  logic [5:0]   tag_rsp_owner;
  logic         tag_rsp_error;
  logic         tag_rsp_retry;
  logic         tag_rsp_wb;
  logic [28:0]  tag_rsp_wb_tag;
  logic [63:0]  tag_rsp_word;

  logic         blk_out_valid;
  logic [127:0] blk_out_data;
  logic [3:0]   scan_out;
  logic         reg_out_valid;
  logic         reg_out_write;
  logic         reg_out_response;
  logic         reg_out_error;
  logic         reg_out_broadcast;
  logic [2:0]   reg_out_hop;
  logic [7:0]   reg_out_index;
  logic [31:0]  reg_out_data;

  mee_partition dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .blk_in_key_valid  (1'b0),
    .blk_in_key_id     (6'd0),
    .blk_in_valid      (1'b0),
    .blk_in_decrypt    (1'b0),
    .blk_in_addr       (44'd0),
    .blk_in_data       (128'd0),
    .blk_out_valid     (blk_out_valid),
    .blk_out_data      (blk_out_data),
    .tag_req_valid     (tag_req_valid),
    .tag_req_ready     (tag_req_ready),
    .tag_req_op        (tag_req_op),
    .tag_req_id        (tag_req_id),
    .tag_req_set       (tag_req_set),
    .tag_req_tag       (tag_req_tag),
    .tag_req_way       (tag_req_way),
    .tag_req_field     (2'd0),
    .tag_req_owner     (6'd0),
    .tag_req_owners    (tag_req_owners),
    .tag_req_dirty     (1'b0),
    .tag_req_pin       (1'b0),
    .tag_rsp_valid     (tag_rsp_valid),
    .tag_rsp_id        (tag_rsp_id),
    .tag_rsp_hit       (tag_rsp_hit),
    .tag_rsp_way       (tag_rsp_way),
    .tag_rsp_owner     (tag_rsp_owner),
    .tag_rsp_error     (tag_rsp_error),
    .tag_rsp_retry     (tag_rsp_retry),
    .tag_rsp_wb        (tag_rsp_wb),
    .tag_rsp_wb_tag    (tag_rsp_wb_tag),
    .tag_rsp_word      (tag_rsp_word),
    .reg_in_valid      (1'b0),
    .reg_in_write      (1'b0),
    .reg_in_response   (1'b0),
    .reg_in_error      (1'b0),
    .reg_in_broadcast  (1'b0),
    .reg_in_hop        (3'd0),
    .reg_in_index      (8'd0),
    .reg_in_data       (32'd0),
    .reg_out_valid     (reg_out_valid),
    .reg_out_write     (reg_out_write),
    .reg_out_response  (reg_out_response),
    .reg_out_error     (reg_out_error),
    .reg_out_broadcast (reg_out_broadcast),
    .reg_out_hop       (reg_out_hop),
    .reg_out_index     (reg_out_index),
    .reg_out_data      (reg_out_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    fail("timeout");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Tag port driver and response check
  // ---------------------------------------------------------------------------

  expected_t expected [$];
  int        next_id = 0;

  // Drives one operation from a falling edge and returns at the falling edge
  // after its transfer, so that operations sent in a row go back to back
  task automatic send(input logic [2:0] op, input int set, input logic [28:0] tag, input expected_t answer);
    tag_req_valid  = 1'b1;
    tag_req_way    = answer.way;
    tag_req_op     = op;
    tag_req_id     = 5'(next_id);
    tag_req_set    = 8'(set);
    tag_req_tag    = tag;
    tag_req_owners = 24'h041041;
    answer.id      = 5'(next_id);
    next_id++;
    @(posedge clk);
    while (!tag_req_ready) begin
      @(posedge clk);
    end
    expected.push_back(answer);
    if ($test$plusargs("trace")) $display("%0d: op %0d set %0d", cycle, op, set);
    @(negedge clk);
    tag_req_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    if (rst_n && tag_rsp_valid) begin
      if (expected.size() == 0) begin
        fail("response without an operation");
      end
      else begin
        expected_t e;
        e = expected.pop_front();
        if (tag_rsp_id !== e.id || tag_rsp_way !== e.way
            || e.lookup && (tag_rsp_hit !== e.hit || tag_rsp_error !== e.error))
          fail($sformatf("op %0d: hit %b way %b error %b, expected hit %b way %b error %b", e.id,
                         tag_rsp_hit, tag_rsp_way, tag_rsp_error, e.hit, e.way, e.error));
      end
    end
  end

  function automatic expected_t lookup_answer(input bit hit, input bit way, input bit error);
    expected_t e;
    e.lookup = 1'b1;
    e.hit    = hit;
    e.way    = hit && way;
    e.error  = error;
    e.id     = '0;
    return e;
  endfunction

  function automatic expected_t fill_answer(input bit way);
    expected_t e;
    e.lookup = 1'b0;
    e.hit    = 1'b0;
    e.way    = way;
    e.error  = 1'b0;
    e.id     = '0;
    return e;
  endfunction

  task automatic drain();
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // The victim bit, which toggles at every fill that evicts
  bit victim = 1'b0;

  // Four sets each hold a good line and, in the other way, a line whose word
  // an evicting fill stored with two bits in error, in way 0 or way 1 as the
  // victim bit alternates. Four operations on the good lines go back to
  // back, so that the second to fourth find their broken words while the
  // first invalidation waits, and join the queue with alternating way masks.
  // The fourth is a LOOKUP, or a WALK that names no owner of its line and so
  // writes nothing: as a RAM writer it delays the first invalidation's write,
  // and its find then takes the third entry. Afterwards every broken line
  // must miss without error and every good line still hit.
  task automatic queue_case(input int base, input bit walk_last);
    logic [28:0] good   [4];
    logic [28:0] broken [4];
    bit          way    [4];
    for (int n = 0; n < 4; n++) begin
      logic [28:0] first;
      logic [28:0] second;
      first     = 29'h1000 + 29'(base + n);
      second    = 29'h2000 + 29'(base + n);
      broken[n] = 29'h3000 + 29'(base + n);
      way[n]    = victim;
      good[n]   = victim ? first : second;
      send(OP_FILL, base + n, first, fill_answer(1'b0));
      send(OP_FILL, base + n, second, fill_answer(1'b1));
      drain();
      mee_sim_pkg::tag_flip_addr  = 8'(base + n);
      mee_sim_pkg::tag_flip_mask  = (64'd1 << 20) | (64'd1 << 51);
      mee_sim_pkg::tag_flip_armed = 1'b1;
      send(OP_FILL, base + n, broken[n], fill_answer(victim));
      victim = !victim;
      drain();
      if (mee_sim_pkg::tag_flip_armed) begin
        fail("fault not stored by the fill");
      end
    end

    for (int n = 0; n < 3; n++) begin
      send(OP_LOOKUP, base + n, good[n], lookup_answer(1'b1, !way[n], 1'b0));
    end
    if (walk_last) begin
      send(OP_WALK, base + 3, good[3], fill_answer(!way[3]));
    end
    else begin
      send(OP_LOOKUP, base + 3, good[3], lookup_answer(1'b1, !way[3], 1'b0));
    end
    if (expected.size() != 4 || 5'(expected[3].id - expected[0].id) != 5'd3) begin
      fail("the four operations did not go back to back");
    end
    drain();

    for (int n = 0; n < 4; n++) begin
      send(OP_LOOKUP, base + n, broken[n], lookup_answer(1'b0, 1'b0, 1'b0));
      send(OP_LOOKUP, base + n, good[n], lookup_answer(1'b1, !way[n], 1'b0));
    end
    drain();
  endtask

  // One evicting fill of a set of its own turns the victim bit, so that the
  // next case queues the opposite way masks into the same entries
  task automatic turn_victim(input int set);
    send(OP_FILL, set, 29'h4000, fill_answer(1'b0));
    send(OP_FILL, set, 29'h4001, fill_answer(1'b1));
    send(OP_FILL, set, 29'h4002, fill_answer(victim));
    victim = !victim;
    drain();
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge tag_req_ready);
    @(negedge clk);
    queue_case(16, 1'b0);
    turn_victim(100);
    queue_case(32, 1'b0);
    queue_case(48, 1'b1);
    turn_victim(101);
    queue_case(64, 1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
