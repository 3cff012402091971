===============================================================
Run 009: Limited-Range Output as a Functional ECO (Release 1.1)
===============================================================

1 Change
========

Release 1.1 adds ``CTRL.LIMITED`` (Specification, section 5.8): while the
active copy is 1, every output luma is clamped to 64..940. The RTL, model and
bench changes are ``eco/limited_range.patch``, and the layout change is
``flow/limited_eco.tcl`` on the released database, followed by the repair of
the release's ECO stage on sign-off's parasitics of the changed layout
(Floorplan, section 13).

Commit 42e0720 was cloned into an empty folder beside the project's usual
place, where the locked limits can be compared, and ``make signoff
RECORD_RUN=009`` ran there. It rebuilt release 1.0 from the RTL to the GDS
and signed it off, ran the project's checks on it, then made the change,
signed off release 1.1 and ran the project's checks on that layout. The
whole target took 43.5 minutes.

2 Verdicts
==========

Both configurations passed, as below. The final DEF of release 1.0 has the
sha256 of runs 006 and 007 (``bff9eab2b186237a``), and its recorded figures
did not change.

.. code-block:: text

   SIGNOFF PASS avesta_edr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check compared all 18 locked files (the 17 released RTL files and
the limits) in both. The release 1.1 run checked the patched sources with
the bench (12 runs), coverage, mutants, gate simulation, ``equiv`` against
the resynthesized patched RTL and ``rtl`` against the patched RTL. Every
project script passed on each layout: scan shift, four-state reset, clock
report, stage table and threshold-voltage share on both, the floorplan
check, clone record and hold table on release 1.0, and the release 1.0 bench
on the patched RTL for release 1.1.

3 Frozen Items and Cells
========================

The ``[frozen]`` table of ``signoff/avesta_edr_eco.toml`` starts at the
released final DEF. Its items and figures are listed below.

=================  =======  ===========================================================
Item or figure     Value    Content
=================  =======  ===========================================================
pins               0        changes of pin shapes
pin_order          0        changes of edge or order
outline            0        changes of die or core
placement          0        start cells moved or removed
``cells_added``    138      goal: at most 300
``cells_removed``  0
``cells_resized``  0
``cells_moved``    0
``nets_rerouted``  241      nets whose wires differ from the start
=================  =======  ===========================================================

The change itself added 137 cells: 97 cells of added logic, 37 operand taps,
the reset tap and the two flops. The repair added one hold buffer, on the
reset tap's net. The layout tool routed 228 nets again in the change and 2
in the repair, and the detailed router then also changed some neighbouring
wires, so sign-off counts 241. The two flops hang on the gate leaves
``clknet_leaf_3_u_regs__0251_`` and ``clknet_leaf_6_u_regs__0252_``.
``u_regs.limited_pending`` stands 0.3 um from the pending gate and follows
``u_regs.vcoef_pending[9]`` in chain 5, and ``u_regs.cfg_limited`` stands
7 um from the take gate and follows ``u_regs.cfg_vcoef[62]`` in chain 6.

4 Timing, Power and IR Drop
===========================

Setup and hold of sign-off, before (release 1.0) and after (release 1.1),
are listed below in ps.

=======  ======  ==============  ==============  ==============  ==============
Mode     Corner  Setup before    Setup after     Hold before     Hold after
=======  ======  ==============  ==============  ==============  ==============
func     SS      +29.9           +24.8           +11.7           +11.7
func     TT      +294.7          +294.7          +5.5            +5.5
func     FF      +368.3          +368.4          +0.5            +0.5
shift    SS      +128.2          +123.6          +11.7           +11.7
shift    TT      +384.2          +380.8          +5.5            +5.5
shift    FF      +528.9          +526.1          +0.5            +0.5
=======  ======  ==============  ==============  ==============  ==============

The worst setup path of release 1.1 is stage 23, from
``u_blend.product_low_22[2]`` to ``u_blend.out_luma[9]``. In release 1.0 the
worst was stage 15 (+29.9 ps), from the phase copies. Hold at FF still
binds at the write data of a line-buffer SRAM, unchanged.

The stage table (``runs/stage_table.rst``, from sign-off's extraction) gives
stage 23 as below, with the path's last cells from the layout tool's timer on
the same parasitics (changed layout before the repair, whose one buffer is
not on this path).

=========  ==========  ==========  ================================================
Release    Delay (ps)  Slack (ps)  End of the path at SS (arrival in ps)
=========  ==========  ==========  ================================================
1.0        895.5       +55.3       XNOR2 1107.8, AND2 (reset) 1132.1, D pin
1.1        926.1       +24.8       XNOR2 1116.9, AND2 (reset) 1142.5, AO21 (select)
                                   1162.6, D pin
=========  ==========  ==========  ================================================

The select adds 20.1 ps, and the tap on each operand flop adds its input pin
to the flop's load, which slows the final add by 9.1 ps. The range tests
reach the select at 1021 ps, about 140 ps before the sum, so they do not
bind. The
stage spread of stages 15 to 23 is 106.4 ps (limit 300). The reset tap costs
the reset paths from ``u_core_reset.release_n`` 4.5 to 4.9 ps (stages 9, 12,
13 and 14).

Power on the workload rose from 65.28 to 65.30 mW (leakage 1.341 mW in
both), with the clamp on in release 1.1's workload (``+limited=1``). The
static IR drop stayed at 1.56 %. Clock insertion, skew and the port
registers' spread are those of release 1.0 at both corners (261.7/155.2 ps,
37.0/29.5 ps, 13.1/8.9 ps at SS/FF, clock report).

5 Attempts Before This Run
==========================

The change was tried on the working build before this run, each time on
sign-off's extraction of the changed layout.

==================================================  ====================  ================================================
Attempt                                             Result                Cause and fix
==================================================  ====================  ================================================
Added logic mapped for 860 ps on the old D nets     stage 23 -20.0 ps     The range tests came out as a ripple of full
and 940 ps at the outputs                                                 adders and arrived after the sum. The mapping
                                                                          now gets 650 ps from the registers, which keeps
                                                                          them about 140 ps ahead.
Added logic on the reset bypass output              fill controllers      That output went from 2.0 to 7.8 fF. A buffer
                                                    -37 ps (+9.4 ps)      beside the bypass now carries the reset.
Range tests on the operand flops' QN                stage 23 +13.4 ps     The QN load went from 2.2 to 3.8 fF (+21 ps on
                                                                          the sum). One buffer beside each flop now reads
                                                                          it.
Tap nets named as their buffers                     37 nets unrouted;     The router skipped each net that had the name of
                                                    sign-off parasitics   a cell. Nets are now named apart from cells.
                                                    check failed
==================================================  ====================  ================================================

6 Unchecked
===========

The floorplan check reads the placed DEF of a layout flow and was not run on
release 1.1; sign-off's ``frozen`` check found its outline, pins and
placement unchanged. The hold-buffer table and the clone record describe
release 1.0 only: the change adds one hold buffer and no clone. The internal
checks run with the release 1.0 bench in CI; the patched RTL leaves the
gather and the stripe control unchanged. Timing, power and IR drop through
the SRAM macros rest on typical-only views and are estimates.
