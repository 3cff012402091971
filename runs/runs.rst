====================
AVESTA-EDR Run Table
====================

1 Runs
======

Every run that decided something is listed below, failed ones included. Setup
figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, hold
at FF, from the flow's constraints. Until the clock tree exists, clocks are
ideal and wires are estimated from placement. Each run has a record in this
folder.

===  =======  ==========================  ==========  ========  ========  ========  ===  =====  ===================
Run  Commit   Stage reached               WNS (ps)    TNS (ps)  Hold      Overflow  DRC  Cells  Area (um2)
===  =======  ==========================  ==========  ========  ========  ========  ===  =====  ===================
001  a5ff6d4  synthesis                   -16.6 est.  -67.8     --        --        --   26694  12392 (with macros)
002  eb8bf61  detailed placement          +49.9       0         -11.5 FF  0.099 gp  --   27281  23,703 core
003  3a10087  routed, whole sign-off      +29.0       0         -1.5 FF   0         0    34543  23,845 core
004  2cc71f0  ECO, whole sign-off         +29.0       0         +6.0 FF   0         0    35698  23,845 core
005  f149b29  clean checkout, PASS        +29.0       0         +7.1 FF   0         0    35975  23,845 core
006  6a6d1f7  closure, sign-off, PASS     +29.9       0         +0.5 FF   0         0    30861  23,845 core
007  c0dd7a6  clean rebuild, PASS         +29.9       0         +0.5 FF   0         0    30861  23,845 core
008  c0dd7a6  release sign-off, PASS      +29.9       0         +0.5 FF   0         0    30861  23,845 core
009  42e0720  release 1.1 ECO, PASS       +24.8       0         +0.5 FF   0         0    30999  23,845 core
010  42e0720  1.1 release, PASS           +24.8       0         +0.5 FF   0         0    30999  23,845 core
011  f8de830  1.1 at 909 ps, synthesis    -66.2       --        --        --        --   27271  12531 (with macros)
012  299560b  1.2 routed, sign-off        pass        0         -82.3 SS  0         0    --     23,845 core
013  e6b4139  1.2 routed, sign-off        +30.0       0         +0.5 FF   0         0    30921  23,845 core
014  e8ed16d  clean rebuild, PASS         +30.0       0         +0.5 FF   0         0    30921  23,845 core
015  e8ed16d  1.2 release, PASS           +30.0       0         +0.5 FF   0         0    30921  23,845 core
016  f036bb3  1.3 spares, sign-off        +29.9       0         +2.5 FF   0         0    31626  23,845 core
017  1f4c874  1.4 metal change, sign-off  +29.9       0         +2.5 FF   0         0    31626  23,845 core
018  965d412  clean rebuild, PASS         +29.9       0         +2.5 FF   0         0    31626  23,845 core
019  965d412  1.3 release, PASS           +29.9       0         +2.5 FF   0         0    31626  23,845 core
020  965d412  1.4 release, PASS           +29.9       0         +2.5 FF   0         0    31626  23,845 core
021  96f1d5c  1.4 views 1.4.1, checked    +29.9       0         +2.5 FF   0         0    31626  23,845 core
022  b46bee6  2.0 compact, release PASS   +65.3       0         +3.2 FF   0         0    31795  18,945 core
023  b46bee6  clean rebuild, PASS         +65.3       0         +3.2 FF   0         0    31795  18,945 core
024  ba2e037  2.0 rebuilt, PASS           +65.3       0         +3.2 FF   0         0    31795  18,945 core
025  c4c0aa5  1.5 metal change, failed    -87.7       -511.7    +2.5 FF   --        0    31626  23,845 core
026  837503c  1.5 new layout, PASS        +31.3       0         +2.6 FF   0         0    31925  23,845 core
026  837503c  2.1 new layout, PASS        +25.9       0         +3.2 FF   0         0    32007  18,945 core
027  87eef46  1.5 final bench, PASS       +31.3       0         +2.6 FF   0         0    31925  23,845 core
027  87eef46  2.1 final bench, PASS       +25.9       0         +3.2 FF   0         0    32007  18,945 core
028  de44ec5  1.5 rebuilt, release PASS   +31.3       0         +2.6 FF   0         0    31925  23,845 core
028  de44ec5  2.1 rebuilt, release PASS   +25.9       0         +3.2 FF   0         0    32007  18,945 core
===  =======  ==========================  ==========  ========  ========  ========  ===  =====  ===================

