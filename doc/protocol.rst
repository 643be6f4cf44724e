Protocol models
===============

The tag unit, the miss queue and the fill path share the state of every
texel store entry: its tag, valid and pending bits and its reader count, and
the miss-queue entries that wait on it. The lookup reads that state in S1
and writes it at the end of the same cycle, while fill-done, release and
replay events from the store change it at any time. The invalidation of
release 1.1 adds a handshake with the register ring and a clear of every
valid bit, which must wait until that state is quiet. We checked this
protocol in Murphi with rumur, the miss handling before the RTL was written
and the invalidation before its ECO, in two models under ``protocol/``. ``protocol/run.sh`` builds every configuration, compiles the
generated verifier with ``cc -O2 -mcx16`` and runs it, and the top-level
``make model`` calls it outside CI.

Message model
-------------

The message model (``txd_messages.m``) treats the tag unit, the miss queue,
the front end with the L1, and the store as separate agents that exchange
messages with arbitrary delay. Each rule takes one message or makes one step
of one agent:

- the request port delivers requests in order, and the tag unit looks each
  one up atomically as a hit, merge, miss or no-victim lookup;
- the tag unit sends hits to the store, fetches to the front end, and writes,
  rewrites, frees and wakeups to the miss queue over one ordered channel;
- the L1 returns outstanding fetches in any order, and each block is written
  in two fill beats before the store reports fill-done to the tag unit;
- the miss queue offers the oldest ready entry as a replay and the oldest
  unallocated entry whose set has an eligible way as a retry, one of each at
  a time, and the store reports releases to the tag unit and replay-done to
  the miss queue.

A message that the receiving state does not expect is an assertion failure.
Examples are a fill-done for an entry that is not pending, a release of an
entry with no reader or of a pending one, a rewrite or free of a miss-queue
entry that is not being retried, a replay-done with no replay offered, and a
hit or replay read of an entry that is no longer valid.

The invalidation adds two agents, and software:

- software rewrites texture memory and writes INVALIDATE in one step, which
  is allowed only while INVALIDATE reads 1;
- the ring raises its request level while busy and while its synchronized
  acknowledge is low, copies the core's acknowledge at any time, and
  completes (busy and request low) when the copy is high;
- the core copies the request at any time. A rising copy with the
  acknowledge low starts the invalidation and holds ``req_ready`` low, and a
  falling copy drops the acknowledge;
- the core clears the store when the request port and the channel are empty,
  every way is eligible and every miss-queue entry is free. The clear makes
  every way invalid, raises the acknowledge if the request is still seen, and
  opens ``req_ready``.

Every block carries a stale bit, set when texture memory is written after the
L1 took its fetch. A request accepted after a clear that follows the last
write is a later request, and a write turns every request in flight into an
earlier one. A later request must read a block that is not stale. An
earlier request may read either version, since the L1 returns whatever memory
held at its fetch.

A core reset clears the valid, pending and reader state, the request port,
the channel, the miss queue, the store's hits, releases and fills, and the
core's request copy, ``invalidating`` and acknowledge. The L1 drops its
outstanding fetches with it, as :doc:`interface` requires. Tags and bank
content stay. A ring reset clears busy, the request and the acknowledge copy,
and the ring leaves reset only once the core sees the request low and has
dropped its acknowledge. The shortest ring reset (4 ``ring_clk`` cycles, 16
ns) is long enough for that.

Pipeline model
--------------

The pipeline model (``txd_pipeline.m``) is one rule per clock cycle, whose
parameters are the inputs of that cycle: a new request and its key, the
store's last pass of the S2 hit or of the replay, a forced retry slot, the L1
taking a fetch, an L1 response, and a fill beat grant. The rule computes the
cycle as the RTL does, from the registers at its start, and updates every
table at the edge:

- tag state per way, and the pseudo-LRU pointer;
- the skid buffer, ``req_ready`` and the head taken in the last cycle;
- the miss queue with its states, age matrix, registered ``free_count``,
  replay offer, retry offer with its wait count and ``retry_aged``, and the
  registered victim availability;
- S2, the fetch queue, the outstanding L1 fetches, the block being filled,
  and the texel store content of each entry.

The invalidation adds ``invalidating``, the acknowledge and the synchronized
request, which is an input of each cycle. It may rise only while the
acknowledge is low and may fall at any time, as after a ring reset. The
clear is taken in the cycle in which ``invalidating`` is set, ``req_ready``
is low, the skid buffer is empty, every way is eligible and every miss-queue
entry is free, all read from the registers. At its edge every valid bit
clears, ``invalidating`` clears and the acknowledge follows the request.
``invalidating`` holds the next ``req_ready`` low.

