-- -----------------------------------------------------------------------------
-- ring_messages.m : ring messages between the link and core domains
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  STATIONS    : 1;
  RING        : 2;
  SLOTS       : 2;
  HITS        : 1;
  CFG_DEPTH   : 1;
  TRK_DEPTH   : 4;
  TRK_WORDS   : 2;
  TRK_GROUPS  : 2;

  -- parts of the traffic in this run
  WITH_RING   : true;
  WITH_CFG    : false;
  WITH_TRACKS : false;

  -- link to core
  B_WP        : 0;
  B_STARTED   : 2;
  B_COMPLETED : 3;
  B_CFG_WP    : 4;
  B_LINK_HS   : 5;

  -- core to link
  B_RELEASE   : 6;
  B_GROUPS    : 7;
  B_CFG_RP    : 8;
  B_CORE_HS   : 9;

  BUSES       : 10;

  -- seeded faults, all off in the committed model
  SEED_BINARY_RELEASE : false;
  SEED_NO_HOLD        : false;
  SEED_NO_ROUTE       : false;
  SEED_SHORT_RESET    : false;

type
  station_t : 0..STATIONS-1;
  entry_t   : 0..RING-1;
  ptr_t     : 0..2*RING-1;
  slot_t    : 0..SLOTS-1;
  count_t   : 0..2*SLOTS-1;
  cptr_t    : 0..2*CFG_DEPTH-1;
  tptr_t    : 0..TRK_DEPTH-1;
  group_t   : 0..3;
  bits_t    : 0..7;
  bus_t     : 0..BUSES-1;

  sync_t : record
    cur  : bits_t;
    prev : bits_t;
    dst  : bits_t;
  end;

  ring_word_t : record
    slot : slot_t;
    seq  : count_t;
  end;

  table_t : record
    slot  : slot_t;
    seq   : count_t;
    ends  : array [station_t] of ptr_t;
  end;

  done_t : record
    seq   : count_t;
    start : array [station_t] of ptr_t;
    hits  : array [station_t] of 0..HITS;
  end;

  track_word_t : record
    seq  : 0..1;
    last : boolean;
  end;

  open_t : enum { X_NONE, X_ADMITTED, X_BLOCKED };

-- =============================================================================
-- State
-- =============================================================================

var
  bus          : array [bus_t] of sync_t;

  -- link side
  l_reset      : boolean;
  l_req        : boolean;
  l_ack        : boolean;
  l_cleared    : boolean;
  l_run        : boolean;
  l_clean      : boolean;
  number       : count_t;
  open         : open_t;
  open_hits    : array [station_t] of 0..HITS;
  open_seq     : count_t;
  write_ptr    : array [station_t] of ptr_t;
  started      : count_t;
  completed    : count_t;
  xing_table   : array [slot_t] of table_t;
  release_q    : count_t;
  slot_busy    : array [slot_t] of boolean;
  cfg_wp       : cptr_t;
  trk_rp       : tptr_t;
  groups_read  : group_t;
  sending      : boolean;
  tx_seq       : 0..1;

  -- core side
  c_reset      : boolean;
  c_req        : boolean;
  c_ack        : boolean;
  c_cleared    : boolean;
  c_run        : boolean;
  c_clean      : boolean;
  cur_index    : count_t;
  cur_started  : boolean;
  cur_complete : boolean;
  cur_slot     : slot_t;
  cur_seq      : count_t;
  cur_end      : array [station_t] of ptr_t;
  cur_start    : array [station_t] of ptr_t;
  cur_hits     : array [station_t] of 0..HITS;
  consumed     : array [station_t] of ptr_t;
  done_count   : 0..SLOTS;
  done_list    : array [slot_t] of done_t;
  release      : count_t;
  cfg_rp       : cptr_t;
  trk_wp       : tptr_t;
  groups       : group_t;
  track_left   : 0..TRK_WORDS;
  track_seq    : 0..1;

  -- observer only
  image        : array [station_t] of array [entry_t] of ring_word_t;
  owned        : array [station_t] of array [entry_t] of boolean;
  written      : array [slot_t] of array [station_t] of 0..HITS;
  admit_seq    : count_t;
  core_synced  : boolean;
  expect_seq   : count_t;
  cfg_valid    : array [0..CFG_DEPTH-1] of boolean;
  trk_valid    : array [tptr_t] of boolean;
  announced    : array [tptr_t] of boolean;
  track_fifo   : array [tptr_t] of track_word_t;
  groups_out   : 0..TRK_GROUPS;
  out_synced   : boolean;
  out_seq      : 0..1;

