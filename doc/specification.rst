==============================================================
AVESTA-EDR Motion-Compensated Edge Refinement Specification
==============================================================

1 Design
========

AVESTA-EDR is the edge refinement stage of the frame-rate converter. It
receives each interpolated frame from the vector-gather block as vertical
stripes 256 pixels wide. Each pixel carries 10-bit luma and a motion vector
of two signed 11-bit quarter-pel components. For each pixel the block finds
the local edge orientation in a 5x5 window, takes the median of the five
neighbour vectors along that orientation, fetches motion-compensated luma from
the previous and the next reference frame at half that vector, interpolates at
quarter-pel precision and blends the average of both fetches with the incoming
pixel by edge confidence.

The block is one flat hard macro (``avesta_edr``) in ASAP7 with ten SRAM
macros. The core clock ``clk`` runs at 1.0 GHz, or at 1.1 GHz (909 ps) in
the faster bin for which release 1.2 is closed, and the register interface at
100 MHz on ``pclk``. Ports and registers are given in the Interface
document. The function, the stream timing and the arithmetic are defined
here to the bit, and the reference model and the RTL must agree with them
bit for bit.

The main constants are listed below.

=========================  =======  =============================================
Name                       Value    Meaning
=========================  =======  =============================================
``W``                      256      pixels per stripe line
``P_min``                  288      shortest line period in clocks
``L``                      24       latency in clocks (section 4)
``R``                      12       SRAM read stage (section 6)
``NUM_ORIENT``             4 to 8   scored edge orientations (parameter, 8)
``H``                      4..4095  lines per stripe (``FRAME_LINES``)
=========================  =======  =============================================

The RTL was frozen at commit 2dd6928, and the outline with it (die
186.786 x 135.000 um). Every later change to the RTL names its reason in
its commit message. Two have been made since, both for the two hand-made
copies of the interpolation phase register in the gather, and neither
visible at the ports: the two interpolator rows select their coefficients
from different copies (commit 2a32a78), and synthesis keeps the two selects
apart (commit 6a6d1f7). Release 1.0 is commit 297a539.

Release 1.1 adds the limited-range output (``CTRL.LIMITED``, section 5.8). It
is made as a functional change on the routed layout of release 1.0, whose RTL
stays as it is. The change to the RTL and the testbench is the patch in
``eco/``, and its layout change is described in the Floorplan document,
section 13.

Releases 1.5 and 2.1 pass every error between the stripe sequencer and the
fill controllers in the clock of the error and judge each fill window at its
closing read (sections 3 and 7.4). Releases 1.0 to 1.4 and 2.0 act on such
an error one clock later, and judge a window one clock before its close. The
change is the patch ``eco/drop_timing.patch``, and the Releases document
describes both new layouts.

2 Stream Timing
===============

2.1 Input stream
----------------

A stripe is a picture of ``H`` lines of 256 pixels. Each line is 256
consecutive beats with ``in_valid`` high, followed by at least 32 clocks with
``in_valid`` low. ``in_sol`` marks beat 0 of every line, and ``in_sof`` marks
beat 0 of line 0 of a stripe (``in_sof`` implies ``in_sol``).
``in_frame_start`` marks, together with ``in_sof``, the first stripe of a
frame. All flags are read only while ``in_valid`` is high.

Times are counted in rising edges of ``clk``. A beat is sampled at the edge
at which ``in_valid`` is high. The edge that samples beat 0 of a line is that
line's start ``e``, and position ``p`` of the line is edge ``e + p``.

2.2 Pixel slots
---------------

Pixel (x, y) of a stripe depends on the 5x5 neighbourhood of rows ``y-2`` to
``y+2`` and columns ``x-2`` to ``x+2``. Its slot is position ``x + 2`` of the
line that carries row ``y + 2``. For x = 254 and 255 the slots are positions
256 and 257, which fall in the idle clocks after beat 255. Rows ``H`` and
``H+1`` do not exist. They are carried by two flush lines, which the block
starts itself at ``e_last + 288`` and ``e_last + 576``, where ``e_last`` is the
start of line ``H-1``. Lines 0 and 1 of a stripe carry no pixel slot.

Once a line has started, its positions 0 to 257 run every clock, whatever
``in_valid`` does. Beats missing from a line therefore change only luma, never
the timing (see section 3).

2.3 Output stream
-----------------

