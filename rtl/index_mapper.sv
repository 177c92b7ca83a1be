module index_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        map_valid,
  input  logic [15:0] map_col,
  input  logic        map_start,
  input  logic        map_restart,
  input  logic        start_ahead,

  input  logic        bound_inf,
  input  logic [15:0] bound_col,
  input  logic        lower_load,

  output logic        drop_mark,
  output logic        spill_mark
);

  // lower bound of a restart pass
  logic        restart_pass;
  logic [15:0] lower_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pass <= 1'b0;
    end else if (advance & map_start) begin
      restart_pass <= map_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_col <= '0;
    end else if (lower_load) begin
      lower_col <= bound_col;
    end
  end

  // first step
  logic step_valid;
  logic step_bound_on;
  logic step_bound_high_gt;
  logic step_bound_high_eq;
  logic step_bound_low_ge;
  logic step_lower_on;
  logic step_lower_high_lt;
  logic step_lower_high_eq;
  logic step_lower_low_lt;

  // a START token ahead of the item means the boundary still belongs to an older pass, so no spill
  // mark is given
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_bound_on <= 1'b0;
      step_lower_on <= 1'b0;
    end else if (advance) begin
      step_valid <= map_valid;
      step_bound_on <= !bound_inf & !start_ahead;
      step_lower_on <= restart_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      step_bound_high_gt <= map_col[15:8] > bound_col[15:8];
      step_bound_high_eq <= map_col[15:8] == bound_col[15:8];
      step_bound_low_ge <= map_col[7:0] >= bound_col[7:0];
      step_lower_high_lt <= map_col[15:8] < lower_col[15:8];
      step_lower_high_eq <= map_col[15:8] == lower_col[15:8];
      step_lower_low_lt <= map_col[7:0] < lower_col[7:0];
    end
  end

  // second step
  logic below_lower;
  logic above_bound;

  assign below_lower = step_lower_on & (step_lower_high_lt | (step_lower_high_eq & step_lower_low_lt));
  assign above_bound = step_bound_on & (step_bound_high_gt | (step_bound_high_eq & step_bound_low_ge));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_mark <= 1'b0;
      spill_mark <= 1'b0;
    end else if (advance) begin
      drop_mark <= step_valid & below_lower;
      spill_mark <= step_valid & above_bound & !below_lower;
    end
  end

endmodule
