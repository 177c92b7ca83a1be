-- b-row buffer tags of one bank

const
  SEGMENTS: 2;
  CHAINS: 2;
  ADDRESSES: 2;
  LOOKAHEAD: 2;
  HOLD_LIMIT: 1;   -- half of SEGMENTS, rounded down

type
  segment_t: scalarset(SEGMENTS);
  chain_t: scalarset(CHAINS);
  address_t: scalarset(ADDRESSES);
  slot_t: 0..LOOKAHEAD-1;
  beat_t: 0..1;

  -- a short piece (at most 8 entries) is one 32-byte beat, a full one is two
  size_t: enum { SHORT, FULL };
  piece_t: record
    address: address_t;
    size: size_t;
  end;

  -- what a beat of memory holds: its address and the host's epoch
  word_t: record
    address: address_t;
    epoch: boolean;
  end;

  tag_state_t: enum { INVALID, PENDING, READY, FAULTED };

  segment_r: record
    state: tag_state_t;
    piece: piece_t;
    users: 0..CHAINS*LOOKAHEAD;
    failed: boolean;
    data: array[beat_t] of word_t;
  end;

  lookup_r: record
    segment: segment_t;
    piece: piece_t;
  end;

  chain_r: record
    count: 0..LOOKAHEAD;
    entries: array[slot_t] of lookup_r;
    beats_read: 0..1;
  end;

var
  segments: array[segment_t] of segment_r;
  chains: array[chain_t] of chain_r;

  fetch_queue: array[0..SEGMENTS-1] of segment_t;
  fetch_count: 0..SEGMENTS;
  outstanding: boolean;
  fetch_segment: segment_t;
  fetch_beat: beat_t;

  memory_busy: boolean;
  memory_piece: piece_t;
  memory_beat: beat_t;
  r_valid: boolean;
  r_data: word_t;
  r_error: boolean;
  r_last: boolean;

  closing: boolean;
  epoch: boolean;

function beats(piece: piece_t): 1..2;
begin
  if piece.size = FULL then return 2; else return 1; end;
end;

function held_by(chain: chain_t; segment: segment_t): boolean;
begin
  for slot: slot_t do
    if slot < chains[chain].count & chains[chain].entries[slot].segment = segment then
      return true;
    end;
  end;
  return false;
end;

function held_count(chain: chain_t): 0..SEGMENTS;
var held: 0..SEGMENTS;
begin
  held := 0;
  for segment: segment_t do
    if held_by(chain, segment) then held := held + 1; end;
  end;
  return held;
end;

function may_hold(chain: chain_t; segment: segment_t): boolean;
begin
  return held_by(chain, segment) | held_count(chain) < HOLD_LIMIT;
end;

function references(segment: segment_t): 0..CHAINS*LOOKAHEAD;
var total: 0..CHAINS*LOOKAHEAD;
begin
  total := 0;
  for chain: chain_t do
    for slot: slot_t do
      if slot < chains[chain].count & chains[chain].entries[slot].segment = segment then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function hit(piece: piece_t; segment: segment_t): boolean;
begin
  return segments[segment].state != INVALID & segments[segment].piece = piece;
end;

function resident(piece: piece_t): boolean;
begin
  return exists segment: segment_t do hit(piece, segment) end;
end;

function any_invalid(): boolean;
begin
  return exists segment: segment_t do segments[segment].state = INVALID end;
end;

procedure push_lookup(chain: chain_t; segment: segment_t; piece: piece_t);
var slot: slot_t;
begin
  slot := chains[chain].count;
  chains[chain].entries[slot].segment := segment;
  chains[chain].entries[slot].piece := piece;
  chains[chain].count := chains[chain].count + 1;
end;

procedure pop_lookup(chain: chain_t);
begin
  for slot: slot_t do
    if slot + 1 < chains[chain].count then
      chains[chain].entries[slot] := chains[chain].entries[slot + 1];
    end;
  end;
  chains[chain].count := chains[chain].count - 1;
  undefine chains[chain].entries[chains[chain].count];
  chains[chain].beats_read := 0;
end;

procedure release(segment: segment_t);
begin
  segments[segment].users := segments[segment].users - 1;

  -- a faulted piece is dropped by its last user, so the next use fetches again
  if segments[segment].users = 0 & segments[segment].state = FAULTED then
    segments[segment].state := INVALID;
    undefine segments[segment].piece;
    segments[segment].failed := false;
  end;
end;

startstate "reset"
begin
  for segment: segment_t do
    segments[segment].state := INVALID;
    undefine segments[segment].piece;
    segments[segment].users := 0;
    segments[segment].failed := false;
    undefine segments[segment].data;
  end;
  for chain: chain_t do
    chains[chain].count := 0;
    undefine chains[chain].entries;
    chains[chain].beats_read := 0;
  end;
  undefine fetch_queue;
  fetch_count := 0;
  outstanding := false;
  undefine fetch_segment;
  undefine fetch_beat;
  memory_busy := false;
  undefine memory_piece;
  undefine memory_beat;
  r_valid := false;
  undefine r_data;
  undefine r_error;
  undefine r_last;
  closing := false;
  epoch := false;
end;

