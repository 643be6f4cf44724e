Reset paths and the shift constraints
=====================================

Reset pins in func
------------------

In ``func`` the constraints hold ``scan_mode`` at 0 by case analysis, and the reset synchronizer's bypass is
an AND of ``rst_n`` and ``scan_mode``. The gate's output is then constant, so the pin's way through it ends at
the gate's input. Sign-off's ``func`` timing at SS of run ``closure_f2_hold_missed_only``
(``signoff run --only slack,electrical``) has two endpoints whose worst path starts at ``rst_n``:

- ``u_core_reset.stage1`` D, +820.1 ps against the 870 ps bound;
- ``u_core_reset.u_bypass_gate/B``, +829.9 ps.

No flop is reached from the pin in ``func``, so nothing is cut there beyond what case analysis already cuts,
and the SDC's comment says so.

The synchronized reset's fan-out
--------------------------------

The synchronizer's second stage, ``u_core_reset.stage2``, is the worst start of 389 endpoints in the same
timing. The tightest of them, ``u_ring.g_counter[1].value[20]``, has +311.4 ps at SS. On the signed-off layout
(run ``closure_f6_bank_slew_guard``, ``runs/signoff_closure.rst``) the tightest is the ring's held-value clock
gate enable, ``u_ring.u_held_gate.u_cell/ENA``, at +143.1 ps, and the pin's two endpoints read +815.3 and
+824.1 ps. The fan-out does not bind, so it stays one register with its buffer tree, and the minimum reset
length stays 4 cycles of the domain's clock (``doc/interface.rst``, Resets). Both reset tests run at that length,
alone and together.

Shift: scan_en between the clocks
---------------------------------

``scan_en`` shifts the chains of both clocks, and the constraints time it against each clock's input delay.
The two false paths that kept each clock's delay off the other clock's flops left the cross-clock paths to the
SE pins without a bound (``crossings/shift`` in the first whole run: 193 ring and 21,845 core SE pins). They are
now ``-hold`` only: from the other clock's delay each SE pin keeps a setup check of one shift cycle, and only
the hold check, which would set one tree's arrival against the other's, is cut.

Shift: the reset pins
---------------------

In scan mode ``rst_n`` reaches every core flop through the bypass. Its hold check is cut, and the reason is a
test protocol, written into ``doc/interface.rst`` (Scan test) and ``doc/integration.rst``: each reset pin is
stable from 1 ns before to 1 ns after every rising edge of its own clock at the pins, at the test cycle of
10 ns. The setup side stays bounded to one core period.

The testbench checks the protocol whenever ``scan_mode`` is high: every change of ``rst_n`` or
``ring_rst_n`` must come at least the window after the last rising edge of its clock and at least the window
before the next. The window is 1 ns at a cycle of 10 ns or more and a tenth of the cycle at a faster bench
clock. The bench changes both pins at the falling edge, half a cycle from either rising edge, and runs the
core reset test at the functional period and at 10 ns (``+test=reset_core +period_ns=10``). Both pass in
``make bench`` (16 of 16 items).

The check was seen to fail once on a bad input: a scratch copy of the bench whose core reset driver changed
``rst_n`` at 0.95 of the cycle after the rising edge, run with the simulator on ``+test=reset_core``, ended
with ``BENCH FAIL rst_n changed 0.043 before a clk edge in scan mode`` (clk cycle 15,979) and exit code 1.

Not covered: the bench puts ``scan_mode`` high only in the core reset test, so the monitor judges
``ring_rst_n`` in scan mode in no run.
