-- SIZES
const
  WAYS: 2;
  KEYS: 3;
  SLOTS: 2;                 -- miss-queue entries
  BEATS: 2;                 -- fill beats per block
  FORCE_AGE: 2;
  READER_MAX: SLOTS + 1;    -- every miss-queue entry and the hit in S2
  INFLIGHT_MAX: SLOTS + 3;  -- skid buffer, miss queue and S2

  -- Design point is 0. The others are the rejected alternatives, each of
  -- which run.sh expects to fail on a named property.
  VARIANT: 0;
  NO_LOOKUP_BYPASS: 1;      -- fill-done not seen by the same-cycle lookup
  NO_READY_LAG: 2;          -- req_ready ignores that free_count lags one cycle
  VICTIM_IGNORES_READERS: 3;
  RETRY_REOFFER: 4;         -- a retry may be offered in the cycle after it was taken
  REPLAY_REOFFER: 5;        -- a replay finished this cycle may be offered again
  RETRY_NEEDS_FREE_WAY: 6;  -- retries wait for a way that is neither valid nor pending
  CLEAR_IGNORES_FILLS: 7;   -- the clear waits only for reads of valid entries
  NO_READY_HOLD: 8;         -- invalidating does not hold req_ready low

  INVALIDATION: true;

type
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  slot_t: 0..SLOTS-1;
  reader_t: 0..READER_MAX;
  slot_count_t: 0..SLOTS;
  wait_t: 0..FORCE_AGE;
  beat_t: 0..BEATS-1;
  inflight_t: 0..INFLIGHT_MAX;
  fetch_count_t: 0..SLOTS;
  fetch_index_t: 0..SLOTS-1;

  age_t: array [slot_t] of array [slot_t] of boolean;

  slot_state_t: enum { SLOT_FREE, SLOT_WAITING, SLOT_READY, SLOT_UNALLOCATED };

  way_rec: record
    key: key_t;             -- undefined until the way is first allocated
    valid: boolean;
    pending: boolean;
    readers: reader_t;
  end;

  slot_rec: record
    state: slot_state_t;
    way: way_t;             -- defined while waiting or ready
    key: key_t;             -- defined unless free
  end;

  request_rec: record
    valid: boolean;
    key: key_t;
  end;

  read_rec: record
    valid: boolean;
    way: way_t;
    key: key_t;
  end;

  fetch_rec: record
    way: way_t;
    key: key_t;
  end;

  l1_rec: record
    busy: boolean;
    key: key_t;
  end;

  fill_rec: record
    valid: boolean;
    way: way_t;
    key: key_t;
    beat: beat_t;
  end;

  content_rec: record
    key: key_t;             -- undefined until the first fill
    complete: boolean;
  end;

var
  -- TAG UNIT
  ways: array [way_t] of way_rec;
  plru: way_t;              -- way that the tree points to

  -- REQUEST INPUT
  head: request_rec;
  skid: request_rec;
  req_ready: boolean;
  taken_prev: boolean;

  -- MISS QUEUE
  slots: array [slot_t] of slot_rec;
  older: age_t;                 -- older[s][t]: s entered before t
  free_count: slot_count_t;
  replay_valid: boolean;
  replay_slot: slot_t;
  retry_valid: boolean;
  retry_slot: slot_t;
  retry_wait: wait_t;
  retry_aged: boolean;
  victim_seen: boolean;         -- victim availability of the last cycle

  -- S2
  s2: read_rec;

  -- FETCH QUEUE, L1, DECODE AND FILL
  fetchq: array [fetch_index_t] of fetch_rec;
  fetch_count: fetch_count_t;
  l1: array [way_t] of l1_rec;
  fill: fill_rec;
  content: array [way_t] of content_rec;

  -- REQUESTS ACCEPTED AND NOT YET ANSWERED
  inflight: inflight_t;

  -- INVALIDATION
  request_seen: boolean;        -- synchronized request from the ring
  invalidating: boolean;
  acknowledge: boolean;
  started: boolean;             -- the invalidation started at the last edge
  clear_age: 0..2;              -- edges since the last clear, saturating

