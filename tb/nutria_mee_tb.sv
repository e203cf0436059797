// ============================================================================
// nutria_mee_tb.sv
// Self-checking top-level testbench of Nutria-MEE
// ============================================================================

`timescale 1ns / 1ps

module nutria_mee_tb;

  import mee_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [47:0]  fab_req_addr;
  logic [5:0]   fab_req_key_id;
  logic         fab_req_write;
  logic [511:0] fab_req_data;

  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic         fab_rsp_write;
  logic [511:0] fab_rsp_data;
  logic         fab_rsp_poison;
  logic         fab_rsp_error;

  logic         mc_req_valid;
  logic         mc_req_ready;
  logic         mc_req_write;
  logic [41:0]  mc_req_addr;
  logic [511:0] mc_req_data;

  logic         mc_rsp_valid;
  logic         mc_rsp_ready;
  logic [511:0] mc_rsp_data;

  logic         tf_req_valid;
  logic         tf_req_ready;
  logic         tf_req_write;
  logic [39:0]  tf_req_addr;
  logic [63:0]  tf_req_data;

  logic         tf_rsp_valid;
  logic         tf_rsp_ready;
  logic [63:0]  tf_rsp_data;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [63:0]  ring_out_data;

  nutria_mee dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_addr   (fab_req_addr),
    .fab_req_key_id (fab_req_key_id),
    .fab_req_write  (fab_req_write),
    .fab_req_data   (fab_req_data),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_write  (fab_rsp_write),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_poison (fab_rsp_poison),
    .fab_rsp_error  (fab_rsp_error),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_write   (mc_req_write),
    .mc_req_addr    (mc_req_addr),
    .mc_req_data    (mc_req_data),
    .mc_rsp_valid   (mc_rsp_valid),
    .mc_rsp_ready   (mc_rsp_ready),
    .mc_rsp_data    (mc_rsp_data),
    .tf_req_valid   (tf_req_valid),
    .tf_req_ready   (tf_req_ready),
    .tf_req_write   (tf_req_write),
    .tf_req_addr    (tf_req_addr),
    .tf_req_data    (tf_req_data),
    .tf_rsp_valid   (tf_rsp_valid),
    .tf_rsp_ready   (tf_rsp_ready),
    .tf_rsp_data    (tf_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  DRAIN_CYCLES       = 2048;
  localparam int  CORE_RESET_CYCLES  = 16;
  localparam int  RING_RESET_CYCLES  = 4;
  localparam int  RESET_SETTLE       = 5;
  localparam int  RING_RESET_SETTLE  = 3;
  localparam int  DRAIN_READY_SLACK  = 12;
  localparam int  PROGRESS_LIMIT     = 30000;
  localparam int  QUIET_CYCLES       = 32;
  localparam real RING_PERIOD_NS     = 5.0;
  localparam real SETTLE_NS          = 0.05;
  localparam int  STATUS_RACE_LIMIT  = 256;

  // STATUS bit 1 is the sticky corrected-tag-error bit in A1 and reads 0 in A0
`ifdef MEE_REVISION_A1
  localparam bit  REVISION_A1        = 1'b1;
