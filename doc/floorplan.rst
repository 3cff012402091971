===========================
AVESTA-EDR Floorplan
===========================

1 Design
========

AVESTA-EDR is laid out as one flat block with ten SRAM macros. Data flows from
west to east: the input stream enters on the west edge, the line buffers and
the window registers stand in the south-west, the edge detector and the vector
selector fill the centre, and the blender and the output registers lie toward
the east edge. The eight reference-window macros form a band along the north
edge under their fill ports, with the previous frame in the west half and the
next frame in the east half. The gather sits below the gap between the two
groups, and each interpolator below its group.

The outline was derived from the first synthesized netlist and frozen with
the RTL, so it is now a setting (``FROZEN_CORE_SIZE``) and a locked limit of
the sign-off (die area 25,216 um2). The flow still logs the outline that the
current netlist would give, for comparison.

2 Outline
=========

The core was sized for a starting utilization of 53 %, counted as the
standard-cell area of the synthesized netlist plus the macro area over the core
area, at a width to height ratio near 1.4. The derivation from the netlist of
26,684 standard cells is listed below. A later netlist at the freeze gave a core
1.08 um (20 sites) wider, which is the outline that was frozen: core 182.466 x
130.680 um (23,844.7 um2), die 186.786 x 135.000 um.

================================  ==========================================  ===============
Quantity                          Derivation                                  Value
================================  ==========================================  ===============
Standard-cell area                sum of the LEF sizes of 26,684 cells        4,136.0 um2
Macro area                        8 x 16.72 x 42.00 + 2 x 16.72 x 84.00       8,426.9 um2
Core area wanted                  (4,136.0 + 8,426.9) / 0.53                  23,703.6 um2
Height at 1.4:1                   sqrt(23,703.6 / 1.4) = 130.12 um            482 rows
Height used                       rounded up to 4 rows modulo 8               484 rows, 130.680 um
Width                             23,703.6 / 130.680 = 181.39 um              3,359 sites, 181.386 um
Core                              181.386 x 130.680 um                        23,703.5 um2
Starting utilization              12,562.9 / 23,703.5                         53.00 %
Width to height                   181.386 / 130.680                           1.388
Core margin                       one macro grid step                         2.16 um
Die                               core plus twice the margin                  185.706 x 135.000 um
================================  ==========================================  ===============

Rows are 0.27 um high and sites 0.054 um wide. A macro must stand on a row
boundary at which its M4 pins also fall on the M4 tracks (pitch 0.048 um,
offset 0.012 um). Both hold every 2.16 um of absolute height, which is the
macro grid step. The core margin of one step puts the south macros on the core
edge. A band macro of 42.00 um covers 156 rows (42.12 um), so with a row count
of 4 modulo 8 the band ends 0.12 um under the north core edge, less than one
row. The width is taken after the height, so that the rounding of the height
does not lower the utilization.

3 Macros
========

The macros are found by their master and instance path: ``fakeram_256x128``
for the line buffer, ``fakeram_256x64`` with ``prev`` or ``next`` in the path
for the two reference windows. Banks are taken in name order, so that banks 0
and 1 (even slots) and banks 2 and 3 (odd slots) form the pairs. Every macro
is fixed on the macro grid. The placement is listed below (lower-left corner in
die coordinates).

==========================================  ==========  ==========  ======
Instance                                    x (um)      y (um)      Orient
==========================================  ==========  ==========  ======
``u_line_buffer.u_rows0.u_macro``           2.160       2.160       MY
``u_line_buffer.u_rows1.u_macro``           29.680      2.160       MY
``u_gather.u_prev.bank[0].u_sram.u_macro``  10.044      90.720      MY
``u_gather.u_prev.bank[1].u_sram.u_macro``  34.648      90.720      R0
``u_gather.u_prev.bank[2].u_sram.u_macro``  51.368      90.720      MY
``u_gather.u_prev.bank[3].u_sram.u_macro``  75.972      90.720      R0
``u_gather.u_next.bank[0].u_sram.u_macro``  100.898     90.720      MY
``u_gather.u_next.bank[1].u_sram.u_macro``  125.502     90.720      R0
``u_gather.u_next.bank[2].u_sram.u_macro``  142.222     90.720      MY
``u_gather.u_next.bank[3].u_sram.u_macro``  166.826     90.720      R0
==========================================  ==========  ==========  ======

The fakeram pins are all on the west edge of the macro (M4), so a macro
mirrored about its vertical axis (MY) has them on the east edge.

3.1 Line buffer
---------------

The two line-buffer macros stand side by side in the south-west corner, flush
with the south and west core edges, both mirrored so that their pins face east.
The western macro's 267 signal pins (128 write data, 128 read data, 8 address,
chip enable, write enable and clock) leave through the channel between the
two. At half the vertical tracks of M3, M5 and M7 (32 tracks per um) they need
8.3 um, and with the two halos of 1.08 um that gives 10.5 um. The channel is
10.8 um (200 sites). The window registers lie east of the pair.

3.2 Reference band
------------------

The band stands on the north core edge and ends flush with the east core edge.
The width that the eight macros leave, 181.386 - 8 x 16.72 = 47.63 um, is split
into six equal gaps rounded down to sites, 7.884 um each: the free north-west
corner, the four pin channels and the gap over the gather, which takes the
rounding (8.21 um). In each group the macros stand in two mirrored pairs, the
western macro of a pair mirrored, so that both face the pair's channel, where
the read-data registers and the tap multiplexers are placed. The pairs of a
group stand back to back.

The band's bottom edge is at 90.72 um and the line buffers end at 86.16 um, so
4.56 um (8 rows after the halos) stay open between them. The free north-west
corner keeps the west edge open up to the die corner for the input pins.

4 Keep-outs and Channels
========================

