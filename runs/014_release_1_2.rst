==========================================================
Run 014: Clean Rebuild of Releases 1.0, 1.1 and 1.2
==========================================================

1 Run
=====

Commit e8ed16d was cloned into an empty folder beside the project's usual
place, where the locked limits can be compared, and ``make signoff
RECORD_RUN=014`` ran there. It rebuilt release 1.0 from the RTL to the GDS
and signed it off, made release 1.1 on it and signed that off, compared both
final DEFs with their released checksums, and then built release 1.2, the
1.1 GHz grade, from synthesis at 909 ps to the ECO stage, signed it off and
ran the project's checks on each layout. The whole target took
74.5 minutes.

2 Verdicts
==========

All three configurations passed:

.. code-block:: text

   SIGNOFF PASS avesta_edr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Releases 1.0 and 1.1 were rebuilt byte for byte:

.. code-block:: text

   release 1.0: build/layout/final.def sha256 bff9eab2b186237a, as released
   release 1.1: build/eco/layout/final.def sha256 828c6e1d30deb796, as released

The final DEF of release 1.2 has sha256 ``2c2ce854b12f549d``, the same as
that of run 013, so every layout figure of run 013 stands for this run. The
lock check compared all locked files, the bench, the release 1.1 patch, its
design description and both limits files included. Every project script
passed on each layout (``signoff-scripts``, ``eco-scripts`` and
``grade-scripts``).

3 Release 1.1 at 1.0 GHz against Release 1.2 at 909 ps
=======================================================

The figures of the two releases are listed below. Release 1.1's are those of
run 009, with ``clk`` at 1000 ps, and release 1.2's those of run 014, with
``clk`` at 909 ps. Sign-off's figures come from its own extraction, 5 % OCV
and the locked uncertainty.

=============================================  ===================  ===================
Figure                                         Release 1.1 (009)    Release 1.2 (014)
=============================================  ===================  ===================
``clk`` period in ``func``                     1000 ps              909 ps
Setup, func, SS / TT / FF                      +24.8 / +294.7 /     +30.0 / +238.4 /
                                               +368.4 ps            +278.1 ps
Setup, shift, SS / TT / FF                     +123.6 / +380.8 /    +174.9 / +393.2 /
                                               +526.1 ps            +513.0 ps
Hold, SS / TT / FF (both modes)                +11.7 / +5.5 /       +11.6 / +5.8 /
                                               +0.5 ps              +0.5 ps
Worst stage                                    23, 926.1 ps         15, 827.8 ps
Stages 15 to 23 spread                         106.4 ps (limit      93.6 ps (limit
                                               300)                 272.7)
Synthesized cells, area                        26,897, 4,072.4 um2  27,261, 4,104.1 um2
Starting utilization (floorplan check)         53.14 %              53.27 %
Placed cells (no taps, fill or macros)         30,999               30,921
SLVT share of placed cells                     9.2 %                11.7 %
Hold cells                                     1,895 (release 1.0)  1,710
Mean ``clk`` arrival, registers, SS / FF       238.3 / 135.0 ps     238.9 / 135.3 ps
Mean ``clk`` arrival, port registers, SS / FF  237.9 / 139.0 ps     240.9 / 140.5 ps
Insertion delay, SS / FF                       261.7 / 155.2 ps     263.0 / 157.5 ps
Skew, SS / FF                                  37.0 / 29.5 ps       35.5 / 31.1 ps
Power on the workload (TT)                     65.30 mW at 1 ns     72.42 mW at 909 ps
Leakage                                        1.34 mW              1.35 mW
Static IR drop, worst rail                     1.56 %               1.60 %
Latency, line clocks                           24, 288              24, 288
=============================================  ===================  ===================

The hold cells of release 1.2 are those of its hold-buffer table
(``runs/hold_buffers_1.2.rst``). Release 1.1 added one hold buffer to the
1,895 hold cells of release 1.0's run 006 (Floorplan, section 10). The grade
needs fewer, mostly between registers (568 against 704), with a new tree and
placement. Hold is repaired where it fails, after the tree at both corners
and in the ECO stage on sign-off's parasitics, as in release 1.0.

4 Stage Table
=============

The stage delays at SS from sign-off's parasitics are listed below: release
1.1 at 1000 ps (run 009), the same layout at 909 ps (run 011) and release
1.2 at 909 ps (run 014). Every stage of release 1.2 has at least +30.0 ps.

=====  ===========  ==========  ==========  ===========  ==========
Stage  1.1 delay    1.1 slack   1.1 slack   1.2 delay    1.2 slack
       (ps)         at 1000     at 909      (ps)         at 909
=====  ===========  ==========  ==========  ===========  ==========
3      867.8        +70.6       -20.4       767.6        +80.5
4      871.5        +69.4       -21.6       805.2        +47.1
5      905.2        +30.8       -60.2       797.1        +47.3
6      899.6        +39.9       -51.1       831.5        +30.0
12     850.2        +123.6      +32.6       767.9        +116.8
15     922.6        +29.9       -61.1       827.8        +34.8
16     819.7        +115.7      +24.7       765.3        +96.4
17     895.4        +54.7       -36.3       807.1        +43.6
18     879.2        +65.6       -25.4       803.0        +58.5
19     895.2        +61.9       -29.1       734.2        +112.9
20     909.6        +32.2       -58.8       792.8        +58.6
21     876.1        +83.1       -7.9        763.7        +104.2
22     892.0        +61.0       -30.0       780.4        +81.0
23     926.1        +24.8       -66.2       796.2        +71.3
=====  ===========  ==========  ==========  ===========  ==========

Every stage closed by lever 1 (synthesis at the period, with SLVT) and
lever 2 (placement and the flow's repair at the period), as planned in
Timing Constraints, section 6. No useful skew and no RTL change were used.
The whole table is ``runs/stage_table_1.2.rst``.

5 Attempts
==========

The attempts from the time plan to this run are listed below.

===  =================================  ==============================================  ==============================================
No.  Attempt                            Cause of the failure                            Fix
===  =================================  ==============================================  ==============================================
1    Trial synthesis at 909 ps (run     ``scan_en`` and ``test_mode`` timed against     Setup of such pairs not timed where the clk
     011)                               both clocks: a ``pclk`` launch meets a ``clk``   period does not divide the pclk period
                                        capture 1 ps later, -365 ps
2    First layout (run 012)             the exception dropped hold as well, so the      exception on setup only (commit e6b4139)
                                        flow never repaired ``pclk``-launched
                                        ``scan_en`` hold, 1,658 shift-mode misses
                                        up to -82 ps
3    Sign-off bench at 909 ps (run      the locked bench's ``core_reset`` run plans a   the design description runs the bench at
     013)                               beat for a past edge at 909 ps                  1 ns and the workload at 909 ps, target
                                                                                        909 ps
===  =================================  ==============================================  ==============================================

6 Failed or Unchecked
=====================

- ``+test=core_reset`` fails at a 909 ps bench clock, from the bench's own
  planning (Verification, section 10.3). The functional runs are judged at
  1 ns, and only the workload runs at 909 ps.
- Mutant 22 (``edr_gather.sv`` line 182) survives, as in releases 1.0 and 1.1.
- Hold at FF has +0.5 ps in hand, at an SRAM write-data pin, as in release 1.1.
- Timing, power and drop through the SRAM macros rest on typical-only views
  and are estimates.
- The block holds 30,921 placed cells against the requested 50,000.
