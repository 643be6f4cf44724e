Releases
========

Each release is signed off by sign-off's ``--release`` run on a new checkout
with an empty build folder, and by the project's own checks on the same
build. ``make signoff-all`` builds and signs off every release from one
checkout. The figures of each release stand below against those of the one
before, each with the run and commit that gave it.

Release 1.0.1
-------------

**Release 1.0.1** is the commit that names it here, on the layout of release
1.0 unchanged. Since 1.0 the Liberty models carry the block's own derates on
every arc and no clock uncertainty, shift-mode models stand beside the
functional ones, ``make view-compare`` passes at SS, TT and FF in both modes
and runs in ``make signoff``, and the scan shift simulation also checks a
capture under ``ring_rst_n``. Its verdict is sign-off's ``--release`` run
``release_101_clean``, from a new checkout of commit ``cc330fb`` with an
empty build folder (``runs/release_1_0_1.rst``): SIGNOFF PASS, 29 checks
passed, with the figures of the table below, and every own check passed on
the same build. ``make views`` writes the
hand-off views to ``build/txd/views/``: ``txd.gds``, ``txd.lef``, ``txd.v``,
``txd.spef``, the Liberty models ``txd_func_SS.lib``, ``txd_func_TT.lib``,
``txd_func_FF.lib`` and ``txd_shift_SS.lib``, ``txd_shift_TT.lib``,
``txd_shift_FF.lib``, and ``txd_func.sdc`` and ``txd_shift.sdc``.
``doc/integration.rst`` has the integration notes.

It is built by ``make signoff``, which runs every stage to GDS, the views,
the whole sign-off run and the own checks, into ``build/txd/``.

Targets against the figures of release 1.0.1 on commit ``cc330fb``: the layout of
run ``closure_f6_bank_slew_guard`` (``runs/runs.csv``; final DEF sha256
``21778e8e6a755066...``), sign-off's ``--release`` run ``release_101_clean`` on
it from a new checkout with an empty build folder (``runs/release_1_0_1.rst``),
its testbench runs, and the project's own checks on the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Core clock, setup at SS
     - 870 ps, slack >= 0
     - +21.5 ps (func SS), +150.2 TT, +208.8 FF; shift +208.0 SS
     - sign-off ``slack``
   * - Hold
     - >= 0
     - +0.6 ps at FF in func and shift (+11.3 SS, +5.9 TT)
     - sign-off ``slack``
   * - Tag loop, one cycle
     - slack >= 0 at SS
     - +58.3 ps on sign-off's SS extraction
     - ``make tag-loop``
   * - Hit latency
     - <= 7 cycles
     - 5 cycles
     - ``+test=workload``, sign-off ``goals``
   * - Hit throughput
     - 16 texels per cycle
     - 16
     - ``+test=workload``, sign-off ``goals``
   * - Fill throughput
     - 1 texel per lane per cycle
     - 1.0 at ``LANES`` = 4
     - ``+test=workload``, sign-off ``goals``
   * - Size
     - about 79,000 cells
     - 82,322 synthesized; 90,142 placed without taps (+9.5%), of them 1,197
       hold buffers
     - sign-off ``size``, ``scripts/cell_causes.py``
   * - Die area
     - 39,994 to 39,995 um2 bounding box
     - 39,994 um2
     - sign-off ``goals``
   * - SLVT share
     - <= 28% of cells
     - 13.8%
     - ``scripts/vt_share.py``
   * - Starting utilization
     - 62%
     - outline sized at 62%, 66.2% of the L core after placement
     - ``scripts/check_floorplan.tcl``
   * - Placement regions
     - sized at 70% of the synthesized cells; <= 75% placed
     - 72.2 to 72.9% placed
     - ``scripts/check_floorplan.tcl``
   * - Signal layers
     - M1 to M7
     - M2 to M7 used, nothing above M7
     - sign-off ``routing``
   * - Static IR drop
     - <= 3% per rail, aim <= 2.7%
     - VDD 1.14% (8.0 mV), VSS 1.63% (11.4 mV), on the banks' typical view
     - sign-off ``ir``
   * - Power
     - reported
     - 97.6 mW
     - sign-off ``power``
   * - Clock-path slew
     - <= 80 ps at every corner and mode
     - 71.4 ps at SS
     - ``scripts/clock_tree.tcl``, sign-off ``electrical``
   * - DRC
     - no violation
     - none, on the deck's sampled windows
     - sign-off ``drc``
   * - LVS, equivalence, gate-level simulation, crossings
     - pass
     - pass; the equivalence checker (``tools/``) proves the finished netlist equal
     - sign-off ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``;
       ``make equiv``
   * - Mutants, coverage
     - 85% and 70% caught, 90% lines and branches
     - 90% and 85% caught, lines 99.7%, branches 98.9%
     - sign-off ``mutants``, ``coverage``
   * - Scan and reset checks
     - every chain shifts, no X after reset
     - 17 chains shifted, 0 wrong bits; four-state reset check PASS
     - ``scripts/scan_shift.py``, ``make xcheck``
   * - Hand-off abstract
     - notch free of shapes
     - PASS (81 obstruction shapes, 931 pin shapes)
     - ``make abstract-check``

