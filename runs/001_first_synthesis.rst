===================================
Run 001: First Synthesis at Size
===================================

1 Purpose
=========

The first synthesis of the complete RTL counts the cells, so that the number
of scored edge orientations (``NUM_ORIENT``, 4 to 8) can be set to come
nearest 50,000 placed cells, and fixes the outline of the floorplan.

2 Result
========

The RTL of commit a5ff6d4 was synthesized at ``NUM_ORIENT = 8`` for the slow
corner with the flow's constraints (``make synth``). The cells by unit are
listed below.

=================  ======  ======  =====  ======  ======
Unit               Flops   Logic   Gates  Macros  Cells
=================  ======  ======  =====  ======  ======
edge detector      2,905   6,198   4      0       9,107
line buffer        1,729   3,051   2      2       4,784
gather             1,226   2,397   15     8       3,646
interpolator prev  233     2,459   4      0       2,696
interpolator next  233     2,462   4      0       2,699
register file      519     922     2      0       1,443
vector selector    364     882     3      0       1,249
blender            215     438     9      0       662
bridge, resets     90      158     0      0       248
top                0       160     0      0       160
total              7,514   19,118  43     10      26,694
=================  ======  ======  =====  ======  ======

The standard cells cover 4,136 um2 by their LEF sizes, and the macros
8,427 um2. SLVT cells were 5.6% of the total. The synthesis tool's layout
estimate put the worst path 16.6 ps short of 1.0 ns (``u_regs.cfg_gain`` to
``u_edge_detect.edge_weight``), while OpenSTA on the same netlist with ideal
wires gave +127.8 ps.

3 Decision
==========

Trial synthesis of the edge detector gave 6,958 cells at four orientations and
9,273 at eight, so the whole block spans about 24,000 to 26,700 cells over the
range, and about 28,000 placed cells at eight orientations. Every value in the
range stays below 50,000 placed cells, so ``NUM_ORIENT`` stays at 8, the
largest value and the nearest to the target. The block is smaller than first
estimated because most of its area is in the 7,500 flops, not in logic.

The outline was derived from this netlist at 53% utilization and 1.39:1,
which gives (4,136 + 8,427) / 0.53 = 23,704 um2 and a core of
181.4 x 130.7 um. The first estimate of 190 x 135 um assumed more logic.