It has exactly the stalls and bypasses of the specification. S1 advances
only when S2 can take a read, whatever the outcome. Fill-done is seen by the
same-cycle lookup. A no-victim lookup writes the miss queue, and the retry is
taken when the head is empty or the store forces it. ``req_ready`` follows
the reservation rule with its one-cycle lag.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Property
     - Models
   * - Ownership
     - a victim is neither pending nor read, and no release reaches it in
       the cycle it is taken
     - pipeline
   * -
     - a reader count never underflows or overflows, and equals the number
       of miss-queue entries, hits and releases in flight that refer to the
       entry
     - both
   * -
     - no entry is valid and pending, and no key is held by two ways
     - both
   * -
     - every pending entry has exactly one fetch, L1 request or fill in
       progress
     - both
   * -
     - a pending entry has a reader
     - pipeline
   * - Data
     - a hit or replay reads an entry only when it is valid and completely
       filled with the request's key
     - both
   * -
     - a fill beat goes only to a pending entry of its key, and a response
       only to a pending entry
     - both
   * -
     - waiting entries wait on a pending entry of their key, ready entries
       refer to a valid one, and a retry is offered only for an unallocated
       entry
     - pipeline
   * - Order and completion
     - every accepted request is held in exactly one place until its
       answer (request port, channel, miss queue, S2 or store), so none is
       answered twice or lost
     - both
   * -
     - no write meets a full miss queue, and no entry has two fetches
     - both
   * -
     - the requests in the skid buffer always have free miss-queue entries,
       and no push meets a full fetch queue
     - pipeline
   * -
     - from every reachable state, a state with no request outstanding is
       reachable (rumur ``liveness``), and no state is stuck
     - both
   * - Bypass
     - no miss-queue write waits on the entry of a same-cycle fill-done
     - pipeline
   * - Invalidation
     - a later request reads a block fetched after the last write of texture
       memory, and after a clear every valid entry holds such a block
     - messages
   * -
     - INVALIDATE reads 1 only after a clear that follows the write
     - messages
   * -
     - a hit or replay finds its entry valid when it reads
     - messages
   * -
     - no lookup, fill-done or release in the clear cycle, and no fetch in
       the fetch queue, the L1 or the fill path at the clear
     - pipeline
   * -
     - no request is accepted from edge S + 2 to the clear, nor at C + 1
     - pipeline
   * -
     - from every reachable state, a state with no invalidation in progress
       is reachable
     - both

Each model also has ``cover`` statements, which rumur reports as errors
when they are never reached. They show that the no-victim lookup, eviction
of a filled way, a full miss queue, merges, a full skid buffer and hits
beside a fill are all reached. The pipeline model also covers a retry that
waits behind a busy head until it is aged. For the invalidation, both models
cover an invalidation that waits on a merged fill and on a no-victim entry.
The message model covers an old block on its way to the store during an
invalidation and a ring reset during one. The pipeline model covers a clear
at S + 1, a request accepted at S + 1 and ``req_ready`` high again for
edge C + 2.

Sizes and run times
-------------------

Both models use one set of 2 ways, 3 keys, 2 miss-queue entries and 2 fill
beats per block. The message model allows 2 requests in the skid buffer, 2
hits and 2 releases per entry in flight. The pipeline model uses
``FORCE_AGE`` = 2.

At 2 miss-queue entries the reservation rule never lets a request sit in the
head beside an unallocated entry, so a forced retry cannot occur. We
therefore also run the pipeline model at 3 entries, the smallest size that
reaches every cover. At 2 entries the forced-retry cover is checked to stay
unreached.

The invalidation is checked at 2 entries, which is the smallest size at
which it meets a fill, a merge on that fill and a no-victim entry. In the
message model it runs with 1 request in the skid buffer, 1 hit and 1 release
in flight. At the full message size it passes with 8,047,630 states, but one
``make model`` run on a loaded machine took 304 s, so it is not part of the
script. Resets run at the same reduced size without the liveness checks.
The runs at 3 entries and the earlier variants leave the invalidation out.

