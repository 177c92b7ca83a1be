-- fold pipeline of one chain, one rule per clock cycle

const
  SLOTS: 4;
  COLUMNS: 5;
  QUEUE: 1;
  RETURNS: 1;        -- replay words read and not yet taken
  ROWS: 2;
  FIRST_ITEMS: 6;    -- most items of row 0
  LATER_ITEMS: 1;    -- most items of every later row
  PASS_IDS: 4;
  NONE: COLUMNS;     -- boundary at infinity, no lower bound

type
  column_t: 0..COLUMNS-1;
  bound_t: 0..COLUMNS;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  item_t: 0..FIRST_ITEMS-1;
  sum_t: 0..FIRST_ITEMS;
  pass_t: 0..PASS_IDS-1;
  queue_index_t: 0..QUEUE-1;
  return_index_t: 0..RETURNS-1;

  kind_t: enum { START, ITEM, FINISH };
  token_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    column: column_t;
    restart: boolean;   -- START of a restart pass
    allowed: boolean;   -- FINISH: restart allowed
    mark: boolean;      -- mapper's early spill mark
  end;

  entry_t: record
    column: column_t;
    total: sum_t;
  end;

  slot_r: record
    valid: boolean;
    column: column_t;
    total: sum_t;
  end;

  returned_t: record
    entry: entry_t;
    arrived: boolean;
  end;

  feed_phase_t: enum { FEED_START, FEED_ITEMS, FEED_WAIT, FEED_DONE };
  mode_t: enum { IDLE, A_PASS, REPLAY };
  outcome_t: enum { DROP, HIT, INSERT, ABOVE_TAIL, EVICT };

var
  -- rows as fed, kept for restart and for the expected sums
  items: array[row_t] of array[item_t] of column_t;
  lengths: array[row_t] of 0..FIRST_ITEMS;
  allowed: array[row_t] of boolean;

  -- feeder
  feed_phase: feed_phase_t;
  feed_row: row_t;
  feed_index: 0..FIRST_ITEMS;
  feed_restart: boolean;
  verdict_valid: boolean;
  verdict_restart: boolean;

  -- stages 2 to 4 and the mapper's pass count
  stage2: token_t;
  stage3: token_t;
  stage4: token_t;
  mapper_pass: pass_t;

  -- insert stage
  mode: mode_t;
  row: row_t;
  pass: pass_t;
  slots: array[slot_t] of slot_r;
  boundary: bound_t;
  lower: bound_t;
  saved_lower: bound_t;
  overflowed: boolean;
  pending_valid: boolean;
  pending_slot: slot_t;

  -- spill queue and replay
  queue: array[queue_index_t] of entry_t;
  queue_count: 0..QUEUE;
  to_read: 0..QUEUE;
  to_take: 0..QUEUE;
  returns: array[return_index_t] of returned_t;
  return_count: 0..RETURNS;

  -- columns emitted for the row in the insert stage
  emitted: array[column_t] of boolean;

function max_items(r: row_t): sum_t;
begin
  if r = 0 then return FIRST_ITEMS; else return LATER_ITEMS; end;
end;

function expected(r: row_t; c: column_t): sum_t;
var total: sum_t;
begin
  total := 0;
  for i: item_t do
    if i < lengths[r] then
      if items[r][i] = c then total := total + 1; end;
    end;
  end;
  return total;
end;

function slot_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid then n := n + 1; end;
  end;
  return n;
end;

-- sum of a slot with the deferred add that has not completed yet
function effective(s: slot_t): sum_t;
begin
  if pending_valid & pending_slot = s then
    return slots[s].total + 1;
  end;
  return slots[s].total;
end;

procedure clear_slots();
begin
  for s: slot_t do
    slots[s].valid := false;
    undefine slots[s].column;
    undefine slots[s].total;
  end;
  pending_valid := false;
  undefine pending_slot;
  boundary := NONE;
end;

procedure emit_fold();
begin
  for s: slot_t do
    if slots[s].valid then
      if emitted[slots[s].column] then
        error "column emitted in two folds";
      end;
      if effective(s) != expected(row, slots[s].column) then
        error "column sum differs from the sequential sum";
      end;
      emitted[slots[s].column] := true;
    end;
  end;
  clear_slots();
