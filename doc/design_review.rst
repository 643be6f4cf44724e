Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Every fault below was shown with a failing case and fixed in the
specification before the RTL was written. The last column names the test or
run that covers it. Bench tests are runs of ``tb/txd_tb.sv`` selected by
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Twelve requests merged on one block become ready at one fill-done. If
       every replay that has waited 8 slots takes the next slot, they take 12
       slots in a row and a hit waits 18 cycles.
     - high
     - One arbitration order for hits, fill beats and replays. The slot after
       a forced grant goes to a waiting hit. Base latency cut to 5 so that
       one lost slot and one backlog cycle fit in 7.
     - ``+test=merge`` (12 merged requests into a full-rate hit stream while
       a fill runs), latency assertion on every known conflict-free hit
   * - 2
     - Back-to-back 8x8 misses fill at 0.89 texel per lane per cycle,
       because the replay of block k reads all 16 banks and collides with
       beat 0 of block k + 1.
     - high
     - A replay pass reads only the banks that the fill beat leaves free and
       finishes over several passes.
     - ``+test=workload``, ``FIGURE fill_texels_per_lane_cycle``
   * - 3
     - A lane with extra fill stages lands its beat one edge late, on the
       edge of the next slot's read, so a single-port bank loses a read or a
       write. A hit let through at fill-done can read before the late write.
     - high
     - Every lane has the same fill depth. The arbiter pairs a beat with the
       read pass that lands on the same edge. Fill-done is raised when the
       last beat is sampled.
     - ``+test=banks`` (hits to every bank around the last beat), RTL
       assertion that no bank sees a read and a write on one edge
   * - 4
     - Lane counts other than 4 and 8 leave the last beat of each 8x8 block
       part idle (0.89 at 9 and 12 lanes, 0.91 at 7 and 10).
     - medium
     - ``LANES`` is 4 or 8.
     - trial synthesis record in ``runs/``, ``+test=workload`` at the chosen
       count
   * - 5
     - Eight lanes do not fit the west arm at the target density (about 71%
       before the front end), the tag unit's spot lay in the bank row, and
       the south arm was a third full.
     - high
     - Lanes 4 to 7 move below their bank pairs with a second copy of the
       decoded block. The tag unit sits in the west arm's south-east corner.
       Each region is held to 70% by the trial counts.
     - floorplan script measuring each region, congestion map of the first
       placed layout
   * - 6
     - After a core reset alone, a stale L1 response for entry 0 is accepted
       for a new miss that reallocated entry 0, so the new key returns the
       old block's texels.
     - high
     - The L1 is on the core reset and drops outstanding fetches. The front
       end drops and counts a response for an entry with no fetch
       outstanding. An L1 that breaks the rule is an integration risk.
     - ``+test=reset_core`` with the L1 model presenting a stale response
   * - 7
     - A hit behind a merge that stalls on a full miss queue waits for a
       whole fill, about 30 cycles with a 10-cycle L1.
     - medium
     - ``req_ready`` is low unless the miss queue has room for every
       request in the skid buffer, plus one.
     - ``+test=merge`` (a miss and eleven merges followed by hits)
   * - 8
     - A clock tree built to 60 ps at TT reads about 90 ps at SS and fails
       a clock-path slew limit checked at every corner.
     - medium
     - The SDC limits clock-path slew to 80 ps, and the tree is built to it
       at SS.
     - ``scripts/clock_tree.tcl`` in ``make signoff``: worst clock-path slew
       71.4 ps at SS, every corner and mode passing, on the layout of run
       ``closure_f6_bank_slew_guard`` (89.5 ps at the 16 bank clock buffers
       before the bank branches were rebuilt, ``runs/hold_and_added_cells.rst``)
   * - 9
     - The protocol model at 2 sets of 2 ways and 2 keys never evicts, so a
       victim choice that ignores readers passes it.
     - medium
     - One set of 2 ways, 3 keys and 2 miss-queue entries.
     - ``make model``, with the no-victim case shown reachable
   * - 10
     - A counter snapshot handshake that detects edges is left one
       acknowledge out of step by a reset of either domain alone.
     - medium
     - Both sides compare request and acknowledge levels.
     - ``+test=reset_ring`` and ``+test=reset_core``, each reset in each
       cycle of a snapshot transfer
   * - 11
     - The ring chain cannot be balanced within 5% of the core chains.
     - low
     - The balance rule covers the 16 ``clk`` chains only.
     - ``scripts/check_floorplan.tcl``: 16 chains of 1,351 to 1,352 flops
       and one ring chain, ``scripts/scan_shift.py`` through all 17
   * - 12
     - Banks placed R0 then MY, west to east, face both pins of a pair
       outward.
     - low
     - The west bank is MY and the east bank R0.
     - floorplan and scan check script (macro orientation)
   * - 13
     - The tag loop leaves about 700 ps of logic with scan flops, not 740,
       and the bank inputs need about 40 ps of hold padding at FF.
     - low
     - Figures corrected in the plan.
     - tag loop slack reported at every stage and by ``make tag-loop`` from
       the signed-off layout; the banks are clocked ahead of their registers
       and their inputs meet hold in the whole sign-off run of run
       ``closure_f6_bank_slew_guard`` (func hold +0.6 ps at FF over the block)
   * - 14
     - A hit masked to slot 0 in bank 0 and a replay with slot 0 in bank 1
       are granted in one slot. Both need output slot 0 of the single
       crossbar, so one texel is lost or returned under the wrong ID.
     - high
     - A replay pass is granted only in a slot with no hit pass. The forcing
       rule keeps replays moving.
     - ``+test=banks`` (hit and replay on one output slot)
   * - 15
     - Four misses fill every way of set 0 with pending blocks, a fifth
       finds no victim and waits in S1, and the next request, a hit in set
       1, waits for an L1 round trip.
     - high
     - The no-victim request moves into the miss-queue entry reserved for it,
       unallocated, and its lookup is repeated when its set has a free way.
       S1 goes on with later hits.
     - ``+test=novictim``, latency assertion
   * - 16
     - A half-read replay sits in the output queue while full-rate hits
       queue behind it, so the first hit leaves about 6 cycles late.
     - high
     - A multi-pass replay or hit is assembled in its own register and takes
       a queue entry only with its last pass.
     - ``+test=banks`` (16-bank replay beside fill beats, then full-rate
       hits), latency assertion
   * - 17
     - Three merged 16-bank replays forced in alternate slots delay a hit by
       three slots, a latency of 8.
     - high
     - One spacing counter for all forced events (fill beats, replays and
       repeated lookups), the next allowed only 8 cycles after the last.
     - ``+test=merge`` (three merged 16-bank requests released into a
       full-rate hit stream), latency assertion

