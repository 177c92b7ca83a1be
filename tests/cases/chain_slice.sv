module chain_slice
  import rajgir_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic [1:0]           in_mask,
  input  logic [7:0]           in_value,
  input  logic [47:0]          in_data,
  output logic                 credit,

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
  input  logic [31:0]          replay_value,

  output logic                 fold_ready,
  output logic [SLOT_BITS-1:0] fold_count,
  output logic [15:0]          fold_row,
  output logic [1:0]           fold_status,
  output logic                 fold_row_last,
  output logic [15:0]          fold_col [SLOTS],
  output logic [31:0]          fold_sum [SLOTS],
  input  logic                 fold_done,
  output logic                 verdict,
  output logic                 restart,
  output logic                 qhigh,
  output logic                 qempty
);

  // chain of the tile as in its chain block, the mutated copy with the renamed mapper and fold control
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

  if (MUTANT) begin : g_mapper
    index_mapper_b u_mapper (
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
  end else begin : g_mapper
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
  end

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

  if (MUTANT) begin : g_fold
    fold_control_b u_fold (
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
      .verdict           (verdict),
      .restart           (restart),
      .qhigh             (qhigh),
      .qempty            (qempty)
    );
  end else begin : g_fold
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
      .verdict           (verdict),
      .restart           (restart),
      .qhigh             (qhigh),
      .qempty            (qempty)
    );
  end

endmodule
