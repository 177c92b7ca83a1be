module fold_control
  import rajgir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 a_valid,
  input  logic [1:0]           a_kind,
  input  logic [15:0]          a_col,
  input  logic [31:0]          a_value,
  input  logic                 a_drop,
  input  logic                 a_spill,
  input  logic                 a_flag,
  output logic                 a_take,
  output logic                 hold,
  output logic                 replay_load,
  output logic [15:0]          replay_load_col,
  output logic [31:0]          replay_load_value,

  output logic                 item_valid,
  output logic [15:0]          item_col,
  output logic [31:0]          item_value,
  output logic                 item_mark,
  output logic                 pass_end,
  input  logic                 chain_spill_valid,
  input  logic [15:0]          chain_spill_col,
  input  logic [31:0]          chain_spill_value,
  output logic                 lower_load,
  input  logic [SLOT_BITS-1:0] fold_count,
  input  logic [15:0]          fold_col [SLOTS],
  input  logic [31:0]          fold_sum [SLOTS],

  output logic                 write_request,
  output logic [5:0]           write_addr,
  output logic [15:0]          write_col,
  output logic [31:0]          write_value,
  input  logic                 write_grant,
  output logic                 read_request,
  output logic [5:0]           read_addr,
  input  logic                 read_grant,
  input  logic                 replay_push,
  input  logic [15:0]          replay_col,
  input  logic [31:0]          replay_value,

  output logic                 shadow_ready,
  output logic [SLOT_BITS-1:0] shadow_count,
  output logic [15:0]          shadow_row,
  output logic [1:0]           shadow_status,
  output logic                 shadow_row_last,
  output logic [15:0]          shadow_col [SLOTS],
  output logic [31:0]          shadow_sum [SLOTS],
  input  logic                 shadow_done,

  output logic                 verdict,
  output logic                 restart,
  output logic                 qhigh,
  output logic                 qempty
);

  localparam int QUEUE_BITS = $clog2(QUEUE_WORDS);
  localparam int COUNT_BITS = $clog2(QUEUE_WORDS + 1);
  localparam int SPILL_DEPTH = 2;
  localparam int REPLAY_DEPTH = 4;
  localparam int REPLAY_BITS = $clog2(REPLAY_DEPTH);

  typedef enum logic [1:0] {
    MODE_STREAM,
    MODE_DRAIN,
    MODE_REPLAY
  } mode_t;

  mode_t                 mode;
  logic [15:0]           row;
  logic                  overflowed;
  logic                  faulted;
  logic [COUNT_BITS-1:0] queue_count;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [COUNT_BITS-1:0] loads_left;
  logic [COUNT_BITS-1:0] reads_left;

  // spill fifo towards the spill store
  logic [QUEUE_BITS-1:0] spill_addr  [SPILL_DEPTH];
  logic [15:0]           spill_col   [SPILL_DEPTH];
  logic [31:0]           spill_value [SPILL_DEPTH];
  logic                  spill_write_ptr;
  logic                  spill_read_ptr;
  logic [1:0]            spill_count;
  logic                  spill_space;

  // replay fifo
  // space is reserved when a read is issued, because returned data cannot be held off
  // entry 0 is the head, so the chain input register loads it without a pointer
  logic [15:0]          replay_fifo_col   [REPLAY_DEPTH];
  logic [31:0]          replay_fifo_value [REPLAY_DEPTH];
  logic [REPLAY_BITS:0] replay_count;
  logic [REPLAY_BITS:0] replay_reserved;

  // item source and pass end
  logic stream;
  logic replaying;
  logic a_data;
  logic a_start;
  logic a_end;
  logic shadow_free;
  logic end_pass;
  logic replay_end;
  logic to_drain;

  assign stream = mode == MODE_STREAM;
  assign replaying = mode == MODE_REPLAY;
  assign a_data = a_valid & (a_kind == FEED_DATA);
  assign a_start = a_valid & (a_kind == FEED_START);
  assign a_end = a_valid & (a_kind == FEED_END);
  assign shadow_free = !shadow_ready;
  assign spill_space = spill_count != 2'(SPILL_DEPTH);

  assign a_take = a_valid & (!a_data | a_drop | spill_space) & (!a_end | shadow_free);
  assign end_pass = a_end & shadow_free;
  assign replay_end = replaying & (loads_left == '0) & !a_valid & shadow_free;
  assign to_drain = !overflowed & (queue_count != '0);

  assign hold = !stream | (end_pass & to_drain);
  assign replay_load = replaying & (loads_left != '0) & (replay_count != '0) & (!a_valid | a_take);
  assign replay_load_col = replay_fifo_col[0];
  assign replay_load_value = replay_fifo_value[0];

  assign item_valid = a_data & !a_drop & spill_space;
  assign item_col = a_col;
  assign item_value = a_value;
  assign item_mark = a_spill;
  assign pass_end = end_pass | replay_end;

  // pass outcome
  logic restart_allowed;
  logic end_fault;
  logic row_fault;
  logic queue_clear;
  logic fold_last;
  logic [1:0] fold_status;

  assign restart_allowed = a_col[0];
  assign end_fault = faulted | a_col[1];
  assign row_fault = end_pass ? end_fault : faulted;
  assign queue_clear = end_pass & overflowed;
  assign lower_load = queue_clear & restart_allowed;

  always_comb begin
    if (end_pass) begin
      fold_last = overflowed ? !restart_allowed : (queue_count == '0);
    end else begin
      fold_last = queue_count == '0;
    end
    if (!fold_last) begin
      fold_status = STATUS_OK;
    end else if (row_fault) begin
      fold_status = STATUS_FAULT;
    end else if (end_pass & overflowed) begin
      fold_status = STATUS_OVERFLOW;
    end else begin
      fold_status = STATUS_OK;
    end
  end

  // spill queue
  logic discard;
  logic enqueue;

  assign discard = chain_spill_valid & (queue_count == COUNT_BITS'(QUEUE_WORDS));
  assign enqueue = chain_spill_valid & !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (queue_clear) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      case ({enqueue, read_grant})
        2'b10:   queue_count <= queue_count + 1'b1;
        2'b01:   queue_count <= queue_count - 1'b1;
        default: queue_count <= queue_count;
      endcase
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (read_grant) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      spill_addr[spill_write_ptr] <= queue_tail;
      spill_col[spill_write_ptr] <= chain_spill_col;
      spill_value[spill_write_ptr] <= chain_spill_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_write_ptr <= 1'b0;
      spill_read_ptr <= 1'b0;
      spill_count <= '0;
    end else begin
      if (enqueue) begin
        spill_write_ptr <= !spill_write_ptr;
      end
      if (write_grant) begin
        spill_read_ptr <= !spill_read_ptr;
      end
      spill_count <= spill_count + 2'(enqueue) - 2'(write_grant);
    end
  end

  assign write_request = spill_count != '0;
  assign write_addr = spill_addr[spill_read_ptr];
  assign write_col = spill_col[spill_read_ptr];
  assign write_value = spill_value[spill_read_ptr];

  // replay reads
  assign read_request = replaying & (reads_left != '0) & (replay_reserved != (REPLAY_BITS+1)'(REPLAY_DEPTH));
  assign read_addr = queue_head;

  logic [REPLAY_BITS-1:0] replay_slot;

  assign replay_slot = REPLAY_BITS'(replay_count - (REPLAY_BITS+1)'(replay_load));

  always_ff @(posedge clk) begin
    if (replay_load) begin
      for (int i = 0; i < REPLAY_DEPTH - 1; i++) begin
        replay_fifo_col[i] <= replay_fifo_col[i+1];
        replay_fifo_value[i] <= replay_fifo_value[i+1];
      end
    end
    if (replay_push) begin
      replay_fifo_col[replay_slot] <= replay_col;
      replay_fifo_value[replay_slot] <= replay_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
      replay_reserved <= '0;
    end else begin
      replay_count <= replay_count + (REPLAY_BITS+1)'(replay_push) - (REPLAY_BITS+1)'(replay_load);
      replay_reserved <= replay_reserved + (REPLAY_BITS+1)'(read_grant) - (REPLAY_BITS+1)'(replay_load);
    end
  end

  // pass sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_STREAM;
      loads_left <= '0;
      reads_left <= '0;
    end else begin
      case (mode)
        MODE_STREAM: begin
          if (end_pass & to_drain) begin
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (spill_count == '0) begin
            mode <= MODE_REPLAY;
            loads_left <= queue_count;
            reads_left <= queue_count;
          end
        end
        MODE_REPLAY: begin
          if (replay_end) begin
            mode <= (queue_count == '0) ? MODE_STREAM : MODE_DRAIN;
          end
          if (replay_load) begin
            loads_left <= loads_left - 1'b1;
          end
          if (read_grant) begin
            reads_left <= reads_left - 1'b1;
          end
        end
        default: begin
          mode <= MODE_STREAM;
        end
      endcase
    end
  end

  // row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      overflowed <= 1'b0;
      faulted <= 1'b0;
    end else begin
      if (stream & a_start) begin
        row <= a_col;
        overflowed <= 1'b0;
        if (!a_flag) begin
          faulted <= 1'b0;
        end
      end else if (end_pass) begin
        overflowed <= 1'b0;
        faulted <= end_fault;
      end else if (discard) begin
        overflowed <= 1'b1;
      end
    end
  end

  // shadow buffer
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (pass_end | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      shadow_col[i] <= fold_col[i];
      shadow_sum[i] <= fold_sum[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_ready <= 1'b0;
      shadow_count <= '0;
      shadow_row <= '0;
      shadow_status <= STATUS_OK;
      shadow_row_last <= 1'b0;
    end else if (pass_end) begin
      shadow_ready <= 1'b1;
      shadow_count <= fold_count;
      shadow_row <= row;
      shadow_status <= fold_status;
      shadow_row_last <= fold_last;
    end else if (shadow_done) begin
      shadow_ready <= 1'b0;
    end
  end

  // engine status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict <= 1'b0;
      restart <= 1'b0;
      qhigh <= 1'b0;
      qempty <= 1'b1;
    end else begin
      verdict <= end_pass & restart_allowed;
      restart <= end_pass & restart_allowed & overflowed;
      qhigh <= queue_count >= COUNT_BITS'(QHIGH);
      qempty <= queue_count == '0;
    end
  end

`ifndef SYNTHESIS
  // the checks start at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // the checks fail only on a known false, so the unknown state before the first reset passes
  // a replayed item frees its word before it can spill, so a replay pass never fills the queue
  replay_never_full: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(discard && !stream)) !== 1'b0);

  tokens_only_in_stream: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(a_valid && !a_data && !stream)) !== 1'b0);

  replay_space_reserved: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(replay_push && (replay_count == (REPLAY_BITS+1)'(REPLAY_DEPTH)))) !== 1'b0);

  shadow_done_when_ready: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(shadow_done && !shadow_ready)) !== 1'b0);
`endif

endmodule
