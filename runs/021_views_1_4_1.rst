======================================================
Run 021: Views 1.4.1, Timing Models for Setup and Hold
======================================================

1 Run
=====

Views 1.4.1 are the hand-off views of release 1.4 with eight timing models,
late and early for SS and FF and for the ``func`` and ``shift`` modes
(Integration Notes, section 2). ``make -j 8 handoff`` and ``make
check-views`` ran in the folder of run 018 on its final layout of release
1.4 (DEF sha256 ``dad1382b9d022bfc``), with the layout kept by ``-o`` so that
make rebuilt no stage, and the models were rebuilt after each fix below.
The check of the views of run 018 (one functional model a corner) in the
same frame gives the figures before. The last check and the self-test ran
on the scripts of commit 96f1d5c before their comments were last edited;
``make -j 8 handoff`` on that commit then wrote the same eight models byte
for byte in 4.4 minutes, and the other views but the parasitics' date line. The analysis sessions of section 2 ran
beside them in a scratch folder and are not part of ``make handoff``.

2 Causes
========

2.1 Earliest clock-to-output at ``out_luma[5]``
------------------------------------------------

In the frame of run 014 (zero input transition) the SS model of run 018's
views has a rise arc of 358.27 ps at ``out_luma[5]``, against a flat earliest
arrival of 306.70 ps, 51.6 ps apart, as in run 014. One register (``u_blend.out_luma[5]``) drives the
port through an inverter and the output buffer, so there is one path for
each edge, and each edge has its own arc (the fall arc lies 50.6 ps from
its earliest arrival). A flat session with the constraints' derates at 1.0
gives the rest:

================================================  =========  =========
Share of the offset at ``out_luma[5]``, rise      SS (ps)    FF (ps)
================================================  =========  =========
Model arc of run 018's views                      358.27     197.97
Flat latest arrival with 5% OCV                   359.72     199.44
Flat earliest arrival with 5% OCV                 306.70     171.66
On-chip variation (derates)                       33.27      18.53
Minimum against maximum analysis, no derates      19.75      9.25
Model arc below the flat latest                   1.45       1.47
Several paths to the port                         0          0
Rise against fall, each with an arc of its own    0          0
Offset, model arc less flat earliest              51.57      26.31
================================================  =========  =========

The minimum analysis is earlier even without derates because the kit gives
each pin a capacitance range (``BUFx12f`` input: 1.72 to 2.26 fF rise), and
the minimum analysis takes the low end: lower loads, faster slews at every
stage of the tree and the path, and a faster port driver (69.2 against
71.4 ps at ``clk`` at SS). A session with early copies on both sides
therefore still wrote the earliest clock-to-output from its maximum
analysis. In this run's frame, before the fix below, the early session's
clock-to-output at SS lay up to 29.1 ps after the flat earliest arrival
(``scan_out[2]`` rise).

2.2 The port net in the clock-to-output tables
----------------------------------------------

