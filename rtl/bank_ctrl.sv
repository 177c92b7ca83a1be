module bank_ctrl
  import rajgir_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                invalidate_all,

  input  logic [1:0]          lookup_request,
  input  logic [34:0]         lookup_address [2],
  input  logic [4:0]          lookup_entries [2],
  output logic [1:0]          lookup_accept,
  output logic [1:0]          lookup_done,
  output logic [1:0]          lookup_retry,
  output logic [4:0]          lookup_segment,
  output logic                lookup_ready,
  output logic                lookup_faulted,
  output logic [SEGMENTS-1:0] segment_ready,
  output logic [SEGMENTS-1:0] segment_faulted,
  input  logic [1:0]          release_valid,
  input  logic [4:0]          release_segment [2],

  input  logic [1:0]          port_request,
  input  logic [1:0]          port_kind [2],
  input  logic [7:0]          port_address [2],
  input  logic [1:0]          port_mask [2],
  input  logic [7:0]          port_value [2],
  input  logic [16:0]         port_token [2],
  output logic [1:0]          port_grant,

  output logic                sram_enable,
  output logic                sram_write,
  output logic [7:0]          sram_address,
  output logic [63:0]         sram_wdata,
  input  logic [63:0]         sram_rdata,

  output logic                feed_valid,
  output logic                feed_chain,
  output logic [1:0]          feed_kind,
  output logic [1:0]          feed_mask,
  output logic [7:0]          feed_value,
  output logic [63:0]         feed_data,

  output logic                ar_request,
  output logic [39:0]         ar_address,
  output logic                ar_two_beats,
  input  logic                ar_grant,
  output logic                r_ready,
  input  logic                r_valid,
  input  logic [255:0]        r_data,
  input  logic                r_error,
  input  logic                r_last
);

  localparam logic [1:0] TAG_INVALID = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_READY = 2'd2;
  localparam logic [1:0] TAG_FAULTED = 2'd3;
  localparam int FETCH_DEPTH = 4;

  // segment tags
  logic [34:0] tag_address [SEGMENTS];
  logic [4:0]  tag_entries [SEGMENTS];
  logic [1:0]  tag_state [SEGMENTS];
  logic [3:0]  tag_users [SEGMENTS];
  logic [SEGMENTS-1:0] tag_clock;
  logic [SEGMENTS-1:0] tag_write;

  // lookup pipeline: accept, compare, resolve
  logic        lookup_side;
  logic        lookup_found;
  logic        lookup_pick;
  logic        compare_valid;
  logic        compare_chain;
  logic [34:0] compare_address;
  logic [4:0]  compare_entries;
  logic        resolve_valid;
  logic        resolve_chain;
  logic [34:0] resolve_address;
  logic [4:0]  resolve_entries;
  logic [SEGMENTS-1:0] resolve_match;
  logic        resolve_free;
  logic [4:0]  resolve_victim;
  logic [SEGMENTS-1:0] free_invalid;
  logic [SEGMENTS-1:0] free_unused;
  logic        invalid_found;
  logic [4:0]  invalid_index;
  logic        unused_found;
  logic [4:0]  unused_index;
  logic [4:0]  victim_pointer;
  logic        hit;
  logic [SEGMENTS-1:0] dropped_vector;
  logic [SEGMENTS-1:0] compare_match;
  logic [SEGMENTS-1:0] resolve_victim_select;
  logic        resolve_hit;
  logic        resolve_room;
  logic [4:0]  hit_segment;
  logic        allocate;

  // fetch queue and AXI burst
  logic [4:0]  fetch_queue [FETCH_DEPTH];
  logic [34:0] fetch_queue_address [FETCH_DEPTH];
  logic        fetch_queue_two_beats [FETCH_DEPTH];
  logic [2:0]  fetch_head;
  logic [2:0]  fetch_tail;
  logic        fetch_queue_full;
  logic        fetch_queue_empty;
  logic [1:0]  fetch_state;
  logic [4:0]  fetch_segment;
  logic [34:0] fetch_address;
  logic        fetch_two_beats;
  logic        fetch_split;
  logic        fetch_beat;
  logic        fetch_fault;
  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_ADDRESS = 2'd1;
  localparam logic [1:0] FETCH_DATA = 2'd2;

  // fill buffer, one R beat written as four words
  logic         fill_valid;
  logic         fill_clock;
  logic [255:0] fill_data;
  logic [4:0]   fill_segment;
  logic         fill_beat;
  logic [1:0]   fill_word;
  logic         fill_final;
  logic         fill_fault;
  logic         fill_complete;
  logic         r_take;

  // bank port
  logic        port_priority;
  logic [1:0]  port_eligible;
  logic        port_any;
  logic        port_chosen;
  logic        read_now;
  logic        token_select;
  logic [16:0] token_word;

  // users
  logic [3:0]  users_next [SEGMENTS];
  logic [3:0]  users_delta [SEGMENTS];
  logic [SEGMENTS-1:0] users_up;
  logic [1:0]  users_down [SEGMENTS];

  // segment state vectors for the feeders
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      segment_ready[i] = (tag_state[i] == TAG_READY);
      segment_faulted[i] = (tag_state[i] == TAG_FAULTED);
    end
  end

  // accept one lookup at a time, chains alternately
  always_comb begin
    lookup_pick = lookup_side;
    if (!lookup_request[lookup_side]) begin
      lookup_pick = !lookup_side;
    end
  end

  assign lookup_found = (|lookup_request) && !compare_valid && !invalidate_all;

  always_comb begin
    lookup_accept = '0;
    if (lookup_found) begin
      lookup_accept[lookup_pick] = 1'b1;
    end
  end

  // compare stage, the associative match and the victim choice
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      free_invalid[i] = (tag_state[i] == TAG_INVALID);
      free_unused[i] = ((tag_state[i] == TAG_READY) || (tag_state[i] == TAG_FAULTED)) && (tag_users[i] == 4'd0) && !users_up[i];
    end
  end

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      compare_match[i] = (tag_state[i] != TAG_INVALID) && (tag_address[i] == compare_address) && (tag_entries[i] == compare_entries);
    end
  end

  round_robin #(.N(SEGMENTS)) u_invalid_pick (
    .request (free_invalid),
    .pointer (victim_pointer),
    .found   (invalid_found),
    .index   (invalid_index)
  );

  round_robin #(.N(SEGMENTS)) u_unused_pick (
    .request (free_unused),
    .pointer (victim_pointer),
    .found   (unused_found),
    .index   (unused_index)
  );

  always_ff @(posedge clk) begin
    if (lookup_found) begin
      compare_chain <= lookup_pick;
      compare_address <= lookup_address[lookup_pick];
      compare_entries <= lookup_entries[lookup_pick];
    end
    if (compare_valid) begin
      resolve_chain <= compare_chain;
      resolve_address <= compare_address;
      resolve_entries <= compare_entries;
      resolve_free <= invalid_found || unused_found;
      resolve_victim <= invalid_found ? invalid_index : unused_index;
      // no allocation happens in the compare cycle, so the fetch queue can only drain before the resolve
      resolve_room <= !fetch_queue_full;
      for (int i = 0; i < SEGMENTS; i++) begin
        resolve_match[i] <= compare_match[i];
        resolve_victim_select[i] <= invalid_found ? (invalid_index == 5'(i)) : (unused_index == 5'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_side <= 1'b0;
      compare_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_found;
      resolve_valid <= compare_valid;
      if (lookup_found) begin
        lookup_side <= !lookup_pick;
      end
    end
  end

  // resolve stage, where a faulted segment dropped since the compare makes the lookup retry
  always_comb begin
    hit_segment = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      dropped_vector[i] = resolve_match[i] && (tag_state[i] == TAG_INVALID);
      if (resolve_match[i]) begin
        hit_segment = hit_segment | 5'(i);
      end
    end
  end

  assign resolve_hit = |resolve_match;
  assign hit = resolve_valid && resolve_hit && !(|dropped_vector);

  assign allocate = resolve_valid && !resolve_hit && resolve_free && resolve_room;
  // the answer to the chain leaves a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= '0;
      lookup_retry <= '0;
      lookup_segment <= '0;
      lookup_ready <= 1'b0;
      lookup_faulted <= 1'b0;
    end else begin
      lookup_done <= '0;
      lookup_retry <= '0;
      if (hit || allocate) begin
        lookup_done[resolve_chain] <= 1'b1;
      end else if (resolve_valid) begin
        lookup_retry[resolve_chain] <= 1'b1;
      end
      lookup_segment <= hit ? hit_segment : resolve_victim;
      lookup_ready <= hit && |(resolve_match & segment_ready);
      lookup_faulted <= hit && |(resolve_match & segment_faulted);
    end
  end

  // tag fields behind per-segment clock gates
  for (genvar i = 0; i < SEGMENTS; i++) begin : gen_tag
    logic [34:0] address;
    logic [4:0]  entries;

    assign tag_write[i] = allocate && resolve_victim_select[i];

    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_write[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clock[i])
    );

    // the gate is the load enable, so no hold multiplexer is built
    always_ff @(posedge tag_clock[i]) begin
      address <= resolve_address;
      entries <= resolve_entries;
    end

    assign tag_address[i] = address;
    assign tag_entries[i] = entries;
  end

  // user counts and tag states
  // A new user is counted a cycle after the resolve, and until then the segment is not free.
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      users_down[i][0] = release_valid[0] && (release_segment[0] == 5'(i));
      users_down[i][1] = release_valid[1] && (release_segment[1] == 5'(i));
      case ({users_up[i], users_down[i]})
        3'b100: users_delta[i] = 4'd1;
        3'b001, 3'b010, 3'b111: users_delta[i] = 4'hf;
        3'b011: users_delta[i] = 4'he;
        default: users_delta[i] = 4'd0;
      endcase
      users_next[i] = tag_users[i] + users_delta[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
      users_up <= '0;
      for (int i = 0; i < SEGMENTS; i++) begin
        tag_state[i] <= TAG_INVALID;
        tag_users[i] <= '0;
      end
    end else begin
      if (allocate) begin
        victim_pointer <= resolve_victim + 5'd1;
      end
      for (int i = 0; i < SEGMENTS; i++) begin
        users_up[i] <= (hit && resolve_match[i]) || tag_write[i];
        tag_users[i] <= users_next[i];
        if (tag_write[i]) begin
          tag_state[i] <= TAG_PENDING;
        end else if (fill_complete && fill_segment == 5'(i)) begin
          tag_state[i] <= fill_fault ? TAG_FAULTED : TAG_READY;
        end else if (tag_state[i] == TAG_FAULTED && tag_users[i] == 4'd0 && !users_up[i] && !(resolve_valid && resolve_match[i])) begin
          tag_state[i] <= TAG_INVALID;
        end
      end
      if (invalidate_all) begin
        users_up <= '0;
        for (int i = 0; i < SEGMENTS; i++) begin
          tag_state[i] <= TAG_INVALID;
          tag_users[i] <= '0;
        end
      end
    end
  end

  // fetch queue
  assign fetch_queue_full = (fetch_tail[2] != fetch_head[2]) && (fetch_tail[1:0] == fetch_head[1:0]);
  assign fetch_queue_empty = (fetch_tail == fetch_head);

  always_ff @(posedge clk) begin
    if (allocate) begin
      fetch_queue[fetch_tail[1:0]] <= resolve_victim;
      fetch_queue_address[fetch_tail[1:0]] <= resolve_address;
      fetch_queue_two_beats[fetch_tail[1:0]] <= (resolve_entries > 5'd8);
    end
  end

  // One burst at a time. A two-beat piece that would cross a 4 KB boundary goes as two single beats.
  assign ar_request = (fetch_state == FETCH_ADDRESS);
  assign ar_address = {fetch_address + {34'd0, fetch_beat}, 5'd0};
  assign ar_two_beats = fetch_two_beats && !fetch_split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_head <= '0;
      fetch_tail <= '0;
      fetch_state <= FETCH_IDLE;
      fetch_segment <= '0;
      fetch_address <= '0;
      fetch_two_beats <= 1'b0;
      fetch_split <= 1'b0;
      fetch_beat <= 1'b0;
      fetch_fault <= 1'b0;
    end else begin
      if (allocate) begin
        fetch_tail <= fetch_tail + 3'd1;
      end
      case (fetch_state)
        FETCH_IDLE: begin
          if (!fetch_queue_empty) begin
            fetch_head <= fetch_head + 3'd1;
            fetch_segment <= fetch_queue[fetch_head[1:0]];
            fetch_address <= fetch_queue_address[fetch_head[1:0]];
            fetch_two_beats <= fetch_queue_two_beats[fetch_head[1:0]];
            fetch_split <= fetch_queue_two_beats[fetch_head[1:0]] && (&fetch_queue_address[fetch_head[1:0]][6:0]);
            fetch_beat <= 1'b0;
            fetch_fault <= 1'b0;
            fetch_state <= FETCH_ADDRESS;
          end
        end
        FETCH_ADDRESS: begin
          if (ar_grant) begin
            fetch_state <= FETCH_DATA;
          end
        end
        default: begin
          if (r_take) begin
            fetch_beat <= 1'b1;
            fetch_fault <= fetch_fault | r_error;
            if (r_last) begin
              if (fetch_split && !fetch_beat) begin
                fetch_state <= FETCH_ADDRESS;
              end else begin
                fetch_state <= FETCH_IDLE;
              end
            end
          end
        end
      endcase
      if (invalidate_all) begin
        fetch_head <= '0;
        fetch_tail <= '0;
      end
    end
  end

  // fill takes the SRAM port first
  assign r_ready = (fetch_state == FETCH_DATA) && (!fill_valid || fill_word == 2'd3);
  assign r_take = r_valid && r_ready;
  assign fill_complete = fill_valid && (fill_word == 2'd3) && fill_final;

  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (r_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= r_data;
    fill_segment <= fetch_segment;
    fill_beat <= fetch_beat;
    fill_final <= r_last && !(fetch_split && !fetch_beat);
    fill_fault <= fetch_fault | r_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_word <= '0;
    end else begin
      if (r_take) begin
        fill_valid <= 1'b1;
        fill_word <= '0;
      end else if (fill_valid) begin
        fill_word <= fill_word + 2'd1;
        if (fill_word == 2'd3) begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // bank port, fill first, then the chains alternately (tokens need no SRAM access)
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      port_eligible[k] = port_request[k] && ((port_kind[k] != FEED_DATA) || !fill_valid);
    end
    port_any = |port_eligible;
    port_chosen = port_priority;
    if (!port_eligible[port_priority]) begin
      port_chosen = !port_priority;
    end
    port_grant = '0;
    if (port_any) begin
      port_grant[port_chosen] = 1'b1;
    end
  end

  assign read_now = port_any && (port_kind[port_chosen] == FEED_DATA);
  assign sram_enable = fill_valid || read_now;
  assign sram_write = fill_valid;
  assign sram_address = fill_valid ? {fill_segment, fill_beat, fill_word} : port_address[port_chosen];
  assign sram_wdata = fill_data[64 * fill_word +: 64];

  // feed port, registered to line up with the SRAM read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_priority <= 1'b0;
      feed_valid <= 1'b0;
      feed_chain <= 1'b0;
      feed_kind <= FEED_DATA;
      feed_mask <= '0;
      feed_value <= '0;
      token_select <= 1'b0;
      token_word <= '0;
    end else begin
      feed_valid <= port_any;
      if (port_any) begin
        port_priority <= !port_chosen;
        feed_chain <= port_chosen;
        feed_kind <= port_kind[port_chosen];
        feed_mask <= port_mask[port_chosen];
        feed_value <= port_value[port_chosen];
        token_select <= (port_kind[port_chosen] != FEED_DATA);
        token_word <= port_token[port_chosen];
      end
    end
  end

  assign feed_data = token_select ? {47'd0, token_word} : sram_rdata;

endmodule
