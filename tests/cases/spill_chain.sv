module spill_chain
  import rajgir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic [1:0]           in_mask,
  input  logic [7:0]           in_value,
  input  logic [47:0]          in_data,
  output logic                 credit,

  output logic                 fold_ready,
  output logic [SLOT_BITS-1:0] fold_count,
  output logic [15:0]          fold_row,
  output logic [1:0]           fold_status,
  output logic                 fold_row_last,
  output logic [SLOTS*16-1:0]  fold_col_bits,
  output logic [SLOTS*32-1:0]  fold_sum_bits,
  input  logic                 fold_done,
  output logic                 verdict,
  output logic                 restart,
  output logic                 qhigh,
  output logic                 qempty,

  input  logic                 other_write_request,
  input  logic [5:0]           other_write_addr,
  input  logic [15:0]          other_write_col,
  input  logic [31:0]          other_write_value,
  output logic                 other_write_grant,
  input  logic                 other_read_request,
  input  logic [5:0]           other_read_addr,
  output logic                 other_read_grant,
  output logic                 other_replay_push,
  output logic [15:0]          replay_col,
  output logic [31:0]          replay_value,

  input  logic                 port_spill_valid,
  output logic                 port_spill_ready,
  input  logic                 port_spill_write,
  input  logic [6:0]           port_spill_addr,
  input  logic [63:0]          port_spill_data,
  output logic                 port_replay_valid,
  output logic                 port_replay_chain,
  output logic [63:0]          port_replay_data
);

  // reset path of the engine, from the synchronizer to the region registers
  logic core_rst_n;
  logic core_rst_stage_n;
  logic tile_rst_n;
  logic engine_rst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_n;
    tile_rst_n <= core_rst_stage_n;
    engine_rst_n <= core_rst_stage_n;
  end

  // spill port of the tile, chain 1 left to the inputs
  logic [1:0]  write_request;
  logic [5:0]  write_addr [2];
  logic [15:0] write_col [2];
  logic [31:0] write_value [2];
  logic [1:0]  write_grant;
  logic [1:0]  read_request;
  logic [5:0]  read_addr [2];
  logic [1:0]  read_grant;
  logic [1:0]  replay_push;

  logic        spill_valid [2];
  logic        spill_ready [2];
  logic        spill_write [2];
  logic [6:0]  spill_addr [2];
  logic [63:0] spill_data [2];
  logic        replay_valid [2];
  logic        replay_chain [2];
  logic [63:0] replay_data [2];

  assign write_request[1] = other_write_request;
  assign write_addr[1] = other_write_addr;
  assign write_col[1] = other_write_col;
  assign write_value[1] = other_write_value;
  assign other_write_grant = write_grant[1];
  assign read_request[1] = other_read_request;
  assign read_addr[1] = other_read_addr;
  assign other_read_grant = read_grant[1];
  assign other_replay_push = replay_push[1];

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
    .spill_valid   (spill_valid[0]),
    .spill_ready   (spill_ready[0]),
    .spill_write   (spill_write[0]),
    .spill_addr    (spill_addr[0]),
    .spill_data    (spill_data[0]),
    .replay_valid  (replay_valid[0]),
    .replay_chain  (replay_chain[0]),
    .replay_data   (replay_data[0]),
    .replay_push   (replay_push),
    .replay_col    (replay_col),
    .replay_value  (replay_value)
  );

  // spill store, the port of the other tile left to the inputs
  logic        psum_enable;
  logic        psum_write;
  logic [7:0]  psum_addr;
  logic [63:0] psum_wdata;
  logic [63:0] psum_rdata;

  assign spill_valid[1] = port_spill_valid;
  assign port_spill_ready = spill_ready[1];
  assign spill_write[1] = port_spill_write;
  assign spill_addr[1] = port_spill_addr;
  assign spill_data[1] = port_spill_data;
  assign port_replay_valid = replay_valid[1];
  assign port_replay_chain = replay_chain[1];
  assign port_replay_data = replay_data[1];

  spill_store u_store (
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
      .in_valid     (in_valid),
      .in_kind      (in_kind),
      .in_mask      (in_mask),
      .in_value     (in_value),
      .in_data      (in_data),
      .credit       (credit),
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
      .write_request     (write_request[0]),
      .write_addr        (write_addr[0]),
      .write_col         (write_col[0]),
      .write_value       (write_value[0]),
      .write_grant       (write_grant[0]),
      .read_request      (read_request[0]),
      .read_addr         (read_addr[0]),
      .read_grant        (read_grant[0]),
      .replay_push       (replay_push[0]),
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
      .verdict           (verdict),
      .restart           (restart),
      .qhigh             (qhigh),
      .qempty            (qempty)
    );

endmodule