The flow's timing reads setup up to 12 ps worse and hold up to 1.8 ps better
than sign-off's at the worst endpoints (``make slack-compare``), and the 2 ps
hold margin covers that. The floorplan, clock and cell figures of every layout
run are in ``runs/runs.csv``.


Release 1.1
-----------

**Release 1.1** is release 1.0 with the invalidation ECO
(``doc/plan.rst``, Release 1.1 ECO), and is signed off. ``make eco-layout``
rebuilds it from the 1.0 layout, ``make eco-views`` writes its views to
``build/eco/views/`` under the names of the 1.0 views, and ``make
eco-signoff`` runs its sign-off (``signoff/txd_eco.toml``) and own checks;
``make signoff-all`` builds and signs off both releases from one checkout. Its
layout keeps every released cell in place and at its size. Its verdict is
sign-off's ``--release`` run ``eco11_release_clean``, from a new checkout of
commit ``4ad3348`` with an empty build folder (``runs/eco_invalidate.rst``):
SIGNOFF PASS, 30 checks passed, and every own check of ``make eco-signoff``
passed on the same build. The placement of the added cells is pictured in
``runs/eco_invalidate.rst`` (Layout).

Release 1.2
-----------

**Release 1.2** is release 1.1 with its leakage recovered by swapping cells
in place for flavours of higher Vt (``doc/plan.rst``, Release 1.2 leakage
recovery). No cell is added, removed or moved, the netlist, ports, pins,
clock tree and every metal and via layer are those of 1.1, and only the
cells' implant layers differ in the GDS. ``make power-layout`` rebuilds it
from the 1.1 layout, ``make power-views`` writes its views to
``build/power/views/``, and ``make power-signoff`` runs its sign-off
(``signoff/txd_power.toml``) and own checks. Its verdict is sign-off's
``--release`` run ``power12_release_clean`` on commit ``9034f6f``
(``runs/power_recovery.rst``): SIGNOFF PASS, 30 checks passed, with every
goal met (none added, removed or moved, ``power_mw`` at most 97.59,
``leakage_power_mw`` at most 2.2345). One own check is a listed miss: 12 endpoints
with under 10 ps of hold at FF lose 0.31 to 0.43 ps (``signoff/pending``,
``power_hold_*_FF``). The 1.0 column is run ``release_101_clean`` of release
1.0.1 on commit ``cc330fb``, the 1.1 column run ``eco11_release_clean`` on
``4ad3348``, and the 1.2 column the runs of ``runs/power_recovery.rst``
(Sign-off of release 1.2), in the table of figures by release below.

Release 1.3
-----------

