The flow's timing against sign-off's
====================================

On the layout of run ``rtl4_final_current`` the flow's own extracted timing read -2.3 ps at SS where the
whole sign-off run read +70.1 ps. The same gap stood on the first layout of this closure work, run
``closure_f1_port_buffers`` (``runs/runs.csv``), so it was measured there path by path.

Before
------

The flow's last stage read the routed layout at -1.9 ps (TNS -5.0 ps) at SS in ``func`` and +1.4 ps of hold.
``signoff run signoff/txd.toml --only slack,electrical`` on the same DEF read +45.8 ps of setup at SS and
+7.7 ps of hold at FF. The worst path of both is the same one, ``fetch_ready`` into the clock gate of fetch
slot 7 (``u_fe.u_fetch_queue.g_slot[7].u_slot_gate.u_cell/ENA``):

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Flow
     - Sign-off
   * - reference register's clock arrival for the input delay
     - 379.8 (``u_missq.entry[5][2]``)
     - 369.7 (``g_group[1].g_lane[1].u_lane.stage1_weight[0][2][5]``)
   * - data path, port to ``ENA`` (7 cells)
     - 198.5
     - 165.9
   * - capture clock at the gate, less uncertainty and setup
     - 1015.4
     - 1017.4
   * - slack
     - +1.1 (scratch read of the layout stage's SPEF)
     - +45.8

Diagnosis
---------

Every cell of the data path read 15 to 30% slower in the flow: the port buffer 41.4 against 33.2 ps, the
``OR2x6`` after it 36.3 against 27.9 ps. The clock paths and the derates were the same in both. The layout
tool's sign-off aim was on with its defaults, which add a late factor on the data (``-share``, 1.04 on a design
with clock gates under 1.2 V), a coupling factor of 2 that puts late edges off by the wires around them, and a
growth of the port delays with the period. Sign-off times the layout by the Liberty tables alone on its own
extraction (``parasitics/SS.spef``, from the same ``rcx_patterns.rules``), with neither. The rest, 10 ps, is the
choice of the reference register for the port delays, which the two timers pick differently from the tree's
mean arrival.

Fix
---

``tools/hooks/setup.tcl`` sets the aim to ``-placed``: the tables alone, no coupling factor, no growth of the port
delays. The repair then aims at what sign-off reads, and stops where sign-off would pass.

After
-----

Run ``closure_f2_hold_missed_only`` (the layout before the aim changed) was read again with the new aim, and
compared with ``signoff run --only slack,electrical`` on the same DEF by ``scripts/slack_compare.py``, the ten
worst endpoints of each side:

.. list-table::
   :header-rows: 1

   * - Scene
     - Worst, flow (ps)
     - Worst, sign-off (ps)
     - Largest difference among the worst (ps)
   * - setup, func, SS
     - +69.1
     - +67.7
     - 5.3 (``u_store.u_queue.g_entry[2].u_gate.u_cell/ENA``, flow +90.3, sign-off +85.1)
   * - hold, func, FF
     - +7.4
     - +7.3
     - 1.6
   * - setup, shift, SS
     - +307.6
     - +311.7
     - 18.9 (``u_tag.readers[58][2]``, flow pessimistic)
   * - hold, shift, FF
     - +7.4
     - +7.3
     - 1.6

All four now agree within 10 ps at the worst endpoints but one shift setup endpoint 300 ps from its limit,
where the flow reads worse. The flow's remaining difference is not optimistic at any of the worst endpoints of
``func`` by more than 5.3 ps.

The same comparison runs in ``make signoff`` as ``make slack-compare``, from the layout stage's
``reports/endpoint_slacks.tsv`` and the sign-off run's ``timing/`` folder, and writes
``build/txd/slack_compare.txt``.

What is open
------------

The reference register that sets the port delays differs between the two timers by up to 10 ps of clock
arrival. Where the flow's is the later one, as on the path above, it reads an input's setup worse than
sign-off and could read its hold up to that much better. No input endpoint is among the worst hold endpoints
of either side above, and sign-off's own hold check is the one that counts.
