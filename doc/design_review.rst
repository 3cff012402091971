===========================
AVESTA-EDR Design Review
===========================

1 Scope
=======

The block's design description went through two design reviews, the first
before any design work and the second later, from the requirements and the
description alone. The change of release 1.1 and the 1.1 GHz grade of
release 1.2 each had a review of their own, the spare cells of release
1.3 and the metal-only change of release 1.4 were reviewed together, the
timing models of views 1.4.1 had a review of their own, and so had the
compact derivative of release 2.0. Each
finding below comes with a concrete failing case.
The Specification was changed for each finding, and each fix is checked by a
run of the testbench or a flow run. Testbench runs are named by
their plus-arguments (Verification, section 2).

2 First Review
==============

The findings of the first review are listed below.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
R1    Pixel (255, H-1) completes at the last real beat     high      Latency counts from the pixel's slot, which for    every run (``FIGURE
      but leaves in flush line 2, about 600 clocks later.            the bottom rows is a flush-line slot timed by      latency_clocks``), ``+test=edges``
      No schedule at one pixel a clock meets 32 clocks.              the block. L = 24, so right-edge pixels leave
                                                                     at most 26 clocks after beat 255.
R2    With the read at stage 12, a fill window that opens  high      Both window ends are derived from R. The window    ``+test=fill``
      12 clocks after the last beat writes a bank that               opens at the read of pixel 255 and closes at
      pixels 254 and 255 still read.                                 the read of pixel 0 of the next row.
R3    No window brings reference row H+6, so downward      high      One window follows every output row except the     ``+test=vectors``
      vectors on the last row read a stale slot.                     last, flush line 1 included. A stripe takes
                                                                     H + 15 window lines.
R4    A 2.5 ns ``rst_n`` pulse during an APB write lets    high      After a reset the ``clk`` side answers a           ``+test=core_reset``
      the write land after the reset.                                request only once it has seen it low. A request
                                                                     found high is acknowledged with the abort bit
                                                                     and ends with ``apb_pslverr``.
R5    Registers behind a clock gate keep old values        high      Every clock-gate enable includes the reset.        ``+test=core_reset``, gate-level
      after a ``clk`` reset with no write.                                                                              runs from random starts
R6    ``scan_en`` held in every mode fails sign-off and    high      ``scan_en`` is a timed input in the shift mode,    ``signoff run`` in the shift mode
      leaves gated flops untimed in the flow.                        and the flow's constraints leave it free.
R7    A missing or short fill line corrupts one output     medium    Fill beats are counted per window. A short         ``+test=errors``
      row with no error.                                             window sets ``FILL_*_SHORT`` and drops the
                                                                     stripe.
R8    An outline sized from placed area did not fit the    medium    The outline is derived from the synthesized        floorplan check
      two 84 um line-buffer macros in one column.                    cell area. The line-buffer macros stand side by    (``make check-floorplan``)
                                                                     side in the south-west corner.
R9    80 ps of skew lets a port register sit 54 ps from    medium    The tree keeps every port register within 25 ps    clock script at each corner,
      the mean, beyond sign-off's 30 ps window.                      of the port registers' mean arrival.               ``signoff run --only clocks``
====  ===================================================  ========  ================================================  ================================

3 Second Review
===============

The second review found five more failing cases in the design description.
Each held for the description as written, and is settled in the
Specification as listed below.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
S1    The sign of the half vector in each frame was not    high      The vector points from the previous to the        ``+test=moving``, with a
      defined, so an object moving 2 pixels would be                 next frame. The previous frame is sampled at      hand-computed result
      averaged from two different points.                            -v/2 and the next at +v/2.
S2    After a drop or a reset no prefill window was        high      ``fill_*_sof`` marks the first prefill beat.      ``+test=errors``, ``+test=core_reset``
      defined, so the block could lose every later                   After a reset or a drop the controllers discard
      stripe or take line fills as prefill.                          beats without error until ``fill_*_sof``.
