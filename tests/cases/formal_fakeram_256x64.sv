module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // A read returns any value, so a proof holds for every content of the memory.
  (* anyseq *) wire [63:0] any_word;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_word;
    end
  end

endmodule