-- FUNCTIONS
function eligible(w: way_t): boolean;
begin
  return !ways[w].pending & ways[w].readers = 0;
end;

function set_has_victim(): boolean;
begin
  if VARIANT = RETRY_NEEDS_FREE_WAY then
    return exists w: way_t do eligible(w) & !ways[w].valid end;
  end;
  return exists w: way_t do eligible(w) end;
end;

function free_slots(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = SLOT_FREE then n := n + 1; end;
  end;
  return n;
end;

function occupancy(): 0..2;
var n: 0..2;
begin
  n := 0;
  if head.valid then n := n + 1; end;
  if skid.valid then n := n + 1; end;
  return n;
end;

function references(w: way_t): 0..READER_MAX;
var n: 0..READER_MAX;
begin
  n := 0;
  for s: slot_t do
    if (slots[s].state = SLOT_WAITING | slots[s].state = SLOT_READY) & slots[s].way = w then
      n := n + 1;
    end;
  end;
  if s2.valid & s2.way = w then n := n + 1; end;
  return n;
end;

function fetch_records(w: way_t): 0..SLOTS + 2;
var n: 0..SLOTS + 2;
begin
  n := 0;
  for i: fetch_index_t do
    if i < fetch_count & fetchq[i].way = w then n := n + 1; end;
  end;
  if l1[w].busy then n := n + 1; end;
  if fill.valid & fill.way = w then n := n + 1; end;
  return n;
end;

-- Quiet condition of the clear, an AND of registers
function store_quiet(): boolean;
begin
  if !invalidating | req_ready | head.valid | skid.valid then
    return false;
  end;
  if VARIANT = CLEAR_IGNORES_FILLS then
    return forall w: way_t do ways[w].valid -> ways[w].readers = 0 end &
           forall s: slot_t do slots[s].state = SLOT_FREE | slots[s].state = SLOT_WAITING end;
  end;
  return forall w: way_t do eligible(w) end & free_slots() = SLOTS;
end;

-- A way allocated again after it held another block
function evicted(w: way_t): boolean;
begin
  if ways[w].pending & !isundefined(content[w].key) then
    return content[w].key != ways[w].key;
  end;
  return false;
end;

-- Oldest slot among candidates, by the age matrix
function oldest(candidate: array [slot_t] of boolean; age: age_t; var found: boolean): slot_t;
var pick: slot_t;
begin
  found := false;
  pick := 0;
  for s: slot_t do
    if candidate[s] & forall t: slot_t do (t != s & candidate[t]) -> age[s][t] end then
      found := true;
      pick := s;
    end;
  end;
  return pick;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].way;
  undefine slots[s].key;
  for t: slot_t do
    undefine older[s][t];
    undefine older[t][s];
  end;
end;

procedure clear_request(var r: request_rec);
begin
  r.valid := false;
  undefine r.key;
end;

-- RESET
startstate "reset"
begin
  for w: way_t do
    undefine ways[w].key;
    ways[w].valid := false;
    ways[w].pending := false;
    ways[w].readers := 0;
    l1[w].busy := false;
    undefine l1[w].key;
    undefine content[w];
  end;
  plru := 0;
  clear_request(head);
  clear_request(skid);
  req_ready := false;
  taken_prev := false;
  for s: slot_t do
    slots[s].state := SLOT_FREE;
    undefine slots[s].way;
    undefine slots[s].key;
  end;
  undefine older;
  free_count := SLOTS;
  replay_valid := false;
  undefine replay_slot;
  retry_valid := false;
  undefine retry_slot;
  retry_wait := 0;
  retry_aged := false;
  victim_seen := false;
  s2.valid := false;
  undefine s2.way;
  undefine s2.key;
  undefine fetchq;
  fetch_count := 0;
  fill.valid := false;
  undefine fill.way;
  undefine fill.key;
  undefine fill.beat;
  inflight := 0;
  request_seen := false;
  invalidating := false;
  acknowledge := false;
  started := false;
  clear_age := 2;
end;

