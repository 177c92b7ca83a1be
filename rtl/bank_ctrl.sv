module bank_ctrl
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         invalidate_all,

  input  logic [1:0]   lookup_request,
  input  logic [34:0]  lookup_address [2],
  input  logic [1:0]   lookup_two,
  output logic [1:0]   lookup_accept,
  output logic [1:0]   lookup_done,
  output logic [1:0]   lookup_retry,
  output logic [4:0]   lookup_segment,
  output logic         lookup_ready,
  output logic         lookup_faulted,
  input  logic [2:0]   hold_valid [2],
  input  logic [4:0]   hold_segment [2][3],

  output logic         filled,
  output logic [4:0]   filled_segment,
  output logic         filled_fault,
  output logic [34:0]  filled_address,

  input  logic [1:0]   port_request,
  input  logic [1:0]   port_kind [2],
  input  logic [7:0]   port_address [2],
  input  logic [1:0]   port_mask [2],
  input  logic [7:0]   port_value [2],
  input  logic [16:0]  port_token [2],
  output logic [1:0]   port_grant,

  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [63:0]  sram_wdata,
  input  logic [63:0]  sram_rdata,

  output logic         feed_valid,
  output logic         feed_chain,
  output logic [1:0]   feed_kind,
  output logic [1:0]   feed_mask,
  output logic [7:0]   feed_value,
  output logic [63:0]  feed_data,

  output logic         ar_request,
  output logic [39:0]  ar_address,
  output logic         ar_two_beats,
  input  logic         ar_grant,
  input  logic         fill_valid,
  input  logic [63:0]  fill_word,
  input  logic [1:0]   fill_index,
  input  logic         fill_error,
  input  logic         fill_last
);

  localparam logic [1:0] TAG_INVALID = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_READY = 2'd2;
  localparam logic [1:0] TAG_FAULTED = 2'd3;
  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_ADDRESS = 2'd1;
  localparam logic [1:0] FETCH_DATA = 2'd2;

  // segment tags
  logic [34:0]         tag_address [SEGMENTS];
  logic                tag_two [SEGMENTS];
  logic [1:0]          tag_state [SEGMENTS];
  logic [SEGMENTS-1:0] tag_write;
  logic [SEGMENTS-1:0] in_use;
  logic [SEGMENTS-1:0] tag_invalid;
  logic [SEGMENTS-1:0] tag_ready;
  logic [SEGMENTS-1:0] tag_faulted;
  logic [SEGMENTS-1:0] matchable;
  logic [SEGMENTS-1:0] free;

  // lookup: accept, compare, resolve
  logic                lookup_pick;
  logic                lookup_side;
  logic                lookup_found;
  logic                compare_valid;
  logic                resolve_valid;
  logic                look_clock;
  logic                look_chain;
  logic [34:0]         look_address;
  logic [34:8]         look_high;
  logic                look_two;
  logic [SEGMENTS-1:0] low_match;
  logic [SEGMENTS-1:0] pick_from;
  logic [SEGMENTS-1:0] pick_first;
  logic [SEGMENTS-1:0] candidates;
  logic [SEGMENTS-1:0] selected;
  logic [34:8]         selected_high;
  logic [4:0]          pick_segment;
  logic                selected_hit;
  logic                selected_ready;
  logic                selected_faulted;
  logic                more;
  logic                iterate;
  logic                resolve_free;
  logic [4:0]          resolve_victim;
  logic [4:0]          victim_pointer;
  logic [4:0]          hit_segment;
  logic                hit;
  logic                allocate;

  // fetch, one burst at a time
  logic                fetch_clock;
  logic [1:0]          fetch_state;
  logic [4:0]          fetch_segment;
  logic [34:0]         fetch_address;
  logic                fetch_two;
  logic                fetch_split;
  logic                fetch_beat;
  logic                fetch_fault;
  logic                fill_complete;

  // bank port
  logic                port_priority;
  logic [1:0]          port_reads;
  logic [1:0]          port_eligible;
  logic                port_any;
  logic                port_chosen;
  logic                read_now;
  logic                token_select;
  logic [16:0]         token_word;

  // R words, registered beside the bank after their run from the AXI reader
  logic                fill_valid_q;
  logic [63:0]         fill_word_q;
  logic [1:0]          fill_index_q;
  logic                fill_error_q;
  logic                fill_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  // qualified by fill_valid_q, so loaded every cycle
  always_ff @(posedge clk) begin
    fill_word_q <= fill_word;
    fill_index_q <= fill_index;
    fill_error_q <= fill_error;
    fill_last_q <= fill_last;
  end

  // matrix-end invalidation, registered beside the bank
  logic                invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate_all;
    end
  end

  // segments held by the chains' queued pieces
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      in_use[i] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        for (int e = 0; e < 3; e++) begin
          if (hold_valid[k][e] && (hold_segment[k][e] == 5'(i))) begin
            in_use[i] = 1'b1;
          end
        end
      end
    end
  end

  // A faulted piece that nobody holds is not matched again, so its next use fetches it anew.
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      tag_invalid[i] = (tag_state[i] == TAG_INVALID);
      tag_ready[i] = (tag_state[i] == TAG_READY);
      tag_faulted[i] = (tag_state[i] == TAG_FAULTED);
      matchable[i] = !tag_invalid[i] && !(tag_faulted[i] && !in_use[i]);
      free[i] = !in_use[i] && (tag_state[i] != TAG_PENDING);
    end
  end

  // accept one lookup at a time, chains alternately
  always_comb begin
    lookup_pick = lookup_side;
    if (!lookup_request[lookup_side]) begin
      lookup_pick = !lookup_side;
    end
  end

  // no accept while a resolve may go on to a further candidate
  assign lookup_found = (|lookup_request) && !compare_valid && !(resolve_valid && (|candidates)) && !invalidate_q;

  always_comb begin
    lookup_accept = '0;
    if (lookup_found) begin
      lookup_accept[lookup_pick] = 1'b1;
    end
  end

  // The lookup registers hold through compare and resolve. The next accept may load them in the
  // last resolve cycle, since the tag written there takes their old value at the same edge.
  clock_gate u_look_gate (
    .clk       (clk),
    .enable    (lookup_found || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (look_clock)
  );

  // The upper bits are kept twice, because the copy that loads the tags has a fanout across the
  // tag array and would slow the resolve compare.
  always_ff @(posedge look_clock) begin
    look_chain <= lookup_pick;
    look_address <= lookup_address[lookup_pick];
    look_high <= lookup_address[lookup_pick][34:8];
    look_two <= lookup_two[lookup_pick];
  end

  // The compare takes the low address bits of every tag at once. Each candidate's upper bits are
  // then checked through one multiplexer in the resolve cycle, the lowest candidate first.
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      low_match[i] = matchable[i] && (tag_address[i][7:0] == look_address[7:0]) && (tag_two[i] == look_two);
    end
  end

  assign pick_from = compare_valid ? low_match : candidates;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SEGMENTS; i++) begin
      pick_first[i] = pick_from[i] && !seen;
      seen = seen || pick_from[i];
    end
  end

  // The candidate's state and segment are taken ahead of the resolve cycle. A fill that
  // completes in between reaches the chain through the filled pulse instead.
  always_comb begin
    pick_segment = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (pick_first[i]) begin
        pick_segment = pick_segment | 5'(i);
      end
    end
  end

  // only read in the cycle after a compare or a further candidate, so loaded every cycle
  always_ff @(posedge clk) begin
    selected <= pick_first;
    selected_ready <= |(pick_first & tag_ready);
    selected_faulted <= |(pick_first & tag_faulted);
    hit_segment <= pick_segment;
    candidates <= pick_from & ~pick_first;
    resolve_free <= free[victim_pointer];
    resolve_victim <= victim_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_side <= 1'b0;
      compare_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_found;
      resolve_valid <= compare_valid || iterate;
      if (lookup_found) begin
        lookup_side <= !lookup_pick;
      end
    end
  end

  // resolve
  always_comb begin
    selected_high = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (selected[i]) begin
        selected_high = selected_high | tag_address[i][34:8];
      end
    end
  end

  assign selected_hit = (|selected) && (selected_high == look_high);
  assign more = |candidates;
  assign hit = resolve_valid && selected_hit;
  assign iterate = resolve_valid && !selected_hit && more;
  assign allocate = resolve_valid && !selected_hit && !more && resolve_free && (fetch_state == FETCH_IDLE);

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      tag_write[i] = allocate && (resolve_victim == 5'(i));
    end
  end

  // The answer goes to the chain in the resolve cycle. The chain holds the segment from the next
  // cycle on, which the next compare sees.
  always_comb begin
    lookup_done = '0;
    lookup_retry = '0;
    if (hit || allocate) begin
      lookup_done[look_chain] = 1'b1;
    end else if (resolve_valid && !iterate) begin
      lookup_retry[look_chain] = 1'b1;
    end
  end

  assign lookup_segment = hit ? hit_segment : resolve_victim;
  assign lookup_ready = selected_hit && selected_ready;
  assign lookup_faulted = selected_hit && selected_faulted;

  // tag fields behind per-segment clock gates
  for (genvar i = 0; i < SEGMENTS; i++) begin : gen_tag
    logic        tag_clock;
    logic [34:0] address;
    logic        two;

    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_write[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clock)
    );

    // the gate is the load enable, so no hold multiplexer is built
    always_ff @(posedge tag_clock) begin
      address <= look_address;
      two <= look_two;
    end

    assign tag_address[i] = address;
    assign tag_two[i] = two;
  end

  // tag states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
      for (int i = 0; i < SEGMENTS; i++) begin
        tag_state[i] <= TAG_INVALID;
      end
    end else begin
      // the victim pointer moves on after each allocation and past any segment that is not free
      if (allocate || !free[victim_pointer]) begin
        victim_pointer <= victim_pointer + 5'd1;
      end
      for (int i = 0; i < SEGMENTS; i++) begin
        if (invalidate_q) begin
          tag_state[i] <= TAG_INVALID;
        end else if (tag_write[i]) begin
          tag_state[i] <= TAG_PENDING;
        end else if (fill_complete && (fetch_segment == 5'(i))) begin
          tag_state[i] <= (fetch_fault || fill_error_q) ? TAG_FAULTED : TAG_READY;
        end
      end
    end
  end

  // fetch
  // A two-beat piece that would cross a 4 KB boundary goes as two single-beat bursts.
  assign ar_request = (fetch_state == FETCH_ADDRESS);
  assign ar_address = {fetch_address + {34'd0, fetch_beat}, 5'd0};
  assign ar_two_beats = fetch_two && !fetch_split;
  assign fill_complete = fill_valid_q && (fill_index_q == 2'd3) && fill_last_q && !(fetch_split && !fetch_beat);

  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (allocate || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_segment <= resolve_victim;
    fetch_address <= look_address;
    fetch_two <= look_two;
    fetch_split <= look_two && (&look_address[6:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_beat <= 1'b0;
      fetch_fault <= 1'b0;
      filled <= 1'b0;
    end else begin
      filled <= fill_complete;
      case (fetch_state)
        FETCH_IDLE: begin
          if (allocate) begin
            fetch_state <= FETCH_ADDRESS;
            fetch_beat <= 1'b0;
            fetch_fault <= 1'b0;
          end
        end
        FETCH_ADDRESS: begin
          if (ar_grant) begin
            fetch_state <= FETCH_DATA;
          end
        end
        default: begin
          if (fill_valid_q) begin
            fetch_fault <= fetch_fault || fill_error_q;
            if (fill_index_q == 2'd3) begin
              fetch_beat <= 1'b1;
              if (fill_complete) begin
                fetch_state <= FETCH_IDLE;
              end else if (fill_last_q) begin
                fetch_state <= FETCH_ADDRESS;
              end
            end
          end
        end
      endcase
    end
  end

  // the completed fetch stays in its registers for the cycle of the filled pulse
  assign filled_segment = fetch_segment;
  assign filled_fault = fetch_fault;
  assign filled_address = fetch_address;

  // bank port, fill first, then the chains alternately (START and END words carry no entries and
  // need no SRAM access)
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      port_reads[k] = (port_mask[k] != 2'b00);
      port_eligible[k] = port_request[k] && (!port_reads[k] || !fill_valid_q);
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

  assign read_now = port_any && port_reads[port_chosen];
  assign sram_enable = fill_valid_q || read_now;
  assign sram_write = fill_valid_q;
  assign sram_address = fill_valid_q ? {fetch_segment, fetch_beat, fill_index_q} : port_address[port_chosen];
  assign sram_wdata = fill_word_q;

  // feed port, registered to line up with the SRAM read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_priority <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= port_any;
      if (port_any) begin
        port_priority <= !port_chosen;
      end
    end
  end

  // qualified by feed_valid, so loaded every cycle without a hold multiplexer
  always_ff @(posedge clk) begin
    feed_chain <= port_chosen;
    feed_kind <= port_kind[port_chosen];
    feed_mask <= port_mask[port_chosen];
    feed_value <= port_value[port_chosen];
    token_select <= !port_reads[port_chosen];
    token_word <= port_token[port_chosen];
  end

  assign feed_data = token_select ? {47'd0, token_word} : sram_rdata;

endmodule
