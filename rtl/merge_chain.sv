module merge_chain
  import rajgir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 item_valid,
  input  logic [15:0]          item_col,
  input  logic [31:0]          item_value,
  input  logic                 item_mark,
  input  logic                 pass_end,

  output logic                 spill_valid,
  output logic [15:0]          spill_col,
  output logic [31:0]          spill_value,

  output logic                 bound_inf,
  output logic [15:0]          bound_col,

  output logic [SLOT_BITS-1:0] fold_count,
  output logic [15:0]          fold_col [SLOTS],
  output logic [31:0]          fold_sum [SLOTS]
);

  localparam int TAIL = SLOTS - 1;

  logic [SLOTS-1:0]     slot_valid;
  logic [15:0]          slot_col [SLOTS];
  logic [31:0]          slot_sum [SLOTS];
  logic [SLOT_BITS-1:0] slot_count;

  // broadcast compare
  logic [SLOTS-1:0] equal;
  logic [SLOTS-1:0] greater;
  logic [SLOTS-1:0] at_or_after;
  logic             hit;
  logic             active;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      equal[i] = slot_valid[i] & (slot_col[i] == item_col);
      greater[i] = slot_valid[i] & (slot_col[i] > item_col);
      at_or_after[i] = !slot_valid[i] | greater[i];
    end
  end

  assign hit = |equal;
  assign active = item_valid & !item_mark;

  // accumulate, insert or spill
  logic insert;
  logic spill_item;
  logic spill_tail;

  assign insert = active & !hit & at_or_after[TAIL];
  assign spill_item = item_valid & (item_mark | (!hit & !at_or_after[TAIL]));
  assign spill_tail = insert & slot_valid[TAIL];

  // deferred accumulate
  // the operand is read in the hit cycle and the add completes in the next one
  // when the previous item hit the same slot, the operand is forwarded from the add
  logic [SLOTS-1:0] pend_select;
  logic [31:0]      pend_value;
  logic [31:0]      pend_operand;
  logic [32:0]      pend_total;
  logic [31:0]      pend_result;
  logic [31:0]      slot_current [SLOTS];
  logic [31:0]      hit_sum;
  logic             hit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_select <= '0;
    end else begin
      pend_select <= active ? equal : '0;
    end
  end

  always_comb begin
    hit_sum = '0;
    for (int i = 0; i < SLOTS; i++) begin
      hit_sum = hit_sum | (slot_sum[i] & {32{equal[i]}});
    end
  end

  assign hit_pending = |(equal & pend_select);

  always_ff @(posedge clk) begin
    pend_value <= item_value;
    pend_operand <= hit_pending ? pend_result : hit_sum;
  end

  assign pend_total = {pend_operand[31], pend_operand} + {pend_value[31], pend_value};

  always_comb begin
    if (pend_total[32] != pend_total[31]) begin
      pend_result = pend_total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      pend_result = pend_total[31:0];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_current[i] = pend_select[i] ? pend_result : slot_sum[i];
    end
  end

  // slot registers behind their clock gates
  logic [SLOTS-1:0] slot_enable;
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:1] take_previous;
  logic [SLOTS-1:0] take_item;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (i == 0) begin
        take_item[i] = insert & at_or_after[i];
        slot_enable[i] = pend_select[i] | active | !rst_n;
      end else begin
        take_previous[i] = insert & at_or_after[i-1];
        take_item[i] = insert & at_or_after[i] & !at_or_after[i-1];
        slot_enable[i] = pend_select[i] | (active & slot_valid[i-1]) | !rst_n;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [15:0] col_q;
    logic [31:0] sum_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    if (i == 0) begin : g_head
      always_ff @(posedge slot_clk[i]) begin
        if (take_item[i]) begin
          col_q <= item_col;
          sum_q <= item_value;
        end else begin
          sum_q <= slot_current[i];
        end
      end
    end else begin : g_body
      always_ff @(posedge slot_clk[i]) begin
        if (take_previous[i]) begin
          col_q <= slot_col[i-1];
          sum_q <= slot_current[i-1];
        end else if (take_item[i]) begin
          col_q <= item_col;
          sum_q <= item_value;
        end else begin
          sum_q <= slot_current[i];
        end
      end
    end

    assign slot_col[i] = col_q;
    assign slot_sum[i] = sum_q;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_count <= '0;
    end else if (pass_end) begin
      slot_valid <= '0;
      slot_count <= '0;
    end else if (insert) begin
      slot_valid <= {slot_valid[SLOTS-2:0], 1'b1};
      if (!slot_valid[TAIL]) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

  // fold boundary
  logic below_bound;

  assign below_bound = bound_inf | (item_col < bound_col);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_inf <= 1'b1;
      bound_col <= '0;
    end else if (pass_end) begin
      bound_inf <= 1'b1;
    end else if (spill_tail) begin
      bound_inf <= 1'b0;
      bound_col <= slot_col[TAIL];
    end else if (spill_item & below_bound) begin
      bound_inf <= 1'b0;
      bound_col <= item_col;
    end
  end

  // spill and fold outputs
  assign spill_valid = spill_item | spill_tail;
  assign spill_col = spill_tail ? slot_col[TAIL] : item_col;
  assign spill_value = spill_tail ? slot_current[TAIL] : item_value;

  assign fold_count = slot_count;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fold_col[i] = slot_col[i];
      fold_sum[i] = slot_current[i];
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

  // the chain stays sorted and at most one slot matches
  // the checks fail only on a known false, so the unknown state before the first reset passes
  sorted_slots: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!item_valid || ((equal & (equal - 1'b1)) == '0)) !== 1'b0);

  no_item_at_pass_end: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (!(pass_end && item_valid)) !== 1'b0);
`endif

endmodule
