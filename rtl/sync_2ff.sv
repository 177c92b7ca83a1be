module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // no reset, so that both flops flush the live source while their own domain is held in
  // reset, and the first cycle after the release already sees it
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
