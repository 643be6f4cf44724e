Release 1.3: spare cells and the input hold of 1.1
==================================================

Release 1.3 is the routed 1.2 layout with 92 groups of spare cells in its
whitespace and the narrow input hold paths of release 1.1 given back
(``doc/plan.rst``, Spare cells). ``make spare-layout`` builds it into
``build/spare/`` from the 1.2 database; ``signoff/txd_spare.toml`` signs it
off. This record holds the stage's runs in the order they were made, what
each showed, and the verdict.

The first layout signed off (final DEF ``0a43eefd29cd3277...``, run
``spare13_release_clean`` below) left 12 endpoints short of their 1.1 hold
by up to 0.025 ps. The layout now released is the mended one (final DEF
``f97bbdb4a77aa53e...``, run ``spare13_release_mended``, The release run of
the mended layout), whose own checks are under Own checks.

Development runs
----------------

All on the 1.2 final database (DEF ``fac635da52129138...``), with the flow's
thread count pinned at 8.

``spare_dev``: incremental routing in the flow's own session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage placed the groups, connected the ties and ran the router's
incremental global and detailed routing on the whole database, as the 1.1
ECO did. The tie nets routed in seconds with no violation, but the router
also rewired 363 released nets near the spares, nine clock nets among them
(``clknet_6_5__f_clk``, a trunk, and eight leaves), found by comparing the
NETS sections of the 1.2 and the new DEF. Sign-off's ``--only slack`` on
it passed, but ``scripts/hold_compare.py`` against release 1.1 found 55
endpoints under 10 ps of hold at FF that lost 0.01 to 0.06 ps. The same
run also showed that a net named like a cell stops sign-off's netlist
reader: the tie nets are named ``spare_gNN_hi`` and ``spare_gNN_lo`` since.

``spare_dev2``: every released wire held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was split so that the router sees every released net as special
wiring in a scratch DEF and routes only the 184 tie nets, which are then
spliced into the layout (``flow/txd/held_wires.py``). The splice leaves all
93,419 released nets byte for byte as in 1.2. On the way:

- Placed where only fill stood, 21 spare pins had no access point among the
  held wires. Leaving out sites whose Metal1 a released wire covers, or more
  than three of whose six Metal2 tracks are taken (``flow/txd/route_room.py``),
  and a site of clearance from released cells, left 3 to 5; the stage now
  places those cells again elsewhere, up to six placements.
- The router's access to a pin did not always see the held wires: 20 spare
  flops got pin vias on held Metal2 wires, which only the splice's own check
  and the extraction (47 shorts) found. The scan flop has pins and shapes of
  its own on five Metal2 tracks, so it now stands only where no released wire
  takes any of them, up to 24 um from its grid point, and the splice fails
  on any routed shape that touches a held wire.

