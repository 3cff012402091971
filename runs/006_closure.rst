=================================================
Run 006: Closure at the Frozen RTL and Outline
=================================================

1 Setup
=======

The RTL of commit 6a6d1f7 (the frozen RTL with the two changes to the phase
copies of section 5) was laid out by the flow of that commit, with the
outline frozen, and ``make signoff RECORD_RUN=006`` ran on the working build
(29 min on the 15 cores of the machine, layout 2 min). The sign-off
configuration included the locked limits with the outline goal. The layout
of run 004 is the comparison throughout, because its sign-off report and its
stage databases were both at hand.

2 Result
========

The sign-off ended in ``SIGNOFF PASS avesta_edr: 28 passed``, lock and goals
included, and every project check passed (scan shift, four-state reset, clock
report, floorplan check, stage table, clone record, threshold-voltage share).

.. code-block:: text

   PASS  goals        4 of 4 items passed
         bench_line_clocks      288 (at most 288)
         bench_latency_clocks   24 (at most 32)
         die_area_um2/min       25216 (at least 25216)
         die_area_um2/max       25216 (at most 25217)
   SIGNOFF PASS avesta_edr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of sign-off are listed below against run 004.

==============================  ==================  ==================
Figure                          Run 004             Run 006
==============================  ==================  ==================
Setup slack, func, SS           +29.0 ps            +29.9 ps
Setup slack, shift, SS          +132.7 ps           +128.2 ps
Hold slack, SS (both modes)     +21.5 ps            +11.7 ps
Hold slack, FF (both modes)     +6.0 ps             +0.5 ps
Placed cells                    35,698              30,861
Hold buffers                    7,417               1,895
Hold buffer area                570.8 um2           128.0 um2
Cell area                       5,576.5 um2         5,176.9 um2
Utilization                     59.2 %              57.5 %
Power on the workload           65.50 mW            65.28 mW
Leakage                         1.340 mW            1.341 mW
Wire length                     202.4 mm            229.0 mm
Static IR drop                  1.66 %              1.56 %
Clock skew (sign-off)           17.6 ps             24.0 ps
Port registers from mean        10.0 ps             13.5 ps
Clock slew                      25.9 ps             31.4 ps
SLVT share                      7.0 %               9.1 %
==============================  ==================  ==================

3 Hold Buffers
==============

``make hold-table`` (``scripts/hold_buffers.py`` and
``scripts/hold_slack.tcl``) classes each hold-buffer tree by the end that its
worst hold path reaches, and each buffer by the stage that inserted it. Run
004's layout was timed with the flow's extraction, run 006's with sign-off's
parasitics. Every buffered end of both layouts binds at FF, none at SS. The
main classes are listed below.

===========================================  ========  ========  ========  ========
Class                                        Run 004   Run 004   Run 006   Run 006
                                             buffers   ends      buffers   ends
===========================================  ========  ========  ========  ========
Scan shift, different leaf                   2,558     2,710     215       243
Scan shift and register to register, shared  1,405     --        36        --
Register to register                         1,480     2,710     704       740
SRAM inputs                                  1,108     587       599       608
Input ports                                  821       350       316       316
Others (scan input, scan_en, test, reset)    45        21        25        27
Total                                        7,417     6,378     1,895     1,934
===========================================  ========  ========  ========  ========

By stage, run 004 took 5,233 buffers after the tree, 1,029 after global
routing and 1,155 in the ECO. Run 006 took 1,872, none and 23. The causes
and fixes were these.

* Scan links between clock leaves took 3,963 buffers in run 004. Links
  within a leaf took none. The chains are now ordered by clock leaf after the
  tree, which leaves 497 links between leaves instead of 3,540 (Scan
  Test document, section 2).
* The layout tool padded every end near the 5 ps margin for the wires to
  come, after the tree and again after global routing, where 43 failing ends
  brought 1,029 buffers. Hold repair now fixes only the ends under the
  margin, and the repair after global routing is skipped.
* The ECO of run 005 padded every end under 5 ps on the flow's extraction
  (1,432 buffers for one miss). It now times the layout on sign-off's
  parasitics and repairs only the 166 ends under 1 ps, with 23 buffers. It also sized up 68 cells that broke the slew limit.
