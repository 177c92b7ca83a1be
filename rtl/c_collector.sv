module c_collector
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_valid [TILES],
  output logic         res_ready [TILES],
  input  logic [15:0]  res_col [TILES],
  input  logic [31:0]  res_sum [TILES],
  input  logic [15:0]  res_row [TILES],
  input  logic [1:0]   res_status [TILES],
  input  logic         res_last [TILES],
  input  logic         res_row_last [TILES],
  input  logic         res_empty [TILES],

  output logic         c_valid,
  input  logic         c_ready,
  output logic [511:0] c_data,

  output logic         ev_cbeat,
  output logic         ev_row_done,
  output logic [15:0]  done_row,
  output logic         ev_fault_row,
  output logic         ev_overflow_row,
  output logic         rec2_valid,
  input  logic         rec2_ready,
  output logic [15:0]  rec2_row
);

  localparam int GROUPS = 2;
  localparam int GROUP_TILES = TILES / GROUPS;
  localparam int TILE_BITS = $clog2(GROUP_TILES);
  localparam int ENTRY_BITS = 69;

  // entry fields
  localparam int LAST = 0;
  localparam int EMPTY = 1;
  localparam int ROW_LAST = 2;
  localparam int STATUS = 3;
  localparam int ROW = 5;
  localparam int SUM = 21;
  localparam int COL = 53;

  logic [ENTRY_BITS-1:0] tile_entry [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_entry
    assign tile_entry[t] = {res_col[t], res_sum[t], res_row[t], res_status[t], res_row_last[t], res_empty[t], res_last[t]};
  end

  // intake, one group for each half of the tile row
  logic [ENTRY_BITS-1:0] entry [GROUPS];
  logic                  arrive [GROUPS];
  logic                  fold_open [GROUPS];
  logic                  fold_open_next [GROUPS];
  logic [TILE_BITS-1:0]  owner [GROUPS];
  logic [TILE_BITS-1:0]  owner_next [GROUPS];
  logic [TILE_BITS-1:0]  candidate [GROUPS][GROUP_TILES];
  logic                  room_next [GROUPS];
  logic                  full_bound [GROUPS];

  // intake queue of three entries for each group, between the tiles' wires and the beat
  logic [ENTRY_BITS-1:0] queue [GROUPS][3];
  logic [1:0]            queue_count [GROUPS];
  logic [1:0]            queue_head [GROUPS];
  logic [1:0]            queue_tail [GROUPS];
  logic                  queue_room [GROUPS];
  logic                  intake_ready [GROUPS];
  logic                  take [GROUPS];
  logic [ENTRY_BITS-1:0] intake [GROUPS];

  // beat packing, one entry a cycle into ten lanes
  logic [47:0]           lane [GROUPS][C_LANES];
  logic [3:0]            lane_count [GROUPS];
  logic [3:0]            lane_count_next [GROUPS];
  logic                  beat_full [GROUPS];
  logic                  beat_full_next [GROUPS];
  logic [15:0]           beat_row [GROUPS];
  logic [1:0]            beat_status [GROUPS];
  logic                  beat_row_last [GROUPS];
  logic                  beat_fold_last [GROUPS];
  logic                  beat_move [GROUPS];
  logic                  beat_sure_move [GROUPS];
  logic                  spare_valid [GROUPS];
  logic                  spare_valid_next [GROUPS];
  logic [ENTRY_BITS-1:0] spare [GROUPS];
  logic                  drain [GROUPS];
  logic                  join_beat [GROUPS];
  logic                  take_join [GROUPS];
  logic                  take_spare [GROUPS];
  logic [3:0]            write_index [GROUPS];
  logic [3:0]            spare_count [GROUPS];
  logic [3:0]            join_count [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // res_ready is a register and is high for the owner alone, so the arriving entry is
    // the OR of the tiles' entries under their ready
    always_comb begin
      arrive[g] = 1'b0;
      entry[g] = '0;
      for (int i = 0; i < GROUP_TILES; i++) begin
        arrive[g] = arrive[g] || (res_valid[g * GROUP_TILES + i] && res_ready[g * GROUP_TILES + i]);
        entry[g] = entry[g] | (res_ready[g * GROUP_TILES + i] ? tile_entry[g * GROUP_TILES + i] : '0);
      end
    end

    // ownership changes only between folds, in round robin among the tiles that wait
    for (genvar step = 0; step < GROUP_TILES; step++) begin : g_candidate
      assign candidate[g][step] = owner[g] + TILE_BITS'(step + 1);
    end

    always_comb begin
      fold_open_next[g] = fold_open[g];
      if (arrive[g]) begin
        fold_open_next[g] = !entry[g][LAST];
      end
      owner_next[g] = owner[g];
      if (!fold_open_next[g]) begin
        for (int step = GROUP_TILES - 1; step >= 0; step--) begin
          if (res_valid[g * GROUP_TILES + int'(candidate[g][step])]) begin
            owner_next[g] = candidate[g][step];
          end
        end
      end
    end

    // The tiles' entries land in a queue beside the tile row's half, so that their wires end in
    // registers and the beat logic starts from flops. The queue's room is counted without the
    // entry leaving in the same cycle, and three entries keep one a cycle flowing.
    assign queue_room[g] = (queue_count[g] < 2'd2) || ((queue_count[g] == 2'd2) && !arrive[g]);
    assign intake[g] = queue[g][queue_head[g]];
    assign take[g] = (queue_count[g] != 2'd0) && intake_ready[g];

    always_ff @(posedge clk) begin
      if (arrive[g]) begin
        queue[g][queue_tail[g]] <= entry[g];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[g] <= '0;
        queue_head[g] <= '0;
        queue_tail[g] <= '0;
      end else begin
        queue_count[g] <= queue_count[g] + {1'b0, arrive[g]} - {1'b0, take[g]};
        if (arrive[g]) begin
          queue_tail[g] <= (queue_tail[g] == 2'd2) ? 2'd0 : queue_tail[g] + 2'd1;
        end
        if (take[g]) begin
          queue_head[g] <= (queue_head[g] == 2'd2) ? 2'd0 : queue_head[g] + 2'd1;
        end
      end
    end

    // An entry after a full beat waits in the spare register, and it becomes lane 0 once
    // the beat has left. An entry arriving while both are full would be lost, so the
    // ready given for the next cycle covers that case.
    assign drain[g] = spare_valid[g] && !beat_full[g];
    assign join_beat[g] = !beat_full[g] && !(spare_valid[g] && spare[g][LAST]);
    assign take_join[g] = take[g] && join_beat[g];
    assign take_spare[g] = take[g] && !join_beat[g];
    assign write_index[g] = spare_valid[g] ? 4'd1 : lane_count[g];
    assign spare_count[g] = spare[g][EMPTY] ? 4'd0 : 4'd1;
    assign join_count[g] = intake[g][EMPTY] ? write_index[g] : write_index[g] + 4'd1;

    always_comb begin
      lane_count_next[g] = lane_count[g];
      beat_full_next[g] = beat_full[g];
      if (beat_move[g]) begin
        lane_count_next[g] = '0;
        beat_full_next[g] = 1'b0;
      end else if (take_join[g]) begin
        lane_count_next[g] = join_count[g];
        beat_full_next[g] = intake[g][LAST] || join_count[g] == 4'(C_LANES);
      end else if (drain[g]) begin
        lane_count_next[g] = spare_count[g];
        beat_full_next[g] = spare[g][LAST];
      end
    end

    // The ready for the next cycle must not wait for c_ready, which arrives late and far
    // from here. It counts a full beat as leaving only when the C register is empty.
    always_comb begin
      full_bound[g] = beat_full[g];
      if (beat_sure_move[g]) begin
        full_bound[g] = 1'b0;
      end else if (take_join[g]) begin
        full_bound[g] = intake[g][LAST] || join_count[g] == 4'(C_LANES);
      end else if (drain[g]) begin
        full_bound[g] = spare[g][LAST];
      end
    end

    assign spare_valid_next[g] = take_spare[g] || (spare_valid[g] && !drain[g]);
    assign room_next[g] = !(full_bound[g] && spare_valid_next[g]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner[g] <= TILE_BITS'(GROUP_TILES - 1);
        fold_open[g] <= 1'b0;
        lane_count[g] <= '0;
        beat_full[g] <= 1'b0;
        spare_valid[g] <= 1'b0;
        intake_ready[g] <= 1'b0;
        for (int i = 0; i < GROUP_TILES; i++) begin
          res_ready[g * GROUP_TILES + i] <= 1'b0;
        end
      end else begin
        owner[g] <= owner_next[g];
        fold_open[g] <= fold_open_next[g];
        lane_count[g] <= lane_count_next[g];
        beat_full[g] <= beat_full_next[g];
        spare_valid[g] <= spare_valid_next[g];
        intake_ready[g] <= room_next[g];
        for (int i = 0; i < GROUP_TILES; i++) begin
          res_ready[g * GROUP_TILES + i] <= queue_room[g] && owner_next[g] == TILE_BITS'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (drain[g] && !spare[g][EMPTY]) begin
        lane[g][0] <= {spare[g][SUM +: 32], spare[g][COL +: 16]};
      end else if (take_join[g] && !intake[g][EMPTY] && write_index[g] == 4'd0) begin
        lane[g][0] <= {intake[g][SUM +: 32], intake[g][COL +: 16]};
      end
    end

    for (genvar j = 1; j < C_LANES; j++) begin : g_lane
      always_ff @(posedge clk) begin
        if (take_join[g] && !intake[g][EMPTY] && write_index[g] == 4'(j)) begin
          lane[g][j] <= {intake[g][SUM +: 32], intake[g][COL +: 16]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_spare[g]) begin
        spare[g] <= intake[g];
      end
    end

    // header of the beat, from its latest entry
    always_ff @(posedge clk) begin
      if (take_join[g]) begin
        beat_row[g] <= intake[g][ROW +: 16];
        beat_status[g] <= intake[g][LAST] ? intake[g][STATUS +: 2] : STATUS_OK;
        beat_row_last[g] <= intake[g][ROW_LAST];
        beat_fold_last[g] <= intake[g][LAST];
      end else if (drain[g]) begin
        beat_row[g] <= spare[g][ROW +: 16];
        beat_status[g] <= spare[g][LAST] ? spare[g][STATUS +: 2] : STATUS_OK;
        beat_row_last[g] <= spare[g][ROW_LAST];
        beat_fold_last[g] <= spare[g][LAST];
      end
    end
  end

  // Beats of one fold stay together on the C port, so a group that has started a fold
  // keeps the port until the fold's last beat. Otherwise the groups alternate.
  logic          lock_valid;
  logic          lock_group;
  logic          last_group;
  logic          output_load;
  logic          c_accept;
  logic          eligible [GROUPS];
  logic          pick_valid;
  logic          pick;
  logic          picked [GROUPS];
  logic [511:0]  beat_data [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_eligible
    assign eligible[g] = beat_full[g] && (!lock_valid || lock_group == g[0]);
  end

  always_comb begin
    pick_valid = eligible[0] || eligible[1];
    if (eligible[0] && eligible[1]) begin
      pick = !last_group;
    end else begin
      pick = eligible[1];
    end
  end

  assign output_load = !c_valid || c_ready;
  assign c_accept = c_valid && c_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_move
    assign picked[g] = pick_valid && pick == g[0];
    assign beat_move[g] = output_load && picked[g];
    assign beat_sure_move[g] = !c_valid && picked[g];
  end

  // beat format, zero unless moving, with lanes past the count read as zero
  for (genvar g = 0; g < GROUPS; g++) begin : g_beat
    for (genvar j = 0; j < C_LANES; j++) begin : g_beat_lane
      assign beat_data[g][48 * j +: 48] = beat_move[g] && lane_count[g] > 4'(j) ? lane[g][j] : 48'd0;
    end
    assign beat_data[g][483:480] = beat_move[g] ? lane_count[g] : 4'd0;
    assign beat_data[g][499:484] = beat_move[g] ? beat_row[g] : 16'd0;
    assign beat_data[g][501:500] = beat_move[g] && beat_fold_last[g] && beat_row_last[g] ? beat_status[g] : STATUS_OK;
    assign beat_data[g][502] = beat_move[g] && beat_fold_last[g] && beat_row_last[g];
    assign beat_data[g][511:503] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      lock_valid <= 1'b0;
      lock_group <= 1'b0;
      last_group <= 1'b1;
    end else if (output_load) begin
      c_valid <= pick_valid;
      if (pick_valid) begin
        lock_valid <= !(pick ? beat_fold_last[1] : beat_fold_last[0]);
        lock_group <= pick;
        last_group <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    c_data <= (output_load ? '0 : c_data) | beat_data[0] | beat_data[1];
  end

  // events of accepted beats
  logic overflow_done;

  assign overflow_done = c_accept && c_data[502] && c_data[501:500] == STATUS_OVERFLOW;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_cbeat <= 1'b0;
      ev_row_done <= 1'b0;
      ev_fault_row <= 1'b0;
      ev_overflow_row <= 1'b0;
      rec2_valid <= 1'b0;
    end else begin
      ev_cbeat <= c_accept;
      ev_row_done <= c_accept && c_data[502];
      ev_fault_row <= c_accept && c_data[502] && c_data[501:500] == STATUS_FAULT;
      ev_overflow_row <= overflow_done;
      if (overflow_done) begin
        rec2_valid <= 1'b1;
      end else if (rec2_ready) begin
        rec2_valid <= 1'b0;
      end
    end
  end

  // number of the row whose row-last beat left, valid with ev_row_done
  always_ff @(posedge clk) begin
    done_row <= c_data[499:484];
  end

  always_ff @(posedge clk) begin
    if (overflow_done) begin
      rec2_row <= c_data[499:484];
    end
  end

endmodule