-- =============================================================================
-- Codes and spans
-- =============================================================================

function gray(value: bits_t): bits_t;
begin
  return value ^ (value >> 1);
end;

function binary(code: bits_t): bits_t;
begin
  return code ^ (code >> 1) ^ (code >> 2);
end;

function ring_span(high: ptr_t; low: ptr_t): ptr_t;
begin
  return (high + 2*RING - low) % (2*RING);
end;

function count_span(high: count_t; low: count_t): count_t;
begin
  return (high + 2*SLOTS - low) % (2*SLOTS);
end;

function cfg_span(high: cptr_t; low: cptr_t): cptr_t;
begin
  return (high + 2*CFG_DEPTH - low) % (2*CFG_DEPTH);
end;

function group_span(high: group_t; low: group_t): group_t;
begin
  return (high + 4 - low) % 4;
end;

function bit_count(value: bits_t): 0..3;
begin
  return (value % 2) + ((value >> 1) % 2) + ((value >> 2) % 2);
end;

-- =============================================================================
-- Synchronizers
-- =============================================================================

-- A change of several bits at once keeps the value it replaces until the
-- destination has sampled once, and that sample may resolve each changed bit
-- either way. A one-bit change needs no record.
procedure drive(b: bus_t; value: bits_t);
begin
  if bus[b].cur != value then
    if bit_count(bus[b].cur ^ value) > 1 then
      bus[b].prev := bus[b].cur;
    else
      bus[b].prev := value;
    end;
    bus[b].cur := value;
  end;
end;

function settled(b: bus_t): boolean;
begin
  return bus[b].dst = bus[b].cur & bus[b].prev = bus[b].cur;
end;

function seen(b: bus_t): bits_t;
begin
  return binary(bus[b].dst);
end;

-- Request and acknowledge of one side, bits 0 and 1 of one bus, so that
-- their changes arrive in the order they were made.
function handshake(req: boolean; ack: boolean): bits_t;
var value: bits_t;
begin
  value := 0;
  if req then
    value := value + 1;
  end;
  if ack then
    value := value + 2;
  end;
  return value;
end;

function req_seen(b: bus_t): boolean;
begin
  return bus[b].dst % 2 = 1;
end;

function ack_seen(b: bus_t): boolean;
begin
  return bus[b].dst >= 2;
end;

-- The side that clears holds its request or acknowledge for two cycles after
-- the cleared values leave, which the bound on the crossing paths turns into
-- this order at the other side.
function link_outputs_settled(): boolean;
begin
  if SEED_NO_HOLD then
    return true;
  end;
  return (forall s: station_t do settled(B_WP + s) end)
       & settled(B_STARTED) & settled(B_COMPLETED) & settled(B_CFG_WP);
end;

function core_outputs_settled(): boolean;
begin
  if SEED_NO_HOLD then
    return true;
  end;
  return settled(B_RELEASE) & settled(B_GROUPS) & settled(B_CFG_RP);
end;

function release_code(count: count_t): bits_t;
begin
  if SEED_BINARY_RELEASE then
    return count;
  end;
  return gray(count);
end;

