Release 1.3: spare cells and the input hold of 1.1
==================================================

Release 1.3 is the routed 1.2 layout with 92 groups of spare cells in its whitespace and the narrow input hold
paths of release 1.1 given back (``doc/plan.rst``, Spare cells). ``make spare-layout`` builds it into
``build/spare/`` from the 1.2 database, and ``signoff/txd_spare.toml`` signs it off. The released layout is the
mended one (final DEF ``f97bbdb4a77aa53e...``, run ``spare13_release_mended``). A first layout (final DEF
``0a43eefd29cd3277...``, run ``spare13_release_clean``) passed sign-off but left 12 endpoints up to 0.025 ps
short of their 1.1 hold. Every run named here is a row of ``runs/runs.csv``.

Development runs
----------------

All ran on the 1.2 final database (DEF ``fac635da52129138...``) with the flow's thread count pinned at 8.

- ``spare_dev``: the router's incremental routing in the flow's own session also rewired 363 released nets near
  the spares, nine clock nets among them, and 55 endpoints under 10 ps of hold at FF lost 0.01 to 0.06 ps against
  1.1 (``scripts/hold_compare.py``). A net named like a cell also stopped sign-off's netlist reader, so the tie
  nets are named ``spare_gNN_hi`` and ``spare_gNN_lo``. We then held every released net as special wiring in a
  scratch DEF, routed the 184 tie nets alone and spliced them back (``flow/txd/held_wires.py``), which leaves all
  93,419 released nets byte for byte as in 1.2.
- ``spare_dev2``: 21 spare pins had no access point among the held wires, and 20 spare flops got pin vias on held
  Metal2 wires (47 shorts in extraction). Sites are since closed by the released wires
  (``flow/txd/route_room.py``), an unreached spare is placed again, and the splice fails on any shape that
  touches a held wire. Sign-off's ``drc``, ``frozen``, ``structure``, ``equiv``, ``placement``, ``electrical``
  and ``slack`` passed, but 74 endpoints at FF lost up to 0.09 ps against 1.1, and 4 at TT. At the scan input of
  ``u_store.u_arbiter.u_r2.conflict[12][11]`` the capture clock came 0.06 ps later and the hold time grew 0.03 ps
  (slack 7.185 to 7.094 ps) because of a tie wire beside the clock leaf. Clock wires were then held one track
  pitch wider in the scratch DEF.
- Port paths: with both corners in one session the flow read input hold tens of ps better than sign-off, the
  layout tool put outputs 22 to 54 ps off, and the flow's extraction put ``scan_out[9]`` 27.7 ps off. Port paths
  are since read in sign-off's timer, one corner a session, on parasitics extracted as sign-off extracts them
  (``flow/txd/port_timing.tcl``), and that path came out at sign-off's 36.63 ps.
- ``spare_dev4``: the first ``--release`` run, on the ``spare_dev2`` layout at commit ``35aa4dc``, was stopped
  after its ``routing`` check failed on one ``Lef58CutSpacingTable`` violation on V3 between ``spare_g68_lo`` and
  ``u_store.u_crossbar._01783_``, and ``spare_dev4`` had the same one. The router's rule check round each group
  (``flow/txd/spare_drc.tcl``) now finds such a spot, and the stage keeps it out and routes again.
- ``spare_dev5`` and ``spare_dev6``: each spot kept out moved ``spare_g68_lo`` onto another held Metal4 wire, and
  both runs were stopped. The ties are since routed on Metal2 and Metal3 alone.
- ``spare_dev8`` (commit ``7730408``): detailed routing still took Metal4 and Metal5 until it was held to Metal2
  and Metal3 as well, and then met held wires within 0.35 um of ``spare_g68_buf``. Both tries were stopped, at
  the fourth and the fifth routing. A spot within two rows of a spare now places that spare again.