* Delay cells replace one or two buffers each (section 4).

The SRAM inputs still take the most buffers per end, because the macros'
typical-only views ask 50 ps of hold at every corner.

4 Delay Cells
=============

The platform's pattern ``*xp*_ASAP7*`` bars the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) with its weak cells. The pattern is lifted for
hold repair alone. On the tree database of run 004, with every hold buffer
taken out, the same repair was run twice, with the results below.

===================  ========  ===========  ====================
Cells allowed        Cells     Area         Worst hold after
===================  ========  ===========  ====================
Buffers only         5,221     421.9 um2    +5.62 ps
Delay cells too      4,275     264.5 um2    +5.70 ps
===================  ========  ===========  ====================

The weakest delay cell broke the slew limit on 199 long nets (fill data into
two banks), so the repair after the tree sizes those up and repairs hold once
more.

5 Phase Register Clones
=======================

Run 005's clone record showed ``u_gather.u_prev.phase_copy0_q`` with 42
sinks and ``phase_copy1_q`` with 2. Both copies carried fx and fy, but the
interpolator took fx for all eight horizontal products from copy 0 and only
fy from copy 1. Each row of products now takes fx from its own copy (commit
2a32a78). In the next frame synthesis then joined the second row's selects
onto copy 0 (52 sinks against 13 in the first layout of this run), because
the two copies hold equal values, so the select wires are kept apart
(commit 6a6d1f7). The record (``runs/clone_record.rst``) now times both the
design as built and the merged design on sign-off's extraction of its own
final layout, as listed below.

============================  =========  =========  ===============  ===============
Copy                          Sinks      Sinks      Worst slack out  Worst slack out
                              after      before     after (ps)       before (ps)
============================  =========  =========  ===============  ===============
``u_prev.phase_copy0_q``      16         29         41.4             37.9
``u_prev.phase_copy1_q``      14         29         31.9             37.9
``u_next.phase_copy0_q``      15         32         29.9             37.4
``u_next.phase_copy1_q``      18         32         36.5             37.4
Design, worst slack           --         --         29.9             28.6
============================  =========  =========  ===============  ===============

The copies now share their loads evenly, and the cloned design is 1.3 ps
ahead of the merged one, where run 005 had it 29.4 ps behind on placed
layouts. The phase copies still start the worst path of the block (stage 15,
922.6 ps), which is the coefficient select and the 10 by 8 bit product in one
clock, so splitting the fanout does not shorten it further.

6 Placement Density
===================

The density was set from the placed cell area (Floorplan document, section
8), laid out at 0.45, and compared with 0.60 on the same netlist and flow.
0.60 had 8.4 ps more setup slack at placement and 12 % less wire, but after
routing the two were within 3 ps, and 0.60 left two global-route edges over
capacity. 0.45 was kept for the output registers at their pins, the lower IR
drop and the free room for repair. The blender and output registers now
stand at x = 169 and 179 um (149 and 159 um at 0.60). Stage 23 reads
895.5 ps (903 ps in run 005).

7 ECO Margin
============

On the layout of run 004 the layout tool, reading sign-off's parasitics, gave
+6.01 ps of hold and +28.16 ps of setup, where sign-off gave +6.02 ps and
+28.99 ps. The ECO margin of 1 ps covers that difference. The rerouting
of the ECO then cost 0.5 ps. It left every end at 1 ps or more on the
parasitics before it, and sign-off read +0.5 ps after it.

8 Open and Unchecked
====================

* Hold at FF has 0.5 ps in hand. It passes, but any change to the layout
  needs the ECO again.
* The merged design of the clone record is not put through the ECO, so its
  layout lacks the ECO's 23 buffers and 68 resized cells.
* The comparison of the two densities rests on the flow's extraction
  after routing. Only the layout at 0.45 went through sign-off.
* Run 004 was timed for the hold table with the flow's extraction, which
  reads the SRAM data inputs about 20 ps lower than sign-off's. Its SRAM
  classes are therefore larger than sign-off would count.
* Sign-off still counts mutant 22 (``edr_gather.sv:182``) as a survivor,
  because it simulates a flattened netlist in which the internal checks of
  the Verification document cannot be bound.
