=====================
AVESTA-EDR Releases
=====================

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter, one flat ASAP7 hard macro with ten SRAM macros. It
delivers 256 pixels every 288 clocks with a fixed latency of 24 clocks
(Specification). Each release is a layout with its own sign-off
configuration under ``signoff/``, and ``make signoff`` rebuilds every
release from a clean checkout and compares its final layout with the
recorded checksum. The releases are listed below with the commits that made
them, the runs that built and signed them off and the checksums of their
final DEFs (sha256, first 16 digits) and GDS files (the digest of
``scripts/gds_digest.py``, with the stream writer's dates zeroed).

============  =======  ===================================  ============================  =============  ====================  ====================
Release       Commit   Content                              Sign-off configuration        Runs           Final DEF             GDS
============  =======  ===================================  ============================  =============  ====================  ====================
1.0           297a539  first layout, 1.0 GHz                ``avesta_edr.toml``           006 to 008     ``bff9eab2b186237a``  --
1.1           e3bbee4  limited-range output, a functional   ``avesta_edr_eco.toml``       009, 010       ``828c6e1d30deb796``  --
                       ECO on release 1.0
1.2           9dc624d  release 1.1 at 909 ps (1.1 GHz),     ``avesta_edr_1g1.toml``       011 to 015     ``2c2ce854b12f549d``  --
                       new layout in the same place
1.3           f036bb3  672 spare cells on release 1.2       ``avesta_edr_spare.toml``     016, 018, 019  ``c38860ed8f647214``  ``32c2715a53d268f6``
1.4           1f4c874  ``CTRL`` bit 3 in the metal and via  ``avesta_edr_metal.toml``     017, 018, 020  ``dad1382b9d022bfc``  --
                       layers of release 1.3
Views 1.4.1   96f1d5c  eight timing models of release 1.4   ``make check-views``          021            --                    --
2.0           b46bee6  release 1.4 at 909 ps in 80 % of     ``avesta_edr_compact.toml``   022, 023, 024  ``509e84a7a7e33f8e``  ``4371abd455cf72d3``
                       the die
Views of 2.0  fcb2ded  eight timing models of release 2.0   ``make compact-check-views``  022            --                    --
1.5           87eef46  release 1.4 with errors acted on     ``avesta_edr_drop.toml``      025 to 028     ``9b5d504d964d07ad``  ``7c87ae0429e21a3a``
                       in their own clock, new layout
2.1           87eef46  release 2.0 with the change of       ``avesta_edr_compact_drop``   026 to 028     ``13833f74c390a938``  ``572662cf791e3033``
                       release 1.5, new layout
Views of 1.5  87eef46  eight timing models of release 1.5   ``make drop-check-views``     027, 028       --                    --
and 2.1                and of release 2.1                   ``make compact-drop-check-
                                                            views``
============  =======  ===================================  ============================  =============  ====================  ====================

Release 1.5 with its views is the hand-off of the present chip, and release
2.1 with its views the hand-off of the compact derivative. They replace
releases 1.4 and 2.0, which act on an error one clock late (section 8.1).
The clean rebuild of run 023 gave every checksum of releases 1.0 to 1.4 and
2.0 again, and run 024 rebuilt release 2.0 after a comment change in its
grid script. Timing, power and IR
drop through the SRAM macros rest on their typical-only views and are
estimates in every release.

1 Release 1.0
=============

1.1 Content
-----------

Release 1.0 (commit 297a539) is the first layout, closed at 1.0 GHz (1000
ps) at SS. The RTL was frozen at commit 2dd6928 together with the outline,
and the two later RTL changes serve the phase copies and name their reasons.
Run 006 closed the layout on the frozen RTL at commit 6a6d1f7, run 007
rebuilt it byte for byte from a clean clone of commit c0dd7a6, and run 008
passed the release sign-off (``--release``) on that layout with nothing
open. Hold is repaired at its cause, with 1,895 hold cells against 7,417 in
run 004 (``runs/hold_buffers.rst``, run 006 record). The sign-off
configuration ``signoff/avesta_edr.toml`` has no frozen table, because
nothing came before it. Release 1.1 starts from its routed database.

1.2 Targets and Results
-----------------------

The targets and results of release 1.0 are listed below, from run 006.

========================================  ====================================  ======================================================  ============================
Target                                    Limit                                 Measured                                                Source
========================================  ====================================  ======================================================  ============================
Core clock at SS, 0.63 V, 100 C, 5 % OCV  1.0 ns                                setup +29.9 ps (func), +128.2 ps (shift)                sign-off
Hold at SS and FF                         >= 0                                  +11.7 ps at SS, +0.5 ps at FF                           sign-off
APB clock                                 10 ns, asynchronous                   met, crossings checked                                  sign-off
Latency                                   <= 32 clocks                          24 clocks on every pixel                                bench
Throughput                                256 pixels per 288 clocks             288 clocks per output line                              bench ``+test=workload``
Clock insertion delay                     <= 350 ps                             261.7 ps at SS, 155.2 ps at FF                          clock report
Clock skew                                <= 80 ps                              37.0 ps at SS, 29.5 ps at FF (sign-off 24.0 ps)         clock report
Port registers from their mean            <= 25 ps                              13.1 ps at SS, 8.9 ps at FF                             clock report
Port budgets                              400 / 450 / 500 ps, APB 40 %          worst port slack +241.4 ps (``fill_next_*``)            sign-off
SLVT share                                <= 32 % of cells                      9.1 %                                                   ``scripts/vt_share.py``
Outline                                   25,216 to 25,217 um2, 1.4:1 at 53 %   die 186.786 x 135.000 um (25,216 um2), core 1.396:1 at  sign-off goal
                                                                                52.99 %
Cells                                     about 50,000 placed, at most 100,000  30,861 placed (26,860 synthesized)                      sign-off
Routing                                   signals M2 to M7, supply M8 and M9    0 router violations, DRC and LVS pass                   sign-off
Static IR drop                            <= 2 % per rail                       1.56 % (10.9 mV)                                        sign-off
Interpolator and blender stages           within 300 ps                         103.0 ps spread                                         ``runs/stage_table_1.0.rst``
Power on the workload                     --                                    65.28 mW, leakage 1.34 mW                               sign-off
========================================  ====================================  ======================================================  ============================

1.3 Pictures
------------

The placed layout of run 006 is drawn in ``doc/pictures/placed.png`` and the
routed layout in ``doc/pictures/final.png`` (``make picture`` and ``make
picture-final``).

.. image:: pictures/final.png
   :width: 600

1.4 Closed and Open Items
-------------------------

Sign-off passed every check and target with the locked limits from a clean
checkout (runs 007 and 008) as on the working build (run 006), and runs 014,
018 and 023 rebuilt the layout byte for byte. The items that were open at
the release are listed below with their state.

* The block holds 30,861 placed cells, below the requested 50,000. Every
  orientation count is below it, and the largest (8) is used (run 001). This
  stands in every release: releases 1.3 and 1.4 hold 31,626 placed cells
  (run 018) and release 2.0 holds 31,795 (run 022).
* Hold at FF had 0.5 ps in hand after the ECO. Release 1.3 took every end to
  at least +2 ps.
* Sign-off counts one mutant as a survivor (``edr_gather.sv:182``). The
  internal checks of the bench catch it and the second port-invisible
  mutant, but sign-off simulates a flattened netlist in which they cannot be
  bound. This stands in every release.
* The phase copies start the worst path (stage 15, 922.6 ps), which is set
  by the coefficient select and the product in one clock. Release 1.2 closed
  every stage at 909 ps by synthesis at that period.

2 Release 1.1
=============

2.1 Content
-----------

Release 1.1 adds the limited-range output, ``CTRL`` bit 2 ``LIMITED``
(Specification, section 5.8): while the active copy is 1, every output luma
is clamped to 64..940. The RTL, model and bench changes are
``eco/limited_range.patch``, and the layout change is
``flow/limited_eco.tcl`` on the routed database of release 1.0, followed by
the release's ECO repair on sign-off's parasitics of the changed layout
(Floorplan, section 13). The change adds 138 cells and moves, removes or
resizes none. Run 009 rebuilt release 1.0 from a clean clone of commit
42e0720 and made and signed off release 1.1, and run 010 passed its release
sign-off. The release landed at commit e3bbee4. The frozen table of
``signoff/avesta_edr_eco.toml`` starts from release 1.0's final DEF and
keeps the pins, the pin order, the outline and the placement, with a goal of
at most 300 added cells.

2.2 Targets and Results
-----------------------

The targets and results of release 1.1 are listed below, from run 009.

========================================  ====================================  ======================================================  ===================================
Target                                    Limit                                 Measured                                                Source
========================================  ====================================  ======================================================  ===================================
Core clock at SS, 0.63 V, 100 C, 5 % OCV  1.0 ns                                setup +24.8 ps (func), +123.6 ps (shift)                sign-off
Hold at SS and FF                         >= 0                                  +11.7 ps at SS, +0.5 ps at FF                           sign-off
APB clock                                 10 ns, asynchronous                   met, crossings checked                                  sign-off
Latency                                   <= 32 clocks                          24 clocks on every pixel, clamp on                      bench
Throughput                                256 pixels per 288 clocks             288 clocks per output line, clamp on                    bench ``+test=workload +limited=1``
Clock insertion delay                     <= 350 ps                             261.7 ps at SS, 155.2 ps at FF                          clock report
Clock skew                                <= 80 ps                              37.0 ps at SS, 29.5 ps at FF (sign-off 24.0 ps)         clock report
Port registers from their mean            <= 25 ps                              13.1 ps at SS, 8.9 ps at FF                             clock report
Port budgets                              400 / 450 / 500 ps, APB 40 %          worst port slack +241.6 ps (``fill_next_*``)            sign-off
SLVT share                                <= 32 % of cells                      9.2 %                                                   ``scripts/vt_share.py``
Outline                                   25,216 to 25,217 um2, 1.4:1 at 53 %   die 186.786 x 135.000 um (25,216 um2), core 1.396:1 at  sign-off goal
                                                                                52.99 %
Cells                                     about 50,000 placed, at most 100,000  30,999 placed (26,897 synthesized)                      sign-off
Routing                                   signals M2 to M7, supply M8 and M9    0 router violations, DRC and LVS pass                   sign-off
Static IR drop                            <= 2 % per rail                       1.56 % (10.9 mV)                                        sign-off
Interpolator and blender stages           within 300 ps                         106.4 ps spread                                         ``runs/stage_table.rst``
Power on the workload                     --                                    65.30 mW, leakage 1.34 mW, clamp on                     sign-off
ECO cells added                           <= 300                                138 added, 0 moved, removed or resized                  sign-off goal
========================================  ====================================  ======================================================  ===================================

2.3 Pictures
------------

``doc/pictures/release_1_1.png`` shows the routed layout of run 009 with the
138 added cells in red: the register-file part near the centre and the clamp
beside the output register at the east edge (``make eco-picture``).

.. image:: pictures/release_1_1.png
   :width: 600

2.4 Closed and Open Items
-------------------------

Releases 1.0 and 1.1 passed sign-off from a clean checkout (run 009) with
the locked limits and the released RTL under the lock. The change keeps the
pins, their order, the outline and the place of every start cell. Stage 23
went from +55.3 to +24.8 ps, because the range tests are taken from the
operands of the final add (run 009 record). The patched bench has twelve
runs, two of them new, and the release 1.0 bench runs on the patched RTL
with the one difference allowed, the ``CTRL`` bit 2 read-back (Verification,
section 9). The items that were open at the release are listed below with
their state.

* The worst path is stage 23 (+24.8 ps), ahead of the phase copies of stage
  15 (+29.9 ps). Release 1.2 closed both at 909 ps.
* Hold at FF had 0.5 ps in hand, at an SRAM write-data pin. Release 1.3 took
  every end to at least +2 ps.
* The take sweep of ``+test=limited`` lands its write at the take only at a
  1 ns clock period. Release 1.4's ``eco/bench_timing.patch`` corrects the
  bench's planning at 909 ps (section 5).

3 Release 1.2
=============

3.1 Content
-----------

Release 1.2 is the function of release 1.1, unchanged, in a new layout
closed at 909 ps at SS for the SoC's 1.1 GHz bin. Both bins are the same
silicon, and hold and the port budgets do not depend on the period, so
release 1.2 serves the 1.0 GHz bin too and replaced release 1.1 as the
hand-off. It drops into release 1.1's place: die, pins, pin order and the
M8, V8 and M9 shapes are unchanged, and both mean ``clk`` arrivals are
within 3.0 ps of release 1.1 at SS and FF (Floorplan, section 14, for the
layout, and Clock Tree, section 5, for the arrivals). Every stage closes by
synthesis at the period and the flow's repair, with no RTL change and no
useful skew, where release 1.1 at 909 ps missed by up to 66.2 ps in twelve
stages (run 011). Runs 012 and 013 were the first two layouts, run 014
rebuilt releases 1.0 to 1.2 from a clean clone of commit e8ed16d in 74.5
minutes, and run 015 passed the release sign-off. The release landed at
commit 9dc624d. The frozen table of ``signoff/avesta_edr_1g1.toml`` starts
from release 1.1's final DEF and keeps the pins, the pin order, the outline
and the M8, V8 and M9 layers.

3.2 Targets and Results
-----------------------

The targets and results of release 1.2 are listed below, from run 014.

========================================  ======================================  =====================================================  ===================================
Target                                    Limit                                   Measured                                               Source
========================================  ======================================  =====================================================  ===================================
Core clock at SS, 0.63 V, 100 C, 5 % OCV  909 ps (1.1 GHz)                        setup +30.0 ps (func), +174.9 ps (shift)               sign-off
Hold at SS and FF                         >= 0                                    +11.6 ps at SS, +0.5 ps at FF                          sign-off
APB clock                                 10 ns, asynchronous                     met, crossings checked                                 sign-off
Latency                                   exactly 24 clocks                       24 clocks on every pixel, clamp on                     bench
Throughput                                256 pixels per 288 clocks               288 clocks per output line at 909 ps, clamp on         bench ``+test=workload +limited=1``
Mean ``clk`` arrival, registers,          within 10 ps at SS and FF               238.9 ps (+0.6) at SS, 135.3 ps (+0.3) at FF           clock report
against release 1.1
Mean ``clk`` arrival, port registers,     within 10 ps at SS and FF               240.9 ps (+3.0) at SS, 140.5 ps (+1.5) at FF           clock report
against release 1.1
Clock insertion delay                     <= 350 ps                               263.0 ps at SS, 157.5 ps at FF                         clock report
Clock skew                                <= 80 ps                                35.5 ps at SS, 31.1 ps at FF (sign-off 26.9 ps)        clock report
Port registers from their mean            <= 25 ps                                10.8 ps at SS, 11.0 ps at FF                           clock report
Port budgets                              400 / 450 / 500 ps, APB 40 %            worst port slack +159.2 ps (``fill_prev_*``)           sign-off
SLVT share                                <= 32 % of cells                        11.7 %                                                 ``scripts/vt_share.py``
Footprint                                 die, pins, pin order, M8 and M9 straps  0 changes                                              sign-off ``frozen``
                                          of release 1.1
Outline                                   25,216 to 25,217 um2, 1.4:1 at 53 %     die 186.786 x 135.000 um (25,216 um2)                  sign-off goal
Synthesized area                          53 % starting utilization within one    4,104.1 um2, 53.27 %                                   floorplan check
                                          point
Cells                                     about 50,000 placed, at most 100,000    30,921 placed (27,261 synthesized)                     sign-off
Routing                                   signals M2 to M7, supply M8 and M9      0 router violations, DRC and LVS pass                  sign-off
Static IR drop                            <= 2 % per rail                         1.60 % (11.2 mV)                                       sign-off
Interpolator and blender stages           within 272.7 ps (30 % of 909 ps)        93.6 ps spread, every stage at least +30.0 ps          ``runs/stage_table_1.2.rst``
Power on the workload at 909 ps           --                                      72.42 mW, leakage 1.35 mW, clamp on                    sign-off
Function                                  release 1.1 bit for bit                 bench 12 runs, equivalence to the release 1.1 sources  sign-off
========================================  ======================================  =====================================================  ===================================

3.3 Pictures
------------

``doc/pictures/release_1_2.png`` shows the routed layout of run 014 (``make
grade-picture``).

.. image:: pictures/release_1_2.png
   :width: 600

3.4 Closed and Open Items
-------------------------

Releases 1.0 to 1.2 passed sign-off from a clean checkout (run 014) with the
locked limits, the released RTL, the bench and the release 1.1 patch under
the lock, and releases 1.0 and 1.1 were rebuilt byte for byte. Power and
drop come from the workload at 909 ps (72.42 mW against 65.30 mW at 1 ns in
release 1.1). The items that were open at the release are listed below with
their state.

* Hold at FF had 0.5 ps in hand, at an SRAM write-data pin. Release 1.3 took
  every end to at least +2 ps.
* The locked bench's ``+test=core_reset`` run fails at a 909 ps bench clock,
  from its own planning of the next beat after a reset (Verification,
  section 10). For releases 1.2 and 1.3 the functional runs are therefore
  judged at 1 ns and the workload at 909 ps. This stands, and release 1.4
  corrects the bench by patch.

4 Release 1.3
=============

4.1 Content
-----------

Release 1.3 (first made at commit f036bb3, run 016) places 672 spare cells
in 48 groups of 14 in the free sites of the routed layout of release 1.2, by
a scripted ECO stage on its database (``scripts/spare.mk``; Floorplan,
section 15). It is the base-layer tape-out of the present chip. No cell of
release 1.2 moves or changes size and the clock tree stays as it is. The 96
tie nets are routed with every other net held, and the release's repair then
runs twice on sign-off's parasitics with the start cells locked, taking
every hold end to at least +2 ps at SS and FF. Each group has an inverter, a
buffer, the RVT hold buffer, NAND2, NOR2, AND2, OR2, XOR2, AOI21 and OAI21,
two scan flops without reset and a tie-high and a tie-low cell. The spares
are LVT apart from the hold buffers, with their inputs tied, their outputs
open and the flops out of the chains. ``scripts/check_spares.py`` checks the
final layout against the generated spare table and reports the reach from
every logic cell to the nearest unused spare of each kind.

The frozen table of ``signoff/avesta_edr_spare.toml`` starts from release
1.2's final DEF and keeps the placement, the clock tree, the pins, the pin
order, the outline and the M8, V8 and M9 layers, with the spare flops
excepted because their clock pins are tied low. Its goals are at most 162
rerouted nets and at least +2 ps of hold at every end. Run 018 rebuilt
release 1.3 from a clean clone of commit 965d412 to its recorded DEF and
GDS, and run 019 passed its release sign-off with 30 checks and nothing
open.

4.2 Targets and Results
-----------------------

The targets and results of release 1.3 are listed below, from run 018 unless
another run is named, with the locked limits of the grade.

===========================================  =====================================  ==========================================================  ===================================
Target                                       Limit                                  Measured                                                    Source
===========================================  =====================================  ==========================================================  ===================================
Core clock at SS, 0.63 V, 100 C, 5 % OCV     909 ps (1.1 GHz)                       setup +30.0 ps (func), +174.4 ps (shift)                    sign-off
Read path into ``rdata[3]`` at SS (``pclk``  909 ps max delay                       +300.3 ps (layout of run 016, run 017 record)               sign-off setup report
to ``clk`` crossing)
Hold at SS and FF                            >= +2 ps (goal)                        +13.6 ps at SS, +2.5 ps at FF                               sign-off
Hold ends under +2 ps at FF, func and shift  none                                   0 and 0 (release 1.2: 10 and 10)                            ``runs/hold_ends_1.3.rst``
APB clock                                    10 ns, asynchronous                    met, crossings checked                                      sign-off
Latency                                      exactly 24 clocks                      24 clocks, clamp on                                         bench
Throughput                                   256 pixels per 288 clocks              288 clocks per line at 909 ps                               bench ``+test=workload +limited=1``
Bench at 909 ps                              every run in release 1.4               workload at 909 ps, other runs at 1 ns (locked bench)       sign-off bench
Mean ``clk`` arrival, registers, against     within 10 ps at SS and FF              238.9 ps (+0.6), 135.3 ps (+0.3)                            clock report
release 1.1
Mean ``clk`` arrival, port registers,        within 10 ps at SS and FF              240.9 ps (+3.0), 140.6 ps (+1.6)                            clock report
against release 1.1
Clock tree                                   release 1.2's, unchanged               0 changes                                                   sign-off ``frozen``
Clock insertion delay and skew               <= 350 ps, <= 80 ps                    263.0 / 157.5 ps, skew 35.6 / 31.2 ps at SS / FF (sign-off  clock report
                                                                                    26.9 ps)
Port registers from their mean               <= 25 ps                               10.8 ps at SS, 11.0 ps at FF (sign-off port skew 17.9 ps)   clock report
Placement                                    release 1.2's cells unmoved            705 added, 0 moved, removed or resized                      sign-off ``frozen``
Nets routed again                            goal                                   162 (goal 162)                                              sign-off ``frozen``
Spares                                       about 2 % of placed cells, every kind  672 in 48 groups (2.2 %), worst reach 19.6 um (general),    ``scripts/check_spares.py``
                                             within about 20 um (16 um close)       15.6 um (close)
Port budgets                                 400 / 450 / 500 ps, APB 40 %           met                                                         sign-off
SLVT share                                   <= 32 % of cells                       11.4 %                                                      ``scripts/vt_share.py``
Footprint                                    die, pins, pin order, M8 and M9        0 changes                                                   sign-off ``frozen``
                                             straps of release 1.2
Cells                                        about 50,000 placed, at most 100,000   31,626 placed                                               sign-off
Routing                                      signals M2 to M7, supply M8 and M9     0 router violations, DRC and LVS pass                       sign-off
Static IR drop                               <= 2 % per rail                        1.60 %                                                      sign-off
Interpolator and blender stages              within 272.7 ps (30 % of 909 ps)       93.6 ps spread                                              ``runs/stage_table_1.3.rst``
Power on the workload at 909 ps              --                                     72.42 mW, leakage 1.35 mW                                   sign-off
Function                                     release 1.1 bit for bit                bench 12 runs, equivalence                                  sign-off
Scan                                         nine chains, unused spare flops out    shift through all 9 chains                                  ``tests/scan/scan_chains.py``
===========================================  =====================================  ==========================================================  ===================================

4.3 Pictures
------------

``doc/pictures/spares_1_3.png`` marks the 48 spare groups of release 1.3 on
its final layout (``make metal-pictures``).

.. image:: pictures/spares_1_3.png
   :width: 600

4.4 Closed and Open Items
-------------------------

Release 1.3 holds 672 spares (2.2 % of release 1.2's placed cells) within 20
um of every logic cell (16 um in the register file and the stripe and fill
control), moves no cell of release 1.2, keeps its tree, and lifts hold at FF
from +0.5 ps to +2.5 ps, with no end under +2 ps at SS or FF. Its final DEF
and GDS have recorded checksums, and ``make signoff`` compares a rebuild
with them byte for byte. The open items are listed below.

* The hold-buffer table by class was not made again for release 1.3, whose
  tree stage is release 1.2's. The table of hold ends under +2 ps
  (``runs/hold_ends_1.3.rst``) stands in for the change.
* The locked bench's ``+test=core_reset`` run fails at 909 ps (section 3.4),
  so the functional runs of release 1.3 are judged at 1 ns.
* The comment on the goal of ``signoff/avesta_edr_spare.toml`` speaks of 98
  tie nets, the count of the second spare plan of run 016. The released plan
  has 48 groups and 96 tie nets. The configuration signs off a released
  layout and is left as it is.

5 Release 1.4
=============

5.1 Content
-----------

Release 1.4 (commit 1f4c874, run 017) adds ``CTRL`` bit 3 ``CLAMPING``, a
read-only copy of the active ``LIMITED``, as a metal-only change on release
1.3 (``scripts/metal.mk``; Integration Notes, section 12).
``eco/clamping.patch`` changes the RTL, model and bench after the release
1.1 patch, and ``eco/bench_timing.patch`` corrects the bench's planning of
its first beat after a reset, so that every bench run of release 1.4 runs
``clk`` at 909 ps. The cone of the new read bit is synthesized alone to the
spare kinds and mapped onto 19 unused spares in nine groups, and only the
changed nets and released tie connections (54) are routed, with every other
wire held. No cell is added, moved, resized or removed, fill included, and
sign-off finds no base-layer change. The change starts only from a release
1.3 DEF with the recorded checksum.

The frozen table of ``signoff/avesta_edr_metal.toml`` starts from release
1.3's final DEF and keeps the base layers, the clock tree, the pins, the pin
order, the outline and the M8, V8 and M9 layers. Its goals are at most 54
rerouted nets and at least +2 ps of hold. Run 018 (``make signoff
RECORD_RUN=018`` from a clean clone of commit 965d412, 155.3 minutes) gave
SIGNOFF PASS on releases 1.0 to 1.4, with the locked limits, the released
RTL, the bench and the release 1.1 patch under the lock, and every project
script passed. Its final DEF of release 1.4 has sha256 ``dad1382b9d022bfc``
(runs 020 and 023). Run 020 passed the release sign-off of release 1.4 with
30 checks and nothing open. The later commits leave the sources, scripts and
settings of releases 1.0 to 1.4 as they were or change them with defaults
that keep their stage keys, and run 023 rebuilt all five to the same
checksums.

5.2 Targets and Results
-----------------------

The targets and results of release 1.4 are listed below, from run 018 unless
another run is named, with the locked limits of the grade.

===========================================  ====================================  ===========================================================  ===================================
Target                                       Limit                                 Measured                                                     Source
===========================================  ====================================  ===========================================================  ===================================
Core clock at SS, 0.63 V, 100 C, 5 % OCV     909 ps (1.1 GHz)                      setup +29.9 ps (func), +161.8 ps (shift)                     sign-off
Read path into ``rdata[3]`` at SS (``pclk``  909 ps max delay                      +162.3 ps (run 017)                                          sign-off setup report
to ``clk`` crossing)
Hold at SS and FF                            >= +2 ps (goal)                       +13.2 ps at SS, +2.5 ps at FF                                sign-off
Hold ends under +2 ps at FF, func and shift  none                                  0 and 0                                                      ``runs/hold_ends_1.4.rst``
APB clock                                    10 ns, asynchronous                   met, crossings checked                                       sign-off
Latency                                      exactly 24 clocks                     24 clocks, clamp on                                          bench
Throughput                                   256 pixels per 288 clocks             288 clocks per line at 909 ps                                bench ``+test=workload +limited=1``
Bench at 909 ps                              every run in release 1.4              all 12 runs                                                  sign-off bench,
                                                                                                                                                ``metal-internal-checks``
Mean ``clk`` arrival, registers, against     within 10 ps at SS and FF             238.9 ps (+0.6), 135.3 ps (+0.3)                             clock report
release 1.1
Mean ``clk`` arrival, port registers,        within 10 ps at SS and FF             240.9 ps (+3.0), 140.6 ps (+1.6)                             clock report
against release 1.1
Clock tree                                   release 1.2's, unchanged              0 changes                                                    sign-off ``frozen``
Clock insertion delay and skew               <= 350 ps, <= 80 ps                   263.0 / 157.5 ps, skew 35.6 / 31.2 ps at SS / FF (sign-off   clock report
                                                                                   26.9 ps)
Port registers from their mean               <= 25 ps                              10.8 ps at SS, 11.0 ps at FF (sign-off port skew 17.9 ps)    clock report
Base layers                                  every base layer of release 1.3       0 base-layer changes, 0 cells added                          sign-off ``frozen``
Nets routed again                            goal                                  54 (goal 54)                                                 sign-off ``frozen``
Spares                                       reported after a metal change         19 used in 9 groups, reach of the rest in section 5.4        ``scripts/check_spares.py``
Port budgets                                 400 / 450 / 500 ps, APB 40 %          met                                                          sign-off
SLVT share                                   <= 32 % of cells                      11.4 %                                                       ``scripts/vt_share.py``
Footprint                                    die, pins, pin order, M8 and M9       0 changes                                                    sign-off ``frozen``
                                             straps of release 1.2
Cells                                        about 50,000 placed, at most 100,000  31,626 placed                                                sign-off
Routing                                      signals M2 to M7, supply M8 and M9    0 router violations, DRC and LVS pass                        sign-off
Static IR drop                               <= 2 % per rail                       1.60 %                                                       sign-off
Interpolator and blender stages              within 272.7 ps (30 % of 909 ps)      93.6 ps spread                                               ``runs/stage_table_1.4.rst``
Power on the workload at 909 ps              --                                    72.43 mW                                                     sign-off
Function                                     release 1.1 plus ``CTRL`` bit 3       bench 12 runs at 909 ps, equivalence to the patched sources  sign-off
Scan                                         nine chains, unused spare flops out   shift through all 9 chains                                   ``tests/scan/scan_chains.py``
===========================================  ====================================  ===========================================================  ===================================

5.3 Pictures
------------

``doc/pictures/release_1_4.png`` shows the routed layout of release 1.4 (run
018): the eight reference-window SRAMs along the north edge, the two
line-buffer SRAMs in the south-west corner, and the logic between them from
the input pins (west) to the output pins (east), with cells and M2 to M7
wiring drawn from the final DEF. ``doc/pictures/change_1_4.png`` marks the
19 spares and 54 nets that the change took (``make metal-pictures``).

.. image:: pictures/release_1_4.png
   :width: 600

.. image:: pictures/change_1_4.png
   :width: 600

5.4 Closed and Open Items
-------------------------

Release 1.4 adds ``CTRL`` bit 3 in the metal and via layers alone, with 0
base-layer changes, and every bench run, the new checks included, passes at
909 ps. The release sign-offs of releases 1.3 and 1.4 passed with nothing
open (runs 019 and 020, 30 checks each). The open item is listed below.

* After release 1.4, 35 reach figures of the spare check exceed the limits
  of release 1.3. The nearest unused NAND2 lies up to 50.1 um from a logic
  cell (46.7 um in the close regions), NOR2 up to 43.5 um, the inverter up
  to 27.4 um, and AND2, OR2 and OAI21 up to 25.1 um in the register file,
  since the change took 19 spares from nine groups around it. The spare
  check reports this reach after a metal change and does not judge it (run
  018 record, section 3). A next change must take those kinds from farther
  groups or map onto the kinds that remain.

6 Views 1.4.1
=============

6.1 Content
-------------

Views 1.4.1 (commit 96f1d5c, run 021) are the hand-off views of release 1.4
with eight Liberty timing models: late and early, at SS and FF, for the
functional and the scan shift mode. The top reads one corner at a time, the
late model as its maximum library and the early one as its minimum, with a
derate of 1.0 on the block. The late model and the early model's setup and
hold arcs come from the released timing session, and the early model's
earliest clock-to-output and insertion from a second session with the early
libraries, parasitics and transitions on both sides. Every timing group
names its session, and each corner and mode's models are written in sessions
of their own. Cell derates, wire derates, the outputs' planned load and the
planned port drivers' transitions go into the sessions through library
copies, scaled parasitics and input transitions, because the model writer
sets derates, loads and port delays aside (Integration Notes, section 2).
``make handoff`` writes them and ``make check-views`` checks them. The
layout, netlist, GDS and parasitics keep the checksums of run 018.

6.2 Results
-----------

``make check-views`` compares every arc of every model with the flat layout
with sign-off's parasitics and 5 % OCV. Its results on release 1.4's layout
in run 021 are listed below.

=================================  ==============================================  ========================================
Target                             Limit                                           Views 1.4.1 (run 021)
=================================  ==============================================  ========================================
Timing models at SS and FF         every arc on the safe side of the layout to     8 models, offsets -0.27 to +4.25 ps
                                   0.5 ps, pessimism within 5 ps or 3 % (inputs),
                                   8 ps or 5 % (outputs)
Models of run 018, for comparison  the same                                        up to 44.1 ps optimistic at the earliest
                                                                                   clock-to-output
=================================  ==============================================  ========================================

6.3 Open Items
--------------

* The timing models hold the planned input transitions and count the port
  nets' wire delay for the planned 10 fF output load. A top with slower
  drivers or other loads must allow for the sensitivity figures of the
  Integration Notes, section 2.4 (up to 13.0 ps at SS at twice the
  transition). ``make check-views`` takes 22 minutes on 8 cores and runs
  outside CI, on the routed layout.

7 Release 2.0
=============

7.1 Content
-----------

Release 2.0 (layout commit b46bee6, run 022, rebuilt in runs 023 and 024) is
a compact derivative for a cost-down chip of the same family. It lays the
release 1.4 sources, synthesized at 909 ps, out anew in a die of 168.264 x
119.880 um (20,171.5 um2, under the locked ceiling of 20,172.8 um2), with
the pins on the same edges in the same order (Floorplan, section 16, and
Integration Notes, section 13). The released north band of eight reference
macros cannot shrink, so each frame's four banks form a block of two facing
pairs stacked on one channel, the blocks stand side by side under their fill
ports with the gather between them, and the line buffers keep the south-west
corner. The outline is derived from the ceiling, which gives a starting
utilization of 67.09 %, and the floorplan check holds the level to that
figure. The supply straps stand at 8.64 um from M5 to M9, and the pins are
19 M9 and 13 M8 straps of each of ``VDD`` and ``VSS`` (run 024). 62 spare
groups of the release 1.3 mix (868 cells) are fixed and tied before global
placement from a greedy cover of the free rows, and the clock gates are
sized up before the tree so that the mean ``clk`` arrival stays within 6.5
ps of release 1.1. Two ECO rounds on sign-off's parasitics take hold to +3.2
ps at FF. The flow lives in ``flow/compact`` and ``scripts/compact.mk``.

``signoff/avesta_edr_compact.toml`` signs the level off with its own locked
limits. Its frozen table starts from release 1.4's final DEF and keeps the
pin order, and its goal is at least +2 ps of hold. Run 022 signed the layout
off with its figures recorded (29 checks) and passed the release sign-off
(``--release``, 30 checks, nothing open, 21.1 minutes). Run 023 (``make
signoff RECORD_RUN=023`` on a clean clone of b46bee6, 202.4 minutes) gave
SIGNOFF PASS on all six configurations and rebuilt release 2.0 byte for
byte. Run 024 rebuilt release 2.0 after the comment of its grid script was
corrected, with the same checksums. The other commits after b46bee6 change
documents, records, tool notes, the view scripts and the CI steps of the
floorplan check.

7.2 Targets and Results
-----------------------

The targets and results of release 2.0 are listed below, from run 022, whose
layout and sign-off figures run 023 rebuilt unchanged.

============================================  =====================================  ==========================================================  ===================================
Target                                        Limit                                  Release 2.0                                                 Source
============================================  =====================================  ==========================================================  ===================================
Die                                           at most 20,172.8 um2, width to         20,171.5 um2, 168.264 x 119.880 um, 1.404                   sign-off ``die_area_um2``,
                                              height 1.3 to 1.5                                                                                  floorplan check
Starting utilization                          its own derivation within one point    67.09 % (target 67 %)                                       ``make compact-check-floorplan``
Core clock at SS, 0.63 V, 100 C, 5 % OCV      909 ps                                 setup +65.3 ps (func), +170.0 ps (shift)                    sign-off
Hold at SS and FF                             >= +2 ps (goal)                        +12.8 ps at SS, +3.2 ps at FF, both modes                   sign-off
Placed timing at SS, scan flops, gates, OCV,  within about 5 % of 909 ps             +87.0 ps, ideal clocks on estimated wires                   ``make compact-timing-placed``
uncertainty
Port budgets                                  400 / 450 / 500 ps, APB 4 ns           met                                                         sign-off
Clock insertion and skew                      <= 350 ps, <= 80 ps                    247.6 / 141.4 ps, skew 32.7 / 20.0 ps at SS / FF            clock report
Port registers from their mean                <= 25 ps                               15.2 ps at SS, 7.4 ps at FF                                 clock report
Mean ``clk`` arrival, registers, against      within 10 ps at SS and FF              231.8 ps (-6.5), 133.9 ps (-1.1)                            clock report
release 1.1
Mean ``clk`` arrival, port registers,         within 10 ps at SS and FF              232.5 ps (-5.4), 133.2 ps (-5.8)                            clock report
against release 1.1
Pins                                          sides and order of release 1.4         same edges and order                                        sign-off ``frozen`` (``pin_order``)
Static IR drop                                <= 2 % per rail                        1.29 % (9.05 mV)                                            sign-off
Routing                                       signals M2 to M7, supply M8 and M9     0 router violations, DRC and LVS pass                       sign-off
SLVT share                                    <= 32 % of cells                       14.3 %                                                      ``scripts/vt_share.py``
Spares                                        about 2 % of placed cells, every kind  868 in 62 groups (2.7 %), worst reach 16.5 um,              ``make compact-spare-check``
                                              within about 20 um (16 um close)       14.7 um close
Function, latency, throughput                 release 1.4 bit for bit, 24 clocks,    bench 12 runs at 909 ps, equivalence to the release 1.4     sign-off
                                              288 clocks per line                    sources
Interpolator and blender stages               within 272.7 ps (30 % of 909 ps)       77.8 ps spread                                              ``runs/stage_table_2.0.rst``
Hold buffers by class                         --                                     1,721: 586 SRAM data, 460 register to register, 275 scan    ``runs/hold_buffers_2.0.rst``
                                                                                     shift from a different leaf, 272 input port
Power on the workload at 909 ps               --                                     72.5 mW (SRAMs 55.2 mW, estimate)                           sign-off
Scan                                          nine chains, unused spare flops out    shift through all 9 chains, 124 spare flops out             ``make compact-scripts``
Cells                                         at most 100,000                        31,795 placed                                               sign-off
Views of release 2.0                          8 models, every arc on the safe side   ``avesta_edr_2_0_*``, offsets -0.35 to +5.72 ps, 356 items  ``make compact-check-views``
                                              to 0.5 ps, pessimism within 5 ps or
                                              3 % (inputs), 8 ps or 5 % (outputs)
============================================  =====================================  ==========================================================  ===================================

7.3 Views of Release 2.0
------------------------

The views of release 2.0 (commit fcb2ded, run 022) are made by ``make
compact-handoff`` in ``build/compact/handoff`` by the method of views 1.4.1,
with the stem ``avesta_edr_2_0`` in every file and library name and the cell
name ``avesta_edr``. ``make compact-check-views`` passed with 356 items in
24.4 minutes, with offsets from -0.35 ps (FF, earliest output
``out_luma[7]``) to +5.72 ps (SS setup at ``apb_penable``), and its
self-test failed with 714 ``FAIL`` lines covering each alteration
(Integration Notes, section 13.5).

7.4 Pictures
------------

``doc/pictures/release_2_0.png`` shows the routed layout of run 022 and
``doc/pictures/spares_2_0.png`` its 62 spare groups (``make
compact-pictures``). ``doc/pictures/releases.png`` shows releases 1.4 and
2.0 side by side at one scale (``make readme-picture``).

.. image:: pictures/release_2_0.png
   :width: 600

.. image:: pictures/spares_2_0.png
   :width: 600

7.5 Closed and Open Items
-------------------------

The layout meets every target of its table with the locked limits of
``signoff/avesta_edr_compact.limits.toml``. The mean ``clk`` arrival stays
within 6.5 ps of release 1.1 at SS and FF after the clock gates were sized
(run 022, section 4). The spares are designed in and tied before placement,
and the CI flow through global placement finds no unconstrained endpoint.
The views of release 2.0 pass their check and fail it on altered copies, and
``make handoff`` still gives views 1.4.1 of release 1.4. The open items are
listed below.

* Sign-off's drop analysis needs routed wires, so the drop was judged on the
  routed layout before the ECO (1.29 %), not on the placed database.
* The spares take 2.7 % of the placed cells, over the 2 % aimed at. The
  narrow strips of the compact outline need 62 groups for a reach of 16 um.
* The edge detector is not held to the north-west as the review planned. An
  inclusive region for it left setup at -41.1 ps after routing, against
  +19.2 ps without it (run 022, section 2), so the placement stays free and
  its region densities are reported (Floorplan, section 16.4).
* The model writer can order the timing groups of a pin differently from run
  to run (run 022, section 8), so a rebuild of the models may differ in
  order, not in content.

8 Release 1.5
=============

8.1 Content
-----------

Release 1.5 is release 1.4 with the stream and fill errors passed between the
stripe sequencer and the fill controllers in the clock of the error, and each
fill window judged at its closing read (Specification, sections 3 and 7.4).
Releases 1.0 to 1.4 act on such an error one clock late: the prefill that
begins in the clock after a stream error is lost, a fill error late in the
last line lets one more row leave and refuses the next stripe, and a fill
window's count is judged before the beat of the clock before the read has
acted. The change to the RTL and the bench is ``eco/drop_timing.patch`` on
the sources of release 1.4 (Verification, section 13).

The change was first made in the metal and via layers of release 1.4 on six
unused spares of release 1.3 (``flow/drop_timing_eco.tcl``, commit c4c0aa5,
run 025). Its netlist matched the patched RTL, but setup at SS missed by
87.7 ps: the fill error now reaches the sequencer's line counters in the
clock of a line start, through the prefill window and both fill checks, a
path of 24 gates that spares cannot shorten. Release 1.5 is therefore a new
layout of the patched sources at 909 ps, by the flow of release 1.2 in the
die of release 1.4 (``scripts/drop.mk``), with the ECO stage on sign-off's
parasitics, 51 spare groups of the release 1.3 mix (714 cells) planned from
its final DEF by ``flow/spare_plan.py`` (``flow/drop_spare_cells.csv``,
``doc/spare_table_1_5.rst``), and the spare stage and its two repair rounds
of release 1.3. Every mask layer is new, so release 1.5 needs a full mask set
in place of release 1.3's base layers.

``signoff/avesta_edr_drop.toml`` signs it off with the locked limits of the
1.1 GHz grade. Its frozen table starts from release 1.4's final DEF and keeps
the die, the pins, their order and the M8 and M9 straps, and its goal is at
least +2 ps of hold. Run 026 built and signed it off (SIGNOFF PASS, 29
checks) and run 027 signed it off again with the final bench. Run 028
rebuilt it in the whole ``make signoff`` on a machine with an empty build
folder, to the same final DEF and GDS, and its release sign-off
(``--release``) passed with nothing open (30 checks, record 19 of 19).

8.2 Targets and Results
-----------------------

The targets and results of release 1.5 are listed below, from run 026.

============================================  =====================================  ==========================================================  ===================================
Target                                        Limit                                  Release 1.5                                                 Source
============================================  =====================================  ==========================================================  ===================================
Core clock at SS, 0.63 V, 100 C, 5 % OCV      909 ps                                 setup +31.3 ps (func), +113.4 ps (shift)                    sign-off
Hold at SS and FF                             >= +2 ps (goal)                        +14.5 ps at SS, +2.6 ps at FF, both modes                   sign-off
Die, pins, supply straps                      those of release 1.4                   186.786 x 135.000 um, same pins and order, 17 M9 and 12     sign-off ``frozen``
                                                                                     M8 straps a supply
Port budgets                                  400 / 450 / 500 ps, APB 4 ns           met                                                         sign-off
Clock insertion and skew                      <= 350 ps, <= 80 ps                    263.5 / 155.0 ps, skew 31.8 / 22.4 ps at SS / FF            clock report
Port registers from their mean                <= 25 ps                               13.9 ps at SS, 10.1 ps at FF                                clock report
Mean ``clk`` arrival, registers, against      within 10 ps at SS and FF              245.1 ps (+6.8), 139.5 ps (+4.5)                            clock report
release 1.1
Mean ``clk`` arrival, port registers,         within 10 ps at SS and FF              245.9 ps (+8.0), 145.3 ps (+6.3)                            clock report
against release 1.1
Static IR drop                                <= 2 % per rail                        1.67 % (11.72 mV)                                           sign-off
Routing                                       signals M2 to M7, supply M8 and M9     0 router violations, DRC and LVS pass                       sign-off
SLVT share                                    <= 32 % of cells                       11.7 %                                                      ``scripts/vt_share.py``
Spares                                        about 2 % of placed cells, every kind  714 in 51 groups (2.2 %), worst reach 20.0 um,              ``scripts/check_spares.py``
                                              within about 20 um (16 um close)       15.9 um close
Function, latency, throughput                 release 1.4 with the change, 24        bench 12 runs at 909 ps, coverage 100 %, mutants 100 %      sign-off (run 027)
                                              clocks, 288 clocks per line            and 100 % (control), equivalence to the patched sources
Interpolator and blender stages               within 272.7 ps (30 % of 909 ps)       92.9 ps spread                                              ``runs/stage_table_1.5.rst``
Cloned registers                              a record of each, fanout and slack     every group, on the layout before the spares                ``runs/clone_record_1.5.rst``
Hold buffers by class                         --                                     2,018 before the spare stage (2 ends under 0 ps at FF,      ``runs/hold_buffers_1.5.rst``
                                                                                     which its repair rounds take to +2.6 ps)
Power on the workload at 909 ps               --                                     72.7 mW (SRAMs 55.2 mW, estimate)                           sign-off
Scan                                          nine chains, unused spare flops out    7,885 scan flops on chains, 102 unused spare flops out      floorplan and scan check
Cells                                         at most 100,000                        31,925 placed                                               sign-off
Views of release 1.5                          8 models, every arc on the safe side   ``avesta_edr_1_5_*``, offsets -0.31 to +4.85 ps, 356 items  ``make drop-check-views`` (run 027)
                                              to 0.5 ps, pessimism within 5 ps or
                                              3 % (inputs), 8 ps or 5 % (outputs)
============================================  =====================================  ==========================================================  ===================================

8.3 Pictures
------------

``doc/pictures/release_1_5.png`` shows the routed layout of run 026 and
``doc/pictures/spares_1_5.png`` its 51 spare groups (``make drop-pictures``).

.. image:: pictures/release_1_5.png
   :width: 600

.. image:: pictures/spares_1_5.png
   :width: 600

8.4 Closed and Open Items
-------------------------

The layout meets every target of its table with the locked limits of the
grade, keeps release 1.4's die, pins and straps, and its bench passes the
directed cases of the change, which fail on the RTL of release 1.4. The
paths that the change adds into the stripe sequencer leave +89.9 ps at SS
(run 028, section 4 of its record). Sign-off's comparison of the final
layout with the RTL leaves 453 of 24,578 points to random cycles, and the
equivalence proof of the netlist that it wrote covers every point (run 028).
The open items are listed below.

* Release 1.5 is not a metal-only change: its base layers are new (section
  8.1 and run 025).
* The spares' worst reach is 20.0 um, at the limit, outside the close
  regions (``top``), as in release 1.3.
* The weaknesses of the bench of the change are listed in Verification,
  section 13.3.

9 Release 2.1
=============

9.1 Content
-----------

Release 2.1 is release 2.0 with the change of release 1.5, a new layout of
the patched sources at 909 ps in release 2.0's outline by release 2.0's flow,
hooks and two ECO rounds (``scripts/drop.mk``). The spare groups are placed
on the floorplan before any logic cell, so they are release 2.0's 62 groups
(868 cells), and ``make compact-drop-spare-table`` holds them to
``flow/compact/spare_cells.csv``. ``signoff/avesta_edr_compact_drop.toml``
signs it off with the locked limits of the compact level, and its frozen
table keeps release 2.0's die, pins, pin order and M8 and M9 straps. Run 026
built and signed it off (SIGNOFF PASS, 29 checks), and run 027 signed it off
again with the final bench. Run 028 rebuilt it in the whole ``make
signoff``, to the same final DEF and GDS, and its release sign-off
(``--release``) passed with nothing open (30 checks, record 19 of 19).

9.2 Targets and Results
-----------------------

The targets and results of release 2.1 are listed below, from run 026.

============================================  =====================================  ==========================================================  ===================================
Target                                        Limit                                  Release 2.1                                                 Source
============================================  =====================================  ==========================================================  ===================================
Core clock at SS, 0.63 V, 100 C, 5 % OCV      909 ps                                 setup +25.9 ps (func), +119.6 ps (shift)                    sign-off
Hold at SS and FF                             >= +2 ps (goal)                        +14.3 ps at SS, +3.2 ps at FF, both modes                   sign-off
Die, pins, supply straps                      those of release 2.0                   168.264 x 119.880 um, same pins and order, 19 M9 and 13     sign-off ``frozen``
                                                                                     M8 straps a supply
Port budgets                                  400 / 450 / 500 ps, APB 4 ns           met                                                         sign-off
Clock insertion and skew                      <= 350 ps, <= 80 ps                    265.6 / 155.0 ps, skew 33.2 / 21.7 ps at SS / FF            clock report
Port registers from their mean                <= 25 ps                               7.3 ps at SS, 6.1 ps at FF                                  clock report
Mean ``clk`` arrival, registers, against      within 10 ps at SS and FF              243.4 ps (+5.1), 142.2 ps (+7.2)                            clock report
release 1.1
Mean ``clk`` arrival, port registers,         within 10 ps at SS and FF              243.7 ps (+5.8), 143.3 ps (+4.3)                            clock report
against release 1.1
Static IR drop                                <= 2 % per rail                        1.27 % (8.86 mV)                                            sign-off
Routing                                       signals M2 to M7, supply M8 and M9     0 router violations, DRC and LVS pass                       sign-off
SLVT share                                    <= 32 % of cells                       6.7 %                                                       ``scripts/vt_share.py``
Spares                                        about 2 % of placed cells, every kind  868 in 62 groups (2.7 %), worst reach 16.7 um,              ``scripts/check_spares.py``
                                              within about 20 um (16 um close)       15.3 um close
Function, latency, throughput                 release 1.5 bit for bit, 24 clocks,    bench 12 runs at 909 ps, equivalence to the patched         sign-off
                                              288 clocks per line                    sources
Interpolator and blender stages               within 272.7 ps (30 % of 909 ps)       36.8 ps spread                                              ``runs/stage_table_2.1.rst``
Cloned registers                              a record of each, fanout and slack     every group                                                 ``runs/clone_record_2.1.rst``
Hold buffers by class                         --                                     1,749: 563 SRAM data, 501 register to register, 242 scan    ``runs/hold_buffers_2.1.rst``
                                                                                     shift from a different leaf
Power on the workload at 909 ps               --                                     72.5 mW (SRAMs 55.2 mW, estimate)                           sign-off
Scan                                          nine chains, unused spare flops out    7,885 scan flops on chains, 124 unused spare flops out      floorplan and scan check
Cells                                         at most 100,000                        32,007 placed                                               sign-off
Views of release 2.1                          8 models, every arc on the safe side   ``avesta_edr_2_1_*``, offsets -0.33 to +4.41 ps, 356 items  ``make compact-drop-check-views``
                                              to 0.5 ps, pessimism within 5 ps or                                                                (run 027)
                                              3 % (inputs), 8 ps or 5 % (outputs)
============================================  =====================================  ==========================================================  ===================================

9.3 Pictures
------------

``doc/pictures/release_2_1.png`` shows the routed layout of run 026 and
``doc/pictures/spares_2_1.png`` its 62 spare groups (``make drop-pictures``).
``doc/pictures/releases.png`` shows releases 1.5 and 2.1 side by side at one
scale (``make readme-picture``).

.. image:: pictures/release_2_1.png
   :width: 600

.. image:: pictures/spares_2_1.png
   :width: 600

9.4 Closed and Open Items
-------------------------

The layout meets every target of its table with the locked limits of the
compact level and keeps release 2.0's die, pins and straps. The paths that
the change adds into the stripe sequencer leave +109.3 ps at SS, and the
equivalence proof of its final netlist covers every point (run 028). The
open items of release 2.0 stand: the spares take 2.7 % of the placed cells, the edge
detector is placed freely, and the drop was judged on the routed layout.

10 Building and Testing
=======================

10.1 Continuous Integration
---------------------------

``make ci`` is the test command, which CI runs through ``.ci/run`` on a
clean checkout. Its steps run in five lanes side by side, and each prints
``pass`` or ``FAIL`` with its time. The lanes are listed below.

====  =================================================================================
Lane  Steps
====  =================================================================================
1     sign-off's bench, coverage and mutants with the lock check, the flow through
      global placement with its checks (no unconstrained endpoint, no constraint that
      matches nothing, no illegal macro, no unconnected supply), the equivalence of its
      netlist to the RTL, the early sign-off on the placed DEF, the floorplan and scan
      check, the scan shift through all chains, the four-state reset test and the
      internal checks, each check with its failing case
2     release 1.1: the patched bench with coverage and mutants and the release 1.0
      bench on the patched RTL. Release 1.2: the internal checks, the bench of its
      sources, and its layout through placement with the flow checks and the early
      sign-off
3     releases 1.3 and 1.4: both patches applied, the twelve bench runs of release
      1.4 at 909 ps with the internal checks, and the spare check's failing case. The
      bench at four orientations
4     release 2.0: the spare table, its flow through global placement with the flow
      checks (spares included), the equivalence of that netlist to the release 1.4
      sources, the early sign-off, the bench with the lock, and the floorplan and
      scan check of its placed layout with its failing case
5     releases 1.5 and 2.1: the bench of the patched sources with the lock and with
      the internal checks, both layouts through global placement with the flow
      checks, the equivalence of their placed netlists to the patched sources, their
      early sign-off, and release 2.1's spare table
====  =================================================================================

The sources of releases 1.3 to 1.5, 2.0 and 2.1 are made once before the
lanes. On a clean clone of commit 8e62b00 with an empty home folder and
nothing else running, ``.ci/run`` gave 40 passed and 0 failed in 8.7
minutes (522 s); the longest steps were the orientation bench (214 s) and
the early sign-off of releases 2.0, 2.1 and 1.1 (171, 160 and 159 s). On a
clean clone of commit 300f254 with an empty home folder, ``make
ci`` gave 40 passed and 0 failed in 6.9 minutes (413 s), with the release
sign-off of release 1.5 running beside it; the lane of releases 1.5 and 2.1
took about 7 minutes, most of it in its three sign-off steps (91, 129 and
132 s). On
a clean clone of commit 01d7bae with an empty home folder and nothing else
running, ``make ci`` gave 30 passed and 0 failed in 11.7 minutes (702 s).
The longest steps were the early sign-off of release 2.0 (348 s), the
orientation bench (355 s), the early sign-off of release 1.2 (319 s) and
that of release 1.0 (311 s), and the lane of release 2.0 took 9.8 minutes.
On a clean clone of cec78f2, ``make ci`` gave 30 passed in 13.2 minutes
while a clean ``make signoff`` ran beside it. With the orientation bench in the first lane, a clean clone of
3769afb took 21.2 minutes, over the 20-minute aim, which is why it runs in
the third lane. Before release 2.0, on a clean clone of ce7225d, 23 steps
took 13.5 minutes. The README gives the time of the last clean run.

10.2 Sign-off of Every Release
------------------------------

``make signoff`` runs outside CI and rebuilds every release from a clean
checkout, in the order below. With ``RECORD_RUN=N`` it records the figures
of all eight configurations in ``runs/signoff.csv`` and the generated records
name that run, and without it the figures are compared with that file.

1. Release 1.0 from the RTL to the GDS, sign-off's extraction, the ECO stage
   on those parasitics, the whole sign-off of ``signoff/avesta_edr.toml``
   and the project's checks and records (``signoff-scripts``).
2. Release 1.1 (``signoff-eco``) and release 1.2 (``signoff-grade``).
3. Release 1.3 (``signoff-spare``): the spare stage on release 1.2's routed
   layout, its repair, the whole sign-off of
   ``signoff/avesta_edr_spare.toml`` and ``spare-scripts``.
4. The comparison of the final layouts of releases 1.0 to 1.3 with their
   released checksums (``release-layouts``).
5. Release 1.4 (``signoff-metal``): the patched sources, their synthesis,
   the cone's synthesis, the change on release 1.3 once its checksum is
   found, the whole sign-off of ``signoff/avesta_edr_metal.toml`` and
   ``metal-scripts``.
6. Release 2.0 (``signoff-compact``): its synthesis, layout and two ECO
   rounds, the whole sign-off of ``signoff/avesta_edr_compact.toml`` and
   ``compact-scripts``, then the comparison of its final DEF and GDS with
   their recorded checksums (``compact-release-layout``).
7. Release 1.5 (``signoff-drop``): the patched sources, their synthesis, the
   layout and its ECO stage (``drop-base``), the spare plan and stage
   (``drop-layout``), the whole sign-off of ``signoff/avesta_edr_drop.toml``
   and ``drop-scripts``.
8. Release 2.1 (``signoff-compact-drop``): its layout and two ECO rounds, the
   whole sign-off of ``signoff/avesta_edr_compact_drop.toml`` and
   ``compact-drop-scripts``, then the comparison of the final DEFs and GDS
   files of releases 1.5 and 2.1 with their recorded checksums
   (``drop-release-layouts``). ``drop-scripts`` and ``compact-drop-scripts``
   end with the proof that the netlist that sign-off wrote from the final
   layout equals the patched sources (``drop-final-equivalence``,
   ``compact-drop-final-equivalence``), which runs 026 to 028 did not yet
   include (run 028 proved it afterwards).
9. The proof that the netlists that sign-off wrote from the final layouts of
   releases 1.0 to 1.4 and 2.0 equal their sources
   (``release-equivalence``, Verification, section 14), which run 028 ran
   after its ``make signoff``.

Run 018 took 155.3 minutes for releases 1.0 to 1.4, run 023 took 202.4
minutes for the six releases up to 2.0 with other work beside it, and run
028 took 139.4 minutes for all eight on 8 threads with nothing beside it. Each release's sign-off reads
the files under ``build/`` that its configuration names and takes up to 30
GB.

10.3 Make Targets by Release
----------------------------

Results go to ``build/``. The make targets are listed below by release.

============  ==================================================================================
Release       Targets
============  ==================================================================================
1.0           ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``final``,
              ``layout``, ``eco``, ``timing-placed``, ``clock-report``, ``stage-table``,
              ``clone-netlist``, ``clone-layout``, ``clone-record``, ``hold-table``,
              ``picture``, ``picture-final``, ``ci-flow``, ``equivalence``,
              ``check-floorplan``, ``check-floorplan-def``, ``scan-shift``, ``reset-x``,
              ``internal-checks``, ``bench-runs``, ``signoff-scripts``, ``signoff``, ``ci``
1.1           ``eco-source``, ``eco-synth``, ``eco-gates``, ``eco-change``, ``eco-layout``,
              ``eco-release-bench``, ``eco-picture``, ``eco-scripts``, ``signoff-eco``
1.2           ``grade-source``, ``grade-synth``, ``grade-place``, ``grade-layout``,
              ``grade-internal-checks``, ``grade-picture``, ``grade-scripts``, ``signoff-grade``
1.3           ``spare-plan``, ``spare-floorplan``, ``spare-change``, ``spare-layout``,
              ``spare-repair``, ``spare-repair-route``, ``spare-check``, ``spare-check-case``,
              ``hold-ends``, ``spare-scripts``, ``signoff-spare``, ``release-layouts``
1.4           ``metal-source``, ``metal-synth``, ``metal-gates``, ``metal-start``,
              ``metal-layout``, ``metal-internal-checks``, ``metal-pictures``,
              ``metal-scripts``, ``signoff-metal``
Views 1.4.1   ``handoff``, ``check-views``
2.0           ``compact-synth``, ``compact-floorplan``, ``compact-place``,
              ``compact-timing-placed``, ``compact-picture``, ``compact-final``,
              ``compact-layout``, ``compact-eco-round``, ``compact-reports``,
              ``compact-clock-report``, ``compact-check-floorplan``, ``compact-spare-table``,
              ``compact-spare-check``, ``compact-ci-flow``, ``compact-equivalence``,
              ``compact-pictures``, ``compact-scripts``, ``signoff-compact``,
              ``compact-release-layout``, ``readme-picture``, ``release-equivalence``
Views of 2.0  ``compact-handoff``, ``compact-check-views``
1.5, 2.1      ``drop-source``, ``drop-synth``, ``drop-internal-checks``, ``drop-base``,
              ``drop-spare-plan``, ``drop-layout``, ``drop-scripts``, ``signoff-drop``,
              ``compact-drop-synth``, ``compact-drop-layout``, ``compact-drop-eco-round``,
              ``compact-drop-spare-table``, ``compact-drop-scripts``, ``signoff-compact-drop``,
              ``drop-ci-flow``, ``drop-equivalence``, ``compact-drop-ci-flow``,
              ``compact-drop-equivalence``, ``drop-final-equivalence``,
              ``compact-drop-final-equivalence``, ``drop-release-layouts``, ``drop-pictures``
Views of 1.5  ``drop-handoff``, ``drop-check-views``, ``compact-drop-handoff``,
and 2.1       ``compact-drop-check-views``
============  ==================================================================================

Each check of the project has a target that must see it fail on an altered
copy: ``check-floorplan-selftest``, ``scan-shift-selftest``,
``internal-checks-selftest``, ``clock-report-selftest``,
``stage-table-selftest``, ``clone-record-selftest``, ``vt-share-selftest``,
``grade-clock-selftest``, ``spare-check-selftest``,
``spare-names-selftest``, ``hold-ends-selftest``,
``release-layouts-selftest``, ``check-views-selftest``,
``compact-check-floorplan-selftest``, ``compact-spare-check-selftest``,
``compact-release-layout-selftest``, ``compact-check-views-selftest``,
``drop-release-layouts-selftest``, ``drop-final-equivalence-selftest``,
``drop-check-views-selftest`` and ``compact-drop-check-views-selftest``. The metal-only change of run 025 is made
by ``make drop-layout`` at commit c4c0aa5, and its script
``flow/drop_timing_eco.tcl`` stays in the tree outside the build.

10.4 Repository
---------------

The folders of the repository are listed below.

=================  ==============================================================================
Folder             Contents
=================  ==============================================================================
``rtl/``           SystemVerilog RTL of release 1.0, one module per file
``eco/``           the release 1.1 patch, the release 1.4 patches (``clamping.patch``,
                   ``bench_timing.patch``), the patch of releases 1.5 and 2.1
                   (``drop_timing.patch``) and the design descriptions of releases 1.1,
                   1.2, 1.4 and 1.5
``models/``        behavioural models of the two SRAM macros
``tb/``            reference model, testbench and internal checks
``tests/``         further tests (four orientations, scan shift, reset, clone merge, release
                   1.0 bench log, spare check case)
``constraints/``   SDC by mode, and the constraints of the changed logic of releases 1.1 and
                   1.4
``flow/``          floorplan, pins, macros, power grid, scan, clock tree, ECO, view scripts, the
                   release 1.1 change, the spare plan and stage of release 1.3, the metal
                   change of release 1.4, the spare table of release 1.5, the metal-only
                   change tried for it (run 025) and the pictures. ``flow/compact/`` holds
                   the settings, hooks and spare table of releases 2.0 and 2.1
``tools/``         synthesis scripts, tool make includes and tool notes
``scripts/``       the project's checks and reports (the spare check among them), and the make
                   includes of releases 1.1 to 1.5, 2.0 and 2.1 and the hand-off
``signoff/``       sign-off configurations, locked limits and pending list
``doc/``           specification, interface, floorplan, clock tree, constraints, verification,
                   test, integration, review, spare tables, releases
``runs/``          run table, run records, per-stage tables, clone records, hold-buffer and
                   hold-end tables, recorded sign-off figures
=================  ==============================================================================
