Interface
=========

This note gives everything that is seen at the ports of ``txd`` and at the
registers of its ring node, fully enough to verify the block from. Internal
structure is in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 870 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - clk
     - request handshake
   * - ``req_key``
     - in
     - 32
     - clk
     - block key (address of the compressed block)
   * - ``req_footprint``
     - in
     - 3
     - clk
     - footprint code, see below
   * - ``req_x``, ``req_y``
     - in
     - 48, 48
     - clk
     - 16 in-block coordinates of 3 bits, slot i at bits 3i+2 to 3i
   * - ``req_mask``
     - in
     - 16
     - clk
     - slot i is wanted when bit i is set
   * - ``req_id``
     - in
     - 8
     - clk
     - request ID, returned with the texels
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 1, 1
     - clk
     - L1 fetch handshake
   * - ``fetch_key``, ``fetch_tag``
     - out
     - 32, 6
     - clk
     - key of the block to fetch, tag to return with it
   * - ``blk_valid``, ``blk_ready``
     - in, out
     - 1, 1
     - clk
     - block response handshake
   * - ``blk_data``, ``blk_tag``
     - in
     - 128, 6
     - clk
     - the 128-bit ASTC block (byte 0 in bits 7 to 0) and its fetch tag
   * - ``tex_valid``, ``tex_ready``
     - out, in
     - 1, 1
     - clk
     - texel output handshake
   * - ``tex_data``
     - out
     - 512
     - clk
     - slot i at bits 32i+31 to 32i, RGBA8 with R in the low byte
   * - ``tex_mask``, ``tex_id``
     - out
     - 16, 8
     - clk
     - the request's mask and ID
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring bytes in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring bytes out
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - clk, ring_clk
     - chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

Footprint codes 0 to 7 are 4x4, 5x4, 5x5, 6x5, 6x6, 8x5, 8x6 and 8x8 (width
by height).

Every handshake transfers at a rising edge of its clock where valid and ready
are both high. A source holds valid and its data stable until the transfer.
Every output is driven by a register.

Requests and responses
----------------------

Every accepted request is answered by exactly one response on the texel
output. The response carries the request's ``req_id`` and ``req_mask``. Slot
i of ``tex_data`` holds the texel at (x_i, y_i) of the block at ``req_key``
decoded with footprint ``req_footprint``, when mask bit i is set, and zero
otherwise. Decoding follows :doc:`decoding` (unorm8, illegal blocks opaque
magenta). A masked slot whose coordinate lies outside the footprint returns
an undefined texel and counts in the conflict rule like any other masked
slot, and the rest of the response is unaffected. A request with an empty
mask is looked up like any other and returns all zeros.

The order of responses is free, between any two requests, including two of
one key. IDs need not be unique, and the block does not read them.

A conflict-free hit is a request whose masked slots need at most one word in
each bank (any 4x4 window is conflict-free), to an entry that is valid at its
lookup. Without back-pressure on the texel output, its ``tex_valid`` rises at
most 7 cycles after the edge that accepted it, and 5 cycles when nothing else
competes. Conflict-free hits at full rate with ``tex_ready`` high return 16
texels per cycle. The latency of a miss is free.

The key and footprint together name a cache entry: the same key with two
footprints occupies two entries and is fetched twice.

L1 fetch and block response
---------------------------

A miss issues one fetch with the request's key and a tag from 0 to 63. The L1
must answer every fetch with one block response carrying the same tag and the
128-bit block at that key, in any order and after any delay. At most 12
fetches are outstanding. A block response whose tag has no fetch outstanding
is accepted, dropped, and counted by the dropped-response counter.

The L1 is on the core reset. When ``rst_n`` is asserted it must drop this
block's outstanding fetches, because a response that arrives after the reset
for a tag that has been fetched again would be taken as the new block.

Cases on one address or resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Requests to one set in consecutive cycles
     - The second lookup sees the first's update. Two requests to one new key
       in consecutive cycles give one miss, one merge and one fetch.
   * - Lookup of an entry in the cycle of its fill-done
     - The lookup is a hit.
   * - Miss with every way of its set pending or being read
     - The request waits in the miss queue and later hits pass it. Its lookup
       is repeated once a way is free, and counted as what it then becomes.
   * - Fill beat and read pass on one bank
     - Never on one edge. Both return correct data.
   * - Replay against a new hit
     - Order is free. The hit normally goes first, and a replay that has
       waited 8 slots is forced ahead. Both return correct data.
   * - Responses of the L1 out of order
     - Each block is matched by its tag.
   * - Counter event in the cycle of a snapshot copy
     - The event is counted exactly once. From release 1.4 an event counted
       at the capture edge P or earlier (the capture cycle included) is in
       this snapshot, and one counted at edge P + 1 (the clear cycle) or later
       is in the next. In releases 1.0 to 1.3 whether this snapshot or the
       next shows it is free.
   * - Ring write of ENABLE against events
     - Events within 3 ``clk`` cycles after the write reaches the node may
       or may not count.

