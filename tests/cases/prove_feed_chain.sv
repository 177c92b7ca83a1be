module prove_feed_chain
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
  input  logic                 release_grant,
  input  logic                 aq_read_grant,
  input  logic                 aq_read_return,
  input  logic                 aq_read_return_odd,
  input  logic [63:0]          queue_word_0,
  input  logic [63:0]          queue_word_1,
  input  logic                 record_taken,
  input  logic                 ar_grant,
  input  logic                 fill_valid,
  input  logic [63:0]          fill_word,
  input  logic [1:0]           fill_index,
  input  logic                 fill_error,
  input  logic                 fill_last,

  input  logic                 other_lookup_request,
  input  logic [34:0]          other_lookup_address,
  input  logic                 other_lookup_two,
  input  logic [2:0]           other_hold_valid,
  input  logic [14:0]          other_hold_segment,
  input  logic                 other_port_request,
  input  logic [1:0]           other_port_kind,
  input  logic [7:0]           other_port_address,
  input  logic [1:0]           other_port_mask,
  input  logic [7:0]           other_port_value,
  input  logic [16:0]          other_port_token,
  input  logic                 other_credit_ret,
  input  logic                 other_res_verdict,
  input  logic                 other_res_restart,
  input  logic                 other_res_qhigh,
  input  logic                 other_res_qempty,

  input  logic                 other_write_request,
  input  logic [5:0]           other_write_addr,
  input  logic [15:0]          other_write_col,
  input  logic [31:0]          other_write_value,
  input  logic                 other_read_request,
  input  logic [5:0]           other_read_addr,
  input  logic                 spill_ready,
  input  logic                 replay_valid,
  input  logic                 replay_chain,
  input  logic [63:0]          replay_data,
  input  logic                 fold_done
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

  logic        feeder_idle;
  logic        release_valid;
  logic [5:0]  release_first;
  logic [5:0]  release_last;
  logic        aq_read_request;
  logic [7:0]  aq_read_pointer;
  logic        aq_read_urgent;
  logic        restart_started;
  logic        record_valid;
  logic [15:0] record_row;
  logic [34:0] record_address;
  logic        ar_request;
  logic [39:0] ar_address;
  logic        ar_two_beats;
  logic [4:0]  lookup_segment;
  logic        lookup_ready;
  logic        lookup_faulted;
  logic        filled;
  logic [4:0]  filled_segment;
  logic        filled_fault;
  logic [34:0] filled_address;
  logic [1:0]  credit_ret;
  logic [1:0]  res_verdict;
  logic [1:0]  res_restart;
  logic [1:0]  res_qhigh;
  logic [1:0]  res_qempty;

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

  // The feeder takes any answer to its lookups and any fill, so the proof does not rest on the
  // tag table. The bank still arbitrates its port and registers the feed words.
  (* anyseq *) logic       any_lookup_accept;
  (* anyseq *) logic       any_lookup_done;
  (* anyseq *) logic       any_lookup_retry;
  (* anyseq *) logic [4:0] any_lookup_segment;
  (* anyseq *) logic       any_lookup_ready;
  (* anyseq *) logic       any_lookup_faulted;
  (* anyseq *) logic       any_filled;
  (* anyseq *) logic [4:0] any_filled_segment;
  (* anyseq *) logic       any_filled_fault;
  (* anyseq *) logic [34:0] any_filled_address;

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
    .lookup_accept     (any_lookup_accept),
    .lookup_done       (any_lookup_done),
    .lookup_retry      (any_lookup_retry),
    .lookup_segment    (any_lookup_segment),
    .lookup_ready      (any_lookup_ready),
    .lookup_faulted    (any_lookup_faulted),
    .hold_valid        (hold_valid[0]),
    .hold_segment      (hold_segment[0]),
    .filled            (any_filled),
    .filled_segment    (any_filled_segment),
    .filled_fault      (any_filled_fault),
    .filled_address    (any_filled_address),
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

  // spill port of the tile, chain 1 and the spill store left to the inputs
  logic [1:0]  write_request;
  logic [5:0]  write_addr [2];
  logic [15:0] write_col [2];
  logic [31:0] write_value [2];
  logic [1:0]  write_grant;
  logic [1:0]  read_request;
  logic [5:0]  read_addr [2];
  logic [1:0]  read_grant;
  logic [1:0]  replay_push;
  logic [15:0] replay_col;
  logic [31:0] replay_value;
  logic        spill_valid;
  logic        spill_write;
  logic [6:0]  spill_addr;
  logic [63:0] spill_data;

  assign write_request[1] = other_write_request;
  assign write_addr[1] = other_write_addr;
  assign write_col[1] = other_write_col;
  assign write_value[1] = other_write_value;
  assign read_request[1] = other_read_request;
  assign read_addr[1] = other_read_addr;

  spill_port u_spill (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_col     (write_col),
    .write_value   (write_value),
    .write_grant   (write_grant),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_grant    (read_grant),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_write   (spill_write),
    .spill_addr    (spill_addr),
    .spill_data    (spill_data),
    .replay_valid  (replay_valid),
    .replay_chain  (replay_chain),
    .replay_data   (replay_data),
    .replay_push   (replay_push),
    .replay_col    (replay_col),
    .replay_value  (replay_value)
  );

  // chain 0 as it is, and a mutated copy given the same inputs
  logic                 fold_ready [2];
  logic [SLOT_BITS-1:0] fold_count [2];
  logic [15:0]          fold_row [2];
  logic [1:0]           fold_status [2];
  logic                 fold_row_last [2];
  logic [15:0]          fold_col [2][SLOTS];
  logic [31:0]          fold_sum [2][SLOTS];
  logic                 credit [2];
  logic                 verdict [2];
  logic                 restart [2];
  logic                 qhigh [2];
  logic                 qempty [2];
  logic                 chain_write_request [2];
  logic [5:0]           chain_write_addr [2];
  logic [15:0]          chain_write_col [2];
  logic [31:0]          chain_write_value [2];
  logic                 chain_read_request [2];
  logic [5:0]           chain_read_addr [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    chain_slice #(.MUTANT(c == 1)) u_slice (
      .clk           (clk),
      .rst_n         (tile_rst_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid & (in_chain == 1'b0)),
      .in_kind       (in_kind),
      .in_mask       (in_mask),
      .in_value      (in_value),
      .in_data       (in_data),
      .credit        (credit[c]),
      .write_request (chain_write_request[c]),
      .write_addr    (chain_write_addr[c]),
      .write_col     (chain_write_col[c]),
      .write_value   (chain_write_value[c]),
      .write_grant   (write_grant[0]),
      .read_request  (chain_read_request[c]),
      .read_addr     (chain_read_addr[c]),
      .read_grant    (read_grant[0]),
      .replay_push   (replay_push[0]),
      .replay_col    (replay_col),
      .replay_value  (replay_value),
      .fold_ready    (fold_ready[c]),
      .fold_count    (fold_count[c]),
      .fold_row      (fold_row[c]),
      .fold_status   (fold_status[c]),
      .fold_row_last (fold_row_last[c]),
      .fold_col      (fold_col[c]),
      .fold_sum      (fold_sum[c]),
      .fold_done     (fold_done),
      .verdict       (verdict[c]),
      .restart       (restart[c]),
      .qhigh         (qhigh[c]),
      .qempty        (qempty[c])
    );
  end

  // the original drives the rest of the engine
  assign credit_ret[0] = credit[0];
  assign res_verdict[0] = verdict[0];
  assign res_restart[0] = restart[0];
  assign res_qhigh[0] = qhigh[0];
  assign res_qempty[0] = qempty[0];
  assign write_request[0] = chain_write_request[0];
  assign write_addr[0] = chain_write_addr[0];
  assign write_col[0] = chain_write_col[0];
  assign write_value[0] = chain_write_value[0];
  assign read_request[0] = chain_read_request[0];
  assign read_addr[0] = chain_read_addr[0];

  // the run starts in reset, held until it has reached every block
  logic [2:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle == 3'd0) begin
      assume (!core_rst_stage_n && !tile_rst_n && !chain_rst_n && !bank_rst_n);
    end
    if (cycle < 3'd4) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  logic armed;

  assign armed = cycle != 3'd0;

  // the outputs of the two copies
  logic same_outputs;

  always_comb begin
    same_outputs = (credit[0] == credit[1]) && (verdict[0] == verdict[1]) && (restart[0] == restart[1]) &&
                   (qhigh[0] == qhigh[1]) && (qempty[0] == qempty[1]) &&
                   (chain_write_request[0] == chain_write_request[1]) && (chain_write_addr[0] == chain_write_addr[1]) &&
                   (chain_write_col[0] == chain_write_col[1]) && (chain_write_value[0] == chain_write_value[1]) &&
                   (chain_read_request[0] == chain_read_request[1]) && (chain_read_addr[0] == chain_read_addr[1]) &&
                   (fold_ready[0] == fold_ready[1]) && (fold_count[0] == fold_count[1]) &&
                   (fold_row[0] == fold_row[1]) && (fold_status[0] == fold_status[1]) &&
                   (fold_row_last[0] == fold_row_last[1]);
    for (int i = 0; i < SLOTS; i++) begin
      same_outputs = same_outputs && (fold_col[0][i] == fold_col[1][i]) && (fold_sum[0][i] == fold_sum[1][i]);
    end
  end

  always_comb begin
    if (armed) begin
      equal_outputs: assert (same_outputs);
    end
  end

`include "prove_feed_chain_state.svh"

endmodule
