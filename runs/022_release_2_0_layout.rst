=================================================
Run 022: Release 2.0, the Compact Derivative
=================================================

1 Run
=====

Release 2.0 was laid out on the working tree of commits e2ace3b to b46bee6
by ``make compact-layout`` and signed off by ``signoff run
signoff/avesta_edr_compact.toml`` (Floorplan, section 16). The netlist is the
synthesis of the release 1.4 sources at 909 ps: 27,350 cells, 4,283.8 um2 by
the LEF sizes. From the netlist to the final DEF the flow takes about 2
minutes on 8 threads, and the two ECO rounds with sign-off's extractions
about 7 more. Ideas were judged at placement and global route; four layouts
went to sign-off. The last one, final DEF ``509e84a7a7e33f8e`` and GDS
``4371abd455cf72d3`` (digest without dates), is release 2.0, and its
checksums are recorded in ``scripts/compact.mk``.

2 Placement
===========

The first layout placed the cells freely at a target density of 0.70, with
52 spare groups on a lattice. The placer's minimum feasible density was
0.548, its final overflow 0.0995. The region densities, the congestion map
and the picture showed the edge detector spread over the west of the die,
from the north-west corner over the line-buffer channel into the west end
of the south strip, and the interpolators partly in the gather gap. No
region was over 65 % and global routing ended with no edge over capacity
(tightest 85 %). Setup at SS with ideal clocks on estimated wires was
+8.9 ps, and sign-off passed every check of the layout: setup +23.0 ps at
SS, hold +3.1 ps at FF, static drop 1.30 %, 72.5 mW.

The review's plan held the edge detector and the selector to the
north-west, the strip beside the line buffers and the west side of the
gather gap (Design Review, D1). An inclusive region over those four boxes
held 10,268 cells of the two units. The line buffer's window and column
registers then went to the south strip (513 um2) and the previous-frame
channel (228 um2), away from the units that read them, and the tree's
leaves in the crowded west could not reach their slew:

.. code-block:: text

   [INFO CTS-0901]  Latency 250.3 - 315.2 ps, skew 65.0 ps, largest slew at a register 218.0 ps

Setup after routing was -41.1 ps with 31 failing ends, against +19.2 ps
without the region. The placement stays free, and its densities are given
in Floorplan, section 16.4. The last layout, with the final spare plan,
placed with +87.0 ps of setup at SS on estimated wires and ideal clocks,
region densities from 49.6 % to 65.2 %, and no global-route edge over
capacity after repair (tightest 82 %).

3 Spares
========

The spare check failed the first layout's reach:

.. code-block:: text

   u_line_buffer.u_control (*)      295 29.0! 29.1! 29.0! ...  29.2
   FAIL  reach within limits (93 figures over)

The lattice of 9.72 um had no point in the 6.8 um strip between the line
buffers and the previous frame. Walking the free rows and adding a centre
wherever a site lay more than 11 um from any centre fixed the reach but
took 101 groups. The plan is now a greedy cover of sampled free sites,
which reaches every site within a radius with as few groups as it can. The
attempts are listed below, measured at placement.

====================================  ======  ===========  ===============
Plan                                  Groups  Close (um)   All (um)
====================================  ======  ===========  ===============
Lattice, 9.72 um                      52      29.2         29.2
Cover at 14 um, every eighth row      55      18.4         21.0
Cover at 14 um, every fourth row      61      16.6         17.2
Cover at 13 um, every fourth row      62      14.7         16.5
Cover at 12.5 um, every fourth row    71      14.9         16.2
====================================  ======  ===========  ===============

From the third plan on, a group's cells take free sites within two rows of
the centre instead of one, which keeps them closer together. Sampling every
eighth row missed the four rows between the pairs of a block,
where cells stood 21 um from a spare. The cover at 13 um is the plan: 62
groups, 868 cells. On the final layout the worst reach is 14.7 um in the
close regions and 16.5 um elsewhere, and ``make compact-spare-check``
passes. No spare pin floats at any stage, and the CI flow checks found no
unconstrained endpoint.

4 Clock Tree
============

The clock report of the first layout missed the band of the mean arrivals
at SS:

.. code-block:: text

   shift of registers mean                11.0 ps  (limit  10.0)  FAIL
   shift of port registers mean           14.8 ps  (limit  10.0)  FAIL

The clock path to a window register of the line buffer showed the cause.
The root buffer fed the clock gates directly, with 11 loads and 47 fF, and
the weakest RVT gate took 58.5 ps at an input slew of 44.5 ps, against
35.8 ps behind a buffer in release 1.2. The gated branches of the edge
detector and the line buffer, each over the west half of the die, set the
latency that the tree balanced the rest to. The tree builder's own options
did not move it (tools/README.rst, section 4), and the region of section 2
made it later. Sizing the gates before the tree moved it as listed below
(mean shift against release 1.1 after routing, registers / port
registers).