function release_value(code: bits_t): count_t;
begin
  if SEED_BINARY_RELEASE then
    return code % (2*SLOTS);
  end;
  return binary(code) % (2*SLOTS);
end;

-- =============================================================================
-- Handshake conditions
-- =============================================================================

function link_clear(): boolean;
begin
  return (req_seen(B_CORE_HS) | ack_seen(B_CORE_HS)) & !sending;
end;

function core_clear(): boolean;
begin
  return req_seen(B_LINK_HS) | ack_seen(B_LINK_HS);
end;

function link_running(): boolean;
begin
  return l_run & !req_seen(B_CORE_HS) & !ack_seen(B_CORE_HS);
end;

function core_running(): boolean;
begin
  return c_run & !core_clear();
end;

-- =============================================================================
-- Link side actions
-- =============================================================================

procedure link_clear_outputs();
begin
  for s: station_t do
    write_ptr[s] := 0;
    drive(B_WP + s, 0);
  end;
  started := 0;
  drive(B_STARTED, 0);
  completed := 0;
  drive(B_COMPLETED, 0);
  cfg_wp := 0;
  drive(B_CFG_WP, 0);
  trk_rp := 0;
  groups_read := 0;
  release_q := 0;
  for k: slot_t do
    slot_busy[k] := false;
    for s: station_t do
      written[k][s] := 0;
    end;
  end;
  undefine xing_table;
  for s: station_t do
    for e: entry_t do
      owned[s][e] := false;
      undefine image[s][e];
    end;
  end;
  for e: 0..CFG_DEPTH-1 do
    cfg_valid[e] := false;
  end;
  for e: tptr_t do
    trk_valid[e] := false;
    announced[e] := false;
  end;
  undefine track_fifo;
  groups_out := 0;
  out_synced := false;
  admit_seq := 0;
  l_clean := true;
end;

procedure link_abandon();
begin
  open := X_NONE;
  undefine open_hits;
  undefine open_seq;
end;

-- =============================================================================
-- Core side actions
-- =============================================================================

-- Every core unit clears its crossings in any cycle that it is not running.
procedure core_drop_all();
begin
  cur_index := 0;
  cur_started := false;
  cur_complete := false;
  undefine cur_slot;
  undefine cur_seq;
  undefine cur_end;
  undefine cur_start;
  for s: station_t do
    cur_hits[s] := 0;
    consumed[s] := 0;
    for e: entry_t do
      owned[s][e] := false;
      undefine image[s][e];
    end;
  end;
  done_count := 0;
  undefine done_list;
  track_left := 0;
  core_synced := false;
  undefine expect_seq;
end;

-- Words of a group that was never announced are left behind for good.
procedure core_forget_partial();
begin
  for e: tptr_t do
    if trk_valid[e] & !announced[e] then
      trk_valid[e] := false;
      undefine track_fifo[e];
    end;
  end;
end;

procedure core_clear_outputs();
begin
  release := 0;
  drive(B_RELEASE, release_code(0));
  groups := 0;
  drive(B_GROUPS, 0);
  cfg_rp := 0;
  drive(B_CFG_RP, 0);
  trk_wp := 0;
  for e: tptr_t do
    if trk_valid[e] & !(sending & announced[e] & track_fifo[e].seq = tx_seq) then
      trk_valid[e] := false;
      announced[e] := false;
      undefine track_fifo[e];
    end;
  end;
  if sending then
    groups_out := 1;
  else
    groups_out := 0;
  end;
  c_clean := true;
end;

-- =============================================================================
-- Start: both domains in reset, registers without reset at arbitrary values
-- =============================================================================

