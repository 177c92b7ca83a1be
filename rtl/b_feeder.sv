module b_feeder
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         a_valid,
  input  logic [63:0]  a_data,
  output logic         a_ready,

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

  output logic         feed_valid [TILES],
  output logic         feed_chain [TILES],
  output logic [1:0]   feed_kind [TILES],
  output logic [1:0]   feed_mask [TILES],
  output logic [7:0]   feed_value [TILES],
  output logic [63:0]  feed_data [TILES],
  input  logic [1:0]   credit_ret [TILES],
  input  logic [1:0]   res_verdict [TILES],
  input  logic [1:0]   res_restart [TILES],
  input  logic [1:0]   res_qhigh [TILES],
  input  logic [1:0]   res_qempty [TILES],

  input  logic         row_done,
  input  logic [15:0]  done_row,

  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic         cfg_allow_restart,
  output logic         cfg_refresh,
  output logic         ev_stream_error,
  output logic         ev_matrix_done,
  output logic [4:0]   ev_restarts,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [1:0]   rec_kind,
  output logic [15:0]  rec_row,
  output logic [39:0]  rec_addr
);

  // A queue
  logic        queue_enable [2];
  logic        queue_write [2];
  logic [6:0]  queue_address [2];
  logic [63:0] queue_wdata;
  logic [63:0] queue_rdata [2];
  logic [63:0] queue_word [2];
  logic        invalidate_all;

  // dealing, nonzero reads and A-queue space
  logic [CHAINS-1:0] feeder_idle;
  logic [CHAINS-1:0] deal_valid;
  logic [15:0]       deal_row;
  logic [5:0]        deal_start;
  logic              deal_empty;
  logic [61:6]       deal_beat;
  logic [CHAINS-1:0] release_valid;
  logic [5:0]        release_first [CHAINS];
  logic [5:0]        release_last [CHAINS];
  logic [CHAINS-1:0] release_grant;
  logic [CHAINS-1:0] read_request;
  logic [7:0]        read_pointer [CHAINS];
  logic [CHAINS-1:0] read_urgent;
  logic [CHAINS-1:0] read_grant;
  logic [CHAINS-1:0] read_return;
  logic [CHAINS-1:0] read_return_odd;

  // chain to bank
  logic [1:0]  lookup_request [TILES];
  logic [34:0] lookup_address [TILES][2];
  logic [1:0]  lookup_two [TILES];
  logic [1:0]  lookup_accept [TILES];
  logic [1:0]  lookup_done [TILES];
  logic [1:0]  lookup_retry [TILES];
  logic [4:0]  lookup_segment [TILES];
  logic        lookup_ready [TILES];
  logic        lookup_faulted [TILES];
  logic [2:0]  hold_valid [TILES][2];
  logic [4:0]  hold_segment [TILES][2][3];
  logic        filled [TILES];
  logic [4:0]  filled_segment [TILES];
  logic        filled_fault [TILES];
  logic [34:0] filled_address [TILES];
  logic [1:0]  port_request [TILES];
  logic [1:0]  port_kind [TILES][2];
  logic [7:0]  port_address [TILES][2];
  logic [1:0]  port_mask [TILES][2];
  logic [7:0]  port_value [TILES][2];
  logic [16:0] port_token [TILES][2];
  logic [1:0]  port_grant [TILES];

  // bank SRAMs
  logic        bank_enable [TILES];
  logic        bank_write [TILES];
  logic [7:0]  bank_address [TILES];
  logic [63:0] bank_wdata [TILES];
  logic [63:0] bank_rdata [TILES];

  // AXI, with one R beat held for the bank that writes it
  logic [TILES-1:0] ar_request;
  logic [39:0]      ar_address [TILES];
  logic [TILES-1:0] ar_two_beats;
  logic [TILES-1:0] ar_grant;
  logic [TILES-1:0] fill_valid;
  logic [63:0]      fill_word;
  logic [1:0]       fill_index;
  logic             fill_error;
  logic             fill_last;

  // records and events
  logic [CHAINS-1:0] record_valid;
  logic [15:0]       record_row [CHAINS];
  logic [34:0]       record_address [CHAINS];
  logic [CHAINS-1:0] record_taken;
  logic [CHAINS-1:0] restart_started;
  logic [CHAINS-1:0] restart_seen;
  logic [4:0]        restart_total;

  // Each unit takes its own copy of the reset, so that no reset net spans the die. The engine
  // hands its reset in a cycle early for this register.
  logic ingress_rst_n;
  logic reader_rst_n;
  logic record_rst_n;
  logic chain_rst_n [CHAINS];
  logic bank_rst_n [TILES];

  always_ff @(posedge clk) begin
    ingress_rst_n <= rst_n;
    reader_rst_n <= rst_n;
    record_rst_n <= rst_n;
    for (int c = 0; c < CHAINS; c++) begin
      chain_rst_n[c] <= rst_n;
    end
    for (int t = 0; t < TILES; t++) begin
      bank_rst_n[t] <= rst_n;
    end
  end

  a_ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .a_valid         (a_valid),
    .a_data          (a_data),
    .a_ready         (a_ready),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_refresh     (cfg_refresh),
    .ev_stream_error (ev_stream_error),
    .ev_matrix_done  (ev_matrix_done),
    .invalidate_all  (invalidate_all),
    .row_done        (row_done),
    .done_row        (done_row),
    .queue_enable    (queue_enable),
    .queue_write     (queue_write),
    .queue_address   (queue_address),
    .queue_wdata     (queue_wdata),
    .feeder_idle     (feeder_idle),
    .deal_valid      (deal_valid),
    .deal_row        (deal_row),
    .deal_start      (deal_start),
    .deal_empty      (deal_empty),
    .deal_beat       (deal_beat),
    .release_valid   (release_valid),
    .release_first   (release_first),
    .release_last    (release_last),
    .release_grant   (release_grant),
    .read_request    (read_request),
    .read_pointer    (read_pointer),
    .read_urgent     (read_urgent),
    .read_grant      (read_grant),
    .read_return     (read_return),
    .read_return_odd (read_return_odd)
  );

  sram_128x64 u_aq0 (
    .clk    (clk),
    .enable (queue_enable[0]),
    .write  (queue_write[0]),
    .addr   (queue_address[0]),
    .wdata  (queue_wdata),
    .rdata  (queue_rdata[0])
  );

  sram_128x64 u_aq1 (
    .clk    (clk),
    .enable (queue_enable[1]),
    .write  (queue_write[1]),
    .addr   (queue_address[1]),
    .wdata  (queue_wdata),
    .rdata  (queue_rdata[1])
  );

  // The read words are registered beside the A queue before they cross to the feeders. They are
  // qualified by read_return, so loaded every cycle.
  always_ff @(posedge clk) begin
    queue_word <= queue_rdata;
  end

  // chain c feeds chain c mod 2 of tile c / 2 through bank c / 2
  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    chain_feeder u_feeder (
      .clk               (clk),
      .rst_n             (chain_rst_n[c]),
      .scan_en           (scan_en),
      .cfg_allow_restart (cfg_allow_restart),
      .idle              (feeder_idle[c]),
      .deal_valid        (deal_valid[c]),
      .deal_row          (deal_row),
      .deal_start        (deal_start),
      .deal_empty        (deal_empty),
      .deal_beat         (deal_beat),
      .release_valid     (release_valid[c]),
      .release_first     (release_first[c]),
      .release_last      (release_last[c]),
      .release_grant     (release_grant[c]),
      .read_request      (read_request[c]),
      .read_pointer      (read_pointer[c]),
      .read_urgent       (read_urgent[c]),
      .read_grant        (read_grant[c]),
      .read_return       (read_return[c]),
      .read_return_odd   (read_return_odd[c]),
      .queue_rdata       (queue_word),
      .lookup_request    (lookup_request[c / 2][c % 2]),
      .lookup_address    (lookup_address[c / 2][c % 2]),
      .lookup_two        (lookup_two[c / 2][c % 2]),
      .lookup_accept     (lookup_accept[c / 2][c % 2]),
      .lookup_done       (lookup_done[c / 2][c % 2]),
      .lookup_retry      (lookup_retry[c / 2][c % 2]),
      .lookup_segment    (lookup_segment[c / 2]),
      .lookup_ready      (lookup_ready[c / 2]),
      .lookup_faulted    (lookup_faulted[c / 2]),
      .hold_valid        (hold_valid[c / 2][c % 2]),
      .hold_segment      (hold_segment[c / 2][c % 2]),
      .filled            (filled[c / 2]),
      .filled_segment    (filled_segment[c / 2]),
      .filled_fault      (filled_fault[c / 2]),
      .filled_address    (filled_address[c / 2]),
      .port_request      (port_request[c / 2][c % 2]),
      .port_kind         (port_kind[c / 2][c % 2]),
      .port_address      (port_address[c / 2][c % 2]),
      .port_mask         (port_mask[c / 2][c % 2]),
      .port_value        (port_value[c / 2][c % 2]),
      .port_token        (port_token[c / 2][c % 2]),
      .port_grant        (port_grant[c / 2][c % 2]),
      .credit_return     (credit_ret[c / 2][c % 2]),
      .verdict           (res_verdict[c / 2][c % 2]),
      .verdict_restart   (res_restart[c / 2][c % 2]),
      .qhigh             (res_qhigh[c / 2][c % 2]),
      .qempty            (res_qempty[c / 2][c % 2]),
      .restart_started   (restart_started[c]),
      .record_valid      (record_valid[c]),
      .record_row        (record_row[c]),
      .record_address    (record_address[c]),
      .record_taken      (record_taken[c])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : gen_bank
    bank_ctrl u_bank_ctrl (
      .clk             (clk),
      .rst_n           (bank_rst_n[t]),
      .scan_en         (scan_en),
      .invalidate_all  (invalidate_all),
      .lookup_request  (lookup_request[t]),
      .lookup_address  (lookup_address[t]),
      .lookup_two      (lookup_two[t]),
      .lookup_accept   (lookup_accept[t]),
      .lookup_done     (lookup_done[t]),
      .lookup_retry    (lookup_retry[t]),
      .lookup_segment  (lookup_segment[t]),
      .lookup_ready    (lookup_ready[t]),
      .lookup_faulted  (lookup_faulted[t]),
      .hold_valid      (hold_valid[t]),
      .hold_segment    (hold_segment[t]),
      .filled          (filled[t]),
      .filled_segment  (filled_segment[t]),
      .filled_fault    (filled_fault[t]),
      .filled_address  (filled_address[t]),
      .port_request    (port_request[t]),
      .port_kind       (port_kind[t]),
      .port_address    (port_address[t]),
      .port_mask       (port_mask[t]),
      .port_value      (port_value[t]),
      .port_token      (port_token[t]),
      .port_grant      (port_grant[t]),
      .sram_enable     (bank_enable[t]),
      .sram_write      (bank_write[t]),
      .sram_address    (bank_address[t]),
      .sram_wdata      (bank_wdata[t]),
      .sram_rdata      (bank_rdata[t]),
      .feed_valid      (feed_valid[t]),
      .feed_chain      (feed_chain[t]),
      .feed_kind       (feed_kind[t]),
      .feed_mask       (feed_mask[t]),
      .feed_value      (feed_value[t]),
      .feed_data       (feed_data[t]),
      .ar_request      (ar_request[t]),
      .ar_address      (ar_address[t]),
      .ar_two_beats    (ar_two_beats[t]),
      .ar_grant        (ar_grant[t]),
      .fill_valid      (fill_valid[t]),
      .fill_word       (fill_word),
      .fill_index      (fill_index),
      .fill_error      (fill_error),
      .fill_last       (fill_last)
    );
  end

  // bank SRAMs, named for the macro placement
  sram_256x64 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_address[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  sram_256x64 u_bank4 (
    .clk    (clk),
    .enable (bank_enable[4]),
    .write  (bank_write[4]),
    .addr   (bank_address[4]),
    .wdata  (bank_wdata[4]),
    .rdata  (bank_rdata[4])
  );

  sram_256x64 u_bank5 (
    .clk    (clk),
    .enable (bank_enable[5]),
    .write  (bank_write[5]),
    .addr   (bank_address[5]),
    .wdata  (bank_wdata[5]),
    .rdata  (bank_rdata[5])
  );

  sram_256x64 u_bank6 (
    .clk    (clk),
    .enable (bank_enable[6]),
    .write  (bank_write[6]),
    .addr   (bank_address[6]),
    .wdata  (bank_wdata[6]),
    .rdata  (bank_rdata[6])
  );

  sram_256x64 u_bank7 (
    .clk    (clk),
    .enable (bank_enable[7]),
    .write  (bank_write[7]),
    .addr   (bank_address[7]),
    .wdata  (bank_wdata[7]),
    .rdata  (bank_rdata[7])
  );

  axi_reader u_axi_reader (
    .clk           (clk),
    .rst_n         (reader_rst_n),
    .scan_en       (scan_en),
    .ar_request    (ar_request),
    .ar_address    (ar_address),
    .ar_two_beats  (ar_two_beats),
    .ar_grant      (ar_grant),
    .fill_valid    (fill_valid),
    .fill_word     (fill_word),
    .fill_index    (fill_index),
    .fill_error    (fill_error),
    .fill_last     (fill_last),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  record_arbiter u_records (
    .clk            (clk),
    .rst_n          (record_rst_n),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_row     (record_row),
    .record_address (record_address),
    .record_taken   (record_taken),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_kind       (rec_kind),
    .rec_row        (rec_row),
    .rec_addr       (rec_addr)
  );

  // restart passes started, registered at each feeder before they are counted
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_rst_n[c]) begin
        restart_seen[c] <= 1'b0;
      end else begin
        restart_seen[c] <= restart_started[c];
      end
    end
  end

  always_comb begin
    restart_total = '0;
    for (int c = 0; c < CHAINS; c++) begin
      restart_total = restart_total + {4'd0, restart_seen[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      ev_restarts <= '0;
    end else begin
      ev_restarts <= restart_total;
    end
  end

endmodule
