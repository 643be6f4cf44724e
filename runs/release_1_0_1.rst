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

``signoff run signoff/txd.toml --release -j 4`` on that layout, from the checkout of this release with the
lock compared, on a machine loaded by other runs (65 minutes)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 677 s
  PASS  bench        16 of 16 items passed, 1459 s
  PASS  slack        36 of 36 items passed, 1944 s
  PASS  ir           2 of 2 items passed, 2392 s
  PASS  gatesim      24 of 24 items passed, 3006 s
  PASS  drc          3 of 3 items passed, 3610 s
  PASS  rtl          7 of 7 items passed, 3667 s
  PASS  mutants      2 of 2 items passed, 3925 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.021479 hold_slack_ns=0.000649 power_mw=97.564 die_area_um2=39994
  SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of release 1.0 (``runs/signoff.csv``), as they must on the same layout.

Own checks
----------

``make -k -o signoff-run signoff`` then ran every own check against that run's folder, the release run
standing in for the plain whole run that ``make signoff`` starts, since both judge the same layout and
configuration. It ended ``sign-off command and own checks passed``:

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
   * - ``scripts/vt_share.py``
     - SLVT 13.78% against 28%
   * - ``make clock-tree``
     - worst clock-pin slew 71.4 ps at SS against 80, every corner and mode
   * - ``make scan-shift``
     - 17 chains shifted with 0 wrong bits; after the capture under ``ring_rst_n`` the 31 ring flops with a
       reset at their reset values and the 16 core chains unchanged
   * - ``make xcheck``
     - PASS
   * - ``make floorplan-check``
     - every item PASS, regions 72.2 to 72.9% against 75%
   * - ``make equiv``
     - the equivalence checker proves the finished netlist equal to the RTL

Not run: a clean checkout. The build folder was that of a clean checkout of ``0cca5df`` from the session of
release 1.0, and every stage found its inputs unchanged.
