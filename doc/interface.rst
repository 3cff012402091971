==========================
AVESTA-EDR Interface
==========================

1 Interfaces
============

AVESTA-EDR has four interfaces on ``clk`` (input stream, output stream and two
reference fill ports), an APB3 register interface on ``pclk``, and the test
pins. Every input is sampled by a register with no logic ahead of it, and every
output is driven by a register. The function behind the ports is defined in the
Specification.

2 Ports
=======

The ports are listed below by interface. Directions are seen from the block.

=======================  =====  ======  =====  ===================================================
Port                     Dir    Width   Clock  Description
=======================  =====  ======  =====  ===================================================
``clk``                  in     1       --     core clock, 1.0 GHz
``rst_n``                in     1       --     core reset, active low, asynchronous assertion
``in_valid``             in     1       clk    input beat
``in_sof``               in     1       clk    beat 0 of line 0 of a stripe
``in_sol``               in     1       clk    beat 0 of a line
``in_frame_start``       in     1       clk    with ``in_sof``, first stripe of a frame
``in_luma``              in     10      clk    luma, unsigned
``in_mv_x``              in     11      clk    vector x, two's complement quarter pixels
``in_mv_y``              in     11      clk    vector y, two's complement quarter pixels
``out_valid``            out    1       clk    output pixel
``out_sof``              out    1       clk    pixel (0, 0) of a stripe
``out_sol``              out    1       clk    pixel 0 of a row
``out_frame_start``      out    1       clk    with ``out_sof``, first stripe of a frame
``out_luma``             out    10      clk    refined luma
``fill_prev_valid``      in     1       clk    previous-frame fill beat
``fill_prev_sof``        in     1       clk    first beat of a prefill
``fill_prev_sol``        in     1       clk    beat 0 of a window line
``fill_prev_data``       in     128     clk    words 2k (bits 63:0) and 2k+1 (bits 127:64)
``fill_next_valid``      in     1       clk    next-frame fill beat
``fill_next_sof``        in     1       clk    first beat of a prefill
``fill_next_sol``        in     1       clk    beat 0 of a window line
``fill_next_data``       in     128     clk    words 2k and 2k+1
``pclk``                 in     1       --     APB clock, 100 MHz
``presetn``              in     1       --     APB reset, active low, asynchronous assertion
``apb_psel``             in     1       pclk   APB3 select
``apb_penable``          in     1       pclk   APB3 enable
``apb_pwrite``           in     1       pclk   APB3 direction
``apb_paddr``            in     12      pclk   byte address, bits 1:0 ignored
``apb_pwdata``           in     32      pclk   write data
``apb_prdata``           out    32      pclk   read data
``apb_pready``           out    1       pclk   transfer complete
``apb_pslverr``          out    1       pclk   transfer error
``test_mode``            in     1       --     scan test mode, static
``scan_en``              in     1       --     scan shift enable
``scan_in``              in     9       --     chain inputs, 0 to 7 on clk, 8 on pclk
``scan_out``             out    9       --     chain outputs
=======================  =====  ======  =====  ===================================================

3 Registers
===========

The registers are 32 bits wide at byte addresses on a 4-byte grid. Unlisted
bits read 0 and ignore writes. An address that is not listed completes with
``apb_pslverr = 1``, reads 0 and changes nothing. Reads return the pending copy
(Specification, section 9), except ``CTRL.CLAMPING``, which returns the active
``LIMITED``.

========  ================  ======  ==============  =====================================================
Address   Name              Access  Reset           Fields
========  ================  ======  ==============  =====================================================
0x000     ``ID``            RO      0x4544521N      N = ``NUM_ORIENT``, writes ignored without error
0x004     ``CTRL``          RW      0x00000001      [0] ``ENABLE``. [1] ``COMMIT``, write 1 to set, reads
                                                    1 until the set is taken, and writing 0 has no
                                                    effect. [2] ``LIMITED`` (release 1.1), output
                                                    luma clamped to 64..940, reset 0. [3]
                                                    ``CLAMPING`` (release 1.4), read-only, the active
                                                    ``LIMITED``, reset 0
0x008     ``STATUS``        W1C     0x00000000      sticky errors, bits below
0x00C     ``FRAME_LINES``   RW      0x00000870      [11:0] lines per stripe, 2160
0x010     ``EDGE_THRESH``   RW      0x00400010      [9:0] ``AGREE`` 16, [25:16] ``STEP`` 64
0x014     ``BLEND_GAIN``    RW      0x00000020      [7:0] ``GAIN`` 32
0x020     ``HCOEF0``        RW      0x00004000      phase 0: tap t in bits [8t+7:8t], signed
0x024     ``HCOEF1``        RW      0xFE1036FC      phase 1: -4, 54, 16, -2
0x028     ``HCOEF2``        RW      0xFC2424FC      phase 2: -4, 36, 36, -4
0x02C     ``HCOEF3``        RW      0xFC3610FE      phase 3: -2, 16, 54, -4
0x030     ``VCOEF01``       RW      0x10300040      [7:0] phase 0 tap 0 (64), [15:8] phase 0 tap 1 (0),
                                                    [23:16] phase 1 tap 0 (48), [31:24] phase 1 tap 1 (16)
