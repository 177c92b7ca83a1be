module round_robin #(
  parameter int N = 16,
  parameter int W = $clog2(N)
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] pointer,
  output logic         found,
  output logic [W-1:0] index
);

  logic [N-1:0] upper;
  logic         upper_found;
  logic [W-1:0] upper_index;
  logic [W-1:0] lower_index;

  // first request at or after the pointer, else the first one
  always_comb begin
    for (int i = 0; i < N; i++) begin
      upper[i] = request[i] && (W'(i) >= pointer);
    end
    upper_found = |upper;
    upper_index = '0;
    lower_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_index = W'(i);
      end
      if (request[i]) begin
        lower_index = W'(i);
      end
    end
    found = |request;
    index = upper_found ? upper_index : lower_index;
  end

endmodule