- ``spare_dev9``: the ties routed clean at the third routing, and 46 cells on the input hold paths took RVT.
  Sign-off's ``--only slack,frozen`` and ``--only drc`` passed, but 39 endpoints at FF lost 0.01 to 0.03 ps
  against 1.1, and 4 at TT. ``spare_g25_lo`` ran on Metal3 72 nm beside the leaf
  ``clknet_leaf_15_g_group_0__u_buffer__1584_`` and coupled 0.034 fF onto it, because the extraction rules couple
  Metal3 wires up to 0.144 um apart. The clearance is since the rules' reach on Metal1 to Metal3.
- At that reach (commit ``db286bf``) the flop of group 08 found no site within 24 um. It needs 31.69 um, and the
  flop's limit is 32 um since.

The first release layout
------------------------

The clean build of commit ``6ee7a41`` rebuilt 1.0, 1.1 and 1.2 (final DEFs ``21778e8e...``, ``d0a34489...`` and
``fac635da...`` again) and routed the ties clean at the fourth routing, after seven spares had been placed again
(three without access, one beside a touching shape and three beside rule violations). The same 46 cells took RVT.
Final DEF ``0a43eefd29cd3277...``. ``scripts/tie_clearance.py`` put the nearest tie wire 180 nm from a clock wire
on Metal2 and 162 nm on Metal3, against 54 nm in ``spare_dev9``. ``signoff run signoff/txd_spare.toml --release
-j 4`` (run ``spare13_release_clean``) ran on the clean checkout at commit ``3e07516`` in 70 minutes::

  PASS  drc          3 of 3 items passed, 3822 s
  SIGNOFF PASS txd-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

It gave 1,012 cells added, 46 resized and 184 nets routed (the ties), setup +12.5 ps at SS, hold +0.64 ps at FF
and 97.14 mW. ``scripts/hold_compare.py`` against 1.1 then failed at FF in both modes, where 12 endpoints under
10 ps lost 0.010 to 0.025 ps. This layout is not released.

Hold against release 1.1
------------------------

The 12 input endpoints of release 1.2's miss all came back (``u_req.skid_request[1]`` 9.500 ps in 1.1, 9.073 in
1.2, 14.980 in 1.3). The 12 new losses came from the clock side. Timed in a session of one corner on sign-off's
FF extraction, the capture leaf of ``g_group[0].u_buffer.next_block[379]`` carried 0.0188 fF more to ground than
in 1.2 and 0.003 fF less coupling, with ``spare_g25_hi`` 306 nm away. The extraction rules give a wire's
capacitance to ground by its nearest neighbours beside, over and under it, so a tie wire changes a clock net's
load beyond the coupling reach, even two layers below it. 580 of the 1,729 ``clknet_*`` nets changed by -0.010 to
+0.047 fF.

Keeping every tie wire off every clock wire within two layers was tried by hand and not taken:

- Routing blockages on Metal2 and Metal3 round every clock shape near a group (151,174 blockages) overflowed 534
  global routing edges and left 855 violations after detailed routing.
- Closing the rows under every clock wire on Metal2 to Metal4 closed 58% of the row length (53% with Metal2 and
  Metal3 alone), and ``spare_cells.tcl`` found no room for the flop of ``spare_g07`` within 32 um.

A hold step by Vt swaps on the routed database (``flow/txd/spare_hold.tcl``), tried outside the release at
``3e07516`` and not signed off, mended ten of the twelve. The other two are fed straight from a register that
could not take a higher Vt without losing setup or costing hold elsewhere, and only their capture clocks had
moved. The gated clock ``g_group[1].g_lane[0].u_lane._00505_`` carried 9.2384 fF against 9.1911 under a
``spare_g33_lo`` wire on Metal2, and the leaf of ``current_block[309]`` 0.018 fF more. The stage now keeps those
two clock nets 0.4 um clear of the tie wires on every layer (``flow/txd/spare_shadow_nets.txt``) and ends with
the hold step, on the list that ``make spare-hold-targets`` reads from sign-off on the unmended layout.