Rows are cut 1.08 um (20 sites, 4 rows) from every macro edge. Cells therefore
stay clear of the pin edge, so that each M4 pin can be reached by a short stub
and a via, and hold buffers still stand within about 2 um of the pins.

Each fakeram input needs about five hold buffers at every corner. The room for
them is checked below with BUFx2 (0.0729 um2).

==================  ======================  ==============  ==================  ==========
Channel             Inputs served           Hold buffers    Rows in channel     Share
==================  ======================  ==============  ==================  ==========
Line buffer         138 (1 macro)           50.3 um2        84.0 x 8.64 um      7 %
Band pair           148 (2 macros)          53.9 um2        42.0 x 5.72 um      22 %
==================  ======================  ==============  ==================  ==========

The rest of a band channel holds the 128 read-data registers of the pair
(46.7 um2 as scan flops) and part of the tap multiplexers. What does not fit
spills below the band at the channel's mouth.

5 Pins
======

Pins are placed on the die edge, on the nearest free track of M4 on the west
and east edges and of M5 on the north and south edges. Each group is spread
evenly over its stretch, in name order with bus bits in index order. The
groups are listed below.

=====================================  =====  =====  ==========================================
Ports                                  Count  Edge   Stretch
=====================================  =====  =====  ==========================================
``in_*``                               36     west   line-buffer top plus halo to the die top
``out_*``                              14     east   die bottom to band bottom less halo
``fill_prev_*``                        131    north  over the previous-frame macros
``fill_next_*``                        131    north  over the next-frame macros
``clk``                                1      south  die centre
``apb_*``, ``pclk``, ``presetn``       83     south  line buffers to 1 um west of the centre
``rst_n``, ``test_mode``, ``scan_*``   21     south  1 um east of the centre, same length
=====================================  =====  =====  ==========================================

The supply pins are the M8 and M9 straps of section 6.

6 Power Grid
============

The grid runs from the M1 and M2 rails to straps on M5, M6 and M7 and to the
M8 and M9 straps, which are the block's ``VDD`` and ``VSS`` pins. Over each
macro, M5 straps pick up the macro's M4 supply stripes and meet the core M6
straps above. The layers are listed below. Pitch is the repeat of one ``VDD``
and ``VSS`` pair. The first strap is 2.70 um from the core edge on M5 and M6
and 5.40 um on M7, M8 and M9.

=====  ==========  ==========  ==========  ==========  =============================
Layer  Direction   Width (um)  Gap (um)    Pitch (um)  Role
=====  ==========  ==========  ==========  ==========  =============================
M1     horizontal  0.018       none        0.27        rails along the rows
M2     horizontal  0.018       none        0.27        rails along the rows
M5     vertical    0.120       0.600       10.80       core straps
M5     vertical    0.120       0.600       4.32        macro straps over each macro
M6     horizontal  0.288       0.480       10.80       core straps
M7     vertical    0.544       0.640       10.80       core straps
M8     horizontal  1.600       1.600       10.80       block pins
M9     vertical    1.600       1.600       10.80       block pins
=====  ==========  ==========  ==========  ==========  =============================

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, and
over the macros M4 to M5 and M5 to M6. The M6 to M7 vias are cut at a pitch of
0.078 um and the M8 to M9 vias at 0.114 um, because the default via arrays of
the grid generator break the cut spacing there. The core straps run up to the
macro edge, past the rows' halo, so that the last rail before a macro still has
its vias. Signals route on M2 to M7, and the grid takes about 3 % of the M5
tracks, 6 % of the M6 tracks and 12 % of the M7 tracks in the core.

The upper straps are as dense as the M5 and M6 straps because the static drop
is set by the way down from M9, not by the rails. With M7 to M9 at a pitch of
21.60 um, the drop at the typical corner reached 2.7 % of the supply (19 mV),
most of it along the M7 straps beside the reference band, where the SRAMs and
their channels draw the most current. At 10.80 um it is 1.6 % (11.5 mV),
against a limit of 2 %, with 17 pin straps per supply on M9. A denser M5
alone (5.40 um) left the drop at 2.75 %.

7 Taps and Scan Flops
=====================

Rows are cut around the macros and get a tap cell (``TAPCELL_ASAP7_75t_L``) at
each end of every row piece and every 50 um along it, with alternate rows
shifted by 25 um. No cell is then more than 25 um from a tap in its own row,
against a limit of 30 um. The floorplan above holds 3,200 end taps and 827
inner taps.

After the floorplan, every plain flop is rebuilt as its scan twin of the same
drive and threshold voltage, as listed below. Clock gates and the
asynchronous-clear flops of the two reset synchronizers have no twin and are
kept. Until the chains are stitched, each SE pin is on ``scan_en`` and each SI
pin on the flop's own D net, so the function does not depend on ``scan_en``.
The counts of run 006 are listed below.

====================  ====================  =======
Flop                  Scan twin             Count
====================  ====================  =======
``DFFHQNx1`` (LVT)    ``SDFHx1`` (LVT)      7,834
``DFFHQNx1`` (SLVT)   ``SDFHx1`` (SLVT)     25
``DFFHQNx2``          ``SDFHx2``            28
``DFFLQNx1..3``       ``SDFLx1..3``         0
``DFFASRHQNx1``       kept                  4
``ICGx1``             kept                  47
====================  ====================  =======

A scan flop is 0.27 um wider than its plain twin, so the swap adds about
575 um2 and the taps 117 um2, which raises the utilization from 53 % to about
56 % before placement.

8 Placement and Checks
======================

Placement is global, then detailed, and timing-driven with the clock at
1,000 ps. The slow (SS, 0.63 V, 100 C) and fast (FF) corners are both loaded,
so setup is judged at SS, and hold, which is repaired after the clock tree, at
FF.

