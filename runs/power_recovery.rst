Release 1.2: leakage recovery on the routed 1.1 layout
======================================================

Release 1.2 swaps cells of the routed 1.1 layout (ECO final DEF sha256 ``d0a34489cc1ece77...``) in place for
flavours of higher Vt. The method and its margins are in ``doc/plan.rst`` (Release 1.2 leakage recovery).

Baseline of release 1.1
-----------------------

Sign-off's power check of the 1.1 layout at three corners. TT is the ``--release`` run ``eco11_release_clean``.
SS and FF are ``signoff run signoff/txd_eco_corner.toml --only power -D power_corner=SS`` (and ``FF``), runs
``eco11_power_SS`` and ``eco11_power_FF``, whose verdict is SIGNOFF PARTIAL since they run the power check
alone. The workload is the testbench's ``+test=workload`` run at 870 ps in mode ``func`` (2,294 ns).

.. list-table:: Power of release 1.1 (mW)
   :header-rows: 1

   * - Figure
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``power_mw``
     - 95.84
     - 97.59
     - 104.08
   * - internal
     - 61.23
     - 63.12
     - 67.49
   * - switching
     - 6.39
     - 8.12
     - 10.35
   * - leakage
     - 4.223
     - 2.349
     - 2.235
   * - clock
     - 5.80
     - 7.02
     - 9.33
   * - sequential
     - 8.61
     - 9.46
     - 12.21
   * - combinational
     - 5.42
     - 5.10
     - 6.53
   * - macro (16 banks)
     - 76.01
     - 76.01
     - 76.01

The banks' 76.0 mW holds the 1.5 mW a bank of ``[power] macro_mw`` (24.0 mW) on top of their Liberty power.
Each bank has one typical view with a fixed 128.9 uW of leakage, 2,062.4 uW for the 16, which no swap changes
and which is an estimate at every corner.

``scripts/leakage_split.py`` splits the leakage of each run's ``power/instances.tsv``. Fill, tap and decap
cells leak nothing in the kit's Liberty and are left out of the counts. Clock-tree cells are the tree
builder's buffers (``clkbuf*``) and the banks' own clock buffers.

.. list-table:: Standard-cell leakage of release 1.1 (uW)
   :header-rows: 1

   * - Part
     - Cells
     - SS
     - TT
     - FF
   * - SLVT
     - 12,458 (13.8%)
     - 1,009.8
     - 166.6
     - 107.0
   * - LVT
     - 77,891
     - 1,150.9
     - 120.2
     - 65.8
   * - sequential (all ``SDFH``)
     - 21,817
     - 790.7
     - 104.4
     - 63.2
   * - clock gates
     - 229
     - 68.9
     - 10.5
     - 6.5
   * - clock-tree buffers
     - 1,745
     - 81.0
     - 7.2
     - 3.6
   * - combinational
     - 66,558
     - 1,220.0
     - 164.7
     - 99.5
   * - all standard cells
     - 90,349
     - 2,160.7
     - 286.8
     - 172.8
   * - banks (estimate)
     - 16
     - 2,062.4
     - 2,062.4
     - 2,062.4

By unit at SS the store leads with 429.8 uW, then the two lane groups (395.8 and 387.3 uW), the top level's
buffers (261.4 uW), the tag unit (252.9 uW) and the front end (206.6 uW). SLVT is 13.8% of the cells and 58%
of their leakage at TT. The script stops with an error on a bad table, seen once on a copy without the
``leakage_w`` column::

  error: /tmp/leak_bad/no_leakage.tsv:1: header lacks column leakage_w
  leakage_split: FAIL input error        (exit 2)

Short rows, values that are not numbers and a table with banks only failed in the same way.

The clock's share
-----------------

The clock tree draws 7.02 mW at TT (``clock_power_mw``), 7.2% of the total and 32.5% of the standard cells'
21.6 mW: 6.44 mW in its 1,745 buffers and 0.59 mW in the 229 clock gates. ``make eco-clock-spread``
(``scripts/clock_spread.tcl``) takes the late arrival of ``clk`` at every register and bank clock pin, and the
number of tree cells above it, at each corner on the layout's own extraction:

.. list-table:: Arrival of clk at SS (ps)
   :header-rows: 1

   * - Sinks
     - Pins
     - Smallest
     - Mean
     - Largest
     - Spread
   * - all
     - 21,637
     - 232.2
     - 365.0
     - 399.0
     - 166.8
   * - banks
     - 16
     - 232.2
     - 259.7
     - 289.7
     - 57.4
   * - registers
     - 21,621
     - 325.8
     - 365.1
     - 399.0
     - 73.2
   * - registers at depth 10, behind a clock gate
     - 13,449
     - 340.6
     - 367.1
     - 399.0
     - 58.4
   * - registers at depth 10, no gate
     - 808
     - 357.5
     - 370.3
     - 382.9
     - 25.3

.. list-table:: The spread of clk by cause (ps)
   :header-rows: 1

   * - Cause
     - SS
     - TT
     - FF
   * - banks clocked ahead on purpose (all sinks less registers)
     - 93.5
     - 68.3
     - 54.7
   * - tree depth (registers less the widest depth)
     - 14.8
     - 5.5
     - 1.6
   * - the rest at equal depth (wire, load, clock gates)
     - 58.4
     - 44.5
     - 36.2
   * - all sinks
     - 166.8
     - 118.4
     - 92.4

The whole low end is the banks. Each bank's own buffer hangs four or five cells below the port, so the banks
sit at depth 5 and 6 and the registers at 9 and 10. The two register depths overlap almost fully. Of the rest,
about 33 ps is seen only on branches behind a clock gate: the latest sinks, at 399 ps, are the registers of
``u_missq.g_slot[5]``. A later clock job would start from the gated branches and the depth of the banks'
feed. The split into depth and the rest is a bound from group extremes, not a path-by-path attribution, and
the shift mode was not analysed. Against the 42 registers that drive its inputs, each bank is clocked ahead
by 23.6 to 72.3 ps at FF on late arrivals, which does not reproduce the 18 to 51 ps given before in
``doc/integration.rst``. That figure is restated there from this run.
