module axi_reader
  import rajgir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [TILES-1:0] ar_request,
  input  logic [39:0]      ar_address [TILES],
  input  logic [TILES-1:0] ar_two_beats,
  output logic [TILES-1:0] ar_grant,

  output logic [TILES-1:0] fill_valid,
  output logic [63:0]      fill_word,
  output logic [1:0]       fill_index,
  output logic             fill_error,
  output logic             fill_last,

  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [2:0]       m_axi_arid,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [255:0]     m_axi_rdata,
  input  logic [2:0]       m_axi_rid,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast
);

  // The banks' requests are registered beside the reader, and ar_grant leaves a flop. A granted
  // request stays visible for two more cycles, until the bank's change of state arrives.
  logic [TILES-1:0] request_q;
  logic [39:0]      address_q [TILES];
  logic [TILES-1:0] two_beats_q;
  logic [TILES-1:0] grant_next;
  logic [TILES-1:0] grant_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      ar_grant <= '0;
      grant_late <= '0;
    end else begin
      request_q <= ar_request;
      ar_grant <= grant_next;
      grant_late <= ar_grant;
    end
  end

  // qualified by request_q, so loaded every cycle
  always_ff @(posedge clk) begin
    address_q <= ar_address;
    two_beats_q <= ar_two_beats;
  end

  // The choice is registered and the address register loads a cycle later, so that the
  // multiplexer select does not follow the arbitration. The address register is loaded only
  // when empty, so that arready reaches no arbiter.
  logic       ar_found;
  logic [2:0] ar_index;
  logic [2:0] ar_pointer;
  logic       ar_load;
  logic       ar_clock;
  logic       pick_valid;
  logic [2:0] pick_index;

  round_robin #(.N(TILES)) u_ar_pick (
    .request (request_q & ~grant_next & ~ar_grant & ~grant_late),
    .pointer (ar_pointer),
    .found   (ar_found),
    .index   (ar_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
    end else begin
      pick_valid <= ar_found;
      pick_index <= ar_index;
    end
  end

  assign ar_load = pick_valid && !m_axi_arvalid;

  always_comb begin
    grant_next = '0;
    if (ar_load) begin
      grant_next[pick_index] = 1'b1;
    end
  end

  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlen[7:1] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      ar_pointer <= '0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
        ar_pointer <= pick_index + 3'd1;
      end
    end
  end

  clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (!rst_n) begin
      m_axi_araddr <= '0;
      m_axi_arid <= '0;
      m_axi_arlen[0] <= 1'b0;
    end else begin
      m_axi_araddr <= address_q[pick_index];
      m_axi_arid <= pick_index;
      m_axi_arlen[0] <= two_beats_q[pick_index];
    end
  end

  // One R beat is held while its bank writes one word a cycle. A bank port gives a fill priority,
  // so a word is never refused. The beat register takes the next beat at the edge where its
  // last word leaves, which keeps one beat every four cycles behind a registered rready.
  logic         beat_valid;
  logic         beat_clock;
  logic [255:0] beat_data;
  logic [2:0]   beat_id;
  logic         beat_error;
  logic         beat_last;
  logic [1:0]   word;
  logic         r_push;
  logic         beat_leaves;
  logic         ready_q;

  assign m_axi_rready = ready_q;
  assign r_push = m_axi_rvalid && ready_q;
  assign beat_leaves = beat_valid && (word == 2'd3);

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (r_push || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= m_axi_rdata;
    beat_id <= m_axi_rid;
    beat_error <= m_axi_rresp[1];
    beat_last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      word <= '0;
      ready_q <= 1'b0;
      fill_valid <= '0;
    end else begin
      if (r_push) begin
        beat_valid <= 1'b1;
      end else if (beat_leaves) begin
        beat_valid <= 1'b0;
      end
      if (beat_valid) begin
        word <= word + 2'd1;
      end
      // ready when the next cycle finds the register empty or sending its last word
      ready_q <= !(r_push || (beat_valid && !beat_leaves)) || (beat_valid && (word == 2'd2) && !r_push);
      fill_valid <= '0;
      if (beat_valid) begin
        fill_valid[beat_id] <= 1'b1;
      end
    end
  end

  // qualified by fill_valid, so loaded every cycle without a hold multiplexer
  always_ff @(posedge clk) begin
    fill_word <= beat_data[64 * word +: 64];
    fill_index <= word;
    fill_error <= beat_error;
    fill_last <= beat_last;
  end

endmodule