**Release 1.3** is release 1.2 with 92 groups of spare cells in its
whitespace, for later fixes by metal alone, and with the hold of release
1.1 given back, its narrow input hold paths among it (``doc/plan.rst``,
Spare cells). Each group holds
two inverters, a NAND2, a NOR2, an AOI21, an OAI21, an AO22 as a 2:1 mux, a
BUFx4 and a scan flop, all RVT, with a TIEHI and a TIELO of its own: 828
spares and 184 ties, and every standard cell lies within 17.3 um of a group
(the plan's limit is 24 um). No released cell moves, no released wire
changes: the tie nets are routed among the released wires held as they are,
fill is taken out under the spares and put back round them, 46 cells
already on the narrow input hold paths take RVT, two capture clock nets are
kept clear of the tie wires, and six cells on the paths of the last hold
losses take RVT. ``make spare-layout`` builds it from the 1.2 database into
``build/spare/`` in two stages, ``make spare-unmended`` and the hold step
(two runs wrote the same final DEF, ``f97bbdb4a77aa53e...``), ``make
spare-views`` writes its
views to ``build/spare/views/``, and ``make spare-signoff`` runs its
sign-off (``signoff/txd_spare.toml``) and own checks, ``make spare-check``
(the spare plan, seen to fail on a spare with an open input) and ``make
spare-picture`` among them. ``doc/integration.rst`` (Release 1.3) has the
spares, the views, the leakage and how a metal-only change is made.

.. image:: images/txd_spares.png
   :alt: The 92 spare groups, each boxed in red over the placed cells, on a
         grid over the arm of the L above the bank row and the strip along
         the south edge

Its verdict is sign-off's ``--release`` run ``spare13_release_mended``:
SIGNOFF PASS, 30 checks, on a clone whose build folder began empty at
``1dbed2f`` and was brought forward to ``1aec011`` before the spare stages
and to ``3d35404`` (one record row) before the run, every stage before then
reporting its inputs unchanged (``runs/spare_cells.rst``, The release run
of the mended layout). The 12 input endpoints of release 1.2's miss stand
2.7 to 7.2 ps above their 1.1 hold at FF, and no endpoint under 10 ps of
hold at FF, TT or SS loses more than 0.01 ps against 1.1. An earlier 1.3
layout (``0a43eefd...``, run ``spare13_release_clean`` on ``3e07516``) also
passed sign-off but left 12 endpoints up to 0.025 ps short of their 1.1
hold, where the tie wires changed the extracted load of their clock nets;
it is not released. The 1.3 column below is the mended layout: the release
run, and the own checks on the same build and on another build of the
same layout.

Release 1.4
-----------

Release 1.4 restarts the five event counters with every snapshot, so that
each snapshot holds the events of one interval (``doc/interface.rst``,
Snapshots), as a metal-only change of the 1.3 layout wired from its spares
(``doc/plan.rst``, Counters cleared by the snapshot). The RTL and bench are
those of 1.1 patched further by ``eco/clear_rtl.patch`` and
``eco/clear_tb.patch``; the held copy loses its reset, a register ``clear``
restarts the counters one ``clk`` edge after a capture or a core reset, and
the acknowledge reaches the ring one edge later. Nineteen spares are used and
31 reset pins are tied off; every cell, its master and its place, fill
included, and the base layers are those of 1.3, and only Metal2 to Metal7
and V1 to V6 differ (``make clear-mask-check``). ``make clear-layout`` builds
it from the 1.3 database into ``build/clear/`` (two runs wrote the same final
DEF, ``aa0a7c77fdeaa661...``), ``make clear-views`` writes its views to
``build/clear/views/``, and ``make clear-signoff`` runs its sign-off
(``signoff/txd_clear.toml``) and own checks. ``doc/integration.rst``
(Release 1.4) has the driver's view, the spares left and the metal-only
steps as run, and ``runs/counter_clear.rst`` the record.

Release 1.4 is not signed off. Sign-off's ``--release`` run ``clear14_release``
(``runs/counter_clear.rst``, The release run) on commit ``8b4ecdc`` gave
SIGNOFF FAIL with 28 checks passed, every goal met, and two failed:
``record``, since the ``--record`` run had not been made, and ``equiv``,
which finds no partner for the two spare flops, the counters' bit 0 and the
held bits that hold the complement; that fault of the command is the row
``txd-clear:equiv``, and a second try with sign-off 1.6d (run
``clear14_equiv_retry``) still fails on it. The run ``clear14_record`` has
since written the release's rows into ``runs/signoff.csv``. The
layout also keeps +8.9 ps of setup at SS against the margin of +10 ps
(``clear_setup_SS_func``), 206 endpoints under 10 ps of hold at FF lose up
to 0.20 ps against 1.3 (``clear_hold_func_*``, ``clear_hold_shift_*``), and
the own proof of the final netlist against the synthesis stays undecided on
the released layout (``clear_equiv``). Release 1.3 stays the latest
signed-off release.

Figures by release
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (1.0.1)
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - Source
   * - Cells added, removed, resized, moved
     - \-
     - 207, 0, 0, 0 (goals: at most 800 added, none moved)
     - 0, 0, 55,137, 0 (goals: none added, removed or moved)
     - 1,012, 0, 52, 0 (goals: at most 1,012 added, none removed or moved)
     - 0, 0, 0, 0 (goals: none); nets rerouted 485 (goal: at most 500)
     - sign-off ``frozen``, ``goals``
   * - Cells swapped: SLVT to LVT, SLVT to RVT, LVT to RVT
     - \-
     - \-
     - 6,154, 2,072, 46,911 (3,561 of them registers)
     - 0, 0, 52 (46 for input hold, none a register; 6 in the hold step,
       three of them registers)
     - 0, 0, 0
     - ``build/power/recovery/reports/swaps.tsv``,
       ``build/spare/finish/reports/hold_swaps.tsv``,
       ``build/spare/hold/reports/hold_swaps.tsv``
   * - Cells by flavour: SLVT, LVT, RVT
     - 13.8%, 86.2%, 0
     - 13.8%, 86.2%, 0
     - 4.7%, 41.1%, 54.2%
     - 4.6%, 40.6%, 54.8%, spares counted
     - 4.6% SLVT, spares counted
     - ``make vt-share``, ``eco-vt-share``, ``power-vt-share``,
       ``spare-vt-share``
   * - Synthesized cells, registers
     - 82,322, 21,809
     - 82,476, 21,817
     - 82,476, 21,817
     - 82,476, 21,817
     - 82,211, 21,819 (the patched RTL)
     - sign-off ``design``
   * - Setup at SS func and shift, hold at FF (ps)
     - +21.5, +208.0, +0.6
     - +21.5, +116.8, +0.6
     - +12.5, +33.6, +0.6
     - +12.5, +33.6, +0.6
     - +8.9, +48.6, +0.6
     - sign-off ``slack``
   * - Tag loop at SS, sign-off's extraction (ps)
     - +58.3
     - +60.6
     - +49.5
     - +49.5
     - +49.4
     - ``make tag-loop``, ``eco-tag-loop``, ``power-tag-loop``,
       ``spare-tag-loop``
   * - Bench: hit texels per cycle, fill texels per lane cycle, hit latency
     - 16, 1.0, 5
     - 16, 1.0, 5
     - 16, 1.0, 5
     - 16, 1.0, 5
     - 16, 1.0, 5 (the 1.4 bench)
     - sign-off ``bench``, ``goals``
   * - Power at TT: total, internal, switching, leakage (mW)
     - 97.6
     - 97.59, 63.12, 8.12, 2.349
     - 97.14, 62.85, 8.06, 2.229
     - 97.14, 62.85, 8.06, 2.229
     - 97.14, 62.85, 8.07, 2.228 (the run's instance table, banks at 24.0 mW)
     - sign-off ``power``
   * - Power at TT: clock, sequential, combinational, banks (mW)
     - \-
     - 7.02, 9.46, 5.10, 76.01
     - 7.01, 9.37, 4.75, 76.01
     - 7.01, 9.37, 4.75, 76.01
     - not read for 1.4
     - sign-off ``power``
   * - Standard-cell leakage at SS and TT (uW), banks apart
     - \-
     - 2,160.7 and 286.8
     - 1,296.2 and 166.1 (60.0% and 57.9% of 1.1; target 60%)
     - 1,297.2 and 166.1, spares 1.23 and 0.09 (limit 1,309 at SS)
     - 1,300.6 and 166.0 (limit 1,309 at SS)
     - ``make power-leakage``, ``spare-leakage``
   * - Banks' leakage, every corner (uW, typical view, estimate)
     - 2,062.4
     - 2,062.4
     - 2,062.4
     - 2,062.4
     - 2,062.4
     - sign-off ``power``
   * - IR drop
     - 1.63%
     - 1.68%
     - 1.67%
     - 1.67%
     - 1.67%
     - sign-off ``ir``
   * - Mutants caught, lines, branches
     - 90%, 99.7%, 98.9%
     - 90%, 99.7%, 99.4%
     - 90%, 99.7%, 99.4% (the 1.1 bench)
     - 90%, 99.7%, 99.4% (the 1.1 bench)
     - 90%, 99.65%, 99.17% (the 1.4 bench)
     - sign-off ``mutants``, ``coverage``
   * - Equivalence
     - the finished netlist equal to the RTL
     - the final netlist equal to the patched RTL's synthesis, register by
       register, and that synthesis equal to the patched RTL
     - as for 1.1, with a planted fault found
     - as for 1.2, with a planted fault found
     - the synthesis equal to the patched RTL and a planted fault found;
       the final netlist of an earlier 1.4 layout equal to that synthesis,
       register by register, that of the released layout undecided on 24 to
       28 lane points within the budget; sign-off's ``equiv`` fails on its
       pairing of registers by name (``txd-clear:equiv``)
     - sign-off ``equiv``, ``rtl``; ``make equiv``, ``eco-equiv``,
       ``power-equiv``, ``spare-equiv``

Nothing stays open for releases 1.0.1 and 1.1 in ``signoff/pending``, for
release 1.2 only the own row ``power_hold_*_FF``, and none for release
1.3. Five mutants
survive the patched bench, all in logic that the ECO does not change; each is
worked through to the ports in ``runs/eco_invalidate.rst`` (Surviving
mutants), and none changes an output there.

