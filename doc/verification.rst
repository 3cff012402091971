==========================
AVESTA-EDR Verification
==========================

1 Testbench
===========

The testbench checks the whole block against a bit-exact reference model
written from the Specification and the Interface documents. It drives every
port of ``avesta_edr``, which it instantiates once as ``dut`` with its default
parameters, and it compares the output stream in every ``clk`` cycle. The
model is a SystemVerilog class that steps once per ``clk`` edge with the
values that the block samples at that edge, so the bench and the model share
one time base.

The files are listed below.

=============================  ===============================================================
File                           Content
=============================  ===============================================================
``tb/avesta_edr_tb.sv``        top level, the block and the bench module
``tb/edr_bench.sv``            clocks, resets, stimulus plans, APB master, checks and runs
``tb/edr_model.sv``            reference model (package ``edr_model``)
``tb/edr_stimulus.sv``         pictures, reference frames and the random source
``tb/edr_internal_checks.sv``  checks bound into the RTL (section 1.3)
``tb/edr_model_check.sv``      hand-computed checks of the model alone
``tests/orient4/``             second top level with ``NUM_ORIENT`` = 4, and its script
=============================  ===============================================================

The bench reads no input file. Every picture, vector field, reference frame
and register sequence is generated in ``tb/edr_stimulus.sv`` from the seed of
the run, so the project has no ``tests/cases/`` or ``tests/fixtures/``
folder. The hand-computed values of the directed runs are typed into the
bench: the eleven pixels of ``+test=moving`` in ``tb/edr_bench.sv``, and the
checks of the model alone in ``tb/edr_model_check.sv``. No file is taken from
elsewhere.

1.1 Clocks and Stimulus
-----------------------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns). ``pclk`` runs at
10 ns with its rising edges 0.37 ns off the ``clk`` grid, so the two clocks
never share an edge. Inputs change at the falling edge of their clock and
outputs are read there, so each value read belongs to a known rising edge.
``rst_n`` changes a quarter period after a rising edge of ``clk``.
``scan_en`` and ``scan_in`` are held at 0. ``test_mode`` is 0 except around
one reset of ``+test=core_reset``, where it changes at a falling edge of
``clk``.

Each run plans the input stream and both fill ports beat by beat, by ``clk``
edge, from line starts that it chooses. The prefill window and the line
windows are derived from those line starts (Specification, section 7.2), and
the 32 beats of a window are placed at its start, at its end, at both ends or
scattered. APB transfers run in a thread of the run while the planned beats
play. Between planned beats the data and flag inputs carry random values with
the valid signal low, except in the workload, where the flags are low and the
data hold.

Random values come from a generator in the bench, seeded from ``+seed``
(default 1) and the run name. A simulator that reseeds ``$urandom`` or
randomizes variables therefore does not change the stimulus.

1.2 Checks
----------

From the time the initial reset has acted, the bench compares ``out_valid``,
``out_sof``, ``out_sol`` and ``out_frame_start`` with the model in every
cycle. Between pixels ``out_luma`` must hold the value of the last pixel, or
0 after a reset of the ``clk`` domain. The luma of a pixel is compared with
the model once its line can no longer be dropped. Pixels of a dropped line
keep their flag and timing checks, but their luma is not compared, because the
Specification leaves it open (section 3). Every output pixel is matched in
order to the model's pixel, and its latency from its slot must be exactly 24
clocks.

``STATUS`` is read after every error case and at the end of every run, and it
must equal both the model and the bits that the case intends. Register reads
are compared with the model's pending copy. A setting written over APB is
applied to the model when its transfer completes, and the runs start no
stripe that could take it before then.

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, after the
error count and the model's last events. A watchdog ends a run after 500 us of
simulated time with ``BENCH FAIL``.

1.3 Internal Checks
-------------------

Two checks watch flags inside the block that never reach the ports. They are
bound into the RTL modules by ``tb/edr_internal_checks.sv`` and stop a run
with an assertion error. The bench itself is the same with or without them.

The checks are listed below.

===============  ========================  ==================================================
Check            Bound into                Rule
===============  ========================  ==================================================
read flags       ``edr_gather``            The reads of a row fall on 256 consecutive edges
                                           from its first read (``row_first_read``).
                                           ``row_last_read`` or ``stripe_last_read`` marks
                                           the read of pixel 255, once per row, and no
                                           other read.
row selects      ``edr_stripe_control``    ``slot_first_row`` and ``slot_second_row`` are
                                           high only while the slot record holds row 0 and
                                           row 1, and every slot of those rows has its
                                           select.
===============  ========================  ==================================================

The row selects are checked in every clock, not only at slots, because the
window register of the line buffer also loads while reset is high.

Sign-off refuses a bench that reaches inside the design, so the file is left
out of the bench's file list in ``design.json``, and the sign-off runs do not
contain these checks. A netlist has neither module, so a bind there finds
nothing. The make rule ``internal-checks`` runs the ten runs on the RTL in the
simulator with both checks bound, and a run passes only if it loads both,
exits without error and ends with ``BENCH PASS``. The rule
``internal-checks-selftest`` makes the two changes of section 6 that the
checks are meant to catch, each in a copy of the RTL, and requires the
matching check to fail in ``+test=apb_reset``.

