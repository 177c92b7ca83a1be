module rajgir_tile
  import rajgir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [TILE_SCAN-1:0] scan_in,
  output logic [TILE_SCAN-1:0] scan_out,

  input  logic [511:0]         rbus_in,
  output logic [511:0]         rbus_out,

  input  logic                 feed_valid,
  input  logic                 feed_chain,
  input  logic [1:0]           feed_kind,
  input  logic [1:0]           feed_mask,
  input  logic [7:0]           feed_value,
  input  logic [63:0]          feed_data,
  output logic [1:0]           credit_ret,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [15:0]          res_col,
  output logic [31:0]          res_sum,
  output logic [15:0]          res_row,
  output logic [1:0]           res_status,
  output logic                 res_last,
  output logic                 res_row_last,
  output logic                 res_empty,
  output logic [1:0]           res_verdict,
  output logic [1:0]           res_restart,
  output logic [1:0]           res_qhigh,
  output logic [1:0]           res_qempty,

  output logic                 spill_valid,
  input  logic                 spill_ready,
  output logic                 spill_write,
  output logic [6:0]           spill_addr,
  output logic [63:0]          spill_data,

  input  logic                 replay_valid,
  input  logic                 replay_chain,
  input  logic [63:0]          replay_data
);

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  // reduction bus
  rbus_stage #(.WIDTH(512)) u_rbus (
    .clk (clk),
    .d   (rbus_in),
    .q   (rbus_out)
  );

  // tile input register
  // the unused top byte of each entry is not kept
  logic        in_valid;
  logic        in_chain;
  logic [1:0]  in_kind;
  logic [1:0]  in_mask;
  logic [7:0]  in_value;
  logic [47:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // spill store port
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

  spill_port u_spill (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // result port
  logic [1:0]           fold_ready;
  logic [SLOT_BITS-1:0] fold_count [2];
  logic [15:0]          fold_row [2];
  logic [1:0]           fold_status [2];
  logic [1:0]           fold_row_last;
  logic [15:0]          fold_col [2][SLOTS];
  logic [31:0]          fold_sum [2][SLOTS];
  logic [1:0]           fold_done;

  result_port u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .fold_ready    (fold_ready),
    .fold_count    (fold_count),
    .fold_row      (fold_row),
    .fold_status   (fold_status),
    .fold_row_last (fold_row_last),
    .fold_col      (fold_col),
    .fold_sum      (fold_sum),
    .fold_done     (fold_done),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_col       (res_col),
    .res_sum       (res_sum),
    .res_row       (res_row),
    .res_status    (res_status),
    .res_last      (res_last),
    .res_row_last  (res_row_last),
    .res_empty     (res_empty)
  );

  // chains
  for (genvar k = 0; k < 2; k++) begin : g_chain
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
      .rst_n        (rst_n),
      .in_valid     (in_valid & (in_chain == 1'(k))),
      .in_kind      (in_kind),
      .in_mask      (in_mask),
      .in_value     (in_value),
      .in_data      (in_data),
      .credit       (credit_ret[k]),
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
      .rst_n       (rst_n),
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
      .rst_n       (rst_n),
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
      .rst_n             (rst_n),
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
      .write_request     (write_request[k]),
      .write_addr        (write_addr[k]),
      .write_col         (write_col[k]),
      .write_value       (write_value[k]),
      .write_grant       (write_grant[k]),
      .read_request      (read_request[k]),
      .read_addr         (read_addr[k]),
      .read_grant        (read_grant[k]),
      .replay_push       (replay_push[k]),
      .replay_col        (replay_col),
      .replay_value      (replay_value),
      .shadow_ready      (fold_ready[k]),
      .shadow_count      (fold_count[k]),
      .shadow_row        (fold_row[k]),
      .shadow_status     (fold_status[k]),
      .shadow_row_last   (fold_row_last[k]),
      .shadow_col        (fold_col[k]),
      .shadow_sum        (fold_sum[k]),
      .shadow_done       (fold_done[k]),
      .verdict           (res_verdict[k]),
      .restart           (res_restart[k]),
      .qhigh             (res_qhigh[k]),
      .qempty            (res_qempty[k])
    );
  end

endmodule
