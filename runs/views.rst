Hand-off views
==============

``make views`` was run on the routed layout of run ``closure_f3_signoff_aim`` (build folder of that run), and
``make view-compare`` after it. The layout of the released flow is built by the same scripts. The Liberty
models were then redone on the released layout of run ``closure_f6_bank_slew_guard``.

The abstract
------------

``make abstract-check`` (``scripts/check_abstract.py``) lays the abstract on the layout DEF's outline and fails if
any obstruction or pin overlaps the notch, or a pin leaves its edge.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Result
   * - ``txd.lef`` of ``make views``: the L outline as a polygon on every layer up to M7, the grid's own shapes on
       M8 and M9
     - PASS, 81 obstruction shapes, 931 pin shapes: 233 on the west edge (M4), 538 on the south edge (M5), 61 and
       97 on the notch's two inner edges (M4, M5), 22 supply shapes on M9
   * - the rectangular abstract that the layout tool writes alone (``write_abstract_lef -bloat_occupied_layers``),
       written in a scratch session from the same database
     - FAIL, 20 faults: an obstruction over the whole bounding box on each of 20 layers, each across the notch
       (142.452, 84.240) to (237.384, 168.480)

Liberty against the routed block
--------------------------------

Before
~~~~~~

``make view-compare`` timed the routed block at each corner with the models' own constraints (no driving cell,
5 fF load, the committed derates and uncertainty) and compared each port's setup, hold and clock-to-output
figures with the model of that corner. It failed with 75 differences over its 10 ps tolerance, in the same
pattern at SS, TT and FF:

- Inputs read 25.0 ps under the routed block in setup and 8.0 ps in hold, which is the clock uncertainty. The
  input arcs carry the derates and no uncertainty.
- Outputs read about 5% under the routed block late (-8 to -61 ps) and 4% over it early (+2 to +24 ps). The
  output arcs carry no derates.
- ``req_ready`` and ``blk_ready``, outputs that the block also reads, read 61 and 43 ps under it at SS, 15 to
  35 ps more than the derate.

The same scripts on the released layout (run ``closure_f6_bank_slew_guard``, final DEF sha256
``21778e8e6a755066...``) gave 78 differences, with ``req_ready`` at -60.4 ps and ``blk_ready`` at -29.8 ps at SS.

Cause
~~~~~

The model writer derates the input checks, but writes the clock-to-output and clock-tree arcs at their plain
delays. On a two-flop design in a scratch folder, with the same 5% derates, a top that reads the model with
the model's own derates off gave:

.. list-table::
   :header-rows: 1

   * - Arc
     - Design with derates
     - Design without derates
     - Its model in a top
   * - input setup
     - 15.04
     - 12.92
     - 15.04
   * - clock-to-output, late
     - 123.43
     - 117.56
     - 117.56
   * - clock-to-output, early
     - 105.40
     - 110.95
     - 110.89
   * - combinational, late
     - 333.70
     - 332.09
     - 332.10

No option of the writer changes this, nor does splitting the derates into ``-data`` and ``-clock``. OpenROAD's
own writer does not derate even the input checks (12.92 ps of setup on the same design), so it is no better.

The rest of the gap at ``req_ready`` and ``blk_ready`` was in the comparison, not in the models. An output's tables
are indexed by the whole capacitance of its port net, and their first point is the pin's capacitance, which is the
net's own load inside the block. A timer adds it to the load at the top (the small design's top timed its output at
8.53 fF, 5 fF and the pin's 3.53 fF, in the layout tool and in OpenROAD alike). The comparison read every output at
5 fF alone. ``req_ready`` is driven by an INVx1 in the request unit over a 6.60 fF net to the notch pin and the
port load buffer, whose delay grows 5.4 ps a femtofarad at SS, so the 6.60 fF it left out were 35.6 ps.
``blk_ready`` has 1.15 fF of its own, 6.5 ps. Read at 11.60 fF and derated, the model of ``req_ready`` gives 521.0
ps against the routed block's 520.95.

Fix
~~~

- ``make views`` scales each written model's clock-to-output and clock-tree tables by 1.05 late and 0.95 early
  (``flow/txd/derate_arcs.tcl``), so every arc carries the block's own derates. The step fails on a model cut
  short, on constraints without design-wide derates or with unequal cell and wire derates, on a delay table where
  it expects none, and on a model it has already derated (each was tried).
- Shift models are written beside the functional ones, from the shift constraints: ``txd_func_SS.lib`` to
  ``txd_shift_FF.lib``. In the functional models ``scan_en`` has no arc. ``scan_mode`` has none in either mode.
- ``make view-compare`` times the routed block with the derates and without clock uncertainty, at no load
  beyond the block's own, and reads each model at that point (0 ps slews, the pin's own capacitance). It
  compares every port and both clocks' insertion, in both modes, within 0.1 ps plus 0.5% of the arc
  (Integration notes, Timing models). On the written models, before the derate step, it fails with
  1,213 differences at SS in functional mode.

After
~~~~~

``make view-compare`` on the released layout, after ``make views`` (the last lines of its output)::

  Worst port difference per corner and mode, over 11124 figures (allowed 0.1 ps plus 0.5% of the arc)
  SS     func      +1.15  scan_out[14] output_max
  SS     shift     +1.15  scan_out[14] output_max
  TT     func      +0.61  scan_out[3] output_max
  TT     shift     +0.61  scan_out[3] output_max
  FF     func      +0.63  scan_out[13] output_max
  FF     shift     +0.63  scan_out[13] output_max

  view comparison: PASS (0 faults)

Every port but ``scan_mode`` has an arc in one mode or both, and of the others only ``scan_en`` has none in the
functional models. The worst slack with the hand-off constraints equals that with the committed ones in every mode
and corner, as before.

.. list-table::
   :header-rows: 1

   * - Figure (model less routed, ps)
     - Before (5 fF, 23 ports)
     - After (every port, both modes)
   * - input setup
     - -25.0
     - -0.01 to +0.61
   * - input hold
     - -8.0
     - 0.00
   * - clock-to-output, late
     - -8 to -61
     - 0.00 to +1.15
   * - clock-to-output, early
     - +2 to +24
     - -0.16 to +0.01
   * - ``req_ready`` and ``blk_ready``, late at SS
     - -61 and -43
     - +0.51 and +0.51
   * - clock insertion
     - not compared
     - 0.00 to +0.01
   * - differences over the tolerance
     - 75 over 10 ps
     - 0 over 0.1 ps and 0.5%

The reset pins are not compared, since the format holds their one-period bound only as a setup check against
the clock. Nothing here checks how a top's own timer reads the models beyond the small design.

The hand-off constraints
------------------------

``txd_func.sdc`` and ``txd_shift.sdc`` of the views source no file: ``make views`` fails if either holds a
``source`` line or the name of the arrival procedure. Each port delay that counts from a tree's mean arrival takes the
reference register's early and late arrival at the corner as numbers, e.g. ``clk`` at SS from
``u_tag.g_tag[12].tag[11]`` at 316.6 and 367.9 ps (early, late), ``ring_clk`` at SS from ``u_ring.copy[0][9]`` at
112.0 and 133.3 ps.
