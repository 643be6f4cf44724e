Hold, the clock tree and the cells that the flow adds
=====================================================

The committed flow's routed layout (run ``rtl4_shift_resets_bounded``) held about 10,500 hold buffers and
2,302 clock buffers in a tree of 16 levels with 351 to 367 ps of insertion at SS. Its worst setup path, from a
bank's data register to ``wd_in`` of bank 10 over 72 um, carried 528 ps of buffers, eight of them hold buffers
on the bank pin: the banks were clocked last (420 ps) and every bank input needed hold padding at FF. This
record follows the runs that took the added cells down, each on the whole flow from the synthesized netlist of
82,338 cells (``runs/runs.csv``, runs ``closure_f1`` to ``closure_f6``). Cell counts are from
``scripts/cell_causes.py`` on each run's final DEF against the synthesized netlist; its rows are by the names
that each step gives its cells.

Runs
----

``closure_f1_port_buffers``
  The tree from the kit's strong buffers (BUFx8, BUFx12f, BUFx16f, root BUFx16f), 80 um between buffers,
  clusters of 32 sinks within 25 um, the kit's HB delay cells freed from the ``*xp*`` don't-use pattern for
  hold repair, a hold margin of 0, port buffers at placement, and the ECO stage of its own. Each bank gets a
  BUFx12f from the ancestor of its nearest ungated leaf, chosen to clock the bank 35 ps ahead of its own
  registers at FF.
``closure_f2_hold_missed_only``
  The clock ports left without a port buffer (f1 gave ``clk`` a BUFx4 ahead of the tree's root, 36 ps more
  insertion), hold repair only at ends that miss, and a hold margin of 2 ps.
``closure_f3_signoff_aim``
  The sign-off aim of the tables alone (``runs/flow_and_signoff.rst``), and the bank lead measured again after
  the tree's last evening out: a bank whose clock comes less than 30 ps ahead takes its buffer one level nearer
  the root.
``closure_f4_bank_buffer_at_feed``, ``closure_f5_bank_buffer_halfway``
  The bank buffer at its feed's driver, then halfway between the feed's driver and the bank pin. Both were
  judged at the tree stage and f5 was stopped there.
``closure_f6_bank_slew_guard``
  A bank buffer's move nearer the root is taken back where it brings the new feed or the bank's branch within
  10 ps of the 80 ps clock-path limit. The ECO stage sizes up the driver of a clock net that still breaks the
  limit after routing.

Added cells by cause
--------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - f1
     - f2
     - f3
     - f4
     - f6
   * - hold repair
     - 10,186
     - 5,477
     - 1,326
     - 1,066
     - 1,197
   * - clock tree (with bank buffers)
     - 1,660
     - 1,253
     - 1,745
     - 1,745
     - 1,745
   * - port buffers
     - 318
     - 316
     - 317
     - 317
     - 317
   * - timing repair buffers
     - 8,348
     - 7,958
     - 4,576
     - 4,548
     - 4,708
   * - logic rebuilt by timing repair
     - 3,150
     - 2,768
     - 889
     - 849
     - 477
   * - design repair buffers
     - 575
     - 582
     - 84
     - 84
     - 85
   * - ties
     - 557
     - 557
     - 557
     - 557
     - 557
   * - placed cells, no taps and end caps (2,361)
     - 102,871
     - 97,286
     - 90,266
     - 89,801
     - 90,142
   * - over the 82,338 synthesized
     - 25.0%
     - 18.2%
     - 9.6%
     - 9.1%
     - 9.5%

With the taps and end caps f6 has 92,503 placed cells, 12.4% over the synthesized netlist. The scan output
buffers (17) are counted in the placed cells, not in the rows.

Where the hold misses came from
-------------------------------

Before hold repair at the tree stage of f2, with the hold buffers taken out again in a scratch session, the
ends that missed hold at FF in ``func`` were:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - Worst (ps)
   * - bank ``wd_in``, ``addr_in``, ``ce_in``, ``we_in``
     - 508, 126, 16, 16
     - -44.2
   * - flop ``D`` from an input port
     - 454
     - -35.2
   * - flop ``SI`` from a scan input port
     - 17
     - -35.9
   * - flop ``SI``
     - 553
     - -30.8
   * - flop ``D``
     - 1,641
     - -23.7
   * - output ports (``tex_data``, ``tex_mask``)
     - about 110
     - -9.1

The bank ends missed because their clocks came late, not early. On bank 12 the bank's clock reached its pin
at 152.6 ps and its data register's at 138.0 ps: the feed had been chosen 40 ps ahead, but the bank buffer's
own delay (37 ps, from a slow input on a long wire) and the tree's evening out after the banks were hung on it
(13 ps) ate the lead. The bank needs 50.4 ps of hold, and the register's clock-to-output and wire give 25 to
35 ps, so the bank must be clocked about 30 ps ahead. In f3 the lead was measured again after the evening
out and the bank buffers moved nearer the root, which gave 31 to 42 ps of lead. With the new sign-off aim
in the same run, the ends that missed hold at the tree stage fell from 4,012 to 949.

Bank branches and the clock-path limit
--------------------------------------

Moving a bank buffer nearer the root puts a long wire on one side of it:

.. list-table::
   :header-rows: 1

   * - Run
     - Bank buffer at
     - Worst clock-path slew at SS (ps)
     - Where
   * - f3
     - the bank pin
     - 120.7
     - bank buffer inputs, and the shared feed (98.4)
   * - f4
     - the feed's driver
     - 127.3
     - bank clock pins
   * - f5
     - halfway
     - 99.2
     - bank buffer inputs, eight banks on one feed (91.7)
   * - f6
     - halfway, moves that break the slew margin taken back
     - 80.3 after routing, 0 over the limit after the ECO stage
     - one gated branch of the fill unit, whose driver the ECO sized up

In f6 thirteen banks reach a lead of 29 to 51 ps and three (banks 3, 6 and 7) keep 18 to 24 ps, where the
next move would break the margin. Hold repair pads those three banks' inputs.

What is open
------------

The timing repair buffers (4,708) and the ties (557: one tie cell for each constant input, by the tie repair's
separation) are the largest added groups left. Neither was reduced here.