The stage then routed at its second placement, and two runs from the same
database (``spare_dev2`` and the clean build's) wrote the same final DEF
(``aac44e7f3193b78a...``). Sign-off on it: ``drc`` PASS (973 s, 82 of 408
windows), ``frozen`` PASS with the cells that take RVT named, ``structure``,
``equiv``, ``placement``, ``electrical`` and ``slack`` PASS.

``scripts/hold_compare.py`` against release 1.1 still failed: 74 endpoints
under 10 ps at FF lost up to 0.09 ps, 4 at TT up to 0.02 ps, none at SS;
the 12 input paths of release 1.2's miss were no longer among them. Timing
one of them in a session of one corner on sign-off's own extraction showed
the cause, ``u_store.u_arbiter.u_r2.conflict[12][11]`` at its scan input:

.. list-table::
   :header-rows: 1

   * - Read at FF, sign-off's extraction (ps)
     - 1.2
     - ``spare_dev2``
   * - Launch clock
     - 186.459
     - 186.453
   * - Data arrival at SI
     - 227.352
     - 227.349
   * - Capture clock
     - 214.751
     - 214.812
   * - Hold time
     - 6.343
     - 6.370
   * - Slack
     - 7.185
     - 7.094

The capture clock came 0.06 ps later and its slower edge asked 0.03 ps more
hold time: a tie wire beside the register's clock leaf. The other losses
read the same way. In the scratch DEF every clock wire is therefore held one
track pitch wider on each side, so that the tie nets keep a free track from
the clock tree.

Port paths
~~~~~~~~~~

The flow times inputs and outputs from a reference register near the mean
clock arrival. With both corners in one session the fast corner's input hold
paths read tens of ps better than sign-off's; in a session of one corner in
the layout tool, input hold agreed with sign-off's within 3.3 ps but outputs
were 22 to 54 ps apart, since that tool takes the reference register's early
arrival for an output where sign-off takes the late one. In sign-off's timer,
one corner a session, on the flow's extraction, hold agreed within 1.8 ps
but setup was up to 27.7 ps apart (``scan_out[9]``): the flow's extraction
gives the net after ``rebuffer13028`` 10.2 fF, sign-off's 12.9 fF. Extracted
as sign-off extracts (the rules' first model, the platform's via resistances,
``flow/txd/port_extract.tcl``), the same net came out at 12.8593 fF, equal to
sign-off's, and the path's slack equal to sign-off's 36.63 ps. The stage's
port reads use that extraction since: the 1.1 input hold of
``u_req.skid_request[1]`` reads 9.50 ps and that of 1.2 9.07 ps, sign-off's
own figures.

``spare_dev4``: clock wires kept clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the clock wires held one pitch wider and the port reads on sign-off's
extraction, 55 input hold paths were under 12 ps in release 1.1, needing up
to 1.43 ps over the start, and 46 cells already on them took RVT. The first
``--release`` run, on the ``spare_dev2`` layout in the clean build (commit
``35aa4dc``), was stopped after its ``routing`` check failed: one
``Lef58CutSpacingTable`` violation on V3 between ``spare_g68_lo`` and
``u_store.u_crossbar._01783_``, at (76.707, 19.284) um. The router had put
a tie via too near a held via, and ``spare_dev4`` had the same one. The
router's own rule check, run round each group's tie nets on the spliced
layout (``flow/txd/spare_drc.tcl``), finds it in under a second, so the
stage now turns such a spot into a routing blockage and routes the ties
again.

``spare_dev5`` and ``spare_dev6``: the spots kept out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the violation's spot turned into a blockage, the router took
``spare_g68_lo`` round it on Metal4, and the new route touched another held
Metal4 wire; kept out in turn, the next route found the next one. The loop
did not converge, and both runs were stopped. The tie nets are
short (a group's ties stand within 12 um of its spares), and the spots that
the splice and the rule check found in these runs lay on V3 and Metal4, so
the ties are now routed on Metal2 and Metal3 alone
(``flow/txd/spare_route.tcl``).

``spare_dev8``: Metal2 and Metal3 in detailed routing too
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean build of commit ``7730408`` repeated the loop: global routing kept
to Metal2 and Metal3, but the router's report gave Metal7 as its top layer,
and detailed routing still took ``spare_g68_lo`` over Metal4 and Metal5 to
the pin of ``spare_g68_buf`` and touched held Metal4 wires there. That run
was stopped at its fourth routing. With detailed routing held to Metal2 and
Metal3 as well (``-bottom_routing_layer`` and ``-top_routing_layer``), the
same net touched a held Metal3 wire and then came too near held Metal2
wires (end-of-line spacing), each time within 0.35 um of the buffer's
outline: the buffer's input could not be reached cleanly where it stood,
and keeping the spots out only moved the next one. That run was stopped at
its fifth routing.

``spare_dev9``: a spot near a spare places the spare again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A touching shape or rule violation within two rows (0.54 um) of a spare is
now laid to the nearest spare's pin access, and that spare is placed again;
only a spot further away becomes a blockage. In its first routing six
spares had no access point (``spare_g06_oai``, ``spare_g11_aoi``,
``spare_g12_aoi``, ``spare_g25_aoi``, ``spare_g57_oai``, ``spare_g69_aoi``),
in its second ``spare_g68_lo`` touched a held Metal3 wire beside
``spare_g68_buf``, and the third routed every tie net with no touching
shape and no rule violation round any of the 92 groups. Then 55 input hold
paths under 12 ps in release 1.1 needed up to 1.43 ps, and the 46 cells of
the ``[frozen]`` list took RVT, with no path short of its need; two cells
on ``u_fe.u_fetch_queue.fetch_valid`` kept their flavour for setup. The
flow's own timing: setup 11.44 ps at SS (12.01 before), hold 2.10 ps (2.10
before), tag loop 45.07 ps (45.07 before). Final DEF ``a0925df01c41091d...``.

Sign-off's ``--only slack,frozen`` and ``--only drc`` on ``spare_dev9``
(``-D layout=``, folders of their own) passed: setup +12.46 ps at SS, hold
+0.64 ps at FF, ``frozen`` 8 of 8 items with the 46 names, ``drc`` 3 of 3
items (82 of 408 windows, 1,107 s). The input hold paths came back:
``u_req.skid_request[1]`` 9.50 ps in 1.1, 14.57 ps here, and
``u_fe.u_fetch_queue.fetch_valid`` 6.53 and 10.13 ps. But
``scripts/hold_compare.py`` against 1.1 failed on endpoints that the swaps
do not touch: 39 endpoints under 10 ps at FF in each mode lost 0.01 to
0.03 ps, 4 at TT, none at SS. Against 1.2 (its own ``--only slack`` run)
the same endpoints lost the same, so the loss is the spares'.

One of them, ``g_group[0].u_buffer.next_block[379]`` at its D pin, timed in
a session of one corner on sign-off's own FF extraction of each layout:

.. list-table::
   :header-rows: 1

   * - At FF, func (ps, fF)
     - 1.2
     - ``spare_dev9``
   * - Load of ``clknet_leaf_15_g_group_0__u_buffer__1584_``
     - 12.8310
     - 12.8591
   * - Capture clock at the register
     - 223.0034
     - 223.0152
   * - Hold time
     - 5.5411
     - 5.5458
   * - Slack, this reading
     - 12.9002
     - 12.8832

The leaf's extracted net carries 0.034 fF of coupling to
``spare_g25_lo``, whose Metal3 wire runs 72 nm (two pitches) beside the
leaf's for about 1 um: the one-pitch clearance left a free track between
them, but the platform's extraction rules couple Metal3 wires up to a
spacing of 0.108 um and give nothing only from 0.144 um. Over the layout,
183 clock nets coupled 1.45 fF to tie nets and 0.12 fF to the spares'
own pins (at most 0.012 fF on one net). The clearance is since the rules'
reach on Metal1 to Metal3, for the tie wires and for the sites of the
spares (``doc/plan.rst``, Spare cells).

The stage at the rules' reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With clock wires counted 90, 162 and 126 nm wider on Metal1 to Metal3, in
the scratch DEF and in the room check, the first placement on the clean
build (commit ``db286bf``) found no site for the flop of group 08, which
stands among the request unit's registers, within 24 um of its grid point.
Placed after its group's gates and ties, round their centre, that flop needs
31.69 um and every other flop under 30 um (a trial placement with a wide
limit, held to ``scripts/spare_check.py``); the flop's limit is 32 um since.
On that trial placement the tie nets' first routing left three spares
without an access point (``spare_g49_nand``, ``spare_g69_aoi``,
``spare_g90_aoi``); placed again, the second routing had ``spare_g68_lo``
touching a held Metal3 wire beside ``spare_g68_buf`` and 7 rule violations
round three groups, which the stage's loop meets by placing those spares
again or keeping the spots out.

The release layout
------------------

The clean build of commit ``6ee7a41``, whose build folder began empty at
the start of this session (1.0, 1.1 and 1.2 rebuilt there first, final DEFs
``21778e8e...``, ``d0a34489...`` and ``fac635da...`` again), ran the stage
with the thread count pinned at 8:

1. First routing: ``spare_g49_nand``, ``spare_g69_aoi`` and
   ``spare_g90_aoi`` had no access point and were placed again.
2. Second: ``spare_g68_lo`` touched a held Metal3 wire within two rows of
   ``spare_g68_buf``, which was placed again.
3. Third: no touching shape; the rule check found 6 violations on tie nets
   (a short of ``spare_g56_hi`` to ``VDD`` on Metal3, end-of-line spacing of
   ``spare_g68_lo`` on Metal3, a short of ``spare_g82_hi`` to a register's
   Metal2 shapes), each within two rows of a spare: ``spare_g56_nand``,
   ``spare_g68_tie_lo`` and ``spare_g82_tie_hi`` were placed again.
4. Fourth: every tie net routed, no touching shape, no rule violation round
   any group.

The hold step then gave the 55 input hold paths under 12 ps in release 1.1
up to 1.43 ps by 46 swaps to RVT, the same 46 cells as in ``spare_dev9``.
The flow's own timing: setup 11.45 ps at SS (12.01 before), hold 2.10 ps
(2.10), tag loop 44.93 ps (45.07). Final DEF ``0a43eefd29cd3277...``.
The tie wires keep the rules' reach from every clock wire
(``scripts/tie_clearance.py`` on the final DEFs): beside a clock wire on
the same layer the nearest tie wire stands 180 nm off on Metal2 and 162 nm
on Metal3, where in ``spare_dev9`` they came as near as 54 nm on both. There
remain 1,082 places where a tie wire crosses a clock wire on the next layer
(415 on Metal2 under Metal3, 131 on Metal3 over Metal2, 536 on Metal3 under
Metal4), which the clearance does not forbid.

Sign-off of release 1.3
-----------------------

On the first release layout (``0a43eefd...``) in the clean build, each run
in a folder of its own:

- ``--only drc`` on the first GDS of that layout (``spare_drc``): PASS, 3 of
  3 items, 1,120 s, 82 of the die's 408 windows.
- ``--only bench,size,placement,routing,power,slack,constrained,exceptions
  --record`` (``txd-spare``): every check PASS; it wrote the 16 figures of
  ``txd-spare`` in ``runs/signoff.csv``. Its timing and power folders serve
  the own checks below.
- ``--release`` (``spare13_release_clean``): SIGNOFF PASS, see The release
  run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Target
   * - Setup at SS, func and shift (ps)
     - +12.5, +33.6
     - +12.5, +33.6
     - at least +10
   * - Hold at FF, both modes (ps)
     - +0.6
     - +0.6 (0.638)
     - at least 0
   * - ``power_mw`` at TT
     - 97.14
     - 97.140
     - at most 97.20
   * - ``leakage_power_mw`` at TT
     - 2.2285
     - 2.2285
     - at most 2.235
   * - internal, switching (mW); clock, sequential, combinational, banks
       (mW)
     - 62.85, 8.06; 7.01, 9.37, 4.75, 76.01
     - 62.85, 8.06; 7.01, 9.37, 4.75, 76.01
     - reported
   * - Standard-cell leakage at SS, TT, FF (uW), banks apart
     - 1,296.2, 166.1, 100.5
     - 1,297.3, 166.1, 100.6 (spares 1.23 at SS, 0.09 at TT)
     - at most 1,309 at SS
   * - Placed cells (taps, fill and decap apart)
     - 90,349
     - 91,361 (1,012 spares and ties)
     - \-
   * - Wire length (um)
     - 871,903
     - 873,619
     - \-

The release run
~~~~~~~~~~~~~~~

``signoff run signoff/txd_spare.toml --release -j 4`` (run
``spare13_release_clean``, folder ``txd-spare-release``) ran on the clean
checkout at commit ``3e07516``, on the layout and views built there from
an empty build folder (the checkout was brought forward from ``7a1b59c``
through ``6ee7a41``; each step changed only the spare stage, which was built
again, and the earlier stages reported ``inputs unchanged``). It took 70
minutes beside the own checks::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 65 s
  PASS  size         2 of 2 items passed, 88 s
  PASS  grid         7 of 7 items passed, 89 s
  PASS  structure    6 of 6 items passed, 114 s
  PASS  design       14 of 14 items passed, 171 s
  PASS  frozen       8 of 8 items passed, 363 s
  PASS  lvs          7 of 7 items passed, 571 s
  PASS  macros       7 of 7 items passed, 811 s
  PASS  equiv        6 of 6 items passed, 952 s
  PASS  parasitics   3 of 3 items passed, 1316 s
  PASS  electrical   13 of 13 items passed, 1316 s
  PASS  slack        36 of 36 items passed, 1331 s
  PASS  corners      11 of 11 items passed, 1334 s
  PASS  crossings    9 of 9 items passed, 1399 s
  PASS  bench        16 of 16 items passed, 1855 s
  PASS  power        4 of 4 items passed, 1903 s
  PASS  routing      6 of 6 items passed, 1919 s
  PASS  coverage     3 of 3 items passed, 2377 s
  PASS  ir           2 of 2 items passed, 2452 s
  PASS  gatesim      24 of 24 items passed, 3368 s
  PASS  rtl          7 of 7 items passed, 3403 s
  PASS  exceptions   3 of 3 items passed, 3780 s
  PASS  constrained  19 of 19 items passed, 3781 s
  PASS  clocks       16 of 16 items passed, 3782 s
  PASS  sdc          23 of 23 items passed, 3783 s
  PASS  drc          3 of 3 items passed, 3822 s
  PASS  mutants      2 of 2 items passed, 4193 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txd-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: ``cells_added`` 1,012 (goal at most 1,012), ``cells_removed``
0, ``cells_moved`` 0, ``cells_resized`` 46, ``nets_rerouted`` 184, the tie
nets alone; setup +12.5 ps at SS, hold +0.64 ps at FF; power 97.14 mW
(goal at most 97.20), leakage 2.2285 mW (goal at most 2.235); IR drop 1.67%
(11.7 mV); mutants 90% (control 90%), lines 99.7%, branches 99.4%. The
``[frozen]`` items ports, pins, pin order, outline, placement, netlist and
clock tree passed against the 1.2 final DEF with the spares and the 46
swapped cells named under ``except``. Later commits change the
documentation, the own checks' gating and the floorplan check's count of
spare flops, none of the stage's inputs.

Hold against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_compare.py`` on sign-off's timing of release 1.1 (its
``--only slack`` run, ``txd-eco-timing``) and of the release layout: TT and
SS PASS in both modes; FF FAIL in both modes, 12 endpoints under 10 ps that
lost more than 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint (FF, func and shift alike)
     - 1.1 (ps)
     - 1.3 (ps)
   * - ``g_group[1].g_lane[0].u_lane.texel[13]`` SI
     - 8.695
     - 8.670
   * - ``g_group[1].g_lane[0].u_lane.texel[17]`` SI
     - 7.654
     - 7.639
   * - ``g_group[0].u_buffer.current_block[309]`` SI
     - 7.602
     - 7.589
   * - ``u_tag.g_tag[13].tag[0]``, ``tag[14]`` SI
     - 9.197, 9.099
     - 9.184, 9.086
   * - ``u_fe.u_header.weight_range[9]`` D
     - 9.776
     - 9.763
   * - ``g_group[0].u_buffer.current_block[151]``, ``[25]``, ``[263]``,
       ``[431]`` D
     - 9.914, 8.589, 9.551, 8.755
     - 9.903, 8.578, 9.540, 8.745
   * - ``g_group[0].u_buffer.next_block[123]``, ``[379]`` D
     - 7.770, 4.908
     - 7.759, 4.898

