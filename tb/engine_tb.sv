`timescale 1ns/1ps

module engine_tb;
  import engine_model::*;

  typedef struct {
    int a;
    longint addr;
    int len;
  } nonzero_t;

  // clocks
  real period_ns = 0.709;
  longint clk_half_ps = 355;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic prst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ps = longint'(period_ns * 500.0);
    forever begin
      #(clk_half_ps * 1ps);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  // design
  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  wire [79:0] scan_out;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  wire [39:0] m_axi_araddr;
  wire [2:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [2:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic a_valid = 1'b0;
  wire a_ready;
  logic [63:0] a_data = '0;
  wire c_valid;
  logic c_ready = 1'b0;
  wire [511:0] c_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [511:0] rbus_in = '0;
  wire [511:0] rbus_out;

  rajgir_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .a_valid(a_valid),
    .a_ready(a_ready),
    .a_data(a_data),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_data(c_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .rbus_in(rbus_in),
    .rbus_out(rbus_out)
  );

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_CMD = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_ROWS = 12'h010;
  localparam bit [11:0] REG_CBEATS = 12'h014;
  localparam bit [11:0] REG_STREAM_ERR = 12'h018;
  localparam bit [11:0] REG_FAULT_ROWS = 12'h01C;
  localparam bit [11:0] REG_OVERFLOW_ROWS = 12'h020;
  localparam bit [11:0] REG_RESTARTS = 12'h024;
  localparam bit [11:0] REG_MATRICES = 12'h028;
  localparam bit [11:0] REG_ERR_COUNT = 12'h02C;
  localparam bit [11:0] REG_ERR_INFO = 12'h030;
  localparam bit [11:0] REG_ERR_ADDR_LO = 12'h034;
  localparam bit [11:0] REG_ERR_ADDR_HI = 12'h038;

  // bench state
  string test_name = "random";
  int errors = 0;
  longint cycle = 0;
  real watchdog_ns = 2.0e6;
  int slots = 16;
  chain model;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("MISMATCH at %s (cycle %0d): %s", now_text(), cycle, message);
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // B memory
  bit [31:0] b_memory [longint];
  bit b_error_beat [longint];
  bit b_known_beat [longint];
  longint b_next_addr = 64'h10_0000;
  int exokay_pct = 0;

  function automatic bit [31:0] b_entry(longint entry_addr);
    if (b_memory.exists(entry_addr))
      return b_memory[entry_addr];
    return 32'(entry_addr * 64'h9e37_79b1);
  endfunction

  function automatic longint b_alloc(int len, int page_offset = -1);
    longint bytes = ((longint'(len) * 4 + 31) / 32) * 32;
    longint addr;
    if (page_offset >= 0) begin
      b_next_addr = ((b_next_addr + 4095) / 4096) * 4096 + page_offset;
    end
    addr = b_next_addr;
    b_next_addr = b_next_addr + bytes + 32 * rand_range(0, 2);
    return addr;
  endfunction

  function automatic void b_write(longint addr, int cols[$], int values[$]);
    foreach (cols[e]) begin
      longint entry = (addr >> 2) + e;
      b_memory[entry] = {8'($urandom), values[e][7:0], cols[e][15:0]};
      b_known_beat[(addr + 4 * e) >> 5] = 1;
    end
  endfunction

  function automatic void random_columns(int len, int low, int high, output int cols[$]);
    int span = high - low + 1;
    cols.delete();
    if (span < len) begin
      span = len;
      high = low + len - 1;
    end
    for (int c = low; c <= high && cols.size() < len; c++) begin
      int remaining = high - c + 1;
      int needed = len - cols.size();
      if ($urandom % remaining < needed)
        cols.push_back(c);
    end
  endfunction

  function automatic int random_value();
    int v = rand_range(-128, 127);
    return v;
  endfunction

  // B row with distinct ascending random columns in [low, high]
  function automatic longint b_row_random(int len, int low, int high, int page_offset = -1);
    int cols[$];
    int values[$];
    longint addr = b_alloc(len, page_offset);
    random_columns(len, low, high, cols);
    foreach (cols[i])
      values.push_back(random_value());
    b_write(addr, cols, values);
    return addr;
  endfunction

  function automatic longint b_row_given(int cols[$], int values[$], int page_offset = -1);
    longint addr = b_alloc(cols.size(), page_offset);
    b_write(addr, cols, values);
    return addr;
  endfunction

  // rewrite a B row in place with new columns and values
  function automatic void b_rewrite(longint addr, int len, int low, int high);
    int cols[$];
    int values[$];
    random_columns(len, low, high, cols);
    foreach (cols[i])
      values.push_back(random_value());
    b_write(addr, cols, values);
  endfunction

  function automatic nonzero_t nz(int a, longint addr, int len);
    nonzero_t n;
    n.a = a;
    n.addr = addr;
    n.len = len;
    return n;
  endfunction

  // ---------------------------------------------------------------------
  // AXI4 read slave
  typedef struct {
    int id;
    longint addr;
    int beats;
    int sent;
    longint ready_cycle;
  } burst_t;

  burst_t bursts[$];
  bit id_busy[8];
  int axi_latency_min = 2;
  int axi_latency_max = 10;
  int axi_ar_ready_pct = 100;
  int axi_r_gap_pct = 0;
  bit axi_ar_hold = 0;
  bit axi_r_hold = 0;
  bit axi_r_held[8];
  int ar_order_left = 0;
  int ar_order_last = -1;
  int axi_bursts = 0;
  longint axi_beats = 0;
  int axi_error_beats = 0;
  int axi_max_outstanding = 0;
  int axi_interleaves = 0;
  int axi_last_id = -1;
  bit axi_last_done = 1;
  bit fetched [longint];
  int fetched_count[8];
  bit fetch_watch [longint];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      foreach (id_busy[i])
        id_busy[i] = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      axi_last_done = 1;
    end else begin
      // read data beat taken
      if (m_axi_rvalid && m_axi_rready) begin
        automatic int index = -1;
        axi_beats++;
        foreach (bursts[i])
          if (bursts[i].id == m_axi_rid && index < 0)
            index = i;
        if (index >= 0) begin
          bursts[index].sent++;
          if (bursts[index].sent == bursts[index].beats) begin
            id_busy[bursts[index].id] = 0;
            bursts.delete(index);
            axi_last_done = 1;
          end else begin
            axi_last_done = 0;
          end
        end
      end

      // address taken
      if (m_axi_arvalid && m_axi_arready) begin
        automatic burst_t b;
        automatic longint addr = longint'(m_axi_araddr);
        automatic int beats = int'(m_axi_arlen) + 1;
        if (m_axi_arburst !== 2'b01)
          fail($sformatf("AR burst type %b is not INCR", m_axi_arburst));
        if (m_axi_arsize !== 3'b101)
          fail($sformatf("AR size %b is not 32 bytes", m_axi_arsize));
        if (addr[4:0] != 0)
          fail($sformatf("AR address %h is not 32-byte aligned", addr));
        if (m_axi_arlen > 1)
          fail($sformatf("AR length %0d beats exceeds one 64-byte piece", beats));
        if ((addr & 4095) + 32 * beats > 4096)
          fail($sformatf("AR address %h with %0d beats crosses a 4 KB boundary", addr, beats));
        if (id_busy[m_axi_arid])
          fail($sformatf("AR ID %0d issued while a burst with that ID is outstanding", m_axi_arid));
        for (int k = 0; k < beats; k++)
          if (!b_known_beat.exists((addr >> 5) + k))
            fail($sformatf("AR address %h beat %0d reads outside every B row", addr, k));
        b.id = m_axi_arid;
        b.addr = addr;
        b.beats = beats;
        b.sent = 0;
        b.ready_cycle = cycle + rand_range(axi_latency_min, axi_latency_max);
        bursts.push_back(b);
        id_busy[m_axi_arid] = 1;
        axi_bursts++;
        if (bursts.size() > axi_max_outstanding)
          axi_max_outstanding = bursts.size();
        if (fetch_watch.exists(addr) && !fetched.exists(addr * 8 + m_axi_arid)) begin
          fetched[addr * 8 + m_axi_arid] = 1;
          fetched_count[m_axi_arid]++;
        end

        // round robin, while every bank requests and no burst has completed
        if (ar_order_left > 0) begin
          if (ar_order_last >= 0 && int'(m_axi_arid) != (ar_order_last + 1) % 8)
            fail($sformatf("AR ID %0d follows ID %0d while every bank requests", m_axi_arid, ar_order_last));
          ar_order_last = m_axi_arid;
          ar_order_left--;
          if (ar_order_left == 0)
            axi_r_hold = 0;
        end
      end
      m_axi_arready <= !axi_ar_hold && chance(axi_ar_ready_pct);

      // next read data beat, any ready burst, so IDs interleave
      if (!m_axi_rvalid || m_axi_rready) begin
        automatic int ready_list[$];
        foreach (bursts[i])
          if (bursts[i].ready_cycle <= cycle && !axi_r_held[bursts[i].id])
            ready_list.push_back(i);
        if (ready_list.size() > 0 && !axi_r_hold && !chance(axi_r_gap_pct)) begin
          automatic int pick = ready_list[$urandom % ready_list.size()];
          automatic longint beat_addr = bursts[pick].addr + 32 * bursts[pick].sent;
          automatic logic [255:0] data;
          for (int e = 0; e < 8; e++)
            data[32 * e +: 32] = b_entry((beat_addr >> 2) + e);
          if (!axi_last_done && bursts[pick].id != axi_last_id)
            axi_interleaves++;
          axi_last_id = bursts[pick].id;
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= 3'(bursts[pick].id);
          m_axi_rdata <= data;
          m_axi_rlast <= (bursts[pick].sent == bursts[pick].beats - 1);
          if (b_error_beat.exists(beat_addr >> 5)) begin
            m_axi_rresp <= chance(50) ? 2'b10 : 2'b11;
            axi_error_beats++;
          end else begin
            m_axi_rresp <= chance(exokay_pct) ? 2'b01 : 2'b00;
          end
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // A stream source
  logic [63:0] a_queue[$];
  int a_queue_len[$];
  bit a_queue_opens[$];
  bit a_next_opens = 1;
  bit a_after_core_reset = 0;
  int a_gap_pct = 0;
  int a_generation = 0;
  int a_presented_generation = 0;
  longint a_accepted = 0;
  longint a_enqueued = 0;
  longint a_products = 0;
  longint last_end_index = 0;

  always @(posedge clk) begin
    if (!rst_n)
      a_after_core_reset = 1;
    if (a_valid && a_ready) begin
      if (!rst_n)
        fail("A beat accepted during rst_n");
      if (a_presented_generation != a_generation) begin
        fail("A beat accepted after the source restarted");
      end else if (a_queue.size() > 0) begin
        // the first beat taken after rst_n is the first beat of the matrix that the source restarted
        if (rst_n && a_after_core_reset)
          assert (a_queue_opens[0] && a_data == a_queue[0])
          else fail($sformatf("first A beat taken after rst_n (%h) does not open the restarted matrix", a_data));
        a_after_core_reset = 0;
        void'(a_queue.pop_front());
        void'(a_queue_opens.pop_front());
        a_products += a_queue_len.pop_front();
        a_accepted++;
      end
    end
    if (a_valid && !a_ready && a_presented_generation == a_generation) begin
      a_valid <= 1'b1;
    end else if (a_queue.size() > 0 && !chance(a_gap_pct)) begin
      a_valid <= 1'b1;
      a_data <= a_queue[0];
      a_presented_generation <= a_generation;
    end else begin
      a_valid <= 1'b0;
    end
  end

  // restart the source at a matrix boundary, only while rst_n holds the engine
  function automatic void a_restart();
    a_queue.delete();
    a_queue_len.delete();
    a_queue_opens.delete();
    a_next_opens = 1;
    a_generation++;
  endfunction

  function automatic void a_push(logic [63:0] beat, int products);
    a_queue.push_back(beat);
    a_queue_len.push_back(products);
    a_queue_opens.push_back(a_next_opens);
    a_next_opens = 0;
    a_enqueued++;
  endfunction

  // ---------------------------------------------------------------------
  // scoreboard
  class expected_row;
    int row;
    int index;
    int matrix;
    string label;
    bit [511:0] beats[$];
    bit fold_end[$];
    int next;
  endclass

  class record_t;
    int kind;
    int row;
    longint addr;
    bit optional;
    bit seen;
  endclass

  expected_row outstanding[$];
  expected_row mid_fold;
  record_t records[$];
  int matrix_number = 0;
  int row_next = 0;
  int row_index = 0;
  bit matrix_allow = 1;
  bit [31:0] ctrl_shadow = 32'h3;

  int exp_rows = 0;
  int exp_cbeats = 0;
  int exp_stream_err = 0;
  int exp_fault_rows = 0;
  int exp_overflow_rows = 0;
  int exp_restarts = 0;
  int exp_matrices = 0;
  int lost_seen = 0;
  int rows_checked = 0;
  int beats_checked = 0;
  int c_ready_pct = 100;
  int c_stall_pct = 0;
  int c_stall_left = 0;

  function automatic string beat_text(bit [511:0] beat);
    string s;
    int lanes = beat[483:480];
    s = $sformatf("row %0d lanes %0d status %0d last %0d", beat[499:484], lanes, beat[501:500], beat[502]);
    for (int j = 0; j < 10; j++)
      if (j < lanes || beat[48 * j +: 48] != 0)
        s = {s, $sformatf(" [%0d]=%0d", beat[48 * j +: 16], $signed(beat[48 * j + 16 +: 32]))};
    if (beat[511:503] != 0)
      s = {s, $sformatf(" top=%h", beat[511:503])};
    return s;
  endfunction

  function automatic void take_beat(bit [511:0] beat);
    int row = beat[499:484];
    expected_row match;
    expected_row oldest;
    beats_checked++;
    if (mid_fold != null) begin
      match = mid_fold;
      if (row != match.row)
        fail($sformatf("beat of row %0d arrived inside a fold of row %0d", row, match.row));
    end else begin
      foreach (outstanding[i])
        if (match == null && outstanding[i].row == row && outstanding[i].beats[outstanding[i].next] == beat)
          match = outstanding[i];
      if (match == null)
        foreach (outstanding[i])
          if (match == null && outstanding[i].row == row)
            match = outstanding[i];

      // row numbers wrap, so a later row of the same number may not finish while an earlier one is in flight
      foreach (outstanding[i])
        if (oldest == null && outstanding[i].row == row)
          oldest = outstanding[i];
      if (match != null && oldest != match && oldest.matrix == match.matrix)
        fail($sformatf("row number %0d in flight twice: a C beat of %s arrived while %s still expects beat %0d of %0d",
                       row, match.label, oldest.label, oldest.next, oldest.beats.size()));
    end
    if (match == null) begin
      fail($sformatf("C beat for no outstanding row: %s", beat_text(beat)));
      return;
    end
    if (match.beats[match.next] != beat)
      fail($sformatf("C row %0d (%s) beat %0d of %0d\n    expected %s\n    received %s", match.row, match.label,
                     match.next, match.beats.size(), beat_text(match.beats[match.next]), beat_text(beat)));
    mid_fold = match.fold_end[match.next] ? null : match;
    match.next++;
    if (match.next == match.beats.size()) begin
      rows_checked++;
      foreach (outstanding[i])
        if (outstanding[i] == match) begin
          outstanding.delete(i);
          break;
        end
    end
  endfunction

  always @(posedge clk) begin
    if (c_valid && c_ready) begin
      if (!rst_n)
        fail("C beat offered during rst_n");
      else
        take_beat(c_data);
    end
    if (c_stall_left > 0) begin
      c_stall_left--;
      c_ready <= 1'b0;
    end else if (chance(c_stall_pct)) begin
      c_stall_left = rand_range(20, 200);
      c_ready <= 1'b0;
    end else begin
      c_ready <= chance(c_ready_pct);
    end
  end

  // ---------------------------------------------------------------------
  // reset monitors
  always @(posedge clk) begin
    if (!rst_n) begin
      if (a_ready !== 1'b0)
        fail("a_ready not low during rst_n");
      if (c_valid !== 1'b0)
        fail("c_valid not low during rst_n");
      if (m_axi_arvalid !== 1'b0)
        fail("m_axi_arvalid not low during rst_n");
      if (m_axi_rready !== 1'b0)
        fail("m_axi_rready not low during rst_n");
    end
  end

  always @(posedge pclk) begin
    if (!prst_n && apb_pready !== 1'b0)
      fail("apb_pready not low during prst_n");
  end

  // reduction bus: exactly ten clk cycles, no reset
  logic [511:0] rbus_history[$];
  int rbus_checked = 0;

  always @(posedge clk) begin
    automatic logic [511:0] next_value;
    rbus_history.push_back(rbus_in);
    if (rbus_history.size() > 10) begin
      if (rbus_out !== rbus_history[0])
        fail($sformatf("rbus_out differs from rbus_in of ten cycles before (%h)", rbus_out[31:0]));
      rbus_checked++;
      void'(rbus_history.pop_front());
    end
    for (int w = 0; w < 16; w++)
      next_value[32 * w +: 32] = $urandom;
    rbus_in <= next_value;
  end

  // ---------------------------------------------------------------------
  // row model
  function automatic bit piece_faulted(longint addr, int len, int piece);
    int count = len - 16 * piece;
    longint first;
    longint last;
    if (count > 16)
      count = 16;
    first = (addr + 64 * piece) >> 5;
    last = (addr + 64 * piece + 4 * count - 1) >> 5;
    for (longint beat = first; beat <= last; beat++)
      if (b_error_beat.exists(beat))
        return 1;
    return 0;
  endfunction

  function automatic void add_record(int kind, int row, longint addr, bit optional);
    record_t r = new;
    r.kind = kind;
    r.row = row;
    r.addr = addr;
    r.optional = optional;
    records.push_back(r);
  endfunction

  function automatic void pack_row(expected_row e, row_result result);
    foreach (result.folds[f]) begin
      int count = result.folds[f].col.size();
      int beats = (count == 0) ? 1 : (count + LANES - 1) / LANES;
      for (int b = 0; b < beats; b++) begin
        bit [511:0] beat = '0;
        int lanes = count - LANES * b;
        bit row_last = (f == result.folds.size() - 1) && (b == beats - 1);
        if (lanes > LANES)
          lanes = LANES;
        for (int j = 0; j < lanes; j++) begin
          beat[48 * j +: 16] = result.folds[f].col[LANES * b + j][15:0];
          beat[48 * j + 16 +: 32] = result.folds[f].sum[LANES * b + j];
        end
        beat[483:480] = lanes[3:0];
        beat[499:484] = e.row[15:0];
        if (row_last) begin
          beat[501:500] = result.status[1:0];
          beat[502] = 1'b1;
        end
        e.beats.push_back(beat);
        e.fold_end.push_back(b == beats - 1);
      end
    end
  endfunction

  // check the chain model against plain sorted sums
  function automatic void model_self_check(row_result result, int item_col[$], int item_value[$], string label);
    int cols[$];
    int sums[$];
    int all_col[$];
    int all_sum[$];
    foreach (result.folds[f])
      foreach (result.folds[f].col[i]) begin
        all_col.push_back(result.folds[f].col[i]);
        all_sum.push_back(result.folds[f].sum[i]);
      end
    sorted_sums(item_col, item_value, cols, sums);
    if (!result.truncated && (all_col != cols || all_sum != sums))
      fail($sformatf("bench model disagrees with sorted sums for %s", label));
    for (int i = 1; i < all_col.size(); i++)
      if (all_col[i] <= all_col[i - 1])
        fail($sformatf("bench model folds not ascending for %s", label));
  endfunction

  // queue one nonzero row (its A beats) and its expected C row
  function automatic row_result send_row(nonzero_t nzs[$], string label = "", int reserved_inside = 0);
    int item_col[$];
    int item_value[$];
    bit faulted = 0;
    longint fault_addr = 0;
    bit restartable;
    row_result result;
    expected_row e = new;
    foreach (nzs[i]) begin
      int pieces = (nzs[i].len + 15) / 16;
      for (int p = 0; p < pieces; p++) begin
        if (piece_faulted(nzs[i].addr, nzs[i].len, p)) begin
          if (!faulted)
            fault_addr = nzs[i].addr + 64 * p;
          faulted = 1;
          continue;
        end
        for (int k = 16 * p; k < nzs[i].len && k < 16 * p + 16; k++) begin
          bit [31:0] entry = b_entry((nzs[i].addr >> 2) + k);
          item_col.push_back(int'(entry[15:0]));
          item_value.push_back(nzs[i].a * int'($signed(entry[23:16])));
        end
      end
    end
    restartable = matrix_allow && nzs.size() <= RESTART_LIMIT;
    result = model.run_row(item_col, item_value, restartable, faulted);
    model_self_check(result, item_col, item_value, label);
    e.row = row_next;
    e.index = row_index;
    e.matrix = matrix_number;
    e.label = (label == "") ? $sformatf("matrix %0d", matrix_number) : label;
    pack_row(e, result);
    outstanding.push_back(e);
    exp_rows++;
    exp_cbeats += e.beats.size();
    exp_restarts += result.restarts;
    if (result.status == STATUS_FAULT) begin
      exp_fault_rows++;
      add_record(1, row_next, fault_addr, 0);
      if (result.truncated)
        add_record(2, row_next, 0, 1);
    end
    if (result.status == STATUS_OVERFLOW) begin
      exp_overflow_rows++;
      add_record(2, row_next, 0, 0);
    end
    foreach (nzs[i]) begin
      logic [63:0] beat = '0;
      beat[63:62] = 2'd0;
      beat[61] = (i == nzs.size() - 1);
      beat[60:53] = nzs[i].a[7:0];
      beat[52:41] = 12'(nzs[i].len - 1);
      beat[40:6] = nzs[i].addr[39:5];
      a_push(beat, nzs[i].len);
      if (i == 0 && reserved_inside > 0)
        repeat (reserved_inside)
          send_reserved();
    end
    row_next = (row_next + 1) & 16'hffff;
    row_index++;
    return result;
  endfunction

  function automatic void send_empty(string label = "empty row");
    expected_row e = new;
    bit [511:0] beat = '0;
    e.row = row_next;
    e.index = row_index;
    e.matrix = matrix_number;
    e.label = label;
    beat[499:484] = row_next[15:0];
    beat[502] = 1'b1;
    e.beats.push_back(beat);
    e.fold_end.push_back(1);
    outstanding.push_back(e);
    exp_rows++;
    exp_cbeats++;
    a_push({2'd1, 62'($urandom)}, 0);
    row_next = (row_next + 1) & 16'hffff;
    row_index++;
  endfunction

  function automatic void send_reserved();
    a_push({2'd3, 30'($urandom), 32'($urandom)}, 0);
    exp_stream_err++;
  endfunction

  // the copy for the next matrix is taken after this end beat, so CTRL is read now
  function automatic void send_end();
    a_push({2'd2, 30'($urandom), 32'($urandom)}, 0);
    a_next_opens = 1;
    last_end_index = a_enqueued;
    exp_matrices++;
    matrix_number++;
    row_next = 0;
    row_index = 0;
    matrix_allow = ctrl_shadow[1];
  endfunction

  // bench state that rst_n clears along with the engine
  function automatic void bench_core_reset();
    a_restart();
    a_accepted = 0;
    a_enqueued = 0;
    last_end_index = 0;
    outstanding.delete();
    mid_fold = null;
    records.delete();
    exp_rows = 0;
    exp_cbeats = 0;
    exp_stream_err = 0;
    exp_fault_rows = 0;
    exp_overflow_rows = 0;
    exp_restarts = 0;
    exp_matrices = 0;
    lost_seen = 0;
    matrix_number++;
    row_next = 0;
    row_index = 0;
    matrix_allow = ctrl_shadow[1];
  endfunction

  // ---------------------------------------------------------------------
  // APB master
  // inputs change on the falling edge, so the order of processes at the rising edge never matters
  // one process performs every access, so the access sequence is compiled once and not at each call
  bit apb_write_request;
  bit [11:0] apb_addr_request;
  bit [31:0] apb_wdata_request;
  bit apb_at_falling_edge;
  bit [31:0] apb_rdata_result;
  bit apb_slverr_result;
  int apb_waits_result;
  bit apb_aborted_result;
  int apb_requests = 0;
  int apb_served = 0;

  initial forever begin
    wait (apb_requests != apb_served);
    apb_aborted_result = 0;
    apb_waits_result = 0;
    apb_rdata_result = '0;
    apb_slverr_result = 0;
    if (!apb_at_falling_edge)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_write_request;
    apb_paddr = apb_addr_request;
    apb_pwdata = apb_wdata_request;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!prst_n) begin
        apb_aborted_result = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_rdata_result = apb_prdata;
        apb_slverr_result = apb_pslverr;
        break;
      end
      apb_waits_result++;
      if (apb_waits_result > 3000) begin
        fail($sformatf("APB access to %h never completed", apb_addr_request));
        apb_aborted_result = 1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_served = apb_requests;
  end

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output int waits,
                            output bit aborted, input bit at_falling_edge = 0);
    if (apb_requests != apb_served)
      fail($sformatf("APB access to %h requested while another is in progress", addr));
    apb_write_request = write;
    apb_addr_request = addr;
    apb_wdata_request = wdata;
    apb_at_falling_edge = at_falling_edge;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = apb_rdata_result;
    slverr = apb_slverr_result;
    waits = apb_waits_result;
    aborted = apb_aborted_result;
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    int waits;
    bit aborted;
    apb_access(0, addr, 0, data, slverr, waits, aborted);
    if (slverr)
      fail($sformatf("APB read of %h gave PSLVERR", addr));
    if (waits != 0 && !aborted)
      fail($sformatf("APB read of %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    int waits;
    bit aborted;
    apb_access(1, addr, data, unused, slverr, waits, aborted);
    if (slverr)
      fail($sformatf("APB write of %h gave PSLVERR", addr));
    if (waits != 0 && !aborted)
      fail($sformatf("APB write of %h took %0d wait states", addr, waits));
    if (addr == REG_CTRL && !aborted)
      ctrl_shadow = data & 32'h3;
  endtask

  task automatic apb_command(input bit [31:0] value, output bit slverr, output int waits);
    bit [31:0] unused;
    bit aborted;
    apb_access(1, REG_CMD, value, unused, slverr, waits, aborted);
  endtask

  task automatic snapshot();
    bit slverr;
    int waits;
    bit [31:0] status;
    apb_command(1, slverr, waits);
    if (slverr)
      fail("snapshot command gave PSLVERR with the core running");
    apb_read(REG_STATUS, status);
    if (!status[1])
      fail("STATUS snapshot-valid bit low after a snapshot");
    if (status[0])
      fail("STATUS reports the core in reset while it runs");
  endtask

  task automatic check_counter(bit [11:0] addr, string name, int expected);
    bit [31:0] value;
    apb_read(addr, value);
    if (value != expected)
      fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_counters_now();
    snapshot();
    check_counter(REG_ROWS, "ROWS", exp_rows);
    check_counter(REG_CBEATS, "CBEATS", exp_cbeats);
    check_counter(REG_STREAM_ERR, "STREAM_ERR", exp_stream_err);
    check_counter(REG_FAULT_ROWS, "FAULT_ROWS", exp_fault_rows);
    check_counter(REG_OVERFLOW_ROWS, "OVERFLOW_ROWS", exp_overflow_rows);
    check_counter(REG_RESTARTS, "RESTARTS", exp_restarts);
    check_counter(REG_MATRICES, "MATRICES", exp_matrices);
  endtask

  // pop every held record and match it against the expected ones
  task automatic check_records_now();
    bit [31:0] count;
    bit [31:0] info;
    bit [31:0] addr_lo;
    bit [31:0] addr_hi;
    bit slverr;
    int waits;
    int held;
    int lost;
    int required = 0;
    int optional = 0;
    snapshot();
    apb_read(REG_ERR_COUNT, count);
    held = count[3:0];
    lost = int'(count[31:16]) - lost_seen;
    lost_seen = count[31:16];
    foreach (records[i])
      if (records[i].optional)
        optional++;
      else
        required++;
    if (held > 8)
      fail($sformatf("ERR_COUNT holds %0d records, the FIFO has 8", held));
    if (held + lost < required || held + lost > required + optional)
      fail($sformatf("ERR_COUNT: %0d held and %0d lost, expected %0d records (%0d more optional)",
                     held, lost, required, optional));
    for (int n = 0; n < held && n < 16; n++) begin
      bit found = 0;
      longint addr;
      apb_read(REG_ERR_INFO, info);
      apb_read(REG_ERR_ADDR_LO, addr_lo);
      apb_read(REG_ERR_ADDR_HI, addr_hi);
      addr = {addr_hi[7:0], addr_lo};
      if (!info[31])
        fail("ERR_INFO not valid while ERR_COUNT holds records");
      foreach (records[i])
        if (!found && !records[i].seen && records[i].kind == info[17:16] && records[i].row == info[15:0] &&
            records[i].addr == addr) begin
          records[i].seen = 1;
          found = 1;
        end
      if (!found)
        fail($sformatf("unexpected error record: kind %0d row %0d address %h", info[17:16], info[15:0], addr));
      apb_command(3, slverr, waits);
      if (slverr)
        fail("pop command gave PSLVERR");
    end
    apb_read(REG_ERR_COUNT, count);
    if (count[3:0] != 0)
      fail($sformatf("ERR_COUNT holds %0d records after popping all", count[3:0]));
    apb_read(REG_ERR_INFO, info);
    if (info[31])
      fail("ERR_INFO valid with the record FIFO empty");
    if (lost == 0)
      foreach (records[i])
        if (!records[i].optional && !records[i].seen)
          fail($sformatf("missing error record: kind %0d row %0d address %h", records[i].kind, records[i].row,
                         records[i].addr));
    records.delete();
  endtask

  // ---------------------------------------------------------------------
  // flow steps
  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drain_now(int limit, string phase);
    longint start = cycle;
    longint last_progress = cycle;
    longint last_beats = beats_checked;
    longint last_accepted = a_accepted;
    longint last_axi = axi_beats;
    while (a_queue.size() > 0 || outstanding.size() > 0) begin
      @(posedge clk);
      if (beats_checked != last_beats || a_accepted != last_accepted || axi_beats != last_axi) begin
        last_beats = beats_checked;
        last_accepted = a_accepted;
        last_axi = axi_beats;
        last_progress = cycle;
      end
      if (cycle - last_progress > limit) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d A beats unsent, %0d rows outstanding, %0d AXI bursts open",
                       phase, limit, a_queue.size(), outstanding.size(), bursts.size()));
        foreach (outstanding[i])
          if (i < 6)
            $display("    outstanding row %0d (%s): %0d of %0d beats received", outstanding[i].row,
                     outstanding[i].label, outstanding[i].next, outstanding[i].beats.size());
        outstanding.delete();
        a_restart();
        return;
      end
    end
    if (a_accepted != a_enqueued)
      fail($sformatf("%s: source counted %0d handshakes for %0d beats", phase, a_accepted, a_enqueued));
    wait_clk(200);
  endtask

  // the configuration copy for a matrix is taken before its first beat is accepted
  task automatic wait_copy_taken();
    longint start = cycle;
    while (a_accepted <= last_end_index && cycle - start < 20000)
      @(posedge clk);
    if (a_accepted <= last_end_index)
      fail("no beat after the last end beat was accepted");
  endtask

  task automatic release_resets();
    #(97ns);
    prst_n = 1'b1;
    #(3.3ns);
    rst_n = 1'b1;
  endtask

  task automatic read_id();
    bit [31:0] id;
    apb_read(REG_ID, id);
    if (id[31:16] != 16'h5253 || id[7:0] != 8'h10)
      fail($sformatf("ID register reads %h", id));
    slots = id[15:8];
    if (slots < 8 || slots > 20) begin
      fail($sformatf("ID register gives %0d slots per chain", slots));
      slots = 16;
    end
    model = new(slots);
    $display("ID %h: %0d slots per chain", id, slots);
  endtask

  // ---------------------------------------------------------------------
  // random matrices
  longint pool[$];
  int pool_len[$];

  // each pool sits at its own place in the 16-bit column range
  int pool_base = 0;

  function automatic void fill_pool(int count, int col_span, int long_pct);
    pool.delete();
    pool_len.delete();
    pool_base = rand_range(0, 65535 - 500 - col_span);
    for (int i = 0; i < count; i++) begin
      int len;
      int low = pool_base + rand_range(0, 400);
      if (chance(long_pct))
        len = rand_range(17, 100);
      else
        len = rand_range(1, 16);
      pool.push_back(b_row_random(len, low, low + col_span + len, chance(10) ? rand_range(1, 126) * 32 : -1));
      pool_len.push_back(len);
    end
  endfunction

  function automatic void fault_pool(int count);
    repeat (count) begin
      int i = $urandom % pool.size();
      int beat = rand_range(0, (pool_len[i] * 4 - 1) / 32);
      b_error_beat[(pool[i] >> 5) + beat] = 1;
    end
  endfunction

  function automatic void add_random_rows(int rows, int max_nonzeros, int empty_pct, int reserved_pct);
    if (pool.size() == 0) begin
      fail("random rows asked for with no B rows");
      return;
    end
    for (int r = 0; r < rows; r++) begin
      nonzero_t nzs[$];
      int count = rand_range(1, max_nonzeros);
      if (chance(empty_pct)) begin
        send_empty();
        continue;
      end
      if (chance(5))
        count = rand_range(5, 12);
      repeat (count) begin
        int i = $urandom % pool.size();
        int a = random_value();
        if (a == 0)
          a = 1;
        nzs.push_back(nz(a, pool[i], pool_len[i]));
      end
      void'(send_row(nzs, "", chance(reserved_pct) ? rand_range(1, 3) : 0));
      if (chance(reserved_pct))
        send_reserved();
    end
  endfunction

  // rows that visit every chain
  // Rows queued back to back at the start of a matrix are dealt to consecutive chains, because every
  // chain is idle there and the dealer goes round from the chain after the last one dealt.
  localparam int REUSE_ENTRIES = 8;

  function automatic void every_chain_faults(int half);
    longint reuse_rows[2][16];
    int cols[$];
    int values[$];
    for (int set = 0; set < 2; set++)
      for (int b = 0; b < 16; b++) begin
        cols.delete();
        values.delete();
        for (int k = 0; k < 16; k++)
          if ((k - b + 16) % 16 < REUSE_ENTRIES) begin
            cols.push_back(1 << k);
            values.push_back(random_value());
          end
        reuse_rows[set][b] = b_row_given(cols, values);
      end

    // A good piece goes ahead of two faulted one-piece B rows, the second of them used three times,
    // so the row skips four pieces and pushes one record. Each of the other B rows is then used four
    // times in a row. The fourth lookup waits for room in the feeder's queue of three pieces, so it
    // meets a segment that is filled and still held. The two chains of a tile take different sets,
    // so every bank fills 32 of them.
    for (int r = 8 * half; r < 8 * half + 8; r++) begin
      nonzero_t nzs[$];
      longint good_row;
      longint first_fault;
      longint second_fault;
      cols.delete();
      values.delete();
      for (int k = 0; k < 16; k++) begin
        cols.push_back(1 << k);
        values.push_back(random_value());
      end
      good_row = b_row_given(cols, values);
      first_fault = b_row_given(cols, values);
      second_fault = b_row_given(cols, values);
      b_error_beat[first_fault >> 5] = 1;
      b_error_beat[(first_fault >> 5) + 1] = 1;
      b_error_beat[second_fault >> 5] = 1;
      b_error_beat[(second_fault >> 5) + 1] = 1;
      nzs = '{nz(r + 1, good_row, 16), nz(3, first_fault, 16), nz(-3, second_fault, 16), nz(5, second_fault, 16),
              nz(-5, second_fault, 16)};
      for (int b = 0; b < 16; b++)
        for (int k = 0; k < 4; k++)
          nzs.push_back(nz((k % 2 == 0) ? b + k + 1 : -(r + k), reuse_rows[r % 2][b], REUSE_ENTRIES));
      void'(send_row(nzs, $sformatf("chain visit %0d: four faulted pieces skipped, B rows used four times", r)));
    end
  endfunction

  // The boundary of an overflowed pass comes last from a tail spill, so the restart's lower bound
  // is the evicted tail column, which the restart pass must take back. The tail columns of set 0
  // have one bit set, and those of set 1 one bit clear.
  function automatic void every_chain_tail_restarts(int set);
    int tails[4];
    longint fill_rows[4];
    longint low_rows[4];
    longint above_row;
    int cols[$];
    int values[$];
    tails = (set == 0) ? '{16'h1000, 16'h2000, 16'h4000, 16'h0800} : '{16'hefff, 16'hdfff, 16'hbfff, 16'h7fff};
    for (int v = 0; v < 4; v++) begin
      cols.delete();
      values.delete();
      for (int c = tails[v] - slots + 1; c <= tails[v]; c++) begin
        cols.push_back(c);
        values.push_back(random_value());
      end
      fill_rows[v] = b_row_given(cols, values);
      cols = '{tails[v] - slots};
      values = '{-99};
      low_rows[v] = b_row_given(cols, values);
    end
    cols.delete();
    values.delete();
    for (int c = 0; c < 70; c++) begin
      cols.push_back(16'hf100 + 3 * c);
      values.push_back(random_value());
    end
    above_row = b_row_given(cols, values);
    for (int r = 0; r < 16; r++) begin
      nonzero_t nzs[$];
      row_result result;
      int v = r % 4;
      nzs = '{nz(r + 2, fill_rows[v], slots), nz(-(r + 3), above_row, 70), nz(5, low_rows[v], 1)};
      result = send_row(nzs, $sformatf("chain visit %0d: restart below an evicted tail 0x%h", r, tails[v]));
      if (result.restarts != 1 || result.folds.size() < 2 || result.folds[1].col[0] != tails[v])
        fail($sformatf("bench model gives no restart from tail column 0x%h", tails[v]));
    end
  endfunction

  // The spill queue is still below the high mark when only the last two pieces of the pass are left
  // to send, and those two overflow it by one word, so the restart is decided near the end of the
  // pass. The top column of the first B row spills, and a second B row of 16 columns above it is used
  // four times. Its later uses are sent without a fetch, so the tile's input holds several words
  // when the last two pieces are reached.
  function automatic void every_chain_late_restarts();
    longint fill_row;
    longint above_row;
    int cols[$];
    int values[$];
    for (int c = 0; c <= slots; c++) begin
      cols.push_back(16'hc000 + c);
      values.push_back(random_value());
    end
    fill_row = b_row_given(cols, values);
    cols.delete();
    values.delete();
    for (int c = 0; c < 16; c++) begin
      cols.push_back(16'hc100 + 3 * c);
      values.push_back(random_value());
    end
    above_row = b_row_given(cols, values);
    for (int r = 0; r < 16; r++) begin
      nonzero_t nzs[$];
      row_result result;
      nzs = '{nz(r + 3, fill_row, slots + 1), nz(-(r + 2), above_row, 16), nz(7, above_row, 16), nz(-9, above_row, 16),
              nz(r - 11, above_row, 16)};
      result = send_row(nzs, $sformatf("chain visit %0d: restart decided by the last two pieces", r));
      if (result.restarts != 1)
        fail("bench model gives no restart for a row that overflows in its last two pieces");
    end
  endfunction

  // ---------------------------------------------------------------------
  // bench service
  // the run procedures hand their larger steps to this process, because every call of a task or function
  // in one process is expanded in place and the expanded run procedures take too long to compile
  typedef enum {SERVE_ROW, SERVE_RANDOM_ROWS, SERVE_POOL, SERVE_COUNTERS, SERVE_RECORDS, SERVE_DRAIN, SERVE_FAULT_VISITS,
                SERVE_RESTART_VISITS, SERVE_LATE_RESTART_VISITS} service_t;

  service_t service_kind;
  nonzero_t service_nzs[$];
  string service_label;
  int service_args[4];
  int service_requests = 0;
  int service_served = 0;

  initial forever begin
    wait (service_requests != service_served);
    case (service_kind)
      SERVE_ROW: void'(send_row(service_nzs, service_label, service_args[0]));
      SERVE_RANDOM_ROWS: add_random_rows(service_args[0], service_args[1], service_args[2], service_args[3]);
      SERVE_POOL: fill_pool(service_args[0], service_args[1], service_args[2]);
      SERVE_COUNTERS: check_counters_now();
      SERVE_RECORDS: check_records_now();
      SERVE_DRAIN: wait_drain_now(service_args[0], service_label);
      SERVE_FAULT_VISITS: every_chain_faults(service_args[0]);
      SERVE_RESTART_VISITS: every_chain_tail_restarts(service_args[0]);
      SERVE_LATE_RESTART_VISITS: every_chain_late_restarts();
    endcase
    service_served = service_requests;
  end

  task automatic serve(service_t kind, int arg0 = 0, int arg1 = 0, int arg2 = 0, int arg3 = 0, string label = "");
    if (service_requests != service_served)
      fail($sformatf("bench service asked for %s while busy with %s", kind.name(), service_kind.name()));
    service_kind = kind;
    service_args = '{arg0, arg1, arg2, arg3};
    service_label = label;
    service_requests++;
    wait (service_served == service_requests);
  endtask

  task automatic queue_row(nonzero_t nzs[$], string label = "", int reserved_inside = 0);
    service_nzs = nzs;
    serve(SERVE_ROW, reserved_inside, 0, 0, 0, label);
  endtask

  task automatic random_rows(int rows, int max_nonzeros, int empty_pct, int reserved_pct);
    serve(SERVE_RANDOM_ROWS, rows, max_nonzeros, empty_pct, reserved_pct);
  endtask

  task automatic make_pool(int count, int col_span, int long_pct);
    serve(SERVE_POOL, count, col_span, long_pct);
  endtask

  task automatic check_counters();
    serve(SERVE_COUNTERS);
  endtask

  task automatic check_records();
    serve(SERVE_RECORDS);
  endtask

  task automatic wait_drain(int limit, string phase);
    serve(SERVE_DRAIN, limit, 0, 0, 0, phase);
  endtask

  task automatic fault_visits(int half);
    serve(SERVE_FAULT_VISITS, half);
  endtask

  task automatic restart_visits(int set);
    serve(SERVE_RESTART_VISITS, set);
  endtask

  task automatic late_restart_visits();
    serve(SERVE_LATE_RESTART_VISITS);
  endtask

  // ---------------------------------------------------------------------
  // runs
  task automatic run_random();
    make_pool(48, 40, 25);
    fault_pool(3);
    for (int m = 0; m < 4; m++) begin
      a_gap_pct = rand_range(0, 30);
      c_ready_pct = rand_range(70, 100);
      if (m == 0)
        restart_visits(1);
      if (m == 3)
        late_restart_visits();
      random_rows(rand_range(30, 50), 6, 8, 5);
      if (m == 1)
        apb_write(REG_CTRL, 32'h1);
      if (m == 2)
        apb_write(REG_CTRL, 32'h3);
      send_end();
      wait_drain(20000, $sformatf("random matrix %0d", m));
      check_counters();
      check_records();
    end
  endtask

  task automatic run_fold();
    nonzero_t nzs[$];
    int cols[$];
    int values[$];
    longint base;
    longint shared_rows[5];
    longint hundred[4];
    longint unit_rows[$];
    longint low_row;
    longint fix_row;
    make_pool(16, 40, 20);
    restart_visits(0);

    // R7 at the engine: {0..15} then {16} twice
    cols.delete();
    values.delete();
    for (int c = 0; c < 16; c++) begin
      cols.push_back(c);
      values.push_back(random_value());
    end
    base = b_row_given(cols, values);
    cols = '{16};
    values = '{77};
    fix_row = b_row_given(cols, values);
    nzs = '{nz(3, base, 16), nz(-2, fix_row, 1), nz(5, fix_row, 1)};
    queue_row(nzs, "B rows 0..15 then 16 twice");

    // I x B with 100-entry B rows
    for (int i = 0; i < 4; i++) begin
      hundred[i] = b_row_random(100, 50 * i, 50 * i + 400);
      nzs = '{nz(i == 0 ? 1 : random_value() | 1, hundred[i], 100)};
      queue_row(nzs, $sformatf("I x B, 100-entry B row %0d", i));
    end

    // five nonzeros on 32 shared columns
    random_columns(32, 1000, 1200, cols);
    for (int i = 0; i < 5; i++) begin
      values.delete();
      foreach (cols[c])
        values.push_back(random_value());
      shared_rows[i] = b_row_given(cols, values);
    end
    nzs.delete();
    for (int i = 0; i < 5; i++)
      nzs.push_back(nz(random_value() | 1, shared_rows[i], 32));
    queue_row(nzs, "five nonzeros on 32 shared columns");

    // 64 spill words, then replays that evict partial sums (replay never lengthens the queue)
    cols.delete();
    values.delete();
    for (int c = 0; c < 68; c++) begin
      cols.push_back(100 + c);
      values.push_back(random_value());
    end
    base = b_row_given(cols, values);
    cols.delete();
    values.delete();
    for (int c = 0; c < 16; c++) begin
      cols.push_back(c);
      values.push_back(random_value());
    end
    low_row = b_row_given(cols, values);
    nzs = '{nz(7, base, 48 + slots), nz(-9, low_row, 16)};
    queue_row(nzs, "queue filled exactly, replay evicts partial sums");

    // restart: column 3 gets products after many spills
    cols.delete();
    values.delete();
    for (int c = 0; c < 16; c++) begin
      cols.push_back(c);
      values.push_back(random_value());
    end
    low_row = b_row_given(cols, values);
    for (int i = 0; i < 130; i++) begin
      cols = '{100 + i};
      values = '{random_value()};
      unit_rows.push_back(b_row_given(cols, values));
    end
    cols = '{3};
    values = '{-61};
    fix_row = b_row_given(cols, values);
    nzs = '{nz(11, low_row, 16)};
    for (int i = 0; i < 70; i++)
      nzs.push_back(nz(random_value() | 1, unit_rows[i], 1));
    nzs.push_back(nz(13, fix_row, 1));
    queue_row(nzs, "restart, late product on column 3");

    nzs = '{nz(11, low_row, 16)};
    for (int i = 0; i < 129; i++)
      nzs.push_back(nz(random_value() | 1, unit_rows[i], 1));
    nzs.push_back(nz(13, fix_row, 1));
    queue_row(nzs, "131 nonzeros overflow, late product on column 3");

    // 128 nonzeros restart, 129 do not
    for (int n = 128; n <= 129; n++) begin
      nzs.delete();
      for (int i = 0; i < n; i++)
        nzs.push_back(nz(random_value() | 1, unit_rows[(i * 37) % 130], 1));
      queue_row(nzs, $sformatf("%0d one-entry nonzeros", n));
    end

    // a row that folds without overflow
    nzs = '{nz(5, hundred[0], 40), nz(-3, shared_rows[1], 32)};
    queue_row(nzs, "folds and replays");

    send_end();
    wait_drain(30000, "fold matrix 1");
    check_counters();
    check_records();

    // restarts not allowed
    apb_write(REG_CTRL, 32'h1);
    random_rows(4, 3, 0, 0);
    send_end();
    nzs = '{nz(1, hundred[1], 100)};
    queue_row(nzs, "I x B overflow without restart");
    nzs.delete();
    for (int i = 0; i < 5; i++)
      nzs.push_back(nz(random_value() | 1, shared_rows[i], 32));
    queue_row(nzs, "five nonzeros overflow without restart");
    nzs = '{nz(11, low_row, 16)};
    for (int i = 0; i < 70; i++)
      nzs.push_back(nz(random_value() | 1, unit_rows[i], 1));
    nzs.push_back(nz(13, fix_row, 1));
    queue_row(nzs, "overflow without restart, late product on column 3");
    nzs = '{nz(5, hundred[2], 40), nz(-3, shared_rows[2], 32)};
    queue_row(nzs, "folds without restart");
    wait_copy_taken();
    apb_write(REG_CTRL, 32'h3);
    send_end();
    wait_drain(30000, "fold matrix 3");
    check_counters();
    check_records();
    narrow_overflow_rows();
  endtask

  function automatic void expect_last_status(int status, string label);
    expected_row e = outstanding[outstanding.size() - 1];
    if (e.beats[e.beats.size() - 1][501:500] != status[1:0])
      fail($sformatf("bench model ends %s with status %0d, expected %0d", label,
                     e.beats[e.beats.size() - 1][501:500], status));
  endfunction

  // Every nonzero of these rows uses one B row of SLOTS + 1 columns, so its top column spills once for
  // each nonzero. A row past the restart limit, or any row with restarts off, then overflows with only
  // SLOTS + 1 columns. Each matrix holds one row on each side of its limit and must give one record.
  task automatic narrow_overflow_rows();
    nonzero_t nzs[$];
    int cols[$];
    int values[$];
    longint narrow_row;
    string label;
    for (int c = 0; c <= slots; c++) begin
      cols.push_back(c);
      values.push_back(random_value());
    end
    narrow_row = b_row_given(cols, values);

    // restarts allowed: 128 nonzeros restart once, 129 cannot restart
    for (int n = RESTART_LIMIT; n <= RESTART_LIMIT + 1; n++) begin
      nzs.delete();
      repeat (n)
        nzs.push_back(nz(random_value() | 1, narrow_row, slots + 1));
      label = $sformatf("%0d nonzeros on one B row of %0d columns, restarts allowed", n, slots + 1);
      queue_row(nzs, label);
      expect_last_status(n > RESTART_LIMIT ? STATUS_OVERFLOW : STATUS_OK, label);
    end
    wait_copy_taken();
    apb_write(REG_CTRL, 32'h1);
    send_end();
    wait_drain(30000, "narrow B row past the restart limit");
    check_counters();
    check_records();

    // restarts off: 64 spill words fill the queue exactly, 65 overflow it
    for (int n = QUEUE_WORDS; n <= QUEUE_WORDS + 1; n++) begin
      nzs.delete();
      repeat (n)
        nzs.push_back(nz(random_value() | 1, narrow_row, slots + 1));
      label = $sformatf("%0d nonzeros on one B row of %0d columns, restarts off", n, slots + 1);
      queue_row(nzs, label);
      expect_last_status(n > QUEUE_WORDS ? STATUS_OVERFLOW : STATUS_OK, label);
    end
    wait_copy_taken();
    apb_write(REG_CTRL, 32'h3);
    send_end();
    wait_drain(30000, "narrow B row with restarts off");
    check_counters();
    check_records();
  endtask

  task automatic run_axi();
    nonzero_t nzs[$];
    longint faulted_row;
    longint second_fault;
    longint multi_fault;
    longint start_accepted;
    axi_latency_min = 1;
    axi_latency_max = 80;
    axi_ar_ready_pct = 40;
    axi_r_gap_pct = 30;
    exokay_pct = 20;

    // One row on each chain, with AR held off until every bank has a miss to fetch and R held back until
    // every bank has had its burst, so the eight IDs must come in turn.
    axi_ar_hold = 1;
    axi_r_hold = 1;
    ar_order_left = 8;
    start_accepted = a_accepted;
    for (int r = 0; r < 16; r++) begin
      nzs = '{nz(r + 1, b_row_random(20, 0, 300), 20)};
      queue_row(nzs, "row on every chain behind a held AR channel");
    end
    while (a_accepted < start_accepted + 16)
      @(posedge clk);
    wait_clk(100);
    axi_ar_hold = 0;
    send_end();
    wait_drain(30000, "axi round robin matrix");
    if (ar_order_left != 0)
      fail($sformatf("only %0d of 8 AR bursts seen while every bank requested", 8 - ar_order_left));
    check_counters();
    check_records();

    // R14: one faulted B row used by two rows
    faulted_row = b_row_random(40, 10, 100);
    b_error_beat[(faulted_row >> 5) + 2] = 1;
    second_fault = b_row_random(20, 0, 60);
    multi_fault = b_row_random(70, 0, 200);
    b_error_beat[(multi_fault >> 5) + 3] = 1;
    b_error_beat[(multi_fault >> 5) + 6] = 1;
    make_pool(40, 60, 40);
    nzs = '{nz(3, faulted_row, 40)};
    queue_row(nzs, "faulted B row, first user");
    nzs = '{nz(-5, pool[0], pool_len[0]), nz(7, faulted_row, 40)};
    queue_row(nzs, "faulted B row, second user");
    nzs = '{nz(9, second_fault, 20), nz(2, multi_fault, 70)};
    queue_row(nzs, "two faulted pieces, one record");
    send_end();
    wait_drain(30000, "axi fault matrix");
    check_counters();
    check_records();

    // rows at 4 KB page ends, long rows, many banks outstanding
    for (int i = 0; i < 12; i++) begin
      int len = rand_range(9, 120);
      pool.push_back(b_row_random(len, pool_base, pool_base + 300, 4096 - 32 * rand_range(1, 3)));
      pool_len.push_back(len);
    end
    random_rows(60, 4, 5, 0);
    send_end();
    wait_drain(30000, "axi matrix");
    check_counters();
    check_records();
    $display("AXI: %0d bursts, %0d error beats, %0d interleaved beats, %0d bursts outstanding at most",
             axi_bursts, axi_error_beats, axi_interleaves, axi_max_outstanding);
    if (axi_interleaves == 0)
      fail("no R beat interleaving took place");
    if (axi_max_outstanding < 2)
      fail("never more than one AXI burst outstanding");
  endtask

  task automatic run_errors();
    nonzero_t nzs[$];
    int cols[$];
    int values[$];
    longint column_row;
    longint small_minus;
    longint small_plus;

    make_pool(20, 30, 10);

    // an empty matrix, then a matrix of empty rows
    send_end();
    send_empty();
    send_empty();
    send_empty();
    send_end();

    // empty rows between nonzero rows, reserved beats inside a row
    random_rows(3, 3, 0, 0);
    send_empty();
    nzs = '{nz(3, pool[0], pool_len[0]), nz(-4, pool[1], pool_len[1]), nz(5, pool[2], pool_len[2])};
    queue_row(nzs, "reserved beats inside the row", 2);
    send_empty();
    random_rows(3, 3, 0, 0);

    // 14 back-to-back reserved beats
    repeat (14)
      send_reserved();
    random_rows(2, 2, 0, 0);
    send_end();
    send_end();
    wait_drain(20000, "empty rows and reserved beats");
    check_counters();
    check_records();

    // The next matrices run without ALLOW_RESTART, so that rows free their A-queue space as they
    // are read and long rows are dealt while earlier ones still run.
    apb_write(REG_CTRL, 32'h1);
    send_end();

    // Faults and reused pieces on every chain, eight chains a matrix so that every record is kept.
    // The second eight share their matrix with the saturating rows, which take the other chains.
    fault_visits(0);
    send_end();
    wait_drain(20000, "faults on every chain");
    check_counters();
    check_records();
    fault_visits(1);

    // saturation both ways, then a few products back from each limit
    a_gap_pct = 0;
    c_ready_pct = 100;
    axi_latency_min = 1;
    axi_latency_max = 3;
    // the 32 pieces of the B row fill a bank and stay resident, so the chain takes a product every cycle
    cols.delete();
    values.delete();
    for (int e = 0; e < 512; e++) begin
      cols.push_back(7);
      values.push_back(-128);
    end
    column_row = b_row_given(cols, values);
    cols = '{7, 7, 7, 7, 9};
    values = '{-1, -1, -1, -1, 3};
    small_minus = b_row_given(cols, values);
    cols = '{7, 7, 7, 7, 9};
    values = '{1, 1, 1, 1, -3};
    small_plus = b_row_given(cols, values);

    // The lower limit needs 132,105 products of -16,256, and 2^17 products of 2^14 end exactly one past
    // the upper limit. The longer row goes first, and the second starts once the first has freed
    // enough of the A queue for the rest of its beats.
    nzs.delete();
    repeat (259)
      nzs.push_back(nz(127, column_row, 512));
    nzs.push_back(nz(6, small_plus, 5));
    queue_row(nzs, "negative saturation");
    if (outstanding[outstanding.size() - 1].beats[0][16 +: 32] != 32'h8000_0018)
      fail("bench model does not give the lower limit plus 24 on column 7");

    // an empty row between puts the two rows on chains of different tiles, which do not share a bank
    send_empty("empty row between the saturating rows");
    nzs.delete();
    repeat (256)
      nzs.push_back(nz(-128, column_row, 512));
    nzs.push_back(nz(5, small_minus, 5));
    queue_row(nzs, "positive saturation");
    if (outstanding[outstanding.size() - 1].beats[0][16 +: 32] != 32'h7fff_ffeb)
      fail("bench model does not give the upper limit less 20 on column 7");
    send_end();
    wait_drain(140000, "saturation");
    check_counters();
    check_records();
  endtask

  task automatic run_apb();
    bit [31:0] value;
    bit slverr;
    int waits;
    bit aborted;
    nonzero_t nzs[$];
    longint faulted_row;

    // plain registers
    apb_read(REG_CTRL, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("CTRL reset value %h", value));
    for (int v = 0; v < 4; v++) begin
      apb_write(REG_CTRL, v);
      apb_read(REG_CTRL, value);
      if (value[1:0] != v)
        fail($sformatf("CTRL wrote %0d, read %h", v, value));
    end
    apb_write(REG_CTRL, 32'h3);
    apb_read(REG_CMD, value);
    if (value != 0)
      fail($sformatf("CMD reads %h", value));
    apb_read(REG_STATUS, value);
    if (value[0])
      fail("STATUS reports the core in reset");
    for (bit [11:0] addr = REG_ROWS; addr <= REG_ERR_ADDR_HI; addr += 4) begin
      apb_read(addr, value);
      if (value != 0)
        fail($sformatf("snapshot register %h reads %h before any snapshot", addr, value));
    end
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_write(REG_ROWS, 32'h1234);
    apb_write(12'h03C, 32'hffff_ffff);
    apb_write(12'h100, 32'hffff_ffff);
    apb_write(12'hFFC, 32'hffff_ffff);
    apb_read(REG_ID, value);
    if (value[31:16] != 16'h5253)
      fail("ID changed by a write");
    apb_read(REG_ROWS, value);
    if (value != 0)
      fail("ROWS changed by a write");
    apb_read(REG_CTRL, value);
    if (value[1:0] != 2'b11)
      fail("CTRL changed by writes elsewhere");
    apb_read(12'h03C, value);
    if (value != 0)
      fail("address 03C reads non-zero");
    apb_read(12'h100, value);
    if (value != 0)
      fail("address 100 reads non-zero");
    apb_read(12'hFFC, value);
    if (value != 0)
      fail("address FFC reads non-zero");

    // pop of an empty record FIFO
    apb_command(2, slverr, waits);
    if (slverr)
      fail("pop of an empty FIFO gave PSLVERR");
    check_records();

    // ten fault records overrun the FIFO of eight
    make_pool(16, 30, 10);
    faulted_row = b_row_random(12, 0, 30);
    b_error_beat[faulted_row >> 5] = 1;
    for (int r = 0; r < 10; r++) begin
      nzs = '{nz(r + 1, pool[r], pool_len[r]), nz(-3, faulted_row, 12)};
      queue_row(nzs, $sformatf("fault record %0d", r));
    end
    send_end();
    wait_drain(20000, "record overrun");
    check_counters();
    check_records();
    if (lost_seen != 2)
      fail($sformatf("records lost reads %0d, expected 2", lost_seen));

    // snapshot holds until the next command
    random_rows(6, 3, 10, 0);
    send_end();
    wait_drain(20000, "snapshot matrix");
    apb_read(REG_ROWS, value);
    if (value != 10)
      fail($sformatf("ROWS changed without a snapshot: %0d", value));
    check_counters();
    check_records();
  endtask

  task automatic run_backpressure();
    make_pool(40, 40, 30);
    fault_pool(2);
    axi_latency_min = 1;
    axi_latency_max = 120;
    axi_ar_ready_pct = 30;
    axi_r_gap_pct = 50;
    for (int m = 0; m < 3; m++) begin
      a_gap_pct = 50;
      c_ready_pct = 40;
      c_stall_pct = 2;
      random_rows(30, 6, 8, 3);
      send_end();
      wait_drain(40000, $sformatf("back-pressure matrix %0d", m));
      check_counters();
      check_records();
    end
  endtask

  task automatic run_reused();
    nonzero_t nzs[$];
    longint fault_addr;
    make_pool(24, 40, 40);
    fault_addr = pool[3];
    b_error_beat[pool[3] >> 5] = 1;
    for (int r = 0; r < 24; r++) begin
      nzs = '{nz(random_value() | 1, pool[r], pool_len[r]), nz(random_value() | 1, pool[(r + 5) % 24], pool_len[(r + 5) % 24])};
      queue_row(nzs, $sformatf("matrix 1 row %0d", r));
    end
    send_end();
    wait_drain(20000, "reused matrix 1");

    // host rewrites B after every C row of matrix 1 was taken
    foreach (pool[i])
      b_rewrite(pool[i], pool_len[i], rand_range(0, 300), 600);
    b_error_beat.delete(fault_addr >> 5);
    for (int r = 0; r < 24; r++) begin
      nzs = '{nz(random_value() | 1, pool[r], pool_len[r]), nz(random_value() | 1, pool[(r + 7) % 24], pool_len[(r + 7) % 24])};
      queue_row(nzs, $sformatf("matrix 2 row %0d, rewritten B", r));
    end
    nzs = '{nz(3, pool[0], pool_len[0] > 1 ? pool_len[0] - 1 : 1)};
    queue_row(nzs, "matrix 2, reused address shorter");
    send_end();
    wait_drain(20000, "reused matrix 2");
    check_counters();
    check_records();
  endtask

  // sustained workload within and just outside the envelope
  localparam longint STRIDE_BASE = 64'h80_0000_0000;
  longint window_start = 0;
  longint window_products = 0;

  task automatic run_workload(string name, int short_len, int short_pct, int min_nonzeros, int max_nonzeros,
                              int window_cycles, real floor, longint stride = 0);
    int cols[$];
    longint rows[32];
    int lens[32];
    int generated = 0;
    longint warm_start;
    longint products_start;
    real figure;
    bit stop = 0;
    a_gap_pct = 0;
    c_ready_pct = 100;
    axi_latency_min = 4;
    axi_latency_max = 8;
    random_columns(16, 0, 4000, cols);
    for (int i = 0; i < 32; i++) begin
      int values[$];
      int row_cols[$];
      lens[i] = (short_len < 16 && (i % 100) < short_pct * 32 / 100) ? short_len : 16;
      if (lens[i] == 16)
        row_cols = cols;
      else
        for (int k = 0; k < 16 && row_cols.size() < lens[i]; k++)
          if ($urandom % (16 - k) < lens[i] - row_cols.size())
            row_cols.push_back(cols[k]);
      foreach (row_cols[k])
        values.push_back(random_value());
      if (stride > 0) begin
        rows[i] = STRIDE_BASE + stride * i;
        b_write(rows[i], row_cols, values);
      end else begin
        rows[i] = b_row_given(row_cols, values);
      end
      fetch_watch[rows[i]] = 1;
    end
    fork
      begin
        while (!stop) begin
          if (a_queue.size() < 64) begin
            nonzero_t nzs[$];
            int count = rand_range(min_nonzeros, max_nonzeros);
            repeat (count) begin
              int i = $urandom % 32;
              nzs.push_back(nz(random_value() | 1, rows[i], lens[i]));
            end
            queue_row(nzs, $sformatf("%s row %0d", name, generated));
            generated++;
          end else begin
            @(posedge clk);
          end
        end
      end
      begin
        bit warm = 0;
        warm_start = cycle;
        while (!warm && cycle - warm_start < 40000) begin
          @(posedge clk);
          warm = 1;
          for (int b = 0; b < 8; b++)
            if (fetched_count[b] < 32)
              warm = 0;
        end
        if (!warm)
          fail("warm-up: some bank never fetched all 32 B rows");
        $display("%s: warm after %0d cycles, %0d rows generated", name, cycle - warm_start, generated);
        window_start = cycle;
        products_start = a_products;
        wait_clk(window_cycles);
        window_products = a_products - products_start;
        figure = real'(window_products) / real'(window_cycles);
        $display("%s: %0d products in %0d cycles", name, window_products, window_cycles);
        // only this run gives the figure that sign-off holds to the goal
        if (name == "sustained")
          $display("FIGURE products_per_cycle %0.2f", figure);
        else
          $display("%s: products_per_cycle %0.2f", name, figure);
        if (floor > 0.0 && figure < floor)
          fail($sformatf("%s: %0.2f products a cycle, below the floor of %0.2f", name, figure, floor));
        stop = 1;
      end
    join
    send_end();
    wait_drain(20000, name);
    check_counters();
    check_records();
  endtask

  // reset steps
  real reset_low_ns = 40.0;

  function automatic real min_reset_ns();
    real clk_part = 16.0 * period_ns;
    return (clk_part > 40.0) ? clk_part : 40.0;
  endfunction

  // a reset that falls in the same time step as a clock edge races the monitors, so it moves by 1 ps
  // the time is read in a statement, because Verilator gives a declaration's initializer whole nanoseconds
  task automatic off_edge();
    real now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (now_ps % clk_half_ps == 0 || now_ps % 5000 == 0)
      #1ps;
  endtask

  // assert rst_n now, hold it for the specification's minimum, restart the bench side
  task automatic pulse_core_reset(real low_ns);
    off_edge();
    rst_n = 1'b0;
    bench_core_reset();
    #(low_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic small_matrix(string phase);
    nonzero_t nzs[$];
    nzs = '{nz(random_value() | 1, pool[0], pool_len[0])};
    queue_row(nzs, {phase, " row 0"});
    nzs = '{nz(random_value() | 1, pool[1], pool_len[1]), nz(random_value() | 1, pool[2], pool_len[2])};
    queue_row(nzs, {phase, " row 1"});
    send_end();
  endtask

  // rewrite the pool so that data kept across a reset would show
  function automatic void rewrite_pool();
    foreach (pool[i])
      b_rewrite(pool[i], pool_len[i], rand_range(0, 200), 500);
  endfunction

  task automatic mid_traffic_core_reset(string phase, bit before_edge);
    random_rows(20, 4, 5, 2);
    send_end();
    wait_clk(rand_range(150, 400));
    if (before_edge) begin
      @(posedge clk);
      #((clk_half_ps * 2 - 3) * 1ps);
    end else begin
      #(rand_range(0, 700) * 1ps);
    end
    fork
      pulse_core_reset(min_reset_ns());
      begin
        // the source offers the new matrix at once, so a beat waits for the first cycle after release
        #1ps;
        rewrite_pool();
        random_rows(8, 3, 5, 0);
        send_end();
      end
    join
    wait_drain(20000, phase);
    check_counters();
    check_records();
  endtask

  task automatic command_timed(output int pclk_cycles, output longint clk_cycles);
    bit slverr;
    int waits;
    longint start_clk = cycle;
    apb_command(1, slverr, waits);
    pclk_cycles = waits + 2;
    clk_cycles = cycle - start_clk;
    if (slverr)
      fail("snapshot gave PSLVERR");
  endtask

  task automatic run_reset();
    bit [31:0] value;
    bit slverr;
    int waits;
    bit aborted;
    int handshake_pclk;
    longint handshake_clk;
    nonzero_t nzs[$];
    longint hundred;
    make_pool(24, 40, 20);
    hundred = b_row_random(100, 0, 400);
    axi_latency_min = 2;
    axi_latency_max = 30;

    // rst_n alone, mid-traffic, at a random phase and just before an edge
    mid_traffic_core_reset("rst_n alone", 0);
    mid_traffic_core_reset("rst_n just before an edge", 1);

    // prst_n alone: CTRL resets, the core keeps its copy until the next matrix starts
    apb_write(REG_CTRL, 32'h1);
    send_end();
    wait_drain(20000, "copy without restarts");
    random_rows(12, 4, 5, 0);
    nzs = '{nz(1, hundred, 100)};
    queue_row(nzs, "overflow under the kept copy");
    wait_copy_taken();
    wait_clk(rand_range(100, 200));
    @(posedge pclk);
    #(rand_range(100, 9000) * 1ps);
    prst_n = 1'b0;
    ctrl_shadow = 32'h3;
    #(min_reset_ns() * 1ns);
    @(negedge pclk);
    prst_n = 1'b1;
    apb_access(0, REG_CTRL, 0, value, slverr, waits, aborted, 1);
    if (value[1:0] != 2'b11 || slverr)
      fail($sformatf("CTRL after prst_n reads %h", value));
    random_rows(5, 3, 0, 0);
    send_end();
    nzs = '{nz(1, hundred, 100)};
    queue_row(nzs, "restart after the copy is refreshed");
    send_end();
    wait_drain(30000, "prst_n alone");
    check_counters();
    check_records();

    // both resets together in mid-traffic
    random_rows(15, 4, 5, 0);
    send_end();
    wait_clk(rand_range(150, 300));
    #(rand_range(0, 700) * 1ps);
    prst_n = 1'b0;
    fork
      pulse_core_reset(min_reset_ns());
      begin
        #1ps;
        rewrite_pool();
        random_rows(6, 3, 5, 0);
        send_end();
      end
    join
    @(negedge pclk);
    prst_n = 1'b1;
    ctrl_shadow = 32'h3;
    apb_access(0, REG_ID, 0, value, slverr, waits, aborted, 1);
    if (value[31:16] != 16'h5253 || slverr)
      fail($sformatf("ID in the first cycle after prst_n reads %h", value));
    wait_drain(20000, "both resets");
    check_counters();
    check_records();

    // one and two CTRL writes before a core reset alone
    apb_write(REG_CTRL, 32'h1);
    fork
      pulse_core_reset(min_reset_ns());
      begin
        #1ps;
        nzs = '{nz(1, hundred, 100)};
        queue_row(nzs, "one CTRL write, then rst_n: no restart");
        send_end();
      end
    join
    wait_drain(20000, "one CTRL write");
    check_counters();
    check_records();
    apb_write(REG_CTRL, 32'h3);
    apb_write(REG_CTRL, 32'h3);
    fork
      pulse_core_reset(min_reset_ns());
      begin
        #1ps;
        nzs = '{nz(1, hundred, 100)};
        queue_row(nzs, "two CTRL writes, then rst_n: restart");
        send_end();
      end
    join
    wait_drain(20000, "two CTRL writes");
    check_counters();
    check_records();

    // ENABLE low in the copy keeps a_ready low
    apb_write(REG_CTRL, 32'h0);
    fork
      pulse_core_reset(min_reset_ns());
      begin
        #1ps;
        small_matrix("ENABLE low");
      end
    join
    wait_clk(300);
    if (a_accepted != 0)
      fail("A beats accepted with ENABLE low in the copy");
    apb_write(REG_CTRL, 32'h3);
    fork
      pulse_core_reset(min_reset_ns());
      begin
        #1ps;
        small_matrix("ENABLE back");
      end
    join
    wait_drain(20000, "ENABLE back");
    check_counters();

    // command write during rst_n
    off_edge();
    rst_n = 1'b0;
    bench_core_reset();
    waits = 0;
    do begin
      apb_read(REG_STATUS, value);
      waits++;
    end while (!value[0] && waits < 20);
    if (!value[0])
      fail("STATUS never reported the core in reset");
    apb_command(1, slverr, waits);
    if (!slverr)
      fail("command write during rst_n did not give PSLVERR");
    if (waits != 0)
      fail($sformatf("command write during rst_n took %0d wait states", waits));
    apb_write(REG_CTRL, 32'h3);
    apb_read(REG_CTRL, value);
    if (value[1:0] != 2'b11)
      fail("CTRL not writable during rst_n");
    rst_n = 1'b1;
    waits = 0;
    do begin
      apb_read(REG_STATUS, value);
      waits++;
    end while (value[0] && waits < 20);
    if (value[0])
      fail("STATUS still reports the core in reset after release");
    small_matrix("after command in reset");
    wait_drain(20000, "after command in reset");
    check_counters();

    // a reset in each cycle of a command handshake
    command_timed(handshake_pclk, handshake_clk);
    $display("command handshake: %0d pclk cycles, %0d clk cycles", handshake_pclk, handshake_clk);
    for (int offset = 0; offset <= handshake_pclk + 1; offset++) begin
      fork
        begin
          apb_command(1, slverr, waits);
        end
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          #(rand_range(100, 9000) * 1ps);
          prst_n = 1'b0;
          ctrl_shadow = 32'h3;
          #(min_reset_ns() * 1ns);
          @(negedge pclk);
          prst_n = 1'b1;
        end
      join
      apb_access(0, REG_ID, 0, value, slverr, waits, aborted, 1);
      if (value[31:16] != 16'h5253 || slverr || aborted)
        fail($sformatf("ID after prst_n at handshake cycle %0d reads %h", offset, value));
      snapshot();
      check_counter(REG_ROWS, "ROWS", exp_rows);
    end
    for (longint offset = 0; offset <= handshake_clk + 4; offset++) begin
      fork
        begin
          apb_command(1, slverr, waits);
        end
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge clk);
          #(rand_range(10, clk_half_ps * 2 - 10) * 1ps);
          pulse_core_reset(min_reset_ns());
        end
      join
      if (offset % 16 == 0) begin
        small_matrix($sformatf("rst_n at handshake clk cycle %0d", offset));
        wait_drain(20000, $sformatf("rst_n at handshake clk cycle %0d", offset));
      end else begin
        wait_clk(80);
      end
      snapshot();
      check_counter(REG_ROWS, "ROWS", exp_rows);
    end
    check_counters();

    // a reset in each cycle of the configuration copy after rst_n
    for (int offset = 0; offset <= 8; offset++) begin
      pulse_core_reset(min_reset_ns());
      repeat (offset)
        @(posedge pclk);
      #(rand_range(100, 9000) * 1ps);
      prst_n = 1'b0;
      ctrl_shadow = 32'h3;
      #(min_reset_ns() * 1ns);
      prst_n = 1'b1;
      small_matrix($sformatf("prst_n at copy cycle %0d", offset));
      wait_drain(20000, $sformatf("prst_n at copy cycle %0d", offset));
    end
    check_counters();
    for (int offset = 0; offset <= 70; offset++) begin
      pulse_core_reset(min_reset_ns());
      repeat (offset)
        @(posedge clk);
      #(rand_range(10, clk_half_ps * 2 - 10) * 1ps);
      pulse_core_reset(min_reset_ns());
      if (offset % 10 == 0) begin
        small_matrix($sformatf("rst_n at copy cycle %0d", offset));
        wait_drain(20000, $sformatf("rst_n at copy cycle %0d", offset));
      end
    end
    small_matrix("after the copy sweep");
    wait_drain(20000, "after the copy sweep");
    check_counters();

    // prst_n in each cycle of the copy at a matrix start
    for (int offset = 0; offset <= 8; offset++) begin
      small_matrix($sformatf("matrix before prst_n at copy cycle %0d", offset));
      wait (a_queue.size() == 0);
      repeat (offset)
        @(posedge pclk);
      #(rand_range(100, 9000) * 1ps);
      prst_n = 1'b0;
      ctrl_shadow = 32'h3;
      #(min_reset_ns() * 1ns);
      prst_n = 1'b1;
    end
    small_matrix("after prst_n at matrix copy");
    wait_drain(20000, "prst_n at matrix copy");
    check_counters();
    check_records();
  endtask

  // stream restart after rst_n
  // The source keeps to the stream rule for rst_n: it may drop a_valid and its beat while the core
  // is in reset, and it starts again from the first row of the interrupted matrix.
  bit a_in_row = 0;

  always @(posedge clk) begin
    if (!rst_n)
      a_in_row <= 1'b0;
    else if (a_valid && a_ready && a_data[63:62] == 2'd0)
      a_in_row <= !a_data[61];
    else if (a_valid && a_ready && a_data[63:62] != 2'd3)
      a_in_row <= 1'b0;
  end

  task automatic run_stream_reset();
    nonzero_t nzs[$];
    nonzero_t matrix_nonzeros[$];
    int matrix_lengths[$];
    longint short_rows[16];
    int short_lengths[16];
    int offered;
    longint start;
    axi_latency_min = 1;
    axi_latency_max = 8;

    // short B rows on 20 columns keep every row to one fold, so long rows cost few cycles
    for (int i = 0; i < 16; i++) begin
      short_lengths[i] = rand_range(1, 4);
      short_rows[i] = b_row_random(short_lengths[i], 3000, 3019);
    end
    for (int trial = 0; trial < 6; trial++) begin
      bit held = trial % 2;
      bit restart_late = (trial / 2) % 2;
      int next = 0;

      // Long rows fill the A queue, so a_ready is low while a mid-row beat waits for a segment.
      matrix_nonzeros.delete();
      matrix_lengths.delete();
      for (int r = 0; r < (held ? 24 : 10); r++) begin
        int count = held ? rand_range(24, 40) : rand_range(2, 6);
        matrix_lengths.push_back(count);
        repeat (count) begin
          int i = $urandom % 16;
          matrix_nonzeros.push_back(nz(random_value() | 1, short_rows[i], short_lengths[i]));
        end
      end
      foreach (matrix_lengths[r]) begin
        nzs.delete();
        repeat (matrix_lengths[r]) begin
          nzs.push_back(matrix_nonzeros[next]);
          next++;
        end
        queue_row(nzs, $sformatf("stream reset %0d row %0d, first pass", trial, r));
      end
      send_end();

      // wait for a mid-row beat on the port, refused for a few cycles where the run asks for it
      offered = 0;
      start = cycle;
      while (offered < (held ? 4 : 1) && cycle - start < 20000) begin
        @(negedge clk);
        if (a_valid && a_in_row && a_data[63:62] == 2'd0 && (!held || !a_ready))
          offered++;
        else
          offered = 0;
      end
      if (offered == 0) begin
        fail($sformatf("stream reset %0d: no mid-row A beat was offered", trial));
        return;
      end
      $display("stream reset %0d: rst_n while a mid-row beat is offered with a_ready %b at %s", trial, a_ready,
               now_text());
      #(rand_range(10, clk_half_ps - 10) * 1ps);

      fork
        pulse_core_reset(min_reset_ns());
        begin
          #2ps;
          if (restart_late) begin
            wait (rst_n);
            wait_clk(rand_range(1, 40));
          end
          next = 0;
          foreach (matrix_lengths[r]) begin
            nzs.delete();
            repeat (matrix_lengths[r]) begin
              nzs.push_back(matrix_nonzeros[next]);
              next++;
            end
            queue_row(nzs, $sformatf("stream reset %0d row %0d, sent again", trial, r));
          end
          send_end();
        end
      join
      wait_drain(30000, $sformatf("stream reset %0d", trial));
      check_counters();
      check_records();
    end
  endtask

  // snapshot reads across rst_n
  // Reads follow each other with no idle cycle. The reset is asserted at one more clk period into
  // the pclk period before a capture edge in each trial, so the cleared or held snapshot meets every
  // phase of the capture.
  task automatic run_snapshot_reset();
    nonzero_t nzs[$];
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] snapshot_value;
    bit slverr;
    int waits;
    bit aborted;
    longint fault_row;
    int zero_reads = 0;
    int old_reads = 0;
    bit invalid_seen;
    longint start;
    make_pool(4, 20, 0);
    axi_latency_min = 1;
    axi_latency_max = 4;
    for (int trial = 0; trial < 30; trial++) begin
      int step = trial % 15;
      bit with_status = trial >= 15;

      // a fault record whose address has many bits of both values
      b_next_addr = 64'h5a_a5a5_5a40 + 64'h2_2220 * trial;
      fault_row = b_row_random(8, 0, 60);
      b_error_beat[fault_row >> 5] = 1;
      nzs = '{nz(3, pool[0], pool_len[0]), nz(5, fault_row, 8)};
      queue_row(nzs, $sformatf("snapshot trial %0d", trial));
      start = cycle;
      while (outstanding.size() > 0 && cycle - start < 20000)
        @(posedge clk);
      if (outstanding.size() > 0)
        fail($sformatf("snapshot trial %0d: the faulted row never completed", trial));
      snapshot();
      snapshot_value = fault_row[31:0];
      apb_read(REG_ERR_ADDR_LO, value);
      if (value != snapshot_value)
        fail($sformatf("ERR_ADDR_LO reads %h after the snapshot, expected %h", value, snapshot_value));

      invalid_seen = 0;
      @(negedge pclk);
      fork
        begin
          for (int n = 0; n < (with_status ? 6 : 10); n++) begin
            apb_access(0, REG_ERR_ADDR_LO, 0, value, slverr, waits, aborted, 1);
            if (value == snapshot_value)
              old_reads++;
            else if (value == 0)
              zero_reads++;
            else
              fail($sformatf("snapshot trial %0d: ERR_ADDR_LO reads %h, neither the snapshot %h nor 0", trial, value,
                             snapshot_value));
            if (with_status && invalid_seen && value != 0)
              fail($sformatf("snapshot trial %0d: ERR_ADDR_LO reads %h after STATUS reported the snapshot invalid",
                             trial, value));
            if (with_status) begin
              apb_access(0, REG_STATUS, 0, status, slverr, waits, aborted, 1);
              if (status[1] && value != snapshot_value)
                fail($sformatf("snapshot trial %0d: ERR_ADDR_LO read %h while STATUS still reported the snapshot valid",
                               trial, value));
              if (status[0] && status[1])
                fail($sformatf("snapshot trial %0d: STATUS reports the core in reset and the snapshot valid", trial));
              if (!status[1])
                invalid_seen = 1;
            end
          end
        end
        begin
          // the first capture edge, then one pclk period before the next capture of ERR_ADDR_LO
          @(posedge pclk);
          #((with_status ? 30.0 : 10.0) * 1ns + step * period_ns * 1ns + 50ps);
          pulse_core_reset(min_reset_ns());
        end
      join

      waits = 0;
      do begin
        apb_read(REG_STATUS, status);
        waits++;
      end while (status[0] && waits < 20);
      if (status[0])
        fail($sformatf("snapshot trial %0d: STATUS still reports the core in reset", trial));
      if (status[1])
        fail($sformatf("snapshot trial %0d: STATUS reports the snapshot valid after rst_n", trial));
    end
    $display("snapshot reads across rst_n: %0d of the snapshot, %0d of 0", old_reads, zero_reads);
    if (old_reads == 0 || zero_reads == 0 || zero_reads + old_reads < 200)
      fail("too few snapshot reads across rst_n");
  endtask

  // transfer in the first pclk cycle after prst_n alone
  // prst_n is released 0.1 to 4.9 ns after a rising edge and the setup phase is driven at the next
  // falling edge, so the first rising edge after the release takes it
  task automatic prst_first_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input string name,
                                   output bit [31:0] rdata, output bit slverr, output int waits);
    bit aborted;
    int in_flight;
    @(posedge pclk);
    #(rand_range(100, 4900) * 1ps);
    prst_n = 1'b0;
    ctrl_shadow = 32'h3;
    #(10.0 * $ceil(min_reset_ns() / 10.0) * 1ns);
    prst_n = 1'b1;
    in_flight = outstanding.size();
    if (in_flight == 0)
      fail($sformatf("%s: no row in flight at the prst_n release", name));
    fork
      apb_access(write, addr, wdata, rdata, slverr, waits, aborted);
      begin
        // apb_pready 1 ns ahead of the two rising edges of the APB reset synchronizer
        @(negedge pclk);
        #4ns;
        if (apb_pready !== 1'b0)
          fail($sformatf("%s: apb_pready high at the first pclk edge after prst_n", name));
        #10ns;
        if (apb_pready !== 1'b0)
          fail($sformatf("%s: apb_pready high at the second pclk edge after prst_n", name));
      end
    join
    if (aborted)
      fail($sformatf("%s: transfer after prst_n never completed", name));
    $display("%s in the first pclk cycle after prst_n: PSLVERR %0d, %0d wait states, PRDATA %h, %0d rows in flight", name,
             slverr, waits, rdata, in_flight);
  endtask

  task automatic run_prst_release();
    string names[3] = '{"STATUS read", "SNAPSHOT", "POP"};
    bit [31:0] value;
    bit [31:0] count;
    bit [31:0] head_info;
    bit [31:0] head_lo;
    bit [31:0] head_hi;
    bit slverr;
    int waits;
    int held;
    int popped;
    longint start;
    longint accepted;
    longint faulted_row;
    nonzero_t nzs[$];
    make_pool(16, 30, 0);

    // three fault records, held until the end
    faulted_row = b_row_random(12, 0, 30);
    b_error_beat[faulted_row >> 5] = 1;
    for (int r = 0; r < 3; r++) begin
      nzs = '{nz(r + 1, pool[r], pool_len[r]), nz(-3, faulted_row, 12)};
      queue_row(nzs, $sformatf("record %0d before prst_n", r));
    end
    send_end();
    wait_drain(20000, "records before prst_n");
    axi_latency_min = 20;
    axi_latency_max = 60;
    c_ready_pct = 50;

    // STATUS read, then a SNAPSHOT and a POP written to CMD, each after its own prst_n pulse
    for (int step = 0; step < 3; step++) begin
      snapshot();
      apb_read(REG_ERR_COUNT, count);
      apb_read(REG_ERR_INFO, head_info);
      apb_read(REG_ERR_ADDR_LO, head_lo);
      apb_read(REG_ERR_ADDR_HI, head_hi);
      held = count[3:0];
      if (held != records.size() || !head_info[31])
        fail($sformatf("%0d records held before prst_n, expected %0d", held, records.size()));

      accepted = a_accepted;
      start = cycle;
      random_rows(10, 5, 0, 0);
      send_end();
      while (a_accepted < accepted + 4 && cycle - start < 5000)
        @(posedge clk);
      prst_first_access(step > 0, (step > 0) ? REG_CMD : REG_STATUS, step, names[step], value, slverr, waits);
      if (slverr)
        fail($sformatf("%s in the first pclk cycle after prst_n gave PSLVERR", names[step]));

      // The setup phase falls inside the synchronizer's release, so the slave may take the transfer
      // only at the first edge out of reset, one wait state after the two synchronizer edges.
      if (step == 0) begin
        if (waits > 2)
          fail($sformatf("STATUS read completed after %0d wait states, expected at most 2", waits));
        if (value[1:0] != 2'b00)
          fail($sformatf("STATUS reads %h after prst_n alone, expected bits 1:0 at 0", value));
      end
      if (step == 1) begin
        apb_read(REG_STATUS, value);
        if (value[1:0] != 2'b10)
          fail($sformatf("STATUS reads %h after the SNAPSHOT, expected bits 1:0 at 2'b10", value));
        apb_read(REG_ERR_COUNT, count);
        if (count[3:0] != held)
          fail($sformatf("ERR_COUNT reads %h after the SNAPSHOT, expected %0d records held", count, held));
      end
      if (step == 2) begin
        snapshot();
        apb_read(REG_ERR_COUNT, count);
        apb_read(REG_ERR_INFO, value);
        if (count[3:0] != held - 1)
          fail($sformatf("ERR_COUNT holds %0d records after the POP, expected %0d", count[3:0], held - 1));
        if (!value[31] || value == head_info)
          fail($sformatf("head record %h after the POP, %h before it", value, head_info));
        popped = -1;
        foreach (records[i])
          if (popped < 0 && records[i].kind == head_info[17:16] && records[i].row == head_info[15:0] &&
              records[i].addr == {head_hi[7:0], head_lo})
            popped = i;
        if (popped < 0)
          fail($sformatf("popped head record %h was not expected", head_info));
        else
          records.delete(popped);
      end
    end

    // the matrices in flight complete, and the other records are still held
    wait_drain(20000, "prst_n release");
    check_counters();
    check_records();
  endtask

  // fault record still waiting for the arbiter
  // A row's record holds the address of its first faulted piece, also when a later piece of the row
  // answers faulted while the record waits. The later piece must be faulted in the bank before the
  // first one is filled, which takes the other chain of the tile holding it unconsumed, and other
  // chains' records must be ahead in the arbiter.
  int watch_ar_count [longint];
  int watch_ar_id [longint];

  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid && m_axi_arready && watch_ar_count.exists(longint'(m_axi_araddr))) begin
      watch_ar_count[longint'(m_axi_araddr)]++;
      watch_ar_id[longint'(m_axi_araddr)] = m_axi_arid;
    end
  end

  task automatic wait_fetch(longint addr, int limit, string name);
    longint start = cycle;
    while (watch_ar_count[addr] == 0 && cycle - start < limit)
      @(posedge clk);
    if (watch_ar_count[addr] == 0)
      fail($sformatf("record wait: %s at %h never fetched", name, addr));
  endtask

  task automatic run_record_wait();
    nonzero_t nzs[$];
    longint probe[2];
    longint staller;
    longint later_fault;
    longint first_fault;
    longint pair_fault[3];
    longint beats_before;
    int first_chain;
    int filler;
    axi_latency_min = 1;
    axi_latency_max = 3;
    axi_ar_ready_pct = 100;
    axi_r_gap_pct = 0;

    // Which chain takes the first row of a matrix is found from the bank that fetches it. Empty
    // rows then make chain 15 the last one dealt, so the next matrix starts on chain 0.
    for (int i = 0; i < 2; i++) begin
      probe[i] = b_row_random(8, 0, 100);
      watch_ar_count[probe[i]] = 0;
      nzs = '{nz(i + 2, probe[i], 8)};
      queue_row(nzs, $sformatf("dealer probe %0d", i));
    end
    wait_fetch(probe[0], 4000, "probe 0");
    wait_fetch(probe[1], 4000, "probe 1");
    if (watch_ar_id[probe[0]] == watch_ar_id[probe[1]])
      first_chain = 2 * watch_ar_id[probe[0]];
    else
      first_chain = 2 * watch_ar_id[probe[0]] + 1;
    if (watch_ar_id[probe[1]] != ((first_chain + 1) / 2) % 8)
      fail($sformatf("record wait: probe rows fetched by banks %0d and %0d", watch_ar_id[probe[0]],
                     watch_ar_id[probe[1]]));
    filler = (14 - first_chain + 16) % 16;
    repeat (filler)
      send_empty("dealer filler");
    send_end();
    wait_drain(20000, "dealer probe");
    check_counters();
    check_records();

    // first round, C stalled: chain 0 takes a row of 50 columns, whose later folds stall its chain
    c_ready_pct = 0;
    staller = b_row_random(50, 2000, 2100);
    for (int p = 0; p < 4; p++)
      watch_ar_count[staller + 64 * p] = 0;
    nzs = '{nz(7, staller, 50)};
    queue_row(nzs, "stalled chain 0, three folds");
    repeat (15)
      send_empty("first round");
    wait (a_queue.size() == 0);
    wait_clk(800);

    // second round: chain 0 holds a faulted piece behind two pieces that it has no credit to send
    later_fault = b_row_random(8, 300, 400);
    b_error_beat[later_fault >> 5] = 1;
    watch_ar_count[later_fault] = 0;
    nzs = '{nz(3, staller, 16), nz(-5, staller, 16), nz(9, later_fault, 8)};
    queue_row(nzs, "chain 0 holds the later faulted piece");
    wait_fetch(later_fault, 4000, "later faulted piece");
    beats_before = axi_beats;
    while (axi_beats == beats_before)
      @(posedge clk);
    wait_clk(20);

    // chain 1: the first faulted piece waits for its fill, the later one answers faulted at once
    axi_r_held[0] = 1;
    first_fault = b_row_random(8, 500, 600);
    b_error_beat[first_fault >> 5] = 1;
    watch_ar_count[first_fault] = 0;
    nzs = '{nz(2, first_fault, 8), nz(4, later_fault, 8), nz(-6, later_fault, 8), nz(8, later_fault, 8)};
    queue_row(nzs, "chain 1, record waits behind other chains");

    // Both chains of tiles 5 to 7 share a faulted piece, so their records come in pairs. Filled in
    // tile order, they keep the arbiter's pointer ahead of chain 1 until its record arrives.
    repeat (8)
      send_empty("second round");
    for (int t = 5; t < 8; t++) begin
      pair_fault[t - 5] = b_row_random(8, 700, 800);
      b_error_beat[pair_fault[t - 5] >> 5] = 1;
      watch_ar_count[pair_fault[t - 5]] = 0;
      axi_r_held[t] = 1;
      for (int k = 0; k < 2; k++) begin
        nzs = '{nz(k + t, pair_fault[t - 5], 8)};
        queue_row(nzs, $sformatf("tile %0d chain %0d, shared faulted piece", t, k));
      end
    end
    wait_fetch(first_fault, 4000, "first faulted piece");
    for (int t = 5; t < 8; t++)
      wait_fetch(pair_fault[t - 5], 4000, $sformatf("shared faulted piece of tile %0d", t));
    wait_clk(60);

    // the three pairs fill back to back, and chain 1's fill follows at once
    for (int t = 5; t < 8; t++) begin
      beats_before = axi_beats;
      axi_r_held[t] = 0;
      while (axi_beats == beats_before)
        @(posedge clk);
    end
    axi_r_held[0] = 0;
    wait_clk(300);
    c_ready_pct = 100;
    send_end();
    wait_drain(20000, "record wait");
    check_counters();
    check_records();

    // the case was reached only if every fetch came from the bank planned for it
    if (watch_ar_id[later_fault] != 0 || watch_ar_id[first_fault] != 0)
      fail($sformatf("record wait: faulted pieces fetched by banks %0d and %0d, not by bank 0",
                     watch_ar_id[later_fault], watch_ar_id[first_fault]));
    if (watch_ar_count[later_fault] != 1)
      fail($sformatf("record wait: the later faulted piece was fetched %0d times, so chain 1 did not find it held",
                     watch_ar_count[later_fault]));
    for (int p = 0; p < 4; p++)
      if (watch_ar_count[staller + 64 * p] != 1 || watch_ar_id[staller + 64 * p] != 0)
        fail($sformatf("record wait: piece %0d of the stalled row fetched %0d times", p,
                       watch_ar_count[staller + 64 * p]));
    for (int t = 5; t < 8; t++)
      if (watch_ar_count[pair_fault[t - 5]] != 1 || watch_ar_id[pair_fault[t - 5]] != t)
        fail($sformatf("record wait: shared faulted piece of tile %0d fetched %0d times by bank %0d", t,
                       watch_ar_count[pair_fault[t - 5]], watch_ar_id[pair_fault[t - 5]]));
  endtask

  // One row restarts many times on one chain while the other chains finish empty rows at about one a
  // cycle, so that later rows overtake it by more than the 16-bit row number can tell apart. With
  // every_region set, matrix q places the long row at row 4,096q, the first row of region q, so that
  // each of the eight window counts has to hold the row 32,768 behind it and no other.
  task automatic run_row_window(bit every_region);
    nonzero_t nzs[$];
    int cols[$];
    int values[$];
    int entries = every_region ? 800 : 4096;
    int rows = 70000;
    int regions = every_region ? 8 : 1;
    int long_index;
    int sent;
    int restarts_before;
    int pending;
    int overtaken;
    int expected;
    longint b_addr;
    longint start;
    expected_row first;
    void'($value$plusargs("row_entries=%d", entries));
    void'($value$plusargs("rows=%d", rows));
    a_gap_pct = 0;
    c_ready_pct = 100;
    random_columns(entries, 0, 65535, cols);
    foreach (cols[i])
      values.push_back(random_value());
    b_addr = b_row_given(cols, values);

    for (int q = 0; q < regions; q++) begin
      long_index = 4096 * q;
      if (every_region)
        rows = long_index + 36864;
      watchdog_ns = $realtime + 2.0 * period_ns * (real'(entries) * real'(entries) / 20.0 + 4.0 * real'(rows)) + 1.0e5;
      first = null;
      sent = 0;
      start = cycle;
      fork
        begin
          for (int r = 0; r < rows; r++) begin
            while (a_queue.size() >= 64)
              @(posedge clk);
            if (r == long_index) begin
              restarts_before = exp_restarts;
              nzs = '{nz(3, b_addr, entries)};
              queue_row(nzs, $sformatf("row %0d (one nonzero on a B row of %0d columns)", r, entries));
              first = outstanding[outstanding.size() - 1];
              $display("%s: row %0d restarts %0d times in the bench model", test_name, r,
                       exp_restarts - restarts_before);
            end else begin
              send_empty($sformatf("empty row %0d", r));
            end
            sent = r + 1;
          end
          send_end();
          wait_drain(20000, "row window");
        end

        // No row is dealt 32,768 or more rows ahead of a row in flight, and only the first row of a region
        // is ever held, so exactly the 32,767 rows after the long row finish before it. The lower bound
        // needs the long row to outlast them, which the default sizes give with a wide margin.
        begin
          while (first == null)
            @(negedge clk);
          while (first.next < first.beats.size())
            @(negedge clk);
          pending = 0;
          foreach (outstanding[i])
            if (outstanding[i].matrix == first.matrix && outstanding[i].index > long_index)
              pending++;
          overtaken = sent - long_index - 1 - pending;
          expected = (rows - long_index - 1 < 32767) ? rows - long_index - 1 : 32767;
          $display("%s: row %0d done after %0d cycles, %0d later rows done before it", test_name, long_index,
                   cycle - start, overtaken);
          if (overtaken > 32767)
            fail($sformatf("%0d rows finished while row %0d was in flight, %s", overtaken, long_index,
                           "so some were dealt 32,768 or more rows ahead"));
          else if (overtaken < expected)
            fail($sformatf("only %0d of the %0d rows after row %0d finished before it, %s", overtaken, expected,
                           long_index, "so a row that the window does not hold was held"));
        end
      join
      $display("%s: %0d rows in %0d cycles", test_name, rows, cycle - start);
      check_counters();
      check_records();
    end
  endtask

  // each run is a process of its own, so that each compiles as a function of its own
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    case (test_name)
      "random": begin
        run_random();
        run_finished = 1;
      end
      "fold": begin
        run_fold();
        run_finished = 1;
      end
      "axi": begin
        run_axi();
        run_record_wait();
        run_finished = 1;
      end
    endcase
  end

  initial begin
    wait (run_started);
    case (test_name)
      "errors": begin
        run_errors();
        run_finished = 1;
      end
      "apb": begin
        run_apb();
        run_snapshot_reset();
        run_prst_release();
        run_finished = 1;
      end
    endcase
  end

  initial begin
    wait (run_started);
    if (test_name == "reset") begin
      run_reset();
      run_stream_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    case (test_name)
      "backpressure": begin
        run_backpressure();
        run_finished = 1;
      end
      "reused": begin
        run_reused();
        run_finished = 1;
      end
    endcase
  end

  initial begin
    wait (run_started);
    if (test_name inside {"row_window", "row_window_regions"}) begin
      run_row_window(test_name == "row_window_regions");
      run_finished = 1;
    end
  end

  initial begin
    int short_len;
    int short_pct;
    int min_nonzeros;
    int max_nonzeros;
    real floor;
    longint stride;
    wait (run_started);
    if (test_name inside {"sustained", "outside_b10", "outside_long", "stride"}) begin
      short_len = 16;
      short_pct = 0;
      min_nonzeros = 3;
      max_nonzeros = 16;
      floor = 0.0;
      stride = (test_name == "stride") ? 8192 : 0;
      // The goal of 15.5 is judged by sign-off from the figure. The run itself fails well below it,
      // where feeders no longer read their next nonzero while pieces are still queued.
      if (test_name == "sustained")
        floor = 14.5;
      if (test_name == "outside_b10") begin
        short_len = 10;
        short_pct = 50;
      end
      if (test_name == "outside_long") begin
        min_nonzeros = 24;
        max_nonzeros = 24;
      end
      run_workload(test_name, short_len, short_pct, min_nonzeros, max_nonzeros, 3000, floor, stride);
      run_finished = 1;
    end
  end

  // Sign-off takes twelve runs at most, so these cases also close the reset, apb and axi runs.
  initial begin
    wait (run_started);
    case (test_name)
      "stream_reset": begin
        run_stream_reset();
        run_finished = 1;
      end
      "snapshot_reset": begin
        run_snapshot_reset();
        run_finished = 1;
      end
      "record_wait": begin
        run_record_wait();
        run_finished = 1;
      end
      "prst_release": begin
        run_prst_release();
        run_finished = 1;
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // main
  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // a falling edge before the first clock edge, so the reset acts from a random state
    // and no output is judged before it
    #1ps;
    rst_n = 1'b0;
    prst_n = 1'b0;
    case (test_name)
      "errors": watchdog_ns = 400000.0;
      "reset": watchdog_ns = 400000.0;
      default: watchdog_ns = 200000.0;
    endcase
    release_resets();
    wait_clk(20);
    read_id();
    run_started = 1;
    if (test_name inside {"random", "fold", "axi", "errors", "reset", "apb", "backpressure", "reused", "sustained",
                          "outside_b10", "outside_long", "stream_reset", "snapshot_reset", "record_wait",
                          "prst_release", "stride", "row_window", "row_window_regions"})
      wait (run_finished);
    else
      fail($sformatf("unknown test %s", test_name));
    $display("%s: %0d C rows and %0d C beats checked, %0d A beats accepted, %0d reduction bus cycles checked",
             test_name, rows_checked, beats_checked, a_accepted, rbus_checked);
    if (rows_checked == 0 && test_name != "apb")
      fail("no C row was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #1ns;
    forever begin
      #1000ns;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %s, %0d rows outstanding, %0d A beats unsent", now_text(),
                 outstanding.size(), a_queue.size());
        $finish;
      end
    end
  end

endmodule
