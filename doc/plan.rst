Benbecula-TXD specification
===========================

Benbecula-TXD is the ASTC block decoder and decoded-texel cache of the texture
unit. It takes filter requests of up to 16 texels of one compressed block,
fetches missing 128-bit ASTC LDR 2D blocks from the texture L1, decodes each
block whole into a texel store of 16 single-port banks, and returns 16 RGBA8
texels per cycle. It is built flat on ASAP7 as one level, ``txd``, at 870 ps
(1.15 GHz) at the slow corner. The GPU places one copy per shader core.

The ports and everything seen at them are specified in :doc:`interface`. The
decoding rules are in :doc:`decoding`, the protocol models in
:doc:`protocol`, and the review of this plan in :doc:`design_review`.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 870 ps at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 25 ps, hold 8 ps
   * - Ring clock ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` at 10 ns on both clocks
   * - Hit latency
     - at most 7 cycles from acceptance to ``tex_valid``, without bank
       conflict or back-pressure
   * - Hit throughput
     - 16 texels per cycle on conflict-free hits
   * - Fill throughput
     - one texel per lane per cycle
   * - Size
     - about 79,000 cells, 16 banks of 256 x 32. ``LANES`` = 4, the count
       nearest that size in the trial synthesis (80,917 cells, see
       ``runs/trial_synthesis.rst``)
   * - Vt mix
     - SLVT at most 28% of cells, LVT as the base
   * - Starting utilization
     - 62%
   * - Routing
     - signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - within 3% per rail, with 1.5 mW per bank

Units and hit pipeline
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Request input
     - ``txd_req``
     - two-entry skid buffer whose head register is the lookup's source
   * - Tag unit
     - ``txd_tag``
     - 16 sets of 4 ways in flops, pseudo-LRU, pending and reader state
   * - Miss queue
     - ``txd_missq``
     - 12 waiting requests, wakeup on fill-done, replays and repeated lookups
   * - Block front end
     - ``txd_fe``
     - fetch queue, block response, ASTC decoder
   * - Texel lanes
     - ``txd_block_buffer`` x 2, ``txd_lane`` x ``LANES``
     - decoded block copies and per-texel infill, partition and interpolation
   * - Texel store
     - ``txd_store``
     - 16 banks, arbiter, fill port, read crossbar, output queue
   * - Register ring
     - ``txd_ring``
     - ring node, enables, event counters and their snapshot

Edge E0 accepts a request (``req_valid`` and ``req_ready`` high). The request
then sits in the skid buffer's head register, which is where the lookup reads
it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Work
   * - S1
     - E1
     - tag lookup and state update
   * - S2
     - E2
     - bank and word map, pass selection, credit check, bank input registers
   * - S3
     - E3
     - wires to the banks, which sample at E3
   * - S4
     - E4
     - SRAM read into a read register beside each bank
   * - S5
     - E5
     - crossbar into the output queue, whose head drives the port

``tex_valid`` is high in the cycle after E5, so the base hit latency is 5
cycles. The bound is 7. The two spare cycles are held for one slot lost to a
forced grant and one cycle of skid-buffer backlog, as derived under
`Store arbitration`_.

Lookup and miss handling
------------------------

The tag unit holds, for each of the 64 entries (entry = 4 x set + way), a tag
of 31 bits ({footprint, key[31:4]}), a valid bit, a pending bit and a 4-bit
reader count, and for each set a 3-bit tree pseudo-LRU. The set is key[3:0].
The entry number is also the texel store entry and the fetch tag.

A lookup compares the four ways of the set and classifies the request:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Action
   * - Hit
     - tag match, valid
     - reader count + 1, read sent to S2
   * - Merge
     - tag match, pending
     - reader count + 1, request written to the miss queue waiting on the entry
   * - Miss
     - no match, an eligible way exists
     - victim takes the tag with pending set, valid clear and a reader count
       of 1, request written to the miss queue, fetch pushed
   * - No victim
     - no match, no eligible way
     - request written to the miss queue as unallocated, lookup repeated later

A way is eligible as a victim when it is neither pending nor read (reader
count zero). Among eligible ways we take the lowest-numbered way that is
neither valid nor pending, and otherwise the way that the pseudo-LRU tree
points to, with each level of the tree steered to the half that has an
eligible way. Pseudo-LRU is updated on hit, merge and allocation to point away
from the way used. The next lookup to the same set sees every update in the
next cycle, so the lookup is one register-to-register cycle with no timing
exception.

The lookup of a no-victim request does not hold S1. It moves into the
miss-queue entry that the request input has reserved for it, and later hits
go on. An unallocated entry is offered for a repeated lookup once its set has
an eligible way. S1 takes it when the skid buffer's head is empty, or in a
forced cycle (see `Store arbitration`_). The repeated lookup is classified
like a new one: a hit frees the miss-queue entry and reads, a merge or miss
rewrites the entry in place as allocated, and no victim leaves it unallocated.

S1 advances only when S2 can take a new read at the next edge, whatever the
outcome, so that the stall does not depend on the lookup result.

Store events come back to the tag unit:

- Release: when the last pass of a read (hit or replay) is issued to the
  banks, the entry's reader count falls by one. At most one release per cycle.
- Fill-done: when the last fill beat of an entry is sampled by the banks, the
  tag unit clears pending and sets valid, and every miss-queue entry waiting
  on that entry becomes ready. A lookup in the same cycle sees the fill-done,
  so a match on that entry is a hit.

The request input's ``req_ready`` is a register output and is low unless the
miss queue has a free entry for every request in the skid buffer, plus one
for the next. Because every request that reaches S1 can take one miss-queue
entry, a full miss queue never stalls S1.

The protocol models (:doc:`protocol`) fixed the following points.
Fill-done reaches the tag unit and the miss queue in the same cycle. Because
the lookup sees it, no merge is written in the cycle of its entry's
fill-done and no miss takes a pending entry, so a miss-queue write that
waits on the entry being filled never occurs, and the miss queue asserts
this instead of bypassing it. A hit holds a reader from its lookup until its
last pass is issued, and a reader count never exceeds 13 (every miss-queue
entry and the hit in S2). Victim eligibility is a register kept in step with
each entry's state, so a lookup does not see a release of its own cycle.
``free_count`` is the number of free miss-queue entries at the start of the
previous cycle. ``req_ready`` for the next cycle is therefore high only if
the skid buffer will hold at most one request and ``free_count`` is at
least the requests in the buffer, plus the request accepted in this cycle,
plus the head taken in the previous cycle, plus one.

Miss queue
----------

Each of the 12 entries holds a request (key, footprint, coordinates, mask,
ID), the entry number it waits on, and one of the states waiting, ready or
unallocated, with its age. Ready entries replay in age order, one at a time:
the oldest ready entry is offered to the store as a replay read, and is freed
when the store reports the replay's last pass issued. Unallocated entries are
offered for a repeated lookup, oldest first, when their set has an eligible
way.

New writes take the lowest entry that is free at the start of the cycle, and
a rewrite keeps the entry's age. The replay offer is held until its last
pass. The next offer is chosen from the entry states at the start of the
cycle and leaves out the entry whose replay finished in it, so an entry woken
by a fill-done is offered from the second cycle after it. The miss queue
registers ``set_has_victim``, so a retry rests on the tag state of two
cycles before. A retry that finds no victim again is rewritten in place as
unallocated and keeps its age, and no retry is offered in the cycle after
one is taken. A retry waits for any eligible way of its set, not only for a
way that is neither valid nor pending. ``retry_aged`` is high once the same
offer has stood untaken for ``FORCE_AGE`` cycles. A no-victim lookup counts
no event, and its repeat counts what it becomes.

Block front end
---------------

The front end (``txd_fe``) takes fetches from the lookup, sends them to the
texture L1, checks the block responses against the fetches outstanding, and
decodes each block into one ``block_t`` record for the block buffers. The
decoder takes a new block every 4 cycles. Every path in it is a plain
register-to-register cycle with no timing exception, and it shares its
decoding logic over the 4 cycles of a block: one partition's endpoints and
16 weights in each cycle.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Content
   * - ``txd_fe_fetch_queue``
     - 11-entry array and the port register, 12 fetches in all
   * - ``txd_fe_header``
     - block register, the three header cycles and stage A
   * - ``txd_fe_color``
     - color sequence decode of a whole block, one partition's eight values
       selected and unquantized a cycle
   * - ``txd_fe_endpoint``
     - endpoint decode of one partition over two cycles
   * - ``txd_fe_weight``
     - weight sequence decode and unquantization, 16 weights a cycle
   * - ``txd_fe_trit``, ``txd_fe_quint``
     - digits of one packed trit or quint block

Fetches
~~~~~~~

A push is registered on entry, before any queue or table logic, so the lookup
may drive it late in its own cycle. The registered push sets the entry's
outstanding bit, writes its footprint into a 64-entry table, and enters the
fetch queue. The queue's port register is its oldest entry, so
``fetch_valid``, ``fetch_key`` and ``fetch_tag`` are register outputs. A push
into an empty queue shows ``fetch_valid`` from the second edge after the edge
that samples the push. The lookup keeps at most 12 fetches pending, so the
queue never overflows, and an assertion in ``txd_fe_fetch_queue`` checks it.

Block responses
~~~~~~~~~~~~~~~

``blk_ready`` is a register output and is high only while the block register
is empty. An accepted response is loaded whole, and its tag is checked
against the outstanding bits in the next cycle (the check cycle), which keeps
the 64-way lookup off the port's input budget.

- With a fetch outstanding, the bit clears in the check cycle and the block
  stays in the register for its header decode.
- With none, the block is discarded in the check cycle and ``event_drop`` is
  high for the one cycle after it. ``blk_ready`` is high again in that same
  cycle.

Responses may come in any order. A response for an entry that has been
fetched again after a reset cannot be told from the new one, so the L1 must
drop its fetches on the core reset (see :doc:`interface`).

Header decode
~~~~~~~~~~~~~

The header is decoded in three cycles while the block waits in the block
register. The third cycle moves the block into stage A (the edge called go)
when the decoder has room.

.. list-table:: Header cycles
   :header-rows: 1

   * - Cycle
     - Work
   * - 1 (check)
     - block mode, grid, weight range, weight count (grid product), grid
       against footprint, void-extent checks
   * - 2
     - weight sequence length from tables of the count, color bits left,
       value pairs of all partitions
   * - 3 (go)
     - eight bits under the weights by a narrow shift at the registered
       length (extra CEM bits and CCS), endpoint modes, color range from 17
       threshold compares, illegal-block decision, stage A loaded

Stage A holds the record's header fields, the color data aligned to its first
bit (17 or 29), the top 24 block bits, the one-hot color and weight ranges,
the endpoint modes and the one-hot first value pair of partitions 1 to 3.
For an illegal or void-extent block, stage A holds zero in every record field
but the entry, footprint, constant flag and color, and a weight count of zero
with no live partition, so the later stages write zeros.

Decoder schedule
~~~~~~~~~~~~~~~~

A token marks each of the 7 cycles after go. Stage A and every later register
is written once in each 4-cycle slot and read within its slot, so two blocks
never meet in a register.

.. list-table:: Cycles after go
   :header-rows: 1

   * - Cycle
     - Colors and endpoints
     - Weights
     - Record
   * - 1 to 4
     - partition p selected in cycle p + 1 from the sequence decode of all
       18 values
     - weight stream copied in cycle 2, cleared past its length
     -
   * - 2 to 5
     - partition p unquantized in cycle p + 2
     -
     -
   * - 3 to 6
     - partition p first endpoint cycle (bit transfer, sums, scale halves)
       in cycle p + 3
     - quarter q selected and its digits decoded in cycle q + 3
     -
   * - 4 to 7
     - partition p second endpoint cycle (scale sum, blue contraction,
       clamp) in cycle p + 4
     - quarter q unquantized in cycle q + 4
     - header in cycle 4, partition p and quarter q in cycle 4 + p
   * - 8 on
     -
     -
     - ``block_valid`` high until the record is taken

With an idle decoder, ``block_valid`` rises 10 edges after the edge that
accepts the response, and with ``block_ready`` high the record is taken at
the 11th. Partitions past the block's count and weights past its count are
written as zero.

Back-pressure
~~~~~~~~~~~~~

While ``block_valid`` is high and ``block_ready`` is low, every decoder
register and token holds (by its clock gate). Go also comes at least 4
decoder cycles after the last go, counting only cycles that do not hold. The block
register then keeps its block, and ``blk_ready`` stays low. The stall thus
stops the decoder first and the response port after it, and no block is lost.
``block_ready`` gates 15 clock-gate enables, so it should come from a
register.

Sizes and timing
~~~~~~~~~~~~~~~~

.. list-table:: Registers
   :header-rows: 1

   * - Group
     - Bits
   * - decoded block register
     - 769
   * - fetch queue (11 entries, port register, pointers)
     - 469
   * - outstanding bits and footprint table
     - 256
   * - push register
     - 42
   * - block register, header cycles and stage A
     - 455
   * - color, endpoint and weight stages
     - 586
   * - control
     - 12

Reset
~~~~~

``rst`` clears the outstanding bits, the fetch queue, the block register and
its header cycles, the tokens and ``block_valid``. ``fetch_valid``,
``blk_ready`` and ``block_valid`` are low from the first edge with ``rst``
high and while it stays high. Data registers are not reset. A response in
the block register at that edge is discarded without a drop event. The first
push after the reset can come in its first cycle, and ``blk_ready`` rises at
the first edge with ``rst`` low.

The decoding rules and the record's fields are in :doc:`decoding`.

Texel lanes and fills
---------------------

Each lane group holds a copy of the decoded block, double-buffered, beside
its lanes, so that the long lane inputs stay local. Both copies load together
and move in step. A fill visits only the 4x4 quads that the footprint touches
(one for 4x4, two for 5x4, four for the others) in quad-major, bank-minor
order. Position p lies in quad floor(p / 16) at bank p mod 16, with x mod 4 =
p mod 4 and y mod 4 = floor(p / 4) mod 4 inside the quad. Quad q is at
(q, 0) for two quads and (q mod 2, floor(q / 2)) for four. In fill beat t,
lane j takes position t x LANES + j, so the texels of one beat lie in
distinct banks, and the whole beat lies in one quad. Positions outside the
footprint are written with zero.

With ``LANES`` = 8, lane j writes only banks j and j + 8 (beats alternate
between banks 0 to 7 and 8 to 15), and with 4 lanes only banks j, j + 4, j + 8
and j + 12, so the write select is wiring. Other lane counts leave the last
beat of every 8x8 block part idle and miss one texel per lane per cycle.

A lane computes its texel in ``LANE_LATENCY`` (3) cycles: weight infill,
partition selection, then interpolation and the unorm8 result. Every lane
then reaches the banks through ``FILL_STAGES`` (2) register stages, whatever
its distance, so that a beat lands on all its banks on one edge. The lanes,
block buffers and fill stages advance together on one registered enable from
the store, by clock gating, and stop together while a beat waits for its
banks.

Texel store
-----------

Bank = 4 x (y mod 4) + (x mod 4), and word = 4 x entry + 2 x floor(y / 4) +
floor(x / 4). Any 4x4 window of an entry is therefore conflict-free. A read
whose masked slots need several words in one bank takes one pass per distinct
word in that bank, at most 4. Slots that need the same word share one read.
A pass serves, in each bank, the word of the lowest-numbered remaining slot
in that bank, and every remaining slot that needs that word.

Store arbitration
-----------------

S2 holds one hit. In each slot the arbiter grants, in this order:

1. the hit's next pass, on the banks it needs;
2. the fill beat at the end of the fill stages, if its banks are free of that
   pass;
3. a replay pass, only in a slot with no hit pass, on the banks that the fill
   beat leaves free. A replay finishes over several passes.

Replays never share a slot with a hit because both would need the same
output slot of the single read crossbar.

A fill beat or a replay that has waited ``FORCE_AGE`` (8) slots is forced
ahead of a waiting hit. One spacing counter covers every forced event, fill
beats, replays and the forced repeated lookups of S1 alike, and allows the
next only ``FORCE_SPACING`` (8) cycles after the last. Each forced event costs
the hit stream at most one cycle, so no request is delayed by more than one
within its 7 cycles. With the skid buffer's backlog of at most one cycle, a
conflict-free hit without back-pressure has a latency of at most 5 + 1 + 1 =
7 cycles.

A forced cycle takes the retry only if one is offered in that cycle and S2
can take a read. Otherwise the head is looked up as usual. The lookup uses
``hit_ready``, ``release_valid`` and ``release_entry`` in the same cycle, so
they must reach the tag unit within 350 ps (40% of the period) of the edge.
The trial synthesis of the lookup with its source registers and SLVT cells
allowed met 870 ps at SS with that budget, by the synthesis estimate before
layout.

A multi-pass hit or replay is assembled in its own 512-bit register (one for
hits, one for replays) and enters the output queue only with its last pass,
so that finished hits go ahead of a half-read replay. Each bank has an input
register loaded at E2 with either a read pass or the fill beat, never both.
Fill-done is raised in the cycle in which the banks sample the last beat.

The output queue takes a credit when a request's last pass is granted. The
credit loop is 6 cycles: three from the grant to the queue write, one at the
queue head, one to register the port's pop, and one to reach the grant. The
queue therefore has 6 entries, which sustains one 16-texel response per cycle
with ``tex_ready`` high. The head entry's registers drive ``tex_data``,
``tex_mask``, ``tex_id`` and ``tex_valid`` with no logic after them.

Register ring
-------------

The ring node sits in the ``ring_clk`` domain. Its enable register reaches
the core through ``txd_sync`` and is quasi-static. The five event counters
(hit, miss, merge, conflict, dropped response) are 32-bit, count in the core
domain and wrap. A snapshot is requested by toggling a request level in the
ring domain, synchronized into the core. The core copies all counters into a
held register in one cycle and sets its acknowledge level equal to the
request. The ring domain loads its own copy of the held value when the
synchronized acknowledge equals the request again (a qualified crossing).
Both sides compare levels, not edges, so the handshake recovers from either
reset alone. The ring's packet format and registers are in :doc:`interface`.

Invalidation
------------

Release 1.1 adds the INVALIDATE register of :doc:`interface`. It is made as
an ECO on the routed 1.0 layout (see `Release 1.1 ECO`_), so the change is
kept to a few registers and one gate in front of each changed register.

The ring and the core use a four-phase handshake, so that both levels are low
whenever no invalidation runs and INVALIDATE can reset to 1:

- Ring domain. A write while the register reads 1 sets ``invalidate_busy``.
  The request level rises when busy is set, the request is low and the
  synchronized acknowledge is low. Request and busy fall together when the
  request is high and the synchronized acknowledge is high. The register
  reads ``!invalidate_busy``.
- Core domain, with ``request`` the synchronized request:
  ``invalidating_next = !clear & (invalidating | (request & !acknowledge))``
  and ``acknowledge_next = request & (acknowledge | clear)``. A ring reset
  between S and C therefore leaves the acknowledge low after the clear.
- ``invalidating`` holds the request input's ``req_ready`` register low.
- A core reset just after a clear clears the acknowledge while the ring may
  still see it high, and the core can run the invalidation once more and
  raise a late acknowledge. That late level falls within 4 ``clk`` edges
  (3.48 ns) after the request falls, less than the ``ring_clk`` period of
  4.0 ns before the ring can raise a new request, so a new write never
  completes on it. The handshake relies on this ratio of the clocks, and
  the protocol models assume it (:doc:`protocol`).
- The clear comes in the first cycle in which ``invalidating`` is set,
  ``req_ready`` is low, the skid buffer is empty, every entry is eligible
  (neither pending nor read) and every miss-queue entry is free. All of these
  are registers, so the quiet condition is a plain AND tree. In that cycle no
  lookup, fill-done or release can occur, and the clear only gates each
  entry's valid bit.

The valid bits are plain registers with a synchronous reset, not behind a
clock gate, so the clear reaches them in a cycle with no lookup or store
event. The added registers are scan flops. Each joins the chain of its own
clock right ahead of the nearest released register of its unit (chain 16
for the ring domain), so no chain ends on a synchronizer.

The clear is safe without further checks. An eligible entry has no pending
fill and no read pass still to issue. The bank words of a released read are
already on their way to the output queue. An empty miss queue means that no
retry or replay waits. A request accepted in the last cycle of ``req_ready``
is in the skid buffer and keeps the store from being quiet.

Request and acknowledge are crossings through ``txd_sync``, like the
snapshot's. The added gate on the valid bits sits in the tag loop, at the
register's input, and the loop stays one register-to-register cycle with no
exception.

Clocks, resets and crossings
----------------------------

``clk`` and ``ring_clk`` are asynchronous. Crossings are bounded by
``set_max_delay -ignore_clock_latency`` at 870 ps with ``set_false_path
-hold``. Each reset pin is synchronized in its own domain by two flops, and
every flop takes the result as a synchronous active-high reset, because the
ASAP7 scan flops have no asynchronous reset. In ``scan_mode`` the
synchronizers pass the pin's reset straight through.

The internal reset is asserted two clock edges after the pin falls and
released two edges after it rises. A reset clears every valid bit, state
machine, count and queue pointer of its domain in one cycle. Tag, texel store
and SRAM contents are not cleared, because every entry is invalid after
reset. The minimum reset length is therefore 4 cycles of the domain's own
clock: two to pass the synchronizer and two with the internal reset
asserted. Both resets are 4 cycles in the bench, alone and together.

Test
----

Full scan with muxed-D scan flops (SDFH). There are 16 chains on ``clk``,
balanced within 5% of each other, and one shorter chain on ``ring_clk``,
stitched by location after the first global placement. No chain ends on a
synchronizer's first stage. Every clock gate is an ICG whose test enable is
``scan_en``. In ``shift`` ``scan_mode`` is 1 by case analysis and ``scan_en``
is timed as an input. In ``func`` both are 0.

Floorplan
---------

.. image:: images/txd_layout.png
   :alt: The signed-off layout of run closure_f6_bank_slew_guard with the grid,
         wires and fill hidden: the L outline, the notch, the bank row, the
         placement regions and the pins

The die is an L. The texture address unit fills a notch at the north-east
corner, 40% of the bounding box's width and half its height, and no rows,
grid or cells are placed there. The outline was sized at RTL freeze for 62%
utilization of the L by the synthesized cells, scan flops included, and is
frozen. ``flow/txd/config.tcl`` holds it as 4,396 sites by 624 rows, with
the notch's inner corner at site 2,638 and row 312, and every other figure of
the floorplan follows from these. ``scripts/check_floorplan.tcl`` fails a
placed or routed DEF whose die area is any other L:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (``LANES`` = 4)
     - 82,338 cells, 21,809 registers, 18,215 um2 with the banks
   * - bounding box W x H
     - 237.384 x 168.480 um
   * - notch inner corner
     - (142.452, 84.240) um
   * - area of the L
     - 32,000 um2, of which the core is 31,125 um2
   * - banks
     - 16 x 8.36 x 42.0 um, 5,618 um2

The synthesized figures come from ``build/txd/synth/counts.txt`` of the run
``rtl4_final_extracted`` in ``runs/runs.csv``.

- The 16 banks stand unrotated in one row along the top of the south arm,
  in 8 facing pairs. Pair j holds bank j (west, MY) and bank j + 8 (east,
  R0), so that both banks' M4 pins face an 8 um routing channel. The
  channels and the gaps between pairs are placement blockages, because rows
  under 14 um get no taps. The banks block M1 to M4, so wires cross the row
  on M5 to M7.
- Lane group 0 and the front end fill the west arm, with the skid buffer,
  tag unit and miss queue in its south-east corner against the notch. Lane
  group 1, the bank read registers, crossbar and output queue fill the south
  arm below the row. These regions steer global placement only, because
  clock and repair buffers belong to no region.
- Each region is sized so that its units' synthesized cells fill 70% of it.
  Scan flops, port buffers, the tree and repair add about 9.5% of cells at
  placement. The placed regions of run ``closure_f6_bank_slew_guard`` came to
  72.9% (tag corner), 72.2% (west lanes) and 72.3% (south lanes), and that
  layout routed with no global-route edge short of tracks (the busiest layer,
  M6, at 52% of its adjusted capacity), no router violation and setup met at
  SS, with the placement density of ``runs/closure_density.png``. The budget
  of a placed region is therefore 75%, about two points above the routed
  figures, and ``scripts/check_floorplan.tcl`` fails a region over it.
- Request pins lie on the notch's two inner edges within 30 um of the inner
  corner, where ``clk`` enters. Fetch, block response, ring, resets and test
  ports are on the west edge. Texel slot i leaves the south edge at about
  x = (i + 0.5) x W / 16.

Power grid and clock trees
--------------------------

Cell rails run on M1 and M2. M5 straps of 0.12 um at 10.8 um pitch, M8
straps of 0.6 um at 7.2 um and the M9 mesh of 1.6 um at 21.6 um carry the
supply down from the block's M9 pins. The M8 straps are narrow because a
stacked via from M5 lands on an M6 pad as tall as the M8 strap is wide, and
M6 may be at most 640 nm wide; their offset keeps them clear of the bank
edges. Each bank gets M5 straps over its M4 supply pins. Static IR drop must
stay within 3% per rail with 1.5 mW per bank, and the grid aims at 2.7% or
less.

``clk`` is rooted at the notch corner with a BUFx16f, and its tree is built
from BUFx8, BUFx12f and BUFx16f, 80 um apart, with leaf clusters of 32
registers within 25 um, on M5's wire estimate. The banks' clock pins are
taken off the tree while it is built. Each bank then gets a BUFx12f of its
own, halfway between its feed and its pin, from the ancestor of its nearest
ungated leaf, so that the bank is clocked about 35 ps ahead of its own
registers at FF: a bank input needs 50 ps of hold, and the register's
clock-to-output and wire give 25 to 35 ps. After the tree's last evening out
the lead is measured again, and a bank short of 30 ps moves one level nearer
the root unless that brings its feed within 10 ps of the slew limit
(``runs/hold_and_added_cells.rst``). ``ring_clk`` has its own tree. The SDC
limits clock-path slew to 80 ps, the tree is built to that at the slow corner,
and the ECO stage sizes up the driver of a clock net that still breaks it
after routing. The scan chains are stitched again leaf by leaf after the tree
(see ``runs/scan_hold_and_estimates.rst``).

Layout stages
-------------

``make`` runs synthesis, floorplan (with the power grid and the scan flops),
placement (with the port buffers, the scan stitch and the first repair), the
clock tree (with hold repair), routing, the ECO stage and the finish, each
from the database of the stage before, each redone only when its inputs'
content changes. The ECO stage times the routed block on its own extraction
and repairs what is left in rounds of incremental routing; the finish adds
fill and writes GDS, DEF, netlist and SPEF.

Timing budget
-------------

- Tag loop: the lookup is one register-to-register cycle from the skid
  buffer's head and the tag state back into the tag state, with about 700 ps
  of logic after scan-flop clock-to-output, setup, uncertainty and derate.
  The flow reports its worst slack on its own at every stage.
- Bank inputs: the banks need about 50 ps of hold (55 ps derated), so each
  bank is clocked ahead of its own registers (see Power grid and clock trees),
  and hold repair pads the inputs of a bank that keeps less lead.
- Request inputs reach the skid buffer in the 60% of the period left by the
  address unit, and ``req_ready`` leaves a register.
- Texel outputs leave the output queue's head registers with no logic after
  them.
- LVT is the base Vt, and SLVT is held to at most 28% of cells
  (``scripts/vt_share.py``).

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The synthesized
netlist has 82,338 cells (21,809 registers) and 18,215 um2 of cell area with
the banks, at ``LANES`` = 4. At 62% utilization of the L, with the scan
flops, this gives the outline above: a bounding box of 237.384 x 168.480 um
(39,994 um2), a notch of 94.932 x 84.240 um at the north-east corner, and an
L of 32,000 um2. The outline does not grow from here. A later RTL change
needs a reason from a report, a review or a failing test.

Release 1.1 ECO
---------------

Release 1.1 is release 1.0 with the invalidation, made as a functional ECO on
the routed 1.0 database, so that the closed timing, the clock tree, the pins
and the placement stay. ``rtl/``, ``tb/`` and ``tests/cases/`` stay as
released. ``make eco-src`` copies them to ``build/eco/src`` and applies
``eco/rtl.patch`` and ``eco/tb.patch``; ``eco/design.json`` names the copy,
and ``signoff/txd_eco.toml`` is the ECO's own sign-off configuration, with
the locked limits, a ``[frozen]`` table against the 1.0 layout and the goals
of no moved cell and at most 800 added cells.

``make eco-layout`` runs these steps, each from the one before:

- Synthesis of the patched copy with the release's synthesis script (82,545
  cells against 82,338; the difference is mostly restructuring far from the
  change, which the ECO does not carry).
- ``flow/txd/eco_patch.py`` finds what changed. Synthesis restructures logic
  away from an RTL change, so nets are matched by function: both netlists
  are simulated on one set of 4,096 random patterns of registers, macro
  outputs and input ports. A register changes when its input's values differ
  or depend on an added register. Its input cone is copied from the patched
  synthesis down to nets whose values a routed net already shows and that
  depend on no added register. For the invalidation that is 154 cells: the 8
  registers of the handshake, the quiet AND tree, and one gate each in front
  of the 64 valid bits, ``req_ready`` and ``ring_out_data[0]``.
- ``flow/txd/eco_invalidate.tcl`` reads the 1.0 database, takes the fill out,
  creates the patch, and starts each added cell at the mean of the released
  cells that it connects to. Each added register becomes a scan flop and is
  stitched into the chain right ahead of the nearest released register of
  its unit and clock. After legalization it takes the clock leaf of the
  nearest released register of its clock in any unit. Released cells
  are locked for legalization and set dont_touch for repair, so only added
  cells move or change size. Repair then buffers and pads what the change
  broke, the changed nets are routed incrementally, and the released fill
  returns wherever no added cell covers it.

The same patch applied to the released synthesized netlist gives the ECO's
synthesized netlist (``build/eco/netlist/txd.v``), which sign-off compares
with the final one. The proof of the whole patch, since a wrong match by
function could pass the random patterns, is ``make eco-equiv``: the ECO's
final netlist equal, register by register, to the synthesis of the patched
RTL, and that synthesis equal to the patched RTL. It also plants one wrong
gate in a copy of the final netlist and passes only when the difference is
found. The figures of each run are in ``runs/eco_invalidate.rst``.

Release 1.2 leakage recovery
----------------------------

An idle shader core gates its clocks, and the block then draws its leakage,
twelve copies of it at the hot corner. Release 1.2 takes leakage out of the
routed 1.1 layout by swapping cells in place for flavours of higher Vt. The
ASAP7 flavours differ only in their implant layers, so a swap needs no new
routing and changes no function. The netlist, sources and testbench are those
of 1.1, and ``signoff/txd_power.toml`` freezes the ports, pins, placement,
logic, clock tree and every metal and via layer against the 1.1 layout, with
the goals of no added, removed or moved cell.

``make power-layout`` runs ``flow/txd/power_recovery.tcl`` on the 1.1
database with the RVT libraries added. Clock gates and clock-tree cells keep
their masters. Every other cell of LVT or SLVT is a candidate, registers
included:

- SLVT cells go to LVT first, then every LVT cell to RVT. At SS an SLVT to
  LVT swap saves about 65 nW on an INVx2 for about 1 ps, and LVT to RVT about
  10 nW for 5 to 12 ps, so the first pass saves far more leakage for each ps
  of slack. Within a pass the cells with the most slack go first.
- A swap stands only if, in the flow's timing at SS, every endpoint keeps
  12 ps of setup, the tag loop 45 ps and the port paths 20 ps. It is taken
  back otherwise.
- A higher Vt has a lighter input pin (3.5% on an inverter), which speeds up
  the net that drives it and every other path on that net. No cell is
  swapped whose input net carries a hold path within 12 ps of its check, or
  a hold path from an input within 20 ps.
- A register of higher Vt needs more hold time at its own inputs, and its
  lighter clock pin clocks its leaf a little earlier. A register swap stands
  only if no input of it, and no output of a register on its leaf, loses
  hold where that hold is under the same guard.

The margins come from the flow's reading of sign-off's timing and from the
estimates of the hand-off:

- Setup. Sign-off must read at least +10 ps at SS in both modes. The top
  reads the block through its Liberty models, which agree with the routed
  block within 0.1 ps plus 0.5% of an arc (:doc:`integration`, Checking the
  models), 4.4 ps on a path of a whole period. The banks have a typical view
  only, derated by 10% at SS. Their 218 ps read becomes 240 ps, and the
  rest of the 10 ps covers a read of up to 245 ps, 12% over the typical.
  The stage keeps 12 ps in the flow's timing, which reads register paths 4 to
  11 ps below sign-off's (``make slack-compare`` on 1.1). Port paths are read
  up to 6 ps above sign-off's, because the flow takes the reference register's
  early clock, so they keep 8 ps more.
- Hold. Hold must stay at or above 0 at FF, and it must not fall where it is
  narrow. The flow reads hold up to 1.8 ps above sign-off's, and port paths
  more, so the stage guards paths under 12 ps (20 ps on ports) and
  ``make power-hold-compare`` fails when any endpoint under 10 ps of
  sign-off's hold loses more than 0.01 ps.
- Tag loop. The lookup must keep at least +40 ps at SS on sign-off's
  extraction. The flow read it about 10 ps below ``make tag-loop`` on 1.1, so
  the stage keeps 45 ps in its own timing.

Sizing cells down would come after the swaps, on switching and internal
power. The standard cells draw 21.6 mW of the 97.6 mW at TT, 7.0 mW of it in
the clock tree, which is not touched, and the swaps use most of the slack that
sizing would need, so release 1.2 makes swaps alone. The figures of each run
are in ``runs/power_recovery.rst``.

Spare cells
-----------

Release 1.3 adds spare cells. A fix found after the base layers are made must be wired from cells that
already stand in the layout, or it needs a new base set. The release adds
spare gates and flops to the routed 1.2 layout, in its whitespace, with
their inputs tied, so that a later fix changes metal and vias alone. It also
gives back the narrow input hold that release 1.2 lost against 1.1. The
netlist, sources and testbench are those of 1.1; ``signoff/txd_spare.toml``
holds the ports, pins, outline, placement, netlist and clock tree against the
1.2 layout, with the spares named apart.

Count and mix
~~~~~~~~~~~~~

The 1.2 layout holds 90,349 standard cells besides fill, taps and decaps.
About 1% of them makes some 900 spare and tie cells. A group holds what a
late fix of control logic usually needs:

- two inverters (INVx1), a NAND2x1, a NOR2x1, an AOI21x1 and an OAI21x1;
- an AO22x1 as the 2:1 mux: the kit has no mux cell, and an AO22 with one
  of the group's inverters on the select is one;
- a BUFx4, to drive a net of some length or fanout;
- a scan flop, SDFHx1, the master of the design's own registers, so that a
  fix that adds state can be stitched into a chain by metal as well;
- a TIEHIx1 and a TIELOx1 of its own.

That is nine spares and two ties, 11 cells a group. All are RVT: they leak
least, the block's standard-cell leakage has its own target, and a fix that
lands on a timing-critical path is rare enough to be sized by its own ECO.
The SLVT share counts the spares as cells.

Spacing
~~~~~~~

A fix takes a net to a spare and the spare's output back, so the spare's
x1 output drives a wire as long as the distance from the fix to the group.
At SS an RVT INVx1 reaches 80 ps of output slew, the block's clock-path
limit, at about 5.4 fF. Two inputs take some 1.2 fF, and the platform's
extraction rules give 0.173 fF per um of signal wire, so the leg back may be
about 24 um long. Every standard cell must therefore have a group within
24 um (Manhattan) of it.

The groups stand on a grid over both placement areas: the arm of the L above
the bank row (with the strip of rows under the notch) and the strip along the
south edge. Each area is cut into tiles no larger than 18 x 18 um, and each
tile that holds rows gets a group at the centre of its row area: 14 x 5 tiles
over the arm, 50 of which hold rows, and 14 x 3 over the strip, 92 groups in
all. A tile of 16.8 x 17.2 um has every point within 17 um of its centre,
which leaves some 7 um for a group's offset from its grid point within the
whitespace. The groups so cover every unit, the ring node and its counters,
the tag unit, the front end and the store side included.

That gives 828 spares and 184 ties, 1,012 cells: 0.92% and 1.12% of the
placed cells.

Placement
~~~~~~~~~

Only sites that fill or decap held are used, never within a site of a
released cell, outside the bank row's blockage and its halos, and at least
the core margin (1.08 um) from the notch. The gates and ties of a group
stand within 12 um of its grid point, nearest first. Every spare stands in
its row's orientation on the site grid. The fill under the spares is taken
out, and the gaps left round them are filled again under new names
(``SPAREFILL_*``).

The tie nets are routed without moving a released wire. A scratch DEF holds
every released net as special wiring of the same shapes, so the router
routes only the tie nets among them, and the routed tie nets are spliced
back into the layout (``flow/txd/held_wires.py``). For this, a spare stands
only where its pins can be reached among the held wires
(``flow/txd/route_room.py``):

- no released wire or via on Metal1 over it, each wire taken 54 nm (one site)
  wider on both sides for the spacing of a new via;
- at most three of the six Metal2 tracks of its row taken over it;
- for the flop, none of the five Metal2 tracks that its own pins and shapes
  take. The flop is placed after the group's gates and ties, and looks
  up to 32 um from their centre for such a site: with the clock clearance
  below, group 08, among the request unit's registers, has no such site
  nearer than 31.7 um.

The spares and their tie wires keep clear of the clock tree by the reach of
sign-off's coupling. The platform's extraction rules couple two wires at
spacings below 0.108 um on Metal1, 0.18 um on Metal2 and 0.144 um on Metal3;
a tie wire at two track pitches from a clock leaf still coupled 0.034 fF
onto it and cost a narrow hold path behind that leaf 0.017 ps (run
``spare_dev9`` in ``runs/spare_cells.rst``). So every clock wire counts that
reach, less the minimum spacing, wider on each side on those layers: in the
scratch DEF, where the ties may not come nearer, and in the room check,
where no spare may stand. The ties themselves stay on Metal2 and Metal3,
in global and in detailed routing. The router's own pin access
decides the rest. A spare that it finds no way
into, or whose pin via lands on a held wire, is placed again elsewhere. The
router does not see every spacing to a held via either, so the stage runs
the router's rule check round each group's tie nets on the spliced layout
(``flow/txd/spare_drc.tcl``). A spot where a tie net touches or comes too
near a held wire within two rows of a spare is laid to that spare's pin
access, and the spare is placed again; a spot further away becomes a routing
blockage. The ties are then routed again, at most eight routings in all.

Each input is tied to its group's tie: the TIELO takes the flop's D, SI, SE
and CLK, the buffer, both inverters, the NOR2 and the OAI21 (12 inputs), the
TIEHI the NAND2, the AOI21 and the AO22 (9). Twelve inputs on a tie is the
limit, so that a tie serves its own group alone and its net stays short;
sign-off's ``electrical`` check holds the ties' load to their Liberty limits.
The outputs stay open. The flop's clock is tied low, so it is on no chain and off the
clock tree. Spares, ties and tie nets are dont_touch in the database.

A metal-only fix is wired from these cells as :doc:`integration` (Metal-only
changes) describes.

Input hold
~~~~~~~~~~

An input is timed from the clock arrival at a reference register near the
mean of all registers' arrivals (``at_mean_arrival`` in the constraints), at
each corner on its own. The flow loads both corners in one session, and
there the fast corner's input hold paths read tens of ps better than in a
session of one corner, which is how sign-off reads them. Release 1.2's
register swaps moved that mean a fraction of a ps earlier, so the 12 input
hold paths of ``power_hold_*_FF`` lost 0.31 to 0.43 ps, although no cell on
them was swapped.

The stage reads port paths as sign-off does. ``flow/txd/port_timing.tcl``
loads one corner and one mode in sign-off's timer, the one that the views'
arrival step uses, reads the layout's DEF with parasitics extracted as
sign-off extracts them (``flow/txd/port_extract.tcl``: the platform's
extraction rules at their first model, with the platform's via resistances),
and lets the constraints pick the reference register for that corner. The
flow's own extraction reads some long port nets a quarter lighter, so port
setup read on it came out up to 28 ps above sign-off's. Every input hold path
under 12 ps at FF in release 1.1 must come out at least 1 ps above its 1.1
hold in this reading; the 1 ps covers a reference register picked a fraction
of a ps off the mean and the load of the tie wires. The cells already on
such a path, its delay cells first, take RVT where the setup through them
keeps 20 ps and no other path under 12 ps through their input nets loses
hold. No cell is added. ``make spare-ports`` compares this reading of the
port paths with sign-off's, and ``make spare-hold-compare`` holds every
endpoint against 1.1's sign-off hold at FF, TT and SS in both modes.

Hold against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Every endpoint under 10 ps of hold at FF, TT or SS in release 1.1 keeps its
1.1 sign-off hold to 0.01 ps (``make spare-hold-compare``). The tie wires
change the extracted context of clock wires near them: the extraction rules
give a wire's capacitance to ground by its nearest neighbour on its own
layer and by the nearest wire above and below it, so a tie wire beside,
over or under a clock wire adds to that clock net even beyond the coupling
reach above. A capture clock that arrives a few hundredths of a ps later
costs the paths behind it that much hold. In the first release run of the
stage, 12 such endpoints lost 0.010 to 0.025 ps.

Keeping every tie wire off every clock wire within two layers was tried
and not taken: with the clock wires' shadows on Metal2 to Metal4 closing the
rows under them, 58% of the row length was closed to spares and no spare
flop found room within 32 um of its group's centre; with the spares where
they stood, the router ended with 855 violations round the shadows
(``runs/spare_cells.rst``, Hold against release 1.1). The stage mends the
few endpoints that lose hold instead, at two points:

- An endpoint whose data path has no cell between two registers, and whose
  registers cannot take a higher Vt without losing setup, has its capture
  clock net kept clear of the tie wires on every layer by 0.4 um
  (``flow/txd/spare_shadow_nets.txt``, routing blockages on Metal2 and Metal3
  in the scratch DEF).
- The others are listed by sign-off's hold comparison of the layout before
  the last step against 1.1 (``make spare-hold-targets`` writes
  ``flow/txd/spare_hold_targets.tsv``, which names that layout's DEF, and
  the stage stops on another). The last step (``flow/txd/spare_hold.tcl``)
  gives each listed endpoint its loss back and 0.05 ps more in the flow's
  reading by a higher Vt on a cell already on its path: a combinational
  cell, delay cells first, then the launching register, last the capturing
  one. A swap stands where the setup through the cell keeps 20 ps in the
  flow's reading, or does not fall where it was lower, and no other
  endpoint under 12 ps of hold on the nets round the cell loses more than
  0.005 ps. No cell is added, moved or resized and no wire changes.

Margins
~~~~~~~

The margins of release 1.2 stand: setup at least +10 ps at SS in both modes,
hold at least 0 everywhere, the tag loop at least +40 ps, clock-path slew at
most 80 ps, IR drop at most 3%, SLVT at most 28%. The stage fails if its
own timing loses more than 1 ps of setup or of the tag loop against 1.2, or
any hold. The tie wires add load to their neighbours, but no released wire
moves, and ``make spare-insertion`` holds every clock's insertion within
1 ps of release 1.2's. The figures of each run are in
``runs/spare_cells.rst``.

Counters cleared by the snapshot
--------------------------------

Release 1.4 restarts the five event counters with every snapshot
(:doc:`interface`, Snapshots). A register ``clear`` takes ``capture | rst``
at every ``clk`` edge. While it is high, the held copy takes the counters and
each counter takes its own event of that cycle. The acknowledge reaches the
ring's synchronizer through a second register, one edge after it toggles, so
that the ring copies the held values only once they have settled. The
change is made in metal alone on the routed 1.3 layout, wired from its
spares. ``signoff/txd_clear.toml`` holds the ports, pins, outline,
placement, base layers, clock tree and every routing layer that the change
does not use against the 1.3 layout.

The netlist
~~~~~~~~~~~

The synthesized netlist does not gate the counter bits by the reset in gates
of their own. Of the 222 reset pins in the counters' logic, 135 are on gates
such as ``value & !rst`` that feed both the increment and the held copy's
data. Moving those to the clear would give the held copy zero at the very
edge where it must take the counters. So the held copy loses its reset:

- A held bit whose data gate serves it alone keeps that gate, with the
  gate's reset pin tied off (25 bits).
- The others take their counter directly: 70 from a net that already
  carries the counter's value, 65 from the counter's QN. Those 65 held
  registers keep the complement, and their copies in the ring domain take
  the held register's QN in place of its inverter. A core reset still leaves
  zero in the held copy, one edge after the counters clear.
- Every reset pin of the counters' logic then moves to the clear. Three
  branches of the reset tree that serve nothing else move whole, at their
  driver's input; 140 pins move one by one. Moving only loads off the reset
  tree, and adding none to it, keeps the reset's own paths as they were.
- The reset pins of the five clock-gate enables are tied off, so that each
  enable net carries its event alone on its own fast path. The clear opens
  the five gates at their test enable: one spare AO22 forms
  ``scan_en | clear``.
- Bit 0 takes the event while the clear is high: a spare AO22 beside the
  counter forms ``clear & event | count``, with the event taken from the
  gate's enable net.

``flow/txd/clear_change.py`` derives the change from the 1.3 netlist and
placement, takes each spare from the nearest group that has one left, and
checks that every reset pin of the counters' logic hangs on the clear and no
other pin does. It writes the table of the spares used
(``flow/txd/clear_spares.tsv``: function, the pins each takes and gives,
loads and reach) and every connection made with the net it leaves
(``flow/txd/clear_connections.tsv``). ``make clear-tables`` fails when
these differ from the tables written from the 1.3 layout. The 19 spares:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - clear register, and the acknowledge one edge later
     - 2 SDFHx1
   * - clear from the register's QN
     - INVx1
   * - the clear and its complement to 150 pins: a root for each polarity
       and a leaf for each cluster of more than three loads
     - 10 BUFx4
   * - ``scan_en | clear`` at the counters' clock gates
     - AO22x1
   * - bit 0 of each counter
     - 5 AO22x1

Drive
~~~~~

The tree is sized at SS against the kit's limits: 320 ps of transition on
every data pin, and 46 fF of load on an x1 output and 184 fF on a BUFx4.
Loads are gathered from the farthest first into clusters within 20 um, at
most 24 pins each, and each cluster gets the BUFx4 nearest to it; clusters
of three pins or fewer hang on their polarity's root. The clear register's
QN drives the inverter, the root of the complement and its chain
successor's SI; the inverter drives the clear's root. The roots reach the
far enable gates, up to 142 um away, and the leaves stay within 62 um of
their loads. The clear starts at a register on a ``clk`` leaf, so its paths
to the enables and the counter bits take a full cycle from the register's
output. The figures of the routed layout are in ``runs/counter_clear.rst``.

Routing
~~~~~~~

The router loads every wire of the 1.3 layout and routes only the nets that
the change touches (``flow/txd/clear_route.tcl``). Every other net is marked
do-not-touch and gives way only where a changed pin has no other way in.
``flow/txd/clear_moved.py`` lists the nets that moved and fails on a clock
net. A first approach held every other wire as special wiring in a scratch
DEF, as the ties of release 1.3 were routed, with clock wires widened by the
coupling reach: there 180 pins had no way in with Metal2 widened, and with
Metal3 and Metal4 alone widened the router's rule check kept finding
violations where changed pins sit beside held ones, after eight routings.
In the full database the router sees every wire as its own and ends clean.
The changed wires are not kept from clock wires by a clearance. Their
effect on the clock tree is bounded by ``make clear-insertion`` and on hold
by ``make clear-hold-compare``.

Goals
~~~~~

Nothing is added, removed, moved or resized. The two spare flops join the
nearest ``clk`` leaf, and that leaf net is routed anew. ``nets_rerouted``
counts the nets that the change touches and the held nets that give way:
472 and 13 in the released layout (65 of the 472 keep only their driver),
485 against a goal of at most 500. The margins of
release 1.3 stand, and hold at every corner and mode is compared with 1.3's
(``make clear-hold-compare``).
