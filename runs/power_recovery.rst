Release 1.2: leakage recovery on the routed 1.1 layout
======================================================

Release 1.2 swaps cells of the routed 1.1 layout (ECO final DEF sha256 ``d0a34489cc1ece77...``) in place for
flavours of higher Vt. The method and its margins are in ``doc/plan.rst`` (Release 1.2 leakage recovery).

Baseline of release 1.1
-----------------------

Sign-off's power check of the 1.1 layout at three corners. TT is the ``--release`` run ``eco11_release_clean``.
SS and FF are ``signoff run signoff/txd_eco_corner.toml --only power -D power_corner=SS`` (and ``FF``), runs
``eco11_power_SS`` and ``eco11_power_FF``, whose verdict is SIGNOFF PARTIAL since they run the power check
alone. The workload is the testbench's ``+test=workload`` run at 870 ps in mode ``func`` (2,294 ns).

.. list-table:: Power of release 1.1 (mW)
   :header-rows: 1

   * - Figure
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``power_mw``
     - 95.84
     - 97.59
     - 104.08
   * - internal
     - 61.23
     - 63.12
     - 67.49
   * - switching
     - 6.39
     - 8.12
     - 10.35
   * - leakage
     - 4.223
     - 2.349
     - 2.235
   * - clock
     - 5.80
     - 7.02
     - 9.33
   * - sequential
     - 8.61
     - 9.46
     - 12.21
   * - combinational
     - 5.42
     - 5.10
     - 6.53
   * - macro (16 banks)
     - 76.01
     - 76.01
     - 76.01

The banks' 76.0 mW holds the 1.5 mW a bank of ``[power] macro_mw`` (24.0 mW) on top of their Liberty power.
Each bank has one typical view with a fixed 128.9 uW of leakage, 2,062.4 uW for the 16, which no swap changes
and which is an estimate at every corner.

``scripts/leakage_split.py`` splits the leakage of each run's ``power/instances.tsv``. Fill, tap and decap
cells leak nothing in the kit's Liberty and are left out of the counts. Clock-tree cells are the tree
builder's buffers (``clkbuf*``) and the banks' own clock buffers.

.. list-table:: Standard-cell leakage of release 1.1 (uW)
   :header-rows: 1

   * - Part
     - Cells
     - SS
     - TT
     - FF
   * - SLVT
     - 12,458 (13.8%)
     - 1,009.8
     - 166.6
     - 107.0
   * - LVT
     - 77,891
     - 1,150.9
     - 120.2
     - 65.8
   * - sequential (all ``SDFH``)
     - 21,817
     - 790.7
     - 104.4
     - 63.2
   * - clock gates
     - 229
     - 68.9
     - 10.5
     - 6.5
   * - clock-tree buffers
     - 1,745
     - 81.0
     - 7.2
     - 3.6
   * - combinational
     - 66,558
     - 1,220.0
     - 164.7
     - 99.5
   * - all standard cells
     - 90,349
     - 2,160.7
     - 286.8
     - 172.8
   * - banks (estimate)
     - 16
     - 2,062.4
     - 2,062.4
     - 2,062.4

By unit at SS the store leads with 429.8 uW, then the two lane groups (395.8 and 387.3 uW), the top level's
buffers (261.4 uW), the tag unit (252.9 uW) and the front end (206.6 uW). SLVT is 13.8% of the cells and 58%
of their leakage at TT. The script stops with an error on a bad table, seen once on a copy without the
``leakage_w`` column::

  error: /tmp/leak_bad/no_leakage.tsv:1: header lacks column leakage_w
  leakage_split: FAIL input error        (exit 2)

Short rows, values that are not numbers and a table with banks only failed in the same way.

The clock's share
-----------------

The clock tree draws 7.02 mW at TT (``clock_power_mw``), 7.2% of the total and 32.5% of the standard cells'
21.6 mW: 6.44 mW in its 1,745 buffers and 0.59 mW in the 229 clock gates. ``make eco-clock-spread``
(``scripts/clock_spread.tcl``) takes the late arrival of ``clk`` at every register and bank clock pin, and the
number of tree cells above it, at each corner on the layout's own extraction:

.. list-table:: Arrival of clk at SS (ps)
   :header-rows: 1

   * - Sinks
     - Pins
     - Smallest
     - Mean
     - Largest
     - Spread
   * - all
     - 21,637
     - 232.2
     - 365.0
     - 399.0
     - 166.8
   * - banks
     - 16
     - 232.2
     - 259.7
     - 289.7
     - 57.4
   * - registers
     - 21,621
     - 325.8
     - 365.1
     - 399.0
     - 73.2
   * - registers at depth 10, behind a clock gate
     - 13,449
     - 340.6
     - 367.1
     - 399.0
     - 58.4
   * - registers at depth 10, no gate
     - 808
     - 357.5
     - 370.3
     - 382.9
     - 25.3

.. list-table:: The spread of clk by cause (ps)
   :header-rows: 1

   * - Cause
     - SS
     - TT
     - FF
   * - banks clocked ahead on purpose (all sinks less registers)
     - 93.5
     - 68.3
     - 54.7
   * - tree depth (registers less the widest depth)
     - 14.8
     - 5.5
     - 1.6
   * - the rest at equal depth (wire, load, clock gates)
     - 58.4
     - 44.5
     - 36.2
   * - all sinks
     - 166.8
     - 118.4
     - 92.4

The whole low end is the banks. Each bank's own buffer hangs four or five cells below the port, so the banks
sit at depth 5 and 6 and the registers at 9 and 10. The two register depths overlap almost fully. Of the rest,
about 33 ps is seen only on branches behind a clock gate: the latest sinks, at 399 ps, are the registers of
``u_missq.g_slot[5]``. A later clock job would start from the gated branches and the depth of the banks'
feed. The split into depth and the rest is a bound from group extremes, not a path-by-path attribution, and
the shift mode was not analysed. Against the 42 registers that drive its inputs, each bank is clocked ahead
by 23.6 to 72.3 ps at FF on late arrivals, which does not reproduce the 18 to 51 ps given before in
``doc/integration.rst``. That figure is restated there from this run.

Recovery runs
-------------

``make power-layout`` runs ``flow/txd/power_recovery.tcl`` on 8 threads. Three versions of the stage were run
on the same 1.1 database. Leakage here is the flow's own figure at SS, summed over the standard cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Guard
     - Cells swapped
     - Flow leakage at SS (uW)
     - Sign-off setup at SS
     - Outcome
   * - ``power12_dev1``
     - 12 ps setup at every endpoint, 12 ps hold guard
     - 64,138 (12,569 registers)
     - 2,018.6 to 1,056.4 (52%)
     - +7.8 ps
     - setup under 10 ps on ``tex_ready`` paths, one hold loss from ``fetch_ready``
   * - ``power12_dev2``
     - port paths 20 ps, hold guard 20 ps on every cell after an input
     - 52,266
     - 2,018.6 to 1,346.5 (67%)
     - not run
     - the guard held 24,705 cells, too many for the target
   * - ``power12``
     - port paths 20 ps, hold guard 20 ps on the nets of input hold paths only
     - 55,137 (3,561 registers)
     - 2,018.6 to 1,277.3 (63%)
     - +12.5 ps
     - released as 1.2

``power12_dev1`` was judged by ``signoff run signoff/txd_power.toml --only frozen,slack,electrical,power,clocks,
goals -D layout=...``: frozen, electrical, slack, power and clocks passed (goals only lacked the figures of the
checks left out), but ``make slack-compare`` showed that the flow reads the paths from ``tex_ready`` up to
5.7 ps above sign-off::

  setup func SS: worst flow 12.0 ps, sign-off 7.8 ps
  u_store.u_queue.slot_read_select[79]$_SDFF_PP0_/D      7.8    13.2   +5.3  sign-off