The target density is 0.45. The placed cells take about 4,600 um2, a third of
the 15,000 um2 that the macros leave in the core. At a density of 0.60 the
placer covered half of that area and left the east third empty. The output
registers then stood 25 um inside the east core edge, and the blender's last
stage and the output wires crossed the empty region. At 0.45 the cells cover
about two thirds of the core, and the blender and the output registers stand
at the east edge beside the output pins. Both densities were laid out from
the netlist of commit 2a32a78 with the flow of run 006, with the results
below.

=========================================  ==============  ==============
Figure                                     Density 0.60    Density 0.45
=========================================  ==============  ==============
Setup slack at placement, SS, ideal clock  +49.9 ps        +41.5 ps
Wire length at global placement (HPWL)     161.3 mm        186.1 mm
Global-route edges over capacity           2               0
Routed wire length                         203.8 mm        231.3 mm
Setup slack after routing, SS              +24.4 ps        +21.7 ps
Mean x of the blender cells                149.2 um        169.3 um
Mean x of the output registers             159.1 um        178.6 um
=========================================  ==============  ==============

The denser placement is ahead at placement, but routing takes most of that
back. The setup slack after routing is within 3 ps, and sign-off read +29.9 ps
at 0.45 (run 006) against +29.0 ps for run 005 at 0.60. The spread placement
leaves no global-route edge over its capacity, lowers the static IR drop from
1.66 % (run 005) to 1.56 % (run 006), and puts the output registers at their
pins, so that every output has the same short wire to the boundary. It costs
13 % more wire, which adds about 0.15 mW of switching power to the 65.3 mW
of the workload (runs 004 and 006), since the ten macros take most of it.

The floorplan check reads the placed layout and the flow settings and fails on
any of the conditions below.

=====================================  =================================================
Item                                   Condition
=====================================  =================================================
Starting utilization                   within 1 point of 53 %, recounted from the netlist
Width to height                        within 0.05 of 1.4
Line buffer                            both MY, flush south-west, channel 10 um or more
Reference band                         pairs MY R0 MY R0 in each group, previous frame
                                       west of the centre, next frame east, north edge
                                       within one row, east edge flush
Keep-outs                              no row and no cell within 1.08 um of a macro
Pin edges                              as in section 5, ``clk`` within 1 um of centre
Layers                                 signal pins and routing on M2 to M7, supply pins
                                       on M8 and M9 only
Scan                                   scan flops present, no plain flop left
Taps                                   every cell within 30 um of a tap in its row
=====================================  =================================================

9 Scan Chains and Clock Tree
============================

The scan chains are stitched by location once global placement has placed the
cells (``flow/scan_stitch.tcl``, run as the hook after global placement), and
ordered again by clock leaf once the tree is built (``flow/cts_post.tcl``).
The clock trees, the SRAM clock pins and the repair that follows them are
described in the Clock Tree document.

10 Routing
==========

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
the supply straps. Global routing leaves no overflow on any layer, and no
repair runs on its wires, because their estimate padded about 1,000 ends
that met hold (run 006 record). Detailed routing ends with no violation of
the router's rules. Every row gap is then filled with filler and decap cells
of the three threshold voltages, so the taps stay where the floorplan put
them.

The results of run 006 after the ECO are listed below, with the parasitics
extracted from the routed layout by the flow. Sign-off's own extraction of
the same layout gives +29.9 ps of setup slack at SS and +0.5 ps of hold
slack at FF.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Global route overflow                  0
Detailed route violations              0
Antenna violations                     0
Worst setup slack, SS                  +17.7 ps
Worst hold slack, SS                   +12.1 ps
Worst hold slack, FF                   +1.4 ps
Standard cells (no taps or fillers)    30,861
Standard-cell area                     5,176.9 um2
Utilization (cells, taps and macros)   57.5 %
Cells in LVT, SLVT and RVT             34.0, 9.1, 56.9 %
Signal wire length                     229 mm
=====================================  ==================

Repair moves logic that has slack to RVT, which leaks less, and uses SLVT
only on the critical paths. The registers and the clock tree stay in LVT. The
1,895 hold cells are RVT delay cells and buffers, which give the most delay
for their size.

11 Finishing
============

The final database has the supply pins of every added cell connected. Its DEF
(``layout/final.def``) is written without the routing obstructions, and the
GDS (``layout/final.gds``) is merged with KLayout from that DEF and the cell
layouts. The SRAM macros have no layout and stay empty. The merged GDS has
the block pins on the pin datatype (251) alone, so their shapes are copied to
the drawing datatype (0) of the same metal. A wire that reaches a pin from
outside the block then meets drawn metal.

The final report of the flow gives M8 and M9 a resistance of 8.4 and
8.9 mohm/um, the values of the extraction rules, because the platform leaves
them at zero and the drop analysis refuses that.

12 ECO
======

