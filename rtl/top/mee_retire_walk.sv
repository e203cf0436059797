// -----------------------------------------------------------------------------
//  mee_retire_walk.sv                        Key retirement and tag walk
// -----------------------------------------------------------------------------

module mee_retire_walk (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        retire_start,
  input  logic [5:0]  retire_key,
  output logic        retire_busy,
  output logic        retire_waiting,
  output logic [4:0]  retire_boundary,

  // Responses still owed
  input  logic [4:0]  tail,
  input  logic [4:0]  occupancy,
  input  logic [5:0]  queued,
  input  logic        accept,
  input  logic        response_valid,
  input  logic        response_transfer,

  // WALK operations
  output logic        walk_valid,
  output logic [2:0]  walk_bank,
  output logic [7:0]  walk_set,
  output logic        walk_way,
  output logic [5:0]  walk_key,
  input  logic        walk_taken,

  input  logic        result_walk,
  input  logic        result_writeback,
  input  logic [28:0] result_writeback_tag,
  input  logic [63:0] result_word,

  output logic        walk_writeback_valid,
  output logic [39:0] walk_writeback_group,
  output logic [63:0] walk_writeback_word,
  input  logic [1:0]  writeback_count,
  input  logic        fetch_idle
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WALK,
    FLUSH
  } state_t;

  state_t      state;

  logic [5:0]  owed;
  logic        transfer_seen;
  logic [12:0] issued;
  logic [12:0] answered;
  logic [1:0]  inflight;

  assign retire_busy    = state != IDLE;
  assign retire_waiting = state == WAIT;

  // ---------------------------------------------------------------------------
  //  Sequence
  // ---------------------------------------------------------------------------

  // Responses leave in order, so the owed count ends exactly with the requests
  // accepted before the retirement, those of the same cycle included. They
  // stand in the request table, the response queue and the response register.
  // Transfers are counted a cycle late to keep the ready pin off the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      owed  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (retire_start) begin
            state <= WAIT;
            owed  <= 6'(occupancy) + queued + 6'(response_valid) + 6'(accept);
          end
        end
        WAIT: begin
          if (owed == 6'd0) begin
            state <= WALK;
          end else if (transfer_seen) begin
            owed <= owed - 6'd1;
          end
        end
        WALK: begin
          if (answered == 13'd4096) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (fetch_idle) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_seen <= 1'b0;
    end else begin
      transfer_seen <= response_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && retire_start) begin
      walk_key        <= retire_key;
      retire_boundary <= tail + 5'(accept);
    end
  end

  // ---------------------------------------------------------------------------
  //  Walk order
  // ---------------------------------------------------------------------------

  // Operation n goes to bank n[2:0], way n[3] and set n[11:4], so no bank
  // sees two operations in a row. Results come back in the same order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued   <= '0;
      answered <= '0;
      inflight <= '0;
    end else if (state == WAIT) begin
      issued   <= '0;
      answered <= '0;
      inflight <= '0;
    end else begin
      if (walk_taken) begin
        issued <= issued + 13'd1;
      end
      if (result_walk) begin
        answered <= answered + 13'd1;
      end
      inflight <= inflight + 2'(walk_taken) - 2'(result_walk);
    end
  end

  // Every operation in flight may bring a write-back, so the queue must have
  // room for all of them. The count of operations in flight is kept apart
  // from the two 13-bit counters, so the issue choice sees two bits.
  assign walk_valid = state == WALK && !issued[12] && {1'b0, writeback_count} + {1'b0, inflight} < 3'd2;
  assign walk_bank  = issued[2:0];
  assign walk_way   = issued[3];
  assign walk_set   = issued[11:4];

  assign walk_writeback_valid = result_walk && result_writeback;
  assign walk_writeback_group = {result_writeback_tag, answered[11:4], answered[2:0]};
  assign walk_writeback_word  = result_word;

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
      assert (!(retire_start && state != IDLE))
        else $error("retirement started while one is running");
      assert (!(result_walk && state != WALK))
        else $error("walk result outside the walk");
      assert (inflight == 2'(issued - answered))
        else $error("walk operations in flight miscounted");
    end
  end

endmodule
