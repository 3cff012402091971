=======================================================
Run 026: Releases 1.5 and 2.1, New Layouts and Sign-off
=======================================================

1 Run
=====

After the metal-only change of run 025 missed setup, both hand-offs were
laid out anew from the patched sources (``eco/drop_timing.patch``) at
909 ps, on 8 threads: release 1.5 by ``make drop-base drop-layout`` in
release 1.4's die and release 2.1 by ``make compact-drop-layout`` in release
2.0's outline. Both were then signed off with their figures recorded,
``make signoff-compact-drop RECORD_RUN=026`` and ``make signoff-drop
RECORD_RUN=026``, one after the other, with the bench of commit 837503c.

2 Layouts
=========

The ECO rounds on sign-off's parasitics are listed below.

======================  ==========================  =========================  ===========
Layout                  Round                       Setup, hold (flow's view)  Nets routed
======================  ==========================  =========================  ===========
1.5 before the spares   ECO stage                   +28.6 ps, -8.5 ps, 33      160
                                                    slew
1.5 with the spares     repair round 1              +28.6 ps, -1.0 ps          103
1.5 with the spares     repair round 2              +28.6 ps, +3.1 ps          nothing
2.1                     ECO round 1                 +22.4 ps, -10.0 ps, 123    453
                                                    slew
2.1                     ECO round 2                 +22.3 ps, +2.9 ps          2
======================  ==========================  =========================  ===========

A first sign-off of release 1.5 in this run was stopped: ``make
signoff-drop`` had run the ECO stage of the layout before the spares a
second time, on its own result, which rerouted two nets (hold -1.0 ps) and
so changed every later stage, where a clean build runs the stage once. The
stage and the two ECO rounds of release 2.1 now run once for each final
layout, and ``eco.done`` beside the layout holds the checksum of the DEF
that they wrote. The layout of release 1.5 was then rebuilt from its final
stage, and its final DEF came out as in the first build (sha256
``9b5d504d964d07ad``).

The spare plan of release 1.5 placed 51 groups of 14 cells (714) from its
final DEF before the spare stage, against 48 in release 1.3, and the spare
check passed with a worst reach of 20.0 um (``top``) and 15.9 um in the
close regions.

3 Sign-off
==========

Both configurations passed:

.. code-block:: text

   SIGNOFF PASS avesta_edr_compact_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed below.

=====================================  ======================  ======================
Figure                                 Release 1.5             Release 2.1
=====================================  ======================  ======================
Setup at SS, functional / shift        +31.3 / +113.4 ps       +25.9 / +119.6 ps
Hold at SS / FF                        +14.5 / +2.6 ps         +14.3 / +3.2 ps
Static IR drop                         1.67 %                  1.27 %
Power on the workload                  72.7 mW                 72.5 mW
Placed cells                           31,925                  32,007
Mutants, all / control                 100 / 95 %              100 / 95 %
Final DEF sha256                       ``9b5d504d964d07ad``    ``13833f74c390a938``
=====================================  ======================  ======================

The mutant check passed its bars, but left one survivor in control logic,
``edr_stripe_control.sv:162``: with ``drop`` stuck at 0, a fill error at the
edge of a line start no longer closes the prefill window. The bench got the
case ``drop_line_start`` for it (Verification, section 13.1), and run 027
signs both releases off with that bench.

4 Project Scripts
=================

The first pass of ``compact-drop-scripts`` failed in two places, both in the
project's own checks:

- The floorplan and scan check counted 32 scan flops off their chains. Their
  ``SE`` nets pass through a ``CKINVDCx16`` that the repair had put into the
  ``scan_en`` tree, which the check's trace did not follow. Both floorplan
  checks now follow clock inverters and count their inversion, and the check
  of release 2.1 then found 7,885 scan flops on chains and none off them.
- The stage table found no register for the stage-11 first-read flags, which
  the patch decodes from stage 12. Releases 1.5 and 2.1 read
  ``scripts/stage_map_drop.tcl``, the map without them, and their spreads are
  92.9 ps and 36.8 ps.

The clone record and the hold-buffer table of release 1.5 need the stages of
a flow layout, which the layout with spares does not have, so they now read
the layout before the spares with a sign-off timing run of its own. Every
other script passed on both layouts.

5 Transfer Duration
===================

The figure of six ``pclk`` cycles a transfer, and at most nine after a
reset (Specification, section 9), comes from a simulation of the RTL at
``clk`` periods of 909 ps and 1 ns with a scratch testbench that this run
did not commit: 80 runs over 40 phases of ``clk`` against ``pclk``, with
reads of ``ID`` and writes of ``BLEND_GAIN``. Away from resets every
transfer took six cycles from the edge that samples the setup phase to the
edge that samples ``apb_pready``. A transfer whose setup phase falls in the
first, second or third cycle after ``presetn`` rises, alone or with
``rst_n``, took nine, eight or seven, whatever the phase, because the APB
side leaves its reset at the fourth edge. After ``rst_n`` alone the longest
was seven (909 ps) and eight (1 ns) cycles.

The same runs found that a transfer whose acknowledge has already been
raised still ends with ``apb_pslverr = 1`` when ``rst_n`` falls before the
APB side registers ``apb_pready`` (about 24 to 46 ns after the setup phase
at 1 ns), which Interface section 4 did not say at the time. Interface
section 4 now states this outcome.
