module a_ingress
  import rajgir_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              a_valid,
  input  logic [63:0]       a_data,
  output logic              a_ready,

  input  logic              cfg_valid,
  input  logic              cfg_enable,
  output logic              cfg_refresh,
  output logic              ev_stream_error,
  output logic              ev_matrix_done,
  output logic              invalidate_all,
  input  logic              row_done,
  input  logic [15:0]       done_row,

  output logic              queue_enable [2],
  output logic              queue_write [2],
  output logic [6:0]        queue_address [2],
  output logic [63:0]       queue_wdata,

  input  logic [CHAINS-1:0] feeder_idle,
  output logic [CHAINS-1:0] deal_valid,
  output logic [15:0]       deal_row,
  output logic [5:0]        deal_start,
  output logic              deal_empty,
  output logic [61:6]       deal_beat,
  input  logic [CHAINS-1:0] release_valid,
  input  logic [5:0]        release_first [CHAINS],
  input  logic [5:0]        release_last [CHAINS],
  output logic [CHAINS-1:0] release_grant,

  input  logic [CHAINS-1:0] read_request,
  input  logic [7:0]        read_pointer [CHAINS],
  input  logic [CHAINS-1:0] read_urgent,
  output logic [CHAINS-1:0] read_grant,
  output logic [CHAINS-1:0] read_return,
  output logic [CHAINS-1:0] read_return_odd
);

  localparam int QUEUE_SEGMENTS = AQ_WORDS / 4;
  localparam int PENDING = 8;
  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_DRAIN = 2'd1;
  localparam logic [1:0] MODE_REFRESH = 2'd2;
  localparam logic [1:0] MODE_WAIT = 2'd3;

  // input buffer
  logic [63:0] in_data [2];
  logic        in_head;
  logic [1:0]  in_count;
  logic        a_ready_q;
  logic        end_hold;
  logic        push;
  logic        pop;
  logic [1:0]  in_count_next;
  logic        end_accepted;
  logic        end_hold_next;
  logic [63:0] head_data;
  logic        head_valid;
  logic [1:0]  head_type;
  logic        head_last;
  logic        head_from_push;
  logic [2:0]  head_next;

  // decoder
  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic        in_row;
  logic [5:0]  write_segment;
  logic [1:0]  write_offset;
  logic [5:0]  place_segment;
  logic [1:0]  place_offset;
  logic        need_segment;
  logic        link;
  logic        link_q;
  logic [5:0]  link_segment;
  logic [5:0]  link_target;
  logic        new_row_ok;
  logic        consume;
  logic        write_now;
  logic        new_row;
  logic        drained;
  logic [8:0]  rows_open;
  logic        write_parity [2];

  // segments: 64 of four beats, rows kept as linked lists, with a free list behind them
  logic [5:0]  next_segment [QUEUE_SEGMENTS];
  logic [QUEUE_SEGMENTS-1:0] next_write;
  logic [5:0]  next_data;
  logic [6:0]  fresh;
  logic [5:0]  free_head;
  logic [5:0]  free_tail;
  logic        free_empty;
  logic        allocate_ok;
  logic [5:0]  allocated;
  logic        take;
  logic        take_linked;
  logic        list_empties;
  logic [6:0]  fresh_next;
  logic        free_empty_next;

  // releases from the chain feeders
  logic        release_found;
  logic [3:0]  release_index;
  logic [3:0]  release_pointer;
  logic        release_take;
  logic        splice_pending;
  logic        splice;
  logic        splice_clock;
  logic [5:0]  splice_first;
  logic [5:0]  splice_last;

  // dealer, with rows decoded ahead of the chains
  logic [5:0]  pending_start [PENDING];
  logic        pending_empty [PENDING];
  logic [61:6] pending_beat [PENDING];
  logic [3:0]  pending_head;
  logic [3:0]  pending_tail;
  logic        pending_valid;
  logic        pending_full;
  logic [15:0] deal_count;
  logic [3:0]  deal_pointer;
  logic        deal_found;
  logic        deal_found_any;
  logic [CHAINS-1:0] deal_candidate;
  logic [3:0]  deal_index;

  // row window, rows in flight counted by region of 4,096 row numbers, modulo 8
  localparam int REGIONS = 8;
  logic [8:0]  region_rows [REGIONS];
  logic [REGIONS-1:0] region_busy;
  logic [2:0]  deal_region;
  logic [REGIONS-1:0] region_up;
  logic [REGIONS-1:0] region_down;
  logic        hold_if_dealt;
  logic        hold_if_idle;
  logic        window_hold;

  // nonzero reads
  logic [CHAINS-1:0] read_ready;
  logic [CHAINS-1:0] read_available;
  logic [CHAINS-1:0] read_wanted [2];
  logic              read_urgent_any [2];
  logic [CHAINS-1:0] read_candidate [2];
  logic [3:0]        read_arbiter [2];
  logic              read_found [2];
  logic [3:0]        read_index [2];
  logic              pick_valid [2];
  logic [3:0]        pick_index [2];
  logic              read_granted [2];
  logic              deal_beat_valid;

  logic invalidate_q;
  logic refresh_q;
  logic stream_error_q;

  // chain feeder signals, registered here or behind the arbiters, and at the outputs, so that no
  // path runs across the die between the feeders and the A queue
  logic [CHAINS-1:0] idle_q;
  logic [CHAINS-1:0] release_q;
  logic [5:0]        release_first_q [CHAINS];
  logic [5:0]        release_last_q [CHAINS];
  logic [CHAINS-1:0] dealt;
  logic [CHAINS-1:0] dealt_late;
  logic [CHAINS-1:0] read_granted_any;
  logic              row_done_q;
  logic              ready_if_push;
  logic              ready_if_idle;
  logic [CHAINS-1:0] release_grant_late;
  logic [CHAINS-1:0] release_grant_next;
  logic [CHAINS-1:0] returned;
  logic [CHAINS-1:0] returned_odd;
  logic [15:0]       dealt_row;
  logic [5:0]        dealt_start;
  logic              dealt_empty;
  logic [61:6]       dealt_beat;

  // feeder inputs, and the row count from the C collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      release_q <= '0;
      row_done_q <= 1'b0;
    end else begin
      idle_q <= feeder_idle;
      release_q <= release_valid;
      row_done_q <= row_done;
    end
  end

  // qualified by release_q, so loaded every cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      release_first_q[c] <= release_first[c];
      release_last_q[c] <= release_last[c];
    end
  end

  // input buffer, two beats so that a_ready leaves a flop
  assign a_ready = a_ready_q && cfg_valid && cfg_enable;
  assign push = a_valid && a_ready;
  assign end_accepted = push && (a_data[63:62] == A_END);
  assign in_count_next = in_count + {1'b0, push} - {1'b0, pop};
  assign end_hold_next = (end_hold || end_accepted) && !(pop && head_type == A_END);

  // a_ready for the next cycle, worked out for both values of the late push
  assign ready_if_idle = !(end_hold && !(pop && head_type == A_END)) && (mode_next == MODE_NORMAL) &&
                         ((in_count - {1'b0, pop}) < 2'd2);
  assign ready_if_push = !((end_hold || (a_data[63:62] == A_END)) && !(pop && head_type == A_END)) &&
                         (mode_next == MODE_NORMAL) && ((in_count + 2'd1 - {1'b0, pop}) < 2'd2);

  // each beat register is loaded through its own clock gate
  for (genvar e = 0; e < 2; e++) begin : gen_in
    logic        in_clock;
    logic [63:0] data;

    clock_gate u_in_gate (
      .clk       (clk),
      .enable    ((push && ((in_head ^ (in_count != 2'd0)) == 1'(e))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (in_clock)
    );

    always_ff @(posedge in_clock) begin
      data <= a_data;
    end

    assign in_data[e] = data;
  end

  // the head beat's type and last flag are kept decoded in flops
  assign head_from_push = push && ((in_count == 2'd0) || ((in_count == 2'd1) && pop));
  assign head_next = head_from_push ? a_data[63:61] : in_data[in_head ^ pop][63:61];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head <= 1'b0;
      in_count <= 2'd0;
      end_hold <= 1'b0;
      a_ready_q <= 1'b0;
      head_type <= A_NONZERO;
      head_last <= 1'b0;
    end else begin
      in_head <= in_head ^ pop;
      in_count <= in_count_next;
      head_type <= head_next[2:1];
      head_last <= head_next[0];
      end_hold <= end_hold_next;
      a_ready_q <= push ? ready_if_push : ready_if_idle;
    end
  end

  // decode
  // A row starts in a fresh segment. The beat in the last place of a segment, when the row goes
  // on, carries the next segment in its ignored bits [5:0], where the chain feeders follow it.
  assign head_data = in_data[in_head];
  assign head_valid = (in_count != 2'd0) && (mode == MODE_NORMAL);
  assign new_row_ok = !pending_full;
  assign place_segment = in_row ? write_segment : allocated;
  assign place_offset = in_row ? write_offset : 2'd0;
  assign need_segment = !in_row || ((write_offset == 2'd3) && !head_last);

  always_comb begin
    consume = 1'b0;
    if (head_valid) begin
      case (head_type)
        A_NONZERO: consume = (allocate_ok || !need_segment) && (in_row || new_row_ok);
        A_EMPTY: consume = new_row_ok;
        default: consume = 1'b1;
      endcase
    end
  end

  assign pop = consume;
  assign write_now = consume && (head_type == A_NONZERO);
  assign new_row = consume && ((head_type == A_EMPTY) || ((head_type == A_NONZERO) && !in_row));
  assign link = write_now && in_row && (write_offset == 2'd3) && !head_last;
  assign take = write_now && need_segment;
  assign drained = !pending_valid && !(|dealt) && !(|dealt_late) && (&idle_q) && !in_row &&
                   (rows_open == 9'd0);

  // The row's first beat is kept with the decoded row and reaches the chain with the deal, so a
  // deal takes no A-queue access.
  assign deal_beat_valid = deal_found && !pending_empty[pending_head[2:0]];
  assign write_parity[0] = write_now && !place_offset[0];
  assign write_parity[1] = write_now && place_offset[0];
  assign queue_wdata = {head_data[63:6], link ? allocated : head_data[5:0]};

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_NORMAL: begin
        if (consume && head_type == A_END) begin
          mode_next = MODE_DRAIN;
        end
      end
      MODE_DRAIN: begin
        if (drained) begin
          mode_next = MODE_REFRESH;
        end
      end
      MODE_REFRESH: mode_next = MODE_WAIT;
      default: begin
        if (!cfg_valid) begin
          mode_next = MODE_NORMAL;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_NORMAL;
      in_row <= 1'b0;
      write_segment <= '0;
      write_offset <= '0;
      rows_open <= '0;
      invalidate_q <= 1'b0;
      refresh_q <= 1'b0;
      stream_error_q <= 1'b0;
    end else begin
      mode <= mode_next;
      invalidate_q <= (mode == MODE_DRAIN) && drained;
      refresh_q <= (mode == MODE_REFRESH);
      stream_error_q <= consume && (head_type == A_RESERVED);
      rows_open <= rows_open + {8'd0, deal_found} - {8'd0, row_done_q};
      if (write_now) begin
        in_row <= !head_last;
        if (link) begin
          write_segment <= allocated;
          write_offset <= 2'd0;
        end else begin
          write_segment <= place_segment;
          write_offset <= place_offset + 2'd1;
        end
      end
    end
  end

  assign invalidate_all = invalidate_q;
  assign cfg_refresh = refresh_q;
  assign ev_matrix_done = refresh_q;
  assign ev_stream_error = stream_error_q;

  // free segments: never used ones first, then the linked free list
  assign allocated = fresh[6] ? free_head : fresh[5:0];
  assign take_linked = take && fresh[6];
  assign list_empties = free_empty || (take_linked && (free_head == free_tail));
  assign fresh_next = fresh + {6'd0, take && !fresh[6]};
  assign free_empty_next = splice ? 1'b0 : list_empties;

  // a released row is spliced whole onto the tail of the free list
  // A granted release stays visible here for two more cycles, until the feeder's clear arrives.
  round_robin #(.N(CHAINS)) u_release_pick (
    .request (release_q & ~release_grant & ~release_grant_late),
    .pointer (release_pointer),
    .found   (release_found),
    .index   (release_index)
  );

  // The chosen release is registered, then spliced. Next pointers have one write port, driven from
  // registers, so a link is written a cycle late (its segment is not in the free list) and a
  // splice waits for a cycle without a link write.
  assign release_take = release_found && !splice_pending;
  assign splice = splice_pending && !link_q;
  assign next_data = link_q ? link_target : splice_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
    end else begin
      link_q <= link;
    end
  end

  always_ff @(posedge clk) begin
    link_segment <= write_segment;
    link_target <= allocated;
  end

  clock_gate u_splice_gate (
    .clk       (clk),
    .enable    (release_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (splice_clock)
  );

  always_ff @(posedge splice_clock) begin
    splice_first <= release_first_q[release_index];
    splice_last <= release_last_q[release_index];
  end

  always_comb begin
    release_grant_next = '0;
    if (release_take) begin
      release_grant_next[release_index] = 1'b1;
    end
    for (int i = 0; i < QUEUE_SEGMENTS; i++) begin
      next_write[i] = (link_q && (link_segment == 6'(i))) || (splice && !list_empties && (free_tail == 6'(i)));
    end
  end

  for (genvar i = 0; i < QUEUE_SEGMENTS; i++) begin : gen_next
    logic       next_clock;
    logic [5:0] segment;

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_write[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (next_clock)
    );

    always_ff @(posedge next_clock) begin
      segment <= next_data;
    end

    assign next_segment[i] = segment;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      free_head <= '0;
      free_tail <= '0;
      free_empty <= 1'b1;
      allocate_ok <= 1'b1;
      release_pointer <= '0;
      splice_pending <= 1'b0;
      release_grant <= '0;
      release_grant_late <= '0;
    end else begin
      release_grant <= release_grant_next;
      release_grant_late <= release_grant;
      if (release_take) begin
        splice_pending <= 1'b1;
        release_pointer <= release_index + 4'd1;
      end else if (splice) begin
        splice_pending <= 1'b0;
      end
      fresh <= fresh_next;
      free_empty <= free_empty_next;
      allocate_ok <= !fresh_next[6] || !free_empty_next;
      if (splice) begin
        free_tail <= splice_last;
        if (list_empties) begin
          free_head <= splice_first;
        end else if (take_linked) begin
          free_head <= next_segment[free_head];
        end
      end else if (take_linked) begin
        free_head <= next_segment[free_head];
      end
    end
  end

  // dealer, registered toward the feeders
  // A dealt feeder reads as idle here until two cycles after the deal.
  assign deal_candidate = idle_q & ~dealt & ~dealt_late;

  round_robin #(.N(CHAINS)) u_deal_pick (
    .request (deal_candidate),
    .pointer (deal_pointer),
    .found   (deal_found_any),
    .index   (deal_index)
  );

  assign deal_found = pending_valid && deal_found_any && !window_hold;
  assign pending_valid = (pending_head != pending_tail);
  assign pending_full = (pending_head[3] != pending_tail[3]) && (pending_head[2:0] == pending_tail[2:0]);

  // rows are dealt in stream order, so the dealer numbers them itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dealt <= '0;
      dealt_late <= '0;
      deal_count <= '0;
    end else begin
      dealt <= '0;
      dealt_late <= dealt;
      if (deal_found) begin
        dealt[deal_index] <= 1'b1;
        deal_count <= deal_count + 16'd1;
      end
      if (mode == MODE_REFRESH) begin
        deal_count <= '0;
      end
    end
  end

  // Row numbers wrap at 16 bits. The first row of each region of 4,096 is held while rows of the
  // region 8 below, which shares its count, are in flight. Those rows lie 28,673 to 32,768 rows
  // behind, and every deal then finds each row in flight at most 32,767 rows behind. The hold is
  // registered for the row that will be next in the following cycle. The counts see a deal two
  // cycles late and a completion three cycles after its beat is accepted. A late deal lies in the
  // current region, which is never the one checked, and a late completion only holds longer.
  assign deal_region = deal_count[14:12];
  assign hold_if_dealt = (&deal_count[11:0]) && region_busy[deal_region + 3'd1];
  assign hold_if_idle = (deal_count[11:0] == 12'd0) && region_busy[deal_region];

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_busy[r] = (region_rows[r] != '0);
    end
  end

  // deals and completions are decoded into registers, so that each count starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_hold <= 1'b0;
      region_up <= '0;
      region_down <= '0;
      for (int r = 0; r < REGIONS; r++) begin
        region_rows[r] <= '0;
      end
    end else begin
      window_hold <= (deal_found && hold_if_dealt) || (!deal_found && hold_if_idle);
      for (int r = 0; r < REGIONS; r++) begin
        region_up[r] <= deal_found && (deal_region == 3'(r));
        region_down[r] <= row_done && (done_row[14:12] == 3'(r));
        region_rows[r] <= region_rows[r] + {8'd0, region_up[r]} - {8'd0, region_down[r]};
      end
    end
  end

  // qualified by deal_valid, so loaded every cycle
  always_ff @(posedge clk) begin
    dealt_row <= deal_count;
    dealt_start <= pending_start[pending_head[2:0]];
    dealt_empty <= pending_empty[pending_head[2:0]];
    dealt_beat <= pending_beat[pending_head[2:0]];
    deal_row <= dealt_row;
    deal_start <= dealt_start;
    deal_empty <= dealt_empty;
    deal_beat <= dealt_beat;
  end

  assign deal_valid = dealt_late;

  for (genvar e = 0; e < PENDING; e++) begin : gen_pending
    logic        pending_clock;
    logic [5:0]  start;
    logic        empty;
    logic [61:6] beat;

    clock_gate u_pending_gate (
      .clk       (clk),
      .enable    ((new_row && (pending_tail[2:0] == 3'(e))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      start <= allocated;
      empty <= (head_type == A_EMPTY);
      beat <= head_data[61:6];
    end

    assign pending_start[e] = start;
    assign pending_empty[e] = empty;
    assign pending_beat[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      deal_pointer <= '0;
    end else begin
      if (deal_found) begin
        pending_head <= pending_head + 4'd1;
        deal_pointer <= deal_index + 4'd1;
      end
      if (new_row) begin
        pending_tail <= pending_tail + 4'd1;
      end
    end
  end

  // nonzero reads, one even and one odd SRAM, each free when not written
  // Availability is registered. A pointer moves on a return or a deal, and the chain then makes
  // no request in the next cycle, or at a restart, where the chain holds its request a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        read_ready[c] <= !(in_row && (read_pointer[c] == {write_segment, write_offset}));
      end
    end
  end

  // a chain with no piece left to send goes ahead of the ones reading in advance
  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      read_available[c] = read_request[c] && read_ready[c] && !read_granted_any[c] && !read_grant[c];
      read_wanted[0][c] = read_available[c] && !read_pointer[c][0];
      read_wanted[1][c] = read_available[c] && read_pointer[c][0];
    end
    for (int p = 0; p < 2; p++) begin
      read_urgent_any[p] = |(read_wanted[p] & read_urgent);
      read_candidate[p] = read_urgent_any[p] ? (read_wanted[p] & read_urgent) : read_wanted[p];
    end
  end

  // The choice is registered and the read issued a cycle later, so that the address
  // multiplexer select does not follow the arbitration. A choice that meets a write is dropped
  // and made again. The chain read in this cycle and the one read in the cycle before are not
  // chosen, since their requests have not yet fallen.
  for (genvar p = 0; p < 2; p++) begin : gen_parity
    round_robin #(.N(CHAINS)) u_read_pick (
      .request (read_candidate[p]),
      .pointer (read_arbiter[p]),
      .found   (read_found[p]),
      .index   (read_index[p])
    );

    assign read_granted[p] = pick_valid[p] && !write_parity[p];
    assign queue_enable[p] = write_parity[p] || read_granted[p];
    assign queue_write[p] = write_parity[p];
    assign queue_address[p] = write_parity[p] ? {place_segment, place_offset[1]} : read_pointer[pick_index[p]][7:1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_arbiter[p] <= '0;
        pick_valid[p] <= 1'b0;
        pick_index[p] <= '0;
      end else begin
        pick_valid[p] <= read_found[p];
        pick_index[p] <= read_index[p];
        if (read_granted[p]) begin
          read_arbiter[p] <= pick_index[p] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    read_granted_any = '0;
    for (int p = 0; p < 2; p++) begin
      if (read_granted[p]) begin
        read_granted_any[pick_index[p]] = 1'b1;
      end
    end
  end

  // The grant reaches the feeder a cycle after the read, and the return a cycle after the
  // SRAM data, which the feeders take from a register beside the A queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_grant <= '0;
      returned <= '0;
      returned_odd <= '0;
      read_return <= '0;
      read_return_odd <= '0;
    end else begin
      read_grant <= read_granted_any;
      returned <= read_granted_any;
      for (int c = 0; c < CHAINS; c++) begin
        returned_odd[c] <= read_pointer[c][0];
      end
      if (deal_beat_valid) begin
        returned[deal_index] <= 1'b1;
        returned_odd[deal_index] <= 1'b0;
      end
      read_return <= returned;
      read_return_odd <= returned_odd;
    end
  end

`ifndef SYNTHESIS
  // the checks start at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  // rows in flight by number, from the deal until the row-last beat is accepted on the C port
  bit          in_flight [int];
  logic [15:0] finished_row;

  always @(posedge clk) begin
    finished_row <= done_row;
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
      in_flight.delete();
    end else if (checks_armed) begin
      if (row_done_q === 1'b1) begin
        in_flight.delete(int'(finished_row));
      end
      if (deal_found === 1'b1) begin
        row_number_unique: assert (!in_flight.exists(int'(deal_count)))
          else $error("row %0d dealt while a row of the same number is in flight", deal_count);
        in_flight[int'(deal_count)] = 1'b1;
      end
    end
  end
`endif

endmodule
