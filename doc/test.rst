======================
AVESTA-EDR Scan Test
======================

1 Scan Architecture
===================

AVESTA-EDR has full scan on its two clocks. Every flip-flop of the
synthesized netlist is a rising-edge ``DFFHQNx1`` to ``DFFHQNx3``, which the
floorplan step replaces with its scan twin ``SDFHx1`` to ``SDFHx3``. These
cells have a QN output only, so a value is inverted at every flop of a chain.
The four clearing flops of the two reset synchronizers (``DFFASRHQNx1``) have
no scan twin and stay out of the chains, as do the 47 clock gates and the ten
SRAM macros. The netlist has no falling-edge flop and no latch.

With ``test_mode`` high, each reset synchronizer is bypassed by its reset
port, so the tester drives ``rst_n`` and ``presetn`` directly. ``scan_en``
selects the SI input of every scan flop and is wired to the SE pin of every
clock gate, so the flops behind a clock gate (7,264 of the 7,887 in run 006)
shift with the others.

The nine chains of run 006 (7,887 scan flops) are listed below.

=====  =======  ======  ===============  ================  ========
Chain  Clock    Flops   Input            Output            Polarity
=====  =======  ======  ===============  ================  ========
0      clk      976     ``scan_in[0]``   ``scan_out[0]``   true
1      clk      976     ``scan_in[1]``   ``scan_out[1]``   true
2      clk      976     ``scan_in[2]``   ``scan_out[2]``   true
3      clk      975     ``scan_in[3]``   ``scan_out[3]``   inverted
4      clk      975     ``scan_in[4]``   ``scan_out[4]``   inverted
5      clk      975     ``scan_in[5]``   ``scan_out[5]``   inverted
6      clk      975     ``scan_in[6]``   ``scan_out[6]``   inverted
7      clk      975     ``scan_in[7]``   ``scan_out[7]``   inverted
8      pclk     84      ``scan_in[8]``   ``scan_out[8]``   true
=====  =======  ======  ===============  ================  ========

No chain crosses clocks. The ``clk`` chains differ in length by one flop at
most, so a load of the ``clk`` chains takes 976 shift clocks. Chains of odd
length deliver their bits inverted. Shift runs at 10 ns on both clocks, and
the scan ports have 40% of that period (Interface, section 5).

Release 1.1 adds the two ``LIMITED`` flops as scan flops of their clock gates'
chains (Floorplan, section 13). ``u_regs.limited_pending`` follows
``u_regs.vcoef_pending[9]`` in chain 5 (flop 430), and ``u_regs.cfg_limited``
follows ``u_regs.cfg_vcoef[62]`` in chain 6 (flop 162). The chains of release
1.1 (7,889 scan flops) are listed below. A load still takes 976 shift clocks.

=====  =======  ======  ========
Chain  Clock    Flops   Polarity
=====  =======  ======  ========
0      clk      976     true
1      clk      976     true
2      clk      976     true
3      clk      975     inverted
4      clk      975     inverted
5      clk      976     true
6      clk      976     true
7      clk      975     inverted
8      pclk     84      true
=====  =======  ======  ========

Release 1.2 is a new layout of the release 1.1 netlist at 909 ps, stitched
by the same scripts (run 013). Its 7,889 scan flops form the chains below,
and a load still takes 976 shift clocks.

=====  =======  ======  ========
Chain  Clock    Flops   Polarity
=====  =======  ======  ========
0      clk      976     true
1      clk      976     true
2      clk      976     true
3      clk      976     true
4      clk      976     true
5      clk      975     inverted
6      clk      975     inverted
7      clk      975     inverted
8      pclk     84      true
=====  =======  ======  ========

2 Stitching
===========

The chains are stitched by location after the first global placement, by
``flow/scan_stitch.tcl``. The script runs in the ``POST_GLOBAL_PLACE_TCL``
hook of stage ``3_3_place_gp``, on the database of that stage, so the
resizing and detailed placement that follow see the final chains. It stops
with an error on a flop whose clock pin does not trace back to ``clk`` or
``pclk`` through buffers and clock gates, on an inverted clock and on any
falling-edge flop or latch.

