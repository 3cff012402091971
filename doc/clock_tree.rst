=======================
AVESTA-EDR Clock Tree
=======================

1 Design
========

AVESTA-EDR has two clock trees. ``clk`` enters at the centre of the south
edge and clocks about 7,800 registers, 47 clock gates and the ten SRAM macros.
``pclk`` enters on the south edge west of the centre and clocks the 86
registers of the APB side of the register bridge. Both trees are built after
detailed placement, from buffers of the base threshold voltage (LVT), and the
SRAM clock pins are put on the register tree by a hook of the flow rather
than by the tree builder.

The targets below hold at SS and at FF, each corner timed on its own. A sink
is a register clock pin or an SRAM clock pin, and the latency of a sink is
taken midway between its early and late arrival, with the derates of the
constraints. A port register is a register that takes a timed input port or
drives an output port (``in_*``, ``fill_*``, ``out_*``, ``apb_*`` and the scan
ports). The resets and test controls reach every register and do not make a
port register. The targets are listed below.

=====================================  ========  ================================================
Figure                                 Limit     Reason
=====================================  ========  ================================================
Insertion delay, latest sink           350 ps    about a third of the ``clk`` period
Skew over all sinks                    80 ps     hold repair stays small
Port register from the port-register   25 ps     sign-off allows 5 % of the period (at least
mean                                             30 ps) from the mean arrival
=====================================  ========  ================================================

The port budgets of the constraints count from the mean clock arrival at the
registers. A port register that is clocked late or early against that mean
spends setup or hold margin that the budget does not show, which is why its
spread is bounded separately from the skew.

2 Construction
==============

2.1 Tree
--------

The tree is estimated on M5 (19 ohm/um) rather than on the platform's clock
wire value (51 ohm/um), because clock nets are routed from M4 upward. The
cells are listed below.

=========================  ==========================  ================
Role                       Cell                        Count (``clk``)
=========================  ==========================  ================
Root, and behind each      ``BUFx24_ASAP7_75t_L``      44
clock gate
Branches and leaves        ``BUFx12f_ASAP7_75t_L``     155
Branches and leaves        ``BUFx8_ASAP7_75t_L``       212
SRAM clock buffers         as the leaf beside it       10
=========================  ==========================  ================

The skew of the tree builder is bounded at 40 ps, which includes a
reserve for legalization and routing, so that no skew is spent on data paths.
The builder balances the branches behind the clock gates against the
ungated ones. It reaches the clock gates up to 160 ps before the registers,
and that time is not counted as skew. The ``clk`` tree has a depth of 4 to 6
cells, and its 355 leaves drive at most 64 pins at a slew of at most 38 ps.

2.2 SRAM clock pins
-------------------

Left to the tree builder, the SRAMs would get a tree of their own and be
clocked well ahead of the registers around them. The SRAM clock pins are
therefore taken off ``clk`` before the tree is built. Afterwards each SRAM
gets a separate buffer, of the same size as the nearest ungated leaf buffer
and driven from the same net, placed beside the macro's clock pin outside the
row halo. An SRAM clock pin (25 fF) loads a leaf as much as about 50 register
clock pins, so hanging it on an existing leaf delayed that leaf's registers by
20 to 40 ps. With a separate buffer, each SRAM is clocked within the skew of the
registers around it.

2.3 Port budgets and repair
---------------------------

The stock repair after the tree is skipped. The hook that places the SRAM
buffers then orders each scan chain again by clock leaf (Scan Test document,
section 2), sets ``::clock_tree_built``, reads ``constraints/flow.sdc`` again
so that the port delays take their reference pin at the mean clock arrival,
and repairs setup and hold at both corners before detailed placement.

Hold is repaired with a margin of 5 ps against a hold uncertainty of 10 ps,
and only at the ends that miss that margin. Otherwise the layout tool would
pad every end near the margin for the wires to come. The repair may use the kit's
delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the platform's pattern
for weak cells bars. In a trial on the tree database of run 004, the same
repair took 4,275 delay cells (264.5 um2) where it took 5,221 buffers
(421.9 um2). The weakest delay cell breaks the slew limit on long nets, such
as the fill data into two banks, so design repair sizes those up and hold is
repaired once more. No repair follows global routing. What routing takes back
is repaired by the ECO stage on sign-off's parasitics (Floorplan
document, section 12).

Most hold buffers went to three kinds of paths: the SRAM inputs, which have a
hold time of 50 ps, the scan links between clock leaves, and direct
register-to-register paths across leaves. ``make hold-table`` classes every
buffer by the end that its worst hold path reaches, by the stage that
inserted it and by the corner where it binds, into
``runs/hold_buffers.rst``. The run 006 record compares the layout of run 004
with that of run 006.

3 Results
=========

The figures below were measured by ``scripts/clock_report.tcl`` on the final
layout of run 006, with parasitics extracted from the routed layout, each
corner in a session of its own.

