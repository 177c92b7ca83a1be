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
  output logic         ev_fault_row,
  output logic         ev_overflow_row,
  output logic         rec2_valid,
  input  logic         rec2_ready,
  output logic [15:0]  rec2_row
);

  localparam int GROUPS = 2;
  localparam int GROUP_TILES = TILES / GROUPS;
  localparam int FOLD_BEATS = (SLOTS + C_LANES - 1) / C_LANES;
  localparam int FOLD_ENTRIES = SLOTS;
  localparam int INDEX_BITS = $clog2(FOLD_ENTRIES + 1);
  localparam int BEAT_BITS = FOLD_BEATS > 1 ? $clog2(FOLD_BEATS) : 1;
  localparam int TILE_BITS = $clog2(GROUP_TILES);

  // tile port queues, two entries each, placed beside the tile
  logic [15:0] port_col [TILES][2];
  logic [31:0] port_sum [TILES][2];
  logic [15:0] port_row [TILES][2];
  logic [1:0]  port_status [TILES][2];
  logic        port_last [TILES][2];
  logic        port_row_last [TILES][2];
  logic        port_empty [TILES][2];
  logic [1:0]  port_count [TILES];
  logic        port_head [TILES];
  logic        port_tail [TILES];
  logic        port_push [TILES];
  logic        port_pop [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_port
    assign res_ready[t] = port_count[t] != 2'd2;
    assign port_push[t] = res_valid[t] && res_ready[t];

    always_ff @(posedge clk) begin
      if (port_push[t]) begin
        port_col[t][port_tail[t]] <= res_col[t];
        port_sum[t][port_tail[t]] <= res_sum[t];
        port_row[t][port_tail[t]] <= res_row[t];
        port_status[t][port_tail[t]] <= res_status[t];
        port_last[t][port_tail[t]] <= res_last[t];
        port_row_last[t][port_tail[t]] <= res_row_last[t];
        port_empty[t][port_tail[t]] <= res_empty[t];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_count[t] <= 2'd0;
        port_head[t] <= 1'b0;
        port_tail[t] <= 1'b0;
      end else begin
        if (port_push[t]) begin
          port_tail[t] <= !port_tail[t];
        end
        if (port_pop[t]) begin
          port_head[t] <= !port_head[t];
        end
        if (port_push[t] && !port_pop[t]) begin
          port_count[t] <= port_count[t] + 2'd1;
        end else if (port_pop[t] && !port_push[t]) begin
          port_count[t] <= port_count[t] - 2'd1;
        end
      end
    end
  end

  // fold buffers, two per group so that one fills while the other drains
  logic [47:0]           fold_lane [GROUPS][2][FOLD_ENTRIES];
  logic [INDEX_BITS-1:0] fold_count [GROUPS][2];
  logic [15:0]           fold_row [GROUPS][2];
  logic [1:0]            fold_status [GROUPS][2];
  logic                  fold_row_last [GROUPS][2];
  logic                  fold_full [GROUPS][2];
  logic                  fill_select [GROUPS];
  logic                  drain_select [GROUPS];
  logic [INDEX_BITS-1:0] fill_index [GROUPS];

  // intake, one group for each half of the tile row
  logic                  owner_valid [GROUPS];
  logic [TILE_BITS-1:0]  owner [GROUPS];
  logic                  next_valid [GROUPS];
  logic [TILE_BITS-1:0]  next_tile [GROUPS];
  logic [TILE_BITS-1:0]  candidate [GROUPS][GROUP_TILES];
  logic                  pick_valid [GROUPS];
  logic [TILE_BITS-1:0]  pick_tile [GROUPS];
  logic                  take_valid [GROUPS];
  logic [TILE_BITS-1:0]  take_tile [GROUPS];
  logic                  take [GROUPS];
  logic [15:0]           take_col [GROUPS];
  logic [31:0]           take_sum [GROUPS];
  logic [15:0]           take_row [GROUPS];
  logic [1:0]            take_status [GROUPS];
  logic                  take_last [GROUPS];
  logic                  take_row_last [GROUPS];
  logic                  take_empty [GROUPS];

  // beat drain
  logic                  drain_fold [GROUPS];
  logic                  drain_last [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    for (genvar step = 0; step < GROUP_TILES; step++) begin : g_candidate
      assign candidate[g][step] = owner[g] + TILE_BITS'(step + 1);
    end

    // The next owner is chosen while a fold is taken so that it follows without a gap. It is
    // chosen among the other tiles only, because the owner's port may hold no further fold.
    always_comb begin
      pick_valid[g] = 1'b0;
      pick_tile[g] = owner[g];
      for (int step = GROUP_TILES - 1; step >= 0; step--) begin
        if (port_count[g * GROUP_TILES + int'(candidate[g][step])] != 2'd0 && !(owner_valid[g] && step == GROUP_TILES - 1)) begin
          pick_valid[g] = 1'b1;
          pick_tile[g] = candidate[g][step];
        end
      end
    end

    assign take_tile[g] = owner[g];
    assign take_valid[g] = owner_valid[g] && port_count[g * GROUP_TILES + int'(owner[g])] != 2'd0;
    assign take[g] = take_valid[g] && !fold_full[g][fill_select[g]];

    always_comb begin
      take_col[g] = '0;
      take_sum[g] = '0;
      take_row[g] = '0;
      take_status[g] = '0;
      take_last[g] = 1'b0;
      take_row_last[g] = 1'b0;
      take_empty[g] = 1'b0;
      for (int i = 0; i < GROUP_TILES; i++) begin
        if (take_tile[g] == TILE_BITS'(i)) begin
          take_col[g] = port_col[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
          take_sum[g] = port_sum[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
          take_row[g] = port_row[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
          take_status[g] = port_status[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
          take_last[g] = port_last[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
          take_row_last[g] = port_row_last[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
          take_empty[g] = port_empty[g * GROUP_TILES + i][port_head[g * GROUP_TILES + i]];
        end
      end
    end

    for (genvar i = 0; i < GROUP_TILES; i++) begin : g_pop
      assign port_pop[g * GROUP_TILES + i] = take[g] && take_tile[g] == TILE_BITS'(i);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_valid[g] <= 1'b0;
        owner[g] <= TILE_BITS'(GROUP_TILES - 1);
        next_valid[g] <= 1'b0;
        next_tile[g] <= '0;
        fill_select[g] <= 1'b0;
        fill_index[g] <= '0;
      end else if (!owner_valid[g]) begin
        owner_valid[g] <= pick_valid[g];
        owner[g] <= pick_tile[g];
        next_valid[g] <= 1'b0;
      end else if (take[g] && take_last[g]) begin
        owner_valid[g] <= next_valid[g];
        if (next_valid[g]) begin
          owner[g] <= next_tile[g];
        end
        next_valid[g] <= 1'b0;
        fill_select[g] <= !fill_select[g];
        fill_index[g] <= '0;
      end else begin
        next_valid[g] <= pick_valid[g];
        next_tile[g] <= pick_tile[g];
        if (take[g]) begin
          fill_index[g] <= fill_index[g] + INDEX_BITS'(1);
        end
      end
    end

    // fold buffer write
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar e = 0; e < FOLD_ENTRIES; e++) begin : g_entry
        always_ff @(posedge clk) begin
          if (take[g] && fill_select[g] == b[0] && fill_index[g] == INDEX_BITS'(e) && !take_empty[g]) begin
            fold_lane[g][b][e] <= {take_sum[g], take_col[g]};
          end
        end
      end

      always_ff @(posedge clk) begin
        if (take[g] && fill_select[g] == b[0] && take_last[g]) begin
          fold_count[g][b] <= take_empty[g] ? fill_index[g] : fill_index[g] + INDEX_BITS'(1);
          fold_row[g][b] <= take_row[g];
          fold_status[g][b] <= take_row_last[g] ? take_status[g] : STATUS_OK;
          fold_row_last[g][b] <= take_row_last[g];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fold_full[g][b] <= 1'b0;
        end else if (take[g] && fill_select[g] == b[0] && take_last[g]) begin
          fold_full[g][b] <= 1'b1;
        end else if (drain_fold[g] && drain_last[g] && drain_select[g] == b[0]) begin
          fold_full[g][b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_select[g] <= 1'b0;
      end else if (drain_fold[g] && drain_last[g]) begin
        drain_select[g] <= !drain_select[g];
      end
    end
  end

  // beat assembly: the beats of one fold leave back to back
  logic                  beat_owner_valid;
  logic                  beat_owner;
  logic                  last_group;
  logic [BEAT_BITS-1:0]  beat_index;
  logic                  beat_valid;
  logic                  beat_group;
  logic [511:0]          beat_data;
  logic                  beat_take;
  logic                  stage_ready;
  logic                  drain_buffer;
  logic [INDEX_BITS-1:0] drain_count;
  logic [INDEX_BITS-1:0] beat_base;
  logic [3:0]            beat_lanes;
  logic                  beat_last;

  always_comb begin
    beat_valid = 1'b0;
    beat_group = beat_owner;
    if (beat_owner_valid) begin
      beat_valid = 1'b1;
    end else if (fold_full[0][drain_select[0]] && fold_full[1][drain_select[1]]) begin
      beat_valid = 1'b1;
      beat_group = !last_group;
    end else if (fold_full[0][drain_select[0]]) begin
      beat_valid = 1'b1;
      beat_group = 1'b0;
    end else if (fold_full[1][drain_select[1]]) begin
      beat_valid = 1'b1;
      beat_group = 1'b1;
    end
  end

  assign drain_buffer = drain_select[beat_group];
  assign drain_count = fold_count[beat_group][drain_buffer];
  assign beat_base = INDEX_BITS'(int'(beat_index) * C_LANES);

  always_comb begin
    if (drain_count - beat_base > INDEX_BITS'(C_LANES)) begin
      beat_lanes = 4'(C_LANES);
      beat_last = 1'b0;
    end else begin
      beat_lanes = 4'(drain_count - beat_base);
      beat_last = 1'b1;
    end
  end

  always_comb begin
    beat_data = '0;
    for (int j = 0; j < C_LANES; j++) begin
      for (int b = 0; b < FOLD_BEATS; b++) begin
        if (b * C_LANES + j < FOLD_ENTRIES) begin
          if (int'(beat_index) == b && 4'(j) < beat_lanes) begin
            beat_data[48 * j +: 48] = fold_lane[beat_group][drain_buffer][(b * C_LANES + j) % FOLD_ENTRIES];
          end
        end
      end
    end
    beat_data[483:480] = beat_lanes;
    beat_data[499:484] = fold_row[beat_group][drain_buffer];
    if (beat_last && fold_row_last[beat_group][drain_buffer]) begin
      beat_data[501:500] = fold_status[beat_group][drain_buffer];
      beat_data[502] = 1'b1;
    end
  end

  assign beat_take = beat_valid && stage_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_drain
    assign drain_fold[g] = beat_take && beat_group == g[0];
    assign drain_last[g] = beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_owner_valid <= 1'b0;
      beat_owner <= 1'b0;
      last_group <= 1'b1;
      beat_index <= '0;
    end else if (beat_take) begin
      beat_owner <= beat_group;
      if (beat_last) begin
        beat_owner_valid <= 1'b0;
        last_group <= beat_group;
        beat_index <= '0;
      end else begin
        beat_owner_valid <= 1'b1;
        beat_index <= beat_index + BEAT_BITS'(1);
      end
    end
  end

  // output register with one skid beat, so c_ready only loads the port flops
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         output_load;

  assign stage_ready = !skid_valid;
  assign output_load = !c_valid || c_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      c_valid <= skid_valid || beat_take;
      skid_valid <= 1'b0;
    end else if (beat_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      c_data <= skid_valid ? skid_data : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_load && beat_take) begin
      skid_data <= beat_data;
    end
  end

  // events of accepted beats
  logic c_accept;

  assign c_accept = c_valid && c_ready;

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
      ev_overflow_row <= c_accept && c_data[502] && c_data[501:500] == STATUS_OVERFLOW;
      if (c_accept && c_data[502] && c_data[501:500] == STATUS_OVERFLOW) begin
        rec2_valid <= 1'b1;
      end else if (rec2_ready) begin
        rec2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_accept && c_data[502] && c_data[501:500] == STATUS_OVERFLOW) begin
      rec2_row <= c_data[499:484];
    end
  end

endmodule