``make eco`` repairs what still fails on the routed layout. ``make signoff``
first runs sign-off's parasitics check alone on the final DEF, and the ECO
times the layout on those parasitics (its ``report.json`` must hold the
DEF's checksum, or else the ECO extracts the layout itself). When setup,
hold, slew and capacitance all pass, nothing is written. Otherwise the
fillers are taken out, slew, setup and hold are repaired, and only the new
and resized cells are legalized. Hold is repaired only at the ends under a
margin of 1 ps. On the same parasitics the layout tool read hold within
0.1 ps of sign-off and setup 0.8 ps lower (layout of run 004), so the margin
covers the two timers' difference, and ends that meet it are not padded. The
wires of every net whose pins changed or moved are removed and routed again,
the fillers are put back, and the final report, DEF and GDS are written
again. A second ``make eco`` starts from the result of the first.

13 Release 1.1 Layout Change
============================

Release 1.1 adds ``CTRL.LIMITED`` (Specification, section 5.8) to the routed
layout of release 1.0 without moving any of its cells. ``make eco-layout``
starts from the released database, the output of the release's ECO stage,
and runs ``flow/limited_eco.tcl`` on it, then the repair of section 12 on
sign-off's parasitics of the changed layout. The RTL of release 1.0 and every
script that builds its layout stay as they are, so ``make signoff`` still
rebuilds release 1.0 byte for byte before it makes the change.

The change consists of the parts below. Every object is found by query:
registers by their RTL name, clock gates and the reset bypass by instance
name, and nets through the pins of those cells.

==========================  =========================================================================
Part                        Layout
==========================  =========================================================================
``LIMITED`` flops           Two ``SDFHx1`` flops named as synthesis names them in the patched RTL
                            (``u_regs.limited_pending``, ``u_regs.cfg_limited``). Each is clocked by
                            the leaf of its clock gate's tree that lies nearest the gate, placed
                            beside a flop of that leaf, and stitched behind it in its chain. The
                            register file's gates clock only ``clk`` flops, so the chain is one of 0
                            to 7, never chain 8. The reset and the next-state logic of both flops
                            come from the added logic.
Added logic                 ``flow/limited_logic.sv``, mapped alone to the cells of the main
                            synthesis under ``constraints/limited_logic.sdc``: the two range tests
                            of stage 23, the clamp select in front of each ``out_luma`` D pin, bit
                            2 of the ``CTRL`` read data, and the next state of both flops.
Operand taps                The range tests read the ``centre``, ``product_high`` and
                            ``product_low`` registers of stage 22 through one ``BUFx2`` beside each
                            flop, so that each flop gains one input pin of load.
Reset tap                   One ``BUFx2`` beside the ``clk`` reset bypass feeds the added logic.
==========================  =========================================================================

The range tests come from the operands of the final add, each as its own
carry chain, so that the path of stage 23 gains only the select. Two
placements were measured on sign-off's parasitics before the taps were
added. Connecting the added logic to the register outputs directly raised
their load from 2.2 to 3.8 fF, which cost stage 23 21 ps. Connecting it to
the reset bypass raised that output from 2.0 to 7.8 fF, which cost the fill
controllers' reset path 37 ps. With one buffer at each place, both costs
fell to a few picoseconds.

Each added cell starts at the mean place of the cells that it connects to,
and the legalizer then moves it to the nearest free site. Every start cell is
locked during legalization. The fillers are taken out first and put back
afterwards. The wires of every net whose pins changed are removed, and those
nets are routed again incrementally. The added cells, the nets routed again
and the stage-23 delays of the change are given in the run 009 record.

14 Release 1.2 Speed Grade
==========================

Release 1.2 closes the release 1.1 function at 909 ps (1.1 GHz) as a new
layout that drops into the chip floorplan of release 1.1. ``make
grade-layout`` runs the release flow of sections 2 to 12 under
``build/grade``, on the synthesis of the release 1.1 sources at 909 ps, with
``CLK_PERIOD_PS`` set to 909 (Timing Constraints, section 1). Every script
and setting of the flow is that of releases 1.0 and 1.1, because no report
of the grade showed a cause to change one: the outline comes from the frozen
core size, the pins, macros and grid from the same queries, and the tree
from the same settings.

The drop-in keeps what the chip sees of the block. Sign-off's frozen check
compares the final DEF with that of release 1.1 and finds the die, the pins,
their order and the M8, V8 and M9 shapes unchanged. The clock report
compares the mean ``clk`` arrival at the registers and at the port
registers with release 1.1's own report at the same corner (Clock Tree,
section 5). The latency, the SRAM read at stage 12 and the line-buffer read
are those of the release 1.1 RTL, which the grade uses unchanged.

The die leaves room for about 4,450 um2 of synthesized cells at the top of
the one-point tolerance of the 53% starting utilization. Synthesis at
909 ps gave 4,104.1 um2 of cells against 4,072.4 um2 for release 1.1 at
1000 ps, and the floorplan check recounts the starting utilization from the
grade's synthesized netlist as 53.27%, against 53.14% from release 1.1's
(run 013). Synthesis placed 8.0% of its cells in SLVT, which costs no area,
because the SLVT cells have the footprints of LVT.

The levers that close each failing stage are given in the Timing
Constraints document, section 6. Placement carries the late stages at the
same places as in release 1.1, because the same density and the same
timing-driven placement put the interpolator rows under their bands and the
blender at the east edge. Each idea was judged at placement first: the
placed grade, with scan flops, clock gates, OCV and uncertainty in, had
+90.4 ps of setup slack at SS on estimated wires (run 013), about 10% of the
period, so the tree, routing and the ECO stage followed without a change.
The results are listed below.

=======================================  ==================  ==================
Figure                                   Release 1.1, 1 GHz  Release 1.2, 909 ps
=======================================  ==================  ==================
Synthesized cell area (um2)              4,072.4             4,104.1
Starting utilization                     53.14 %             53.27 %
Setup slack at SS, placed (ps)           not measured        +90.4
Placed cells                             30,999              30,921
SLVT share of placed cells               9.2 %               11.7 %
Setup slack at SS, sign-off (ps)         +24.8               +30.0
Hold slack at FF, sign-off (ps)          +0.5                +0.5
=======================================  ==================  ==================

The release 1.1 figures are those of run 009 and the release 1.2 figures
those of run 013, whose final DEF run 014 rebuilt from a clean checkout.

15 Release 1.3 Spare Cells
==========================

Release 1.3 is the routed layout of release 1.2 (run 014) with 48 groups of
spare cells placed in its free sites, so that a later change of the function
can be made in the metal and via layers alone. No cell of release 1.2 moves
or changes size, and the clock tree stays as it is. Release 1.3 replaces
release 1.2 as the hand-off and is the base-layer tape-out. Release 1.4 is
the first change made on it (Integration Notes, section 12).

15.1 Mix
--------

A threshold swap changes the implant layers, so a spare cannot be made
faster in metal. The logic spares are therefore LVT, the threshold of the
registers and the clock tree. The flops are the design's own scan flop,
``SDFHx1_ASAP7_75t_L``, which has no asynchronous reset, as no register
outside the two reset synchronizers has one. The hold buffer is the
design's RVT delay cell ``HB1xp67_ASAP7_75t_R`` (section 10).