- ``spare_dev10`` (commit ``1dbed2f``) named the wrong net in ``spare_shadow_nets.txt``,
  ``clknet_leaf_1_g_group_0__g_lane_0__u_lane__00505_``. Six endpoints at FF still lost more than 0.01 ps,
  ``texel[13]`` among them, and one at TT.
- ``spare_dev11`` named ``g_group[1].g_lane[0].u_lane._00505_``, since names are read without the DEF's escapes.
  The unmended layout (DEF ``3b8d031fa6338118...``) passed at TT and SS and lost 0.010 to 0.013 ps at six
  endpoints at FF. The hold step swapped six cells to RVT (three INVx1 on the data paths and three launching
  SDFHx1), each endpoint gaining 1.94 to 8.40 ps in the flow's reading, and the flow's setup (11.45 ps), hold
  (2.10 ps) and tag loop (44.93 ps) did not move. Final DEF ``f97bbdb4a77aa53e...``.

The release run of the mended layout
------------------------------------

A new clone of commit ``1dbed2f`` with an empty build folder built releases 1.0, 1.1 and 1.2 (final DEFs
``21778e8e...``, ``d0a34489...`` and ``fac635da...``, as before). Brought forward to ``1aec011``, it wrote the
unmended DEF ``3b8d031fa6338118...`` and the final DEF ``f97bbdb4a77aa53e...`` (GDS ``56cfee00b7e3de76...``), the
same as ``spare_dev11`` on the other build. It was then brought to ``3d35404`` (one row of ``runs/signoff.csv``),
every stage reporting its inputs unchanged, and ``signoff run signoff/txd_spare.toml --release -j 4`` ran there
(run ``spare13_release_mended``, 62 minutes):

.. code-block:: text

  PASS  frozen       8 of 8 items passed, 435 s
  PASS  slack        36 of 36 items passed, 1525 s
  PASS  drc          3 of 3 items passed, 3345 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS txd-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

It gave ``cells_added`` 1,012 (goal at most 1,012), ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 52
(46 for input hold and six from the hold step) and ``nets_rerouted`` 184, the tie nets alone. Hold is +6.0 ps at
TT and +12.8 at SS, IR drop 1.67% (11.7 mV), with 0 DRC and router violations, mutants 90% (control 90%), lines
99.7% and branches 99.4%. The ``[frozen]`` items passed against the 1.2 final DEF with the spares and the 52
swapped cells named under ``except``. The standard cells leak 166.14 uW at TT and 100.58 uW at FF, and the spares
and ties 0.09 uW at TT and 1.23 uW at SS. Wire length is 873,645 um against 871,903 in 1.2.

===========================================  =========================  =================  ====================
Figure                                       1.2                        1.3                Target
===========================================  =========================  =================  ====================
Setup at SS, func and shift (ps)             +12.5, +33.6               +12.5, +33.6       at least +10
Hold at FF, both modes (ps)                  +0.6                       +0.64              at least 0
Endpoints under 10 ps in 1.1 that lose hold  12 at FF, 0.31 to 0.43 ps  none over 0.01 ps  none over 0.01 ps
``power_mw``, ``leakage_power_mw`` at TT     97.14, 2.2285              97.14, 2.2285      at most 97.20, 2.235
Standard-cell leakage at SS (uW)             1,296.2                    1,297.17           at most 1,309
===========================================  =========================  =================  ====================

Own checks
----------

