package engine_model;

  localparam int QUEUE_WORDS = 64;
  localparam int RESTART_LIMIT = 128;
  localparam int LANES = 10;
  localparam int NO_BOUNDARY = 32'h7fff_ffff;

  localparam int STATUS_OK = 0;
  localparam int STATUS_FAULT = 1;
  localparam int STATUS_OVERFLOW = 2;

  function automatic int sat32(longint value);
    if (value > 64'sd2147483647)
      return 32'sh7fff_ffff;
    if (value < -64'sd2147483648)
      return 32'sh8000_0000;
    return int'(value);
  endfunction

  class fold;
    int col[$];
    int sum[$];
  endclass

  class row_result;
    fold folds[$];
    int status;
    int restarts;
    bit truncated;
    int max_queue;
    // every spill word written, in order, over all passes
    int spill_col[$];
    int spill_value[$];
  endclass

  // one merge chain following the chain rule, pass by pass
  class chain;
    int slots;
    int slot_col[$];
    int slot_sum[$];
    int queue_col[$];
    int queue_value[$];
    int boundary;
    bit has_lower;
    int lower;
    bit a_pass;
    bit overflowed;
    row_result result;

    function new(int slots);
      this.slots = slots;
    endfunction

    function void start_pass(bit from_a);
      slot_col.delete();
      slot_sum.delete();
      boundary = NO_BOUNDARY;
      a_pass = from_a;
    endfunction

    function void spill(int col, int value);
      if (a_pass && queue_col.size() >= QUEUE_WORDS) begin
        overflowed = 1;
        return;
      end
      queue_col.push_back(col);
      queue_value.push_back(value);
      result.spill_col.push_back(col);
      result.spill_value.push_back(value);
      if (queue_col.size() > result.max_queue)
        result.max_queue = queue_col.size();
    endfunction

    function void insert(int col, int value);
      int position;
      position = slot_col.size();
      for (int i = 0; i < slot_col.size(); i++)
        if (slot_col[i] > col) begin
          position = i;
          break;
        end
      slot_col.insert(position, col);
      slot_sum.insert(position, value);
    endfunction

    function void take(int col, int value);
      int tail_col;
      int tail_sum;
      if (has_lower && col < lower)
        return;
      for (int i = 0; i < slot_col.size(); i++)
        if (slot_col[i] == col) begin
          slot_sum[i] = sat32(longint'(slot_sum[i]) + longint'(value));
          return;
        end
      if (slot_col.size() < slots) begin
        insert(col, value);
        return;
      end
      tail_col = slot_col[slot_col.size() - 1];
      tail_sum = slot_sum[slot_sum.size() - 1];
      if (col > tail_col) begin
        spill(col, value);
        if (col < boundary)
          boundary = col;
        return;
      end
      spill(tail_col, tail_sum);
      boundary = tail_col;
      void'(slot_col.pop_back());
      void'(slot_sum.pop_back());
      insert(col, value);
    endfunction

    function fold emit();
      fold f = new;
      f.col = slot_col;
      f.sum = slot_sum;
      return f;
    endfunction

    // items are the row's products in arrival order, faults already removed
    function row_result run_row(int item_col[$], int item_value[$], bit restartable, bit faulted);
      result = new;
      has_lower = 0;
      for (int pass = 0; pass < 4096; pass++) begin
        queue_col.delete();
        queue_value.delete();
        overflowed = 0;
        start_pass(1);
        foreach (item_col[i])
          take(item_col[i], item_value[i]);
        result.folds.push_back(emit());
        if (!overflowed) begin
          while (queue_col.size() > 0) begin
            int count = queue_col.size();
            start_pass(0);
            repeat (count) begin
              int col = queue_col.pop_front();
              int value = queue_value.pop_front();
              take(col, value);
            end
            result.folds.push_back(emit());
          end
          result.status = faulted ? STATUS_FAULT : STATUS_OK;
          return result;
        end
        if (restartable) begin
          lower = boundary;
          has_lower = 1;
          result.restarts++;
          continue;
        end
        result.truncated = 1;
        result.status = faulted ? STATUS_FAULT : STATUS_OVERFLOW;
        return result;
      end
      $display("ERROR: model did not finish a row");
      return result;
    endfunction
  endclass

  // plain sorted sequential saturating sum, used to cross-check the chain
  function automatic void sorted_sums(input int item_col[$], input int item_value[$],
                                      output int col_out[$], output int sum_out[$]);
    int sums[int];
    foreach (item_col[i]) begin
      if (!sums.exists(item_col[i]))
        sums[item_col[i]] = item_value[i];
      else
        sums[item_col[i]] = sat32(longint'(sums[item_col[i]]) + longint'(item_value[i]));
    end
    col_out.delete();
    sum_out.delete();
    foreach (sums[c]) begin
      col_out.push_back(c);
      sum_out.push_back(sums[c]);
    end
  endfunction

endpackage
