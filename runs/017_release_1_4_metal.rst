=================================================
Run 017: CTRL Bit 3 as a Metal-Only Change
=================================================

1 Run
=====

Release 1.4 was made on the working tree of commits 4f07614 and 1f4c874
from the final layout of release 1.3 (run 016, DEF ``c38860ed8f647214``),
by ``make metal-layout`` and ``signoff run signoff/avesta_edr_metal.toml
--record``. The stage maps the ``CTRL`` bit 3 read cone onto unused spares
and routes only the changed nets with every other wire held (Integration
Notes, section 12). ``make metal-start`` found the recorded checksum of
release 1.3 before the change began. The change itself took under two
minutes.

Both patches apply after the release 1.1 patch, and all twelve bench runs
pass at 909 ps with the internal checks bound (``make
metal-internal-checks``). The new checks were seen to fail on release 1.1's
RTL (``limited`` and ``limited_reset``) and on an RTL copy in which bit 3
reads the pending ``LIMITED`` (``registers``, ``limited`` and
``limited_reset``). With the locked bench, ``+test=core_reset`` at 909 ps
still stops with its own planning error, and with the corrected bench it
passes, at 1 ns with the same log as before.

2 Attempts
==========

The first change mapped the 19 gates of the cone, synthesized with every
input arriving 60 ps after the edge, onto the nearest unused spares to
``u_regs.rdata[3]``. Sign-off failed setup and slew:

.. code-block:: text

   fail setup/func/SS: -0.007086 ns, u_regs.cfg_limited$_SDFF_PP0_/QN to u_regs.rdata[3]$_DFFE_PP_/D
   fail slew/func/SS: 3 pins over; worst spare_g13_nand2/B 0.3542 ns (at most 0.32)

Synthesis had fed the active ``LIMITED``, whose register stands about 55 um
east of the read register, into the first of seven gates. Each of the weak
NAND2 and NOR2 spares then drove a wire of 20 to 40 um between groups, at
48 to 147 ps a gate. The cone's constraints now give the active ``LIMITED``
and the old D net late arrivals, so that both enter the last gate (an
OAI21), and each gate takes the spare nearest to the mean of its inputs'
places and the read register's. The tie-high net of group g32 then lost all
its loads, and the held route stopped on a listed net that it could not
route. A net left with one pin is now passed over, unrouted.

An earlier change had been signed off on a layout that make had rebuilt by
the flow's rules from the patched netlist, as run 016 records. That
sign-off failed 169,106 base-layer changes and is not counted.

3 Result
========

The change took 19 spares in nine groups and routed 54 nets:

.. code-block:: text

   metal: 19 spares used, 19 new nets
   metal: 54 nets to route
   route_held: 33989 nets held as 588485 special shapes, 54 nets to route

Sign-off passed with 29 checks and nothing open:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS avesta_edr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of release 1.3 (run 016) and release 1.4 are listed below.

=========================================  ================  ================
Figure                                     Release 1.3       Release 1.4
=========================================  ================  ================
Cells added, removed, moved, resized       705, 0, 0, 0      0, 0, 0, 0
Base-layer changes (frozen)                --                0
Spares used                                --                19 (9 groups)
Nets routed again                          162               54 (goal 54)
Setup slack, func SS / shift SS (ps)       +29.95 / +174.4   +29.9 / +161.8
Setup slack into rdata[3] at SS (ps)       +300.3            +162.3
Hold slack, SS / FF (ps)                   +13.6 / +2.5      +13.2 / +2.5
Ends under +2 ps at SS and FF              0                 0
Mean clk arrival, registers, SS / FF (ps)  238.9 / 135.3     238.9 / 135.3
Port registers' mean, SS / FF (ps)         240.9 / 140.6     240.9 / 140.6
Clock slew, sign-off (ps)                  29.8              30.2
Power on the workload at 909 ps            72.42 mW          72.43 mW
Static IR drop                             1.596 %           1.596 %
Worst reach, general / close regions (um)  19.6 / 15.6       50.1 / 46.7
=========================================  ================  ================

The shift-mode setup slack fell to +161.8 ps, on ``u_bridge.addr_word[7]``
to ``u_regs.rdata[22]``, a crossing path timed in the shift mode: a gate of
the cone on that register's output adds load and wire to the read
multiplexer's paths. The project's scripts passed on the changed layout:
the bench at 909 ps with the internal checks, scan shift through all nine
chains with the 96 spare flops named (none used), the four-state reset on
the patched RTL and netlist, the clock report against release 1.1 (shifts
of 0.6, 0.3, 3.0 and 1.6 ps), the stage table (spread 93.6 ps), the
floorplan check and the spare check with the 19 used spares named, and the
SLVT share (11.4 %).

4 Open
======

The change took the NAND2 of eight groups and the NOR2 of seven around the
register file. The nearest unused NAND2 now lies up to 50.1 um from a logic
cell (46.7 um in the close regions), against the 20 um and 16 um of release
1.3. The spare check reports that reach after a metal change and does not
judge it, so a next change must take those kinds from farther groups or
map onto the AND2, OR2, AOI21 and OAI21 that the groups still hold.
