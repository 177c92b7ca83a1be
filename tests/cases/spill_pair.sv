module spill_pair
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,
  input  logic [511:0] rbus_in,
  output logic [511:0] rbus_out,

  input  logic         feed_valid_0,
  input  logic         feed_chain_0,
  input  logic [1:0]   feed_kind_0,
  input  logic [1:0]   feed_mask_0,
  input  logic [7:0]   feed_value_0,
  input  logic [63:0]  feed_data_0,
  output logic [1:0]   credit_ret_0,
  output logic         res_valid_0,
  input  logic         res_ready_0,
  output logic [15:0]  res_col_0,
  output logic [31:0]  res_sum_0,
  output logic [15:0]  res_row_0,
  output logic [1:0]   res_status_0,
  output logic         res_last_0,
  output logic         res_row_last_0,
  output logic         res_empty_0,
  output logic [1:0]   res_verdict_0,
  output logic [1:0]   res_restart_0,
  output logic [1:0]   res_qhigh_0,
  output logic [1:0]   res_qempty_0,

  input  logic         feed_valid_1,
  input  logic         feed_chain_1,
  input  logic [1:0]   feed_kind_1,
  input  logic [1:0]   feed_mask_1,
  input  logic [7:0]   feed_value_1,
  input  logic [63:0]  feed_data_1,
  output logic [1:0]   credit_ret_1,
  output logic         res_valid_1,
  input  logic         res_ready_1,
  output logic [15:0]  res_col_1,
  output logic [31:0]  res_sum_1,
  output logic [15:0]  res_row_1,
  output logic [1:0]   res_status_1,
  output logic         res_last_1,
  output logic         res_row_last_1,
  output logic         res_empty_1,
  output logic [1:0]   res_verdict_1,
  output logic [1:0]   res_restart_1,
  output logic [1:0]   res_qhigh_1,
  output logic [1:0]   res_qempty_1
);

  // reset path of the engine, from the synchronizer to the region registers
  logic core_rst_n;
  logic core_rst_stage_n;
  logic tile_rst_n [2];
  logic engine_rst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_n;
  end

  for (genvar t = 0; t < 2; t++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= core_rst_stage_n;
    end
  end

  always_ff @(posedge clk) begin
    engine_rst_n <= core_rst_stage_n;
  end

  logic        spill_valid [2];
  logic        spill_ready [2];
  logic        spill_write [2];
  logic [6:0]  spill_addr [2];
  logic [63:0] spill_data [2];
  logic        replay_valid [2];
  logic        replay_chain [2];
  logic [63:0] replay_data [2];
  logic        psum_enable;
  logic        psum_write;
  logic [7:0]  psum_addr;
  logic [63:0] psum_wdata;
  logic [63:0] psum_rdata;
  logic [511:0] rbus_link;

  rajgir_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:0]),
    .scan_out     (scan_out[6:0]),
    .rbus_in      (rbus_in),
    .rbus_out     (rbus_link),
    .feed_valid   (feed_valid_0),
    .feed_chain   (feed_chain_0),
    .feed_kind    (feed_kind_0),
    .feed_mask    (feed_mask_0),
    .feed_value   (feed_value_0),
    .feed_data    (feed_data_0),
    .credit_ret   (credit_ret_0),
    .res_valid    (res_valid_0),
    .res_ready    (res_ready_0),
    .res_col      (res_col_0),
    .res_sum      (res_sum_0),
    .res_row      (res_row_0),
    .res_status   (res_status_0),
    .res_last     (res_last_0),
    .res_row_last (res_row_last_0),
    .res_empty    (res_empty_0),
    .res_verdict  (res_verdict_0),
    .res_restart  (res_restart_0),
    .res_qhigh    (res_qhigh_0),
    .res_qempty   (res_qempty_0),
    .spill_valid  (spill_valid[0]),
    .spill_ready  (spill_ready[0]),
    .spill_write  (spill_write[0]),
    .spill_addr   (spill_addr[0]),
    .spill_data   (spill_data[0]),
    .replay_valid (replay_valid[0]),
    .replay_chain (replay_chain[0]),
    .replay_data  (replay_data[0])
  );

  rajgir_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:7]),
    .scan_out     (scan_out[13:7]),
    .rbus_in      (rbus_link),
    .rbus_out     (rbus_out),
    .feed_valid   (feed_valid_1),
    .feed_chain   (feed_chain_1),
    .feed_kind    (feed_kind_1),
    .feed_mask    (feed_mask_1),
    .feed_value   (feed_value_1),
    .feed_data    (feed_data_1),
    .credit_ret   (credit_ret_1),
    .res_valid    (res_valid_1),
    .res_ready    (res_ready_1),
    .res_col      (res_col_1),
    .res_sum      (res_sum_1),
    .res_row      (res_row_1),
    .res_status   (res_status_1),
    .res_last     (res_last_1),
    .res_row_last (res_row_last_1),
    .res_empty    (res_empty_1),
    .res_verdict  (res_verdict_1),
    .res_restart  (res_restart_1),
    .res_qhigh    (res_qhigh_1),
    .res_qempty   (res_qempty_1),
    .spill_valid  (spill_valid[1]),
    .spill_ready  (spill_ready[1]),
    .spill_write  (spill_write[1]),
    .spill_addr   (spill_addr[1]),
    .spill_data   (spill_data[1]),
    .replay_valid (replay_valid[1]),
    .replay_chain (replay_chain[1]),
    .replay_data  (replay_data[1])
  );

  spill_store u_spill (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .spill_valid  (spill_valid),
    .spill_ready  (spill_ready),
    .spill_write  (spill_write),
    .spill_addr   (spill_addr),
    .spill_data   (spill_data),
    .replay_valid (replay_valid),
    .replay_chain (replay_chain),
    .replay_data  (replay_data),
    .mem_enable   (psum_enable),
    .mem_write    (psum_write),
    .mem_addr     (psum_addr),
    .mem_wdata    (psum_wdata),
    .mem_rdata    (psum_rdata)
  );

  sram_256x64 u_psum (
    .clk    (clk),
    .enable (psum_enable),
    .write  (psum_write),
    .addr   (psum_addr),
    .wdata  (psum_wdata),
    .rdata  (psum_rdata)
  );

endmodule
