Release 1.2: leakage recovery on the routed 1.1 layout
======================================================

Release 1.2 swaps cells of the routed 1.1 layout (ECO final DEF sha256 ``d0a34489cc1ece77...``) in place for
flavours of higher Vt. The method and its margins are in ``doc/plan.rst`` (Release 1.2 leakage recovery). Its
verdict is the ``--release`` run ``power12_release_clean`` on commit ``9034f6f``, and one own check stands as a
listed miss (``power_hold_*_FF``).

Baseline of release 1.1
-----------------------

Sign-off's power check of the 1.1 layout runs on the testbench's ``+test=workload`` run at 870 ps in mode
``func`` (2,294 ns). TT is the ``--release`` run ``eco11_release_clean``. SS and FF are ``signoff run
signoff/txd_eco_corner.toml --only power -D power_corner=SS`` (and ``FF``), runs ``eco11_power_SS`` and
``eco11_power_FF``, whose verdict is SIGNOFF PARTIAL since they run the power check alone. ``power_mw`` is 95.84
mW at SS, 97.59 at TT and 104.08 at FF. The 16 banks draw 76.01 mW of it at every corner, their Liberty power and
the 1.5 mW a bank of ``[power] macro_mw``. Each bank has one typical view with a fixed 128.9 uW of leakage,
2,062.4 uW for the 16, which no swap changes and which is an estimate at every corner.

``scripts/leakage_split.py`` splits the leakage of each run's ``power/instances.tsv``. The standard cells leak
2,160.7 uW at SS, 286.8 at TT and 172.8 at FF. SLVT is 13.8% of the cells and 58% of their leakage at TT. Fill,
tap and decap cells leak nothing in the kit's Liberty. The script was seen to stop with an error on a table
without the ``leakage_w`` column, on short rows, on values that are not numbers and on a table of banks only.

The clock's share
-----------------

The clock tree draws 7.02 mW at TT, 7.2% of the total and 32.5% of the standard cells' 21.6 mW: 6.44 mW in its
1,745 buffers and 0.59 mW in the 229 clock gates. ``make eco-clock-spread`` (``scripts/clock_spread.tcl``) reads
the late arrival of ``clk`` at every sink on the layout's own extraction. At SS it spreads 166.8 ps over all
sinks, of which the banks, clocked ahead on purpose, account for 93.5 ps, tree depth for 14.8 ps and registers at
equal depth for 58.4 ps. About 33 ps of the last is seen only behind clock gates, and the latest sinks, at 399
ps, are the registers of ``u_missq.g_slot[5]``. The split is a bound from group extremes, not a path-by-path
attribution, and the shift mode was not analysed. Each bank is clocked ahead of the 42 registers that drive its
inputs by 23.6 to 72.3 ps at FF, which does not reproduce the 18 to 51 ps given before in
``doc/integration.rst``. That figure is restated there from this run.

Recovery runs
-------------

``make power-layout`` runs ``flow/txd/power_recovery.tcl`` on 8 threads. Three versions of the stage ran on the
same 1.1 database. Leakage here is the flow's own figure at SS over the standard cells, 2,018.6 uW before.

.. list-table::
   :header-rows: 1

   * - Run and guard
     - Cells swapped
     - Flow leakage at SS
     - Outcome
   * - ``power12_dev1``: 12 ps setup at every endpoint, 12 ps hold guard
     - 64,138 (12,569 registers)
     - 1,056.4 uW (52%)
     - sign-off setup +7.8 ps on ``tex_ready`` paths, one hold loss from ``fetch_ready``
   * - ``power12_dev2``: port paths 20 ps, hold guard 20 ps on every cell after an input
     - 52,266
     - 1,346.5 uW (67%)
     - the guard held 24,705 cells, too many for the target, and sign-off was not run
   * - ``power12``: port paths 20 ps, hold guard 20 ps on the nets of input hold paths only
     - 55,137 (3,561 registers)
     - 1,277.3 uW (63%)
     - sign-off setup +12.5 ps, released as 1.2

On ``power12_dev1`` sign-off's ``frozen``, ``electrical``, ``slack``, ``power`` and ``clocks`` passed, but ``make
slack-compare`` showed the flow reading the paths from ``tex_ready`` up to 5.7 ps above sign-off, because it
times an input from the reference register's early clock where sign-off takes the late one::

  setup func SS: worst flow 12.0 ps, sign-off 7.8 ps
  u_store.u_queue.slot_read_select[79]$_SDFF_PP0_/D      7.8    13.2   +5.3  sign-off