The flow times an input from the reference register's early clock where sign-off takes the late one. All
other endpoints read 4 to 22 ps below sign-off. Its GDS, the first with swapped cells, went through the DRC
deck alone before any whole run (``--only drc``, 906 s): PASS, 3 of 3 items, on 82 of the die's 408 windows.
Every window holds cells of two or three flavours side by side, since two thirds of the cells changed.

``power12_dev2`` gave port paths 8 ps more setup and every cell after an input 8 ps more hold guard. The input
cone holds 25,531 cells (``tex_ready`` and ``req_valid`` reach most of the control logic), and the guard kept
24,705 cells out, so the leakage at SS stayed at 67%. ``power12`` keeps the wider guard on the nets of the
545 hold paths from inputs that the flow reads under 20 ps, and checks the input and output paths after each
swap. Its passes::

  recovery: 76171 candidates, skipped clock 1745 hold 12204 other 76976, 5657 cells on the tag loop
  recovery: SLVT to LVT, 8226 of 11063 cells in 364 s, rejected slack 2514 setup 1 port 1 tag 233 hold 88
  recovery: LVT to RVT, 48983 of 73334 cells in 3405 s, rejected slack 17007 setup 208 port 17 tag 991 hold 8965
  recovery: setup 12.01 ps, ports 20.41 ps, tag loop 45.07 ps, hold 2.10 ps (2.10 ps before)
  recovery: 0 slew, capacitance and fanout violations, 0 before

A rejection of ``slack`` is a cell whose own worst path fell under 12 ps. ``setup`` counts swaps that passed
that test but left another endpoint under 12 ps (209 of them), so each swap is also judged on the worst
endpoint of the design. ``hold`` counts register swaps that would have cost hold on the register's own inputs
or on the outputs of its leaf, where the hold is narrow. The stage took 64 minutes for its two passes. A
second run from the same database, in another build folder, wrote the same final DEF (sha256
``fac635da52129138...``); its GDS is ``e97b44c3f62c413f...``.

.. list-table:: Cells swapped in release 1.2
   :header-rows: 1

   * - Swap
     - Combinational
     - Registers
   * - SLVT to LVT
     - 6,037
     - 117
   * - SLVT to RVT
     - 2,065
     - 7
   * - LVT to RVT
     - 43,474
     - 3,437

After the swaps the cells are 4.7% SLVT (4,232), 41.1% LVT and 54.2% RVT (``make power-vt-share``). Clock
gates, clock-tree buffers and the banks' clock buffers keep their masters. The swapped registers' lighter clock
pins move the insertion of ``clk`` by at most 0.18 ps (largest arrival at SS 398.99 to 398.81 ps, ``make
power-clock-tree``), and the worst clock-path slew stays 71.5 ps at SS.

.. image:: ../doc/images/txd_vt.png
   :alt: The L outline with the standard cells coloured by flavour: RVT in light green over most of the die,
         LVT in orange in the lane groups and the store, SLVT in red in small clusters on the critical paths
         of the lanes and the tag corner, and the 16 banks in blue

The picture is generated by ``make power-picture`` (``scripts/vt_picture.py``) from the final DEF.

Sizing cells down was not done. The standard cells draw 21.6 mW of the 97.6 mW at TT, a third of it in the clock
tree, which the release keeps, and after the swaps most paths sit within a few ps of the margins.

Sign-off of release 1.2
-----------------------

