-- SIZES
const
  WAYS: 2;
  KEYS: 3;
  SLOTS: 2;                 -- miss-queue entries
  BEATS: 2;                 -- fill beats per block
  REQUESTS: 2;              -- skid buffer
  HITS: 2;                  -- hits issued to the store and not yet read
  RELEASES: 2;              -- releases of one entry on their way to the tag unit
  CHANNEL: SLOTS + WAYS + 1;
  READER_MAX: SLOTS + HITS + RELEASES;
  INFLIGHT_MAX: SLOTS + HITS;

  -- Design point is 0. The others are rejected alternatives that run.sh
  -- expects to fail.
  VARIANT: 0;
  FILL_DONE_DIRECT: 1;      -- fill-done reaches the miss queue on its own path
  HIT_HOLDS_NO_READER: 2;   -- a hit does not count as a reader
  CLEAR_IGNORES_FILLS: 3;   -- the clear waits only for reads of valid entries
  RAISE_IGNORES_CORE: 4;    -- the ring raises a new request on its synchronized acknowledge alone

  INVALIDATION: true;
  RESETS: false;            -- core and ring resets at any time

type
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  slot_t: 0..SLOTS-1;
  reader_t: 0..READER_MAX;
  inflight_t: 0..INFLIGHT_MAX;
  beat_t: 0..BEATS-1;
  request_index_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  channel_index_t: 0..CHANNEL-1;
  channel_count_t: 0..CHANNEL;
  hit_index_t: 0..HITS-1;
  age_t: array [slot_t] of array [slot_t] of boolean;

  slot_state_t: enum { SLOT_FREE, SLOT_WAITING, SLOT_READY, SLOT_UNALLOCATED, SLOT_RETRYING, SLOT_REPLAYING };

  -- Tag unit to miss queue, in order
  message_kind_t: enum { MSG_WRITE, MSG_REWRITE, MSG_FREE, MSG_WAKE };

  message_rec: record
    kind: message_kind_t;
    allocated: boolean;     -- write and rewrite
    slot: slot_t;           -- rewrite and free
    way: way_t;             -- allocated write and rewrite, wake
    key: key_t;             -- write
    later: boolean;         -- write
  end;

  -- A later request must be answered from a block fetched after the last
  -- write of texture memory.
  request_rec: record
    key: key_t;
    later: boolean;
  end;

  way_rec: record
    key: key_t;
    valid: boolean;
    pending: boolean;
    readers: reader_t;
  end;

  slot_rec: record
    state: slot_state_t;
    way: way_t;
    key: key_t;
    later: boolean;
  end;

  read_rec: record
    valid: boolean;
    way: way_t;
    key: key_t;
    later: boolean;
  end;

  block_rec: record
    valid: boolean;
    key: key_t;
    stale: boolean;         -- L1 only, set when the L1 took the fetch before the last write
  end;

  fill_rec: record
    valid: boolean;
    way: way_t;
    key: key_t;
    beat: beat_t;
    stale: boolean;
  end;

  content_rec: record
    key: key_t;
    complete: boolean;
    stale: boolean;
  end;

var
  -- TAG UNIT
  ways: array [way_t] of way_rec;
  plru: way_t;

  -- REQUEST PORT INTO THE TAG UNIT
  requests: array [request_index_t] of request_rec;
  req_open: boolean;            -- req_ready not held by an invalidation
  request_count: request_count_t;

  -- TAG UNIT TO MISS QUEUE
  channel: array [channel_index_t] of message_rec;
  channel_count: channel_count_t;

  -- MISS QUEUE
  slots: array [slot_t] of slot_rec;
  older: age_t;
  replay_done_sent: boolean;    -- store to miss queue

  -- TAG UNIT TO STORE
  hits: array [hit_index_t] of read_rec;

  -- STORE TO TAG UNIT AND MISS QUEUE
  releases: array [way_t] of reader_t;
  fill_done_sent: array [way_t] of boolean;
  fill_done_direct: array [way_t] of boolean;

  -- FRONT END AND L1
  fetches: array [way_t] of block_rec;
  l1: array [way_t] of block_rec;
  fill: fill_rec;
  content: array [way_t] of content_rec;

  inflight: inflight_t;

  -- REGISTER RING
  ring_busy: boolean;           -- INVALIDATE reads 0
  ring_request: boolean;
  ring_ack_seen: boolean;
  ring_in_reset: boolean;

  -- CORE SIDE OF THE INVALIDATION
  request_seen: boolean;
  invalidating: boolean;
  acknowledge: boolean;

  -- TEXTURE MEMORY
  cleared: boolean;             -- store cleared since the last write of texture memory