``make -k -o spare-layout -o spare-unmended -o spare-views -o spare-signoff-run spare-signoff`` ran every own
check in one call on the other build of the mended layout at commit ``3d35404``, with the record run standing in
for the whole run, and ended ``release 1.3 sign-off command and own checks passed``. The same call and ``make
spare-route-gate`` passed again with the same figures on the release clone's build at commit ``54547d4``
(documents only since ``3d35404``). On the first layout three checks had failed on the spare flops and were
mended (scan shift in ``5ccf23b``, floorplan in ``312c1d0``, route gate in ``1e44505``).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``spare-check``
     - PASS: 92 groups of 11 cells, every standard cell within 17.30 um of a group (limit 24), tie fanout at
       most 12. It FAILs on ties on a copy with ``spare_g00_nand`` B left open, as it must.
   * - ``spare-tag-loop``, ``spare-slack-compare``
     - PASS, tag loop +49.5 ps at SS on sign-off's SS extraction, func SS flow 11.4 against sign-off 12.5 ps
   * - ``spare-vt-share``, ``spare-insertion``
     - PASS, SLVT 4.63% with the spares counted, insertion within 0.0 ps of 1.2's, clock-path slew 71.5 ps at SS
   * - ``spare-scan-shift``, ``spare-floorplan-check``
     - PASS: 17 chains with 0 wrong bits and the 92 spare flops on none, regions 72.6 to 73.7% (limit 75%)
   * - ``spare-leakage``, ``spare-hold-compare``
     - PASS: standard cells at SS 100.07% of 1.2's (limit 1,309 uW), worst hold 0.64, 6.00 and 12.79 ps at FF,
       TT and SS against 0.63, 5.88 and 12.63 in 1.1
   * - ``spare-ports``, ``spare-view-compare``, ``spare-abstract-check``, ``spare-xcheck``, ``spare-equiv``,
       ``spare-route-gate``, ``spare-clock-spread``, ``power-corner-runs``, ``spare-corner-runs``
     - PASS, with the planted equivalence fault found and 0 router violations round the groups

What went unchecked
-------------------

- The router's own report of the scratch session counts the held wires' clashes among themselves and is not read.
  Its rule check round each group and sign-off's ``drc`` stand for it. Its antenna check of the tie nets found 0
  violations, and the kit has no antenna rules for sign-off.
- Fill is not named under ``[frozen]`` ``except``, so the fill taken out under the spares and the ``SPAREFILL_``
  cells put back are not counted by ``cells_added`` or ``cells_removed``, nor judged by ``placement``.
- The hold step mends only endpoints under 10 ps of hold that sign-off's comparison lists. The 14,399 endpoints
  at FF that lose more than 0.01 ps from a wider margin are counted by ``make spare-hold-compare`` and not
  mended. Only the two listed clock nets are kept clear of the tie wires, and the other 1,727 may still change
  their extracted load, which ``spare-insertion`` bounds (no move at 0.1 ps resolution).
- That no released wire moved rests on the splice's byte-for-byte comparison and on ``[frozen]`` netlist and
  placement, since ``[frozen]`` was not asked to keep metal layers (the base layers change with the spares).
- The GDS was not compared with 1.2's byte for byte. Sign-off's ``drc`` ran on 82 of the die's 408 windows.
- The clock nets' clearance was emulated by widening their shapes in the scratch DEF, and only the router's check
  round each group and sign-off's ``drc`` show that it was kept.
- Tie wires still cross clock wires on the next layer in 1,101 places (``scripts/tie_clearance.py`` on the
  unmended DEF, 1,082 on the first layout). Their effect on the clock tree is in the hold comparison and in
  ``spare-insertion``, and was not measured apart.
- A metal-only change wired from the spares (``doc/integration.rst``, Metal-only changes) has not been made and
  signed off on this layout.

CI
--

``.ci/run`` with an empty home folder on a new clone of commit ``3d35404`` ended ``CI EXIT 0`` after 1,917 s (32
minutes). A first try on the same clone, with the whole environment cleared rather than only the home folder,
stopped at synthesis after 386 s on the machine's unset ``FLOW_HOME``. An earlier run on commit ``d6edd7b`` (the
first 1.3 layout) ended ``CI EXIT 0`` in 34 minutes. CI runs neither the 1.2 recovery nor the 1.3 spare stages,
which ``make signoff-all`` covers.