=======================================  ==================  ==================
Clock gate                               SS (ps)             FF (ps)
=======================================  ==================  ==================
``ICGx1`` RVT, first placement           +11.0 / +14.8       +7.3 / +7.9
``ICGx1`` LVT, first placement           +9.5 / +12.0        +7.7 / +4.7
``ICGx2`` RVT, first placement           +4.0 / +3.9         +4.2 / +0.6
``ICGx2`` LVT, first placement           -8.8 / -2.9         -1.8 / -3.6
``ICGx2`` RVT, final placement           +14.7 / +23.0       +9.0 / +10.7
``ICGx2`` LVT, final placement           -6.5 / -5.4         -1.1 / -5.8
``ICGx4`` LVT, final placement           -10.1 / -5.5        -1.4 / -5.1
``ICGx2`` LVT and a BUFx2 at the root    +10.2 / +11.7       +8.0 / +3.6
=======================================  ==================  ==================

The RVT gate of twice the drive had centred the first placement, but the
spare plan of section 3 moved the cells and the same gate left the final
placement up to 23 ps late. The LVT gate of twice the drive is used. A
BUFx2 at the root adds 16.6 ps at SS, too coarse here, so the root delay of
the flow stays empty for release 2.0.

5 Closure
=========

After the tree, hold was repaired with a 5 ps margin on estimated wires:
2,853 ends, 1,441 hold buffers and 45 cells resized, then 159 slew
violations mended and 259 ends repaired again with 221 buffers. Routing
ended with no router marker. The routed layout had 69 slew violations, all
at hold buffers (``HB1xp67``) that drive one fill write-data bit into both
banks of a column of a frame block, 45 um apart. The ECO's first round on
sign-off's parasitics sized those 69 cells, repaired 92 hold ends (59
buffers, 39 cells resized) and routed 286 nets again. Sign-off of that
result read hold at FF +0.87 ps, under the goal of 2 ps, on an end whose
net the round had rerouted, so the layout stage now runs a second round
on a new extraction. It found 4 ends under the 3 ps margin, resized 4
cells and routed 8 nets. The stage reports are listed below (flow timing,
WC for setup and BC for hold).

=========================  ============  ============  ============  ============
Stage                      Setup (ps)    Hold (ps)     Slew faults   Cells
=========================  ============  ============  ============  ============
Placed, ideal clocks       +87.0         -11.2         --            --
Tree                       +9.4          +5.2          69            31,736
Routed                     +25.0         -8.4          69            31,736
ECO, two rounds            +25.0         +3.6          0             31,795
=========================  ============  ============  ============  ============

6 Sign-off
==========

Sign-off passed every check of the last layout but ``record``, which needs
a run with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 173 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  clocks       16 of 16 items passed, 823 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL avesta_edr_compact (not signed off): 29 passed; failed: record

The same run with ``--record`` then wrote the figures to
``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS avesta_edr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With that row committed (commit 7565d9f), the release sign-off, ``signoff
run signoff/avesta_edr_compact.toml --release``, passed on the same layout
with nothing open, in 21.1 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS avesta_edr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are listed below.

=========================================  ==========================
Figure                                     Run 022
=========================================  ==========================
Die                                        168.264 x 119.880 um, 20,171.5 um2
Placed cells (no taps or fillers)          31,795, of them 868 spares
Setup slack at SS, func / shift            +65.3 / +170.0 ps
Hold slack at FF, func and shift           +3.2 ps
Hold slack at SS                           +12.8 ps
Clock latency (mean), skew (sign-off)      231.8 ps, 29.2 ps
Static IR drop, worst rail                 1.29 % (9.05 mV)
Power of the workload at 909 ps            72.5 mW (macros 55.2 mW)
SLVT share of placed cells                 14.3 %
Router violations                          0
=========================================  ==========================

7 Static Drop
=============

Sign-off's drop analysis on the placed DEF stopped, because its power
check extracts routed wires:

.. code-block:: text

   ERROR power        0 of 1 items passed, 268 s
           error run: extraction found no routed net

It ran instead on the routed DEF before the ECO (``signoff run
signoff/avesta_edr_compact.toml -D layout=routed --only power,ir``): 1.29 %
(9.05 mV) at 72.5 mW, the same as the final layout, with 19 M9 pin straps a
supply. The placed database itself was not analysed.

8 Views
=======

``make compact-handoff`` built the views of release 2.0 from the final DEF
in 226 s, and ``make compact-check-views`` passed in 24.4 minutes with 356
items: the netlist equal to sign-off's, both SPEF files equal to sign-off's
but for the date line, each library name equal to its file's stem, the
constraint copies within 0.000 ps on 417 ports, and every model arc on the
safe side to 0.5 ps, from -0.35 ps (FF earliest output at ``out_luma[7]``)
to +5.72 ps (SS setup at ``apb_penable``, within 3 % of its 547.97 ps).
``make compact-check-views-selftest`` failed, as it must, with 714
``FAIL`` lines covering each alteration: the moved LEF pin, the netlist
byte, the earliest output at ``out_luma[5]``, the setup arc at
``in_luma[3]``, the missing hold arc at ``scan_in[0]`` and the wrapper
derate of 0.95.

With the stem parameter in the view scripts, a scratch build of the release
1.4 views gave the 15 files other than the SPEF files byte for byte, and
the SPEF files differed only in their date line. A first scratch build had
the same 431 timing groups in both SS shift models in another order inside
some pins; rerunning that session with the view script of before the change
gave the released bytes again, so the model writer's group order can vary
between runs.