The cell counts exclude tap cells, fill and macros. Run 001's slack is the
synthesis tool's estimate before layout (see its record). Run 002's hold
figure is before any hold repair, which comes with the clock tree, and its
overflow is that of global placement. Runs 003 and 004 give sign-off's
figures on its extraction, setup at SS and hold at FF in both modes, with the
router's violation count as DRC, as does run 006 (closure, section 2 of its
record). Run 009 rebuilt release 1.0 (the row of runs 006 to 008, DEF
unchanged) and then made and signed off release 1.1, whose figures the row
gives; run 010 is the release sign-off of that layout. From run 011 on the
``clk`` period is 909 ps (release 1.2). Run 011's WNS is release 1.1's
layout timed at 909 ps, and its cells and area are the trial synthesis.
Run 012's hold figure is the shift-mode miss at SS that failed it, and its
setup passed in both modes, with no figure kept because the run was stopped. Run 014
rebuilt releases 1.0 and 1.1 (rows 006 and 009, DEFs unchanged) and then
built and signed off release 1.2, whose figures the row gives, and run 015
is the release sign-off of that layout. Run 016 added the spare cells of
release 1.3 to release 1.2's routed layout, and run 017 made the metal-only
change of release 1.4 on it; their rows give the release's own sign-off
figures. Run 018 rebuilt all five releases from a clean clone (releases 1.0
to 1.3 byte for byte) and its row gives release 1.4's figures, which equal
run 017's; runs 019 and 020 are the release sign-offs of releases 1.3 and
1.4 on its layouts. Run 021 built and checked views 1.4.1 of release 1.4 on
run 018's layout, which it did not change, and its row repeats that
layout's figures. Run 022 made release 2.0, the compact derivative, in a
new outline of 18,945 um2 of core, and its row gives its own sign-off
figures. Run 023 rebuilt all six releases from a clean clone (releases 1.0
to 1.4 and 2.0 byte for byte), and its row gives release 2.0's figures,
which equal run 022's. Run 024 counted the supply straps by supply and rebuilt
release 2.0 after a comment change in its grid script, in the working build
and from its synthesis in a clean clone, to the same DEF, GDS and figures.
Run 025 made the change of release 1.5 in the metal layers of release 1.4
and judged it with part of sign-off: its netlist matched the patched RTL,
but setup missed, so its row gives sign-off's figures of that layout and no
routing check ran (its cells are release 1.4's, six of whose spares it
used). Run 026 laid releases 1.5 and 2.1 out anew and signed both
off, one row each, and run 027 signed both off again with the final bench
and checked their views. Run 028 rebuilt all eight releases in one ``make
signoff`` on a machine with an empty build folder, to their recorded
checksums, and signed releases 1.5 and 2.1 off with ``--release``, one row
each. The per-stage tables (``stage_table_1.4.rst``,
``_1.3`` and ``_1.2`` for releases 1.4, 1.3 and 1.2, ``stage_table.rst`` for
release 1.1, ``stage_table_1.0.rst`` for release 1.0, ``_2.0`` for release
2.0, ``_1.5`` and ``_2.1`` for releases 1.5 and 2.1), the clone records
and hold-buffer tables (``_1.2`` for release 1.2, ``_2.0``, ``_1.5`` and
``_2.1`` for releases 2.0, 1.5 and 2.1, the others for release 1.0),
the hold-end tables of releases 1.3 and 1.4 and the recorded figures are
generated by their scripts from the run named in their first lines.
