module spill_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  write_request,
  input  logic [5:0]  write_addr [2],
  input  logic [15:0] write_col [2],
  input  logic [31:0] write_value [2],
  output logic [1:0]  write_grant,
  input  logic [1:0]  read_request,
  input  logic [5:0]  read_addr [2],
  output logic [1:0]  read_grant,

  output logic        spill_valid,
  input  logic        spill_ready,
  output logic        spill_write,
  output logic [6:0]  spill_addr,
  output logic [63:0] spill_data,

  input  logic        replay_valid,
  input  logic        replay_chain,
  input  logic [63:0] replay_data,
  output logic [1:0]  replay_push,
  output logic [15:0] replay_col,
  output logic [31:0] replay_value
);

  // round robin between chains
  // within a chain a write goes ahead of a read
  logic [1:0] request;
  logic       load;
  logic       last_chain;
  logic       chain;
  logic       any_request;
  logic       grant_write;

  assign request = write_request | read_request;
  assign load = !spill_valid | spill_ready;
  assign any_request = |request;

  always_comb begin
    if (request[0] & request[1]) begin
      chain = !last_chain;
    end else begin
      chain = request[1];
    end
  end

  assign grant_write = write_request[chain];

  always_comb begin
    write_grant = '0;
    read_grant = '0;
    if (load & any_request) begin
      write_grant[chain] = grant_write;
      read_grant[chain] = !grant_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_write <= 1'b0;
      spill_addr <= '0;
      last_chain <= 1'b1;
    end else if (load) begin
      spill_valid <= any_request;
      if (any_request) begin
        spill_write <= grant_write;
        spill_addr <= {chain, grant_write ? write_addr[chain] : read_addr[chain]};
        last_chain <= chain;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & any_request) begin
      spill_data <= {16'h0000, write_value[chain], write_col[chain]};
    end
  end

  // replay data register
  logic        replay_valid_q;
  logic        replay_chain_q;
  logic [47:0] replay_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= replay_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_chain_q <= replay_chain;
    replay_data_q <= replay_data[47:0];
  end

  assign replay_push[0] = replay_valid_q & !replay_chain_q;
  assign replay_push[1] = replay_valid_q & replay_chain_q;
  assign replay_col = replay_data_q[15:0];
  assign replay_value = replay_data_q[47:16];

endmodule