2 Runs
======

Runs are named by their plus-arguments. Each run prints
``FIGURE latency_clocks``, and the times are those of the RTL in Verilator.
The ten runs are listed below.

=========================  ======================================================================  =======  =====
Run                        Content                                                                 Clocks   Time
=========================  ======================================================================  =======  =====
``+test=workload``         Four stripes of 16 lines at 256 pixels per 288 clocks, with input gaps   22,200  0.3 s
                           of exactly 32 clocks and both fill ports busy in every window. Each
                           prefill starts on the first idle clock. Two frames, textured luma with
                           edges and thin lines, varied vectors with outliers. It is the power
                           workload.
``+test=edges``            Six stripes of 4, 4, 4, 5, 4 and 7 lines (``FRAME_LINES`` written as     13,700  0.1 s
                           4, 4, 3, 5, 0 and 7), back to back except one gap of 37 clocks, line
                           periods up to 400 clocks, settings changed with ``COMMIT`` during the
                           previous stripe. Right-edge and bottom-row latency.
``+test=vectors``          Two stripes of 16 lines. Uniform 4x4 blocks of every vector class        12,800  0.1 s
                           (-1024, 1023, -1023, 1022, odd, even, zero), then random vectors.
                           Outward vectors in the first and last four columns, blocks of vertical
                           -1024 and 1023, and downward vectors up to 1023 on the last three
                           rows. Fails unless window columns 0 and 383, rows 0 and 15 and
                           reference row H+6 were all read.
``+test=moving``           Flat input with isolated dots (broken edges, weight 64). A bar moves 2   10,100  0.1 s
                           pixels right (vector x = +8) in the first stripe and 2 rows down
                           (vector y = +8) in the second. One pixel on a 135 degree ramp lies 4
                           short of a broken edge. Eleven pixels are checked against hand-
                           computed values as well as the model.
``+test=fill``             Prefills that end on the last clock of the prefill window or start on    34,200  0.4 s
                           the first idle clock, 32-clock windows fully used, longer windows with
                           beats on their first and last clocks, and a prefill that starts in a
                           line 1 of 560 clocks. Then single beats one clock before and after a
                           line window and the prefill window, each expecting ``FILL_*_BEAT``
                           and followed by a correct stripe.
``+test=errors``           Sixteen faults (table below), each followed by junk fill beats without   75,300  0.8 s
                           ``fill_*_sof``, a prefill and a correct stripe.
``+test=core_reset``       ``rst_n`` for 40 clocks in mid-stripe with a read in flight. Beats       32,100  0.3 s
                           with ``in_sof`` at edges k+2 and k+3, a prefill at k+3 and junk fill
                           beats, an APB read in the first ``pclk`` cycle, and every register
                           read back at its reset value. The next stripe runs on the reset set
                           and ends with a short line. Pulses of 1 and 3 clocks against APB
                           writes and reads at 28 offsets, and 22-clock pulses that must abort.
                           Before each pulsed read the held read data is set to ``ID``, which a
                           read that ends without the error may not return. Traffic cut by a
                           reset then arrives and must raise no error. Last, a 6-clock ``rst_n``
                           pulse with ``test_mode`` high in mid-stripe, and a stripe and
                           prefill from edge k.
``+test=apb_reset``        ``presetn`` in the access phase of a write and of a read during two      10,100  0.1 s
                           stripes. An APB read and an APB write each start in the first cycle
                           after ``presetn`` rises. The kept settings are then committed and
                           taken by a third stripe.
``+test=registers``        Reset values, two write and read-back passes over every register, byte   19,500  0.2 s
                           offsets, unmapped addresses, ``STATUS`` write-one-to-clear. A second
                           set is written in mid-stripe, is not taken at a frame start without
                           ``COMMIT`` or at a stripe without ``in_frame_start``, and is taken at
                           the next frame start. ``ENABLE`` = 0 passes the centre pixel.
``+test=no_prefill``       A stripe with no prefill on the next-frame port after a complete          9,500  0.1 s
                           stripe (``WAIT``), then one with none on the previous-frame port after
                           the drop (``QUIET``), each expecting ``FILL_*_SHORT`` at its first
                           read, and a correct stripe.
=========================  ======================================================================  =======  =====

The faults of ``+test=errors`` are listed below with the bits they must set.
Stripes have 4 lines.

====  ==========================================================  ===================
No.   Fault                                                       ``STATUS``
====  ==========================================================  ===================
0     ``in_valid`` low at position 100 of line 2, then a          ``LINE_SHORT``
      ``fill_*_sof`` beat in the dropped line
