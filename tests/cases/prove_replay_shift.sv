module prove_replay_shift
  import rajgir_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_mask,
  input  logic [7:0]  in_value,
  input  logic [47:0] in_data,
  input  logic        fold_done,

  input  logic        other_write_request,
  input  logic [5:0]  other_write_addr,
  input  logic [15:0] other_write_col,
  input  logic [31:0] other_write_value,
  input  logic        other_read_request,
  input  logic [5:0]  other_read_addr,

  input  logic        port_spill_valid,
  input  logic        port_spill_write,
  input  logic [6:0]  port_spill_addr,
  input  logic [63:0] port_spill_data
);

  // reset path of the engine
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
  logic [15:0] replay_col;
  logic [31:0] replay_value;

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
    .spill_valid   (spill_valid[PORT]),
    .spill_ready   (spill_ready[PORT]),
    .spill_write   (spill_write[PORT]),
    .spill_addr    (spill_addr[PORT]),
    .spill_data    (spill_data[PORT]),
    .replay_valid  (replay_valid[PORT]),
    .replay_chain  (replay_chain[PORT]),
    .replay_data   (replay_data[PORT]),
    .replay_push   (replay_push),
    .replay_col    (replay_col),
    .replay_value  (replay_value)
  );

  // spill store and its SRAM, the port of the other tile left to the inputs
  logic        psum_enable;
  logic        psum_write;
  logic [7:0]  psum_addr;
  logic [63:0] psum_wdata;
  logic [63:0] psum_rdata;

  assign spill_valid[!PORT] = port_spill_valid;
  assign spill_write[!PORT] = port_spill_write;
  assign spill_addr[!PORT] = port_spill_addr;
  assign spill_data[!PORT] = port_spill_data;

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

  logic                 fold_ready;
  logic [SLOT_BITS-1:0] fold_count;
  logic [15:0]          fold_row;
  logic [1:0]           fold_status;
  logic                 fold_row_last;
  logic [15:0]          fold_col [SLOTS];
  logic [31:0]          fold_sum [SLOTS];
  logic                 verdict;
  logic                 restart;
  logic                 qhigh;
  logic                 qempty;
  logic                 credit;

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

  // mutated fold control, given every input of the original
  logic                 m_a_take;
  logic                 m_hold;
  logic                 m_replay_load;
  logic [15:0]          m_replay_load_col;
  logic [31:0]          m_replay_load_value;
  logic                 m_item_valid;
  logic [15:0]          m_item_col;
  logic [31:0]          m_item_value;
  logic                 m_item_mark;
  logic                 m_pass_end;
  logic                 m_lower_load;
  logic                 m_write_request;
  logic [5:0]           m_write_addr;
  logic [15:0]          m_write_col;
  logic [31:0]          m_write_value;
  logic                 m_read_request;
  logic [5:0]           m_read_addr;
  logic                 m_fold_ready;
  logic [SLOT_BITS-1:0] m_fold_count;
  logic [15:0]          m_fold_row;
  logic [1:0]           m_fold_status;
  logic                 m_fold_row_last;
  logic [15:0]          m_fold_col [SLOTS];
  logic [31:0]          m_fold_sum [SLOTS];
  logic                 m_verdict;
  logic                 m_restart;
  logic                 m_qhigh;
  logic                 m_qempty;

  fold_control_b u_mutant (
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
    .a_take            (m_a_take),
    .hold              (m_hold),
    .replay_load       (m_replay_load),
    .replay_load_col   (m_replay_load_col),
    .replay_load_value (m_replay_load_value),
    .item_valid        (m_item_valid),
    .item_col          (m_item_col),
    .item_value        (m_item_value),
    .item_mark         (m_item_mark),
    .pass_end          (m_pass_end),
    .chain_spill_valid (chain_spill_valid),
    .chain_spill_col   (chain_spill_col),
    .chain_spill_value (chain_spill_value),
    .lower_load        (m_lower_load),
    .fold_count        (chain_count),
    .fold_col          (chain_col),
    .fold_sum          (chain_sum),
    .write_request     (m_write_request),
    .write_addr        (m_write_addr),
    .write_col         (m_write_col),
    .write_value       (m_write_value),
    .write_grant       (write_grant[0]),
    .read_request      (m_read_request),
    .read_addr         (m_read_addr),
    .read_grant        (read_grant[0]),
    .replay_push       (replay_push[0]),
    .replay_col        (replay_col),
    .replay_value      (replay_value),
    .shadow_ready      (m_fold_ready),
    .shadow_count      (m_fold_count),
    .shadow_row        (m_fold_row),
    .shadow_status     (m_fold_status),
    .shadow_row_last   (m_fold_row_last),
    .shadow_col        (m_fold_col),
    .shadow_sum        (m_fold_sum),
    .shadow_done       (fold_done),
    .verdict           (m_verdict),
    .restart           (m_restart),
    .qhigh             (m_qhigh),
    .qempty            (m_qempty)
  );

  // reset held from the first cycle until it has reached every block
  logic [2:0] cycle = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    if ((cycle >= 3'd2) && !tile_rst_n) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (cycle < 3'd4) begin
      assume (!rst_n);
    end
  end

  // both copies start alike, so the original takes the start state of the mutant
  logic same_state;
  logic same_entries;

  always_comb begin
    same_state = (u_fold.mode == u_mutant.mode) && (u_fold.row == u_mutant.row) &&
                 (u_fold.overflowed == u_mutant.overflowed) && (u_fold.faulted == u_mutant.faulted) &&
                 (u_fold.queue_count == u_mutant.queue_count) && (u_fold.queue_head == u_mutant.queue_head) &&
                 (u_fold.queue_tail == u_mutant.queue_tail) && (u_fold.loads_left == u_mutant.loads_left) &&
                 (u_fold.reads_left == u_mutant.reads_left) && (u_fold.spill_write_ptr == u_mutant.spill_write_ptr) &&
                 (u_fold.spill_read_ptr == u_mutant.spill_read_ptr) && (u_fold.spill_count == u_mutant.spill_count) &&
                 (u_fold.replay_count == u_mutant.replay_count) && (u_fold.replay_reserved == u_mutant.replay_reserved) &&
                 (u_fold.shadow_ready == u_mutant.shadow_ready) && (u_fold.shadow_count == u_mutant.shadow_count) &&
                 (u_fold.shadow_row == u_mutant.shadow_row) && (u_fold.shadow_status == u_mutant.shadow_status) &&
                 (u_fold.shadow_row_last == u_mutant.shadow_row_last) && (u_fold.verdict == u_mutant.verdict) &&
                 (u_fold.restart == u_mutant.restart) && (u_fold.qhigh == u_mutant.qhigh) &&
                 (u_fold.qempty == u_mutant.qempty);
    for (int i = 0; i < 2; i++) begin
      same_state = same_state && (u_fold.spill_addr[i] == u_mutant.spill_addr[i]) &&
                   (u_fold.spill_col[i] == u_mutant.spill_col[i]) && (u_fold.spill_value[i] == u_mutant.spill_value[i]);
    end
    for (int i = 0; i < 4; i++) begin
      same_state = same_state && (u_fold.replay_fifo_value[i] == u_mutant.replay_fifo_value[i]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      same_state = same_state && (u_fold.shadow_col[i] == u_mutant.shadow_col[i]) &&
                   (u_fold.shadow_sum[i] == u_mutant.shadow_sum[i]);
    end
    same_entries = 1'b1;
    for (int i = 0; i < 4; i++) begin
      same_entries = same_entries && (u_fold.replay_fifo_col[i] == u_mutant.replay_fifo_col[i]);
    end
  end

  always_comb begin
    if (cycle == 3'd0) begin
      assume (same_state && same_entries);
    end
  end

  // outputs of the two copies
  logic same_outputs;

  always_comb begin
    same_outputs = (a_take == m_a_take) && (hold == m_hold) && (replay_load == m_replay_load) &&
                   (item_valid == m_item_valid) && (item_col == m_item_col) && (item_value == m_item_value) &&
                   (item_mark == m_item_mark) && (pass_end == m_pass_end) && (lower_load == m_lower_load) &&
                   (write_request[0] == m_write_request) && (write_addr[0] == m_write_addr) &&
                   (write_col[0] == m_write_col) && (write_value[0] == m_write_value) &&
                   (read_request[0] == m_read_request) && (read_addr[0] == m_read_addr) &&
                   (fold_ready == m_fold_ready) && (fold_count == m_fold_count) && (fold_row == m_fold_row) &&
                   (fold_status == m_fold_status) && (fold_row_last == m_fold_row_last) &&
                   (verdict == m_verdict) && (restart == m_restart) && (qhigh == m_qhigh) && (qempty == m_qempty) &&
                   (replay_load_value == m_replay_load_value);
    for (int i = 0; i < SLOTS; i++) begin
      same_outputs = same_outputs && (fold_col[i] == m_fold_col[i]) && (fold_sum[i] == m_fold_sum[i]);
    end
  end

  // The chain input register is the only reader of the replay column, and it reads it only
  // with replay_load.
  always_comb begin
    if (armed) begin
      equal_outputs: assert (same_outputs);
      equal_replay_column: assert (!replay_load || (replay_load_col == m_replay_load_col));
    end
  end

`ifdef HELPERS
  // chain 0 reads still in flight between the fold control and its replay fifo
  logic [3:0] store_reads;
  logic [3:0] flight;

  always_comb begin
    store_reads = '0;
    for (int e = 0; e < 2; e++) begin
      if ((((2'(e) - 2'(u_store.queue_head[PORT])) & 2'd1) < u_store.queue_count[PORT]) &&
          !u_store.queue_write[PORT][e] && !u_store.queue_addr[PORT][e][6]) begin
        store_reads = store_reads + 4'd1;
      end
    end
    flight = store_reads +
             4'(u_spill.spill_valid && !u_spill.spill_write && !u_spill.spill_addr[6]) +
             4'(u_store.mem_enable && !u_store.mem_write && (u_store.mem_addr[7] == PORT) && !u_store.mem_addr[6]) +
             4'(u_store.replay_valid[PORT] && !u_store.replay_chain[PORT]) +
             4'(u_spill.replay_valid_q && !u_spill.replay_chain_q);
  end

  logic same_live;

  always_comb begin
    same_live = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < u_fold.replay_count) begin
        same_live = same_live && (u_fold.replay_fifo_col[i] == u_mutant.replay_fifo_col[i]);
      end
    end
  end

  logic replaying;
  logic draining;
  logic [7:0] occupancy;

  assign replaying = u_fold.mode == 2'd2;
  assign draining = u_fold.mode == 2'd1;
  assign occupancy = 8'(u_fold.spill_count) + 8'(a_valid) + 8'(u_fold.replay_reserved);

  always_comb begin
    state_mirror: assert (same_state);
    armed_after_reset: assert (armed == (cycle >= 3'd3));
    if (armed) begin
      reset_regions: assert (tile_rst_n == engine_rst_n);
      live_entries: assert (same_live);
      mode_legal: assert (u_fold.mode != 2'd3);
      store_count: assert (u_store.queue_count[PORT] <= 2'd2);
      store_tail: assert (u_store.queue_tail[PORT] == (u_store.queue_head[PORT] ^ u_store.queue_count[PORT][0]));
      spill_fifo: assert (u_fold.spill_count <= 2'd2);
      spill_fifo_pointers: assert (u_fold.spill_write_ptr == (u_fold.spill_read_ptr ^ u_fold.spill_count[0]));
      reserved_bound: assert (u_fold.replay_reserved <= 3'd4);
      reserved_flight: assert (4'(u_fold.replay_reserved) == 4'(u_fold.replay_count) + 4'(flight));
      stream_idle: assert (replaying || (u_fold.replay_reserved == '0));
      reads_behind_loads: assert (!replaying || (u_fold.reads_left <= u_fold.loads_left));
      reserved_loads: assert (!replaying || (7'(u_fold.replay_reserved) == u_fold.loads_left - u_fold.reads_left));
      drain_empty: assert (!draining || !a_valid);
      replay_items: assert (!replaying || !a_valid || ((a_kind == FEED_DATA) && !a_drop && !a_spill));
      occupancy_bound: assert (occupancy <= 8'd5);
      two_waiting: assert (u_fold.replay_count <= 3'd2);
    end
  end
`endif

`ifdef COVERS
  // runs that the proof must not rule out
  always_comb begin
    if (armed) begin
      load_with_two: cover (replay_load && (u_fold.replay_count == 3'd2));
      load_blocked_with_two: cover ((u_fold.mode == 2'd2) && (u_fold.replay_count == 3'd2) && a_valid && !a_take);
    end
  end
`endif

endmodule