=====================================  ==============  ==============
Figure (ps)                            SS              FF
=====================================  ==============  ==============
Mean register latency, ``clk``         238.3           135.0
Earliest sink, ``clk``                 224.8           125.7
SRAM clock pins                        240.4 to 261.7  140.9 to 155.2
Insertion delay, ``clk``               261.7           155.2
Skew over registers and SRAMs          37.0            29.5
Port registers from their mean         13.1            8.9
Port registers from register mean      13.5            11.3
Insertion delay, ``pclk``              101.4           54.9
Skew, ``pclk``                         2.1             2.4
=====================================  ==============  ==============

The SRAM clock pins are the latest sinks, 3 to 23 ps after the mean of the
registers, because each SRAM buffer hangs on the leaf net that is nearest
its pin. Sign-off's reading of the same layout agrees. It gives a mean
register latency of 238.3 ps at SS and 134.9 ps at FF, a register skew of
24.0 ps, port registers within 10.8 ps of the mean in the functional mode
(against its bar of 50 ps) and a clock slew of 31.4 ps at the typical corner
(limit 60 ps).

4 Clock Report
==============

``make clock-report`` runs the report in OpenROAD on the final DEF, once at SS
and once at FF, each in a session of its own, with parasitics extracted by the
platform's rules. ``CLOCK_STAGE=cts`` reads the DEF after the tree instead,
with estimated wires, and ``CLOCK_STAGE=routed`` the DEF after detailed
routing. The report is written to ``reports/clock_STAGE_CORNER.rpt`` in the
layout folder and fails when any figure of section 1 is over its limit.

``make clock-report-selftest`` moves the clock pin of the ``in_valid`` input
register from its leaf onto the ``clk`` port net, in a copy of the final DEF,
and requires the report to fail on it.

5 Release 1.2 Clock Arrivals
============================

The gather and chroma blocks are matched to the mean ``clk`` arrival of
release 1.1, and the smallest port hold slack (``in_*``, +28.7 ps at SS)
would not absorb a shift of it, so the 909 ps grade keeps the mean arrival
at the registers and at the port registers within 10 ps of release 1.1 at SS
and at FF. Its tree is built by the same scripts and settings as that of
release 1.1, and no useful skew is used. Where ``CLOCK_REFERENCE`` names
another layout's reports, the clock report reads that layout's means at the
same corner and fails on a shift of more than 10 ps. ``make grade-scripts``
runs it on the grade against release 1.1's report, which the same build
makes from release 1.1's final layout, and ``make grade-clock-selftest``
requires it to fail against a copy of that report with every mean moved by
11 ps. It did, with shifts of the register mean of 10.4 ps at SS and 10.7 ps
at FF. The ``pclk`` means are compared in the same way.

The figures below were measured on the final layout of the grade (run 013,
which run 014 rebuilt byte for byte), with release 1.1's final layout as the
reference.

=====================================  ======================  ======================
Figure (ps)                            SS                      FF
=====================================  ======================  ======================
Mean register latency, ``clk``         238.9 (238.3, +0.6)     135.3 (135.0, +0.3)
Mean of the 323 port registers         240.9 (237.9, +3.0)     140.5 (139.0, +1.5)
Insertion delay, ``clk``               263.0                   157.5
Skew over registers and SRAMs          35.5                    31.1
Port registers from their mean         10.8                    11.0
Mean register latency, ``pclk``        101.9 (100.5, +1.4)     55.5 (53.9, +1.6)
=====================================  ======================  ======================

Each bracket holds release 1.1's figure and the shift from it.

6 Releases 1.3 and 1.4
======================

The 96 spare flops of release 1.3 (Floorplan, section 15) have their clock
pins tied low to their group's tie cell, so they take no clock and are no
sinks of the tree. The tree of release 1.2 is kept in both releases, with
its cells, places and sinks, and the tie nets and the nets of each change
are routed with every clock wire held (Floorplan, section 15.4). Sign-off's
frozen check keeps the clock tree of release 1.2 in release 1.3 and that of
release 1.3 in release 1.4. It counts the spare flops of release 1.3 as
added sinks, although their clock pins are tied, and they are listed as
its exceptions.

The clock report compares both layouts with release 1.1's report, as in
section 5. The figures are listed below, with the shift from release 1.1 in
brackets.

=====================================  ======================  ======================
Figure (ps)                            SS                      FF
=====================================  ======================  ======================
Release 1.3 (run 016)
Mean register latency, ``clk``         238.9 (+0.6)            135.3 (+0.3)
Mean of the 323 port registers         240.9 (+3.0)            140.6 (+1.6)
Mean register latency, ``pclk``        101.9 (+1.4)            55.5 (+1.6)
Release 1.4 (run 017)
Mean register latency, ``clk``         238.9 (+0.6)            135.3 (+0.3)
Mean of the 323 port registers         240.9 (+3.0)            140.6 (+1.6)
Mean register latency, ``pclk``        101.9 (+1.4)            55.5 (+1.6)
=====================================  ======================  ======================

Release 1.1's figures are those of section 5: 238.3 and 135.0 ps for the
``clk`` registers, 237.9 and 139.0 ps for the port registers and 100.5 and
53.9 ps for ``pclk``, at SS and FF.
