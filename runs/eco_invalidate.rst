Release 1.1 ECO: invalidation on the routed 1.0 layout
======================================================

Run ``eco11``: ``make eco-layout`` on the routed database of run ``closure_f6_bank_slew_guard`` (final DEF sha256
``21778e8e6a755066...``) with ``eco/rtl.patch``. The ECO stage took 5 minutes on 8 threads, and a second run
from the same inputs wrote the same final DEF (sha256 ``ed6f453cd2a19cd4...``).

Synthesis and the patch
-----------------------

Synthesis of the patched copy gave 82,545 cells against 82,338 for 1.0 (+207, +8 registers). A first
patch tool matched nets by structure. It found 13,131 register inputs changed and wanted 41,264 cells, since
synthesis had restructured logic in units that the RTL patch does not touch (the decoder and the lanes among
them). Matching by function on random patterns instead (``flow/txd/eco_patch.py``, described in
``doc/plan.rst``, Release 1.1 ECO) gave exactly the registers that the RTL patch changes::

  new registers 8
    new u_ring.invalidating$_SDFFE_PP0P_
    new u_ring.invalidate_busy$_SDFFE_PP0P_
    ...
  changed register inputs 66
    changed u_ring.ring_out_data[0]$_SDFF_PP0_ D
    changed u_req.req_ready$_SDFF_PP0_ D
    (and the 64 valid bits of u_tag)
  cells added 154: AND2 16 AND3 36 AND4 6 AND5 3 AO21 4 AO221 3 AO32 2 AO33 1 AOI21 1 DFFHQN 8 INV 20
    NAND2 1 NOR2 5 OA211 29 OA331 1 OR2 1 OR4 9 OR5 8

The same list of registers came from a per-module comparison of the old and new RTL. A first version of
the functional match had taken the valid bits for unchanged, because under random patterns the quiet
condition (a 90-input AND) is never true and the new and old inputs read alike. Nets that depend on an
added register are therefore never matched. The patch tool stops above its limit of 800 cells, seen once
with ``--limit 100`` (``eco_patch: 154 cells exceed the limit of 100``, exit 1).

A first layout run stitched two added flops' scan inputs to one net, because two cells of the patch had
been given one net name. Names now come from one counter.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step (``build/eco/invalidate/reports/summary.txt``)
     - Setup WNS at SS (ps)
     - Hold func / shift (ps)
     - Tag loop (ps)
     - Cells
   * - released layout, read back
     - +17.4
     - +2.1 / +2.1
     - +49.2
     - 89,601
   * - patch placed, before repair
     - -228.6
     - -0.5 / -141.8
     - -228.6
     - 89,755
   * - after repair and incremental routing, with fill
     - +17.4
     - +2.1 / +2.1
     - +49.6
     - 89,808