-- FUNCTIONS
function eligible(w: way_t): boolean;
begin
  return !ways[w].pending & ways[w].readers = 0;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = SLOT_FREE then n := n + 1; end;
  end;
  return n;
end;

function writes_in_channel(): channel_count_t;
var n: channel_count_t;
begin
  n := 0;
  for i: channel_index_t do
    if i < channel_count then
      if channel[i].kind = MSG_WRITE then n := n + 1; end;
    end;
  end;
  return n;
end;

function free_sent(s: slot_t): boolean;
begin
  return exists i: channel_index_t do
    i < channel_count & channel[i].kind = MSG_FREE & channel[i].slot = s end;
end;

function held_requests(): 0..INFLIGHT_MAX * 2;
var n: 0..INFLIGHT_MAX * 2;
begin
  n := request_count + writes_in_channel();
  for s: slot_t do
    switch slots[s].state
    case SLOT_WAITING, SLOT_READY, SLOT_UNALLOCATED:
      n := n + 1;
    case SLOT_RETRYING:
      if !free_sent(s) then n := n + 1; end;
    case SLOT_REPLAYING:
      if !replay_done_sent then n := n + 1; end;
    else
    end;
  end;
  for h: hit_index_t do
    if hits[h].valid then n := n + 1; end;
  end;
  return n;
end;

function references(w: way_t): 0..READER_MAX * 3;
var n: 0..READER_MAX * 3;
begin
  n := releases[w];
  for i: channel_index_t do
    if i < channel_count then
      if (channel[i].kind = MSG_WRITE | channel[i].kind = MSG_REWRITE) & channel[i].allocated then
        if channel[i].way = w then n := n + 1; end;
      end;
    end;
  end;
  for s: slot_t do
    if (slots[s].state = SLOT_WAITING | slots[s].state = SLOT_READY) & slots[s].way = w then
      n := n + 1;
    end;
    if slots[s].state = SLOT_REPLAYING & !replay_done_sent & slots[s].way = w then
      n := n + 1;
    end;
  end;
  if VARIANT != HIT_HOLDS_NO_READER then
    for h: hit_index_t do
      if hits[h].valid & hits[h].way = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function evicted(w: way_t): boolean;
begin
  if ways[w].pending & !isundefined(content[w].key) then
    return content[w].key != ways[w].key;
  end;
  return false;
end;

function store_quiet(): boolean;
begin
  if !invalidating | req_open | request_count > 0 | channel_count > 0 then
    return false;
  end;
  if VARIANT = CLEAR_IGNORES_FILLS then
    return forall w: way_t do ways[w].valid -> ways[w].readers = 0 end &
           forall s: slot_t do slots[s].state = SLOT_FREE | slots[s].state = SLOT_WAITING end;
  end;
  return forall w: way_t do eligible(w) end & free_slots() = SLOTS;
end;

function oldest(candidate: array [slot_t] of boolean; var found: boolean): slot_t;
var pick: slot_t;
begin
  found := false;
  pick := 0;
  for s: slot_t do
    if candidate[s] & forall t: slot_t do (t != s & candidate[t]) -> older[s][t] end then
      found := true;
      pick := s;
    end;
  end;
  return pick;
end;

procedure send(m: message_rec);
begin
  assert channel_count < CHANNEL "channel fits the model";
  channel[channel_count] := m;
  channel_count := channel_count + 1;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].way;
  undefine slots[s].key;
  undefine slots[s].later;
  for t: slot_t do
    undefine older[s][t];
    undefine older[t][s];
  end;
end;

-- Lookup of one request or retry, as the tag unit does it in one step
procedure lookup(key: key_t; later: boolean; retry: boolean; slot: slot_t);
var
  matched: boolean;
  match_way: way_t;
  has_victim: boolean;
  victim: way_t;
  m: message_rec;
  h: hit_index_t;
