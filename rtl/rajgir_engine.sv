module rajgir_engine
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         prst_n,

  input  logic         scan_en,
  input  logic [SCAN_WIDTH-1:0] scan_in,
  output logic [SCAN_WIDTH-1:0] scan_out,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [2:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [2:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         a_valid,
  output logic         a_ready,
  input  logic [63:0]  a_data,

  output logic         c_valid,
  input  logic         c_ready,
  output logic [511:0] c_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [511:0] rbus_in,
  output logic [511:0] rbus_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk    (pclk),
    .arst_n (prst_n),
    .rst_n  (apb_rst_n)
  );

  // Every region releases in the same cycle, two cycles after the synchronizer, so that no
  // block leaves reset ahead of the block it talks to. Only the port gating below uses the
  // synchronizer output itself, which asserts at once.
  logic core_rst_stage_n;
  logic tile_rst_n [TILES];
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_n;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= core_rst_stage_n;
    end
  end

  always_ff @(posedge clk) begin
    engine_rst_n <= core_rst_stage_n;
  end

  // feeder to tiles
  logic        feed_valid [TILES];
  logic        feed_chain [TILES];
  logic [1:0]  feed_kind [TILES];
  logic [1:0]  feed_mask [TILES];
  logic [7:0]  feed_value [TILES];
  logic [63:0] feed_data [TILES];
  logic [1:0]  credit_ret [TILES];
  logic [1:0]  res_verdict [TILES];
  logic [1:0]  res_restart [TILES];
  logic [1:0]  res_qhigh [TILES];
  logic [1:0]  res_qempty [TILES];

  // tile results
  logic        res_valid [TILES];
  logic        res_ready [TILES];
  logic [15:0] res_col [TILES];
  logic [31:0] res_sum [TILES];
  logic [15:0] res_row [TILES];
  logic [1:0]  res_status [TILES];
  logic        res_last [TILES];
  logic        res_row_last [TILES];
  logic        res_empty [TILES];

  // spill stores, one for each pair of tiles
  logic        spill_valid [4][2];
  logic        spill_ready [4][2];
  logic        spill_write [4][2];
  logic [6:0]  spill_addr [4][2];
  logic [63:0] spill_data [4][2];
  logic        replay_valid [4][2];
  logic        replay_chain [4][2];
  logic [63:0] replay_data [4][2];
  logic        psum_enable [4];
  logic        psum_write [4];
  logic [7:0]  psum_addr [4];
  logic [63:0] psum_wdata [4];
  logic [63:0] psum_rdata [4];

  // reduction bus
  logic [511:0] rbus_entry;
  logic [511:0] rbus_link [TILES];

  // scan chains are stitched after the floorplan
  logic [TILE_SCAN-1:0] tile_scan_out [TILES];

  assign scan_out = '0;

  // configuration, events and records
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_allow_restart;
  logic        cfg_refresh;
  logic        ev_stream_error;
  logic        ev_matrix_done;
  logic [4:0]  ev_restarts;
  logic        ev_cbeat;
  logic        ev_row_done;
  logic [15:0] done_row;
  logic        ev_fault_row;
  logic        ev_overflow_row;
  logic        rec_valid;
  logic        rec_ready;
  logic [1:0]  rec_kind;
  logic [15:0] rec_row;
  logic [39:0] rec_addr;
  logic        rec2_valid;
  logic        rec2_ready;
  logic [15:0] rec2_row;

  // port flops before reset gating
  logic a_ready_flop;
  logic arvalid_flop;
  logic rready_flop;
  logic c_valid_flop;
  logic pready_flop;

  assign a_ready = a_ready_flop && core_rst_n;
  assign m_axi_arvalid = arvalid_flop && core_rst_n;
  assign m_axi_rready = rready_flop && core_rst_n;
  assign c_valid = c_valid_flop && core_rst_n;
  assign apb_pready = pready_flop && apb_rst_n;

  rbus_stage #(.WIDTH(512)) u_rbus_entry (
    .clk (clk),
    .d   (rbus_in),
    .q   (rbus_entry)
  );

  // tiles, west to east
  rajgir_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:0]),
    .scan_out     (tile_scan_out[0]),
    .rbus_in      (rbus_entry),
    .rbus_out     (rbus_link[0]),
    .feed_valid   (feed_valid[0]),
    .feed_chain   (feed_chain[0]),
    .feed_kind    (feed_kind[0]),
    .feed_mask    (feed_mask[0]),
    .feed_value   (feed_value[0]),
    .feed_data    (feed_data[0]),
    .credit_ret   (credit_ret[0]),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready[0]),
    .res_col      (res_col[0]),
    .res_sum      (res_sum[0]),
    .res_row      (res_row[0]),
    .res_status   (res_status[0]),
    .res_last     (res_last[0]),
    .res_row_last (res_row_last[0]),
    .res_empty    (res_empty[0]),
    .res_verdict  (res_verdict[0]),
    .res_restart  (res_restart[0]),
    .res_qhigh    (res_qhigh[0]),
    .res_qempty   (res_qempty[0]),
    .spill_valid  (spill_valid[0][0]),
    .spill_ready  (spill_ready[0][0]),
    .spill_write  (spill_write[0][0]),
    .spill_addr   (spill_addr[0][0]),
    .spill_data   (spill_data[0][0]),
    .replay_valid (replay_valid[0][0]),
    .replay_chain (replay_chain[0][0]),
    .replay_data  (replay_data[0][0])
  );

  rajgir_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:7]),
    .scan_out     (tile_scan_out[1]),
    .rbus_in      (rbus_link[0]),
    .rbus_out     (rbus_link[1]),
    .feed_valid   (feed_valid[1]),
    .feed_chain   (feed_chain[1]),
    .feed_kind    (feed_kind[1]),
    .feed_mask    (feed_mask[1]),
    .feed_value   (feed_value[1]),
    .feed_data    (feed_data[1]),
    .credit_ret   (credit_ret[1]),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready[1]),
    .res_col      (res_col[1]),
    .res_sum      (res_sum[1]),
    .res_row      (res_row[1]),
    .res_status   (res_status[1]),
    .res_last     (res_last[1]),
    .res_row_last (res_row_last[1]),
    .res_empty    (res_empty[1]),
    .res_verdict  (res_verdict[1]),
    .res_restart  (res_restart[1]),
    .res_qhigh    (res_qhigh[1]),
    .res_qempty   (res_qempty[1]),
    .spill_valid  (spill_valid[0][1]),
    .spill_ready  (spill_ready[0][1]),
    .spill_write  (spill_write[0][1]),
    .spill_addr   (spill_addr[0][1]),
    .spill_data   (spill_data[0][1]),
    .replay_valid (replay_valid[0][1]),
    .replay_chain (replay_chain[0][1]),
    .replay_data  (replay_data[0][1])
  );

  rajgir_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:14]),
    .scan_out     (tile_scan_out[2]),
    .rbus_in      (rbus_link[1]),
    .rbus_out     (rbus_link[2]),
    .feed_valid   (feed_valid[2]),
    .feed_chain   (feed_chain[2]),
    .feed_kind    (feed_kind[2]),
    .feed_mask    (feed_mask[2]),
    .feed_value   (feed_value[2]),
    .feed_data    (feed_data[2]),
    .credit_ret   (credit_ret[2]),
    .res_valid    (res_valid[2]),
    .res_ready    (res_ready[2]),
    .res_col      (res_col[2]),
    .res_sum      (res_sum[2]),
    .res_row      (res_row[2]),
    .res_status   (res_status[2]),
    .res_last     (res_last[2]),
    .res_row_last (res_row_last[2]),
    .res_empty    (res_empty[2]),
    .res_verdict  (res_verdict[2]),
    .res_restart  (res_restart[2]),
    .res_qhigh    (res_qhigh[2]),
    .res_qempty   (res_qempty[2]),
    .spill_valid  (spill_valid[1][0]),
    .spill_ready  (spill_ready[1][0]),
    .spill_write  (spill_write[1][0]),
    .spill_addr   (spill_addr[1][0]),
    .spill_data   (spill_data[1][0]),
    .replay_valid (replay_valid[1][0]),
    .replay_chain (replay_chain[1][0]),
    .replay_data  (replay_data[1][0])
  );

  rajgir_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:21]),
    .scan_out     (tile_scan_out[3]),
    .rbus_in      (rbus_link[2]),
    .rbus_out     (rbus_link[3]),
    .feed_valid   (feed_valid[3]),
    .feed_chain   (feed_chain[3]),
    .feed_kind    (feed_kind[3]),
    .feed_mask    (feed_mask[3]),
    .feed_value   (feed_value[3]),
    .feed_data    (feed_data[3]),
    .credit_ret   (credit_ret[3]),
    .res_valid    (res_valid[3]),
    .res_ready    (res_ready[3]),
    .res_col      (res_col[3]),
    .res_sum      (res_sum[3]),
    .res_row      (res_row[3]),
    .res_status   (res_status[3]),
    .res_last     (res_last[3]),
    .res_row_last (res_row_last[3]),
    .res_empty    (res_empty[3]),
    .res_verdict  (res_verdict[3]),
    .res_restart  (res_restart[3]),
    .res_qhigh    (res_qhigh[3]),
    .res_qempty   (res_qempty[3]),
    .spill_valid  (spill_valid[1][1]),
    .spill_ready  (spill_ready[1][1]),
    .spill_write  (spill_write[1][1]),
    .spill_addr   (spill_addr[1][1]),
    .spill_data   (spill_data[1][1]),
    .replay_valid (replay_valid[1][1]),
    .replay_chain (replay_chain[1][1]),
    .replay_data  (replay_data[1][1])
  );

  rajgir_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[34:28]),
    .scan_out     (tile_scan_out[4]),
    .rbus_in      (rbus_link[3]),
    .rbus_out     (rbus_link[4]),
    .feed_valid   (feed_valid[4]),
    .feed_chain   (feed_chain[4]),
    .feed_kind    (feed_kind[4]),
    .feed_mask    (feed_mask[4]),
    .feed_value   (feed_value[4]),
    .feed_data    (feed_data[4]),
    .credit_ret   (credit_ret[4]),
    .res_valid    (res_valid[4]),
    .res_ready    (res_ready[4]),
    .res_col      (res_col[4]),
    .res_sum      (res_sum[4]),
    .res_row      (res_row[4]),
    .res_status   (res_status[4]),
    .res_last     (res_last[4]),
    .res_row_last (res_row_last[4]),
    .res_empty    (res_empty[4]),
    .res_verdict  (res_verdict[4]),
    .res_restart  (res_restart[4]),
    .res_qhigh    (res_qhigh[4]),
    .res_qempty   (res_qempty[4]),
    .spill_valid  (spill_valid[2][0]),
    .spill_ready  (spill_ready[2][0]),
    .spill_write  (spill_write[2][0]),
    .spill_addr   (spill_addr[2][0]),
    .spill_data   (spill_data[2][0]),
    .replay_valid (replay_valid[2][0]),
    .replay_chain (replay_chain[2][0]),
    .replay_data  (replay_data[2][0])
  );

  rajgir_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[41:35]),
    .scan_out     (tile_scan_out[5]),
    .rbus_in      (rbus_link[4]),
    .rbus_out     (rbus_link[5]),
    .feed_valid   (feed_valid[5]),
    .feed_chain   (feed_chain[5]),
    .feed_kind    (feed_kind[5]),
    .feed_mask    (feed_mask[5]),
    .feed_value   (feed_value[5]),
    .feed_data    (feed_data[5]),
    .credit_ret   (credit_ret[5]),
    .res_valid    (res_valid[5]),
    .res_ready    (res_ready[5]),
    .res_col      (res_col[5]),
    .res_sum      (res_sum[5]),
    .res_row      (res_row[5]),
    .res_status   (res_status[5]),
    .res_last     (res_last[5]),
    .res_row_last (res_row_last[5]),
    .res_empty    (res_empty[5]),
    .res_verdict  (res_verdict[5]),
    .res_restart  (res_restart[5]),
    .res_qhigh    (res_qhigh[5]),
    .res_qempty   (res_qempty[5]),
    .spill_valid  (spill_valid[2][1]),
    .spill_ready  (spill_ready[2][1]),
    .spill_write  (spill_write[2][1]),
    .spill_addr   (spill_addr[2][1]),
    .spill_data   (spill_data[2][1]),
    .replay_valid (replay_valid[2][1]),
    .replay_chain (replay_chain[2][1]),
    .replay_data  (replay_data[2][1])
  );

  rajgir_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[48:42]),
    .scan_out     (tile_scan_out[6]),
    .rbus_in      (rbus_link[5]),
    .rbus_out     (rbus_link[6]),
    .feed_valid   (feed_valid[6]),
    .feed_chain   (feed_chain[6]),
    .feed_kind    (feed_kind[6]),
    .feed_mask    (feed_mask[6]),
    .feed_value   (feed_value[6]),
    .feed_data    (feed_data[6]),
    .credit_ret   (credit_ret[6]),
    .res_valid    (res_valid[6]),
    .res_ready    (res_ready[6]),
    .res_col      (res_col[6]),
    .res_sum      (res_sum[6]),
    .res_row      (res_row[6]),
    .res_status   (res_status[6]),
    .res_last     (res_last[6]),
    .res_row_last (res_row_last[6]),
    .res_empty    (res_empty[6]),
    .res_verdict  (res_verdict[6]),
    .res_restart  (res_restart[6]),
    .res_qhigh    (res_qhigh[6]),
    .res_qempty   (res_qempty[6]),
    .spill_valid  (spill_valid[3][0]),
    .spill_ready  (spill_ready[3][0]),
    .spill_write  (spill_write[3][0]),
    .spill_addr   (spill_addr[3][0]),
    .spill_data   (spill_data[3][0]),
    .replay_valid (replay_valid[3][0]),
    .replay_chain (replay_chain[3][0]),
    .replay_data  (replay_data[3][0])
  );

  rajgir_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:49]),
    .scan_out     (tile_scan_out[7]),
    .rbus_in      (rbus_link[6]),
    .rbus_out     (rbus_link[7]),
    .feed_valid   (feed_valid[7]),
    .feed_chain   (feed_chain[7]),
    .feed_kind    (feed_kind[7]),
    .feed_mask    (feed_mask[7]),
    .feed_value   (feed_value[7]),
    .feed_data    (feed_data[7]),
    .credit_ret   (credit_ret[7]),
    .res_valid    (res_valid[7]),
    .res_ready    (res_ready[7]),
    .res_col      (res_col[7]),
    .res_sum      (res_sum[7]),
    .res_row      (res_row[7]),
    .res_status   (res_status[7]),
    .res_last     (res_last[7]),
    .res_row_last (res_row_last[7]),
    .res_empty    (res_empty[7]),
    .res_verdict  (res_verdict[7]),
    .res_restart  (res_restart[7]),
    .res_qhigh    (res_qhigh[7]),
    .res_qempty   (res_qempty[7]),
    .spill_valid  (spill_valid[3][1]),
    .spill_ready  (spill_ready[3][1]),
    .spill_write  (spill_write[3][1]),
    .spill_addr   (spill_addr[3][1]),
    .spill_data   (spill_data[3][1]),
    .replay_valid (replay_valid[3][1]),
    .replay_chain (replay_chain[3][1]),
    .replay_data  (replay_data[3][1])
  );

  // the feeders register their own copies of the reset
  b_feeder u_feeder (
    .clk               (clk),
    .rst_n             (core_rst_stage_n),
    .scan_en           (scan_en),
    .a_valid           (a_valid),
    .a_data            (a_data),
    .a_ready           (a_ready_flop),
    .row_done          (ev_row_done),
    .done_row          (done_row),
    .m_axi_arvalid     (arvalid_flop),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arid        (m_axi_arid),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (rready_flop),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .feed_valid        (feed_valid),
    .feed_chain        (feed_chain),
    .feed_kind         (feed_kind),
    .feed_mask         (feed_mask),
    .feed_value        (feed_value),
    .feed_data         (feed_data),
    .credit_ret        (credit_ret),
    .res_verdict       (res_verdict),
    .res_restart       (res_restart),
    .res_qhigh         (res_qhigh),
    .res_qempty        (res_qempty),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_allow_restart (cfg_allow_restart),
    .cfg_refresh       (cfg_refresh),
    .ev_stream_error   (ev_stream_error),
    .ev_matrix_done    (ev_matrix_done),
    .ev_restarts       (ev_restarts),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_kind          (rec_kind),
    .rec_row           (rec_row),
    .rec_addr          (rec_addr)
  );

  spill_store u_spill0 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .spill_valid  (spill_valid[0]),
    .spill_ready  (spill_ready[0]),
    .spill_write  (spill_write[0]),
    .spill_addr   (spill_addr[0]),
    .spill_data   (spill_data[0]),
    .replay_valid (replay_valid[0]),
    .replay_chain (replay_chain[0]),
    .replay_data  (replay_data[0]),
    .mem_enable   (psum_enable[0]),
    .mem_write    (psum_write[0]),
    .mem_addr     (psum_addr[0]),
    .mem_wdata    (psum_wdata[0]),
    .mem_rdata    (psum_rdata[0])
  );

  sram_256x64 u_psum0 (
    .clk    (clk),
    .enable (psum_enable[0]),
    .write  (psum_write[0]),
    .addr   (psum_addr[0]),
    .wdata  (psum_wdata[0]),
    .rdata  (psum_rdata[0])
  );

  spill_store u_spill1 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .spill_valid  (spill_valid[1]),
    .spill_ready  (spill_ready[1]),
    .spill_write  (spill_write[1]),
    .spill_addr   (spill_addr[1]),
    .spill_data   (spill_data[1]),
    .replay_valid (replay_valid[1]),
    .replay_chain (replay_chain[1]),
    .replay_data  (replay_data[1]),
    .mem_enable   (psum_enable[1]),
    .mem_write    (psum_write[1]),
    .mem_addr     (psum_addr[1]),
    .mem_wdata    (psum_wdata[1]),
    .mem_rdata    (psum_rdata[1])
  );

  sram_256x64 u_psum1 (
    .clk    (clk),
    .enable (psum_enable[1]),
    .write  (psum_write[1]),
    .addr   (psum_addr[1]),
    .wdata  (psum_wdata[1]),
    .rdata  (psum_rdata[1])
  );

  spill_store u_spill2 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .spill_valid  (spill_valid[2]),
    .spill_ready  (spill_ready[2]),
    .spill_write  (spill_write[2]),
    .spill_addr   (spill_addr[2]),
    .spill_data   (spill_data[2]),
    .replay_valid (replay_valid[2]),
    .replay_chain (replay_chain[2]),
    .replay_data  (replay_data[2]),
    .mem_enable   (psum_enable[2]),
    .mem_write    (psum_write[2]),
    .mem_addr     (psum_addr[2]),
    .mem_wdata    (psum_wdata[2]),
    .mem_rdata    (psum_rdata[2])
  );

  sram_256x64 u_psum2 (
    .clk    (clk),
    .enable (psum_enable[2]),
    .write  (psum_write[2]),
    .addr   (psum_addr[2]),
    .wdata  (psum_wdata[2]),
    .rdata  (psum_rdata[2])
  );

  spill_store u_spill3 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .spill_valid  (spill_valid[3]),
    .spill_ready  (spill_ready[3]),
    .spill_write  (spill_write[3]),
    .spill_addr   (spill_addr[3]),
    .spill_data   (spill_data[3]),
    .replay_valid (replay_valid[3]),
    .replay_chain (replay_chain[3]),
    .replay_data  (replay_data[3]),
    .mem_enable   (psum_enable[3]),
    .mem_write    (psum_write[3]),
    .mem_addr     (psum_addr[3]),
    .mem_wdata    (psum_wdata[3]),
    .mem_rdata    (psum_rdata[3])
  );

  sram_256x64 u_psum3 (
    .clk    (clk),
    .enable (psum_enable[3]),
    .write  (psum_write[3]),
    .addr   (psum_addr[3]),
    .wdata  (psum_wdata[3]),
    .rdata  (psum_rdata[3])
  );

  rbus_stage #(.WIDTH(512)) u_rbus_exit (
    .clk (clk),
    .d   (rbus_link[TILES-1]),
    .q   (rbus_out)
  );

  c_collector u_collector (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_col         (res_col),
    .res_sum         (res_sum),
    .res_row         (res_row),
    .res_status      (res_status),
    .res_last        (res_last),
    .res_row_last    (res_row_last),
    .res_empty       (res_empty),
    .c_valid         (c_valid_flop),
    .c_ready         (c_ready),
    .c_data          (c_data),
    .ev_cbeat        (ev_cbeat),
    .ev_row_done     (ev_row_done),
    .done_row        (done_row),
    .ev_fault_row    (ev_fault_row),
    .ev_overflow_row (ev_overflow_row),
    .rec2_valid      (rec2_valid),
    .rec2_ready      (rec2_ready),
    .rec2_row        (rec2_row)
  );

  // register crossing between pclk and clk
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_ack_enable;
  logic        cfg_ack_allow_restart;
  logic        cmd_req;
  logic        cmd_snapshot;
  logic        cmd_pop;
  logic        cmd_ack;
  logic [31:0] snap_rows;
  logic [31:0] snap_cbeats;
  logic [31:0] snap_stream_errors;
  logic [31:0] snap_fault_rows;
  logic [31:0] snap_overflow_rows;
  logic [31:0] snap_restarts;
  logic [31:0] snap_matrices;
  logic [3:0]  snap_records_held;
  logic [15:0] snap_records_lost;
  logic        snap_record_valid;
  logic [1:0]  snap_record_kind;
  logic [15:0] snap_record_row;
  logic [39:0] snap_record_addr;

  core_regs u_core_regs (
    .clk                   (clk),
    .rst_n                 (engine_rst_n),
    .cfg_req               (cfg_req),
    .cfg_ack               (cfg_ack),
    .cfg_ack_enable        (cfg_ack_enable),
    .cfg_ack_allow_restart (cfg_ack_allow_restart),
    .cfg_valid             (cfg_valid),
    .cfg_enable            (cfg_enable),
    .cfg_allow_restart     (cfg_allow_restart),
    .cfg_refresh           (cfg_refresh),
    .cmd_req               (cmd_req),
    .cmd_snapshot          (cmd_snapshot),
    .cmd_pop               (cmd_pop),
    .cmd_ack               (cmd_ack),
    .ev_stream_error       (ev_stream_error),
    .ev_matrix_done        (ev_matrix_done),
    .ev_restarts           (ev_restarts),
    .ev_row_done           (ev_row_done),
    .ev_cbeat              (ev_cbeat),
    .ev_fault_row          (ev_fault_row),
    .ev_overflow_row       (ev_overflow_row),
    .rec_valid             (rec_valid),
    .rec_ready             (rec_ready),
    .rec_kind              (rec_kind),
    .rec_row               (rec_row),
    .rec_addr              (rec_addr),
    .rec2_valid            (rec2_valid),
    .rec2_ready            (rec2_ready),
    .rec2_row              (rec2_row),
    .snap_rows             (snap_rows),
    .snap_cbeats           (snap_cbeats),
    .snap_stream_errors    (snap_stream_errors),
    .snap_fault_rows       (snap_fault_rows),
    .snap_overflow_rows    (snap_overflow_rows),
    .snap_restarts         (snap_restarts),
    .snap_matrices         (snap_matrices),
    .snap_records_held     (snap_records_held),
    .snap_records_lost     (snap_records_lost),
    .snap_record_valid     (snap_record_valid),
    .snap_record_kind      (snap_record_kind),
    .snap_record_row       (snap_record_row),
    .snap_record_addr      (snap_record_addr)
  );

  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .prst_n                (apb_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (pready_flop),
    .apb_pslverr           (apb_pslverr),
    .core_rst_n            (core_rst_n),
    .cfg_req               (cfg_req),
    .cfg_ack               (cfg_ack),
    .cfg_ack_enable        (cfg_ack_enable),
    .cfg_ack_allow_restart (cfg_ack_allow_restart),
    .cmd_req               (cmd_req),
    .cmd_snapshot          (cmd_snapshot),
    .cmd_pop               (cmd_pop),
    .cmd_ack               (cmd_ack),
    .snap_rows             (snap_rows),
    .snap_cbeats           (snap_cbeats),
    .snap_stream_errors    (snap_stream_errors),
    .snap_fault_rows       (snap_fault_rows),
    .snap_overflow_rows    (snap_overflow_rows),
    .snap_restarts         (snap_restarts),
    .snap_matrices         (snap_matrices),
    .snap_records_held     (snap_records_held),
    .snap_records_lost     (snap_records_lost),
    .snap_record_valid     (snap_record_valid),
    .snap_record_kind      (snap_record_kind),
    .snap_record_row       (snap_record_row),
    .snap_record_addr      (snap_record_addr)
  );

endmodule
