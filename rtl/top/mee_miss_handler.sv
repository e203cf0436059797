// -----------------------------------------------------------------------------
//  mee_miss_handler.sv                       Tag miss, fill and write-back queue
// -----------------------------------------------------------------------------

module mee_miss_handler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain,
  input  logic        drain_late,

  input  logic        miss_start,
  input  logic [41:0] lookup_line,
  output logic        miss_active,
  output logic        miss_error,
  output logic        fetch_error,

  input  logic [63:0] key_active,
  input  logic        retire_waiting,
  input  logic [5:0]  retire_key,

  // FILL operation
  output logic        fill_valid,
  output logic [41:0] fill_line,
  output logic [23:0] fill_owners,
  output logic        fill_dirty,
  input  logic        fill_taken,

  input  logic        result_fill,
  input  logic        result_retry,
  input  logic        result_writeback,
  input  logic [28:0] result_writeback_tag,
  input  logic [63:0] result_word,

  // Write-backs from the retirement walk
  input  logic        walk_writeback_valid,
  input  logic [39:0] walk_writeback_group,
  input  logic [63:0] walk_writeback_word,
  output logic [1:0]  writeback_count,
  output logic        fetch_idle,

  // Tag fetch port
  output logic        tf_req_valid,
  input  logic        tf_req_ready,
  output logic        tf_req_write,
  output logic [39:0] tf_req_addr,
  output logic [63:0] tf_req_data,
  input  logic        tf_rsp_valid,
  output logic        tf_rsp_ready,
  input  logic [63:0] tf_rsp_data
);

  typedef enum logic [3:0] {
    IDLE,
    ADDRESS,
    FETCH,
    WAIT,
    DECODE,
    CARRY,
    SCREEN,
    FILL,
    ANSWER
  } state_t;

  state_t      state;

  logic             fetch_load;
  logic             fetch_port_free;
  logic             word_taken;
  logic             landed_valid;
  logic [63:0]      landed_word;
  logic [63:0]      fetched_word;
  logic [56:0]      decoded_data;
  logic             decoded_uncorrectable;
  logic [23:0]      owners;
  logic             uncorrectable;
  logic [23:0]      carried_owners;
  logic             carried_uncorrectable;
  logic [23:0]      screened_owners;
  logic             screened_dirty;

  // Write-back queue
  logic [1:0][39:0] writeback_group;
  logic [1:0][63:0] writeback_word;
  logic             writeback_head;
  logic             writeback_tail;
  logic             writeback_push;
  logic [39:0]      writeback_push_group;
  logic [63:0]      writeback_push_word;
  logic             writeback_pop;

  assign miss_active = state != IDLE;

  // ---------------------------------------------------------------------------
  //  Sequence
  // ---------------------------------------------------------------------------

  // The request register takes a new request only when empty, so
  // tf_req_ready drives its valid bit alone.
  assign fetch_port_free = !tf_req_valid;
  assign fetch_load      = state == FETCH && writeback_count == 2'd0 && fetch_port_free;
  assign word_taken      = state == WAIT && landed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (miss_start) state <= ADDRESS;
        ADDRESS: state <= FETCH;
        FETCH:   if (fetch_load) state <= WAIT;
        WAIT:    if (word_taken) state <= DECODE;
        DECODE:  state <= CARRY;
        CARRY:   state <= SCREEN;
        SCREEN: begin
          if (carried_uncorrectable) begin
            state <= IDLE;
          end else begin
            state <= FILL;
          end
        end
        FILL:    if (fill_taken) state <= ANSWER;
        ANSWER: begin
          if (result_fill && result_retry) begin
            state <= FILL;
          end else if (result_fill) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Returned words land in a register beside the pins before they are
  // used, since the port is a partition row away from the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= tf_rsp_valid && tf_rsp_ready && !drain_late;
    end
  end

  always_ff @(posedge clk) begin
    landed_word <= tf_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      fill_line <= lookup_line;
    end
    if (word_taken) begin
      fetched_word <= landed_word;
    end
  end

  assign miss_error  = state == SCREEN && carried_uncorrectable;
  assign fetch_error = miss_error;

  // ---------------------------------------------------------------------------
  //  Decode and fill rule
  // ---------------------------------------------------------------------------

  mee_secded_decode u_decode (
    .word          (fetched_word),
    .data          (decoded_data),
    .corrected     (),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      owners        <= decoded_data[23:0];
      uncorrectable <= decoded_uncorrectable;
    end
  end

  // The word is fetched and decoded beside the tag-fetch pins on the south
  // edge, and screened beside the key state in the spine. The owners take a
  // cycle of their own to cross the partition row between them
  // (top-final-1: 132 ps short at SS as one cycle with the screen).
  always_ff @(posedge clk) begin
    if (state == CARRY) begin
      carried_owners        <= owners;
      carried_uncorrectable <= uncorrectable;
    end
  end

  // Owners naming a key that is not active are cleared, and the entry is
  // then dirty so that the cleared owners reach memory at eviction. A key
  // being retired still counts as the owner until its walk starts, because
  // the fills before the walk serve requests accepted before the retirement.
  always_comb begin
    screened_dirty = 1'b0;
    for (int f = 0; f < 4; f++) begin
      if (carried_owners[6*f +: 6] != 6'd0 && !key_active[carried_owners[6*f +: 6]] &&
          !(retire_waiting && carried_owners[6*f +: 6] == retire_key)) begin
        screened_owners[6*f +: 6] = 6'd0;
        screened_dirty            = 1'b1;
      end else begin
        screened_owners[6*f +: 6] = carried_owners[6*f +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCREEN) begin
      fill_owners <= screened_owners;
      fill_dirty  <= screened_dirty;
    end
  end

  // A FILL waits for room in the queue, because its victim may be dirty
  assign fill_valid = state == FILL && writeback_count != 2'd2;

  // ---------------------------------------------------------------------------
  //  Write-back queue
  // ---------------------------------------------------------------------------

  assign writeback_push       = (state == ANSWER && result_fill && !result_retry && result_writeback) || walk_writeback_valid;
  assign writeback_push_group = walk_writeback_valid ? walk_writeback_group : {result_writeback_tag, fill_line[12:2]};
  assign writeback_push_word  = walk_writeback_valid ? walk_writeback_word : result_word;
  assign writeback_pop        = writeback_count != 2'd0 && fetch_port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_head  <= '0;
      writeback_tail  <= '0;
      writeback_count <= '0;
    end else begin
      if (writeback_push) begin
        writeback_tail <= !writeback_tail;
      end
      if (writeback_pop) begin
        writeback_head <= !writeback_head;
      end
      writeback_count <= writeback_count + 2'(writeback_push) - 2'(writeback_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_push) begin
      writeback_group[writeback_tail] <= writeback_push_group;
      writeback_word[writeback_tail]  <= writeback_push_word;
    end
  end

  assign fetch_idle = writeback_count == 2'd0 && !tf_req_valid;

  // ---------------------------------------------------------------------------
  //  Tag fetch port
  // ---------------------------------------------------------------------------

  // Write-backs leave ahead of a fetch, and the controller serves the port in
  // order, so a fetch never overtakes a write-back of its own group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tf_req_valid <= 1'b0;
    end else if (writeback_pop || fetch_load) begin
      tf_req_valid <= 1'b1;
    end else if (tf_req_ready) begin
      tf_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_pop) begin
      tf_req_write <= 1'b1;
      tf_req_addr  <= writeback_group[writeback_head];
      tf_req_data  <= writeback_word[writeback_head];
    end else if (fetch_load) begin
      tf_req_write <= 1'b0;
      tf_req_addr  <= fill_line[41:2];
      tf_req_data  <= '0;
    end
  end

  // Beats in the drain window answer fetches from before the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tf_rsp_ready <= 1'b0;
    end else begin
      tf_rsp_ready <= 1'b1;
    end
  end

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
      assert (!(writeback_push && writeback_count == 2'd2 && !writeback_pop))
        else $error("write-back queue overflow");
      assert (!(walk_writeback_valid && state == ANSWER && result_fill && result_writeback))
        else $error("fill and walk write-backs in one cycle");
      assert (!(miss_start && state != IDLE))
        else $error("second miss while one is outstanding");
    end
  end

endmodule