S3    A stripe could start with a half-written             medium    Writes go to a pending set, which is taken only   ``+test=registers``
      coefficient set, and settings could change                     at a frame start (``in_frame_start``) after
      between stripes of one frame.                                  software sets ``COMMIT``.
S4    An APB read acknowledged just before a ``clk``       medium    Such a read that completes normally returns its   ``+test=core_reset``
      reset could return 0 without an error.                         own data. Otherwise it ends with
                                                                     ``apb_pslverr = 1``.
S5    An asynchronously asserted reset reaching the        medium    Each reset synchronizer is followed by two        ``+test=apb_reset``, timing of the
      bridge's synchronous resets could let a request                flops without an asynchronous clear, so reset     reset paths in sign-off
      survive with cleared data.                                     assertion is synchronous and timed.
====  ===================================================  ========  ================================================  ================================

4 Review of the Release 1.1 Change
==================================

The limited-range output of release 1.1 (Specification, sections 5.8 and 9)
was reviewed once, from the requirements and the description of the change
alone, for ordinary operation, mode changes and resets, and budgets. Its five
findings are listed below with the fix now in the description.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
E1    A take on every ``in_sof`` would let ``COMMIT``      high      ``LIMITED`` is taken only at the ``in_sof`` beat  ``+test=limited`` (mid-frame
      with ``LIMITED`` written in stripe 5 of a frame                that carries ``in_frame_start``, with the rest    write in stripe 1 of a 3-stripe
      clamp stripes 6 to 14 and leave 0 to 5.                        of the set.                                       frame, every stripe of the next
                                                                                                                       frame clamped)
E2    Stitching the new flops into the chain that passes   medium    Both flops join a ``clk`` chain next to a flop    scan shift simulation of the
      nearest could put a ``clk`` flop into the                      of their own clock gate, never chain 8.           release 1.1 layout, sign-off
      ``pclk`` chain 8.                                                                                                crossings and shift-mode slack
E3    A clamp on the finished sum of stage 23 adds 60 to   medium    Both range tests are taken from the operands of   stage-23 paths in the run 009
      90 ps to a path with +55.3 ps, and a compare                   the final add in parallel with it and act on the  record, ``+test=limited``
      before rounding passes 940.75.                                 rounded value, so the path gains the select.      (values 0 to 1023, sums of
                                                                                                                       940.5 and 940.75)
E4    A new flop placed beside the clamp would hang a      low       Both flops stand beside their clock gates in the  clock report on the release 1.1
      long branch on a gated clock and slow its other                register file, and ``LIMITED`` runs to the clamp  layout, sign-off clocks and
      sinks.                                                         as data.                                          electrical
E5    With the documents in the patch, the checkout        low       The documents are edited in place, with           read of the Interface document
      would describe release 1.0 while the views are of              ``LIMITED`` marked as a release 1.1 field.        against the ``CTRL`` checks of
      release 1.1.                                                                                                     ``+test=limited``
====  ===================================================  ========  ================================================  ================================

5 Review of the Release 1.2 Speed Grade
=======================================

The 1.1 GHz grade (Floorplan, section 14, and Timing Constraints, section 6)
was reviewed once, against the requirements, the rest of the description and
the released project, for ordinary operation, mode changes and budgets. Its
five findings are listed below with the fix now in the description.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
G1    A rebuilt tree whose mean ``clk`` arrival lands      high      The mean arrival at the registers and at the      ``make grade-scripts`` clock
      30 ps later passes the block's own sign-off, but               port registers stays within 10 ps of release      report at SS and FF against
      in the chip ``in_*`` hold (+28.7 ps) fails and                 1.1 at SS and FF, with no useful skew at the      release 1.1's report;
      ``out_*`` gives setup away.                                    port registers, and the M8 and M9 straps stay.    ``make grade-clock-selftest``;
                                                                                                                       sign-off frozen (layers)