The 12 input endpoints of release 1.2's miss all came back: at FF in each
mode ``u_req.skid_request[1]`` 9.500 ps in 1.1, 9.073 in 1.2, 14.980 in
1.3; ``u_req.head_request[123]`` 3.659, 3.232, 6.357;
``u_fe.u_fetch_queue.fetch_valid`` 6.533, 6.220, 10.541; the others 5.4 to
7.2 ps above 1.1. Worst hold at FF is +0.638 ps against +0.63 in 1.1.

Timed in a session of one corner on sign-off's FF extraction, the capture
leaf of ``g_group[0].u_buffer.next_block[379]``
(``clknet_leaf_15_g_group_0__u_buffer__1584_``) now carries 0.0157 fF
more than in 1.2 (12.8467 against 12.8310 fF with its pins), against
0.0281 fF in ``spare_dev9``: 0.0188 fF more to ground and 0.003 fF less
coupling to two data nets, with ``spare_g25_hi`` 306 nm from the leaf's
Metal3 wires. The extraction rules give a wire's ground capacitance by the
distance to its nearest neighbour, and a tie wire that becomes that
neighbour changes it even beyond the coupling reach. The loss is listed as
the own row ``spare_hold_*_FF`` of ``signoff/pending``; the
``make spare-hold-compare`` target holds it to that row.

