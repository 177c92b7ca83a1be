module chain_feeder
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_allow_restart,

  output logic         idle,
  input  logic         deal_valid,
  input  logic [15:0]  deal_row,
  input  logic [5:0]   deal_start,
  input  logic         deal_empty,
  input  logic [61:6]  deal_beat,
  output logic         release_valid,
  output logic [5:0]   release_first,
  output logic [5:0]   release_last,
  input  logic         release_grant,

  output logic         read_request,
  output logic [7:0]   read_pointer,
  output logic         read_urgent,
  input  logic         read_grant,
  input  logic         read_return,
  input  logic         read_return_odd,
  input  logic [63:0]  queue_rdata [2],

  output logic         lookup_request,
  output logic [34:0]  lookup_address,
  output logic         lookup_two,
  input  logic         lookup_accept,
  input  logic         lookup_done,
  input  logic         lookup_retry,
  input  logic [4:0]   lookup_segment,
  input  logic         lookup_ready,
  input  logic         lookup_faulted,
  output logic [2:0]   hold_valid,
  output logic [4:0]   hold_segment [3],
  input  logic         filled,
  input  logic [4:0]   filled_segment,
  input  logic         filled_fault,
  input  logic [34:0]  filled_address,

  output logic         port_request,
  output logic [1:0]   port_kind,
  output logic [7:0]   port_address,
  output logic [1:0]   port_mask,
  output logic [7:0]   port_value,
  output logic [16:0]  port_token,
  input  logic         port_grant,

  input  logic         credit_return,
  input  logic         verdict,
  input  logic         verdict_restart,
  input  logic         qhigh,
  input  logic         qempty,
  output logic         restart_started,

  output logic         record_valid,
  output logic [15:0]  record_row,
  output logic [34:0]  record_address,
  input  logic         record_taken
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_START = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_END = 3'd3;
  localparam logic [2:0] STATE_VERDICT = 3'd4;

  // row state
  logic [2:0]  state;
  logic [15:0] row;
  logic [5:0]  row_start;
  logic [5:0]  row_first;
  logic [5:0]  row_last;
  logic        row_empty;
  logic        restart_pass;
  logic        row_faulted;
  logic        record_sent;
  logic        qhigh_seen;
  logic [7:0]  nonzero_count;
  logic [2:0]  credits;
  logic        active;
  logic        resting;
  logic        restartable;
  logic        restart_allowed;
  logic        settle;
  logic        settled;
  logic        release_row;
  logic        streaming;
  logic        finish;
  logic        row_clock;
  logic        release_clock;
  logic        last_clock;
  logic        nonzero_clock;
  logic        walk_clock;

  // A-queue reads, one nonzero at a time
  logic [7:0]  read_next;
  logic        read_busy;
  logic        read_hold;
  logic        read_done;
  logic        read_wanted;
  logic [63:0] read_beat;
  logic        crossing;
  logic        dealt;
  logic [7:0]  read_position;

  // lookups walk the pieces of the nonzero in hand
  logic        lookup_loaded;
  logic        lookup_busy;
  logic [34:0] lookup_next;
  logic [7:0]  lookup_pieces;
  logic [3:0]  lookup_tail;
  logic [7:0]  lookup_value;
  logic        lookup_wanted;
  logic        lookup_last_piece;
  logic        new_ready;
  logic        new_faulted;

  // three queued pieces, the head first
  localparam int PIECES = 3;
  logic [4:0]  piece_segment [PIECES];
  logic [PIECES-1:0] piece_ready;
  logic [PIECES-1:0] piece_faulted;
  logic [2:0]  piece_last_word [PIECES];
  logic [PIECES-1:0] piece_odd;
  logic [7:0]  piece_value [PIECES];
  logic [1:0]  piece_write;
  logic [1:0]  piece_read;
  logic [1:0]  piece_count;
  logic [1:0]  piece_rank [PIECES];
  logic [PIECES-1:0] piece_filled;

  // head piece
  logic [1:0]  head;
  logic        head_present;
  logic [2:0]  word;
  logic        last_word;
  logic        send_data;
  logic        skip_piece;
  logic        piece_done;
  logic        row_consumed;
  logic        final_word;
  logic        close_with_data;

  // fault record of the row
  logic        fault_held;
  logic [1:0]  fault_slot;
  logic [1:0]  fault_oldest;
  logic [1:0]  fault_oldest_rank;
  logic        capture_filled;
  logic        capture_lookup;

  assign active = (state == STATE_START) || (state == STATE_RUN);
  assign resting = (state == STATE_IDLE);

  // The dealer sees idle through a register, so idle is given for the next cycle.
  assign idle = (resting && !deal_valid) || finish;
  assign restartable = cfg_allow_restart && (nonzero_count <= 8'(RESTART_LIMIT));
  assign restart_allowed = !settled && restartable && (qhigh_seen || qhigh);

  // A-queue reads
  assign read_wanted = active && !read_done && !read_busy && !read_hold && !lookup_loaded && !release_valid;
  assign read_pointer = read_next;
  assign read_urgent = (piece_count == 2'd0);
  // a deal of a row with nonzeros brings the return of the row's first beat with it
  assign dealt = resting && deal_valid;
  assign read_beat = dealt ? {2'd0, deal_beat, 6'd0} : queue_rdata[read_return_odd];
  assign read_position = dealt ? {deal_start, 2'd0} : read_next;
  assign crossing = (read_position[1:0] == 2'd3) && !read_beat[61];
  assign streaming = !cfg_allow_restart || (nonzero_count >= 8'(RESTART_LIMIT));

  // lookups
  assign lookup_last_piece = (lookup_pieces == 8'd0);
  assign lookup_address = lookup_next;
  assign lookup_two = !lookup_last_piece || lookup_tail[3];
  assign lookup_wanted = lookup_loaded && !lookup_busy && (piece_count != 2'd3);

  // a fill that completes as the answer arrives is caught here
  assign new_ready = lookup_ready || (filled && (filled_segment == lookup_segment) && !filled_fault);
  assign new_faulted = lookup_faulted || (filled && (filled_segment == lookup_segment) && filled_fault);

  // place of each entry behind the head
  always_comb begin
    for (int e = 0; e < PIECES; e++) begin
      piece_rank[e] = (2'(e) >= piece_read) ? 2'(e) - piece_read : 2'(e) + 2'd3 - piece_read;
      hold_segment[e] = piece_segment[e];
      piece_filled[e] = filled && hold_valid[e] && !piece_ready[e] && !piece_faulted[e] && (piece_segment[e] == filled_segment);
    end
  end

  // head piece
  assign head = piece_read;
  assign head_present = (piece_count != 2'd0);
  assign last_word = (word == piece_last_word[head]);
  assign send_data = (state == STATE_RUN) && head_present && piece_ready[head] && (credits != 3'd0);
  assign skip_piece = (state == STATE_RUN) && head_present && piece_faulted[head] && !record_valid;
  assign piece_done = (send_data && port_grant && last_word) || skip_piece;
  assign row_consumed = read_done && !read_busy && !lookup_loaded && (piece_count == 2'd0);

  // The last word of a row that ends plainly carries the END with it and saves a feed slot. A
  // faulted row or one that may restart still sends an END word, which holds their flags.
  assign final_word = last_word && (piece_count == 2'd1) && read_done && !read_busy && !lookup_loaded;
  assign close_with_data = final_word && !row_faulted && !restart_allowed;

  // A pass whose spill queue is empty once its A-queue reads are done and at most two pieces are
  // left to send cannot overflow, since fewer products than the queue holds are still to come. Its
  // restart is then ruled out, and its A-queue space goes back at once rather than at the END.
  assign settle = (state == STATE_RUN) && !row_empty && !settled && !restart_allowed && qempty && read_done &&
                  !read_busy && !lookup_loaded && (piece_count != 2'd3) && !release_valid;
  assign release_row = (finish && !row_empty && !settled) || settle;

  // bank port request
  always_comb begin
    port_request = 1'b0;
    port_kind = FEED_DATA;
    port_token = '0;
    case (state)
      STATE_START: begin
        port_request = (credits != 3'd0);
        port_kind = FEED_START;
        port_token = {restart_pass, row};
      end
      // END waits for the row's record to be taken, since the record names this row
      STATE_END: begin
        port_request = (credits != 3'd0) && !record_valid;
        port_kind = FEED_END;
        port_token = {15'd0, row_faulted, restart_allowed};
      end
      default: begin
        port_request = send_data;
        port_kind = close_with_data ? FEED_END : FEED_DATA;
      end
    endcase
  end

  assign port_address = {piece_segment[head], word};
  assign port_mask = (state != STATE_RUN) ? 2'b00 : (last_word && piece_odd[head]) ? 2'b01 : 2'b11;
  assign port_value = piece_value[head];
  assign restart_started = (state == STATE_VERDICT) && verdict && verdict_restart;
  assign finish = ((state == STATE_END) && port_grant && !restart_allowed) || ((state == STATE_VERDICT) && verdict && !verdict_restart) ||
                  (send_data && port_grant && close_with_data);

  // The record takes the address of the first faulted piece in consumption order. A fill fault on
  // the head overrides a younger piece caught earlier, and nothing is caught while a record goes out.
  always_comb begin
    fault_oldest = '0;
    fault_oldest_rank = 2'd3;
    for (int e = 0; e < PIECES; e++) begin
      if (piece_filled[e] && (piece_rank[e] < fault_oldest_rank)) begin
        fault_oldest = 2'(e);
        fault_oldest_rank = piece_rank[e];
      end
    end
  end

  assign capture_filled = (|piece_filled) && filled_fault && !record_sent && !skip_piece &&
                          (!fault_held || (fault_oldest_rank < piece_rank[fault_slot]));
  assign capture_lookup = lookup_done && new_faulted && !record_sent && !skip_piece && !fault_held && !(|piece_filled && filled_fault);
  assign record_row = row;

  // data registers behind clock gates, which stand in for their load multiplexers
  for (genvar e = 0; e < PIECES; e++) begin : gen_piece
    logic       piece_clock;
    logic [4:0] segment;
    logic [2:0] last;
    logic       odd;
    logic [7:0] value;

    clock_gate u_piece_gate (
      .clk       (clk),
      .enable    ((lookup_done && (piece_write == 2'(e))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (piece_clock)
    );

    always_ff @(posedge piece_clock) begin
      segment <= lookup_segment;
      last <= lookup_last_piece ? lookup_tail[3:1] : 3'd7;
      odd <= lookup_last_piece && !lookup_tail[0];
      value <= lookup_value;
    end

    assign piece_segment[e] = segment;
    assign piece_last_word[e] = last;
    assign piece_odd[e] = odd;
    assign piece_value[e] = value;
  end

  // A load enable rather than a clock gate, since the capture follows the bank's resolve
  // cycle and a gate, clocked ahead of the registers, would leave it too little time.
  always_ff @(posedge clk) begin
    if (capture_filled || capture_lookup || !rst_n) begin
      record_address <= capture_filled ? filled_address : lookup_next;
    end
  end

  clock_gate u_nonzero_gate (
    .clk       (clk),
    .enable    (read_return || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (nonzero_clock)
  );

  always_ff @(posedge nonzero_clock) begin
    lookup_tail <= read_beat[44:41];
    lookup_value <= read_beat[60:53];
  end

  clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (read_return || lookup_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    lookup_next <= read_return ? read_beat[40:6] : lookup_next + 35'd2;
    lookup_pieces <= read_return ? read_beat[52:45] : lookup_pieces - 8'd1;
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    ((resting && deal_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row <= deal_row;
    row_start <= deal_start;
    row_empty <= deal_empty;
  end

  clock_gate u_release_gate (
    .clk       (clk),
    .enable    (release_row || (read_return && crossing && streaming) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (release_clock)
  );

  always_ff @(posedge release_clock) begin
    release_first <= row_first;
    release_last <= release_row ? row_last : read_position[7:2];
  end

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    ((read_return && read_beat[61]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (last_clock)
  );

  always_ff @(posedge last_clock) begin
    row_last <= read_position[7:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row_first <= '0;
      restart_pass <= 1'b0;
      row_faulted <= 1'b0;
      record_sent <= 1'b0;
      qhigh_seen <= 1'b0;
      settled <= 1'b0;
      nonzero_count <= '0;
      credits <= 3'(FEED_DEPTH);
      read_next <= '0;
      read_busy <= 1'b0;
      read_hold <= 1'b0;
      read_request <= 1'b0;
      read_done <= 1'b0;
      release_valid <= 1'b0;
      lookup_loaded <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_request <= 1'b0;
      piece_write <= '0;
      piece_read <= '0;
      piece_count <= '0;
      hold_valid <= '0;
      piece_ready <= '0;
      piece_faulted <= '0;
      word <= '0;
      fault_held <= 1'b0;
      fault_slot <= '0;
      record_valid <= 1'b0;
    end else begin
      read_hold <= 1'b0;

      // Requests leave flops, a cycle after their conditions, which then hold until the grant.
      read_request <= (read_wanted && !read_grant) ||
                      (active && lookup_done && lookup_last_piece && !read_done && !read_busy && !read_hold && !release_valid);
      lookup_request <= (lookup_wanted && !lookup_accept) || (read_return && (piece_count != 2'd3));
      credits <= credits - {2'b0, port_request && port_grant} + {2'b0, credit_return};
      if (qhigh) begin
        qhigh_seen <= 1'b1;
      end
      if (release_valid && release_grant) begin
        release_valid <= 1'b0;
      end

      // row sequence
      case (state)
        STATE_IDLE: begin
          if (deal_valid) begin
            state <= STATE_START;
            row_first <= deal_start;
            read_next <= {deal_start, 2'd0};
            read_done <= deal_empty;
            restart_pass <= 1'b0;
            row_faulted <= 1'b0;
            record_sent <= 1'b0;
            settled <= 1'b0;
            nonzero_count <= '0;
            fault_held <= 1'b0;
          end
        end
        STATE_START: begin
          if (port_grant) begin
            state <= STATE_RUN;
            qhigh_seen <= qhigh;
          end
        end
        STATE_RUN: begin
          if (send_data && port_grant && close_with_data) begin
            state <= STATE_IDLE;
          end else if (row_consumed) begin
            state <= STATE_END;
          end
        end
        STATE_END: begin
          if (port_grant) begin
            state <= restart_allowed ? STATE_VERDICT : STATE_IDLE;
          end
        end
        default: begin
          if (verdict) begin
            if (verdict_restart) begin
              // the whole row is read again from the A queue
              state <= STATE_START;
              restart_pass <= 1'b1;
              read_next <= {row_start, 2'd0};
              read_hold <= 1'b1;
              read_done <= row_empty;
              nonzero_count <= '0;
              fault_held <= 1'b0;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
      endcase

      // A-queue space of a row that can no longer restart goes back at once
      if (release_row) begin
        release_valid <= 1'b1;
      end
      if (settle) begin
        settled <= 1'b1;
      end

      // nonzero reads
      if (read_grant) begin
        read_busy <= 1'b1;
      end
      if (read_return) begin
        read_busy <= 1'b0;
        lookup_loaded <= 1'b1;
        if (crossing) begin
          read_next <= {read_beat[5:0], 2'd0};
        end else begin
          read_next <= {read_position[7:2], read_position[1:0] + 2'd1};
        end
        if (read_beat[61]) begin
          read_done <= 1'b1;
        end
        if (dealt) begin
          nonzero_count <= 8'd1;
        end else if (nonzero_count != 8'hff) begin
          nonzero_count <= nonzero_count + 8'd1;
        end
        // a streamed row gives back each segment it leaves, with any held before it was known long
        if (crossing && streaming) begin
          release_valid <= 1'b1;
          row_first <= read_beat[5:0];
        end
      end

      // lookups
      if (lookup_accept) begin
        lookup_busy <= 1'b1;
      end
      if (lookup_retry) begin
        lookup_busy <= 1'b0;
      end
      piece_count <= piece_count + {1'b0, lookup_done} - {1'b0, piece_done};
      if (lookup_done) begin
        lookup_busy <= 1'b0;
        piece_write <= (piece_write == 2'd2) ? 2'd0 : piece_write + 2'd1;
        if (lookup_last_piece) begin
          lookup_loaded <= 1'b0;
        end
      end

      // piece states follow the bank's fills
      for (int e = 0; e < PIECES; e++) begin
        if (piece_filled[e]) begin
          piece_ready[e] <= !filled_fault;
          piece_faulted[e] <= filled_fault;
        end
      end
      if (lookup_done) begin
        piece_ready[piece_write] <= new_ready;
        piece_faulted[piece_write] <= new_faulted;
      end

      // words of the head piece
      if (send_data && port_grant) begin
        word <= last_word ? 3'd0 : word + 3'd1;
      end
      if (piece_done) begin
        piece_read <= (piece_read == 2'd2) ? 2'd0 : piece_read + 2'd1;
      end

      // Each entry's flag of a queued piece is kept in a flop, because the bank decodes it
      // into the use of every segment ahead of its tag compare.
      if (piece_done) begin
        hold_valid[piece_read] <= 1'b0;
      end
      if (lookup_done) begin
        hold_valid[piece_write] <= 1'b1;
      end

      // faulted piece, first record of the row
      if (capture_filled) begin
        fault_held <= 1'b1;
        fault_slot <= fault_oldest;
      end else if (capture_lookup) begin
        fault_held <= 1'b1;
        fault_slot <= piece_write;
      end
      if (skip_piece) begin
        row_faulted <= 1'b1;
        fault_held <= 1'b0;
        if (!record_sent) begin
          record_sent <= 1'b1;
          record_valid <= 1'b1;
        end
      end
      if (record_valid && record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

endmodule
