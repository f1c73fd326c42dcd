-- -----------------------------------------------------------------------------
-- ring_pipeline.m : core pipeline on the ring, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and latencies
-- =============================================================================

const
  SLOTS        : 4;
  RING         : 4;
  ROWS         : 2;
  SPACING      : 3;
  BACKLOG_MAX  : 3;
  DECODE_DEPTH : 2;
  MERGE_DEPTH  : 2;
  RB_LATENCY   : 3;
  NET_CYCLES   : 4;
  REPLAY_WAIT  : 1;
  CROSSINGS    : 8;

  -- seeded faults, all off in the committed model
  SEED_NO_BANK_WAIT : false;
  SEED_NO_PRIORITY  : false;
  SEED_EARLY_DONE   : false;

type
  tag_t    : 0..SLOTS-1;
  count_t  : 0..2*SLOTS-1;
  ptr_t    : 0..2*RING-1;
  entry_t  : 0..RING-1;
  bank_t   : 0..1;
  row_t    : 0..ROWS-1;
  depth_t  : 0..SLOTS;

  -- a hit or clear on its way to the tile pins
  bus_word_t : record
    hit   : boolean;
    bank_clear : boolean;
    bank  : bank_t;
    tag   : tag_t;
  end;

  -- a row token on its way to the tile pins
  token_t : record
    valid : boolean;
    last  : boolean;
    bank  : bank_t;
    tag   : tag_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- link side, seen through the synchronizers
  admitted      : count_t;
  hits          : array [tag_t] of 0..1;
  ring          : array [entry_t] of tag_t;
  written       : ptr_t;
  completed     : count_t;
  end_ptr       : array [tag_t] of ptr_t;
  release       : count_t;

  -- replay
  cur_index     : count_t;
  cur_started   : boolean;
  cur_complete  : boolean;
  cur_cleared   : boolean;
  cur_hits      : boolean;
  fetch         : ptr_t;
  inflight      : boolean;
  queued        : 0..2;
  consumed      : ptr_t;
  restart       : array [bank_t] of boolean;
  bank_busy     : array [bank_t] of boolean;
  matrix        : array [bank_t] of boolean;
  waited        : 0..REPLAY_WAIT;
  stage         : bus_word_t;
  bus           : bus_word_t;
  pin           : bus_word_t;

  -- key table
  key_count     : array [tag_t] of 0..1;
  key_start     : array [tag_t] of ptr_t;

  -- replayed crossings
  ready_count   : depth_t;

  -- sweep
  spacing       : 0..SPACING-1;
  backlog       : 0..BACKLOG_MAX;
  active        : boolean;
  row           : row_t;
  sweep_bank    : bank_t;
  sweep_tag     : tag_t;
  token_out     : token_t;
  token_pin     : token_t;
  token_read    : token_t;
  decode_wait   : 0..DECODE_DEPTH;
  decode_bank   : bank_t;
  decoded       : array [bank_t] of boolean;

  -- candidate merge, readback and network
  merge_wait    : 0..MERGE_DEPTH;
  merge_tag     : tag_t;
  result_valid  : boolean;
  result_tag    : tag_t;
  hold_valid    : boolean;
  hold_started  : boolean;
  hold_tag      : tag_t;
  rb_request    : boolean;
  rb_read       : boolean;
  rb_slot       : tag_t;
  tags          : array [0..RB_LATENCY] of boolean;
  buffer_busy   : boolean;
  features      : boolean;
  net_left      : 0..NET_CYCLES;
  take_valid    : boolean;
  take_hits     : boolean;
  token_count   : 0..SLOTS;
  token_hits    : array [0..SLOTS-1] of boolean;
  done_count    : 0..SLOTS;
  xing_release  : boolean;
  retire        : 0..2;

  -- observer only
  total         : 0..CROSSINGS;
  bank_tag      : array [bank_t] of tag_t;
  bank_count    : array [bank_t] of 0..1;
  next_sweep    : count_t;
  next_release  : count_t;
  in_flight     : array [tag_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function count_span(high: count_t; low: count_t): count_t;
begin
  return (high + 2*SLOTS - low) % (2*SLOTS);
end;

function ring_span(high: ptr_t; low: ptr_t): ptr_t;
begin
  return (high + 2*RING - low) % (2*RING);
end;

procedure idle_word(var word: bus_word_t);
begin
  word.hit := false;
  word.bank_clear := false;
  undefine word.bank;
  undefine word.tag;
end;

procedure idle_token(var token: token_t);
begin
  token.valid := false;
  token.last := false;
  undefine token.bank;
  undefine token.tag;
end;

-- The tile matches on the pin cycle of a token and builds the bitmap in the
-- next, and both must find exactly the swept crossing's hits in the bank.
procedure check_bank(token: token_t);
begin
  if token.valid then
    assert !isundefined(bank_tag[token.bank]) "row decoded from a bank cleared by a restart";
    assert bank_tag[token.bank] = token.tag "row decoded from a bank of another crossing";
    assert bank_count[token.bank] = hits[token.tag] "row decoded before all hits were stored";
  end;
end;

-- =============================================================================
-- Start after a restart: both banks to clear, nothing in flight
-- =============================================================================

startstate "restart"
  admitted := 0;
  undefine hits;
  undefine ring;
  written := 0;
  completed := 0;
  undefine end_ptr;
  release := 0;

  cur_index := 0;
  cur_started := false;
  cur_complete := false;
  cur_cleared := false;
  cur_hits := false;
  fetch := 0;
  inflight := false;
  queued := 0;
  consumed := 0;
  for b: bank_t do
    restart[b] := true;
    bank_busy[b] := false;
    matrix[b] := false;
    decoded[b] := false;
    undefine bank_tag[b];
    bank_count[b] := 0;
  end;
  waited := 0;
  idle_word(stage);
  idle_word(bus);
  idle_word(pin);
  for j: tag_t do
    key_count[j] := 0;
    in_flight[j] := false;
  end;
  undefine key_start;
  ready_count := 0;

  spacing := SPACING - 1;
  backlog := 0;
  active := false;
  undefine row;
  undefine sweep_bank;
  undefine sweep_tag;
  idle_token(token_out);
  idle_token(token_pin);
  idle_token(token_read);
  decode_wait := 0;
  undefine decode_bank;

  merge_wait := 0;
  undefine merge_tag;
  result_valid := false;
  undefine result_tag;
  hold_valid := false;
  hold_started := false;
  undefine hold_tag;
  rb_request := false;
  rb_read := false;
  undefine rb_slot;
  for m: 0..RB_LATENCY do
    tags[m] := false;
  end;
  buffer_busy := false;
  features := false;
  net_left := 0;
  take_valid := false;
  take_hits := false;
  token_count := 0;
  for i: 0..SLOTS-1 do
    token_hits[i] := false;
  end;
  done_count := 0;
  xing_release := false;
  retire := 0;
  next_sweep := 0;
  next_release := 0;
  total := 0;
end;

-- =============================================================================
-- One core cycle. The link side chooses whether a crossing is admitted (with
-- or without a hit) and whether one more completion becomes visible, and the
-- merge whether the swept crossing yields a track. A written entry is visible
-- at once, so the next crossing's entries can arrive before a completion.
-- =============================================================================

ruleset admit: 0..2; show_done: boolean; track: boolean do
rule "core cycle"
  (admit = 0 | (count_span(admitted, release) < SLOTS & total < CROSSINGS))
  & (show_done -> completed != admitted)
  & (track -> merge_wait = 1)
==>
var
  current_tag   : tag_t;
  current_bank  : bank_t;
  head_match    : boolean;
  consume       : boolean;
  at_end        : boolean;
  load_number   : boolean;
  load_end      : boolean;
  crossing_done : boolean;
  restart_clear : boolean;
  restart_bank  : bank_t;
  crossing_clr  : boolean;
  fetch_now     : boolean;
  ready         : boolean;
  ready_first   : count_t;
  ready_hits    : boolean;
  start         : boolean;
  skip          : boolean;
  take          : boolean;
  last_row      : boolean;
  decode_load   : boolean;
  decoded_now   : array [bank_t] of boolean;
  accept        : boolean;
  accept_empty  : boolean;
  accept_track  : boolean;
  begin_now     : boolean;
  return_now    : boolean;
  done_event    : boolean;
  release_now   : boolean;
  head_hits     : boolean;
  net_take      : boolean;
  new_tag       : tag_t;
  e             : entry_t;
  found         : boolean;
  address       : ptr_t;
begin
  -- ---------------------------------------------------------------------------
  -- Tile side of this cycle, from the pin registers
  -- ---------------------------------------------------------------------------
  check_bank(token_pin);
  check_bank(token_read);

  if pin.bank_clear then
    bank_count[pin.bank] := 0;
    if isundefined(pin.tag) then
      undefine bank_tag[pin.bank];
    else
      bank_tag[pin.bank] := pin.tag;
    end;
    if pin.hit then
      bank_count[pin.bank] := 1;
    end;
  elsif pin.hit then
    assert bank_tag[pin.bank] = pin.tag "hit stored in a bank of another crossing";
    assert bank_count[pin.bank] = 0 "more hits in a bank than the crossing has";
    bank_count[pin.bank] := 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Replay, combinational
  -- ---------------------------------------------------------------------------
  current_tag := cur_index % SLOTS;
  current_bank := current_tag % 2;
  head_match := false;
  if queued != 0 & cur_started then
    assert !isundefined(ring[consumed % RING]) "replay fetched an entry that was never written";
    head_match := ring[consumed % RING] = current_tag;
  end;
  consume := cur_cleared & head_match;
  at_end := false;
  if cur_complete then
    at_end := consumed = end_ptr[current_tag];
  end;
  if SEED_EARLY_DONE then
    at_end := cur_complete;
  end;
  load_number := !cur_started & admitted != cur_index;
  load_end := cur_started & !cur_complete & completed != cur_index;
  crossing_done := at_end;
  restart_clear := restart[0] | restart[1];
  if restart[0] then
    restart_bank := 0;
  else
    restart_bank := 1;
  end;
  crossing_clr := !restart_clear & cur_started & !cur_cleared & head_match
                & (SEED_NO_BANK_WAIT | !bank_busy[current_bank]);
  fetch_now := fetch != written & (SEED_NO_PRIORITY | !rb_read)
             & (queued + (inflight ? 1 : 0) - (consume ? 1 : 0)) < 2;

  -- readback owns the port: the replay waits, and not for long
  if fetch != written & !fetch_now & rb_read then
    assert waited < REPLAY_WAIT "replay waited longer than the readback takes";
    waited := waited + 1;
  else
    waited := 0;
  end;

  if rb_read & fetch_now then
    error "readback and replay read the ring in one cycle";
  end;

  -- ---------------------------------------------------------------------------
  -- Sweep, combinational
  -- ---------------------------------------------------------------------------
  ready_first := (cur_index + 2*SLOTS - ready_count) % (2*SLOTS);
  ready := ready_count != 0 & !take_valid;
  ready_hits := false;
  if ready then
    ready_hits := hits[ready_first % SLOTS] = 1;
  end;
  start := ready & ready_hits & spacing = SPACING - 1 & backlog < BACKLOG_MAX;
  skip := ready & !ready_hits;
  take := start | skip;
  last_row := active & row = ROWS - 1;
  decode_load := last_row;
  for b: bank_t do
    decoded_now[b] := decoded[b];
  end;

  -- ---------------------------------------------------------------------------
  -- Readback, combinational
  -- ---------------------------------------------------------------------------
  accept := result_valid & !hold_valid;
  accept_empty := accept & isundefined(result_tag);
  accept_track := accept & !isundefined(result_tag);
  begin_now := (accept_track & !buffer_busy) | (hold_valid & !hold_started & !buffer_busy);
  return_now := tags[RB_LATENCY];
  done_event := accept_empty | return_now;
  head_hits := token_count != 0 & token_hits[0];
  release_now := token_count != 0 & (!head_hits | done_count != 0);
  net_take := features & net_left = 0;

  -- ---------------------------------------------------------------------------
  -- Tile bus pipeline: stage, spine register, tile pins
  -- ---------------------------------------------------------------------------
  pin := bus;
  bus := stage;
  idle_word(stage);
  if restart_clear then
    stage.bank_clear := true;
    stage.bank := restart_bank;
    undefine stage.tag;
  elsif crossing_clr then
    stage.bank_clear := true;
    stage.bank := current_bank;
    stage.tag := current_tag;
  end;
  if consume then
    assert !stage.bank_clear "clear token and hit in one cycle";
    stage.hit := true;
    stage.bank := current_bank;
    stage.tag := current_tag;
  end;

  -- ---------------------------------------------------------------------------
  -- Replay registers
  -- ---------------------------------------------------------------------------
  if consume then
    e := consumed % RING;
    assert in_flight[current_tag] & ring[e] = current_tag "replay of a released entry";
    assert key_count[current_tag] = 0 "key table entry written twice";
    key_count[current_tag] := 1;
    key_start[current_tag] := consumed;
    matrix[current_bank] := true;
  end;
  if crossing_clr then
    key_count[current_tag] := 0;
    matrix[current_bank] := false;
    bank_busy[current_bank] := true;
  end;
  for b: bank_t do
    if decoded_now[b] & !(crossing_clr & current_bank = b) then
      bank_busy[b] := false;
    end;
  end;
  if restart_clear then
    restart[restart_bank] := false;
  end;

  if inflight then
    queued := queued + 1;
  end;
  if consume then
    queued := queued - 1;
    consumed := (consumed + 1) % (2*RING);
  end;
  inflight := fetch_now;
  if fetch_now then
    fetch := (fetch + 1) % (2*RING);
  end;

  if crossing_done then
    assert ready_count < SLOTS "ready queue overflow";
    ready_count := ready_count + 1;
    cur_index := (cur_index + 1) % (2*SLOTS);
    cur_started := false;
    cur_complete := false;
    cur_cleared := false;
    cur_hits := false;
  else
    cur_started := cur_started | load_number;
    cur_complete := cur_complete | load_end;
    cur_cleared := cur_cleared | crossing_clr;
    cur_hits := cur_hits | crossing_clr;
  end;

  -- ---------------------------------------------------------------------------
  -- Sweep registers
  -- ---------------------------------------------------------------------------
  token_read := token_pin;
  token_pin := token_out;
  idle_token(token_out);

  if start then
    new_tag := ready_first % SLOTS;
    assert matrix[new_tag % 2] "sweep of a crossing whose hits never reached the matrix";
    sweep_tag := new_tag;
    sweep_bank := new_tag % 2;
    token_out.valid := true;
    token_out.last := ROWS = 1;
    token_out.bank := sweep_bank;
    token_out.tag := sweep_tag;
  elsif active then
    token_out.valid := true;
    token_out.last := row = ROWS - 1;
    token_out.bank := sweep_bank;
    token_out.tag := sweep_tag;
  end;
  if take then
    assert ready_first = next_sweep "crossings taken out of order";
    next_sweep := (next_sweep + 1) % (2*SLOTS);
    ready_count := ready_count - 1;
  end;

  for b: bank_t do
    decoded[b] := false;
  end;
  if decode_load then
    decode_wait := DECODE_DEPTH;
    decode_bank := sweep_bank;
  elsif decode_wait = 1 then
    decode_wait := 0;
    decoded[decode_bank] := true;
    undefine decode_bank;
  elsif decode_wait != 0 then
    decode_wait := decode_wait - 1;
  end;

  if start then
    active := ROWS > 1;
    row := 1;
    spacing := 0;
  elsif last_row then
    active := false;
    undefine row;
  elsif active then
    row := row + 1;
  end;
  if !start & spacing != SPACING - 1 then
    spacing := spacing + 1;
  end;

  if !active & !start & !last_row then
    undefine sweep_tag;
    undefine sweep_bank;
  end;

  assert backlog + (start ? 1 : 0) >= retire "more crossings retired than swept";
  backlog := backlog + (start ? 1 : 0) - retire;
  retire := 0;

  -- ---------------------------------------------------------------------------
  -- Readback registers
  -- ---------------------------------------------------------------------------
  if rb_request then
    found := key_count[rb_slot] = 1;
    assert found "track hit missing from the key table";
    address := key_start[rb_slot];
    assert in_flight[rb_slot] & ring[address % RING] = rb_slot "readback of an entry of another crossing";
  end;
  rb_read := rb_request;
  rb_request := begin_now;
  if begin_now then
    if accept_track then
      rb_slot := result_tag;
    else
      rb_slot := hold_tag;
    end;
  else
    undefine rb_slot;
  end;
  for m := RB_LATENCY to 1 by -1 do
    tags[m] := tags[m-1];
  end;
  tags[0] := begin_now;

  if accept_track then
    hold_valid := true;
    hold_tag := result_tag;
  elsif return_now then
    hold_valid := false;
    hold_started := false;
    undefine hold_tag;
  end;
  if begin_now then
    hold_started := true;
  end;
  if accept then
    result_valid := false;
    undefine result_tag;
  end;

  if net_take then
    buffer_busy := false;
    features := false;
    net_left := NET_CYCLES;
    retire := retire + 1;
  elsif net_left != 0 then
    net_left := net_left - 1;
  end;
  if begin_now then
    buffer_busy := true;
  end;
  if return_now then
    features := true;
  end;
  if accept_empty then
    retire := retire + 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Candidate merge: one result per sweep, held until the readback takes it.
  -- The RTL has no such wait and relies on its latencies instead.
  -- ---------------------------------------------------------------------------
  if last_row then
    assert merge_wait = 0 "two sweeps in the candidate merge at once";
    merge_wait := MERGE_DEPTH;
    merge_tag := sweep_tag;
  elsif merge_wait = 1 & result_valid & !accept then
    merge_wait := 1;
  elsif merge_wait = 1 then
    merge_wait := 0;
    result_valid := true;
    if track then
      result_tag := merge_tag;
    else
      undefine result_tag;
    end;
    undefine merge_tag;
  elsif merge_wait != 0 then
    merge_wait := merge_wait - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Release order
  -- ---------------------------------------------------------------------------
  if release_now then
    for i: 0..SLOTS-2 do
      token_hits[i] := token_hits[i+1];
    end;
    token_hits[SLOTS-1] := false;
    token_count := token_count - 1;
  end;
  if take_valid then
    token_hits[token_count] := take_hits;
    token_count := token_count + 1;
  end;
  done_count := done_count + (done_event ? 1 : 0) - ((release_now & head_hits) ? 1 : 0);
  take_valid := take;
  take_hits := start;

  if xing_release then
    new_tag := release % SLOTS;
    assert release = next_release "crossings released out of order";
    in_flight[new_tag] := false;
    if hits[new_tag] = 1 then
      e := key_start[new_tag] % RING;
      assert ring[e] = new_tag "release of an entry of another crossing";
      undefine ring[e];
    end;
    undefine hits[new_tag];
    undefine end_ptr[new_tag];
    release := (release + 1) % (2*SLOTS);
    next_release := (next_release + 1) % (2*SLOTS);
  end;
  xing_release := release_now;

  -- ---------------------------------------------------------------------------
  -- Link side: admissions, entries and completions seen by the core
  -- ---------------------------------------------------------------------------
  if load_number then
    assert in_flight[cur_index % SLOTS] "crossing number of a free slot";
  end;
  if load_end then
    assert in_flight[cur_index % SLOTS] "end pointer of a free slot";
  end;
  if show_done then
    completed := (completed + 1) % (2*SLOTS);
  end;
  if admit != 0 then
    new_tag := admitted % SLOTS;
    assert !in_flight[new_tag] "crossing slot reused before its release";
    in_flight[new_tag] := true;
    hits[new_tag] := admit - 1;
    if admit = 2 then
      e := written % RING;
      assert isundefined(ring[e]) "ring entry overwritten before its release";
      ring[e] := new_tag;
      written := (written + 1) % (2*RING);
    end;
    end_ptr[new_tag] := written;
    admitted := (admitted + 1) % (2*SLOTS);
    total := total + 1;
  end;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "sweeps at least the spacing apart"
  active -> spacing < ROWS;

invariant "backlog within the back end"
  backlog <= BACKLOG_MAX;

liveness "every admitted crossing is released"
  admitted = release & !xing_release & token_count = 0;