begin
  undefine m;
  matched := false;
  match_way := 0;
  for w: way_t do
    if ways[w].valid | ways[w].pending then
      if ways[w].key = key then
        matched := true;
        match_way := w;
      end;
    end;
  end;

  has_victim := false;
  victim := 0;
  for w: way_t do
    if !has_victim & eligible(w) & !ways[w].valid then
      has_victim := true;
      victim := w;
    end;
  end;
  if !has_victim then
    for w: way_t do
      if !has_victim & eligible(w) then
        has_victim := true;
        victim := w;
      end;
    end;
    if eligible(plru) then victim := plru; end;
  end;

  if matched & ways[match_way].valid then
    -- Hit
    h := 0;
    for i: hit_index_t do
      if !hits[i].valid then h := i; end;
    end;
    hits[h].valid := true;
    hits[h].way := match_way;
    hits[h].key := key;
    hits[h].later := later;
    if VARIANT != HIT_HOLDS_NO_READER then
      assert ways[match_way].readers < READER_MAX "reader count never overflows";
      ways[match_way].readers := ways[match_way].readers + 1;
    end;
    plru := WAYS - 1 - match_way;
    if retry then
      m.kind := MSG_FREE;
      m.slot := slot;
      send(m);
    end;
  else
    if matched then
      -- Merge
      assert ways[match_way].readers < READER_MAX "reader count never overflows";
      ways[match_way].readers := ways[match_way].readers + 1;
      plru := WAYS - 1 - match_way;
      m.allocated := true;
      m.way := match_way;
    elsif has_victim then
      -- Miss
      ways[victim].key := key;
      ways[victim].valid := false;
      ways[victim].pending := true;
      ways[victim].readers := 1;
      plru := WAYS - 1 - victim;
      assert !fetches[victim].valid & !l1[victim].valid "one fetch per entry";
      fetches[victim].valid := true;
      fetches[victim].key := key;
      undefine fetches[victim].stale;
      undefine content[victim].stale;
      m.allocated := true;
      m.way := victim;
    else
      m.allocated := false;
    end;
    if retry then
      m.kind := MSG_REWRITE;
      m.slot := slot;
    else
      m.kind := MSG_WRITE;
      m.key := key;
      m.later := later;
    end;
    send(m);
  end;
end;

-- RESET
-- A core reset clears every valid bit, queue and request in flight, and the
-- L1 drops the outstanding fetches with it. Tags and bank content stay.
procedure core_reset();
begin
  for w: way_t do
    ways[w].valid := false;
    ways[w].pending := false;
    ways[w].readers := 0;
    releases[w] := 0;
    fill_done_sent[w] := false;
    fill_done_direct[w] := false;
    fetches[w].valid := false;
    undefine fetches[w].key;
    undefine fetches[w].stale;
    l1[w].valid := false;
    undefine l1[w].key;
    undefine l1[w].stale;
    undefine content[w].stale;
  end;
  plru := 0;
  undefine requests;
  request_count := 0;
  req_open := true;
  undefine channel;
  channel_count := 0;
  for s: slot_t do
    slots[s].state := SLOT_FREE;
    undefine slots[s].way;
    undefine slots[s].key;
    undefine slots[s].later;
  end;
  undefine older;
  replay_done_sent := false;
  for h: hit_index_t do
    hits[h].valid := false;
    undefine hits[h].way;
    undefine hits[h].key;
    undefine hits[h].later;
  end;
  fill.valid := false;
  undefine fill.way;
  undefine fill.key;
  undefine fill.beat;
  undefine fill.stale;
  inflight := 0;
  request_seen := false;
  invalidating := false;
  acknowledge := false;
  cleared := true;
end;

startstate "reset"
begin
  for w: way_t do
    undefine ways[w].key;
    undefine content[w];
  end;
  core_reset();
  ring_busy := false;
  ring_request := false;
  ring_ack_seen := false;
  ring_in_reset := false;
end;

rule "core reset"
  RESETS
==>
begin
  core_reset();
end;

-- REQUEST PORT
-- A request is accepted only while the miss queue has an entry for it and
-- for every request ahead of it that may still need one.
ruleset k: key_t do
rule "accept request"
  req_open &
  request_count < REQUESTS &
  free_slots() > request_count + writes_in_channel()
==>
begin
  requests[request_count].key := k;
  requests[request_count].later := cleared;
  request_count := request_count + 1;
  inflight := inflight + 1;
