// -----------------------------------------------------------------------------
//  mee_mc_issue.sv                           Memory requests in acceptance order
// -----------------------------------------------------------------------------

module mee_mc_issue (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [4:0]        tail,
  output logic [4:0]        issue_pointer,

  // Acceptance into the table's tail entry in this cycle
  input  logic              accept,
  input  logic              accept_write,

  input  logic [15:0]       entry_write,
  input  logic [15:0][5:0]  entry_key,
  input  logic [15:0][41:0] entry_line,
  input  logic [15:0]       entry_key_error,
  input  logic [15:0]       entry_resolved,
  input  logic [15:0]       entry_tag_error,
  input  logic [15:0]       entry_owner_match,
  input  logic [15:0][5:0]  entry_owner,
  input  logic [15:0]       entry_stale,
  input  logic [15:0]       entry_depends,
  input  logic [15:0]       entry_forward,
  input  logic [15:0]       entry_forwarded,

  // Lookup result of this cycle
  input  logic              result_lookup,
  input  logic [3:0]        result_entry,
  input  logic              result_hit,
  input  logic              result_error,
  input  logic [5:0]        result_owner,

  // Write ciphertext from the line buffer's write port
  input  logic              write_head_valid,
  input  logic              write_head_ready,
  input  logic              write_head_arriving,
  input  logic [511:0]      write_line,
  input  logic [511:0]      merged_line,
  output logic              write_pop,

  // Owner at the write issue and the update-or-release select
  output logic [5:0]        write_owner,
  output logic [5:0]        write_key,
  input  logic              write_release,

  output logic              issue_write,
  output logic [3:0]        issue_entry,
  output logic              issue_release,
  output logic [5:0]        issue_owner,
`ifdef MEE_REVISION_A1
  output logic              issue_dropped,
`endif
  input  logic              read_space,
  output logic              read_skip,
  output logic              read_sent,
  output logic [5:0]        read_sent_key,
  output logic [41:0]       read_sent_line,

  // Memory request port
  output logic              mc_req_valid,
  input  logic              mc_req_ready,
  output logic              mc_req_write,
  output logic [41:0]       mc_req_addr,
  output logic [511:0]      mc_req_data
);

  logic [3:0]  index;
  logic [15:0] select;
  logic [5:0]  key;
  logic [41:0] line;
  logic        present;
  logic        is_write;
  logic        payload_write;
  logic        payload_key_ok;
  logic        same_write;
  logic        next_write;
  logic        same_key_ok;
  logic        next_key_ok;
  logic [3:0]  next_index;
  logic        write_wanted;
  logic        key_error;
  logic        resolved;
  logic        tag_error;
  logic        owner_match;
  logic        stale;
  logic        depends;
  logic        owner_waiting;
  logic        owner_passed;
  logic        early_hit;
  logic        early_match;
  logic        memory_free;

  logic        read_issue;
  logic        read_go;
  logic        write_go;
  logic        write_drop;
  logic        advance;

  assign index   = issue_pointer[3:0];
  assign present = issue_pointer != tail;

  always_comb begin
    select        = '0;
    select[index] = 1'b1;
  end

  always_comb begin
    key         = '0;
    line        = '0;
    write_owner = '0;
    for (int j = 0; j < 16; j++) begin
      key         = key         | ({6{select[j]}}  & entry_key[j]);
      line        = line        | ({42{select[j]}} & entry_line[j]);
      write_owner = write_owner | ({6{select[j]}}  & entry_owner[j]);
    end
  end

  assign is_write    = |(select & entry_write);
  assign key_error   = |(select & entry_key_error);
  assign resolved    = |(select & entry_resolved);
  assign tag_error   = |(select & entry_tag_error);
  assign owner_match = |(select & entry_owner_match);
  assign stale       = |(select & entry_stale);

  // A request whose lookup left ahead of an older write's owner update gets
  // its owner from that write one cycle after the write issues. A write also
  // waits for that update to leave, so that owner updates to one line leave
  // in acceptance order.
  assign depends       = |(select & entry_depends);
  assign owner_waiting = |(select & entry_forward);
  assign owner_passed  = |(select & entry_forwarded);

  // A read hit arriving this cycle for the entry at the pointer issues at
  // once instead of waiting for the table, which keeps a tag hit at seven
  // cycles from acceptance to the memory port. Its stale bit is taken at the
  // pointer, which equals the result's entry whenever the hit counts. The
  // result's entry then meets only a compare on its way to the valid bit.
  assign early_hit   = result_lookup && !stale && result_entry == index && result_hit && !result_error &&
                       !is_write && !owner_waiting && !owner_passed;
  assign early_match = result_owner == key;

  // ---------------------------------------------------------------------------
  //  Issue decision
  // ---------------------------------------------------------------------------

  // The register takes a request only when empty, which keeps mc_req_ready
  // off its 555 enables. Requests can then leave every other cycle.
  assign memory_free = !mc_req_valid;

  assign read_go   = present && !is_write &&
                     ((resolved && !owner_waiting && !key_error && !tag_error && owner_match) ||
                      (early_hit && early_match));
  assign read_skip = present && !is_write &&
                     ((resolved && !owner_waiting && (key_error || tag_error || !owner_match)) ||
                      (early_hit && !early_match));

  // A write with an inactive key or an uncorrectable tag word waits for its
  // ciphertext and then drops it.
  assign write_wanted = present && is_write && !key_error && resolved && !tag_error && !depends;
  assign write_go     = write_wanted && write_head_valid && (write_head_ready || write_head_arriving);
  assign write_drop = present && is_write && resolved && (key_error || tag_error) &&
                      write_head_valid && (write_head_ready || write_head_arriving);

  assign write_key = key;

  // A read also needs room in the dispatch read queue, which keeps its key ID
  // and line until its data returns.
  assign read_issue    = read_go && memory_free && read_space;
  assign issue_write   = write_go && memory_free;
  assign issue_entry   = index;
