============================================
Run 020: Release Sign-off of Release 1.4
============================================

1 Run
=====

``signoff run signoff/avesta_edr_metal.toml --release -j 8`` ran on the
layout of run 018 (release 1.4, final DEF sha256 ``dad1382b9d022bfc``), in
the folder of that run, with its output in
``build/signoff/avesta_edr_metal_release``, after run 019 had ended. It
took 26.1 minutes (1,564 s); ``make metal-pictures`` ran beside it for its
first minutes.

2 Verdict
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avesta_edr_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the recorded figures of
release 1.4 in ``runs/signoff.csv`` were met again (setup +29.94 ps, hold
+2.46 ps, power 72.43 mW, 27,350 synthesized cells of the patched sources).
The frozen items (base layers, clock tree, pins, pin order, outline, M8, V8
and M9) had 0 changes, and the goals ``nets_rerouted`` 54 (at most 54) and
``hold_slack_ns`` 0.002464 (at least 0.002) passed. The bench ran all twelve
runs with ``clk`` at 909 ps. The kit has no antenna rules, the block lists
no rebuilt views, levels or faults, and those checks are not applicable.

3 Pictures
==========

``make metal-pictures`` drew the three pictures of releases 1.3 and 1.4 from
run 018's layouts. Each PNG was byte for byte the one committed from run
017's layout (``doc/pictures/release_1_4.png``, ``spares_1_3.png``,
``change_1_4.png``).
