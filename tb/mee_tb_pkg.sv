// ============================================================================
// mee_tb_pkg.sv
// Reference models for the Nutria-MEE top-level testbench
// ============================================================================

package mee_tb_pkg;

  // --------------------------------------------------------------------------
  // AES-128 cipher
  // --------------------------------------------------------------------------

  // The simulator copies a function into every caller with its loops
  // unrolled, so the heavy functions here are pure and kept out of line. The
  // S-box tables travel as packed arguments for that reason.
  typedef logic [255:0][7:0]  byte_table_t;
  typedef logic [10:0][127:0] round_keys_t;

  typedef struct packed {
    byte_table_t forward;
    byte_table_t inverse;
  } aes_tables_t;

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[0])
        product ^= a;
      b = b >> 1;
      a = xtime(a);
    end
    return product;
  endfunction

  // S-box from its definition (FIPS-197, section 5.1.1), not typed in
  function automatic aes_tables_t make_aes_tables();
    /* verilator no_inline_task */
    aes_tables_t tables;
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      logic [7:0] result;
      inverse = 8'h00;
      for (int y = 1; y < 256; y++)
        if (gf_multiply(8'(x), 8'(y)) == 8'h01)
          inverse = 8'(y);
      for (int i = 0; i < 8; i++)
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8]
                  ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      result ^= 8'h63;
      tables.forward[x]      = result;
      tables.inverse[result] = 8'(x);
    end
    return tables;
  endfunction

  // Byte n of a block sits at bits [127-8n -: 8]
  function automatic logic [7:0] block_byte(logic [127:0] block, int n);
    return block[127 - 8 * n -: 8];
  endfunction

  function automatic logic [127:0] sub_bytes(logic [127:0] state, byte_table_t substitution);
    /* verilator no_inline_task */
    logic [127:0] result;
    for (int n = 0; n < 16; n++)
      result[127 - 8 * n -: 8] = substitution[block_byte(state, n)];
    return result;
  endfunction

  // State byte (row r, column c) is block byte r + 4c
  function automatic logic [127:0] shift_rows(logic [127:0] state, bit inverse);
    /* verilator no_inline_task */
    logic [127:0] result;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++) begin
        int source;
        if (inverse)
          source = (c - r + 4) % 4;
        else
          source = (c + r) % 4;
        result[127 - 8 * (r + 4 * c) -: 8] = block_byte(state, r + 4 * source);
      end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(logic [127:0] state, bit inverse);
    /* verilator no_inline_task */
    logic [127:0] result;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++) begin
        logic [7:0] s0;
        logic [7:0] s1;
        logic [7:0] s2;
        logic [7:0] s3;
        logic [7:0] value;
        s0 = block_byte(state, r + 4 * c);
        s1 = block_byte(state, (r + 1) % 4 + 4 * c);
        s2 = block_byte(state, (r + 2) % 4 + 4 * c);
        s3 = block_byte(state, (r + 3) % 4 + 4 * c);
        if (inverse)
          value = gf_multiply(s0, 8'h0e) ^ gf_multiply(s1, 8'h0b)
                ^ gf_multiply(s2, 8'h0d) ^ gf_multiply(s3, 8'h09);
        else
          value = xtime(s0) ^ xtime(s1) ^ s1 ^ s2 ^ s3;
        result[127 - 8 * (r + 4 * c) -: 8] = value;
      end
    return result;
  endfunction

  function automatic round_keys_t expand_key(logic [127:0] key, byte_table_t sbox);
    /* verilator no_inline_task */
    round_keys_t  round_keys;
    logic [31:0]  words [44];
    logic [7:0]   round_constant;
    round_constant = 8'h01;
    for (int i = 0; i < 4; i++)
      words[i] = key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      logic [31:0] temp;
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {sbox[temp[31:24]], sbox[temp[23:16]], sbox[temp[15:8]], sbox[temp[7:0]]};
        temp ^= {round_constant, 24'h000000};
        round_constant = xtime(round_constant);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int r = 0; r < 11; r++)
      round_keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    return round_keys;
  endfunction

  function automatic logic [127:0] encrypt_block(aes_tables_t tables, round_keys_t round_keys,
                                                 logic [127:0] plaintext);
    /* verilator no_inline_task */
    logic [127:0] state;
    state = plaintext ^ round_keys[0];
    for (int r = 1; r < 10; r++)
      state = mix_columns(shift_rows(sub_bytes(state, tables.forward), 0), 0) ^ round_keys[r];
    return shift_rows(sub_bytes(state, tables.forward), 0) ^ round_keys[10];
  endfunction

  function automatic logic [127:0] decrypt_block(aes_tables_t tables, round_keys_t round_keys,
                                                 logic [127:0] ciphertext);
    /* verilator no_inline_task */
    logic [127:0] state;
    state = ciphertext ^ round_keys[10];
    for (int r = 9; r > 0; r--)
      state = mix_columns(sub_bytes(shift_rows(state, 1), tables.inverse) ^ round_keys[r], 1);
    return sub_bytes(shift_rows(state, 1), tables.inverse) ^ round_keys[0];
  endfunction

  // --------------------------------------------------------------------------
  // Tweak and line cipher
  // --------------------------------------------------------------------------

  function automatic logic [127:0] tweak(logic [43:0] block_address);
    return {~block_address, block_address, ~block_address[39:0]};
  endfunction

  function automatic logic [511:0] encrypt_line(aes_tables_t tables, logic [127:0] key,
                                                logic [41:0] line, logic [511:0] plaintext);
    /* verilator no_inline_task */
    round_keys_t  round_keys;
    logic [511:0] result;
    round_keys = expand_key(key, tables.forward);
    for (int i = 0; i < 4; i++) begin
      logic [127:0] mask;
      mask = tweak({line, 2'(i)});
      result[128 * i +: 128] = encrypt_block(tables, round_keys, plaintext[128 * i +: 128] ^ mask) ^ mask;
    end
    return result;
  endfunction

  function automatic logic [511:0] decrypt_line(aes_tables_t tables, logic [127:0] key,
                                                logic [41:0] line, logic [511:0] ciphertext);
    /* verilator no_inline_task */
    round_keys_t  round_keys;
    logic [511:0] result;
    round_keys = expand_key(key, tables.forward);
    for (int i = 0; i < 4; i++) begin
      logic [127:0] mask;
      mask = tweak({line, 2'(i)});
      result[128 * i +: 128] = decrypt_block(tables, round_keys, ciphertext[128 * i +: 128] ^ mask) ^ mask;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Tag word and its SEC-DED code
  // --------------------------------------------------------------------------

  // Extended Hamming code (Satellite On-Board Encryption, Appendix A) with the
  // check bits at power-of-two positions and the overall parity in bit 0.

  typedef struct packed {
    logic [1:0]      reserved;
    logic            dirty;
    logic            valid;
    logic [28:0]     tag;
    logic [3:0][5:0] owners;
  } tag_data_t;

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    /* verilator no_inline_task */
    logic [63:0] word;
    int          k;
    word = '0;
    k    = 0;
    for (int j = 1; j < 64; j++)
      if (!is_power_of_two(j)) begin
        word[j] = data[k];
        k++;
      end
    for (int b = 0; b < 6; b++) begin
      logic parity;
      parity = 1'b0;
      for (int j = 1; j < 64; j++)
        if (!is_power_of_two(j) && j[b])
          parity ^= word[j];
      word[1 << b] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  typedef struct packed {
    logic [56:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  function automatic secded_result_t secded_decode(logic [63:0] word);
    /* verilator no_inline_task */
    secded_result_t result;
    logic [5:0]     syndrome;
    int             k;
    syndrome = '0;
    for (int j = 1; j < 64; j++)
      if (word[j])
        syndrome ^= 6'(j);
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (^word) begin
      result.corrected = 1'b1;
      word[syndrome]  ^= 1'b1;
    end
    else if (syndrome != 0)
      result.uncorrectable = 1'b1;
    k = 0;
    for (int j = 1; j < 64; j++)
      if (!is_power_of_two(j)) begin
        result.data[k] = word[j];
        k++;
      end
    return result;
  endfunction

  function automatic logic [63:0] tag_word(logic [3:0][5:0] owners, logic [28:0] tag,
                                           logic valid, logic dirty);
    tag_data_t data;
    data.reserved = 2'b00;
    data.dirty    = dirty;
    data.valid    = valid;
    data.tag      = tag;
    data.owners   = owners;
    return secded_encode(data);
  endfunction

  // --------------------------------------------------------------------------
  // Address fields
  // --------------------------------------------------------------------------

  function automatic logic [47:0] make_address(logic [28:0] tag, logic [7:0] set,
                                               logic [2:0] bank, logic [1:0] field);
    return {tag, set, bank, field, 6'b000000};
  endfunction

  function automatic logic [47:0] group_address(logic [39:0] group, logic [1:0] field);
    return {group, field, 6'b000000};
  endfunction

  // --------------------------------------------------------------------------
  // Register ring flit
  // --------------------------------------------------------------------------

  localparam logic [3:0] TARGET_TOP       = 4'd8;
  localparam logic [3:0] TARGET_BROADCAST = 4'd15;

  localparam logic [7:0] TOP_ID              = 8'h00;
  localparam logic [7:0] TOP_RETIRE          = 8'h01;
  localparam logic [7:0] TOP_ACTIVATE        = 8'h02;
  localparam logic [7:0] TOP_KEYS_RETIRED_LO = 8'h03;
  localparam logic [7:0] TOP_KEYS_RETIRED_HI = 8'h04;
  localparam logic [7:0] TOP_FETCH_ERRORS    = 8'h05;

  localparam logic [7:0] STATION_STATUS    = 8'h00;
  localparam logic [7:0] STATION_KEY_LOAD  = 8'h01;
  localparam logic [7:0] STATION_KEY_WORD0 = 8'h04;

  localparam logic [31:0] ENGINE_ID = 32'h4D45_0008;

  typedef struct packed {
    logic        response;
    logic        error;
    logic        write;
    logic [4:0]  hop;
    logic [1:0]  tag;
    logic [5:0]  reserved_high;
    logic [3:0]  target;
    logic [3:0]  reserved_low;
    logic [7:0]  index;
    logic [31:0] data;
  } flit_t;

  function automatic flit_t make_request(logic write, logic [4:0] hop, logic [3:0] target,
                                         logic [7:0] index, logic [31:0] data);
    flit_t flit;
    flit               = '0;
    flit.write         = write;
    flit.hop           = hop;
    flit.target        = target;
    flit.index         = index;
    flit.data          = data;
    return flit;
  endfunction

endpackage