1     ``in_sol`` at position 200 of line 3                        ``LINE_SHORT``
2     257 beats in line 1                                         ``LINE_LONG``
3     line 3 starts 287 clocks after line 2                       ``GAP_SHORT``
4     ``in_sof`` 300 clocks after the start of line 2             ``SOF_EARLY``
5     next stripe 600 clocks after the last line                  ``SOF_EARLY``
6     beat without ``in_sof`` while idle                          ``STRAY_BEAT``
7     a fifth line                                                ``STRAY_BEAT``
8     fill beat at position 100 of line 3                         ``FILL_PREV_BEAT``
9     33 beats in a 74-clock line window                          ``FILL_NEXT_BEAT``
10    ``fill_prev_sol`` on beat 5 of a line window                ``FILL_PREV_BEAT``
11    prefill beat 32 without ``fill_next_sol``                   ``FILL_NEXT_BEAT``
12    prefill of 500 beats, and a previous-frame beat at the      ``FILL_NEXT_SHORT``,
      first read                                                  and ``FILL_PREV_BEAT``
                                                                  from release 1.5
13    line window with 31 beats                                   ``FILL_PREV_SHORT``
14    line window with no beat                                    ``FILL_NEXT_SHORT``
15    ``in_valid`` low at position 50 of line 1, then 8 prefill     ``LINE_SHORT``
      beats from ``fill_*_sof`` in the dropped line and a beat
      with ``fill_*_sol`` once idle
====  ==========================================================  ===================

The figures are listed below.

=============================  ============  =================================================
Figure                         Run           Meaning
=============================  ============  =================================================
``latency_clocks``             every run     worst latency from a pixel's slot to its output,
                                             which must be 24
``line_clocks``                workload      longest interval between consecutive output line
                                             starts of a stripe, which must be 288
``steady_start_ns``            workload      first ``in_sof`` of the workload
``steady_end_ns``              workload      end of the last stripe
=============================  ============  =================================================

3 Reference Model
=================

3.1 Stripe Timing
-----------------

An accepted ``in_sof`` starts a stripe and takes the pending set when
``in_frame_start`` and ``COMMIT`` are high. The model follows the line
starts, the flush lines 288 and 576 clocks after the last line, the checks
of section 3 and the drop, which lets the line in progress run to position
257 and makes the block idle 288 clocks after that line's start. At each slot
the model forms the window from its last eight rows, scores the orientations,
takes the medians and the half vectors and computes both fetch positions. It
reads its copy of the reference windows at slot + 12, and the pixel leaves at
slot + 24.

3.2 Reference Fill
------------------

The reference windows are kept as two frames of 16 slots of 64 words,
written as the fill ports deliver them. Each port follows the four controller
states of section 7.3. A beat sampled at edge t is inside a window only when
no read falls on edge t + 1. The prefill window closes at e2 + 14 and a line
window at e' + 14, and the beat count is checked at that edge.

3.3 Registers
-------------

The model holds the pending and the active copy, ``COMMIT`` and ``STATUS``.
A reset of the ``clk`` domain sets both copies to their reset values, clears
``COMMIT``, ``STATUS`` and the fill state, and leaves the block idle and
resynchronizing. The two pixels due at the edges after the first reset edge
still leave, the output is low from then on, and beats are ignored up to edge
k + 2.

4 Readings of the Specification
===============================

Where the Specification leaves a point open, the model takes the readings
below.

====  ============================================================================
No.   Reading
====  ============================================================================
1     In ``WAIT``, a beat without ``fill_*_sof`` sets ``FILL_*_BEAT``, as the
      Specification now states (section 7.3).
2     A prefill window that closes while a controller is in ``QUIET`` or ``WAIT``
      sets ``FILL_*_SHORT``. ``+test=no_prefill`` exercises both states.
3     The luma of every pixel of a dropped line is open, also for pixels that
      left before the error.
4     Errors while the block is idle drop nothing, but every error, a stray beat
      included, sets both controllers to ``QUIET`` (Specification, section 3),
      and a stray beat makes the block resynchronize.
5     Where an input error and a fill beat fall on one edge, both are judged from
      the state before the edge, as the Specification now states (section 3).
      The bench of releases 1.0 to 1.4 judged the fill beat after the input
      error, and its runs keep such events apart.
6     The bridge raises its request at the first edge of the access phase
      (Specification, section 9), so the request of the 22-clock pulse test
      rises while the ``clk`` side is in reset, and that transfer must end with
      ``apb_pslverr = 1``. Against the short pulses a write must complete
      normally with its value kept or leave the reset value, and a read that
      ends without the error must return the value from before the reset or
      the reset value (Interface, section 4). The read data of a read that
      ends with the error is not checked.
7     With ``test_mode`` high the ``clk`` domain is reset from the first edge that
      samples ``rst_n`` low, so ``out_valid`` is low from the next edge, and the
      beat sampled at the first edge with ``rst_n`` high is accepted. Whether a
      beat sampled at the last edge with ``rst_n`` low is accepted is not
      specified, and the bench drives none there.
8     A prefill window that closes short at edge t sets both controllers to
      ``QUIET`` from t + 1, so a beat of the other port sampled at t is judged
      in the old state and sets ``FILL_*_BEAT`` (fault 12 of ``+test=errors``).
      In releases 1.0 to 1.4 and 2.0 the window is judged at t - 1, so that
      beat was discarded.
====  ============================================================================

