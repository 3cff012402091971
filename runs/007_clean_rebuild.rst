==========================================
Run 007: Clean Rebuild for the Release
==========================================

1 Setup
=======

Commit c0dd7a6 was cloned into an empty folder beside the project's usual
place, where the locked limits can be compared, and ``make signoff`` ran
there without ``RECORD_RUN``, with an empty home folder. The target
synthesized the RTL, laid out the block to the GDS, extracted it with the
sign-off command, ran the ECO on those parasitics, then the whole sign-off,
which compared its figures with ``runs/signoff.csv`` of run 006, and the
project's checks and records.

2 Result
========

The sign-off ended as below. The record check compared every recorded figure
with run 006, and the lock check found the locked limits unchanged.

.. code-block:: text

   ECO: worst setup 25.0 ps, worst hold -7.3 ps, 68 slew and 0 capacitance violations
   ECO: 229 nets routed again
   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avesta_edr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF has the same sha256 as that of run 006
(``bff9eab2b186237a``), and of the 100 figures of the two reports only the
bench's simulation time differs (2.92 s and 3.03 s). Every figure of run 006
therefore stands for this run too.

The project's checks passed on the same layout (scan shift, four-state
reset, clock report, floorplan check, stage table, clone record,
threshold-voltage share), but the hold table failed, so ``make signoff``
ended with an error:

.. code-block:: text

   hold_buffers.py: error: --run takes a run number such as 006, not
   FAIL  hold-table

Without ``RECORD_RUN`` the rule passed an empty run number, which the script
refused. The script now names only the commit in that case (commit 3276f0a),
and ``make hold-table`` then passed in the same folder on the same layout,
with the table of run 006 (1,895 hold buffers, 1,872 after the tree and 23
in the ECO).

3 Unchecked
===========

The hand-off views were built and checked on the layout of run 006 in the
working build, not in this folder. The layouts are equal, so the views are
too.