ruleset start_wp: ptr_t; start_count: count_t do
startstate "power-up"
  for b: bus_t do
    bus[b].cur := 0;
    bus[b].prev := 0;
    bus[b].dst := 0;
  end;

  l_reset := true;
  l_req := true;
  l_ack := false;
  l_cleared := false;
  l_run := false;
  l_clean := false;
  number := 0;
  open := X_NONE;
  undefine open_hits;
  undefine open_seq;
  for s: station_t do
    write_ptr[s] := start_wp;
    bus[B_WP + s].cur := gray(start_wp);
    bus[B_WP + s].prev := gray(start_wp);
    bus[B_WP + s].dst := gray(start_wp);
  end;
  started := start_count;
  bus[B_STARTED].cur := gray(start_count);
  bus[B_STARTED].prev := gray(start_count);
  bus[B_STARTED].dst := gray(start_count);
  completed := start_count;
  bus[B_COMPLETED].cur := gray(start_count);
  bus[B_COMPLETED].prev := gray(start_count);
  bus[B_COMPLETED].dst := gray(start_count);
  undefine xing_table;
  release_q := 0;
  for k: slot_t do
    slot_busy[k] := false;
    for s: station_t do
      written[k][s] := 0;
    end;
  end;
  cfg_wp := 0;
  trk_rp := 0;
  groups_read := 0;
  sending := false;
  undefine tx_seq;
  bus[B_LINK_HS].cur := handshake(true, false);
  bus[B_LINK_HS].prev := handshake(true, false);

  c_reset := true;
  c_req := true;
  c_ack := false;
  c_cleared := false;
  c_run := false;
  c_clean := false;
  release := start_count;
  bus[B_RELEASE].cur := release_code(start_count);
  bus[B_RELEASE].prev := release_code(start_count);
  bus[B_RELEASE].dst := release_code(start_count);
  cfg_rp := 0;
  trk_wp := 0;
  groups := 0;
  track_seq := 0;
  bus[B_CORE_HS].cur := handshake(true, false);
  bus[B_CORE_HS].prev := handshake(true, false);
  core_drop_all();

  admit_seq := 0;
  for e: 0..CFG_DEPTH-1 do
    cfg_valid[e] := false;
  end;
  for e: tptr_t do
    trk_valid[e] := false;
    announced[e] := false;
  end;
  undefine track_fifo;
  groups_out := 0;
  out_synced := false;
  undefine out_seq;
end;
end;

-- =============================================================================
-- Synchronizer sampling, either domain, any time
-- =============================================================================

ruleset b: bus_t; mix: bits_t do
rule "sample"
  (bus[b].dst != bus[b].cur | bus[b].prev != bus[b].cur)
  & ((0 + mix) & ~(bus[b].prev ^ bus[b].cur)) = 0
==>
begin
  bus[b].dst := bus[b].cur ^ mix;
  bus[b].prev := bus[b].cur;

  -- a clear that is no longer requested restarts its two-cycle count
  if !link_clear() then
    l_cleared := false;
  end;
  if !core_clear() then
    c_cleared := false;
  end;
  if !core_running() & (c_run | done_count != 0 | cur_started) then
    c_run := false;
    core_drop_all();
  end;
  if !link_running() then
    l_run := false;
    if open != X_NONE then
      link_abandon();
    end;
  end;
end;
end;

-- =============================================================================
-- Link reset and handshake
-- =============================================================================

rule "link reset asserted"
  !l_reset
==>
begin
  l_reset := true;
  l_req := true;
  l_ack := false;
  drive(B_LINK_HS, handshake(l_req, l_ack));
  l_cleared := false;
  l_run := false;
  number := 0;
  link_abandon();
  release_q := 0;
  for k: slot_t do
    slot_busy[k] := false;
  end;
  trk_rp := 0;
  groups_read := 0;
  sending := false;
  undefine tx_seq;
  out_synced := false;
end;

-- A reset of the minimum length lasts until the other side has seen the
-- request and its answer has crossed back, so no earlier answer is taken
-- for it.
function link_reset_done(): boolean;
begin
  return SEED_SHORT_RESET
       | (settled(B_LINK_HS) & settled(B_CORE_HS));
end;

