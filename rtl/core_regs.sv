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
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_cmd_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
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

  // events and records are registered on arrival, since they come from across the engine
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
      stream_error_event <= ev_stream_error;
      matrix_done_event <= ev_matrix_done;
      restart_events <= ev_restarts;
      row_done_event <= ev_row_done;
      cbeat_event <= ev_cbeat;
      fault_row_event <= ev_fault_row;
      overflow_row_event <= ev_overflow_row;
      fault_record_valid <= rec_valid;
      overflow_record_valid <= rec2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      fault_record_kind <= rec_kind;
      fault_record_row <= rec_row;
      fault_record_addr <= rec_addr;
    end
    if (rec2_valid) begin
      overflow_record_row <= rec2_row;
    end
  end

  // event counters
  logic [31:0] rows;
  logic [31:0] cbeats;
  logic [31:0] stream_errors;
  logic [31:0] fault_rows;
  logic [31:0] overflow_rows;
  logic [31:0] restarts;
  logic [31:0] matrices;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= '0;
      cbeats <= '0;
      stream_errors <= '0;
      fault_rows <= '0;
      overflow_rows <= '0;
      restarts <= '0;
      matrices <= '0;
    end else begin
      rows <= rows + 32'(row_done_event);
      cbeats <= cbeats + 32'(cbeat_event);
      stream_errors <= stream_errors + 32'(stream_error_event);
      fault_rows <= fault_rows + 32'(fault_row_event);
      overflow_rows <= overflow_rows + 32'(overflow_row_event);
      restarts <= restarts + 32'(restart_events);
      matrices <= matrices + 32'(matrix_done_event);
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

  assign rec_ready = 1'b1;
  assign rec2_ready = 1'b1;

  assign fault_fits = record_count < 4'(RECORDS);
  assign overflow_fits = record_count + 4'(fault_push) < 4'(RECORDS);
  assign fault_push = fault_record_valid && fault_fits;
  assign overflow_push = overflow_record_valid && overflow_fits;
  assign overflow_slot = record_tail + 3'(fault_push);
  assign lost_now = 2'(fault_record_valid && !fault_fits) + 2'(overflow_record_valid && !overflow_fits);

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
      if (records_lost > 16'hffff - 16'(lost_now)) begin
        records_lost <= 16'hffff;
      end else begin
        records_lost <= records_lost + 16'(lost_now);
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_rows <= '0;
      snap_cbeats <= '0;
      snap_stream_errors <= '0;
      snap_fault_rows <= '0;
      snap_overflow_rows <= '0;
      snap_restarts <= '0;
      snap_matrices <= '0;
      snap_records_held <= '0;
      snap_records_lost <= '0;
      snap_record_valid <= 1'b0;
      snap_record_kind <= '0;
      snap_record_row <= '0;
      snap_record_addr <= '0;
    end else if (cmd_busy && !cmd_ack && cmd_snapshot) begin
      snap_rows <= rows;
      snap_cbeats <= cbeats;
      snap_stream_errors <= stream_errors;
      snap_fault_rows <= fault_rows;
      snap_overflow_rows <= overflow_rows;
      snap_restarts <= restarts;
      snap_matrices <= matrices;
      snap_records_held <= record_count;
      snap_records_lost <= records_lost;
      snap_record_valid <= record_count != '0;
      snap_record_kind <= record_count != '0 ? record_kind[record_head] : 2'd0;
      snap_record_row <= record_count != '0 ? record_row[record_head] : 16'd0;
      snap_record_addr <= record_count != '0 ? record_addr[record_head] : 40'd0;
    end
  end

endmodule
