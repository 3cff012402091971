===================================================
Run 013: Second Layout of the 1.1 GHz Grade
===================================================

1 Run
=====

The second layout of the grade was built on the working tree of commit
e6b4139, whose flow constraints drop the test-control pairs for setup only
(run 012), with the grade's make include and sign-off configuration that
commit e8ed16d added. Synthesis wrote
27,271 cells (4,104.1 um2), and the placed layout, with scan flops, clock
gates, OCV and uncertainty in, had +90.4 ps of setup slack at SS on
estimated wires. Placement to the ECO stage took 4.6 minutes. The ECO stage
read sign-off's parasitics:

.. code-block:: text

   ECO: worst setup 28.8 ps, worst hold -5.2 ps, 10 slew and 0 capacitance violations
   ECO: 74 nets routed again

2 Sign-off
==========

Every layout, timing, power and deck check passed, with these figures:

.. code-block:: text

   setup_slack_func_SS_ns 0.029958   setup_slack_shift_SS_ns 0.174854
   hold_slack_func_SS_ns 0.011582    hold_slack_func_FF_ns 0.000471
   power_mw 72.42 leakage_power_mw 1.35 ir_drop_pct 1.596 placed_cells 30921
   PASS  frozen  6 of 6 items passed

The bench failed one run, and with it the checks that repeat the runs:

.. code-block:: text

   FAIL  bench  15 of 16 items passed
         fail run/test=core_reset: BENCH FAIL, after: ERROR edge 2587 (2353.37 ns): testbench planned a beat for past edge 2584
   ERROR mutants  with no mutant on, run test=core_reset of avesta_edr_tb does not pass
   FAIL  gatesim  fail synth/test=core_reset, final/test=core_reset

3 Cause and Fix
===============

Sign-off adds ``+period_ns`` of the design description's first clock to every
run, and the grade's description gave 0.909, so all twelve runs ran at
909 ps. Eleven passed. In ``+test=core_reset`` the bench forks an APB read
across a 40-clock ``rst_n`` pulse and, once both end, plans the next input
beat three edges after the release. The read runs on ``pclk``, and at 909 ps
it ends one edge later in ``clk`` edges than at 1 ns, so the bench plans a
beat for an edge that has passed and stops with its own planning error. No
output had been compared when it stopped. The bench is locked and was not
changed.

The design description now gives ``clk`` a period of 1.0 ns, the bench's own,
and a target of 0.909 ns, the grade's, and keeps ``+period_ns=0.909`` in the
workload run. A sign-off run of the design and bench alone then passed all
twelve runs, eleven at 1 ns and the workload at 909 ps:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   RUN workload seed 1 period 0.909 ns

The failed run at 909 ps is listed in Verification, section 10.3.

4 Scripts
=========

``make grade-scripts`` passed on this layout: internal checks (twelve runs),
scan shift through nine chains (7,805 ``clk`` and 84 ``pclk`` flops), the
four-state reset, the clock report against release 1.1 (mean shifts of
0.6 and 3.0 ps at SS, 0.3 and 1.5 ps at FF), the floorplan check (starting
utilization 53.27% from the grade's netlist), the stage table (every stage
positive, spread 93.6 ps against 272.7 ps), the clone record, the hold-buffer
table and the SLVT share (11.7%).
