==============================================================
Run 025: Error Timing as a Metal-Only Change of Release 1.4
==============================================================

1 Run
=====

Releases 1.4 and 2.0 pass a stream error to the fill controllers, and a fill
error to the stripe sequencer, through a register each, so each unit acts on
the other's error one clock late, and both fill controllers judge a window's
beat count one clock before the window closes. ``eco/drop_timing.patch``
passes both errors on in their own clock and flags a stripe's and a row's
first read at the edge of the read itself (Specification, sections 3 and
7.4). At commit c4c0aa5, ``make drop-layout`` mapped the change onto release
1.4's routed layout with ``flow/drop_timing_eco.tcl``:

- an inverter of the stream error feeds the fill controllers' ``QUIET``
  input in place of the drop register,
- the sequencer's drop gate takes the fill error of the same clock, and its
  refused-line-start gate takes the line start alone,
- an inverter, an OR and an AND gate close the prefill window when a fill
  error falls on a line start,
- two OR gates decode the stage-12 valid and ``sof`` or ``sol`` flags as the
  first reads.

Six spares of release 1.3 that release 1.4 left unused carried the change,
and 21 nets were routed again with every other wire held, with no router
violation. The run then judged the result with
``signoff run signoff/avesta_edr_drop.toml --only equiv,rtl,frozen,structure,slack``
(5.5 minutes on 8 threads).

2 Results
=========

The change is right, but it is too slow:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 27 s
   PASS  frozen       8 of 8 items passed, 52 s
   FAIL  slack        40 of 42 items passed, 72 s
           fail setup/func/SS: -0.087697 ns (at least 0), u_line_buffer.u_control.position[3]$_SDFFE_PP0P_/QN
                to u_line_buffer.u_control.line[9]$_SDFFE_PP0P_/D; 15 of 16695 endpoints miss, by 0.5117 ns in all
           fail setup/shift/SS: -0.039496 ns (at least 0), rst_n to u_line_buffer.u_control.line[5]$_SDFFE_PP0P_/D;
                3 of 24631 endpoints miss, by 0.09818 ns in all
   PASS  rtl          7 of 7 items passed, 309 s
   ERROR equiv        5 of 6 items passed, 320 s
           error registers: 3 of 7889 registers' next states are undecided:
                u_interp_next.product_15[1][1][10], u_interp_next.product_15[1][1][11], ...

The final netlist matches the patched RTL (``rtl``), and every cell of
release 1.4 kept its master and place (``frozen``). The three undecided
registers of ``equiv`` lie in a multiplier of the interpolator, which the
change does not touch: the new synthesis of the patched sources structures
that multiplier differently from the synthesis of release 1.2, whose cells
the layout still holds.

3 Cause
=======

The failing paths run from the sequencer's line position through the line
start, the prefill window (``prefill_open``), the fill controllers' window
and beat checks and the fill error into the sequencer's next line, position
and state, all in one clock. The worst path at SS:

.. code-block:: text

   0.2535  position[3]/CLK            clock arrival
   0.4624  _2293_/Y      OR3x1        line start, inverted
   0.8534  u_gather._0892_/Y  OR4x1   fill error of both ports
   0.8882  u_control._250_/Y  OR2x2   drop
   1.1725  line[9]/D                  arrival, 1.0848 required

Release 1.4 cut this path at the fill drop register. A metal-only change can
only add the spares' own gates, so it cannot shorten the 24 gates of logic
that the path crosses, and the sequencer's registers cannot be moved to a
later clock leaf without changing the frozen tree. The scan shift misses
(-39.5 ps) run from ``rst_n`` through the same drop into the sequencer.

4 Decision
==========

Both releases are made as new layouts of the patched sources at 909 ps
(runs 026 and 027): release 1.5 in release 1.4's die by the flow of release
1.2, with spare groups after routing as in release 1.3, and release 2.1 in
release 2.0's outline by its own flow. ``flow/drop_timing_eco.tcl`` stays in
the tree, outside the build, and runs at commit c4c0aa5.

========================================  ============  ===============
Figure (SS, functional mode)              Release 1.4   Metal change
========================================  ============  ===============
Worst setup slack                         +29.9 ps      -87.7 ps
Endpoints that miss setup                 0             15
Worst setup slack, scan shift             +161.8 ps     -39.5 ps
Worst hold slack (FF)                     +2.5 ps       +2.5 ps
Spares used (of release 1.3)              19            25
Nets routed again                         54            21
========================================  ============  ===============

5 Not Run
=========

The bench, coverage, mutants, DRC, LVS, the power grid and drop checks did
not run on this layout, which was set aside on its timing.