Pixel (x, y) is sampled at the output exactly ``L`` edges after its slot, with
``out_valid`` high. ``out_sol`` is high for x = 0, ``out_sof`` for (0, 0), and
``out_frame_start`` for (0, 0) of a stripe started with ``in_frame_start``.
The output is therefore the input delayed by two lines, two pixels and ``L``
clocks, and the last two rows leave during the flush lines. In every other
clock ``out_valid``, ``out_sof``, ``out_sol`` and ``out_frame_start`` are low
and ``out_luma`` keeps the value of the last pixel (0 after a reset of the
``clk`` domain). Consecutive output rows start one input line period apart,
so at a 288-clock period the block delivers 256 pixels every 288 clocks.

2.4 Stripe sequence
-------------------

After a reset the block is idle and resynchronizing (section 3), so traffic
that was cut by the reset raises no error. An ``in_sof`` beat sampled while idle
starts a stripe: the beat is line 0, and the active register set is taken at that edge
when section 9 says so. Each later ``in_sol`` beat starts the next line. After
line ``H-1`` the block runs the two flush lines and becomes idle at
``e_last + 864``, so the next ``in_sof`` may come 864 clocks after the start of
the last line, which is 608 clocks after its last beat.

3 Stripe Errors
===============

The checks below run at every edge while the block is not in reset. Each sets
its bit in ``STATUS`` (Interface, section 3). Several bits may be set at one
edge. The checks of one edge are judged from the state before it, and an
error puts both fill controllers in ``QUIET`` (section 7.3) from the next
edge, so a prefill begun at the edge of an error is lost. Any error, also
one while the block is idle, drops the current stripe from the next edge.
The line in progress (input or flush line, or the last one started when the
error falls between lines) runs to position 257, no later line of that
stripe starts, and the block becomes idle 288 clocks after the start of
that line, or at the next edge when the error falls later. A fill error at
the edge that samples a line's ``in_sol`` beat leaves that line started,
since the edge is its position 0, and closes the prefill window. A fill
error at the edge that accepts an ``in_sof`` beat while idle drops nothing,
so the stripe starts with both controllers in ``QUIET``. Pixels of that line leave with
their flags and timing, but their luma is unspecified. Until the next accepted
``in_sof`` the block is resynchronizing. It then sets none of the bits below,
and ignores every beat except an ``in_sof`` beat sampled while it is idle.

Within a line, with ``p`` the position of the sampled edge, the checks are:

==============  =====================================================================
Bit             Condition
==============  =====================================================================
``LINE_SHORT``  ``in_valid`` low at p = 1..255, or a beat with ``in_sol`` at p = 1..255
``LINE_LONG``   a beat without ``in_sol`` at p = 256 or later (until the next line)
``GAP_SHORT``   a beat with ``in_sol`` at p = 256..287
``SOF_EARLY``   a beat with ``in_sof`` while the block is not idle
``STRAY_BEAT``  a beat without ``in_sof`` while idle and not resynchronizing, or a beat
                after line ``H-1`` (during the flush lines) that is not ``in_sof``
==============  =====================================================================

During the flush lines only ``SOF_EARLY`` and ``STRAY_BEAT`` are checked.

A beat with ``in_sof`` counts as a beat with ``in_sol`` in every check. Only
the first failing beat of a line matters, since the stripe is dropped from then
on. A beat with ``in_sol`` at p = 288 or later starts the next line,
unless line ``H-1`` has already started, in which case it is a stray beat. A
beat with ``in_sof`` is never accepted while the block is not idle. The fill
checks of section 7.4 drop the stripe in the same way.

A ``FRAME_LINES`` value below 4 is taken as 4.

4 Pipeline and Latency
======================

The pipeline advances every clock and never stalls. Stage ``k`` is the register
loaded at edge ``slot + k`` for the pixel of that slot, so stage 0 is the input
register that samples the beat completing the neighbourhood, and stage 23 is the
output register, sampled outside at ``slot + 24``. Latency ``L`` is therefore
24, and a right-edge pixel leaves at most ``L + 2 = 26`` clocks after beat 255 of
its line. The stage boundaries below are those of the RTL. Only ``L`` and ``R``
are part of the interface.

========  =====================  ==================================================
Stages    Unit                   Work
========  =====================  ==================================================
0 to 2    ``edr_line_buffer``    input and line-buffer read, column shift, 5x5 window
                                 with edge replication
3 to 6    ``edr_edge_detect``    absolute differences, scores, minimum and maximum,
                                 orientation, flags, blend weight