A hold ECO by Vt swaps on the routed database, outside the release at
that commit (``flow/txd/spare_hold.tcl``, on the list that
``scripts/hold_targets.py`` wrote from the two sign-off runs), gave ten of
the twelve their loss back and more by ten swaps on their paths. It left
two, each fed straight from a register's output with no cell between:
``current_block[309]`` from ``u_fe.g_group[3].stored_weights[11]``, whose
RVT flavour cost hold at registers on its clock leaf in the flow's reading,
and ``texel[13]`` from ``g_group[1].g_lane[0].u_lane.stage2_pair[19]``,
whose LVT or RVT flavour cost setup on a path under 20 ps. That trial's
layout was not signed off.

Both were timed in a session of one corner on sign-off's FF extraction of
release 1.2 and of this layout, with sign-off's constraints (the flat
figures run about 8 ps above sign-off's own, which adds the constraints'
own procedures; the differences are what is read). Only the capture clock
moved: the gated clock of ``g_group[1].g_lane[0]``'s texel registers (net
``g_group[1].g_lane[0].u_lane._00505_``, from the ``u_stage3_gate`` clock
gate) carried 9.2384 fF against 9.1911, and the capture came 0.026 ps
later; a ``spare_g33_lo`` wire ran on Metal2 under its Metal4 wire for
1.6 um. The leaf of ``current_block[309]``
(``clknet_leaf_19_g_group_0__u_buffer__1583_``) carried 0.018 fF more. In
sign-off's SPEF the added capacitance sits on the nets' ground capacitance,
with a coupling entry of 0 to the tie net: the rules' tables give a wire's
capacitance to ground by its neighbours beside, over and under it, so a
tie wire two layers below a clock wire changes that wire's context. 580
of the 1,729 clock-tree nets named ``clknet_*`` changed their total
capacitance against 1.2, by -0.010 to +0.047 fF.