end;
end;

-- TAG UNIT
-- S1 takes a lookup only while the store can take a hit.
rule "tag looks up a request"
  request_count > 0 & exists h: hit_index_t do !hits[h].valid end
==>
var request: request_rec;
begin
  request := requests[0];
  for i: request_index_t do
    if i + 1 < request_count then requests[i] := requests[i + 1]; end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
  lookup(request.key, request.later, false, 0);
end;

ruleset s: slot_t do
rule "tag looks up a retry"
  slots[s].state = SLOT_RETRYING & !free_sent(s) &
  !(exists i: channel_index_t do i < channel_count & channel[i].kind = MSG_REWRITE & channel[i].slot = s end) &
  exists h: hit_index_t do !hits[h].valid end
==>
begin
  lookup(slots[s].key, slots[s].later, true, s);
end;
end;

ruleset w: way_t do
rule "tag takes a release"
  releases[w] > 0
==>
begin
  assert !ways[w].pending "no release of a pending entry";
  assert ways[w].readers > 0 "reader count never underflows";
  ways[w].readers := ways[w].readers - 1;
  releases[w] := releases[w] - 1;
end;
end;

ruleset w: way_t do
rule "tag takes a fill-done"
  fill_done_sent[w]
==>
var m: message_rec;
begin
  assert ways[w].pending "fill-done only for a pending entry";
  ways[w].valid := true;
  ways[w].pending := false;
  fill_done_sent[w] := false;
  if VARIANT != FILL_DONE_DIRECT then
    undefine m;
    m.kind := MSG_WAKE;
    m.way := w;
    send(m);
  end;
end;
end;

-- MISS QUEUE
rule "miss queue takes a message"
  channel_count > 0
==>
var
  m: message_rec;
  found: boolean;
  new_slot: slot_t;
begin
  m := channel[0];
  for i: channel_index_t do
    if i + 1 < channel_count then channel[i] := channel[i + 1]; end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];

  switch m.kind
  case MSG_WRITE:
    found := false;
    new_slot := 0;
    for s: slot_t do
      if !found & slots[s].state = SLOT_FREE then
        found := true;
        new_slot := s;
      end;
    end;
    assert found "no write to a full miss queue";
    for t: slot_t do
      if t != new_slot & slots[t].state != SLOT_FREE then
        older[t][new_slot] := true;
        older[new_slot][t] := false;
      end;
    end;
    slots[new_slot].key := m.key;
    slots[new_slot].later := m.later;
    if m.allocated then
      slots[new_slot].state := SLOT_WAITING;
      slots[new_slot].way := m.way;
    else
      slots[new_slot].state := SLOT_UNALLOCATED;
    end;
  case MSG_REWRITE:
    assert slots[m.slot].state = SLOT_RETRYING "rewrite only of a retried entry";
    if m.allocated then
      slots[m.slot].state := SLOT_WAITING;
      slots[m.slot].way := m.way;
    else
      slots[m.slot].state := SLOT_UNALLOCATED;
    end;
  case MSG_FREE:
    assert slots[m.slot].state = SLOT_RETRYING "free only of a retried entry";
    free_slot(m.slot);
  case MSG_WAKE:
    for s: slot_t do
      if slots[s].state = SLOT_WAITING & slots[s].way = m.way then
        slots[s].state := SLOT_READY;
      end;
    end;
  end;
end;

ruleset w: way_t do
rule "miss queue takes a direct fill-done"
  fill_done_direct[w]
==>
begin
  for s: slot_t do
    if slots[s].state = SLOT_WAITING & slots[s].way = w then
      slots[s].state := SLOT_READY;
    end;
  end;
  fill_done_direct[w] := false;
end;
end;

rule "miss queue offers a replay"
  !exists s: slot_t do slots[s].state = SLOT_REPLAYING end &
  exists s: slot_t do slots[s].state = SLOT_READY end
==>
var
  candidate: array [slot_t] of boolean;
  found: boolean;
  pick: slot_t;
begin
  for s: slot_t do candidate[s] := slots[s].state = SLOT_READY; end;
  pick := oldest(candidate, found);
  slots[pick].state := SLOT_REPLAYING;
end;