function core_reset_done(): boolean;
begin
  return SEED_SHORT_RESET
       | (settled(B_CORE_HS) & settled(B_LINK_HS));
end;

rule "link reset released"
  l_reset & link_reset_done()
==>
begin
  l_reset := false;
end;

-- The clear is repeated in every cycle of the request, so one firing stands
-- for all of them.
rule "link clears its outputs"
  link_clear() & !l_clean
==>
begin
  link_clear_outputs();
end;

rule "link clear held"
  link_clear() & !l_cleared & !l_reset & l_clean & link_outputs_settled()
==>
begin
  l_cleared := true;
end;

rule "link drops request"
  !l_reset & l_req & ack_seen(B_CORE_HS) & l_cleared
==>
begin
  l_req := false;
  drive(B_LINK_HS, handshake(l_req, l_ack));
end;

rule "link acknowledges"
  !l_reset & !l_ack & req_seen(B_CORE_HS) & l_cleared
==>
begin
  l_ack := true;
  drive(B_LINK_HS, handshake(l_req, l_ack));
end;

rule "link withdraws acknowledge"
  !l_reset & l_ack & !req_seen(B_CORE_HS)
==>
begin
  l_ack := false;
  drive(B_LINK_HS, handshake(l_req, l_ack));
end;

-- A synchronizer shows a wrongly resolved bit for one cycle at most, and the
-- running flag needs two cycles of a clear view, so it never starts on one.
rule "link runs"
  !l_reset & !l_run & !l_req & !l_ack & !req_seen(B_CORE_HS) & !ack_seen(B_CORE_HS)
  & settled(B_CORE_HS)
==>
begin
  l_run := true;
end;

-- =============================================================================
-- Link traffic
-- =============================================================================

rule "link starts crossing"
  WITH_RING & !l_reset & open = X_NONE
==>
var slot: slot_t;
begin
  number := (number + 1) % (2*SLOTS);
  slot := number % SLOTS;
  for s: station_t do
    open_hits[s] := 0;
  end;
  if link_running() & !slot_busy[slot] then
    open := X_ADMITTED;
    open_seq := admit_seq;
    l_clean := false;
    assert count_span(started, release_q) < SLOTS "crossing table full at admission";
    assert isundefined(xing_table[started % SLOTS].slot) "crossing table entry overwritten";
    xing_table[started % SLOTS].slot := slot;
    xing_table[started % SLOTS].seq := admit_seq;
    undefine xing_table[started % SLOTS].ends;
    admit_seq := (admit_seq + 1) % (2*SLOTS);
    slot_busy[slot] := true;
    for s: station_t do
      written[slot][s] := 0;
    end;
    started := (started + 1) % (2*SLOTS);
    drive(B_STARTED, gray(started));
  else
    open := X_BLOCKED;
  end;
end;

ruleset s: station_t do
rule "link writes hit"
  link_running() & open = X_ADMITTED & open_hits[s] < HITS
==>
var e: entry_t; slot: slot_t;
begin
  slot := number % SLOTS;
  e := write_ptr[s] % RING;
  assert !owned[s][e] "ring entry overwritten before its release";
  image[s][e].slot := slot;
  image[s][e].seq := open_seq;
  owned[s][e] := true;
  written[slot][s] := written[slot][s] + 1;
  write_ptr[s] := (write_ptr[s] + 1) % (2*RING);
  drive(B_WP + s, gray(write_ptr[s]));
  open_hits[s] := open_hits[s] + 1;
end;
end;

-- The end pointers are written on the edge that moves the count, and the core
-- reads them only after the count has crossed.
rule "link completes crossing"
  link_running() & open = X_ADMITTED
==>
var index: slot_t;
begin
  index := completed % SLOTS;
  assert !isundefined(xing_table[index].slot) "completion without an admitted crossing";
  for s: station_t do
    xing_table[index].ends[s] := write_ptr[s];
  end;
  completed := (completed + 1) % (2*SLOTS);
  drive(B_COMPLETED, gray(completed));
  link_abandon();
