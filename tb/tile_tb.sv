`timescale 1ns/1ps

module tile_tb;
  import engine_model::*;

  localparam int FEED_DEPTH = 6;
  localparam int FEED_DATA = 0;
  localparam int FEED_START = 1;
  localparam int FEED_END = 2;
  localparam int UNKNOWN_WORDS = 1000;

  // clock
  real period_ns = 0.709;
  longint clk_half_ps = 355;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ps = longint'(period_ns * 500.0);
    forever begin
      #(clk_half_ps * 1ps);
      clk = ~clk;
    end
  end

  // design
  logic scan_en = 1'b0;
  logic [6:0] scan_in = '0;
  wire [6:0] scan_out;
  logic [511:0] rbus_in = '0;
  wire [511:0] rbus_out;
  logic feed_valid = 1'b0;
  logic feed_chain = 1'b0;
  logic [1:0] feed_kind = '0;
  logic [1:0] feed_mask = '0;
  logic [7:0] feed_value = '0;
  logic [63:0] feed_data = '0;
  wire [1:0] credit_ret;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [15:0] res_col;
  wire [31:0] res_sum;
  wire [15:0] res_row;
  wire [1:0] res_status;
  wire res_last;
  wire res_row_last;
  wire res_empty;
  wire [1:0] res_verdict;
  wire [1:0] res_restart;
  wire [1:0] res_qhigh;
  wire [1:0] res_qempty;
  wire spill_valid;
  logic spill_ready = 1'b0;
  wire spill_write;
  wire [6:0] spill_addr;
  wire [63:0] spill_data;
  logic replay_valid = 1'b0;
  logic replay_chain = 1'b0;
  logic [63:0] replay_data = '0;

  rajgir_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rbus_in(rbus_in),
    .rbus_out(rbus_out),
    .feed_valid(feed_valid),
    .feed_chain(feed_chain),
    .feed_kind(feed_kind),
    .feed_mask(feed_mask),
    .feed_value(feed_value),
    .feed_data(feed_data),
    .credit_ret(credit_ret),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_col(res_col),
    .res_sum(res_sum),
    .res_row(res_row),
    .res_status(res_status),
    .res_last(res_last),
    .res_row_last(res_row_last),
    .res_empty(res_empty),
    .res_verdict(res_verdict),
    .res_restart(res_restart),
    .res_qhigh(res_qhigh),
    .res_qempty(res_qempty),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_write(spill_write),
    .spill_addr(spill_addr),
    .spill_data(spill_data),
    .replay_valid(replay_valid),
    .replay_chain(replay_chain),
    .replay_data(replay_data)
  );

  string test_name = "random";
  int errors = 0;
  longint cycle = 0;
  int slots = 16;
  chain model;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("MISMATCH at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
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

  // one pass of a row: the spill writes that the model gives it, those written before its END was sent,
  // and for an overflowed pass the words held until its queue is discarded
  class pass_record;
    int writes_left;
    int early;
    int held;
    bit overflowed;
    bit active;
    bit end_sent;
    bit discarded;
  endclass

  class tile_row;
    int chain_index;
    int row;
    string label;
    bit restart_allowed;
    bit faulted;
    bit close;
    logic [63:0] word_data[$];
    logic [1:0] word_mask[$];
    int word_value[$];
    row_result result;
    pass_record passes[$];
    int passes_sent;
  endclass

  // one result transfer: empty, row_last, last, status, row, col, sum
  typedef bit [68:0] entry_t;

  function automatic entry_t make_entry(bit empty, bit row_last, bit last, int status, int row, int col, int sum);
    return {empty, row_last, last, 2'(status), 16'(row), 16'(col), 32'(sum)};
  endfunction

  function automatic string entry_text(entry_t e);
    return $sformatf("row %0d col %0d sum %0d last %0d row_last %0d status %0d empty %0d", e[63:48], e[47:32],
                     $signed(e[31:0]), e[66], e[67], e[65:64], e[68]);
  endfunction

  // The result port does not name the chain. Both chains take their row numbers from one counter, so
  // the row number of a fold's first entry tells its chain, and the fold's other entries follow it.
  tile_row rows[2][$];
  entry_t expected_results[2][$];
  pass_record expected_pass_end[2][$];
  int expected_spill_col[2][$];
  int expected_spill_value[2][$];
  bit expected_verdicts[2][$];
  bit model_qhigh[2];
  int row_counter;
  int results_checked = 0;
  int rows_done[2];
  int rows_total[2];
  int close_pct = 50;

  function automatic tile_row new_row(int chain_index, string label);
    tile_row r = new;
    r.chain_index = chain_index;
    r.row = row_counter;
    r.label = label;
    row_counter = (row_counter + 1 + rand_range(0, 3)) & 16'hffff;
    return r;
  endfunction

  function automatic void add_word(tile_row r, int a, int col0, int b0, bit valid1 = 0, int col1 = 0, int b1 = 0);
    logic [63:0] data;
    data[15:0] = col0[15:0];
    data[23:16] = b0[7:0];
    data[31:24] = 8'($urandom);
    data[47:32] = col1[15:0];
    data[55:48] = b1[7:0];
    data[63:56] = 8'($urandom);
    r.word_data.push_back(data);
    r.word_mask.push_back({valid1, 1'b1});
    r.word_value.push_back(a);
  endfunction

  // items as a list, two to a word, one a value for the whole list
  function automatic void add_items(tile_row r, int a, int cols[$], int values[$]);
    for (int i = 0; i < cols.size(); i += 2)
      if (i + 1 < cols.size())
        add_word(r, a, cols[i], values[i], 1, cols[i + 1], values[i + 1]);
      else
        add_word(r, a, cols[i], values[i]);
  endfunction

  // a word with only its second entry valid is legal and is added now and then
  function automatic void add_word_second_only(tile_row r, int a, int col, int b);
    logic [63:0] data;
    data = {8'($urandom), 8'(b), 16'(col), 32'($urandom)};
    r.word_data.push_back(data);
    r.word_mask.push_back(2'b10);
    r.word_value.push_back(a);
  endfunction

  function automatic void row_items(tile_row r, output int item_col[$], output int item_value[$]);
    item_col.delete();
    item_value.delete();
    foreach (r.word_data[w])
      for (int e = 0; e < 2; e++)
        if (r.word_mask[w][e]) begin
          item_col.push_back(int'(r.word_data[w][32 * e +: 16]));
          item_value.push_back(r.word_value[w] * int'($signed(r.word_data[w][32 * e + 16 +: 8])));
        end
  endfunction

  function automatic void row_entries(tile_row r, output entry_t entries[$]);
    entries.delete();
    foreach (r.result.folds[f]) begin
      bit final_fold = (f == r.result.folds.size() - 1);
      int count = r.result.folds[f].col.size();
      if (count == 0)
        entries.push_back(make_entry(1, final_fold, 1, final_fold ? r.result.status : 0, r.row, 0, 0));
      for (int i = 0; i < count; i++)
        entries.push_back(make_entry(0, final_fold, i == count - 1,
                                     (final_fold && i == count - 1) ? r.result.status : 0, r.row,
                                     r.result.folds[f].col[i], r.result.folds[f].sum[i]));
    end
  endfunction

  // close is 1 to send the last DATA word as END, 0 for an END word of its own, -1 for either at random
  function automatic void finish_row(tile_row r, bit restart_allowed, bit faulted, int close = -1);
    int item_col[$];
    int item_value[$];
    entry_t entries[$];
    int k = r.chain_index;
    int overflowed;
    int entry_index = 0;
    r.restart_allowed = restart_allowed;
    r.faulted = faulted;
    r.close = r.word_data.size() > 0 && !restart_allowed && !faulted &&
              (close < 0 ? chance(close_pct) : close == 1);
    if (close == 1 && !r.close)
      fail($sformatf("bench: row %0d (%s) cannot end with its last DATA word", r.row, r.label));
    row_items(r, item_col, item_value);
    r.result = model.run_row(item_col, item_value, restart_allowed, faulted);
    row_entries(r, entries);

    // an overflowed A pass starts with an empty queue and reads nothing, so it fills all 64 words
    overflowed = r.result.restarts + r.result.truncated;
    for (int p = 0; p <= r.result.restarts; p++) begin
      pass_record pass = new;
      pass.overflowed = p < overflowed;
      pass.writes_left = pass.overflowed ? QUEUE_WORDS : r.result.spill_col.size() - QUEUE_WORDS * overflowed;
      r.passes.push_back(pass);
    end
    if (r.passes[r.passes.size() - 1].writes_left < 0 ||
        (r.result.truncated && r.result.spill_col.size() != QUEUE_WORDS * overflowed))
      fail($sformatf("bench: row %0d (%s) has %0d spill words for %0d overflowed passes", r.row, r.label,
                     r.result.spill_col.size(), overflowed));

    // the first entry of a fold leaves after its pass has ended, so an overflowed pass has dropped its queue
    foreach (r.result.folds[f]) begin
      int count = r.result.folds[f].col.size();
      for (int i = 0; i < (count == 0 ? 1 : count); i++) begin
        expected_results[k].push_back(entries[entry_index]);
        expected_pass_end[k].push_back((i == 0 && f < overflowed) ? r.passes[f] : null);
        entry_index++;
      end
    end
    foreach (r.result.spill_col[i]) begin
      expected_spill_col[k].push_back(r.result.spill_col[i]);
      expected_spill_value[k].push_back(r.result.spill_value[i]);
    end
    if (restart_allowed) begin
      repeat (r.result.restarts)
        expected_verdicts[k].push_back(1);
      expected_verdicts[k].push_back(0);
    end
    if (r.result.max_queue >= 32)
      model_qhigh[k] = 1;
    rows[k].push_back(r);
    rows_total[k]++;
  endfunction

  // results and spills of the row that finds the slot count
  bit calibrating = 0;
  entry_t calibration_results[$];
  logic [63:0] calibration_spills[$];

  // feeder
  bit feed_enable = 0;
  int credits[2] = '{FEED_DEPTH, FEED_DEPTH};
  tile_row current[2];
  pass_record current_pass[2];
  pass_record open_passes[2][$];
  logic [63:0] pass_data[2][$];
  logic [1:0] pass_kind[2][$];
  logic [1:0] pass_mask[2][$];
  int pass_value[2][$];
  bit waiting_verdict[2];
  longint hold_until[2];
  int restart_delay_max = 4;
  int feed_gap_pct = 0;
  bit prefer = 0;
  longint words_sent[2];
  longint data_sent[2];
  longint first_data_cycle[2];
  longint last_data_cycle[2];
  longint credit_waits[2];
  longint span_words[2];
  longint span_first[2];
  longint span_last[2];
  int close_words = 0;
  int close_single_words = 0;
  int start_after_close_same = 0;
  int start_after_close_other = 0;
  longint close_cycle = -10;
  int close_chain = 0;

  function automatic void build_pass(int k, bit restart);
    tile_row r = current[k];
    pass_data[k].delete();
    pass_kind[k].delete();
    pass_mask[k].delete();
    pass_value[k].delete();
    current_pass[k] = null;
    if (r.passes_sent < r.passes.size())
      current_pass[k] = r.passes[r.passes_sent];
    else if (r.passes.size() > 0)
      fail($sformatf("chain %0d row %0d (%s) starts pass %0d, the model has %0d", k, r.row, r.label,
                     r.passes_sent + 1, r.passes.size()));
    r.passes_sent++;
    pass_data[k].push_back({47'h0, restart, 16'(r.row)});
    pass_kind[k].push_back(2'(FEED_START));
    pass_mask[k].push_back(2'b00);
    pass_value[k].push_back(0);
    foreach (r.word_data[w]) begin
      pass_data[k].push_back(r.word_data[w]);
      pass_kind[k].push_back((r.close && w == r.word_data.size() - 1) ? 2'(FEED_END) : 2'(FEED_DATA));
      pass_mask[k].push_back(r.word_mask[w]);
      pass_value[k].push_back(r.word_value[w]);
    end
    if (!r.close) begin
      pass_data[k].push_back({62'h0, r.faulted, r.restart_allowed});
      pass_kind[k].push_back(2'(FEED_END));
      pass_mask[k].push_back(2'b00);
      pass_value[k].push_back(0);
    end
  endfunction

  function automatic bit can_send(int k);
    if (!feed_enable || waiting_verdict[k] || cycle < hold_until[k])
      return 0;
    if (current[k] == null) begin
      if (rows[k].size() == 0)
        return 0;
      current[k] = rows[k].pop_front();
      build_pass(k, 0);
    end
    if (pass_data[k].size() == 0)
      return 0;
    if (credits[k] == 0) begin
      credit_waits[k]++;
      return 0;
    end
    return 1;
  endfunction

  function automatic void note_word(int k, logic [1:0] kind, logic [1:0] mask);
    if (span_words[k] == 0)
      span_first[k] = cycle;
    span_last[k] = cycle;
    span_words[k]++;
    if (mask != 2'b00) begin
      if (data_sent[k] == 0)
        first_data_cycle[k] = cycle;
      last_data_cycle[k] = cycle;
      data_sent[k]++;
      if (current_pass[k] != null)
        if (!current_pass[k].active) begin
          current_pass[k].active = 1;
          open_passes[k].push_back(current_pass[k]);
        end
    end
    if (kind == 2'(FEED_START) && close_cycle == cycle - 1) begin
      if (close_chain == k)
        start_after_close_same++;
      else
        start_after_close_other++;
    end
    if (kind == 2'(FEED_END)) begin
      if (current_pass[k] != null)
        current_pass[k].end_sent = 1;
      if (mask != 2'b00) begin
        close_words++;
        if (mask == 2'b01)
          close_single_words++;
        close_cycle = cycle;
        close_chain = k;
      end
    end
  endfunction

  always @(posedge clk) begin
    automatic int k;
    automatic bit sent = 0;
    for (int c = 0; c < 2; c++)
      if (credit_ret[c] && rst_n) begin
        credits[c]++;
        if (credits[c] > FEED_DEPTH)
          fail($sformatf("chain %0d returned more credits than words sent", c));
      end
    for (int c = 0; c < 2; c++)
      if (res_verdict[c] && rst_n) begin
        if (!waiting_verdict[c] || expected_verdicts[c].size() == 0) begin
          fail($sformatf("chain %0d verdict with no END awaiting one", c));
        end else begin
          automatic bit restart = expected_verdicts[c].pop_front();
          if (res_restart[c] != restart)
            fail($sformatf("chain %0d row %0d (%s) verdict restart %0d, expected %0d", c, current[c].row,
                           current[c].label, res_restart[c], restart));
          waiting_verdict[c] = 0;
          if (current_pass[c] != null)
            if (current_pass[c].overflowed)
              discard_queue(c, current_pass[c]);
          // the feeder may spend a few cycles on lookups before the chain's next word
          hold_until[c] = cycle + rand_range(0, restart_delay_max);
          if (res_restart[c])
            build_pass(c, 1);
          else
            current[c] = null;
        end
      end
    feed_valid <= 1'b0;
    if (!chance(feed_gap_pct)) begin
      for (int n = 0; n < 2 && !sent; n++) begin
        k = n == 0 ? int'(prefer) : int'(!prefer);
        if (can_send(k)) begin
          automatic logic [1:0] kind = pass_kind[k].pop_front();
          automatic logic [1:0] mask = pass_mask[k].pop_front();
          feed_valid <= 1'b1;
          feed_chain <= k[0];
          feed_kind <= kind;
          feed_mask <= mask;
          feed_value <= 8'(pass_value[k].pop_front());
          feed_data <= pass_data[k].pop_front();
          credits[k]--;
          words_sent[k]++;
          sent = 1;
          note_word(k, kind, mask);
          if (kind == 2'(FEED_END)) begin
            if (current[k].restart_allowed)
              waiting_verdict[k] = 1;
            else
              current[k] = null;
          end
        end
      end
    end
    prefer = !prefer;
  end

  // spill store: in-order reads with random delay, no back-pressure on replay. A receiver may hold its ready
  // low until it sees valid, so with ready_waits_for_valid both sinks do.
  bit ready_waits_for_valid = 0;
  logic [63:0] spill_memory[128];
  bit spill_written[128];
  int spill_ready_pct = 100;
  int replay_delay_min = 1;
  int replay_delay_max = 4;
  logic [63:0] read_data[$];
  bit read_chain[$];
  longint read_due[$];
  longint last_due = 0;
  bit qhigh_seen[2];
  int spill_writes = 0;
  int spill_reads = 0;

  // queue occupancy as seen at the ports: live words are written and not yet read, and reading words are read
  // and not yet returned. Words of an overflowed pass are held in its record until the queue is discarded.
  int live[2];
  int reading[2];
  int early_writes = 0;
  int discards = 0;
  longint discard_cycle[2] = '{-10, -10};

  function automatic void discard_queue(int k, pass_record pass);
    if (!pass.discarded) begin
      pass.discarded = 1;
      discards++;
      discard_cycle[k] = cycle;
    end
  endfunction

  function automatic void note_write(int k);
    foreach (open_passes[k][i])
      if (open_passes[k][i].writes_left > 0) begin
        open_passes[k][i].writes_left--;
        if (!open_passes[k][i].end_sent) begin
          open_passes[k][i].early++;
          early_writes++;
        end
        if (!open_passes[k][i].overflowed)
          live[k]++;
        else if (!open_passes[k][i].discarded)
          open_passes[k][i].held++;
        return;
      end
    live[k]++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && replay_valid)
      reading[replay_chain]--;
    if (rst_n && spill_valid && spill_ready) begin
      automatic int k = spill_addr[6];
      if (spill_write) begin
        spill_writes++;
        note_write(k);
        if (spill_data[63:48] != 0)
          fail($sformatf("spill word %h has non-zero bits 63:48", spill_data));
        if (calibrating) begin
          calibration_spills.push_back(spill_data);
        end else if (expected_spill_col[k].size() == 0) begin
          fail($sformatf("chain %0d spilled column %0d value %0d, no spill expected", k, spill_data[15:0],
                         $signed(spill_data[47:16])));
        end else begin
          automatic int col = expected_spill_col[k].pop_front();
          automatic int value = expected_spill_value[k].pop_front();
          if (spill_data[15:0] != col[15:0] || $signed(spill_data[47:16]) != value)
            fail($sformatf("chain %0d spilled column %0d value %0d, expected column %0d value %0d", k,
                           spill_data[15:0], $signed(spill_data[47:16]), col, value));
        end
        spill_memory[spill_addr] = spill_data;
        spill_written[spill_addr] = 1;
      end else begin
        automatic longint due = cycle + rand_range(replay_delay_min, replay_delay_max);
        spill_reads++;
        if (!spill_written[spill_addr])
          fail($sformatf("chain %0d reads spill word %0d that holds no unread item", k, spill_addr[5:0]));
        if (live[k] == 0)
          fail($sformatf("chain %0d reads a word while its queue holds no replayable word", k));
        else
          live[k]--;
        reading[k]++;
        spill_written[spill_addr] = 0;
        if (due <= last_due)
          due = last_due + 1;
        last_due = due;
        read_data.push_back(spill_memory[spill_addr]);
        read_chain.push_back(k[0]);
        read_due.push_back(due);
      end
    end
    spill_ready <= (!ready_waits_for_valid || spill_valid) && chance(spill_ready_pct);
    if (rst_n && read_due.size() > 0 && read_due[0] <= cycle) begin
      replay_valid <= 1'b1;
      replay_chain <= read_chain.pop_front();
      replay_data <= read_data.pop_front();
      void'(read_due.pop_front());
    end else begin
      replay_valid <= 1'b0;
    end
    for (int c = 0; c < 2; c++)
      if (rst_n && res_qhigh[c])
        qhigh_seen[c] = 1;
  end

  // queue-empty flag against the port model. The flag is registered, so it may lag the queue by one cycle,
  // and it is judged only where a bound holds in two cycles running. The lower bound counts the words of an
  // A pass written before its END was sent, and a write request of that pass from the cycle it is offered.
  // An A pass reads nothing, and the row before it has emptied the queue, so these words are all still
  // queued. When a replayed word leaves the queue is not specified, so the upper bound keeps it until its
  // read data has returned.
  bit flag_checks_armed = 0;
  int reset_edges = 0;
  int low_before[2];
  int high_before[2] = '{UNKNOWN_WORDS, UNKNOWN_WORDS};
  int flag_low_judged = 0;
  int flag_high_judged = 0;
  int flag_high_after_discard = 0;
  int flag_reset_judged = 0;

  function automatic int queue_low(int k);
    int words = 0;
    bit offered = spill_valid && spill_write && spill_addr[6] == k;
    foreach (open_passes[k][i]) begin
      if (!open_passes[k][i].end_sent)
        words += open_passes[k][i].early + int'(offered && open_passes[k][i].writes_left > 0);
      if (open_passes[k][i].writes_left > 0)
        offered = 0;
    end
    return words;
  endfunction

  // a pass with writes still to come may have taken words that the ports do not show yet
  function automatic int queue_high(int k);
    int words = live[k] + reading[k];
    if (calibrating)
      return UNKNOWN_WORDS;
    foreach (open_passes[k][i]) begin
      if (open_passes[k][i].writes_left > 0)
        return UNKNOWN_WORDS;
      if (open_passes[k][i].overflowed && !open_passes[k][i].discarded)
        words += open_passes[k][i].held;
    end
    return words;
  endfunction

  always @(posedge clk)
    reset_edges <= rst_n ? 0 : reset_edges + 1;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 2) begin
        flag_reset_judged++;
        if (res_qempty !== 2'b11)
          fail($sformatf("spill queue empty flags %b after %0d cycles of reset", res_qempty, reset_edges));
      end
      low_before = '{0, 0};
      high_before = '{0, 0};
    end else if (flag_checks_armed) begin
      for (int k = 0; k < 2; k++) begin
        automatic int low = queue_low(k);
        automatic int high = queue_high(k);
        if (low_before[k] > 0 && low > 0) begin
          flag_low_judged++;
          if (res_qempty[k] !== 1'b0)
            fail($sformatf("chain %0d shows an empty spill queue while it holds at least %0d words", k, low));
        end
        if (high_before[k] == 0 && high == 0) begin
          flag_high_judged++;
          if (cycle - discard_cycle[k] <= 3)
            flag_high_after_discard++;
          if (res_qempty[k] !== 1'b1)
            fail($sformatf("chain %0d shows a spill queue in use while it is empty", k));
        end
        low_before[k] = low;
        high_before[k] = high;
        for (int i = open_passes[k].size() - 1; i >= 0; i--)
          if (open_passes[k][i].writes_left == 0 && open_passes[k][i].end_sent &&
              (!open_passes[k][i].overflowed || open_passes[k][i].discarded))
            open_passes[k].delete(i);
      end
    end
  end

  // result sink
  int res_ready_pct = 100;
  longint first_result_cycle = -1;
  int fold_chain = -1;

  function automatic int result_chain(entry_t got);
    int found = -1;
    for (int k = 0; k < 2; k++)
      if (expected_results[k].size() > 0 && expected_results[k][0][63:48] == got[63:48])
        if (found < 0 || expected_results[k][0] == got)
          found = k;
    return found;
  endfunction

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      automatic entry_t got = make_entry(res_empty, res_row_last, res_last, res_status, res_row, res_col, res_sum);
      automatic int k = (fold_chain >= 0) ? fold_chain : result_chain(got);
      if (first_result_cycle < 0)
        first_result_cycle = cycle;
      results_checked++;
      if (calibrating) begin
        calibration_results.push_back(got);
      end else if (k < 0) begin
        fail($sformatf("result of a row that neither chain has waiting: %s", entry_text(got)));
      end else if (expected_results[k].size() == 0) begin
        fail($sformatf("chain %0d result inside its fold with none expected: %s", k, entry_text(got)));
      end else begin
        automatic entry_t want = expected_results[k].pop_front();
        automatic pass_record ended = expected_pass_end[k].pop_front();
        if (ended != null)
          discard_queue(k, ended);
        if (got != want)
          fail($sformatf("chain %0d result\n    expected %s\n    received %s", k, entry_text(want),
                         entry_text(got)));
        if (want[67] && want[66])
          rows_done[k]++;
      end
      fold_chain = (calibrating || k < 0 || got[66]) ? -1 : k;
    end
    res_ready <= (!ready_waits_for_valid || res_valid) && chance(res_ready_pct);
  end

  // reduction bus: one register, no reset
  logic [511:0] rbus_previous = '0;
  int rbus_cycles = 0;

  always @(posedge clk) begin
    automatic logic [511:0] next_value;
    if (rbus_cycles > 1 && rbus_out !== rbus_previous)
      fail("rbus_out is not rbus_in of the cycle before");
    rbus_previous = rbus_in;
    rbus_cycles++;
    for (int w = 0; w < 16; w++)
      next_value[32 * w +: 32] = $urandom;
    rbus_in <= next_value;
  end

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_done(int limit, string phase);
    longint last_progress = cycle;
    int last_checked = results_checked;
    longint last_words = words_sent[0] + words_sent[1];
    while (expected_results[0].size() > 0 || expected_results[1].size() > 0 || rows[0].size() > 0 ||
           rows[1].size() > 0 || current[0] != null || current[1] != null) begin
      @(posedge clk);
      if (results_checked != last_checked || words_sent[0] + words_sent[1] != last_words) begin
        last_checked = results_checked;
        last_words = words_sent[0] + words_sent[1];
        last_progress = cycle;
      end
      if (cycle - last_progress > limit) begin
        fail($sformatf("%s: no result for %0d cycles; results left %0d/%0d, rows left %0d/%0d", phase, limit,
                       expected_results[0].size(), expected_results[1].size(), rows[0].size(), rows[1].size()));
        for (int k = 0; k < 2; k++)
          if (current[k] != null)
            $display("    chain %0d row %0d (%s): waiting for verdict %0d, %0d words left in the pass", k,
                     current[k].row, current[k].label, waiting_verdict[k], pass_data[k].size());
        return;
      end
    end
    wait_clk(20);
    for (int k = 0; k < 2; k++) begin
      if (expected_spill_col[k].size() != 0)
        fail($sformatf("%s: chain %0d has %0d expected spills never written", phase, k,
                       expected_spill_col[k].size()));
      if (credits[k] != FEED_DEPTH)
        fail($sformatf("%s: chain %0d holds %0d of its %0d credits at rest", phase, k, credits[k], FEED_DEPTH));
    end
  endtask

  // a core reset of the tile: the spill store and the feeder restart empty with it
  task automatic hold_reset(int length);
    @(negedge clk);
    feed_enable = 0;
    rst_n = 1'b0;
    wait_clk(length);
    @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      rows[k].delete();
      current[k] = null;
      current_pass[k] = null;
      open_passes[k].delete();
      pass_data[k].delete();
      pass_kind[k].delete();
      pass_mask[k].delete();
      pass_value[k].delete();
      waiting_verdict[k] = 0;
      credits[k] = FEED_DEPTH;
      expected_results[k].delete();
      expected_pass_end[k].delete();
      expected_spill_col[k].delete();
      expected_spill_value[k].delete();
      expected_verdicts[k].delete();
      live[k] = 0;
      reading[k] = 0;
    end
    fold_chain = -1;
    read_data.delete();
    read_chain.delete();
    read_due.delete();
    foreach (spill_written[i])
      spill_written[i] = 0;
  endtask

  // feeding resumes so that the first word is taken in the first cycle out of reset
  task automatic release_reset();
    @(negedge clk);
    feed_enable = 1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // row builders
  function automatic void random_row(int k, int words, int col_low, int col_high, bit restart_allowed,
                                     bit faulted, string label, int close = -1);
    tile_row r = new_row(k, label);
    for (int w = 0; w < words; w++) begin
      int a = rand_range(-128, 127);
      if (chance(5) || (w == words - 1 && chance(30)))
        add_word(r, a, rand_range(col_low, col_high), rand_range(-128, 127));
      else if (chance(3))
        add_word_second_only(r, a, rand_range(col_low, col_high), rand_range(-128, 127));
      else
        add_word(r, a, rand_range(col_low, col_high), rand_range(-128, 127), 1, rand_range(col_low, col_high),
                 rand_range(-128, 127));
    end
    finish_row(r, restart_allowed, faulted, close);
  endfunction

  function automatic void listed_row(int k, int a, int cols[$], int values[$], string label,
                                     bit restart_allowed = 0, bit faulted = 0, int close = -1);
    tile_row r = new_row(k, label);
    add_items(r, a, cols, values);
    finish_row(r, restart_allowed, faulted, close);
  endfunction

  function automatic void fill_values(int count, output int values[$]);
    values.delete();
    repeat (count)
      values.push_back(rand_range(-128, 127));
  endfunction

  function automatic void shuffle_range(int low, int count, output int cols[$]);
    cols.delete();
    for (int c = 0; c < count; c++)
      cols.push_back(low + c);
    cols.shuffle();
  endfunction

  // runs
  task automatic run_chain_hazards();
    int cols[$];
    int values[$];
    for (int k = 0; k < 2; k++) begin
      // hit in a middle slot with larger tail slots, chain not full
      cols = '{3, 5, 9, 12, 14, 4, 5, 3, 14, 13, 5, 4, 12};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "middle hits, chain not full");

      // the same with a full chain
      cols.delete();
      for (int c = 0; c < slots; c++)
        cols.push_back(2 * c);
      cols = {cols, 10, 11, 12, 12, 11, 2 * slots - 4, 1, 2 * slots - 6, 2 * slots - 6, 0};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "middle hits, chain full");

      // deferred accumulate followed by a shift of that slot
      cols = '{10, 20, 30, 20, 15, 20, 5, 20, 12, 30};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "accumulate then shift");

      // deferred accumulate followed by hits on the same slot
      cols = '{8, 8, 8, 8, 9, 9, 8, 9, 8, 8, 8};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "accumulate then hit");

      // deferred accumulate on the tail followed by its spill
      cols.delete();
      for (int c = 0; c < slots; c++)
        cols.push_back(100 + c);
      cols = {cols, 100 + slots - 1, 50, 100 + slots - 2, 51, 100 + slots - 3, 100 + slots - 3, 52};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "accumulate then spill of the slot");

      // spills early in the row, then hits on every slot while the spilled words wait
      cols.delete();
      for (int c = 0; c < slots + 4; c++)
        cols.push_back(60 + c);
      for (int c = 0; c < 2 * slots; c++)
        cols.push_back(60 + c % slots);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "spills, then hits while they wait");

      // deferred accumulate followed by the fold emission, the END on its own and in the last DATA word
      for (int close = 0; close < 2; close++) begin
        cols = '{40, 41, 42, 41};
        fill_values(cols.size(), values);
        listed_row(k, rand_range(-128, 127), cols, values, "accumulate then fold emission", 0, 0, close);
        cols = '{40, 41, 42, 42, 42};
        fill_values(cols.size(), values);
        listed_row(k, rand_range(-128, 127), cols, values, "accumulate then fold emission, same word", 0, 0, close);
      end

      // empty rows, plain and faulted, then a row of a single closing word right behind them
      cols.delete();
      values.delete();
      listed_row(k, 1, cols, values, "empty row");
      listed_row(k, 1, cols, values, "empty faulted row", 0, 1);
      listed_row(k, rand_range(-128, 127), '{7}, '{rand_range(-128, 127)}, "one closing entry", 0, 0, 1);
      listed_row(k, rand_range(-128, 127), '{9, 9}, '{rand_range(-128, 127), rand_range(-128, 127)},
                 "one closing word, second entry hits the first", 0, 0, 1);
      listed_row(k, rand_range(-128, 127), '{9, 4}, '{rand_range(-128, 127), rand_range(-128, 127)},
                 "one closing word, second entry shifts the first", 0, 0, 1);
    end
    wait_done(3000, "hazard rows");

    // random rows on a narrow column range
    for (int n = 0; n < 30; n++)
      for (int k = 0; k < 2; k++)
        random_row(k, rand_range(1, 24), 0, rand_range(4, slots + 6), 0, 0, "narrow random row");
    wait_done(3000, "narrow random rows");
  endtask

  task automatic run_fold_rules();
    int cols[$];
    int values[$];
    for (int k = 0; k < 2; k++) begin
      // B rows {0..15} then {16} twice, ending on the repeated column
      cols.delete();
      for (int c = 0; c < 16; c++)
        cols.push_back(c);
      cols = {cols, 16, 16};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "0..15 then 16 twice", 0, 0, 1);

      // a column above a full chain's tail is queued, below it evicts the tail; the last word does both
      cols.delete();
      for (int c = 0; c < slots; c++)
        cols.push_back(20 + c);
      cols = {cols, 60, 61, 5, 60, 6, 20 + slots - 2, 70, 7};
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "above and below a full chain's tail", 0, 0, 1);

      // descending columns: every item evicts the tail
      cols.delete();
      for (int c = 3 * slots; c > 0; c--)
        cols.push_back(c);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "descending columns", 0, 0, 0);
      cols.push_back(0);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "descending columns, one closing entry", 0, 0, 1);

      // three folds of distinct columns, the last word holding one entry above the tail
      shuffle_range(300, 2 * slots + 5, cols);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "three folds, one closing entry", 0, 0, 1);

      // several folds with repeats
      cols.delete();
      for (int i = 0; i < 90; i++)
        cols.push_back(rand_range(0, 2 * slots + 10));
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "three folds with repeats");

      // overflow of the queue, restart allowed and not
      cols.delete();
      for (int i = 0; i < 100; i++)
        cols.push_back(200 - i);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "overflow, restart allowed", 1, 0);
      listed_row(k, rand_range(-128, 127), cols, values, "overflow, no restart", 0, 0, 0);
      listed_row(k, rand_range(-128, 127), cols, values, "overflow, no restart, closing word", 0, 0, 1);
      listed_row(k, rand_range(-128, 127), cols, values, "overflow, no restart, faulted", 0, 1);
      cols.delete();
      for (int i = 0; i < 30; i++)
        cols.push_back(i);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "restart allowed, not needed", 1, 0);
    end
    wait_done(5000, "fold rules");

    // a restart pass whose dropped items are scattered among the kept ones, with the chain stalling on spills
    spill_ready_pct = 40;
    for (int k = 0; k < 2; k++) begin
      shuffle_range(1, 100, cols);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "scattered drops in a stalled restart pass", 1, 0);
    end
    wait_done(5000, "scattered drops in a stalled restart pass");
    spill_ready_pct = 100;
    if (flag_high_after_discard == 0)
      fail("the queue-empty flag was never judged just after a queue was discarded");

    // both limits at once, the upper on chain 0 and the lower on chain 1
    saturation_row(0, 1);
    saturation_row(1, -1);
    wait_done(5000, "saturation");
  endtask

  // one column past a limit, back from it, spilled at the limit's edge and pushed past it again in the replay
  function automatic void saturation_row(int k, int sign);
    tile_row r = new_row(k, sign > 0 ? "upper saturation" : "lower saturation");
    int a = sign > 0 ? -128 : 127;
    int words = sign > 0 ? 65540 : 66056;
    for (int w = 0; w < words; w++)
      add_word(r, a, 1000, -128, 1, 1000, -128);
    add_word(r, -1, 1000, sign, 1, 1000, sign);
    for (int c = 0; c < slots; c++)
      add_word(r, 1, c, rand_range(-128, 127));
    add_word(r, a, 1000, -128, 1, 1000, -128);
    add_word(r, -1, 1000, sign);
    finish_row(r, 0, 0);
    if (r.result.folds.size() != 2 || r.result.folds[1].col.size() != 1 ||
        r.result.folds[1].sum[0] != (sign > 0 ? 32'sh7fff_fffe : 32'sh8000_0001))
      fail($sformatf("bench model does not end the replayed column one inside the %s limit",
                     sign > 0 ? "upper" : "lower"));
  endfunction

  task automatic run_replay_boundary();
    int cols[$];
    int values[$];
    longint start;
    for (int n = 0; n < 6; n++)
      for (int k = 0; k < 2; k++) begin
        // the first spill is the last product, sent as a closing word of one entry in the first four rows
        cols.delete();
        for (int c = 0; c < slots; c++)
          cols.push_back(10 + c);
        cols.push_back(n % 2 == 0 ? 10 + slots + n : 2 + n);
        fill_values(cols.size(), values);
        listed_row(k, rand_range(-128, 127), cols, values, "first spill on the last product", 0, 0, n < 4);
        cols.delete();
        for (int c = 0; c < 8; c++)
          cols.push_back(rand_range(0, 12));
        fill_values(cols.size(), values);
        listed_row(k, rand_range(-128, 127), cols, values, "row waiting behind a replay");
      end
    wait_done(5000, "replay at a row boundary");

    // one chain alone at a word a cycle while credits last, so that a closing word is followed at once by the
    // next START; every third row folds and replays
    for (int n = 0; n < 12; n++)
      if (n % 3 == 2)
        random_row(0, 15, 0, 2 * slots, 0, 0, "folding closing row on one chain", 1);
      else
        random_row(0, rand_range(1, 4), 0, 12, 0, 0, "closing row on one chain", 1);
    wait_done(3000, "closing rows on one chain");
    if (start_after_close_same == 0)
      fail("no START followed a closing word of its chain in the next cycle");

    // longer replays behind which rows wait, with a slow spill store
    spill_ready_pct = 50;
    replay_delay_max = 12;
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 2; k++) begin
        random_row(k, rand_range(10, 40), 0, rand_range(20, 60), 0, 0, "replaying row");
        random_row(k, rand_range(1, 6), 0, 10, 0, 0, "row behind a replay");
      end
    wait_done(8000, "replays with a slow spill store");

    // one nonzero on SLOTS + 64 columns queues exactly 64 words, and every replayed item past the first fold
    // spills again, so the replay passes stall on the slow store
    spill_ready_pct = 30;
    replay_delay_max = 3;
    for (int k = 0; k < 2; k++) begin
      cols.delete();
      for (int c = 0; c < slots + 64; c++)
        cols.push_back(900 + c);
      fill_values(cols.size(), values);
      listed_row(k, rand_range(-128, 127), cols, values, "a full queue replayed through a slow store");
    end
    wait_done(8000, "a full queue replayed through a slow store");

    // a reset while chain 0's queue holds words and chain 1 is busy, then rows from the first cycle after it
    spill_ready_pct = 100;
    replay_delay_max = 20;
    shuffle_range(500, slots + 12, cols);
    fill_values(cols.size(), values);
    listed_row(0, rand_range(-128, 127), cols, values, "row cut by a reset", 0, 0, 0);
    random_row(1, 16, 0, 40, 0, 0, "row cut by a reset");
    start = cycle;
    while (live[0] < 3 && cycle - start < 2000)
      @(posedge clk);
    if (live[0] < 3)
      fail("chain 0 never held three spilled words before the reset");
    hold_reset(16);
    shuffle_range(700, 2 * slots + 3, cols);
    fill_values(cols.size(), values);
    listed_row(0, rand_range(-128, 127), cols, values, "folding row after a reset", 0, 0, 1);
    random_row(1, 8, 0, 30, 0, 0, "row after a reset");
    release_reset();
    wait_done(5000, "rows after a reset");
  endtask

  task automatic run_latency();
    int cols[$];
    int values[$];
    longint feed_cycle;
    longint latency;
    longint span[2];
    int words = 200;

    // one word on an idle tile, with an END word of its own
    data_sent[0] = 0;
    first_result_cycle = -1;
    listed_row(0, 3, '{5, 5}, '{7, -9}, "single word", 0, 0, 0);
    wait_done(500, "single word");
    feed_cycle = first_data_cycle[0];
    $display("FIGURE tile_result_latency %0d", first_result_cycle - feed_cycle);
    if (first_result_cycle - feed_cycle < 6)
      fail($sformatf("result %0d cycles after its only word, earlier than the insert stage allows",
                     first_result_cycle - feed_cycle));
    if (first_result_cycle - feed_cycle > 40)
      fail($sformatf("result %0d cycles after its only word", first_result_cycle - feed_cycle));

    // both chains follow one cycle table, so chain 1 must give the same figure
    data_sent[1] = 0;
    latency = first_result_cycle - feed_cycle;
    first_result_cycle = -1;
    listed_row(1, 3, '{5, 5}, '{7, -9}, "single word", 0, 0, 0);
    wait_done(500, "single word on chain 1");
    if (first_result_cycle - first_data_cycle[1] != latency)
      fail($sformatf("chain 1 gives its result %0d cycles after its only word, chain 0 after %0d",
                     first_result_cycle - first_data_cycle[1], latency));

    // both chains at full rate: one word every two cycles each, hits back to back
    for (int k = 0; k < 2; k++) begin
      tile_row r = new_row(k, "full rate");
      for (int w = 0; w < words; w++)
        add_word(r, rand_range(-128, 127), rand_range(0, 15), rand_range(-128, 127), 1, rand_range(0, 15),
                 rand_range(-128, 127));
      data_sent[k] = 0;
      credit_waits[k] = 0;
      finish_row(r, 0, 0, 0);
    end
    wait_done(2000, "full rate");
    for (int k = 0; k < 2; k++) begin
      span[k] = last_data_cycle[k] - first_data_cycle[k] + 1;
      $display("chain %0d: %0d words in %0d cycles, %0d cycles without a credit", k, words, span[k],
               credit_waits[k]);
      if (span[k] > 2 * words + 12)
        fail($sformatf("chain %0d took %0d cycles for %0d words, one product a cycle needs %0d", k, span[k],
                       words, 2 * words));
    end

    // short rows that end with their last DATA word, both chains at full rate. START and the closing word's
    // END take one insert cycle each, so a row of w full words needs 2w + 2 cycles, as long as its w + 1 feed
    // words take, and a lost cycle per row adds up over the rows.
    for (int k = 0; k < 2; k++) begin
      span_words[k] = 0;
      credit_waits[k] = 0;
      for (int n = 0; n < 32; n++)
        closing_row(k, rand_range(4, 9), 0);
    end
    wait_done(2000, "closing rows at full rate");
    for (int k = 0; k < 2; k++) begin
      span[k] = span_last[k] - span_first[k] + 1;
      $display("chain %0d: %0d words of closing rows in %0d cycles, %0d cycles without a credit", k,
               span_words[k], span[k], credit_waits[k]);
      if (span[k] > 2 * span_words[k] + 12)
        fail($sformatf("chain %0d took %0d cycles for %0d words of closing rows, the insert stage needs %0d", k,
                       span[k], span_words[k], 2 * span_words[k]));
    end

    // the same with closing words of one entry
    for (int k = 0; k < 2; k++)
      for (int n = 0; n < 12; n++)
        closing_row(k, rand_range(2, 9), 1);
    wait_done(2000, "closing rows of one entry at full rate");
    if (start_after_close_other == 0)
      fail("no START followed a closing word of the other chain in the next cycle");
  endtask

  // a row on three columns, so that its fold leaves long before the next one
  function automatic void closing_row(int k, int length, bit single);
    tile_row r = new_row(k, single ? "closing rows of one entry at full rate" : "closing rows at full rate");
    for (int w = 0; w < length; w++)
      if (single && w == length - 1)
        add_word(r, rand_range(-128, 127), rand_range(0, 2), rand_range(-128, 127));
      else
        add_word(r, rand_range(-128, 127), rand_range(0, 2), rand_range(-128, 127), 1, rand_range(0, 2),
                 rand_range(-128, 127));
    finish_row(r, 0, 0, 1);
  endfunction

  task automatic run_random();
    ready_waits_for_valid = 1;
    feed_gap_pct = 20;
    res_ready_pct = 70;
    spill_ready_pct = 70;
    replay_delay_max = 10;
    for (int n = 0; n < 40; n++)
      for (int k = 0; k < 2; k++) begin
        int span = chance(50) ? rand_range(4, 24) : rand_range(20, 120);
        int words = chance(5) ? 0 : rand_range(1, chance(10) ? 80 : 30);
        random_row(k, words, rand_range(0, 100), 100 + span, chance(30), chance(10), "random row");
      end
    wait_done(8000, "random rows");
  endtask

  // the tile has no ID register, so the slot count is the size of the first fold of a 21-column row
  task automatic calibrate();
    tile_row r = new_row(0, "slot count");
    int cols[$];
    int values[$];
    int item_col[$];
    int item_value[$];
    entry_t entries[$];
    longint start = cycle;
    for (int c = 0; c < 21; c++) begin
      cols.push_back(3 * c + 1);
      values.push_back(c - 10);
    end
    add_items(r, 1, cols, values);
    r.restart_allowed = 0;
    r.faulted = 0;
    r.close = 0;
    calibrating = 1;
    rows[0].push_back(r);
    while (cycle - start < 3000 &&
           !(calibration_results.size() > 0 && calibration_results[calibration_results.size() - 1][67:66] == 2'b11))
      @(posedge clk);
    wait_clk(10);
    calibrating = 0;
    slots = 0;
    while (slots < calibration_results.size() && !calibration_results[slots][66])
      slots++;
    slots++;
    if (calibration_results.size() == 0 || slots < 8 || slots > 20) begin
      fail($sformatf("slot count from the first fold is %0d (%0d results)", slots, calibration_results.size()));
      slots = 16;
    end
    $display("%0d slots per chain", slots);
    model = new(slots);
    row_items(r, item_col, item_value);
    r.result = model.run_row(item_col, item_value, 0, 0);
    row_entries(r, entries);
    if (entries.size() != calibration_results.size())
      fail($sformatf("slot count row gave %0d results, expected %0d", calibration_results.size(), entries.size()));
    foreach (entries[i])
      if (i < calibration_results.size() && entries[i] != calibration_results[i])
        fail($sformatf("slot count row result %0d\n    expected %s\n    received %s", i, entry_text(entries[i]),
                       entry_text(calibration_results[i])));
    if (calibration_spills.size() != r.result.spill_col.size())
      fail($sformatf("slot count row wrote %0d spill words, expected %0d", calibration_spills.size(),
                     r.result.spill_col.size()));
    foreach (calibration_spills[i])
      if (i < r.result.spill_col.size() && (calibration_spills[i][15:0] != r.result.spill_col[i][15:0] ||
                                            $signed(calibration_spills[i][47:16]) != r.result.spill_value[i]))
        fail($sformatf("slot count row spill %0d is %h", i, calibration_spills[i]));
  endtask

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // before the first clock edge, so that no output is judged from the random start state
    #1ps;
    rst_n = 1'b0;
    flag_checks_armed = 1;
    wait_clk(20);
    @(negedge clk);
    feed_enable = 1;
    rst_n = 1'b1;
    wait_clk(5);
    calibrate();
    case (test_name)
      "chain_hazards": run_chain_hazards();
      "fold_rules": run_fold_rules();
      "replay_boundary": run_replay_boundary();
      "latency": run_latency();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    for (int k = 0; k < 2; k++)
      if (qhigh_seen[k] != model_qhigh[k])
        fail($sformatf("chain %0d queue-high flag seen %0d, a queue of 32 words expected %0d", k, qhigh_seen[k],
                       model_qhigh[k]));
    if (res_qempty != 2'b11)
      fail($sformatf("spill queue empty flags %b on an idle tile", res_qempty));
    $display("%s: %0d result entries, %0d rows, %0d spill writes, %0d spill reads checked", test_name,
             results_checked, rows_done[0] + rows_done[1], spill_writes, spill_reads);
    $display("%0d closing words (%0d of one entry), %0d and %0d STARTs right after one on the same and the other",
             close_words, close_single_words, start_after_close_same, start_after_close_other);
    $display("queue-empty flag judged low in %0d and high in %0d chain cycles, %0d in reset, %0d discards",
             flag_low_judged, flag_high_judged, flag_reset_judged, discards);
    $display("%0d spill words written before the END of their pass", early_writes);
    if (results_checked == 0)
      fail("no result was checked");
    if (close_words == 0 || close_single_words == 0)
      fail("no closing word, or none of one entry, was sent");
    if (flag_high_judged == 0 || flag_reset_judged == 0 || (early_writes > 0 && flag_low_judged == 0))
      fail("the queue-empty flag was not judged in every state");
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
      if ($realtime > (test_name == "fold_rules" ? 300000.0 : 100000.0)) begin
        $display("BENCH FAIL: watchdog at %0.3f ns", $realtime);
        $finish;
      end
    end
  end

endmodule