Register ring
-------------

The ring node passes every byte from ``ring_in`` to ``ring_out`` one
``ring_clk`` cycle later. A packet is 3 bytes on consecutive cycles with
``ring_in_valid`` high, and a cycle with ``ring_in_valid`` low starts a new
packet. Packets may follow each other with no gap, so the fourth byte of a
run is the next packet's header.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count. The node acts on a packet whose hop count is 0, and
       forwards every header with its hop count minus 1 (modulo 256).
   * - 1
     - bit 7 write (1) or read (0), bits 4 to 0 register address, bits 6
       and 5 zero
   * - 2
     - data. A read replaces it with the register's value.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x00
     - ENABLE
     - read, write
     - 0
     - counter enables: bit 0 hit, bit 1 miss, bit 2 merge, bit 3
       conflict, bit 4 dropped response; bits 7 to 5 read zero and ignore
       writes
   * - 0x01
     - SNAPSHOT
     - read, write
     - 1
     - a write requests a snapshot of all counters and is ignored while one
       is in progress. A read returns bit 0 set once the last snapshot is
       complete, which after a core reset alone can take a few cycles (see
       Resets); after a ring reset alone it reads 1 from the ring's edge N.
       Bits 7 to 1 read zero. From release 1.4 the snapshot also restarts
       the counters (see Snapshots).
   * - 0x02
     - INVALIDATE
     - read, write
     - 1
     - a write requests an invalidation of the whole store and is ignored
       while one is in progress. A read returns bit 0 set once the last
       invalidation is complete (see Invalidation), and bits 7 to 1 zero.
       Release 1.0 has no such register, and reads 0x02 as zero.
   * - 0x04 to 0x07
     - HIT
     - read
     - 0
     - snapshot of the hit counter, least significant byte first
   * - 0x08 to 0x0B
     - MISS
     - read
     - 0
     - snapshot of the miss counter
   * - 0x0C to 0x0F
     - MERGE
     - read
     - 0
     - snapshot of the merge counter
   * - 0x10 to 0x13
     - CONFLICT
     - read
     - 0
     - snapshot of the conflict counter
   * - 0x14 to 0x17
     - DROP
     - read
     - 0
     - snapshot of the dropped-response counter

Other addresses read zero and ignore writes. The counters are 32 bits, wrap,
and count in the core domain while enabled:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - hit
     - lookups that hit
   * - miss
     - lookups that allocate a way and fetch
   * - merge
     - lookups that match a pending entry
   * - conflict
     - requests (hits and replays) that need more than one pass because two
       masked slots need different words of one bank
   * - drop
     - block responses dropped because their tag had no fetch outstanding

With A the edge that accepts a request and E the edge that accepts a block
response, a lookup, first or repeated, counts at the edge that ends it (A + 1
for a request that S1, the lookup stage of :doc:`plan`, takes at once), a
conflict at the edge after its request's first pass enters the bank input
registers (A + 3 for a hit that does not wait), and a drop at E + 2.

With all counters enabled, hit + merge + miss equals the number of accepted
requests once all are answered. From release 1.4 this holds for the sum of
the snapshots taken since the core's reset (see Resets for the counts that
a reset loses), and in releases 1.0 to 1.3 for the last snapshot alone.

Snapshots
---------

