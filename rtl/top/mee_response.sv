// -----------------------------------------------------------------------------
//  mee_response.sv                           Fabric responses in acceptance order
// -----------------------------------------------------------------------------

module mee_response (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   head,
  input  logic [4:0]   tail,
  input  logic [4:0]   issue_pointer,
  input  logic         lookup_at_head,

  input  logic [15:0]  entry_write,
  input  logic [15:0]  entry_key_error,
  input  logic [15:0]  entry_tag_error,
  input  logic [15:0]  entry_owner_match,
  input  logic [15:0]  entry_owner_pending,
  input  logic [15:0]  entry_update_pending,
  input  logic [15:0]  entry_inflight,

  // Read plaintext
  input  logic         read_head_valid,
  input  logic         read_head_ready,
  input  logic         read_head_arriving,
  input  logic [511:0] read_line,
  input  logic [511:0] merged_line,
  output logic         read_wanted,
  output logic         read_pop,

  output logic         table_pop,
  output logic [5:0]   queued,
  output logic         response_transfer,

  // Fabric response port
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_write,
  output logic [511:0] fab_rsp_data,
  output logic         fab_rsp_poison,
  output logic         fab_rsp_error
);

  localparam int DEPTH = 32;

  logic [3:0]       index;
  logic             present;
  logic             passed;
  logic             head_error;
  logic             head_poison;
  logic             queue_full;

  // Response queue, slot 0 answers next
  logic [DEPTH-1:0] queue_write;
  logic [DEPTH-1:0] queue_error;
  logic [DEPTH-1:0] queue_poison;
  logic [DEPTH-1:0] moved_write;
  logic [DEPTH-1:0] moved_error;
  logic [DEPTH-1:0] moved_poison;
  logic [DEPTH:0]   queue_end;

  logic             data_ready;
  logic             done;
  logic             out_free;
  logic             queue_pop;

  // ---------------------------------------------------------------------------
  //  Head of the request table
  // ---------------------------------------------------------------------------

  // The head leaves the table once the memory issue and the lookup pointer
  // have passed it, a write has sent its owner update or release, and no
  // discarded lookup of it is still in flight. Only its response remains,
  // which waits in the queue, so a read holds no table entry while the
  // controller answers it.
  assign index   = head[3:0];
  assign present = head != tail;
  assign passed  = issue_pointer != head;

  assign head_error  = entry_key_error[index] || entry_tag_error[index];
  assign head_poison = !entry_write[index] && !head_error && !entry_owner_match[index];

  assign queue_full = queued == 6'(DEPTH);

  assign table_pop = present && passed && !lookup_at_head && !entry_owner_pending[index] &&
                     !entry_update_pending[index] && !entry_inflight[index] && !queue_full;

  // ---------------------------------------------------------------------------
  //  Response queue
  // ---------------------------------------------------------------------------

  // The queue moves up by one slot at each response, so the next response is
  // always read from the flops of slot 0.
  always_comb begin
    queue_end         = '0;
    queue_end[queued] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 6'(table_pop) - 6'(queue_pop);
    end
  end

  assign moved_write  = {1'b0, queue_write[DEPTH-1:1]};
  assign moved_error  = {1'b0, queue_error[DEPTH-1:1]};
  assign moved_poison = {1'b0, queue_poison[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (table_pop && (queue_pop ? queue_end[s + 1] : queue_end[s])) begin
        queue_write[s]  <= entry_write[index];
        queue_error[s]  <= head_error;
        queue_poison[s] <= head_poison;
      end else if (queue_pop) begin
        queue_write[s]  <= moved_write[s];
        queue_error[s]  <= moved_error[s];
        queue_poison[s] <= moved_poison[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Next response
  // ---------------------------------------------------------------------------

  assign read_wanted = queued != '0 && !queue_write[0] && !queue_error[0] && !queue_poison[0];
  assign data_ready  = read_head_valid && (read_head_ready || read_head_arriving);

  assign done = queued != '0 && (!read_wanted || data_ready);

  // The register takes a response only when empty, which keeps fab_rsp_ready
  // off its 515 enables. Responses can then leave every other cycle, well
  // above one line in six.
  assign out_free  = !fab_rsp_valid;
  assign queue_pop = done && out_free;
  assign read_pop  = queue_pop && read_wanted;

  assign response_transfer = fab_rsp_valid && fab_rsp_ready;

  // ---------------------------------------------------------------------------
  //  Response register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_valid <= 1'b0;
    end else if (queue_pop) begin
      fab_rsp_valid <= 1'b1;
    end else if (fab_rsp_ready) begin
      fab_rsp_valid <= 1'b0;
    end
  end

  // A line that leaves the partitions in this cycle goes straight into the
  // response register when it is the next one to answer. The payload loads
  // in every cycle in which the register is empty, so its clock gate enable
  // is the register's own empty flag and the queue decision reaches only the
  // valid bit. A response that cannot leave yet loads the queue head's flags
  // and zero, or the head read's own line from the blocks or from the line
  // buffer's read port; none counts until fab_rsp_valid rises.
  always_ff @(posedge clk) begin
    if (out_free) begin
      fab_rsp_write  <= queue_write[0];
      fab_rsp_poison <= queue_poison[0];
      fab_rsp_error  <= queue_error[0];
      fab_rsp_data <= ({512{read_wanted && read_head_arriving}} & merged_line) |
                      ({512{read_wanted && !read_head_arriving}} & read_line);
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
      assert (queued <= 6'(DEPTH))
        else $error("response queue overflow");
    end
  end

endmodule
