====================================================================
Run 028: Whole Sign-off and Release Sign-off of Releases 1.5 and 2.1
====================================================================

1 Run
=====

On a machine whose build folder was empty, ``make signoff RECORD_RUN=028``
ran at commit de44ec5 in the project's folder, with the layout steps and
sign-off's extractions on 8 threads and nothing else running. It rebuilt
releases 1.0 to 1.5, 2.0 and 2.1 from their RTL to the GDS, ECO stages and
spare stages included, signed off all eight configurations, ran the
project's scripts on each layout and compared the final layouts with their
checksums. The whole target took 139.4 minutes (8,367 s).

The release sign-off of releases 1.5 and 2.1 followed, one after the other,
each into a folder of its own: ``signoff run signoff/avesta_edr_drop.toml
--release`` and ``signoff run signoff/avesta_edr_compact_drop.toml
--release``. The views of both releases were then built again from this
run's sign-off folders and checked, each with its self-test, and the
netlists that sign-off wrote from both final layouts were proven equal to
the patched sources (section 5).

2 Verdicts
==========

All eight configurations passed:

.. code-block:: text

   SIGNOFF PASS avesta_edr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_compact_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every released layout came out byte for byte, the GDS files with the stream
writer's dates zeroed (``scripts/gds_digest.py``):

.. code-block:: text

   release 1.0: build/layout/final.def sha256 bff9eab2b186237a, as released
   release 1.1: build/eco/layout/final.def sha256 828c6e1d30deb796, as released
   release 1.2: build/grade/layout/final.def sha256 2c2ce854b12f549d, as released
   release 1.3: build/spare/layout/final.def sha256 c38860ed8f647214, as released
   release 1.3: build/spare/layout/final.gds sha256 32c2715a53d268f6, as released
   release 2.0: build/compact/layout/final.def sha256 509e84a7a7e33f8e, as released
   release 2.0: build/compact/layout/final.gds sha256 4371abd455cf72d3, as released
   release 1.5: build/drop/spare/layout/final.def sha256 9b5d504d964d07ad, as released
   release 1.5: build/drop/spare/layout/final.gds sha256 7c87ae0429e21a3a, as released
   release 2.1: build/compact_drop/layout/final.def sha256 13833f74c390a938, as released
   release 2.1: build/compact_drop/layout/final.gds sha256 572662cf791e3033, as released

Release 1.4, which has no recorded checksum of its own, came out with the
final DEF of run 018 (sha256 ``dad1382b9d022bfc``). Every project script
passed on every layout, and the target ended with exit status 0. The
generated records (stage tables, clone records, hold-buffer tables and the
hold-end tables of releases 1.3 and 1.4) came out with the bodies of runs
023 and 027 and name this run in their first lines, and ``runs/signoff.csv``
took the same figures for all eight configurations.

The timing run of release 1.5's layout before its spares, which
``drop-scripts`` shows and does not judge, ended ``SIGNOFF FAIL`` on
``slack`` as in runs 026 and 027: that layout misses hold until the spare
stage's repair rounds.

3 Release Sign-off
==================

Both release sign-offs passed with nothing open, in 9.1 and 8.6 minutes.
The excerpt of release 1.5, with the tools' notes left out:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=72.676 period_ns=0.909 setup_slack_ns=0.031324 hold_slack_ns=0.002589 ...
   SIGNOFF PASS avesta_edr_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

And of release 2.1:

.. code-block:: text

   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=72.482 period_ns=0.909 setup_slack_ns=0.025936 hold_slack_ns=0.003225 ...
   SIGNOFF PASS avesta_edr_compact_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each run's figures with those that runs 026 and
027 recorded, and every figure was met.

4 Paths of the Change at 909 ps
===============================

The change passes every error between the stripe sequencer and the fill
controllers in the clock of the error, so the fill checks and the fill error
now lie on paths that end at the sequencer's registers in the same clock.
Those paths were read on this run's sign-off database, SS parasitics and
effective functional constraints, with OpenSTA in a session of its own that
is not part of the project. Its worst slack at the sequencer equals that of
sign-off's own slack table. Setup slacks at SS, functional mode:

==================================================  ===========  ===========  ===========  ===========
Worst path                                          Release 1.4  Release 1.5  Release 2.0  Release 2.1
==================================================  ===========  ===========  ===========  ===========
Into the sequencer (``u_line_buffer.u_control``)    +191.6 ps    +89.9 ps     +231.5 ps    +109.3 ps
From a fill controller register into it             none         +279.0 ps    none         +216.7 ps
From the sequencer back into the sequencer          +191.6 ps    +190.7 ps    +231.5 ps    +181.8 ps
From the sequencer into a fill controller           +129.2 ps    +172.1 ps    +200.8 ps    +160.9 ps
Worst of the block                                  +29.9 ps     +31.3 ps     +65.3 ps     +25.9 ps
==================================================  ===========  ===========  ===========  ===========

