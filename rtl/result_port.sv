module result_port
  import rajgir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           fold_ready,
  input  logic [SLOT_BITS-1:0] fold_count [2],
  input  logic [15:0]          fold_row [2],
  input  logic [1:0]           fold_status [2],
  input  logic [1:0]           fold_row_last,
  input  logic [15:0]          fold_col [2][SLOTS],
  input  logic [31:0]          fold_sum [2][SLOTS],
  output logic [1:0]           fold_done,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [15:0]          res_col,
  output logic [31:0]          res_sum,
  output logic [15:0]          res_row,
  output logic [1:0]           res_status,
  output logic                 res_last,
  output logic                 res_row_last,
  output logic                 res_empty
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  // fold selection
  // a fold leaves whole, and the chains take turns between folds
  logic                  locked;
  logic                  lock_chain;
  logic [INDEX_BITS-1:0] lock_index;
  logic                  last_chain;

  logic                  load;
  logic                  chain;
  logic                  start;
  logic                  send;
  logic [INDEX_BITS-1:0] index;
  logic                  empty;
  logic                  final_entry;

  assign load = !res_valid | res_ready;

  always_comb begin
    if (locked) begin
      chain = lock_chain;
    end else if (fold_ready[0] & fold_ready[1]) begin
      chain = !last_chain;
    end else begin
      chain = fold_ready[1];
    end
  end

  assign start = !locked & (|fold_ready);
  assign send = load & (locked | start);
  assign index = locked ? lock_index : '0;
  assign empty = fold_count[chain] == '0;
  assign final_entry = empty | ((SLOT_BITS)'(index) == fold_count[chain] - 1'b1);

  always_comb begin
    fold_done = '0;
    fold_done[chain] = send & final_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_chain <= 1'b0;
      lock_index <= '0;
      last_chain <= 1'b1;
    end else if (send) begin
      locked <= !final_entry;
      lock_chain <= chain;
      lock_index <= index + 1'b1;
      if (start) begin
        last_chain <= chain;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_row <= '0;
      res_status <= STATUS_OK;
      res_last <= 1'b0;
      res_row_last <= 1'b0;
      res_empty <= 1'b0;
    end else if (load) begin
      res_valid <= send;
      if (send) begin
        res_row <= fold_row[chain];
        res_status <= final_entry ? fold_status[chain] : STATUS_OK;
        res_last <= final_entry;
        res_row_last <= fold_row_last[chain];
        res_empty <= empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_col <= empty ? '0 : fold_col[chain][index];
      res_sum <= empty ? '0 : fold_sum[chain][index];
    end
  end

endmodule
