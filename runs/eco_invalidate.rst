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
     - no answer in four attempts (pending row ``eco_equiv``): hints of the patched synthesis (INCONCLUSIVE
       at the 1800 s budget), hints of the 1.0 synthesis (INCONCLUSIVE, "no relation between the registers
       was found"), the resets named, and registers chosen after reset (both INCONCLUSIVE at 1500 s)

Not run on the fixed layout: a whole sign-off run and the ``--release`` run, ``make eco-view-compare``, and
the own checks marked "first layout" above (the fix changed only the clock pins of the 8 added registers).
