module a_ingress
  import rajgir_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              a_valid,
  input  logic [63:0]       a_data,
  output logic              a_ready,

  input  logic              cfg_valid,
  input  logic              cfg_enable,
  input  logic              cfg_allow_restart,
  output logic              cfg_refresh,
  output logic              ev_stream_error,
  output logic              ev_matrix_done,
  output logic              invalidate_all,

  output logic              queue_enable [2],
  output logic              queue_write [2],
  output logic [6:0]        queue_address [2],
  output logic [63:0]       queue_wdata,

  input  logic [CHAINS-1:0] feeder_idle,
  output logic [CHAINS-1:0] deal_valid,
  output logic [15:0]       deal_row,
  output logic [8:0]        deal_start,
  output logic              deal_empty,
  output logic [4:0]        deal_entry,
  input  logic [CHAINS-1:0] finish_valid,
  input  logic [4:0]        finish_entry [CHAINS],

  input  logic [CHAINS-1:0] read_request,
  input  logic [8:0]        read_pointer [CHAINS],
  output logic [CHAINS-1:0] read_grant,
  output logic [CHAINS-1:0] read_return,
  output logic [CHAINS-1:0] read_return_odd
);

  localparam int ENTRIES = 32;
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

  // decoder and queue
  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic [8:0]  write_pointer;
  logic [8:0]  release_pointer;
  logic        in_row;
  logic [4:0]  current_entry;
  logic [7:0]  row_count;
  logic [15:0] row_number;
  logic [63:0] head_data;
  logic        head_valid;
  logic [1:0]  head_type;
  logic        head_last;
  logic        head_from_push;
  logic [2:0]  head_next;
  logic        queue_full;
  logic [8:0]  queue_used;
  logic        order_full;
  logic        order_empty;
  logic        new_row_ok;
  logic        consume;
  logic        write_now;
  logic        new_row;
  logic        drained;

  // row records in stream order
  logic [5:0]          order_head;
  logic [5:0]          order_tail;
  logic [8:0]          entry_end [ENTRIES];
  logic [3:0]          entry_chain [ENTRIES];
  logic [ENTRIES-1:0]  entry_complete;
  logic [ENTRIES-1:0]  entry_finished;
  logic [ENTRIES-1:0]  entry_streaming;
  logic [ENTRIES-1:0]  entry_dealt;
  logic [ENTRIES-1:0]  finished_set;
  logic [4:0]          oldest;

  // dealer, with rows decoded ahead of the chains
  localparam int PENDING = 8;
  logic [15:0] pending_row [PENDING];
  logic [8:0]  pending_start [PENDING];
  logic        pending_empty [PENDING];
  logic [4:0]  pending_entry [PENDING];
  logic [3:0]  pending_head;
  logic [3:0]  pending_tail;
  logic        pending_valid;
  logic        pending_full;
  logic [3:0]  deal_pointer;
  logic        deal_found;
  logic        deal_found_any;
  logic [CHAINS-1:0] deal_candidate;
  logic [3:0]  deal_index;

  // nonzero reads
  logic [CHAINS-1:0] read_ready;
  logic [CHAINS-1:0] read_available;
  logic [CHAINS-1:0] read_candidate [2];
  logic [3:0]        read_arbiter [2];
  logic              read_found [2];
  logic [3:0]        read_index [2];
  logic              read_granted [2];
  logic              write_parity [2];

  logic invalidate_q;
  logic refresh_q;
  logic stream_error_q;

  // input buffer, two beats so that a_ready leaves a flop
  assign a_ready = a_ready_q && cfg_valid && cfg_enable;
  assign push = a_valid && a_ready;
  assign end_accepted = push && (a_data[63:62] == A_END);
  assign in_count_next = in_count + {1'b0, push} - {1'b0, pop};
  assign end_hold_next = (end_hold || end_accepted) && !(pop && head_type == A_END);

  always_ff @(posedge clk) begin
    if (push) begin
      in_data[in_head ^ (in_count != 2'd0)] <= a_data;
    end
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
      a_ready_q <= !end_hold_next && (mode_next == MODE_NORMAL) && (in_count_next < 2'd2);
    end
  end

  // decode
  assign head_data = in_data[in_head];
  assign head_valid = (in_count != 2'd0) && (mode == MODE_NORMAL);
  assign queue_used = write_pointer - release_pointer;
  assign order_full = (order_tail[5] != order_head[5]) && (order_tail[4:0] == order_head[4:0]);
  assign order_empty = (order_tail == order_head);
  assign new_row_ok = !pending_full && !order_full;

  always_comb begin
    consume = 1'b0;
    if (head_valid) begin
      case (head_type)
        A_NONZERO: consume = !queue_full && (in_row || new_row_ok);
        A_EMPTY: consume = new_row_ok;
        default: consume = 1'b1;
      endcase
    end
  end

  assign pop = consume;
  assign write_now = consume && (head_type == A_NONZERO);
  assign new_row = consume && ((head_type == A_EMPTY) || ((head_type == A_NONZERO) && !in_row));
  assign drained = !pending_valid && !(|deal_valid) && (&feeder_idle) && order_empty && !in_row;

  // queue writes go to the SRAM of the write pointer's parity
  assign write_parity[0] = write_now && !write_pointer[0];
  assign write_parity[1] = write_now && write_pointer[0];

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
      write_pointer <= '0;
      in_row <= 1'b0;
      current_entry <= '0;
      row_count <= '0;
      row_number <= '0;
      invalidate_q <= 1'b0;
      refresh_q <= 1'b0;
      stream_error_q <= 1'b0;
      queue_full <= 1'b0;
    end else begin
      // taken a cycle early and one beat short, so that no SRAM address waits on the pointer compare
      queue_full <= (queue_used >= 9'd255);
      mode <= mode_next;
      invalidate_q <= (mode == MODE_DRAIN) && drained;
      refresh_q <= (mode == MODE_REFRESH);
      stream_error_q <= consume && (head_type == A_RESERVED);
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (new_row) begin
        row_number <= row_number + 16'd1;
      end
      if (mode == MODE_REFRESH) begin
        row_number <= '0;
      end
      if (write_now) begin
        if (!in_row) begin
          current_entry <= order_tail[4:0];
          row_count <= 8'd1;
        end else if (row_count != 8'hff) begin
          row_count <= row_count + 8'd1;
        end
        in_row <= !head_last;
      end
    end
  end

  assign invalidate_all = invalidate_q;
  assign cfg_refresh = refresh_q;
  assign ev_matrix_done = refresh_q;
  assign ev_stream_error = stream_error_q;

  // row records
  always_comb begin
    finished_set = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (finish_valid[c]) begin
        finished_set[finish_entry[c]] = 1'b1;
      end
    end
  end

  assign oldest = order_head[4:0];

  always_ff @(posedge clk) begin
    if (new_row) begin
      entry_end[order_tail[4:0]] <= (head_type == A_EMPTY) ? write_pointer : write_pointer + 9'd1;
    end else if (write_now && head_last) begin
      entry_end[current_entry] <= write_pointer + 9'd1;
    end
    if (deal_found) begin
      entry_chain[pending_entry[pending_head[2:0]]] <= deal_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      release_pointer <= '0;
      entry_complete <= '0;
      entry_finished <= '0;
      entry_streaming <= '0;
      entry_dealt <= '0;
    end else begin
      entry_finished <= entry_finished | finished_set;
      if (new_row) begin
        order_tail <= order_tail + 6'd1;
        entry_complete[order_tail[4:0]] <= (head_type == A_EMPTY) || head_last;
        entry_finished[order_tail[4:0]] <= 1'b0;
        entry_streaming[order_tail[4:0]] <= !cfg_allow_restart;
        entry_dealt[order_tail[4:0]] <= 1'b0;
      end else if (write_now) begin
        if (head_last) begin
          entry_complete[current_entry] <= 1'b1;
        end
        // the beat after the restart limit makes the row a streamed one
        if (row_count == 8'(RESTART_LIMIT)) begin
          entry_streaming[current_entry] <= 1'b1;
        end
      end
      if (deal_found) begin
        entry_dealt[pending_entry[pending_head[2:0]]] <= 1'b1;
      end

      // release in row order
      if (!order_empty) begin
        if (entry_finished[oldest] && entry_complete[oldest]) begin
          release_pointer <= entry_end[oldest];
          order_head <= order_head + 6'd1;
        end else if (entry_streaming[oldest] && entry_dealt[oldest]) begin
          release_pointer <= read_pointer[entry_chain[oldest]];
        end
      end
    end
  end

  // dealer, registered toward the feeders
  assign deal_candidate = feeder_idle & ~deal_valid;

  round_robin #(.N(CHAINS)) u_deal_pick (
    .request (deal_candidate),
    .pointer (deal_pointer),
    .found   (deal_found_any),
    .index   (deal_index)
  );

  assign deal_found = pending_valid && deal_found_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid <= '0;
      deal_row <= '0;
      deal_start <= '0;
      deal_empty <= 1'b0;
      deal_entry <= '0;
    end else begin
      deal_valid <= '0;
      if (deal_found) begin
        deal_valid[deal_index] <= 1'b1;
        deal_row <= pending_row[pending_head[2:0]];
        deal_start <= pending_start[pending_head[2:0]];
        deal_empty <= pending_empty[pending_head[2:0]];
        deal_entry <= pending_entry[pending_head[2:0]];
      end
    end
  end

  assign pending_valid = (pending_head != pending_tail);
  assign pending_full = (pending_head[3] != pending_tail[3]) && (pending_head[2:0] == pending_tail[2:0]);

  always_ff @(posedge clk) begin
    if (new_row) begin
      pending_row[pending_tail[2:0]] <= row_number;
      pending_start[pending_tail[2:0]] <= write_pointer;
      pending_empty[pending_tail[2:0]] <= (head_type == A_EMPTY);
      pending_entry[pending_tail[2:0]] <= order_tail[4:0];
    end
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
  // Availability is registered. A pointer moves on a grant (the chain then waits for its data), at a
  // deal (the new start is compared instead) or at a restart (the chain holds its request a cycle).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        read_ready[c] <= deal_valid[c] ? (deal_start != write_pointer) : (read_pointer[c] != write_pointer);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      read_available[c] = read_request[c] && read_ready[c];
      read_candidate[0][c] = read_available[c] && !read_pointer[c][0];
      read_candidate[1][c] = read_available[c] && read_pointer[c][0];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_parity
    round_robin #(.N(CHAINS)) u_read_pick (
      .request (read_candidate[p]),
      .pointer (read_arbiter[p]),
      .found   (read_found[p]),
      .index   (read_index[p])
    );

    assign read_granted[p] = read_found[p] && !write_parity[p];
    assign queue_enable[p] = write_parity[p] || read_granted[p];
    assign queue_write[p] = write_parity[p];
    assign queue_address[p] = write_parity[p] ? write_pointer[7:1] : read_pointer[read_index[p]][7:1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_arbiter[p] <= '0;
      end else if (read_granted[p]) begin
        read_arbiter[p] <= read_index[p] + 4'd1;
      end
    end
  end

  assign queue_wdata = head_data;

  always_comb begin
    read_grant = '0;
    for (int p = 0; p < 2; p++) begin
      if (read_granted[p]) begin
        read_grant[read_index[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= '0;
      read_return_odd <= '0;
    end else begin
      read_return <= read_grant;
      for (int c = 0; c < CHAINS; c++) begin
        read_return_odd[c] <= read_pointer[c][0];
      end
    end
  end

endmodule
