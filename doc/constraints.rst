==============================
AVESTA-EDR Timing Constraints
==============================

1 Clocks and Modes
==================

AVESTA-EDR is timed in two sign-off modes, each with its own constraints file,
and the layout flow reads a third file that covers both. All files are in ps
and fF. The clocks of each file are listed below.

=====================  ================  ==============  =========  ==========================================
File                   Mode              ``clk``         ``pclk``   Case analysis
=====================  ================  ==============  =========  ==========================================
``func.sdc``           functional        ``clk_period``  10000 ps   ``scan_en`` = 0, ``test_mode`` = 0
``shift.sdc``          scan test         10000 ps        10000 ps   ``test_mode`` = 1
``flow.sdc``           layout flow       ``clk_period``  10000 ps   none
=====================  ================  ==============  =========  ==========================================

The functional ``clk`` period is written once in each file as ``clk_period``.
It is 1000 ps for releases 1.0 and 1.1. The 1.1 GHz grade of release 1.2
sets the environment variable ``CLK_PERIOD_PS`` to 909, in the flow through
``scripts/grade.mk`` and at sign-off through the ``vars`` of each mode in
``signoff/avesta_edr_1g1.toml``. Every bound of one ``clk`` period below
follows ``clk_period``, in the shift mode too. At 1000 ps the files give the
same constraints as before this variable was introduced, and synthesis of
release 1.0 writes the same netlist byte for byte.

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
clock-to-output delay and wire. At 909 ps these shares are 479, 379 and
429 ps. The budgets are absolute, because the neighbours do not change with
the grade.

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
same paths. The one setup-only false path is in the flow file of the 909 ps
grade. The exceptions are listed below.

=========================================  ==============  ========  ================================================
Paths                                      Files           Bound     Reason
=========================================  ==============  ========  ================================================
``rst_n`` to the two clearing flops of     func            1 period  Asynchronous assertion. The release is
``u_core_reset``                                                     resynchronized by the four-flop scheme.
``presetn`` to the two clearing flops of   func            1 period  The same for the ``pclk`` domain.
``u_apb_reset``
Into the D pins of ``u_regs.u_req_sync``,  all             1 period  First stages of the request, acknowledge and
``u_bridge.u_ack_sync`` and                                          ``clk``-domain reset synchronizers.
``u_bridge.u_core_reset_sync``
From ``u_bridge`` address, direction and   all             1 period  Held while the request crosses, and read only
write data to ``clk``                                                once the request is synchronized.
From ``u_regs`` read data, error and       all             1 period  Held while the acknowledge crosses, and read
abort to ``pclk``                                                    only once the acknowledge is synchronized.
From ``rst_n`` and ``presetn``             shift           1 period  Reset bypass, which drives every register of the
                                                                     domain. Hold is left to the tester.
From functional inputs, to functional      shift           6000 ps   Held steady by the tester in scan test.
outputs
Setup from ``scan_en`` and ``test_mode``   flow, at        none      Launch by one clock and capture by the other,
launched by one clock to registers of the  909 ps                    1 ps apart. The launch by the capturing clock
other                                                                stays timed (section 4).
=========================================  ==============  ========  ================================================

The synchronizer exceptions name only the D pins, so that scan paths into the
same flops keep their checks once the chains are stitched.

A bound of "1 period" is one functional ``clk`` period, ``clk_period``.
The crossing bound of one ``clk`` period keeps each held word ahead of its
qualifier. A request launched at a ``pclk`` edge reaches the first
synchronizer flop within one period, passes the second flop one ``clk``
period later, and the register file reads the held address and data at the
edge after that. The held word, launched no later than the request and
arriving within one period, is therefore settled at least one period before
it is read. On the way back, the bridge reads the held answer two ``pclk`` edges after the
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

