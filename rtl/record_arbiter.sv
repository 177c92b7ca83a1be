module record_arbiter
  import rajgir_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [CHAINS-1:0] record_valid,
  input  logic [15:0]       record_row [CHAINS],
  input  logic [34:0]       record_address [CHAINS],
  output logic [CHAINS-1:0] record_taken,

  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [1:0]        rec_kind,
  output logic [15:0]       rec_row,
  output logic [39:0]       rec_addr
);

  logic              found;
  logic [3:0]        index;
  logic [3:0]        pointer;
  logic              load;
  logic              record_clock;
  logic              gather_clock;
  logic [CHAINS-1:0] valid_q;
  logic [CHAINS-1:0] taken_next;
  logic [CHAINS-1:0] taken_late;
  logic              busy;
  logic              gathered;
  logic [3:0]        pick_index;
  logic [15:0]       half_row [2];
  logic [34:0]       half_address [2];

  // The valids are registered beside the arbiter and record_taken leaves a flop, so that the
  // feeders' long wires end in registers. A taken record stays visible for two more cycles,
  // until the feeder's clear arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      record_taken <= '0;
      taken_late <= '0;
    end else begin
      valid_q <= record_valid;
      record_taken <= taken_next;
      taken_late <= record_taken;
    end
  end

  round_robin #(.N(CHAINS)) u_record_pick (
    .request (valid_q & ~record_taken & ~taken_late),
    .pointer (pointer),
    .found   (found),
    .index   (index)
  );

  // A record is chosen, then gathered from its half of the feeder row, then loaded, so that
  // neither the arbitration nor the record wires run through the whole multiplexer in one
  // cycle. The feeder holds the row and address until its record is taken, and records are
  // rare, so one every three cycles is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      gathered <= 1'b0;
      pick_index <= '0;
      pointer <= '0;
    end else begin
      if (!busy && found) begin
        busy <= 1'b1;
        pick_index <= index;
      end
      if (busy && !gathered) begin
        gathered <= 1'b1;
      end
      if (load) begin
        busy <= 1'b0;
        gathered <= 1'b0;
        pointer <= pick_index + 4'd1;
      end
    end
  end

  clock_gate u_gather_gate (
    .clk       (clk),
    .enable    ((busy && !gathered) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    for (int h = 0; h < 2; h++) begin
      half_row[h] <= record_row[h * (CHAINS / 2) + int'(pick_index[2:0])];
      half_address[h] <= record_address[h * (CHAINS / 2) + int'(pick_index[2:0])];
    end
  end

  assign load = gathered && (!rec_valid || rec_ready);
  assign rec_kind = RECORD_FAULT;
  assign rec_addr[4:0] = '0;

  always_comb begin
    taken_next = '0;
    if (load) begin
      taken_next[pick_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (load) begin
        rec_valid <= 1'b1;
      end
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    rec_row <= half_row[pick_index[3]];
    rec_addr[39:5] <= half_address[pick_index[3]];
  end

endmodule