The figures below come from ``make model`` on this checkout, with 4 verifier
threads for the runs that must pass and 1 for those that must fail, on a
machine shared with other jobs. The times are the verifier runs alone, and
the whole script, with its 18 compilations, took 366 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Invalidation
     - States
     - Time
     - Result
   * - messages
     - 2
     - no
     - 335,743
     - 6.0 s
     - no error
   * - messages_invalidation
     - 2
     - yes, 1 request, hit and release
     - 1,580,470
     - 48.3 s
     - no error
   * - messages_resets
     - 2
     - yes, with both resets, no liveness
     - 7,783,626
     - 87.1 s
     - no error
   * - pipeline
     - 2
     - yes
     - 150,691
     - 57.3 s
     - no error
   * - pipeline_forced_retry
     - 2
     - no
     - 13,412
     - 2.5 s
     - cover not reached, as expected
   * - pipeline_3
     - 3
     - no
     - 338,414
     - 76.5 s
     - no error

Most of the pipeline run's time is spent proving the liveness properties.

Decisions
---------

The models forced the following decisions, which the specification now
states under `Lookup and miss handling`, `Miss queue` and `Store
arbitration`.

- Fill-done reaches the tag unit and the miss queue in the same cycle. The
  message model shows that a miss queue which sees a fill-done before the tag
  unit can replay a merged request and release its reader at the tag unit
  while the entry is still pending there, and can miss the wakeup of a merge
  that the tag unit wrote after it.
- Because the lookup sees a fill-done, a merge is never written in the cycle
  of its entry's fill-done, and a miss never takes a pending entry. The
  miss-queue write therefore needs no fill-done bypass of its own, and the
  miss queue asserts that none is needed. The pipeline model proves that
  assertion with the lookup bypass in place.
- A hit holds a reader from its lookup until its last pass is issued, like a
  merge or a miss. Victim eligibility is registered per entry with the
  state, so a lookup does not see a release of the same cycle, and a way
  whose last reader leaves in that cycle is not yet a victim.
- ``free_count`` is the number of free entries at the start of the previous
  cycle. ``req_ready`` for the next cycle is high only if the skid buffer
  will hold at most one request and ``free_count`` is at least the requests
  in the buffer, plus the request accepted in this cycle, plus the head taken
  in the previous cycle, plus one. The head taken in the previous cycle is
  counted because its miss-queue write is not yet in ``free_count``.
- The miss queue registers ``set_has_victim``, so a retry is offered from the
  tag state of two cycles before. A stale retry finds no victim again and is
  rewritten in place as unallocated, with its age kept. After a retry is
  taken, no retry is offered in the next cycle, because the taken entry
  changes only at the edge.
- A retry waits for any eligible way of its set, not only for a way that is
  neither valid nor pending.
- The replay offer is held until its last pass. The next offer is chosen
  from the entry states at the start of the cycle and leaves out the entry
  whose replay finished in it.

The invalidation confirmed the following points of `Invalidation` in the
specification and in :doc:`interface`.

- The clear waits for pending entries as well as for reads. A pending entry
  is not valid, so a clear that only gates valid bits seems to pass it by,
  but its fill completes after the clear with a block fetched before the
  write, and a later request hits it.
- ``req_ready`` is held low from S + 1, and the quiet condition includes
  ``req_ready`` low and an empty skid buffer. A request accepted at S + 1
  sits in the head register and delays the clear, and no request enters
  from S + 2 to C + 1.
- At the clear the acknowledge takes the level of the synchronized request,
  so a clear after a ring reset leaves the acknowledge low.

The models also showed one case that the specification does not state. A
core reset after the clear, before the ring has completed, clears the
acknowledge while the core still sees the request. The core then runs the
invalidation once more (the store is already empty, so it clears at once),
and its acknowledge can rise after the ring has dropped the request. INVALIDATE
reads 1 in either case. The ring must not take that late acknowledge for the
one of a new write. The message model therefore lets the ring raise a new
request only while the core's acknowledge is low. In the design this rests on
timing: the late acknowledge falls at most 4 ``clk`` edges (3.5 ns) after the
ring drops the request, and the first ring edge at which a new write can be
taken is 4.0 ns after that, so its synchronizer never samples it.

The writer of the models decided the following.

- Software rewrites texture memory in the same step as its write of
  INVALIDATE, the latest that it may. One stale bit per block is enough,
  because an earlier request may read either version.
- The L1 stamps a block when it takes the fetch, not when it answers, so a
  block fetched before the write and returned after it counts as old.
- In the message model the start and the hold of ``req_ready`` are one step.
  With arbitrary delays, a request accepted at S + 1 cannot be told from
  one accepted before S. The pipeline model keeps the cycle between them.
- Any reset makes a state with nothing outstanding reachable, so the
  liveness properties are checked only in the runs without resets.

Counterexamples
---------------

Each rejected alternative is kept as a variant of its model, and
``protocol/run.sh`` checks that it fails on the property named here.