7 to 9    ``edr_vector_select``  five vectors along the orientation, medians
10 to 11  ``edr_gather``         half vectors, positions, clamps, bank addresses
12 to 14  ``edr_gather``         SRAM read (stage 12), read data, tap multiplexers
15 to 20  ``edr_interp``         horizontal filter (stages 15 to 17), vertical
                                 filter (18 to 20), one instance a frame
21 to 23  ``edr_blend``          frame average and difference, weighted difference,
                                 final add and output register
========  =====================  ==================================================

5 Arithmetic
============

5.1 Rounding and saturation
---------------------------

Every narrowing uses round to nearest, ties to even, written ``rne(a, k)`` for
a signed integer ``a`` divided by ``2^k``. With ``q = floor(a / 2^k)`` and
``r = a - q * 2^k``, the result is ``q + 1`` when ``r > 2^(k-1)``, ``q + (q mod 2)``
when ``r = 2^(k-1)``, and ``q`` otherwise. ``sat(a, lo, hi)`` clamps ``a`` into
``[lo, hi]``. Every intermediate below is an exact integer of the width given,
so no other rounding occurs.

5.2 Window and edge replication
-------------------------------

The window of pixel (x, y) holds luma ``Y(dx, dy)`` and vectors
``V(dx, dy) = (vx, vy)`` for ``dx, dy`` in ``-2..2``, taken from stripe pixel
``(sat(x+dx, 0, 255), sat(y+dy, 0, H-1))``. Rows and columns outside the stripe
are therefore replicated from its edge. ``C = Y(0, 0)`` is the centre luma.

5.3 Orientations
----------------

Eight angles ``a0`` to ``a7`` are defined by five window offsets ``p(-2)`` to
``p(2)`` each (x to the right, y downwards), by the shift of their parallel
lines, and by their perpendicular angle.

=====  =====  ==========================================  ===========  =============
Angle  Deg    p(-2), p(-1), p(0), p(1), p(2)              Shift        Perpendicular
=====  =====  ==========================================  ===========  =============
a0     0      (-2,0) (-1,0) (0,0) (1,0) (2,0)             (0,1)        a4
a1     22.5   (-2,-1) (-1,0) (0,0) (1,0) (2,1)            (0,1)        a5
a2     45     (-2,-2) (-1,-1) (0,0) (1,1) (2,2)           (0,1)        a6
a3     67.5   (-1,-2) (0,-1) (0,0) (0,1) (1,2)            (1,0)        a7
a4     90     (0,-2) (0,-1) (0,0) (0,1) (0,2)             (1,0)        a0
a5     112.5  (1,-2) (0,-1) (0,0) (0,1) (-1,2)            (1,0)        a1
a6     135    (2,-2) (1,-1) (0,0) (-1,1) (-2,2)           (0,1)        a2
a7     157.5  (-2,1) (-1,0) (0,0) (1,0) (2,-1)            (0,1)        a3
=====  =====  ==========================================  ===========  =============

With ``NUM_ORIENT = N``, the scored orientations are the first ``N`` of the
order ``a0, a4, a2, a6, a1, a7, a3, a5``. Orientation index ``i`` (0 to N-1)
names the i-th of that order.

5.4 Edge detector
-----------------

For each scored angle, with ``s`` its shift, the score is the sum of eight
absolute luma differences (13 bits, at most 8184):

``score = sum(k=-2..1) |Y(p(k)) - Y(p(k+1))| + sum(t=-1,1) sum(k=-1..0) |Y(p(k)+t*s) - Y(p(k+1)+t*s)|``

``smin`` and ``smax`` are the least and the greatest score. The winning index
``o`` is the least index whose score equals ``smin``. With ``A = Y(p(-1))``,
``B = Y(p(1))`` of the winning angle, ``E`` and ``F`` at ``p(-1)`` and ``p(1)`` of
its perpendicular angle, and ``M = rne(A + B, 1)``:

- broken edge: ``|A - B| <= AGREE`` and (``C >= M + STEP`` or ``C + STEP <= M``);
- thin line: not a broken edge, ``|A - C| <= AGREE``, ``|B - C| <= AGREE``, and
  either ``C >= E + STEP`` and ``C >= F + STEP``, or ``C + STEP <= E`` and
  ``C + STEP <= F``.

