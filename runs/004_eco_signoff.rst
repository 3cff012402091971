=====================================
Run 004: ECO and Whole Sign-Off Pass
=====================================

1 ECO
=====

``make eco`` read sign-off's parasitics of run 003, which matched the
checksum of the final DEF, and repaired hold on the routed database:

.. code-block:: text

   ECO: worst setup 28.2 ps, worst hold -1.5 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1155 hold buffers.
   ECO: 2719 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Repair pads every endpoint below the 5 ps hold margin, not only the failing
one, so 1,155 buffers were added for a single miss. The router closed all 19
interim violations in its third pass. The stage took 30 s.

2 Sign-Off
==========

The whole sign-off on the ECO's DEF and GDS, with the configuration of commit
2cc71f0, ended in ``SIGNOFF PASS avesta_edr: 28 passed``. The main figures are
listed below and stand in ``runs/signoff.csv``.

==============================  ==================  ==================
Figure                          Run 003             Run 004
==============================  ==================  ==================
Setup slack, func, SS           +29.0 ps            +29.0 ps
Setup slack, shift, SS          +132.7 ps           +132.7 ps
Hold slack, FF (both modes)     -1.5 ps             +6.0 ps
Hold slack, SS                  --                  +21.5 ps
Placed cells                    34,543              35,698
Cell area                       5,511.6 um2         5,576.5 um2
Utilization                     --                  59.2%
Clock skew (sign-off)           --                  17.6 ps
Port-register skew (sign-off)   --                  10.0 ps
Clock slew                      --                  25.9 ps
Power on the workload           65.5 mW             65.5 mW
Static IR drop                  --                  1.66% (11.7 mV)
==============================  ==================  ==================

3 Project Checks
================

``make signoff-scripts`` then passed on the same layout: the scan shift
through all nine chains of the routed netlist, the four-state reset test of
the RTL and the synthesized netlist, the clock report at SS and FF
(insertion delay 246.6 ps at SS and 144.6 ps at FF, skew 27.9 and 22.7 ps,
port registers within 10.9 and 6.3 ps of their mean), the floorplan check,
the per-stage table (stages 15 to 23 within 96.5 ps of each other), the clone
record and the SLVT share (7.0%).

4 Notes
=======

Figures through the SRAM macros rest on their typical-only timing views and
are estimates, as are power and IR drop, which take the macros at 2 and 3 mW.
The east third of the core holds only fill and the output registers, because
the placer packs the logic toward the west at a density of 0.60.