-- ONE CLOCK CYCLE
-- The parameters are the inputs of the cycle: a new request and its key,
-- the store's last pass of the S2 hit or of the replay, a forced retry slot,
-- the L1 taking a fetch, an L1 response for one entry, a fill beat grant, and
-- the synchronized invalidation request of the next cycle. The request rises
-- only while the acknowledge is low and may fall at any time (ring reset).
ruleset req_key: 0..KEYS; s2_done: boolean; replay_done: boolean; force: boolean;
        l1_take: boolean; response: 0..WAYS; grant: boolean; request_next: boolean do
rule "cycle"
  (request_next -> (INVALIDATION & (request_seen | !acknowledge))) &
  (req_key < KEYS -> req_ready) &
  (s2_done -> s2.valid) &
  (replay_done -> (replay_valid & !s2_done)) &
  (force -> retry_aged) &
  (l1_take -> fetch_count > 0) &
  (response < WAYS -> (l1[response].busy & !fill.valid)) &
  (grant -> fill.valid)
==>
var
  fill_done: boolean;
  fill_done_way: way_t;
  release: boolean;
  release_way: way_t;
  hit_ready: boolean;
  sel_retry: boolean;
  advance: boolean;
  source_key: key_t;
  matched: boolean;
  match_way: way_t;
  valid_now: boolean;
  pending_now: boolean;
  is_hit: boolean;
  is_merge: boolean;
  is_alloc: boolean;
  has_victim: boolean;
  victim: way_t;
  use_way: way_t;
  write: boolean;
  write_state: slot_state_t;
  head_taken: boolean;
  retry_taken: boolean;
  accept: boolean;
  count: 0..2;
  count_next: 0..3;
  found: boolean;
  new_slot: slot_t;
  candidate: array [slot_t] of boolean;
  pick: slot_t;
  free_now: slot_count_t;
  slots_now: array [slot_t] of slot_rec;
  older_now: age_t;
  replay_slot_now: slot_t;
  retry_slot_now: slot_t;
  ready_margin: 0..8;
  incoming: request_rec;
  victim_available: boolean;
  clearing: boolean;
  invalidating_now: boolean;