G2    Useful skew and logic moved inside stages 15 to 23   high      Each failing stage is closed by its own logic.    stage tables of run 011 (release
      cannot carry a chain about 290 ps short, and stage             Skew and moved logic may only lend across the     1.1 at 909 ps, trial synthesis),
      23 ends on port registers.                                     2/3, 6/7 and 14/15 boundaries. A trial            of placement and of sign-off
                                                                     synthesis at 909 ps gives the stage figures       (runs 013 and 014)
                                                                     first.
G3    Moving a stage boundary could move the SRAM read     medium    The SRAM read stays at stage 12 and the           locked bench runs on the grade's
      to stage 13, and with a 32-clock gap every line                line-buffer read at its release timing.           sources (``+test=fill``, 32-clock
      would then drop its stripe.                                                                                      gaps), latency goal of exactly 24
G4    Synthesis at 909 ps, clones and moved flops all      medium    Synthesized cell area stays within the 53%        floorplan check on the grade
      add area, and the die is fixed at about 4,450 um2              starting utilization and its one-point            layout, utilization from its
      of synthesized cells.                                          tolerance. SLVT swaps come before upsizing.       synthesized netlist
G5    Power and IR drop of the grade would rest on         low       The grade's design description runs the           sign-off power and drop of run
      1.0 GHz activity.                                              workload at ``+period_ns=0.909``.                 014, workload period in its
                                                                                                                       record
====  ===================================================  ========  ================================================  ================================

6 Review of the Spare Cells and the Metal-Only Change
=====================================================

The spare cells of release 1.3 (Floorplan, section 15) and the metal-only
change of release 1.4 (Integration Notes, section 12) were reviewed as one
change, for ordinary operation, later metal changes and the released
layouts. Its four findings are listed below with the fix now in the
description.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
M1    Release 1.2 meets hold by +0.5 ps at FF. A metal     high      Release 1.3's stage repairs every end to at       sign-off hold at SS and FF with
      change reroutes nets beside such ends, and a hold              least 2 ps at SS and FF on sign-off's             the ``hold_slack_ns`` goal on
      buffer that splits a net speeds its other ends                 parasitics, in two rounds, and both releases      releases 1.3 and 1.4;
      (+5.3 to +1.8 ps in run 016), so the change fails              hold that as a goal. Every wire outside the       ``scripts/hold_ends.py``
      hold where no cell may be added.                               change is held while it routes, the number of     (``runs/hold_ends_1.3.rst``);
                                                                     nets routed again is bounded, and the clock       ``nets_rerouted`` goals; clock
                                                                     tree is frozen.                                   report against release 1.1 on
                                                                                                                       both layouts
M2    96 spare flops with tied clock and scan pins fail    medium    The checks pass the unused spares by name from    floorplan, scan and chain checks
      the floorplan and scan checks, and a rule that                 the spare table and still fail on any other       with the spare table; scan shift
      passed every unchained flop would let a real                   plain or unchained flop. A spare flop put to      through all nine chains on
      unchained flop through. The tree check counts the              use is stitched into a ``clk`` chain behind a     releases 1.3 and 1.4; the
      spare flops as added sinks.                                    flop of its own leaf. Sign-off lists the spare    ``except`` entries of the frozen
                                                                     flops as exceptions with a reason.                check
M3    A rebuild of release 1.3 in which one spare          high      ``make release-layouts`` compares releases 1.0    ``make release-layouts`` with
      stands one site away gives a metal change whose                to 1.3, with release 1.3's DEF and GDS            release 1.3, and
      wires miss the pins of the cells on the wafers.                checksums recorded at release, and the change     ``make release-layouts-selftest``
                                                                     starts only from a release 1.3 DEF with that      (``spare_g20_inv`` one site
                                                                     checksum.                                         east)
