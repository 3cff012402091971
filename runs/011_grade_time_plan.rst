======================================================
Run 011: Time Plan of the 1.1 GHz Grade (Release 1.2)
======================================================

1 Purpose
=========

Release 1.2 must close the release 1.1 function at 909 ps. Before any layout
of the grade, the release 1.1 layout was timed at 909 ps on sign-off's own
parasitics, and the release 1.1 sources were synthesized at 909 ps, so that
each failing stage has a lever and an expected gain (Timing Constraints,
section 6). The run was made at commit f8de830 with the constraints of commit
299560b, which take the period from ``CLK_PERIOD_PS``.

2 Release 1.1 at 909 ps
=======================

``make stage-table`` read the netlist, the SS parasitics and the libraries of
run 009's sign-off of release 1.1, with ``func.sdc`` at 909 ps. The stage
delays are those of run 009, and the slacks are 91 ps lower. Twelve stages
fail, by up to 66.2 ps:

.. code-block:: text

   3   edr_edge_detect  1025  867.8  -20.4    5   edr_edge_detect  595  905.2  -60.2
   4   edr_edge_detect   689  871.5  -21.6    6   edr_edge_detect  596  899.6  -51.1
   15  edr_interp        315  922.6  -61.1    16  edr_interp       179  819.7  +24.7
   17  edr_interp        111  895.4  -36.3    18  edr_interp       167  879.2  -25.4
   19  edr_interp        111  895.2  -29.1    20  edr_interp        41  909.6  -58.8
   21  edr_blend          43  876.1   -7.9    22  edr_blend         41  892.0  -30.0
   23  edr_blend          14  926.1  -66.2    12  edr_gather        47  850.2  +32.6

3 Trial Synthesis
=================

The first synthesis of the release 1.1 sources at 909 ps missed by 186 ps
by its own estimate, on paths from ``test_mode`` to the SRAM addresses:

.. code-block:: text

   Endpoint u_gather/u_prev/bank[3].u_sram/u_macro/addr_in[6], slack -365.2173, from test_mode
   [FLOW-040] 27722 cells, 7893 of them registers, area 12566.4; the clock of 909 ps is missed by 186 ps

The flow constraints time ``scan_en`` and ``test_mode`` against both clocks,
so that each reaches the registers of both. At 1000 ps a ``pclk`` launch
meets a ``clk`` capture a full period later, but 10,000 ps is not a multiple
of 909 ps, and the nearest edges lie 1 ps apart. The flow file now drops the
setup check of such pairs where the periods do not divide (commits 299560b
and e6b4139), and at 1000 ps it gives the same constraints as before:
synthesis of release 1.0 wrote the same netlist, and its layout the same
routed DEF, byte for byte. The second trial synthesis met the period by its
estimate:

.. code-block:: text

   [FLOW-040] 27271 cells, 7893 of them registers, area 12531.0; the clock of 909 ps is met with 2 ps to spare

Both syntheses were timed stage by stage without wires and with ideal clocks
(``make stage-table REPORT_NETLIST=...``). The failing stages gained 34.5 to
91.8 ps from the synthesis at 909 ps, and the figures went into the Timing
Constraints document, section 6. The synthesized cell area rose from
4,072.4 um2 to 4,104.1 um2, and SLVT cells from 6.7% to 8.0% of the cells.

4 Decision
==========

Synthesis at the period (lever 1) gains more than each stage misses, by 3 to
7 ps in stages 19, 22 and 23 and by more elsewhere. The grade's first layout
therefore used the release flow unchanged, with levers 3 and 4 (useful skew
and an RTL change) in reserve.