begin
  -- STORE EVENTS
  fill_done := grant & fill.beat = BEATS - 1;
  if fill_done then fill_done_way := fill.way; else fill_done_way := 0; end;

  release := s2_done | replay_done;
  if s2_done then
    release_way := s2.way;
  elsif replay_done then
    release_way := slots[replay_slot].way;
  else
    release_way := 0;
  end;

  -- CHECKS ON THE REGISTERED STATE
  if grant then
    assert ways[fill.way].pending & ways[fill.way].key = fill.key "fill goes to a pending entry of its key";
  end;
  if response < WAYS then
    assert ways[response].pending "response only for a pending entry";
  end;
  if fill_done then
    assert ways[fill_done_way].pending "fill-done only for a pending entry";
  end;
  if release then
    assert !ways[release_way].pending "no release of a pending entry";
    assert ways[release_way].readers > 0 "reader count never underflows";
  end;
  victim_available := set_has_victim();
  clearing := store_quiet();
  invalidating_now := invalidating;

  -- ANSWERS
  if s2_done then
    assert content[s2.way].complete & content[s2.way].key = s2.key "hit reads a filled entry of its key";
    inflight := inflight - 1;
  end;
  if replay_done then
    assert content[slots[replay_slot].way].complete & content[slots[replay_slot].way].key = slots[replay_slot].key
      "replay reads a filled entry of its key";
    inflight := inflight - 1;
  end;

  -- S1 SOURCE
  hit_ready := !s2.valid | s2_done;
  sel_retry := retry_valid & (!head.valid | force);
  advance := (sel_retry | head.valid) & hit_ready;
  head_taken := advance & !sel_retry;
  retry_taken := advance & sel_retry;
  if sel_retry then
    source_key := slots[retry_slot].key;
  elsif head.valid then
    source_key := head.key;
  else
    source_key := 0;
  end;

  -- LOOKUP
  matched := false;
  match_way := 0;
  for w: way_t do
    if (ways[w].valid | ways[w].pending) & ways[w].key = source_key then
      matched := true;
      match_way := w;
    end;
  end;
  valid_now := false;
  pending_now := false;
  if matched then
    valid_now := ways[match_way].valid;
    pending_now := ways[match_way].pending;
    if fill_done & fill_done_way = match_way & VARIANT != NO_LOOKUP_BYPASS then
      valid_now := true;
      pending_now := false;
    end;
  end;

  -- Victim: lowest way neither valid nor pending, else the tree's way, else the other
  has_victim := false;
  victim := 0;
  for w: way_t do
    if !has_victim & (eligible(w) | VARIANT = VICTIM_IGNORES_READERS & !ways[w].pending) & !ways[w].valid then
      has_victim := true;
      victim := w;
    end;
  end;
  if !has_victim then
    for w: way_t do
      if !has_victim & (eligible(w) | VARIANT = VICTIM_IGNORES_READERS & !ways[w].pending) then
        has_victim := true;
        victim := w;
      end;
    end;
    if eligible(plru) | VARIANT = VICTIM_IGNORES_READERS & !ways[plru].pending then
      victim := plru;
    end;
  end;

  is_hit := advance & matched & valid_now;
  is_merge := advance & matched & pending_now;
  is_alloc := advance & !matched & has_victim;
  write := advance & !is_hit;
  if is_hit | is_merge then use_way := match_way; else use_way := victim; end;

  if is_merge | is_alloc then
    write_state := SLOT_WAITING;
    -- A write that waits on the entry being filled this cycle would need a
    -- bypass of its own in the miss queue.
    assert VARIANT = NO_LOOKUP_BYPASS | !(fill_done & fill_done_way = use_way)
      "no write waits on a same-cycle fill-done";
  else
    write_state := SLOT_UNALLOCATED;
  end;

  -- CLEAR CYCLE
  if clearing then
    assert !advance "no lookup in the clear cycle";
    assert !fill_done "no fill-done in the clear cycle";
    assert !release "no release in the clear cycle";
    assert fetch_count = 0 & !fill.valid & forall w: way_t do !l1[w].busy end "no fetch outstanding at the clear";
  end;

  -- REQUEST INPUT
  count := occupancy();
  accept := req_key < KEYS & req_ready;
  if accept & invalidating then
    assert started "no request accepted after S + 1 until the clear";
  end;
  if accept then
    assert clear_age != 0 "no request accepted at C + 1";
  end;
  if accept then
    assert inflight < INFLIGHT_MAX "request count fits the model";
    inflight := inflight + 1;
    incoming.valid := true;
    incoming.key := req_key;
  else
    clear_request(incoming);
  end;

  -- Miss-queue state as registered at the start of the cycle
  free_now := free_slots();
  slots_now := slots;
  older_now := older;
  if replay_valid then replay_slot_now := replay_slot; else replay_slot_now := 0; end;
  if retry_valid then retry_slot_now := retry_slot; else retry_slot_now := 0; end;

  -- TAG STATE AT THE EDGE
  if fill_done then
    ways[fill_done_way].valid := true;
    ways[fill_done_way].pending := false;
  end;
  if release then
    ways[release_way].readers := ways[release_way].readers - 1;
  end;
  if is_hit | is_merge then
    assert ways[use_way].readers < READER_MAX "reader count never overflows";
    ways[use_way].readers := ways[use_way].readers + 1;
    plru := WAYS - 1 - use_way;
  end;
  if is_alloc then
    assert !ways[use_way].pending & ways[use_way].readers = 0 "victim is neither pending nor read";
    assert !(release & release_way = use_way) "no release of the victim";
    ways[use_way].key := source_key;
    ways[use_way].valid := false;
    ways[use_way].pending := true;
    ways[use_way].readers := 1;
    plru := WAYS - 1 - use_way;
  end;
  if clearing then
    for w: way_t do ways[w].valid := false; end;
  end;

  -- S2
  if is_hit then
    s2.valid := true;
    s2.way := use_way;
    s2.key := source_key;
  elsif s2_done then
    s2.valid := false;
    undefine s2.way;
    undefine s2.key;
  end;

  -- MISS QUEUE AT THE EDGE
  if fill_done then
    for s: slot_t do
      if slots[s].state = SLOT_WAITING & slots[s].way = fill_done_way then
        slots[s].state := SLOT_READY;
      end;
    end;
  end;
  if replay_done then
    free_slot(replay_slot);
  end;
  if retry_taken then
    if write then
      slots[retry_slot].state := write_state;
      if write_state = SLOT_WAITING then
        slots[retry_slot].way := use_way;
      else
        undefine slots[retry_slot].way;
      end;
    else
      free_slot(retry_slot);
    end;
  elsif write then
    found := false;
    new_slot := 0;
    for s: slot_t do
      if !found & slots_now[s].state = SLOT_FREE then
        found := true;
        new_slot := s;
      end;
    end;
    assert found "no write to a full miss queue";
    for t: slot_t do
      if t != new_slot & slots_now[t].state != SLOT_FREE then
        older[t][new_slot] := true;
        older[new_slot][t] := false;
      end;
    end;
    slots[new_slot].state := write_state;
    slots[new_slot].key := source_key;
    if write_state = SLOT_WAITING then
      slots[new_slot].way := use_way;
    else
      undefine slots[new_slot].way;
    end;
  end;

  -- Replay offer, held until its last pass
  if !replay_valid | replay_done then
    for s: slot_t do
      candidate[s] := slots_now[s].state = SLOT_READY &
                      !(replay_done & s = replay_slot_now & VARIANT != REPLAY_REOFFER);
    end;
    pick := oldest(candidate, older_now, found);
    replay_valid := found;
    if found then replay_slot := pick; else undefine replay_slot; end;
  end;

  -- Retry offer, from the victim availability registered in the last
  -- cycle. No offer follows a taken retry, whose slot changes only at this edge.
  for s: slot_t do
    candidate[s] := slots_now[s].state = SLOT_UNALLOCATED & victim_seen;
  end;
  pick := oldest(candidate, older_now, found);
  if retry_taken & VARIANT != RETRY_REOFFER then
    found := false;
  end;
  if found & retry_valid & !retry_taken & pick = retry_slot_now then
    if retry_wait < FORCE_AGE then retry_wait := retry_wait + 1; end;
  else
    retry_wait := 0;
  end;
  retry_aged := retry_wait >= FORCE_AGE;
  retry_valid := found;
  if found then retry_slot := pick; else undefine retry_slot; end;
  victim_seen := victim_available;

  -- Skid buffer and req_ready
  if head_taken | !head.valid then
    if skid.valid then
      head := skid;
      skid := incoming;
    else
      head := incoming;
    end;
  elsif accept then
    assert !skid.valid "no write to a full skid buffer";
    skid := incoming;
  end;
  count_next := count;
  if accept then count_next := count_next + 1; end;
  if head_taken then count_next := count_next - 1; end;
  ready_margin := count + 1;
  if accept then ready_margin := ready_margin + 1; end;
  if taken_prev & VARIANT != NO_READY_LAG then ready_margin := ready_margin + 1; end;
  req_ready := count_next <= 1 & free_count >= ready_margin & (!invalidating_now | VARIANT = NO_READY_HOLD);
  taken_prev := head_taken;
  free_count := free_now;

  -- INVALIDATION AT THE EDGE
  started := false;
  if clearing then
    invalidating := false;
    acknowledge := request_seen;
    clear_age := 0;
  else
    if !invalidating & request_seen & !acknowledge then
      invalidating := true;
      started := true;
    end;
    acknowledge := acknowledge & request_seen;
    if clear_age < 2 then clear_age := clear_age + 1; end;
  end;
  request_seen := request_next;

  -- FETCH QUEUE, L1 AND FILL
  if l1_take then
    l1[fetchq[0].way].busy := true;
    l1[fetchq[0].way].key := fetchq[0].key;
    for i: fetch_index_t do
      if i + 1 < fetch_count then
        fetchq[i] := fetchq[i + 1];
      end;
    end;
    fetch_count := fetch_count - 1;
    undefine fetchq[fetch_count];
  end;
  if is_alloc then
    assert fetch_count < SLOTS "no push to a full fetch queue";
    fetchq[fetch_count].way := use_way;
    fetchq[fetch_count].key := source_key;
    fetch_count := fetch_count + 1;
  end;

  if grant then
    content[fill.way].key := fill.key;
    content[fill.way].complete := fill_done;
    if fill_done then
      fill.valid := false;
      undefine fill.way;
      undefine fill.key;
      undefine fill.beat;
    else
      fill.beat := fill.beat + 1;
    end;
  end;
  if response < WAYS then
    fill.valid := true;
    fill.way := response;
    fill.key := l1[response].key;
    fill.beat := 0;
    l1[response].busy := false;
    undefine l1[response].key;
  end;