Release 1.1: invalidation
-------------------------

The invalidation of release 1.1 (:doc:`interface`, Invalidation) went through
the same review, with the requirements and the changed specification alone.
The faults below were shown by worked cases and fixed in the specification.
The ECO bench is the patched bench of ``eco/tb.patch`` on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 18
     - Entry 13 holds key K. An invalidation with nothing in flight clears at
       C = S + 2, a cycle with no lookup or store event. If the valid bits
       sit behind a clock gate enabled by those events, the gated input is
       never clocked, INVALIDATE reads 1, and a request to K at C + 2 hits
       the old block.
     - high
     - The plan states that the valid bits are plain registers with a
       synchronous reset, and the clear gates their input.
     - ECO bench ``+test=random`` (a rewrite and invalidation in each round of
       mid-traffic, judged by memory versions) and ``+test=protocol`` (a block
       cached before the write is fetched again), ECO run ``eco11``
   * - 19
     - The gate on each valid bit's input and the quiet AND tree sit on the
       tag loop, and the gate on ``req_ready``'s input on its port path. The
       plan gives no slack for either after the change.
     - medium
     - No logic change. The ECO reports the tag loop and the worst setup
       slack of the patched layout.
     - ECO run ``eco11`` (tag loop and setup at every step), sign-off
       ``slack`` of the ECO layout
   * - 20
     - The core leaves reset while the ring still requests. Up to three
       requests are accepted before S + 2 and miss in the empty store, so the
       clear waits for their fills, where the cases table said "clears it at
       once".
     - low
     - The row now says that requests accepted before S + 2 are answered
       first.
     - ECO bench ``+test=reset_core`` (a core reset 0 to 23 cycles after the
       write, with and without a held fill, and during the write)
   * - 21
     - A write's data byte comes one edge before a ring reset. Busy clears
       before the request rises, INVALIDATE reads 1, and a request accepted
       after that read belongs to no invalidation, against the sentence that
       every such request is a later one.
     - low
     - The sentence is restricted to a read that follows the write with no
       ring reset between them.
     - ECO bench ``+test=reset_ring`` (a ring reset 0 to 9 ring cycles after
       the write; the next read must be 1)
   * - 22
     - The ring's synchronized acknowledge still shows the old high level one
       or two edges after busy fell. A write then sets busy, and a rule that
       drops busy on a high acknowledge ends it at once with no clear.
     - high
     - Request and busy fall together only when the request is high and the
       synchronized acknowledge is high, and the request rises only when both
       are low (plan, Invalidation).
     - ECO bench ``+test=protocol`` (a write right after the register reads
       1), protocol model variant ``messages_raise_on_stale``
   * - 23
     - A set-dominant ``invalidating`` is still set at C and clears twice, so
       the first later request waits until C + 3. An edge-triggered
       acknowledge stays high after a ring reset between S and C, and every
       later write waits for ever.
     - medium
     - Both are given as equations in the plan:
       ``invalidating_next = !clear & (invalidating | (request & !acknowledge))``,
       ``acknowledge_next = request & (acknowledge | clear)``.
     - ECO bench ``+test=reset_ring``, protocol model ``messages_resets``
   * - 24
     - The value of INVALIDATE's bits 7 to 1, and a write whose data byte
       comes at the edge where busy falls, are not stated, so two
       implementations differ at the ring.
     - low
     - Bits 7 to 1 read zero, and a write and a read at one edge both see the
       value before it.
     - ECO bench ``+test=ring`` (every read of INVALIDATE is 0x00 or 0x01)
       and ``+test=protocol`` (a second write while it reads 0 is ignored)
   * - 25
     - The eight added flops are not placed on any chain. Appended at a
       chain's end, a synchronizer's first stage can end the chain.
     - medium
     - Each added flop joins the chain of its clock right ahead of the
       nearest released register of its unit (plan, Invalidation).
     - ``make eco-scan-shift`` on the ECO layout

