module feed_tile
  import rajgir_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [6:0]    scan_in,
  output logic [6:0]    scan_out,
  input  logic [511:0]  rbus_in,
  output logic [511:0]  rbus_out,
  input  logic          cfg_allow_restart,
  input  logic          invalidate_all,
  input  logic [1:0]    deal_valid,
  input  logic [15:0]   deal_row,
  input  logic [5:0]    deal_start,
  input  logic          deal_empty,
  input  logic [61:6]   deal_beat,
  output logic [1:0]    feeder_idle,
  output logic [1:0]    release_valid,
  output logic [11:0]   release_first,
  output logic [11:0]   release_last,
  input  logic [1:0]    release_grant,
  output logic [1:0]    read_request,
  output logic [15:0]   read_pointer,
  output logic [1:0]    read_urgent,
  input  logic [1:0]    read_grant,
  input  logic [1:0]    read_return,
  input  logic [1:0]    read_return_odd,
  input  logic [63:0]   queue_word_0,
  input  logic [63:0]   queue_word_1,
  output logic [1:0]    restart_started,
  output logic [1:0]    record_valid,
  output logic [31:0]   record_row,
  output logic [69:0]   record_address,
  input  logic [1:0]    record_taken,
  output logic          ar_request,
  output logic [39:0]   ar_address,
  output logic          ar_two_beats,
  input  logic          ar_grant,
  input  logic          fill_valid,
  input  logic [63:0]   fill_word,
  input  logic [1:0]    fill_index,
  input  logic          fill_error,
  input  logic          fill_last,
  output logic [1:0]    credit_ret,
  output logic [1:0]    res_verdict,
  output logic [1:0]    res_restart,
  output logic [1:0]    res_qhigh,
  output logic [1:0]    res_qempty,
  output logic          res_valid,
  input  logic          res_ready,
  output logic [15:0]   res_col,
  output logic [31:0]   res_sum,
  output logic [15:0]   res_row,
  output logic [1:0]    res_status,
  output logic          res_last,
  output logic          res_row_last,
  output logic          res_empty,
  output logic          spill_valid,
  input  logic          spill_ready,
  output logic          spill_write,
  output logic [6:0]    spill_addr,
  output logic [63:0]   spill_data,
  input  logic          replay_valid,
  input  logic          replay_chain,
  input  logic [63:0]   replay_data
);

  // reset path of the engine, from the synchronizer to the region registers
  logic core_rst_n;
  logic core_rst_stage_n;
  logic tile_rst_n;
  logic chain_rst_n [2];
  logic bank_rst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_n;
    tile_rst_n <= core_rst_stage_n;
    chain_rst_n[0] <= core_rst_stage_n;
    chain_rst_n[1] <= core_rst_stage_n;
    bank_rst_n <= core_rst_stage_n;
  end

  logic [63:0] queue_word [2];

  assign queue_word[0] = queue_word_0;
  assign queue_word[1] = queue_word_1;

  // chain to bank
  logic [1:0]  lookup_request;
  logic [34:0] lookup_address [2];
  logic [1:0]  lookup_two;
  logic [1:0]  lookup_accept;
  logic [1:0]  lookup_done;
  logic [1:0]  lookup_retry;
  logic [4:0]  lookup_segment;
  logic        lookup_ready;
  logic        lookup_faulted;
  logic [2:0]  hold_valid [2];
  logic [4:0]  hold_segment [2][3];
  logic        filled;
  logic [4:0]  filled_segment;
  logic        filled_fault;
  logic [34:0] filled_address;
  logic [1:0]  port_request;
  logic [1:0]  port_kind [2];
  logic [7:0]  port_address [2];
  logic [1:0]  port_mask [2];
  logic [7:0]  port_value [2];
  logic [16:0] port_token [2];
  logic [1:0]  port_grant;

  // bank to tile
  logic        feed_valid;
  logic        feed_chain;
  logic [1:0]  feed_kind;
  logic [1:0]  feed_mask;
  logic [7:0]  feed_value;
  logic [63:0] feed_data;

  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;

  for (genvar c = 0; c < 2; c++) begin : gen_chain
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
      .release_first     (release_first[6*c +: 6]),
      .release_last      (release_last[6*c +: 6]),
      .release_grant     (release_grant[c]),
      .read_request      (read_request[c]),
      .read_pointer      (read_pointer[8*c +: 8]),
      .read_urgent       (read_urgent[c]),
      .read_grant        (read_grant[c]),
      .read_return       (read_return[c]),
      .read_return_odd   (read_return_odd[c]),
      .queue_rdata       (queue_word),
      .lookup_request    (lookup_request[c]),
      .lookup_address    (lookup_address[c]),
      .lookup_two        (lookup_two[c]),
      .lookup_accept     (lookup_accept[c]),
      .lookup_done       (lookup_done[c]),
      .lookup_retry      (lookup_retry[c]),
      .lookup_segment    (lookup_segment),
      .lookup_ready      (lookup_ready),
      .lookup_faulted    (lookup_faulted),
      .hold_valid        (hold_valid[c]),
      .hold_segment      (hold_segment[c]),
      .filled            (filled),
      .filled_segment    (filled_segment),
      .filled_fault      (filled_fault),
      .filled_address    (filled_address),
      .port_request      (port_request[c]),
      .port_kind         (port_kind[c]),
      .port_address      (port_address[c]),
      .port_mask         (port_mask[c]),
      .port_value        (port_value[c]),
      .port_token        (port_token[c]),
      .port_grant        (port_grant[c]),
      .credit_return     (credit_ret[c]),
      .verdict           (res_verdict[c]),
      .verdict_restart   (res_restart[c]),
      .qhigh             (res_qhigh[c]),
      .qempty            (res_qempty[c]),
      .restart_started   (restart_started[c]),
      .record_valid      (record_valid[c]),
      .record_row        (record_row[16*c +: 16]),
      .record_address    (record_address[35*c +: 35]),
      .record_taken      (record_taken[c])
    );
  end

  bank_ctrl u_bank_ctrl (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .invalidate_all  (invalidate_all),
    .lookup_request  (lookup_request),
    .lookup_address  (lookup_address),
    .lookup_two      (lookup_two),
    .lookup_accept   (lookup_accept),
    .lookup_done     (lookup_done),
    .lookup_retry    (lookup_retry),
    .lookup_segment  (lookup_segment),
    .lookup_ready    (lookup_ready),
    .lookup_faulted  (lookup_faulted),
    .hold_valid      (hold_valid),
    .hold_segment    (hold_segment),
    .filled          (filled),
    .filled_segment  (filled_segment),
    .filled_fault    (filled_fault),
    .filled_address  (filled_address),
    .port_request    (port_request),
    .port_kind       (port_kind),
    .port_address    (port_address),
    .port_mask       (port_mask),
    .port_value      (port_value),
    .port_token      (port_token),
    .port_grant      (port_grant),
    .sram_enable     (bank_enable),
    .sram_write      (bank_write),
    .sram_address    (bank_address),
    .sram_wdata      (bank_wdata),
    .sram_rdata      (bank_rdata),
    .feed_valid      (feed_valid),
    .feed_chain      (feed_chain),
    .feed_kind       (feed_kind),
    .feed_mask       (feed_mask),
    .feed_value      (feed_value),
    .feed_data       (feed_data),
    .ar_request      (ar_request),
    .ar_address      (ar_address),
    .ar_two_beats    (ar_two_beats),
    .ar_grant        (ar_grant),
    .fill_valid      (fill_valid),
    .fill_word       (fill_word),
    .fill_index      (fill_index),
    .fill_error      (fill_error),
    .fill_last       (fill_last)
  );

  sram_256x64 u_bank (
    .clk    (clk),
    .enable (bank_enable),
    .write  (bank_write),
    .addr   (bank_address),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata)
  );

  rajgir_tile u_tile (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rbus_in      (rbus_in),
    .rbus_out     (rbus_out),
    .feed_valid   (feed_valid),
    .feed_chain   (feed_chain),
    .feed_kind    (feed_kind),
    .feed_mask    (feed_mask),
    .feed_value   (feed_value),
    .feed_data    (feed_data),
    .credit_ret   (credit_ret),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_col      (res_col),
    .res_sum      (res_sum),
    .res_row      (res_row),
    .res_status   (res_status),
    .res_last     (res_last),
    .res_row_last (res_row_last),
    .res_empty    (res_empty),
    .res_verdict  (res_verdict),
    .res_restart  (res_restart),
    .res_qhigh    (res_qhigh),
    .res_qempty   (res_qempty),
    .spill_valid  (spill_valid),
    .spill_ready  (spill_ready),
    .spill_write  (spill_write),
    .spill_addr   (spill_addr),
    .spill_data   (spill_data),
    .replay_valid (replay_valid),
    .replay_chain (replay_chain),
    .replay_data  (replay_data)
  );

endmodule
