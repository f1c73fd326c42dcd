-- -----------------------------------------------------------------------------
-- ring_messages.m : ring messages between the link and core domains
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  STATIONS   : 2;
  RING       : 2;
  SLOTS      : 2;
  HITS       : 1;
  CFG_DEPTH  : 1;
  TRK_DEPTH  : 2;
  TRK_WORDS  : 2;

  -- synchronized buses, link to core
  B_WP       : 0;
  B_COMPLETE : 2;
  B_CFG_WP   : 3;
  B_TRK_RP   : 4;
  B_EPOCH    : 5;

  -- synchronized buses, core to link
  B_RELEASE  : 6;
  B_TRK_WP   : 7;
  B_CFG_RP   : 8;
  B_DOWN     : 9;
  B_ACK      : 10;

  BUSES      : 11;

  -- seeded faults, all off in the committed model
  SEED_BINARY_RELEASE : false;
  WITH_RESETS : true;
  WITH_CFG    : true;
  WITH_TRACKS : true;

type
  station_t  : 0..STATIONS-1;
  entry_t    : 0..RING-1;
  ptr_t      : 0..2*RING-1;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..2*SLOTS-1;
  cptr_t     : 0..2*CFG_DEPTH-1;
  tptr_t     : 0..2*TRK_DEPTH-1;
  bits_t     : 0..7;
  bus_t      : 0..BUSES-1;
  seq_t      : 0..1;

  sync_t : record
    cur  : bits_t;
    prev : bits_t;
    dst  : bits_t;
  end;


  track_word_t : record
    seq  : seq_t;
    last : boolean;
  end;

  link_mode_t : enum { L_RESET, L_WAIT_ACK, L_CLEARED, L_RUN };
  core_mode_t : enum { C_RESET, C_DOWN, C_CLEARED, C_HALT, C_RUN };
  open_t      : enum { X_NONE, X_TAKEN, X_DROPPED };
  slot_mode_t : enum { S_FREE, S_ACTIVE, S_TAKEN };

-- =============================================================================
-- State
-- =============================================================================

var
  bus            : array [bus_t] of sync_t;

  -- link side
  link_mode      : link_mode_t;
  epoch          : 0..3;
  write_ptr      : array [station_t] of ptr_t;
  free_ptr       : array [station_t] of ptr_t;
  accepted       : count_t;
  converted      : count_t;
  open           : open_t;
  open_hits      : array [station_t] of 0..HITS;
  end_table      : array [slot_t] of array [station_t] of ptr_t;
  image          : array [station_t] of array [entry_t] of slot_t;
  cfg_wp         : cptr_t;
  trk_rp         : tptr_t;
  tx_left        : 0..TRK_WORDS;
  tx_seq         : seq_t;

  -- core side
  core_mode      : core_mode_t;
  ack_epoch      : 0..3;
  read_ptr       : array [station_t] of ptr_t;
  seen           : count_t;
  taken          : count_t;
  released       : count_t;
  slot_mode      : array [slot_t] of slot_mode_t;
  key_start      : array [slot_t] of array [station_t] of ptr_t;
  key_count      : array [slot_t] of array [station_t] of 0..HITS;
  next_start     : array [station_t] of ptr_t;
  cfg_rp         : cptr_t;
  trk_wp         : tptr_t;
  track_fifo     : array [0..TRK_DEPTH-1] of track_word_t;
  track_seq      : seq_t;
  track_pending  : 0..TRK_WORDS;

  -- observer only
  owned          : array [station_t] of array [entry_t] of boolean;
  link_count     : array [slot_t] of array [station_t] of 0..HITS;
  cfg_valid      : array [0..CFG_DEPTH-1] of boolean;
  trk_valid      : array [0..TRK_DEPTH-1] of boolean;
  out_seq        : seq_t;
  out_resync     : boolean;

-- =============================================================================
-- Codes and pointer arithmetic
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

function trk_span(high: tptr_t; low: tptr_t): tptr_t;
begin
  return (high + 2*TRK_DEPTH - low) % (2*TRK_DEPTH);
end;

-- =============================================================================
-- Synchronizers
-- =============================================================================

function bit_count(value: bits_t): 0..3;
begin
  return (value % 2) + ((value >> 1) % 2) + ((value >> 2) % 2);
end;

-- A change of several bits keeps the value it replaces until the destination
-- has sampled once, so that sample may resolve each changed bit either way.
-- A one-bit change needs no such record: the old value is what an earlier
-- sample would have seen.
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

function seen_bin(b: bus_t): bits_t;
begin
  return binary(bus[b].dst);
end;