`ifdef MEE_REVISION_A1
  // A1 write rule: a write to a line that another key ID owns sends RELEASE,
  // makes no memory access and completes with the error bit
  logic owner_foreign;

  assign owner_foreign = |write_owner && !write_release;
  assign issue_release = write_release || owner_foreign;
  assign issue_dropped = issue_write && owner_foreign;
`else
  assign issue_release = write_release;
`endif

  // Owner of the line once this write's UPDATE or RELEASE has taken effect
  assign issue_owner = issue_release ? write_owner : write_key;
  assign write_pop     = issue_write || write_drop;

  assign advance = read_issue || read_skip || issue_write || write_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
    end else if (advance) begin
      issue_pointer <= issue_pointer + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  //  Memory request register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
`ifdef MEE_REVISION_A1
    end else if (read_issue || (issue_write && !owner_foreign)) begin
`else
    end else if (read_issue || issue_write) begin
`endif
      mc_req_valid <= 1'b1;
    end else if (mc_req_ready) begin
      mc_req_valid <= 1'b0;
    end
  end

  // The payload loads in every cycle in which the register is empty, so its
  // clock gate enable is the register's own empty flag and the issue decision
  // reaches only the valid bit. The entry at the issue pointer fills it: the
  // line, and for a write the ciphertext from the arriving blocks or from the
  // line buffer's write port, which reads zero or the oldest waiting write's
  // ciphertext. A read carries zero data, and so does a write whose key ID
  // was not active at acceptance, because its ciphertext is under a key that
  // no owner loaded. The selects reach 512 flops across the spine, so the
  // flags that gate them come from registers of their own (payload_write,
  // payload_key_ok), not through the issue pointer's select.
  always_ff @(posedge clk) begin
    if (memory_free) begin
      mc_req_write <= is_write;
      mc_req_addr  <= line;
      mc_req_data  <= ({512{payload_write && payload_key_ok && write_head_arriving}} & merged_line) |
                      ({512{payload_write && payload_key_ok && !write_head_arriving}} & write_line);
    end
  end

  // payload_write equals the write flag of the entry at the issue pointer
  // whenever an entry is there. It is formed a cycle ahead from the pointer's
  // entry and the next one, either of which the table may be allocating in
  // this cycle; the table writes an entry's flag only at its allocation.
  assign next_index = index + 4'd1;
  assign same_write = accept && tail[3:0] == index      ? accept_write : entry_write[index];
  assign next_write = accept && tail[3:0] == next_index ? accept_write : entry_write[next_index];

  // The key bit of an entry is written a cycle after its allocation, long
  // before its ciphertext can arrive, so the key flag needs no form for an
  // entry allocated in this cycle.
  assign same_key_ok = !entry_key_error[index];
  assign next_key_ok = !entry_key_error[next_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_write  <= 1'b0;
      payload_key_ok <= 1'b0;
    end else begin
      payload_write  <= advance ? next_write : same_write;
      payload_key_ok <= advance ? next_key_ok : same_key_ok;
    end
  end

  // ---------------------------------------------------------------------------
  //  Read record for dispatch
  // ---------------------------------------------------------------------------

  // The read queue is written a cycle after the issue, from registers, so the
  // issue decision drives no queue enables. The line is the one just loaded
  // into the request register, which holds it in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_sent_key <= key;
    end
  end

  assign read_sent_line = mc_req_addr;

  // ---------------------------------------------------------------------------
  //  Checks
  // ---------------------------------------------------------------------------

  // Checks start once reset has acted, since every flop powers up unknown
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!present || payload_write == is_write)
        else $error("payload write flag differs from the entry at the issue pointer");
      assert (!(present && is_write && write_head_valid && (write_head_ready || write_head_arriving)) ||
              payload_key_ok == !key_error)
        else $error("payload key flag differs from the entry at the issue pointer");
    end
  end

endmodule
