==============================================================
Run 018: Clean Rebuild of Releases 1.0 to 1.4
==============================================================

1 Run
=====

Commit 965d412 was cloned into an empty folder beside the project's usual
place, where the locked limits can be compared, with ``build/`` an empty
folder, and ``make signoff RECORD_RUN=018`` ran there. It rebuilt release 1.0
from the RTL to the GDS and signed it off, made release 1.1 on it, built
release 1.2 from synthesis at 909 ps, added the spare cells of release 1.3 to
release 1.2's routed layout, compared the final layouts of releases 1.0 to
1.3 with their released checksums, made the metal-only change of release 1.4
on release 1.3 once its checksum was found, and signed off and ran the
project's checks on each layout. The whole target took 155.3 minutes
(9,316 s), with the layout steps and sign-off's extractions on 8 threads.
CI ran beside it for its first 16.6 minutes (section 5).

2 Verdicts
==========

All five configurations passed:

.. code-block:: text

   SIGNOFF PASS avesta_edr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Releases 1.0 to 1.3 were rebuilt byte for byte, release 1.3's GDS with the
stream writer's dates zeroed (``scripts/gds_digest.py``):

.. code-block:: text

   release 1.0: build/layout/final.def sha256 bff9eab2b186237a, as released
   release 1.1: build/eco/layout/final.def sha256 828c6e1d30deb796, as released
   release 1.2: build/grade/layout/final.def sha256 2c2ce854b12f549d, as released
   release 1.3: build/spare/layout/final.def sha256 c38860ed8f647214, as released
   release 1.3: build/spare/layout/final.gds sha256 32c2715a53d268f6, as released
   release 1.3: build/spare/layout/final.def sha256 c38860ed8f647214, as released

The last line is ``make metal-start``, which let the change of release 1.4
begin. Every project script passed on each layout (``signoff-scripts``,
``eco-scripts``, ``grade-scripts``, ``spare-scripts`` and
``metal-scripts``). The recorded figures in ``runs/signoff.csv`` came out
unchanged for all five configurations, and the generated tables
(stage tables, clone records, hold-buffer tables and hold-end tables)
differ from those of runs 014, 016 and 017 only in the run and commit that
their first lines name.

3 Releases 1.3 and 1.4
======================

The sign-off figures of releases 1.3 and 1.4 in this run are listed below.
They equal those of runs 016 and 017.

===========================================  ====================  ====================
Figure                                       Release 1.3           Release 1.4
===========================================  ====================  ====================
Cells added, removed, resized, moved         705, 0, 0, 0          0, 0, 0, 0
Frozen items (sign-off)                      placement, tree,      base layers, tree,
                                             pins, order,          pins, order,
                                             outline, M8/V8/M9:    outline, M8/V8/M9:
                                             0 changes             0 changes
Nets routed again (goal)                     162 (162)             54 (54)
Placed cells                                 31,626                31,626
Setup, func SS / TT / FF (ps)                +29.95 / +238.1 /     +29.94 / +238.0 /
                                             +278.1                +278.3
Setup, shift SS (ps)                         +174.4                +161.8
Hold, SS / TT / FF, both modes (ps)          +13.6 / +7.9 / +2.5   +13.2 / +7.7 / +2.5
Hold ends under +2 ps at FF, func and shift  0 and 0 (1.2: 10      0 and 0
                                             and 10)
Clock skew, port skew (sign-off, ps)         26.9, 17.9            26.9, 17.9
Clock slew (sign-off, ps)                    29.8                  30.2
Mean clk arrival, registers, SS / FF (ps)    238.9 / 135.3         238.9 / 135.3
Port registers' mean, SS / FF (ps)           240.9 / 140.6         240.9 / 140.6
pclk registers' mean at SS (ps)              101.9                 101.9
Power on the workload at 909 ps              72.42 mW              72.43 mW
Leakage                                      1.351 mW              1.351 mW
Static IR drop                               1.596 %               1.596 %
Wire length                                  226,497 um            227,260 um
Router violations, DRC, LVS                  0, pass, pass         0, pass, pass
Synthesized cells (sign-off's netlist)       27,261                27,350
SLVT share of placed cells                   11.4 %                11.4 %
Stage spread 15 to 23 (limit 272.7 ps)       93.6 ps               93.6 ps
===========================================  ====================  ====================

The mean arrivals are the project's clock report against release 1.1
(shifts of 0.6 and 0.3 ps for the registers, 3.0 and 1.6 ps for the port
registers, 1.4 ps for the ``pclk`` registers, limit 10 ps). Release 1.4's
synthesized cells are those of its patched sources, which sign-off proves
the layout against; the layout itself has release 1.3's cells.

The spare check passed on release 1.3 with every reach within its limit,
worst 19.6 um in the general regions (``top`` and ``u_interp_next``,
``u_interp_prev``) and 15.6 um in the close regions (``u_bridge``). On
release 1.4 it passed the table, the ties and the open outputs with the 19
used spares named, and reported 35 reach figures over the limits without
judging them: NAND2 up to 50.1 um (``u_line_buffer``), NOR2 up to 43.5 um,
the inverter up to 27.4 um, and AND2, OR2 and OAI21 up to 25.1 um in the
close regions (``u_regs``). Scan shift passed on all nine chains of both
layouts, with the 96 spare flops named and none used. The four-state reset
passed on the patched RTL and release 1.4's netlist. The twelve bench runs
of release 1.4 passed at 909 ps with both internal checks bound.

After the run, the self-tests of the new checks ran on its layouts and each
failed its bad input, as it must:

.. code-block:: text

   spare-check failed on the layout with group g20 removed, as it must
   FAIL  release 1.3: build/spare/selftest/spare_moved.def sha256 cff36fa3353150e2..., released c38860ed8f647214...
   release-layouts failed on the moved spare, as it must
   FAIL  20 ends under 2.0 ps after the change
   hold_ends failed on release 1.2 against itself, as it must
   both checks failed on the flops of group g20 left out of the table, as they must

These are ``make spare-check-selftest``, ``release-layouts-selftest``
(``spare_g20_inv`` one site east), ``hold-ends-selftest`` and
``spare-names-selftest`` (the floorplan and scan checks with group g20's
flops left out of the table).

4 Not Checked
=============

The hold-buffer table by class was not made again for release 1.3 or 1.4,
whose tree stage is release 1.2's; the hold-end tables stand in. The
release sign-offs of releases 1.3 and 1.4 are runs 019 and 020.

5 CI
====

``.ci/run`` ran on a clean clone of commit 965d412 with an empty home folder,
beside this run: 23 passed, 0 failed, in 16.6 minutes (993 s). The lane of
releases 1.3 and 1.4 applied both patches, ran the twelve bench runs of
release 1.4 at 909 ps with the internal checks, and saw the spare check fail
on its case with one group removed.

Run alone afterwards, on a clean clone of commit 3769afb, CI gave 23 passed
and 0 failed in 21.2 minutes (1,270 s), every step slower than beside run
018; its first lane, with the bench at four orientations (401 s) last, was
the whole time. Commit 42a783b moved that bench into the third lane, which
held 15 s of steps, and a clean clone of it gave 23 passed and 0 failed in
15.9 minutes (954 s), the second lane then the longest.