end;
end;

-- OWNERSHIP
invariant "never valid and pending"
  forall w: way_t do !(ways[w].valid & ways[w].pending) end;

invariant "one way per key"
  forall v: way_t do forall w: way_t do
    (v != w & (ways[v].valid | ways[v].pending) & (ways[w].valid | ways[w].pending)) -> ways[v].key != ways[w].key
  end end;

invariant "reader count equals its references"
  forall w: way_t do ways[w].readers = references(w) end;

invariant "pending entry has a reader"
  forall w: way_t do ways[w].pending -> ways[w].readers >= 1 end;

invariant "one fetch record per pending entry"
  forall w: way_t do (ways[w].pending -> fetch_records(w) = 1) & (!ways[w].pending -> fetch_records(w) = 0) end;

invariant "fetch records hold their entry's key"
  forall i: fetch_index_t do i < fetch_count -> ways[fetchq[i].way].key = fetchq[i].key end &
  forall w: way_t do l1[w].busy -> ways[w].key = l1[w].key end &
  (fill.valid -> ways[fill.way].key = fill.key);

-- DATA
invariant "S2 holds a valid entry of its key"
  s2.valid -> (ways[s2.way].valid & ways[s2.way].key = s2.key &
               content[s2.way].complete & content[s2.way].key = s2.key);