end;

procedure check_row_complete(truncated: boolean; bound: bound_t);
begin
  for c: column_t do
    if truncated then
      if emitted[c] != (expected(row, c) > 0 & c < bound) then
        error "overflow row holds other columns than those below the boundary";
      end;
    else
      if emitted[c] != (expected(row, c) > 0) then
        error "row lost a column";
      end;
    end;
  end;
end;

procedure end_row();
begin
  mode := IDLE;
  undefine row;
  lower := NONE;
  overflowed := false;
  for c: column_t do emitted[c] := false; end;
end;

procedure reset_all();
begin
  undefine items;
  for r: row_t do lengths[r] := 0; allowed[r] := false; end;
  feed_phase := FEED_START;
  feed_row := 0;
  feed_index := 0;
  feed_restart := false;
  verdict_valid := false;
  verdict_restart := false;
  undefine stage2; stage2.valid := false;
  undefine stage3; stage3.valid := false;
  undefine stage4; stage4.valid := false;
  mapper_pass := 0;
  mode := IDLE;
  undefine row;
  pass := 0;
  clear_slots();
  lower := NONE;
  saved_lower := NONE;
  overflowed := false;
  undefine queue;
  queue_count := 0;
  to_read := 0;
  to_take := 0;
  undefine returns;
  return_count := 0;
  for c: column_t do emitted[c] := false; end;
end;

procedure next_row();
begin
  feed_index := 0;
  feed_restart := false;
  if feed_row + 1 < ROWS then
    feed_row := feed_row + 1;
    feed_phase := FEED_START;
  else
    feed_phase := FEED_DONE;
  end;
end;

procedure start_replay_pass();
begin
  mode := REPLAY;
  to_read := queue_count;
  to_take := queue_count;
end;

startstate "reset"
begin
  reset_all();
end;

-- feed choice: a column, FINISH with restart not allowed or allowed, or a stall
ruleset feed_choice: 0..COLUMNS+2; spill_ready: boolean; arrive: boolean do
rule "clock"
  -- choices that cannot matter in this state are left out
  (feed_choice = 0 | feed_choice = COLUMNS + 2 | (feed_phase = FEED_ITEMS & !feed_restart))
  & (!arrive | return_count > 0)
==>
var
  have_item: boolean;
  from_replay: boolean;
  item: entry_t;
  item_mark: boolean;
  outcome: outcome_t;
  position: 0..SLOTS;
  hit_slot: 0..SLOTS;
  spill_entry: entry_t;
  took4: boolean;
  took_return: boolean;
  port_busy: boolean;
  new_pending_valid: boolean;
  new_pending_slot: slot_t;
  next_verdict_valid: boolean;
  next_verdict_restart: boolean;
  moved: boolean;
  send: token_t;
  old_mode: mode_t;
  old_pass: pass_t;
  old_boundary: bound_t;