0x034     ``VCOEF23``       RW      0x30102020      phase 2 (32, 32) and phase 3 (16, 48), as above
========  ================  ======  ==============  =====================================================

``ENABLE``, ``LIMITED``, ``FRAME_LINES``, ``EDGE_THRESH``, ``BLEND_GAIN``,
``HCOEF*`` and ``VCOEF*`` form the set that is taken at a frame start.
Coefficients have six fraction bits.

``LIMITED`` is a field of release 1.1. A ``CTRL`` write sets the pending copy
of ``ENABLE`` and ``LIMITED`` from bits 0 and 2 of the data, and a ``CTRL`` read
returns both pending copies with ``COMMIT`` in bit 1. While the active
``LIMITED`` is 1, every output luma is clamped to 64..940 (Specification,
section 5.8), whatever ``ENABLE`` is. While it is 0, the output is that of
release 1.0 bit for bit. A ``clk`` reset clears both copies, and a ``presetn``
reset alone leaves them.

``CLAMPING`` is a field of release 1.4. It reads the active ``LIMITED``, the
copy taken at the last frame start, so software can see whether the frame in
progress is clamped. Writes to bit 3 are ignored. A ``clk`` reset clears it
with the active copy, and a ``presetn`` reset alone leaves it. Bits 0 to 2 and
the other registers are those of release 1.1.

The ``STATUS`` bits are listed below.

=====  ===================  ==========================================
Bit    Name                 Set by (Specification section)
=====  ===================  ==========================================
0      ``LINE_SHORT``       3
1      ``LINE_LONG``        3
2      ``GAP_SHORT``        3
3      ``SOF_EARLY``        3
4      ``STRAY_BEAT``       3
5      ``FILL_PREV_BEAT``   7.4
6      ``FILL_PREV_SHORT``  7.4
7      ``FILL_NEXT_BEAT``   7.4
8      ``FILL_NEXT_SHORT``  7.4
=====  ===================  ==========================================

4 Transfers That Meet
=====================

The cases below are those where two requests meet on one register, memory or
state. Each row gives the outcome, or says that the order is free.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
APB write to a setting in the clock in which the    The take copies the value from before the write, and the
set is taken at a frame start                       write stays pending. Software cannot time a write to a
                                                    ``clk`` edge, so which side of the take a write lands is
                                                    free. ``COMMIT`` decides what is taken.
``COMMIT`` write in the clock of a take             ``COMMIT`` stays set and the set is taken at the next frame
                                                    start.
``CTRL`` write in the clock of a take               The take copies ``ENABLE`` and ``LIMITED`` from before the
                                                    write, and the written values stay pending. If the write
                                                    sets ``COMMIT``, they are taken at the next frame start.
                                                    Which side of the take the write lands is free, as above.
``CTRL`` read in the clock of a take (release 1.4)  The read returns ``COMMIT`` at 1 with the old
                                                    ``CLAMPING``. A read in a later clock returns ``COMMIT``
                                                    at 0 with the new value. Both bits are answered in one
                                                    clock and always agree. Which side of the take a read
                                                    lands is free.
Error event and ``STATUS`` write-one-to-clear of    The bit stays set.
the same bit in one clock
Fill beat and a read of the same bank               The read wins. The beat is outside its window, is not
                                                    written, and sets ``FILL_*_BEAT``.
Fill beat of the previous and the next frame in     Independent: they write different macros.
one clock
``rst_n`` asserted during an APB transfer           The transfer ends with ``apb_pslverr = 1``, or may complete
                                                    normally when ``apb_pready`` rises within four ``clk``
                                                    periods after ``rst_n`` falls. A write that the ``clk`` side
                                                    had done before the reset has landed and is cleared by it,
                                                    and a read that completes normally returns its own data. A
                                                    transfer whose request rises after the ``clk`` side has left
                                                    its reset completes normally, unless a ``pclk`` edge fell
                                                    inside that reset (Specification, section 8.2). It then ends
                                                    with ``apb_pslverr = 1`` and no effect. The read data of a
                                                    transfer that a ``clk`` reset ends with ``apb_pslverr = 1``
                                                    is not defined.
``rst_n`` pulse shorter than the APB synchronizer   The first request seen high after the reset is acknowledged
                                                    with the abort bit, and ends with ``apb_pslverr = 1`` and no
                                                    effect.
``presetn`` asserted while a request is raised      The request falls. Whether the ``clk`` side had already done
                                                    the access is free. No later transfer starts before the
                                                    acknowledge has fallen.
APB access in the first cycle after ``presetn``     ``apb_pready`` stays low until the APB side leaves reset, and
rises                                               the transfer then completes normally.
Input beat in the first cycles after ``rst_n``      Ignored up to the beat sampled at edge ``k + 2``. The beat at
rises                                               ``k + 3`` is accepted (Specification, section 8.2).
``in_sof`` and a fill ``sof`` beat in one clock     Independent. The prefill may begin while the block is idle or
                                                    in lines 0 and 1 of the stripe.
==================================================  ============================================================

5 Timing at the Ports
=====================

Input delays are 400 ps on ``in_*`` and 500 ps on ``fill_*``, and the output delay
is 450 ps on ``out_*``, all counted from the mean clock arrival at the block's
registers. APB ports have 40% of the ``pclk`` period. Scan ports have 40% of the
10 ns shift period. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF.