Keeping every tie wire off every clock wire within two layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tried by hand on the release layout's placement, not taken:

- Routing blockages on Metal2 and Metal3 over and under every clock shape
  on Metal1 to Metal5 within 3 um of a group (151,174 blockages): the tie
  nets' global routing overflowed 534 edges and detailed routing ended with
  855 violations round the blockages, the spares standing where they were.
- Rows closed to spares under every clock wire on Metal2 to Metal4 as well:
  58% of the row length (62,483 of 107,260 um) was closed against 43%
  before, and ``spare_cells.tcl`` stopped at ``no room for spare_g07 flop
  within 32.0 um of its group's centre``; with Metal2 and Metal3 alone 53%,
  and the same stop.

The clock nets kept clear and the hold step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both stages are in ``flow/spare.mk`` since: ``make spare-unmended`` places
and routes the spares into ``build/spare/unmended``, and ``make
spare-layout`` runs the hold step on it into ``build/spare/layout``, each
with its own stamp. The two capture clock nets above are listed in
``flow/txd/spare_shadow_nets.txt``; every shape of theirs, on whatever
layer, becomes a routing blockage on Metal2 and Metal3 grown by 0.4 um in
the scratch DEF (``flow/txd/held_wires.py --shadow-nets``). ``make
spare-hold-targets`` runs sign-off's ``--only slack`` on the unmended layout
and writes ``flow/txd/spare_hold_targets.tsv``, which names that layout's
DEF; the hold step stops on another.

