// -----------------------------------------------------------------------------
//  mee_line_buffer.sv                        Merge and crypto result line buffer
// -----------------------------------------------------------------------------

module mee_line_buffer (
  input  logic              clk,
  input  logic              rst_n,

  // Reservation at dispatch
  input  logic              key_stage_write,
  input  logic              key_stage_read,
  output logic              line_space,
  input  logic              allocate_valid,
  input  logic              allocate_write,
  input  logic              allocate_direct,

  // Partition block outputs, and the cycle in which each group's blocks
  // leave as counted from dispatch
  input  logic [1:0]        arrival,
  input  logic [1:0]        arrival_next,
  input  logic [7:0]        blk_out_valid,
  input  logic [7:0][127:0] blk_out_data,
  output logic [511:0]      merged_line,

  // Read ports, one for each direction
  output logic [511:0]      write_line,
  output logic [511:0]      read_line,

  // Write ciphertext in write order
  output logic              write_head_valid,
  output logic              write_head_ready,
  output logic              write_head_arriving,
  input  logic              write_pop,

  // Read plaintext in read order
  output logic              read_head_valid,
  output logic              read_head_ready,
  output logic              read_head_arriving,
  input  logic              read_pop
);

  localparam int LINES = 5;

  logic [LINES-1:0][511:0] line_data;
  logic [LINES-1:0]        line_free;
  logic [LINES-1:0]        line_ready;
  logic [2:0]              allocate_index;
  logic [2:0]              line_count;

  // Lines in crypto in dispatch order, then each direction in its own order
  logic [7:0][4:0]         arrival_queue;
  logic [3:0]              arrival_head;
  logic [3:0]              arrival_tail;
  logic [7:0][2:0]         write_queue;
  logic [3:0]              write_head;
  logic [3:0]              write_tail;
  logic [7:0][3:0]         read_queue;
  logic [3:0]              read_head;
  logic [3:0]              read_tail;

  logic [4:0]              arrival_entry;
  logic [3:0]              read_entry;
  logic                    arrive;
  logic                    arrive_write;
  logic                    arrive_direct;
  logic [2:0]              arrive_index;
  logic [2:0]              write_index;
  logic                    read_direct;
  logic [2:0]              read_index;
  logic [LINES-1:0]        write_select;
  logic [LINES-1:0]        read_select;

  // Next-cycle forms of the port selects and of the arrival matches
  logic [7:0][4:0]         arrival_queue_next;
  logic [7:0][2:0]         write_queue_next;
  logic [7:0][3:0]         read_queue_next;
  logic [3:0]              write_tail_next;
  logic [3:0]              read_tail_next;
  logic [4:0]              arrival_entry_next;
  logic [2:0]              write_index_stay;
  logic [2:0]              write_index_pop;
  logic                    write_valid_stay;
  logic                    write_valid_pop;
  logic [3:0]              read_entry_stay;
  logic [3:0]              read_entry_pop;
  logic                    read_valid_stay;
  logic                    read_valid_pop;
  logic [LINES-1:0]        write_select_stay;
  logic [LINES-1:0]        write_select_pop;
  logic [LINES-1:0]        read_select_stay;
  logic [LINES-1:0]        read_select_pop;
  logic                    arrive_next;
  logic                    write_arriving_stay;
  logic                    write_arriving_pop;
  logic                    read_arriving_stay;
  logic                    read_arriving_pop;
  logic [LINES-1:0]        ready_next;
  logic [LINES-1:0]        write_select_comb;
  logic [LINES-1:0]        read_select_comb;
  logic                    write_arriving_comb;
  logic                    read_arriving_comb;

  // ---------------------------------------------------------------------------
  //  Reservation
  // ---------------------------------------------------------------------------

  // The lines of the current key and block cycles are counted before they
  // show in the count
  assign line_space = {1'b0, line_count} + 4'(allocate_valid && !allocate_direct) +
                      4'(key_stage_write) + 4'(key_stage_read) < 4'(LINES);

  always_comb begin
    allocate_index = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (line_free[i]) begin
        allocate_index = 3'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Merge
  // ---------------------------------------------------------------------------

  // Each column selects between its lower and upper partition. The selects
  // and write enables come from the dispatch history, not from the
  // partitions' blk_out_valid, which arrives too late to fan out to every
  // line.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      merged_line[128*c +: 128] = ({128{arrival[0]}} & blk_out_data[c]) |
                                  ({128{arrival[1]}} & blk_out_data[c+4]);
    end
  end

  assign arrive        = |arrival;
  assign arrival_entry = arrival_queue[arrival_head[2:0]];
  assign arrive_write  = arrival_entry[4];
  assign arrive_direct = arrival_entry[3];
  assign arrive_index  = arrival_entry[2:0];

  // ---------------------------------------------------------------------------
  //  Queue heads
  // ---------------------------------------------------------------------------

  assign write_index      = write_queue[write_head[2:0]];
  assign write_head_valid = write_head != write_tail;
  assign write_head_ready = line_ready[write_index];

  assign write_arriving_comb = arrive && arrive_write && write_head_valid &&
                               arrive_index == write_index;

  assign read_entry      = read_queue[read_head[2:0]];
  assign read_direct     = read_entry[3];
  assign read_index      = read_entry[2:0];
  assign read_head_valid = read_head != read_tail;
  assign read_head_ready = !read_direct && line_ready[read_index];
  assign read_arriving_comb = arrive && !arrive_write && read_head_valid &&
                              (read_direct ? arrive_direct : arrive_index == read_index);

  // ---------------------------------------------------------------------------
  //  Read ports
  // ---------------------------------------------------------------------------

  // Each direction has a port of its own, selected by its queue head alone.
  // A port reads zero unless its head's line holds that head's result, so the
  // write port shows only the oldest waiting write's ciphertext, never a
  // read's plaintext, and the read port only the oldest waiting read's
  // plaintext. The selects, and the matches that tell whether the head's
  // line is arriving from the partitions, fan out to 512 bits across the
  // spine, so each comes from a register of its own. That register is loaded
  // with the value that the heads, queues and lines will give in the next
  // cycle: one form for a head that stays and one for a head that is popped,
  // chosen by the pop at the end, so that the issue and response decisions
  // reach only that last multiplexer.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      write_select_comb[i] = write_head_valid && write_index == 3'(i) && line_ready[i];
      read_select_comb[i]  = read_head_valid && !read_direct && read_index == 3'(i) && line_ready[i];
    end
  end

  // Queues after this cycle's allocation. A line that arrives in this cycle
  // is ready in the next. A pop clears only the popped head's own line, which
  // neither form of the next head uses: a line serves one entry of one queue
  // until that entry's pop.
  always_comb begin
    arrival_queue_next = arrival_queue;
    write_queue_next   = write_queue;
    read_queue_next    = read_queue;
    if (allocate_valid) begin
      arrival_queue_next[arrival_tail[2:0]] = {allocate_write, allocate_direct, allocate_index};
    end
    if (allocate_valid && allocate_write) begin
      write_queue_next[write_tail[2:0]] = allocate_index;
    end
    if (allocate_valid && !allocate_write) begin
      read_queue_next[read_tail[2:0]] = {allocate_direct, allocate_index};
    end
    for (int i = 0; i < LINES; i++) begin
      ready_next[i] = line_ready[i] || (arrive && !arrive_direct && arrive_index == 3'(i));
    end
  end

  assign write_tail_next    = write_tail + 4'(allocate_valid && allocate_write);
  assign read_tail_next     = read_tail + 4'(allocate_valid && !allocate_write);
  assign arrival_entry_next = arrival_queue_next[arrival_head[2:0] + 3'(arrive)];

  // The head that stays and the head after a pop
  assign write_index_stay = write_queue_next[write_head[2:0]];
  assign write_index_pop  = write_queue_next[write_head[2:0] + 3'd1];
  assign write_valid_stay = write_head != write_tail_next;
  assign write_valid_pop  = write_head + 4'd1 != write_tail_next;
  assign read_entry_stay  = read_queue_next[read_head[2:0]];
  assign read_entry_pop   = read_queue_next[read_head[2:0] + 3'd1];
  assign read_valid_stay  = read_head != read_tail_next;
  assign read_valid_pop   = read_head + 4'd1 != read_tail_next;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      write_select_stay[i] = write_valid_stay && write_index_stay == 3'(i) && ready_next[i];
      write_select_pop[i]  = write_valid_pop && write_index_pop == 3'(i) && ready_next[i];
      read_select_stay[i]  = read_valid_stay && !read_entry_stay[3] && read_entry_stay[2:0] == 3'(i) &&
                             ready_next[i];
      read_select_pop[i]   = read_valid_pop && !read_entry_pop[3] && read_entry_pop[2:0] == 3'(i) &&
                             ready_next[i];
    end
  end

  assign arrive_next = |arrival_next;

  assign write_arriving_stay = arrive_next && arrival_entry_next[4] && write_valid_stay &&
                               arrival_entry_next[2:0] == write_index_stay;
  assign write_arriving_pop  = arrive_next && arrival_entry_next[4] && write_valid_pop &&
                               arrival_entry_next[2:0] == write_index_pop;
  assign read_arriving_stay  = arrive_next && !arrival_entry_next[4] && read_valid_stay &&
                               (read_entry_stay[3] ? arrival_entry_next[3] :
                                                     arrival_entry_next[2:0] == read_entry_stay[2:0]);
  assign read_arriving_pop   = arrive_next && !arrival_entry_next[4] && read_valid_pop &&
                               (read_entry_pop[3] ? arrival_entry_next[3] :
                                                    arrival_entry_next[2:0] == read_entry_pop[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select        <= '0;
      read_select         <= '0;
      write_head_arriving <= 1'b0;
      read_head_arriving  <= 1'b0;
    end else begin
      write_select        <= write_pop ? write_select_pop   : write_select_stay;
      read_select         <= read_pop  ? read_select_pop    : read_select_stay;
      write_head_arriving <= write_pop ? write_arriving_pop : write_arriving_stay;
      read_head_arriving  <= read_pop  ? read_arriving_pop  : read_arriving_stay;
    end
  end

  always_comb begin
    write_line = '0;
    read_line  = '0;
    for (int i = 0; i < LINES; i++) begin
      write_line = write_line | ({512{write_select[i]}} & line_data[i]);
      read_line  = read_line  | ({512{read_select[i]}}  & line_data[i]);
    end
  end

  // ---------------------------------------------------------------------------
  //  Queues and counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_head <= '0;
      arrival_tail <= '0;
      write_head   <= '0;
      write_tail   <= '0;
      read_head    <= '0;
      read_tail    <= '0;
      line_count   <= '0;
    end else begin
      if (allocate_valid) begin
        arrival_tail <= arrival_tail + 4'd1;
      end
      if (arrive) begin
        arrival_head <= arrival_head + 4'd1;
      end
      if (allocate_valid && allocate_write) begin
        write_tail <= write_tail + 4'd1;
      end
      if (write_pop) begin
        write_head <= write_head + 4'd1;
      end
      if (allocate_valid && !allocate_write) begin
        read_tail <= read_tail + 4'd1;
      end
      if (read_pop) begin
        read_head <= read_head + 4'd1;
      end
      line_count <= line_count + 3'(allocate_valid && !allocate_direct) - 3'(write_pop) -
                    3'(read_pop && !read_direct);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      arrival_queue[arrival_tail[2:0]] <= {allocate_write, allocate_direct, allocate_index};
    end
    if (allocate_valid && allocate_write) begin
      write_queue[write_tail[2:0]] <= allocate_index;
    end
    if (allocate_valid && !allocate_write) begin
      read_queue[read_tail[2:0]] <= {allocate_direct, allocate_index};
    end
  end

  // ---------------------------------------------------------------------------
  //  Lines
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free  <= '1;
      line_ready <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (allocate_valid && !allocate_direct && allocate_index == 3'(i)) begin
          line_free[i] <= 1'b0;
        end
        if (arrive && !arrive_direct && arrive_index == 3'(i)) begin
          line_ready[i] <= 1'b1;
        end
        if ((write_pop && write_index == 3'(i)) ||
            (read_pop && !read_direct && read_index == 3'(i))) begin
          line_free[i]  <= 1'b1;
          line_ready[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (arrive && !arrive_direct && arrive_index == 3'(i)) begin
        line_data[i] <= merged_line;
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Checks
  // ---------------------------------------------------------------------------

  // Checks start once reset has acted, since every flop powers up unknown.
  // The first judges partition outputs, and the core reset reaches the
  // partitions three cycles after this block, so rst_n must be seen low for
  // four cycles in a row. A single low cycle at power-up can come from the
  // reset synchronizer's own unknown state.
  bit [2:0] reset_history = 3'b000;
  bit       checked       = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n && &reset_history) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (blk_out_valid == {{4{arrival[1]}}, {4{arrival[0]}}})
        else $error("partition output out of step with the dispatch history");
      assert (!(allocate_valid && !allocate_direct && !(|line_free)))
        else $error("line buffer overflow");
      assert (!(arrive && arrival_head == arrival_tail))
        else $error("crypto result without a reserved line");
      assert (!(write_pop && !(write_head_valid && (write_head_ready || write_head_arriving))))
        else $error("write line taken before it arrived");
      assert (!(read_pop && !(read_head_valid && (read_head_ready || read_head_arriving))))
        else $error("read line taken before it arrived");
      assert (!(read_pop && read_direct && !read_head_arriving))
        else $error("direct read line not taken on arrival");
      assert (!(arrive && arrive_direct && !arrive_write && !read_pop))
        else $error("direct read line lost");
      assert (write_select == write_select_comb && read_select == read_select_comb)
        else $error("registered port select differs from the queue heads");
      assert (write_head_arriving == write_arriving_comb && read_head_arriving == read_arriving_comb)
        else $error("registered arrival match differs from the queue heads");
    end
  end

endmodule
