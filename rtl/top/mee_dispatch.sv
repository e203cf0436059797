// -----------------------------------------------------------------------------
//  mee_dispatch.sv                           Block dispatch to partition groups
// -----------------------------------------------------------------------------

module mee_dispatch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              drain,
  input  logic              drain_late,

  // Memory read data
  input  logic              mc_rsp_valid,
  output logic              mc_rsp_ready,
  input  logic [511:0]      mc_rsp_data,

  // Reads accepted, skipped at the memory issue, and sent a cycle after it
  input  logic              read_accepted,
  input  logic              read_skipped,
  input  logic              read_sent,
  input  logic [5:0]        read_sent_key,
  input  logic [41:0]       read_sent_line,
  output logic              read_space,

  // Next response
  input  logic              read_wanted,
  input  logic              read_pop,
  input  logic              response_valid,

  // Write intake, and a write accepted in this cycle
  input  logic              fresh_write,
  input  logic [5:0]        fresh_key,
  input  logic [41:0]       fresh_line,
  input  logic              intake_valid,
  input  logic [5:0]        intake_key,
  input  logic [41:0]       intake_line,
  input  logic [511:0]      intake_data,
  output logic              intake_take,
  output logic              intake_leaving,

  // Line buffer
  input  logic              line_space,
  output logic              key_stage_write,
  output logic              key_stage_read,
  output logic              allocate_valid,
  output logic              allocate_write,
  output logic              allocate_direct,
  output logic [1:0]        arrival,
  output logic [1:0]        arrival_next,

  // Partition block ports
  output logic [7:0]        blk_in_key_valid,
  output logic [5:0]        blk_in_key_id,
  output logic [7:0]        blk_in_valid,
  output logic [7:0]        blk_in_decrypt,
  output logic [41:0]       blk_in_line,
  output logic [511:0]      blk_in_data
);

  // Slot history, bit k set when a block entered the group k+1 cycles ago. A
  // block leaves its partition 22 cycles after it enters, so the last bit
  // marks the cycle of blk_out_valid.
  localparam logic [21:0] PARITY_NEXT  = 22'h00AAAA;
  localparam logic [21:0] PARITY_ENTRY = 22'h02AAAA;

  logic [21:0]      history_lower;
  logic [21:0]      history_upper;
  logic [1:0]       slot_free;
  logic             last_group;
  logic             pick_group;

  // Key stage
  logic [1:0]       key_valid;
  logic [1:0]       armed;
  logic             armed_direct;
  logic [5:0]       key_id;
  logic [41:0]      key_line;
  logic [1:0][1:0]  key_read_next;
  logic [1:0][1:0]  block_valid_next;

  // Block stage
  logic [1:0]       block_valid;
  logic             block_write;
  logic [7:0]       data_select;
  logic             block_direct;
  logic [41:0]      block_line;
  logic [511:0]     capture;

  logic             write_pending;

  // Reads on the memory port awaiting data
  localparam int READS = 32;

  logic [READS-1:0][5:0]  read_queue_key;
  logic [READS-1:0][41:0] read_queue_line;
  logic [5:0]             read_head;
  logic [5:0]             read_tail;
  logic [5:0]             read_count;
  logic [READS-1:0]       next_read_select;
  logic [3:0]             reads_started;
  logic [5:0]             reads_open;
  logic                   reads_fit;

  logic             beat;
  logic             beat_open;
  logic             choose_write;
  logic             arm_wanted;
  logic             direct;
  logic [5:0]       read_key;
  logic [41:0]      read_line;

  // ---------------------------------------------------------------------------
  //  Memory read data
  // ---------------------------------------------------------------------------

  // Ready is high only while a read is armed, so a beat gets its key in the
  // cycle it arrives and needs no buffer beyond the capture register.
  assign beat_open = mc_rsp_ready && !drain_late;
  assign beat      = mc_rsp_valid && beat_open;

  always_ff @(posedge clk) begin
    capture <= mc_rsp_data;
  end

  // Each issued read keeps its key ID and line here until its beat, since it
  // has left the request table. The read just sent is counted against the
  // space before it is written.
  assign read_count = read_tail - read_head;
  assign read_space = read_count + 6'(read_sent) < 6'(READS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tail <= '0;
    end else if (read_sent) begin
      read_tail <= read_tail + 6'd1;
    end
  end

  // reads_open counts the reads from acceptance to their beat, whether issued
  // yet or not. It, the queue head and the count of reads started move with
  // a beat, in the registers of the last section.
  assign reads_fit = reads_open <= 6'(READS);

  always_ff @(posedge clk) begin
    if (read_sent) begin
      read_queue_key[read_tail[4:0]]  <= read_sent_key;
      read_queue_line[read_tail[4:0]] <= read_sent_line;
    end
  end

  // No read is armed in a cycle that takes a beat, so the armed read is always
  // the queue head and the data pin stays off the key and line selects.
  always_comb begin
    next_read_select                 = '0;
    next_read_select[read_head[4:0]] = 1'b1;
  end

  always_comb begin
    read_key  = '0;
    read_line = '0;
    for (int j = 0; j < READS; j++) begin
      read_key  = read_key  | ({6{next_read_select[j]}}  & read_queue_key[j]);
      read_line = read_line | ({42{next_read_select[j]}} & read_queue_line[j]);
    end
  end

  // ---------------------------------------------------------------------------
  //  Group choice
  // ---------------------------------------------------------------------------

  // A block entering two cycles from now must not share its cycle parity with
  // a block that entered in the 18 cycles before it.
  assign slot_free[0] = !(block_valid[0] || |(history_lower & PARITY_NEXT));
  assign slot_free[1] = !(block_valid[1] || |(history_upper & PARITY_NEXT));

  assign pick_group = (slot_free[0] && slot_free[1]) ? !last_group : slot_free[1];

  // ---------------------------------------------------------------------------
  //  Source choice
  // ---------------------------------------------------------------------------

  // The intake goes first, since a write held there closes the fabric port. A
  // read that answers next, with an empty response register, takes no line,
  // because its plaintext goes straight to the response register. Such a
  // read can always start, so writes holding every line cannot lock out the
  // read data that a controller may be waiting to return. With no read
  // started and a read answering next, that read is the queue head.
  assign direct = read_wanted && reads_started == 4'd0 && !response_valid;

  // A write takes a line only while every older read fits in the read queue.
  // A write issues after its older reads, so otherwise it could hold its line
  // behind a read that waits for room, while the beats that would make room
  // find the lines taken. No read is accepted while a write waits here, so
  // every open read is older than it.
  assign choose_write = ((intake_valid && !write_pending) || fresh_write) && line_space &&
                        |slot_free && reads_fit;
  // A read is armed when no write is chosen and no beat comes in the cycle
  // (the last section adds the beat).
  assign arm_wanted   = read_count != 6'd0 && (line_space || direct) && |slot_free && !drain_late;

  // ---------------------------------------------------------------------------
  //  Key stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid     <= '0;
      write_pending <= 1'b0;
    end else begin
      key_valid <= '0;
      if (choose_write) begin
        key_valid[pick_group] <= 1'b1;
      end

      if (choose_write) begin
        write_pending <= 1'b1;
      end else if (intake_take) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    armed_direct <= direct;
    if (choose_write && fresh_write) begin
      key_id   <= fresh_key;
      key_line <= fresh_line;
    end else if (choose_write) begin
      key_id   <= intake_key;
      key_line <= intake_line;
    end else begin
      key_id   <= read_key;
      key_line <= read_line;
    end
  end

  // An armed read reads its key in every cycle that it waits for its beat,
  // so the key RAM read never waits on mc_rsp_valid. The key word is used
  // only if the block follows in the next cycle. The read enables
  // (key_read_next) are formed in the last section.
  assign blk_in_key_id    = key_id;

  assign key_stage_write = |key_valid;
  assign key_stage_read  = |armed && !armed_direct;

  // ---------------------------------------------------------------------------
  //  Block stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_lower <= '0;
      history_upper <= '0;
    end else begin
      history_lower <= {history_lower[20:0], block_valid[0]};
      history_upper <= {history_upper[20:0], block_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    block_write  <= |key_valid;
    block_direct <= armed_direct;
    block_line   <= key_line;
  end

  // A line takes its place in the line buffer as its blocks enter the
  // partitions, a cycle after the beat that starts a read.
  assign allocate_valid  = |block_valid;
  assign allocate_write  = block_write;
  assign allocate_direct = !block_write && block_direct;

  assign arrival      = {history_upper[21], history_lower[21]};
  assign arrival_next = {history_upper[20], history_lower[20]};

  // The key valid, block valid and decrypt bits of each partition come from
  // a copy of their register beside that partition, since one register
  // cannot reach pins across the whole die in time.
  for (genvar p = 0; p < 8; p++) begin : g_partition
    mee_copy_select_reg #(.WIDTH(3)) u_control (
      .clk    (clk),
      .select (mc_rsp_valid),
      .d0     ({key_read_next[0][p / 4], rst_n && block_valid_next[0][p / 4], !(|key_valid)}),
      .d1     ({key_read_next[1][p / 4], rst_n && block_valid_next[1][p / 4], !(|key_valid)}),
      .q      ({blk_in_key_valid[p], blk_in_valid[p], blk_in_decrypt[p]})
    );
  end

  assign blk_in_line    = block_line;

  // Block data comes from two registers through one multiplexer per bit. Each
  // 64-bit group takes its select from its own copy of block_write, since one
  // register cannot drive 512 selects across four columns in time.
  for (genvar k = 0; k < 8; k++) begin : g_data_select
    mee_copy_reg u_select (
      .clk (clk),
      .d   (|key_valid),
      .q   (data_select[k])
    );

    assign blk_in_data[64*k +: 64] = data_select[k] ? intake_data[64*k +: 64] : capture[64*k +: 64];
  end

  assign intake_take    = |block_valid && block_write;
  assign intake_leaving = intake_take || |key_valid;

  // ---------------------------------------------------------------------------
  //  Registers that a beat changes
  // ---------------------------------------------------------------------------

  // mc_rsp_valid comes late in the cycle, after the memory controller's port
  // budget, and a beat changes registers beside every partition. So each of
  // these registers has its next value formed twice from registers and early
  // inputs alone, for a cycle without a beat (case 0) and for a cycle in
  // which mc_rsp_valid is high (case 1), and mc_rsp_valid only selects
  // between the two at the register. In the drain window every beat is taken
  // and dropped, because it answers a read issued before the core reset, so
  // mc_rsp_ready is then high.
  typedef struct packed {
    logic [5:0] read_head;
    logic [3:0] reads_started;
    logic [5:0] reads_open;
    logic [1:0] armed;
    logic       last_group;
    logic [1:0] block_valid;
    logic       mc_rsp_ready;
  } beat_state_t;

  beat_state_t       state;
  beat_state_t [1:0] state_next;

  for (genvar c = 0; c < 2; c++) begin : g_case
    logic       beat_case;
    logic [1:0] fire;
    logic       choose_arm;

    assign beat_case  = c == 1 && beat_open;
    assign fire       = armed & {2{beat_case}};
    assign choose_arm = !choose_write && !beat_case && arm_wanted;

    assign key_read_next[c][0] = rst_n && (choose_write || choose_arm) && !pick_group;
    assign key_read_next[c][1] = rst_n && (choose_write || choose_arm) && pick_group;
    assign block_valid_next[c] = key_valid | fire;

    always_comb begin
      state_next[c]            = '0;
      state_next[c].last_group = 1'b1;
      if (rst_n) begin
        state_next[c].read_head     = read_head + 6'(beat_case);
        state_next[c].reads_started = reads_started + 4'(beat_case) - 4'(read_pop);
        state_next[c].reads_open    = reads_open + 6'(read_accepted) - 6'(read_skipped) - 6'(beat_case);
        if (choose_arm) begin
          state_next[c].armed = pick_group ? 2'b10 : 2'b01;
        end
        if (choose_write) begin
          state_next[c].last_group = pick_group;
        end else if (|fire) begin
          state_next[c].last_group = fire[1];
        end else begin
          state_next[c].last_group = last_group;
        end
        state_next[c].block_valid  = block_valid_next[c];
        state_next[c].mc_rsp_ready = drain || choose_arm;
      end
    end
  end

  mee_copy_select_reg #(.WIDTH($bits(beat_state_t))) u_beat_state (
    .clk    (clk),
    .select (mc_rsp_valid),
    .d0     (state_next[0]),
    .d1     (state_next[1]),
    .q      (state)
  );

  assign read_head     = state.read_head;
  assign reads_started = state.reads_started;
  assign reads_open    = state.reads_open;
  assign armed         = state.armed;
  assign last_group    = state.last_group;
  assign block_valid   = state.block_valid;
  assign mc_rsp_ready  = state.mc_rsp_ready;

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
      assert (!(block_valid[0] && |(history_lower & PARITY_ENTRY)))
        else $error("slot rule broken in the lower group");
      assert (!(block_valid[1] && |(history_upper & PARITY_ENTRY)))
        else $error("slot rule broken in the upper group");
      assert (!(beat && read_count == 6'd0))
        else $error("memory read data without an outstanding read");
      assert (!(read_sent && read_count == 6'(READS)))
        else $error("read queue overflow");
      assert (!(read_pop && reads_started == 4'd0))
        else $error("read response without a beat");
      assert ({1'b0, reads_open} + 7'(read_accepted) >= 7'(read_skipped) + 7'(beat))
        else $error("open read count below zero");
      assert (reads_open <= 6'd48)
        else $error("more reads open than the table and the read queue hold");
      assert (data_select === {8{block_write}})
        else $error("block data select copy differs from block_write");
    end
  end

endmodule