end;

rule "link ends blocked crossing"
  open = X_BLOCKED
==>
begin
  link_abandon();
end;

rule "link converts release"
  link_running() & release_value(bus[B_RELEASE].dst) != release_q
==>
var index: slot_t;
begin
  assert count_span(release_value(bus[B_RELEASE].dst), release_q)
         <= count_span(completed, release_q) "release count ahead of the completed crossings";
  l_clean := false;
  index := release_q % SLOTS;
  slot_busy[xing_table[index].slot] := false;
  undefine xing_table[index];
  release_q := (release_q + 1) % (2*SLOTS);
end;

rule "link writes configuration word"
  WITH_CFG & link_running() & cfg_span(cfg_wp, seen(B_CFG_RP)) < CFG_DEPTH
==>
var e: 0..CFG_DEPTH-1;
begin
  assert cfg_span(cfg_wp, seen(B_CFG_RP)) <= CFG_DEPTH "configuration read pointer ahead";
  l_clean := false;
  e := cfg_wp % CFG_DEPTH;
  assert !cfg_valid[e] "configuration word overwritten before it was read";
  cfg_valid[e] := true;
  cfg_wp := (cfg_wp + 1) % (2*CFG_DEPTH);
  drive(B_CFG_WP, gray(cfg_wp));
end;

rule "link starts track group"
  link_running() & !sending & seen(B_GROUPS) % 4 != groups_read
==>
begin
  assert group_span(seen(B_GROUPS) % 4, groups_read) <= TRK_GROUPS "track group count ahead";
  assert trk_valid[trk_rp] & announced[trk_rp] "track group announced before its words";
  tx_seq := track_fifo[trk_rp].seq;
  if out_synced then
    assert tx_seq = (out_seq + 1) % 2 "track groups out of order";
  end;
  sending := true;
  l_clean := false;
end;

-- A started group is sent to its end even after the link has stopped.
rule "link sends track word"
  sending
==>
var last: boolean;
begin
  assert trk_valid[trk_rp] & announced[trk_rp] "track word sent twice or never written";
  assert track_fifo[trk_rp].seq = tx_seq "track words of two groups mixed";
  last := track_fifo[trk_rp].last;
  trk_valid[trk_rp] := false;
  announced[trk_rp] := false;
  undefine track_fifo[trk_rp];
  trk_rp := (trk_rp + 1) % TRK_DEPTH;
  if last then
    sending := false;
    groups_read := (groups_read + 1) % 4;
    groups_out := groups_out - 1;
    out_seq := tx_seq;
    out_synced := true;
    undefine tx_seq;
  end;
end;

-- =============================================================================
-- Core reset and handshake
-- =============================================================================

rule "core reset asserted"
  !c_reset
==>
begin
  c_reset := true;
  c_req := true;
  c_ack := false;
  drive(B_CORE_HS, handshake(c_req, c_ack));
  c_cleared := false;
  c_run := false;
  trk_wp := 0;
  core_forget_partial();
  core_drop_all();
end;

rule "core reset released"
  c_reset & core_reset_done()
==>
begin
  c_reset := false;
end;

rule "core clears its outputs"
  core_clear() & !c_clean
==>
begin
  core_clear_outputs();
end;

rule "core clear held"
  core_clear() & !c_cleared & !c_reset & c_clean & core_outputs_settled()
==>
begin
  c_cleared := true;
end;

rule "core drops request"
  !c_reset & c_req & ack_seen(B_LINK_HS) & c_cleared
==>
begin
  c_req := false;
  drive(B_CORE_HS, handshake(c_req, c_ack));
end;

rule "core acknowledges"
  !c_reset & !c_ack & req_seen(B_LINK_HS) & c_cleared
==>
begin
  c_ack := true;
  drive(B_CORE_HS, handshake(c_req, c_ack));