Each group has a tie-high and a tie-low cell of its own, and every spare
input is held by one of them. The inputs of the AND2, OAI21 and NAND2 go to
the tie-high cell, and every other input to the tie-low cell, the flops' D,
SI, SE and CLK pins included. A spare flop with its clock pin tied takes no
clock and is no sink of the tree, and it stays out of the scan chains until
a change uses it (Scan Test, section 5). Outputs are left open. Every spare
is ``dont_touch`` and placed ``FIXED``. The mix is listed below.

=============  =========================  =========  =====  ==========
Kind           Cell                       Per group  Total  Tie
=============  =========================  =========  =====  ==========
Scan flop      ``SDFHx1_ASAP7_75t_L``     2          96     low
XOR2           ``XOR2xp5_ASAP7_75t_L``    1          48     low
AND2           ``AND2x2_ASAP7_75t_L``     1          48     high
OR2            ``OR2x2_ASAP7_75t_L``      1          48     low
Buffer         ``BUFx2_ASAP7_75t_L``      1          48     low
AOI21          ``AOI21xp5_ASAP7_75t_L``   1          48     low
OAI21          ``OAI21xp5_ASAP7_75t_L``   1          48     high
NAND2          ``NAND2xp5_ASAP7_75t_L``   1          48     high
NOR2           ``NOR2xp33_ASAP7_75t_L``   1          48     low
Inverter       ``INVx1_ASAP7_75t_L``      1          48     low
Hold buffer    ``HB1xp67_ASAP7_75t_R``    1          48     low
Tie high       ``TIEHIx1_ASAP7_75t_L``    1          48     --
Tie low        ``TIELOx1_ASAP7_75t_L``    1          48     --
All                                       14         672
=============  =========================  =========  =====  ==========

The 672 cells are 2.2 % of the 30,921 placed cells of release 1.2. The 48
groups have 96 tie nets, one for each tie cell. ``flow/spare_plan.py``
writes the group table (``flow/spare_cells.csv``, and Integration Notes,
section 11) from release 1.2's final DEF. ``make spare-plan`` writes it
again and fails where it differs from the committed copy.

15.2 Sites
----------

A spare takes only free sites of release 1.2, those that hold fill or decap
cells or nothing, so that no cell of release 1.2 has to move. The sites must
also lie clear of M1 and M2 signal wiring and of V1 and V2 vias. The tie
nets are routed with every other wire held (section 15.4), and a pin under
held wiring has no access point. In the first attempt an OAI21 stood under
two M2 wires, its pin B had no access point, and the router stopped with an
error. Where spares went, the fill cells were removed and the gaps filled
again (564 fill cells in run 016).

15.3 Groups
-----------

Every logic cell must find an unused spare of each kind within 20 um
(Manhattan) of its centre, and within 16 um in the register file, the
bridge, the stripe control and both fill controllers, where late changes are
most likely. The group centres are chosen for a reach of 18 um and 14 um
from a logic cell to its group's centre, which leaves about 2 um for the
spread of a group's cells around that centre.

A candidate centre is a point of a 2 um lattice with at least 12 um of free
row length clear of wiring within 2 um, room for a whole group. Seven named groups are taken
first: the north end of each of the four pin channels of the reference band,
the gap over the gather between the two reference groups, the north-west
corner and the line-buffer channel. Diamonds of one Manhattan reach tile the
plane when their centres lie on a square lattice turned by 45 degrees with a
pitch equal to the reach. The remaining centres are taken from such a
lattice, each snapped to a candidate centre within 3 um. Logic cells still
out of reach are then covered greedily, and a lattice group is dropped where
the other groups reach every logic cell without it. The lattice offset is
stepped over one pitch, and the offset that needs the fewest groups wins.
The result is 48 groups, 7 named and 41 on the lattice or from the greedy
cover. A first plan for a reach of 19 um and 15 um left the cells of some
groups up to 9.6 um from their centres, where wiring kept the sites near
the centre, and logic cells up to 22.5 um from a spare flop. The plan now
keeps sites clear of wiring from the start and measures the reach again.

The cells of a group take the free sites nearest its centre, largest cells
first. The reach is then measured again from the cells' own sites, and a
group would be added where a logic cell missed a kind. None was needed.

15.4 Layout Stage
-----------------

``make spare-layout`` starts from the final database of release 1.2 and runs
the steps below.

1. ``flow/spare_cells.tcl`` removes the fill cells under the spares, places
   the 672 cells, connects each input to its group's tie net, marks the
   spares ``dont_touch``, fills the gaps again and checks the placement. A
   spare that would overlap any cell but a fill or decap cell stops the run.
2. ``flow/route_held.tcl`` routes the 96 tie nets in a scratch session in
   which every other routed net is turned into special wiring. The router
   may otherwise move any existing wire to make way, clock trunks included,
   and neither a ``FIXED`` wire nor ``dont_touch`` stops it.
3. ``flow/splice_nets.py`` copies the wiring of those nets alone into the
   layout's DEF. It fails where a routed net connects other pins than the
   same net of the layout.
4. ``flow/def_to_db.tcl`` reads the DEF back into a database and sets the
   supply connections and ``dont_touch`` again, since DEF carries neither.
5. The repair of section 12 (``flow/eco.tcl``) runs on sign-off's parasitics
   of the layout with spares, with the start cells locked and a hold margin
   of 3 ps. The nets that it changes are routed with every other wire held,
   as in steps 2 to 4. The repair runs in two rounds, each on a new
   extraction.

