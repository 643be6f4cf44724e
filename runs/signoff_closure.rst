Sign-off of the closure layout
==============================

``make signoff`` ran on a clean checkout of commit ``0cca5df``, with ``build/`` a new empty folder. The flow rebuilt
every stage from the RTL in 7 minutes, and its final DEF equals that of run ``closure_f6_bank_slew_guard``
(sha256 ``21778e8e6a755066...``). Then came the views (8 minutes), the whole sign-off run (``signoff run signoff/txd.toml -j 4``,
53 minutes) and the own checks; make ended with ``sign-off command and own checks passed``.

The sign-off run
----------------

The checkout lay in a folder with no locked files beside it, so ``lock`` had nothing to compare there. The
verdict was ``SIGNOFF OPEN``, with ``record`` the one open item (no ``runs/signoff.csv`` yet), listed in
``signoff/pending`` at that commit::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no locked files beside the checkout, so nothing was compared; line shortened here)
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 57 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  design       14 of 14 items passed, 113 s
  PASS  lvs          7 of 7 items passed, 310 s
  PASS  crossings    8 of 8 items passed, 451 s
  PASS  macros       7 of 7 items passed, 462 s
  PASS  equiv        6 of 6 items passed, 465 s
  PASS  electrical   13 of 13 items passed, 870 s
  PASS  parasitics   3 of 3 items passed, 873 s
  PASS  slack        36 of 36 items passed, 876 s
  PASS  corners      11 of 11 items passed, 876 s
  PASS  coverage     3 of 3 items passed, 1367 s
  PASS  power        4 of 4 items passed, 1645 s
  PASS  bench        16 of 16 items passed, 1703 s
  PASS  ir           2 of 2 items passed, 1762 s
  PASS  routing      6 of 6 items passed, 2093 s
  PASS  exceptions   3 of 3 items passed, 2274 s
  PASS  constrained  19 of 19 items passed, 2274 s
  PASS  clocks       16 of 16 items passed, 2275 s
  PASS  sdc          23 of 23 items passed, 2275 s
  PASS  gatesim      24 of 24 items passed, 2342 s
  PASS  drc          3 of 3 items passed, 2856 s
  PASS  rtl          7 of 7 items passed, 3093 s
  PASS  mutants      2 of 2 items passed, 3166 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  figures: bench_hit_texels_per_cycle=16 bench_fill_texels_per_lane_cycle=1 bench_hit_latency_cycles=5
    synth_cells=82322 die_area_um2=39994 core_area_um2=39122 cell_area_um2=15356 wire_length_um=8.6885e+05
    power_mw=97.564 period_ns=0.87 setup_slack_ns=0.021479 hold_slack_ns=0.000649 timed_endpoints=1.1117e+05
    exceptions=21 excepted_endpoints=25404 max_delays_ns=0.87
  SIGNOFF OPEN txd (not signed off): 27 passed; open: record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Worst slack by mode and corner (``timing/MODE/CORNER/sta.tsv``, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +21.5
     - +150.2
     - +208.8
     - +11.3
     - +5.9
     - +0.6
   * - shift
     - +208.0
     - +392.0
     - +487.0
     - +11.3
     - +5.9
     - +0.6

Static IR drop (``ir/VDD.log``, ``ir/VSS.log``): VDD worst 7.97 mV (1.14%), VSS worst 11.4 mV (1.63%), against 3%
and the aim of 2.7%, with the banks at 1.5 mW each on their typical view. The grid change
(``flow/txd/pdn.tcl``) took the rule classes M6.W.2 and V7.M7.EN.1 of the first whole run to none: ``drc`` passed
on the deck's windows.

The own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tag-loop``
     - ``tag loop: worst setup slack 58.3 ps at SS, SS.spef``, PASS
   * - ``make slack-compare``
     - setup func SS: flow +17.4, sign-off +21.5 (largest difference among the ten worst of each, 12.0 ps,
       the flow pessimistic); hold func FF: flow +2.1, sign-off +0.6 (largest 1.8 ps, the flow optimistic, inside
       the 2 ps hold margin); setup shift SS: flow +208.7, sign-off +208.0
   * - ``make abstract-check``
     - PASS, 0 faults
   * - ``scripts/vt_share.py``
     - SLVT 13.78% against 28%, PASS
   * - ``scripts/clock_tree.tcl``
     - every mode and corner PASS, worst clock-path slew 71.4 ps at SS
   * - ``scripts/scan_shift.py``
     - all 17 chains, 1,351 or 1,352 flops on ``clk`` and 192 on ``ring_clk``, 0 wrong bits, PASS
   * - ``make xcheck``
     - four-state reset check PASS
   * - ``scripts/check_floorplan.tcl``
     - every item PASS, the regions at 72.2 to 72.9% against 75%
   * - ``make equiv``
     - the equivalence checker (``tools/``) proves the finished netlist equal to the RTL

The record and the release
--------------------------

Both runs were made from the project's own checkout, where ``lock`` compares the locked files, and with
``build/`` linked to the build folder of the clean run above, so that they judge the same layout.

``signoff run signoff/txd.toml --record -j 4`` (51 minutes)::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: (as above) setup_slack_ns=0.021479 hold_slack_ns=0.000649 power_mw=97.564 die_area_um2=39994
  SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in the first run. The figures are in ``runs/signoff.csv``.

``signoff run signoff/txd.toml --release -j 4`` (the release bars; about 55 minutes)::

  PASS  lock         2 of 2 items passed
  PASS  record       18 of 18 items passed (the figures within 2% of runs/signoff.csv)
  SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the verdict of release 1.0.