-- The miss queue reads the victim availability of the set as a wire, so it
-- may be stale by the time the tag unit takes the retry.
rule "miss queue offers a retry"
  !exists s: slot_t do slots[s].state = SLOT_RETRYING end &
  exists s: slot_t do slots[s].state = SLOT_UNALLOCATED end &
  exists w: way_t do eligible(w) end
==>
var
  candidate: array [slot_t] of boolean;
  found: boolean;
  pick: slot_t;
begin
  for s: slot_t do candidate[s] := slots[s].state = SLOT_UNALLOCATED; end;
  pick := oldest(candidate, found);
  slots[pick].state := SLOT_RETRYING;
end;

rule "miss queue takes a replay-done"
  replay_done_sent
==>
begin
  assert exists s: slot_t do slots[s].state = SLOT_REPLAYING end "replay-done only for an offered replay";
  for s: slot_t do
    if slots[s].state = SLOT_REPLAYING then free_slot(s); end;
  end;
  replay_done_sent := false;
end;

-- STORE
ruleset h: hit_index_t do
rule "store reads a hit"
  hits[h].valid & releases[hits[h].way] < RELEASES
==>
begin
  assert content[hits[h].way].complete & content[hits[h].way].key = hits[h].key "hit reads a filled entry of its key";
  assert ways[hits[h].way].valid "read finds its entry valid";
  assert hits[h].later -> !content[hits[h].way].stale "later request reads a block fetched after the write";
  if VARIANT != HIT_HOLDS_NO_READER then
    releases[hits[h].way] := releases[hits[h].way] + 1;
  end;
  hits[h].valid := false;
  undefine hits[h].way;
  undefine hits[h].key;
  undefine hits[h].later;
  inflight := inflight - 1;
end;
end;

ruleset s: slot_t do
rule "store reads a replay"
  slots[s].state = SLOT_REPLAYING & !replay_done_sent & releases[slots[s].way] < RELEASES
==>
begin
  assert content[slots[s].way].complete & content[slots[s].way].key = slots[s].key "replay reads a filled entry of its key";
  assert ways[slots[s].way].valid "read finds its entry valid";
  assert slots[s].later -> !content[slots[s].way].stale "later request reads a block fetched after the write";
  releases[slots[s].way] := releases[slots[s].way] + 1;
  replay_done_sent := true;
  inflight := inflight - 1;
end;
end;

ruleset w: way_t do
rule "store writes a fill beat"
  fill.valid & fill.way = w
==>
begin
  assert ways[w].pending & ways[w].key = fill.key "fill goes to a pending entry of its key";
  content[w].key := fill.key;
  content[w].complete := fill.beat = BEATS - 1;
  content[w].stale := fill.stale;
  if fill.beat = BEATS - 1 then
    fill_done_sent[w] := true;
    if VARIANT = FILL_DONE_DIRECT then fill_done_direct[w] := true; end;
    fill.valid := false;
    undefine fill.way;
    undefine fill.key;
    undefine fill.beat;
    undefine fill.stale;
  else
    fill.beat := fill.beat + 1;
  end;
end;
end;

-- FRONT END AND L1
ruleset w: way_t do
rule "front end sends a fetch"
  fetches[w].valid
==>
begin
  l1[w] := fetches[w];
  l1[w].stale := false;
  fetches[w].valid := false;
  undefine fetches[w].key;
end;
end;

-- The L1 answers outstanding fetches in any order.
ruleset w: way_t do
rule "L1 returns a block"
  l1[w].valid & !fill.valid
==>
begin
  assert ways[w].pending "response only for a pending entry";
  fill.valid := true;
  fill.way := w;
  fill.key := l1[w].key;
  fill.beat := 0;
  fill.stale := l1[w].stale;
  l1[w].valid := false;
  undefine l1[w].key;
  undefine l1[w].stale;
end;
end;

-- SOFTWARE AND REGISTER RING
-- Texture memory is rewritten just before the write of INVALIDATE, which is
-- the latest that software may do it.
rule "texture memory and INVALIDATE written"
  INVALIDATION & !ring_in_reset & !ring_busy
