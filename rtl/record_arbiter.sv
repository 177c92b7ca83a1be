module record_arbiter
  import rajgir_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [CHAINS-1:0] record_valid,
  input  logic [15:0]       record_row [CHAINS],
  input  logic [34:0]       record_base [CHAINS],
  input  logic [7:0]        record_piece [CHAINS],
  output logic [CHAINS-1:0] record_taken,

  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [1:0]        rec_kind,
  output logic [15:0]       rec_row,
  output logic [39:0]       rec_addr
);

  logic        found;
  logic [3:0]  index;
  logic [3:0]  pointer;
  logic        load;
  logic        staged_valid;
  logic [15:0] staged_row;
  logic [34:0] staged_base;
  logic [7:0]  staged_piece;
  logic        move;

  round_robin #(.N(CHAINS)) u_record_pick (
    .request (record_valid),
    .pointer (pointer),
    .found   (found),
    .index   (index)
  );

  // a staging register ahead of the piece address add
  assign move = staged_valid && (!rec_valid || rec_ready);
  assign load = found && (!staged_valid || move);
  assign rec_kind = RECORD_FAULT;

  always_comb begin
    record_taken = '0;
    if (load) begin
      record_taken[index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_row <= '0;
      staged_base <= '0;
      staged_piece <= '0;
      rec_valid <= 1'b0;
      rec_row <= '0;
      rec_addr <= '0;
      pointer <= '0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (move) begin
        staged_valid <= 1'b0;
        rec_valid <= 1'b1;
        rec_row <= staged_row;
        rec_addr <= {staged_base + {26'd0, staged_piece, 1'b0}, 5'd0};
      end
      if (load) begin
        staged_valid <= 1'b1;
        staged_row <= record_row[index];
        staged_base <= record_base[index];
        staged_piece <= record_piece[index];
        pointer <= index + 4'd1;
      end
    end
  end

endmodule
