===========================
Run 008: Release Sign-Off
===========================

1 Setup
=======

``signoff run signoff/avesta_edr.toml --release`` ran on the layout of run
007 (the clean rebuild of commit c0dd7a6, final DEF sha256
``bff9eab2b186237a``), in the same folder, with its output in
``build/signoff/release`` (13 min). The release bars allow no open item, and
``signoff/pending`` is empty.

2 Result
========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avesta_edr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with nothing left out. The record
check found every recorded figure within 2 % of run 006, whose figures the
Releases document gives in section 1.2. The checks that do not apply have no object in this block: no
ECO freeze is configured, the kit has no antenna rules, no view is committed
for rebuilding, the block holds no hardened partition, and the project lists
no faults of its own.

3 Hand-off Views
================

The views were built by ``make handoff`` from the same layout in the working
build of run 006 and passed ``make check-views``: all 419 LEF pins exact,
the netlist equal by checksum to the one sign-off proved, both SPEF files
equal to sign-off's extraction, setup and hold arcs within 2.0 ps and
clock-to-output arcs within 4.2 ps of the flat timing, and the four resolved
constraint files within 0.000 ps on 417 ports (Integration Notes, section
2.4). ``make check-views-selftest`` failed on the moved pin, the raised arc
and the changed netlist, as it must.