The flops of each clock are ordered as follows.

1. The ``clk`` flops are sorted by x and cut into eight columns of equal
   count, chain 0 to the west and chain 7 to the east. ``pclk`` forms one
   column.
2. Each column is split at its median x. The chain runs north through the
   west half and back south through the east half, in bands of eight rows
   (2.16 um) taken in alternating directions, so both of its ends lie near
   the south edge where the scan ports are placed.
3. The first stage of each synchronizer (``u_regs.u_req_sync.meta``,
   ``u_bridge.u_ack_sync.meta`` and ``u_bridge.u_core_reset_sync.meta``) is
   followed directly by its second stage, so its output reaches no other
   flop even while ``scan_en`` is high. No chain ends on a first stage.

Once the clock tree is built, the hook after the tree
(``flow/cts_post.tcl``) orders each chain again before timing is repaired. A
chain keeps its flops and its synchronizer pairs, but the flops that share a
clock leaf net now follow each other, nearest first, and the leaves follow
each other by distance from the chain's start. A link between two flops of
one leaf sees almost no skew and needs no hold buffer, while a link between
leaves can see the full skew of the tree. In run 006 the chains have 7,381
links within a leaf and 497 between leaves, against 4,334 and 3,540 when the
order was by location alone (run 004), when those 3,540 links took 3,963
hold buffers.

``scan_in[i]`` drives the SI pin of the first flop of chain i. The RTL ties
``scan_out`` low, so the tie cell of each output is removed and a
``BUFx2_ASAP7_75t_L`` placed beside the last flop drives the port
(``scan_out_driver_i``). Each SI pin takes the QN net of the flop before it.
The stage log prints a table of the chains, and
``reports/asap7/avesta_edr/base/scan_chains.txt`` in the flow folder lists
every flop with its chain and position.

3 Checks
========

3.1 Equivalence
---------------

The stitched netlist must stay equal to the RTL in the functional mode
(``scan_en`` = 0, ``test_mode`` = 0). ``make equivalence NETLIST=FILE`` proves
it, with ``scan_out`` left out of the comparison, since the RTL drives those
outputs low.

3.2 Scan Shift
--------------

``make scan-shift`` simulates the placed netlist
(``$(BUILD)/layout/placed.v``, or ``SCAN_NETLIST``) with the platform's
cell models and the SRAM models of ``models/``, in four states from an
unknown start. ``tests/scan/scan_chains.py`` first counts the scan flops of
each clock in the netlist. The testbench ``tests/scan/scan_shift_tb.sv``
holds ``test_mode`` and ``scan_en`` high, the resets inactive and every
other input at 0. It shifts the eight ``clk`` chains with ``pclk`` stopped
and then chain 8 with ``clk`` stopped. Each chain is given 0011 0011
followed by its own pseudo-random sequence.

Every flop starts unknown, so the first clock after which ``scan_out[i]`` is
known gives the length of the chain. A chain passes when the following
conditions hold.

* The 128 bits after that point equal the bits shifted in, inverted when the
  length is odd.
* A ``clk`` chain is as long as the ``clk`` count divided by eight, rounded
  either way (975 or 976 flops in runs 006 and 009), and the ``clk`` chains hold every ``clk`` scan
  flop together.
* Chain 8 holds every ``pclk`` scan flop.
* Its output does not move while only the other clock runs.

``make scan-shift-selftest`` holds the SI pin of the middle flop of chain 3
low in a copy of the netlist. The same testbench must then fail.

3.3 Reset
---------

