=============================
AVESTA-EDR Integration Notes
=============================

1 Block
=======

AVESTA-EDR is delivered as one flat hard macro, ``avesta_edr``, for a single
instance on the chip. It sits between the vector-gather block on its west side
and the chroma and display path on its east side, with the fetch unit across a
channel to the north. Ports and registers are given in the Interface document
and the function in the Specification.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff`` from the final
layout. Each timing view comes from a session of its own corner, with
parasitics extracted from the routed layout by OpenROAD's extractor and the
platform's rules.

==========================  ======================================================
File                        Contents
==========================  ======================================================
``avesta_edr.gds``          layout, with the cells and macros as instances and the
                            pin shapes on the metal layers
``avesta_edr.lef``          abstract with pins and obstructions
``avesta_edr.v``            final netlist, with scan chains stitched
``avesta_edr_ss.lib``       timing model at SS (0.63 V, 100 C)
``avesta_edr_ff.lib``       timing model at FF
``avesta_edr_ss.spef``      parasitics of the routed layout
``avesta_edr_ff.spef``      parasitics of the routed layout
``avesta_edr_func.sdc``     functional constraints as the timing models were built,
                            with propagated clocks
``func.sdc``, ``shift.sdc`` the block's constraints by mode
==========================  ======================================================

The timing models are written without port drivers, so that no arc counts the
driver of the clock port. The SRAM macros have typical timing views only, so
every arc through them is an estimate.

3 Pins and Supplies
===================

Pins are placed by interface on the edges listed below, on M2 to M7.

=============================================  ==================================
Pins                                           Edge
=============================================  ==================================
``in_*``                                       west, between the line buffers and
                                               the reference band
``out_*``                                      east
``fill_prev_*``                                north, west half
``fill_next_*``                                north, east half
``apb_*``, ``pclk``, ``presetn``, ``clk``,     south, with ``clk`` at the centre
``rst_n``, ``scan_*``, ``test_mode``
=============================================  ==================================

``VDD`` and ``VSS`` are straps on M8 and M9, which are the block's supply
pins. The top-level grid connects to them from above. The block uses no signal
routing above M7.

4 Timing at the Boundary
========================

Port budgets count from the mean clock arrival at the block's registers. The
top level must deliver ``in_*`` within 400 ps and ``fill_*`` within 500 ps of
that arrival, and allow 450 ps after it for ``out_*``. APB ports have 40% of
the ``pclk`` period. The clock insertion delay inside the block must be
matched by the abutting blocks, and the clock report gives it for each
corner.

``clk`` and ``pclk`` are asynchronous. The only paths between them are the
bridge's request, acknowledge and held data, and the reset status of the
``clk`` domain, each through a two-flop synchronizer.

5 Resets and Test
=================

``rst_n`` and ``presetn`` may be asserted asynchronously and are released
inside the block. ``presetn`` must stay low for at least two ``pclk`` periods.
``test_mode`` is static. In scan test, nine chains run from ``scan_in[i]`` to
``scan_out[i]`` with ``scan_en`` high, chains 0 to 7 on ``clk`` and chain 8 on
``pclk``. Chains 0 and 1 are of odd length, so their patterns come out
inverted.