Its GDS, the first with swapped cells, passed the DRC deck alone (``--only drc``, 906 s, 3 of 3 items) on 82 of
the die's 408 windows. ``power12_dev2`` gave port paths 8 ps more setup and every cell after an input 8 ps more
hold guard, but the input cone holds 25,531 cells. ``power12`` keeps the wider guard on the nets of the 545 hold
paths from inputs that the flow reads under 20 ps, and checks the input and output paths after each swap. Its two
passes took 64 minutes::

  recovery: SLVT to LVT, 8226 of 11063 cells in 364 s, rejected slack 2514 setup 1 port 1 tag 233 hold 88
  recovery: LVT to RVT, 48983 of 73334 cells in 3405 s, rejected slack 17007 setup 208 port 17 tag 991 hold 8965
  recovery: setup 12.01 ps, ports 20.41 ps, tag loop 45.07 ps, hold 2.10 ps (2.10 ps before)
  recovery: 0 slew, capacitance and fanout violations, 0 before

A second run from the same database, in another build folder, wrote the same final DEF (sha256
``fac635da52129138...``, GDS ``e97b44c3f62c413f...``). The cells are now 4.7% SLVT, 41.1% LVT and 54.2% RVT.
Clock gates and clock buffers keep their masters, the insertion of ``clk`` moves by at most 0.18 ps, and the
worst clock-path slew stays 71.5 ps at SS. Sizing cells down was not done, since after the swaps most paths sit
within a few ps of the margins.

.. image:: ../doc/images/txd_vt.png
   :alt: The L outline with the standard cells coloured by flavour: RVT in light green over most of the die,
         LVT in orange in the lane groups and the store, SLVT in red in small clusters on the critical paths
         of the lanes and the tag corner, and the 16 banks in blue

Sign-off of release 1.2
-----------------------

Figures from sign-off's runs of the ``power12`` layout (the record run and the power check at SS and FF):

==========================================  =============  ================  ===========================
Figure                                      1.1            1.2               Target
==========================================  =============  ================  ===========================
Standard-cell leakage at SS (uW)            2,160.7        1,296.2 (59.99%)  at most 60%
Standard-cell leakage at TT (uW)            286.8          166.1 (57.9%)     at most 60%
Standard-cell leakage at FF (uW)            172.8          100.5 (58.2%)     reported
``power_mw`` at TT                          97.59          97.14             not above 97.59
Setup at SS, func and shift (ps)            +21.5, +116.8  +12.5, +33.6      at least +10
Hold at FF, both modes (ps)                 +0.6           +0.6              at least 0
Tag loop at SS, sign-off's extraction (ps)  +60.6          +49.5             at least +40
SLVT share                                  13.8%          4.7%              not above 13.8%
Cells added, removed, moved, resized        \-             0, 0, 0, 55,137   0, 0, 0
Nets rerouted                               \-             0                 metal and via layers frozen
==========================================  =============  ================  ===========================

The SS figure meets its target by 0.2 uW. The registers still leak most at SS (698.5 uW, 54%), since 18,256 of
the 21,817 scan flops keep their flavour, then the clock gates and tree buffers (149.9 uW), which the release
does not touch.

The release run
---------------

``signoff run signoff/txd_power.toml --release -j 4`` (run ``power12_release_clean``) ran on a clone of commit
``9034f6f`` whose build folder began empty at ``427c0cb``. Synthesis, the 1.0 flow and the 1.1 ECO were built
there first (final DEFs ``21778e8e...`` and ``d0a34489...`` again). At ``9034f6f`` every earlier stage reported
``inputs unchanged``, and the recovery stage, the views and the run took 47 minutes::

  PASS  frozen       25 of 25 items passed, 232 s
  PASS  slack        36 of 36 items passed, 994 s
  PASS  power        4 of 4 items passed, 1410 s
  PASS  drc          3 of 3 items passed, 2437 s
  SIGNOFF PASS txd-power: 30 passed; not applicable: antenna, rebuilt, levels, faults