``+test=no_prefill`` first found that the RTL did not follow reading 2: a
stripe that started in ``QUIET`` set no error and ran to its end, and one that
started in ``WAIT`` set ``FILL_*_BEAT`` at the first beat of its first line
window instead of ``FILL_*_SHORT`` at its first read. The fill controller was
corrected and the run now passes.

5 Review Cases
==============

The cases of the Design Review document are checked by the runs below.

====  ==========================================================  ======================================
Case  Failing case                                                Run
====  ==========================================================  ======================================
R1    latency of bottom-row and right-edge pixels                 every run, ``+test=edges``
R2    fill window ends with 32-clock gaps                         ``+test=fill``, ``+test=workload``
R3    last reference row of a stripe                              ``+test=vectors``
R4    short ``rst_n`` pulse during an APB write                   ``+test=core_reset``
R5    registers after a ``clk`` reset with no write               ``+test=core_reset``
R7    short or missing fill line                                  ``+test=errors`` (12 to 14),
                                                                  ``+test=no_prefill``
S1    sign of the half vector                                     ``+test=moving``
S2    ``fill_*_sof`` after a drop or a reset                      ``+test=errors``, ``+test=core_reset``
S3    ``COMMIT`` and the frame start                              ``+test=registers``
S4    APB read meeting a ``clk`` reset                            ``+test=core_reset``
S5    ``presetn`` meeting a write                                 ``+test=apb_reset``
====  ==========================================================  ======================================

6 Mutants
=========

Sign-off's mutant check changes one bit of the RTL at a time and requires
that some run fail. The survivors of the draws with seeds 1, 2 and 3, before
the runs were extended, are listed below with the runs that now catch them.

==============================  ============================================  ===========================
Place                           Change                                        Caught by
==============================  ============================================  ===========================
``edr_reset_sync.sv:41``        ``rst_n`` not inverted in the bypass of the   ``+test=core_reset``
                                ``clk`` reset                                 (``test_mode`` reset)
``edr_stripe_control.sv:179``   a drop no longer closes the prefill in        ``+test=errors`` (fault 15)
                                lines 0 and 1
``edr_stripe_control.sv:166``   the prefill flag toggles at each line end     ``+test=fill`` (stripe D)
``edr_regs.sv:98``              acknowledge high during reset                 ``+test=core_reset``
                                                                              (pulsed reads)
``edr_gather.sv:180``           the first-read flag set at every read but     ``+test=errors`` (fault 12)
                                the first
``edr_edge_detect.sv:324``      bit 3 of C lost in C + STEP on the 135        ``+test=moving`` (ramp)
                                degree axis
``edr_gather.sv:182``           the line window opens after the read of       read flags (section 1.3)
                                pixel 1 instead of pixel 255
``edr_stripe_control.sv:287``   the second-row select also set in line 1      row selects (section 1.3)
==============================  ============================================  ===========================

The last two mutants cannot be seen at the ports. The first opens the line
window early only at edges that are followed by another read of the same
line, where no beat can be taken, and the second changes the select while
line 1 runs, which carries no slot. They are caught by the internal checks
of section 1.3 (read flags and row selects) in every run. Sign-off's mutant
check simulates a flattened netlist of the block, in which neither check can
be bound, so it still reports them as survivors.

7 Running
=========

The bench is built once and run from the project root with one set of
plus-arguments per run. The kit's memory and clock-gate cell models are
added to the file list as the sign-off configuration gives them.