`else
  localparam bit  REVISION_A1        = 1'b0;
`endif

  localparam int  EXPECT_OK          = 0;
  localparam int  EXPECT_ERROR       = 1;
  localparam int  EXPECT_EITHER      = 2;

  localparam int  CORE_UP            = 0;
  localparam int  CORE_DOWN          = 1;
  localparam int  CORE_EDGE          = 2;

  string   test_name;
  int      seed;
  real     period_ns;
  real     ring_offset_ns;
  longint  cycle_limit;
  bit      failed;
  bit      trace;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that a seed gives the same run on
  // every simulator and after any reseeding of $urandom.
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64 * i +: 64] = random64();
    return value;
  endfunction

  function automatic logic [127:0] random_key();
    return {random64(), random64()};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  longint core_cycle;
  longint ring_cycle;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string short_hex(logic [511:0] value);
    return $sformatf("%0h..%0h", value[511:448], value[63:0]);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns - real'($rtoi(period_ns * 500.0)) / 1000.0);
      clk = 1'b1;
      #(real'($rtoi(period_ns * 500.0)) / 1000.0);
      clk = 1'b0;
    end
  end

  // The ring clock starts at a seed-dependent offset and its 5 ns period is
  // incommensurate with the core period, so its phase drifts over the run.
  initial begin
    ring_clk = 1'b0;
    wait (period_ns > 0.0);
    #(ring_offset_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  typedef enum logic [1:0] {KEY_RETIRED, KEY_ACTIVE, KEY_RETIRING} key_state_t;
  typedef enum logic [1:0] {CLEAN, DIRTY, DIRTY_UNKNOWN}           dirty_t;
  typedef enum logic [1:0] {FAULT_NONE, FAULT_SINGLE, FAULT_DOUBLE} fault_t;

  typedef struct packed {
    logic            valid;
    dirty_t          dirty;
    fault_t          fault;
    logic [28:0]     tag;
    logic [3:0][5:0] owners;
  } way_t;

  typedef struct {
    int           id;
    logic [47:0]  addr;
    logic [5:0]   key;
    logic         write;
    logic [511:0] data;
    int           gap;
  } request_t;

  typedef struct {
    int           id;
    logic [47:0]  addr;
    logic [5:0]   key;
    logic         write;
    bit           missed;
    bit           pins;
  } outstanding_t;

  // Keys
  aes_tables_t   aes_tables;
  key_state_t    key_state      [64];
  logic [127:0]  key_value      [64];
  bit            key_window     [64];

  // Tag cache, one entry per bank, set and way
  way_t          cache_ways     [8][256][2];
  bit            victim_known   [8];
  bit            victim_bit     [8];

  // Registers
  bit            status_uncorrectable [8];
  bit            status_corrected     [8];
  longint        fetch_error_count;
  logic [31:0]   staged_words   [8][4];
  bit            staged_known   [8][4];
  logic [5:0]    last_retire_key;
  bit            retire_in_flight;

  // Fault hook as the model sees it
  bit            hook_pending;
  int            hook_set;
  fault_t        hook_kind;

  // Memory behind the controller, and the model's view in acceptance order
  logic [511:0]  data_memory        [logic [41:0]];
  logic [63:0]   tag_memory         [logic [39:0]];
  logic [511:0]  model_data_memory  [logic [41:0]];
  logic [63:0]   model_tag_memory   [logic [39:0]];
  logic [63:0]   memory_salt;

  function automatic logic [511:0] initial_line(logic [41:0] line);
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64 * i +: 64] = mix64({19'(i), 3'b101, line} ^ memory_salt);
    return value;
  endfunction

  function automatic logic [511:0] memory_line(logic [41:0] line);
    return data_memory.exists(line) ? data_memory[line] : initial_line(line);
  endfunction

  function automatic logic [511:0] model_line(logic [41:0] line);
    return model_data_memory.exists(line) ? model_data_memory[line] : initial_line(line);
  endfunction

  function automatic logic [63:0] memory_tag_word(logic [39:0] group);
    return tag_memory.exists(group) ? tag_memory[group] : 64'h0;
  endfunction

  function automatic logic [63:0] model_tag_word(logic [39:0] group);
    return model_tag_memory.exists(group) ? model_tag_memory[group] : 64'h0;
  endfunction

  // Test setup writes tag memory directly while the group is not cached
  function automatic void preload_tag_word(logic [39:0] group, logic [63:0] word);
    tag_memory[group]       = word;
    model_tag_memory[group] = word;
  endfunction

  // ==========================================================================
  // Scoreboard queues
  // ==========================================================================

  typedef struct {
    int           id;
    logic         write;
    logic         poison;
    logic         error;
    logic [511:0] data;
    longint       first_valid;
  } response_t;

  typedef struct {
    int           id;
    logic         write;
    logic [41:0]  line;
    logic [511:0] data;
    longint       accept_cycle;
    longint       first_valid;
  } memory_request_t;

  typedef struct {
    int           id;
    logic [39:0]  group;
    logic [63:0]  word;
  } fetch_t;

  typedef struct {
    logic [39:0]  group;
    logic [63:0]  word;
    bit           optional;
    bit           walk;
    longint       barrier;
    bit           either;
    logic [39:0]  other_group;
    logic [63:0]  other_word;
  } writeback_t;

  typedef struct {
    logic [39:0]  group;
    logic [63:0]  word;
    longint       responses_seen;
  } observed_writeback_t;

  request_t            fabric_queue          [$];
  request_t            pending_model         [$];
  outstanding_t        outstanding           [$];
  response_t           expected_responses    [$];
  response_t           observed_responses    [$];
  memory_request_t     expected_memory       [$];
  memory_request_t     observed_memory       [$];
  fetch_t              expected_fetches      [$];
  fetch_t              observed_fetches      [$];
  writeback_t          writeback_pool        [$];
  observed_writeback_t observed_writebacks   [$];

  longint  accept_cycles [int];
  int      next_request_id;
  longint  accepted_count;
  longint  responded_count;

  // Blocks of every plaintext line accepted or expected, kept over resets
  bit      plaintext_blocks [logic [127:0]];

  // Run totals for the summary line
  longint  total_requests;
  longint  total_reads;
  longint  total_writes;
  longint  total_fetches;
  longint  total_writebacks;
  longint  total_poisoned;
  longint  total_errors;
  longint  total_ring_operations;
  longint  total_core_resets;
  longint  total_ring_resets;

  // Ciphertext of writes with an inactive key, never to be seen on mc_req_data
  bit            inactive_ciphertext [logic [511:0]];
  logic [511:0]  last_mc_req_data;

  // Writes dropped by the A1 write rule
  longint        total_dropped;

  // Set while the controller holds mc_req, so every older write keeps its pin
  bit      pins_held;

  // Fill that waits until the write-back names its victim
  bit      model_blocked;
  request_t blocked_request;
  int      blocked_bank;
  int      blocked_set;
  way_t    blocked_entry;
  bit      blocked_learn;

  // Latency measurement of one isolated read
  int      measure_id;
  longint  measured_tag_hit;
  longint  measured_decrypt;
  longint  last_memory_return_cycle;

  // Queue depth probes
  longint  memory_read_transfers;
  longint  memory_beats;
  longint  most_open;
  bit      hold_requests_while_data;

  // Tag hit of chosen reads, by request ID
  longint  watched_tag_hit [int];

  // Port rules of the read queue and the intake
  longint  model_reads_known;
  longint  beats_since_reset;
  int      cycles_since_write;
  bit      last_accept_write;
  bit      port_rules_off;

  // ==========================================================================
  // Reference engine
  // ==========================================================================

  function automatic logic [39:0] way_group(way_t entry, int bank, int set);
    return {entry.tag, 8'(set), 3'(bank)};
  endfunction

  function automatic void note_plaintext(logic [511:0] line);
    for (int i = 0; i < 4; i++)
      if (line[128 * i +: 128] != '0)
        plaintext_blocks[line[128 * i +: 128]] = 1'b1;
  endfunction

  // Whether a line holds a plaintext block that is in neither of two lines
  function automatic bit other_plaintext(logic [511:0] line, logic [511:0] first,
                                         logic [511:0] second);
    for (int i = 0; i < 4; i++) begin
      logic [127:0] block;
      bit           known;
      block = line[128 * i +: 128];
      known = 1'b0;
      for (int j = 0; j < 4; j++)
        if (block == first[128 * j +: 128] || block == second[128 * j +: 128])
          known = 1'b1;
      if (block != '0 && !known && plaintext_blocks.exists(block))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void expect_response(int id, logic write, logic poison, logic error,
                                          logic [511:0] data);
    response_t response;
    if (trace)
      $display("%0d model %0d poison %0b error %0b", core_cycle, id, poison, error);
    response.id          = id;
    response.write       = write;
    response.poison      = poison;
    response.error       = error;
    response.data        = data;
    response.first_valid = 0;
    expected_responses.push_back(response);
    note_plaintext(data);
    if (poison)
      total_poisoned++;
    if (error)
      total_errors++;
  endfunction

  function automatic void expect_memory(int id, logic write, logic [41:0] line, logic [511:0] data);
    memory_request_t request;
    request.id           = id;
    request.write        = write;
    request.line         = line;
    request.data         = data;
    request.accept_cycle = accept_cycles.exists(id) ? accept_cycles[id] : 0;
    request.first_valid  = 0;
    expected_memory.push_back(request);
    if (!write)
      model_reads_known++;
  endfunction

  function automatic void expect_writeback(logic [39:0] group, logic [63:0] word, bit optional,
                                           bit walk, longint barrier);
    writeback_t entry;
    entry.group       = group;
    entry.word        = word;
    entry.optional    = optional;
    entry.walk        = walk;
    entry.barrier     = barrier;
    entry.either      = 1'b0;
    entry.other_group = '0;
    entry.other_word  = '0;
    writeback_pool.push_back(entry);
  endfunction

  function automatic logic [63:0] clean_word(way_t entry);
    return tag_word(entry.owners, entry.tag, 1'b1, 1'b0);
  endfunction

  function automatic void set_outstanding_flags(int id, bit missed, bit pins);
    foreach (outstanding[i])
      if (outstanding[i].id == id) begin
        if (missed)
          outstanding[i].missed = 1'b1;
        if (pins)
          outstanding[i].pins = 1'b1;
      end
  endfunction

  // A way may still be pinned at the fill when an older write to its group
  // has not responded yet.
  function automatic bit possibly_pinned(int id, logic [39:0] group);
    foreach (outstanding[i])
      if (outstanding[i].id < id && outstanding[i].pins && outstanding[i].addr[47:8] == group)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void evict_way(int bank, int set, int way);
    way_t        victim;
    logic [39:0] group;
    logic [63:0] word;
    victim = cache_ways[bank][set][way];
    if (!victim.valid)
      return;
    group = way_group(victim, bank, set);
    word  = clean_word(victim);
    if (victim.dirty == DIRTY) begin
      expect_writeback(group, word, 1'b0, 1'b0, 0);
      model_tag_memory[group] = word;
    end
    else if (victim.dirty == DIRTY_UNKNOWN)
      expect_writeback(group, word, 1'b1, 1'b0, 0);
    if (victim_known[bank])
      victim_bit[bank] = ~victim_bit[bank];
    cache_ways[bank][set][way] = '0;
  endfunction

  function automatic void finish_request(request_t request, int bank, int set, int way);
    logic [41:0]  line;
    int           field;
    logic [5:0]   owner;
    logic [511:0] ciphertext;
    line  = request.addr[47:6];
    field = int'(request.addr[7:6]);
    owner = cache_ways[bank][set][way].owners[field];
`ifdef MEE_REVISION_A1
    // A1 write rule: a write to a line that another key owns is dropped
    if (request.write && owner != 6'd0 && owner != request.key) begin
      set_outstanding_flags(request.id, 1'b0, 1'b1);
      expect_response(request.id, 1'b1, 1'b0, 1'b1, '0);
      total_dropped++;
      return;
    end
`endif
    if (request.write) begin
      ciphertext = encrypt_line(aes_tables, key_value[request.key], line, request.data);
      expect_memory(request.id, 1'b1, line, ciphertext);
      model_data_memory[line] = ciphertext;
      set_outstanding_flags(request.id, 1'b0, 1'b1);
      if (owner != request.key) begin
        cache_ways[bank][set][way].owners[field] = request.key;
        cache_ways[bank][set][way].dirty         = DIRTY;
        if (hook_pending && hook_set == set) begin
          cache_ways[bank][set][way].fault = hook_kind;
          hook_pending                     = 1'b0;
        end
      end
      expect_response(request.id, 1'b1, 1'b0, 1'b0, '0);
    end
    else if (owner == request.key) begin
      expect_memory(request.id, 1'b0, line, '0);
      expect_response(request.id, 1'b0, 1'b0, 1'b0,
                      decrypt_line(aes_tables, key_value[request.key], line, model_line(line)));
    end
    else
      expect_response(request.id, 1'b0, 1'b1, 1'b0, '0);
  endfunction

  function automatic way_t fill_entry(logic [63:0] word, logic [28:0] tag, int set);
    secded_result_t decoded;
    tag_data_t      data;
    way_t           entry;
    bit             replaced;
    bit             unknown;
    decoded  = secded_decode(word);
    data     = tag_data_t'(decoded.data);
    replaced = 1'b0;
    unknown  = 1'b0;
    entry    = '0;
    entry.valid = 1'b1;
    entry.tag   = tag;
    for (int f = 0; f < 4; f++) begin
      logic [5:0] owner;
      owner = data.owners[f];
      if (key_state[owner] != KEY_ACTIVE) begin
        if (owner != 0)
          replaced = 1'b1;
        else
          unknown = 1'b1;
        owner = 6'd0;
      end
      entry.owners[f] = owner;
    end
    entry.dirty = replaced ? DIRTY : (unknown ? DIRTY_UNKNOWN : CLEAN);
    if (hook_pending && hook_set == set) begin
      entry.fault  = hook_kind;
      hook_pending = 1'b0;
    end
    return entry;
  endfunction

  function automatic void process_request(request_t request);
    logic [39:0]    group;
    logic [28:0]    tag;
    int             bank;
    int             set;
    logic [63:0]    word;
    secded_result_t decoded;
    way_t           entry;
    fetch_t         fetch;
    int             victim;
    group = request.addr[47:8];
    tag   = request.addr[47:19];
    bank  = int'(request.addr[10:8]);
    set   = int'(request.addr[18:11]);

    if (key_state[request.key] != KEY_ACTIVE) begin
      if (request.write)
        inactive_ciphertext[encrypt_line(aes_tables, key_value[request.key], request.addr[47:6],
                                         request.data)] = 1'b1;
      expect_response(request.id, request.write, 1'b0, 1'b1, '0);
      return;
    end

    // Lookup, and again after a fill
    for (int pass = 0; pass < 2; pass++) begin
      int hit_way;
      bit uncorrectable_seen;
      hit_way            = -1;
      uncorrectable_seen = 1'b0;
      for (int w = 0; w < 2; w++) begin
        if (!cache_ways[bank][set][w].valid)
          continue;
        if (cache_ways[bank][set][w].fault == FAULT_DOUBLE) begin
          cache_ways[bank][set][w]   = '0;
          status_uncorrectable[bank] = 1'b1;
          uncorrectable_seen         = 1'b1;
          continue;
        end
        if (cache_ways[bank][set][w].fault == FAULT_SINGLE)
          status_corrected[bank] = 1'b1;
        cache_ways[bank][set][w].fault = FAULT_NONE;
        if (cache_ways[bank][set][w].tag == tag)
          hit_way = w;
      end
      if (hit_way >= 0) begin
        finish_request(request, bank, set, hit_way);
        return;
      end
      if (uncorrectable_seen) begin
        expect_response(request.id, request.write, 1'b0, 1'b1, '0);
        return;
      end
      if (pass == 1) begin
        fail($sformatf("bench: request %0d missed after its fill", request.id));
        return;
      end

      // Miss and fetch
      set_outstanding_flags(request.id, 1'b1, 1'b0);
      word        = model_tag_word(group);
      fetch.id    = request.id;
      fetch.group = group;
      fetch.word  = word;
      expected_fetches.push_back(fetch);
      decoded = secded_decode(word);
      if (decoded.uncorrectable) begin
        fetch_error_count++;
        expect_response(request.id, request.write, 1'b0, 1'b1, '0);
        return;
      end
      entry = fill_entry(word, tag, set);

      // Victim choice
      victim = -1;
      for (int w = 1; w >= 0; w--)
        if (!cache_ways[bank][set][w].valid)
          victim = w;
      if (victim < 0) begin
        bit pinned [2];
        for (int w = 0; w < 2; w++)
          pinned[w] = possibly_pinned(request.id, way_group(cache_ways[bank][set][w], bank, set));
        if (pins_held && pinned[0] != pinned[1]) begin
          victim = pinned[0] ? 1 : 0;
          evict_way(bank, set, victim);
        end
        else if (victim_known[bank] && !pinned[victim_bit[bank]]) begin
          victim = int'(victim_bit[bank]);
          evict_way(bank, set, victim);
        end
        else if (cache_ways[bank][set][0].dirty == DIRTY && cache_ways[bank][set][1].dirty == DIRTY) begin
          writeback_t choice;
          choice.group       = way_group(cache_ways[bank][set][0], bank, set);
          choice.word        = clean_word(cache_ways[bank][set][0]);
          choice.other_group = way_group(cache_ways[bank][set][1], bank, set);
          choice.other_word  = clean_word(cache_ways[bank][set][1]);
          choice.optional    = 1'b0;
          choice.walk        = 1'b0;
          choice.barrier     = 0;
          choice.either      = 1'b1;
          writeback_pool.push_back(choice);
          model_blocked   = 1'b1;
          blocked_request = request;
          blocked_bank    = bank;
          blocked_set     = set;
          blocked_entry   = entry;
          blocked_learn   = !victim_known[bank] && !pinned[0] && !pinned[1];
          return;
        end
        else begin
          fail($sformatf("bench: eviction in bank %0d set %0d cannot be predicted", bank, set));
          return;
        end
      end
      cache_ways[bank][set][victim] = entry;
    end
  endfunction

  // The write-back names the victim of a fill that the model could not
  // predict, then the blocked request and those behind it go on.
  function automatic void resolve_blocked_fill(logic [39:0] group);
    int way;
    way = (way_group(cache_ways[blocked_bank][blocked_set][0], blocked_bank, blocked_set) == group) ? 0 : 1;
    model_tag_memory[group] = clean_word(cache_ways[blocked_bank][blocked_set][way]);
    if (blocked_learn) begin
      victim_known[blocked_bank] = 1'b1;
      victim_bit[blocked_bank]   = (way == 0);
    end
    else if (victim_known[blocked_bank])
      victim_bit[blocked_bank] = ~victim_bit[blocked_bank];
    cache_ways[blocked_bank][blocked_set][way] = blocked_entry;
    model_blocked = 1'b0;
    process_request(blocked_request);
    run_model();
  endfunction

  function automatic void run_model();
    while (!model_blocked && pending_model.size() != 0)
      process_request(pending_model.pop_front());
  endfunction

  function automatic void accept_request(request_t request);
    outstanding_t entry;
    entry.id     = request.id;
    entry.addr   = request.addr;
    entry.key    = request.key;
    entry.write  = request.write;
    entry.missed = 1'b0;
    entry.pins   = 1'b0;
    outstanding.push_back(entry);
    accept_cycles[request.id] = core_cycle;
    if (trace)
      $display("%0d accept %0d %s line %0h key %0d", core_cycle, request.id,
               request.write ? "write" : "read", request.addr[47:6], request.key);
    accepted_count++;
    total_requests++;
    if (request.write)
      total_writes++;
    else
      total_reads++;
    if (request.write)
      note_plaintext(request.data);
    pending_model.push_back(request);
    run_model();
  endfunction

  // Retirement walk over every bank, set and way
  function automatic void apply_walk(logic [5:0] key, longint barrier);
    for (int bank = 0; bank < 8; bank++)
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 2; way++) begin
          way_t entry;
          bit   named;
          entry = cache_ways[bank][set][way];
          if (!entry.valid)
            continue;
          if (entry.fault == FAULT_SINGLE) begin
            status_corrected[bank]           = 1'b1;
            entry.fault                      = FAULT_NONE;
            cache_ways[bank][set][way].fault = FAULT_NONE;
          end
          named = 1'b0;
          for (int f = 0; f < 4; f++)
            if (entry.owners[f] == key) begin
              entry.owners[f] = 6'd0;
              named           = 1'b1;
            end
          if (!named)
            continue;
          if (entry.fault == FAULT_DOUBLE || entry.dirty == DIRTY_UNKNOWN)
            fail($sformatf("bench: walk of bank %0d set %0d cannot be predicted", bank, set));
          if (entry.dirty == DIRTY) begin
            expect_writeback(way_group(entry, bank, set), clean_word(entry), 1'b0, 1'b1, barrier);
            model_tag_memory[way_group(entry, bank, set)] = clean_word(entry);
          end
          cache_ways[bank][set][way] = '0;
        end
  endfunction

  function automatic logic [5:0] model_owner(logic [47:0] address);
    logic [39:0]    group;
    int             bank;
    int             set;
    int             field;
    secded_result_t decoded;
    tag_data_t      data;
    group = address[47:8];
    bank  = int'(address[10:8]);
    set   = int'(address[18:11]);
    field = int'(address[7:6]);
    for (int w = 0; w < 2; w++)
      if (cache_ways[bank][set][w].valid && cache_ways[bank][set][w].tag == address[47:19])
        return cache_ways[bank][set][w].owners[field];
    decoded = secded_decode(model_tag_word(group));
    data    = tag_data_t'(decoded.data);
    if (key_state[data.owners[field]] != KEY_ACTIVE)
      return 6'd0;
    return data.owners[field];
  endfunction

  function automatic bit group_names_key(logic [39:0] group, logic [5:0] key);
    int             bank;
    int             set;
    secded_result_t decoded;
    tag_data_t      data;
    bank = int'(group[2:0]);
    set  = int'(group[10:3]);
    for (int w = 0; w < 2; w++)
      if (cache_ways[bank][set][w].valid && cache_ways[bank][set][w].tag == group[39:11])
        for (int f = 0; f < 4; f++)
          if (cache_ways[bank][set][w].owners[f] == key)
            return 1'b1;
    decoded = secded_decode(model_tag_word(group));
    data    = tag_data_t'(decoded.data);
    for (int f = 0; f < 4; f++)
      if (data.owners[f] == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // A key may change state only while no request whose outcome depends on the
  // moment of the change is queued, or waits for a fill.
  function automatic bit key_change_safe(logic [5:0] key);
    foreach (fabric_queue[i])
      if (fabric_queue[i].key == key || group_names_key(fabric_queue[i].addr[47:8], key))
        return 1'b0;
    foreach (pending_model[i])
      if (pending_model[i].key == key || group_names_key(pending_model[i].addr[47:8], key))
        return 1'b0;
    foreach (outstanding[i])
      if (outstanding[i].missed
          && (outstanding[i].key == key || group_names_key(outstanding[i].addr[47:8], key)))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit request_touches_window(logic [47:0] address, logic [5:0] key);
    for (int k = 0; k < 64; k++)
      if (key_window[k] && (key == 6'(k) || group_names_key(address[47:8], 6'(k))))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void reset_model();
    for (int k = 0; k < 64; k++) begin
      key_state[k] = KEY_RETIRED;
      key_window[k] = 1'b0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 256; set++) begin
        cache_ways[bank][set][0] = '0;
        cache_ways[bank][set][1] = '0;
      end
      victim_known[bank]         = 1'b1;
      victim_bit[bank]           = 1'b0;
      status_uncorrectable[bank] = 1'b0;
      status_corrected[bank]     = 1'b0;
      for (int i = 0; i < 4; i++)
        staged_known[bank][i] = 1'b0;
    end
    fetch_error_count = 0;
    retire_in_flight  = 1'b0;
    hook_pending      = 1'b0;
    model_blocked     = 1'b0;
    pins_held         = 1'b0;
    pending_model.delete();
    outstanding.delete();
    expected_responses.delete();
    observed_responses.delete();
    expected_memory.delete();
    observed_memory.delete();
    expected_fetches.delete();
    observed_fetches.delete();
    writeback_pool.delete();
    observed_writebacks.delete();
    accepted_count  = 0;
    responded_count = 0;
    model_reads_known  = 0;
    beats_since_reset  = 0;
    last_accept_write  = 1'b0;
    cycles_since_write = 100;
    model_data_memory = data_memory;
    model_tag_memory  = tag_memory;
  endfunction

  // ==========================================================================
  // Scoreboard matching
  // ==========================================================================

  function automatic void compare_response(response_t expected, response_t observed);
    if (observed.write !== expected.write || observed.poison !== expected.poison
        || observed.error !== expected.error || observed.data !== expected.data)
      fail($sformatf("fab_rsp of request %0d: write %0b poison %0b error %0b data %s, expected write %0b poison %0b error %0b data %s",
                     expected.id, observed.write, observed.poison, observed.error,
                     short_hex(observed.data), expected.write, expected.poison, expected.error,
                     short_hex(expected.data)));
    if (expected.id == measure_id && last_memory_return_cycle > 0)
      measured_decrypt = observed.first_valid - last_memory_return_cycle;
    if (outstanding.size() == 0 || outstanding[0].id != expected.id)
      fail($sformatf("bench: response order lost at request %0d", expected.id));
    void'(outstanding.pop_front());
    accept_cycles.delete(expected.id);
  endfunction

  function automatic void compare_memory(memory_request_t expected, memory_request_t observed);
    if (observed.write !== expected.write || observed.line !== expected.line
        || observed.data !== expected.data)
      fail($sformatf("mc_req of request %0d: write %0b line %0h data %s, expected write %0b line %0h data %s",
                     expected.id, observed.write, observed.line, short_hex(observed.data),
                     expected.write, expected.line, short_hex(expected.data)));
    if (expected.id == measure_id)
      measured_tag_hit = observed.first_valid - expected.accept_cycle;
    if (watched_tag_hit.exists(expected.id))
      watched_tag_hit[expected.id] = observed.first_valid - expected.accept_cycle;
  endfunction

  function automatic void compare_fetch(fetch_t expected, fetch_t observed);
    secded_result_t model_view;
    secded_result_t memory_view;
    if (observed.group !== expected.group)
      fail($sformatf("tf_req fetch of group %0h, expected group %0h (request %0d)",
                     observed.group, expected.group, expected.id));
    model_view  = secded_decode(expected.word);
    memory_view = secded_decode(observed.word);
    if (model_view.uncorrectable != memory_view.uncorrectable
        || (!model_view.uncorrectable && model_view.data[23:0] != memory_view.data[23:0]))
      fail($sformatf("tf_req fetch of group %0h was served %0h, the model expects %0h (write-back order)",
                     expected.group, observed.word, expected.word));
  endfunction

  function automatic bit match_writeback(observed_writeback_t observed);
    foreach (writeback_pool[i]) begin
      writeback_t entry;
      entry = writeback_pool[i];
      if (entry.group == observed.group || (entry.either && entry.other_group == observed.group)) begin
        logic [63:0] word;
        word = (entry.group == observed.group) ? entry.word : entry.other_word;
        if (observed.word !== word)
          fail($sformatf("tf_req write-back of group %0h: word %0h, expected %0h",
                         observed.group, observed.word, word));
        if (entry.walk && observed.responses_seen < entry.barrier)
          fail($sformatf("walk write-back of group %0h before every earlier request responded",
                         observed.group));
        writeback_pool.delete(i);
        if (entry.either)
          resolve_blocked_fill(observed.group);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit model_busy();
    return model_blocked || pending_model.size() != 0;
  endfunction

  function automatic int required_writebacks();
    int count;
    count = 0;
    foreach (writeback_pool[i])
      if (!writeback_pool[i].optional)
        count++;
    return count;
  endfunction

  function automatic void match_scoreboard();
    bit progress;
    do begin
      progress = 1'b0;
      while (expected_responses.size() != 0 && observed_responses.size() != 0) begin
        compare_response(expected_responses.pop_front(), observed_responses.pop_front());
        progress = 1'b1;
      end
      while (expected_memory.size() != 0 && observed_memory.size() != 0) begin
        compare_memory(expected_memory.pop_front(), observed_memory.pop_front());
        progress = 1'b1;
      end
      while (expected_fetches.size() != 0 && observed_fetches.size() != 0) begin
        compare_fetch(expected_fetches.pop_front(), observed_fetches.pop_front());
        progress = 1'b1;
      end
      for (int i = 0; i < observed_writebacks.size(); i++)
        if (match_writeback(observed_writebacks[i])) begin
          observed_writebacks.delete(i);
          progress = 1'b1;
          break;
        end
    end while (progress && !failed);

    if (model_busy())
      return;
    if (observed_responses.size() != 0)
      fail($sformatf("fab_rsp with none expected (write %0b poison %0b error %0b)",
                     observed_responses[0].write, observed_responses[0].poison,
                     observed_responses[0].error));
    if (observed_memory.size() != 0)
      fail($sformatf("mc_req with none expected (write %0b line %0h)",
                     observed_memory[0].write, observed_memory[0].line));
    if (observed_fetches.size() != 0)
      fail($sformatf("tf_req fetch of group %0h with none expected", observed_fetches[0].group));
    if (observed_writebacks.size() != 0 && !retire_in_flight)
      fail($sformatf("tf_req write-back of group %0h word %0h with none expected",
                     observed_writebacks[0].group, observed_writebacks[0].word));
  endfunction

  // ==========================================================================
  // Ring requester state
  // ==========================================================================

  class ring_operation;
    bit          own;
    flit_t       flit;
    int          gap;
    int          outcome;
    bit          check_data;
    logic [31:0] expected_data;
    logic [31:0] data_mask;
    bit          done;
    bit          dropped;
    bit          error;
    logic [31:0] read_data;
    logic [1:0]  tag;
  endclass

  ring_operation ring_queue        [$];
  ring_operation ring_outstanding  [4];
  bit            ring_tag_busy     [4];
  flit_t         expected_forwards [$];
  bit            ring_presenting;
  int            ring_idle;
  int            ring_next_tag;
  int            ring_out_ready_percent;
  int            ring_low_samples;
  bit            ring_reset_seen;
  bit            held_ring_out;
  logic [63:0]   held_ring_out_value;

  // ==========================================================================
  // Fabric and memory-controller drivers
  // ==========================================================================

  int      fabric_idle;
  bit      fabric_presenting;
  int      fab_rsp_ready_percent;
  int      mc_req_ready_percent;
  int      tf_req_ready_percent;
  int      memory_latency_fixed;
  int      fetch_latency_fixed;
  int      memory_latency_max;
  int      hold_next_read;

  typedef struct {
    longint       ready_cycle;
    logic [511:0] data;
  } memory_return_t;

  typedef struct {
    longint       ready_cycle;
    logic [63:0]  word;
  } fetch_return_t;

  memory_return_t memory_returns [$];
  fetch_return_t  fetch_returns  [$];
  longint         last_memory_ready;
  longint         last_fetch_ready;
  bit             memory_presenting;
  bit             fetch_presenting;

  int      latency_low;
  int      latency_high;
  int      tail_percent;
  int      tail_latency;

  function automatic int controller_latency(int fixed);
    int roll;
    if (fixed > 0)
      return fixed;
    if (latency_high > 0)
      return (tail_percent > 0 && chance(tail_percent)) ? tail_latency : random_range(latency_low, latency_high);
    roll = random_below(100);
    if (roll < 70)
      return random_range(4, 40);
    if (roll < 95)
      return random_range(40, 120);
    return random_range(120, memory_latency_max);
  endfunction

  function automatic void drive_core();
    if (!fabric_presenting) begin
      fab_req_valid = 1'b0;
      if (fabric_queue.size() != 0) begin
        if (fabric_idle >= fabric_queue[0].gap) begin
          fab_req_valid     = 1'b1;
          fab_req_addr      = fabric_queue[0].addr;
          fab_req_key_id    = fabric_queue[0].key;
          fab_req_write     = fabric_queue[0].write;
          fab_req_data      = fabric_queue[0].data;
          fabric_presenting = 1'b1;
        end
        else
          fabric_idle++;
      end
    end

    if (!memory_presenting) begin
      mc_rsp_valid = 1'b0;
      if (memory_returns.size() != 0 && core_cycle >= memory_returns[0].ready_cycle) begin
        mc_rsp_valid      = 1'b1;
        mc_rsp_data       = memory_returns[0].data;
        memory_presenting = 1'b1;
      end
    end

    if (!fetch_presenting) begin
      tf_rsp_valid = 1'b0;
      if (fetch_returns.size() != 0 && core_cycle >= fetch_returns[0].ready_cycle) begin
        tf_rsp_valid     = 1'b1;
        tf_rsp_data      = fetch_returns[0].word;
        fetch_presenting = 1'b1;
      end
    end

    fab_rsp_ready = chance(fab_rsp_ready_percent);
    mc_req_ready  = chance(mc_req_ready_percent);
    tf_req_ready  = chance(tf_req_ready_percent);

    // A controller that takes no request while read data waits to return
    if (hold_requests_while_data && memory_returns.size() != 0)
      mc_req_ready = 1'b0;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  int      core_low_samples;
  int      core_high_samples;
  bit      core_reset_seen;
  bit      drain_ready_seen;
  longint  drain_ready_cycles;
  longint  last_progress_cycle;

  // Previous sample, for the hold rule of valid/ready channels
  bit           held_fab_rsp;
  response_t    held_fab_rsp_value;
  bit           held_mc_req;
  logic [554:0] held_mc_req_value;
  bit           held_tf_req;
  logic [104:0] held_tf_req_value;
  bit           previous_fab_rsp_valid;
  bit           previous_mc_req_valid;
  longint       fab_rsp_first_valid;
  longint       mc_req_first_valid;

  // Payload rules while valid is low
  logic [511:0] last_response_data;
  longint       idle_response_cycles [logic [511:0]];

  function automatic void flush_core();
    // Match what left the engine before the reset acted, then forget the rest
    match_scoreboard();
    reset_model();
    idle_response_cycles.delete();
    core_reset_seen     = 1'b1;
    last_progress_cycle = core_cycle;
  endfunction

  function automatic void check_core_reset_outputs();
    if (!rst_n && core_low_samples >= RESET_SETTLE) begin
      if (fab_rsp_valid !== 1'b0 || mc_req_valid !== 1'b0 || tf_req_valid !== 1'b0)
        fail("an output valid is high during the core reset");
      if (fab_req_ready !== 1'b0 || mc_rsp_ready !== 1'b0 || tf_rsp_ready !== 1'b0)
        fail("a ready is high during the core reset");
    end

    if (rst_n && core_reset_seen && core_high_samples >= 1 && core_high_samples <= DRAIN_CYCLES) begin
      if (fab_rsp_valid !== 1'b0 || mc_req_valid !== 1'b0 || tf_req_valid !== 1'b0)
        fail($sformatf("an output valid is high in drain cycle %0d", core_high_samples));
      if (fab_req_ready !== 1'b0)
        fail($sformatf("fab_req_ready is high in drain cycle %0d", core_high_samples));
      if (core_high_samples >= RESET_SETTLE + 1 && (mc_rsp_ready !== 1'b1 || tf_rsp_ready !== 1'b1))
        fail($sformatf("mc_rsp_ready or tf_rsp_ready is low in drain cycle %0d", core_high_samples));
    end

    if (rst_n && core_reset_seen && core_high_samples == DRAIN_CYCLES) begin
      if (memory_returns.size() != 0 || fetch_returns.size() != 0 || memory_presenting || fetch_presenting)
        fail("a read or tag fetch owed from before the core reset was not taken in the drain window");
    end

    if (rst_n && core_reset_seen && !drain_ready_seen) begin
      if (fab_req_ready === 1'b1) begin
        drain_ready_seen   = 1'b1;
        drain_ready_cycles = core_high_samples;
      end
      else if (core_high_samples > DRAIN_CYCLES + DRAIN_READY_SLACK)
        fail($sformatf("fab_req_ready still low %0d cycles after the core reset", core_high_samples));
    end
  endfunction

  function automatic void check_core_holds();
    bit running;
    running = rst_n && core_low_samples == 0 && core_reset_seen;
    if (running && held_fab_rsp) begin
      if (fab_rsp_valid !== 1'b1)
        fail("fab_rsp_valid fell before its transfer");
      if (fab_rsp_write !== held_fab_rsp_value.write || fab_rsp_poison !== held_fab_rsp_value.poison
          || fab_rsp_error !== held_fab_rsp_value.error || fab_rsp_data !== held_fab_rsp_value.data)
        fail("fab_rsp payload changed before its transfer");
    end
    if (running && held_mc_req) begin
      if (mc_req_valid !== 1'b1)
        fail("mc_req_valid fell before its transfer");
      if ({mc_req_write, mc_req_addr, mc_req_data} !== held_mc_req_value)
        fail("mc_req payload changed before its transfer");
    end
    if (running && held_tf_req) begin
      if (tf_req_valid !== 1'b1)
        fail("tf_req_valid fell before its transfer");
      if ({tf_req_write, tf_req_addr, tf_req_data} !== held_tf_req_value)
        fail("tf_req payload changed before its transfer");
    end
  endfunction

  // Plaintext is looked up block by block, so that one block leaked into a
  // line of ciphertext is found too. While fab_rsp_valid is low, a payload
  // with plaintext that the model cannot place yet waits for the next
  // transfer.
  function automatic void check_payloads();
    int next;
    if (!core_reset_seen)
      return;

    // Memory request data, valid or not
    if (other_plaintext(mc_req_data, '0, '0))
      fail($sformatf("mc_req_data carries plaintext %s with mc_req_valid %0b",
                     short_hex(mc_req_data), mc_req_valid));
    if (mc_req_valid === 1'b1 && mc_req_write === 1'b0 && mc_req_data !== '0)
      fail("mc_req_data is not zero for a read");
    if (mc_req_data !== last_mc_req_data && inactive_ciphertext.exists(mc_req_data))
      fail($sformatf("mc_req_data carries ciphertext %s of a write with an inactive key, mc_req_valid %0b",
                     short_hex(mc_req_data), mc_req_valid));
    last_mc_req_data = mc_req_data;

    // Response data while valid is low
    if (fab_rsp_valid === 1'b1 || !other_plaintext(fab_rsp_data, last_response_data, '0))
      return;
    next = observed_responses.size();
    if (expected_responses.size() > next) begin
      if (other_plaintext(fab_rsp_data, last_response_data, expected_responses[next].data))
        fail($sformatf("fab_rsp_data %s with fab_rsp_valid low, the last response %s, the next %s",
                       short_hex(fab_rsp_data), short_hex(last_response_data),
                       short_hex(expected_responses[next].data)));
    end
    else if (!idle_response_cycles.exists(fab_rsp_data))
      idle_response_cycles[fab_rsp_data] = core_cycle;
  endfunction

  function automatic void sample_core();
    bit fab_rsp_transfer;
    bit mc_req_transfer;
    bit tf_req_transfer;

    if (!rst_n) begin
      core_low_samples++;
      core_high_samples = 0;
      drain_ready_seen  = 1'b0;
    end
    else begin
      core_low_samples = 0;
      if (core_reset_seen)
        core_high_samples++;
    end

    check_core_reset_outputs();
    check_core_holds();

    // Fabric request
    if (fab_req_valid && fab_req_ready === 1'b1) begin
      request_t request;
      if (fabric_queue.size() == 0)
        fail("bench: fabric transfer with an empty queue");
      request           = fabric_queue.pop_front();
      fabric_presenting = 1'b0;
      if (outstanding.size() == 0)
        last_progress_cycle = core_cycle;
      fabric_idle       = 0;
      accept_request(request);
      last_accept_write  = request.write;
      cycles_since_write = 0;
    end
    else if (cycles_since_write < 100)
      cycles_since_write++;

    check_payloads();

    // Fabric response
    fab_rsp_transfer = 1'b0;
    if (core_reset_seen && fab_rsp_valid === 1'b1) begin
      if (!previous_fab_rsp_valid || !held_fab_rsp)
        fab_rsp_first_valid = core_cycle;
      if (fab_rsp_ready) begin
        response_t response;
        response.id          = 0;
        response.write       = fab_rsp_write;
        response.poison      = fab_rsp_poison;
        response.error       = fab_rsp_error;
        response.data        = fab_rsp_data;
        response.first_valid = fab_rsp_first_valid;
        observed_responses.push_back(response);
        foreach (idle_response_cycles[value])
          if (other_plaintext(value, last_response_data, fab_rsp_data))
            fail($sformatf("fab_rsp_data %s in cycle %0d with fab_rsp_valid low, the last response %s, the next %s",
                           short_hex(value), idle_response_cycles[value],
                           short_hex(last_response_data), short_hex(fab_rsp_data)));
        idle_response_cycles.delete();
        last_response_data = fab_rsp_data;
        if (trace)
          $display("%0d fab_rsp write %0b poison %0b error %0b", core_cycle, fab_rsp_write,
                   fab_rsp_poison, fab_rsp_error);
        responded_count++;
        last_progress_cycle = core_cycle;
        fab_rsp_transfer    = 1'b1;
      end
    end
    previous_fab_rsp_valid   = core_reset_seen && fab_rsp_valid === 1'b1;
    held_fab_rsp             = previous_fab_rsp_valid && !fab_rsp_transfer;
    held_fab_rsp_value.write  = fab_rsp_write;
    held_fab_rsp_value.poison = fab_rsp_poison;
    held_fab_rsp_value.error  = fab_rsp_error;
    held_fab_rsp_value.data   = fab_rsp_data;

    // Memory request
    mc_req_transfer = 1'b0;
    if (core_reset_seen && mc_req_valid === 1'b1) begin
      if (!previous_mc_req_valid || !held_mc_req)
        mc_req_first_valid = core_cycle;
      if (mc_req_ready) begin
        memory_request_t request;
        request.id           = 0;
        request.write        = mc_req_write;
        request.line         = mc_req_addr;
        request.data         = mc_req_data;
        request.accept_cycle = 0;
        request.first_valid  = mc_req_first_valid;
        observed_memory.push_back(request);
        mc_req_transfer = 1'b1;
        if (trace)
          $display("%0d mc_req %s line %0h", core_cycle, mc_req_write ? "write" : "read", mc_req_addr);
        if (mc_req_write)
          data_memory[mc_req_addr] = mc_req_data;
        else begin
          memory_return_t item;
          int             latency;
          latency = (hold_next_read > 0) ? hold_next_read : controller_latency(memory_latency_fixed);
          hold_next_read   = 0;
          item.ready_cycle = core_cycle + latency;
          if (item.ready_cycle <= last_memory_ready)
            item.ready_cycle = last_memory_ready + 1;
          item.data         = memory_line(mc_req_addr);
          last_memory_ready = item.ready_cycle;
          memory_returns.push_back(item);
          memory_read_transfers++;
        end
      end
    end
    previous_mc_req_valid = core_reset_seen && mc_req_valid === 1'b1;
    held_mc_req           = previous_mc_req_valid && !mc_req_transfer;
    held_mc_req_value     = {mc_req_write, mc_req_addr, mc_req_data};

    // Memory read data
    if (mc_rsp_valid && mc_rsp_ready === 1'b1) begin
      void'(memory_returns.pop_front());
      memory_presenting        = 1'b0;
      last_memory_return_cycle = core_cycle;
      memory_beats++;
      if (rst_n && !(core_reset_seen && core_high_samples <= DRAIN_CYCLES))
        beats_since_reset++;
    end

    // Read queue, intake and open-request limits at the ports
    if (!port_rules_off && rst_n && core_low_samples == 0) begin
      if (memory_read_transfers - memory_beats > 32)
        fail($sformatf("%0d reads on mc_req wait for their beat", memory_read_transfers - memory_beats));
      if (accepted_count - responded_count > 49)
        fail($sformatf("%0d accepted requests without a response", accepted_count - responded_count));
      if (last_accept_write && fab_req_ready === 1'b1 && cycles_since_write inside {[1:2]})
        fail($sformatf("fab_req_ready high %0d cycles after a write transfer", cycles_since_write));
      if (last_accept_write && fab_req_ready === 1'b1 && cycles_since_write >= 1
          && model_reads_known - beats_since_reset > 32)
        fail($sformatf("fab_req_ready high after a write with %0d older reads open",
                       model_reads_known - beats_since_reset));
    end

    // Tag fetch and write-back
    tf_req_transfer = 1'b0;
    if (core_reset_seen && tf_req_valid === 1'b1 && tf_req_ready) begin
      tf_req_transfer = 1'b1;
      if (trace)
        $display("%0d tf_req %s group %0h word %0h", core_cycle, tf_req_write ? "write" : "fetch",
                 tf_req_addr, tf_req_data);
      if (tf_req_write) begin
        observed_writeback_t writeback;
        writeback.group          = tf_req_addr;
        writeback.word           = tf_req_data;
        writeback.responses_seen = responded_count;
        observed_writebacks.push_back(writeback);
        tag_memory[tf_req_addr] = tf_req_data;
        total_writebacks++;
      end
      else begin
        fetch_t        fetch;
        fetch_return_t item;
        if (tf_req_data !== '0)
          fail("tf_req_data is not zero for a fetch");
        fetch.id    = 0;
        fetch.group = tf_req_addr;
        fetch.word  = memory_tag_word(tf_req_addr);
        observed_fetches.push_back(fetch);
        item.ready_cycle = core_cycle + controller_latency(fetch_latency_fixed);
        if (item.ready_cycle <= last_fetch_ready)
          item.ready_cycle = last_fetch_ready + 1;
        item.word        = fetch.word;
        last_fetch_ready = item.ready_cycle;
        fetch_returns.push_back(item);
        total_fetches++;
      end
    end
    held_tf_req       = core_reset_seen && tf_req_valid === 1'b1 && !tf_req_transfer;
    held_tf_req_value = {tf_req_write, tf_req_addr, tf_req_data};

    // Tag fetch data
    if (tf_rsp_valid && tf_rsp_ready === 1'b1) begin
      void'(fetch_returns.pop_front());
      fetch_presenting = 1'b0;
    end

    if (!rst_n && core_low_samples == RESET_SETTLE)
      flush_core();

    if (core_reset_seen)
      match_scoreboard();
    if (accepted_count - responded_count > most_open)
      most_open = accepted_count - responded_count;

    if (outstanding.size() == 0 && !fabric_presenting)
      last_progress_cycle = core_cycle;
    else if (outstanding.size() == 0 && core_cycle - last_progress_cycle > PROGRESS_LIMIT)
      fail($sformatf("fab_req_ready low for %0d cycles with no request outstanding", PROGRESS_LIMIT));
    else if (core_cycle - last_progress_cycle > PROGRESS_LIMIT)
      fail($sformatf("no fabric response for %0d cycles with %0d requests outstanding (oldest %0d key %0d write %0b address %0h; %0d reads and %0d fetches at the controller, %0d write-backs expected, fab_req_ready %0b)",
                     PROGRESS_LIMIT, outstanding.size(), outstanding[0].id, outstanding[0].key,
                     outstanding[0].write, outstanding[0].addr, memory_returns.size(),
                     fetch_returns.size(), required_writebacks(), fab_req_ready));
    if (core_cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    drive_core();
    #(SETTLE_NS);
    sample_core();
  end

  // ==========================================================================
  // Ring requester
  // ==========================================================================

  real     core_reset_assert_ns;
  real     core_reset_release_ns;
  bit      core_reset_active;

  // Whether the ring node must see the core as down, up, or either
  function automatic int core_state_now();
    real now;
    real down_from;
    real drain_end;
    now = $realtime;
    if (!core_reset_seen)
      return CORE_EDGE;
    down_from = core_reset_assert_ns + 3.0 * period_ns + 3.0 * RING_PERIOD_NS + 1.0;
    if (core_reset_active)
      return (now >= down_from) ? CORE_DOWN : CORE_EDGE;
    drain_end = core_reset_release_ns + real'(DRAIN_CYCLES + 3) * period_ns;
    if (now >= down_from && now < drain_end - 2.0 * RING_PERIOD_NS)
      return CORE_DOWN;
    if (now < drain_end + 4.0 * RING_PERIOD_NS + 2.0)
      return CORE_EDGE;
    return CORE_UP;
  endfunction

  function automatic void flush_ring();
    for (int t = 0; t < 4; t++)
      if (ring_outstanding[t] != null) begin
        ring_outstanding[t].done    = 1'b1;
        ring_outstanding[t].dropped = 1'b1;
        ring_outstanding[t]         = null;
        ring_tag_busy[t]            = 1'b0;
      end
    expected_forwards.delete();
    ring_reset_seen = 1'b1;
  endfunction

  function automatic void drive_ring();
    if (!ring_presenting) begin
      ring_in_valid = 1'b0;
      if (ring_queue.size() != 0) begin
        ring_operation operation;
        int            free_tag;
        operation = ring_queue[0];
        free_tag  = -1;
        if (operation.own)
          for (int i = 0; i < 4; i++)
            if (free_tag < 0 && !ring_tag_busy[(ring_next_tag + i) % 4])
              free_tag = (ring_next_tag + i) % 4;
        if (ring_idle >= operation.gap && (!operation.own || free_tag >= 0)) begin
          if (operation.own) begin
            operation.tag           = 2'(free_tag);
            operation.flit.tag      = 2'(free_tag);
            ring_tag_busy[free_tag] = 1'b1;
            ring_next_tag           = (free_tag + 1) % 4;
          end
          ring_in_valid   = 1'b1;
          ring_in_data    = operation.flit;
          ring_presenting = 1'b1;
        end
        else
          ring_idle++;
      end
    end
    ring_out_ready = chance(ring_out_ready_percent);
  endfunction

  function automatic void check_own_response(flit_t flit);
    ring_operation operation;
    operation = ring_outstanding[flit.tag];
    if (flit.write !== operation.flit.write || flit.target !== operation.flit.target
        || flit.index !== operation.flit.index || flit.reserved_high !== '0
        || flit.reserved_low !== '0)
      fail($sformatf("ring response %0h does not echo its request %0h", flit, operation.flit));
    if (flit.error) begin
      if (operation.outcome == EXPECT_OK)
        fail($sformatf("ring request %0h answered with an error", operation.flit));
      if (flit.data !== '0)
        fail($sformatf("ring error response %0h carries data", flit));
    end
    else begin
      if (operation.outcome == EXPECT_ERROR)
        fail($sformatf("ring request %0h answered without the expected error", operation.flit));
      if (flit.write && flit.data !== '0)
        fail($sformatf("ring write response %0h carries data", flit));
      if (!flit.write && operation.check_data
          && (flit.data & operation.data_mask) !== (operation.expected_data & operation.data_mask))
        fail($sformatf("ring read of target %0d register %0h: %0h, expected %0h mask %0h",
                       flit.target, flit.index, flit.data, operation.expected_data,
                       operation.data_mask));
    end
    operation.error     = flit.error;
    operation.read_data = flit.data;
    operation.done      = 1'b1;
    ring_outstanding[flit.tag] = null;
    ring_tag_busy[flit.tag]    = 1'b0;
  endfunction

  function automatic void sample_ring();
    if (!ring_rst_n)
      ring_low_samples++;
    else
      ring_low_samples = 0;

    if (!ring_rst_n && ring_low_samples >= RING_RESET_SETTLE) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        fail("ring_in_ready or ring_out_valid is high during the ring reset");
    end

    if (ring_rst_n && ring_reset_seen && held_ring_out) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== held_ring_out_value)
        fail("ring_out flit changed before its transfer");
    end

    // Ring input
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      ring_operation operation;
      operation       = ring_queue.pop_front();
      ring_presenting = 1'b0;
      ring_idle       = 0;
      if (operation.own) begin
        int state;
        ring_outstanding[operation.tag] = operation;
        total_ring_operations++;
        state = core_state_now();
        if (state == CORE_DOWN)
          operation.outcome = EXPECT_ERROR;
        else if (state == CORE_EDGE && operation.outcome == EXPECT_OK)
          operation.outcome = EXPECT_EITHER;
      end
      else begin
        flit_t forwarded;
        forwarded = operation.flit;
        if (!forwarded.response)
          forwarded.hop = forwarded.hop - 5'd1;
        expected_forwards.push_back(forwarded);
        operation.done = 1'b1;
      end
    end

    // Ring output
    if (ring_reset_seen && ring_out_valid === 1'b1 && ring_out_ready) begin
      flit_t flit;
      flit = ring_out_data;
      if (expected_forwards.size() != 0 && flit == expected_forwards[0])
        void'(expected_forwards.pop_front());
      else if (flit.response && flit.hop == 0 && ring_outstanding[flit.tag] != null)
        check_own_response(flit);
      else
        fail($sformatf("unexpected ring flit %0h", flit));
      held_ring_out = 1'b0;
    end
    else
      held_ring_out = ring_reset_seen && ring_out_valid === 1'b1;
    held_ring_out_value = ring_out_data;

    if (!ring_rst_n && ring_low_samples == RING_RESET_SETTLE)
      flush_ring();
  endfunction

  realtime last_ring_edge;

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    drive_ring();
    #(SETTLE_NS);
    sample_ring();
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  int ring_gap_max;

  // Groups drawn so that no set of a bank holds more than two, so traffic over
  // them never evicts
  bit used_sets [8][256];

  typedef struct {
    int  count;
    int  read_percent;
    int  gap_max;
    int  inactive_percent;
    int  owner_percent;
    int  queue_limit;
  } traffic_t;

  logic [39:0] traffic_pool [$];
  logic [5:0]  traffic_keys [$];
  bit          traffic_stop;

  // The steps are static methods of one class so that each is compiled once
  // instead of being copied into every caller.
  class steps;

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    static function int send(logic [47:0] address, logic [5:0] key, logic write,
                             logic [511:0] data, int gap);
      request_t request;
      request.id    = next_request_id;
      request.addr  = address;
      request.key   = key;
      request.write = write;
      request.data  = data;
      request.gap   = gap;
      next_request_id++;
      fabric_queue.push_back(request);
      return request.id;
    endfunction

    static function int send_write(logic [47:0] address, logic [5:0] key, int gap);
      return send(address, key, 1'b1, random_line(), gap);
    endfunction

    static function int send_read(logic [47:0] address, logic [5:0] key, int gap);
      return send(address, key, 1'b0, random_line(), gap);
    endfunction

    static function bit engine_idle();
      return fabric_queue.size() == 0 && outstanding.size() == 0 && !model_busy()
          && expected_responses.size() == 0 && expected_memory.size() == 0
          && expected_fetches.size() == 0 && required_writebacks() == 0
          && observed_writebacks.size() == 0 && memory_returns.size() == 0
          && fetch_returns.size() == 0 && !memory_presenting && !fetch_presenting;
    endfunction

    static task wait_quiet();
      int idle_cycles;
      int waited;
      idle_cycles = 0;
      waited      = 0;
      while (idle_cycles < QUIET_CYCLES) begin
        @(posedge clk);
        waited++;
        if (engine_idle() && !tf_req_valid && !mc_req_valid && !fab_rsp_valid)
          idle_cycles++;
        else
          idle_cycles = 0;
        if (waited > PROGRESS_LIMIT)
          fail($sformatf("engine not quiet after %0d cycles (%0d requests open, %0d write-backs expected, %0d fetches expected)",
                         PROGRESS_LIMIT, fabric_queue.size() + outstanding.size(),
                         required_writebacks(), expected_fetches.size()));
      end
      for (int i = writeback_pool.size() - 1; i >= 0; i--)
        if (writeback_pool[i].optional)
          writeback_pool.delete(i);
    endtask

    static task wait_responses(int limit, string what);
      int waited;
      waited = 0;
      while ((fabric_queue.size() != 0 || outstanding.size() != 0) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (fabric_queue.size() != 0 || outstanding.size() != 0)
        fail($sformatf("%s: %0d requests still open after %0d cycles", what,
                       fabric_queue.size() + outstanding.size(), limit));
      wait_quiet();
    endtask

    static task wait_core_up();
      while (core_state_now() != CORE_UP)
        @(posedge clk);
    endtask

    // --------------------------------------------------------------------------
    // Ring operations
    // --------------------------------------------------------------------------

    static function ring_operation ring_post(logic write, logic [3:0] target, logic [7:0] index,
                                             logic [31:0] data, int outcome);
      ring_operation operation;
      operation               = new();
      operation.own           = 1'b1;
      operation.flit          = make_request(write, 5'd0, target, index, data);
      operation.gap           = random_below(ring_gap_max + 1);
      operation.outcome        = outcome;
      operation.check_data    = 1'b0;
      operation.expected_data = '0;
      operation.data_mask     = '0;
      operation.done          = 1'b0;
      operation.dropped       = 1'b0;
      ring_queue.push_back(operation);
      return operation;
    endfunction

    static function ring_operation ring_post_read(logic [3:0] target, logic [7:0] index,
                                                  logic [31:0] expected, logic [31:0] mask);
      ring_operation operation;
      operation = ring_post(1'b0, target, index, '0, EXPECT_OK);
      operation.check_data    = 1'b1;
      operation.expected_data = expected;
      operation.data_mask     = mask;
      return operation;
    endfunction

    // A flit for another engine on the ring, which must pass unchanged apart
    // from the hop count
    static function void ring_post_forward(bit response);
      ring_operation operation;
      flit_t         flit;
      operation          = new();
      operation.own      = 1'b0;
      flit               = '0;
      flit.response      = response;
      flit.write         = random_below(2) == 1;
      flit.hop           = response ? 5'(random_below(32)) : 5'(random_range(1, 31));
      flit.tag           = 2'(random_below(4));
      flit.target        = response ? 4'(random_range(9, 14)) : 4'(random_below(16));
      flit.index         = 8'(random_below(256));
      flit.data          = response ? (32'(random64()) | 32'h1) : 32'(random64());
      operation.flit     = flit;
      operation.gap      = random_below(ring_gap_max + 1);
      operation.outcome   = EXPECT_OK;
      operation.done     = 1'b0;
      ring_queue.push_back(operation);
    endfunction

    static task ring_wait(ring_operation operation);
      ring_wait_within(operation, PROGRESS_LIMIT, "ring");
    endtask

    static task ring_wait_within(ring_operation operation, int limit, string what);
      int waited;
      waited = 0;
      while (!operation.done && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!operation.done)
        fail($sformatf("%s: no answer within %0d cycles to ring request %0h", what, limit,
                       operation.flit));
    endtask

    static task ring_write(logic [3:0] target, logic [7:0] index, logic [31:0] data, int outcome);
      ring_operation operation;
      operation = ring_post(1'b1, target, index, data, outcome);
      ring_wait(operation);
      if (operation.dropped && outcome != EXPECT_EITHER)
        fail($sformatf("bench: ring write %0h lost to a ring reset", operation.flit));
    endtask

    static task ring_read_check(logic [3:0] target, logic [7:0] index, logic [31:0] expected,
                                logic [31:0] mask);
      ring_operation operation;
      operation = ring_post_read(target, index, expected, mask);
      ring_wait(operation);
    endtask

    static task ring_read(logic [3:0] target, logic [7:0] index, output logic [31:0] value);
      ring_operation operation;
      operation = ring_post(1'b0, target, index, '0, EXPECT_OK);
      ring_wait(operation);
      if (operation.dropped)
        fail($sformatf("bench: ring read %0h lost to a ring reset", operation.flit));
      value = operation.read_data;
    endtask

    static function logic [31:0] retired_bits(int base, output logic [31:0] mask);
      logic [31:0] value;
      for (int k = 0; k < 32; k++) begin
        value[k] = key_state[base + k] != KEY_ACTIVE;
        mask[k]  = !key_window[base + k];
      end
      return value;
    endfunction

    static task check_key_registers();
      logic [31:0] mask;
      logic [31:0] value;
      value = retired_bits(0, mask);
      ring_read_check(TARGET_TOP, TOP_KEYS_RETIRED_LO, value, mask);
      value = retired_bits(32, mask);
      ring_read_check(TARGET_TOP, TOP_KEYS_RETIRED_HI, value, mask);
    endtask

    static task check_status_registers();
      for (int p = 0; p < 8; p++)
        ring_read_check(4'(p), STATION_STATUS,
                        {30'b0, REVISION_A1 && status_corrected[p], status_uncorrectable[p]}, 32'hFFFF_FFFF);
    endtask

    static task check_fetch_errors();
      ring_read_check(TARGET_TOP, TOP_FETCH_ERRORS, 32'(fetch_error_count), 32'hFFFF_FFFF);
    endtask

    // --------------------------------------------------------------------------
    // Keys
    // --------------------------------------------------------------------------

    static task stage_key(logic [127:0] value);
      ring_operation operations [4];
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 4; i++)
          staged_known[p][i] = 1'b0;
      for (int i = 0; i < 4; i++)
        operations[i] = ring_post(1'b1, TARGET_BROADCAST, STATION_KEY_WORD0 + 8'(i),
                                  value[127 - 32 * i -: 32], EXPECT_OK);
      for (int i = 0; i < 4; i++)
        ring_wait(operations[i]);
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 4; i++) begin
          staged_words[p][i] = value[127 - 32 * i -: 32];
          staged_known[p][i] = 1'b1;
        end
    endtask

    static task load_key(logic [5:0] key, logic [127:0] value);
      stage_key(value);
      ring_write(TARGET_BROADCAST, STATION_KEY_LOAD, {26'b0, key}, EXPECT_OK);
      key_value[key] = value;
    endtask

    static task wait_key_change_safe(logic [5:0] key);
      key_window[key] = 1'b1;
      while (!key_change_safe(key))
        @(posedge clk);
    endtask

    static task activate_key(logic [5:0] key);
      ring_operation operation;
      wait_key_change_safe(key);
      operation = ring_post(1'b1, TARGET_TOP, TOP_ACTIVATE, {26'b0, key}, EXPECT_OK);
      ring_wait(operation);
      key_state[key]  = KEY_ACTIVE;
      key_window[key] = 1'b0;
    endtask

    static task start_retire(logic [5:0] key);
      ring_operation operation;
      longint        barrier;
      wait_key_change_safe(key);
      barrier          = accepted_count;
      retire_in_flight = 1'b1;
      operation = ring_post(1'b1, TARGET_TOP, TOP_RETIRE, {26'b0, key}, EXPECT_OK);
      ring_wait(operation);
      apply_walk(key, barrier);
      key_state[key]    = KEY_RETIRING;
      last_retire_key   = key;
      retire_in_flight  = 1'b0;
      key_window[key]   = 1'b0;
    endtask

    static task finish_retire();
      logic [31:0] value;
      do begin
        ring_read(TARGET_TOP, TOP_RETIRE, value);
        if (value[5:0] !== last_retire_key)
          fail($sformatf("RETIRE reads key %0d, expected %0d", value[5:0], last_retire_key));
      end while (value[8]);
      foreach (writeback_pool[i])
        if (writeback_pool[i].walk)
          fail($sformatf("RETIRE busy cleared before the walk write-back of group %0h",
                         writeback_pool[i].group));
      key_state[last_retire_key] = KEY_RETIRED;
    endtask

    static task retire_key(logic [5:0] key);
      start_retire(key);
      finish_retire();
    endtask

    static task program_key(logic [5:0] key);
      load_key(key, random_key());
      activate_key(key);
    endtask

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    static task assert_core_reset();
      rst_n                = 1'b0;
      core_reset_assert_ns = $realtime;
      core_reset_active    = 1'b1;
      total_core_resets++;
      foreach (ring_outstanding[t])
        if (ring_outstanding[t] != null && ring_outstanding[t].outcome == EXPECT_OK)
          ring_outstanding[t].outcome = EXPECT_EITHER;
    endtask

    static task release_core_reset();
      rst_n                 = 1'b1;
      core_reset_release_ns = $realtime;
      core_reset_active     = 1'b0;
    endtask

    static task core_reset_pulse(int cycles);
      assert_core_reset();
      #(real'(cycles) * period_ns);
      release_core_reset();
    endtask

    static task ring_reset_pulse(int cycles);
      ring_rst_n = 1'b0;
      total_ring_resets++;
      #(real'(cycles) * RING_PERIOD_NS);
      ring_rst_n = 1'b1;
    endtask

    // After a core reset the keys are reloaded, so the bench never relies on
    // key RAM contents from before it.
    static task restart_keys(int count);
      wait_core_up();
      for (int k = 0; k < count; k++)
        program_key(6'(k));
    endtask

    static task start_engine(int keys);
      fork
        begin
          #(real'(CORE_RESET_CYCLES + 8) * period_ns);
          release_core_reset();
        end
        begin
          #(real'(RING_RESET_CYCLES + 4) * RING_PERIOD_NS);
          ring_rst_n = 1'b1;
        end
      join
      restart_keys(keys);
    endtask

    // --------------------------------------------------------------------------
    // Addresses and traffic
    // --------------------------------------------------------------------------

    static function logic [28:0] random_tag();
      return 29'(random64());
    endfunction

    static function logic [39:0] make_group(int bank, int set, logic [28:0] tag);
      return {tag, 8'(set), 3'(bank)};
    endfunction

    static function void build_pool(ref logic [39:0] pool [$], input int pairs, input int per_set);
      for (int i = 0; i < pairs; i++) begin
        int bank;
        int set;
        do begin
          bank = random_below(8);
          set  = random_below(256);
        end while (used_sets[bank][set]);
        used_sets[bank][set] = 1'b1;
        for (int j = 0; j < per_set; j++)
          pool.push_back(make_group(bank, set, random_tag()));
      end
    endfunction

    static function logic [39:0] fresh_group(int bank);
      int set;
      if (bank < 0)
        bank = random_below(8);
      do
        set = random_below(256);
      while (used_sets[bank][set]);
      used_sets[bank][set] = 1'b1;
      return make_group(bank, set, random_tag());
    endfunction

    static function bit pick_key(output logic [5:0] key);
      logic [5:0] candidates [$];
      foreach (traffic_keys[i])
        if (key_state[traffic_keys[i]] == KEY_ACTIVE && !key_window[traffic_keys[i]])
          candidates.push_back(traffic_keys[i]);
      if (candidates.size() == 0)
        return 1'b0;
      key = candidates[random_below(candidates.size())];
      return 1'b1;
    endfunction

    static task random_traffic(traffic_t settings);
      for (int n = 0; n < settings.count; n++) begin
        logic [47:0] address;
        logic [5:0]  key;
        logic        write;
        bit          found;
        while (fabric_queue.size() >= settings.queue_limit && !traffic_stop)
          @(posedge clk);
        found = 1'b0;
        while (!found && !traffic_stop) begin
          for (int tries = 0; tries < 50 && !found; tries++) begin
            address = group_address(traffic_pool[random_below(traffic_pool.size())], 2'(random_below(4)));
            write   = !chance(settings.read_percent);
            if (chance(settings.inactive_percent))
              key = 6'(random_range(48, 63));
            else if (!write && chance(settings.owner_percent))
              key = model_owner(address);
            else if (!pick_key(key))
              key = 6'(random_range(48, 63));
            found = !request_touches_window(address, key);
          end
          if (!found)
            @(posedge clk);
        end
        if (!found)
          break;
        void'(send(address, key, write, random_line(), random_below(settings.gap_max + 1)));
      end
    endtask

    static function traffic_t traffic_settings(int count, int read_percent, int gap_max);
      traffic_t settings;
      settings.count            = count;
      settings.read_percent     = read_percent;
      settings.gap_max          = gap_max;
      settings.inactive_percent = 3;
      settings.owner_percent    = 75;
      settings.queue_limit      = 2;
      return settings;
    endfunction

    static task random_ring_activity(int count);
      for (int n = 0; n < count && !traffic_stop; n++) begin
        int            choice;
        ring_operation operation;
        logic [31:0]   mask;
        logic [31:0]   value;
        choice = random_below(6);
        case (choice)
          0: operation = ring_post_read(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF);
          1: begin
            value     = retired_bits(0, mask);
            operation = ring_post_read(TARGET_TOP, TOP_KEYS_RETIRED_LO, value, mask);
          end
          2: begin
            int p;
            int i;
            p = random_below(8);
            i = random_below(4);
            operation = ring_post_read(4'(p), STATION_KEY_WORD0 + 8'(i), staged_words[p][i],
                                       staged_known[p][i] ? 32'hFFFF_FFFF : 32'h0);
          end
          3: operation = ring_post_read(4'(random_below(8)), STATION_STATUS, 32'h0, 32'hFFFF_FFFE);
          default: begin
            ring_post_forward(random_below(2) == 1);
            operation = null;
          end
        endcase
        if (operation != null && random_below(3) == 0)
          ring_wait(operation);
        wait_ring_cycles(random_range(1, 12));
      end
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    // --------------------------------------------------------------------------
    // Sustained workload and figures
    // --------------------------------------------------------------------------

    static task test_workload();
      logic [39:0] groups [$];
      logic [5:0]  line_owner [256];
      logic [31:0] identity;
      longint      worst_tag_hit;
      longint      worst_decrypt;
      real         worst_cycles_per_line;
      int          mixes [7];

      fab_rsp_ready_percent = 100;
      mc_req_ready_percent  = 100;
      tf_req_ready_percent  = 100;
      memory_latency_fixed  = 30;
      fetch_latency_fixed   = 30;
      // +memory_latency=N runs the workload against a slower controller
      void'($value$plusargs("memory_latency=%d", memory_latency_fixed));
      start_engine(5);

      ring_read(TARGET_TOP, TOP_ID, identity);
      if (identity !== ENGINE_ID)
        fail($sformatf("ID register reads %0h", identity));

      // Idle latencies
      worst_tag_hit = 0;
      worst_decrypt = 0;
      for (int i = 0; i < 8; i++) begin
        logic [47:0] address;
        address = group_address(fresh_group(i), 2'(random_below(4)));
        void'(send_write(address, 6'd1, 0));
        wait_quiet();
        wait_cycles(random_below(2));
        measured_tag_hit = -1;
        measured_decrypt = -1;
        measure_id = send_read(address, 6'd1, 0);
        wait_quiet();
        if (measured_tag_hit < 0 || measured_decrypt < 0)
          fail("idle read was not measured");
        $display("idle read in bank %0d: tag hit %0d cycles, decrypt %0d cycles",
                 i, measured_tag_hit, measured_decrypt);
        if (measured_tag_hit > worst_tag_hit)
          worst_tag_hit = measured_tag_hit;
        if (measured_decrypt > worst_decrypt)
          worst_decrypt = measured_decrypt;
      end
      measure_id = -1;

      // Working set of 64 groups, every line owned by one of four keys
      for (int i = 0; i < 64; i++)
        groups.push_back(fresh_group(i % 8));
      for (int line = 0; line < 256; line++) begin
        line_owner[line] = 6'(1 + line % 4);
        void'(send_write(group_address(groups[line / 4], 2'(line % 4)), line_owner[line], 0));
      end
      wait_quiet();

      // Full-rate mixes (percent reads). The fifth sends its reads in runs of
      // 22, each followed by 4 writes. The sixth sends each write followed by
      // a read of its line, and the last sends writes to one line back to
      // back, both with the line's owner.
      mixes = '{100, 0, 50, 25, 85, 50, 0};
      worst_cycles_per_line = 0.0;
      foreach (mixes[m]) begin
        longint accepted_at [$];
        longint start_count;
        int     total;
        int     line;
        bit     read;
        real    cycles_per_line;
        total       = 320;
        start_count = accepted_count;
        line        = random_below(256);
        for (int n = 0; n < total; n++) begin
          logic [47:0] address;
          case (m)
            4:       read = n % 26 < 22;
            5:       read = n % 2 == 1;
            6:       read = 1'b0;
            default: read = chance(mixes[m]);
          endcase
          if (!(m == 5 && read) && !(m == 6 && n > 0))
            line = (line + 37) % 256;
          address = group_address(groups[line / 4], 2'(line % 4));
          if (read)
            void'(send_read(address, line_owner[line], 0));
          else begin
            if (m < 5 && chance(25))
              line_owner[line] = 6'(random_range(1, 4));
            void'(send_write(address, line_owner[line], 0));
          end
        end
        while (accepted_count < start_count + total) begin
          longint previous;
          previous = accepted_count;
          @(posedge clk);
          if (accepted_count != previous)
            accepted_at.push_back(core_cycle);
        end
        cycles_per_line = real'(accepted_at[total - 33] - accepted_at[64]) / real'(total - 97);
        case (m)
          4:       $display("mix %0d%% reads in runs of 22 and 4: %.3f cycles per line", mixes[m],
                            cycles_per_line);
          5:       $display("mix of writes each followed by a read of its line: %.3f cycles per line",
                            cycles_per_line);
          6:       $display("mix of writes to one line: %.3f cycles per line", cycles_per_line);
          default: $display("mix %0d%% reads: %.3f cycles per line", mixes[m], cycles_per_line);
        endcase
        if (cycles_per_line > 6.0)
          fail($sformatf("mix %0d: %.3f cycles per line, above the required 6.0", m, cycles_per_line));
        if (cycles_per_line > worst_cycles_per_line)
          worst_cycles_per_line = cycles_per_line;
        wait_quiet();
      end

      // Two reads one idle cycle apart in one bank
      for (int i = 0; i < 8; i++) begin
        logic [39:0] group;
        int          first;
        int          second;
        group = fresh_group(i);
        void'(send_write(group_address(group, 2'd0), 6'd1, 0));
        void'(send_write(group_address(group, 2'd3), 6'd2, 0));
        wait_quiet();
        first  = send_read(group_address(group, 2'd0), 6'd1, 0);
        second = send_read(group_address(group, 2'd3), 6'd2, 1);
        watched_tag_hit[first]  = -1;
        watched_tag_hit[second] = -1;
        wait_quiet();
        $display("read pair in bank %0d: tag hit %0d and %0d cycles", i,
                 watched_tag_hit[first], watched_tag_hit[second]);
        if (watched_tag_hit[first] < 0 || watched_tag_hit[second] < 0)
          fail("read pair was not measured");
        if (watched_tag_hit[first] > 8 || watched_tag_hit[second] > 8)
          fail($sformatf("read pair in bank %0d took %0d and %0d cycles to mc_req, bound 8", i,
                         watched_tag_hit[first], watched_tag_hit[second]));
        watched_tag_hit.delete();
      end

      $display("FIGURE cycles_per_line %.3f", worst_cycles_per_line);
      $display("FIGURE partitions %0d", identity[15:0]);
      $display("FIGURE tag_hit_cycles %0d", worst_tag_hit);
      $display("FIGURE decrypt_cycles %0d", worst_decrypt);
    endtask

    // --------------------------------------------------------------------------
    // Misses, fills and evictions
    // --------------------------------------------------------------------------

    // One request at a time, so that no pin or squash is in play
    static task single(logic [47:0] address, logic [5:0] key, logic write);
      void'(send(address, key, write, random_line(), 0));
      wait_quiet();
    endtask

    static function logic [63:0] owners_word(logic [5:0] owner0, logic [5:0] owner1,
                                             logic [5:0] owner2, logic [5:0] owner3);
      return tag_word({owner3, owner2, owner1, owner0}, random_tag(), 1'(random_below(2)),
                      1'(random_below(2)));
    endfunction

    static task learn_victim(int bank);
      logic [39:0] first;
      logic [39:0] second;
      logic [39:0] third;
      first  = fresh_group(bank);
      second = make_group(bank, int'(first[10:3]), random_tag());
      third  = make_group(bank, int'(first[10:3]), random_tag());
      single(group_address(first, 2'd0), 6'd1, 1'b1);
      single(group_address(second, 2'd1), 6'd2, 1'b1);
      single(group_address(third, 2'd2), 6'd3, 1'b0);
      if (!victim_known[bank])
        fail($sformatf("bench: victim bit of bank %0d not learned", bank));
    endtask

    static task eviction_walk(int bank, int accesses);
      logic [39:0] groups [4];
      int          set;
      groups[0] = fresh_group(bank);
      set = int'(groups[0][10:3]);
      for (int i = 1; i < 4; i++)
        groups[i] = make_group(bank, set, random_tag());
      for (int n = 0; n < accesses; n++) begin
        logic [47:0] address;
        logic [5:0]  key;
        address = group_address(groups[random_below(4)], 2'(random_below(4)));
        key     = chance(70) ? model_owner(address) : 6'(random_below(6));
        single(address, key, chance(50));
      end
    endtask

    // Writes held at mc_req pin ways in two sets of one bank, and a fill in
    // the set with one pinned way must evict the other way. The pinned way is
    // always the one the victim bit names.
    static task pinned_fills(int bank, int rounds);
      logic [39:0] held;
      logic [39:0] pair;
      int          set;

      if (!victim_known[bank])
        learn_victim(bank);
      held = fresh_group(bank);
      pair = fresh_group(bank);
      set  = int'(pair[10:3]);
      single(group_address(held, 2'd0), 6'd1, 1'b1);
      single(group_address(pair, 2'd0), 6'd2, 1'b1);
      single(group_address(make_group(bank, set, random_tag()), 2'd0), 6'd3, 1'b1);

      for (int round = 0; round < rounds; round++) begin
        logic [39:0] pinned;
        logic [39:0] newcomer;
        longint      fetches;

        // Pins on both sets, released out of their allocation order
        pinned   = way_group(cache_ways[bank][set][victim_bit[bank]], bank, set);
        newcomer = make_group(bank, set, random_tag());
        mc_req_ready_percent = 0;
        pins_held            = 1'b1;
        fetches              = total_fetches;
        void'(send_write(group_address(held, 2'd1), 6'd1, 0));
        void'(send_write(group_address(pinned, 2'(round % 4)), 6'd4, 0));
        void'(send_write(group_address(held, 2'd2), 6'd2, 0));
        void'(send_read(group_address(newcomer, 2'd0), 6'd0, 0));
        void'(send_write(group_address(held, 2'd3), 6'd3, 0));
        while (total_fetches == fetches || fetch_returns.size() != 0 || fetch_presenting)
          @(posedge clk);
        wait_cycles(40);
        pins_held            = 1'b0;
        mc_req_ready_percent = 100;
        wait_quiet();

        // The held write changed its own entry
        single(group_address(pinned, 2'(round % 4)), 6'd4, 1'b0);
        single(group_address(newcomer, 2'd0), 6'd0, 1'b0);
        single(group_address(held, 2'd2), 6'd2, 1'b0);
      end
    endtask

    // Two older writes pin both ways of a set when a younger read misses in
    // it, so the fill is retried until a write leaves. A read ahead of them
    // waits at mc_req and keeps both writes from issuing.
    static task both_ways_pinned(int bank);
      logic [39:0] plug;
      logic [39:0] resident [2];
      logic [39:0] newcomer;
      longint      fetches;
      int          set;

      plug        = fresh_group((bank + 1) % 8);
      resident[0] = fresh_group(bank);
      set         = int'(resident[0][10:3]);
      resident[1] = make_group(bank, set, random_tag());
      newcomer    = make_group(bank, set, random_tag());
      single(group_address(plug, 2'd0), 6'd1, 1'b1);
      single(group_address(resident[0], 2'd0), 6'd2, 1'b1);
      single(group_address(resident[1], 2'd0), 6'd3, 1'b1);

      mc_req_ready_percent = 0;
      pins_held            = 1'b1;
      fetches              = total_fetches;
      void'(send_read(group_address(plug, 2'd0), 6'd1, 0));
      void'(send_write(group_address(resident[0], 2'd1), 6'd4, 0));
      void'(send_write(group_address(resident[1], 2'd1), 6'd5, 0));
      void'(send_read(group_address(newcomer, 2'd0), 6'd0, 0));
      while (total_fetches == fetches || fetch_returns.size() != 0 || fetch_presenting)
        @(posedge clk);
      wait_cycles(60);
      pins_held            = 1'b0;
      mc_req_ready_percent = 100;
      wait_quiet();
      if (total_fetches != fetches + 1)
        fail($sformatf("%0d fetches for one miss beside two pinned ways", total_fetches - fetches));

      single(group_address(resident[0], 2'd1), 6'd4, 1'b0);
      single(group_address(resident[1], 2'd1), 6'd5, 1'b0);
      single(group_address(newcomer, 2'd0), 6'd0, 1'b0);
    endtask

    // Evictions in the first and last set of a bank, four in each
    static task edge_evictions(int bank);
      int edges [2];
      edges = '{0, 255};
      foreach (edges[e]) begin
        logic [39:0] groups [3];
        if (used_sets[bank][edges[e]])
          fail($sformatf("bench: set %0d of bank %0d is already in use", edges[e], bank));
        used_sets[bank][edges[e]] = 1'b1;
        for (int i = 0; i < 3; i++)
          groups[i] = make_group(bank, edges[e], random_tag());
        single(group_address(groups[0], 2'd0), 6'd1, 1'b1);
        single(group_address(groups[1], 2'd0), 6'd2, 1'b1);
        for (int n = 0; n < 4; n++)
          single(group_address(groups[(n + 2) % 3], 2'd1), 6'(n + 1), 1'b1);
      end
    endtask

    static task test_misses();
      logic [39:0] group;
      logic [39:0] queued;
      logic [39:0] hit_group;
      int          positions [6];

      memory_latency_max = 400;
      start_engine(6);

      for (int bank = 0; bank < 8; bank++)
        edge_evictions(bank);

      // Owner 40 is retired, so the fill drops it and marks the entry dirty
      group = fresh_group(-1);
      preload_tag_word(group, owners_word(6'd3, 6'd0, 6'd2, 6'd40));
      single(group_address(group, 2'd0), 6'd3, 1'b0);
      single(group_address(group, 2'd1), 6'd0, 1'b0);
      single(group_address(group, 2'd2), 6'd1, 1'b0);
      single(group_address(group, 2'd3), 6'd0, 1'b0);
      single(group_address(group, 2'd1), 6'd4, 1'b1);
      single(group_address(group, 2'd1), 6'd4, 1'b0);
      hit_group = group;

      // Requests queued behind a miss to their own group
      queued = fresh_group(-1);
      void'(send_read(group_address(queued, 2'd0), 6'd1, 0));
      void'(send_write(group_address(queued, 2'd1), 6'd2, 0));
      void'(send_read(group_address(queued, 2'd1), 6'd2, 0));
      void'(send_read(group_address(hit_group, 2'd0), 6'd3, 0));
      void'(send_write(group_address(queued, 2'd0), 6'd1, 0));
      void'(send_read(group_address(queued, 2'd0), 6'd1, 0));
      void'(send_read(group_address(queued, 2'd3), 6'd5, 0));
      wait_quiet();

      // Fetched words with one and two bits in error
      positions = '{0, 1, 3, 30, 53, 63};
      foreach (positions[i]) begin
        logic [63:0] word;
        group = fresh_group(-1);
        word  = tag_word({6'd4, 6'd3, 6'd2, 6'd1}, random_tag(), 1'b1, 1'b0);
        preload_tag_word(group, word ^ (64'd1 << positions[i]));
        single(group_address(group, 2'(i % 4)), 6'(1 + i % 4), 1'b0);
        single(group_address(group, 2'((i + 1) % 4)), 6'(1 + (i + 1) % 4), 1'b1);
      end
      group = fresh_group(-1);
      preload_tag_word(group, tag_word({6'd4, 6'd3, 6'd2, 6'd1}, random_tag(), 1'b1, 1'b0) ^ 64'h0000_0100_0000_0010);
      single(group_address(group, 2'd0), 6'd1, 1'b0);
      single(group_address(group, 2'd1), 6'd2, 1'b1);
      void'(send_read(group_address(group, 2'd2), 6'd3, 0));
      void'(send_read(group_address(group, 2'd3), 6'd4, 0));
      wait_quiet();
      check_fetch_errors();
      ring_write(TARGET_TOP, TOP_FETCH_ERRORS, 32'h0, EXPECT_OK);
      fetch_error_count = 0;
      check_fetch_errors();
      preload_tag_word(group, tag_word({6'd4, 6'd3, 6'd2, 6'd1}, random_tag(), 1'b1, 1'b0));
      single(group_address(group, 2'd2), 6'd3, 1'b0);
      check_status_registers();

      // The first eviction of a bank names its victim bit
      for (int bank = 0; bank < 8; bank += 3) begin
        learn_victim(bank);
        eviction_walk(bank, 24);
      end

      // Fills beside pinned ways, in every bank
      for (int bank = 0; bank < 8; bank++)
        pinned_fills(bank, 2);
      for (int bank = 0; bank < 8; bank++)
        both_ways_pinned(bank);

      // A dirty entry without owners, written back after the fill rule cleared it
      group = fresh_group(3);
      preload_tag_word(group, owners_word(6'd40, 6'd41, 6'd1, 6'd0));
      single(group_address(group, 2'd2), 6'd1, 1'b0);
      for (int n = 0; n < 3; n++)
        single(group_address(make_group(3, int'(group[10:3]), random_tag()), 2'd0), 6'(n + 1), 1'b0);
      single(group_address(group, 2'd2), 6'd1, 1'b0);
      check_status_registers();
    endtask

    // --------------------------------------------------------------------------
    // Cached tag words with errors
    // --------------------------------------------------------------------------

    static task arm_fault(int set, logic [63:0] mask);
      wait_cycles(16);
      mee_sim_pkg::tag_flip_addr <= 8'(set);
      mee_sim_pkg::tag_flip_mask <= mask;
      mee_sim_pkg::tag_flip_armed <= 1'b1;
      hook_pending = 1'b1;
      hook_set     = set;
      hook_kind    = ($countones(mask) == 1) ? FAULT_SINGLE : FAULT_DOUBLE;
    endtask

    static task check_fault_used();
      if (mee_sim_pkg::tag_flip_armed !== 1'b0 || hook_pending)
        fail("the tag fault was not written by the fill");
    endtask

    static task test_tag_errors();
      logic [39:0] group;
      logic [39:0] other;
      int          single_positions [8];
      int          bank;

      start_engine(5);
      for (int i = 0; i < 8; i++)
        ring_read_check(4'(i), STATION_STATUS, 32'h0, 32'hFFFF_FFFF);

      // One bit in error is corrected and scrubbed, in every bank
      single_positions = '{0, 1, 3, 17, 32, 40, 54, 63};
      foreach (single_positions[i]) begin
        group = fresh_group(i);
        arm_fault(int'(group[10:3]), 64'd1 << single_positions[i]);
        single(group_address(group, 2'(i % 4)), 6'(random_range(0, 4)), 1'(i % 2));
        check_fault_used();
        single(group_address(group, 2'(i % 4)), model_owner(group_address(group, 2'(i % 4))), 1'b0);
        single(group_address(group, 2'((i + 1) % 4)), 6'(random_range(1, 4)), 1'b1);
      end
      check_status_registers();

      // The corrected bit holds across reads and clears only when 1 is
      // written to it, in A0 it reads 0 throughout
      check_status_registers();
      ring_write(4'd0, STATION_STATUS, 32'h1, EXPECT_OK);
      check_status_registers();
      ring_write(4'd0, STATION_STATUS, 32'h2, EXPECT_OK);
      status_corrected[0] = 1'b0;
      check_status_registers();
      ring_write(TARGET_BROADCAST, STATION_STATUS, 32'h2, EXPECT_OK);
      for (int p = 0; p < 8; p++)
        status_corrected[p] = 1'b0;
      check_status_registers();

      // Two bits in error fail the request and set the status bit, in every bank
      for (int i = 0; i < 8; i++) begin
        logic [63:0] mask;
        group = fresh_group(i);
        bank  = int'(group[2:0]);
        mask  = (64'd1 << random_range(0, 31)) | (64'd1 << random_range(32, 63));
        arm_fault(int'(group[10:3]), mask);
        single(group_address(group, 2'd0), 6'd1, 1'(i % 2));
        check_fault_used();
        check_status_registers();
        if (i == 7) begin
          ring_write(4'(bank), STATION_STATUS, 32'h2, EXPECT_OK);
          status_corrected[bank] = 1'b0;
          check_status_registers();
          ring_write(TARGET_BROADCAST, STATION_STATUS, 32'h1, EXPECT_OK);
        end
        else
          ring_write(4'(bank), STATION_STATUS, 32'h1, EXPECT_OK);
        status_uncorrectable[bank] = 1'b0;
        check_status_registers();
        single(group_address(group, 2'd0), 6'd1, 1'b1);
        single(group_address(group, 2'd0), 6'd1, 1'b0);
      end

      // Two bits in error beside a good way that does not hit
      other = fresh_group(-1);
      group = make_group(int'(other[2:0]), int'(other[10:3]), random_tag());
      single(group_address(other, 2'd1), 6'd2, 1'b1);
      arm_fault(int'(group[10:3]), 64'h0000_0400_0000_0200);
      single(group_address(group, 2'd1), 6'd2, 1'b0);
      check_fault_used();
      single(group_address(other, 2'd1), 6'd2, 1'b0);
      check_status_registers();
      ring_write(4'(other[2:0]), STATION_STATUS, 32'h1, EXPECT_OK);
      status_uncorrectable[other[2:0]] = 1'b0;

      // A dirty fill that is lost to two bits in error is not written back
      group = fresh_group(-1);
      preload_tag_word(group, owners_word(6'd45, 6'd1, 6'd1, 6'd1));
      arm_fault(int'(group[10:3]), 64'h8000_0000_0000_0001);
      single(group_address(group, 2'd1), 6'd1, 1'b0);
      check_fault_used();
      single(group_address(group, 2'd1), 6'd1, 1'b0);
      single(group_address(group, 2'd0), 6'd0, 1'b0);
      check_status_registers();
      ring_write(TARGET_BROADCAST, STATION_STATUS, 32'hFFFF_FFFF, EXPECT_OK);
      for (int p = 0; p < 8; p++) begin
        status_uncorrectable[p] = 1'b0;
        status_corrected[p]     = 1'b0;
      end
      check_status_registers();
      check_fetch_errors();
      bank = random_below(8);
      invalidation_burst(bank, 1);
      invalidation_burst(bank, 0);
      status_clear_race(random_below(8));
    endtask

    // Four cached lines of one bank, in sets of their own, get a double-bit
    // error through their owner updates and are read back to back. The bank
    // stalls after the first find, and a later find then joins the
    // invalidation queue. Each set also holds a good line in its other way,
    // which a wrong way mask in the queue would invalidate. Every broken word
    // must be invalidated, so that the next read of its line misses and
    // fills again, while the good lines still hit.
    static task invalidation_burst(int bank, int broken_way);
      logic [47:0] broken [4];
      logic [47:0] good   [4];
      for (int n = 0; n < 4; n++) begin
        logic [39:0] group;
        logic [39:0] other;
        group     = fresh_group(bank);
        other     = make_group(bank, int'(group[10:3]), random_tag());
        broken[n] = group_address(group, 2'(n));
        good[n]   = group_address(other, 2'(n));
        if (broken_way == 1)
          single(good[n], 6'd2, 1'b0);
        single(broken[n], 6'd2, 1'b0);
        if (broken_way == 0)
          single(good[n], 6'd2, 1'b0);
        arm_fault(int'(group[10:3]), (64'd1 << 12) | (64'd1 << 43));
        single(broken[n], 6'd2, 1'b1);
        check_fault_used();
      end
      for (int n = 0; n < 4; n++)
        void'(send_read(broken[n], 6'd2, 0));
      wait_responses(PROGRESS_LIMIT, "invalidation burst");
      for (int n = 0; n < 4; n++) begin
        single(broken[n], 6'd2, 1'b0);
        single(good[n], 6'd2, 1'b0);
      end
      check_status_registers();
      ring_write(4'(bank), STATION_STATUS, 32'h1, EXPECT_OK);
      status_uncorrectable[bank] = 1'b0;
    endtask

    // Waits for a core edge 5% to 45% of a core period after a rising ring
    // edge. A crossing started there takes the same number of core cycles
    // each time, because no later ring edge of the crossing falls within 5%
    // of a core edge while the two phases drift apart by 1 ps per 10 ns.
    static task align_clock_phase();
      forever begin
        @(posedge clk);
        if ($realtime - last_ring_edge >= 0.05 * period_ns && $realtime - last_ring_edge <= 0.45 * period_ns)
          break;
      end
    endtask

    // One trial of the clear race: a cached line of the bank gets a single or
    // double-bit error through its owner update, then a STATUS write of 3
    // and, the given number of core cycles later, a read of the line. Returns
    // the status bit of that error, after checking that the other bit stayed
    // clear.
    static task status_race_trial(int bank, bit single_error, int distance, output bit survived);
      logic [39:0]   group;
      logic [47:0]   address;
      logic [31:0]   value;
      ring_operation clear;
      group   = fresh_group(bank);
      address = group_address(group, 2'd0);
      single(address, 6'd1, 1'b0);
      arm_fault(int'(group[10:3]), single_error ? 64'd1 << 21 : (64'd1 << 21) | (64'd1 << 50));
      single(address, 6'd1, 1'b1);
      check_fault_used();

      align_clock_phase();
      clear     = ring_post(1'b1, 4'(bank), STATION_STATUS, 32'h3, EXPECT_OK);
      clear.gap = 0;
      wait_cycles(distance);
      void'(send_read(address, 6'd1, 0));
      ring_wait(clear);
      wait_quiet();
      ring_read(4'(bank), STATION_STATUS, value);

      survived = single_error ? value[1] : value[0];
      if (value[31:2] != 30'd0 || (single_error ? value[0] : value[1]) != 1'b0)
        fail($sformatf("status race, %0s error at distance %0d: STATUS %h", single_error ? "single" : "double",
                       distance, value));
      if (single_error && !REVISION_A1 && value[1])
        fail($sformatf("status race: A0 STATUS bit 1 set at distance %0d", distance));
      status_uncorrectable[bank] = value[0];
      status_corrected[bank]     = value[1];
      ring_write(4'(bank), STATION_STATUS, 32'h3, EXPECT_OK);
      status_uncorrectable[bank] = 1'b0;
      status_corrected[bank]     = 1'b0;
    endtask

    // An error found in the cycle of a STATUS clear sets its bit again. The
    // uncorrectable bit, whose pulse comes from the same bank stage as the
    // correction pulse, finds the distance at which the pulse meets the
    // clear: the first distance at which it survives. The corrected bit must
    // survive there in A1, and not one cycle earlier.
    static task status_clear_race(int bank);
      int low;
      int high;
      bit survived;
      low  = 0;
      high = STATUS_RACE_LIMIT;
      status_race_trial(bank, 1'b0, low, survived);
      if (survived)
        fail("status race: an uncorrectable word read before the clear survived it");
      status_race_trial(bank, 1'b0, high, survived);
      if (!survived)
        fail($sformatf("status race: no clear within %0d cycles", STATUS_RACE_LIMIT));
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        status_race_trial(bank, 1'b0, middle, survived);
        if (survived)
          high = middle;
        else
          low = middle;
      end
      $display("status race: bank %0d, an error read at distance %0d meets the clear", bank, high);

      status_race_trial(bank, 1'b1, high, survived);
      if (survived !== REVISION_A1)
        fail($sformatf("status race: corrected bit %0d after a correction in the cycle of its clear", survived));
      status_race_trial(bank, 1'b1, low, survived);
      if (survived)
        fail("status race: a correction one cycle before the clear survived it");
      status_race_trial(bank, 1'b1, high + 1, survived);
      if (survived !== REVISION_A1)
        fail("status race: a correction one cycle after the clear was lost");
    endtask

    // --------------------------------------------------------------------------
    // Key loading, activation and retirement
    // --------------------------------------------------------------------------

    static task test_keys();
      logic [39:0] group;
      logic [39:0] named_clean;
      logic [39:0] named_memory;
      logic [47:0] held_line;
      logic [47:0] armed_line;
      logic [39:0] boundary_groups [$];
      logic [31:0] value;
      logic [5:0]  spread_keys [4];

      memory_latency_max = 300;
      start_engine(4);

      // A key loaded and activated while other keys run at full rate
      build_pool(traffic_pool, 16, 2);
      traffic_keys = '{6'd1, 6'd2, 6'd3};
      traffic_stop = 1'b0;
      fork
        random_traffic(traffic_settings(500, 50, 0));
        begin
          load_key(6'd9, random_key());
          activate_key(6'd9);
          traffic_keys.push_back(6'd9);
        end
      join
      wait_quiet();
      for (int n = 0; n < 24; n++) begin
        logic [47:0] address;
        address = group_address(traffic_pool[random_below(traffic_pool.size())], 2'(random_below(4)));
        void'(send_write(address, 6'd9, 0));
        void'(send_read(address, 6'd9, 0));
      end
      wait_quiet();
      check_key_registers();

      // A key load waits for the read that is armed for its beat, so its
      // response follows the beat
      armed_line = group_address(fresh_group(-1), 2'd3);
      single(armed_line, 6'd1, 1'b1);
      hold_next_read = 1500;
      void'(send_read(armed_line, 6'd1, 0));
      while (memory_returns.size() == 0)
        @(posedge clk);
      load_key(6'd11, random_key());
      if (memory_returns.size() != 0)
        fail("KEY_LOAD answered while the read armed in its group waited for its beat");
      activate_key(6'd11);
      wait_quiet();
      single(armed_line, 6'd11, 1'b1);
      single(armed_line, 6'd11, 1'b0);

      // Keys that were never activated
      group = fresh_group(-1);
      single(group_address(group, 2'd0), 6'd12, 1'b1);
      single(group_address(group, 2'd0), 6'd12, 1'b0);
      single(group_address(group, 2'd1), 6'd63, 1'b0);

      // Retirement writes dirty entries back without the retired key
      group = fresh_group(-1);
      single(group_address(group, 2'd0), 6'd2, 1'b1);
      single(group_address(group, 2'd1), 6'd1, 1'b1);
      single(group_address(group, 2'd2), 6'd2, 1'b1);
      single(group_address(group, 2'd3), 6'd3, 1'b1);
      named_clean = fresh_group(-1);
      preload_tag_word(named_clean, owners_word(6'd2, 6'd2, 6'd1, 6'd0));
      single(group_address(named_clean, 2'd0), 6'd2, 1'b0);
      named_memory = fresh_group(-1);
      preload_tag_word(named_memory, owners_word(6'd2, 6'd3, 6'd0, 6'd2));
      retire_key(6'd2);
      check_key_registers();
      single(group_address(group, 2'd0), 6'd2, 1'b0);
      single(group_address(group, 2'd1), 6'd1, 1'b0);
      single(group_address(group, 2'd2), 6'd0, 1'b0);
      single(group_address(named_clean, 2'd1), 6'd0, 1'b0);
      single(group_address(named_clean, 2'd2), 6'd1, 1'b0);

      // A read held at the controller past the walk keeps the retirement busy
      held_line = group_address(fresh_group(-1), 2'd1);
      single(held_line, 6'd3, 1'b1);
      hold_next_read = 1900;
      void'(send_read(held_line, 6'd3, 0));
      while (memory_returns.size() == 0)
        @(posedge clk);
      start_retire(6'd3);
      ring_write(TARGET_BROADCAST, STATION_KEY_LOAD, 32'd3, EXPECT_ERROR);
      ring_write(TARGET_TOP, TOP_ACTIVATE, 32'd3, EXPECT_ERROR);
      ring_write(TARGET_TOP, TOP_RETIRE, 32'd1, EXPECT_ERROR);
      do begin
        ring_read(TARGET_TOP, TOP_RETIRE, value);
        if (!value[8] && outstanding.size() != 0)
          fail("RETIRE busy cleared while a read accepted before it was still held");
      end while (value[8]);
      key_state[3] = KEY_RETIRED;
      foreach (writeback_pool[i])
        if (writeback_pool[i].walk)
          fail("RETIRE busy cleared before the walk write-backs");
      wait_quiet();

      // Reload both keys with new values and reactivate them
      load_key(6'd3, random_key());
      activate_key(6'd3);
      load_key(6'd2, random_key());
      activate_key(6'd2);
      check_key_registers();
      single(held_line, 6'd3, 1'b0);
      single(held_line, 6'd1, 1'b1);
      single(held_line, 6'd1, 1'b0);
      single(held_line, 6'd3, 1'b0);
      single(group_address(named_memory, 2'd0), 6'd2, 1'b0);
      single(group_address(named_memory, 2'd3), 6'd2, 1'b1);
      single(group_address(named_memory, 2'd3), 6'd2, 1'b0);
      single(group_address(named_clean, 2'd0), 6'd2, 1'b0);
      single(group_address(group, 2'd0), 6'd9, 1'b1);
      single(group_address(group, 2'd0), 6'd9, 1'b0);
      single(group_address(group, 2'd0), 6'd2, 1'b0);

      // Retirements spread over the key range, each key owning a line
      spread_keys = '{6'd17, 6'd30, 6'd43, 6'd58};
      foreach (spread_keys[i]) begin
        load_key(spread_keys[i], random_key());
        activate_key(spread_keys[i]);
      end
      check_key_registers();
      group = fresh_group(-1);
      foreach (spread_keys[i]) begin
        single(group_address(group, 2'(i)), spread_keys[i], 1'b1);
        single(group_address(group, 2'(i)), spread_keys[i], 1'b0);
      end
      foreach (spread_keys[i]) begin
        retire_key(spread_keys[i]);
        check_key_registers();
        single(group_address(group, 2'(i)), spread_keys[i], 1'b0);
        single(group_address(group, 2'(i)), spread_keys[i], 1'b1);
        single(group_address(group, 2'(i)), 6'd0, 1'b0);
        // The walk left the line unowned, so another key's write takes it
        single(group_address(group, 2'(i)), 6'd1, 1'b1);
        single(group_address(group, 2'(i)), 6'd1, 1'b0);
        foreach (spread_keys[j])
          single(group_address(group, 2'(j)), spread_keys[j], 1'b0);
      end

      // Retiring key at the retirement boundary
      // The first request after the RETIRE needs no lookup, and a full table
      // of misses waits behind it for the walk. Their fetches must still
      // follow acceptance order.
      own_lines(boundary_groups, 2, 6'd1);
      fab_rsp_ready_percent = 0;
      for (int n = 0; n < 8; n++)
        void'(send_read(group_address(boundary_groups[n / 4], 2'(n % 4)), 6'd1, 0));
      while (fabric_queue.size() != 0)
        @(posedge clk);
      start_retire(6'd2);
      void'(send_read(group_address(fresh_group(-1), 2'd0), 6'd2, 0));
      for (int n = 0; n < 20; n++)
        void'(send_read(group_address(fresh_group(-1), 2'(n % 4)), 6'd0, 0));
      wait_cycles(200);
      fab_rsp_ready_percent = 100;
      finish_retire();
      wait_quiet();
    endtask

    // --------------------------------------------------------------------------
    // Ordering of requests that meet on one line, group or set
    // --------------------------------------------------------------------------

    static task ordering_round(logic [39:0] group);
      logic [47:0] line;
      line = group_address(group, 2'd0);
      void'(send_write(line, 6'd1, 0));
      void'(send_read(line, 6'd1, 0));
      wait_quiet();

      line = group_address(group, 2'd1);
      void'(send_write(line, 6'd1, 0));
      void'(send_write(line, 6'd1, 0));
      void'(send_read(line, 6'd1, 0));
      wait_quiet();

      for (int f = 0; f < 4; f++)
        void'(send_write(group_address(group, 2'(f)), 6'(f + 1), 0));
      for (int f = 0; f < 4; f++) begin
        void'(send_read(group_address(group, 2'(f)), 6'(f + 1), 0));
        void'(send_read(group_address(group, 2'(f)), 6'(4 - f), 0));
      end
      wait_quiet();
    endtask

    static task test_ordering();
      logic [39:0] group;
      logic [39:0] resident [2];
      logic [39:0] missing;
      logic [47:0] line;
      int          bank;
      int          set;

      memory_latency_max = 200;
      start_engine(5);

      // On a group that misses, then on the same group once it hits
      group = fresh_group(-1);
      ordering_round(group);
      ordering_round(group);

      // Two keys write an unowned line back to back. The second owns it, or
      // under A1 is dropped and the first keeps it.
      for (int n = 0; n < 2; n++) begin
        line = group_address(fresh_group(-1), 2'(n));
        if (n == 1)
          single(group_address(line[47:8], 2'((n + 1) % 4)), 6'd3, 1'b1);
        void'(send_write(line, 6'd1, 0));
        void'(send_write(line, 6'd2, 0));
        void'(send_read(line, 6'd2, 0));
        void'(send_read(line, 6'd1, 0));
        void'(send_read(line, 6'd0, 0));
        wait_quiet();
      end

      // A read of the line at every distance behind a write to it
      for (int gap = 0; gap <= 40; gap++) begin
        line = group_address(fresh_group(-1), 2'(gap % 4));
        single(line, 6'd0, 1'b0);
        void'(send_write(line, 6'd1, 0));
        void'(send_read(line, 6'd1, gap));
        void'(send_read(line, 6'd0, 0));
        wait_quiet();
      end

      // A second write to the line at every distance behind a write, by the
      // same key and by another, then reads by both keys
      for (int gap = 0; gap <= 40; gap++) begin
        for (int other = 0; other < 2; other++) begin
          line = group_address(fresh_group(-1), 2'(gap % 4));
          single(line, 6'd0, 1'b0);
          void'(send_write(line, 6'd1, 0));
          void'(send_write(line, 6'(1 + other), gap));
          void'(send_read(line, 6'd2, 0));
          void'(send_read(line, 6'd1, 0));
          wait_quiet();
        end
      end

      // Write rule cases one at a time: an unowned line, the owner's key and
      // another key
      line = group_address(fresh_group(-1), 2'd3);
      single(line, 6'd1, 1'b1);
      single(line, 6'd1, 1'b1);
      single(line, 6'd2, 1'b1);
      single(line, 6'd1, 1'b0);
      single(line, 6'd2, 1'b0);

      // Mixed back-to-back sequence on one line
      line = group_address(fresh_group(-1), 2'd2);
      for (int n = 0; n < 3; n++) begin
        void'(send_read(line, 6'd0, 0));
        void'(send_write(line, 6'd1, 0));
        void'(send_read(line, 6'd1, 0));
        void'(send_write(line, 6'd2, 0));
        void'(send_read(line, 6'd2, 0));
        void'(send_read(line, 6'd1, 0));
      end
      wait_quiet();

      // Younger writes hit both ways of a set while an older read misses
      for (int round = 0; round < 3; round++) begin
        bank = random_below(8);
        learn_victim(bank);
        resident[0] = fresh_group(bank);
        set = int'(resident[0][10:3]);
        resident[1] = make_group(bank, set, random_tag());
        missing     = make_group(bank, set, random_tag());
        preload_tag_word(missing, owners_word(6'd0, 6'd0, 6'd50, 6'd0));
        single(group_address(resident[0], 2'd0), 6'd1, 1'b1);
        single(group_address(resident[1], 2'd0), 6'd2, 1'b1);
        void'(send_read(group_address(missing, 2'd0), 6'd0, 0));
        void'(send_write(group_address(resident[0], 2'd1), 6'd3, 0));
        void'(send_write(group_address(resident[1], 2'd1), 6'd4, 0));
        void'(send_read(group_address(resident[0], 2'd1), 6'd3, 0));
        void'(send_read(group_address(resident[1], 2'd1), 6'd4, 0));
        void'(send_write(group_address(resident[0], 2'd0), 6'd1, 0));
        wait_quiet();
      end
    endtask

    // --------------------------------------------------------------------------
    // Backpressure on every channel
    // --------------------------------------------------------------------------

    static task test_backpressure();
      logic [39:0] groups [$];
      memory_latency_max = 300;
      start_engine(5);
      build_pool(traffic_pool, 20, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4};
      traffic_stop = 1'b0;

      // Every ready random
      fab_rsp_ready_percent = 50;
      mc_req_ready_percent  = 50;
      tf_req_ready_percent  = 40;
      fork
        random_traffic(traffic_settings(500, 50, 1));
        random_ring_activity(30);
      join
      wait_quiet();

      // Read data returned back to back while writes hold the crypto slots
      fab_rsp_ready_percent = 100;
      mc_req_ready_percent  = 100;
      tf_req_ready_percent  = 100;
      memory_latency_fixed  = 6;
      for (int i = 0; i < 16; i++)
        groups.push_back(traffic_pool[i]);
      for (int round = 0; round < 2; round++) begin
        for (int n = 0; n < 120; n++) begin
          logic [47:0] address;
          address = group_address(groups[n % 16], 2'((n / 16) % 4));
          if (n % 4 == 3)
            void'(send_write(address, model_owner(address), 0));
          else
            void'(send_read(address, model_owner(address), 0));
        end
        if (round == 1)
          fab_rsp_ready_percent = 20;
        wait_quiet();
      end

      // Stalled responses fill the return buffer
      fab_rsp_ready_percent = 10;
      for (int n = 0; n < 64; n++) begin
        logic [47:0] address;
        address = group_address(groups[n % 16], 2'(n % 4));
        void'(send_read(address, model_owner(address), 0));
      end
      wait_quiet();
      memory_latency_fixed  = 0;
      fab_rsp_ready_percent = 100;
    endtask

    // --------------------------------------------------------------------------
    // Register ring
    // --------------------------------------------------------------------------

    static task test_ring();
      ring_operation operations [$];
      logic [31:0]   mask;
      logic [31:0]   value;
      logic [7:0]    station_holes [5];
      logic [7:0]    top_holes     [4];
      station_holes = '{8'h02, 8'h03, 8'h08, 8'h40, 8'hFF};
      top_holes     = '{8'h06, 8'h07, 8'h10, 8'hFF};

      start_engine(3);

      // Four requests on consecutive ring cycles
      for (int round = 0; round < 4; round++) begin
        ring_gap_max = 0;
        value = retired_bits(0, mask);
        operations.push_back(ring_post_read(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF));
        operations.push_back(ring_post_read(TARGET_TOP, TOP_KEYS_RETIRED_LO, value, mask));
        operations.push_back(ring_post_read(4'd7, STATION_STATUS, 32'h0, 32'hFFFF_FFFF));
        operations.push_back(ring_post_read(4'd4, STATION_KEY_WORD0 + 8'd3, staged_words[4][3],
                                            32'hFFFF_FFFF));
        if (round >= 2)
          ring_out_ready_percent = 40;
        foreach (operations[i])
          ring_wait(operations[i]);
        operations.delete();
        ring_out_ready_percent = 100;
      end

      // Flits for other engines pass through, mixed with own requests
      ring_gap_max = 2;
      ring_out_ready_percent = 60;
      for (int n = 0; n < 40; n++) begin
        if (random_below(3) == 0)
          operations.push_back(ring_post_read(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF));
        else
          ring_post_forward(random_below(2) == 1);
      end
      foreach (operations[i])
        ring_wait(operations[i]);
      operations.delete();
      while (ring_queue.size() != 0 || expected_forwards.size() != 0)
        @(posedge clk);
      ring_out_ready_percent = 100;

      // Broadcast staging, read back from every station
      stage_key(random_key());
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 4; i++)
          operations.push_back(ring_post_read(4'(p), STATION_KEY_WORD0 + 8'(i), staged_words[p][i],
                                              32'hFFFF_FFFF));
      foreach (operations[i])
        ring_wait(operations[i]);
      operations.delete();
      ring_write(4'd5, STATION_KEY_WORD0 + 8'd2, 32'h1234_5678, EXPECT_OK);
      staged_words[5][2] = 32'h1234_5678;
      ring_read_check(4'd5, STATION_KEY_WORD0 + 8'd2, 32'h1234_5678, 32'hFFFF_FFFF);
      ring_read_check(4'd4, STATION_KEY_WORD0 + 8'd2, staged_words[4][2], 32'hFFFF_FFFF);
      ring_read_check(4'd2, STATION_KEY_LOAD, 32'h0, 32'hFFFF_FFFF);

      // Refused and unknown accesses
      begin
        ring_operation refused;
        refused = ring_post(1'b0, TARGET_BROADCAST, STATION_STATUS, '0, EXPECT_ERROR);
        ring_wait(refused);
      end
      for (int t = 9; t < 15; t++) begin
        ring_write(4'(t), 8'h00, 32'h1, EXPECT_ERROR);
        begin
          ring_operation refused;
          refused = ring_post(1'b0, 4'(t), 8'h00, '0, EXPECT_ERROR);
          ring_wait(refused);
        end
      end
      foreach (station_holes[i]) begin
        ring_operation refused;
        refused = ring_post(1'b0, 4'(random_below(8)), station_holes[i], '0, EXPECT_ERROR);
        ring_wait(refused);
        ring_write(4'(random_below(8)), station_holes[i], 32'h5, EXPECT_ERROR);
      end
      foreach (top_holes[i]) begin
        ring_operation refused;
        refused = ring_post(1'b0, TARGET_TOP, top_holes[i], '0, EXPECT_ERROR);
        ring_wait(refused);
      end
      ring_write(TARGET_TOP, TOP_ID, 32'h0, EXPECT_ERROR);
      ring_write(TARGET_TOP, TOP_KEYS_RETIRED_LO, 32'h0, EXPECT_ERROR);
      ring_write(TARGET_TOP, TOP_KEYS_RETIRED_HI, 32'h0, EXPECT_ERROR);
      ring_read_check(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF);

      // Key state refusals
      stage_key(random_key());
      ring_write(TARGET_BROADCAST, STATION_KEY_LOAD, 32'd1, EXPECT_ERROR);
      ring_write(4'd3, STATION_KEY_LOAD, 32'd1, EXPECT_ERROR);
      ring_write(TARGET_TOP, TOP_ACTIVATE, 32'd2, EXPECT_ERROR);
      check_key_registers();
      start_retire(6'd2);
      ring_write(TARGET_TOP, TOP_RETIRE, 32'd1, EXPECT_ERROR);
      ring_write(TARGET_TOP, TOP_ACTIVATE, 32'd20, EXPECT_ERROR);
      finish_retire();
      check_key_registers();
      ring_write(TARGET_TOP, TOP_ACTIVATE, 32'd20, EXPECT_OK);
      key_state[20] = KEY_ACTIVE;
      check_key_registers();
      ring_write(TARGET_TOP, TOP_ACTIVATE, 32'd20, EXPECT_ERROR);
      load_key(6'd2, random_key());
      activate_key(6'd2);
      check_key_registers();
      single(group_address(fresh_group(-1), 2'd0), 6'd2, 1'b1);

      // Status write of zero clears nothing
      ring_write(4'd6, STATION_STATUS, 32'h0, EXPECT_OK);
      check_status_registers();
    endtask

    // --------------------------------------------------------------------------
    // Core reset alone
    // --------------------------------------------------------------------------

    static task core_reset_in_traffic(int low_cycles);
      ring_operation operations [$];
      fork
        random_traffic(traffic_settings(400, 60, 1));
        begin
          wait_cycles(random_range(600, 900));
          for (int n = 0; n < 4000 && memory_returns.size() + fetch_returns.size() < 2; n++)
            @(posedge clk);
          operations.push_back(ring_post_read(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF));
          operations.push_back(ring_post_read(4'd6, STATION_KEY_WORD0, staged_words[6][0], 32'hFFFF_FFFF));
          operations.push_back(ring_post_read(4'd4, STATION_STATUS, 32'h0, 32'hFFFF_FFFF));
          wait_ring_cycles(random_range(0, 2));
          #(random64() % 5000 * 0.001);
          traffic_stop = 1'b1;
          core_reset_pulse(low_cycles);
        end
      join

      // An access presented in the first cycle after the reset ends
      @(negedge clk);
      void'(send_write(group_address(traffic_pool[0], 2'd0), 6'd1, 0));
      void'(send_read(group_address(traffic_pool[0], 2'd0), 6'd1, 0));

      // Ring accesses inside the drain window
      wait_cycles(200);
      foreach (operations[i])
        ring_wait(operations[i]);
      for (int n = 0; n < 3; n++) begin
        ring_operation refused;
        refused = ring_post(1'b0, TARGET_TOP, TOP_ID, '0, EXPECT_ERROR);
        ring_wait(refused);
        refused = ring_post(1'b1, TARGET_TOP, TOP_ACTIVATE, 32'd1, EXPECT_ERROR);
        ring_wait(refused);
      end
      wait_quiet();
      if (drain_ready_cycles < DRAIN_CYCLES + 1)
        fail($sformatf("fab_req_ready rose %0d cycles after the core reset", drain_ready_cycles));
      $display("fab_req_ready rose %0d cycles after the core reset ended", drain_ready_cycles);

      restart_keys(4);
      check_key_registers();
      check_status_registers();
      check_fetch_errors();
      for (int n = 0; n < 8; n++) begin
        logic [47:0] address;
        address = group_address(traffic_pool[random_below(traffic_pool.size())], 2'(random_below(4)));
        void'(send_read(address, model_owner(address), 0));
        void'(send_write(address, 6'(random_range(1, 3)), 0));
      end
      wait_quiet();
      traffic_stop = 1'b0;
    endtask

    // Writes held behind a read at mc_req pin both ways of a set in each of
    // three banks when the core reset comes, all six in one bank if the
    // banks repeat. After it every fill in those sets needs a victim.
    static task pins_across_reset(int banks [3]);
      logic [47:0] plug;
      logic [39:0] resident [3][2];

      plug = group_address(fresh_group(-1), 2'd0);
      single(plug, 6'd1, 1'b1);
      foreach (banks[b]) begin
        resident[b][0] = fresh_group(banks[b]);
        resident[b][1] = make_group(banks[b], int'(resident[b][0][10:3]), random_tag());
        single(group_address(resident[b][0], 2'd0), 6'd1, 1'b1);
        single(group_address(resident[b][1], 2'd0), 6'd2, 1'b1);
      end

      // Both ways pinned when the reset comes
      mc_req_ready_percent = 0;
      void'(send_read(plug, 6'd1, 0));
      foreach (banks[b]) begin
        void'(send_write(group_address(resident[b][0], 2'd1), 6'd3, 0));
        void'(send_write(group_address(resident[b][1], 2'd1), 6'd1, 0));
      end
      while (fabric_queue.size() != 0)
        @(posedge clk);
      wait_cycles(60);
      core_reset_pulse(CORE_RESET_CYCLES);
      mc_req_ready_percent = 100;
      restart_keys(4);

      // Three more groups in each set, within a bounded time
      foreach (banks[b]) begin
        single(group_address(resident[b][0], 2'd2), 6'd1, 1'b1);
        single(group_address(resident[b][1], 2'd2), 6'd2, 1'b1);
        for (int n = 0; n < 3; n++) begin
          logic [39:0] newcomer;
          newcomer = make_group(banks[b], int'(resident[b][0][10:3]), random_tag());
          void'(send_read(group_address(newcomer, 2'd0), 6'd0, 0));
          wait_responses(3000, $sformatf("fill in bank %0d after the core reset", banks[b]));
        end
        single(group_address(resident[b][0], 2'd1), 6'd0, 1'b0);
        single(group_address(resident[b][1], 2'd2), 6'd2, 1'b0);
      end
    endtask

    static task test_core_reset();
      memory_latency_max = 600;
      start_engine(4);
      build_pool(traffic_pool, 20, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2, 6'd3};
      traffic_stop = 1'b0;

      // Reads outstanding at the controller
      memory_latency_fixed = 300;
      fetch_latency_fixed  = 20;
      core_reset_in_traffic(40);

      // Tag fetches outstanding
      memory_latency_fixed = 20;
      fetch_latency_fixed  = 500;
      core_reset_in_traffic(CORE_RESET_CYCLES);
      memory_latency_fixed = 0;
      fetch_latency_fixed  = 0;

      // Pins do not outlive the reset
      pins_across_reset('{5, 0, 6});
      pins_across_reset('{5, 5, 5});
    endtask

    // --------------------------------------------------------------------------
    // Ring reset alone
    // --------------------------------------------------------------------------

    static task test_ring_reset();
      ring_operation operation;
      logic [39:0]   group;

      memory_latency_max = 200;
      start_engine(4);
      build_pool(traffic_pool, 16, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2};
      traffic_stop = 1'b0;

      fork
        random_traffic(traffic_settings(700, 50, 3));
        begin
          // Register reads cut by a ring reset at each distance
          for (int delay = 0; delay < 10; delay++) begin
            operation = ring_post_read(4'(4 + delay % 4), STATION_KEY_WORD0, 32'h0, 32'h0);
            ring_post_forward(delay % 2 == 1);
            wait_ring_cycles(delay);
            #(random64() % 5000 * 0.001);
            ring_reset_pulse(RING_RESET_CYCLES + random_below(3));
            operation = ring_post_read(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF);
            ring_wait(operation);
            ring_read_check(4'd2, STATION_STATUS, 32'h0, 32'hFFFF_FFFF);
          end
        end
      join
      traffic_stop = 1'b0;
      wait_quiet();

      // Ring reset during a retirement walk
      group = fresh_group(-1);
      single(group_address(group, 2'd0), 6'd3, 1'b1);
      single(group_address(group, 2'd1), 6'd1, 1'b1);
      start_retire(6'd3);
      wait_cycles(random_range(20, 200));
      ring_reset_pulse(RING_RESET_CYCLES);
      operation = ring_post(1'b0, TARGET_TOP, TOP_RETIRE, '0, EXPECT_OK);
      ring_wait(operation);
      if (operation.read_data[5:0] !== 6'd3)
        fail($sformatf("RETIRE reads key %0d after the ring reset", operation.read_data[5:0]));
      finish_retire();
      check_key_registers();
      single(group_address(group, 2'd1), 6'd1, 1'b0);
      single(group_address(group, 2'd0), 6'd3, 1'b0);

      // Ring reset during a broadcast key load, which is then repeated
      fork
        begin
          stage_key(random_key());
          operation = ring_post(1'b1, TARGET_BROADCAST, STATION_KEY_LOAD, 32'd3, EXPECT_EITHER);
          wait_ring_cycles(2);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      load_key(6'd3, random_key());
      activate_key(6'd3);
      single(group_address(group, 2'd0), 6'd3, 1'b1);
      single(group_address(group, 2'd0), 6'd3, 1'b0);
      check_key_registers();
    endtask

    // --------------------------------------------------------------------------
    // Ring reset behind a key load held in a station
    // --------------------------------------------------------------------------

    // A broadcast KEY_LOAD of key 2 enters the inner ring while a read of key 1
    // is armed for its beat, and the ring reset comes d ring_clk cycles after
    // its transfer on ring_in. The request presented in the first ring_clk
    // cycle after the reset is a register read or a broadcast KEY_LOAD.
    static task flit_trial(int delay, bit load_follows, int latency, bit held,
                           logic [47:0] armed_line, int partition, logic [5:0] new_key);
      ring_operation follow;
      logic [127:0]  staged;
      logic [39:0]   group;
      int            waited;
      int            limit;
      string         what;

      what = load_follows ? $sformatf("KEY_LOAD of key %0d", new_key)
                          : $sformatf("read of KEY_WORD0 of partition %0d", partition);
      if (held)
        $display("ring reset flit: d %0d, %s, read held %0d cycles", delay, what, latency);
      else
        $display("ring reset flit: d %0d, %s, read answered in %0d cycles", delay, what, latency);

      // Staged key and the armed read
      staged = random_key();
      stage_key(staged);
      if (held)
        hold_next_read = latency;
      else
        memory_latency_fixed = latency;
      void'(send_read(armed_line, 6'd1, 0));
      while (memory_returns.size() == 0)
        @(posedge clk);

      // KEY_LOAD into the inner ring, then the ring reset
      void'(ring_post(1'b1, TARGET_BROADCAST, STATION_KEY_LOAD, 32'd2, EXPECT_EITHER));
      while (ring_queue.size() != 0)
        @(posedge ring_clk);
      repeat (delay)
        @(posedge ring_clk);
      #(1.0);
      ring_reset_pulse(RING_RESET_CYCLES);

      // Request in the first ring_clk cycle after the reset
      if (load_follows)
        follow = ring_post(1'b1, TARGET_BROADCAST, STATION_KEY_LOAD, {26'b0, new_key}, EXPECT_OK);
      else
        follow = ring_post_read(4'(partition), STATION_KEY_WORD0, staged_words[partition][0],
                                32'hFFFF_FFFF);
      for (waited = 0; waited < RING_RESET_SETTLE + 1 && ring_queue.size() != 0; waited++)
        @(posedge ring_clk);
      if (ring_queue.size() != 0)
        fail($sformatf("%s not taken on ring_in in the first ring_clk cycle after the ring reset",
                       what));

      // The answer can wait for the held beat and then for the old KEY_LOAD in
      // every station, so it is given the read's latency and one controller
      // round trip of 2,048 cycles.
      limit = latency + 2048;
      ring_wait_within(follow, limit, $sformatf("%s after a ring reset at d %0d", what, delay));

      // Each key RAM is written only in a cycle without a key read, so no
      // KEY_LOAD can finish while the armed read still waits for its beat.
      if (load_follows && memory_returns.size() != 0)
        fail($sformatf("%s answered while the read armed before the ring reset still waited for its beat",
                       what));

      // Lines of the new key in both groups, written and read back
      if (load_follows) begin
        key_value[new_key] = staged;
        activate_key(new_key);
        group = fresh_group(-1);
        for (int field = 0; field < 4; field++)
          single(group_address(group, 2'(field)), new_key, 1'b1);
        for (int field = 0; field < 4; field++)
          single(group_address(group, 2'(field)), new_key, 1'b0);
      end
      wait_quiet();
    endtask

    static task test_ring_reset_flit();
      logic [39:0] groups [$];
      int          delays [13];
      int          trial;
      int          reads;
      logic [5:0]  new_key;

      delays = '{0, 1, 2, 3, 4, 6, 9, 13, 18, 24, 30, 35, 40};
      memory_latency_max = 150;
      ring_gap_max       = 0;
      start_engine(2);
      own_lines(groups, 2, 6'd1);

      // Both follow-ups at every d, with the armed read answered within 150
      // cycles or held for 600 to 1,800. Up to d of 4 each follow-up takes
      // both, and the answered read takes the full 150 cycles.
      trial   = 0;
      reads   = 0;
      new_key = 6'd3;
      foreach (delays[i])
        for (int follow = 0; follow < 2; follow++)
          for (int variant = 0; variant < (delays[i] <= 4 ? 2 : 1); variant++) begin
            bit held;
            int latency;
            held = (i + follow + variant) % 2 == 1;
            if (held)
              latency = random_range(600, 1800);
            else if (delays[i] <= 4)
              latency = 150;
            else
              latency = random_range(4, 150);
            flit_trial(delays[i], follow == 1, latency, held,
                       group_address(groups[trial % 2], 2'((trial / 2) % 4)),
                       reads % 2 == 0 ? 4 : 0, new_key);
            if (follow == 1)
              new_key++;
            else
              reads++;
            trial++;
          end
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Resets at minimum length across the crossing
    // --------------------------------------------------------------------------

    static task engine_works();
      logic [47:0] address;
      address = group_address(traffic_pool[random_below(traffic_pool.size())], 2'(random_below(4)));
      void'(send_write(address, 6'd1, 0));
      void'(send_read(address, 6'd1, 0));
      wait_quiet();
      ring_read_check(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF);
    endtask

    static task sweep_one(int kind, real offset_ns);
      ring_operation operation;
      case (kind)
        0:       $display("reset sweep: ring reset %.3f ns into a ring transfer", offset_ns);
        1:       $display("reset sweep: core reset %.3f ns into a ring transfer", offset_ns);
        default: $display("reset sweep: both resets %.3f ns into a ring transfer", offset_ns);
      endcase
      fork
        random_traffic(traffic_settings(60, 50, 2));
        begin
          wait_cycles(random_range(40, 120));
          operation = ring_post_read(4'd7, STATION_KEY_WORD0 + 8'd1, staged_words[7][1], 32'h0);
          while (!ring_in_valid)
            @(posedge clk);
          #(offset_ns);
          traffic_stop = (kind != 0);
          case (kind)
            0: ring_reset_pulse(RING_RESET_CYCLES);
            1: core_reset_pulse(CORE_RESET_CYCLES);
            default: fork
              ring_reset_pulse(RING_RESET_CYCLES);
              core_reset_pulse(CORE_RESET_CYCLES);
            join
          endcase
        end
      join
      traffic_stop = 1'b0;
      if (kind != 0) begin
        wait_quiet();
        restart_keys(2);
      end
      else
        wait_quiet();
      engine_works();
    endtask

    static task test_reset_sweep();
      memory_latency_max = 120;
      start_engine(2);
      build_pool(traffic_pool, 16, 2);
      traffic_keys = '{6'd0, 6'd1};
      traffic_stop = 1'b0;
      for (int step = 0; step < 24; step++)
        sweep_one(0, real'(step) * 1.37);
      for (int step = 0; step < 6; step++)
        sweep_one(1, real'(step) * 6.1);
      for (int step = 0; step < 6; step++)
        sweep_one(2, real'(step) * 6.1 + 0.7);
    endtask

    // --------------------------------------------------------------------------
    // Mixed random traffic
    // --------------------------------------------------------------------------

    static task test_random();
      memory_latency_max = 400;
      start_engine(8);
      build_pool(traffic_pool, 24, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7};
      traffic_stop = 1'b0;
      fab_rsp_ready_percent  = 80;
      mc_req_ready_percent   = 80;
      tf_req_ready_percent   = 70;
      ring_out_ready_percent = 80;
      fork
        random_traffic(traffic_settings(2400, 55, 3));
        random_ring_activity(60);
        begin
          wait_cycles(3000);
          retire_key(6'(random_range(1, 7)));
          load_key(last_retire_key, random_key());
          activate_key(last_retire_key);
        end
      join
      wait_quiet();
      check_key_registers();
      check_status_registers();
      check_fetch_errors();
    endtask

    // --------------------------------------------------------------------------
    // Response and read queue depth
    // --------------------------------------------------------------------------

    static task own_lines(ref logic [39:0] groups [$], input int count, input logic [5:0] key);
      for (int i = 0; i < count; i++)
        groups.push_back(fresh_group(i % 8));
      for (int line = 0; line < 4 * count; line++)
        void'(send_write(group_address(groups[line / 4], 2'(line % 4)), key, 0));
      wait_quiet();
    endtask

    static task test_queue_depth();
      logic [39:0] groups [$];
      longint      start_reads;
      longint      start_beats;
      longint      issued;
      int          latency;

      latency = 1500;
      void'($value$plusargs("memory_latency=%d", latency));
      memory_latency_fixed = 30;
      start_engine(3);
      own_lines(groups, 16, 6'd1);

      // Reads held at the controller
      memory_latency_fixed = latency;
      most_open   = 0;
      start_reads = memory_read_transfers;
      start_beats = memory_beats;
      for (int n = 0; n < 64; n++)
        void'(send_read(group_address(groups[n / 4], 2'(n % 4)), 6'd1, 0));
      while (memory_beats == start_beats)
        @(posedge clk);
      issued = memory_read_transfers - start_reads;
      $display("reads on mc_req before the first beat: %0d", issued);
      $display("requests open before the first beat: %0d", most_open);
      if (issued > 32)
        fail($sformatf("%0d reads waited for their beat at once", issued));
      if (most_open > 49)
        fail($sformatf("%0d requests open at once", most_open));
      wait_quiet();

      // Writes with fab_rsp held
      memory_latency_fixed  = 30;
      fab_rsp_ready_percent = 0;
      most_open             = 0;
      for (int n = 0; n < 64; n++)
        void'(send_write(group_address(groups[n / 4], 2'(n % 4)), 6'd1, 0));
      wait_cycles(2000);
      $display("writes open with fab_rsp held: %0d", most_open);
      if (most_open > 49)
        fail($sformatf("%0d requests open at once", most_open));
      fab_rsp_ready_percent = 100;
      wait_quiet();

      // Reads with fab_rsp held
      fab_rsp_ready_percent = 0;
      most_open             = 0;
      start_reads           = memory_read_transfers;
      for (int n = 0; n < 64; n++)
        void'(send_read(group_address(groups[n / 4], 2'(n % 4)), 6'd1, 0));
      wait_cycles(2000);
      $display("reads open with fab_rsp held: %0d, %0d on mc_req", most_open,
               memory_read_transfers - start_reads);
      if (most_open > 49)
        fail($sformatf("%0d requests open at once", most_open));
      fab_rsp_ready_percent = 100;
      wait_quiet();
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Retirement while reads of the key wait behind a held fab_rsp
    // --------------------------------------------------------------------------

    static task test_retire_held();
      logic [39:0] early [8];
      logic [39:0] groups [$];
      logic [31:0] value;
      longint      start_reads;
      longint      held_until;
      int          hold;
      int          reads;

      hold  = 20000;
      reads = 12;
      void'($value$plusargs("retire_hold=%d", hold));
      void'($value$plusargs("retire_reads=%d", reads));
      memory_latency_fixed = 40;
      start_engine(3);

      // Dirty entries of key 2 in set 0 of every bank, met first by the walk
      for (int bank = 0; bank < 8; bank++) begin
        early[bank] = make_group(bank, 0, random_tag());
        used_sets[bank][0] = 1'b1;
        single(group_address(early[bank], 2'd1), 6'd2, 1'b1);
      end
      own_lines(groups, 4, 6'd2);

      // Reads of key 2 whose responses cannot leave
      fab_rsp_ready_percent = 0;
      start_reads           = memory_read_transfers;
      for (int n = 0; n < reads; n++)
        void'(send_read(group_address(groups[n / 4], 2'(n % 4)), 6'd2, 0));
      while (fabric_queue.size() != 0)
        @(posedge clk);
      wait_cycles(300);
      $display("%0d reads of key 2 on mc_req, %0d beats waiting at the controller",
               memory_read_transfers - start_reads, memory_returns.size());

      start_retire(6'd2);
      $display("RETIRE of key 2 answered at cycle %0d with %0d requests unanswered",
               core_cycle, outstanding.size());
      held_until = core_cycle + hold;
      while (core_cycle < held_until) begin
        ring_read(TARGET_TOP, TOP_RETIRE, value);
        if (!value[8]) begin
          fail($sformatf("RETIRE busy cleared at cycle %0d with %0d older requests unanswered",
                         core_cycle, outstanding.size()));
          break;
        end
        wait_cycles(500);
      end
      fab_rsp_ready_percent = 100;
      finish_retire();
      wait_quiet();
    endtask

    // --------------------------------------------------------------------------
    // Controller that takes no request while read data waits
    // --------------------------------------------------------------------------

    static task test_holding_controller();
      logic [39:0] groups [$];
      memory_latency_max = 200;
      start_engine(4);
      build_pool(traffic_pool, 16, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2, 6'd3};
      traffic_stop = 1'b0;
      hold_requests_while_data = 1'b1;
      random_traffic(traffic_settings(600, 50, 0));
      wait_quiet();

      // Writes between reads fill the line buffer while a read is out
      own_lines(groups, 8, 6'd1);
      memory_latency_fixed = 60;
      for (int round = 0; round < 20; round++)
        for (int n = 0; n < 8; n++)
          void'(send(group_address(groups[(round + n) % 8], 2'(n % 4)), 6'd1, n != 0, random_line(), 0));
      wait_quiet();
      hold_requests_while_data = 1'b0;
      memory_latency_fixed     = 0;
    endtask

    // --------------------------------------------------------------------------
    // One read/write mix at a fixed controller latency
    // --------------------------------------------------------------------------

    static task test_mix();
      logic [39:0] groups [$];
      logic [5:0]  line_owner [256];
      longint      accepted_at [$];
      longint      start_count;
      int          total;
      int          line;
      int          percent;
      int          run_reads;
      int          run_writes;
      real         cycles_per_line;
      int          reread;
      int          used_lines [$];

      reread     = 0;
      percent    = 75;
      total      = 640;
      run_reads  = 0;
      run_writes = 0;
      void'($value$plusargs("run_reads=%d", run_reads));
      void'($value$plusargs("run_writes=%d", run_writes));
      void'($value$plusargs("fab_rsp_percent=%d", fab_rsp_ready_percent));
      hold_requests_while_data = $test$plusargs("hold_mc");
      void'($value$plusargs("read_percent=%d", percent));
      void'($value$plusargs("lines=%d", total));
      memory_latency_fixed = 30;
      fetch_latency_fixed  = 30;
      void'($value$plusargs("memory_latency=%d", memory_latency_fixed));
      start_engine(5);
      // +latency_low=A +latency_high=B gives each read a latency drawn from A to B
      void'($value$plusargs("latency_low=%d", latency_low));
      void'($value$plusargs("latency_high=%d", latency_high));
      void'($value$plusargs("latency_max=%d", memory_latency_max));
      // +tail_percent=P +tail_latency=T gives P% of the reads latency T
      void'($value$plusargs("tail_percent=%d", tail_percent));
      void'($value$plusargs("tail_latency=%d", tail_latency));
      for (int i = 0; i < 64; i++)
        groups.push_back(fresh_group(i % 8));
      for (int l = 0; l < 256; l++) begin
        line_owner[l] = 6'(1 + l % 4);
        void'(send_write(group_address(groups[l / 4], 2'(l % 4)), line_owner[l], 0));
      end
      wait_quiet();

      start_count = accepted_count;
      line        = random_below(256);
      void'($value$plusargs("reread=%d", reread));
      for (int n = 0; n < total; n++) begin
        logic [47:0] address;
        bit          read;
        line    = (line + 37) % 256;
        read    = run_reads + run_writes > 0 ? (n % (run_reads + run_writes)) < run_reads : chance(percent);
        // +reread=D reads the line of the request D places earlier
        if ((read || $test$plusargs("reread_all")) && reread > 0 && n >= reread)
          line = used_lines[n - reread];
        used_lines.push_back(line);
        address = group_address(groups[line / 4], 2'(line % 4));
        if (read)
          void'(send_read(address, line_owner[line], 0));
        else
          void'(send_write(address, line_owner[line], 0));
      end
      while (accepted_count < start_count + total) begin
        longint previous;
        previous = accepted_count;
        @(posedge clk);
        if (accepted_count != previous)
          accepted_at.push_back(core_cycle);
      end
      cycles_per_line = real'(accepted_at[total - 33] - accepted_at[64]) / real'(total - 97);
      $display("mix %0d%% reads (runs %0d/%0d) at latency %0d: %.3f cycles per line", percent,
               run_reads, run_writes, memory_latency_fixed, cycles_per_line);
      if (cycles_per_line > 6.0)
        fail($sformatf("%.3f cycles per line, above the required 6.0", cycles_per_line));
      wait_quiet();
    endtask

    // --------------------------------------------------------------------------
    // Resets with the read and response queues full
    // --------------------------------------------------------------------------

    static task fill_queues(ref logic [39:0] groups [$], input int latency, input bit hold_responses);
      longint start_reads;
      memory_latency_fixed = latency;
      if (hold_responses)
        fab_rsp_ready_percent = 0;
      start_reads = memory_read_transfers;
      for (int n = 0; n < 60; n++)
        void'(send(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, n % 7 == 6, random_line(), 0));
      while (memory_read_transfers - start_reads < 30)
        @(posedge clk);
      wait_cycles(random_range(20, 200));
      $display("%0d reads on mc_req, %0d requests open, %0d beats owed at the reset",
               memory_read_transfers - start_reads, outstanding.size(), memory_returns.size());
    endtask

    static task test_reset_queued();
      logic [39:0] groups [$];
      memory_latency_fixed = 30;
      start_engine(3);
      own_lines(groups, 16, 6'd1);

      // Core reset with reads waiting at the controller
      traffic_stop = 1'b1;
      fill_queues(groups, 1500, 1'b0);
      #(random64() % 900 * 0.001);
      core_reset_pulse(CORE_RESET_CYCLES);
      fab_rsp_ready_percent = 100;
      @(negedge clk);
      memory_latency_fixed = 30;
      restart_keys(3);
      groups.delete();
      own_lines(groups, 16, 6'd1);
      for (int n = 0; n < 40; n++)
        void'(send(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, n % 5 == 4, random_line(), 0));
      wait_quiet();

      // Core reset with fab_rsp held and both queues full
      fill_queues(groups, 400, 1'b1);
      wait_cycles(500);
      core_reset_pulse(CORE_RESET_CYCLES);
      fab_rsp_ready_percent = 100;
      memory_latency_fixed  = 30;
      restart_keys(3);
      groups.delete();
      own_lines(groups, 16, 6'd1);

      // Ring reset with reads waiting, then traffic goes on
      fill_queues(groups, 600, 1'b0);
      ring_reset_pulse(RING_RESET_CYCLES);
      wait_quiet();
      for (int n = 0; n < 40; n++)
        void'(send(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, n % 3 == 2, random_line(), 0));
      wait_quiet();
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // A fill in a set pinned by writes that wait behind a full read queue
    // --------------------------------------------------------------------------

    static task test_pinned_behind_reads();
      logic [39:0] groups [$];
      logic [39:0] resident [2];
      logic [39:0] missing;
      int          bank;
      int          set;
      int          latency;

      latency = 1500;
      void'($value$plusargs("memory_latency=%d", latency));
      memory_latency_fixed = 30;
      start_engine(5);
      own_lines(groups, 12, 6'd1);

      for (int round = 0; round < 4; round++) begin
        bank        = random_below(8);
        resident[0] = fresh_group(bank);
        set         = int'(resident[0][10:3]);
        resident[1] = make_group(bank, set, random_tag());
        missing     = make_group(bank, set, random_tag());
        single(group_address(resident[0], 2'd0), 6'd1, 1'b1);
        single(group_address(resident[1], 2'd0), 6'd2, 1'b1);

        memory_latency_fixed = latency;
        for (int n = 0; n < 36; n++)
          void'(send_read(group_address(groups[n % 12], 2'(n / 12 % 4)), 6'd1, 0));
        void'(send_write(group_address(resident[0], 2'd1), 6'd3, 0));
        void'(send_write(group_address(resident[1], 2'd1), 6'd4, 0));
        void'(send_read(group_address(missing, 2'd0), 6'd0, 0));
        for (int n = 0; n < 5; n++)
          void'(send_write(group_address(groups[n], 2'(n % 4)), 6'd1, 0));
        wait_quiet();
        memory_latency_fixed = 30;
        single(group_address(missing, 2'd0), 6'd0, 1'b0);
      end
    endtask

    // --------------------------------------------------------------------------
    // Writes to lines whose reads wait at the controller
    // --------------------------------------------------------------------------

    static task test_read_then_write();
      logic [39:0] groups [$];
      logic [47:0] line;
      memory_latency_fixed = 30;
      start_engine(4);
      own_lines(groups, 12, 6'd1);
      memory_latency_fixed = 700;
      void'($value$plusargs("memory_latency=%d", memory_latency_fixed));

      // A full read queue ahead, then reads and writes meeting on one line
      for (int round = 0; round < 4; round++) begin
        for (int n = 0; n < 34; n++)
          void'(send_read(group_address(groups[n % 8], 2'(n / 8 % 4)), 6'd1, 0));
        line = group_address(groups[8 + round], 2'(round));
        void'(send_read(line, 6'd1, 0));
        void'(send_write(line, 6'd1, 0));
        void'(send_read(line, 6'd1, 0));
        void'(send_write(line, 6'd2, 0));
        void'(send_read(line, 6'd1, 0));
        void'(send_read(line, 6'd2, 0));
        void'(send_write(line, 6'd1, 0));
        void'(send_read(line, 6'd1, 0));
        wait_quiet();
      end
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Reads that end without a beat, then writes behind them
    // --------------------------------------------------------------------------

    static task reads_then_writes(ref logic [39:0] groups [$], input int reads, input logic [5:0] key,
                                  input int writes);
      for (int n = 0; n < reads; n++)
        void'(send_read(group_address(groups[n % 16], 2'(n / 16 % 4)), key, 0));
      for (int n = 0; n < writes; n++)
        void'(send_write(group_address(groups[n % 16], 2'(n / 4 % 4)), 6'd1, 0));
    endtask

    static task test_open_reads();
      logic [39:0] groups [$];
      logic [39:0] broken;
      logic [39:0] missing;
      int          latency;
      latency = 400;
      void'($value$plusargs("memory_latency=%d", latency));
      memory_latency_fixed = 30;
      fetch_latency_fixed  = 30;
      start_engine(3);
      own_lines(groups, 16, 6'd1);
      memory_latency_fixed = latency;

      // Reads refused at acceptance, poisoned reads, and reads whose fetched
      // word is uncorrectable, each far more than 32 before the writes
      for (int round = 0; round < 3; round++) begin
        reads_then_writes(groups, 40, 6'd50, 6);
        wait_quiet();
        $display("open_reads: inactive-key round %0d done at cycle %0d", round, core_cycle);
        reads_then_writes(groups, 40, 6'd2, 6);
        wait_quiet();
        $display("open_reads: poisoned round %0d done at cycle %0d", round, core_cycle);
        broken = fresh_group(-1);
        preload_tag_word(broken, tag_word({6'd1, 6'd1, 6'd1, 6'd1}, random_tag(), 1'b1, 1'b0)
                                 ^ 64'h0000_0100_0000_0010);
        for (int n = 0; n < 36; n++)
          void'(send_read(group_address(broken, 2'(n % 4)), 6'd1, 0));
        for (int n = 0; n < 6; n++)
          void'(send_write(group_address(groups[n], 2'd0), 6'd1, 0));
        wait_quiet();
        $display("open_reads: fetch-error round %0d done at cycle %0d", round, core_cycle);
      end

      // A missing read ahead of reads that hit and are squashed, then writes
      for (int round = 0; round < 3; round++) begin
        missing = fresh_group(-1);
        void'(send_read(group_address(missing, 2'd0), 6'd0, 0));
        reads_then_writes(groups, 36, 6'd1, 6);
        wait_quiet();
        $display("open_reads: squash round %0d done at cycle %0d", round, core_cycle);
      end

      // Mixed: real reads, refused and poisoned reads, writes, in one stream
      for (int round = 0; round < 4; round++) begin
        for (int n = 0; n < 120; n++) begin
          logic [47:0] address;
          int          kind;
          address = group_address(groups[n % 16], 2'(n / 16 % 4));
          kind    = random_below(10);
          if (kind < 5)
            void'(send_read(address, 6'd1, 0));
          else if (kind < 7)
            void'(send_read(address, 6'(random_range(48, 63)), 0));
          else if (kind < 8)
            void'(send_read(address, 6'd2, 0));
          else
            void'(send_write(address, 6'd1, 0));
        end
        wait_quiet();
      end
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Core reset with a write held in the intake behind 33 open reads
    // --------------------------------------------------------------------------

    static task test_reset_intake();
      logic [39:0] groups [$];
      longint      start_reads;
      int          latency;
      latency = 1500;
      void'($value$plusargs("memory_latency=%d", latency));
      memory_latency_fixed = 30;
      start_engine(3);
      own_lines(groups, 16, 6'd1);
      for (int round = 0; round < 4; round++) begin
        memory_latency_fixed = latency;
        start_reads = memory_read_transfers;
        for (int n = 0; n < 34 + round; n++)
          void'(send_read(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, 0));
        void'(send_write(group_address(groups[0], 2'd1), 6'd1, 0));
        void'(send_read(group_address(groups[1], 2'd1), 6'd1, 0));
        while (fabric_queue.size() > 1)
          @(posedge clk);
        wait_cycles(random_range(5, 300));
        $display("reset_intake round %0d: %0d reads on mc_req, %0d open, fab_req_ready %0b", round,
                 memory_read_transfers - start_reads, outstanding.size(), fab_req_ready);
        traffic_stop = 1'b1;
        if ($test$plusargs("ring_only")) begin
          ring_reset_pulse(RING_RESET_CYCLES);
          ring_read_check(TARGET_TOP, TOP_ID, ENGINE_ID, 32'hFFFF_FFFF);
          wait_quiet();
          memory_latency_fixed = 200;
          for (int n = 0; n < 48; n++)
            void'(send(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, n % 3 == 0, random_line(), 0));
          wait_quiet();
          continue;
        end
        if (round % 2 == 0)
          core_reset_pulse(CORE_RESET_CYCLES);
        else
          fork
            core_reset_pulse(CORE_RESET_CYCLES);
            ring_reset_pulse(RING_RESET_CYCLES);
          join
        fabric_queue.delete();
        fabric_presenting = 1'b0;
        memory_latency_fixed = 30;
        restart_keys(3);
        groups.delete();
        own_lines(groups, 16, 6'd1);

        // Writes right after, with reads between them
        memory_latency_fixed = 200;
        for (int n = 0; n < 48; n++)
          void'(send(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, n % 3 == 0, random_line(), 0));
        wait_quiet();
      end
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Retirement with writes held in the intake and lines held by writes
    // --------------------------------------------------------------------------

    static task test_retire_intake();
      logic [39:0] groups [$];
      logic [39:0] others [$];
      int          latency;
      latency = 600;
      void'($value$plusargs("memory_latency=%d", latency));
      memory_latency_fixed = 30;
      start_engine(4);
      own_lines(groups, 16, 6'd2);
      own_lines(others, 8, 6'd1);
      for (int round = 0; round < 2; round++) begin
        memory_latency_fixed = latency;
        for (int n = 0; n < 40; n++)
          void'(send_read(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd2, 0));
        void'(send_write(group_address(others[0], 2'd0), 6'd1, 0));
        while (fabric_queue.size() != 0)
          @(posedge clk);
        wait_cycles(20);
        fork
          begin
            start_retire(6'd2);
          end
          begin
            // Requests after the RETIRE: reads, writes of another key, held writes
            wait_cycles(random_range(0, 40));
            for (int n = 0; n < 30; n++)
              void'(send(group_address(others[n % 8], 2'(n / 8 % 4)), 6'd1, n % 4 != 0, random_line(), 0));
          end
        join
        finish_retire();
        wait_quiet();
        load_key(6'd2, random_key());
        activate_key(6'd2);
        memory_latency_fixed = 30;
        groups.delete();
        own_lines(groups, 16, 6'd2);
      end
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Random traffic at long controller latencies with every ready random
    // --------------------------------------------------------------------------

    static task test_stress();
      traffic_t settings;
      int       phases;
      phases = 6;
      void'($value$plusargs("phases=%d", phases));
      memory_latency_max = 400;
      start_engine(6);
      build_pool(traffic_pool, 24, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5};
      traffic_stop = 1'b0;
      for (int phase = 0; phase < phases; phase++) begin
        settings = traffic_settings(random_range(200, 500), random_range(70, 97), random_below(2));
        settings.queue_limit   = 8;
        settings.owner_percent = random_range(80, 100);
        memory_latency_fixed   = chance(50) ? random_range(100, 1500) : 0;
        memory_latency_max     = random_range(150, 600);
        fetch_latency_fixed    = chance(30) ? random_range(100, 600) : 0;
        fab_rsp_ready_percent  = chance(50) ? 100 : random_range(20, 100);
        mc_req_ready_percent   = chance(50) ? 100 : random_range(20, 100);
        tf_req_ready_percent   = chance(50) ? 100 : random_range(20, 100);
        hold_requests_while_data = memory_latency_fixed == 0 && chance(30);
        $display("stress phase %0d: %0d requests, %0d%% reads, latency %0d (max %0d), fetch %0d, readies %0d/%0d/%0d, hold %0b",
                 phase, settings.count, settings.read_percent, memory_latency_fixed, memory_latency_max,
                 fetch_latency_fixed, fab_rsp_ready_percent, mc_req_ready_percent, tf_req_ready_percent,
                 hold_requests_while_data);
        fork
          random_traffic(settings);
          if (phase % 3 == 2) begin
            wait_cycles(random_range(100, 2000));
            retire_key(6'(random_range(1, 5)));
            load_key(last_retire_key, random_key());
            activate_key(last_retire_key);
          end
        join
        wait_quiet();
      end
      fab_rsp_ready_percent    = 100;
      mc_req_ready_percent     = 100;
      tf_req_ready_percent     = 100;
      hold_requests_while_data = 1'b0;
      memory_latency_fixed     = 0;
      fetch_latency_fixed      = 0;
      check_key_registers();
    endtask

    // --------------------------------------------------------------------------
    // Idle reads at every controller latency, for the two latency bounds
    // --------------------------------------------------------------------------

    static task test_latency_scan();
      logic [39:0] groups [$];
      longint      worst_hit;
      longint      worst_decrypt;
      start_engine(2);
      own_lines(groups, 8, 6'd1);
      worst_hit     = 0;
      worst_decrypt = 0;
      for (int n = 0; n < 120; n++) begin
        logic [47:0] address;
        address = group_address(groups[n % 8], 2'(n / 8 % 4));
        memory_latency_fixed = 4 + n % 60;
        wait_cycles(random_below(3));
        measured_tag_hit = -1;
        measured_decrypt = -1;
        measure_id = send_read(address, 6'd1, 0);
        wait_quiet();
        if (measured_tag_hit > worst_hit)
          worst_hit = measured_tag_hit;
        if (measured_decrypt > worst_decrypt)
          worst_decrypt = measured_decrypt;
        if (measured_tag_hit > 8 || measured_decrypt > 26)
          fail($sformatf("idle read at latency %0d: tag hit %0d, decrypt %0d", memory_latency_fixed,
                         measured_tag_hit, measured_decrypt));
        // A read right after an idle write to another line
        if (n % 4 == 3) begin
          void'(send_write(group_address(groups[(n + 1) % 8], 2'd3), 6'd1, 0));
          wait_quiet();
        end
      end
      measure_id = -1;
      $display("latency scan: worst tag hit %0d, worst decrypt %0d", worst_hit, worst_decrypt);

      // The second of two reads one idle cycle apart
      memory_latency_fixed = 30;
      for (int n = 0; n < 16; n++) begin
        measured_tag_hit = -1;
        void'(send_read(group_address(groups[n % 8], 2'd0), 6'd1, 0));
        measure_id = send_read(group_address(groups[(n + 3) % 8], 2'd1), 6'd1, 1 + n % 2);
        wait_quiet();
        $display("second read after %0d idle cycles: tag hit %0d", 1 + n % 2, measured_tag_hit);
        if (measured_tag_hit > 8)
          fail($sformatf("read after one idle cycle: tag hit %0d", measured_tag_hit));
      end
      measure_id = -1;
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Long stretches of back-pressure on fab_rsp, mc_req and tf_req
    // --------------------------------------------------------------------------

    static task test_bursty();
      traffic_t settings;
      bit       done;
      memory_latency_max = 300;
      start_engine(5);
      build_pool(traffic_pool, 24, 2);
      traffic_keys = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4};
      traffic_stop = 1'b0;
      settings = traffic_settings(1500, 80, 0);
      settings.queue_limit   = 8;
      settings.owner_percent = 95;
      done = 1'b0;
      fork
        begin
          random_traffic(settings);
          done = 1'b1;
        end
        while (!done) begin
          int choice;
          choice = random_below(6);
          fab_rsp_ready_percent = 100;
          mc_req_ready_percent  = 100;
          tf_req_ready_percent  = 100;
          memory_latency_fixed  = chance(50) ? random_range(10, 400) : 0;
          case (choice)
            0: fab_rsp_ready_percent = 0;
            1: mc_req_ready_percent  = 0;
            2: tf_req_ready_percent  = 0;
            3: begin
              fab_rsp_ready_percent = 0;
              mc_req_ready_percent  = 0;
            end
            default: ;
          endcase
          wait_cycles(random_range(50, 2500));
        end
      join
      fab_rsp_ready_percent = 100;
      mc_req_ready_percent  = 100;
      tf_req_ready_percent  = 100;
      wait_quiet();
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // The 33rd read and the held write at every phase against the beats
    // --------------------------------------------------------------------------

    static task test_edges();
      logic [39:0] groups [$];
      int          first;
      int          last;
      first = 40;
      last  = 110;
      void'($value$plusargs("first=%d", first));
      void'($value$plusargs("last=%d", last));
      memory_latency_fixed = 30;
      start_engine(3);
      own_lines(groups, 16, 6'd1);
      for (int latency = first; latency <= last; latency++) begin
        int reads;
        memory_latency_fixed = latency;
        mc_req_ready_percent = (latency % 3 == 0) ? 60 : 100;
        reads = 32 + latency % 4;
        for (int n = 0; n < reads; n++)
          void'(send_read(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd1, 0));
        void'(send_write(group_address(groups[latency % 16], 2'(latency % 4)), 6'd1, latency % 3));
        void'(send_read(group_address(groups[latency % 16], 2'(latency % 4)), 6'd1, 0));
        void'(send_write(group_address(groups[(latency + 1) % 16], 2'd0), 6'd1, 0));
        for (int n = 0; n < 4; n++)
          void'(send_read(group_address(groups[n], 2'd2), chance(20) ? 6'd2 : 6'd1, 0));
        wait_quiet();
      end
      mc_req_ready_percent = 100;
      memory_latency_fixed = 0;
    endtask

    // --------------------------------------------------------------------------
    // Retirement with up to 49 older requests unanswered
    // --------------------------------------------------------------------------

    static task test_retire_many();
      logic [39:0] groups [$];
      logic [31:0] value;
      int          reads;
      int          latency;
      reads   = 49;
      latency = 40;
      void'($value$plusargs("retire_reads=%d", reads));
      void'($value$plusargs("memory_latency=%d", latency));
      memory_latency_fixed = 30;
      start_engine(3);
      own_lines(groups, 16, 6'd2);
      memory_latency_fixed = latency;
      fab_rsp_ready_percent = 0;
      for (int n = 0; n < reads; n++)
        void'(send(group_address(groups[n % 16], 2'(n / 16 % 4)), 6'd2, n % 5 == 4, random_line(), 0));
      wait_cycles(600);
      $display("retire_many: %0d requests unanswered, %0d still to send", outstanding.size(), fabric_queue.size());
      fork
        start_retire(6'd2);
      join_none
      for (int n = 0; n < 6; n++) begin
        wait_cycles(2500);
        ring_read(TARGET_TOP, TOP_RETIRE, value);
        if (!value[8])
          fail($sformatf("RETIRE busy cleared at cycle %0d with %0d older requests unanswered",
                         core_cycle, outstanding.size()));
        last_progress_cycle = core_cycle;
      end
      fab_rsp_ready_percent = 100;
      wait fork;
      finish_retire();
      wait_quiet();
      memory_latency_fixed = 0;
    endtask

  endclass

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic self_test();
    logic [127:0] key;
    logic [127:0] plaintext;
    logic [127:0] ciphertext;
    round_keys_t  round_keys;
    aes_tables = make_aes_tables();

    // FIPS-197, Appendix C.1
    key        = 128'h000102030405060708090a0b0c0d0e0f;
    plaintext  = 128'h00112233445566778899aabbccddeeff;
    ciphertext = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    round_keys = expand_key(key, aes_tables.forward);
    if (round_keys[10] !== 128'h13111d7fe3944a17f307a78b4d2b30c5)
      fail("AES-128 model: final round key differs from FIPS-197, Appendix C.1");
    if (encrypt_block(aes_tables, round_keys, plaintext) !== ciphertext)
      fail("AES-128 model: encryption differs from FIPS-197, Appendix C.1");
    if (decrypt_block(aes_tables, round_keys, ciphertext) !== plaintext)
      fail("AES-128 model: decryption differs from FIPS-197, Appendix C.1");
    for (int n = 0; n < 4; n++) begin
      logic [511:0] line_data;
      logic [41:0]  line;
      line_data = random_line();
      line      = 42'(random64());
      key       = random_key();
      if (decrypt_line(aes_tables, key, line, encrypt_line(aes_tables, key, line, line_data)) !== line_data)
        fail("AES-128 model: a line does not decrypt to its plaintext");
    end

    // SEC-DED code
    if (secded_encode('0) !== '0)
      fail("SEC-DED model: the all-zero word is not a codeword");
    for (int n = 0; n < 64; n++) begin
      logic [56:0]    data;
      logic [63:0]    word;
      secded_result_t result;
      int             first;
      int             second;
      data   = 57'(random64());
      word   = secded_encode(data);
      result = secded_decode(word);
      if (result.data !== data || result.corrected || result.uncorrectable)
        fail("SEC-DED model: a codeword does not decode cleanly");
      first  = random_below(64);
      result = secded_decode(word ^ (64'd1 << first));
      if (result.data !== data || !result.corrected || result.uncorrectable)
        fail($sformatf("SEC-DED model: single error at bit %0d not corrected", first));
      second = (first + random_range(1, 63)) % 64;
      result = secded_decode(word ^ (64'd1 << first) ^ (64'd1 << second));
      if (!result.uncorrectable)
        fail($sformatf("SEC-DED model: double error at bits %0d and %0d not detected", first, second));
    end
  endtask

  task automatic print_summary();
    $display("RUN %s seed %0d: %0d requests, %0d reads, %0d writes, %0d poisoned, %0d errors, %0d fetches, %0d write-backs, %0d ring requests, %0d core resets, %0d ring resets, %0d cycles",
             test_name, seed, total_requests, total_reads, total_writes, total_poisoned,
             total_errors, total_fetches, total_writebacks, total_ring_operations,
             total_core_resets, total_ring_resets, core_cycle);
`ifdef MEE_REVISION_A1
    $display("A1 write rule: %0d writes dropped", total_dropped);
`endif
  endtask

  initial begin
    failed            = 1'b0;
    core_cycle        = 0;
    ring_cycle        = 0;
    next_request_id   = 1;
    measure_id        = -1;
    hold_next_read    = 0;
    period_ns         = 0.0;
    memory_read_transfers    = 0;
    memory_beats             = 0;
    most_open                = 0;
    hold_requests_while_data = 1'b0;
    latency_low              = 0;
    latency_high             = 0;
    tail_percent             = 0;
    tail_latency             = 0;
    port_rules_off           = $test$plusargs("no_port_rules");

    rst_n             = 1'b0;
    ring_rst_n        = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    fab_req_valid     = 1'b0;
    fab_req_addr      = '0;
    fab_req_key_id    = '0;
    fab_req_write     = 1'b0;
    fab_req_data      = '0;
    fab_rsp_ready     = 1'b0;
    mc_req_ready      = 1'b0;
    mc_rsp_valid      = 1'b0;
    mc_rsp_data       = '0;
    tf_req_ready      = 1'b0;
    tf_rsp_valid      = 1'b0;
    tf_rsp_data       = '0;
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    ring_out_ready    = 1'b0;

    fabric_idle            = 0;
    fabric_presenting      = 1'b0;
    memory_presenting      = 1'b0;
    fetch_presenting       = 1'b0;
    last_memory_ready      = 0;
    last_fetch_ready       = 0;
    last_memory_return_cycle = 0;
    ring_presenting        = 1'b0;
    ring_idle              = 0;
    ring_next_tag          = 0;
    ring_gap_max           = 3;
    ring_low_samples       = 0;
    ring_reset_seen        = 1'b0;
    held_ring_out          = 1'b0;
    core_low_samples       = 0;
    core_high_samples      = 0;
    core_reset_seen        = 1'b0;
    core_reset_active      = 1'b1;
    core_reset_assert_ns   = 0.0;
    core_reset_release_ns  = 0.0;
    drain_ready_seen       = 1'b0;
    drain_ready_cycles     = 0;
    held_fab_rsp           = 1'b0;
    last_response_data     = '0;
    held_mc_req            = 1'b0;
    held_tf_req            = 1'b0;
    previous_fab_rsp_valid = 1'b0;
    previous_mc_req_valid  = 1'b0;
    fab_rsp_ready_percent  = 100;
    mc_req_ready_percent   = 100;
    tf_req_ready_percent   = 100;
    ring_out_ready_percent = 100;
    memory_latency_fixed   = 0;
    fetch_latency_fixed    = 0;
    memory_latency_max     = 300;
    traffic_stop           = 1'b0;
    total_requests         = 0;
    total_reads            = 0;
    total_writes           = 0;
    total_fetches          = 0;
    total_writebacks       = 0;
    total_poisoned         = 0;
    total_errors           = 0;
    total_dropped          = 0;
    last_mc_req_data       = '0;
    total_ring_operations  = 0;
    total_core_resets      = 1;
    total_ring_resets      = 1;
    for (int p = 0; p < 4; p++) begin
      ring_outstanding[p] = null;
      ring_tag_busy[p]    = 1'b0;
    end
    for (int bank = 0; bank < 8; bank++)
      for (int set = 0; set < 256; set++)
        used_sets[bank][set] = 1'b0;
    for (int k = 0; k < 64; k++)
      key_value[k] = '0;
    mee_sim_pkg::tag_flip_armed <= 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = mix64(64'(seed) + 64'h9E37_79B9_7F4A_7C15);
    memory_salt  = random64();
    reset_model();
    self_test();

    begin
      real requested;
      if (!$value$plusargs("period_ns=%f", requested))
        requested = 0.909;
      ring_offset_ns = real'(random_below(5000)) / 1000.0;
      cycle_limit    = 400000;
      period_ns      = requested;
    end

    case (test_name)
      "workload":     steps::test_workload();
      "misses":       steps::test_misses();
      "tag_errors":   steps::test_tag_errors();
      "keys":         steps::test_keys();
      "ordering":     steps::test_ordering();
      "backpressure": steps::test_backpressure();
      "ring":         steps::test_ring();
      "core_reset":   steps::test_core_reset();
      "ring_reset":   steps::test_ring_reset();
      "ring_reset_flit": steps::test_ring_reset_flit();
      "reset_sweep":  steps::test_reset_sweep();
      "random":       steps::test_random();
      "queue_depth":  steps::test_queue_depth();
      "retire_held":  steps::test_retire_held();
      "holding_mc":   steps::test_holding_controller();
      "mix":          steps::test_mix();
      "read_write":   steps::test_read_then_write();
      "reset_queued": steps::test_reset_queued();
      "pinned_reads": steps::test_pinned_behind_reads();
      "open_reads":   steps::test_open_reads();
      "stress":       steps::test_stress();
      "retire_many":  steps::test_retire_many();
      "edges":        steps::test_edges();
      "bursty":       steps::test_bursty();
      "latency_scan": steps::test_latency_scan();
      "reset_intake": steps::test_reset_intake();
      "retire_intake": steps::test_retire_intake();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    steps::wait_quiet();
    while (ring_queue.size() != 0 || expected_forwards.size() != 0)
      @(posedge clk);
    for (int n = 0; n < 2000 && (ring_tag_busy[0] || ring_tag_busy[1] || ring_tag_busy[2] || ring_tag_busy[3]); n++)
      @(posedge ring_clk);
    for (int t = 0; t < 4; t++)
      if (ring_tag_busy[t])
        fail($sformatf("ring request with tag %0d was never answered", t));
    foreach (idle_response_cycles[value])
      fail($sformatf("fab_rsp_data %s in cycle %0d with fab_rsp_valid low, the last response %s, and no response followed",
                     short_hex(value), idle_response_cycles[value], short_hex(last_response_data)));
    print_summary();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