It gave ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 55,137, ``nets_rerouted`` 0,
setup +12.5 ps at SS, hold +0.6 ps at FF, IR drop 1.67% (11.7 mV), mutants 90% (control 90%), lines 99.7% and
branches 99.4%. The goals hold: ``power_mw`` 97.139 (at most 97.59) and ``leakage_power_mw`` 2.2285 (at most
2.2345, the banks' 2.0624 mW and 60% of 1.1's standard cells at TT).

Own checks
----------

``make -k -o power-layout -o power-views -o power-signoff-run ... power-signoff`` ran every own check in one call
on the clean build of commit ``5cf0eed``, with the release run's folder standing in for the whole run, and ended
``recovery sign-off command and own checks passed`` (exit 0, 36 minutes), the hold comparison held to its pending
row. A literal ``make power-signoff`` with its own whole run, in one call from an empty build folder, was not
run.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``power-tag-loop``, ``power-slack-compare``
     - PASS, tag loop +49.5 ps at SS with no exception, func SS flow 12.0 against sign-off 12.5 ps
   * - ``power-view-compare``, ``power-abstract-check``
     - PASS, 0 faults, worst +1.24 ps at SS
   * - ``power-vt-share``, ``power-clock-tree``
     - PASS, SLVT 4.68% (limit 13.79%), clock-path slew 71.5 ps at SS (limit 80)
   * - ``power-scan-shift``, ``power-xcheck``, ``power-floorplan-check``
     - PASS, 17 chains with 0 wrong bits, regions 72.2 to 73.2% (limit 75%)
   * - ``power-equiv``
     - PASS, with the planted fault (``eco11_c95`` as an OR3) found, exit 1
   * - ``power-route-gate``, ``power-leakage``
     - PASS, on the router's report of 1.1 since no wire changed, 57.91% at TT and 59.99% at SS of 1.1
   * - ``power-clock-spread``
     - run, all sinks 166.6 ps at SS, banks 93.5, depth 14.8, the rest 58.3
   * - ``power-hold-compare``
     - listed miss, below

The route gate first failed on the layout tool's warning that the kit's RVT FF library gives ``XOR2`` and
``XNOR2`` a third, non-unate arc group that the SS library lacks. ``scripts/route_gate.py`` now passes that one
warning for those four cells and fails on any other (checked on an ``AND2x2`` line). The report session also took
the first RVT FF file that ``glob`` returned, and it now sorts them as the views do.

Hold against release 1.1
------------------------

``scripts/hold_compare.py`` reads sign-off's hold slack at every endpoint of 1.1 (``txd-eco-timing``) and 1.2 at
FF, TT and SS in both modes. Worst hold is unchanged (+0.63 ps at FF, +6.00 at TT, +12.80 at SS) and no endpoint
misses, but 14,621 of 44,420 endpoints in func at FF lose hold, almost all with tens of ps to spare. A register
of higher Vt needs more hold time at its own inputs (up to 2 ps), and a lighter pin speeds up its net, so only on
combinational cells does a swap slow data paths alone. Twelve endpoints under 10 ps lose hold, which the check
does not allow::

  FAIL power_hold_func_FF: u_req.skid_request[1]$_DFF_P_/D lost 0.43 ps from 9.50 ps
  ...  (10 more from req_*)
  FAIL power_hold_func_FF: u_fe.u_fetch_queue.fetch_valid$_SDFF_PP0_/D lost 0.31 ps from 6.53 ps

All are paths from inputs. The inputs' reference register arrives 0.11 ps earlier at FF with the lighter clock
pins, and the rest is the port buffers' lighter loads. The flow reads these paths far above sign-off
(``skid_request[1]`` is not among its 500 worst hold endpoints, which reach +74.6 ps), so the stage's guard never
saw them. They stand in ``signoff/pending`` as ``power_hold_*_FF``, and ``make power-hold-compare`` holds the
check's findings to that row. The fix is to guard the input paths by sign-off's hold of 1.1. The check was seen
to fail on a table with one slack replaced by ``abc`` and on one with the worst endpoint set to -0.10 ps.

Open
----

- ``power_hold_*_FF``: 12 endpoints lose 0.31 to 0.43 ps of narrow hold at FF (above).
- The SS leakage target is met by 0.01 points of share. A stage change that costs any leakage needs the SS
  figure checked again.
- Timing through the banks rests on their typical view, derated by 10% (``doc/plan.rst``).
- CI runs neither the recovery stage (64 minutes) nor its checks, which ``make signoff-all`` covers.