-- lookup
ruleset chain: chain_t; address: address_t; size: size_t do

  rule "lookup hit"
    !closing & chains[chain].count < LOOKAHEAD
  ==>
  var piece: piece_t;
  begin
    piece.address := address;
    piece.size := size;
    for segment: segment_t do
      if hit(piece, segment) & may_hold(chain, segment) then
        segments[segment].users := segments[segment].users + 1;
        push_lookup(chain, segment, piece);
      end;
    end;
  end;

  ruleset victim: segment_t do
    rule "lookup miss"
      !closing & chains[chain].count < LOOKAHEAD
    ==>
    var piece: piece_t;
    begin
      piece.address := address;
      piece.size := size;

      -- invalid segments first, then ready or faulted ones that nobody uses
      if !resident(piece) & may_hold(chain, victim)
         & (segments[victim].state = INVALID
            | (!any_invalid() & segments[victim].state != PENDING & segments[victim].users = 0)) then
        assert segments[victim].users = 0 & references(victim) = 0 "segment re-allocated while in use";
        assert segments[victim].state != PENDING "pending segment re-allocated";
        segments[victim].state := PENDING;
        segments[victim].piece := piece;
        segments[victim].users := 1;
        segments[victim].failed := false;
        fetch_queue[fetch_count] := victim;
        fetch_count := fetch_count + 1;
        push_lookup(chain, victim, piece);
      end;
    end;
  end;
end;

-- fetch, one burst outstanding
rule "send fetch"
  !outstanding & fetch_count > 0 & !memory_busy
==>
begin
  fetch_segment := fetch_queue[0];
  for index: 0..SEGMENTS-2 do
    if index + 1 < fetch_count then
      fetch_queue[index] := fetch_queue[index + 1];
    end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetch_queue[fetch_count];
  if segments[fetch_segment].state != PENDING then
    error "fetch queued for a segment that is not pending";
  end;
  outstanding := true;
  fetch_beat := 0;
  memory_busy := true;
  memory_piece := segments[fetch_segment].piece;
  memory_beat := 0;
end;

ruleset response_error: boolean do
  rule "memory sends R"
    memory_busy & !r_valid
  ==>
  begin
    r_valid := true;
    r_data.address := memory_piece.address;
    r_data.epoch := epoch;
    r_error := response_error;
    r_last := memory_beat + 1 = beats(memory_piece);
    if r_last then
      memory_busy := false;
      undefine memory_piece;
      undefine memory_beat;
    else
      memory_beat := memory_beat + 1;
    end;
  end;
end;

-- fill
rule "bank takes R"
  r_valid
==>
var segment: segment_t;
begin
  if !outstanding then
    error "R beat with no fetch outstanding";
  end;
  segment := fetch_segment;
  if segments[segment].state != PENDING then
    error "R beat for a segment that is not pending";
  end;
  if r_last != (fetch_beat + 1 = beats(segments[segment].piece)) then
    error "R beat count differs from the request";
  end;

  segments[segment].data[fetch_beat] := r_data;
  segments[segment].failed := segments[segment].failed | r_error;
  if r_last then
    if segments[segment].failed then
      segments[segment].state := FAULTED;
    else
      segments[segment].state := READY;
    end;
    outstanding := false;
    undefine fetch_segment;
    undefine fetch_beat;
  else
    fetch_beat := fetch_beat + 1;
  end;

  r_valid := false;
  undefine r_data;
  undefine r_error;
  undefine r_last;
end;

-- consume, one beat a step, the user count falls after the last beat
ruleset chain: chain_t do
  rule "chain reads"
    chains[chain].count > 0
    & (segments[chains[chain].entries[0].segment].state = READY
       | segments[chains[chain].entries[0].segment].state = FAULTED)
  ==>
  var segment: segment_t;
      piece: piece_t;
      word: word_t;
  begin
    segment := chains[chain].entries[0].segment;
    piece := chains[chain].entries[0].piece;
    if segments[segment].piece != piece then
      error "segment holds another piece than the one looked up";
    end;

    if segments[segment].state = FAULTED then
      release(segment);
      pop_lookup(chain);
    else
      if isundefined(segments[segment].data[chains[chain].beats_read].address) then
        error "chain read a beat that was never filled";
      end;
      word := segments[segment].data[chains[chain].beats_read];
      if word.address != piece.address | word.epoch != epoch then
        error "chain read data of another piece";
      end;
      if chains[chain].beats_read + 1 = beats(piece) then
        release(segment);
        pop_lookup(chain);
      else
        chains[chain].beats_read := chains[chain].beats_read + 1;
      end;
    end;
  end;
end;

-- matrix end
rule "end beat"
  !closing
==>
begin
  closing := true;
end;

-- the host may rewrite B once every chain is idle
rule "invalidate all"
  closing & forall chain: chain_t do chains[chain].count = 0 end
==>
begin
  for segment: segment_t do
    if segments[segment].users != 0 then
      error "segment with users at matrix end";
    end;
    segments[segment].state := INVALID;
    undefine segments[segment].piece;
    segments[segment].failed := false;
  end;
  epoch := !epoch;
  closing := false;
end;

invariant "user count matches lookups"
  forall segment: segment_t do segments[segment].users = references(segment) end;

invariant "no invalid segment in use"
  forall chain: chain_t do forall slot: slot_t do
    slot >= chains[chain].count | segments[chains[chain].entries[slot].segment].state != INVALID
  end end;

invariant "one segment per piece"
  forall first: segment_t do forall second: segment_t do
    first = second | segments[first].state = INVALID | segments[second].state = INVALID
    | segments[first].piece != segments[second].piece
  end end;

invariant "pending segment is fetched or queued"
  forall segment: segment_t do
    segments[segment].state != PENDING
    | (outstanding & fetch_segment = segment)
    | exists index: 0..SEGMENTS-1 do index < fetch_count & fetch_queue[index] = segment end
  end;

invariant "faulted segment has users"
  forall segment: segment_t do segments[segment].state != FAULTED | segments[segment].users > 0 end;

invariant "chain holds at most its share"
  forall chain: chain_t do held_count(chain) <= HOLD_LIMIT end;