M4    A group whose cells spread, or a region left         medium    Group centres are chosen for a reach of 18 um     spare check with the worst reach
      between groups, leaves a logic cell with no spare              (14 um in the register file, bridge, stripe       by region on releases 1.3 and
      of some kind near enough for a short metal change.             control and fill controllers), and every unused   1.4; ``make
                                                                     spare kind is checked within 20 um (16 um) of     spare-check-selftest`` (group g20
                                                                     every logic cell on the placed sites.             removed)
====  ===================================================  ========  ================================================  ================================

Each check in the last column ran in run 018, the clean rebuild of releases
1.0 to 1.4, and passed: sign-off of releases 1.3 and 1.4 with their goals
(hold +2.46 ps at FF on both, ``nets_rerouted`` 162 and 54), the hold-end
tables (no end under +2 ps after either change), the clock report, scan
shift and the floorplan check with the spare table on both layouts, the
release comparison of releases 1.0 to 1.3, and the spare check (reach judged
on release 1.3, worst 19.6 um and 15.6 um; reported on release 1.4). The
self-tests ran on run 018's layouts after it and each failed its bad input
(run 018 record, section 2).

7 Review of the Hand-off Timing Models
======================================

The timing models of views 1.4.1 (Integration Notes, section 2) were
reviewed against the released view scripts, the constraints, the integration
notes and the model writer's behaviour, for setup and hold at the top in
both modes. Its five findings are listed below with the fix now in the
description.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
V1    The model writer builds clock-to-output from the     high      The late model and the early model's setup and    ``make check-views``, every arc
      late side only. A session with early libraries on              hold arcs come from the released session. A       of both models in both modes,
      both sides loses the late-early clock spread in                second session with early libraries,              with the session of each arc
      the hold arcs, about 24 ps at SS, while the                    parasitics and transitions on both sides gives    printed
      released session leaves the earliest clock-to-                 the earliest clock-to-output and insertion, and
      output 26.3 ps late at FF.                                     the early model takes those timing groups whole
                                                                     from it, each marked with its session.
V2    The functional constraints count every port          medium    The check stays arc by arc. The model side gets   ``make check-views`` in both
      budget from the mean arrival at internal                       each input's external arrival from the flat       modes, with every session's
      registers, which a wrapper around a model does not             session as a number for each clock, and reads     reading of its constraints
      have, and name internal cells.                                 no constraint that names an internal object.      free of warnings
V3    The wrapper would derate the model a second time,    high      The wrapper gives the model's cell a derate of    ``make check-views-selftest``,
      so a correct early arc of about 250 ps at FF loses             1.0 and the top's own cells the constraints'      wrapper derate 0.95 on the
      another 12.5 ps and optimism goes unseen.                      derates, as the integration notes tell the top.   model
V4    Scan shift has no models, so the top has no hold     medium    Late and early models of the ``shift`` mode at    ``make check-views`` in the
      arc at ``scan_in`` (+32.8 ps at SS in sign-off)                each corner, with ``scan_en``, ``scan_in``,       shift mode;
      and none at ``scan_en`` into 7,805 flops.                      ``scan_out`` and the reset ports timed for        ``make check-views-selftest``,
                                                                     setup and hold.                                   hold arc at ``scan_in[0]``
                                                                                                                       removed
V5    Models and check assume zero input slew, while a     low       Models and check read the transition that the     ``make check-views`` at the
      real slew on ``clk`` delays the tree, which is                 planned driver gives at each input's load,        planned transitions; the flat
      optimistic for hold at inputs and setup at                     ``clk`` and ``pclk`` included, and the notes      arcs at twice them
      outputs.                                                       give the arcs' change at twice that.
====  ===================================================  ========  ================================================  ================================