end;

rule "core withdraws acknowledge"
  !c_reset & c_ack & !req_seen(B_LINK_HS)
==>
begin
  c_ack := false;
  drive(B_CORE_HS, handshake(c_req, c_ack));
end;

rule "core runs"
  !c_reset & !c_run & !c_req & !c_ack & !req_seen(B_LINK_HS) & !ack_seen(B_LINK_HS)
  & settled(B_LINK_HS)
==>
begin
  c_run := true;
end;

-- =============================================================================
-- Core traffic
-- =============================================================================

rule "core loads crossing number"
  core_running() & !cur_started & seen(B_STARTED) % (2*SLOTS) != cur_index
==>
var index: slot_t;
begin
  assert count_span(seen(B_STARTED) % (2*SLOTS), cur_index) + done_count <= SLOTS
         "started count ahead of the crossings in flight";
  index := cur_index % SLOTS;
  assert !isundefined(xing_table[index].slot) "crossing number read from a free table entry";
  cur_slot := xing_table[index].slot;
  cur_seq := xing_table[index].seq;
  if core_synced then
    assert cur_seq = expect_seq "crossings out of order";
  end;
  core_synced := true;
  expect_seq := (cur_seq + 1) % (2*SLOTS);
  cur_started := true;
end;

rule "core loads end pointers"
  core_running() & cur_started & !cur_complete
  & seen(B_COMPLETED) % (2*SLOTS) != cur_index
==>
var index: slot_t;
begin
  assert count_span(seen(B_COMPLETED) % (2*SLOTS), cur_index)
         <= count_span(seen(B_STARTED) % (2*SLOTS), cur_index) + 1
         "completed count ahead of the started count";
  index := cur_index % SLOTS;
  assert xing_table[index].seq = cur_seq "end pointers of another crossing";
  for s: station_t do
    cur_end[s] := xing_table[index].ends[s];
  end;
  cur_complete := true;
end;

-- The replay routes each entry by the crossing number it carries and leaves
-- an entry of the next crossing at the head until the current one is done.
function routed(s: station_t): boolean;
begin
  if SEED_NO_ROUTE then
    return !cur_complete | consumed[s] != cur_end[s];
  end;
  return image[s][consumed[s] % RING].slot = cur_slot;
end;

ruleset s: station_t do
rule "core replays entry"
  core_running() & cur_started & consumed[s] != seen(B_WP + s) % (2*RING)
==>
var e: entry_t;
begin
  assert ring_span(seen(B_WP + s) % (2*RING), consumed[s]) <= RING "write pointer ahead of the ring";
  e := consumed[s] % RING;
  assert owned[s][e] "replay read an entry that was never written or is released";
  if routed(s) then
    assert image[s][e].seq = cur_seq "replay read an entry of another crossing";
    assert !cur_complete | consumed[s] != cur_end[s] "replay read past the end pointer";
    if cur_hits[s] = 0 then
      cur_start[s] := consumed[s];
    end;
    cur_hits[s] := cur_hits[s] + 1;
    consumed[s] := (consumed[s] + 1) % (2*RING);
  else
    assert image[s][e].seq = expect_seq "unexpected crossing in the ring";
    assert !cur_complete | consumed[s] = cur_end[s] "entry of the next crossing before the end pointer";
  end;
end;
end;

-- Crossing replayed: complete and the replay has passed its end pointer in
-- every station.
rule "core finishes crossing replay"
  core_running() & cur_complete & forall s: station_t do consumed[s] = cur_end[s] end
