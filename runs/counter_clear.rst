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

Own checks
----------

On the main build's layout ``aa0a7c77fdeaa661...``:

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
     - final netlist EQUIVALENT to the patched RTL's synthesis, register by register; that synthesis EQUIVALENT
       to the patched RTL; the planted fault found (exit 1); the 1.3 netlist differs at
       ``u_ring.held[4][5]`` (exit 2, undecided on the rest)
   * - ``clear-scan-shift``
     - PASS: 17 chains, 0 wrong bits; both used flops on ``clk`` chains, 90 unused off them; ``clk`` chains
       1,351 to 1,357 flops
   * - ``clear-route-gate``, ``clear-xcheck``
     - PASS