Where ``clk_period`` does not divide the ``pclk`` period, as at 909 ps, the
nearest ``pclk`` and ``clk`` edges lie 1 ps apart, so a setup check between a
launch of ``scan_en`` or ``test_mode`` by one clock and a capture by the
other has a window of 1 ps. A first synthesis at 909 ps missed by 365 ps on
those pairs alone (run 011). The file therefore drops the setup check of
such pairs with ``set_false_path -setup -from`` one clock ``-through`` the two
ports ``-to`` the other clock. The launch by the capturing clock is still
timed at a full period. Hold between the two clocks stays, because the shift
mode runs both clocks at 10 ns and checks it there: with hold dropped as
well, the first layout of the grade left 1,658 shift-mode hold misses of up
to 82 ps from ``scan_en`` to scan-enable pins (run 012). At 1000 ps the pairs
are a full ``clk`` period apart, and the exception is not applied.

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

6 Time Budget of the 1.1 GHz Grade
==================================

At 909 ps a path between registers keeps 879 ps for its delay and setup,
after the 30 ps of setup uncertainty, against 970 ps at 1000 ps. The
release 1.1 layout, timed at 909 ps on sign-off's parasitics (run 011),
fails in twelve stages, which form two unbroken chains: stages 3 to 6 and
stages 15 to 23. Only stage 16 in the second chain keeps a small margin.
Useful skew can move time along a chain only by offsetting every register of
it, which the 80 ps skew limit and the port registers at the end of stage 23
do not allow. It can lend only across the boundaries into a stage with
slack (2/3, 6/7 and 14/15), so every failing stage must be closed by its own
logic.

The levers, in the order in which they are used, are listed below.

=====  ===========================================================================================
Lever  Change
=====  ===========================================================================================
1      Synthesis at 909 ps, which maps the late paths to SLVT cells. SLVT cells have the
       footprints of LVT cells, so the area is unchanged, and they stood at 9.2% of the
       placed cells of release 1.1 against a limit of 32%.
2      Timing-driven placement and the flow's repair after the clock tree at 909 ps (sizing
       and SLVT swaps), with the same floorplan, so that the late stages keep their short
       wires.
3      Useful skew across the 2/3, 6/7 and 14/15 boundaries, within the skew, insertion,
       mean-arrival and port-register limits.
4      RTL restructuring inside a stage, or logic moved across the 2/3, 6/7 or 14/15
       boundary, as a patch after that of release 1.1. The SRAM read stays at stage 12, and
       the latency at 24 clocks.
=====  ===========================================================================================

A trial synthesis at 909 ps (run 011) was timed stage by stage without wires
and with ideal clocks, as was release 1.1's synthesis at 1000 ps. The gain of
lever 1 is the difference of the two. The placement of the grade gave, with
scan flops, clock gates, OCV and uncertainty in, a worst setup slack of
+90.4 ps at SS on estimated wires (run 013), about 10% of the period. In
release 1.0 the stages 15 to 23 moved by 26 ps or less between placement and
sign-off. The failing stages of release 1.1 are listed below with the lever
that closes each of them and the gain that it should bring.

=====  ====================  ===================  ===================  ==========  ======
Stage  Slack of release 1.1  Synthesis delay at   Synthesis delay at   Gain        Lever
       at 909 ps (ps)        1000 ps (ps)         909 ps (ps)          (ps)
=====  ====================  ===================  ===================  ==========  ======
3      -20.4                 763.2                728.3                34.9        1
4      -21.6                 818.2                754.9                63.3        1
5      -60.2                 813.6                738.5                75.1        1
6      -51.1                 820.0                728.2                91.8        1
15     -61.1                 845.7                765.8                79.9        1
17     -36.3                 837.4                761.3                76.1        1
18     -25.4                 829.5                754.0                75.5        1
19     -29.1                 756.1                720.2                35.9        1, 2
20     -58.8                 843.5                752.1                91.4        1
21     -7.9                  811.0                736.6                74.4        1
22     -30.0                 788.9                754.4                34.5        1, 2
23     -66.2                 812.6                743.3                69.3        1, 2
=====  ====================  ===================  ===================  ==========  ======

Stages 19, 22 and 23 gain from synthesis only 3 to 7 ps more than they
miss, so they rest on lever 2 too. Levers 3 and 4 are held in reserve and
were not needed: the grade's layout met setup at sign-off without useful
skew and without an RTL change, so no patch of the grade exists. The stage
table of the grade's sign-off run is given in the run 014 record.
