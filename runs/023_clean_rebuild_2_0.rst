====================================================================
Run 023: Clean Rebuild of Releases 1.0 to 1.4 and 2.0
====================================================================

1 Run
=====

Commit b46bee6 was cloned into an empty folder beside the project's usual
place, with ``build/`` an empty folder, and ``make signoff RECORD_RUN=023``
ran there. It rebuilt and signed off releases 1.0 to 1.4 as in run 018 and
then built release 2.0 from the synthesis of the release 1.4 sources through
its layout and two ECO rounds, signed it off, ran the project's checks on
it and compared its final DEF and GDS with the checksums recorded from run
022. The whole target took 202.4 minutes (12,142 s), with the layout
steps and sign-off's extractions on 8 threads. For most of the run other
work ran beside it: sign-off runs of release 2.0 in the project's own folder
(runs 022), the view check of release 2.0 and CI on a clean clone, so its
time is no measure of the target alone (run 018: 155.3 minutes). The
commits after b46bee6 change the documents, the records, the tool notes,
the view scripts (with their defaults unchanged), and the CI steps of the
release 2.0 floorplan check, none of which a layout reads.

2 Verdicts
==========

All six configurations passed:

.. code-block:: text

   SIGNOFF PASS avesta_edr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The released layouts were rebuilt byte for byte, the GDS files with the
stream writer's dates zeroed (``scripts/gds_digest.py``):

.. code-block:: text

   release 1.0: build/layout/final.def sha256 bff9eab2b186237a, as released
   release 1.1: build/eco/layout/final.def sha256 828c6e1d30deb796, as released
   release 1.2: build/grade/layout/final.def sha256 2c2ce854b12f549d, as released
   release 1.3: build/spare/layout/final.def sha256 c38860ed8f647214, as released
   release 1.3: build/spare/layout/final.gds sha256 32c2715a53d268f6, as released
   release 2.0: build/compact/layout/final.def sha256 509e84a7a7e33f8e, as released
   release 2.0: build/compact/layout/final.gds sha256 4371abd455cf72d3, as released

Release 1.4, which has no recorded checksum of its own, came out with the
final DEF of run 018 (sha256 ``dad1382b9d022bfc``). The project's scripts
passed on every layout. The generated records of
releases 1.0 to 1.4 came out as in run 018 but for the run and commit in
their first lines, and ``runs/signoff.csv`` took the same figures.

3 Release 2.0
=============

Release 2.0 came out as in run 022, whose figures it repeats: the same
ECO rounds (round 1: worst hold -8.6 ps, 69 slew faults, 286 nets routed
again; round 2: -0.2 ps, 8 nets), the same final DEF and GDS, and the same
sign-off figures, which ``runs/signoff.csv`` already held from run 022's
recording run. Its scripts passed: the twelve internal-check runs, the
scan shift through all nine chains with the 124 unused spare flops left
out, the four-state reset runs, the clock report against release 1.1 at SS
and FF, the floorplan and scan check of the final layout, the stage table
(spread 77.8 ps), the clone record, the hold-buffer table (1,721 buffers),
the spare check with its reach by region and the SLVT share (14.3 %). The
generated records of release 2.0 (``stage_table_2.0.rst``,
``clone_record_2.0.rst``, ``hold_buffers_2.0.rst``) have the bodies of run
022's and name run 023.

4 Not Run
=========

The release sign-off (``--release``) of release 2.0 ran in run 022 on the
same layout, whose DEF and GDS this run rebuilt byte for byte, and was not
repeated here. The views of release 2.0 and their check ran in run 022.