function link_outputs_settled(): boolean;
begin
  return (forall s: station_t do settled(B_WP + s) end)
       & settled(B_COMPLETE) & settled(B_CFG_WP) & settled(B_TRK_RP);
end;

function core_outputs_settled(): boolean;
begin
  return settled(B_RELEASE) & settled(B_TRK_WP) & settled(B_CFG_RP);
end;

function release_code(count: count_t): bits_t;
begin
  if SEED_BINARY_RELEASE then
    return count;
  end;
  return gray(count);
end;

-- =============================================================================
-- Link side helpers
-- =============================================================================

procedure link_clear();
begin
  for s: station_t do
    write_ptr[s] := 0;
    free_ptr[s] := 0;
    drive(B_WP + s, 0);
    for e: entry_t do
      owned[s][e] := false;
      undefine image[s][e];
    end;
  end;
  for k: slot_t do
    undefine end_table[k];
    for s: station_t do
      link_count[k][s] := 0;
    end;
  end;
  undefine track_fifo;
  accepted := 0;
  converted := 0;
  drive(B_COMPLETE, 0);
  open := X_NONE;
  undefine open_hits;
  cfg_wp := 0;
  drive(B_CFG_WP, 0);
  trk_rp := 0;
  drive(B_TRK_RP, 0);
  for e: 0..CFG_DEPTH-1 do
    cfg_valid[e] := false;
  end;
  for e: 0..TRK_DEPTH-1 do
    trk_valid[e] := false;
  end;
  out_resync := true;
end;

procedure link_drop_open();
begin
  open := X_NONE;
  undefine open_hits;
end;

-- =============================================================================
-- Core side helpers
-- =============================================================================

procedure core_drop_all();
begin
  for s: station_t do
    read_ptr[s] := 0;
    next_start[s] := 0;
  end;
  for k: slot_t do
    slot_mode[k] := S_FREE;
    undefine key_start[k];
    for s: station_t do
      key_count[k][s] := 0;
    end;
  end;
  seen := 0;
  taken := 0;
  track_pending := 0;
  out_resync := true;
end;

procedure core_clear_outputs();
begin
  released := 0;
  drive(B_RELEASE, 0);
  trk_wp := 0;
  drive(B_TRK_WP, 0);
  cfg_rp := 0;
  drive(B_CFG_RP, 0);
end;

-- =============================================================================
-- Start: both domains in reset, registers without reset at arbitrary values
-- =============================================================================

ruleset start_wp: ptr_t; start_release: count_t; start_epoch: 0..3 do
startstate "power-up"
  for b: bus_t do
    bus[b].cur := 0;
    bus[b].prev := 0;
    bus[b].dst := 0;
  end;
  bus[B_WP].cur := gray(start_wp);
  bus[B_WP].prev := gray(start_wp);
  bus[B_RELEASE].cur := gray(start_release);
  bus[B_RELEASE].prev := gray(start_release);
  bus[B_EPOCH].cur := gray(start_epoch);
  bus[B_EPOCH].prev := gray(start_epoch);
  bus[B_EPOCH].dst := gray(start_epoch);
  bus[B_DOWN].cur := 1;
  bus[B_DOWN].prev := 1;

  link_mode := L_RESET;
  epoch := start_epoch;
  if epoch % 2 = 0 then
    epoch := epoch + 1;
    drive(B_EPOCH, gray(epoch));
  end;
  for s: station_t do
    write_ptr[s] := binary(bus[B_WP + s].cur);
    free_ptr[s] := 0;
    for e: entry_t do
      owned[s][e] := false;
      undefine image[s][e];
    end;
  end;
  undefine end_table;
  accepted := 0;
  converted := 0;
  open := X_NONE;
  undefine open_hits;
  cfg_wp := 0;
  trk_rp := 0;
  tx_left := 0;
  undefine tx_seq;

  core_mode := C_RESET;
  undefine ack_epoch;
  released := start_release;
  undefine key_start;
  for k: slot_t do
    slot_mode[k] := S_FREE;
    for s: station_t do
      key_count[k][s] := 0;
      link_count[k][s] := 0;
    end;
  end;
  for s: station_t do
    read_ptr[s] := 0;
    next_start[s] := 0;
  end;
  seen := 0;
  taken := 0;
  cfg_rp := 0;
  trk_wp := 0;
  undefine track_fifo;
  track_seq := 0;
  track_pending := 0;

  for e: 0..CFG_DEPTH-1 do
    cfg_valid[e] := false;
  end;
  for e: 0..TRK_DEPTH-1 do
    trk_valid[e] := false;
  end;
  out_seq := 0;
  out_resync := true;