The blend weight ``w`` (0 to 64) follows from the confidence
``conf = smax - smin`` (13 bits) and ``GAIN``:

``wb = min(64, rne(conf * GAIN, 8))``. Then ``w = 64`` for a broken edge,
``w = rne(wb, 1)`` for a thin line, and ``w = wb`` otherwise. ``w = 0`` while
``ENABLE`` is 0.

5.5 Vector selector
-------------------

The five vectors ``V(p(-2))`` to ``V(p(2))`` of the winning angle give the
median of five for each component separately: ``mx`` and ``my`` (signed 11
bits).

5.6 Gather
----------

The vector points from the previous to the next frame. An object at position
``q`` in the previous frame is at ``q + v`` in the next one and at ``q + v/2`` in
the interpolated frame. The half vector is ``h = rne(m, 1)`` for each
component (range -512 to 512), and the previous frame is sampled at ``-h``, the
next frame at ``+h``.

Positions are in quarter pixels of the reference window (section 6), whose
column 0 is stripe column -64 and whose row 0 is row ``y - 8``. For the previous
frame ``px = 4 * (x + 64) - hx`` and ``py = 32 - hy``, and for the next frame
``px = 4 * (x + 64) + hx`` and ``py = 32 + hy``. Each is clamped so that every
tap lies in the window: ``px = sat(px, 4, 1527)`` and ``py = sat(py, 0, 59)``.
Then ``c = px >> 2``, ``fx = px & 3``, ``j = py >> 2`` and ``fy = py & 3``. The
taps are window columns ``c-1`` to ``c+2`` of window rows ``j`` and ``j+1``.

5.7 Interpolator
----------------

With ``T(r, t)`` the luma at column ``c - 1 + t`` of window row ``j + r`` and the
coefficients of section 9, for each frame:

- ``Hr = sum(t=0..3) T(r, t) * HC[fx][t]`` (signed 20 bits), for r = 0 and 1;
- ``Gr = sat(rne(Hr, 3), -8192, 8191)`` (signed 14 bits);
- ``V = G0 * VC[fy][0] + G1 * VC[fy][1]`` (signed 23 bits);
- ``S = sat(rne(V, 9), 0, 1023)``.

5.8 Blender
-----------

With ``Sp`` and ``Sn`` the samples of the previous and the next frame:
``avg = rne(Sp + Sn, 1)``, ``d = avg - C`` (signed 11 bits),
``b = sat(C + rne(d * w, 6), 0, 1023)``.

The output luma is ``b`` while the active ``LIMITED`` is 0. While it is 1
(release 1.1), the output is ``b`` clamped to the 10-bit video range,
``out = min(max(b, 64), 940)``, so a value below 64 leaves as 64 and a value
above 940 as 940. The clamp acts on ``b``: with ``C = 900``, ``d * w / 64 =
40.5`` gives ``b = 940`` (round to even), which stays, and 40.75 gives 941,
which leaves as 940. It applies to every output pixel whatever ``ENABLE`` is, so
with ``ENABLE`` at 0 (``w = 0``, ``b = C``) the gathered pixel is clamped too.
``LIMITED`` changes only at the take of section 9, and a stripe in flight
when it is written keeps the value of its frame. The pipeline is empty when
the next ``in_sof`` is accepted (section 2.4), so every pixel of a frame
leaves with one value of ``LIMITED``.

6 Memories
==========

6.1 Reference windows
---------------------

Each reference frame has a window of 16 lines of 384 pixels in four
``fakeram_256x64`` macros. Window column ``c`` is stripe column ``c - 64``. Six
pixels are packed in a 64-bit word, pixel ``i`` of word ``w`` (column
``6w + i``) in bits ``[10i+9 : 10i]``, and bits 63 to 60 are unused. A line is 64
words. Reference row ``r`` (a stripe row, -8 to ``H + 6``) is kept in slot
``r mod 16``. The bank of a word is (slot bit 0, word bit 0), and its address in
that bank is ``{slot[3:1], w[5:1]}``.

While output row ``y`` is computed the window holds rows ``y - 8`` to ``y + 7``,
window row ``j`` being row ``y - 8 + j``. Rows outside the frame arrive already
replicated from the fill port.

For each pixel and frame the gather reads words ``w = (c - 1) div 6`` and
``w + 1`` (modulo 64) of window rows ``j`` and ``j + 1``, one read in each of the
four banks. The four taps always lie within these 12 pixels, starting at pixel
``(c - 1) mod 6`` of word ``w``. The read of a pixel is at edge ``slot + R`` with
``R = 12``, so during the 256 slots of a line every macro is read every clock.