In releases 1.4 and 2.0 the fill error is registered, so no path runs from
a fill controller into the sequencer in one clock. In releases 1.5 and 2.1
the worst path into the sequencer starts at the core reset's release
register, passes two hold buffers of the reset's fanout, then the fill
checks, the OR of the four fill errors and the sequencer's next-state logic
(18 gates after the launching register in release 1.5, 16 in release
2.1). The loop from the sequencer's ``position`` register back into its
``open`` register, the kind of path that missed by 87.7 ps as a metal-only
change (run 025), takes 16 gates and leaves +190.7 ps in release 1.5. It
shares six gates, ``_2384_`` to ``u_line_buffer.u_control._278_``, with
the worst path from a fill controller's ``state`` register. A few of its gates, with their output
times in ns:

.. code-block:: text

   0.2573  u_line_buffer.u_control.position[2]$_SDFFE_PP0P_/CLK  clock arrival
   0.3865  _2354_/Y                          AND2x2_ASAP7_75t_L
   0.5184  _2368_/Y                          AND5x1_ASAP7_75t_SL
   0.6615  _2384_/Y                          OA211x2_ASAP7_75t_SL
   0.7500  _2528_/Y                          OR5x1_ASAP7_75t_L
   0.8202  u_line_buffer.u_control._278_/Y   OA211x2_ASAP7_75t_SL
   0.9154  u_line_buffer.u_control.open$_SDFFE_PP1P_/D  arrival, 1.1061 required

The worst paths of both layouts stay in the interpolators
(``u_interp_prev`` at +31.3 ps, ``u_interp_next`` at +25.9 ps), as in
releases 1.4 and 2.0. In scan shift the sequencer's worst path starts at
``rst_n`` and leaves +158.4 ps in release 1.5.

5 Views and Equivalence
=======================

``make drop-check-views`` and ``make compact-drop-check-views`` built the
views of both releases again from this run's sign-off folders and checked
them, with the offsets of run 027, and ``make drop-check-views-selftest``
and ``make compact-drop-check-views-selftest`` altered a copy of each set
(a LEF pin moved, the netlist one byte longer, three arcs changed or
removed, the model derated) and saw the check fail:

=======================================  ==================================  ==================================
Figure                                   Release 1.5                         Release 2.1
=======================================  ==================================  ==================================
Views check                              passed, 356 items, 0 ``FAIL``       passed, 356 items, 0 ``FAIL``
Offsets, model against the flat layout   -0.31 ps (FF late clock to output,  -0.33 ps (FF late latest insertion,
                                         ``out_luma[9]``) to +4.85 ps (SS    ``clk``) to +4.41 ps (SS shift late
                                         shift late setup, ``rst_n``)        setup, ``rst_n``)
Time, build and check                    19.4 minutes                        19.3 minutes
Self-test (altered views)                failed, 748 ``FAIL`` lines, every   failed, 728 ``FAIL`` lines, every
                                         alteration found, 11.0 minutes      alteration found, 11.2 minutes
=======================================  ==================================  ==================================

Sign-off's comparison of the final layout with the RTL (``rtl``) passed on
every configuration, but notes that it is not a full proof: 453 of 24,578
compare points of releases 1.5 and 2.1, most of them product bits of the
blender, rest on 20,000 random cycles (263 to 454 points in the other six
configurations). After the ``make signoff`` of this run, the project's
equivalence proof covered every point of the netlists that sign-off wrote
from the final layouts of all eight releases, spares included, with scan
held off: ``make drop-final-equivalence`` and ``make
compact-drop-final-equivalence`` against the patched sources (9 s and 7 s),
and ``make release-equivalence`` for releases 1.0 to 1.4 and 2.0 against
their own sources (6 to 8 s each, 50 s in all). Each ended ``EQUIVALENT``.
``make drop-final-equivalence-selftest`` failed, as it must, on a copy of
release 1.5's netlist in which one inverter of the sequencer had become a
buffer (not equivalent, 52 s). ``drop-scripts``, ``compact-drop-scripts``
and ``make signoff`` include these proofs from the commit after this run's
(Verification, section 14).

6 Not Run
=========

The targets that run the new proofs inside ``make signoff`` were added after
this run and have not run inside a whole ``make signoff``; each ran on its
own on this run's layouts.
