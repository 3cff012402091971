=====================================
Run 010: Release Sign-Off of 1.1
=====================================

1 Setup
=======

``signoff run signoff/avesta_edr_eco.toml --release`` ran on the release 1.1
layout of run 009 (final DEF sha256 ``828c6e1d30deb796``), in the folder of
that run, with its output in ``build/signoff/release_1_1`` (14 min). The
release bars allow no open item, and ``signoff/pending`` is empty. In the
same folder and at the same time, ``make handoff`` and ``make check-views``
built and checked the views of release 1.1 (10.5 min on 4 cores).

2 Result
========

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avesta_edr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run with nothing left out. The record
check found every figure of release 1.1 within 2 % of run 009. The goals
check held the locked goals and the change's own (138 added cells, at most
300). The mutant check drew the same survivor as release 1.0
(``edr_gather.sv:182``, 29 of 30 caught), which the internal checks of the
bench catch (Verification, section 6). The checks that do not apply have no
object in this block.

3 Hand-off Views
================

``make check-views`` ended with ``Views check: passed``. All 419 LEF pins lie
exactly on their DEF shapes. The handed netlist equals the one that sign-off
proved against the resynthesized patched RTL and the patched RTL (sha256
``c38063315cf2a689``), and the GDS the layout's. Both SPEF files equal
sign-off's extraction apart from the date. The largest offsets of the model
arcs are 1.78 ps (setup), 2.01 ps (hold) and 4.19 ps (clock-to-output, 1.1 %)
at SS, and the four constraint copies give the slacks of the original files
on all 417 ports to 0.000 ps (Integration Notes, section 2.4).

4 Unchecked
===========

The views of release 1.0 were not built again in this run; those of run 006
stand for its unchanged layout.
