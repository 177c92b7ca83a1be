module feed_chain
  import rajgir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cfg_allow_restart,
  input  logic                 invalidate_all,
  input  logic                 deal_valid,
  input  logic [15:0]          deal_row,
  input  logic [5:0]           deal_start,
  input  logic                 deal_empty,
  input  logic [61:6]          deal_beat,
  output logic                 feeder_idle,
  output logic                 release_valid,
  output logic [5:0]           release_first,
  output logic [5:0]           release_last,
  input  logic                 release_grant,
  output logic                 aq_read_request,
  output logic [7:0]           aq_read_pointer,
  output logic                 aq_read_urgent,
  input  logic                 aq_read_grant,
  input  logic                 aq_read_return,
  input  logic                 aq_read_return_odd,
  input  logic [63:0]          queue_word_0,
  input  logic [63:0]          queue_word_1,
  output logic                 restart_started,
  output logic                 record_valid,
  output logic [15:0]          record_row,
  output logic [34:0]          record_address,
  input  logic                 record_taken,
  output logic                 ar_request,
  output logic [39:0]          ar_address,
  output logic                 ar_two_beats,
  input  logic                 ar_grant,
  input  logic                 fill_valid,
  input  logic [63:0]          fill_word,
  input  logic [1:0]           fill_index,
  input  logic                 fill_error,
  input  logic                 fill_last,

  input  logic                 other_lookup_request,
  input  logic [34:0]          other_lookup_address,
  input  logic                 other_lookup_two,
  output logic                 other_lookup_accept,
  output logic                 other_lookup_done,
  output logic                 other_lookup_retry,
  input  logic [2:0]           other_hold_valid,
  input  logic [14:0]          other_hold_segment,
  input  logic                 other_port_request,
  input  logic [1:0]           other_port_kind,
  input  logic [7:0]           other_port_address,
  input  logic [1:0]           other_port_mask,
  input  logic [7:0]           other_port_value,
  input  logic [16:0]          other_port_token,
  output logic                 other_port_grant,
  output logic [4:0]           lookup_segment,
  output logic                 lookup_ready,
  output logic                 lookup_faulted,
  output logic                 filled,
  output logic [4:0]           filled_segment,
  output logic                 filled_fault,
  output logic [34:0]          filled_address,

  output logic [1:0]           credit_ret,
  output logic [1:0]           res_verdict,
  output logic [1:0]           res_restart,
  output logic [1:0]           res_qhigh,
  output logic [1:0]           res_qempty,
  input  logic                 other_credit_ret,
  input  logic                 other_res_verdict,
  input  logic                 other_res_restart,
  input  logic                 other_res_qhigh,
  input  logic                 other_res_qempty,

  output logic                 fold_ready,
  output logic [SLOT_BITS-1:0] fold_count,
  output logic [15:0]          fold_row,
  output logic [1:0]           fold_status,
  output logic                 fold_row_last,
  output logic [SLOTS*16-1:0]  fold_col_bits,
  output logic [SLOTS*32-1:0]  fold_sum_bits,
  input  logic                 fold_done,

  output logic                 write_request,
  output logic [5:0]           write_addr,
  output logic [15:0]          write_col,
  output logic [31:0]          write_value,
  input  logic                 write_grant,
  output logic                 read_request,
  output logic [5:0]           read_addr,
  input  logic                 read_grant,
  input  logic                 replay_push,
  input  logic [15:0]          replay_col,
  input  logic [31:0]          replay_value
);

  // reset path of the engine, from the synchronizer to the region registers
  logic core_rst_n;
  logic core_rst_stage_n;
  logic tile_rst_n;
  logic chain_rst_n;
  logic bank_rst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_n;
    tile_rst_n <= core_rst_stage_n;
    chain_rst_n <= core_rst_stage_n;
    bank_rst_n <= core_rst_stage_n;
  end

  logic [63:0] queue_word [2];

  assign queue_word[0] = queue_word_0;
  assign queue_word[1] = queue_word_1;

  // chain feeder 0 and its bank, the other feeder left to the inputs
  logic [1:0]  lookup_request;
  logic [34:0] lookup_address [2];
  logic [1:0]  lookup_two;
  logic [1:0]  lookup_accept;
  logic [1:0]  lookup_done;
  logic [1:0]  lookup_retry;
  logic [2:0]  hold_valid [2];
  logic [4:0]  hold_segment [2][3];
  logic [1:0]  port_request;
  logic [1:0]  port_kind [2];
  logic [7:0]  port_address [2];
  logic [1:0]  port_mask [2];
  logic [7:0]  port_value [2];
  logic [16:0] port_token [2];
  logic [1:0]  port_grant;

  assign lookup_request[1] = other_lookup_request;
  assign lookup_address[1] = other_lookup_address;
  assign lookup_two[1] = other_lookup_two;
  assign other_lookup_accept = lookup_accept[1];
  assign other_lookup_done = lookup_done[1];
  assign other_lookup_retry = lookup_retry[1];
  assign hold_valid[1] = other_hold_valid;
  assign hold_segment[1][0] = other_hold_segment[4:0];
  assign hold_segment[1][1] = other_hold_segment[9:5];
  assign hold_segment[1][2] = other_hold_segment[14:10];
  assign port_request[1] = other_port_request;
  assign port_kind[1] = other_port_kind;
  assign port_address[1] = other_port_address;
  assign port_mask[1] = other_port_mask;
  assign port_value[1] = other_port_value;
  assign port_token[1] = other_port_token;
  assign other_port_grant = port_grant[1];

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

  chain_feeder u_feeder (
    .clk               (clk),
    .rst_n             (chain_rst_n),
    .scan_en           (scan_en),
    .cfg_allow_restart (cfg_allow_restart),
    .idle              (feeder_idle),
    .deal_valid        (deal_valid),
    .deal_row          (deal_row),
    .deal_start        (deal_start),
    .deal_empty        (deal_empty),
    .deal_beat         (deal_beat),
    .release_valid     (release_valid),
    .release_first     (release_first),
    .release_last      (release_last),
    .release_grant     (release_grant),
    .read_request      (aq_read_request),
    .read_pointer      (aq_read_pointer),
    .read_urgent       (aq_read_urgent),
    .read_grant        (aq_read_grant),
    .read_return       (aq_read_return),
    .read_return_odd   (aq_read_return_odd),
    .queue_rdata       (queue_word),
    .lookup_request    (lookup_request[0]),
    .lookup_address    (lookup_address[0]),
    .lookup_two        (lookup_two[0]),
    .lookup_accept     (lookup_accept[0]),
    .lookup_done       (lookup_done[0]),
    .lookup_retry      (lookup_retry[0]),
    .lookup_segment    (lookup_segment),
    .lookup_ready      (lookup_ready),
    .lookup_faulted    (lookup_faulted),
    .hold_valid        (hold_valid[0]),
    .hold_segment      (hold_segment[0]),
    .filled            (filled),
    .filled_segment    (filled_segment),
    .filled_fault      (filled_fault),
    .filled_address    (filled_address),
    .port_request      (port_request[0]),
    .port_kind         (port_kind[0]),
    .port_address      (port_address[0]),
    .port_mask         (port_mask[0]),
    .port_value        (port_value[0]),
    .port_token        (port_token[0]),
    .port_grant        (port_grant[0]),
    .credit_return     (credit_ret[0]),
    .verdict           (res_verdict[0]),
    .verdict_restart   (res_restart[0]),
    .qhigh             (res_qhigh[0]),
    .qempty            (res_qempty[0]),
    .restart_started   (restart_started),
    .record_valid      (record_valid),
    .record_row        (record_row),
    .record_address    (record_address),
    .record_taken      (record_taken)
  );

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

  // tile input register, as in the tile
  logic        in_valid;
  logic        in_chain;
  logic [1:0]  in_kind;
  logic [1:0]  in_mask;
  logic [7:0]  in_value;
  logic [47:0] in_data;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      in_valid <= 1'b0;
      in_chain <= 1'b0;
      in_kind <= FEED_DATA;
      in_mask <= '0;
    end else begin
      in_valid <= feed_valid;
      in_chain <= feed_chain;
      in_kind <= feed_kind;
      in_mask <= feed_mask;
    end
  end

  always_ff @(posedge clk) begin
    in_value <= feed_value;
    in_data <= {feed_data[55:32], feed_data[23:0]};
  end

  // chain 1 of the tile left to the inputs
  assign credit_ret[1] = other_credit_ret;
  assign res_verdict[1] = other_res_verdict;
  assign res_restart[1] = other_res_restart;
  assign res_qhigh[1] = other_res_qhigh;
  assign res_qempty[1] = other_res_qempty;

  // chain 0 of the tile, wired as in its chain block
  logic [15:0] fold_col [SLOTS];
  logic [31:0] fold_sum [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_fold
    assign fold_col_bits[16*s +: 16] = fold_col[s];
    assign fold_sum_bits[32*s +: 32] = fold_sum[s];
  end

    logic                 advance;
    logic                 map_valid;
    logic [15:0]          map_col;
    logic                 map_start;
    logic                 map_restart;
    logic                 start_ahead;
    logic                 drop_mark;
    logic                 spill_mark;

    logic                 a_valid;
    logic [1:0]           a_kind;
    logic [15:0]          a_col;
    logic [31:0]          a_value;
    logic                 a_drop;
    logic                 a_spill;
    logic                 a_flag;
    logic                 a_take;
    logic                 hold;
    logic                 replay_load;
    logic [15:0]          replay_load_col;
    logic [31:0]          replay_load_value;

    logic                 item_valid;
    logic [15:0]          item_col;
    logic [31:0]          item_value;
    logic                 item_mark;
    logic                 pass_end;
    logic                 chain_spill_valid;
    logic [15:0]          chain_spill_col;
    logic [31:0]          chain_spill_value;
    logic                 bound_inf;
    logic [15:0]          bound_col;
    logic                 lower_load;
    logic [SLOT_BITS-1:0] chain_count;
    logic [15:0]          chain_col [SLOTS];
    logic [31:0]          chain_sum [SLOTS];

    chain_input u_input (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .in_valid     (in_valid & (in_chain == 1'b0)),
      .in_kind      (in_kind),
      .in_mask      (in_mask),
      .in_value     (in_value),
      .in_data      (in_data),
      .credit       (credit_ret[0]),
      .advance      (advance),
      .map_valid    (map_valid),
      .map_col      (map_col),
      .map_start    (map_start),
      .map_restart  (map_restart),
      .start_ahead  (start_ahead),
      .drop_mark    (drop_mark),
      .spill_mark   (spill_mark),
      .item_valid   (a_valid),
      .item_kind    (a_kind),
      .item_col     (a_col),
      .item_value   (a_value),
      .item_drop    (a_drop),
      .item_spill   (a_spill),
      .item_flag    (a_flag),
      .take         (a_take),
      .hold         (hold),
      .replay_load  (replay_load),
      .replay_col   (replay_load_col),
      .replay_value (replay_load_value)
    );

    index_mapper u_mapper (
      .clk         (clk),
      .rst_n       (tile_rst_n),
      .advance     (advance),
      .map_valid   (map_valid),
      .map_col     (map_col),
      .map_start   (map_start),
      .map_restart (map_restart),
      .start_ahead (start_ahead),
      .bound_inf   (bound_inf),
      .bound_col   (bound_col),
      .lower_load  (lower_load),
      .drop_mark   (drop_mark),
      .spill_mark  (spill_mark)
    );

    merge_chain u_chain (
      .clk         (clk),
      .rst_n       (tile_rst_n),
      .scan_en     (scan_en),
      .item_valid  (item_valid),
      .item_col    (item_col),
      .item_value  (item_value),
      .item_mark   (item_mark),
      .pass_end    (pass_end),
      .spill_valid (chain_spill_valid),
      .spill_col   (chain_spill_col),
      .spill_value (chain_spill_value),
      .bound_inf   (bound_inf),
      .bound_col   (bound_col),
      .fold_count  (chain_count),
      .fold_col    (chain_col),
      .fold_sum    (chain_sum)
    );

    fold_control u_fold (
      .clk               (clk),
      .rst_n             (tile_rst_n),
      .scan_en           (scan_en),
      .a_valid           (a_valid),
      .a_kind            (a_kind),
      .a_col             (a_col),
      .a_value           (a_value),
      .a_drop            (a_drop),
      .a_spill           (a_spill),
      .a_flag            (a_flag),
      .a_take            (a_take),
      .hold              (hold),
      .replay_load       (replay_load),
      .replay_load_col   (replay_load_col),
      .replay_load_value (replay_load_value),
      .item_valid        (item_valid),
      .item_col          (item_col),
      .item_value        (item_value),
      .item_mark         (item_mark),
      .pass_end          (pass_end),
      .chain_spill_valid (chain_spill_valid),
      .chain_spill_col   (chain_spill_col),
      .chain_spill_value (chain_spill_value),
      .lower_load        (lower_load),
      .fold_count        (chain_count),
      .fold_col          (chain_col),
      .fold_sum          (chain_sum),
      .write_request     (write_request),
      .write_addr        (write_addr),
      .write_col         (write_col),
      .write_value       (write_value),
      .write_grant       (write_grant),
      .read_request      (read_request),
      .read_addr         (read_addr),
      .read_grant        (read_grant),
      .replay_push       (replay_push),
      .replay_col        (replay_col),
      .replay_value      (replay_value),
      .shadow_ready      (fold_ready),
      .shadow_count      (fold_count),
      .shadow_row        (fold_row),
      .shadow_status     (fold_status),
      .shadow_row_last   (fold_row_last),
      .shadow_col        (fold_col),
      .shadow_sum        (fold_sum),
      .shadow_done       (fold_done),
      .verdict           (res_verdict[0]),
      .restart           (res_restart[0]),
      .qhigh             (res_qhigh[0]),
      .qempty            (res_qempty[0])
    );

endmodule