The margin keeps at least 2 ps of hold at every end at SS and FF, so that
the reroutes of a later metal change cannot break hold, and the further
1 ps covers the difference between the two timers (section 12). A
hold buffer unloads the net that it splits and so speeds the other ends of
that net, which is why a second round is needed. In run 016 the first round
buffered ``wd_in[20]`` of ``u_gather.u_prev.bank[2]``, and ``wd_in[18]`` of
the same macro went from +5.3 to +1.8 ps at FF.

15.5 Sign-off and Checks
------------------------

``make signoff-spare`` builds the layout, signs it off and runs the
project's checks on it. Release 1.3 has the function of release 1.2, and
its sign-off (``signoff/avesta_edr_spare.toml``) takes release 1.2's design description
and synthesis. Its frozen check starts from release 1.2's final DEF and
keeps the placement, the clock tree, the pins, their order, the outline and
the M8, V8 and M9 shapes. The spare flops are listed as exceptions, because
the clock tree check counts them as added sinks although their clock pins
are tied. Two goals bound the stage: at most 162 nets routed again
(``nets_rerouted``), and a hold slack of at least 2 ps (``hold_slack_ns``).

The project's checks of the spares are listed below.

=================================  ===================================================  ======================================
Check                              Fails on                                             Self-test
=================================  ===================================================  ======================================
Spare check                        an input of an unused spare off its group's tie      fails on a copy with group g20
(``scripts/check_spares.py``)      net, a loaded output, a group whose kinds or         removed (``make
                                   counts differ from the table, a spare off its        spare-check-selftest``)
                                   place, or a logic cell beyond the reach of
                                   section 15.3 from the nearest unused spare of any
                                   kind, measured by region
Floorplan check and scan count     any plain flop, or any scan flop off the chains      both fail with group g20 left out of
                                   other than an unused spare named in the table        the table (``make
                                                                                        spare-names-selftest``)
Hold ends                          an end under +2 ps at SS or FF after the change,     fails on release 1.2 against itself
(``scripts/hold_ends.py``)         listed with its slack before and after in            (``make hold-ends-selftest``)
                                   ``runs/hold_ends_1.3.rst``
Release layouts                    a final DEF of releases 1.0 to 1.3, or the GDS of    fails on a copy of the release 1.3
(``make release-layouts``)         release 1.3, that differs from its checksum at       DEF with ``spare_g20_inv`` one site
                                   release                                              east (``make
                                                                                        release-layouts-selftest``)
=================================  ===================================================  ======================================

The results are listed below, with the figures of release 1.2 from sign-off
of run 014.

=======================================  ==================  ==================
Figure                                   Release 1.2 (014)   Release 1.3 (016)
=======================================  ==================  ==================
Placed cells (no taps or fillers)        30,921              31,626
Spare cells                              --                  672
Hold buffers of the stage's repair       --                  33
Nets routed again                        --                  162
Setup slack at SS, sign-off (ps)         +30.0               +29.95
Hold slack at SS, sign-off (ps)          +11.6               +13.6
Hold slack at FF, sign-off (ps)          +0.5                +2.5
Ends under +2 ps at SS and FF            10 (FF)             0
Worst reach, general regions (um)        --                  19.6
Worst reach, close regions (um)          --                  15.6
=======================================  ==================  ==================

16 Release 2.0 Compact Derivative
=================================

Release 2.0 lays out the release 1.4 function at 909 ps anew in a die of at
most 20,172.8 um2, 80 % of the released die, for a cost-down chip of the same
family. Its sources are those of release 1.4 (the released RTL with the
limited-range and CTRL bit 3 patches), synthesized at 909 ps, and its flow
settings and first-stage scripts lie in ``flow/compact`` (``make
compact-layout``, ``scripts/compact.mk``). The scripts and settings of
releases 1.0 to 1.4 are unchanged, and the Makefile gives them as the
default hooks, so their stage keys and final layouts stay as released.
Figures in this section come from the layout of run 022.

16.1 Outline
------------

The band of eight reference macros above the line buffers needs a core at
least 131 um high, so the released floorplan cannot shrink. The outline is
therefore derived from the ceiling rather than from a utilization: the die
is the largest at 1.4:1 under 20,172.8 um2, with the row count rounded down
to 4 modulo 8 and the width to whole sites, as in section 2. The derivation
from the synthesized netlist of the release 1.4 sources is listed below.

================================  ==========================================  ===============
Quantity                          Derivation                                  Value
================================  ==========================================  ===============
Standard-cell area                LEF sizes of 27,350 cells                   4,283.8 um2
Macro area                        as section 2                                8,426.9 um2
Die at 66 % utilization           (4,283.8 + 8,426.9) / 0.66 plus margins     20,493.3 um2
Die height at 1.4:1               sqrt(20,172.8 / 1.4) = 120.04 um            428 rows
Core height                       428 rows (4 modulo 8)                       115.560 um
Core width                        20,172.8 / 119.880 - 4.32 = 163.95 um       3,036 sites, 163.944 um
Core                              163.944 x 115.560 um                        18,945.4 um2
Die                               core plus 2.16 um on each side              168.264 x 119.880 um
Die area                          at most 20,172.8 um2                        20,171.5 um2
Starting utilization              12,710.7 / 18,945.4                         67.09 %
Width to height (die)             168.264 / 119.880                           1.404
================================  ==========================================  ===============

The 53 % of sections 2 and 14 stays the target of releases 1.0 to 1.4.
Release 2.0 has its own target of 67 %, the derivation's figure, with the
die ceiling as its reason, and the floorplan check holds it to that within
one point (``scripts/check_floorplan_compact.tcl``).

16.2 Macros
-----------

The reference windows become two blocks of four macros, one per frame. In a
block two pairs stand one above the other, each pair facing one vertical
channel with its western macro mirrored, so all four banks of a frame face
the channel that holds the frame's read-data registers and tap
multiplexers. The upper pair ends 0.12 um under the north core edge. The
lower pair stands 21 macro grid steps (45.36 um) lower, the first step that
leaves both halos between the pairs, so a block is 89.52 um high with its
halos and 26.5 um of rows remain south of it. The next frame ends flush
with the east core edge, and the gather stands in the gap between the
blocks, so that its eight address buses run about 30 um to either channel.
The line-buffer pair keeps its place and channel of section 3.1. The
placement is listed below (lower-left corner in die coordinates).

