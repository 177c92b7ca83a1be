module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_ack_enable,
  input  logic        cfg_ack_allow_restart,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_allow_restart,
  input  logic        cfg_refresh,

  input  logic        cmd_req,
  input  logic        cmd_snapshot,
  input  logic        cmd_pop,
  output logic        cmd_ack,

  input  logic        ev_stream_error,
  input  logic        ev_matrix_done,
  input  logic [4:0]  ev_restarts,
  input  logic        ev_row_done,
  input  logic        ev_cbeat,
  input  logic        ev_fault_row,
  input  logic        ev_overflow_row,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [1:0]  rec_kind,
  input  logic [15:0] rec_row,
  input  logic [39:0] rec_addr,
  input  logic        rec2_valid,
  output logic        rec2_ready,
  input  logic [15:0] rec2_row,

  output logic [31:0] snap_rows,
  output logic [31:0] snap_cbeats,
  output logic [31:0] snap_stream_errors,
  output logic [31:0] snap_fault_rows,
  output logic [31:0] snap_overflow_rows,
  output logic [31:0] snap_restarts,
  output logic [31:0] snap_matrices,
  output logic [3:0]  snap_records_held,
  output logic [15:0] snap_records_lost,
  output logic        snap_record_valid,
  output logic [1:0]  snap_record_kind,
  output logic [15:0] snap_record_row,
  output logic [39:0] snap_record_addr
);

  localparam int RECORDS = 8;

  logic cfg_ack_sync;
  logic cmd_req_sync;

  sync_2ff #(.WIDTH(1)) u_cfg_ack_sync (
    .clk   (clk),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_cmd_req_sync (
    .clk   (clk),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  // configuration copy, requested at reset release and after each matrix
  logic cfg_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wanted <= 1'b1;
      cfg_req <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_allow_restart <= 1'b0;
    end else begin
      if (cfg_wanted && !cfg_req && !cfg_ack_sync) begin
        cfg_req <= 1'b1;
      end

      // the acknowledge qualifies the data, which stays stable while it is high.
      // A copy with ENABLE clear is requested again, so that a later write of ENABLE is seen.
      if (cfg_req && cfg_ack_sync) begin
        cfg_req <= 1'b0;
        cfg_wanted <= !cfg_ack_enable;
        cfg_valid <= cfg_ack_enable;
        cfg_enable <= cfg_ack_enable;
        cfg_allow_restart <= cfg_ack_allow_restart;
      end

      if (cfg_refresh) begin
        cfg_wanted <= 1'b1;
        cfg_valid <= 1'b0;
      end
    end
  end

  // The feeder's events and records cross the engine, so they are registered twice on
  // arrival. Those of the collector are registered once.
  logic        stream_error_arrival;
  logic        matrix_done_arrival;
  logic [4:0]  restart_arrival;
  logic        fault_arrival_valid;
  logic [1:0]  fault_arrival_kind;
  logic [15:0] fault_arrival_row;
  logic [39:0] fault_arrival_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error_arrival <= 1'b0;
      matrix_done_arrival <= 1'b0;
      restart_arrival <= '0;
      fault_arrival_valid <= 1'b0;
    end else begin
      stream_error_arrival <= ev_stream_error;
      matrix_done_arrival <= ev_matrix_done;
      restart_arrival <= ev_restarts;
      fault_arrival_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    fault_arrival_kind <= rec_kind;
    fault_arrival_row <= rec_row;
    fault_arrival_addr <= rec_addr;
  end

  logic        stream_error_event;
  logic        matrix_done_event;
  logic [4:0]  restart_events;
  logic        row_done_event;
  logic        cbeat_event;
  logic        fault_row_event;
  logic        overflow_row_event;
  logic        fault_record_valid;
  logic [1:0]  fault_record_kind;
  logic [15:0] fault_record_row;
  logic [39:0] fault_record_addr;
  logic        overflow_record_valid;
  logic [15:0] overflow_record_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error_event <= 1'b0;
      matrix_done_event <= 1'b0;
      restart_events <= '0;
      row_done_event <= 1'b0;
      cbeat_event <= 1'b0;
      fault_row_event <= 1'b0;
      overflow_row_event <= 1'b0;
      fault_record_valid <= 1'b0;
      overflow_record_valid <= 1'b0;
    end else begin
      stream_error_event <= stream_error_arrival;
      matrix_done_event <= matrix_done_arrival;
      restart_events <= restart_arrival;
      row_done_event <= ev_row_done;
      cbeat_event <= ev_cbeat;
      fault_row_event <= ev_fault_row;
      overflow_row_event <= ev_overflow_row;
      fault_record_valid <= fault_arrival_valid;
      overflow_record_valid <= rec2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_arrival_valid) begin
      fault_record_kind <= fault_arrival_kind;
      fault_record_row <= fault_arrival_row;
      fault_record_addr <= fault_arrival_addr;
    end
    if (rec2_valid) begin
      overflow_record_row <= rec2_row;
    end
  end

  // Event counters. The upper half of each takes the carry of the lower half a cycle
  // later, which keeps the add short, and a snapshot adds a carry still pending.
  localparam int COUNTERS = 7;
  localparam int ROWS = 0;
  localparam int CBEATS = 1;
  localparam int STREAM_ERRORS = 2;
  localparam int FAULT_ROWS = 3;
  localparam int OVERFLOW_ROWS = 4;
  localparam int RESTARTS = 5;
  localparam int MATRICES = 6;

  logic [4:0]  count_step [COUNTERS];
  logic [15:0] count_low [COUNTERS];
  logic [15:0] count_high [COUNTERS];
  logic        count_carry [COUNTERS];
  logic [16:0] low_sum [COUNTERS];
  logic [31:0] count_value [COUNTERS];

  assign count_step[ROWS] = 5'(row_done_event);
  assign count_step[CBEATS] = 5'(cbeat_event);
  assign count_step[STREAM_ERRORS] = 5'(stream_error_event);
  assign count_step[FAULT_ROWS] = 5'(fault_row_event);
  assign count_step[OVERFLOW_ROWS] = 5'(overflow_row_event);
  assign count_step[RESTARTS] = restart_events;
  assign count_step[MATRICES] = 5'(matrix_done_event);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign low_sum[c] = {1'b0, count_low[c]} + 17'(count_step[c]);
    assign count_value[c] = {count_high[c] + 16'(count_carry[c]), count_low[c]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[c] <= '0;
        count_high[c] <= '0;
        count_carry[c] <= 1'b0;
      end else begin
        count_low[c] <= low_sum[c][15:0];
        count_carry[c] <= low_sum[c][16];
        count_high[c] <= count_high[c] + 16'(count_carry[c]);
      end
    end
  end

  // error record queue, taking both sources in one cycle, feeder first
  logic [1:0]  record_kind [RECORDS];
  logic [15:0] record_row [RECORDS];
  logic [39:0] record_addr [RECORDS];
  logic [2:0]  record_head;
  logic [2:0]  record_tail;
  logic [3:0]  record_count;
  logic [15:0] records_lost;
  logic        fault_fits;
  logic        overflow_fits;
  logic        fault_push;
  logic        overflow_push;
  logic        record_pop;
  logic [2:0]  overflow_slot;
  logic [1:0]  lost_now;
  logic [16:0] lost_sum;

  assign rec_ready = 1'b1;
  assign rec2_ready = 1'b1;

  assign fault_fits = record_count < 4'(RECORDS);
  assign overflow_fits = record_count + 4'(fault_push) < 4'(RECORDS);
  assign fault_push = fault_record_valid && fault_fits;
  assign overflow_push = overflow_record_valid && overflow_fits;
  assign overflow_slot = record_tail + 3'(fault_push);
  assign lost_now = 2'(fault_record_valid && !fault_fits) + 2'(overflow_record_valid && !overflow_fits);
  assign lost_sum = {1'b0, records_lost} + 17'(lost_now);

  always_ff @(posedge clk) begin
    if (fault_push) begin
      record_kind[record_tail] <= fault_record_kind;
      record_row[record_tail] <= fault_record_row;
      record_addr[record_tail] <= fault_record_addr;
    end
    if (overflow_push) begin
      record_kind[overflow_slot] <= rajgir_pkg::RECORD_OVERFLOW;
      record_row[overflow_slot] <= overflow_record_row;
      record_addr[overflow_slot] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      records_lost <= '0;
    end else begin
      record_tail <= record_tail + 3'(fault_push) + 3'(overflow_push);
      record_count <= record_count + 4'(fault_push) + 4'(overflow_push) - 4'(record_pop);
      if (record_pop) begin
        record_head <= record_head + 3'd1;
      end

      // the lost count saturates rather than wrapping back to a small value
      if (lost_sum[16]) begin
        records_lost <= 16'hffff;
      end else begin
        records_lost <= lost_sum[15:0];
      end
    end
  end

  // command: pop first, then snapshot, then acknowledge
  logic cmd_busy;

  assign record_pop = cmd_req_sync && !cmd_busy && !cmd_ack && cmd_pop && record_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
      cmd_ack <= 1'b0;
    end else if (cmd_req_sync && !cmd_busy && !cmd_ack) begin
      cmd_busy <= 1'b1;
    end else if (cmd_busy && !cmd_ack) begin
      cmd_ack <= 1'b1;
    end else if (cmd_ack && !cmd_req_sync) begin
      cmd_ack <= 1'b0;
      cmd_busy <= 1'b0;
    end
  end

  // The snapshot has no reset and loads only in the SNAPSHOT handshake, because pclk reads it
  // without a synchronizer. The APB side reads 0 in its place until a snapshot is taken.
  always_ff @(posedge clk) begin
    if (cmd_busy && !cmd_ack && cmd_snapshot) begin
      snap_rows <= count_value[ROWS];
      snap_cbeats <= count_value[CBEATS];
      snap_stream_errors <= count_value[STREAM_ERRORS];
      snap_fault_rows <= count_value[FAULT_ROWS];
      snap_overflow_rows <= count_value[OVERFLOW_ROWS];
      snap_restarts <= count_value[RESTARTS];
      snap_matrices <= count_value[MATRICES];
      snap_records_held <= record_count;
      snap_records_lost <= records_lost;
      snap_record_valid <= record_count != '0;
      snap_record_kind <= record_count != '0 ? record_kind[record_head] : 2'd0;
      snap_record_row <= record_count != '0 ? record_row[record_head] : 16'd0;
      snap_record_addr <= record_count != '0 ? record_addr[record_head] : 40'd0;
    end
  end

endmodule
