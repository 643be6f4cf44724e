Frozen outline
==============

The outline of ``txd`` was frozen at RTL freeze (``doc/plan.rst``, RTL freeze): a bounding box of 237.384 x
168.480 um with the notch's inner corner at (142.452, 84.240) um. Until commit ``18b2e2c`` the flow's settings
derived it again at every build, scaling a first outline by the square root of the synthesized area; the
settings now hold it as 4,396 sites by 624 rows with the notch corner at site 2,638 and row 312
(``flow/txd/config.tcl``), which gives the same numbers, double for double. The locked limits bound the goal
``die_area_um2`` from 39,994 to 39,995 um2.

Rebuilt release 1.0
-------------------

Run ``outline_frozen_clean`` (``runs/runs.csv``): a new clone of commit ``18b2e2c`` whose build folder began
empty ran ``make finish outline-check outline-fault``, with the thread count pinned at 8. Beside it a new clone of
the commit before, ``aa151d0``, whose settings still scaled the outline, ran ``make finish`` in an empty build
folder of its own.

- Both wrote the floorplan ``DIEAREA ( 0 0 ) ( 0 168480 ) ( 142452 168480 ) ( 142452 84240 ) ( 237384 84240 )
  ( 237384 0 )`` and the same DEF at every stage: floorplan ``caccda08...``, placement ``baa71c21...``, clock tree
  ``77e5df80...``, routing ``7c7de059...``, ECO ``b630319d...``.
- Both wrote the final DEF ``21778e8e6a755066...``, the hash of release 1.0 since run
  ``closure_f6_bank_slew_guard`` (``runs/release_1_0_1.rst``), and the same final netlist and SPEF. The two GDS
  files differ only in the date fields of their library and structure records (844 bytes); ``strmcmp`` of KLayout
  finds no difference between them.
- The later releases' stages, run on the new build after it (``make clear-layout clear-synth``), wrote their
  final DEFs again: 1.1 ``d0a34489...``, 1.2 ``fac635da...``, 1.3 ``f97bbdb4...`` (unmended ``3b8d031f...``) and
  1.4 ``aa0a7c77...``.

Sign-off of the rebuilt layout
------------------------------

``signoff run signoff/txd.toml --release -j 4`` on the new build, after ``make views``, with the limits that bound
the die area from both sides (55 minutes, beside the later releases' stages)::

  PASS  equiv        6 of 6 items passed, 133 s
  PASS  slack        36 of 36 items passed, 869 s
  PASS  ir           2 of 2 items passed, 1676 s
  PASS  gatesim      24 of 24 items passed, 2543 s
  PASS  drc          3 of 3 items passed, 2829 s
  PASS  mutants      2 of 2 items passed, 3199 s
  PASS  rtl          7 of 7 items passed, 3298 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals read ``die_area_um2`` 39,994 against at least 39,994 and at most 39,995. Setup is +21.5 ps at SS in func
and +208.0 ps in shift, hold +0.6 ps at FF, IR drop 1.63%, as in run ``release_101_clean``; the rtl check rests
839 of 66,128 compare points on random cycles, as it notes.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` reads the DEF's ``DIEAREA`` line as text and compares its corners with the L that
the settings give, in database units; a line that it cannot parse, or a DEF without one, fails. ``make
outline-check`` runs it with the items outline, notch and pins on the routed DEF of release 1.0, and the routed
runs of the floorplan checks of releases 1.1 to 1.4 now judge the outline too. On the new build:

- ``make outline-check``: PASS outline, notch (0 instances and 0 rows in the notch) and pins (929 ports on their
  edges).
- ``make outline-fault``: a copy of the routed DEF whose east edge lies one site further east (237,438 instead
  of 237,384) fails with ``FAIL outline`` and ``END check_floorplan: 1 failed``, as it must.
- ``make eco-floorplan-check power-floorplan-check spare-floorplan-check clear-floorplan-check``: every item
  passes, the outline of each routed DEF among them.

``signoff lock`` passes with the limits copied in unchanged.