==========================================  ==========  ==========  ======
Instance                                    x (um)      y (um)      Orient
==========================================  ==========  ==========  ======
``u_line_buffer.u_rows0.u_macro``           2.160       2.160       MY
``u_line_buffer.u_rows1.u_macro``           29.680      2.160       MY
``u_gather.u_prev.bank[0].u_sram.u_macro``  55.350      75.600      MY
``u_gather.u_prev.bank[1].u_sram.u_macro``  79.954      75.600      R0
``u_gather.u_prev.bank[2].u_sram.u_macro``  55.350      30.240      MY
``u_gather.u_prev.bank[3].u_sram.u_macro``  79.954      30.240      R0
``u_gather.u_next.bank[0].u_sram.u_macro``  124.780     75.600      MY
``u_gather.u_next.bank[1].u_sram.u_macro``  149.384     75.600      R0
``u_gather.u_next.bank[2].u_sram.u_macro``  124.780     30.240      MY
``u_gather.u_next.bank[3].u_sram.u_macro``  149.384     30.240      R0
==========================================  ==========  ==========  ======

The gaps are listed below.

=============================  ==========  ============================================
Gap                            Width (um)  Derivation
=============================  ==========  ============================================
Line-buffer channel            10.800      section 3.1
Frame channel                  7.884       the released pair channel: four macros along
                                           87.36 um give the same pins per um of channel
Gather gap                     28.106      28.08 um, rounded to sites at the block edge
Strip beside the line buffers  8.950       what the core width leaves
=============================  ==========  ============================================

16.3 Keep-outs, Channels and Hold Buffers
-----------------------------------------

The rows keep the halo of 1.08 um from every macro edge, as in section 4.
A frame channel serves 296 inputs of four macros. At five hold buffers an
input (BUFx2, 0.0729 um2) they take 107.9 um2 of the 5.72 x 88.56 um of
rows in the channel (506.9 um2), 21 %, against 22 % for a pair of the
released band, so the width holds. The four rows between the two pairs of
a block are kept as rows and take spare groups (section 16.7).

16.4 Regions
------------

The placement is timing-driven and free, at a target density of 0.70: the
placed cells need at least 0.55 of the free rows (the placer's minimum
feasible density), and 0.70 leaves about a fifth of the rows near each unit
to the tree, hold buffers and repair. The cell density of each region of
the floorplan after detailed placement is listed below.

=========================  ==========  ===========  ========  =============================================
Region                     Rows (um2)  Cells (um2)  Density   Largest units (um2)
=========================  ==========  ===========  ========  =============================================
South strip                3,202       1,783        55.7 %    edge detector 727, line buffer 298,
                                                              next interpolator 234
North-west corner          1,592       943          59.2 %    edge detector 511, line buffer 306, selector 94
Strip beside the buffers   388         253          65.2 %    edge detector 100, line buffer 86, selector 52
Line-buffer channel        723         410          56.7 %    edge detector 213, line buffer 162
Previous-frame channel     505         261          51.8 %    gather 206, edge detector 30
Gather gap                 2,293       1,137        49.6 %    previous interpolator 337, next interpolator
                                                              250, gather 201
Next-frame channel         505         254          50.2 %    gather 234
=========================  ==========  ===========  ========  =============================================

The edge detector fills the west, from the north-west corner over the
line-buffer channel to the west end of the south strip, next to the window
registers that feed it. The interpolators stand at the mouths of their
channels, partly in the gather gap, and the blender and the output
registers at the east end of the south strip. No region is over 66 %. An
inclusive region that held the edge detector and the selector to the
north-west, the strip beside the buffers and the west side of the gather
gap pushed the line buffer's window registers into the south strip and
the previous-frame channel, and left setup 41 ps short after routing (run
022, section 2), so the placement stays free. ``scripts/region_density.py``
gives the table from a placed DEF.

16.5 Pins
---------

The pins keep the sides and the order of release 1.4, each group spread
over its stretch of the new edges, by ``flow/compact/pins.tcl``, and
sign-off's frozen check compares their edges and order with the final DEF
of release 1.4. The stretches are listed below.

=====================================  =====  =====  ==========================================
Ports                                  Count  Edge   Stretch (um)
=====================================  =====  =====  ==========================================
``in_*``                               36     west   87.24 to 119.88
``out_*``                              14     east   0 to 29.16
``fill_prev_*``                        131    north  55.35 to 96.67, over the previous frame
``fill_next_*``                        131    north  124.78 to 166.10, over the next frame
``clk``                                1      south  84.13, the die centre
``apb_*``, ``pclk``, ``presetn``       83     south  47.48 to 83.13
``rst_n``, ``test_mode``, ``scan_*``   21     south  85.13 to 120.78
=====================================  =====  =====  ==========================================

16.6 Power Grid
---------------

About the released current flows in 80 % of the area, and the cells stand
at about 55 % row density instead of 33 %, so the released pitches would
have given about 2.0 % of drop by area alone and up to about 2.8 % by row
density. The drop is set by the way down from the M9 pins, which falls with
the square of the strap pitch, so every strap layer from M5 to M9 stands at
8.64 um (four macro grid steps) instead of 10.80 um, with the widths and
spacings of section 6. The first strap is 2.16 um from the core edge on M5
and M6 and 4.32 um on M7 to M9. The narrower die holds 19 M9 and 13 M8
pin straps of each supply, where the released pitch would have left 15 M9
straps. Each ``VSS`` strap stands 3.2 um (one width and one spacing) west of
or below its ``VDD`` strap, and the last ``VDD`` strap still fits inside the
core, so both supplies have the same count. The grid takes about 4 % of the
M5 tracks, 8 % of the M6 tracks and 15 % of the M7 tracks in the core, and
the macro straps of section 6 are unchanged. Sign-off's drop analysis reads
the power of the workload on extracted wires, and its extraction refuses a
placed database, so the drop was judged on the routed layout before the
ECO, two minutes of flow after placement. The static drop at the typical
corner is listed below with the power of the workload.

