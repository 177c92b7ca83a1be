module axi_reader
  import rajgir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [TILES-1:0] ar_request,
  input  logic [39:0]      ar_address [TILES],
  input  logic [TILES-1:0] ar_two_beats,
  output logic [TILES-1:0] ar_grant,
  input  logic [TILES-1:0] r_ready,
  output logic [TILES-1:0] r_valid,
  output logic [255:0]     r_data,
  output logic             r_error,
  output logic             r_last,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [2:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [2:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // address register, loaded only when empty so that arready reaches no arbiter
  logic       ar_found;
  logic [2:0] ar_index;
  logic [2:0] ar_pointer;
  logic       ar_load;

  round_robin #(.N(TILES)) u_ar_pick (
    .request (ar_request),
    .pointer (ar_pointer),
    .found   (ar_found),
    .index   (ar_index)
  );

  assign ar_load = ar_found && !m_axi_arvalid;

  always_comb begin
    ar_grant = '0;
    if (ar_load) begin
      ar_grant[ar_index] = 1'b1;
    end
  end

  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr <= '0;
      m_axi_arid <= '0;
      m_axi_arlen <= '0;
      ar_pointer <= '0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
        m_axi_araddr <= ar_address[ar_index];
        m_axi_arid <= ar_index;
        m_axi_arlen <= {7'd0, ar_two_beats[ar_index]};
        ar_pointer <= ar_index + 3'd1;
      end
    end
  end

  // two-beat read buffer behind a registered rready
  logic [255:0] buffer_data [2];
  logic [2:0]   buffer_id [2];
  logic [1:0]   buffer_error;
  logic [1:0]   buffer_last;
  logic         buffer_head;
  logic         buffer_tail;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         r_push;
  logic         r_pop;
  logic         ready_q;
  logic [2:0]   head_id;

  assign m_axi_rready = ready_q;
  assign r_push = m_axi_rvalid && ready_q;
  assign head_id = buffer_id[buffer_head];
  assign r_pop = (buffer_count != 2'd0) && r_ready[head_id];
  assign buffer_count_next = buffer_count + {1'b0, r_push} - {1'b0, r_pop};

  assign buffer_tail = buffer_head ^ (buffer_count != 2'd0);

  // each buffer entry is clock gated to spare the hold multiplexers of 256 data bits
  for (genvar e = 0; e < 2; e++) begin : gen_buffer
    logic         entry_clock;
    logic [255:0] data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((r_push && buffer_tail == 1'(e)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= m_axi_rdata;
    end

    assign buffer_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (r_push) begin
      buffer_id[buffer_tail] <= m_axi_rid;
      buffer_error[buffer_tail] <= m_axi_rresp[1];
      buffer_last[buffer_tail] <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_count <= '0;
      ready_q <= 1'b0;
    end else begin
      buffer_head <= buffer_head ^ r_pop;
      buffer_count <= buffer_count_next;
      ready_q <= (buffer_count_next < 2'd2);
    end
  end

  // beats go to the bank named by their ID
  always_comb begin
    r_valid = '0;
    if (buffer_count != 2'd0) begin
      r_valid[head_id] = 1'b1;
    end
  end

  assign r_data = buffer_data[buffer_head];
  assign r_error = buffer_error[buffer_head];
  assign r_last = buffer_last[buffer_head];

endmodule
