// -----------------------------------------------------------------------------
//  mee_ring_master.sv                        Top registers and inner ring master
// -----------------------------------------------------------------------------

module mee_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        drain,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [63:0] request_data,

  output logic        response_valid,
  input  logic        response_ready,
  output logic [63:0] response_data,

  output logic        reg_out_valid,
  output logic        reg_out_write,
  output logic        reg_out_response,
  output logic        reg_out_error,
  output logic        reg_out_broadcast,
  output logic [2:0]  reg_out_hop,
  output logic [7:0]  reg_out_index,
  output logic [31:0] reg_out_data,

  input  logic        reg_in_valid,
  input  logic        reg_in_write,
  input  logic        reg_in_response,
  input  logic        reg_in_error,
  input  logic        reg_in_broadcast,
  input  logic [7:0]  reg_in_index,
  input  logic [31:0] reg_in_data,

  output logic        retire_start,
  output logic [5:0]  retire_key,
  input  logic        retire_busy,
  output logic        activate_start,
  output logic [5:0]  activate_key,
  input  logic [63:0] key_retired,
  input  logic        fetch_error
);

  // Targets
  localparam logic [3:0]  TARGET_TOP            = 4'd8;
  localparam logic [3:0]  TARGET_BROADCAST      = 4'd15;

  // Top registers
  localparam logic [7:0]  REGISTER_ID           = 8'h00;
  localparam logic [7:0]  REGISTER_RETIRE       = 8'h01;
  localparam logic [7:0]  REGISTER_ACTIVATE     = 8'h02;
  localparam logic [7:0]  REGISTER_RETIRED_LOW  = 8'h03;
  localparam logic [7:0]  REGISTER_RETIRED_HIGH = 8'h04;
  localparam logic [7:0]  REGISTER_FETCH_ERRORS = 8'h05;
  localparam logic [31:0] ENGINE_ID             = 32'h4D45_0008;

  // Partition station registers
  localparam logic [7:0]  REGISTER_STATUS       = 8'h00;
  localparam logic [7:0]  REGISTER_KEY_LOAD     = 8'h01;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    INNER_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        in_ring;

  // Request fields
  logic [61:0] request;
  logic        write;
  logic [3:0]  target;
  logic [7:0]  index;
  logic [31:0] write_data;
  logic [5:0]  key;

  // Decoded request
  logic        to_top;
  logic        to_partition;
  logic        to_broadcast;
  logic        key_load;
  logic        key_is_retired;
  logic        broadcast_register;

  // Top register access
  logic        top_error;
  logic [31:0] top_read_data;
  logic        retire_write;
  logic        activate_write;
  logic        fetch_errors_write;

  // Inner ring
  logic        refused;
  logic        reg_out_launch;
  logic        reg_in_match;
  logic        inner_error;

  // Response
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] fetch_errors;

  // ---------------------------------------------------------------------------
  //  Request intake
  // ---------------------------------------------------------------------------

  // rst_n gates the handshakes directly because the state register clears
  // only one cycle into a reset. No request is taken in the drain window,
  // while the ring side of the crossing is still settling from the reset.
  assign request_ready = rst_n && !drain && !in_ring && state == IDLE;

  // A flit in the inner ring outlives a ring reset, since the stations are
  // cleared by the core reset alone, and a key load can hold it in each
  // station for a controller round trip. It carries no tag, so no request is
  // taken until it is back. Only the core reset clears this flag.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_ring <= 1'b0;
    end else if (reg_out_valid) begin
      in_ring <= 1'b1;
    end else if (reg_in_valid) begin
      in_ring <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      request <= request_data[61:0];
    end
  end

  assign write      = request[61];
  assign target     = request[47:44];
  assign index      = request[39:32];
  assign write_data = request[31:0];
  assign key        = request[5:0];

  // ---------------------------------------------------------------------------
  //  Decode
  // ---------------------------------------------------------------------------

  // A key ID is retired when it is not active and not the one being retired.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      to_top             <= target == TARGET_TOP;
      to_partition       <= !target[3];
      to_broadcast       <= target == TARGET_BROADCAST;
      key_load           <= write && index == REGISTER_KEY_LOAD;
      key_is_retired     <= key_retired[key] && !(retire_busy && retire_key == key);
      broadcast_register <= index == REGISTER_STATUS
                         || index == REGISTER_KEY_LOAD
                         || index[7:2] == 6'b000001;
    end
  end

  // ---------------------------------------------------------------------------
  //  Top registers
  // ---------------------------------------------------------------------------

  always_comb begin
    top_error          = 1'b0;
    top_read_data      = '0;
    retire_write       = 1'b0;
    activate_write     = 1'b0;
    fetch_errors_write = 1'b0;
    case (index)
      REGISTER_ID: begin
        top_error     = write;
        top_read_data = ENGINE_ID;
      end
      REGISTER_RETIRE: begin
        top_error     = write && retire_busy;
        retire_write  = write && !retire_busy;
        top_read_data = {23'h0, retire_busy, 2'b00, retire_key};
      end
      REGISTER_ACTIVATE: begin
        top_error      = write && (retire_busy || !key_is_retired);
        activate_write = write && !retire_busy && key_is_retired;
      end
      REGISTER_RETIRED_LOW: begin
        top_error     = write;
        top_read_data = key_retired[31:0];
      end
      REGISTER_RETIRED_HIGH: begin
        top_error     = write;
        top_read_data = key_retired[63:32];
      end
      REGISTER_FETCH_ERRORS: begin
        fetch_errors_write = write;
        top_read_data      = fetch_errors;
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  // Retirement and activation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_start   <= 1'b0;
      activate_start <= 1'b0;
    end else begin
      retire_start   <= state == EXECUTE && to_top && retire_write;
      activate_start <= state == EXECUTE && to_top && activate_write;
    end
  end

  // The key registers and the error count survive a ring reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retire_key   <= '0;
      activate_key <= '0;
    end else if (state == EXECUTE && to_top) begin
      if (retire_write) begin
        retire_key <= key;
      end
      if (activate_write) begin
        activate_key <= key;
      end
    end
  end

  // Saturating count of uncorrectable fetched tag words
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_errors <= '0;
    end else if (state == EXECUTE && to_top && fetch_errors_write) begin
      fetch_errors <= 32'(fetch_error);
    end else if (fetch_error && fetch_errors != '1) begin
      fetch_errors <= fetch_errors + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  //  Request execution
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid && request_ready) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (reg_out_launch) begin
            state <= INNER_WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        INNER_WAIT: begin
          if (reg_in_match) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  //  Inner ring
  // ---------------------------------------------------------------------------

  // Key loads are refused here for unicast and broadcast alike, because the
  // stations do not know the key state.
  always_comb begin
    refused = 1'b0;
    if (to_broadcast) begin
      refused = !write || !broadcast_register || (key_load && !key_is_retired);
    end else if (to_partition) begin
      refused = key_load && !key_is_retired;
    end
  end

  assign reg_out_launch   = (to_partition || to_broadcast) && !refused;
  assign reg_out_response = 1'b0;
  assign reg_out_error    = 1'b0;

  // Partitions p0 to p3 are hops 0 to 3, and p7 to p4 are hops 4 to 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_out_valid <= 1'b0;
    end else begin
      reg_out_valid <= state == EXECUTE && reg_out_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      reg_out_write     <= write;
      reg_out_broadcast <= to_broadcast;
      reg_out_hop       <= target[2] ? 3'(4'd11 - target) : target[2:0];
      reg_out_index     <= index;
      reg_out_data      <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  //  Response
  // ---------------------------------------------------------------------------

  // A returning flit is taken only in INNER_WAIT and only if it matches the
  // request, so a flit left over from before a ring reset is dropped. A
  // unicast flit that comes back as a request found no station.
  assign reg_in_match = reg_in_valid
                     && reg_in_write == write
                     && reg_in_broadcast == to_broadcast
                     && reg_in_index == index;

  assign inner_error = reg_in_error || !(reg_in_response || to_broadcast);

  // Write answers and error answers carry zero data.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      if (to_top) begin
        answer_error <= top_error;
        answer_data  <= (write || top_error) ? 32'h0 : top_read_data;
      end else begin
        answer_error <= 1'b1;
        answer_data  <= 32'h0;
      end
    end else if (state == INNER_WAIT && reg_in_match) begin
      answer_error <= inner_error;
      answer_data  <= (write || inner_error) ? 32'h0 : reg_in_data;
    end
  end

  assign response_valid = rst_n && state == RESPOND;
  assign response_data  = {1'b1, answer_error, request[61:32], answer_data};

endmodule
