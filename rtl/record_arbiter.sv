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

  logic       found;
  logic [3:0] index;
  logic [3:0] pointer;
  logic       load;
  logic       record_clock;

  round_robin #(.N(CHAINS)) u_record_pick (
    .request (record_valid),
    .pointer (pointer),
    .found   (found),
    .index   (index)
  );

  assign load = found && (!rec_valid || rec_ready);
  assign rec_kind = RECORD_FAULT;
  assign rec_addr[4:0] = '0;

  always_comb begin
    record_taken = '0;
    if (load) begin
      record_taken[index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      pointer <= '0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (load) begin
        rec_valid <= 1'b1;
        pointer <= index + 4'd1;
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
    rec_row <= record_row[index];
    rec_addr[39:5] <= record_address[index];
  end

endmodule