invariant "replay reads a valid entry of its key"
  replay_valid -> (slots[replay_slot].state = SLOT_READY &
                   ways[slots[replay_slot].way].valid &
                   ways[slots[replay_slot].way].key = slots[replay_slot].key &
                   content[slots[replay_slot].way].complete &
                   content[slots[replay_slot].way].key = slots[replay_slot].key);

invariant "waiting and ready entries match their way"
  forall s: slot_t do
    (slots[s].state = SLOT_WAITING -> (ways[slots[s].way].pending & ways[slots[s].way].key = slots[s].key)) &
    (slots[s].state = SLOT_READY -> (ways[slots[s].way].valid & ways[slots[s].way].key = slots[s].key))
  end;

invariant "retry offers an unallocated entry"
  retry_valid -> slots[retry_slot].state = SLOT_UNALLOCATED;

-- ORDER AND COMPLETION
invariant "every accepted request is held exactly once"
  inflight = occupancy() + (SLOTS - free_slots()) + (s2.valid ? 1 : 0);

invariant "buffered requests have a miss-queue entry"
  free_slots() >= occupancy();

liveness "every request can be answered"
  inflight = 0;

liveness "every invalidation completes"
  !invalidating;

-- REACHABILITY
cover "no victim" exists s: slot_t do slots[s].state = SLOT_UNALLOCATED end;
cover "retry waits behind a busy head" retry_aged & head.valid;
cover "eviction of a filled way" exists w: way_t do evicted(w) end;
cover "miss queue full" free_slots() = 0;
cover "merge" exists w: way_t do references(w) >= 2 & ways[w].pending end;
cover "skid buffer full" head.valid & skid.valid;
cover "hit while the other way fills" s2.valid & exists w: way_t do ways[w].pending end;
cover "invalidation clears at S + 1" started & store_quiet();
cover "invalidation accepts a request at S + 1" started & req_ready;
cover "invalidation waits on a merged fill" invalidating & exists w: way_t do ways[w].pending & references(w) >= 2 end;
cover "invalidation waits on a no-victim entry" invalidating & exists s: slot_t do slots[s].state = SLOT_UNALLOCATED end;
cover "invalidation lets a request in at C + 2" clear_age = 1 & req_ready;