begin
  old_mode := mode;
  old_pass := pass;
  old_boundary := boundary;
  took4 := false;
  took_return := false;
  port_busy := false;
  have_item := false;
  from_replay := false;
  item_mark := false;
  new_pending_valid := false;
  next_verdict_valid := false;
  next_verdict_restart := false;

  -- insert stage, tokens from stage 4
  if mode != REPLAY & stage4.valid then
    switch stage4.kind
    case START:
      if mode != IDLE then
        error "START reached a chain inside a pass";
      end;
      took4 := true;
      mode := A_PASS;
      row := stage4.row;
      pass := (pass + 1) % PASS_IDS;
      clear_slots();
      overflowed := false;
      if stage4.restart then
        lower := saved_lower;
      else
        lower := NONE;
        for c: column_t do emitted[c] := false; end;
      end;
    case ITEM:
      if mode != A_PASS | stage4.row != row then
        error "product outside its row's pass";
      end;
      have_item := true;
      item.column := stage4.column;
      item.total := 1;
      item_mark := stage4.mark;
    case FINISH:
      if mode != A_PASS | stage4.row != row then
        error "FINISH outside its row's pass";
      end;
      took4 := true;
      if stage4.allowed then
        next_verdict_valid := true;
        next_verdict_restart := overflowed;
      end;
      emit_fold();
      if overflowed & stage4.allowed then
        saved_lower := old_boundary;
        undefine queue;
        queue_count := 0;
        mode := IDLE;
        overflowed := false;
      elsif overflowed then
        check_row_complete(true, old_boundary);
        undefine queue;
        queue_count := 0;
        end_row();
      elsif queue_count > 0 then
        start_replay_pass();
      else
        check_row_complete(false, NONE);
        end_row();
      end;
    end;
  end;

  -- insert stage, replay words by their own path
  if old_mode = REPLAY then
    if to_take = 0 & return_count = 0 then
      emit_fold();
      if queue_count > 0 then
        start_replay_pass();
      else
        check_row_complete(false, NONE);
        end_row();
      end;
    elsif return_count > 0 then
      if returns[0].arrived then
        have_item := true;
        from_replay := true;
        item := returns[0].entry;
      end;
    end;
  end;

  -- chain rule, decided before anything is written
  if have_item then
    hit_slot := SLOTS;
    position := SLOTS;
    for s: slot_t do
      if slots[s].valid then
        if slots[s].column = item.column then hit_slot := s; end;
        if slots[s].column > item.column & position = SLOTS then position := s; end;
      elsif position = SLOTS then
        position := s;
      end;
    end;
    if lower != NONE & !from_replay & item.column < lower then
      outcome := DROP;
    elsif hit_slot != SLOTS then
      outcome := HIT;
    elsif slot_count() < SLOTS then
      outcome := INSERT;
    elsif position = SLOTS then
      outcome := ABOVE_TAIL;
    else
      outcome := EVICT;
    end;

    if item_mark & outcome != ABOVE_TAIL then
      error "mapper spill mark disagrees with the insert rule";
    end;

    -- a spill that finds the port busy holds the item where it is
    if (outcome = ABOVE_TAIL | outcome = EVICT) & queue_count < QUEUE & !spill_ready then
      have_item := false;
    end;
  end;

  if have_item then
    if from_replay then took_return := true; else took4 := true; end;
    switch outcome
    case DROP:
    case HIT:
      new_pending_valid := true;
      new_pending_slot := hit_slot;
    case INSERT, EVICT:
      if outcome = EVICT then
        spill_entry.column := slots[SLOTS - 1].column;
        spill_entry.total := effective(SLOTS - 1);
        boundary := slots[SLOTS - 1].column;
        if pending_valid & pending_slot = SLOTS - 1 then
          pending_valid := false;
          undefine pending_slot;
        end;
        slots[SLOTS - 1].valid := false;
      end;
      for s: slot_t do
        if SLOTS - 1 - s > position then
          slots[SLOTS - 1 - s] := slots[SLOTS - 2 - s];
        end;
      end;
      slots[position].valid := true;
      slots[position].column := item.column;
      slots[position].total := item.total;
      if pending_valid then
        if pending_slot >= position then
          pending_slot := pending_slot + 1;
        end;
      end;
    case ABOVE_TAIL:
      spill_entry := item;
      if boundary = NONE | item.column < boundary then
        boundary := item.column;
      end;
    end;

    if outcome = ABOVE_TAIL | outcome = EVICT then
      if queue_count = QUEUE then
        if from_replay then
          error "replay spill found the queue full";
        end;
        overflowed := true;
      else
        queue[queue_count] := spill_entry;
        queue_count := queue_count + 1;
        port_busy := true;
      end;
    end;
  end;

  -- deferred add of the previous cycle completes in its slot
  if pending_valid then
    slots[pending_slot].total := slots[pending_slot].total + 1;
  end;
  pending_valid := new_pending_valid;
  if new_pending_valid then
    pending_slot := new_pending_slot;
  else
    undefine pending_slot;
  end;

  -- replay words: take, arrive, read
  if took_return then
    for r: return_index_t do
      if r + 1 < return_count then returns[r] := returns[r + 1]; end;
    end;
    return_count := return_count - 1;
    undefine returns[return_count];
    to_take := to_take - 1;
  end;
  if arrive then
    moved := false;
    for r: return_index_t do
      if r < return_count & !moved then
        if !returns[r].arrived then
          returns[r].arrived := true;
          moved := true;
        end;
      end;
    end;
  end;
  if mode = REPLAY & to_read > 0 & !port_busy & spill_ready & return_count < RETURNS then
    returns[return_count].entry := queue[0];
    returns[return_count].arrived := false;
    return_count := return_count + 1;
    for q: queue_index_t do
      if q + 1 < queue_count then queue[q] := queue[q + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    to_read := to_read - 1;
  end;

  -- stages 4, 3 and 2 move when the stage ahead frees
  if !stage4.valid | took4 then
    stage4 := stage3;
    moved := true;
  else
    moved := false;
  end;
  if moved | !stage3.valid then
    stage3 := stage2;
    if stage2.valid then
      if stage2.kind = START then
        mapper_pass := (mapper_pass + 1) % PASS_IDS;
      end;
      -- mapper mark, from the boundary of the pass now in the insert stage
      stage3.mark := stage2.kind = ITEM & old_mode = A_PASS & mapper_pass = old_pass
                     & old_boundary != NONE & stage2.column >= old_boundary;
    end;
    moved := true;
  else
    moved := false;
  end;
  if moved | !stage2.valid then
    undefine send;
    send.valid := false;
    if feed_choice != COLUMNS + 2 then
      switch feed_phase
      case FEED_START:
        send.valid := true;
        send.kind := START;
        send.row := feed_row;
        send.restart := feed_restart;
        feed_phase := FEED_ITEMS;
        feed_index := 0;
      case FEED_ITEMS:
        if feed_restart then
          if feed_index < lengths[feed_row] then
            send.valid := true;
            send.kind := ITEM;
            send.row := feed_row;
            send.column := items[feed_row][feed_index];
            feed_index := feed_index + 1;
          else
            send.valid := true;
            send.kind := FINISH;
            send.row := feed_row;
            send.allowed := allowed[feed_row];
            feed_phase := FEED_WAIT;
          end;
        elsif feed_choice < COLUMNS then
          if feed_index < max_items(feed_row) then
            send.valid := true;
            send.kind := ITEM;
            send.row := feed_row;
            send.column := feed_choice;
            items[feed_row][feed_index] := feed_choice;
            feed_index := feed_index + 1;
            lengths[feed_row] := feed_index;
          end;
        elsif feed_index > 0 | feed_row != 0 then
          send.valid := true;
          send.kind := FINISH;
          send.row := feed_row;
          send.allowed := feed_choice = COLUMNS + 1;
          allowed[feed_row] := send.allowed;
          if send.allowed then
            feed_phase := FEED_WAIT;
          else
            next_row();
          end;
        end;
      else
      end;
    end;
    if send.valid then
      send.mark := false;
      stage2 := send;
    else
      undefine stage2;
      stage2.valid := false;
    end;
  end;

  -- verdict back to the feeder
  if feed_phase = FEED_WAIT & verdict_valid then
    if verdict_restart then
      feed_restart := true;
      feed_phase := FEED_START;
      feed_index := 0;
    else
      next_row();
    end;
  end;
  verdict_valid := next_verdict_valid;
  verdict_restart := next_verdict_restart;
end;
end;

rule "next scenario"
  feed_phase = FEED_DONE & mode = IDLE & !stage2.valid & !stage3.valid & !stage4.valid
==>
begin
  reset_all();
end;

invariant "queue within its capacity"
  queue_count <= QUEUE;

invariant "boundary only on a full chain"
  boundary = NONE | slot_count() = SLOTS;

invariant "slots below the boundary"
  forall s: slot_t do !slots[s].valid | slots[s].column < boundary end;

invariant "slots sorted"
  forall s: slot_t do
    s = SLOTS - 1 | !slots[s + 1].valid | (slots[s].valid & slots[s].column < slots[s + 1].column)
  end;

cover "restart pass"
  mode = A_PASS & lower != NONE;

cover "replay with the next row waiting"
  mode = REPLAY & stage4.valid & stage4.row != row;

-- a replay pass can only spill when the queue holds more words than there are slots
cover "replay spill"
  QUEUE <= SLOTS | (mode = REPLAY & queue_count > 0 & to_read = 0);

cover "marked product in the insert stage"
  stage4.valid & stage4.mark;

cover "deferred add on the tail of a full chain"
  pending_valid & slot_count() = SLOTS & pending_slot = SLOTS - 1;

cover "overflowed pass"
  overflowed;
