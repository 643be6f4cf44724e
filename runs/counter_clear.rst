Release 1.4: counters cleared by the snapshot
=============================================

Release 1.4 restarts the event counters with every snapshot, as a metal-only change of the routed 1.3 layout
wired from its spares (``doc/plan.rst``, Counters cleared by the snapshot). ``make clear-layout`` builds it into
``build/clear/`` from the 1.3 database (final DEF ``f97bbdb4a77aa53e...``), and ``signoff/txd_clear.toml`` signs it
off. Every run named here is a row of ``runs/runs.csv``.

Function and bench
------------------

The patch ``eco/clear_rtl.patch`` adds the register ``clear`` (``capture | rst``, one ``clk`` edge later), clears
the counters and loads the held copy with it, and drops the held copy's reset. The patched bench
(``eco/clear_tb.patch``) adds ``+test=snapshot`` and new cases in ``reset_core``, ``reset_ring``, ``ring`` and
``protocol``, checked at the ports against the bench's own count of events (``doc/design_review.rst``, rows 26 to
31).

- The first patch failed ``+test=reset_core +period_ns=10``: with ``clk`` at 10 ns the ring copied the held
  values about 8 ns after the acknowledge toggled, before the held copy settled one ``clk`` edge later, and the
  snapshot repeated the one before (MISS summed to 20 against 13 fetches). The acknowledge now reaches the ring's
  synchronizer through a second register, and all 12 runs pass (``make clear-bench``, 213 s).
- ``make clear-bench-mutants``: mutants 27 of 30 (90%, bar 85%) and 18 of 20 in control logic (90%, bar 70%),
  lines 99.65% and branches 99.17% (bar 90%). The three survivors are in the store and the front end and are
  among those of release 1.1 (``runs/eco_invalidate.rst``); none is in ``txd_ring``.
- The new checks were seen to fail on the 1.3 RTL: ``+test=snapshot`` stops with "counter 04 reads 2 in a
  snapshot of idle counters after ENABLE 0f, expected 0".

The netlist change
------------------

The synthesized 1.3 netlist shares the counters' reset gating with the held copy's data (135 gates such as
``value & !rst``), so the held copy is rewired from the counters and the counters' reset pins move to the clear.
``flow/txd/clear_change.py`` writes the change. Before the layouts of ``clear_dev5`` to ``clear_dev7`` a
simulation of the changed cone with 256 random patterns on every input (a probe outside the flow, not committed)
matched the RTL's next state of all 160 counter bits, their enables and the held copy; ``make clear-equiv`` is the
check that stands. The layouts on the way (all on the 1.3 database, thread count pinned at 8):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's setup at SS (ps)
     - Finding
   * - ``clear_dev1``, ``clear_dev2``
     - changed nets routed among held wires as special wiring
     - \-
     - 180 pins walled in by widened clock wires; with Metal3 and Metal4 alone widened, eight routings left 6 to
       37 violations beside held pins; stopped
   * - ``clear_dev3``
     - routed in the full database; AO22 ``event | clear`` ahead of each clock gate
     - -50.1
     - the AO22 sat on the events' paths; reset branches moved whole after their other loads had gone to a
       nearby reset net cost u_fe's reset path 15 ps
   * - ``clear_dev4``
     - bit 0's terms beside the far event logic
     - -110.1
     - 100 to 270 um of wire back to bit 0
   * - ``clear_dev5``
     - gates opened at their test enable, bit 0's AO22 beside the counter
     - +0.3
     - sign-off's ``--only slack,electrical`` (folder ``clear-slack1``): +6.2 ps at SS, hold +0.58 ps at FF; the
       carry chains lose up to 16 ps to the held bits' new loads
   * - ``clear_dev6``
     - held bits with a gate of their own keep it, reset pin tied
     - +2.5
     - final DEF ``87a6d3ddfcd1bfe6...`` on two builds; five ties past the plan's fanout of 12
   * - ``clear_dev7``
     - ties taken last, within the fanout
     - +3.2
     - final DEF ``aa0a7c77fdeaa661...`` on two builds, the released layout

In ``clear_dev5`` the loss on ``u_ring.g_counter[3].value[30]`` sits at the counter's bit 2: its inverter
``u_ring._1623_`` took the held bit's data pin as a third load and slowed from 24.4 to 32.5 ps, and the carry
chain behind it lost the rest (16.7 to 0.3 ps in the flow's reading, the 1.3 and 1.4 layouts read in one
session each).

