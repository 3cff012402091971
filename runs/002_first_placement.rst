==================================
Run 002: First Detailed Placement
==================================

1 Setup
=======

The design of commit eb8bf61 was taken through synthesis, the floorplan, the
power grid, scan flop swap, global placement with chain stitching, and
detailed placement (``make ci-flow place timing-placed``). Timing is at SS
with ideal clocks and wires estimated from placement
(``scripts/placed_timing.tcl``), and hold at FF before any repair.

2 Result
========

The figures are listed below.

=============================  =================================
Figure                         Value
=============================  =================================
Synthesized cells              25,920 (7,546 flops)
Placed standard cells          27,281, plus 4,027 taps, 10 macros
Die                            184.95 x 135.00 um
Starting utilization           52.99%
Aspect ratio                   1.382
Global placement overflow      0.099
Setup WNS, TNS at SS           +49.9 ps, 0 ps
Hold WNS at FF                 -11.5 ps
SLVT share                     7.3% (2,003 cells)
=============================  =================================

The worst setup endpoints at SS are listed below.

==================================================  ============
Endpoint                                            Slack (ps)
==================================================  ============
``u_edge_detect.difference_q[39][7]``               49.9
``u_interp_prev.product_17[0][21]``                 51.6
``u_edge_detect.confidence_q[12]``                  53.8
``u_interp_prev.product_17[0][20]``                 56.7
``u_edge_detect.difference_q[39][8]``               60.3
==================================================  ============

The hold misses are all at SRAM address pins (``addr_in`` of the reference
banks, 60 ps of required hold at FF), which the halos leave room to buffer
after the clock tree.

3 Notes
=======

Placed timing meets the target of no worse than -50 ps with 50 ps to spare,
before the clock tree and with ideal clocks. The equivalence check proved the
stitched netlist of global placement equal to the RTL in 14 s, and the early
sign-off on its DEF passed the tap rule on 27,128 cells. The logic sits in the
west two thirds of the core at a placement density of 0.60, and the east third
holds only the output registers. Not yet run: clock tree, hold repair and
routing.