Figures from sign-off's runs of the ``power12`` layout: the record run (``--only placement,routing,power,slack,
constrained,exceptions --record``), the power check at SS and FF, and 1.1's runs of the same checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Target
   * - Standard-cell leakage at SS (uW)
     - 2,160.7
     - 1,296.2 (59.99%)
     - at most 60%
   * - Standard-cell leakage at TT (uW)
     - 286.8
     - 166.1 (57.9%)
     - at most 60%
   * - Standard-cell leakage at FF (uW)
     - 172.8
     - 100.5 (58.2%)
     - reported
   * - Banks' leakage, every corner (uW, estimate)
     - 2,062.4
     - 2,062.4
     - reported
   * - ``power_mw`` at TT
     - 97.59
     - 97.14
     - not above 97.59
   * - internal, switching, leakage at TT (mW)
     - 63.12, 8.12, 2.349
     - 62.85, 8.06, 2.229
     - reported
   * - clock, sequential, combinational, macro at TT (mW)
     - 7.02, 9.46, 5.10, 76.01
     - 7.01, 9.37, 4.75, 76.01
     - reported
   * - Setup at SS, func and shift (ps)
     - +21.5, +116.8
     - +12.5, +33.6
     - at least +10
   * - Hold at FF, both modes (ps)
     - +0.6
     - +0.6
     - at least 0
   * - Tag loop at SS, sign-off's extraction (ps)
     - +60.6
     - +49.5
     - at least +40
   * - SLVT share
     - 13.8%
     - 4.7%
     - not above 13.8%
   * - Cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 55,137
     - 0, 0, 0
   * - Nets rerouted
     - \-
     - 0
     - metal and via layers frozen

The SS figure meets its target by 0.2 uW. The standard cells that still leak most at SS are the registers
(698.5 uW, 54%), since 18,256 of the 21,817 scan flops keep their flavour, and the clock gates and tree
buffers (149.9 uW), which the release does not touch. SLVT stays on 3,225 combinational cells, on paths that
sit within the margins, on 893 registers and on the 114 SLVT clock gates.

The release run
---------------

``signoff run signoff/txd_power.toml --release -j 4`` (run ``power12_release_clean``) ran on a clone of commit
``9034f6f``. Its build folder began empty when the clone was made at ``427c0cb``. Synthesis, the 1.0 flow and
the 1.1 ECO were built there first (final DEFs ``21778e8e...`` and ``d0a34489...`` again, so the flow's new
Vt setting leaves 1.0 and 1.1 as released). The clone was then brought to ``9034f6f``, whose changes reach only
the recovery stage and what follows it, and every earlier stage reported ``inputs unchanged``. The recovery
stage and the views were built from there, and the run took 47 minutes::

  PASS  frozen       25 of 25 items passed, 232 s
  PASS  slack        36 of 36 items passed, 994 s
  PASS  power        4 of 4 items passed, 1410 s
  PASS  ir           2 of 2 items passed, 1655 s
  PASS  drc          3 of 3 items passed, 2437 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txd-power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 55,137,
``nets_rerouted`` 0; setup +12.5 ps at SS, hold +0.6 ps at FF; power 97.14 mW, leakage 2.2285 mW; IR drop 1.67%
(11.7 mV); mutants 90% (control 90%), lines 99.7%, branches 99.4%. The goals hold: ``power_mw`` 97.139 (at
most 97.59) and ``leakage_power_mw`` 2.2285 (at most 2.2345, the banks' 2.0624 mW and 60% of 1.1's standard
cells at TT).

Own checks
----------