::

    verilator --binary --timing -Wno-fatal --top-module avesta_edr_tb \
      MODELS rtl/*.sv tb/edr_model.sv tb/edr_stimulus.sv tb/edr_bench.sv \
      tb/avesta_edr_tb.sv
    obj_dir/Vavesta_edr_tb +test=workload +period_ns=1

The internal checks are added by appending ``tb/edr_internal_checks.sv`` to
the file list, in Verilator as in the simulator, and ``make internal-checks``
and ``make internal-checks-selftest`` run them in the simulator.

``tests/orient4/run.sh`` builds the same bench on a second top level that sets
``NUM_ORIENT`` to 4 and runs ``+test=vectors`` and ``+test=edges``. The model
alone is checked by ``tb/edr_model_check.sv`` as its own top level. The
bench also runs in the four-state simulator, whose command is given in the
Tool Setup document, section 5.

8 Not Covered
=============

The bench holds ``scan_en`` at 0, so the scan chains are left to the scan
shift simulation, and it raises ``test_mode`` only around one ``rst_n``
pulse. Clock-domain crossings are exercised only at the phases of the runs.
Errors that meet on one edge are exercised only by fault 12 of
``+test=errors`` and by the runs of section 13 for releases 1.5 and 2.1.

9 Release 1.1
=============

9.1 Bench of the Change
-----------------------

Release 1.1 adds ``CTRL.LIMITED`` (Specification, section 5.8). Its model and
bench changes are part of ``eco/limited_range.patch`` and apply to a copy of
``tb/``. The model holds ``LIMITED`` in both copies, and each pixel records the
active ``ENABLE`` and ``LIMITED`` at its slot with its blended value ``b``, so
every pixel of a frame leaves with the value of its frame. With ``LIMITED`` at 0
the model computes what release 1.0 did.

The patched bench has twelve runs (``eco/design.json``). The ten runs of
section 2 are unchanged, except that the workload runs as
``+test=workload +limited=1``, which writes ``CTRL = 0x7`` before the first
frame, so that line clocks, latency and the activity for power are those of
the clamped output. The two new runs are listed below. Each compares every
output with the model, and each fails if a listed case does not occur, so a
changed picture cannot drop a case silently.

=========================  ======================================================================  =======  =====
Run                        Content                                                                 Clocks   Time
=========================  ======================================================================  =======  =====
``+test=limited``          Read-back of ``CTRL`` after writes of bits 2 to 0 in twelve             47,800   0.8 s
                           combinations, upper bits random. Four frames with (``LIMITED``,
                           ``ENABLE``) at (0, 1), (0, 0), (1, 0) and (1, 1), each with blended
                           values 0, 63, 64, 65, 939, 940, 941 and 1023, and sums of 940.5 and
                           940.75 before rounding with ``LIMITED`` 1. ``LIMITED`` and ``COMMIT``
                           written in line 1 of stripe 1 of a 3-stripe frame: stripes 1 and 2
                           unclamped, every stripe of the next frame clamped. A ``CTRL`` write
                           that flips ``ENABLE`` and ``LIMITED`` with ``COMMIT``, moved over 11
                           edges around a take: both outcomes must occur, and each frame must
                           follow the outcome that ``COMMIT`` reads back.
``+test=limited_reset``    ``LIMITED`` set and committed. A ``presetn`` pulse alone in line 2 of   13,700   0.2 s
                           stripe 0 and a ``CTRL`` read in the first ``pclk`` cycle after it
                           (reads 0x5, output stays clamped). A 40-clock ``rst_n`` pulse in
                           stripe 2 with reads in flight: pixels leaving before the reset edge
                           keep the clamp, a ``CTRL`` read in the first ``pclk`` cycle after it
                           ends with ``apb_pslverr`` or 0x1, every register reads its reset
                           value, and a stripe started at edge k + 3 is not clamped.
=========================  ======================================================================  =======  =====

A sum of 940.5 before rounding gives 940 and stays, and 940.75 gives 941 and
leaves as 940. The directed values with ``ENABLE`` at 1 count only for pixels
whose weight is above 0.

9.2 Release 1.0 Bench on the Patched RTL
----------------------------------------

``make eco-release-bench`` runs the ten runs of section 2, unchanged, on the
patched RTL. Nine pass. ``+test=registers`` writes random data to ``CTRL`` and
reads bit 2 back as an unused bit of release 1.0, which release 1.1 defines
as the pending ``LIMITED``, so that run fails on exactly those reads (two in
seed 1). ``tests/release/ctrl_bit2_only.py`` accepts a failed run only when
every error is such a read and the bench printed every error it counted, and
it fails on a log whose read differs in another bit. That run never commits
``LIMITED`` to a frame.

9.3 Checks of the New Runs
--------------------------

Run on the release 1.0 RTL, which has no ``LIMITED``, ``+test=limited`` fails
with 4,017 errors, ``+test=limited_reset`` with 1,203 and the clamped workload
with 4,420, in the simulator and in Verilator. Six altered copies of a
stand-in for the change were each caught by one of the new runs: an upper
limit of 939, the clamp before the rounding increment (940.75 leaves as 941),
the clamp only where the weight is not 0, the clamp following the pending
copy, a take that copies a ``CTRL`` write of its own clock, and a ``rst_n`` that
does not clear the active copy.

The take sweep lands the write 17 ``clk`` edges after the ``pclk`` edge at which
it is set up, which was designed for a 1 ns period. At another period the run
can fail with a message that the writes did not fall on both sides of the
take. At 909 ps it passed (run 013).

9.4 Review Cases of the Change
------------------------------

The findings of the change's review (Design Review, section 4) are checked as
listed below.

====  ==========================================================  ======================================
Case  Failing case                                                Run or check
====  ==========================================================  ======================================
E1    ``LIMITED`` taken at a stripe other than a frame start      ``+test=limited`` (mid-frame write)
E2    a new ``clk`` flop stitched into the ``pclk`` chain         scan shift simulation of the release
                                                                  1.1 layout, sign-off crossings and
                                                                  shift-mode slack
E3    clamp on the finished sum, clamp before rounding            ``+test=limited`` (values and sums),
                                                                  stage-23 paths in the run 009 record
E4    a long branch of a gated clock to the clamp                 clock report of the release 1.1
                                                                  layout, sign-off clocks and electrical
E5    documents that describe release 1.0                         read of the Interface document against
                                                                  the ``CTRL`` checks of ``+test=limited``
====  ==========================================================  ======================================

For E5 the ``CTRL`` row and the transfer table of the Interface document were
read against the checks of ``+test=limited`` and ``+test=limited_reset``: bit 2
reads the pending copy, ``COMMIT`` reads 1 until the take, unlisted bits read
0, a write in the clock of a take has either outcome, and only a ``clk`` reset
clears the copies. They agree.

10 Release 1.2
==============

10.1 Bench of the Grade
-----------------------

Release 1.2 is the release 1.1 function at 909 ps, with the RTL, model and
bench of release 1.1 unchanged, so no patch of the grade exists. Its design
description, ``eco/design_1g1.json``, has the twelve runs of section 9.1. The
workload runs as ``+test=workload +limited=1 +period_ns=0.909``, so that the
line clocks, the latency and the activity for power come from a 909 ps
clock. The other eleven runs keep the bench's 1 ns clock, because the
design description gives that as the clock's period and 909 ps as its
target.

The locked bench was run at 909 ps in every run once (run 013, sign-off's
bench with the clock period at 0.909). Eleven runs passed. ``+test=core_reset``
failed with "testbench planned a beat for past edge 2584": its APB read
across the ``rst_n`` pulse runs on ``pclk`` and ends more ``clk`` edges after the
release at 909 ps than at 1 ns, so the bench plans its first beat after the
reset for an edge that has already passed. The message comes from the
bench's own planning check, before any output is compared, and the RTL
counts ``clk`` cycles only. The run stands as a listed miss of the bench at
909 ps (section 10.3).

10.2 Checks of the Grade
------------------------

The checks of the grade and their results in run 014 are listed below.

=============================================  ================================================================
Check                                          Result (run 014)
=============================================  ================================================================
Sign-off bench, twelve runs                    pass, latency 24, 288 clocks per line at 909 ps
Coverage and mutants of the grade's sources    pass, survivor 22 as in releases 1.0 and 1.1
Internal checks on the grade's sources         twelve runs pass (``make grade-internal-checks``)
Gate simulation, synthesized and final         pass from three random starts and all ones
netlists
Equivalence of the final netlist with the      pass (sign-off equiv and rtl)
grade's sources
Scan shift through the nine chains of the      pass
routed netlist
Four-state reset of RTL and netlist            pass
Clock report against release 1.1               mean shifts of 3.0 ps or less (Clock Tree, section 5)
=============================================  ================================================================

10.3 Listed Misses and Weaknesses
---------------------------------

- ``+test=core_reset`` fails at a 909 ps bench clock from the bench's own
  planning (section 10.1). It passes at 1 ns, where sign-off runs it.
- The eleven functional runs exercise the RTL at 1 ns. The RTL has no timing
  of its own, so only the clock ratio to ``pclk`` differs between the two
  periods. At 909 ps the crossings are seen only in the workload and in the
  single run of section 10.1.
- Mutant 22 (``edr_gather.sv`` line 182) survives as in releases 1.0 and 1.1.

10.4 Review Cases of the Grade
------------------------------

The findings of the grade's review (Design Review, section 5) are checked as
listed below.

====  ==========================================================  ======================================
Case  Failing case                                                Run or check
====  ==========================================================  ======================================
G1    a rebuilt tree that shifts the mean ``clk`` arrival         clock report against release 1.1 at SS
                                                                  and FF, ``make grade-clock-selftest``
G2    failing chains that skew cannot close                       stage tables of runs 011, 013 and 014
G3    an SRAM read moved to stage 13                              ``+test=fill`` (32-clock gaps) on the
                                                                  grade's sources, internal checks,
                                                                  latency goal of exactly 24
G4    synthesized area beyond the fixed die                       floorplan check, utilization from the
                                                                  grade's synthesized netlist
G5    power and drop from 1.0 GHz activity                        sign-off power and IR drop with the
                                                                  workload at 909 ps
====  ==========================================================  ======================================

11 Release 1.4
==============

11.1 Bench of the Change
------------------------

Release 1.4 adds ``CTRL.CLAMPING`` (Interface, section 3), which reads the
active ``LIMITED``. Two patches apply after ``eco/limited_range.patch``, to
the sources of release 1.1. ``eco/bench_timing.patch`` corrects the bench's
planning in ``+test=core_reset`` (section 11.3) and changes neither the RTL
nor the model. ``eco/clamping.patch`` adds the bit to the read value of the
register file and to the model, and adds the checks below to the existing
runs. No run is added.

=========================  ======================================================================
Run                        Checks of ``CLAMPING``
=========================  ======================================================================
``+test=registers``        Writes of 0x8 and 0xD to ``CTRL`` leave the bit at 0.
``+test=limited``          The read-back of ``CTRL`` writes bit 3 in half of its twelve values
                           and reads it as 0, since no frame has started. Each directed frame
                           reads the bit before and after its take, and the mid-frame write
                           reads it at every line check. In the take sweep the bit must match
                           the outcome that ``COMMIT`` reads back. A new sweep moves a ``CTRL``
                           read over 11 edges around a take that flips ``LIMITED``, and each
                           read must return either ``COMMIT`` at 1 with the old bit or
                           ``COMMIT`` at 0 with the new one. Both outcomes must occur.
``+test=limited_reset``    The first ``CTRL`` read after ``presetn`` returns 0xD, so the bit
                           survives that reset. After ``rst_n`` it reads 0, and once
                           ``LIMITED`` is set again it reads 0 until the take and 1 after it.
=========================  ======================================================================

The hand-computed checks of the model alone read ``CTRL`` as 0x7 before a
take, 0xD after it and 0x1 after a ``clk`` reset.

The design description of release 1.4 (``eco/design_metal.json``) names the
patched copies and runs every one of the twelve runs at
``+period_ns=0.909``. All twelve pass at that period with the internal
checks bound (``make metal-internal-checks``).

11.2 Checks of the New Runs
---------------------------

The new checks were run on two versions of the RTL that must fail them. On
the RTL of release 1.1, which reads bit 3 as 0, ``+test=limited`` and
``+test=limited_reset`` fail. On a copy of the release 1.4 RTL in which bit
3 reads the pending ``LIMITED`` instead of the active one,
``+test=registers``, ``+test=limited`` and ``+test=limited_reset`` fail.

11.3 Reset Timing of the Bench
------------------------------

In ``+test=core_reset`` a 40-clock ``rst_n`` pulse runs in a fork beside an
APB read across it, and the beats after the reset are planned after the
join. At 1 ns the read ends inside the reset. At 909 ps the 40 clocks end
first, the join returns after the edges of the beats that the bench then
plans, and the run stops with its own planning error (section 10.1). The
patched bench releases ``rst_n`` after the join, so the release waits for
the read as well as for the 40 clocks. At 1 ns the log of the run is
unchanged.

The correction is part of the sources of release 1.4 alone. Releases 1.2
and 1.3 keep the locked bench, so the miss of ``+test=core_reset`` at a
909 ps bench clock stays listed for both (section 10.3).

12 Release 2.0
==============

Release 2.0 has the function of release 1.4: its sign-off reads the
design description of release 1.4, so the bench runs all twelve runs at
909 ps on the patched sources, and equivalence, the netlist simulation and
the mutants take the synthesis of those sources. The project's own checks
run on its layout by ``make compact-scripts``, as listed below with the
results of run 022.

==================================  ==============================================  ========
Check                               Object                                          Result
==================================  ==============================================  ========
Internal checks, twelve runs        release 1.4 sources, 909 ps                     pass
Scan shift through every chain      sign-off's netlist of the final layout, the     pass
                                    124 unused spare flops left out by name
Four-state reset run                RTL and synthesized netlist, idle data 0 and X  pass
Floorplan and scan check            final layout, 7,889 scan flops on chains        pass
Spare check with reach by region    final layout                                    pass
==================================  ==============================================  ========

The CI lane of release 2.0 proves the netlist of its global placement equal
to the release 1.4 sources and runs the bench with the lock check
(Releases, section 10.1).

13 Releases 1.5 and 2.1
=======================

13.1 Bench of the Change
------------------------

Releases 1.5 and 2.1 share their sources, release 1.4's with
``eco/drop_timing.patch``, and their design description
``eco/design_drop.json``, whose twelve runs clock ``clk`` at 909 ps. The
patch changes the RTL of the gather and the stripe control, and in the bench
the reference model, the ``errors`` and ``fill`` runs and the read-flag
check.

The model now collects the errors of one edge and lets them act together at
the end of that edge. Fill beats and window closes are therefore judged in
the state from before the edge, ``QUIET`` follows from the next edge, a
prefill begun at the edge of an error is lost, a stripe started from idle at
that edge is kept, and a line started at that edge is the one dropped. The
prefill close at ``e2 + 14`` is also judged for a stripe that was dropped
before it, whose quiet controllers then set both ``FILL_*_SHORT`` bits. Two
expectations of release 1.4's bench change with it:

- Fault 12 of ``+test=errors`` gives ``0x120`` instead of ``0x100``, because
  the previous-frame beat at ``e2 + 14`` is judged before the short close
  sets both controllers quiet (reading 8).
- The single previous-frame beat of ``+test=fill`` at ``e2 + 13`` gives
  ``0x160``: the beat meets the first read, drops the stripe, and the first
  read then finds both controllers quiet.

The bench takes at most twelve runs, so ``+test=errors`` goes on after its
sixteen faults with the eleven cases below, each followed by a correct stripe
that the model checks. Each case also runs alone under its own name, and
checks the exact ``STATUS``, that the next stripe leaves in full from
``out_sof`` at ``e2 + 26``, and the last pixel of a dropped stripe. The
results on the RTL of release 1.4 and on the patched RTL, each run alone in
the simulator with the default seed, are listed below (run 026).

======================  ====  ====================================================  ===========  ===========
Run                     Case  Stimulus                                              1.4 RTL      Patched
======================  ====  ====================================================  ===========  ===========
``drop_next_sof``       A     ``in_sof`` at ``e_last + 863``, the next stripe and   fail 0x148   pass 0x008
                              both prefills from ``e_last + 864``
``drop_stray_sof``      A     stray beat at t, both prefills from t + 1,            fail 0x150   pass 0x010
                              ``in_sof`` at t + 30
``drop_fill_quiet``     B     ``in_valid`` low at ``e3 + 100``, a previous-frame    fail 0x021   pass 0x001
                              beat at ``e3 + 101``
``drop_fill_last``      C     ``fill_prev_sof`` at ``e_last + 287``, ``in_sof`` at  fail 0x028   pass 0x020
                              ``e_last + 288``
``drop_fill_wait``      C     prefill beat 513 at ``e1 + 287``, ``in_sof`` at       fail 0x028   pass 0x020
                              ``e1 + 288``
``drop_fill_resync``    C     previous-frame beat at ``e3 + 100``, ``in_valid``     fail 0x021   pass 0x020
                              low at ``e3 + 101``
``drop_prefill_close``  D     next-frame prefill of 511 beats and a beat at         fail 0x180   pass 0x1C0
                              ``e2 + 13``
``drop_line_close``     D     next-frame line window of 31 beats and a beat at      fail 0x180   pass 0x080
                              ``e' + 13``
``drop_before_read``    --    ``in_valid`` low at ``e2 + 5``, before the first      pass 0x141   pass 0x141
                              read
``start_fill_error``    --    next-frame beat without ``fill_next_sof`` at the      fail 0x0A0   pass 0x080
                              edge of an accepted ``in_sof``
``drop_line_start``     --    prefill beat 513 at ``e1``, then a next-frame         pass 0x020   pass 0x020
                              ``fill_next_sof`` at ``e1 + 50`` and a beat with a
                              wrong ``fill_next_sol`` at ``e1 + 51``
======================  ====  ====================================================  ===========  ===========

``drop_before_read``   passes on both, because the stream error drops the
stripe nine clocks before the close. It checks the close of a dropped
stripe, which the model did not judge before. ``drop_line_start`` was added
for a mutant that survived the first mutant draw on the patched sources: at
``edr_stripe_control  .sv:162`` a fill error at the edge of a line start no
longer closes the prefill window. On that mutant the ``fill_next_sof`` at
``e1 + 50`` starts a   prefill, and the case fails with ``0x0A0`` (seeds 1 to
4), alone and within ``+test=errors``. On the RTL of release 1.4 the
``errors`` run fails   first at fault 12, and the ``fill`` run at its beat at
``e2 + 13``.  

13.2 Read-Flag Check
--------------------

The patch moves ``row_first_read`` and ``stripe_first_read`` of the gather to
the edge of the read itself, while the last-read flags still mark the edge
before it. The read-flag check of the patched bench is bound to ``valid_12``
and delays the last-read flags by one clock, so that every rule of section
1.3 is checked at the read. ``make drop-internal-checks`` runs the twelve
runs with both checks bound, from the patched bench.

13.3 Weaknesses
---------------

The weaknesses of the bench of releases 1.5 and 2.1 that its runs and
reviews showed are listed below. None of them hides a failure of the runs
above.

* The RTL makes the block resynchronize after a fill error while it is
  idle, so a stray beat that follows sets no ``STRAY_BEAT``, while the model
  resynchronizes only after a stream error there (reading 4). No run drives
  a stray beat after such a fill error, so the two have not been compared
  there.
* The new cases run 288-clock lines and full prefills at fixed offsets, and
  only pictures and settings change with the seed.
* ``start_fill_error`` shows that the stripe is kept, but its prefills begin
  again at the next edge, so it does not show on its own that a prefill
  begun at the error edge is lost. ``drop_line_start`` leaves unchecked what
  a wrongly begun prefill would do after its first wrong beat.
* After a ``STATUS`` mismatch the bench takes the read value into the model
  and clears only the intended bits, so a wrong bit is reported again at
  every later check of that run.
* In the simulator an internal check's error does not stop the run, which
  still prints ``BENCH PASS``. ``make drop-internal-checks`` fails such a run
  by its exit code.


14 Equivalence of the Final Netlists
====================================

Sign-off's comparison of each final layout with its RTL (``rtl``) passes,
but is not a full proof: in run 028 it left 263 to 454 of about 24,600
compare points to 20,000 random cycles, most of them product bits of the
blender and, in releases 1.2 and 2.0, of the edge detector (453 of 24,578
in releases 1.5 and 2.1). The project's equivalence proof covers every
point. In run 028 it proved the netlist that sign-off wrote from the final
layout of each of the eight releases equal to that release's sources, with
``scan_en`` and ``test_mode`` held at 0 and the release's own synthesis
stages as hints, in 6 to 9 s each:

==============  ===========================  ====================================
Release         Target                       Sources
==============  ===========================  ====================================
1.0 to 1.4,     ``release-equivalence``      ``rtl/``, and the patched sources of
2.0                                          releases 1.1, 1.2 (also for 1.3) and
                                             1.4 (also for 2.0)
1.5             ``drop-final-equivalence``   the sources of release 1.4 with
                                             ``eco/drop_timing.patch``
2.1             ``compact-drop-final-        the same
                equivalence``
==============  ===========================  ====================================

``make drop-final-equivalence-selftest`` changes one inverter of the stripe
sequencer in release 1.5's netlist into a buffer, and the proof then fails
(not equivalent, 52 s in run 028). The scan outputs and the shift mode are
not compared, as in sign-off's comparison; the scan shift simulation covers
the chains.
