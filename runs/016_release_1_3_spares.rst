===============================================
Run 016: Spare Cells in the 1.1 GHz Layout
===============================================

1 Run
=====

Release 1.3 was built on the working tree of commits f07891b to f036bb3
from the routed layout of release 1.2 (final DEF ``2c2ce854b12f549d``, run
014), by ``make spare-layout`` and ``signoff run
signoff/avesta_edr_spare.toml --record``. The stage places 48 spare groups
of 14 cells (Floorplan, section 15), routes their 96 tie nets with every
other net held, and runs the release's repair twice on sign-off's
parasitics. From the stored layout of release 1.2 the whole stage took
about 9 minutes, of which sign-off's two extractions took 3.5.

2 Attempts
==========

The first plan took group centres for a reach of 19 um (15 um in the close
regions) and put 686 cells in 49 groups on the free sites. The held route of
the tie nets stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_g38_oai21/B (OAI21xp5_ASAP7_75t_L).
   Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The OAI21 stood under two M2 wires of ``u_edge_detect`` (``_02231_`` and
``_02577_``), which the held route may not move. The plan now reads the
layout's M1 and M2 signal wiring and its V1 and V2 vias and keeps every
spare site clear of them.

The second plan routed its 98 tie nets with no violation, and no other net
of release 1.2 changed in the DEF. One round of repair at a 3 ps margin
inserted 31 hold buffers for 36 ends. Sign-off then failed three checks:

.. code-block:: text

   fail pins: 114378 supply pins are on no net of their kind: FILLER_0_1008/VDD, ...
   fail clock_tree: 98 changes: spare_g00_flop0 (added), spare_g00_flop1 (added), ...
   fail hold_slack_ns: 0.001824 (at least 0.002)

The repair had read a database that came back from DEF, which carries no
supply connection rules, so the fill cells that it placed again were left
off VDD and VSS. ``flow/def_to_db.tcl`` now sets the rules and connects.
The clock tree check counts every new flop as an added sink, the spare
flops too although their clock pins are tied, so they stand under the
frozen table's ``except`` with that reason. The hold miss was
``wd_in[18]`` of ``u_gather.u_prev.bank[2]`` at FF, which had +5.3 ps
before the repair and +1.8 ps after it: the repair buffered ``wd_in[20]``
of the same macro and so unloaded the write-data net that both share. The
repair now runs a second round on a new extraction.

The project's spare check then failed the reach on the second plan: 49
figures over the limits, up to 22.5 um to a spare flop. Where wiring kept
the sites near a centre, a group's cells had spread up to 9.6 um (group
g30). The plan now takes centres for a reach of 18 um (14 um), measures the
reach again from the placed cells and adds a group where a logic cell
misses a kind. None had to be added, and the plan has 48 groups of 14
cells, 672 in all.

Last, the project's scripts on the finished layout called make targets
whose prerequisite ``final.def`` has a flow rule. The layout folder has no
stage keys, so make ran the whole flow there and wrote over the layout of
release 1.3 (and, in the same way, over a first layout of release 1.4). The
scripts now take the stage's final files as they are (``make -o``).
Release 1.3 was built again from its change stage and gave the same final
DEF, ``c38860ed8f647214``. Its GDS differed only in the dates that the
stream writer stamps, so the GDS is compared with the dates zeroed
(``scripts/gds_digest.py``).

3 Result
========

The stage removed 564 fill cells and placed 672 spares. The two repair
rounds read sign-off's parasitics:

.. code-block:: text

   ECO: worst setup 28.8 ps, worst hold 0.9 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 31 hold buffers.
   ECO: 62 nets routed again
   ECO: worst setup 28.8 ps, worst hold 1.9 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 4 nets routed again

Sign-off passed with 29 checks and nothing open:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         note: clock_tree: frozen.except allows 96 changes
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS avesta_edr_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of release 1.2 (run 014) and release 1.3 are listed below.

=========================================  ================  ================
Figure                                     Release 1.2       Release 1.3
=========================================  ================  ================
Placed cells                               30,921            31,626
Cells added, removed, moved, resized       --                705, 0, 0, 0
Spare cells (groups)                       --                672 (48)
Hold buffers of the stage                  --                33
Nets routed again                          --                162 (goal 162)
Setup slack, func SS / shift SS (ps)       +30.0 / +174.9    +30.0 / +174.4
Hold slack, SS / TT / FF (ps)              +11.6 / +5.8      +13.6 / +7.9
                                           / +0.5            / +2.5
Ends under +2 ps, func and shift FF        10 and 10         0 and 0
Mean clk arrival, registers, SS / FF (ps)  238.9 / 135.3     238.9 / 135.3
Port registers' mean, SS / FF (ps)         240.9 / 140.5     240.9 / 140.6
Sign-off clock skew, port skew (ps)        26.9, 17.9        26.9, 17.9
SLVT share                                 11.7 %            11.4 %
Power on the workload at 909 ps            72.42 mW          72.42 mW
Leakage                                    1.350 mW          1.351 mW
Static IR drop                             1.596 %           1.596 %
Router violations, DRC, LVS                0, pass, pass     0, pass, pass
=========================================  ================  ================

The mean arrivals are the project's clock report against release 1.1
(shifts of 0.6 and 0.3 ps for the registers, 3.0 and 1.6 ps for the port
registers, limit 10 ps). The SLVT share falls because the spares add LVT
and RVT cells. The ends under +2 ps before and after are listed in
``hold_ends_1.3.rst``, and the stage table (``stage_table_1.3.rst``) keeps
the spread of 93.6 ps. The spare check passed with a worst reach of 19.6 um
in the general regions and 15.6 um in the close regions. Scan shift passed
on all nine chains with the 96 spare flops left out by name, and the
floorplan check passed with them named.

4 Not Checked
=============

The bench, the four-state reset and equivalence to the RTL are release
1.2's function and were run by sign-off only. The hold-buffer table by
class (``hold_buffers_1.2.rst``) was not made again, because it reads the
tree stage of the layout folder, and the tree of release 1.3 is release
1.2's.