================================  ======================  ==================
Figure                            Routed, before the ECO  Final
================================  ======================  ==================
Static IR drop, worst rail        1.29 % (9.05 mV)        1.29 % (9.05 mV)
Power of the workload at 909 ps   72.5 mW                 72.5 mW
M9 pin straps, ``VDD`` / ``VSS``  19 / 19                 19 / 19
M8 pin straps, ``VDD`` / ``VSS``  13 / 13                 13 / 13
================================  ======================  ==================

The drop and the power come from run 022, and the strap counts from run
024, which counted the pins of both DEFs of run 022 and of the LEF of its
views. The drop is 1.29 % against 1.60 % for release 1.4 and the limit of
2 %. Release 1.4 has 17 M9 and 12 M8 pin straps of each supply (run 024,
on the final DEF of run 018).

16.7 Spare Cells
----------------

The spares are designed in: ``flow/compact/spares.tcl`` places groups of
the release 1.3 mix (section 15.1) as fixed cells after the power grid and
before global placement, ties every input, the flops' clock, scan-in and
scan-enable pins included, to its group's tie cell, and leaves the outputs
open. The tie nets are routed as ordinary nets, so no spare pin floats and
the flow's unconstrained-endpoint check stays strict. The chain stitcher
puts every scan flop on a chain, so ``flow/compact/scan_chains.tcl`` takes
the spare flops out while it runs and puts them back at the same sites.

The group centres come from a greedy cover of the free rows. Free sites are
sampled every fourth row and every 3 um, and each centre is the sample that
reaches the most samples still without a centre within 13 um (Manhattan).
That gives 62 groups of 14 cells, 868 cells (2.7 % of the placed cells):
the narrow strips of the outline (between the pairs of a block, in the
channels and beside the line buffers) each need groups of their own. A
lattice of centres alone left the strip beside the line buffers 29.2 um from
any spare, and a cover at 14 um left the fill control 16.6 um from one
kind (run 022, section 3). The table is written by the grid stage to
``flow/compact/spare_cells.csv``, which make compares with the committed
copy. The reach on the final layout is listed below.

=======================================  ===========  ===========
Region                                   Limit (um)   Worst (um)
=======================================  ===========  ===========
Register file and bridge                 16           14.3
Stripe control                           16           10.6
Fill control (previous, next)            16           14.1, 14.7
Every other unit                         20           16.5
=======================================  ===========  ===========

16.8 Clock Tree
---------------

The tree is built by the settings of section 9 from the new sink
distribution. With the clock gates as synthesized, the weakest RVT gate,
the gated branches of the edge detector and the line buffer, each over
the west half of the die, came out 11 to 23 ps later than release 1.1's
mean arrival at SS. The gates are therefore sized up to the LVT gate of
twice the drive before the tree is built (``flow/compact/cts_pre.tcl``),
which brings the means within 6.5 ps. Where a tree comes out early, delay
cells between the ``clk`` port and the root buffer (``CLOCK_ROOT_DELAY``,
``flow/compact/cts_post.tcl``) move every sink by the same time; the
release needs none. The clock report on the final layout is listed below,
against release 1.1's report at the same corner.

========================================  ==========  ==========  ==========
Figure                                    SS          FF          Limit
========================================  ==========  ==========  ==========
Insertion delay, flops and macros (ps)    247.6       141.4       350
Skew, flops and macros (ps)               32.7        20.0        80
Mean arrival at the registers (ps)        231.8       133.9       --
Release 1.1's mean (ps)                   238.3       135.0       --
Shift of the register mean (ps)           -6.5        -1.1        10
Mean arrival at 325 port registers (ps)   232.5       133.2       --
Release 1.1's port-register mean (ps)     237.9       139.0       --
Shift of the port-register mean (ps)      -5.4        -5.8        10
Port registers from their mean (ps)       15.2        7.4         25
========================================  ==========  ==========  ==========

17 Releases 1.5 and 2.1
=======================

Releases 1.5 and 2.1 are new layouts of the sources of release 1.4 with
``eco/drop_timing.patch``, which passes the errors between the stripe
sequencer and the fill controllers on in the clock of the error
(Specification, section 3). The floorplan, pin, macro, grid and clock-tree
scripts are those of release 1.2 for release 1.5 and those of release 2.0
for release 2.1, unchanged, so sections 3 to 11 hold for release 1.5 and
section 16 for release 2.1. The
change adds one path that the layouts had to close: a fill error sampled at a
line start reaches the sequencer's line counters in the same clock, through
the line start, the prefill window and both fill checks. In run 026 it closed
at +31.3 ps (release 1.5) and +25.9 ps (release 2.1) at SS, against -87.7 ps
on release 1.4's frozen cells (run 025).

Release 1.5 takes its spares as release 1.3 does (section 15), after the
layout is routed. ``flow/spare_plan.py`` plans them from the final DEF of
release 1.5 before the spare stage: 51 groups of the release 1.3 mix, 714
cells (2.2 % of the placed cells), listed in ``flow/drop_spare_cells.csv``,
with the group table below. ``make drop-spare-plan`` makes both again and
fails where they differ from the committed copies. In run 026 every logic
cell had an unused spare of each kind within 20.0 um, and within 15.9 um in
the register file, the bridge and the stripe and fill control. Release 2.1
places release 2.0's 62 groups before placement (section 16.7).

.. include:: spare_table_1_5.rst
