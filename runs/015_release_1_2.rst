============================================
Run 015: Release Sign-off of Release 1.2
============================================

1 Run
=====

``signoff run signoff/avesta_edr_1g1.toml --release`` ran on the layout of
run 014 (final DEF sha256 ``2c2ce854b12f549d``), in the folder of that run,
with its output in ``build/signoff/avesta_edr_1g1_release``, so that run
014's own output stayed for the project's scripts and the hand-off. It took
13.9 minutes on 8 jobs.

2 Verdict
=========

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avesta_edr_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the recorded figures of
run 014 in ``runs/signoff.csv`` were met again (setup +29.96 ps, hold
+0.47 ps, power 72.42 mW, 27,261 synthesized cells). The kit has no antenna
rules, the block lists no rebuilt views, levels or faults, and those checks
are not applicable.
