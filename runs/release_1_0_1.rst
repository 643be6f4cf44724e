Release 1.0.1
=============

Release 1.0.1 keeps the routed layout of release 1.0 byte for byte (final DEF sha256
``21778e8e6a755066...``, every stage of ``make`` reporting its inputs unchanged) and corrects the hand-off
views. What changed since 1.0:

- The Liberty models carry the block's own derates on every arc, input checks, clock-to-output and clock
  tree alike, and no clock uncertainty; shift-mode models stand beside the functional ones
  (``runs/views.rst``, ``doc/integration.rst``, Timing models).
- ``make view-compare`` reads each output at its own net load and passes at SS, TT and FF in both modes,
  and ``make signoff`` runs it. The pending row ``views_liberty`` is closed.
- The scan shift simulation also captures with ``ring_rst_n`` low between two shifts and checks every chain.
- README and the closure record name the equivalence checker by its role.

The release run
---------------

Run ``release_101_clean``: a new checkout of commit ``cc330fb`` with an empty build folder. ``make finish``
rebuilt the layout with the same final DEF (sha256 ``21778e8e6a755066...``), ``make views`` wrote the views,
and ``signoff run signoff/txd.toml --release -j 4`` judged them, with the lock compared, on a machine shared
with other runs (52 minutes)::

  PASS  lvs          7 of 7 items passed, 359 s
  PASS  equiv        6 of 6 items passed, 423 s
  PASS  slack        36 of 36 items passed, 1156 s
  PASS  bench        16 of 16 items passed, 1223 s
  PASS  ir           2 of 2 items passed, 1765 s
  PASS  gatesim      24 of 24 items passed, 2418 s
  PASS  drc          3 of 3 items passed, 2804 s
  PASS  rtl          7 of 7 items passed, 2873 s
  PASS  mutants      2 of 2 items passed, 3134 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=82322 ... setup_slack_ns=0.021479 hold_slack_ns=0.000649 power_mw=97.564
  SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of release 1.0 (``runs/signoff.csv``), as they must be on the same layout: setup
+21.5 ps at SS, hold +0.6 ps at FF, 82,322 synthesized cells and 21,809 registers, power 97.6 mW, IR drop
1.63%, lines 99.7%, branches 98.9%, mutants 90% (control 85%). An earlier ``--release`` run (run
``release_101_signoff``, on the build folder of release 1.0) gave the same verdict and figures.

Own checks
----------

Every own check of ``make signoff`` then ran on the same build folder, against the folder of that run for
the two that read sign-off's extraction and timing (``make tag-loop slack-compare
SIGNOFF_RUN_OUT=build/signoff/txd-release``), the release run standing in for the plain whole run that
``make signoff`` starts, since both judge the same layout and configuration:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tag-loop``
     - +58.3 ps at SS on the sign-off run's extraction
   * - ``make slack-compare``
     - func SS setup flow 17.4 against sign-off 21.5 ps; FF hold 2.1 against 0.6 ps; shift SS setup
       208.7 against 208.0 ps
   * - ``make view-compare``
     - PASS, 0 faults over 11,124 figures; worst +1.15 ps at SS, +0.61 at TT, +0.63 at FF, in both modes
   * - ``make abstract-check``
     - PASS, 0 faults
   * - ``make vt-share``
     - SLVT 13.78% against 28%
   * - ``make clock-tree``
     - worst clock-pin slew 71.4 ps at SS against 80, every corner and mode
   * - ``make scan-shift``
     - 17 chains shifted with 0 wrong bits; after the capture under ``ring_rst_n`` the 31 ring flops with a
       reset at their reset values and the 16 core chains unchanged; ``ring_rst_n`` kept out of 1 ns around
       each ``ring_clk`` edge
   * - ``make xcheck``
     - PASS
   * - ``make floorplan-check``
     - every item PASS, regions 72.2 to 72.9% against 75%
   * - ``make equiv``
     - EQUIVALENT (exit 0): the finished netlist equal to the RTL, registers free, with ``scan_en`` and
       ``scan_mode`` at 0 and the 16 banks compared at their pins

These were first run as separate make calls beside the other release's runs. Then ``make -k -o
signoff-run -o eco-signoff-run signoff-all`` ran every own check of both releases again in one call, on the
same build folder and with the two ``--release`` run folders standing in for the whole runs, and ended
``both releases: sign-off command and own checks passed`` (80 minutes). The one target not run from an empty
build folder in a single call is ``make signoff-all`` itself, whose two whole sign-off runs the release runs
replaced.
