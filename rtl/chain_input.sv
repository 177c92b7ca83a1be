module chain_input
  import rajgir_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_mask,
  input  logic [7:0]  in_value,
  input  logic [47:0] in_data,
  output logic        credit,

  output logic        advance,
  output logic        map_valid,
  output logic [15:0] map_col,
  output logic        map_start,
  output logic        map_restart,
  output logic        start_ahead,
  input  logic        drop_mark,
  input  logic        spill_mark,

  output logic        item_valid,
  output logic [1:0]  item_kind,
  output logic [15:0] item_col,
  output logic [31:0] item_value,
  output logic        item_drop,
  output logic        item_spill,
  output logic        item_flag,
  input  logic        take,
  input  logic        hold,
  input  logic        replay_load,
  input  logic [15:0] replay_col,
  input  logic [31:0] replay_value
);

  localparam int STORE_DEPTH = FEED_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(FEED_DEPTH + 1);

  // word fifo
  // the head word has its own register, so the serializer reads no pointer
  logic [1:0]             store_kind  [STORE_DEPTH];
  logic [1:0]             store_mask  [STORE_DEPTH];
  logic [7:0]             store_value [STORE_DEPTH];
  logic [47:0]            store_data  [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] write_ptr;
  logic [STORE_DEPTH-1:0] read_ptr;
  logic [COUNT_BITS-1:0]  store_count;

  logic [1:0]  store_head_kind;
  logic [1:0]  store_head_mask;
  logic [7:0]  store_head_value;
  logic [47:0] store_head_data;

  logic        head_valid;
  logic [1:0]  head_kind;
  logic [1:0]  head_mask;
  logic [7:0]  head_value;
  logic [47:0] head_data;
  logic        second;
  logic        pop;
  logic        close;
  logic        head_load;
  logic        from_store;
  logic        bypass;
  logic        store_write;
  logic [1:0]  load_mask;

  always_comb begin
    store_head_kind = '0;
    store_head_mask = '0;
    store_head_value = '0;
    store_head_data = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head_kind = store_head_kind | (store_kind[i] & {2{read_ptr[i]}});
      store_head_mask = store_head_mask | (store_mask[i] & {2{read_ptr[i]}});
      store_head_value = store_head_value | (store_value[i] & {8{read_ptr[i]}});
      store_head_data = store_head_data | (store_data[i] & {48{read_ptr[i]}});
    end
  end

  assign head_load = !head_valid | pop;
  assign from_store = head_load & (store_count != '0);
  assign bypass = head_load & (store_count == '0) & in_valid;
  assign store_write = in_valid & !bypass;
  assign load_mask = from_store ? store_head_mask : in_mask;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (store_write & write_ptr[i]) begin
        store_kind[i] <= in_kind;
        store_mask[i] <= in_mask;
        store_value[i] <= in_value;
        store_data[i] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= STORE_DEPTH'(1);
      read_ptr <= STORE_DEPTH'(1);
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_ptr <= {write_ptr[STORE_DEPTH-2:0], write_ptr[STORE_DEPTH-1]};
      end
      if (from_store) begin
        read_ptr <= {read_ptr[STORE_DEPTH-2:0], read_ptr[STORE_DEPTH-1]};
      end
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(from_store);
    end
  end

  // after its entries, a DATA word that closes its row stays in the head register as an END word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_kind <= FEED_DATA;
      head_mask <= '0;
      credit <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= from_store | bypass;
        head_kind <= from_store ? store_head_kind : in_kind;
        head_mask <= load_mask;
      end else if (close) begin
        head_mask <= 2'b00;
      end
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_value <= from_store ? store_head_value : in_value;
      head_data <= from_store ? store_head_data : in_data;
    end else if (close) begin
      head_data <= '0;
    end
  end

  // serializer
  logic        head_closing;
  logic        head_data_word;
  logic        head_pair;
  logic        emit_valid;
  logic        emit_second;
  logic [23:0] emit_entry;
  logic        word_done;
  logic        second_next;

  assign head_closing = (head_kind == FEED_END) & (head_mask != 2'b00);
  assign head_data_word = (head_kind == FEED_DATA) | head_closing;
  assign head_pair = head_mask == 2'b11;
  assign emit_entry = emit_second ? head_data[47:24] : head_data[23:0];
  assign emit_valid = head_valid & (!head_data_word | (head_mask != 2'b00));
  assign word_done = !head_data_word | !head_pair | second;
  assign pop = advance & head_valid & word_done & !head_closing;
  assign close = advance & head_valid & word_done & head_closing;
  assign second_next = head_valid & head_data_word & head_pair & !second;

  // the entry select is kept in its own register, ahead of the partial products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      emit_second <= 1'b0;
    end else begin
      if (advance) begin
        second <= second_next;
      end
      if (head_load) begin
        emit_second <= load_mask == 2'b10;
      end else if (close) begin
        emit_second <= 1'b0;
      end else if (advance) begin
        emit_second <= second_next | (head_mask == 2'b10);
      end
    end
  end

  // booth partial products
  // a negative digit is only inverted here and its carry-in is added in stage 3, to keep this
  // stage short
  logic signed [7:0] a_value;
  logic signed [7:0] b_value;
  logic        [8:0] b_padded;
  logic signed [9:0] partial [4];
  logic        [3:0] negate;

  assign a_value = signed'(head_value);
  assign b_value = signed'(emit_entry[23:16]);
  assign b_padded = {b_value, 1'b0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (b_padded[2*j +: 3])
        3'b001, 3'b010: partial[j] = 10'(a_value);
        3'b011:         partial[j] = 10'(a_value) <<< 1;
        3'b100:         partial[j] = ~(10'(a_value) <<< 1);
        3'b101, 3'b110: partial[j] = ~10'(a_value);
        default:        partial[j] = '0;
      endcase
      negate[j] = b_padded[2*j+2] & !(b_padded[2*j+1] & b_padded[2*j]);
    end
  end

  // stage 2
  logic              s2_valid;
  logic [1:0]        s2_kind;
  logic [15:0]       s2_col;
  logic              s2_flag;
  logic signed [9:0] s2_partial [4];
  logic        [3:0] s2_negate;

  assign map_valid = emit_valid & head_data_word;
  assign map_col = emit_entry[15:0];
  assign map_start = emit_valid & (head_kind == FEED_START);
  assign map_restart = head_data[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_kind <= FEED_DATA;
    end else if (advance) begin
      s2_valid <= emit_valid;
      s2_kind <= head_data_word ? FEED_DATA : head_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_col <= head_data_word ? emit_entry[15:0] : head_data[15:0];
      s2_flag <= head_data_word ? 1'b0 : head_data[16];
      for (int j = 0; j < 4; j++) begin
        s2_partial[j] <= partial[j];
      end
      s2_negate <= negate;
    end
  end

  // stage 3
  logic               s3_valid;
  logic [1:0]         s3_kind;
  logic [15:0]        s3_col;
  logic               s3_flag;
  logic signed [15:0] s3_low;
  logic signed [15:0] s3_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_kind <= FEED_DATA;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_kind <= s2_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_col <= s2_col;
      s3_flag <= s2_flag;
      s3_low <= 16'(s2_partial[0]) + (16'(s2_partial[1]) <<< 2) + 16'({s2_negate[1], 1'b0, s2_negate[0]});
      s3_high <= (16'(s2_partial[2]) <<< 4) + (16'(s2_partial[3]) <<< 6) + 16'({s2_negate[3], 1'b0, s2_negate[2], 4'b0000});
    end
  end

  // stage 4 and chain input register
  // replayed items are loaded into the same register, so the insert stage has a single source
  logic r4_free;

  assign r4_free = !item_valid | take;
  assign advance = r4_free & !hold & !replay_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_kind <= FEED_DATA;
      item_drop <= 1'b0;
      item_spill <= 1'b0;
    end else if (replay_load) begin
      item_valid <= 1'b1;
      item_kind <= FEED_DATA;
      item_drop <= 1'b0;
      item_spill <= 1'b0;
    end else if (advance) begin
      item_valid <= s3_valid;
      item_kind <= s3_kind;
      item_drop <= drop_mark;
      item_spill <= spill_mark;
    end else if (take) begin
      item_valid <= 1'b0;
    end
  end

  logic [15:0] product;

  assign product = s3_low + s3_high;

  always_ff @(posedge clk) begin
    if (replay_load) begin
      item_col <= replay_col;
      item_flag <= 1'b0;
      item_value <= replay_value;
    end else if (advance) begin
      item_col <= s3_col;
      item_flag <= s3_flag;
      item_value <= {{16{product[15]}}, product};
    end
  end

  assign start_ahead = (s2_valid & (s2_kind == FEED_START)) | (s3_valid & (s3_kind == FEED_START)) | (item_valid & (item_kind == FEED_START));

`ifndef SYNTHESIS
  // the checks start at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // read-to-insert latency
  // without a hold, a word reaches the insert stage 4 cycles after the input register with its first
  // entry and 5 cycles after with its second (cycles 5 and 6 counted from the bank read)
  logic direct_word;

  assign direct_word = in_valid & ((in_kind == FEED_DATA) | (in_kind == FEED_END)) & (in_mask == 2'b11) & !head_valid;

  // the checks fail only on a known false, so the unknown state before the first reset passes
  first_entry_latency: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!($past(direct_word, 4) && $past(advance, 3) && $past(advance, 2) && $past(advance, 1))
    || (item_valid && (item_kind == FEED_DATA) && (item_col == $past(in_data[15:0], 4)))) !== 1'b0);

  second_entry_latency: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!($past(direct_word, 5) && $past(advance, 4) && $past(advance, 3) && $past(advance, 2) && $past(advance, 1))
    || (item_valid && (item_kind == FEED_DATA) && (item_col == $past(in_data[39:24], 5)))) !== 1'b0);

  fifo_bound: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(store_write && (store_count == COUNT_BITS'(STORE_DEPTH)) && !from_store)) !== 1'b0);

  entry_select: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!head_valid || (emit_second == (second | (head_mask == 2'b10)))) !== 1'b0);

  replay_into_free_register: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(replay_load && !r4_free)) !== 1'b0);
`endif

endmodule
