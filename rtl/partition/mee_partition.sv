// -----------------------------------------------------------------------------
//  mee_partition.sv                          Crypto partition of the engine
// -----------------------------------------------------------------------------

module mee_partition (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         blk_in_key_valid,
  input  logic [5:0]   blk_in_key_id,
  input  logic         blk_in_valid,
  input  logic         blk_in_decrypt,
  input  logic [43:0]  blk_in_addr,
  input  logic [127:0] blk_in_data,
  output logic         blk_out_valid,
  output logic [127:0] blk_out_data,

  input  logic         tag_req_valid,
  output logic         tag_req_ready,
  input  logic [2:0]   tag_req_op,
  input  logic [4:0]   tag_req_id,
  input  logic [7:0]   tag_req_set,
  input  logic [28:0]  tag_req_tag,
  input  logic         tag_req_way,
  input  logic [1:0]   tag_req_field,
  input  logic [5:0]   tag_req_owner,
  input  logic [23:0]  tag_req_owners,
  input  logic         tag_req_dirty,
  input  logic         tag_req_pin,
  output logic         tag_rsp_valid,
  output logic [4:0]   tag_rsp_id,
  output logic         tag_rsp_hit,
  output logic         tag_rsp_way,
  output logic [5:0]   tag_rsp_owner,
  output logic         tag_rsp_error,
  output logic         tag_rsp_retry,
  output logic         tag_rsp_wb,
  output logic [28:0]  tag_rsp_wb_tag,
  output logic [63:0]  tag_rsp_word,

  input  logic         reg_in_valid,
  input  logic         reg_in_write,
  input  logic         reg_in_response,
  input  logic         reg_in_error,
  input  logic         reg_in_broadcast,
  input  logic [2:0]   reg_in_hop,
  input  logic [7:0]   reg_in_index,
  input  logic [31:0]  reg_in_data,
  output logic         reg_out_valid,
  output logic         reg_out_write,
  output logic         reg_out_response,
  output logic         reg_out_error,
  output logic         reg_out_broadcast,
  output logic [2:0]   reg_out_hop,
  output logic [7:0]   reg_out_index,
  output logic [31:0]  reg_out_data
);

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Revision A1 nets
  // ---------------------------------------------------------------------------

  // These nets carry their names through synthesis so that the metal-only
  // A1 change can reach them. The reserved status bit is a real read path:
  // the register station keeps its hierarchy in synthesis, so the constant
  // stops at its pin. A plain constant there would share the scan outputs'
  // tie net, so the bit gets a tie cell of its own on the named net.
  (* keep *) wire status_write;
  (* keep *) wire status_reserved_bit;
  (* keep *) wire tag_corrected;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The reset pin feeds one register, which drives the partition's own reset
  // tree. The top's reset pipeline therefore needs only one cycle to cross
  // the die.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Round unit and key RAM
  // ---------------------------------------------------------------------------

  logic         load_start;
  logic [5:0]   load_key_id;
  logic [127:0] load_key;
  logic         load_done;

  mee_crypto u_crypto (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // ---------------------------------------------------------------------------
  // Tag bank
  // ---------------------------------------------------------------------------

  logic tag_uncorrectable;

  mee_tag_bank u_tag_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tag_req_valid  (tag_req_valid),
    .tag_req_ready  (tag_req_ready),
    .tag_req_op     (tag_req_op),
    .tag_req_id     (tag_req_id),
    .tag_req_set    (tag_req_set),
    .tag_req_tag    (tag_req_tag),
    .tag_req_way    (tag_req_way),
    .tag_req_field  (tag_req_field),
    .tag_req_owner  (tag_req_owner),
    .tag_req_owners (tag_req_owners),
    .tag_req_dirty  (tag_req_dirty),
    .tag_req_pin    (tag_req_pin),
    .tag_rsp_valid  (tag_rsp_valid),
    .tag_rsp_id     (tag_rsp_id),
    .tag_rsp_hit    (tag_rsp_hit),
    .tag_rsp_way    (tag_rsp_way),
    .tag_rsp_owner  (tag_rsp_owner),
    .tag_rsp_error  (tag_rsp_error),
    .tag_rsp_retry  (tag_rsp_retry),
    .tag_rsp_wb     (tag_rsp_wb),
    .tag_rsp_wb_tag (tag_rsp_wb_tag),
    .tag_rsp_word   (tag_rsp_word),
    .corrected      (tag_corrected),
    .uncorrectable  (tag_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Register station
  // ---------------------------------------------------------------------------

  mee_reg_station u_reg_station (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_in_valid        (reg_in_valid),
    .reg_in_write        (reg_in_write),
    .reg_in_response     (reg_in_response),
    .reg_in_error        (reg_in_error),
    .reg_in_broadcast    (reg_in_broadcast),
    .reg_in_hop          (reg_in_hop),
    .reg_in_index        (reg_in_index),
    .reg_in_data         (reg_in_data),
    .reg_out_valid       (reg_out_valid),
    .reg_out_write       (reg_out_write),
    .reg_out_response    (reg_out_response),
    .reg_out_error       (reg_out_error),
    .reg_out_broadcast   (reg_out_broadcast),
    .reg_out_hop         (reg_out_hop),
    .reg_out_index       (reg_out_index),
    .reg_out_data        (reg_out_data),
    .load_start          (load_start),
    .load_key_id         (load_key_id),
    .load_key            (load_key),
    .load_done           (load_done),
    .uncorrectable_found (tag_uncorrectable),
    .status_reserved_bit (status_reserved_bit),
    .status_write        (status_write)
  );

  // ---------------------------------------------------------------------------
  // Reserved status bit
  // ---------------------------------------------------------------------------

`ifdef MEE_REVISION_A1

  // Sticky corrected-tag-error bit. A correction in the cycle of a clear
  // sets it again.
  logic corrected_bit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_bit <= 1'b0;
    end
    else begin
      corrected_bit <= tag_corrected || corrected_bit && !(status_write && reg_in_data[1]);
    end
  end

  assign status_reserved_bit = corrected_bit;

`else

  mee_tie_low u_status_tie (
    .low (status_reserved_bit)
  );

`endif

endmodule