end;
end;

-- =============================================================================
-- Synchronizer sampling (either domain, any time)
-- =============================================================================

ruleset b: bus_t; mix: bits_t do
rule "sample"
  (bus[b].dst != bus[b].cur | bus[b].prev != bus[b].cur)
  & ((0 + mix) & ~(bus[b].prev ^ bus[b].cur)) = 0
==>
begin
  bus[b].dst := bus[b].cur ^ mix;
  bus[b].prev := bus[b].cur;
end;
end;

-- =============================================================================
-- Link reset and handshake
-- =============================================================================

rule "link reset asserted"
  WITH_RESETS & link_mode != L_RESET
==>
begin
  link_mode := L_RESET;
  if epoch % 2 = 0 then
    epoch := epoch + 1;
    drive(B_EPOCH, gray(epoch));
  end;
  link_drop_open();
  for s: station_t do
    free_ptr[s] := 0;
  end;
  converted := 0;
  tx_left := 0;
  undefine tx_seq;
  out_resync := true;
end;

rule "link reset released"
  link_mode = L_RESET
==>
begin
  link_mode := L_WAIT_ACK;
end;

-- The link clears what it sends only once the core has acknowledged this
-- epoch, so the core never samples a pointer that jumps back to zero.
rule "link sees acknowledge, clears"
  link_mode = L_WAIT_ACK & bus[B_ACK].dst = gray(epoch) & tx_left = 0
==>
begin
  link_clear();
  link_mode := L_CLEARED;
end;

rule "link restarts"
  link_mode = L_CLEARED & link_outputs_settled()
==>
begin
  epoch := (epoch + 1) % 4;
  drive(B_EPOCH, gray(epoch));
  link_mode := L_RUN;
end;

rule "link sees core down, stops"
  link_mode = L_RUN & bus[B_DOWN].dst = 1
==>
begin
  epoch := (epoch + 1) % 4;
  drive(B_EPOCH, gray(epoch));
  link_drop_open();
  link_mode := L_WAIT_ACK;
end;

-- =============================================================================
-- Link side traffic
-- =============================================================================

rule "link starts crossing"
  link_mode = L_RUN & open = X_NONE
==>
var slot: slot_t;
begin
  for s: station_t do
    open_hits[s] := 0;
  end;
  if count_span(accepted, converted) < SLOTS then
    slot := accepted % SLOTS;
    open := X_TAKEN;
    for s: station_t do
      link_count[slot][s] := 0;
    end;
  else
    open := X_DROPPED;
  end;
end;

ruleset s: station_t do
rule "link writes hit"
  link_mode = L_RUN & open = X_TAKEN & open_hits[s] < HITS
==>
var slot: slot_t; e: entry_t;
begin
  assert ring_span(write_ptr[s], free_ptr[s]) < RING "hit dropped for a full ring";
  slot := accepted % SLOTS;
  e := write_ptr[s] % RING;
  assert !owned[s][e] "entry overwritten before release";
  image[s][e] := slot;
  owned[s][e] := true;
  write_ptr[s] := (write_ptr[s] + 1) % (2*RING);
  drive(B_WP + s, gray(write_ptr[s]));
  link_count[slot][s] := link_count[slot][s] + 1;
  open_hits[s] := open_hits[s] + 1;
end;
end;

-- The end-pointer entry is written on the same edge as the count, and the core
-- reads it only after the count has crossed.
rule "link completes crossing"
  link_mode = L_RUN & open != X_NONE
==>
var slot: slot_t;
begin
  if open = X_TAKEN then
    slot := accepted % SLOTS;
    for s: station_t do
      end_table[slot][s] := write_ptr[s];
    end;
    accepted := (accepted + 1) % (2*SLOTS);
    drive(B_COMPLETE, gray(accepted));
  end;
  link_drop_open();
end;

rule "link converts release"
  link_mode = L_RUN & converted != binary(bus[B_RELEASE].dst)
==>
var slot: slot_t;
begin
  assert count_span(binary(bus[B_RELEASE].dst), converted)
         <= count_span(accepted, converted) "unexpected release count";
  slot := converted % SLOTS;
  for s: station_t do
    free_ptr[s] := end_table[slot][s];
  end;
  undefine end_table[slot];
  converted := (converted + 1) % (2*SLOTS);
end;

rule "link writes configuration word"
  WITH_CFG & link_mode = L_RUN & cfg_span(cfg_wp, binary(bus[B_CFG_RP].dst)) < CFG_DEPTH