.. list-table::
   :header-rows: 1

   * - Variant
     - Fails on
     - What happens
   * - fill-done reaches the miss queue on its own path (messages)
     - read finds its entry valid
     - The miss queue wakes and replays the miss before the tag unit has
       seen the fill-done, so the replay reads an entry that is still
       pending. Before the read check was added, the run failed later, when
       the replay's release reached the pending entry.
   * - a hit holds no reader (messages)
     - read finds its entry valid
     - A hit waits in the store while a miss of another key takes the same
       way, and the hit reads a pending entry. Without the read check it
       reads the new block once filled.
   * - no fill-done bypass in the lookup (pipeline)
     - waiting and ready entries match their way
     - A lookup in the fill-done cycle of its entry merges and waits on an
       entry that is already valid, and is never woken.
   * - ``req_ready`` ignores the lag of ``free_count`` (pipeline)
     - buffered requests have a miss-queue entry
     - A miss and a merge in consecutive cycles leave ``free_count`` two
       cycles behind, and a third request is accepted with the miss queue
       full.
   * - victim choice ignores readers (pipeline)
     - victim is neither pending nor read
     - A miss takes the way whose replay is still waiting, because the tree
       points at it.
   * - a taken retry may be offered again in the next cycle (pipeline)
     - retry offers an unallocated entry
     - The retry allocates in its first cycle, and the stale offer presents
       the now waiting entry for a second lookup.
   * - a finished replay may be offered again (pipeline)
     - replay reads a valid entry of its key
     - Two replays of one block finish back to back, and the freed entry is
       offered again.
   * - retries wait for a way that is neither valid nor pending (pipeline)
     - every request can be answered (liveness)
     - Once both ways are valid, an unallocated request is never retried.
   * - the clear waits only for reads of valid entries (messages)
     - after the clear every valid entry holds a block fetched after the
       write
     - Two misses are fetched and the first block is written into the store.
       Software writes INVALIDATE, the store is cleared with both entries
       pending, and the first fill-done then makes an old block valid.
   * - the same (pipeline)
     - no fetch outstanding at the clear
     - Two misses are accepted, the second at S + 1, and the clear is taken
       with both fetches in the fetch queue.
   * - ``invalidating`` does not hold ``req_ready`` (pipeline)
     - no request accepted after S + 1 until the clear
     - A request accepted at S + 1 misses, and ``req_ready`` stays high, so
       a second request is accepted at S + 2.
   * - the ring raises a new request on its synchronized acknowledge alone
       (messages, with resets)
     - INVALIDATE reads 1 only after a clear that follows the write
     - An invalidation clears, and the ring copies the acknowledge. A core
       reset follows, the core restarts from the request it still sees, the
       ring completes, and the restarted clear raises the acknowledge again.
       Software writes INVALIDATE at once, the ring raises its request while
       its copy is still low, then copies the late acknowledge and
       completes without a clear after the write.

Bench scenarios
---------------

Each counterexample becomes a directed test at full size (4 ways, 12
miss-queue entries). Keys A to F fall in one set. "Held" means that the
bench stops that part of the store or the L1 until released.

1. Lookup at fill-done. Request A misses. Hold the last fill beat of A until
   a second request A is at the head, then let the fill-done coincide with
   its lookup. Expected: the second A is a hit (``event_hit``, no
   ``event_merge``, no miss-queue write), and both requests return A's
   texels.
2. Miss queue full. Hold the L1. Present 20 requests to A back to back with
   ``req_valid`` high. Expected: exactly 12 are accepted, ``req_ready`` stays
   low while all 12 entries are taken, and the miss queue never overflows.
   After release all 20 return A's texels, counted as 1 miss, 11 merges and
   8 hits.
3. Victim with a waiting replay. Fill A to D into the four ways and let them
   replay. Hold replays. Request E misses and takes one way, say the way of
   A, and its replay waits. Hit the pair sibling of that way, then a way of
   the other pair, so that the tree points at E's way. Request F misses.
   Expected: F takes a way other than E's, and E and F return their own
   texels after replays are released.
4. Retry in its first cycle. Hold the L1. Requests A to D miss, and E finds
   no victim. Release the L1 and let the replays run. Expected: E is retried
   once its set has a victim, is fetched exactly once, and is answered once.
5. Replays back to back. Hold the L1. Send four requests to A (one miss,
   three merges). Release the L1 and grant every replay pass. Expected: four
   answers, in acceptance order, each with A's texels.
6. Retry into a set of valid ways. Hold replays. Requests A to D miss and
   fill, so every way is valid with one reader. Request E finds no victim.
   Release replays. Expected: E is retried although no way is free, and is
   answered with its own texels.
