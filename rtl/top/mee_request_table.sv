// -----------------------------------------------------------------------------
//  mee_request_table.sv                      Requests in acceptance order
// -----------------------------------------------------------------------------

module mee_request_table (
  input  logic              clk,
  input  logic              rst_n,

  // Allocation
  input  logic              accept,
  input  logic              accept_write,
  input  logic [5:0]        accept_key,
  input  logic [41:0]       accept_line,
  input  logic              check_key_ok,
  input  logic              bypass_taken,
  output logic              bypass_allowed,

  output logic [4:0]        head,
  output logic [4:0]        tail,
  output logic [4:0]        occupancy,
  output logic              lookup_at_head,

  // Lookups in order
  input  logic              retire_busy,
  input  logic [4:0]        retire_boundary,
  output logic              lookup_valid,
  output logic [3:0]        lookup_entry,
  output logic [41:0]       lookup_line,
  output logic              lookup_pin,
  input  logic              lookup_taken,

  // Owner updates and releases
  output logic              update_valid,
  output logic              update_release,
  output logic [12:0]       update_line,
  output logic              update_way,
  output logic [5:0]        update_key,
  input  logic              update_taken,

  // Lookup results
  input  logic              result_lookup,
  input  logic [3:0]        result_entry,
  input  logic              result_hit,
  input  logic              result_way,
  input  logic [5:0]        result_owner,
  input  logic              result_error,
  output logic              miss_start,

  // Miss outcome
  input  logic              miss_active,
  input  logic              miss_error,

  // Memory request issue
  input  logic              issue_write,
  input  logic [3:0]        issue_entry,
  input  logic              issue_release,
  input  logic [5:0]        issue_owner,
`ifdef MEE_REVISION_A1
  input  logic              issue_dropped,
`endif

  input  logic              table_pop,

  output logic [15:0]       entry_write,
  output logic [15:0][5:0]  entry_key,
  output logic [15:0][41:0] entry_line,
  output logic [15:0]       entry_key_error,
  output logic [15:0]       entry_resolved,
  output logic [15:0]       entry_tag_error,
  output logic [15:0]       entry_owner_match,
  output logic [15:0][5:0]  entry_owner,
  output logic [15:0]       entry_owner_pending,
  output logic [15:0]       entry_update_pending,
  output logic [15:0]       entry_inflight,
  output logic [15:0]       entry_stale,
  output logic [15:0]       entry_depends,
  output logic [15:0]       entry_forward,
  output logic [15:0]       entry_forwarded
);

  logic [4:0]       lookup_pointer;
  logic [3:0]       miss_entry;

  logic [15:0]      entry_valid;
  logic [15:0]      entry_checked;
  logic [15:0][3:0] entry_depend_index;
  logic [15:0]      entry_superseded;
  logic [15:0]      entry_way;
  logic [15:0]      entry_update_final;
  logic [15:0]      entry_update_release;

  // Interlock check of the newest entry
  logic             check_valid;
  logic [3:0]       check_entry;
  logic [41:0]      check_line;
  logic [15:0]      check_match;
  logic [15:0]      check_leaving;
  logic             check_inflight;
  logic             check_blocked;
  logic             check_restart;
  logic [3:0]       check_index;

  // Owner of the line after a write that issued in the last cycle
  logic             passed_valid;
  logic [3:0]       passed_entry;
  logic [5:0]       passed_owner;
  logic [15:0]      passed_to;

  logic [15:0]      owner_clear;
  logic [3:0]       head_index;
  logic [3:0]       tail_index;
  logic [3:0]       lookup_index;
  logic             lookup_present;
  logic             lookup_skip;
  logic             lookup_hold;
  logic             result_stale;
  logic             result_current;
  logic             result_error_now;
  logic             result_passed;
  logic [15:0]      update_pick;
  logic [3:0]       update_entry;
  logic [15:0]      lookup_select;
  logic [15:0]      result_select;
  logic [15:0]      check_select;
  logic [5:0]       result_key;

  assign head_index   = head[3:0];
  assign tail_index   = tail[3:0];
  assign lookup_index = lookup_pointer[3:0];
  assign occupancy    = tail - head;

  // One-hot selects cost far less than binary multiplexers over 16 entries
  always_comb begin
    lookup_select               = '0;
    lookup_select[lookup_index] = 1'b1;
    result_select               = '0;
    result_select[result_entry] = 1'b1;
    check_select                = '0;
    check_select[check_entry]   = 1'b1;
  end

  // Home bank of the selected entry
  function automatic logic [2:0] bank_of(input logic [15:0] select);
    logic [41:0] line;
    bank_of = '0;
    for (int j = 0; j < 16; j++) begin
      line        = entry_line[j];
      bank_of = bank_of | ({3{select[j]}} & line[4:2]);
    end
  endfunction

  // Full pointer of an entry index, counted from the head
  function automatic logic [4:0] pointer_of(input logic [3:0] index);
    return head + {1'b0, index - head_index};
  endfunction

  // ---------------------------------------------------------------------------
  //  Owner effects that end this cycle
  // ---------------------------------------------------------------------------

  // A write stops holding back younger requests to its line when its UPDATE
  // or RELEASE leaves, or when its tag word turns out uncorrectable.
  assign result_stale     = |(result_select & entry_stale);
  assign result_current   = result_lookup && !result_stale;
  assign result_error_now = result_current && result_error;

  // The owner of a lookup that left ahead of an older write's owner update
  // comes from that write, not from the bank.
  assign result_passed = |(result_select & (entry_forward | entry_forwarded));

  always_comb begin
    owner_clear = '0;
    if (update_taken) begin
      owner_clear = owner_clear | (update_pick & entry_update_final);
    end
    if (result_error_now) begin
      owner_clear[result_entry] = 1'b1;
    end
    if (miss_error) begin
      owner_clear[miss_entry] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  //  Interlock check
  // ---------------------------------------------------------------------------

  // The newest entry is compared one cycle after acceptance against every
  // older write whose owner update is still to come. Only the youngest such
  // write to a line is unsuperseded, so at most one entry matches.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      check_leaving[j] = entry_valid[j] && j != int'(check_entry) && entry_owner_pending[j] &&
                         !entry_superseded[j] && entry_line[j] == check_line;
      check_match[j]   = check_leaving[j] && !owner_clear[j];
    end
  end

  always_comb begin
    check_index = '0;
    for (int j = 0; j < 16; j++) begin
      if (check_match[j]) begin
        check_index = check_index | 4'(j);
      end
    end
  end

  assign check_inflight = |(check_select & entry_inflight);
  assign check_blocked  = check_valid && check_key_ok && |check_match;

  // A port lookup ahead of a write that has not issued takes that write's
  // owner later. A port lookup ahead of an issued write, or of an owner
  // update that leaves only now, is discarded and sent again. At most one
  // older write to the line is unsuperseded, so the terms can be taken
  // before this cycle's owner effects, which keeps the result path short.
  assign check_restart = check_valid && check_key_ok && check_inflight &&
                         |(check_leaving & (owner_clear | (entry_update_pending & entry_update_final)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      check_entry <= tail_index;
      check_line  <= accept_line;
    end
  end

  // ---------------------------------------------------------------------------
  //  Owner passed on at the write issue
  // ---------------------------------------------------------------------------

  // A younger request to the line of an issued write takes that write's
  // owner in the next cycle if its lookup left before the write's UPDATE or
  // RELEASE. A lookup that has not left by then reads the bank after that
  // update, because the issue point takes owner updates ahead of lookups
  // and the update is pending from the next cycle. The registers load in
  // every cycle, so the issue decision reaches only the valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_valid <= 1'b0;
    end else begin
      passed_valid <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    passed_entry <= issue_entry;
    passed_owner <= issue_owner;
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      passed_to[j] = passed_valid && entry_depends[j] && entry_depend_index[j] == passed_entry;
    end
  end

  // ---------------------------------------------------------------------------
  //  Lookup candidate
  // ---------------------------------------------------------------------------

  assign lookup_present = lookup_pointer != tail;
  assign lookup_hold    = retire_busy && lookup_pointer == retire_boundary;
  // A request resolved without a lookup (an inactive key) is stepped over,
  // but not past the retirement boundary, which holds every later lookup
  // until the walk ends.
  assign lookup_skip    = lookup_present && |(lookup_select & entry_resolved) && !lookup_hold;

  assign lookup_valid = lookup_present && !(|(lookup_select & (entry_resolved | ~entry_checked |
                        entry_inflight | entry_update_pending))) &&
                        !miss_active && !miss_start && !lookup_hold;

  always_comb begin
    lookup_line = '0;
    for (int j = 0; j < 16; j++) begin
      lookup_line = lookup_line | ({42{lookup_select[j]}} & entry_line[j]);
    end
  end

  assign lookup_entry = lookup_index;
  assign lookup_pin   = |(lookup_select & entry_write);

  assign bypass_allowed = lookup_pointer == tail && !check_valid && !miss_active &&
                          !miss_start && !retire_busy;

  // The head may leave only once the lookup pointer has moved past it. The
  // pointer holds at the retirement boundary, and a request resolved there
  // without a lookup would otherwise leave during the walk and hand its entry
  // to the newest request, which the pointer would look up first.
  assign lookup_at_head = lookup_pointer == head;

  // ---------------------------------------------------------------------------
  //  Update and release candidate
  // ---------------------------------------------------------------------------

  assign update_pick = entry_update_pending & (~entry_update_pending + 16'd1);

  always_comb begin
    update_entry = '0;
    for (int j = 0; j < 16; j++) begin
      if (update_pick[j]) begin
        update_entry = update_entry | 4'(j);
      end
    end
  end

  // Bank, set and owner field are enough for an update
  always_comb begin
    logic [41:0] line;
    update_line = '0;
    update_key  = '0;
    for (int j = 0; j < 16; j++) begin
      line        = entry_line[j];
      update_line = update_line | ({13{update_pick[j]}} & line[12:0]);
      update_key  = update_key  | ({6{update_pick[j]}}  & entry_key[j]);
    end
  end

  assign update_valid   = |entry_update_pending;
  assign update_release = |(update_pick & entry_update_release);
  assign update_way     = |(update_pick & entry_way);

  always_comb begin
    result_key = '0;
    for (int j = 0; j < 16; j++) begin
      result_key = result_key | ({6{result_select[j]}} & entry_key[j]);
    end
  end

  // ---------------------------------------------------------------------------
  //  Miss start
  // ---------------------------------------------------------------------------

  // The miss handler reads the missing line from the lookup candidate, which
  // points at the missing entry from the next cycle on.
  assign miss_start = result_current && !result_error && !result_hit;

  always_ff @(posedge clk) begin
    if (miss_start) begin
      miss_entry <= result_entry;
    end
  end

  // ---------------------------------------------------------------------------
  //  Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      lookup_pointer <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 5'd1;
      end
      if (table_pop) begin
        head <= head + 5'd1;
      end

      // A miss restarts lookups at the missing request, and a blocked
      // request found after its speculative lookup restarts them at itself.
      if (miss_start) begin
        lookup_pointer <= pointer_of(result_entry);
      end else if (check_restart) begin
        lookup_pointer <= pointer_of(check_entry);
      end else if (lookup_taken || lookup_skip || bypass_taken) begin
        lookup_pointer <= lookup_pointer + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Entry state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid          <= '0;
      entry_checked        <= '0;
      entry_depends        <= '0;
      entry_forward        <= '0;
      entry_forwarded      <= '0;
      entry_superseded     <= '0;
      entry_inflight       <= '0;
      entry_stale          <= '0;
      entry_resolved       <= '0;
      entry_tag_error      <= '0;
      entry_owner_pending  <= '0;
      entry_update_pending <= '0;
      entry_update_final   <= '0;
    end else begin

      // Owners passed on by the write that issued in the last cycle
      for (int e = 0; e < 16; e++) begin
        if (passed_to[e] && entry_forward[e]) begin
          entry_forward[e]   <= 1'b0;
          entry_forwarded[e] <= 1'b1;
        end
      end

      // A lookup that leaves while an older write to its line has not issued
      // takes that write's owner. A lookup sent again after a discard reads
      // the bank anew.
      if (lookup_taken) begin
        entry_forward[lookup_index]   <= entry_depends[lookup_index];
        entry_forwarded[lookup_index] <= 1'b0;
      end

      // Dependences end with the owner effect they wait for
      for (int e = 0; e < 16; e++) begin
        if (entry_depends[e] && owner_clear[entry_depend_index[e]]) begin
          entry_depends[e] <= 1'b0;
          entry_forward[e] <= 1'b0;
        end
      end
      entry_owner_pending <= entry_owner_pending & ~owner_clear;

      // Interlock result. The key state registered at acceptance is applied
      // here, so a request with an inactive key is resolved now and a lookup
      // it sent from the port is discarded.
      if (check_valid) begin
        entry_checked[check_entry] <= 1'b1;
        if (!check_key_ok) begin
          entry_resolved[check_entry]      <= 1'b1;
          entry_owner_pending[check_entry] <= 1'b0;
        end
        if (check_restart || (!check_key_ok && check_inflight)) begin
          entry_stale[check_entry] <= 1'b1;
        end
        if (check_blocked) begin
          entry_depends[check_entry] <= 1'b1;
          if (check_inflight && !check_restart) begin
            entry_forward[check_entry] <= 1'b1;
          end
        end
        if (check_key_ok && |(check_select & entry_write)) begin
          entry_superseded <= entry_superseded | check_match;
        end
      end

      // Lookups leaving the table
      if (lookup_taken) begin
        entry_inflight[lookup_index] <= 1'b1;
      end

      // Lookup results. A miss discards every younger lookup in flight.
      if (result_lookup) begin
        entry_inflight[result_entry] <= 1'b0;
        if (result_stale) begin
          entry_stale[result_entry] <= 1'b0;
          if (result_hit && |(result_select & entry_write)) begin
            entry_update_pending[result_entry] <= 1'b1;
            entry_update_final[result_entry]   <= 1'b0;
          end
        end else if (result_error) begin
          entry_resolved[result_entry]  <= 1'b1;
          entry_tag_error[result_entry] <= 1'b1;
        end else if (result_hit) begin
          entry_resolved[result_entry] <= 1'b1;
        end
      end

      if (miss_start) begin
        for (int e = 0; e < 16; e++) begin
          if (entry_inflight[e] && e != int'(result_entry)) begin
            entry_stale[e] <= 1'b1;
          end
        end
      end

      if (miss_error) begin
        entry_resolved[miss_entry]  <= 1'b1;
        entry_tag_error[miss_entry] <= 1'b1;
      end

`ifdef MEE_REVISION_A1
      // A write dropped by the A1 write rule answers with the error bit
      if (issue_dropped) begin
        entry_tag_error[issue_entry] <= 1'b1;
      end
`endif

      // Owner update or release of an issued write
      if (issue_write) begin
        entry_update_pending[issue_entry] <= 1'b1;
        entry_update_final[issue_entry]   <= 1'b1;
      end

      if (update_taken) begin
        entry_update_pending[update_entry] <= 1'b0;
      end

      if (table_pop) begin
        entry_valid[head_index] <= 1'b0;
      end

      // Allocation comes last. The tail entry is free, so no other update
      // above can name it.
      if (accept) begin
        entry_valid[tail_index]          <= 1'b1;
        entry_checked[tail_index]        <= 1'b0;
        entry_depends[tail_index]        <= 1'b0;
        entry_forward[tail_index]        <= 1'b0;
        entry_forwarded[tail_index]      <= 1'b0;
        entry_superseded[tail_index]     <= 1'b0;
        entry_inflight[tail_index]       <= bypass_taken;
        entry_stale[tail_index]          <= 1'b0;
        entry_resolved[tail_index]       <= 1'b0;
        entry_tag_error[tail_index]      <= 1'b0;
        entry_owner_pending[tail_index]  <= accept_write;
        entry_update_pending[tail_index] <= 1'b0;
        entry_update_final[tail_index]   <= 1'b0;
      end
    end
  end

  // Payload fields without reset
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_write[tail_index] <= accept_write;
      entry_key[tail_index]   <= accept_key;
      entry_line[tail_index]  <= accept_line;
    end

    if (check_valid) begin
      entry_key_error[check_entry] <= !check_key_ok;
    end

    if (check_valid && check_blocked) begin
      entry_depend_index[check_entry] <= check_index;
    end

    if (result_lookup && result_hit) begin
      entry_way[result_entry] <= result_way;
      if (!result_stale && !result_passed) begin
        entry_owner[result_entry]       <= result_owner;
        entry_owner_match[result_entry] <= result_owner == result_key;
      end
    end

    for (int e = 0; e < 16; e++) begin
      if (passed_to[e] && entry_forward[e]) begin
        entry_owner[e]       <= passed_owner;
        entry_owner_match[e] <= passed_owner == entry_key[e];
      end
    end

    if (issue_write) begin
      entry_update_release[issue_entry] <= issue_release;
    end
    if (result_lookup && result_stale && result_hit) begin
      entry_update_release[result_entry] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  //  Checks
  // ---------------------------------------------------------------------------

  // Pins per bank, counted from lookup results and owner updates
  logic [7:0][4:0] pins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pins <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        pins[b] <= pins[b] + 5'(result_lookup && result_hit && |(result_select & entry_write) &&
                                bank_of(result_select) == 3'(b)) -
                             5'(update_taken && bank_of(update_pick) == 3'(b));
      end
    end
  end

  // Checks start once reset has acted, since every flop powers up unknown
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      for (int b = 0; b < 8; b++) begin
        assert (pins[b] <= 5'd16)
          else $error("more than 16 pins in bank %0d", b);
      end
      assert (!(accept && occupancy == 5'd16))
        else $error("request table overflow");
      assert (!(table_pop && occupancy == 5'd0))
        else $error("request table underflow");
      assert (lookup_pointer - head <= occupancy)
        else $error("lookup pointer outside the request table");
      assert (!(result_lookup && !(|(result_select & entry_inflight))))
        else $error("lookup result for an entry without a lookup in flight");
      assert (!((lookup_taken || bypass_taken) && update_valid))
        else $error("lookup taken while an owner update waits");
    end
  end

endmodule