==>
begin
  for w: way_t do
    if !isundefined(content[w].stale) then content[w].stale := true; end;
    if l1[w].valid then l1[w].stale := true; end;
  end;
  if fill.valid then fill.stale := true; end;
  for i: request_index_t do
    if i < request_count then requests[i].later := false; end;
  end;
  for i: channel_index_t do
    if i < channel_count & channel[i].kind = MSG_WRITE then channel[i].later := false; end;
  end;
  for s: slot_t do
    if slots[s].state != SLOT_FREE then slots[s].later := false; end;
  end;
  for h: hit_index_t do
    if hits[h].valid then hits[h].later := false; end;
  end;
  cleared := false;
  ring_busy := true;
end;

-- A core reset just after a clear can restart the invalidation from the
-- request that the core still sees, and raise the acknowledge after the ring
-- has completed. That acknowledge falls within 4 clk edges (3.5 ns) of the
-- request, before the next ring_clk edge, so the ring waits for it here.
rule "ring raises the request"
  !ring_in_reset & ring_busy & !ring_request & !ring_ack_seen & (!acknowledge | VARIANT = RAISE_IGNORES_CORE)
==>
begin
  ring_request := true;
end;

-- The ring may act on an acknowledge that the core has dropped since, so the
-- copy and the completion are separate steps.
rule "ring synchronizes the acknowledge"
  !ring_in_reset & ring_ack_seen != acknowledge
==>
begin
  ring_ack_seen := acknowledge;
end;

rule "ring completes the invalidation"
  !ring_in_reset & ring_busy & ring_request & ring_ack_seen
==>
begin
  assert cleared "INVALIDATE reads 1 only after a clear that follows the write";
  ring_busy := false;
  ring_request := false;
end;

-- The ring reset lasts at least 4 ring_clk cycles, long enough for the core
-- to see the request low and drop its acknowledge.
rule "ring enters reset"
  RESETS & !ring_in_reset
==>
begin
  ring_busy := false;
  ring_request := false;
  ring_ack_seen := false;
  ring_in_reset := true;
end;

rule "ring leaves reset"
  ring_in_reset & !request_seen & !acknowledge
==>
begin
  ring_in_reset := false;
end;

-- CORE SIDE OF THE INVALIDATION
-- The start and the hold of req_ready are one step. A request accepted at
-- the edge after the start is no different here from one accepted before it.
rule "core synchronizes the request"
  request_seen != ring_request
==>
begin
  request_seen := ring_request;
  if request_seen & !acknowledge & !invalidating then
    invalidating := true;
    req_open := false;
  end;
  if !request_seen then
    acknowledge := false;
  end;
end;

rule "core clears the store"
  store_quiet()
==>
begin
  for w: way_t do
    ways[w].valid := false;
    if !ways[w].pending then undefine content[w].stale; end;
  end;
  invalidating := false;
  acknowledge := request_seen;
  req_open := true;
  cleared := true;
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

invariant "pending entry has one fetch record"
  forall w: way_t do
    ways[w].pending = ((fetches[w].valid ? 1 : 0) + (l1[w].valid ? 1 : 0) + (fill.valid & fill.way = w ? 1 : 0) +
                       (fill_done_sent[w] ? 1 : 0) = 1)
  end;

-- DATA
invariant "after the clear every valid entry holds a block fetched after the write"
  cleared -> forall w: way_t do ways[w].valid -> !content[w].stale end;

-- ORDER AND COMPLETION
invariant "every accepted request is held exactly once"
  inflight = held_requests();

liveness "every request can be answered"
  inflight = 0;

liveness "every invalidation completes"
  !ring_busy & !invalidating;

-- REACHABILITY
cover "no victim" exists s: slot_t do slots[s].state = SLOT_UNALLOCATED end;
cover "retry in flight" exists s: slot_t do slots[s].state = SLOT_RETRYING end;
cover "eviction of a filled way" exists w: way_t do evicted(w) end;
cover "miss queue full" free_slots() = 0;
cover "two responses outstanding" l1[0].valid & l1[1].valid;
cover "fill-done and a write in flight together" channel_count > 0 & exists w: way_t do fill_done_sent[w] end;
cover "invalidation waits on a merged fill" invalidating & !req_open & exists w: way_t do ways[w].pending & ways[w].readers >= 2 end;
cover "invalidation waits on a no-victim entry" invalidating & !req_open & exists s: slot_t do slots[s].state = SLOT_UNALLOCATED end;
cover "invalidation meets an old block on its way" invalidating & fill.valid & fill.stale;
cover "invalidation meets a ring reset" ring_in_reset & invalidating;
