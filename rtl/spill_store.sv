module spill_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spill_valid [2],
  output logic        spill_ready [2],
  input  logic        spill_write [2],
  input  logic [6:0]  spill_addr [2],
  input  logic [63:0] spill_data [2],

  output logic        replay_valid [2],
  output logic        replay_chain [2],
  output logic [63:0] replay_data [2],

  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  // request queues, two words per tile port
  logic        queue_write [2][2];
  logic [6:0]  queue_addr [2][2];
  logic [63:0] queue_data [2][2];
  logic [1:0]  queue_count [2];
  logic        queue_head [2];
  logic        queue_tail [2];
  logic        pop [2];
  logic        push [2];

  // arbitration
  logic        last_port;
  logic        grant_valid;
  logic        grant_port;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign spill_ready[p] = queue_count[p] != 2'd2;
    assign push[p] = spill_valid[p] && spill_ready[p];

    always_ff @(posedge clk) begin
      if (push[p]) begin
        queue_write[p][queue_tail[p]] <= spill_write[p];
        queue_addr[p][queue_tail[p]] <= spill_addr[p];
        queue_data[p][queue_tail[p]] <= spill_data[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[p] <= 2'd0;
        queue_head[p] <= 1'b0;
        queue_tail[p] <= 1'b0;
      end else begin
        if (push[p]) begin
          queue_tail[p] <= !queue_tail[p];
        end
        if (pop[p]) begin
          queue_head[p] <= !queue_head[p];
        end
        if (push[p] && !pop[p]) begin
          queue_count[p] <= queue_count[p] + 2'd1;
        end else if (pop[p] && !push[p]) begin
          queue_count[p] <= queue_count[p] - 2'd1;
        end
      end
    end
  end

  // round robin between the two tiles, one request a cycle
  always_comb begin
    grant_valid = 1'b0;
    grant_port = 1'b0;
    if (queue_count[0] != 2'd0 && queue_count[1] != 2'd0) begin
      grant_valid = 1'b1;
      grant_port = !last_port;
    end else if (queue_count[0] != 2'd0) begin
      grant_valid = 1'b1;
      grant_port = 1'b0;
    end else if (queue_count[1] != 2'd0) begin
      grant_valid = 1'b1;
      grant_port = 1'b1;
    end
  end

  assign pop[0] = grant_valid && !grant_port;
  assign pop[1] = grant_valid && grant_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 1'b0;
    end else if (grant_valid) begin
      last_port <= grant_port;
    end
  end

  // memory request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= grant_valid;
      mem_write <= grant_valid && queue_write[grant_port][queue_head[grant_port]];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      mem_addr <= {grant_port, queue_addr[grant_port][queue_head[grant_port]]};
      mem_wdata <= queue_data[grant_port][queue_head[grant_port]];
    end
  end

  // Read data goes to the tile straight from the macro output. It is valid only in the cycle
  // that replay_valid marks, so the tile must capture it then.
  for (genvar p = 0; p < 2; p++) begin : g_replay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_valid[p] <= 1'b0;
      end else begin
        replay_valid[p] <= mem_enable && !mem_write && mem_addr[7] == p[0];
      end
    end

    always_ff @(posedge clk) begin
      if (mem_enable && mem_addr[7] == p[0]) begin
        replay_chain[p] <= mem_addr[6];
      end
    end

    assign replay_data[p] = mem_rdata;
  end

endmodule