==>
var e: 0..CFG_DEPTH-1;
begin
  e := cfg_wp % CFG_DEPTH;
  assert !cfg_valid[e] "configuration word overwritten before it was read";
  cfg_valid[e] := true;
  cfg_wp := (cfg_wp + 1) % (2*CFG_DEPTH);
  drive(B_CFG_WP, gray(cfg_wp));
end;

-- A crossing's words leave only once its last word is in the FIFO, so a core
-- reset can never cut a crossing short on the output.
rule "link starts track crossing"
  link_mode = L_RUN & tx_left = 0 & trk_rp != binary(bus[B_TRK_WP].dst)
==>
var available: tptr_t; found: 0..TRK_WORDS; e: 0..TRK_DEPTH-1;
begin
  available := trk_span(binary(bus[B_TRK_WP].dst), trk_rp);
  assert available <= TRK_DEPTH "unexpected track write pointer";
  found := 0;
  for i: 0..TRK_WORDS-1 do
    if found = 0 & i < available then
      e := (trk_rp + i) % TRK_DEPTH;
      assert trk_valid[e] "track word read before it was written";
      if track_fifo[e].last then
        found := i + 1;
      end;
    end;
  end;
  if found != 0 then
    e := trk_rp % TRK_DEPTH;
    tx_seq := track_fifo[e].seq;
    if !out_resync then
      assert tx_seq = (out_seq + 1) % 2 "track crossing out of order";
    end;
    tx_left := found;
  end;
end;

rule "link sends track word"
  (link_mode = L_RUN | link_mode = L_WAIT_ACK) & tx_left != 0
==>
var e: 0..TRK_DEPTH-1;
begin
  e := trk_rp % TRK_DEPTH;
  assert trk_valid[e] "track word sent twice";
  assert track_fifo[e].seq = tx_seq "track words of two crossings mixed";
  assert track_fifo[e].last = (tx_left = 1) "track crossing cut";
  trk_valid[e] := false;
  undefine track_fifo[e];
  trk_rp := (trk_rp + 1) % (2*TRK_DEPTH);
  drive(B_TRK_RP, gray(trk_rp));
  tx_left := tx_left - 1;
  if tx_left = 0 then
    out_seq := tx_seq;
    out_resync := false;
    undefine tx_seq;
  end;
end;

-- =============================================================================
-- Core reset and handshake
-- =============================================================================

rule "core reset asserted"
  WITH_RESETS & core_mode != C_RESET
==>
begin
  core_mode := C_RESET;
  drive(B_DOWN, 1);
  drive(B_ACK, 0);
  undefine ack_epoch;
  core_drop_all();
end;

rule "core reset released"
  core_mode = C_RESET
==>
begin
  core_mode := C_DOWN;
end;

-- A stop epoch that the core has not yet acknowledged clears the core.
rule "core sees stop, clears"
  (core_mode = C_DOWN | core_mode = C_RUN | core_mode = C_HALT)
  & binary(bus[B_EPOCH].dst) % 2 = 1
  & (core_mode != C_HALT | bus[B_EPOCH].dst != gray(ack_epoch))
==>
begin
  core_drop_all();
  core_clear_outputs();
  drive(B_DOWN, 0);
  ack_epoch := binary(bus[B_EPOCH].dst);
  core_mode := C_CLEARED;
end;

-- The acknowledge code returns through zero, so each step changes one bit.
rule "core withdraws old acknowledge"
  core_mode = C_CLEARED & bus[B_ACK].cur != 0
==>
begin
  drive(B_ACK, 0);
end;

rule "core acknowledges"
  core_mode = C_CLEARED & bus[B_ACK].cur = 0 & core_outputs_settled()
==>
begin
  drive(B_ACK, gray(ack_epoch));
  core_mode := C_HALT;
end;

rule "core sees run epoch, runs"
  core_mode = C_HALT & binary(bus[B_EPOCH].dst) % 2 = 0
==>
begin
  drive(B_ACK, 0);
  undefine ack_epoch;
  core_mode := C_RUN;
end;

-- =============================================================================
-- Core side traffic
-- =============================================================================

rule "core sees completed count"
  core_mode = C_RUN & seen_bin(B_COMPLETE) != seen
==>
var arrived: count_t;
begin
  arrived := seen_bin(B_COMPLETE);
  assert count_span(arrived, released) > count_span(seen, released)
       & count_span(arrived, released) <= SLOTS "unexpected completed count";
  seen := arrived;
end;

ruleset s: station_t do
rule "core replays entry"
  core_mode = C_RUN & read_ptr[s] != seen_bin(B_WP + s)
