==============================
AVESTA-EDR Timing Constraints
==============================

1 Clocks and Modes
==================

AVESTA-EDR is timed in two sign-off modes, each with its own constraints file,
and the layout flow reads a third file that covers both. All files are in ps
and fF. The clocks of each file are listed below.

=====================  ================  =========  =========  ==========================================
File                   Mode              ``clk``    ``pclk``   Case analysis
=====================  ================  =========  =========  ==========================================
``func.sdc``           functional        1000 ps    10000 ps   ``scan_en`` = 0, ``test_mode`` = 0
``shift.sdc``          scan test         10000 ps   10000 ps   ``test_mode`` = 1
``flow.sdc``           layout flow       1000 ps    10000 ps   none
=====================  ================  =========  =========  ==========================================

Each file sets an uncertainty of 30 ps for setup and 10 ps for hold on both
clocks, derates cells and nets by 5% (0.95 early, 1.05 late), and derates the
two SRAM macros by 10% because their Liberty has a typical view only. All
inputs are driven by ``BUFx4_ASAP7_75t_R``, and all ports, the clocks
included, carry a load of 10 fF.

In the shift mode ``scan_en`` is a timed input, so that shift and capture
paths are both timed and every clock gate passes the clock. ``test_mode``
selects the reset bypass, so ``rst_n`` and ``presetn`` drive the resets
directly.

2 Port Budgets
==============

Port delays count from the mean clock arrival at the registers. Each file
sources ``/opt/signoff/sdc.tcl`` and takes its ``at_mean_arrival`` reference
once the clocks, case analysis and loads are set, so the same file serves
before the clock tree (``-clock`` alone) and after it (with a reference
pin). Minimum delays are 0 on every port. The budgets are listed below.

======================================  =======  ============  ============  ============
Ports                                   Clock    ``func``      ``shift``     ``flow``
======================================  =======  ============  ============  ============
``in_*``                                clk      400 in        6000 bound    400 in
``fill_*``                              clk      500 in        6000 bound    500 in
``out_*``                               clk      450 out       6000 bound    450 out
``apb_*`` inputs and outputs            pclk     4000          6000 bound    4000
``scan_in[7:0]``, ``scan_out[7:0]``     clk      400           4000          400
``scan_in[8]``, ``scan_out[8]``         pclk     4000          4000          4000
``scan_en``                             both     constant      4000          0
``test_mode``                           both     constant      constant      0
``rst_n``                               clk      1000 bound    1000 bound    0
``presetn``                             pclk     1000 bound    1000 bound    0
======================================  =======  ============  ============  ============

Every input and output register stands at its port with no logic in front of
it, so a budget only has to cover the port wire and the register itself. At
1000 ps, an ``in_*`` register keeps 1000 - 400 - 30 = 570 ps for its wire and
setup, a ``fill_*`` register 470 ps, and an ``out_*`` register 520 ps for its
clock-to-output delay and wire.

The APB ports take 40% of the 10 ns ``pclk`` period and the scan ports 40% of
the 10 ns shift period. The functional ports have no budget in the shift
mode, because the tester holds them steady during scan test, and each of them
is bounded instead to the 6000 ps that a 40% share leaves of the shift period.
In the functional mode the chains stay stitched, so their ports are timed at
40% of the period of their clock.

3 Exceptions
============

``clk`` and ``pclk`` are asynchronous. No clock groups or full false paths are
used. Every crossing and every asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the
same paths. The exceptions are listed below.

=========================================  ==============  ========  ================================================
Paths                                      Files           Bound     Reason
=========================================  ==============  ========  ================================================
``rst_n`` to the two clearing flops of     func            1000 ps   Asynchronous assertion. The release is
``u_core_reset``                                                     resynchronized by the four-flop scheme.
``presetn`` to the two clearing flops of   func            1000 ps   The same for the ``pclk`` domain.
``u_apb_reset``
Into the D pins of ``u_regs.u_req_sync``,  all             1000 ps   First stages of the request, acknowledge and
``u_bridge.u_ack_sync`` and                                          ``clk``-domain reset synchronizers.
``u_bridge.u_core_reset_sync``
From ``u_bridge`` address, direction and   all             1000 ps   Held while the request crosses, and read only
write data to ``clk``                                                once the request is synchronized.
From ``u_regs`` read data, error and       all             1000 ps   Held while the acknowledge crosses, and read
abort to ``pclk``                                                    only once the acknowledge is synchronized.
From ``rst_n`` and ``presetn``             shift           1000 ps   Reset bypass, which drives every register of the
                                                                     domain. Hold is left to the tester.
From functional inputs, to functional      shift           6000 ps   Held steady by the tester in scan test.
outputs
=========================================  ==============  ========  ================================================

The synchronizer exceptions name only the D pins, so that scan paths into the
same flops keep their checks once the chains are stitched.

The crossing bound of one ``clk`` period keeps each held word ahead of its
qualifier. A request launched at a ``pclk`` edge reaches the first
synchronizer flop within 1000 ps, passes the second flop one ``clk`` period
later, and the register file reads the held address and data at the edge
after that. The held word, launched no later than the request and arriving
within 1000 ps, is therefore settled at least 1000 ps before it is read. On
the way back, the bridge reads the held answer two ``pclk`` edges after the
acknowledge is captured, which leaves 19 ns.

4 Flow Constraints
==================

``flow.sdc`` times the functional budgets at the functional clock and leaves
``scan_en`` and ``test_mode`` free, so that placement and repair see the shift
paths (with hold repair) and the reset bypass. The reset and test control
ports are timed as if a register of the reading clock had launched them,
with an input delay of 0. This is tighter than the shift mode and no tighter
than the synchronizer outputs that the bypass replaces. Because ``scan_en``
and ``test_mode`` also reach the ``pclk`` flops and clock gates, they carry
the same delay of 0 against ``pclk``.

The layout flow reads ``flow.sdc`` again after clock tree synthesis with
``::clock_tree_built`` set. The file then marks both clocks as propagated, and
its port delays take a reference pin at the register nearest the mean clock
arrival.

5 Checks
========

The constraints were checked with OpenSTA on the synthesized netlist, at SS
and FF, and with ``signoff run --early`` on the same netlist. The results are
listed below.

=============  ==========================================================================
File           Result
=============  ==========================================================================
``func.sdc``   No unconstrained endpoint. ``check_setup`` lists ``rst_n`` and ``presetn``
               without an input delay, which is intended, since both are asynchronous and
               bounded by ``set_max_delay``.
``shift.sdc``  ``check_setup`` lists the functional ports and the 298 input registers
               behind them as unconstrained, although each of those paths is timed
               against its ``set_max_delay`` bound. Sign-off counts them as bounded.
``flow.sdc``   ``check_setup`` is clean, with no unconstrained endpoint.
=============  ==========================================================================

The early sign-off run passes the ``constrained``, ``exceptions`` and ``sdc``
checks in both modes, and every exception matches paths.
