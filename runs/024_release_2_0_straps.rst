=================================================================
Run 024: Supply Straps by Supply, and Release 2.0 Rebuilt
=================================================================

1 Strap Count
=============

The comment of ``flow/compact/pdn.tcl`` gave 18 M9 pin straps a supply
for release 2.0, where the documents gave 19. The ``VDD`` and ``VSS`` pin
shapes were counted by layer in the final DEFs of releases 1.4 (run 018)
and 2.0 (run 022), in release 2.0's routed DEF before the ECO, and in the
LEFs of views 1.4.1 (run 021) and of the release 2.0 views (run 022).
``scripts/pin_table.py --supplies``, which now reads a view LEF as well as a
DEF, gives the tables of Integration Notes, sections 3 and 13.2. The counts
are listed below.

=====================================  =========  =========  =========  =========
Source                                 VDD M9     VSS M9     VDD M8     VSS M8
=====================================  =========  =========  =========  =========
Release 1.4, final DEF (run 018)       17         17         12         12
Views 1.4.1, LEF (run 021)             17         17         12         12
Release 2.0, routed DEF (run 022)      19         19         13         13
Release 2.0, final DEF (run 022)       19         19         13         13
Release 2.0 views, LEF (run 022)       19         19         13         13
=====================================  =========  =========  =========  =========

Each ``VSS`` strap lies 3.2 um (one width and one spacing) west of or below
its ``VDD`` strap. In release 2.0 the first ``VSS`` M9 strap is at 6.48 um
and the last ``VDD`` M9 strap at 165.20 um, whose east edge (166.00 um)
still lies inside the core (166.104 um), so both supplies have 19. The
comment was the wrong one and now gives 19 M9 and 13 M8 straps (commit
ba2e037).

2 Rebuild
=========

The comment changes the content of a grid-stage script, so the layout was
built again twice from commit ba2e037, with the layout steps and
sign-off's extractions on 8 threads. Both ran at once, so their times are
no measure of the target alone.

* In the working build of runs 018 and 022, ``make signoff-compact
  compact-release-layout RECORD_RUN=024`` (35.8 minutes) re-ran the grid
  stage, whose key had changed, and the stage wrote the same database, so
  no later key changed and no later stage ran. The two ECO rounds found
  nothing to repair (worst hold +3.1 ps) and left the layout as it was.
* In a clean clone with the release 2.0 folders emptied, ``make
  signoff-compact compact-release-layout`` without ``RECORD_RUN`` (38.1
  minutes) built release 2.0 anew from the synthesis of the release 1.4
  sources, and every stage key was written again. The ECO rounds repeated
  run 022's: round 1 from a worst hold of -8.6 ps with 69 slew faults and
  286 nets routed again, round 2 from -0.2 ps with 8 nets.

Both gave the recorded checksums and sign-off passed. The clean build
also compared every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS avesta_edr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 2.0: build/compact/layout/final.def sha256 509e84a7a7e33f8e, as released
   release 2.0: build/compact/layout/final.gds sha256 4371abd455cf72d3, as released

The working build recorded the same figures (``runs/signoff.csv``
unchanged) with ``SIGNOFF PASS avesta_edr_compact: 29 passed``, and the
project's scripts passed in both. The generated records of release 2.0
have the bodies of run 023's and name run 024.

3 Notes
=======

Before the runs, a dry run (``make -n``) of ``signoff-compact`` started a
real sign-off of release 2.0 in the working build, because a recipe line
that calls make runs under ``-n`` as well. It ended when its output pipe
closed, having emptied that configuration's sign-off folder, which the
working-build run above wrote again in full. No file of the repository
changed. The views of release 2.0 were not built again, since the layout
they read did not change.