6.2 Line buffer
---------------

Two ``fakeram_256x128`` macros hold the four rows above the current input row,
one 128-bit word per column. During an input or flush line one macro is read and
the other written with the column shifted by one row, and the two swap at the
next line, so neither is read and written in the same clock. The read of
column ``x`` is issued one clock before its beat is sampled. Rows above row 0
come out of the replication of section 5.2, so what the buffer held from an
earlier stripe is never used.

7 Reference Fill
================

7.1 Fill beats
--------------

A fill beat (``fill_prev_valid`` or ``fill_next_valid`` high) carries two words,
word ``2k`` in ``fill_*_data[63:0]`` and word ``2k + 1`` in ``[127:64]``, for beat
``k`` (0 to 31) of a window line. A beat sampled at edge ``t`` is written to the
even-word and odd-word banks of the line's slot parity at edge ``t + 1``.
``fill_*_sol`` marks beat 0 of every window line and ``fill_*_sof`` the first
beat of a prefill. A beat with ``fill_*_sof`` counts as a beat with
``fill_*_sol`` in every check. The two ports are
independent and follow the same rules.

7.2 Windows
-----------

Because the banks are single-port and read every clock of a line, fill beats are
accepted only in windows between reads. A beat sampled at edge ``t`` is inside a
window when no read falls on edge ``t + 1`` and the window is open at ``t``.

- Prefill window: 512 beats of rows -8 to 7, in order, 32 beats a row. It may
  begin (``fill_*_sof``) while the block is idle, or during lines 0 and 1 of a
  stripe that has not been dropped. It closes at the stripe's first read, edge
  ``e2 + 2 + R`` where ``e2`` starts line 2.
- Line windows: after the read of pixel (255, y), for y = 0 to ``H - 2``, one
  window brings row ``y + 8`` in 32 beats. It opens for beats sampled from edge
  ``e + 257 + R`` (the edge of that last read, ``e`` being the start of the line
  that carries row ``y + 2``) and closes with the read of pixel (0, y + 1), so the
  last beat is sampled at edge ``e' + R`` where ``e'`` starts the next line. At
  a 288-clock line period the window is exactly 32 clocks.

A stripe of ``H`` lines takes ``H + 15`` window lines. The prefill window of the
next stripe opens when the block becomes idle, 19 clocks after the last read of
the stripe, and the earliest next stripe reads first 590 clocks later.

7.3 Fill controller states
--------------------------

Each fill port has a controller with four states.

==============  =========================================================================
State           Behaviour
==============  =========================================================================
``QUIET``       After a reset or a dropped stripe. Beats without ``fill_*_sof`` are
                discarded without error. A ``fill_*_sof`` beat starts the prefill when the
                prefill may begin, and is discarded without error otherwise.
``PREFILL``     Accepts prefill beats. A ``fill_*_sof`` beat restarts the prefill at row
                -8 until the window closes, also after line 2 has started. At the
                stripe's first read the state becomes ``LINES``.
``LINES``       Accepts one line of 32 beats in each line window.
``WAIT``        After the read of pixel (255, H-1). A ``fill_*_sof`` beat starts the
                prefill when the prefill may begin. Every other beat sets
                ``FILL_*_BEAT``.
==============  =========================================================================

7.4 Fill errors
---------------

``FILL_*_BEAT`` is set by a beat that is outside every window, that exceeds the
beats its window needs, whose ``fill_*_sol`` does not match its beat number, or
(in ``LINES`` and ``WAIT``) a ``fill_*_sof`` beat outside the prefill window.
The beat is not written. ``FILL_*_SHORT`` is set when the prefill window closes
with fewer than 512 beats or a line window with fewer than 32. It is judged at
the read that closes the window, after every beat sampled before that edge
has acted, so a beat at ``e2 + 1 + R`` that meets the read drops the stripe
first. A stripe whose first read comes while a controller is in ``QUIET`` or
``WAIT``, a stripe dropped before that read included, has had no prefill on
that port, so it sets ``FILL_*_SHORT`` too. A line window that closes while
its controller is in ``QUIET`` sets nothing. Either error drops the stripe as
in section 3, and both controllers go to ``QUIET`` from the next edge.

8 Resets and Clocks
===================

8.1 Clock domains
-----------------

