Release 1.3: spare cells and the input hold of 1.1
==================================================

Release 1.3 is the routed 1.2 layout with 92 groups of spare cells in its
whitespace and the narrow input hold paths of release 1.1 given back
(``doc/plan.rst``, Spare cells). ``make spare-layout`` builds it into
``build/spare/`` from the 1.2 database; ``signoff/txd_spare.toml`` signs it
off. This record holds the stage's runs in the order they were made, what
each showed, and the verdict.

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
