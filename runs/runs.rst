====================
AVESTA-EDR Run Table
====================

1 Runs
======

Every run that decided something is listed below, failed ones included. Setup
figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, hold
at FF, from the flow's constraints. Until the clock tree exists, clocks are
ideal and wires are estimated from placement. Each run has a record of its own
in this folder.

=====  ===========  =====================  ==========  ========  ========  ========  ========  =====  ==================
Run    Commit       Stage reached          WNS (ps)    TNS (ps)  Hold      Overflow  DRC       Cells  Area (um2)
=====  ===========  =====================  ==========  ========  ========  ========  ========  =====  ==================
001    a5ff6d4      synthesis              -16.6 est.  -67.8     --        --        --        26694  12392 (with macros)
002    eb8bf61      detailed placement     +49.9       0         -11.5 FF  0.099 gp  --        27281  23,703 core
=====  ===========  =====================  ==========  ========  ========  ========  ========  =====  ==================

The cell counts exclude tap cells and macros. Run 001's slack is the synthesis
tool's own estimate before layout (see its record). Run 002's hold figure is
before any hold repair, which comes with the clock tree, and its overflow is
that of global placement.
