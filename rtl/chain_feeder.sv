module chain_feeder
  import rajgir_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                cfg_allow_restart,

  output logic                idle,
  input  logic                deal_valid,
  input  logic [15:0]         deal_row,
  input  logic [8:0]          deal_start,
  input  logic                deal_empty,
  input  logic [4:0]          deal_entry,
  output logic                finish_valid,
  output logic [4:0]          finish_entry,

  output logic                read_request,
  output logic [8:0]          read_pointer,
  input  logic                read_grant,
  input  logic                read_return,
  input  logic                read_return_odd,
  input  logic [63:0]         queue_rdata [2],

  output logic                lookup_request,
  output logic [34:0]         lookup_address,
  output logic [4:0]          lookup_entries,
  input  logic                lookup_accept,
  input  logic                lookup_done,
  input  logic                lookup_retry,
  input  logic [4:0]          lookup_segment,
  input  logic                lookup_ready,
  input  logic                lookup_faulted,
  input  logic [SEGMENTS-1:0] segment_ready,
  input  logic [SEGMENTS-1:0] segment_faulted,
  output logic                release_valid,
  output logic [4:0]          release_segment,

  output logic                port_request,
  output logic [1:0]          port_kind,
  output logic [7:0]          port_address,
  output logic [1:0]          port_mask,
  output logic [7:0]          port_value,
  output logic [16:0]         port_token,
  input  logic                port_grant,

  input  logic                credit_return,
  input  logic                verdict,
  input  logic                verdict_restart,
  input  logic                qhigh,
  output logic                restart_started,

  output logic                record_valid,
  output logic [15:0]         record_row,
  output logic [34:0]         record_base,
  output logic [7:0]          record_piece,
  input  logic                record_taken
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_START = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_END = 3'd3;
  localparam logic [2:0] STATE_VERDICT = 3'd4;

  // row state
  logic [2:0]  state;
  logic [15:0] row;
  logic [8:0]  row_start;
  logic [4:0]  entry;
  logic        row_empty;
  logic        restart_pass;
  logic        row_faulted;
  logic        record_sent;
  logic        qhigh_seen;
  logic [7:0]  nonzero_count;
  logic [2:0]  credits;
  logic        active;
  logic        restartable;
  logic        restart_allowed;

  // nonzero queue
  logic [7:0]  nonzero_value [4];
  logic [11:0] nonzero_length [4];
  logic [34:0] nonzero_address [4];
  logic [2:0]  nonzero_write;
  logic [2:0]  nonzero_lookup;
  logic [2:0]  nonzero_retire;
  logic [8:0]  read_next;
  logic        read_busy;
  logic        read_hold;
  logic        read_wanted;
  logic        read_done;
  logic [63:0] read_beat;

  // piece lookups
  logic        lookup_loaded;
  logic        lookup_busy;
  logic [34:0] lookup_next;
  logic [11:0] lookup_left;
  logic        lookup_wanted;
  logic        lookup_load;
  logic [7:0]  lookup_piece;
  logic        lookup_last_piece;

  // piece lookahead
  logic [4:0]  piece_segment [4];
  logic [2:0]  piece_last_word [4];
  logic [3:0]  piece_odd;
  logic [1:0]  piece_slot [4];
  logic [7:0]  piece_number [4];
  logic [3:0]  piece_last;
  logic [3:0]  piece_ready;
  logic [3:0]  piece_faulted;
  logic [2:0]  piece_write;
  logic [2:0]  piece_read;
  logic [2:0]  piece_count;

  // head piece
  logic [1:0]  head;
  logic        head_present;
  logic        head_ready;
  logic        head_faulted;
  logic [2:0]  word;
  logic        last_word;
  logic        send_data;
  logic        skip_piece;
  logic        piece_done;
  logic        row_consumed;

  assign active = (state == STATE_START) || (state == STATE_RUN);
  assign idle = (state == STATE_IDLE);
  assign restartable = cfg_allow_restart && (nonzero_count <= 8'(RESTART_LIMIT));
  assign restart_allowed = restartable && (qhigh_seen || qhigh);

  // nonzero reads, one at a time
  assign read_wanted = active && !read_done && !read_busy && !read_hold && ((nonzero_write - nonzero_retire) != 3'd4);
  assign read_pointer = read_next;
  assign read_beat = queue_rdata[read_return_odd];

  // one gate per queue entry, which also serves as its load enable
  for (genvar e = 0; e < 4; e++) begin : gen_nonzero
    logic        nonzero_clock;
    logic [7:0]  value;
    logic [11:0] length;
    logic [34:0] address;

    clock_gate u_nonzero_gate (
      .clk       (clk),
      .enable    ((read_return && nonzero_write[1:0] == 2'(e)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (nonzero_clock)
    );

    always_ff @(posedge nonzero_clock) begin
      value <= read_beat[60:53];
      length <= read_beat[52:41];
      address <= read_beat[40:6];
    end

    assign nonzero_value[e] = value;
    assign nonzero_length[e] = length;
    assign nonzero_address[e] = address;
  end

  // piece lookups walk the queued nonzeros
  assign lookup_wanted = active && lookup_loaded && !lookup_busy && (piece_count != 3'd4);
  assign lookup_load = active && !lookup_loaded && ((nonzero_lookup != nonzero_write) || read_return);
  assign lookup_address = lookup_next;
  assign lookup_last_piece = (lookup_left[11:4] == 8'd0);
  assign lookup_entries = lookup_last_piece ? {1'b0, lookup_left[3:0]} + 5'd1 : 5'd16;
  assign piece_count = piece_write - piece_read;

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      piece_segment[piece_write[1:0]] <= lookup_segment;
      piece_last_word[piece_write[1:0]] <= 3'((lookup_entries - 5'd1) >> 1);
      piece_odd[piece_write[1:0]] <= lookup_entries[0];
      piece_slot[piece_write[1:0]] <= nonzero_lookup[1:0];
      piece_number[piece_write[1:0]] <= lookup_piece;
      piece_last[piece_write[1:0]] <= lookup_last_piece;
    end
  end

  // head piece
  assign head = piece_read[1:0];
  assign head_present = (piece_read != piece_write);
  assign last_word = (word == piece_last_word[head]);
  assign send_data = (state == STATE_RUN) && head_present && head_ready && (credits != 3'd0);
  assign skip_piece = (state == STATE_RUN) && head_present && head_faulted && (record_sent || !record_valid);
  assign piece_done = (send_data && port_grant && last_word) || skip_piece;
  assign head_ready = piece_ready[head];
  assign head_faulted = piece_faulted[head];
  assign row_consumed = read_done && !read_busy && (nonzero_retire == nonzero_write);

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
      STATE_END: begin
        port_request = (credits != 3'd0);
        port_kind = FEED_END;
        port_token = {15'd0, row_faulted, restart_allowed};
      end
      default: begin
        port_request = send_data;
      end
    endcase
  end

  assign port_address = {piece_segment[head], word};
  assign port_mask = (last_word && piece_odd[head]) ? 2'b01 : 2'b11;
  assign port_value = nonzero_value[piece_slot[head]];
  assign restart_started = (state == STATE_VERDICT) && verdict && verdict_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row <= '0;
      row_start <= '0;
      entry <= '0;
      row_empty <= 1'b0;
      restart_pass <= 1'b0;
      row_faulted <= 1'b0;
      record_sent <= 1'b0;
      qhigh_seen <= 1'b0;
      nonzero_count <= '0;
      credits <= 3'(FEED_DEPTH);
      read_next <= '0;
      read_busy <= 1'b0;
      read_hold <= 1'b0;
      read_request <= 1'b0;
      read_done <= 1'b0;
      nonzero_write <= '0;
      nonzero_lookup <= '0;
      nonzero_retire <= '0;
      lookup_loaded <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_next <= '0;
      lookup_left <= '0;
      lookup_request <= 1'b0;
      lookup_piece <= '0;
      piece_write <= '0;
      piece_read <= '0;
      piece_ready <= '0;
      piece_faulted <= '0;
      word <= '0;
      finish_valid <= 1'b0;
      finish_entry <= '0;
      release_valid <= 1'b0;
      release_segment <= '0;
      record_valid <= 1'b0;
      record_row <= '0;
      record_base <= '0;
      record_piece <= '0;
    end else begin
      finish_valid <= 1'b0;
      read_hold <= 1'b0;

      // Requests leave flops, a cycle after their conditions, which then hold until the grant.
      read_request <= (read_wanted && !read_grant) || (idle && deal_valid && !deal_empty);
      lookup_request <= (lookup_wanted && !lookup_accept) || (lookup_load && (piece_count != 3'd4));
      release_valid <= piece_done;
      release_segment <= piece_segment[head];
      credits <= credits - {2'b0, port_request && port_grant} + {2'b0, credit_return};
      if (qhigh) begin
        qhigh_seen <= 1'b1;
      end

      // row sequence
      case (state)
        STATE_IDLE: begin
          if (deal_valid) begin
            state <= STATE_START;
            row <= deal_row;
            row_start <= deal_start;
            entry <= deal_entry;
            row_empty <= deal_empty;
            read_next <= deal_start;
            read_done <= deal_empty;
            restart_pass <= 1'b0;
            row_faulted <= 1'b0;
            record_sent <= 1'b0;
            nonzero_count <= '0;
          end
        end
        STATE_START: begin
          if (port_grant) begin
            state <= STATE_RUN;
            qhigh_seen <= qhigh;
          end
        end
        STATE_RUN: begin
          if (row_consumed) begin
            state <= STATE_END;
          end
        end
        STATE_END: begin
          if (port_grant) begin
            if (restart_allowed) begin
              state <= STATE_VERDICT;
            end else begin
              state <= STATE_IDLE;
              finish_valid <= 1'b1;
              finish_entry <= entry;
            end
          end
        end
        default: begin
          if (verdict) begin
            if (verdict_restart) begin
              // the whole row is read again from the A queue
              state <= STATE_START;
              restart_pass <= 1'b1;
              read_next <= row_start;
              read_hold <= 1'b1;
              read_done <= row_empty;
              nonzero_count <= '0;
            end else begin
              state <= STATE_IDLE;
              finish_valid <= 1'b1;
              finish_entry <= entry;
            end
          end
        end
      endcase

      // nonzero reads
      // the pointer moves when the data returns, to keep the arbiter's grant off its adder
      if (read_grant) begin
        read_busy <= 1'b1;
      end
      if (read_return) begin
        read_busy <= 1'b0;
        read_next <= read_next + 9'd1;
        nonzero_write <= nonzero_write + 3'd1;
        if (read_beat[61]) begin
          read_done <= 1'b1;
        end
        if (nonzero_count != 8'hff) begin
          nonzero_count <= nonzero_count + 8'd1;
        end
      end

      // lookups
      if (lookup_load && (nonzero_lookup != nonzero_write)) begin
        lookup_loaded <= 1'b1;
        lookup_next <= nonzero_address[nonzero_lookup[1:0]];
        lookup_left <= nonzero_length[nonzero_lookup[1:0]];
        lookup_piece <= '0;
      end else if (lookup_load) begin
        lookup_loaded <= 1'b1;
        lookup_next <= read_beat[40:6];
        lookup_left <= read_beat[52:41];
        lookup_piece <= '0;
      end
      if (lookup_accept) begin
        lookup_busy <= 1'b1;
      end
      if (lookup_retry) begin
        lookup_busy <= 1'b0;
      end
      if (lookup_done) begin
        lookup_busy <= 1'b0;
        piece_write <= piece_write + 3'd1;
        if (lookup_last_piece) begin
          lookup_loaded <= 1'b0;
          nonzero_lookup <= nonzero_lookup + 3'd1;
        end else begin
          lookup_next <= lookup_next + 35'd2;
          lookup_left[11:4] <= lookup_left[11:4] - 8'd1;
          lookup_piece <= lookup_piece + 8'd1;
        end
      end

      // words of the head piece
      if (send_data && port_grant) begin
        word <= last_word ? 3'd0 : word + 3'd1;
      end
      if (piece_done) begin
        piece_read <= piece_read + 3'd1;
        if (piece_last[head]) begin
          nonzero_retire <= nonzero_retire + 3'd1;
        end
      end

      // The status of each queued piece is one cycle old, which is safe because a segment in use
      // only moves from pending to ready or faulted.
      for (int e = 0; e < 4; e++) begin
        piece_ready[e] <= segment_ready[piece_segment[e]];
        piece_faulted[e] <= segment_faulted[piece_segment[e]];
      end
      if (lookup_done) begin
        piece_ready[piece_write[1:0]] <= lookup_ready;
        piece_faulted[piece_write[1:0]] <= lookup_faulted;
      end

      // faulted piece, first record of the row
      if (skip_piece) begin
        row_faulted <= 1'b1;
        if (!record_sent) begin
          record_sent <= 1'b1;
          record_valid <= 1'b1;
          record_row <= row;
          record_base <= nonzero_address[piece_slot[head]];
          record_piece <= piece_number[head];
        end
      end
      if (record_valid && record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

endmodule