==>
var e: entry_t; slot: slot_t;
begin
  assert ring_span(seen_bin(B_WP + s), read_ptr[s]) <= RING "unexpected write pointer";
  e := read_ptr[s] % RING;
  assert owned[s][e] "replay read a released entry";
  slot := image[s][e];
  assert slot_mode[slot] != S_TAKEN "entry of a crossing already swept";
  if slot_mode[slot] = S_FREE then
    slot_mode[slot] := S_ACTIVE;
  end;
  if key_count[slot][s] = 0 then
    key_start[slot][s] := read_ptr[s];
  end;
  key_count[slot][s] := key_count[slot][s] + 1;
  read_ptr[s] := (read_ptr[s] + 1) % (2*RING);
end;
end;

-- Sweep start or skip of the oldest crossing: complete, and replay has passed
-- its end pointer in every station.
rule "core takes crossing"
  core_mode = C_RUN & taken != seen
  & forall s: station_t do
      ring_span(end_table[taken % SLOTS][s], next_start[s])
      <= ring_span(read_ptr[s], next_start[s])
    end
==>
var slot: slot_t;
begin
  slot := taken % SLOTS;
  for s: station_t do
    assert key_count[slot][s] = ring_span(end_table[slot][s], next_start[s])
           "replay count differs from the end pointer";
    assert key_count[slot][s] = link_count[slot][s] "crossing swept without all its hits";
    if key_count[slot][s] != 0 then
      assert key_start[slot][s] = next_start[s] "crossing starts at the wrong entry";
    else
      key_start[slot][s] := next_start[s];
    end;
    next_start[s] := end_table[slot][s];
  end;
  slot_mode[slot] := S_TAKEN;
  taken := (taken + 1) % (2*SLOTS);
end;

-- Release after readback: every entry of the crossing must still be its own.
ruleset words: 0..TRK_WORDS do
rule "core releases crossing"
  core_mode = C_RUN & released != taken & track_pending = 0
==>
var slot: slot_t; e: entry_t;
begin
  slot := released % SLOTS;
  for s: station_t do
    for i: 0..HITS-1 do
      if i < key_count[slot][s] then
        e := (key_start[slot][s] + i) % RING;
        assert owned[s][e] "readback of a released entry";
        assert image[s][e] = slot "readback read an entry of another crossing";
        owned[s][e] := false;
        undefine image[s][e];
      end;
    end;
    key_count[slot][s] := 0;
    link_count[slot][s] := 0;
  end;
  undefine key_start[slot];
  slot_mode[slot] := S_FREE;
  released := (released + 1) % (2*SLOTS);
  drive(B_RELEASE, release_code(released));
  if words != 0 & WITH_TRACKS then
    track_seq := (track_seq + 1) % 2;
    track_pending := words;
  end;
end;
end;

rule "core writes track word"
  core_mode = C_RUN & track_pending != 0
  & trk_span(trk_wp, seen_bin(B_TRK_RP)) < TRK_DEPTH
==>
var e: 0..TRK_DEPTH-1;
begin
  e := trk_wp % TRK_DEPTH;
  assert !trk_valid[e] "track word overwritten before it was sent";
  track_fifo[e].seq := track_seq;
  track_fifo[e].last := track_pending = 1;
  trk_valid[e] := true;
  trk_wp := (trk_wp + 1) % (2*TRK_DEPTH);
  drive(B_TRK_WP, gray(trk_wp));
  track_pending := track_pending - 1;
end;

rule "core reads configuration word"
  core_mode = C_RUN & cfg_rp != seen_bin(B_CFG_WP)
==>
var e: 0..CFG_DEPTH-1;
begin
  assert cfg_span(seen_bin(B_CFG_WP), cfg_rp) <= CFG_DEPTH
         "unexpected configuration write pointer";
  e := cfg_rp % CFG_DEPTH;
  assert cfg_valid[e] "configuration word read twice or before it was written";
  cfg_valid[e] := false;
  cfg_rp := (cfg_rp + 1) % (2*CFG_DEPTH);
  drive(B_CFG_RP, gray(cfg_rp));
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "track FIFO within its depth at the core"
  core_mode = C_RUN -> trk_span(trk_wp, seen_bin(B_TRK_RP)) <= TRK_DEPTH;

invariant "configuration FIFO within its depth at the link"
  link_mode = L_RUN -> cfg_span(cfg_wp, seen_bin(B_CFG_RP)) <= CFG_DEPTH;

liveness "both domains run with nothing in flight"
  link_mode = L_RUN & core_mode = C_RUN & open = X_NONE
  & converted = accepted & released = taken & taken = seen;