The writer gives each output pin the port net's extracted capacitance
(6.87 fF at ``apb_prdata[9]``, the net's total in the SPEF), and the top adds
that pin capacitance to its own load. A trial that read each table again at
the load plus that capacitance made the late SS arcs up to 19.60 ps late
(``apb_prdata[9]`` rise, 321.72 against 302.12 ps), so the capacitance is
not left out. What the table leaves out is the port net's own wire delay
into the load outside the block: the writer evaluates the driver at each
table load, but the wire between the driver and the port sees the outside
load only in the flat layout. With the wire derates and planned transitions
in place, the late SS arcs stood up to 4.59 ps early (``scan_out[0]`` rise,
482.95 against 487.54 ps) and 3.50 ps at ``apb_prdata[9]``, and 107 of the
114 late FF arcs were early by more than 0.5 ps.

2.3 Wire derates
----------------

The writer sets the constraints' derates aside, and the released models of
run 018 carried the cell derates in library copies but no wire derate. A
released session with resistances scaled by 0.95 and 1.05, against one with
the extraction as it is, moved the SS arcs as listed below (FF within
0.3 ps of these).

=====================  ==================  ===========================
Arc                    Least (ps)          Most (ps)
=====================  ==================  ===========================
Setup                  +0.28               +1.78 (``in_sol``)
Hold                   +0.31               +2.00 (``in_sol``)
Clock-to-output        +0.38               +2.65 (``scan_out[3]``)
Latest insertion       +0.42               +2.32 (``clk``)
Earliest insertion     -1.03 (``clk``)     -0.23
=====================  ==================  ===========================

2.4 Input transitions
---------------------

With the port drivers taken out, every input, ``clk`` and ``pclk``
included, had a zero transition in the models of run 018. The planned
driver gives 20 to 32 ps at FF at its load and more at SS (``clk``:
71.4 ps). Against zero, the planned transitions moved the released SS
session's clock insertion by +15.2 to +18.9 ps, the clock-to-output arcs by
+18.4 to +18.9 ps, the setup arcs by -8.1 to +12.6 ps and the hold arcs by
-5.4 to +11.2 ps; at FF by +5.8 to +7.7, +6.6 to +6.7, -2.8 to +5.0 and -1.7
to +3.7 ps.

3 Fixes
=======

Each fix acts at its cause, and no margin is added to any table.

- Two sessions a corner and mode (``flow/views.tcl``, ``scripts/handoff.mk``):
  the released session gives the late model and the early model's setup and
  hold arcs, the early session the early model's clock-to-output and
  clock-tree arcs. ``scripts/merge_models.py`` copies whole timing groups
  and marks each with its session (V1).
- Early library copies hold the low end of every pin's capacitance range
  (``scripts/derate_liberty.py``), and the early session takes the earliest
  transitions on both sides (``scripts/view_constraints.py``), so that its
  maximum analysis equals the flat minimum analysis (section 2.1).
- Parasitics of each side with every resistance and capacitance scaled by
  the square root of the wire derate (``scripts/scale_spef.py``). Resistances
  alone left two late FF setup arcs of the shift mode 0.53 and 0.56 ps
  early (``rst_n`` and ``scan_en``, high-fanout nets whose resistance shields
  part of their load from the driver). Scaling both moves every arc toward
  its safe side.
- The constraints' 10 fF stands at each output's port node in the sessions'
  parasitics, so the writer's arrival holds the port net's wire delay into
  it, and the merge takes it off the output pin's capacitance again, which
  the top adds (section 2.2).
- Models and check read the planned driver's transition at every input
  (``scripts/sdc_resolve.tcl`` writes them from the constraints' driver on
  the layout) (V5).
- Shift models from the shift constraints, with the reset ports' hold check
  kept in the model session and given an arrival from each clock on the
  flat side, because the timer checks no hold from an input without one (V4).
- The check (``scripts/check_views.py``, ``scripts/check_views.tcl``)
  compares every arc of every model against the flat layout per port, edge,
  clock, corner, mode and bound, on the safe side to 0.5 ps and within the
  pessimism bounds, with the wrapper's derate on the model at 1.0 (V3) and
  each input's external arrival from the flat session (V2).

4 Results
=========

The last two runs of ``make check-views`` ended with ``Views check: passed``
and 347 items each, with the same offsets: the first on the scripts of
commit 96f1d5c before their comments were last edited (36 minutes on 8
cores beside other sessions, after 4.4 minutes of ``make -j 8 handoff``),
the second on commit 1010ba6 with the views that ``make handoff`` had then
written from commit 96f1d5c (22.2 minutes alone). The lines below are the
second run's. The
offsets before and after are listed below, as the model's arc less the flat
arc, with the sign turned for the earliest clock-to-output and insertion, so
that a negative offset is optimistic. Before is the check of run 018's
models (one functional model a corner, read as both late and early and for
both modes), after is views 1.4.1. The bounds are -0.5 ps and +5 ps or 3% at
inputs and the clock, +8 ps or 5% at outputs.

======  =====  ==========================  ==================  ==================
Corner  Mode   Arc                         Before (ps)         After (ps)
======  =====  ==========================  ==================  ==================
SS      func   setup, late                 -13.61 to +6.61     +0.22 to +4.25
SS      func   hold, early                 -12.77 to +4.65     +0.21 to +3.95
SS      both   latest clock-to-output      -25.78 to -19.01    +0.03 to +3.73
SS      both   earliest clock-to-output    -44.14 to -8.48     +0.10 to +3.43
SS      both   latest insertion            -20.58 to -17.58    +0.02 to +0.94
SS      both   earliest insertion          +14.93 to +16.05    +0.08 to +0.59
SS      shift  hold, early                 no arc at           +0.03 to +2.30
                                           ``scan_en``,
                                           ``scan_in``
FF      func   setup, late                 -6.17 to +1.23      -0.03 to +1.68
FF      func   hold, early                 -5.45 to +0.91      +0.04 to +1.50
FF      both   latest clock-to-output      -13.99 to -7.51     -0.18 to +1.30
FF      both   earliest clock-to-output    -23.82 to -5.74     -0.27 to +1.23
FF      both   latest insertion            -9.50 to -7.07      -0.08 to +0.45
FF      both   earliest insertion          +4.96 to +6.50      -0.01 to +0.19
FF      shift  hold, early                 no arc at           -0.17 to +0.69
                                           ``scan_en``,
                                           ``scan_in``
======  =====  ==========================  ==================  ==================

Some lines of the last check:

.. code-block:: text

   ok    SS func avesta_edr_func_ss_early.lib: 61 timing groups from session avesta_edr_func_ss_early, 697 timing groups from session avesta_edr_func_ss_released
   ok    SS shift late and early models have the same 431 timing groups
   ok    SS func the model session reads its constraints without a warning
   note  SS func late setup: 354 port and clock pairs, offsets +0.22 ps (scan_in[8] fall, 16.67 against 16.45) to +4.25 ps (in_sol rise, 17.40 against 13.15)
   note  FF shift early hold: 13 port and clock pairs, offsets -0.17 ps (scan_in[0] rise, 100.07 against 100.24) to +0.69 ps (rst_n fall, 24.66 against 23.96)
   note  FF func early earliest_output: 57 port and clock pairs, offsets -0.27 ps (out_luma[9] rise, 183.30 against 183.03) to +1.23 ps (apb_prdata[12] fall, 153.67 against 154.91)
   note  SS func at twice the input transition the flat setup arcs change by up to +13.04 ps (scan_in[7] rise)
   ok    SDC avesta_edr_shift_ff.sdc: 417 ports, slacks within 0.000 ps of shift.sdc
   Views check: passed

The views other than the models are those of run 018: the GDS
(``56080b1f90864308``), the LEF (``543dea68ec2f7344``), the netlist
(``e6c0e6012dc37b77``) and the four constraint copies have the same
checksums, and both parasitics files differ from run 018's only in their
date line. The models' checksums (first 16 digits) are listed below.

========================================  ====================
Model                                     sha256
========================================  ====================
``avesta_edr_func_ss_late.lib``           ``a117b78d94f14cf2``
``avesta_edr_func_ss_early.lib``          ``fa20b73d7e4e3eb1``
``avesta_edr_func_ff_late.lib``           ``a93f11e361fac34d``
``avesta_edr_func_ff_early.lib``          ``e2881a7bd6fcc8a4``
``avesta_edr_shift_ss_late.lib``          ``ceca1aaeec79566d``
``avesta_edr_shift_ss_early.lib``         ``84a724d792d3bdf4``
``avesta_edr_shift_ff_late.lib``          ``3961978a654d7728``
``avesta_edr_shift_ff_early.lib``         ``47075d5118eee273``
========================================  ====================

``make check-views-selftest`` ran after each of the two checks on a copy of
the views with the six alterations, the second time on commit 58a7453 in
19.7 minutes, and each run ended with ``check-views failed on each altered
view, as it must`` (772 ``FAIL`` lines). Its lines for each alteration:

.. code-block:: text

   FAIL  LEF in_valid on M4 at (0.100, 134.304, 0.184, 134.328) um, the DEF gives (0.000, 134.304, 0.084, 134.328)
   FAIL  netlist avesta_edr.v sha256 a64c4f258c93f223, sign-off's layout/final.v e6c0e6012dc37b77
   FAIL  SS func late setup in_luma[3] clk rise: model -66.49 ps, flat -57.48 ps, optimistic by 9.01 (limits -0.5 and +5.00)
   FAIL  FF func early earliest_output out_luma[5] clk rise: model 178.12 ps, flat 177.51 ps, optimistic by 0.61 (limits -0.5 and +8.88)
   FAIL  SS shift late and early models have the same 431 timing groups, but differ in 1: scan_in[0] hold_rising clk
   FAIL  FF shift late clock_to_output out_luma[5] clk rise: model 195.84 ps, flat 206.06 ps, optimistic by 10.23 (limits -0.5 and +10.30)

The ``out_luma[5]`` case is 10 ps later and then 5% faster by the wrapper's
derate, and still fails. With the derate of 0.95 on the model every late
clock-to-output is optimistic, by up to 22.6 ps at SS and 13.3 ps at FF, and
every earliest one at SS is pessimistic beyond its bound, so the derate case
fails on its own. The timer read the
late model's hold arc at ``scan_in[0]`` where the early model had none and
found no offset, so only the comparison of the two models' timing groups
fails that case.

5 Attempts
==========

The checks before the last one failed as follows, each in the folder of run
018:

1. Every flat session stopped, because the clock's name did not reach the
   block that captured the latency report, and the check printed
   ``FAIL ... cannot run: session layout_func_ss failed``. The report's
   command is now built with its arguments in place.
2. A merge that read each clock-to-output table again at the load plus the
   port net's capacitance made the late SS arcs up to 19.60 ps late
   (section 2.2); it was taken out.
3. With resistances alone scaled, two late FF setup arcs of the shift mode
   were 0.53 and 0.56 ps early (``rst_n`` fall, ``scan_en`` rise), and the
   early session's earliest clock-to-output lay up to 29.1 ps late at SS,
   until its copies held the lowest pin capacitances and its session the
   earliest transitions.
4. Without the outputs' load in the parasitics, the late SS arcs were up to
   4.59 ps early (section 2.2).
5. With the early model's output capacitance taken from the released
   session, ``scan_out[8]``'s earliest rise at FF was 0.51 ps late in both
   modes. The early model now takes it from the early session.

6 CI
====

``.ci/run`` on a clean clone of commit ce7225d with an empty home folder
gave 23 passed and 0 failed in 13.5 minutes (``make ci``). The model check
needs the routed layout and runs outside CI.

7 Not Checked
=============

- No top-level session read the models with a chip around them. The check's
  wrapper reads them as the top will, with the planned loads and transitions.
- The models were compared with the flat layout at the planned transitions
  and loads only. At twice the transitions only the flat arcs were timed,
  for the sensitivity figures of the Integration Notes, section 2.4, and the
  port net's wire delay is counted for the planned 10 fF alone.
- Arcs through the SRAM macros rest on their typical-only views and are
  estimates.
- The layout tool's model writer was tried on one session only (SS,
  functional, released), and its model was not checked (tool notes,
  section 4).