``clk`` clocks the whole pipeline, the memories and the register file. ``pclk``
clocks only the APB side of the register bridge. The two are asynchronous.
The function counts ``clk`` cycles only, so it is the same at 1000 ps and at
the 909 ps of the 1.1 GHz bin: the latency stays 24 clocks, a line takes
288 clocks, and the fill windows stay where section 7.2 puts them.

8.2 Reset of the clk domain
---------------------------

``rst_n`` is asserted asynchronously and leaves reset through a two-flop
synchronizer and two further flops without an asynchronous clear, so that both
edges of the internal reset are synchronous and timed. With ``rst_n`` released
between edges ``k - 1`` and ``k``, the first input beat or fill beat that is
accepted is the one sampled at edge ``k + 3``. A reset of the ``clk`` domain alone
clears the pipeline, the stripe and fill state and every register of the
domain, both register copies included, and the block then waits for an
``in_sof``. Beats during the reset are ignored. With ``rst_n`` falling between
edges ``f - 1`` and ``f``, the registers take their reset values at edge
``f + 2``, and ``out_valid`` and the output flags stay low from then until the
first pixel of the next stripe.

The APB side sees the reset through a synchronizer. A transfer that is in flight
when it sees the reset, or that starts while it sees it, completes at once with
``apb_pslverr = 1`` and no effect. A reset can be too short for that
synchronizer, so after every reset the ``clk`` side answers a request only after
it has seen the request low. A request already high when it first looks is
acknowledged with the abort bit set, changes no register, and the bridge ends
that transfer with ``apb_pslverr = 1``. The APB side can see a short reset up
to two ``pclk`` periods late, and would then end a transfer with an error that
the ``clk`` side had already carried out. To avoid that, the ``clk`` side gives
no normal answer until 31 clocks after its reset ends, which covers a ``pclk``
period of up to 13 ns.

8.3 Reset of the pclk domain
----------------------------

``presetn`` resets only the APB side of the bridge, through the same
four-flop scheme in the ``pclk`` domain. It must be held low for at least two
``pclk`` periods. The pipeline keeps running on its
active registers, and the pending registers keep their values. After the reset
the bridge waits for the acknowledge to be low before it raises another
request. ``apb_pready`` is low while the APB side is in reset, so a transfer that
starts in the first cycle after ``presetn`` rises waits and then completes
normally.

8.4 Test mode
-------------

With ``test_mode`` high, each reset synchronizer is bypassed by its reset port,
so that scan controls the resets. Clock gates are enabled by ``scan_en``. Nine
scan chains, 0 to 7 on ``clk`` and 8 on ``pclk``, run from ``scan_in[i]`` to
``scan_out[i]``. The RTL drives ``scan_out`` low, and the chains are stitched in
the layout.

9 Registers and Crossing
========================

The register file is in the ``clk`` domain and holds two copies of every
setting. APB writes go to the pending copy, and reads return it. The active
copy, which the pipeline uses, is taken from the pending copy at the edge that
accepts an ``in_sof`` beat with ``in_frame_start`` high, when ``COMMIT`` is set.
That edge also clears ``COMMIT``. Software therefore writes the whole set and
then ``COMMIT``, and a frame is always processed with one set of values. A
stripe without ``in_frame_start`` keeps the set of its frame. ``LIMITED``
(release 1.1) belongs to the set like ``ENABLE``: a reset of the ``clk``
domain clears both of its copies, and a reset of the ``pclk`` domain alone
leaves them as they are. ``CLAMPING`` (``CTRL`` bit 3, release 1.4) is the one
field that reads the active copy. It returns the active ``LIMITED`` and
ignores writes, and a read answered in the clock of a take still returns the
old value with ``COMMIT`` at 1.

The APB side holds address, data and direction stable and raises a request at
the first edge of the access phase, which crosses to ``clk`` through a
two-flop synchronizer. The ``clk`` side does the access, holds the read data
and the error and abort bits, and raises the acknowledge, which crosses back
through a two-flop synchronizer. ``apb_pready`` rises when the acknowledge is
seen, after which the request falls and the next request waits for the
acknowledge to fall. A transfer takes six ``pclk`` cycles from its setup
phase, and at most nine in the first cycles after either reset.

10 Floorplan and Clocking
=========================

The floorplan follows the data flow from west to east, with the reference
windows along the north edge under their fill ports. The sizes and margins are
derived in the Floorplan document.
