  // registers of the two chain copies
`define ORIG(name) g_copy[0].u_slice.name
`define COPY(name) g_copy[1].u_slice.name
`define SAME(name) (`ORIG(name) == `COPY(name))

  logic same_input;
  logic same_chain;
  logic same_fold;
  logic same_mapper_fixed;
  logic same_lower;
  logic same_steps_lower;

  always_comb begin
    same_input = `SAME(u_input.write_ptr) && `SAME(u_input.read_ptr) && `SAME(u_input.store_count) &&
                 `SAME(u_input.head_valid) && `SAME(u_input.head_kind) && `SAME(u_input.head_mask) &&
                 `SAME(u_input.head_value) && `SAME(u_input.head_data) && `SAME(u_input.credit) &&
                 `SAME(u_input.second) && `SAME(u_input.emit_second) &&
                 `SAME(u_input.s2_valid) && `SAME(u_input.s2_kind) && `SAME(u_input.s2_col) &&
                 `SAME(u_input.s2_flag) && `SAME(u_input.s2_negate) &&
                 `SAME(u_input.s3_valid) && `SAME(u_input.s3_kind) && `SAME(u_input.s3_col) &&
                 `SAME(u_input.s3_flag) && `SAME(u_input.s3_low) && `SAME(u_input.s3_high) &&
                 `SAME(u_input.item_valid) && `SAME(u_input.item_kind) && `SAME(u_input.item_drop) &&
                 `SAME(u_input.item_col) && `SAME(u_input.item_flag) && `SAME(u_input.item_value);
    for (int i = 0; i < FEED_DEPTH - 1; i++) begin
      same_input = same_input && `SAME(u_input.store_kind[i]) && `SAME(u_input.store_mask[i]) &&
                   `SAME(u_input.store_value[i]) && `SAME(u_input.store_data[i]);
    end
    for (int j = 0; j < 4; j++) begin
      same_input = same_input && `SAME(u_input.s2_partial[j]);
    end

    same_chain = `SAME(u_chain.slot_valid) && `SAME(u_chain.slot_count) && `SAME(u_chain.pend_select) &&
                 `SAME(u_chain.pend_value) && `SAME(u_chain.pend_operand) && `SAME(u_chain.bound_inf) &&
                 `SAME(u_chain.bound_col);
    for (int i = 0; i < SLOTS; i++) begin
      same_chain = same_chain && `SAME(u_chain.slot_col[i]) && `SAME(u_chain.slot_sum[i]);
    end

    same_fold = `SAME(g_fold.u_fold.mode) && `SAME(g_fold.u_fold.row) && `SAME(g_fold.u_fold.overflowed) &&
                `SAME(g_fold.u_fold.faulted) && `SAME(g_fold.u_fold.queue_count) &&
                `SAME(g_fold.u_fold.queue_head) && `SAME(g_fold.u_fold.queue_tail) &&
                `SAME(g_fold.u_fold.loads_left) && `SAME(g_fold.u_fold.reads_left) &&
                `SAME(g_fold.u_fold.spill_write_ptr) && `SAME(g_fold.u_fold.spill_read_ptr) &&
                `SAME(g_fold.u_fold.spill_count) && `SAME(g_fold.u_fold.replay_count) &&
                `SAME(g_fold.u_fold.replay_reserved) && `SAME(g_fold.u_fold.shadow_ready) &&
                `SAME(g_fold.u_fold.shadow_count) && `SAME(g_fold.u_fold.shadow_row) &&
                `SAME(g_fold.u_fold.shadow_status) && `SAME(g_fold.u_fold.shadow_row_last) &&
                `SAME(g_fold.u_fold.verdict) && `SAME(g_fold.u_fold.restart) && `SAME(g_fold.u_fold.qhigh) &&
                `SAME(g_fold.u_fold.qempty);
    for (int i = 0; i < 2; i++) begin
      same_fold = same_fold && `SAME(g_fold.u_fold.spill_addr[i]) && `SAME(g_fold.u_fold.spill_col[i]) &&
                  `SAME(g_fold.u_fold.spill_value[i]);
    end
    for (int i = 0; i < 4; i++) begin
      same_fold = same_fold && `SAME(g_fold.u_fold.replay_fifo_col[i]) && `SAME(g_fold.u_fold.replay_fifo_value[i]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      same_fold = same_fold && `SAME(g_fold.u_fold.shadow_col[i]) && `SAME(g_fold.u_fold.shadow_sum[i]);
    end

    same_mapper_fixed = `SAME(g_mapper.u_mapper.restart_pass) && `SAME(g_mapper.u_mapper.step_valid) &&
                        `SAME(g_mapper.u_mapper.step_bound_on) && `SAME(g_mapper.u_mapper.step_lower_on) &&
                        `SAME(g_mapper.u_mapper.step_bound_high_gt) && `SAME(g_mapper.u_mapper.step_bound_high_eq) &&
                        `SAME(g_mapper.u_mapper.drop_mark);
    same_lower = `SAME(g_mapper.u_mapper.lower_col);
    same_steps_lower = `SAME(g_mapper.u_mapper.step_lower_high_lt) && `SAME(g_mapper.u_mapper.step_lower_high_eq) &&
                       `SAME(g_mapper.u_mapper.step_lower_low_lt);
  end

  // both copies start alike, so the original takes the start state of the mutant
  always_comb begin
    if (cycle == 3'd0) begin
      assume (same_input && `SAME(u_input.item_spill) && same_chain && same_fold && same_mapper_fixed &&
              same_lower && same_steps_lower && `SAME(g_mapper.u_mapper.step_bound_low_ge) &&
              `SAME(g_mapper.u_mapper.spill_mark));
    end
  end

`ifdef HELPERS
  localparam logic [1:0] OPEN = 2'd2;
  localparam logic [1:0] CLOSED_PLAIN = 2'd0;
  localparam logic [1:0] CLOSED_RESTART = 2'd1;

  // Word order of chain 0, read from the oldest word still held by the chain to the feeder. A
  // row is START, DATA words and an END word or a closing word. A START with the restart flag
  // comes only right after an END that allowed a restart, once that END has been taken.
  logic [1:0] taken_state;
  logic       stale;
  logic       stream;

  assign stream = `ORIG(g_fold.u_fold.mode) == 2'd0;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      taken_state <= CLOSED_PLAIN;
      stale <= 1'b0;
    end else begin
      if (`ORIG(a_take) && `ORIG(a_valid) && stream && (`ORIG(a_kind) == FEED_START)) begin
        taken_state <= OPEN;
      end
      if (`ORIG(a_take) && `ORIG(a_valid) && stream && (`ORIG(a_kind) == FEED_END)) begin
        taken_state <= `ORIG(a_col[0]) ? CLOSED_RESTART : CLOSED_PLAIN;
      end
      if (`ORIG(g_fold.u_fold.end_pass) && `ORIG(g_fold.u_fold.overflowed)) begin
        stale <= !`ORIG(a_col[0]);
      end
    end
  end

  logic [1:0] walk;
  logic       walk_first;
  logic       walk_legal;
  logic       walk_last_end_restart;
  logic [1:0] walk_head;
  logic       restart_start_seen;
  logic       walk_start_seen;
  logic       walk_start_flag;
  logic [2:0] head_base;
  logic [3:0] entry;
  logic       latest_start_found;
  logic       latest_start_flag;

`define WALK(present, kind, mask, allowed, flag) \
    if (present) begin \
      walk_legal = walk_legal && !walk_last_end_restart; \
      if ((kind) == FEED_DATA) begin \
        walk_legal = walk_legal && (walk == OPEN) && ((mask) != 2'b00); \
      end else if ((kind) == FEED_START) begin \
        walk_legal = walk_legal && (walk != OPEN) && ((mask) == 2'b00) && \
                     (!(flag) || ((walk == CLOSED_RESTART) && walk_first)); \
        restart_start_seen = restart_start_seen || (flag); \
        walk = OPEN; \
      end else if ((kind) == FEED_END) begin \
        walk_legal = walk_legal && (walk == OPEN); \
        walk = (allowed) ? CLOSED_RESTART : CLOSED_PLAIN; \
      end else begin \
        walk_legal = 1'b0; \
      end \
      walk_last_end_restart = ((kind) == FEED_END) && (allowed); \
      if ((kind) == FEED_START) begin \
        walk_start_seen = 1'b1; \
        walk_start_flag = (flag); \
      end \
      walk_first = 1'b0; \
    end

  always_comb begin
    walk = taken_state;
    walk_first = 1'b1;
    walk_legal = 1'b1;
    walk_last_end_restart = 1'b0;
    restart_start_seen = 1'b0;
    walk_start_seen = 1'b0;
    walk_start_flag = 1'b0;

    `WALK(`ORIG(a_valid) && stream, `ORIG(a_kind), {1'b0, `ORIG(a_kind) == FEED_DATA}, `ORIG(a_col[0]), `ORIG(a_flag))
    `WALK(`ORIG(u_input.s3_valid), `ORIG(u_input.s3_kind), {1'b0, `ORIG(u_input.s3_kind) == FEED_DATA},
          `ORIG(u_input.s3_col[0]), `ORIG(u_input.s3_flag))
    `WALK(`ORIG(u_input.s2_valid), `ORIG(u_input.s2_kind), {1'b0, `ORIG(u_input.s2_kind) == FEED_DATA},
          `ORIG(u_input.s2_col[0]), `ORIG(u_input.s2_flag))
    walk_head = walk;
    `WALK(`ORIG(u_input.head_valid), `ORIG(u_input.head_kind), `ORIG(u_input.head_mask),
          (`ORIG(u_input.head_mask) == 2'b00) && `ORIG(u_input.head_data[0]), `ORIG(u_input.head_data[16]))

    head_base = '0;
    for (int i = 0; i < FEED_DEPTH - 1; i++) begin
      if (`ORIG(u_input.read_ptr[i])) begin
        head_base = 3'(i);
      end
    end
    for (int r = 0; r < FEED_DEPTH - 1; r++) begin
      entry = 4'(head_base) + 4'(r);
      if (entry >= 4'(FEED_DEPTH - 1)) begin
        entry = entry - 4'(FEED_DEPTH - 1);
      end
      `WALK(3'(r) < `ORIG(u_input.store_count), `ORIG(u_input.store_kind[entry]), `ORIG(u_input.store_mask[entry]),
            (`ORIG(u_input.store_mask[entry]) == 2'b00) && `ORIG(u_input.store_data[entry][0]),
            `ORIG(u_input.store_data[entry][16]))
    end

    `WALK(in_valid && !in_chain, in_kind, in_mask, (in_mask == 2'b00) && in_data[0], in_data[16])
    `WALK(feed_valid && !feed_chain, feed_kind, feed_mask, (feed_mask == 2'b00) && feed_data[0], feed_data[16])

    // restart flag of the newest START that has passed the mapper
    latest_start_found = 1'b0;
    latest_start_flag = 1'b0;
    if (`ORIG(a_valid) && stream && (`ORIG(a_kind) == FEED_START)) begin
      latest_start_found = 1'b1;
      latest_start_flag = `ORIG(a_flag);
    end
    if (`ORIG(u_input.s3_valid) && (`ORIG(u_input.s3_kind) == FEED_START)) begin
      latest_start_found = 1'b1;
      latest_start_flag = `ORIG(u_input.s3_flag);
    end
    if (`ORIG(u_input.s2_valid) && (`ORIG(u_input.s2_kind) == FEED_START)) begin
      latest_start_found = 1'b1;
      latest_start_flag = `ORIG(u_input.s2_flag);
    end
  end

  // feeder state against the word order
  logic [2:0] feeder_state;
  logic       feeder_match;
  logic [3:0] words_held;

  assign feeder_state = u_feeder.state;

  always_comb begin
    case (feeder_state)
      3'd0: feeder_match = (walk != OPEN) && !walk_last_end_restart;
      3'd1: feeder_match = u_feeder.restart_pass ? ((walk == CLOSED_RESTART) && walk_first) :
                                                   ((walk != OPEN) && !walk_last_end_restart);
      3'd2: feeder_match = walk == OPEN;
      3'd3: feeder_match = walk == OPEN;
      3'd4: feeder_match = walk == CLOSED_RESTART;
      default: feeder_match = 1'b0;
    endcase
    words_held = 4'(u_feeder.credits) + 4'(feed_valid && !feed_chain) + 4'(in_valid && !in_chain) +
                 4'(`ORIG(u_input.store_count)) + 4'(`ORIG(u_input.head_valid)) + 4'(`ORIG(u_input.credit));
  end

  // merge chain order and boundary
  logic chain_order;

  always_comb begin
    chain_order = 1'b1;
    for (int i = 0; i < SLOTS - 1; i++) begin
      chain_order = chain_order && (!`ORIG(u_chain.slot_valid[i+1]) ||
                    (`ORIG(u_chain.slot_valid[i]) && (`ORIG(u_chain.slot_col[i]) < `ORIG(u_chain.slot_col[i+1]))));
    end
    chain_order = chain_order && (`ORIG(u_chain.bound_inf) ||
                  (`ORIG(u_chain.slot_valid[SLOTS-1]) && (`ORIG(u_chain.slot_col[SLOTS-1]) < `ORIG(u_chain.bound_col))));
  end

  // spill marks and the boundary they were taken against
  logic step_above;
  logic at_boundary_s2;
  logic at_boundary_s3;
  logic at_boundary_item;

  assign step_above = `ORIG(g_mapper.u_mapper.step_bound_high_gt) ||
                      (`ORIG(g_mapper.u_mapper.step_bound_high_eq) && `ORIG(g_mapper.u_mapper.step_bound_low_ge));
  assign at_boundary_s2 = !`ORIG(u_chain.bound_inf) && (`ORIG(u_input.s2_col) >= `ORIG(u_chain.bound_col)) && stream &&
                          !(`ORIG(u_input.s3_valid) && (`ORIG(u_input.s3_kind) != FEED_DATA)) &&
                          !(`ORIG(a_valid) && (`ORIG(a_kind) != FEED_DATA));
  assign at_boundary_s3 = !`ORIG(u_chain.bound_inf) && (`ORIG(u_input.s3_col) >= `ORIG(u_chain.bound_col)) && stream &&
                          !(`ORIG(a_valid) && (`ORIG(a_kind) != FEED_DATA));
  assign at_boundary_item = !`ORIG(u_chain.bound_inf) && (`ORIG(a_col) >= `ORIG(u_chain.bound_col)) && stream &&
                            (`ORIG(a_kind) == FEED_DATA) && !`ORIG(a_drop);

  always_comb begin
    if (armed) begin
      // the copies, apart from what the two mutations may change
      mirror_input: assert (same_input && (!`COPY(u_input.item_spill) || `ORIG(u_input.item_spill)));
      mirror_chain: assert (same_chain);
      mirror_fold: assert (same_fold);
      mirror_mapper: assert (same_mapper_fixed &&
                             (!`COPY(g_mapper.u_mapper.step_bound_low_ge) || `ORIG(g_mapper.u_mapper.step_bound_low_ge)) &&
                             (!`COPY(g_mapper.u_mapper.spill_mark) || `ORIG(g_mapper.u_mapper.spill_mark)));
      mirror_lower: assert (stale || same_lower);
      mirror_steps_lower: assert (!(`ORIG(g_mapper.u_mapper.step_valid) && `ORIG(g_mapper.u_mapper.step_lower_on)) ||
                                  same_steps_lower);

      // feed order and credits
      word_order: assert (walk_legal);
      feeder_order: assert (feeder_match);
      feeder_row_flag: assert ((feeder_state == 3'd1) || !walk_start_seen || (walk_start_flag == u_feeder.restart_pass));
      feeder_last_end: assert (!walk_last_end_restart || (feeder_state == 3'd4));
      credits_held: assert (words_held == 4'(FEED_DEPTH));
      fifo_count: assert (`ORIG(u_input.store_count) <= 3'(FEED_DEPTH - 1));
      fifo_pointers: assert (`ORIG(u_input.write_ptr) ==
                             5'(({`ORIG(u_input.read_ptr), `ORIG(u_input.read_ptr)} << `ORIG(u_input.store_count)) >> 5));
      fifo_one_hot: assert ((`ORIG(u_input.read_ptr) != '0) &&
                            ((`ORIG(u_input.read_ptr) & (`ORIG(u_input.read_ptr) - 5'd1)) == '0));
      fifo_behind_head: assert (`ORIG(u_input.head_valid) || (`ORIG(u_input.store_count) == '0));

      // verdicts and restarts
      verdict_waits: assert (!`ORIG(g_fold.u_fold.verdict) ||
                             ((feeder_state == 3'd4) && walk_first && (taken_state == CLOSED_RESTART)));
      restart_fresh: assert (!`ORIG(g_fold.u_fold.restart) || !stale);
      feeder_restart_fresh: assert (!(u_feeder.restart_pass && (feeder_state != 3'd0)) || !stale);
      no_restart_start_when_stale: assert (!stale || !restart_start_seen);
      mapper_restart_closed: assert (!(stale && `ORIG(g_mapper.u_mapper.restart_pass)) || (walk_head != OPEN));
      mapper_restart_flag: assert (!latest_start_found ||
                                   (`ORIG(g_mapper.u_mapper.restart_pass) == latest_start_flag));

      // fold control modes
      mode_legal: assert (`ORIG(g_fold.u_fold.mode) != 2'd3);
      drain_empty: assert ((`ORIG(g_fold.u_fold.mode) != 2'd1) || !`ORIG(a_valid));
      replay_items: assert ((`ORIG(g_fold.u_fold.mode) != 2'd2) || !`ORIG(a_valid) ||
                            ((`ORIG(a_kind) == FEED_DATA) && !`ORIG(a_drop) && !`ORIG(a_spill)));

      // mapper steps line up with the multiplier stages
      steps_aligned: assert (`ORIG(g_mapper.u_mapper.step_valid) ==
                             (`ORIG(u_input.s2_valid) && (`ORIG(u_input.s2_kind) == FEED_DATA)));
      marks_aligned: assert (!(`ORIG(g_mapper.u_mapper.spill_mark) || `ORIG(g_mapper.u_mapper.drop_mark)) ||
                             (`ORIG(u_input.s3_valid) && (`ORIG(u_input.s3_kind) == FEED_DATA)));
      marks_exclusive: assert (!(`ORIG(g_mapper.u_mapper.spill_mark) && `ORIG(g_mapper.u_mapper.drop_mark)) &&
                               !(`ORIG(u_input.item_spill) && `ORIG(u_input.item_drop)));
      restart_with_verdict: assert (!`ORIG(g_fold.u_fold.restart) || `ORIG(g_fold.u_fold.verdict));

      // merge chain and spill marks
      slots_in_order: assert (chain_order);
      mark_step: assert (!(`ORIG(g_mapper.u_mapper.step_valid) && `ORIG(g_mapper.u_mapper.step_bound_on) && step_above) ||
                         at_boundary_s2);
      mark_s3: assert (!(`ORIG(g_mapper.u_mapper.spill_mark) && `ORIG(u_input.s3_valid)) || at_boundary_s3);
      mark_item: assert (!(`ORIG(u_input.item_spill) && `ORIG(a_valid)) || at_boundary_item);
    end
  end
`endif

`undef ORIG
`undef COPY
`undef SAME
`undef WALK
