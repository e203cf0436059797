// -----------------------------------------------------------------------------
//  x_reset_tb.sv                             Control outputs known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module x_reset_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [511:0] wide_zero = '0;
  logic         fab_req_ready;
  logic         fab_rsp_valid;
  logic         fab_rsp_write;
  logic         fab_rsp_poison;
  logic         fab_rsp_error;
  logic [511:0] fab_rsp_data;
  logic         mc_req_valid;
  logic         mc_req_write;
  logic [41:0]  mc_req_addr;
  logic [511:0] mc_req_data;
  logic         mc_rsp_ready;
  logic         tf_req_valid;
  logic         tf_req_write;
  logic [39:0]  tf_req_addr;
  logic [63:0]  tf_req_data;
  logic         tf_rsp_ready;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [44:0]  scan_out;

  always #0.4545 clk = ~clk;
  always #2.5    ring_clk = ~ring_clk;

  nutria_mee dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (45'd0),
    .scan_out       (scan_out),
    .fab_req_valid  (1'b0),
    .fab_req_ready  (fab_req_ready),
    .fab_req_addr   (48'd0),
    .fab_req_key_id (6'd0),
    .fab_req_write  (1'b0),
    .fab_req_data   (wide_zero),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (1'b1),
    .fab_rsp_write  (fab_rsp_write),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_poison (fab_rsp_poison),
    .fab_rsp_error  (fab_rsp_error),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (1'b1),
    .mc_req_write   (mc_req_write),
    .mc_req_addr    (mc_req_addr),
    .mc_req_data    (mc_req_data),
    .mc_rsp_valid   (1'b0),
    .mc_rsp_ready   (mc_rsp_ready),
    .mc_rsp_data    (wide_zero),
    .tf_req_valid   (tf_req_valid),
    .tf_req_ready   (1'b1),
    .tf_req_write   (tf_req_write),
    .tf_req_addr    (tf_req_addr),
    .tf_req_data    (tf_req_data),
    .tf_rsp_valid   (1'b0),
    .tf_rsp_ready   (tf_rsp_ready),
    .tf_rsp_data    (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data)
  );

  // Handshake outputs. The write, poison and error bits are payload, defined
  // only while their valid is high.
  logic [7:0] control;

  assign control = {fab_req_ready, fab_rsp_valid, mc_req_valid, mc_rsp_ready,
                    tf_req_valid, tf_rsp_ready, ring_in_ready, ring_out_valid};

  // Both resets at their minimum lengths, then both clocks run on
  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3000) @(posedge clk);
    if ($isunknown(control)) begin
      $display("X_RESET FAIL unknown control outputs %b", control);
      $finish;
    end
    $display("X_RESET PASS control outputs %b", control);
    $finish;
  end

endmodule