Release 1.4: counters cleared by the snapshot
---------------------------------------------

The change of release 1.4 (:doc:`interface`, Snapshots) was reviewed in one
round, with the requirements and the change plan alone, for faults in
operation, at resets and mode changes, and against the timing and spare
budgets. The faults below were shown by worked cases and fixed in the plan.
The release 1.4 bench is the ECO bench
patched further by ``eco/clear_tb.patch``, on the RTL patched by
``eco/clear_rtl.patch``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 26
     - Bit 0 of each counter kept its reset gate on the core reset alone, so
       an idle counter that is even at a capture takes 1. The drop counter
       at 0 with no drops reads 0, 1, 0, 1 in successive snapshots.
     - high
     - Bit 0 takes the clear like the other 31 bits, with the event term
       beside it.
     - Release 1.4 bench ``+test=snapshot`` (disabled counters under
       traffic, and idle counters after odd and even counts, read 0 in
       every snapshot), sign-off ``gatesim`` of the release 1.4 netlists
   * - 27
     - A clear tree hung off ``capture | rst`` lengthens the core reset path
       (+143 ps at SS on the held copy's gate enable in 1.0) by a root and a
       leaf BUFx4 and the enable gate, about 210 to 230 ps at SS, so the
       counters' gate enables miss setup, and a metal-only change can resize
       nothing.
     - high
     - The clear is registered in a spare flop on the nearest ``clk`` leaf
       and stitched into a chain. The held copy's gate and the counters take
       it one edge later.
     - Sign-off setup at SS in func and shift with the clear flop's paths
       reported, scan-shift check with the clear flop on its chain
   * - 28
     - A ring reset alone after an odd number of snapshots drops the request
       level. The core takes a snapshot that the ring never copies and the
       counters restart, so the counts since the last snapshot are lost,
       against "the counters keep their values".
     - medium
     - No change of metal can tell this from a real request. The
       specification states the loss (:doc:`interface`, Resets), and
       snapshots add up only between ring resets.
     - Release 1.4 bench ``+test=reset_ring`` (a ring reset in each ring
       cycle of a snapshot transfer after an even and an odd number of
       snapshots, expecting the hit and the miss or zero, and in
       mid-traffic)
   * - 29
     - With an unregistered clear, bit 0 can take an event in the cycle
       before the first internal reset edge, where the enables clear, so the
       RTL's "a core reset clears the counters" differs from the netlist and
       equivalence fails.
     - medium
     - With the registered clear the counters clear one edge later, when the
       enables are already zero. The RTL is written with that register, and
       the specification gives the edges.
     - Sign-off ``equiv`` and ``rtl``, release 1.4 bench ``+test=reset_core``
       (a core reset alone in mid-traffic with the counters enabled, the
       snapshots after it adding up to the events since the reset)
   * - 30
     - The held copy takes the counters one ``clk`` edge after the
       acknowledge toggles, and the ring copies it about two ``ring_clk``
       cycles (8 ns) after that toggle. With ``clk`` at 10 ns the ring copies
       the held copy before it settles: the snapshot repeats the one before
       and its events are lost.
     - high
     - The ring's synchronizer takes the acknowledge through one more
       ``clk`` register, a second spare flop, so the ring sees the toggle
       after the held copy has settled at any ``clk`` period.
     - Release 1.4 bench ``+test=reset_core +period_ns=10`` (failed before
       the fix), sign-off ``crossings``
   * - 31
     - The synthesized netlist shares the reset gating of the counter bits
       between the held copy's data and the increment (135 gates such as
       ``value & !rst``), so the clear cannot replace the reset at the
       counters' gating while the held copy keeps it: at the clear edge the
       held copy would take zero.
     - high
     - The held copy has no reset of its own. A held bit whose data gate
       serves it alone keeps that gate with its reset pin tied off (25
       bits); the others are wired from their counter directly, from a net
       that carries the counter's value (70 bits) or from the counter's QN
       (65 bits), where the held register keeps the complement and its copy
       in the ring domain takes the held register's QN. A core reset still
       leaves zero in the held copy (:doc:`interface`, Resets).
     - Equivalence of the final netlist with the patched RTL, release 1.4
       bench ``+test=snapshot`` and ``+test=reset_core``, sign-off
       ``gatesim``
