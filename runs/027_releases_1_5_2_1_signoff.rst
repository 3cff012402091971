==============================================================
Run 027: Sign-off of Releases 1.5 and 2.1 and Their Views
==============================================================

1 Run
=====

With the case ``drop_line_start`` in the bench (commit 87eef46), ``make
signoff-drop RECORD_RUN=027`` and then ``make signoff-compact-drop
RECORD_RUN=027`` ran in the working build on 8 threads. Neither layout
changed: the ECO stage of release 1.5 and the rounds of release 2.1 found
their own results (``eco.done``), and the spare stage of release 1.5
repeated its two repair rounds (103 nets, then nothing) to the final DEF of
run 026, ``9b5d504d964d07ad``. ``make drop-check-views`` and ``make
compact-drop-check-views`` then built and checked the views of both
releases from these sign-off runs.

2 Verdicts
==========

Both configurations passed with the final bench:

.. code-block:: text

   SIGNOFF PASS avesta_edr_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avesta_edr_compact_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Line and branch coverage are 100 % on both, and the mutant check caught
every mutant of its draw on both (100 % of all, 100 % of the control draw),
where run 026 left the control mutant ``edr_stripe_control.sv:162`` alive.
The timing, drop, power and layout figures are those of run 026, which
``runs/signoff.csv`` holds from this run. Every project script passed on
both layouts (``drop-scripts`` and ``compact-drop-scripts``), and the
generated records of both releases (stage tables, clone records, hold-buffer
tables) name this run.

3 Views
=======

The results of the view checks are listed below.

=======================================  ==================================  ==================================
Figure                                   Release 1.5                         Release 2.1
=======================================  ==================================  ==================================
Stem, library names                      ``avesta_edr_1_5_*``                ``avesta_edr_2_1_*``
Views check                              passed, 356 items, 0 ``FAIL``       passed, 356 items, 0 ``FAIL``
Offsets, model against the flat layout   -0.31 ps (FF late clock to output,  -0.33 ps (FF late latest insertion,
                                         ``out_luma[9]``) to +4.85 ps (SS    ``clk``) to +4.41 ps (SS shift late
                                         shift late setup, ``rst_n``)        setup, ``rst_n``)
Time, build and check                    19.4 minutes                        17.2 minutes
=======================================  ==================================  ==================================

4 Not Run
=========

The release sign-off (``--release``) of releases 1.5 and 2.1, the
self-test of the view check on these views, and a whole ``make signoff`` of
all eight configurations did not run in this run.