Against the 1.0 final DEF (``/tmp``-free comparison of the DEF components): 207 logic cells added (154 of
the patch, 5 repair buffers, 27 hold buffers, 21 cells of the repair's sizing of added cells counted once),
273 fill cells removed under them and 262 new fill cells in the gaps; no released cell moved or changed
master. Legalization moved 12 added cells over 12 rows, the farthest 23.6 um
(``u_ring.u_invalidate_request_sync.stage1``), since the tag corner is 72% full. The router ended with
0 violations after 10 iterations, and the antenna check found none. The route gate passes
(``make eco-route-gate``).

The added registers, each stitched ahead of a released register of its unit and clock::

  u_ring.invalidating                       ahead of u_ring.u_enable_sync.stage2[1]   (clk)
  u_ring.invalidate_busy                    ahead of u_ring.access_address[1]         (ring_clk)
  u_ring.invalidate_acknowledge             ahead of u_ring.u_enable_sync.stage2[2]   (clk)
  u_ring.invalidate_request                 ahead of u_ring.ring_out_valid            (ring_clk)
  u_ring.u_invalidate_request_sync.stage2   ahead of u_ring.u_enable_sync.stage2[0]   (clk)
  u_ring.u_invalidate_request_sync.stage1   ahead of u_ring.u_enable_sync.stage2[3]   (clk)
  u_ring.u_invalidate_acknowledge_sync.stage2 ahead of u_ring.access_address[5]       (ring_clk)
  u_ring.u_invalidate_acknowledge_sync.stage1 ahead of u_ring.access_write            (ring_clk)

The first whole sign-off run
----------------------------

``signoff run signoff/txd_eco.toml --record -j 6`` on the layout above (53 minutes)::

  PASS  crossings    9 of 9 items passed, 909 s
  PASS  slack        36 of 36 items passed, 1026 s
  PASS  bench        16 of 16 items passed, 1168 s
  FAIL  frozen       5 of 7 items passed, 369 s
          fail clock_tree: 1 changes: u_ring.invalidating$_SDFFE_PP0P_ (added)
          fail listed: 1 frozen.except names that match no change: FILLER_*
  ERROR equiv        5 of 6 items passed, 1519 s
          error registers: 320 of 21817 registers' next states are undecided:
            g_group[0].g_lane[0].u_lane.texel[0], ... and 315 more
  FAIL  clocks       14 of 16 items passed, 2613 s
          fail slew/func/TT: 65.185 ps (at most 60), u_ring.u_invalidate_request_sync.stage2$_SDFF_PP0_/CLK
  PASS  rtl          7 of 7 items passed, 2712 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL txd-eco (not signed off): 26 passed; failed: equiv, frozen, clocks

Its figures: ``cells_added`` 207, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 (goals met),
setup +21.5 ps at SS and hold +0.6 ps at FF, as for 1.0; power 97.6 mW.

Causes and fixes:

- ``frozen``: the exception ``u_ring.invalidate*`` missed ``u_ring.invalidating``, and fill is not judged,
  so ``FILLER_*`` matched nothing. The exceptions are now ``u_ring.invalidat*`` and
  ``u_ring.u_invalidate*``.
- ``equiv``: the synthesized netlist given to sign-off was the fresh synthesis of the patched RTL, whose lanes
  and decoder synthesis had restructured. The arithmetic cones of 320 lane registers then differ in
  structure from the routed ones, and their proof was undecided. The ECO's synthesized netlist is now the
  released synthesized netlist with the same patch (``build/eco/netlist/txd.v``, written by
  ``flow/txd/eco_patch.py --netlist-out``), the netlist that the ECO layout implements. ``rtl``, which
  proves the final netlist against the patched RTL, passed.
- ``clocks``: the added registers took their clock leaf before legalization, which moved
  ``u_invalidate_request_sync.stage2`` 104 um from the unit's nearest register. Each added register now
  takes, after legalization, the leaf of the nearest released register of its clock in any unit (0.5 to
  4.5 um away).

The fixed layout
----------------

``make eco-layout`` with the three fixes (run ``eco11_fix``) gave the same summary: setup +17.4 ps at SS, hold
+2.1 ps in both modes, tag loop +50.0 ps, 89,808 cells, and again no released cell moved or resized. Each
added register now takes a clock leaf 0.5 to 4.5 um away. Sign-off on it, the checks that had failed and the
timing groups alone (``signoff run signoff/txd_eco.toml --only frozen,equiv,rtl,clocks,slack,electrical,goals
-j 6``)::

  PASS  equiv        6 of 6 items passed, 163 s
  PASS  frozen       7 of 7 items passed, 239 s
  PASS  electrical   13 of 13 items passed, 474 s
  PASS  slack        36 of 36 items passed, 479 s
  PASS  rtl          7 of 7 items passed, 1010 s
  PASS  clocks       16 of 16 items passed, 2001 s
  ERROR goals        2 of 6 items passed, 0 s
          (cells_added 207 and cells_moved 0 pass; the bench and die-area figures come only from checks
          that this run left out)

The fixed layout therefore passes every check that failed in the whole run, but no whole run of it was made.

Own checks on the fixed layout, with sign-off's extraction of that run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tag loop (``make tag-loop`` on the ECO folders)
     - +60.6 ps at SS (1.0: +58.3)
   * - slack compare
     - func SS setup flow 17.4 against sign-off 21.5 ps; FF hold 2.1 against 0.6 ps; shift SS setup 105.5
       against 116.8 ps (1.0: 208.0), the new chain links being the longest shift paths
   * - ``make eco-abstract-check``
     - PASS, 0 faults (the abstract of 1.0 and 1.1 have the same pins and outline)
   * - ``make eco-vt-share``, ``eco-clock-tree``, ``eco-scan-shift``, ``eco-xcheck`` (on the first layout)
     - SLVT 13.79%; clock-pin slew within 80 ps at every corner and mode; 17 chains with 0 wrong bits,
       35 ring flops at their reset values after the ring-reset capture; four-state reset PASS
   * - ``make eco-floorplan-check`` (first layout)
     - every item PASS but ``region_tag_corner`` at 77.6% on the routed DEF (pending row
       ``eco_floorplan_region_tag_corner``)
   * - ``make eco-equiv``
     - at first no answer in four attempts against the patched RTL directly (hints of the patched
       synthesis: INCONCLUSIVE at the 1800 s budget; hints of the 1.0 synthesis: INCONCLUSIVE, "no relation
       between the registers was found"; the resets named, and registers chosen after reset: both
       INCONCLUSIVE at 1500 s); now PASS in two steps, below

The release run
---------------

Run ``eco11_release``: the 1.0 layout and then the ECO rebuilt from a clean build folder, the 1.0 final DEF
again with sha256 ``21778e8e6a755066...`` and the ECO's with ``d0a34489cc1ece77...``, the layout of
``eco11_fix`` (the patched netlist now declares its added wires before their first use, which left the
layout unchanged). ``signoff run signoff/txd_eco.toml --release -j 4`` on commit ``feac84c`` gave SIGNOFF
PASS, 30 checks passed, in 100 minutes on a machine loaded by other runs, with mutants at 90% (control 85%).

The patched bench then gained two sections for the mutants that survived it (Surviving mutants, below), so
the release run was made again. Run ``eco11_release_clean``: a new checkout of commit ``4ad3348`` with an
empty build folder, where ``make finish`` and ``make eco-layout`` rebuilt both layouts with the same DEFs as
above, and ``make eco-views`` wrote the views. ``signoff run signoff/txd_eco.toml --release -j 4`` (51
minutes)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 274 s
          note: clock_tree: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed, 361 s
  PASS  slack        36 of 36 items passed, 814 s
  PASS  bench        16 of 16 items passed, 1826 s
  PASS  clocks       16 of 16 items passed, 2237 s
  PASS  drc          3 of 3 items passed, 2604 s
  PASS  mutants      2 of 2 items passed, 2943 s
  PASS  rtl          7 of 7 items passed, 3052 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: ``cells_added`` 207, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 675; setup +21.5 ps at SS and hold +0.6 ps at FF; power 97.6 mW; IR drop 1.68%; 0 router
and 0 DRC violations; 82,476 synthesized cells and 21,817 registers; bench 16, 1.0 and 5; lines 99.7%,
branches 99.4%, mutants 90% (control 90%). The ``record`` check compared them with the ``txd-eco`` rows of
``runs/signoff.csv`` (within 2%). The ``rtl`` check notes that 831 of 66,171 compare points rest on random
cycles, not a proof; the equivalence below covers them.

Equivalence in two steps
------------------------

The direct proof of the final netlist against the patched RTL had no answer (above). ``make eco-equiv`` now
splits it at the synthesized netlist of the patched RTL (``build/eco/synth/txd.v``), on the layout of the
release run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - final netlist against the patched RTL's synthesis, registers paired by name
     - EQUIVALENT (exit 0) in 1 minute, "mode strict, register by register", with ``scan_en`` and
       ``scan_mode`` at 0, 76,731 fill, decap and tap cells ignored, the 16 banks compared at their pins
   * - the patched RTL's synthesis against the patched RTL
     - EQUIVALENT (exit 0) in about 1 minute, registers free, with the synthesis stages as hints
   * - the first step on a copy of the final netlist where the added cell ``eco11_c95`` is an OR3 instead
       of an AND3
     - NOT-EQUIVALENT (exit 1), which the target requires

Also run by hand, not by make: the patched RTL's synthesis against the ECO's synthesized netlist
(``build/eco/netlist/txd.v``, the 1.0 synthesis with the patch), registers paired: EQUIVALENT (exit 0). The
pending row ``eco_equiv`` is closed. The 1.0 side, ``make equiv`` (the 1.0 finished netlist against the 1.0
RTL), passed again on the rebuilt 1.0 layout.

Own checks on the release layout
--------------------------------

Every own check of ``make eco-signoff`` on the layout of run ``eco11_release_clean``, in the same build
folder, against the folder of its ``--release`` run for the two that read sign-off's extraction and timing.
They were run as separate make calls beside the other release's runs, not as one ``make eco-signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-tag-loop``
     - PASS, +60.6 ps at SS on sign-off's extraction (1.0: +58.3)
   * - ``make eco-slack-compare``
     - func SS setup flow 17.4 against sign-off 21.5 ps (at most 7.9 ps apart at the worst endpoints); FF
       hold 2.1 against 0.6 ps; shift SS setup 105.5 against 116.8 ps
   * - ``make eco-view-compare``
     - PASS, 0 faults over 11,124 figures (0.1 ps plus 0.5% of the arc allowed); worst +1.16 ps at SS
       (``scan_out[14]``), +0.61 at TT, +0.64 at FF, in both modes; every port but ``scan_en`` has an arc
       in the func models, every port in the shift models
   * - ``make eco-abstract-check``
     - PASS, 0 faults
   * - ``make eco-vt-share``
     - SLVT 13.79% against 28%
   * - ``make eco-clock-tree``
     - PASS: clk 21,637 sinks, worst clock-pin slew 71.5 ps at SS (limit 80); ring_clk 196 sinks, 24.0 ps
   * - ``make eco-scan-shift``
     - PASS: 17 chains (16 of 1,351 to 1,355 flops on clk, one of 196 on ring_clk), 0 wrong bits; the
       capture with ``ring_rst_n`` low set the 35 ring flops that have a reset, the 8 added among them that
       the target lists, and every core chain kept its data
   * - ``make eco-xcheck``
     - PASS, no unknown on the outputs after reset
   * - ``make eco-floorplan-check``
     - PASS on every item: the placed design of 1.1 (below) for the placement targets, with the tag corner
       at 73.2% of 4,059 um2 (75%), and the routed DEF for the chains and the routing layers
   * - ``make eco-equiv``
     - PASS in two steps with the planted fault found (above)

The floorplan targets
---------------------

The floorplan targets (utilization, regions, keep-outs, pins) are those of the placed design. The ECO has no
placed stage of its own, and the first form of ``make eco-floorplan-check`` read them on the routed DEF, where
the clock tree and the hold buffers of 1.0 already count into the regions. The tag corner then read 77.6%
against 75%, with the routed 1.0 layout at 77.3% and its placed DEF at 72.9%. It was held in
``signoff/pending`` as ``eco_floorplan_region_tag_corner``.

The ECO moves, removes and resizes no released cell, so the placed design of 1.1 is the placed DEF of 1.0 with
the cells that the ECO adds, each at the place that the ECO gives it. ``scripts/check_floorplan.tcl`` now
builds that design when it is given the ECO's routed DEF and the released routed DEF: every standard cell of
the first that the second lacks (207, as sign-off's ``cells_added``) is added to the placed 1.0 DEF. The
eight added flops are stitched into the chains only in the routed DEF, so the chains and the routing layers
are judged there, in a second run of the script; each item is judged in exactly one of the two runs, and an
item that neither run prints fails. Results on the layout of ``eco11_release``:

.. list-table::
   :header-rows: 1

   * - Item
     - Routed DEF (first form)
     - Placed design of 1.1
   * - ``utilization`` (limit 68%)
     - 67.7%
     - 66.3%
   * - ``region_tag_corner`` (limit 75%)
     - 77.6%, 44 unit cells outside
     - 73.2%, 2 outside
   * - ``region_west_lanes`` (limit 75%)
     - 74.1%
     - 72.2%
   * - ``region_south_lanes`` (limit 75%)
     - 73.1%
     - 72.3%
   * - ``scan``
     - 17 chains, 21,817 flops
     - judged on the routed DEF
   * - ``layers``
     - signals M2 to M7, clocks M4 to M7
     - judged on the routed DEF

The pending row is closed. The new steps were seen to fail on bad input: the ECO's DEF given as its own base
(no added cell, FAIL), a log cut before the script's last line (the gate fails on the missing END line), and a
run asked for an item that the script does not have (FAIL).

Continuous integration
----------------------

``.ci/run`` on a new clone of commit ``4ad3348`` with an empty home folder passed in 26 minutes: the model
self-test, both benches with mutants and coverage, the flow at full size through detailed routing with its
early sign-off, floorplan and route gates, the equivalence of the finished 1.0 netlist with the RTL, and the
ECO stage with its route gate. Its final DEFs were those above (``21778e8e6a755066...`` and
``d0a34489cc1ece77...``).

Surviving mutants
-----------------

The first ``--release`` run (``eco11_release``) left six of sign-off's drawn mutants alive (27 of 30 and 17 of 20 caught, above
the bars), all in logic that the ECO does not change. Each was worked through to the ports, and the patched
bench gained two sections (``eco/tb.patch``):

- ``+test=banks``, REPLAY AGAINST EMPTY HITS. Two keys of one block miss, the first with nothing competing and
  the second under 150 full-rate hits with empty masks, which take every read slot and leave the banks to the
  fill. A replay that has waited 8 slots is forced ahead of hits, so the second answer may come at most 8
  cycles later than the first, counted from the block's transfer. Ten variants move the L1 latency so that
  the wait meets every phase of the forced-slot spacing. This catches ``u_store.u_arbiter.spacing[2]``
  inverted, which opens a forced slot 3 cycles after a force instead of 7 and delays the replay by up to 4
  more slots.
- ``+test=reset_core``, CORE RESET DURING FILL BEATS. A core reset of the minimum length falls 0 to 55 cycles
  after the block of an 8x8 miss is taken, so that it meets each fill beat in each stage of the lanes; the
  same key must then miss again, be fetched a second time and match the model, both in the first cycle of
  ``req_ready`` and later. It was seen to fail on a copy of the RTL with one fill stage left out of the reset
  ("fetched 1 times, expected 2"), which the earlier sections passed.

With both, run ``eco11_bench_sections`` (``signoff run signoff/txd_eco.toml --only lock,design,bench,mutants,coverage``) caught 27 of 30 and
18 of 20, with lines at 99.7% and branches at 99.4%, and the 12 runs took 7.1 s of simulation together. Run
``eco11_release_clean`` drew the same mutants and left the same five alive. The
survivors that remain change nothing at the ports. Sign-off's prover did not decide them within its time, so
they stay survivors, and the reasons below are worked cases, not proofs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``u_fe.u_header.second_color_bits[7]`` stuck at 0
     - The register holds 128 less the configuration bits (17 to 39) and the weight bits (0 to 511), so
       between -422 and 111. Bit 7 is 0 from 0 to 111, and clearing it leaves a negative value negative. The
       register is only compared with positive sequence lengths.
   * - two terms of ``u_store.u_arbiter.u_s2.need`` stuck at 1
     - ``need`` drives only the banks' read enables. The mutants read a bank that no served slot uses, and the
       crossbar never selects that read.
   * - one term of ``u_store.u_arbiter.bank_enable`` stuck at 1
     - One bank is read in every cycle that it is not written, with writes unchanged. Its read register still
       holds each real pass's data in the one cycle in which the crossbar reads it.
   * - a reset write of ``g_group[0].u_buffer.track_valid`` to the wrong stage
     - A core reset then leaves the first stage of the lane pipeline's beat record valid. The record's other
       fields have no reset and load during the reset, so that beat leaves as beat 0 of the current entry,
       never a last beat, 3 to 5 cycles after the reset, into an entry that the reset has made invalid and
       that a later fill writes again. The new reset section runs this case and passes on the mutant.
   * - a bank's ``read_sampled`` reset constant
     - The read register loads during a core reset, and the crossbar reads it only in the cycle after a read
       pass loads it. In the runs with the sections above, sign-off set it aside as a read that no output
       uses.

The 1.0 bench is locked as released, so these sections run only on the patched copy.