==>
var slot: slot_t;
begin
  assert done_count < SLOTS "more crossings in flight than slots";
  slot := cur_slot;
  for s: station_t do
    assert cur_hits[s] = written[slot][s] "crossing replayed without all its hits";
    if cur_hits[s] = 0 then
      cur_start[s] := consumed[s];
    end;
  end;
  done_list[done_count].seq := cur_seq;
  done_list[done_count].start := cur_start;
  done_list[done_count].hits := cur_hits;
  done_count := done_count + 1;
  cur_index := (cur_index + 1) % (2*SLOTS);
  cur_started := false;
  cur_complete := false;
  undefine cur_slot;
  undefine cur_seq;
  undefine cur_end;
  undefine cur_start;
  for s: station_t do
    cur_hits[s] := 0;
  end;
end;

-- Sweep, readback and release of the oldest crossing, with or without tracks.
ruleset words: 0..TRK_WORDS do
rule "core releases crossing"
  core_running() & done_count != 0 & track_left = 0
  & (words = 0 | (WITH_TRACKS & groups_out < TRK_GROUPS))
==>
var e: entry_t;
begin
  for s: station_t do
    for i: 0..RING-1 do
      if i < done_list[0].hits[s] then
        e := (done_list[0].start[s] + i) % RING;
        assert owned[s][e] "readback of a released entry";
        assert image[s][e].seq = done_list[0].seq "readback read an entry of another crossing";
        owned[s][e] := false;
        undefine image[s][e];
      end;
    end;
  end;
  for i: 0..SLOTS-2 do
    done_list[i] := done_list[i+1];
  end;
  undefine done_list[SLOTS-1];
  done_count := done_count - 1;
  c_clean := false;
  release := (release + 1) % (2*SLOTS);
  drive(B_RELEASE, release_code(release));
  if words != 0 then
    track_left := words;
    track_seq := (track_seq + 1) % 2;
    groups_out := groups_out + 1;
  end;
end;
end;

-- Without ring traffic, network runs finish at any time.
ruleset words: 1..TRK_WORDS do
rule "core finishes network run"
  !WITH_RING & WITH_TRACKS & core_running() & track_left = 0 & groups_out < TRK_GROUPS
==>
begin
  c_clean := false;
  track_left := words;
  track_seq := (track_seq + 1) % 2;
  groups_out := groups_out + 1;
end;
end;

-- The track FIFO has no full check: by the run spacing at most two groups
-- wait, which the release rule above assumes.
rule "core writes track word"
  core_running() & track_left != 0
==>
begin
  c_clean := false;
  assert !announced[trk_wp] "track word overwritten before it was sent";
  trk_valid[trk_wp] := true;
  track_fifo[trk_wp].seq := track_seq;
  track_fifo[trk_wp].last := track_left = 1;
  trk_wp := (trk_wp + 1) % TRK_DEPTH;
  track_left := track_left - 1;
  if track_left = 0 then
    for e: tptr_t do
      if trk_valid[e] & !announced[e] & track_fifo[e].seq = track_seq then
        announced[e] := true;
      end;
    end;
    groups := (groups + 1) % 4;
    drive(B_GROUPS, gray(groups));
  end;
end;

rule "core reads configuration word"
  core_running() & cfg_rp != seen(B_CFG_WP) % (2*CFG_DEPTH)
==>
var e: 0..CFG_DEPTH-1;
begin
  assert cfg_span(seen(B_CFG_WP) % (2*CFG_DEPTH), cfg_rp) <= CFG_DEPTH
         "configuration write pointer ahead";
  c_clean := false;
  e := cfg_rp % CFG_DEPTH;
  assert cfg_valid[e] "configuration word read twice or before it was written";
  cfg_valid[e] := false;
  cfg_rp := (cfg_rp + 1) % (2*CFG_DEPTH);
  drive(B_CFG_RP, gray(cfg_rp));
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "both sides running only with matching pointers"
  (link_running() & core_running())
  -> (forall s: station_t do ring_span(write_ptr[s], consumed[s]) <= RING end);

liveness "both domains run with nothing in flight"
  link_running() & core_running() & open = X_NONE & !sending
  & done_count = 0 & !cur_started & release_q = release;
