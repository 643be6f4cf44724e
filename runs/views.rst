Hand-off views
==============

``make views`` was run on the routed layout of run ``closure_f3_signoff_aim`` (build folder of that run), and
``make view-compare`` after it. The layout of the released flow is built by the same scripts.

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

``make view-compare`` times the routed block at each corner with the models' own constraints (no driving cell,
5 fF load, the committed derates and uncertainty) and compares each port's setup, hold and clock-to-output
figures with the model of that corner. It failed with 75 differences over its 10 ps tolerance. The pattern is
the same at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Ports
     - Model less routed (ps)
     - Reason
   * - inputs, setup (e.g. ``req_key[0]`` at SS: -141.3 against -116.3)
     - -25.0 at every input
     - the model carries no clock uncertainty; 25 ps is the setup uncertainty
   * - inputs, hold
     - -8.0 at every input
     - the hold uncertainty
   * - outputs, late clock-to-output (e.g. ``tex_data[0]`` at SS: 446.9 against 473.6)
     - -8 to -61, about 5% of the delay
     - the model's output arcs leave out the late derate of 1.05; timed again without derates, ``tex_data[0]`` reads
       451.1 and ``ring_out_valid`` 222.4 against the model's 446.9 and 221.5
   * - outputs, early clock-to-output
     - +2 to +24, about 4% of the delay
     - the early derate of 0.95, left out in the same way
   * - ``req_ready``, ``blk_ready``, outputs that the block also reads
     - -61 and -43 at SS
     - the derate and 15 to 35 ps more, not explained

The inputs' arcs do hold the derates: timed without derates and uncertainty, ``req_valid`` needs -43.0 ps of
setup against the model's -21.0. So the models mix both kinds of arc: inputs derated and without uncertainty,
outputs without derates. A top that sets its own derates on the model would derate the inputs twice and the
outputs once. This is open (``signoff/pending``, ``views_liberty``), with the two output ports that are also
read inside the block.

The hand-off constraints
------------------------

``txd_func.sdc`` and ``txd_shift.sdc`` of the views source no file: ``make views`` fails if either holds a
``source`` line or the arrival helper's name. Each port delay that counts from a tree's mean arrival takes the
reference register's early and late arrival at the corner as numbers, e.g. ``clk`` at SS from
``u_tag.g_tag[12].tag[11]`` at 316.6 and 367.9 ps (early, late), ``ring_clk`` at SS from ``u_ring.copy[0][9]`` at
112.0 and 133.3 ps.
