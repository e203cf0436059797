// -----------------------------------------------------------------------------
// mee_crypto_tb.sv
// Unit testbench of the crypto datapath
// -----------------------------------------------------------------------------

module mee_crypto_tb;

  localparam int LATENCY        = 22;
  localparam int SLOT_SPACING   = 20;
  localparam int FIRST_WRITE    = 21;
  localparam int RANDOM_BLOCKS  = 4000;
  localparam int TIMEOUT_CYCLES = 400000;

  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  typedef struct {
    logic         decrypt;
    logic [43:0]  address;
    logic [127:0] data;
    logic [5:0]   key_id;
    logic [127:0] expected;
    logic         round_trip;
  } block_t;

  typedef struct {
    int     cycle;
    block_t block;
  } flight_t;

  // ---- Device under test ----------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         blk_in_key_valid = 1'b0;
  logic [5:0]   blk_in_key_id = '0;
  logic         blk_in_valid = 1'b0;
  logic         blk_in_decrypt = 1'b0;
  logic [43:0]  blk_in_addr = '0;
  logic [127:0] blk_in_data = '0;
  logic         blk_out_valid;
  logic [127:0] blk_out_data;
  logic         load_start = 1'b0;
  logic [5:0]   load_key_id = '0;
  logic [127:0] load_key = '0;
  logic         load_done;

  mee_crypto u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .blk_in_key_valid (blk_in_key_valid),
    .blk_in_key_id    (blk_in_key_id),
    .blk_in_valid     (blk_in_valid),
    .blk_in_decrypt   (blk_in_decrypt),
    .blk_in_addr      (blk_in_addr),
    .blk_in_data      (blk_in_data),
    .blk_out_valid    (blk_out_valid),
    .blk_out_data     (blk_out_data),
    .load_start       (load_start),
    .load_key_id      (load_key_id),
    .load_key         (load_key),
    .load_done        (load_done)
  );

  always #5 clk = ~clk;

  // ---- S-boxes checked on their own -----------------------------------------

  logic [7:0] check_value = '0;
  logic       check_decrypt = 1'b0;
  logic       check_result_decrypt = 1'b0;
  logic [7:0] check_result;

  mee_sbox u_check_sbox (
    .clk            (clk),
    .forward_value  (check_value),
    .inverse_value  (check_value),
    .input_decrypt  (check_decrypt),
    .output_decrypt (check_result_decrypt),
    .result         (check_result)
  );

  // ---- Reference model ------------------------------------------------------

  logic [7:0] sbox_table [256];
  logic [7:0] inverse_sbox_table [256];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] power   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= power;
      end
      power = xtime(power);
    end
    return product;
  endfunction

  // Inverse by search, then the affine transform bit by bit
  task automatic build_sbox_tables();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse = 8'h00;
      logic [7:0] result;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (gf_multiply(8'(value), 8'(candidate)) == 8'h01) begin
          inverse = 8'(candidate);
        end
      end
      for (int i = 0; i < 8; i++) begin
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8]
                  ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8] ^ AFFINE_CONSTANT[i];
      end
      sbox_table[value] = result;
      inverse_sbox_table[result] = 8'(value);
    end
  endtask

  function automatic logic [127:0] model_tweak(input logic [43:0] address);
    return {~address, address, ~address[39:0]};
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  task automatic expand_key(input logic [127:0] key, output logic [127:0] round_keys [11]);
    logic [31:0] words [44];
    logic [7:0]  round_constant = 8'h01;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32 * i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      logic [31:0] temporary = words[i - 1];
      if (i % 4 == 0) begin
        temporary      = sub_word({temporary[23:0], temporary[31:24]}) ^ {round_constant, 24'h0};
        round_constant = xtime(round_constant);
      end
      words[i] = words[i - 4] ^ temporary;
    end
    for (int round = 0; round < 11; round++) begin
      round_keys[round] = {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
    end
  endtask

  // State byte [r + 4c] is row r, column c
  task automatic model_cipher(input logic decrypt, input logic [127:0] block, input logic [127:0] key,
                              output logic [127:0] result);
    logic [127:0] round_keys [11];
    logic [7:0]   state [16];
    logic [7:0]   next [16];
    expand_key(key, round_keys);
    if (!decrypt) begin
      for (int i = 0; i < 16; i++) begin
        state[i] = block[127 - 8 * i -: 8] ^ round_keys[0][127 - 8 * i -: 8];
      end
      for (int round = 1; round <= 10; round++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            next[r + 4 * c] = sbox_table[state[r + 4 * ((c + r) % 4)]];
          end
        end
        state = next;
        if (round < 10) begin
          for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 4; r++) begin
              next[r + 4 * c] = gf_multiply(8'h02, state[r + 4 * c])
                              ^ gf_multiply(8'h03, state[(r + 1) % 4 + 4 * c])
                              ^ state[(r + 2) % 4 + 4 * c]
                              ^ state[(r + 3) % 4 + 4 * c];
            end
          end
          state = next;
        end
        for (int i = 0; i < 16; i++) begin
          state[i] ^= round_keys[round][127 - 8 * i -: 8];
        end
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        state[i] = block[127 - 8 * i -: 8] ^ round_keys[10][127 - 8 * i -: 8];
      end
      for (int round = 9; round >= 0; round--) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            next[r + 4 * ((c + r) % 4)] = inverse_sbox_table[state[r + 4 * c]];
          end
        end
        state = next;
        for (int i = 0; i < 16; i++) begin
          state[i] ^= round_keys[round][127 - 8 * i -: 8];
        end
        if (round > 0) begin
          for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 4; r++) begin
              next[r + 4 * c] = gf_multiply(8'h0e, state[r + 4 * c])
                              ^ gf_multiply(8'h0b, state[(r + 1) % 4 + 4 * c])
                              ^ gf_multiply(8'h0d, state[(r + 2) % 4 + 4 * c])
                              ^ gf_multiply(8'h09, state[(r + 3) % 4 + 4 * c]);
            end
          end
          state = next;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[127 - 8 * i -: 8] = state[i];
    end
  endtask

  // ---- Bench state ----------------------------------------------------------

  int           cycle = 0;
  int           errors = 0;
  block_t       pending [$];
  flight_t      flight [$];
  logic [127:0] keys [64];
  logic         key_active [64];
  int           outstanding [64];

  logic         driver_enable = 1'b0;
  int           injection_percent = 100;
  int           encrypt_percent = 40;
  int           round_trip_percent = 40;
  logic         presented = 1'b0;
  block_t       presented_block;
  int           last_entry [2] = '{-1000, -1000};
  int           previous_entry = -1000;
  int           ignore_outputs_until = 0;
  logic         violate_slot_rule = 1'b0;

  int           load_start_cycle = -1;
  int           load_write_cycle = -1;
  logic         traffic_running = 1'b0;
  logic         loading = 1'b0;

  int           entries = 0;
  int           entries_by_parity [2] = '{0, 0};
  int           adjacent_entries = 0;
  int           spaced_entries = 0;
  int           completed_encrypt = 0;
  int           completed_decrypt = 0;
  int           completed_round_trip = 0;
  int           loads = 0;
  int           loads_with_traffic = 0;
  int           deferred_writes = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic block_t make_block(input logic decrypt, input logic [43:0] address,
                                        input logic [127:0] data, input logic [5:0] key_id,
                                        input logic [127:0] expected, input logic round_trip);
    block_t block;
    block.decrypt    = decrypt;
    block.address    = address;
    block.data       = data;
    block.key_id     = key_id;
    block.expected   = expected;
    block.round_trip = round_trip;
    return block;
  endfunction

  task automatic queue_block(input block_t block);
    pending.push_back(block);
    outstanding[block.key_id]++;
  endtask

  // Random block on an active key, with its expected result from the model
  task automatic queue_random_block();
    int           choice = $urandom_range(99);
    logic [5:0]   key_id;
    logic [43:0]  address = 44'({$urandom, $urandom});
    logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
    logic [127:0] expected;
    logic [127:0] tweak = model_tweak(address);
    logic         decrypt;
    do begin
      key_id = 6'($urandom_range(63));
    end while (!key_active[key_id]);
    decrypt = choice >= encrypt_percent + round_trip_percent;
    model_cipher(decrypt, data ^ tweak, keys[key_id], expected);
    queue_block(make_block(decrypt, address, data, key_id, expected ^ tweak, choice < round_trip_percent));
  endtask

  // With +violate_slot_rule same-parity blocks come two cycles apart, which
  // must stop the run at the slot rule assertion.
  function automatic logic slot_free(input int entry_cycle);
    if (violate_slot_rule) begin
      return entry_cycle - last_entry[entry_cycle % 2] >= 2;
    end
    return entry_cycle - last_entry[entry_cycle % 2] >= SLOT_SPACING;
  endfunction

  // ---- Driver ---------------------------------------------------------------

  // Inputs change on the falling edge. Payload outside a transfer is random.
  always @(negedge clk) begin
    if (presented) begin
      blk_in_valid   = 1'b1;
      blk_in_decrypt = presented_block.decrypt;
      blk_in_addr    = presented_block.address;
      blk_in_data    = presented_block.data;
      flight.push_back('{cycle + LATENCY, presented_block});
      if (cycle - previous_entry == 1) begin
        adjacent_entries++;
      end
      if (cycle - last_entry[cycle % 2] == SLOT_SPACING) begin
        spaced_entries++;
      end
      last_entry[cycle % 2] = cycle;
      previous_entry        = cycle;
      entries_by_parity[cycle % 2]++;
      entries++;
      presented = 1'b0;
    end else begin
      blk_in_valid   = 1'b0;
      blk_in_decrypt = 1'($urandom);
      blk_in_addr    = 44'({$urandom, $urandom});
      blk_in_data    = {$urandom, $urandom, $urandom, $urandom};
    end

    if (driver_enable && rst_n && pending.size() > 0 && slot_free(cycle + 1)
        && $urandom_range(99) < injection_percent) begin
      presented_block  = pending.pop_front();
      presented        = 1'b1;
      blk_in_key_valid = 1'b1;
      blk_in_key_id    = presented_block.key_id;
    end else begin
      blk_in_key_valid = 1'b0;
      blk_in_key_id    = 6'($urandom);
    end
  end

  // ---- Monitor --------------------------------------------------------------

  always @(posedge clk) begin
    flight_t done_block;
    // Outputs in the cycle of a reset belong to dropped blocks
    if (blk_out_valid && cycle >= ignore_outputs_until) begin
      if (flight.size() == 0) begin
        fail("output without a block in flight");
      end else begin
        done_block = flight.pop_front();
        if (done_block.cycle != cycle) begin
          fail($sformatf("output in cycle %0d, expected in cycle %0d", cycle, done_block.cycle));
        end
        if (blk_out_data !== done_block.block.expected) begin
          fail($sformatf("%s key %0d address %h data %h: got %h, expected %h",
                         done_block.block.decrypt ? "decrypt" : "encrypt", done_block.block.key_id,
                         done_block.block.address, done_block.block.data, blk_out_data,
                         done_block.block.expected));
        end
        if (done_block.block.round_trip) begin
          queue_block(make_block(1'b1, done_block.block.address, blk_out_data, done_block.block.key_id,
                                 done_block.block.data, 1'b0));
          completed_round_trip++;
        end
        if (done_block.block.decrypt) begin
          completed_decrypt++;
        end else begin
          completed_encrypt++;
        end
        outstanding[done_block.block.key_id]--;
      end
    end else if (flight.size() > 0 && flight[0].cycle <= cycle) begin
      fail($sformatf("no output for the block due in cycle %0d", flight[0].cycle));
      void'(flight.pop_front());
    end

    if (load_done !== 1'b0 && load_write_cycle != cycle - 1) begin
      fail("load_done not in the cycle after the key RAM write");
    end

    // Key RAM write in the first free cycle once the schedule is done
    if (load_start_cycle >= 0 && load_write_cycle < load_start_cycle) begin
      if (u_dut.key_write) begin
        if (blk_in_key_valid) begin
          fail("key RAM write in a cycle with a key read");
        end
        if (cycle < load_start_cycle + FIRST_WRITE) begin
          fail("key RAM write before the schedule finished");
        end
        if (cycle > load_start_cycle + FIRST_WRITE) begin
          deferred_writes++;
        end
        if (traffic_running) begin
          loads_with_traffic++;
        end
        load_write_cycle = cycle;
      end else if (cycle >= load_start_cycle + FIRST_WRITE && !blk_in_key_valid) begin
        fail("key RAM write missed a free cycle");
      end
    end

    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "timeout");
    end
    cycle++;
  end

  // ---- Sequences ------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int limit = cycle + 200000;
    while (pending.size() > 0 || flight.size() > 0 || presented) begin
      @(negedge clk);
      if (cycle > limit) begin
        $fatal(1, "blocks did not drain");
      end
    end
  endtask

  task automatic load_key_id_with(input int key_id, input logic [127:0] key);
    logic [127:0] round_keys [11];
    logic [255:0] stored;
    int           limit;
    loading = 1'b1;
    @(negedge clk);
    load_start       = 1'b1;
    load_key_id      = 6'(key_id);
    load_key         = key;
    load_start_cycle = cycle;
    @(negedge clk);
    load_start = 1'b0;
    limit      = cycle + 100;
    while (!load_done) begin
      @(negedge clk);
      if (cycle > limit) begin
        $fatal(1, "no load_done");
      end
    end
    @(negedge clk);
    if (load_done) begin
      fail("load_done longer than one cycle");
    end
    expand_key(key, round_keys);
    stored = u_dut.u_key_ram.u_macro.mem[key_id];
    if (stored !== {round_keys[10], key}) begin
      fail($sformatf("key RAM word %0d is %h, expected %h", key_id, stored, {round_keys[10], key}));
    end
    load_start_cycle = -1;
    load_key_id      = 6'($urandom);
    load_key         = {$urandom, $urandom, $urandom, $urandom};
    keys[key_id]     = key;
    loading          = 1'b0;
    loads++;
  endtask

  // One value per clock, the result a cycle later
  task automatic check_sboxes(input logic decrypt);
    logic [7:0] expected;
    for (int value = 0; value <= 256; value++) begin
      @(negedge clk);
      if (value > 0) begin
        expected = decrypt ? inverse_sbox_table[value - 1] : sbox_table[value - 1];
        if (check_result !== expected) begin
          fail($sformatf("%s(%h) = %h, expected %h", decrypt ? "inverse S-box" : "S-box",
                         value - 1, check_result, expected));
        end
      end
      check_value          = 8'(value);
      check_decrypt        = decrypt;
      check_result_decrypt = decrypt;
    end
  endtask

  // FIPS-197, Advanced Encryption Standard, Appendix C.1 (AES-128), with the
  // final round key from its round[10].k_sch line
  task automatic known_answer();
    logic [127:0] key         = 128'h000102030405060708090a0b0c0d0e0f;
    logic [127:0] plaintext   = 128'h00112233445566778899aabbccddeeff;
    logic [127:0] ciphertext  = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    logic [127:0] final_key   = 128'h13111d7fe3944a17f307a78b4d2b30c5;
    logic [43:0]  address     = 44'h5a3_c96e_1f20;
    logic [127:0] tweak       = model_tweak(address);
    logic [127:0] round_keys [11];
    logic [127:0] result;

    expand_key(key, round_keys);
    if (round_keys[10] !== final_key) begin
      fail("model key schedule disagrees with FIPS-197");
    end
    model_cipher(1'b0, plaintext, key, result);
    if (result !== ciphertext) begin
      fail("model cipher disagrees with FIPS-197");
    end

    load_key_id_with(37, key);
    key_active[37] = 1'b1;
    queue_block(make_block(1'b0, address, plaintext ^ tweak, 6'd37, ciphertext ^ tweak, 1'b0));
    queue_block(make_block(1'b1, address, ciphertext ^ tweak, 6'd37, plaintext ^ tweak, 1'b0));
    drain();
  endtask

  task automatic random_traffic(input int blocks, input int percent);
    int queued = 0;
    injection_percent = percent;
    traffic_running   = 1'b1;
    while (queued < blocks) begin
      if (pending.size() < 4) begin
        queue_random_block();
        queued++;
      end else begin
        @(negedge clk);
      end
    end
    drain();
    traffic_running = 1'b0;
    wait (!loading);
  endtask

  // Loads keys into retired IDs and retires idle ones while traffic runs
  always begin
    int key_id;
    @(negedge clk);
    if (traffic_running) begin
      key_id = $urandom_range(63);
      wait_cycles($urandom_range(40));
      if (traffic_running && !key_active[key_id]) begin
        load_key_id_with(key_id, {$urandom, $urandom, $urandom, $urandom});
        key_active[key_id] = 1'b1;
      end else if (traffic_running && outstanding[key_id] == 0 && key_id != 37) begin
        key_active[key_id] = 1'b0;
      end
    end
  end

  // Reset while blocks run, then check the unit is empty and works again
  task automatic reset_in_traffic();
    injection_percent = 100;
    for (int i = 0; i < 8; i++) begin
      queue_random_block();
    end
    wait_cycles(30);
    driver_enable = 1'b0;
    wait_cycles(2);
    #1;
    rst_n                = 1'b0;
    ignore_outputs_until = cycle + 1;
    pending.delete();
    flight.delete();
    for (int i = 0; i < 64; i++) begin
      outstanding[i] = 0;
    end
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(LATENCY + 10);
    driver_enable = 1'b1;
    for (int i = 0; i < 16; i++) begin
      queue_random_block();
    end
    drain();
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    violate_slot_rule = $test$plusargs("violate_slot_rule");

    for (int i = 0; i < 64; i++) begin
      key_active[i]  = 1'b0;
      outstanding[i] = 0;
    end

    build_sbox_tables();
    if (sbox_table[8'h53] !== 8'hed || inverse_sbox_table[8'hed] !== 8'h53) begin
      fail("model S-box disagrees with FIPS-197, section 5.1.1");
    end
    check_sboxes(1'b0);
    check_sboxes(1'b1);
    $display("S-box check done");

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    driver_enable = 1'b1;

    known_answer();
    $display("known answer check done");

    for (int i = 0; i < 24; i++) begin
      load_key_id_with(i, {$urandom, $urandom, $urandom, $urandom});
      key_active[i] = 1'b1;
    end

    random_traffic(RANDOM_BLOCKS / 2, 100);
    $display("full-rate traffic done");
    random_traffic(RANDOM_BLOCKS / 2, 30);
    $display("random-rate traffic done");

    reset_in_traffic();
    $display("reset in traffic done");

    $display("blocks %0d (even slot %0d, odd slot %0d), adjacent %0d, spaced by %0d cycles %0d",
             entries, entries_by_parity[0], entries_by_parity[1], adjacent_entries, SLOT_SPACING, spaced_entries);
    $display("encrypted %0d, decrypted %0d, round trips %0d",
             completed_encrypt, completed_decrypt, completed_round_trip);
    $display("key loads %0d, during traffic %0d, write deferred by a key read %0d",
             loads, loads_with_traffic, deferred_writes);

    if (adjacent_entries == 0 || spaced_entries == 0 || entries_by_parity[0] == 0 || entries_by_parity[1] == 0) begin
      fail("slot patterns not exercised");
    end
    if (completed_round_trip == 0 || loads_with_traffic == 0 || deferred_writes == 0) begin
      fail("round trips or key loads under traffic not exercised");
    end

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

endmodule
