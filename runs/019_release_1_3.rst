============================================
Run 019: Release Sign-off of Release 1.3
============================================

1 Run
=====

``signoff run signoff/avesta_edr_spare.toml --release -j 8`` ran on the
layout of run 018 (release 1.3, final DEF sha256 ``c38860ed8f647214``), in
the folder of that run, with its output in
``build/signoff/avesta_edr_spare_release``, so that run 018's own output
stayed for the project's scripts and the hand-off. It took 21.3 minutes
(1,278 s), with ``make handoff`` and ``make check-views`` of release 1.4
running beside it on 4 cores.

2 Verdict
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avesta_edr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the recorded figures of
release 1.3 in ``runs/signoff.csv`` were met again (setup +29.95 ps, hold
+2.46 ps, power 72.42 mW, 27,261 synthesized cells). The frozen items
(placement, clock tree, pins, pin order, outline, M8, V8 and M9) had 0
changes, and the goals ``nets_rerouted`` 162 (at most 162) and
``hold_slack_ns`` 0.002464 (at least 0.002) passed. The kit has no antenna
rules, the block lists no rebuilt views, levels or faults, and those checks
are not applicable.