``spare_dev10`` (clean build, commit ``1dbed2f`` with the change): the list
named the Metal4 net ``clknet_leaf_1_g_group_0__g_lane_0__u_lane__00505_``,
which had the same 0.047 fF rise in the SPEF comparison as the gate's own
output net, and not that net. The stage routed clean at the third routing
(final DEF ``64598145a6664417...``). Sign-off's ``--only slack`` passed,
setup +12.5 ps, hold +0.64 ps; against 1.1 at FF, six endpoints under 10 ps
lost more than 0.01 ps in each mode, ``texel[13]`` still among them (0.03
ps), ``current_block[309]`` no longer, and one at TT
(``g_group[0].u_buffer.next_block[46]``, 0.01 ps from 9.97). The gate's
output net still carried 9.2384 fF: the list held the wrong net.

``spare_dev11``: the list names ``g_group[1].g_lane[0].u_lane._00505_``
(names are read without the DEF's escapes). The stage routed clean at the
fourth routing (1,012 cells, 46 RVT swaps for input hold, flow setup
11.45 ps, hold 2.10 ps; unmended DEF ``3b8d031fa6338118...``). Sign-off's
``--only slack`` on the unmended layout passed; against 1.1, TT and SS PASS
in both modes, and at FF six endpoints lost 0.010 to 0.013 ps in each mode:
``g_group[0].u_buffer.next_block[123]`` and ``[379]`` at D,
``g_group[1].g_lane[1].u_lane.stage1_endpoints[148]`` at SI,
``u_fe.u_header.weight_range[9]`` at D and ``u_tag.g_tag[13].tag[0]`` and
``tag[14]`` at SI. ``texel[13]`` and ``current_block[309]`` were no longer
among them. The hold step took the six from that list and swapped six
cells to RVT, each endpoint gaining 1.94 to 8.40 ps in the flow's reading:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Lost (ps)
     - Gain in the flow (ps)
     - Cell to RVT
   * - ``g_group[0].u_buffer.next_block[123]`` D
     - 0.011
     - 1.942
     - ``u_fe._4541_`` (INVx1)
   * - ``g_group[0].u_buffer.next_block[379]`` D
     - 0.010
     - 1.945
     - ``u_fe._4716_`` (INVx1)
   * - ``g_group[1].g_lane[1].u_lane.stage1_endpoints[148]`` SI
     - 0.012
     - 8.403
     - ``g_group[1].u_buffer.current_block[575]`` (launching SDFHx1)
   * - ``u_fe.u_header.weight_range[9]`` D
     - 0.013
     - 3.016
     - ``u_fe.u_header._2832_`` (INVx1)
   * - ``u_tag.g_tag[13].tag[0]`` SI
     - 0.013
     - 8.131
     - ``u_tag.g_tag[5].tag[0]`` (launching SDFHx1)
   * - ``u_tag.g_tag[13].tag[14]`` SI
     - 0.013
     - 8.304
     - ``u_tag.g_tag[21].tag[16]`` (launching SDFHx1)

The flow's setup (11.45 ps), hold (2.10 ps) and tag loop (44.93 ps) did
not move. Final DEF ``f97bbdb4a77aa53e...``.

The release run of the mended layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new clone of commit ``1dbed2f`` with an empty build folder built
releases 1.0, 1.1 and 1.2 (``make power-layout``: final DEFs
``21778e8e...``, ``d0a34489...`` and ``fac635da...``, as before). It was
brought forward to ``1aec011`` before the spare stages, and ``make
spare-layout spare-views`` wrote the unmended DEF ``3b8d031fa6338118...``
and the final DEF ``f97bbdb4a77aa53e...`` (GDS ``56cfee00b7e3de76...``),
the same as ``spare_dev11`` on the other build: two runs, one DEF. The
``--record`` run on that other build changed one row of
``runs/signoff.csv`` (``wire_length_um`` 873,645), committed as ``3d35404``;
the clone was brought forward to it, every stage reporting its inputs
unchanged, and ``signoff run signoff/txd_spare.toml --release -j 4`` ran
there (run ``spare13_release_mended``, 62 minutes):

.. code-block:: text

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 57 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  size         2 of 2 items passed, 78 s
  PASS  structure    6 of 6 items passed, 108 s
  PASS  design       14 of 14 items passed, 187 s
  PASS  frozen       8 of 8 items passed, 435 s
  PASS  lvs          7 of 7 items passed, 609 s
  PASS  equiv        6 of 6 items passed, 759 s
  PASS  crossings    9 of 9 items passed, 768 s
  PASS  macros       7 of 7 items passed, 949 s
  PASS  bench        16 of 16 items passed, 1244 s
  PASS  parasitics   3 of 3 items passed, 1520 s
  PASS  electrical   13 of 13 items passed, 1521 s
  PASS  slack        36 of 36 items passed, 1525 s
  PASS  corners      11 of 11 items passed, 1525 s
  PASS  routing      6 of 6 items passed, 1656 s
  PASS  coverage     3 of 3 items passed, 1692 s
  PASS  power        4 of 4 items passed, 2805 s
  PASS  gatesim      24 of 24 items passed, 3084 s
  PASS  ir           2 of 2 items passed, 3086 s
  PASS  exceptions   3 of 3 items passed, 3145 s
  PASS  constrained  19 of 19 items passed, 3146 s
  PASS  clocks       16 of 16 items passed, 3146 s
  PASS  sdc          23 of 23 items passed, 3147 s
  PASS  rtl          7 of 7 items passed, 3258 s
  PASS  drc          3 of 3 items passed, 3345 s
  PASS  mutants      2 of 2 items passed, 3697 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS txd-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: ``cells_added`` 1,012 (goal at most 1,012), ``cells_removed``
0, ``cells_moved`` 0, ``cells_resized`` 52 (the 46 cells of the input hold
step and the six of the hold step), ``nets_rerouted`` 184, the tie nets
alone; setup +12.5 ps func and +33.6 ps shift at SS, hold +0.64 ps at FF,
+6.0 at TT, +12.8 at SS; power 97.14 mW (goal at most 97.20), leakage
2.2285 mW (goal at most 2.235); IR drop 1.67% (11.7 mV); 0 DRC and router
violations; mutants 90% (control 90%), lines 99.7%, branches 99.4%. The
``[frozen]`` items passed against the 1.2 final DEF with the spares and
the 52 swapped cells named under ``except``.


Own checks
----------

``make -k -o spare-layout -o spare-unmended -o spare-views -o
spare-signoff-run spare-signoff`` ran every own check in one call on the
other build of the mended layout (final DEF ``f97bbdb4a77aa53e...``, the
same as the release clone's) at commit ``3d35404``, beside the release run,
with the record run's folder ``txd-spare`` standing in for the whole run
where a check reads sign-off's timing or power. It ended ``release 1.3
sign-off command and own checks passed``, with no make error. ``make
spare-route-gate`` ran after it on the same build. The same call, then
``make spare-route-gate``, ran again on the release clone's own build at
commit ``54547d4`` (documents only since ``3d35404``), with the
``--release`` run's folder standing in for the whole run: ``release 1.3
sign-off command and own checks passed``, make exit 0, route gate PASS,
with the same figures as in the table (tag loop +49.5 ps, SLVT 4.63%,
standard-cell leakage at SS 1,297.17 uW, hold comparison PASS). On the first
layout
(``0a43eefd...``, commit ``3e07516``) three checks had failed on the spare
flops and were mended (scan shift since ``5ccf23b``, floorplan since
``312c1d0``, route gate since ``1e44505``), and the hold comparison failed
at FF; those results are superseded by this table.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``spare-check``
     - PASS: 92 groups of 11 cells, legal, gates and ties within 12 um of
       their centre and flops within 32 um, every standard cell within
       17.30 um of a group (limit 24), every input tied, tie fanout at most
       12, outputs open, no spare on a chain or a clock net; on the copy with
       ``spare_g00_nand`` B left open it FAILs on ties, as it must
   * - ``spare-tag-loop``
     - PASS, +49.5 ps at SS on sign-off's SS extraction
   * - ``spare-slack-compare``
     - PASS: func SS flow 11.4 against sign-off 12.5 ps, shift SS 21.5
       against 33.6, hold at FF 2.1 against 0.6
   * - ``spare-ports``
     - PASS: port paths read as the stage reads them equal sign-off's, setup
       at SS inputs 20.4 and 20.4 ps, outputs 35.5 and 35.5; hold at FF
       inputs 6.4 and 6.4, outputs 31.3 and 31.3, in both modes
   * - ``spare-view-compare``
     - PASS, 0 faults over 11,124 figures
   * - ``spare-abstract-check``
     - PASS, 0 faults
   * - ``spare-vt-share``
     - PASS, SLVT 4.63% of the cells (LVT 40.59%, RVT 54.78%), spares
       counted (limit 28%)
   * - ``spare-insertion``
     - PASS: every clock's insertion at every corner and mode within 0.0 ps
       of release 1.2's (limit 1 ps); worst clock-path slew 71.5 ps at SS
   * - ``spare-clock-spread``
     - PASS (target ended without error): registers spread 73.0 ps at SS,
       all sinks 166.6 ps
   * - ``spare-scan-shift``
     - PASS: 17 chains shifted with 0 wrong bits, 0 scan flops on no chain,
       92 spare flops apart; ring reset capture left 35 flops at their reset
       values
   * - ``spare-xcheck``
     - PASS
   * - ``spare-floorplan-check``
     - PASS: regions 72.6 to 73.7% (limit 75%), 17 chains, the 92 spare
       flops apart
   * - ``spare-equiv``
     - PASS: the final netlist EQUIVALENT to the synthesis of the patched
       RTL (strict, registers paired), that synthesis EQUIVALENT to the
       patched RTL, and the planted fault found, exit 1
   * - ``power-corner-runs``, ``spare-corner-runs``
     - PASS: sign-off's power check of 1.1 at TT and SS, of 1.2 at SS, FF
       and TT, and of 1.3 at SS and FF, and sign-off's ``--only slack`` of
       1.1, each in a folder of its own
   * - ``spare-leakage``
     - PASS: standard cells at TT 166.14 uW, 100.04% of 1.2's 166.07; at SS
       1,297.17 uW, 100.07% of 1.2's 1,296.21, within the limit of
       1,309 uW; at FF 100.58 uW; the spares 0.09 uW at TT and 1.23 at SS
   * - ``spare-hold-compare``
     - PASS at FF, TT and SS in both modes: worst hold 0.64, 6.00 and 12.79
       ps against 0.63, 5.88 and 12.63 in 1.1, and no endpoint under 10 ps
       of hold in 1.1 lost more than 0.01 ps; the 12 input endpoints of
       ``power_hold_*_FF`` stand 2.7 to 7.2 ps above their 1.1 hold
   * - ``spare-route-gate`` (``make spare-ci``, outside ``spare-signoff``)
     - PASS: the router's rule check round each group 0 violations, no
       unmatched constraint, illegal macro or unconnected supply

What went unchecked
-------------------

- The router's own report of the scratch session counts the held wires'
  clashes among themselves and is not read; what stands for the router's
  check of the tie nets is its rule check round each group on the spliced
  layout (0 violations) and sign-off's ``drc``. Its antenna check of the tie
  nets found 0 net and 0 pin violations; the kit has no antenna rules for
  sign-off.
- Fill is not named under ``[frozen]`` ``except``: the fill taken out under
  the spares and the ``SPAREFILL_`` cells put back are not counted by
  ``cells_added`` or ``cells_removed``, nor judged by ``placement``.
- The hold step mends only endpoints under 10 ps of hold that sign-off's
  comparison lists; the 14,399 endpoints at FF that lose more than 0.01 ps
  from a wider margin are counted by ``make spare-hold-compare`` and not
  mended. Only the two listed clock nets are kept clear of the tie wires:
  the other 1,727 clock-tree nets may still change their extracted load,
  which ``spare-insertion`` bounds (no move at 0.1 ps resolution).
- ``nets_rerouted`` is 184, the tie nets; that no released wire moved rests
  on the splice's byte-for-byte comparison of the released nets and on
  ``[frozen]`` netlist and placement, since ``[frozen]`` was not asked to
  keep metal layers (the base layers change with the spares).
- The GDS was not compared with 1.2's byte for byte; sign-off's ``drc`` ran
  on 82 of the die's 408 windows, as for every release.
- The clock nets' spacing rule was emulated by widening their shapes in the
  scratch DEF; the router's own check round each group and sign-off's drc
  are what show it was kept.
- Tie wires still cross clock wires on the next layer in 1,101 places
  (``scripts/tie_clearance.py`` on the unmended DEF: 417 Metal2 ties over
  Metal3 clock wires, 138 Metal3 under Metal2, 546 Metal3 under Metal4);
  their effect on the clock tree is in the hold comparison and in
  ``spare-insertion``, not measured apart.
- A metal-only change wired from the spares (``doc/integration.rst``,
  Metal-only changes) has not been made and signed off on this layout.

CI
--

``.ci/run`` with an empty home folder on a new clone of commit ``3d35404``
ended ``CI EXIT 0`` after 1,917 s (32 minutes): model self-test, bench with
mutants and coverage, the flow at full size, early sign-off, the floorplan
and route gates, equivalence, and release 1.1's bench and stage. A first
try on the same clone, started with the whole environment cleared rather
than only the home folder, stopped at synthesis after 386 s on the
machine's unset ``FLOW_HOME``, which the flow takes from the machine. CI
runs neither the 1.2 recovery nor the 1.3 spare stages, which ``make
signoff-all`` covers.

An earlier run of ``.ci/run`` on commit ``d6edd7b`` (the first 1.3 layout)
ended ``CI EXIT 0`` in 34 minutes.
