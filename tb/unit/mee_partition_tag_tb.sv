// -----------------------------------------------------------------------------
//  mee_partition_tag_tb.sv                   Partition tag bank and station bench
// -----------------------------------------------------------------------------

module mee_partition_tag_tb;

  localparam int RANDOM_OPERATIONS = 20000;
  localparam int SECDED_WORDS      = 64;
  localparam int TIMEOUT_CYCLES    = 2000000;
  localparam int SETS              = 256;

  localparam logic [2:0] OP_LOOKUP  = 3'd0;
  localparam logic [2:0] OP_UPDATE  = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_FILL    = 3'd3;
  localparam logic [2:0] OP_WALK    = 3'd4;

  localparam logic [7:0] INDEX_STATUS   = 8'h00;
  localparam logic [7:0] INDEX_KEY_LOAD = 8'h01;
  localparam logic [7:0] INDEX_KEY_WORD = 8'h04;

  localparam int VALID_BIT = 53;
  localparam int DIRTY_BIT = 54;

  typedef struct packed {
    logic [2:0]  op;
    logic [4:0]  id;
    logic [7:0]  set;
    logic [28:0] tag;
    logic        way;
    logic [1:0]  field;
    logic [5:0]  owner;
    logic [23:0] owners;
    logic        dirty;
    logic        pin;
  } tag_request_t;

  typedef struct packed {
    logic [4:0]  id;
    logic        hit;
    logic        way;
    logic [5:0]  owner;
    logic        error;
    logic        retry;
    logic        wb;
    logic [28:0] wb_tag;
    logic [63:0] word;
  } tag_response_t;

  typedef struct {
    int            cycle;
    tag_request_t  request;
    tag_response_t response;
  } expected_t;

  typedef struct packed {
    logic        write;
    logic        response;
    logic        error;
    logic        broadcast;
    logic [2:0]  hop;
    logic [7:0]  index;
    logic [31:0] data;
  } flit_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;

  logic         tag_req_valid = 1'b0;
  tag_request_t tag_request   = '0;
  logic         tag_req_ready;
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

  logic         reg_in_valid = 1'b0;
  flit_t        reg_in       = '0;
  logic         reg_out_valid;
  flit_t        reg_out;

  logic         blk_out_valid;
  logic [127:0] blk_out_data;
  logic [3:0]   scan_out;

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
    .tag_req_op        (tag_request.op),
    .tag_req_id        (tag_request.id),
    .tag_req_set       (tag_request.set),
    .tag_req_tag       (tag_request.tag),
    .tag_req_way       (tag_request.way),
    .tag_req_field     (tag_request.field),
    .tag_req_owner     (tag_request.owner),
    .tag_req_owners    (tag_request.owners),
    .tag_req_dirty     (tag_request.dirty),
    .tag_req_pin       (tag_request.pin),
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
    .reg_in_valid      (reg_in_valid),
    .reg_in_write      (reg_in.write),
    .reg_in_response   (reg_in.response),
    .reg_in_error      (reg_in.error),
    .reg_in_broadcast  (reg_in.broadcast),
    .reg_in_hop        (reg_in.hop),
    .reg_in_index      (reg_in.index),
    .reg_in_data       (reg_in.data),
    .reg_out_valid     (reg_out_valid),
    .reg_out_write     (reg_out.write),
    .reg_out_response  (reg_out.response),
    .reg_out_error     (reg_out.error),
    .reg_out_broadcast (reg_out.broadcast),
    .reg_out_hop       (reg_out.hop),
    .reg_out_index     (reg_out.index),
    .reg_out_data      (reg_out.data)
  );

  always #5 clk = ~clk;

  // Cycle count, read at the falling edge as the number of the current cycle
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL");
      $finish;
    end
  endfunction

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    fail("timeout");
    $display("FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Reference code
  // ---------------------------------------------------------------------------

  // Extended Hamming code, built from its definition: data bits on the
  // positions that are not powers of two, check bit 2^k over the positions
  // with bit k set, overall parity in bit 0
  function automatic logic [63:0] reference_encode(input logic [56:0] data);
    logic [63:0] word;
    int          next;
    word = '0;
    next = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic check;
      check = 1'b0;
      for (int position = 3; position < 64; position++) begin
        if ((position & (position - 1)) != 0 && position[k]) begin
          check ^= word[position];
        end
      end
      word[1 << k] = check;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [56:0] make_entry(input logic [23:0] owners, input logic [28:0] tag,
                                             input logic valid, input logic dirty);
    return {2'b00, dirty, valid, tag, owners};
  endfunction

  function automatic logic [5:0] owner_of(input logic [56:0] data, input int field);
    return data[6 * field +: 6];
  endfunction

  function automatic logic [28:0] tag_of(input logic [56:0] data);
    return data[52:24];
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED code on its own
  // ---------------------------------------------------------------------------

  logic [56:0] code_data     = '0;
  logic [63:0] code_word;
  logic [63:0] code_received = '0;
  logic [56:0] code_decoded;
  logic        code_corrected;
  logic        code_uncorrectable;

  mee_secded_encode u_encode (
    .data (code_data),
    .word (code_word)
  );

  mee_secded_decode u_decode (
    .word          (code_received),
    .data          (code_decoded),
    .corrected     (code_corrected),
    .uncorrectable (code_uncorrectable)
  );

  task automatic check_secded();
    int singles;
    int doubles;
    singles = 0;
    doubles = 0;
    for (int n = 0; n < SECDED_WORDS; n++) begin
      code_data = n == 0 ? 57'd0 : n == 1 ? '1 : 57'({$urandom, $urandom});
      #1;
      if (code_word !== reference_encode(code_data)) begin
        fail($sformatf("encode %h gives %h, expected %h", code_data, code_word, reference_encode(code_data)));
      end
      code_received = code_word;
      #1;
      if (code_decoded !== code_data || code_corrected || code_uncorrectable) begin
        fail($sformatf("clean word %h decoded wrongly", code_word));
      end

      // Every single-bit error
      for (int i = 0; i < 64; i++) begin
        code_received = code_word ^ (64'd1 << i);
        #1;
        singles++;
        if (code_decoded !== code_data || !code_corrected || code_uncorrectable) begin
          fail($sformatf("word %h with bit %0d flipped not corrected", code_word, i));
        end
      end

      // Every double-bit error
      for (int i = 0; i < 64; i++) begin
        for (int j = i + 1; j < 64; j++) begin
          code_received = code_word ^ (64'd1 << i) ^ (64'd1 << j);
          #1;
          doubles++;
          if (code_corrected || !code_uncorrectable) begin
            fail($sformatf("word %h with bits %0d and %0d flipped not flagged", code_word, i, j));
          end
        end
      end
    end
    if (singles != SECDED_WORDS * 64 || doubles != SECDED_WORDS * 2016) begin
      fail("not every error pattern was checked");
    end
    $display("secded: %0d words, %0d single and %0d double errors checked", SECDED_WORDS, singles, doubles);
  endtask

  // ---------------------------------------------------------------------------
  // Bank reference model
  // ---------------------------------------------------------------------------

  // Contents of both ways as data, with a flag for a word that holds a
  // double-bit error. A single-bit error leaves the contents as they are.
  logic [56:0] model_data [2][SETS];
  bit          model_bad  [2][SETS];
  int          model_pins [2][SETS];
  int          model_pin_total;
  bit          model_victim;
  bit          model_status;

  // Coverage of the operation outcomes
  int cover_lookup_hit;
  int cover_lookup_miss;
  int cover_lookup_pin;
  int cover_update;
  int cover_release;
  int cover_fill_invalid_way0;
  int cover_fill_invalid_way1;
  int cover_fill_unpinned;
  int cover_fill_victim_bit;
  int cover_fill_retry;
  int cover_fill_writeback;
  int cover_walk_hit;
  int cover_walk_writeback;
  int cover_walk_miss;
  int cover_read_after_write;

  function automatic void model_reset();
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SETS; s++) begin
        model_data[w][s] = '0;
        model_bad[w][s]  = 1'b0;
        model_pins[w][s] = 0;
      end
    end
    model_pin_total = 0;
    model_victim    = 1'b0;
    model_status    = 1'b0;
  endfunction

  function automatic bit model_valid(input int w, input int s);
    return !model_bad[w][s] && model_data[w][s][VALID_BIT];
  endfunction

  // Invalidates a word with a double-bit error that an operation has read
  function automatic void model_drop_bad(input int w, input int s);
    if (model_bad[w][s]) begin
      model_status     = 1'b1;
      model_bad[w][s]  = 1'b0;
      model_data[w][s] = '0;
    end
  endfunction

  function automatic tag_response_t model_apply(input tag_request_t r);
    tag_response_t e;
    int            s;
    int            w;
    bit            match [2];
    logic [56:0]   modified;
    e    = '0;
    e.id = r.id;
    s    = int'(r.set);
    case (r.op)

      OP_LOOKUP: begin
        for (int v = 0; v < 2; v++) begin
          match[v] = model_valid(v, s) && tag_of(model_data[v][s]) == r.tag;
        end
        e.hit   = match[0] || match[1];
        e.way   = e.hit && !match[0];
        e.owner = e.hit ? owner_of(model_data[e.way][s], int'(r.field)) : 6'd0;
        e.error = !e.hit && (model_bad[0][s] || model_bad[1][s]);
        if (e.hit) begin
          cover_lookup_hit++;
        end
        else begin
          cover_lookup_miss++;
        end
        if (r.pin && e.hit) begin
          model_pins[e.way][s]++;
          model_pin_total++;
          cover_lookup_pin++;
        end
        model_drop_bad(0, s);
        model_drop_bad(1, s);
      end

      OP_UPDATE: begin
        w = int'(r.way);
        if (model_bad[w][s]) begin
          model_drop_bad(w, s);
        end
        else begin
          model_data[w][s][6 * r.field +: 6] = r.owner;
          model_data[w][s][DIRTY_BIT]        = 1'b1;
        end
        model_drop_bad(1 - w, s);
        if (model_pins[w][s] > 0) begin
          model_pins[w][s]--;
          model_pin_total--;
        end
        cover_update++;
      end

      OP_RELEASE: begin
        w = int'(r.way);
        if (model_pins[w][s] > 0) begin
          model_pins[w][s]--;
          model_pin_total--;
        end
        cover_release++;
      end

      OP_FILL: begin
        if (!model_valid(0, s)) begin
          w = 0;
          cover_fill_invalid_way0++;
        end
        else if (!model_valid(1, s)) begin
          w = 1;
          cover_fill_invalid_way1++;
        end
        else if (model_pins[0][s] > 0 && model_pins[1][s] > 0) begin
          w = -1;
          cover_fill_retry++;
        end
        else if (model_pins[0][s] > 0 || model_pins[1][s] > 0) begin
          w = model_pins[0][s] > 0 ? 1 : 0;
          cover_fill_unpinned++;
        end
        else begin
          w = int'(model_victim);
          cover_fill_victim_bit++;
        end
        if (w < 0) begin
          e.retry = 1'b1;
        end
        else begin
          e.way = 1'(w);
          if (model_valid(w, s)) begin
            model_victim = !model_victim;
            if (model_data[w][s][DIRTY_BIT]) begin
              modified            = model_data[w][s];
              modified[DIRTY_BIT] = 1'b0;
              e.wb                = 1'b1;
              e.wb_tag            = tag_of(modified);
              e.word              = reference_encode(modified);
              cover_fill_writeback++;
            end
          end
          if (model_bad[w][s]) begin
            model_status = 1'b1;
          end
          model_bad[w][s]  = 1'b0;
          model_data[w][s] = make_entry(r.owners, r.tag, 1'b1, r.dirty);
          model_drop_bad(1 - w, s);
        end
      end

      OP_WALK: begin
        w     = int'(r.way);
        e.way = r.way;
        if (model_bad[w][s]) begin
          e.error = 1'b1;
          model_drop_bad(w, s);
        end
        else begin
          bit named;
          named    = 1'b0;
          modified = model_data[w][s];
          for (int f = 0; f < 4; f++) begin
            if (owner_of(modified, f) == r.owner) begin
              named                  = 1'b1;
              modified[6 * f +: 6]   = 6'd0;
            end
          end
          if (model_valid(w, s) && named) begin
            cover_walk_hit++;
            if (modified[DIRTY_BIT]) begin
              modified[DIRTY_BIT] = 1'b0;
              e.wb                = 1'b1;
              e.wb_tag            = tag_of(modified);
              e.word              = reference_encode(modified);
              cover_walk_writeback++;
            end
            model_data[w][s] = '0;
          end
          else begin
            cover_walk_miss++;
          end
        end
        model_drop_bad(1 - w, s);
      end

      default: begin
        fail($sformatf("bench sent unknown op %0d", r.op));
      end

    endcase
    return e;
  endfunction

  function automatic string describe(input tag_response_t r);
    return $sformatf("id %0d hit %0d way %0d owner %0d error %0d retry %0d wb %0d wb_tag %h word %h",
                     r.id, r.hit, r.way, r.owner, r.error, r.retry, r.wb, r.wb_tag, r.word);
  endfunction

  function automatic string describe_flit(input flit_t f);
    return $sformatf("write %0d response %0d error %0d broadcast %0d hop %0d index %h data %h",
                     f.write, f.response, f.error, f.broadcast, f.hop, f.index, f.data);
  endfunction

  // ---------------------------------------------------------------------------
  // RAM contents
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] stored_word(input int w, input int s);
    if (w == 0) begin
      return dut.u_tag_bank.gen_way[0].u_ram.u_macro.memory[s];
    end
    return dut.u_tag_bank.gen_way[1].u_ram.u_macro.memory[s];
  endfunction

  // Every clean word must be the codeword of its model data
  function automatic void check_contents(input string phase);
    int wrong;
    wrong = 0;
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SETS; s++) begin
        if (!model_bad[w][s] && stored_word(w, s) !== reference_encode(model_data[w][s])) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: way %0d set %0d holds %h, expected %h", phase, w, s,
                           stored_word(w, s), reference_encode(model_data[w][s])));
          end
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d words differ", phase, wrong));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tag channel driver and monitor
  // ---------------------------------------------------------------------------

  expected_t pending[$];
  int        last_rmw_accept = -100;
  int        rmw_before_last = -100;
  bit        strict_ready    = 1'b0;
  int        ready_low_count = 0;
  int        corrected_count = 0;
  int        last_accept     = -100;
  int        last_set        = -1;
  bit        last_was_rmw    = 1'b0;

  function automatic bit writes_ram(input logic [2:0] op);
    return op == OP_UPDATE || op == OP_FILL || op == OP_WALK;
  endfunction

  // Sends one operation from a falling edge and returns at the falling edge
  // after its transfer
  task automatic send(input tag_request_t request);
    tag_req_valid = 1'b1;
    tag_request   = request;
    while (!tag_req_ready) begin
      @(negedge clk);
    end
    if (last_was_rmw && int'(request.set) == last_set && cycle - last_accept == 3) begin
      cover_read_after_write++;
    end
    pending.push_back('{cycle: cycle, request: request, response: model_apply(request)});
    if (writes_ram(request.op)) begin
      rmw_before_last = last_rmw_accept;
      last_rmw_accept = cycle;
    end
    last_accept  = cycle;
    last_set     = int'(request.set);
    last_was_rmw = writes_ram(request.op);
    @(negedge clk);
    tag_req_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits until every response is in and any scrub has been written
  task automatic drain();
    while (pending.size() != 0) begin
      @(negedge clk);
    end
    idle(8);
  endtask

  always @(negedge clk) begin
    tag_response_t seen;
    seen = '{id: tag_rsp_id, hit: tag_rsp_hit, way: tag_rsp_way, owner: tag_rsp_owner,
             error: tag_rsp_error, retry: tag_rsp_retry, wb: tag_rsp_wb,
             wb_tag: tag_rsp_wb_tag, word: tag_rsp_word};
    if (rst_n) begin

      // Responses, in order, four cycles after the transfer
      if (pending.size() != 0 && pending[0].cycle + 4 == cycle) begin
        if (!tag_rsp_valid) begin
          fail($sformatf("no response for op %0d accepted in cycle %0d", pending[0].request.op, pending[0].cycle));
        end
        else if (seen !== pending[0].response) begin
          fail($sformatf("op %0d set %0d accepted in cycle %0d: response %s, expected %s",
                         pending[0].request.op, pending[0].request.set, pending[0].cycle,
                         describe(seen), describe(pending[0].response)));
        end
        void'(pending.pop_front());
      end
      else if (tag_rsp_valid) begin
        fail("response without a request");
      end

      // Ready is low in the two cycles after a read-modify-write
      if (tag_req_ready && (cycle - last_rmw_accept inside {[1:2]} || cycle - rmw_before_last inside {[1:2]})) begin
        fail("ready high within two cycles of a read-modify-write");
      end
      if (!tag_req_ready && !(cycle - last_rmw_accept inside {[1:2]})) begin
        ready_low_count++;
        if (strict_ready) begin
          fail("ready low without a cause");
        end
      end
    end
    if (dut.tag_corrected) begin
      corrected_count++;
    end
    if (blk_out_valid && cycle > 2) begin
      fail("block output without a block");
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring driver
  // ---------------------------------------------------------------------------

  bit ring_expected = 1'b0;

  // The partition registers its reset pin, so its outputs say nothing before
  // the reset has reached its logic at the second edge.
  always @(negedge clk) begin
    if (reg_out_valid && !ring_expected && cycle > 2) begin
      fail("ring flit out without a flit in");
    end
  end

  // Sends one flit and returns the flit that leaves the station, with the
  // number of cycles it stayed
  task automatic ring(input flit_t flit_in, output flit_t flit_out, output int latency);
    int start;
    ring_expected = 1'b1;
    reg_in_valid  = 1'b1;
    reg_in        = flit_in;
    start         = cycle;
    @(negedge clk);
    reg_in_valid = 1'b0;
    reg_in       = '0;
    while (!reg_out_valid) begin
      if (cycle - start > 200) begin
        fail("ring flit lost");
        break;
      end
      @(negedge clk);
    end
    flit_out = reg_out;
    latency  = cycle - start;
    @(negedge clk);
    ring_expected = 1'b0;
  endtask

  function automatic flit_t request_flit(input bit write, input bit broadcast, input int hop,
                                         input logic [7:0] index, input logic [31:0] data);
    return '{write: write, response: 1'b0, error: 1'b0, broadcast: broadcast, hop: 3'(hop), index: index, data: data};
  endfunction

  // Access to this station, checked against the answer it must give
  task automatic register_access(input bit write, input logic [7:0] index, input logic [31:0] data,
                                 input bit error, input logic [31:0] read_data);
    flit_t out;
    flit_t expected;
    int    latency;
    ring(request_flit(write, 1'b0, 0, index, data), out, latency);
    expected          = request_flit(write, 1'b0, 0, index, write ? 32'd0 : read_data);
    expected.response = 1'b1;
    expected.error    = error;
    if (out !== expected || latency != 1) begin
      fail($sformatf("register %h %s: flit %s after %0d cycles, expected %s", index, write ? "write" : "read",
                     describe_flit(out), latency, describe_flit(expected)));
    end
  endtask

  task automatic check_status(input logic [31:0] value);
    register_access(1'b0, INDEX_STATUS, 32'd0, 1'b0, value);
  endtask

  // ---------------------------------------------------------------------------
  // Reset and clear
  // ---------------------------------------------------------------------------

  // The partition registers rst_n once, so its logic enters and leaves
  // reset a cycle after the pin.
  task automatic reset_partition(input int length);
    int start;
    int held;
    rst_n         = 1'b0;
    tag_req_valid = 1'b0;
    reg_in_valid  = 1'b0;
    held          = 0;
    repeat (length) begin
      @(negedge clk);
      held++;
      if (cycle > 1 && held > 1 && (tag_req_ready || tag_rsp_valid || reg_out_valid)) begin
        fail("partition active in reset");
      end
    end
    pending.delete();
    model_reset();
    last_rmw_accept = -100;
    rmw_before_last = -100;
    rst_n           = 1'b1;
    start           = cycle;

    // The clear takes exactly 256 cycles after the reset register, and the
    // first access is taken in the cycle after it
    @(negedge clk);
    while (!tag_req_ready) begin
      if (tag_rsp_valid || reg_out_valid) begin
        fail("partition output during the clear");
      end
      @(negedge clk);
    end
    if (cycle - start != 257) begin
      fail($sformatf("clear took %0d cycles", cycle - start));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  logic [7:0]  set_pool   [4] = '{8'd0, 8'd1, 8'd2, 8'd255};
  logic [28:0] tag_pool   [3] = '{29'h0000001, 29'h1ABCDEF0, 29'h1FFFFFFF};
  logic [5:0]  owner_pool [4] = '{6'd0, 6'd1, 6'd2, 6'd63};

  function automatic logic [23:0] random_owners();
    logic [23:0] owners;
    for (int f = 0; f < 4; f++) begin
      owners[6 * f +: 6] = owner_pool[$urandom_range(3)];
    end
    return owners;
  endfunction

  function automatic tag_request_t random_request(input int id);
    tag_request_t r;
    int           choice;
    int           s;
    r     = '0;
    r.id  = 5'(id);
    s     = $urandom_range(9) == 0 ? $urandom_range(255) : int'(set_pool[$urandom_range(3)]);
    r.set = 8'(s);
    choice = $urandom_range(99);
    if (choice < 40) begin
      r.op    = OP_LOOKUP;
      r.tag   = tag_pool[$urandom_range(2)];
      r.field = 2'($urandom_range(3));
      r.pin   = model_pin_total < 16 && $urandom_range(1) == 1;
    end
    else if (choice < 60 && model_pin_total > 0) begin
      int pick;
      pick = $urandom_range(model_pin_total - 1);
      for (int w = 0; w < 2; w++) begin
        for (int t = 0; t < SETS; t++) begin
          if (pick >= 0 && pick < model_pins[w][t]) begin
            r.set = 8'(t);
            r.way = 1'(w);
          end
          pick -= model_pins[w][t];
        end
      end
      r.op    = $urandom_range(1) == 1 ? OP_UPDATE : OP_RELEASE;
      r.field = 2'($urandom_range(3));
      r.owner = owner_pool[$urandom_range(3)];
    end
    else if (choice < 85) begin
      r.op     = OP_FILL;
      r.owners = random_owners();
      r.dirty  = 1'($urandom_range(1));
      r.tag    = tag_pool[$urandom_range(2)];
      for (int n = 0; n < 8; n++) begin
        if ((model_valid(0, s) && tag_of(model_data[0][s]) == r.tag)
            || (model_valid(1, s) && tag_of(model_data[1][s]) == r.tag)) begin
          r.tag = $urandom_range(3) == 0 ? 29'($urandom) : tag_pool[$urandom_range(2)];
        end
      end
      if ((model_valid(0, s) && tag_of(model_data[0][s]) == r.tag)
          || (model_valid(1, s) && tag_of(model_data[1][s]) == r.tag)) begin
        r.op    = OP_LOOKUP;
        r.field = 2'($urandom_range(3));
      end
    end
    else begin
      r.op    = OP_WALK;
      r.way   = 1'($urandom_range(1));
      r.owner = owner_pool[$urandom_range(3)];
    end
    return r;
  endfunction

  task automatic random_traffic(input int count);
    strict_ready = 1'b1;
    for (int n = 0; n < count; n++) begin
      send(random_request(n % 32));
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    drain();
    strict_ready = 1'b0;
    check_contents("random traffic");

    // Remaining pins are released, as the top would
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SETS; s++) begin
        while (model_pins[w][s] > 0) begin
          send(change(OP_RELEASE, s, w, 0, 6'd0));
        end
      end
    end
    drain();
    $display("tag: %0d random operations, lookups %0d hit %0d miss %0d pinned, updates %0d, releases %0d",
             count, cover_lookup_hit, cover_lookup_miss, cover_lookup_pin, cover_update, cover_release);
    $display("tag: fills into way 0 %0d, way 1 %0d, unpinned way %0d, victim bit %0d, retry %0d, write-back %0d",
             cover_fill_invalid_way0, cover_fill_invalid_way1, cover_fill_unpinned, cover_fill_victim_bit,
             cover_fill_retry, cover_fill_writeback);
    $display("tag: walks hit %0d, write-back %0d, miss %0d, same-set reads right after a write %0d",
             cover_walk_hit, cover_walk_writeback, cover_walk_miss, cover_read_after_write);
    if (cover_lookup_hit == 0 || cover_lookup_miss == 0 || cover_lookup_pin == 0 || cover_update == 0
        || cover_release == 0 || cover_fill_invalid_way0 == 0 || cover_fill_invalid_way1 == 0
        || cover_fill_unpinned == 0 || cover_fill_victim_bit == 0 || cover_fill_retry == 0
        || cover_fill_writeback == 0 || cover_walk_hit == 0 || cover_walk_writeback == 0
        || cover_walk_miss == 0 || cover_read_after_write == 0) begin
      fail("an operation outcome was never reached");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed tag operations
  // ---------------------------------------------------------------------------

  function automatic tag_request_t lookup(input int s, input logic [28:0] tag, input int field, input bit pin);
    tag_request_t r;
    r       = '0;
    r.op    = OP_LOOKUP;
    r.set   = 8'(s);
    r.tag   = tag;
    r.field = 2'(field);
    r.pin   = pin;
    return r;
  endfunction

  function automatic tag_request_t fill(input int s, input logic [28:0] tag, input logic [23:0] owners,
                                        input bit dirty);
    tag_request_t r;
    r        = '0;
    r.op     = OP_FILL;
    r.set    = 8'(s);
    r.tag    = tag;
    r.owners = owners;
    r.dirty  = dirty;
    return r;
  endfunction

  function automatic tag_request_t change(input logic [2:0] op, input int s, input int w, input int field,
                                          input logic [5:0] owner);
    tag_request_t r;
    r       = '0;
    r.op    = op;
    r.set   = 8'(s);
    r.way   = 1'(w);
    r.field = 2'(field);
    r.owner = owner;
    return r;
  endfunction

  // Fills a set and lets the hook flip the given bits of the stored word
  task automatic fill_with_flip(input int s, input logic [28:0] tag, input logic [23:0] owners,
                                input bit dirty, input logic [63:0] mask, output int w);
    mee_sim_pkg::tag_flip_addr  = 8'(s);
    mee_sim_pkg::tag_flip_mask  = mask;
    mee_sim_pkg::tag_flip_armed = 1'b1;
    send(fill(s, tag, owners, dirty));
    w = int'(pending[$].response.way);
    drain();
    if (mee_sim_pkg::tag_flip_armed) begin
      fail("fault hook not taken");
    end
    if ($countones(mask) == 2) begin
      model_bad[w][s] = 1'b1;
    end
    if (stored_word(w, s) !== (reference_encode(model_data[w][s]) ^ mask)) begin
      fail($sformatf("set %0d way %0d does not hold the flipped word", s, w));
    end
  endtask

  // Victim choice, one rule at a time
  task automatic victim_cases();
    int s;
    s = 40;
    send(fill(s, 29'h100, 24'h000001, 1'b0));
    send(fill(s, 29'h101, 24'h000002, 1'b1));
    send(lookup(s, 29'h100, 0, 1'b1));
    send(lookup(s, 29'h101, 0, 1'b1));
    send(fill(s, 29'h102, 24'h000003, 1'b0));
    send(change(OP_RELEASE, s, 0, 0, 6'd0));
    send(fill(s, 29'h103, 24'h000004, 1'b0));
    send(change(OP_RELEASE, s, 1, 0, 6'd0));
    send(fill(s, 29'h104, 24'h000005, 1'b1));
    send(fill(s, 29'h105, 24'h000006, 1'b1));
    drain();
    check_contents("victim cases");
  endtask

  // Sixteen pins at once, the most that a bank holds, one way in each of
  // sixteen sets. Each set then takes two fills, so that the victim bit names
  // the pinned way at one of them, and both must evict the unpinned way. Once
  // the updates have removed the pins, two more fills per set follow the
  // victim bit. Then sixteen pins on one way, which stays pinned until its
  // last release.
  task automatic pin_capacity_cases();
    for (int n = 0; n < 16; n++) begin
      send(fill(16 + n, 29'h200 + 29'(n), 24'h000001, 1'b0));
      send(fill(16 + n, 29'h300 + 29'(n), 24'h000002, 1'b1));
    end
    for (int n = 0; n < 16; n++) begin
      send(lookup(16 + n, n % 2 == 0 ? 29'h200 + 29'(n) : 29'h300 + 29'(n), 0, 1'b1));
    end
    for (int n = 0; n < 16; n++) begin
      send(fill(16 + n, 29'h400 + 29'(n), 24'h000003, 1'b1));
      send(fill(16 + n, 29'h500 + 29'(n), 24'h000004, 1'b0));
    end
    for (int n = 0; n < 16; n++) begin
      send(change(OP_UPDATE, 16 + n, n % 2, 1, 6'd5));
    end

    // No pin is left, so the victim bit chooses again
    for (int n = 0; n < 16; n++) begin
      send(fill(16 + n, 29'h600 + 29'(n), 24'h000005, 1'b0));
      send(fill(16 + n, 29'h700 + 29'(n), 24'h000006, 1'b0));
    end
    drain();
    check_contents("sixteen pinned sets");

    // One way, sixteen pins
    send(fill(32, 29'h210, 24'h000001, 1'b0));
    send(fill(32, 29'h310, 24'h000002, 1'b0));
    for (int n = 0; n < 16; n++) begin
      send(lookup(32, 29'h210, 0, 1'b1));
    end
    for (int n = 0; n < 16; n++) begin
      send(fill(32, 29'h800 + 29'(n), 24'h000006, 1'b0));
      send(change(OP_RELEASE, 32, 0, 0, 6'd0));
    end
    send(fill(32, 29'h900, 24'h000007, 1'b0));
    send(fill(32, 29'h901, 24'h000007, 1'b0));
    drain();
    check_contents("sixteen pins on one way");
    if (model_pin_total != 0) begin
      fail("pins left after the capacity cases");
    end
  endtask

  // A single-bit error is corrected, scrubbed once, and the scrub costs one
  // cycle of ready, followed by the write
  task automatic scrub_cases();
    int positions [12] = '{0, 1, 2, 4, 8, 16, 32, 3, 33, 53 + 7, 63, 40};
    int w;
    int s;
    for (int n = 0; n < 12; n++) begin
      int start_corrected;
      int start_low;
      int low_cycle;
      s = 60 + n;
      fill_with_flip(s, 29'h0ABC0 + 29'(n), 24'h041041, 1'b0, 64'd1 << positions[n], w);
      start_corrected = corrected_count;
      start_low       = ready_low_count;
      send(lookup(s, 29'h0ABC0 + 29'(n), 1, 1'b0));
      low_cycle = -1;
      repeat (12) begin
        if (!tag_req_ready && low_cycle < 0) begin
          low_cycle = cycle;
        end
        if (low_cycle >= 0 && cycle == low_cycle + 1 && stored_word(w, s) !== (reference_encode(model_data[w][s]) ^ (64'd1 << positions[n]))) begin
          fail("scrub written before its slot");
        end
        if (low_cycle >= 0 && cycle == low_cycle + 2 && stored_word(w, s) !== reference_encode(model_data[w][s])) begin
          fail("scrub not written in the cycle after its ready slot");
        end
        @(negedge clk);
      end
      drain();
      if (corrected_count - start_corrected != 1) begin
        fail($sformatf("bit %0d: %0d correction pulses", positions[n], corrected_count - start_corrected));
      end
      if (ready_low_count - start_low != 1) begin
        fail($sformatf("bit %0d: ready low for %0d cycles", positions[n], ready_low_count - start_low));
      end
      if (stored_word(w, s) !== reference_encode(model_data[w][s])) begin
        fail($sformatf("bit %0d: word not scrubbed", positions[n]));
      end
    end
  endtask

  // A read-modify-write of the set after the lookup keeps its own result,
  // whatever the distance to the lookup. An UPDATE or WALK of the corrected
  // way that comes before the scrub's ready slot drops the scrub, so no slot
  // follows it.
  task automatic scrub_cancel_cases();
    int w;
    int s;
    int start_low;
    int change_low;
    for (int gap = 0; gap < 8; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        s = 100 + 8 * kind + gap;
        fill_with_flip(s, 29'h777, 24'h0C30C3, 1'b0, 64'd1 << (5 + gap), w);
        start_low = ready_low_count;
        send(lookup(s, 29'h777, 2, 1'b1));
        idle(gap);
        case (kind)
          0: send(change(OP_UPDATE, s, w, gap % 3 == 0 ? 0 : 2, 6'd9));
          1: send(fill(s, 29'h778, 24'h000000, 1'b1));
          default: send(change(OP_WALK, s, w, 0, 6'd3));
        endcase
        change_low = ready_low_count;
        drain();
        if (kind != 1 && change_low == start_low && ready_low_count != change_low) begin
          fail($sformatf("scrub slot after the dropping operation, kind %0d gap %0d", kind, gap));
        end
        send(change(OP_RELEASE, s, w, 0, 6'd0));
        drain();
        check_contents($sformatf("scrub cancel kind %0d gap %0d", kind, gap));
      end
    end
  endtask

  // A pending scrub and a read-modify-write of another set share the port,
  // whatever the distance between them
  task automatic scrub_collision_cases();
    int w;
    int s;
    for (int gap = 0; gap < 8; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        s = 180 + 3 * gap + kind;
        fill_with_flip(s, 29'h321, 24'h000041, 1'b0, 64'd1 << (9 + gap), w);
        send(fill(140 + kind, 29'h400 + 29'(gap), 24'h000011, 1'b1));
        drain();
        send(lookup(s, 29'h321, 0, 1'b1));
        idle(gap);
        case (kind)
          0: send(change(OP_UPDATE, 140, 0, 1, 6'd17));
          1: send(fill(141, 29'h500 + 29'(gap), 24'h000022, 1'b1));
          default: send(change(OP_WALK, 142, 0, 0, 6'd17));
        endcase
        drain();
        send(change(OP_RELEASE, s, w, 0, 6'd0));
        drain();
        check_contents($sformatf("scrub beside a write, kind %0d gap %0d", kind, gap));
      end
    end
  endtask

  // Two errors back to back: the second scrub is dropped while the first is
  // pending, and the word stays correctable until it is read again
  task automatic scrub_busy_case();
    int w0;
    int w1;
    int start;
    fill_with_flip(150, 29'h55, 24'h000001, 1'b0, 64'd1 << 20, w0);
    fill_with_flip(151, 29'h56, 24'h000001, 1'b0, 64'd1 << 21, w1);
    start = corrected_count;
    send(lookup(150, 29'h55, 0, 1'b0));
    send(lookup(151, 29'h56, 0, 1'b0));
    drain();
    if (stored_word(w0, 150) !== reference_encode(model_data[w0][150])) begin
      fail("first scrub lost");
    end
    if (stored_word(w1, 151) === reference_encode(model_data[w1][151])) begin
      fail("second scrub taken while the first was pending");
    end
    send(lookup(151, 29'h56, 0, 1'b0));
    drain();
    if (corrected_count - start != 3) begin
      fail("correction pulses of the busy case");
    end
    check_contents("scrub busy");
  endtask

  // An uncorrectable word found while a correction waits in the scrub
  // register is still invalidated, with the lookups 0 to 2 cycles apart so
  // that the correction is pending, claimed or being written. The dropped
  // correction is made on the word's next read.
  task automatic scrub_displace_cases();
    logic [63:0] two = (64'd1 << 40) | (64'd1 << 41);
    int          w_corrected;
    int          w_broken;
    int          s;
    for (int gap = 0; gap < 3; gap++) begin
      s = 210 + 2 * gap;
      fill_with_flip(s, 29'hA10 + 29'(gap), 24'h000003, 1'b0, 64'd1 << (12 + gap), w_corrected);
      fill_with_flip(s + 1, 29'hA20 + 29'(gap), 24'h000004, 1'b1, two, w_broken);
      send(lookup(s, 29'hA10 + 29'(gap), 0, 1'b0));
      idle(gap);
      send(lookup(s + 1, 29'hA20 + 29'(gap), 0, 1'b0));
      drain();
      if (stored_word(w_broken, s + 1) !== 64'd0) begin
        fail($sformatf("gap %0d: invalidation dropped while a correction was pending", gap));
      end
      send(lookup(s + 1, 29'hA20 + 29'(gap), 0, 1'b0));
      send(lookup(s, 29'hA10 + 29'(gap), 0, 1'b0));
      drain();
      check_contents($sformatf("invalidation beside a correction, gap %0d", gap));
    end
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    model_status = 1'b0;
  endtask

  // Flips two bits of the word that the next UPDATE of a pinned way writes
  task automatic break_way(input int s, input logic [28:0] tag, input int w);
    send(lookup(s, tag, 0, 1'b1));
    drain();
    mee_sim_pkg::tag_flip_addr  = 8'(s);
    mee_sim_pkg::tag_flip_mask  = (64'd1 << 44) | (64'd1 << 45);
    mee_sim_pkg::tag_flip_armed = 1'b1;
    send(change(OP_UPDATE, s, w, 3, 6'd5));
    drain();
    if (mee_sim_pkg::tag_flip_armed) begin
      fail("fault hook not taken by the update");
    end
    model_bad[w][s] = 1'b1;
  endtask

  // After a lookup finds one way uncorrectable, an UPDATE, FILL or WALK of
  // the other way of the same set follows 0 to 3 cycles later
  task automatic invalidation_race_cases();
    logic [63:0] two = (64'd1 << 44) | (64'd1 << 45);
    int          w;
    int          s;
    for (int kind = 0; kind < 3; kind++) begin
      for (int gap = 0; gap < 4; gap++) begin
        s = 224 + 4 * kind + gap;
        send(fill(s, 29'hB00 + 29'(s), 24'h000041, 1'b0));
        drain();
        fill_with_flip(s, 29'hC00 + 29'(s), 24'h000042, 1'b1, two, w);
        send(lookup(s, 29'hB00 + 29'(s), 0, kind == 0));
        idle(gap);
        case (kind)
          0: send(change(OP_UPDATE, s, 0, 1, 6'd9));
          1: send(fill(s, 29'hD00 + 29'(s), 24'h000043, 1'b1));
          default: send(change(OP_WALK, s, 0, 0, 6'd1));
        endcase
        drain();
        if (stored_word(1, s) !== reference_encode(model_data[1][s])) begin
          fail($sformatf("race kind %0d gap %0d: way 1 of set %0d holds %h, expected %h", kind, gap, s,
                         stored_word(1, s), reference_encode(model_data[1][s])));
        end
        check_contents($sformatf("invalidation race kind %0d gap %0d", kind, gap));
        send(lookup(s, 29'hC00 + 29'(s), 0, 1'b0));
        drain();
      end
    end
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    model_status = 1'b0;
  endtask

  // Two uncorrectable words close together: in two sets, and both ways of one set
  task automatic double_invalidation_cases();
    logic [63:0] two = (64'd1 << 44) | (64'd1 << 45);
    int          w1;
    int          w2;
    int          s;
    for (int gap = 0; gap < 4; gap++) begin
      s = 238 + 2 * gap;
      fill_with_flip(s, 29'hE00 + 29'(gap), 24'h000001, 1'b1, two, w1);
      fill_with_flip(s + 1, 29'hE10 + 29'(gap), 24'h000002, 1'b1, two, w2);
      send(lookup(s, 29'hE00 + 29'(gap), 0, 1'b0));
      idle(gap);
      send(lookup(s + 1, 29'hE10 + 29'(gap), 0, 1'b0));
      drain();
      $display("tag: two sets %0d cycles apart: first word %h, second word %h", gap,
               stored_word(w1, s), stored_word(w2, s + 1));
      if (stored_word(w1, s) !== 64'd0) begin
        fail($sformatf("gap %0d: first invalidation lost", gap));
      end
      if (stored_word(w2, s + 1) !== 64'd0) begin
        fail($sformatf("gap %0d: second invalidation lost", gap));
        model_bad[w2][s + 1] = 1'b1;
      end
      if (gap % 2 == 0) begin
        send(lookup(s + 1, 29'hE10 + 29'(gap), 0, 1'b0));
      end
      else begin
        send(fill(s + 1, 29'hE20 + 29'(gap), 24'h000003, 1'b1));
      end
      drain();
      check_contents($sformatf("two invalidations, gap %0d", gap));
    end

    // Both ways of one set broken, found by one lookup
    s = 250;
    send(fill(s, 29'hF00, 24'h000011, 1'b0));
    send(fill(s, 29'hF01, 24'h000012, 1'b0));
    drain();
    break_way(s, 29'hF00, 0);
    break_way(s, 29'hF01, 1);
    send(lookup(s, 29'hF02, 0, 1'b0));
    drain();
    $display("tag: both ways broken: way 0 %h, way 1 %h", stored_word(0, s), stored_word(1, s));
    for (int v = 0; v < 2; v++) begin
      if (stored_word(v, s) !== 64'd0) begin
        fail($sformatf("both ways broken: way %0d not invalidated", v));
        model_bad[v][s] = 1'b1;
      end
    end
    send(lookup(s, 29'hF00, 0, 1'b0));
    drain();
    send(lookup(s, 29'hF01, 0, 1'b0));
    drain();
    check_contents("both ways broken");
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    model_status = 1'b0;
  endtask

  // Four operations back to back, each finding an uncorrectable word in a
  // set of its own, so that three invalidations wait behind the first. The
  // fourth is a LOOKUP, or an UPDATE, FILL or WALK that writes way 0 while
  // way 1 is broken. A FILL of a queued set follows once ready returns.
  task automatic invalidation_burst_cases();
    logic [63:0] two = (64'd1 << 44) | (64'd1 << 45);
    int          broken [4];
    int          base;
    int          w;
    for (int kind = 0; kind < 4; kind++) begin
      base = 72 + 4 * kind;
      for (int n = 0; n < 3; n++) begin
        fill_with_flip(base + n, 29'h2A0 + 29'(4 * kind + n), 24'h000021, 1'b1, two, broken[n]);
      end
      case (kind)
        0: begin
          fill_with_flip(base + 3, 29'h2B0, 24'h000022, 1'b0, two, broken[3]);
        end
        1: begin
          send(fill(base + 3, 29'h2B1, 24'h000023, 1'b0));
          send(lookup(base + 3, 29'h2B1, 0, 1'b1));
          drain();
          fill_with_flip(base + 3, 29'h2C1, 24'h000024, 1'b1, two, broken[3]);
        end
        2: begin
          send(fill(base + 3, 29'h2B2, 24'h000025, 1'b0));
          send(fill(base + 3, 29'h2C2, 24'h000026, 1'b0));
          drain();
          break_way(base + 3, 29'h2B2, 0);
          break_way(base + 3, 29'h2C2, 1);
          broken[3] = 1;
        end
        default: begin
          send(fill(base + 3, 29'h2B3, 24'h000027, 1'b1));
          drain();
          fill_with_flip(base + 3, 29'h2C3, 24'h000028, 1'b1, two, broken[3]);
        end
      endcase
      if (kind != 0 && broken[3] != 1) begin
        fail($sformatf("burst kind %0d: broken word not in way 1", kind));
      end

      for (int n = 0; n < 3; n++) begin
        send(lookup(base + n, 29'h2A0 + 29'(4 * kind + n), 0, 1'b0));
      end
      case (kind)
        0:       send(lookup(base + 3, 29'h2B0, 0, 1'b0));
        1:       send(change(OP_UPDATE, base + 3, 0, 2, 6'd33));
        2:       send(fill(base + 3, 29'h2D2, 24'h000029, 1'b0));
        default: send(change(OP_WALK, base + 3, 0, 0, 6'd1));
      endcase
      if (pending.size() != 4 || pending[3].cycle - pending[0].cycle != 3) begin
        fail($sformatf("burst kind %0d: operations not back to back", kind));
      end
      send(fill(base + 1, 29'h2E0 + 29'(kind), 24'h00002A, 1'b0));
      drain();
      for (int n = 0; n < 4; n++) begin
        w = n == 3 && kind != 0 ? 1 : broken[n];
        if (n != 1 && stored_word(w, base + n) !== 64'd0) begin
          fail($sformatf("burst kind %0d: invalidation %0d lost, way %0d holds %h", kind, n, w,
                         stored_word(w, base + n)));
          model_bad[w][base + n] = 1'b1;
        end
      end
      check_contents($sformatf("invalidation burst kind %0d", kind));
    end
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    model_status = 1'b0;
  endtask

  // A correction waits, an invalidation of another set replaces it, and a
  // FILL of the invalidated set or an UPDATE of the corrected set follows
  task automatic replaced_race_cases();
    logic [63:0] two = (64'd1 << 44) | (64'd1 << 45);
    int          w;
    int          wc;
    int          s;
    int          c;
    for (int kind = 0; kind < 2; kind++) begin
      for (int gap = 0; gap < 3; gap++) begin
        c = 20 + 6 * kind + 2 * gap;
        s = c + 1;
        send(fill(c, 29'h1B0 + 29'(c), 24'h000041, 1'b0));
        drain();
        fill_with_flip(c, 29'h1C0 + 29'(c), 24'h000042, 1'b0, 64'd1 << (7 + gap), wc);
        send(fill(s, 29'h1D0 + 29'(s), 24'h000043, 1'b0));
        drain();
        fill_with_flip(s, 29'h1E0 + 29'(s), 24'h000044, 1'b1, two, w);
        send(lookup(c, 29'h1C0 + 29'(c), 0, 1'b1));
        send(lookup(s, 29'h1D0 + 29'(s), 0, 1'b0));
        idle(gap);
        if (kind == 0) begin
          send(fill(s, 29'h1F0 + 29'(s), 24'h000045, 1'b1));
        end
        else begin
          send(change(OP_UPDATE, c, wc, 2, 6'd7));
        end
        drain();
        if (kind == 0) begin
          send(change(OP_RELEASE, c, wc, 0, 6'd0));
          drain();
        end

        // A dropped correction is made again when the word is read
        send(lookup(c, 29'h1C0 + 29'(c), 0, 1'b0));
        drain();
        check_contents($sformatf("replaced correction race kind %0d gap %0d", kind, gap));
      end
    end
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    model_status = 1'b0;
  endtask

  // Double-bit errors in each operation
  task automatic uncorrectable_cases();
    int w;
    int other;
    int start_low;
    logic [63:0] two = (64'd1 << 30) | (64'd1 << 31);

    // Lookup of the only copy: error, invalidated with ready low for three
    // cycles, status set and cleared
    check_status(32'd0);
    fill_with_flip(170, 29'h900, 24'h000005, 1'b1, two, w);
    start_low = ready_low_count;
    send(lookup(170, 29'h900, 0, 1'b0));
    drain();
    if (stored_word(w, 170) !== 64'd0) begin
      fail("uncorrectable word not invalidated");
    end
    if (ready_low_count - start_low != 3) begin
      fail($sformatf("invalidation held ready low for %0d cycles", ready_low_count - start_low));
    end
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd0, 1'b0, 32'd0);
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    check_status(32'd0);
    model_status = 1'b0;
    send(lookup(170, 29'h900, 0, 1'b0));
    drain();

    // Lookup that hits the other way
    send(fill(171, 29'h901, 24'h000007, 1'b0));
    drain();
    fill_with_flip(171, 29'h902, 24'h000008, 1'b0, two, w);
    send(lookup(171, 29'h901, 0, 1'b0));
    drain();
    check_contents("hit beside an uncorrectable way");

    // Fill takes the broken way without a write-back
    send(fill(172, 29'h903, 24'h000009, 1'b1));
    drain();
    fill_with_flip(172, 29'h904, 24'h00000A, 1'b1, two, other);
    send(fill(172, 29'h905, 24'h00000B, 1'b0));
    drain();
    check_contents("fill over an uncorrectable way");

    // Walk and update of a broken way
    fill_with_flip(173, 29'h906, 24'h00000C, 1'b1, two, w);
    send(change(OP_WALK, 173, w, 0, 6'd12));
    drain();
    fill_with_flip(174, 29'h907, 24'h00000D, 1'b1, two, w);
    send(change(OP_UPDATE, 174, w, 1, 6'd14));
    drain();
    check_contents("walk and update of uncorrectable ways");
    check_status(32'd1);
    register_access(1'b1, INDEX_STATUS, 32'd1, 1'b0, 32'd0);
    model_status = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Register station
  // ---------------------------------------------------------------------------

  task automatic station_cases();
    flit_t        out;
    flit_t        flit;
    int           latency;
    logic [31:0]  words [4];
    logic [127:0] staged;
    logic [7:0]   unknown [4] = '{8'h02, 8'h03, 8'h08, 8'hFF};

    // Staging words, read back
    for (int i = 0; i < 4; i++) begin
      words[i] = $urandom;
      register_access(1'b1, INDEX_KEY_WORD + 8'(i), words[i], 1'b0, 32'd0);
    end
    for (int i = 0; i < 4; i++) begin
      register_access(1'b0, INDEX_KEY_WORD + 8'(i), 32'd0, 1'b0, words[i]);
    end

    // Status reads as zero apart from its flag, and the reserved bit is zero
    check_status({31'd0, model_status});
    register_access(1'b0, INDEX_KEY_LOAD, 32'd0, 1'b0, 32'd0);

    // Unknown registers answer with an error and change nothing
    foreach (unknown[i]) begin
      register_access(1'b0, unknown[i], 32'd0, 1'b1, 32'd0);
      register_access(1'b1, unknown[i], 32'hFFFF_FFFF, 1'b1, 32'd0);
    end
    for (int i = 0; i < 4; i++) begin
      register_access(1'b0, INDEX_KEY_WORD + 8'(i), 32'd0, 1'b0, words[i]);
    end

    // Flits for other stations pass with one hop less
    for (int hop = 1; hop < 8; hop++) begin
      flit = request_flit($urandom_range(1), 1'b0, hop, 8'h04, $urandom);
      ring(flit, out, latency);
      flit.hop = 3'(hop - 1);
      if (out !== flit || latency != 1) begin
        fail($sformatf("forwarded flit %s, expected %s", describe_flit(out), describe_flit(flit)));
      end
    end

    // Responses pass unchanged
    flit          = request_flit(1'b0, 1'b0, 0, 8'h00, $urandom);
    flit.response = 1'b1;
    flit.error    = 1'b1;
    ring(flit, out, latency);
    if (out !== flit || latency != 1) begin
      fail("response flit changed");
    end

    // A broadcast write is performed and passed on, a broadcast read only
    // passed on
    words[1] = $urandom;
    flit     = request_flit(1'b1, 1'b1, 5, INDEX_KEY_WORD + 8'd1, words[1]);
    ring(flit, out, latency);
    if (out !== flit || latency != 1) begin
      fail("broadcast write changed");
    end
    flit = request_flit(1'b0, 1'b1, 0, INDEX_KEY_WORD + 8'd1, 32'd0);
    ring(flit, out, latency);
    if (out !== flit || latency != 1) begin
      fail("broadcast read changed");
    end
    register_access(1'b0, INDEX_KEY_WORD + 8'd1, 32'd0, 1'b0, words[1]);

    // Key load, held until the key RAM write is done
    staged = {words[0], words[1], words[2], words[3]};
    key_load_case(request_flit(1'b1, 1'b0, 0, INDEX_KEY_LOAD, 32'h2A), 6'h2A, staged);
    key_load_case(request_flit(1'b1, 1'b1, 3, INDEX_KEY_LOAD, 32'h05), 6'h05, staged);
  endtask

  task automatic key_load_case(input flit_t flit, input logic [5:0] key_id, input logic [127:0] key);
    flit_t expected;
    int    start;
    int    starts;
    int    done_cycle;
    ring_expected = 1'b1;
    reg_in_valid  = 1'b1;
    reg_in        = flit;
    start         = cycle;
    starts        = 0;
    done_cycle    = -1;
    @(negedge clk);
    reg_in_valid = 1'b0;
    reg_in       = '0;
    while (!reg_out_valid && cycle - start < 200) begin
      if (dut.load_start) begin
        starts++;
        if (dut.load_key_id !== key_id || dut.load_key !== key) begin
          fail("key load started with the wrong key");
        end
      end
      if (starts > 0 && (dut.load_key_id !== key_id || dut.load_key !== key)) begin
        fail("key load inputs changed before load_done");
      end
      if (dut.load_done) begin
        done_cycle = cycle;
      end
      @(negedge clk);
    end
    expected = flit;
    if (!flit.broadcast) begin
      expected.response = 1'b1;
      expected.data     = 32'd0;
    end
    if (!reg_out_valid || starts != 1 || done_cycle < 0 || cycle != done_cycle + 1 || reg_out !== expected) begin
      fail($sformatf("key load: %0d starts, done in %0d, flit out in %0d as %s", starts, done_cycle, cycle,
                     describe_flit(reg_out)));
    end
    $display("station: key load %0s answered %0d cycles after it arrived", flit.broadcast ? "broadcast" : "write",
             cycle - start);
    @(negedge clk);
    ring_expected = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic reset_cases();
    flit_t flit;

    // Operations in flight and a held key load are dropped by a one-cycle
    // reset, and the first access after the clear is taken at once
    for (int n = 0; n < 6; n++) begin
      send(random_request(n));
    end
    ring_expected = 1'b1;
    reg_in_valid  = 1'b1;
    reg_in        = request_flit(1'b1, 1'b0, 0, INDEX_KEY_LOAD, 32'h11);
    @(negedge clk);
    reg_in_valid = 1'b0;
    idle(2);
    reset_partition(1);
    ring_expected = 1'b0;
    check_contents("after reset");
    send(lookup(0, tag_pool[0], 0, 1'b1));
    send(fill(0, 29'h3, 24'h000001, 1'b1));
    drain();
    check_status(32'd0);
    for (int i = 0; i < 4; i++) begin
      register_access(1'b0, INDEX_KEY_WORD + 8'(i), 32'd0, 1'b0, 32'd0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    model_reset();
    check_secded();
    @(negedge clk);
    reset_partition(16);
    check_contents("after clear");
    random_traffic(RANDOM_OPERATIONS);
    reset_partition(16);
    victim_cases();
    pin_capacity_cases();
    scrub_cases();
    scrub_cancel_cases();
    scrub_collision_cases();
    scrub_busy_case();
    scrub_displace_cases();
    invalidation_race_cases();
    double_invalidation_cases();
    invalidation_burst_cases();
    replaced_race_cases();
    uncorrectable_cases();
    station_cases();
    reset_cases();
    drain();
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