Routing
-------

In ``clear_dev7`` the router routed the 407 changed nets that keep a pin besides their driver, in the full 1.3
database with every other net do-not-touch. Thirteen held nets gave way by a segment or a via, none of them a
clock net, and the rule check round the changed nets found nothing::

  clear route: 407 nets to route, 93217 held
  clear moved: 13 held nets moved to make way, 0 of them clock nets
  clear drc: 0 violations in 1 boxes, 0 of them on changed nets
  clear wns_ss=3.2 tns=0.0 hold_func=2.1 hold_shift=2.1 tag_loop=44.9 cells=90636 area_um2=21070.9

``make clear-mask-check`` found Metal2 to Metal7 and V1 to V6 changed and no other layer; the swapped-Vt copy of
the 1.3 GDS failed it on ``98/0 LVT`` alone.

The release run
---------------

``signoff run signoff/txd_clear.toml --release -j 4`` (run ``clear14_release``) ran on a clone whose build folder
began empty at ``1dbed2f`` for release 1.3, rebuilt 1.3 after this release's comment-only changes to its files
(final DEF ``f97bbdb4a77aa53e...`` again), and built 1.4 at commit ``8b4ecdc`` (final DEF ``aa0a7c77...``, the
same as the main build's). Before it, a run on ``56f1906`` was stopped: ``[frozen]`` named ``layers`` under
``keep``, and ``crossings`` found the acknowledge's new spare flop unlisted; a probe of ``frozen`` then showed that
``except`` may name only what a kept item fails on (the two flops).

Its checks, as the run printed them::

  PASS  frozen       13 of 13 items passed
  PASS  crossings    9 of 9 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  bench        16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  equiv        4 of 6 items passed, 5806 s
          fail registers: 400 of 21726 registers' next states differ from the synthesised netlist: u_ring.copy[0][0], ...
          note: 93 registers of the final netlist have no partner: spare_g78_flop, spare_g79_flop, u_ring.copy_valid, ...

lock, placement, size, grid, structure, design, lvs, macros, parasitics, corners, coverage, exceptions,
constrained, clocks and sdc passed as well; antenna and rebuilt had nothing to judge.

  PASS  rtl          7 of 7 items passed, 6404 s
          note: not a full proof: 865 of 73310 compare points rest on 20000 random cycles
  PASS  goals        11 of 11 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for txd-clear: run once with --record, and commit it
  SIGNOFF FAIL txd-clear (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults

Goals and figures: cells added, removed, resized and moved 0; ``nets_rerouted`` 485 (at most 500); power at TT
97.145 mW (at most 97.20), leakage 2.2284 mW (at most 2.235); setup at SS +8.9 ps in func and +48.6 ps in shift;
hold at FF +0.62 ps, at TT +6.0 ps, at SS +12.8 ps; IR drop 1.67%; DRC 0 in sign-off's windows; router
violations 0; wire length 874,784 um. The ``--record`` run had not been made, so ``record`` failed.

Run ``clear14_record`` (``signoff run signoff/txd_clear.toml --record --only`` with the checks that give the main
figures, on a clean build of ``18b2e2c`` with the same final DEF) wrote the 16 txd-clear rows into
``runs/signoff.csv``: setup +8.9 ps, hold +0.62 ps, power 97.145 mW, wire length 874,784 um, 82,195 synthesized
cells, as in ``clear14_release``. Its goals check erred on the five figures that only ``frozen`` measures, which
that run left out. The row ``txd-clear:record`` is closed.

Sign-off's ``equiv`` pairs registers by name. The two spare flops stand for ``u_ring.clear`` and
``u_ring.acknowledge_held``, and bit 0 of each counter and the held bits carry another synthesis suffix or hold the
complement, so 93 registers on each side find no partner and the registers that they feed read as different. The
row ``txd-clear:equiv`` lists it as a fault of the command; ``make clear-equiv`` stands in (below).

Run ``clear14_equiv_retry`` tried it again with sign-off 1.6d (``--only equiv``, 2,242 s) on a clean build of
commit ``18b2e2c``, whose stages wrote the same final DEF ``aa0a7c77...``. It pairs more registers than before but
still fails: 33 registers of the final netlist have no partner (``u_ring.copy_valid`` and held bits that hold the
complement), 40 are unmatched, the next states of 119 ring copy bits read as different, 156 lane registers stay
undecided, and the clock of ``u_ring.acknowledge`` reads as different, although that register is on ``clk``
through ten buffers alone in the final netlist.


Own checks
----------

On the release clone's build, whose layout (``aa0a7c77fdeaa661...``) equals the main build's, with the release
run's folder; ``clear-equiv`` also on the main build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clear-tables``
     - the committed tables equal the ones written from the 1.3 layout
   * - ``clear-check``
     - PASS: 19 spares used, the unused ones on their ties (fanout at most 12), reach 17.30 um; fails on a copy
       with an unused spare's input left open
   * - ``clear-mask-check``, ``clear-mask-fault``
     - PASS; the fault is found
   * - ``clear-equiv``
     - the patched RTL's synthesis EQUIVALENT to the patched RTL; the planted fault found (exit 1); the 1.3
       netlist differs at ``u_ring.held[4][5]`` (exit 2, undecided on the rest). The final netlist of
       ``clear_dev6`` was EQUIVALENT to the synthesis, register by register, in under four minutes; that of the
       released layout left 24 to 28 lane points undecided within 1,200 s and 3,600 s on the loaded machine
       (``g_group[0].g_lane[1].u_lane.stage2_weight``), and 24 within 3,600 s on an idle machine (run
       ``clear14_equiv_idle``, a clean build of ``18b2e2c``), so the check FAILS on the released layout.
   * - ``clear-scan-shift``
     - PASS: 17 chains, 0 wrong bits; both used flops on ``clk`` chains, 90 unused off them; ``clk`` chains
       1,351 to 1,357 flops
   * - ``clear-route-gate``, ``clear-xcheck``, ``clear-abstract-check``
     - PASS
   * - ``clear-view-compare``
     - PASS, 0 faults at SS, TT and FF in both modes
   * - ``clear-insertion``
     - PASS: every clock's insertion within 0.1 ps of 1.3's at every corner and mode; clock-path slew 71.5 ps
       at SS (limit 80)
   * - ``clear-ports``, ``clear-slack-compare``
     - PASS: port paths in the flow's and sign-off's readings equal; flow against sign-off at SS 3.2 and 8.9
       ps in func
   * - ``clear-tag-loop``
     - PASS: +49.4 ps at SS (at least 40)
   * - ``clear-leakage``
     - PASS: standard cells at SS 1,300.57 uW (1.3: 1,297.17, limit 1,309), at TT 165.96 uW (1.3: 166.14)
   * - ``clear-floorplan-check``
     - PASS: 17 chains, 21,819 flops, 90 spare flops apart (the check now counts a spare flop whose clock has
       left its tie as a scan flop; not yet seen to fail on a wired flop left off the chains)
   * - ``clear-vt-share``
     - PASS: SLVT 4.63% (limit 28%)
   * - ``clear-margins``
     - setup at SS +8.9 ps in func (margin +10 ps missed, own row ``clear_setup_SS_func``) and +48.6 ps in
       shift; hold +0.62 ps at FF, +6.00 at TT, +12.79 at SS
   * - ``clear-hold-compare``
     - FAIL, held to the own rows ``clear_hold_func_*`` and ``clear_hold_shift_*``: worst hold +0.64 to +0.62 ps
       at FF; 206 endpoints under 10 ps at FF and 11 at TT lose more than 0.01 ps against 1.3, up to 0.20 ps,
       most of them behind the gated clock of ``g_group[0].u_buffer``

The hold losses come from wires, not cells: no cell changed, no clock net was rerouted but the leaf that the two
spare flops joined, and that leaf does not feed the clocks of the endpoints that lose most. The changed wires run
on Metal2 to Metal7 without a clearance from clock wires, and the clear's roots and the ties of the far enable
gates cross the block beside clock trunks. Keeping the changed nets from the trunks on Metal4 to Metal7 by the
coupling reach, as release 1.3 keeps its ties, is the next try.

CI
--

``.ci/run`` with an empty HOME on a new clone of ``5ec6abd`` ended CI EXIT 0 after about 35 minutes, the release 1.4
bench (``make clear-bench``) included.

What went unchecked
-------------------

- The changed wires keep no clearance from clock wires (see Routing in ``doc/plan.rst``); their effect is
  measured only through the hold comparison and the insertion comparison.
- The floorplan check's new counting of wired spare flops was not seen to fail on a bad input.
- The simulation of the changed cone used before the layouts is a probe outside the flow; ``make clear-equiv``
  is the check that stands.
- DRC runs on sign-off's windows as in earlier releases, not on the whole GDS.