``make power-signoff`` runs the whole sign-off and each own check that 1.1 runs, on the recovered layout. The
results below come from the ``power12`` layout in the development build (the same final DEF), with the
release run standing in for the whole run where a check reads sign-off's extraction, timing or power. The tag
loop and the flow against sign-off were also run on the clean build, with the same figures. Then
``make -k -o power-layout -o power-views -o power-signoff-run ... power-signoff`` ran every own check in one
call on the clean build of commit ``5cf0eed``, with the release run's folder standing in for the whole run,
and ended ``recovery sign-off command and own checks passed`` (exit 0, 36 minutes), the hold comparison held
to its pending row. A literal ``make power-signoff`` with its own whole run, in one call from an empty
build folder, was not run.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``power-tag-loop``
     - PASS, +49.5 ps at SS on sign-off's SS extraction, a single-cycle path with no exception
   * - ``power-slack-compare``
     - PASS: func SS flow 12.0 against sign-off 12.5 ps, shift SS 21.6 against 33.6, hold at FF 2.1 against 0.6
   * - ``power-view-compare``
     - PASS, 0 faults over 11,124 figures; worst +1.24 ps SS, +0.64 TT, +0.62 FF in both modes
   * - ``power-abstract-check``
     - PASS, 0 faults
   * - ``power-vt-share``
     - PASS, SLVT 4.68% against the limit of 13.79%
   * - ``power-clock-tree``
     - PASS, worst clock-path slew 71.5 ps at SS (limit 80)
   * - ``power-scan-shift``
     - PASS, 17 chains, 0 wrong bits; ring reset capture with 35 flops at their reset values
   * - ``power-xcheck``
     - PASS
   * - ``power-floorplan-check``
     - PASS, regions 72.2 to 73.2% (limit 75%), placed design as for 1.1
   * - ``power-equiv``
     - PASS: the final netlist EQUIVALENT to the synthesis of the patched RTL (strict, registers paired), that
       synthesis EQUIVALENT to the patched RTL, and the planted fault (``eco11_c95`` as an OR3) found, exit 1
   * - ``power-route-gate``
     - PASS (the router's report of 1.1, since no wire changed)
   * - ``power-leakage``
     - PASS: 57.91% at TT and 59.99% at SS of 1.1's standard-cell leakage
   * - ``power-hold-compare``
     - listed miss, see below
   * - ``power-clock-spread``
     - run: all sinks 166.6 ps at SS, banks 93.5, depth 14.8, the rest 58.3

The route gate first failed on the layout tool's warning that the kit's RVT FF library gives ``XOR2`` and
``XNOR2`` a third, non-unate arc group that the SS library lacks. The session links the SS cell, so the FF
scene keeps the positive and negative arcs that both share. ``scripts/route_gate.py`` now passes that one
warning for those four cells, and fails, as before, on any other (checked on an ``AND2x2`` line). The report
session also took the first RVT FF file that ``glob`` returned; it now sorts, as the views do. The layout
stages themselves read the 211120 files, as their logs show.

Hold against release 1.1
------------------------

``scripts/hold_compare.py`` reads sign-off's hold slack at every endpoint of 1.1 (``txd-eco-timing``) and 1.2
at FF, TT and SS in both modes. Worst hold is unchanged (+0.63 ps at FF, +6.00 at TT, +12.80 at SS), and no
endpoint misses. Hold is lost at 14,621 endpoints of 44,420 in func at FF, almost all with tens of ps to
spare: a register of higher Vt needs more hold time at its own inputs (up to 2 ps), and a lighter pin speeds
up its net. So the statement that a swap only slows data paths holds for combinational cells alone. Twelve
endpoints under 10 ps lose hold, which the check does not allow::

  FAIL power_hold_func_FF: u_req.skid_request[1]$_DFF_P_/D lost 0.43 ps from 9.50 ps
  ...  (10 more from req_*)
  FAIL power_hold_func_FF: u_fe.u_fetch_queue.fetch_valid$_SDFF_PP0_/D lost 0.31 ps from 6.53 ps

All are paths from inputs. The inputs' reference, the register at the mean arrival of ``clk``, arrives 0.11
ps earlier at FF (200.17 to 200.06 ps) with the lighter clock pins, and the rest is the port buffers' lighter
loads. The flow reads these paths far above sign-off: ``skid_request[1]`` is not among the flow's 500 worst
hold endpoints, which reach +74.6 ps. The stage's guard therefore never saw them. They stand in
``signoff/pending`` as ``power_hold_*_FF``, and ``make power-hold-compare`` holds the check's findings to that
row. The fix is to guard the input paths by sign-off's hold of 1.1 rather than the flow's. The check was seen
to fail on bad input: a table with one slack replaced by ``abc`` stopped with ``unparsed slack`` at its line,
and one with the worst endpoint set to -0.10 ps failed with ``worst hold fell from 0.63 to -0.10 ps``.

Open
----

- ``power_hold_*_FF``: 12 endpoints lose 0.31 to 0.43 ps of narrow hold at FF (above).
- The SS leakage target is met by 0.01 points of share. A stage change that costs any leakage needs the
  SS figure checked again.
- Timing through the banks rests on their typical view, derated by 10% (``doc/plan.rst``).
- CI runs neither the recovery stage (64 minutes) nor its checks: ``make signoff-all`` covers them.
