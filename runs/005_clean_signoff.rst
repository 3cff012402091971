=======================================
Run 005: Sign-Off from a Clean Checkout
=======================================

1 Setup
=======

Commit f149b29 was cloned into an empty scratch folder, and ``make signoff``
was run there with an empty home folder (17 min 42 s on the 15 cores of the
machine). The target rebuilt synthesis, the layout and the GDS, ran the ECO
stage on the flow's extraction, then the whole sign-off with
``--record``, then the project's checks. The lock check could not apply in
that folder, because the locked limits are compared from the project's usual
place only.

2 Result
========

The ECO read hold as +0.5 ps on its own extraction, below its 5 ps margin, and
repaired it:

.. code-block:: text

   ECO: parasitics extracted from the layout
   ECO: worst setup 20.0 ps, worst hold 0.5 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 1432 hold buffers.
   ECO: 3537 nets routed again

The sign-off ended in ``SIGNOFF PASS avesta_edr: 27 passed``, and every
project check passed. The figures are listed below against run 004, which was
made on the working build with the earlier ECO margin.

==============================  ==================  ==================
Figure                          Run 004             Run 005
==============================  ==================  ==================
Setup slack, func, SS           +29.0 ps            +29.0 ps
Setup slack, shift, SS          +132.7 ps           +132.7 ps
Hold slack, FF                  +6.0 ps             +7.1 ps
Hold slack, SS                  +21.5 ps            +27.1 ps
Placed cells                    35,698              35,975
Cell area                       5,576.5 um2         5,591.6 um2
Utilization                     59.2%               59.3%
Insertion delay, SS / FF        246.6 / 144.6 ps    246.6 / 144.6 ps
Skew, SS / FF                   27.9 / 22.7 ps      27.9 / 22.7 ps
Port registers from mean        10.9 / 6.3 ps       10.9 / 6.3 ps
Power on the workload           65.5 mW             65.5 mW
Static IR drop                  1.66%               1.66%
SLVT share                      7.0%                6.9%
Stage 15 to 23 spread           96.5 ps             96.5 ps
==============================  ==================  ==================

``runs/signoff.csv``, ``runs/stage_table.rst`` and ``runs/clone_record.rst``
are the files that this run wrote. Their first lines name the scratch folder
in which they were made.