``make reset-x`` simulates the RTL and the synthesized netlist in four
states, each from an unknown start, with the testbench
``tests/reset/reset_x_tb.sv``. ``rst_n`` and ``presetn`` are low from the
start and rise after 40 ``clk`` cycles, a quarter period after an edge of
their own clock. Every valid, select and enable input stays low,
``test_mode`` and ``scan_en`` stay low, and the data inputs are held at 0 in
one run and unknown in a second. From the release of the later reset, for
400 ``clk`` cycles (40 ``pclk`` cycles), the testbench reads every output
bit of ``out_valid``, ``out_sof``, ``out_sol``, ``out_frame_start``,
``out_luma``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` half a
period after each edge of its clock. Any unknown bit fails the run, which
then lists each unknown output with its bits and the time it was first seen.

4 Results
=========

The results on the current RTL are listed below. The layout was built by the
flow through the final database, with the chains stitched at global
placement.

=================================  ===========================  ===================================
Check                              Netlist                      Result
=================================  ===========================  ===================================
Equivalence, functional mode       global placement             equivalent
Equivalence, functional mode       detailed placement           equivalent
Equivalence, functional mode       detailed routing             equivalent
Scan shift, nine chains            detailed placement           pass, lengths as in section 1
Scan shift, nine chains            clock tree                   pass
Scan shift, nine chains            detailed routing             pass
Scan shift self-test               detailed routing             fails as required (chain 3 at 466)
Reset, data inputs 0               RTL and synthesized          pass, no unknown output bit
Reset, data inputs unknown         RTL and synthesized          pass, no unknown output bit
=================================  ===========================  ===================================

The same checks passed on release 1.2 in run 013: scan shift through the
nine chains of the routed netlist, the four-state reset of the RTL and the
synthesized netlist, and the equivalence checker's proof of the final
netlist against the release 1.1 sources in 9 s (Tool Setup, section 3).
Each simulation takes about 3 s, and each equivalence run about 12 s.

Sign-off checks the clock-domain crossings of the final netlist in every
whole run. Run 003, the first whole sign-off, did so with the chains
stitched, and its record lists the crossings among the checks that passed.
Runs 005, 007, 008, 009, 010, 014 and 015 passed them again, since each
ended in ``SIGNOFF PASS`` and none lists the crossings among the checks that
did not apply. The check takes ``scan_en`` and ``scan_in`` as 0 and does not
search along the chains, so a chain that ended on a synchronizer's first
stage would not show there. The stitching scripts stop on such a chain
instead (section 2).

5 Releases 1.3 and 1.4
======================

Release 1.3 adds 96 spare scan flops (``SDFHx1``, LVT) to the layout of
release 1.2, two in each spare group (Floorplan, section 15). Their D, SI,
SE and CLK pins are tied low, so they take no clock and stay out of the
chains until a change uses one. The nine chains of release 1.2 and their
7,889 flops (section 1) are kept as they are. Release 1.4 maps its
change onto logic spares alone and uses no spare flop, so its chains are
those of release 1.3. A spare flop that a later change takes is stitched
into a ``clk`` chain behind a flop of its own clock leaf (Integration Notes,
section 12.3).

The scan flop count of ``make scan-shift`` (section 3.2) and the floorplan
check (Floorplan, section 8) read the spare table (``flow/spare_cells.csv``)
and pass the unused spare flops by name. The count leaves them out, fails if
one of them reaches ``clk`` or ``pclk``, and still fails on any other flop
off a chain clock. The floorplan check fails on any plain flop and on any
other scan flop whose SI or SE is not on a chain. On release 1.4 the
spares that the change used are named in a list of their own and are
checked as ordinary cells.

The results are listed below.

=================================  ========================  ========================
Check                              Release 1.3 (run 016)     Release 1.4 (run 017)
=================================  ========================  ========================
Scan flops on the chains           7,889                     7,889
Unused spare flops passed by name  96                        96
Scan shift, nine chains            pass                      pass
Floorplan check, scan item         pass                      pass
Equivalence of the final netlist   pass                      pass
Four-state reset                   not repeated              pass
=================================  ========================  ========================

Release 1.3 keeps the function of release 1.2. Sign-off proves its final
netlist against the release 1.1 sources, and the four-state reset run is
not repeated on it. Release 1.4 is proved against the patched sources of
its change (Verification, section 11).
