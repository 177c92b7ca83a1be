module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latch;

endmodule
