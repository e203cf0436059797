// -----------------------------------------------------------------------------
//  mee_tag_bank.sv                           Two-way owner-tag cache bank
// -----------------------------------------------------------------------------

module mee_tag_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tag_req_valid,
  output logic        tag_req_ready,
  input  logic [2:0]  tag_req_op,
  input  logic [4:0]  tag_req_id,
  input  logic [7:0]  tag_req_set,
  input  logic [28:0] tag_req_tag,
  input  logic        tag_req_way,
  input  logic [1:0]  tag_req_field,
  input  logic [5:0]  tag_req_owner,
  input  logic [23:0] tag_req_owners,
  input  logic        tag_req_dirty,
  input  logic        tag_req_pin,

  output logic        tag_rsp_valid,
  output logic [4:0]  tag_rsp_id,
  output logic        tag_rsp_hit,
  output logic        tag_rsp_way,
  output logic [5:0]  tag_rsp_owner,
  output logic        tag_rsp_error,
  output logic        tag_rsp_retry,
  output logic        tag_rsp_wb,
  output logic [28:0] tag_rsp_wb_tag,
  output logic [63:0] tag_rsp_word,

  output logic        corrected,
  output logic        uncorrectable
);

  // ---------------------------------------------------------------------------
  // Operations and word layout
  // ---------------------------------------------------------------------------

  localparam logic [2:0] OP_LOOKUP  = 3'd0;
  localparam logic [2:0] OP_UPDATE  = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_FILL    = 3'd3;
  localparam logic [2:0] OP_WALK    = 3'd4;

  localparam int TAG_LOW     = 24;
  localparam int VALID_BIT   = 53;
  localparam int DIRTY_BIT   = 54;
  localparam int PIN_ENTRIES = 16;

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
  } request_t;

  function automatic logic writes_ram(input logic [2:0] op);
    return op == OP_UPDATE || op == OP_FILL || op == OP_WALK;
  endfunction

  function automatic logic [28:0] word_tag(input logic [56:0] data);
    return data[TAG_LOW +: 29];
  endfunction

  function automatic int data_position(input int index);
    return index + 3 + int'(index >= 1) + int'(index >= 4) + int'(index >= 11) + int'(index >= 26);
  endfunction

  // ---------------------------------------------------------------------------
  // Request pipeline
  // ---------------------------------------------------------------------------

  request_t incoming;
  request_t address_request;
  request_t capture_request;
  request_t check_request;
  logic     address_valid;
  logic     capture_valid;
  logic     check_valid;
  logic     accept;

  assign incoming.op     = tag_req_op;
  assign incoming.id     = tag_req_id;
  assign incoming.set    = tag_req_set;
  assign incoming.tag    = tag_req_tag;
  assign incoming.way    = tag_req_way;
  assign incoming.field  = tag_req_field;
  assign incoming.owner  = tag_req_owner;
  assign incoming.owners = tag_req_owners;
  assign incoming.dirty  = tag_req_dirty;
  assign incoming.pin    = tag_req_pin;

  assign accept = tag_req_valid && tag_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      capture_valid <= 1'b0;
      check_valid   <= 1'b0;
    end
    else begin
      address_valid <= accept;
      capture_valid <= address_valid;
      check_valid   <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_request <= incoming;
    capture_request <= address_request;
    check_request   <= capture_request;
  end

  // ---------------------------------------------------------------------------
  // Post-reset clear
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_set;
  logic       clear_next;

  assign clear_next = clearing && clear_set != 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= 8'd0;
    end
    else begin
      clearing  <= clear_next;
      clear_set <= clear_set + 8'(clearing);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag RAMs
  // ---------------------------------------------------------------------------

  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data  [2];
  logic [63:0] check_word     [2];

  logic [1:0]  rmw_write;
  logic [63:0] rmw_word;
  logic        scrub_writing;
  logic [7:0]  scrub_set;
  logic [1:0]  scrub_mask;
  logic [63:0] scrub_word     [2];
  logic        check_writes;
  logic        address_reads;

  assign check_writes  = check_valid && writes_ram(check_request.op);
  assign address_reads = address_valid && address_request.op != OP_RELEASE;

  // Port sharing
  // At most one of clear, scrub write, read-modify-write and read uses the
  // port in a cycle, because the ready rule keeps the others out. The address
  // select uses only early terms, and the late write decision of the check
  // stage enters the enables last.
  always_comb begin
    if (clearing) begin
      ram_address = clear_set;
    end
    else if (scrub_writing) begin
      ram_address = scrub_set;
    end
    else if (check_writes) begin
      ram_address = check_request.set;
    end
    else begin
      ram_address = address_request.set;
    end
  end

  assign ram_write  = {2{clearing}} | (scrub_writing ? scrub_mask : 2'b00) | rmw_write;
  assign ram_enable = ram_write | {2{address_reads}};

  for (genvar w = 0; w < 2; w++) begin : gen_way

    always_comb begin
      if (clearing) begin
        ram_write_data[w] = '0;
      end
      else if (scrub_writing) begin
        ram_write_data[w] = scrub_word[w];
      end
      else begin
        ram_write_data[w] = rmw_word;
      end
    end

    mee_tag_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[w]),
      .write      (ram_write[w]),
      .address    (ram_address),
      .write_data (ram_write_data[w]),
      .read_data  (ram_read_data[w])
    );

    // The macro output is registered before decoding, so its clock-to-output
    // and the decoder fall in different cycles.
    always_ff @(posedge clk) begin
      check_word[w] <= ram_read_data[w];
    end

  end

  // ---------------------------------------------------------------------------
  // Decode and compare
  // ---------------------------------------------------------------------------

  logic [56:0] way_data          [2];
  logic [56:0] received_data     [2];
  logic [63:0] expected_word     [2];
  logic [5:0]  syndrome          [2];
  logic [63:0] flip              [2];
  logic [63:0] fixed_word        [2];
  logic [1:0]  way_corrected;
  logic [1:0]  way_uncorrectable;
  logic [1:0]  way_fixed;
  logic [1:0]  way_valid;
  logic [1:0]  way_match;
  logic        hit;
  logic        hit_way;
  logic        check_reads;

  for (genvar w = 0; w < 2; w++) begin : gen_decode

    mee_secded_decode u_decode (
      .word          (check_word[w]),
      .data          (way_data[w]),
      .corrected     (way_corrected[w]),
      .uncorrectable (way_uncorrectable[w])
    );

    assign way_fixed[w] = way_corrected[w] || way_uncorrectable[w];
    assign way_valid[w] = !way_uncorrectable[w] && way_data[w][VALID_BIT];
    assign way_match[w] = way_valid[w] && word_tag(way_data[w]) == check_request.tag;

    // Corrected codeword
    // The same recomputation as in the decoder, which synthesis merges with
    // it, gives the syndrome, so the corrected word is the received word with
    // one bit flipped and needs no encoder behind the decoder.
    always_comb begin
      for (int i = 0; i < 57; i++) begin
        received_data[w][i] = check_word[w][data_position(i)];
      end
    end

    mee_secded_encode u_expected (
      .data (received_data[w]),
      .word (expected_word[w])
    );

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        syndrome[w][k] = expected_word[w][1 << k] ^ check_word[w][1 << k];
      end
    end

    assign flip[w]       = way_corrected[w] ? 64'd1 << syndrome[w] : 64'd0;
    assign fixed_word[w] = check_word[w] ^ flip[w];

  end

  assign hit         = |way_match;
  assign hit_way     = !way_match[0];
  assign check_reads = check_valid && check_request.op != OP_RELEASE;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  // A pin change is applied in the cycle after the check stage, to keep the
  // tag compare off the table. A fill in the check stage sees the change that
  // is still pending through the bypass below.
  logic [4:0]             pin_count [PIN_ENTRIES];
  logic [7:0]             pin_set   [PIN_ENTRIES];
  logic                   pin_way   [PIN_ENTRIES];
  logic                   pending_add;
  logic                   pending_remove;
  logic [7:0]             pending_set;
  logic                   pending_way;
  logic [PIN_ENTRIES-1:0] pending_match;
  logic [PIN_ENTRIES-1:0] free_first;
  logic                   allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_add    <= 1'b0;
      pending_remove <= 1'b0;
    end
    else begin
      pending_add    <= check_valid && check_request.op == OP_LOOKUP && check_request.pin && hit;
      pending_remove <= check_valid && (check_request.op == OP_UPDATE || check_request.op == OP_RELEASE);
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= check_request.set;
    pending_way <= check_request.op == OP_LOOKUP ? hit_way : check_request.way;
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < PIN_ENTRIES; i++) begin
      pending_match[i] = pin_count[i] != 5'd0 && pin_set[i] == pending_set && pin_way[i] == pending_way;
      free_first[i]    = pin_count[i] == 5'd0 && !taken;
      taken            = taken || pin_count[i] == 5'd0;
    end
  end

  assign allocate = pending_add && pending_match == '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIN_ENTRIES; i++) begin
      if (!rst_n) begin
        pin_count[i] <= 5'd0;
      end
      else if (pending_add && pending_match[i]) begin
        pin_count[i] <= pin_count[i] + 5'd1;
      end
      else if (allocate && free_first[i]) begin
        pin_count[i] <= 5'd1;
      end
      else if (pending_remove && pending_match[i]) begin
        pin_count[i] <= pin_count[i] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIN_ENTRIES; i++) begin
      if (allocate && free_first[i]) begin
        pin_set[i] <= pending_set;
        pin_way[i] <= pending_way;
      end
    end
  end

  // Pinned ways of the check stage, with the pending change
  logic [1:0] way_pinned;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic table_pinned;
      logic last_pin;
      logic pending_here;
      table_pinned = 1'b0;
      last_pin     = 1'b0;
      for (int i = 0; i < PIN_ENTRIES; i++) begin
        if (pin_count[i] != 5'd0 && pin_set[i] == check_request.set && pin_way[i] == 1'(w)) begin
          table_pinned = 1'b1;
          last_pin     = pin_count[i] == 5'd1;
        end
      end
      pending_here  = pending_set == check_request.set && pending_way == 1'(w);
      way_pinned[w] = pending_add && pending_here || table_pinned && !(pending_remove && pending_here && last_pin);
    end
  end

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------

  logic fill_way;
  logic fill_retry;
  logic evict;
  logic victim_way;

  always_comb begin
    fill_retry = 1'b0;
    if (!way_valid[0]) begin
      fill_way = 1'b0;
    end
    else if (!way_valid[1]) begin
      fill_way = 1'b1;
    end
    else if (way_pinned[0] && way_pinned[1]) begin
      fill_way   = 1'b0;
      fill_retry = 1'b1;
    end
    else if (way_pinned[0]) begin
      fill_way = 1'b1;
    end
    else if (way_pinned[1]) begin
      fill_way = 1'b0;
    end
    else begin
      fill_way = victim_way;
    end
  end

  assign evict = check_valid && check_request.op == OP_FILL && !fill_retry && way_valid[fill_way];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_way <= 1'b0;
    end
    else if (evict) begin
      victim_way <= !victim_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Owner update
  // ---------------------------------------------------------------------------

  logic [56:0] update_data;
  logic [63:0] update_word;
  logic [63:0] keep_mask;
  logic [63:0] update_flip;
  logic        update_flip_any;
  logic [63:0] update_fix;
  logic [63:0] updated_word;

  // Constant slices by field: Yosys's reader mistranslated the variable
  // part-select written here before.
  always_comb begin
    update_data = received_data[check_request.way];
    case (check_request.field)
      2'd0:    update_data[5:0]   = check_request.owner;
      2'd1:    update_data[11:6]  = check_request.owner;
      2'd2:    update_data[17:12] = check_request.owner;
      default: update_data[23:18] = check_request.owner;
    endcase
    update_data[DIRTY_BIT] = 1'b1;
  end

  mee_secded_encode u_encode_update (
    .data (update_data),
    .word (update_word)
  );

  // The new word is encoded from the received data, so a single error in a
  // bit that the update keeps is encoded into it. The codeword of that error
  // alone (the bit, the syndrome in the check bits and their overall parity)
  // is added to remove it, which keeps the decoder out of the encoder input.
  always_comb begin
    keep_mask = '0;
    for (int i = 0; i < 57; i++) begin
      keep_mask[data_position(i)] = i / 6 != int'(check_request.field) && i != DIRTY_BIT;
    end
  end

  assign update_flip     = flip[check_request.way] & keep_mask;
  assign update_flip_any = way_corrected[check_request.way] && keep_mask[syndrome[check_request.way]];

  always_comb begin
    update_fix = update_flip;
    for (int k = 0; k < 6; k++) begin
      update_fix[1 << k] = update_flip_any && syndrome[check_request.way][k];
    end
    update_fix[0] = update_flip_any && !(^syndrome[check_request.way]);
  end

  assign updated_word = update_word ^ update_fix;

  // ---------------------------------------------------------------------------
  // Walk and write-back
  // ---------------------------------------------------------------------------

  logic        target_way;
  logic [56:0] target_data;
  logic [3:0]  walk_field_match;
  logic        walk_hit;
  logic [63:0] walk_column [4];
  logic [63:0] walk_change;
  logic [63:0] dirty_column;
  logic [63:0] writeback_word;
  logic        writeback;

  assign target_way  = check_request.op == OP_FILL ? fill_way : check_request.way;
  assign target_data = way_data[target_way];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      walk_field_match[f] = way_data[check_request.way][6 * f +: 6] == check_request.owner;
    end
  end

  assign walk_hit = way_valid[check_request.way] && walk_field_match != 4'd0;

  // Clearing a bit or a matching owner field adds that change's codeword to
  // the corrected word, which keeps the write-back word off the encoder.
  mee_secded_encode u_encode_dirty (
    .data (57'd1 << DIRTY_BIT),
    .word (dirty_column)
  );

  for (genvar f = 0; f < 4; f++) begin : gen_walk_column
    localparam int FIELD_LOW = 6 * f;
    mee_secded_encode u_encode_walk (
      .data (57'(check_request.owner) << FIELD_LOW),
      .word (walk_column[f])
    );
  end

  always_comb begin
    walk_change = dirty_column;
    for (int f = 0; f < 4; f++) begin
      if (check_request.op == OP_WALK && walk_field_match[f]) begin
        walk_change = walk_change ^ walk_column[f];
      end
    end
  end

  assign writeback_word = fixed_word[target_way] ^ walk_change;

  always_comb begin
    if (check_request.op == OP_FILL) begin
      writeback = evict && target_data[DIRTY_BIT];
    end
    else begin
      writeback = check_request.op == OP_WALK && walk_hit && target_data[DIRTY_BIT];
    end
  end

  // ---------------------------------------------------------------------------
  // RAM writes
  // ---------------------------------------------------------------------------

  // An operation writes only its own way. A correction found in the other way
  // goes to the scrub register like a lookup's.
  logic [1:0]  written;
  logic [63:0] fill_word;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      case (check_request.op)
        OP_UPDATE: written[w] = check_request.way == 1'(w);
        OP_FILL:   written[w] = fill_way == 1'(w) && !fill_retry;
        OP_WALK:   written[w] = check_request.way == 1'(w) && (walk_hit || way_uncorrectable[w]);
        default:   written[w] = 1'b0;
      endcase
    end
  end

  assign rmw_write = check_valid ? written : 2'b00;

  always_comb begin
    if (check_request.op == OP_FILL) begin
      rmw_word = fill_word;
    end
    else if (check_request.op == OP_UPDATE && !way_uncorrectable[check_request.way]) begin
      rmw_word = updated_word;
    end
    else begin
      rmw_word = 64'd0;
    end
  end

  mee_secded_encode u_encode_fill (
    .data ({2'b00, check_request.dirty, 1'b1, check_request.tag, check_request.owners}),
    .word (fill_word)
  );

  // ---------------------------------------------------------------------------
  // Scrub
  // ---------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 3;

  logic       scrub_valid;
  logic       scrub_claimed;
  logic       scrub_invalidate;
  logic [1:0] scrub_need;
  logic [1:0] invalidation_need;
  logic       scrub_conflict;
  logic       scrub_open;
  logic       scrub_capture;
  logic       scrub_idle;
  logic       scrub_cancel;
  logic       scrub_claim;
  logic       scrub_held_invalidation;
  logic       address_writes;
  logic       found_uncorrectable;

  logic       queue_valid      [QUEUE_DEPTH];
  logic [7:0] queue_set        [QUEUE_DEPTH];
  logic [1:0] queue_mask       [QUEUE_DEPTH];
  logic       queue_next_valid [QUEUE_DEPTH];
  logic [7:0] queue_next_set   [QUEUE_DEPTH];
  logic [1:0] queue_next_mask  [QUEUE_DEPTH];
  logic       queue_busy;
  logic       queue_push;
  logic       queue_pop;

  assign scrub_need          = check_reads ? way_fixed & ~written : 2'b00;
  assign invalidation_need   = scrub_need & way_uncorrectable;
  assign found_uncorrectable = check_reads && way_uncorrectable != 2'b00;

  // A read-modify-write of the set accepted after this operation writes
  // corrected data itself, and a scrub written after it would undo its
  // change. Such an operation is caught in the capture or address stage, and
  // the claim waits while one is in the address stage, because it would write
  // in the scrub's write cycle. An operation accepted in the claim decision
  // cycle reads before the scrub write and writes after it, so it may pass.
  assign scrub_conflict = (address_valid && writes_ram(address_request.op) && address_request.set == check_request.set)
                       || (capture_valid && writes_ram(capture_request.op) && capture_request.set == check_request.set);

  // An invalidation replaces a held correction, which is made again on that
  // word's next read. An invalidation that finds another one held, or the
  // queue in use, joins the queue. Corrections are dropped meanwhile.
  assign scrub_held_invalidation = scrub_valid && scrub_invalidate && !scrub_writing;
  assign queue_busy              = queue_valid[0];

  assign scrub_open = !queue_busy && (!scrub_valid || way_uncorrectable != 2'b00 && (!scrub_invalidate || scrub_writing));
  assign queue_push = invalidation_need != 2'b00 && !scrub_conflict && (queue_busy || scrub_held_invalidation);
  assign queue_pop  = queue_busy && (!scrub_valid || scrub_writing);

  // The words are captured on any error so that the late write decision
  // reaches only the two mask bits.
  assign scrub_capture  = check_reads && way_fixed != 2'b00 && scrub_open && !scrub_conflict;
  assign address_writes = address_valid && writes_ram(address_request.op);
  assign scrub_idle     = scrub_valid && !scrub_claimed && !scrub_writing;
  assign scrub_cancel   = scrub_idle && address_writes && address_request.set == scrub_set;
  assign scrub_claim    = scrub_idle && !address_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid   <= 1'b0;
      scrub_claimed <= 1'b0;
      scrub_writing <= 1'b0;
    end
    else begin
      if (scrub_capture) begin
        scrub_valid <= scrub_need != 2'b00;
      end
      else begin
        scrub_valid <= queue_pop || scrub_valid && !scrub_cancel && !scrub_writing;
      end
      scrub_claimed <= scrub_claim;
      scrub_writing <= scrub_claimed;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_capture) begin
      scrub_set        <= check_request.set;
      scrub_mask       <= scrub_need;
      scrub_invalidate <= invalidation_need != 2'b00;
    end
    else if (queue_pop) begin
      scrub_set        <= queue_set[0];
      scrub_mask       <= queue_mask[0];
      scrub_invalidate <= 1'b1;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : gen_scrub_word
    always_ff @(posedge clk) begin
      if (scrub_capture || queue_pop) begin
        scrub_word[w] <= scrub_capture && !way_uncorrectable[w] ? fixed_word[w] : 64'd0;
      end
    end
  end

  // Invalidation queue
  // The bank input stalls from the cycle after an uncorrectable word is
  // found until the queue is empty and no invalidation is held, so only the
  // three operations already behind the first one can join. No operation is
  // accepted in a cycle that pushes, which leaves the queue entries without a
  // cancel rule of their own.
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop) begin
        queue_next_valid[i] = i + 1 < QUEUE_DEPTH && queue_valid[(i + 1) % QUEUE_DEPTH];
        queue_next_set[i]   = queue_set[(i + 1) % QUEUE_DEPTH];
        queue_next_mask[i]  = queue_mask[(i + 1) % QUEUE_DEPTH];
      end
      else begin
        queue_next_valid[i] = queue_valid[i];
        queue_next_set[i]   = queue_set[i];
        queue_next_mask[i]  = queue_mask[i];
      end
      if (queue_push && !queue_next_valid[i] && !taken) begin
        queue_next_valid[i] = 1'b1;
        queue_next_set[i]   = check_request.set;
        queue_next_mask[i]  = invalidation_need;
        taken               = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
      end
      else begin
        queue_valid[i] <= queue_next_valid[i];
      end
      queue_set[i]  <= queue_next_set[i];
      queue_mask[i] <= queue_next_mask[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_req_ready <= 1'b0;
    end
    else begin
      tag_req_ready <= !clear_next
                    && !(accept && writes_ram(tag_req_op))
                    && !address_writes
                    && !scrub_claim
                    && !found_uncorrectable
                    && !scrub_held_invalidation
                    && !queue_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic       response_hit;
  logic       response_way;
  logic [5:0] response_owner;
  logic       response_error;

  always_comb begin
    response_hit   = 1'b0;
    response_way   = 1'b0;
    response_owner = 6'd0;
    response_error = 1'b0;
    case (check_request.op)
      OP_LOOKUP: begin
        response_hit   = hit;
        response_way   = hit && hit_way;
        response_owner = hit ? way_data[hit_way][6 * check_request.field +: 6] : 6'd0;
        response_error = !hit && way_uncorrectable != 2'b00;
      end
      OP_FILL: begin
        response_way = fill_way;
      end
      OP_WALK: begin
        response_way   = check_request.way;
        response_error = way_uncorrectable[check_request.way];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_rsp_valid <= 1'b0;
      tag_rsp_id    <= 5'd0;
      tag_rsp_hit   <= 1'b0;
      tag_rsp_way   <= 1'b0;
      tag_rsp_owner <= 6'd0;
      tag_rsp_error <= 1'b0;
      tag_rsp_retry <= 1'b0;
      tag_rsp_wb    <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end
    else begin
      tag_rsp_valid <= check_valid;
      if (check_valid) begin
        tag_rsp_id    <= check_request.id;
        tag_rsp_hit   <= response_hit;
        tag_rsp_way   <= response_way;
        tag_rsp_owner <= response_owner;
        tag_rsp_error <= response_error;
        tag_rsp_retry <= check_request.op == OP_FILL && fill_retry;
        tag_rsp_wb    <= writeback;
      end
      corrected     <= check_reads && way_corrected != 2'b00;
      uncorrectable <= check_reads && way_uncorrectable != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      tag_rsp_wb_tag <= writeback ? word_tag(target_data) : 29'd0;
      tag_rsp_word   <= writeback ? writeback_word : 64'd0;
    end
  end

endmodule