Each check in the last column ran in run 021 on the layout of release 1.4
and passed: ``make check-views`` in both modes at SS and FF, with every arc
of the eight models on the safe side to 0.5 ps (-0.27 ps at worst) and at
most 4.25 ps pessimistic, the session of every timing group printed, the
planned transitions read on both sides and no warning while either side
read its constraints. ``make check-views-selftest`` failed on each altered
view (run 021 record, section 4).

8 Review of the Compact Derivative
==================================

The description of release 2.0, the release 1.4 function at 909 ps in 80 %
of the die, was reviewed against the requirements, the released floorplan
and its documents. Its six findings are listed below with the fix now in
the description.

====  ===================================================  ========  ================================================  ================================
No.   Failing case                                         Severity  Fix                                               Checked by
====  ===================================================  ========  ================================================  ================================
D1    A frame block is 89.5 um high on the macro grid,     medium    Block height derived on the grid (45.36 um        Run 022: placed layout with the
      not 86 um, so only about 2,800 um2 of rows stay                between the pairs). Edge detector and selector    region densities and the picture
      south of it, while the interpolators, blender                  planned for the west and the gather gap, the      (Floorplan, section 16.4); an
      and register file alone take about 2,200 um2 and               south strip for stages 15 to 23, the output       inclusive region for the edge
      the plan also put the edge detector there.                     registers and the register file; density read     detector was tried and dropped
                                                                     per region at placement.
D2    Spares placed before global placement but tied       medium    Spares inserted with their tie cells and ties,    CI step ``compact-flow``: flow
      only after routing leave about 260 floating D, SI              clock pins included, before global placement,     checks through global placement
      and SE pins, unconstrained endpoints that the CI               the ties routed as ordinary nets; the             with 0 unconstrained endpoints;
      flow must fail on.                                             unconstrained-endpoint check stays strict.        ``make compact-spare-check`` on
                                                                                                                       the final layout
D3    53 % on 12,537 um2 gives a die 24 % over the         medium    53 % stays for releases 1.0 to 1.4. Release 2.0   ``make compact-check-floorplan``
      ceiling, and a ceiling of 20,173 um2 passes a die              has its own starting utilization (67 %, its       at 67.09 % and its failing case
      over 80 %.                                                     derivation) with the ceiling as its reason;       (a bank off the grid); sign-off
                                                                     locked ceiling 20,172.8 um2.                      goal ``die_area_um2``
D4    At the released grid the static drop is about        medium    Strap pitch 8.64 um on M5 to M9, 19 M9 pin        Sign-off ``ir`` on the routed
      2.0 % by area and up to 2.8 % by row density,                  straps a supply; drop run early, on the routed    layout before the ECO and on the
      against 2 %, with only 15 M9 straps a supply.                  layout before the ECO, because sign-off's         final layout of run 022 (1.29 %
                                                                     analysis needs extracted routes.                  both)
D5    ``make handoff`` pointed at release 2.0 would        high      ``make handoff``, ``make check-views`` and the    Views of release 1.4 rebuilt
      replace the present chip's views, and names by                 self-test stay on release 1.4; release 2.0 has    byte for byte but for the SPEF
      corner, mode and bound collide between releases.               its own targets and folder, with the release in   date; ``make
                                                                     every file and library name.                      compact-check-views`` and its
                                                                                                                       self-test (run 022, section 8)
D6    Nothing bounds the mean clock arrival, which the     medium    Mean ``clk`` arrival at the registers and at      ``make compact-clock-report``
      neighbours are matched to; a tree 30 ps early                  the port registers within 10 ps of release 1.1    against release 1.1 at SS and FF
      costs 1.3 ps of hold at ``in_*`` in the chip.                  at SS and FF, with delay at the root if short.    (Floorplan, section 16.8)
====  ===================================================  ========  ================================================  ================================

D6 came out the other way on this outline: with the clock gates as
synthesized, the tree was 11 to 23 ps late rather than early, so the gates
are sized up before the tree is built, and the root delay is available for
a tree that comes out early (run 022, section 4).