7. Release beside a lookup. A is valid and B to D are pending with the L1
   held. Hold S2, then send A (a hit that waits in S2) and E behind it.
   Let S2 finish A in the cycle that E is looked up. Expected: E finds no
   victim in that cycle, is retried later and takes A's way, and A returns
   A's texels.

In the invalidation scenarios the bench changes its memory image of A to E
at its write of INVALIDATE, and the L1 returns for each fetch the image that
held when it took the fetch. S and C are edges of the core, as defined in
:doc:`interface`.

8. Clear with fills outstanding. Hold the L1. Requests A and B miss, with B
   accepted as late as S + 1. Write INVALIDATE. Release the L1 after 20
   cycles. Expected: ``req_ready`` is low from S + 1, INVALIDATE reads 0
   until both blocks are filled, A and B return the old texels, and a
   request to A after INVALIDATE reads 1 misses (one more ``event_miss``)
   and returns the new texels.
9. Requests against the hold. Keep ``req_valid`` high with requests to A
   while INVALIDATE is written, with A valid. Expected: no request is
   accepted after S + 1 until C + 2, every request accepted up to S + 1
   returns the old texels, and the first later request misses and returns
   the new texels.
10. Core reset at the clear. With nothing in flight, write INVALIDATE and
    assert ``rst_n`` for 4 cycles so that the core enters reset at one of
    the edges from S to S + 8, one run per edge. Then, as soon as
    INVALIDATE reads 1, write memory and INVALIDATE again. Expected: in
    every run INVALIDATE reads 1 after each write, ``req_ready`` may stay
    low for up to 2 more cycles after the reset, no request is lost or
    answered twice, and a request after the second read of 1 returns the
    newest texels.
11. Ring reset during an invalidation. Hold the L1 with A pending and write
    INVALIDATE. Reset the ring after S. Expected: INVALIDATE reads 1 from
    the ring reset on, the core completes its invalidation once the L1 is
    released, and after INVALIDATE is written again and reads 1, a request
    to A misses and returns the newest texels.
12. Merge and no victim during an invalidation. Hold the L1. Requests A to D
    miss, a second A merges and E finds no victim. Write INVALIDATE, then
    release the L1. Expected: E is retried and fetched before INVALIDATE
    reads 1, all six return the old texels, and later requests to A to E
    all miss.

Scenarios 1 to 7 were run, with random traffic after them, on a unit-level bench of
the request input, tag unit and miss queue against a behavioural store and
front end, in Verilator and in the four-state simulator. That bench is not
part of the repository, and the top-level testbench is to carry the
scenarios. Every pipeline variant, carried into a copy of the RTL, made that
bench fail. Scenarios 1 to 4 caught their own variants. The re-offered replay
was caught first by the miss queue's replay assertion in scenario 2, and the
free-way retry by the unanswered retry of scenario 4. Scenarios 8 to 12 are
not yet run, because the invalidation's RTL is an ECO still to be written.

What the models leave out
-------------------------

- One set, so the per-set decode, the 16-set victim availability and the
  mapping of key to set are not modelled. Pseudo-LRU with 2 ways is one
  bit, so the steering of the 3-bit tree is left to the bench.
- Fill beats and passes are abstract. The bank map, pass selection, bank
  conflicts, the force spacing and the output queue are not modelled, and
  the store's forcing of a retry is a free input limited only to cycles in
  which ``retry_aged`` is high. Starvation, which needs fairness, is not
  checked. The forced retry and ``FORCE_SPACING`` are covered by the bench.
- The decoded-block buffer is one block deep and the fetch queue is as deep
  as the miss queue.
- Request coordinates, masks and IDs are abstracted to the key, and the
  exactly-once check counts requests by place rather than by ID.
- Resets are in the message model only, at the reduced size. The pipeline
  model has neither reset, because a reset clears its registers in one edge
  and the ordering against the ring is a matter for the message model.
- The invalidation is not run at 3 miss-queue entries in the pipeline
  model. The run at 2 entries already takes 57 s, and without the
  invalidation the state count grows from 13,412 to 338,414 between 2 and 3
  entries. It is therefore not checked beside a forced retry. In the message
  model it is not checked with 2 requests in the request port or 2 hits in
  flight, whose run took 304 s.
- Synchronizer timing is not modelled. Each copy of a level can lag by any
  number of steps, and the two timing arguments above (the ring reset's
  length and the late acknowledge) are assumptions of the model.
- Snapshots and the counters are not modelled, nor the cycle counts from the
  ring write to S and from C to the read of 1.