A write of SNAPSHOT while it reads 1 changes the ring's request level at the
``ring_clk`` edge of its data byte, and SNAPSHOT reads 0 from then on. The
core takes the snapshot at the third ``clk`` edge after that edge (one more
when the synchronizer's first stage goes metastable), which we call the
capture edge P. The held copy in the core takes every counter's value, and
the acknowledgement crosses back to the ring, which copies the held values
and then reads SNAPSHOT as 1. From release 1.4 the acknowledgement leaves
the core at edge P + 1, together with the new held copy, so the ring never
copies it early, at any ``clk`` period, and SNAPSHOT reads 1 from the second
``ring_clk`` edge after P + 1 (one more when the synchronizer's first stage
goes metastable). HIT to DROP return that copy until the next snapshot is
copied or a ring reset clears it.

In releases 1.0 to 1.3 the counters run on, a snapshot holds their values
at the capture, and software takes the difference of two snapshots modulo
2^32. Release 1.4 restarts the counters with every snapshot, so that each
snapshot holds the events of one interval:

- The held copy takes the counters at edge P + 1.
- At edge P + 1 each counter takes 1 if its event counts in that cycle (the
  clear cycle), and 0 otherwise.
- A snapshot thus holds the events counted at edges P' + 1 to P, where P' is
  the capture edge of the snapshot before. Between resets every counted
  event is in exactly one snapshot, and the snapshots add up to the events
  counted.
- An idle or disabled counter reads 0 in every snapshot after the one that
  holds its last event.
- A counter still wraps at 2^32, within one interval.

The copy of a snapshot is replaced by the next one, so software that sums
the snapshots reads HIT to DROP after SNAPSHOT reads 1 and before it writes
SNAPSHOT again. A write while a snapshot is in progress is ignored and takes
no snapshot of its own. A reset can add a snapshot that no write requested,
or lose one (see Resets).

Invalidation
------------

Nothing but a core reset clears the store in release 1.0. Release 1.1 adds
an invalidation, so that requests after a rewrite of texture memory are
answered from the new data. A write of any value to INVALIDATE (0x02)
sets the register to 0 (in progress). The ring raises its request level at
the ``ring_clk`` edge after its data byte, later if the core still
acknowledges an earlier invalidation. The core starts the invalidation at the
third ``clk`` edge after the request rises (one more when the synchronizer's
first stage goes metastable), which we call edge S. We call a request accepted
at S or earlier, or at the edge after S, an earlier request, and a request
accepted later a later request.

.. list-table::
   :header-rows: 1

   * - Step
     - Behaviour
   * - ``req_ready``
     - low after every edge from S + 1 to the clear edge C, so the first
       later request can be accepted at edge C + 2.
   * - quiet store
     - The core waits until every earlier request has been looked up, no
       entry is pending (every fetch that was issued has been filled), no
       entry is being read (every read pass of a hit or replay has been
       issued), and the miss queue is empty. Earlier requests are answered
       exactly as without the invalidation, in any order.
   * - clear
     - At edge C every entry becomes invalid. Tags, pseudo-LRU, the banks'
       content and the counters are unchanged, and no event is counted.
   * - complete
     - The acknowledgement crosses back to the ring, and INVALIDATE reads 1
       from the third ``ring_clk`` edge after C (the fourth when the
       synchronizer's first stage goes metastable).

Every later request misses, or hits or merges on an entry allocated after
C, so it is answered only from blocks fetched after C. A fetch issued
before C has been filled before C and never serves a later request. A
request accepted after a read of INVALIDATE has returned 1, following the
write with no ring reset between them, is a later request. A write and a
read whose data bytes come at one ``ring_clk`` edge both see the register's
value before that edge. Responses of earlier requests may still leave the texel output
after C.

The invalidation takes as long as the earlier requests need. It relies on
the L1 answering every fetch and on ``tex_ready``. An L1 that holds a
response, or a texel output held off, holds ``req_ready`` low until they go
on. With nothing in flight, C is the first or second edge after S.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of INVALIDATE while it reads 0
     - Ignored. The invalidation in progress completes once.
   * - Write of INVALIDATE after it has read 1
     - A new invalidation, with all the steps above, even when the store
       holds no valid entry.
   * - Request merged on a pending block, accepted at S + 1 or earlier
     - Earlier request: it is replayed from the fill, before C.
   * - Miss-queue entry with no victim, waiting at S
     - Earlier request: its repeated lookup and fill happen before C.
   * - Core reset during an invalidation, or before the write reaches the
       core
     - The reset clears the store. Once the core is out of reset it starts
       the invalidation again if the ring still requests it. Requests
       accepted before its new edge S + 2 are earlier requests and are
       answered first, then the store is cleared and INVALIDATE reads 1.
       A core reset after the clear and before INVALIDATE reads 1 can make
       the core run the invalidation once more, with ``req_ready`` low for
       up to 2 more cycles, and INVALIDATE reads 1 either way.
   * - Ring reset during an invalidation
     - INVALIDATE reads 1 (its reset value) from the ring's reset on. An
       invalidation that the core has started completes in the core. A write
       whose request had not yet reached the core may be lost, so it must be
       written again after the ring leaves reset. A new write waits in the
       ring until the core has dropped the acknowledgement of the old one.
   * - Snapshot during an invalidation
     - Independent. Both complete, and counting goes on as usual.

Resets
------

Each reset is asserted by holding its pin low for at least 4 cycles of its own
clock. When both resets are asserted together, as at power-up, ``rst_n`` must
rise no earlier than ``ring_rst_n``. The block's logic enters reset at the
third edge after the pin falls, where every register of the domain is
cleared, and leaves it at the third edge after the pin rises, edge N, the
first edge with normal operation. With ``scan_mode`` high the logic enters
reset at the first edge after the pin falls (see Scan test).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every request in flight is dropped without a response. Tags, miss
       queue, fetch queue, decoder, lanes, store queues and the five counters
       clear, and the snapshot's held value is zero (at the edges given
       below). ``req_ready``, ``blk_ready``, ``fetch_valid`` and
       ``tex_valid`` are low while the logic is in reset. The ring node and
       ENABLE are unaffected. A snapshot in progress completes once the core
       is out of reset, with the counts since the reset, or with those before
       it where the ring had already copied the snapshot. An invalidation in
       progress completes too.
   * - ``ring_rst_n`` alone
     - ENABLE, the node's packet state, its request level and its snapshot
       copy clear. ``ring_out_valid`` is low while the ring is in reset, and
       bytes in flight are lost. The core sees the enables as zero 2 ``clk``
       edges later, so counting stops. A snapshot in progress is abandoned,
       and the next one completes. The counters keep their values, except as
       below from release 1.4. INVALIDATE reads 1 (see Invalidation).
   * - Both
     - Both rows above.

A transfer at one of the first three edges after the pin falls may be
accepted, and is then dropped with the reset. The
requester and the L1, on the same reset, drop their transfers too. The first
transfer after a reset may come in the first cycle in which ready is high:
``req_ready`` and ``blk_ready`` rise at edge N, so the first transfer can come
at edge N + 1.

The core's counters and snapshot take a core reset at these edges, where R
is the edge at which the logic enters reset and N the first edge of normal
operation:

.. list-table::
   :header-rows: 1

   * - Edge
     - Release 1.4
     - Releases 1.0 to 1.3
   * - R
     - An event enabled in the cycle before R still counts. The
       acknowledge clears.
     - Counters, held copy and acknowledge clear.
   * - R + 1
     - Counters clear. The held copy takes the counters, which may be
       nonzero.
     - zero
   * - R + 2 to N
     - Counters and held copy are zero (at the minimum reset length N is
       R + 4 or later).
     - zero
   * - N + 2
     - If the ring's request level is high, the core takes a snapshot
       (below).
     - the same

A core reset clears the acknowledge but not the ring's request level. With
the level high (after an odd number of snapshots since the ring's last
reset, or a write on its way), the core takes a snapshot at edge N + 2 and
the ring copies it. SNAPSHOT reads 0 from a few ring cycles after R until
that copy is made. The copy holds the counts since the reset up to N + 2,
which can include the lookup of a request accepted in the first cycle of
``req_ready``. From release 1.4 those events are in this copy alone, so
software that sums the snapshots reads HIT to DROP once SNAPSHOT reads 1
after a core reset, before it writes SNAPSHOT again. In releases 1.0 to 1.3
the counters keep them.

A ring reset alone clears the request level. From release 1.4 it can lose
counts:

- If the level was high (after an odd number of snapshots since the ring's
  last reset), or a snapshot was in progress, the core takes one or two
  snapshots that the ring never copies. The counters restart, so the events
  counted since the last snapshot that the ring copied are lost. A write
  whose data byte comes before the ring's logic enters reset takes effect.
- Otherwise (an even number of snapshots, none in progress) nothing is lost,
  and the next snapshot holds every event since the last one.

In both cases a copy that was not read before the reset is lost with it.

Scan test
---------

In test the tester drives ``clk`` and ``ring_clk`` with a 10 ns cycle, in
shift and in capture alike. ``scan_mode`` is high for the whole test and
changes only while both clocks are stopped. With ``scan_mode`` high each
reset synchronizer passes its pin straight to the reset of its domain, so
the tester controls reset in capture. The synchronizer's second stage is a
scan flop and asserts the reset as well while it holds 0, so a pattern that
captures out of reset must load that stage with 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Shift
     - Capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``
     - 1
     - the pattern's value
   * - ``ring_rst_n``
     - 1
     - the pattern's value

``scan_en`` and the scan inputs are ordinary inputs of their clocks and
change within 4 ns after a rising edge. ``scan_en`` serves the flops of both
clocks. A reset pin held low in capture resets its domain at the capture
edge. A capture may pulse one clock alone, and the flops of the other
domain then keep their content.

In scan mode the block's timing has no hold check on the reset pins, which
reach flop inputs through the bypass. Each reset pin must therefore be stable
from 1 ns before to 1 ns after every rising edge of its own clock at the pins
(``rst_n`` of ``clk``, ``ring_rst_n`` of ``ring_clk``). A change between
these windows reaches every flop after that flop's clock edge and before its
next one.
