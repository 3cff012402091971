=============================
AVESTA-EDR Integration Notes
=============================

1 Block
=======

AVESTA-EDR is delivered as one flat hard macro, ``avesta_edr``, in ASAP7, for a
single instance on the chip. It sits between the vector-gather block on its
west side and the chroma and display path on its east side, with the fetch
unit across a channel to the north. The die is 186.786 x 135.000 um and holds
ten SRAM macros. Ports and registers are given in the Interface document and
the function in the Specification.

This document describes release 1.2, the function of release 1.1 closed at
909 ps (1.1 GHz) in a new layout that drops into the chip floorplan of
release 1.1. Both bins of the SoC are the same silicon, and hold and the
port budgets do not depend on the period, so release 1.2 serves the 1.0 GHz
bin as well and replaces release 1.1 as the hand-off. The die, the pins and
their order, the M8 and M9 supply straps, the latency of 24 clocks and the
fill windows are those of release 1.1, and the mean ``clk`` arrival at the
registers and at the port registers is within 3.0 ps of release 1.1
(section 4). The figures come from run 014, a clean rebuild of commit
e8ed16d that sign-off passed for all three releases. The final DEF of
release 1.2 has sha256
``2c2ce854b12f549de53ede20f2fed85ced0c1c522489f12a681999cebaa2a3ed``.
Release 1.1 (sha256
``828c6e1d30deb796aebf9b05541824e9b536894fb182ce84341a29e76234788f``, figures
of run 009) added the limited-range output (``CTRL.LIMITED``, section 7) to
release 1.0 (sha256
``bff9eab2b186237a82daf961af71843265a8fbb47a9ba3f44769a2eba9b2fdc2``, figures
of run 006), and run 014 rebuilt both byte for byte.

Releases 1.3 and 1.4 keep the layout of release 1.2. Release 1.3 adds 48
groups of spare cells in its free sites without moving a cell, and replaces
release 1.2 as the hand-off and the base-layer tape-out (section 11).
Release 1.4 adds the read-only ``CTRL.CLAMPING`` in the metal and via layers
of release 1.3 alone (section 12), and ``make handoff`` builds its views,
views 1.4.1, with late and early timing models for both modes (section 2).
Both keep the die, the pins and their order, the supply straps and the
clock tree of release 1.2. The figures of sections 3 to 10 are those of
release 1.2, and the clock arrivals of releases 1.3 and 1.4 are given in the
Clock Tree document, section 6.

Release 2.0 is the release 1.4 function in a compact outline of 80 % of the
die for a cost-down chip of the same family, with its own views (section
13). Releases 1.5 and 2.1 replace releases 1.4 and 2.0 as the two hand-offs:
they pass every stream and fill error on in the clock of the error, in new
layouts of both outlines (section 14). The Releases document lists every
release with its commit, runs and checksums.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff`` from the final
layout of release 1.4, ``build/metal/layout/final.def`` and the GDS beside
it, timed with ``clk`` at 909 ps (section 12.4). These are views 1.4.1: the
layout, netlist, parasitics and constraints of release 1.4 as before, and
eight timing models, late and early for each corner and mode. The views of
release 1.3 come from ``HANDOFF_DEF=build/spare/layout/final.def`` with
``HANDOFF_SIGNOFF=build/signoff/avesta_edr_spare``, and those of release 1.2
from ``HANDOFF_DEF=build/grade/layout/final.def`` with
``HANDOFF_SIGNOFF=build/signoff/avesta_edr_1g1``. The views of release 1.1
come from ``HANDOFF_DEF=build/eco/layout/final.def`` with
``HANDOFF_SIGNOFF=build/signoff/avesta_edr_eco`` and
``HANDOFF_PERIOD_PS=1000``, those of release 1.0 from
``build/layout/final.def`` and ``build/signoff/avesta_edr``, and ``HANDOFF``
and ``HANDOFF_WORK`` then name folders of their own. Every session reads the
routed layout or the views written from it, and each timing session holds
one corner and one mode. The views are built, never committed, and ``make
check-views`` reads them back and compares them with the layout and with the
sign-off run of that layout.

The files and the way each is made and checked are listed below, with CORNER
for ``ss`` or ``ff`` and MODE for ``func`` or ``shift``.

====================================  ===================================  ==============================================
File                                  Made by                              Checked against
====================================  ===================================  ==============================================
``avesta_edr.gds``                    copy of the layout's GDS             checksum of the layout's and sign-off's GDS
``avesta_edr.lef``                    OpenROAD abstract of the DEF         every pin's layer, edge and shapes, and the
                                                                           macro size, against the DEF
``avesta_edr.v``                      OpenROAD netlist of the DEF, fill,   checksum of the netlist that sign-off's
                                      tap and decap cells left out         equivalence checks read
``avesta_edr_CORNER.spef``            extraction with the platform's       sign-off's extraction of the same layout
                                      rules and via resistances
``avesta_edr_MODE_CORNER.sdc``        ``scripts/sdc_resolve.tcl`` on the   port slacks of the original constraints
                                      DEF and the handed parasitics
``avesta_edr_MODE_CORNER_late.lib``   late timing model (section 2.2)      every arc against the flat layout with
                                                                           sign-off's parasitics (section 2.3)
``avesta_edr_MODE_CORNER_early.lib``  early timing model (section 2.2)     as above
====================================  ===================================  ==============================================

The netlist is written the way sign-off writes its own from the DEF, so the
two files are equal byte for byte and the netlist needs no second proof. The
platform has one set of extraction rules, so both parasitics files hold the
same extraction. The technology LEF gives the cuts no resistance, and they
take the values of the platform's RC settings before extraction, as in
sign-off.

2.1 Constraints
---------------

The block's constraints count the port budgets from the mean clock arrival
at the registers through a procedure of the sign-off installation, which an
integrator does not have. The handed copies are named
``avesta_edr_MODE_CORNER.sdc`` and carry its result as plain
``-reference_pin`` options of ``set_input_delay`` and ``set_output_delay``.
Each copy is marked at its top as generated, with the script, the source file
and the checksum of the layout. It needs only the handed netlist, the handed
parasitics and the kit's cell and SRAM libraries, and it ends with
``set_propagated_clock [all_clocks]``.

The register nearest the mean arrival differs by corner, so each corner has
its own copy. The references of run 014, as sign-off chose them on the same
layout, are listed below. Releases 1.0 and 1.1 have references of their own.

========  ======  ============  ===========================================================
Clock     Corner  Mean arrival  Reference pin
========  ======  ============  ===========================================================
``clk``   SS      238.9 ps      ``u_edge_detect.g_vector[3].g_used.vector3_q[17]$_DFF_P_/CLK``
``pclk``  SS      101.9 ps      ``u_bridge.apb_prdata[30]$_SDFFE_PP0P_/CLK``
``clk``   FF      135.3 ps      ``u_edge_detect.orient_q[1]$_DFF_P_/CLK``
``pclk``  FF      55.6 ps       ``u_bridge.apb_prdata[5]$_SDFFE_PP0P_/CLK``
========  ======  ============  ===========================================================

2.2 Timing Models
-----------------

Each corner and mode has a late and an early model of the cell
``avesta_edr``, in libraries named after their files
(``avesta_edr_func_ss_late`` and so on). The top reads one corner and mode
at a time, the late model as the maximum library and the early model as the
minimum library (``read_liberty -max`` and ``read_liberty -min``), with
propagated clocks. The models carry the block's on-chip variation, so the top gives
the block's cell a derate of 1.0 on both sides
(``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``[get_lib_cells */avesta_edr]``) while its own cells keep theirs. The
functional models serve the functional analysis and the shift models the
scan shift analysis, in which ``scan_en`` is timed against both clocks.
The arcs that each model serves are listed below.

===================================  =============================  ==================================================
Analysis at the top                  Model                          Arcs
===================================  =============================  ==================================================
Setup into the block                 late, as maximum               setup arcs of every input and clock
Setup out of the block               late, as maximum               latest clock-to-output, latest clock-tree
                                                                    insertion
Hold into the block                  early, as minimum              hold arcs of every input and clock
Hold out of the block                early, as minimum              earliest clock-to-output, earliest clock-tree
                                                                    insertion
===================================  =============================  ==================================================

The model writer sets the derates, the port loads and the port delays of
its session's constraints aside, and builds every clock-to-output arc from
the maximum analysis of the session. Two sessions of each corner and mode
therefore write the models, and each timing group of a model is marked with
the session that wrote it:

- The released session reads early library copies as minimum and late ones
  as maximum, and gives the late model whole and the early model's setup
  and hold arcs.
- The early session reads the early copies as both, with early parasitics
  and transitions, and gives the early model's clock-to-output and
  clock-tree arcs, copied as whole timing groups.

The sessions carry the variation and the planned surroundings as follows:

- The library copies scale every cell delay by the constraints' cell derates
  (0.95 and 1.05, and 0.90 and 1.10 on the SRAM macros). In the early copies
  every pin holds the low end of its capacitance range, which a minimum
  analysis takes and the model writer's maximum analysis would not.
- The parasitics scale every resistance and capacitance by the square root
  of the wire derate of their side (0.95 and 1.05), so that each RC delay
  scales by the derate, and hold the constraints' 10 fF at each output's
  port node. The writer then counts the port net's own wire delay into that
  load, and the model's output pins carry the port net's own capacitance,
  scaled with their side.
- Every input, ``clk`` and ``pclk`` included, has the transition that the
  planned driver (``BUFx4_ASAP7_75t_R``) gives at its load, taken from the
  constraints' driver on the layout. The early session takes the earliest
  transitions on both sides.
- In the shift mode the reset ports keep their hold check, so that the
  shift models give the test-mode resets a hold arc. The block's shift
  constraints leave it out, because the tester holds them steady, and the
  top may do the same.

The models still leave out the following. Setup and hold arcs are single
values at the planned input transitions, and the clock-to-output tables are
indexed by the output load alone, so a transition or load other than the
planned ones moves the arcs: at twice the planned transition the flat arcs
change by the figures of section 2.4. The port net's wire delay is counted
for the planned 10 fF only. The models hold no paths inside the block and no
arcs from inputs to outputs (the block has none), and every arc through an
SRAM macro rests on its typical-only view and is an estimate.

2.3 Checks
----------

``make check-views`` reads each view back in plain OpenROAD or OpenSTA
sessions, without the sign-off procedure, and prints one line for each item,
with ``FAIL`` lines for every miss. It exits with an error on any miss, on a
missing file, on a session that does not end, and on a line of the LEF, DEF,
Liberty or session results that it cannot parse. The items and their
tolerances are listed below.

================  =======================================================  ==================
Item              Comparison                                               Tolerance
================  =======================================================  ==================
LEF pins          name, direction, layer, edge and every shape against     0.001 um
                  the DEF pin
LEF size          macro size against the DEF die                           0.001 um
Netlist           checksum against the netlist of sign-off's equivalence   exact
                  checks, whose run must be of the same DEF and must have
                  passed ``equiv`` and ``rtl``
GDS               checksum against the layout and sign-off's record        exact
Parasitics        every line against sign-off's extraction of the corner   exact, date aside
Model pair        library names, the same timing groups in the late and    exact
                  early model, and the session of every timing group
Setup and hold    late setup and early hold arcs of every input against    at or above the
                  the flat layout, for each capturing clock                flat arc to 0.5 ps,
                                                                           at most 5 ps or 3 %
                                                                           above
Clock-to-output   late arcs of every output at or above the flat layout's  to 0.5 ps, at most
                  latest arrival, early arcs at or below its earliest      8 ps or 5 % off
Clock insertion   late and early clock-tree arcs against the latest and    as setup and hold
                  earliest network latency of each clock
Constraints       port slacks of each copy against the original file on    1 ps
                  the handed netlist and parasitics, with no warning
                  while the copy is read
================  =======================================================  ==================

The flat side reads sign-off's netlist of the layout with sign-off's parasitics,
the mode's constraints with the port drivers replaced by their transitions,
propagated clocks and the constraints' 5% derates on cells and wires. An
input's setup arc is its latest data delay to a register plus the setup
time less the earliest clock delay there, and its hold arc the latest clock
delay plus the hold time less the earliest data delay, taken over every
register that it reaches, rise and fall apart, as the model writer takes
them. An output's arcs are its latest and earliest arrivals after the edge
of the launching clock. The model side is a wrapper with the block's ports
around one instance, read as the top reads the models (section 2.2), with the
flat session's clocks, output loads, transitions and derates. Each input's
external arrival, which the constraints count from the mean arrival at the
registers, comes to the model side as a number for each clock from the flat
session, so the model side names no internal object. Both sides must read
their constraints without a warning. The flat session runs again at twice
the planned transitions, and the check reports how far each kind of arc
moves.

``make check-views-selftest`` runs the check on a copy of the views in which
the LEF pin of ``in_valid`` has moved by 0.1 um, the netlist has one byte
more, the early FF functional model's clock-to-output at ``out_luma[5]`` is
10 ps later, the late SS functional model's setup arc at ``in_luma[3]`` is
10 ps smaller and the early SS shift model has lost its hold arc at
``scan_in[0]``, with the wrapper's derate on the model at 0.95, and requires a
``FAIL`` line for each.

2.4 Check Results
-----------------

Views 1.4.1 were built and checked in run 021, in the folder of run 018, on
its final layout of release 1.4 (``build/metal/layout/final.def`` sha256
``dad1382b9d022bfc``, first 16 digits) against the sign-off run of that
layout (verdict PASS), whose ``report.json`` records the checksum.
``make check-views`` ended with ``Views check: passed`` and 347 items. The
handed netlist equals sign-off's ``layout/final.v`` (sha256
``e6c0e6012dc37b77``), which sign-off proved against the synthesized netlist
and the RTL, and the GDS equals the layout's (sha256 ``56080b1f90864308``).
All 419 LEF pins lie exactly on their DEF shapes, both parasitics files equal
sign-off's extraction apart from the date, and the four constraint copies
give the same slacks as the original files on all 417 ports, to 0.000 ps.
Every late model holds 758 timing groups (``func``) or 431 (``shift``) from
the released session, and every early model the same groups, 61 of them
(the clock-to-output and clock-tree arcs) from the early session.

The offsets of the model arcs from the flat layout are listed below, as the
model's arc less the flat arc, with the sign turned for the earliest
clock-to-output and insertion, so that a positive offset is on the safe side.
Each row counts pairs of port and clock, each with a rise and a fall arc.
The two modes give the same setup, clock-to-output and insertion arcs at a
corner, and the shift mode's hold arcs are those of ``scan_en``, ``scan_in``
and the reset ports.

======  ======  ================================  =====  ==================================  ==================================
Corner  Mode    Arc (model)                       Pairs  Least offset                        Largest offset
======  ======  ================================  =====  ==================================  ==================================
SS      both    setup (late)                      354    +0.22 ps, ``scan_in[8]`` fall       +4.25 ps, ``in_sol`` rise
SS      func    hold (early)                      343    +0.21 ps, ``apb_pwdata[16]`` rise   +3.95 ps, ``in_sol`` rise
SS      shift   hold (early)                      13     +0.03 ps, ``scan_en`` fall          +2.30 ps, ``rst_n`` fall
SS      both    latest clock-to-output (late)     57     +0.03 ps, ``out_luma[0]`` rise      +3.73 ps, ``apb_prdata[16]`` fall
SS      both    earliest clock-to-output (early)  57     +0.10 ps, ``out_luma[0]`` fall      +3.43 ps, ``apb_prdata[12]`` fall
SS      both    latest insertion (late)           2      +0.02 ps, ``pclk`` rise             +0.94 ps, ``clk`` fall
SS      both    earliest insertion (early)        2      +0.08 ps, ``pclk`` rise             +0.59 ps, ``clk`` fall
FF      both    setup (late)                      354    -0.03 ps, ``scan_in[5]`` rise       +1.68 ps, ``in_sol`` rise
FF      func    hold (early)                      343    +0.04 ps, ``apb_pwdata[16]`` rise   +1.50 ps, ``in_sol`` rise
FF      shift   hold (early)                      13     -0.17 ps, ``scan_in[0]`` rise       +0.69 ps, ``rst_n`` fall
FF      both    latest clock-to-output (late)     57     -0.18 ps, ``out_luma[2]`` rise      +1.30 ps, ``apb_prdata[16]`` fall
FF      both    earliest clock-to-output (early)  57     -0.27 ps, ``out_luma[9]`` rise      +1.23 ps, ``apb_prdata[12]`` fall
FF      both    latest insertion (late)           2      -0.08 ps, ``pclk`` rise             +0.45 ps, ``clk`` fall
FF      both    earliest insertion (early)        2      -0.01 ps, ``clk`` rise              +0.19 ps, ``clk`` fall
======  ======  ================================  =====  ==================================  ==================================

The shift mode's setup rows hold 357 pairs, the 354 of the functional mode
and the second clock of ``scan_en``, ``rst_n`` and ``presetn``, with the same
least and largest offsets. The models of run 018, one functional model a
corner, read in the same frame up to 13.6 ps early in setup, 12.8 ps in hold,
25.8 ps in the latest clock-to-output and 44.1 ps in the earliest
clock-to-output at SS (run 021 record, section 4), and had no arc for the
shift mode's hold at ``scan_en`` and ``scan_in``.

At twice the planned input transitions the flat arcs change as listed below.
A top whose drivers are slower than planned adds these changes in proportion.

========================  ==================================  ==================================
Arc                       SS                                  FF
========================  ==================================  ==================================
Setup                     +13.04 ps, ``scan_in[7]`` rise      +5.34 ps, ``scan_in[1]`` fall
Hold, func                -7.84 ps, ``fill_prev_data[80]``    -3.30 ps, ``fill_prev_data[80]``
                          rise                                fall
Hold, shift               -9.64 ps, ``scan_in[1]`` rise       -3.87 ps, ``scan_in[1]`` fall
Latest clock-to-output    +10.90 ps, ``scan_out[2]`` rise     +4.01 ps, ``scan_out[5]`` rise
Earliest clock-to-output  +9.77 ps, ``out_frame_start`` rise  +3.59 ps, ``scan_out[5]`` rise
========================  ==================================  ==================================

``make check-views-selftest`` failed on each altered view in run 021, with
772 ``FAIL`` lines: the moved LEF pin, the netlist's checksum, the setup arc
at ``in_luma[3]`` (9.01 ps optimistic at SS), the clock-to-output at
``out_luma[5]`` (0.61 ps optimistic at FF with the wrapper's derate of 0.95),
the early SS shift model without the hold arc at ``scan_in[0]`` (the two
models then differ in one timing group), and, from the derate of 0.95 on the
model, every late clock-to-output optimistic by up to 22.6 ps (SS) and
13.3 ps (FF). On 8 cores ``make handoff`` took 4.4 minutes and
``make check-views`` 22.2 minutes on its own in run 021, most of it in the
flat sessions.

3 Pins and Supplies
===================

Signal pins stand on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. Each group is spread evenly over its stretch and
every pin is snapped to a free track, so the pitch within a bus varies by one
track (0.048 um). Locations are pin centres in um, taken along the edge from
the die's south-west corner, as x on the north and south edges and as y on
the west and east edges.

The signal pins of run 006 are listed below in their order along each edge.
Releases 1.1 and 1.2 keep every pin shape and the order (sign-off's
``frozen`` checks of runs 009 and 014).

.. Generated by scripts/pin_table.py from the final DEF of run 006, commit 2af4d60.

=========================  ===  ====  =====  =====  ==========  =========  ==============  ========
Port                       Dir  Pins  Edge   Layer  First (um)  Last (um)  Pitch (um)      Bit 0 at
=========================  ===  ====  =====  =====  ==========  =========  ==============  ========
``in_frame_start``         in   1     west   M4     87.900      87.900     --              --
``in_luma[9:0]``           in   10    west   M4     89.244      101.148    1.296 to 1.344  first
``in_mv_x[10:0]``          in   11    west   M4     102.492     115.740    1.296 to 1.344  first
``in_mv_y[10:0]``          in   11    west   M4     117.084     130.380    1.296 to 1.344  first
``in_sof``                 in   1     west   M4     131.676     131.676    --              --
``in_sol``                 in   1     west   M4     133.020     133.020    --              --
``in_valid``               in   1     west   M4     134.316     134.316    --              --
``fill_prev_data[127:0]``  in   128   north  M5     10.572      91.116     0.624 to 0.672  first
``fill_prev_sof``          in   1     north  M5     91.740      91.740     --              --
``fill_prev_sol``          in   1     north  M5     92.412      92.412     --              --
``fill_prev_valid``        in   1     north  M5     93.036      93.036     --              --
``fill_next_data[127:0]``  in   128   north  M5     101.868     182.412    0.624 to 0.672  first
``fill_next_sof``          in   1     north  M5     183.036     183.036    --              --
``fill_next_sol``          in   1     north  M5     183.660     183.660    --              --
``fill_next_valid``        in   1     north  M5     184.332     184.332    --              --
``out_frame_start``        out  1     east   M4     3.180       3.180      --              --
``out_luma[9:0]``          out  10    east   M4     9.612       67.212     6.384 to 6.432  first
``out_sof``                out  1     east   M4     73.644      73.644     --              --
``out_sol``                out  1     east   M4     80.028      80.028     --              --
``out_valid``              out  1     east   M4     86.460      86.460     --              --
``apb_paddr[11:0]``        in   12    south  M5     47.772      53.724     0.528 to 0.576  first
``apb_penable``            in   1     south  M5     54.252      54.252     --              --
``apb_prdata[31:0]``       out  32    south  M5     54.780      71.580     0.528 to 0.576  first
``apb_pready``             out  1     south  M5     72.108      72.108     --              --
``apb_psel``               in   1     south  M5     72.636      72.636     --              --
``apb_pslverr``            out  1     south  M5     73.164      73.164     --              --
``apb_pwdata[31:0]``       in   32    south  M5     73.740      90.492     0.528 to 0.576  first
``apb_pwrite``             in   1     south  M5     91.020      91.020     --              --
``pclk``                   in   1     south  M5     91.596      91.596     --              --
``presetn``                in   1     south  M5     92.124      92.124     --              --
``clk``                    in   1     south  M5     93.372      93.372     --              --
``rst_n``                  in   1     south  M5     95.484      95.484     --              --
``scan_en``                in   1     south  M5     97.596      97.596     --              --
``scan_in[8:0]``           in   9     south  M5     99.756      116.844    2.112 to 2.160  first
``scan_out[8:0]``          out  9     south  M5     119.004     136.092    2.112 to 2.160  first
``test_mode``              in   1     south  M5     138.252     138.252    --              --
=========================  ===  ====  =====  =====  ==========  =========  ==============  ========

``apb_paddr[1:0]`` are placed but drive nothing, since the address is a byte
address with bits 1:0 ignored. ``clk`` stands within 0.03 um of the centre of
the south edge.

``VDD`` and ``VSS`` are straps on M8 and M9, which are the block's supply
pins. The top-level grid connects to them from above, and the block uses no
signal routing above M7. The straps of run 006 are listed below, and
releases 1.2, 1.3 and 1.4 keep every M8, V8 and M9 shape (sign-off's
``frozen`` checks of runs 014 and 018). The final DEF of release 1.4 and
the LEF of views 1.4.1 give the same table, 17 M9 and 12 M8 straps of each
supply (run 024). Locations are strap centres, as y for the horizontal M8
straps and as x for the vertical M9 straps.

.. Generated by scripts/pin_table.py from the final DEF of run 006, commit 2af4d60.

=======  =====  ==========  ======  ==========  ==========  =========  ==========
Pin      Layer  Straps run  Straps  Width (um)  First (um)  Last (um)  Pitch (um)
=======  =====  ==========  ======  ==========  ==========  =========  ==========
``VDD``  M8     horizontal  12      1.600       10.760      129.560    10.800
``VDD``  M9     vertical    17      1.600       10.760      183.560    10.800
``VSS``  M8     horizontal  12      1.600       7.560       126.360    10.800
``VSS``  M9     vertical    17      1.600       7.560       180.360    10.800
=======  =====  ==========  ======  ==========  ==========  =========  ==========

4 Clocks
========

``clk`` clocks 7,817 registers and the ten SRAM macros, and ``pclk`` clocks
the 86 registers of the APB side of the register bridge. Release 1.2 is
timed with ``clk`` at 909 ps and serves a 1000 ps clock too, since hold and
the port budgets do not depend on the period. The insertion delay to the
latest sink is held to 350 ps, the limit that the abutting vector-gather and
chroma blocks are built to as well. Those blocks are matched to this block's
mean clock arrival, because the port budgets between the blocks count from
the clock arrival at their registers (section 5). Release 1.2 therefore
keeps the mean ``clk`` arrival at the registers and at the port registers
within 10 ps of release 1.1 at SS and FF.

The clock report measures the final layout of run 014 with parasitics
extracted by the platform's rules, at SS and at FF, each corner in a session
of its own, and reads release 1.1's report at the same corner for the
shift. A sink is a register or SRAM clock pin, and the latency of a sink is
taken midway between its early and late arrival, with the derates of the
constraints. A port register takes a timed input port or drives an output
port (323 on ``clk``, 79 on ``pclk``). The figures are listed below, with
release 1.1's in brackets where the limit compares with it.

=====================================  ===============  ===============  ===============  ==============  ========
Figure (ps)                            ``clk``, SS      ``clk``, FF      ``pclk``, SS     ``pclk``, FF    Limit
=====================================  ===============  ===============  ===============  ==============  ========
Earliest sink                          227.5            126.3            99.2             53.1
Mean of the registers                  238.9 (238.3)    135.3 (135.0)    101.9 (100.5)    55.5 (53.9)     10 shift
SRAM clock pins                        244.0 to 263.0   139.5 to 157.5
Insertion delay, latest sink           263.0            157.5            103.0            56.8            350
Skew over registers and SRAMs          35.5             31.1             3.8              3.7             80
Mean of the port registers             240.9 (237.9)    140.5 (139.0)    102.0 (100.5)    55.6 (54.0)     10 shift
Port registers from their own mean     10.8             11.0             2.8              2.5             25
Port registers from the register mean  12.8             16.2             2.7              2.4
=====================================  ===============  ===============  ===============  ==============  ========

The SRAM clock pins are the latest sinks of ``clk`` at both corners. Each
SRAM has a buffer of its own beside its clock pin, driven from the net of the
nearest leaf (Clock Tree, section 2.2).

Sign-off measures the same layout in its own sessions, in both modes and at
SS, TT and FF. Its clock figures for run 014 are listed below.

==================================================  ======================  ==========
Figure                                              Run 014                 Limit
==================================================  ======================  ==========
Mean ``clk`` arrival at the registers, SS, TT, FF   238.9, 172.0, 135.3 ps
Mean ``pclk`` arrival at the registers, SS, TT, FF  101.9, 71.9, 55.5 ps
Register skew                                       26.9 ps
Port registers from the mean, ``clk``, functional   16.2 ps (FF)            45.45 ps
Port registers from the mean, ``clk``, scan shift   17.9 ps (FF)            500 ps
Port registers from the mean, ``pclk``              2.7 ps (SS)             500 ps
Clock slew at the sinks, TT                         29.8 ps                 60 ps
==================================================  ======================  ==========

The functional bar is 5 % of the 909 ps period. In the scan shift mode
``scan_en`` is a timed input that reaches every scan flop, so all 7,805
``clk`` scan flops count as port registers there, against a limit of 5 % of
the 10 ns shift period.

5 Timing at the Boundary
========================

Every input is sampled by a register with no logic ahead of it, and every
output is driven by a register. Each port budget counts from the mean clock
arrival at the registers of the port's clock, which the constraints take as
the clock pin of the register nearest that mean. In run 014 the reference is
238.9 ps for ``clk`` and 101.9 ps for ``pclk`` at SS (section 4). Inputs are
driven by ``BUFx4_ASAP7_75t_R``, every port carries 10 fF, and minimum delays
are 0. The budgets are those of releases 1.0 and 1.1, because the
neighbours do not change with the grade.

The budgets and the worst slack of each port group at SS in run 014 are
listed below. The functional ports are timed in the functional mode at
909 ps, and the scan ports in the shift mode at a 10 ns period.

===========================  =======  ===========================  =====  ============  ============
Ports                        Clock    Budget                       Ports  Setup slack   Hold slack
===========================  =======  ===========================  =====  ============  ============
``in_*``                     clk      400 ps input delay           36     +212.9 ps     +21.5 ps
``fill_prev_*``              clk      500 ps input delay           131    +159.2 ps     +52.9 ps
``fill_next_*``              clk      500 ps input delay           131    +164.2 ps     +53.9 ps
``out_*``                    clk      450 ps output delay          14     +253.1 ps     +118.2 ps
``apb_*`` inputs             pclk     4000 ps (40 % of 10 ns)      47     +5438.1 ps    +57.8 ps
``apb_*`` outputs            pclk     4000 ps (40 % of 10 ns)      34     +5692.7 ps    +138.8 ps
``scan_in[7:0]``             clk      4000 ps, shift mode          8      +5776.6 ps    +32.8 ps
``scan_out[7:0]``            clk      4000 ps, shift mode          8      +5709.8 ps    +102.0 ps
``scan_in[8]``               pclk     4000 ps, shift mode          1      +5847.8 ps    +48.7 ps
``scan_out[8]``              pclk     4000 ps, shift mode          1      +5790.1 ps    +140.6 ps
``scan_en``                  both     4000 ps, shift mode          1      +5179.2 ps    +85.2 ps
===========================  =======  ===========================  =====  ============  ============

The table gives the worst of sign-off's per-endpoint results in its SS
session of each mode for run 014. Setup at the ``clk`` ports is about 91 ps
lower than in release 1.1, by the shorter period. The ``in_*`` hold slack
fell from +28.7 ps (release 1.1, run 009) to +21.5 ps, because the input
registers of the new tree lie at other offsets from the mean, which has
moved by 0.6 ps. ``apb_paddr[1:0]`` reach no register and are not timed.

``rst_n`` and ``presetn`` are asynchronous. Each is bounded to one ``clk``
period, 909 ps, into the clearing flops of its synchronizer and has no hold
check. The worst recovery slack at SS is +753.0 ps, on ``rst_n``.
``test_mode`` is static. ``clk`` and ``pclk`` are asynchronous, and the only
paths between them are the bridge's request, acknowledge and held data, and
the reset status of the ``clk`` domain, each through a two-flop synchronizer
inside the block.

6 Resets
========

Each clock domain has its own reset, and either can be asserted alone. Both
resets are active low, may be asserted asynchronously and are released inside
the block through a synchronizer of their own clock. The behaviour of each
reset alone and the first access after it are listed below.

===========  ==================================  ===========================================  ==========================
Reset        Clears                              First access after release                   Reference
===========  ==================================  ===========================================  ==========================
``rst_n``    the ``clk`` domain: pipeline,       The first input or fill beat accepted is     Specification, section
             stripe and fill state and both      the one sampled at edge ``k + 3`` when the   8.2. Interface, section 4.
             copies of every register            release falls between edges ``k - 1`` and
                                                 ``k``, and the block then waits for an
                                                 ``in_sof``. An APB transfer that meets the
                                                 reset ends as Interface section 4 gives.
                                                 The ``clk`` side gives no normal answer
                                                 until 31 clocks after its reset ends.
``presetn``  the APB side of the bridge only,    Must be held low for at least two ``pclk``   Specification, section
             while the pipeline runs on and the  periods. ``apb_pready`` stays low while the  8.3. Interface, section 4.
             pending registers keep their        APB side is in reset, so a transfer that
             values                              starts in the first cycle after release
                                                 waits and then completes normally.
===========  ==================================  ===========================================  ==========================

After ``rst_n`` falls, ``out_valid`` and the output flags stay low until the
first pixel of the next stripe. A short ``rst_n`` pulse can be missed by the
APB side's synchronizer. The first request seen after it then ends with
``apb_pslverr = 1`` and no effect, and can be repeated. With ``test_mode``
high both synchronizers are bypassed and the reset ports drive the resets
directly (Specification, section 8.4).

7 Registers
===========

The APB3 register map, with addresses, access types, reset values and the
``STATUS`` bits, is given in the Interface document, section 3, and the
outcome of transfers that meet on one register in section 4 of the same
document. The registers live in the ``clk`` domain and are reached through
the bridge, so a transfer takes six ``pclk`` cycles from its setup phase, and
at most nine in the first cycles after either reset. Settings are held
in a pending copy and take effect at the next frame start after ``COMMIT``
is written (Specification, section 9). An address that is not listed
completes with ``apb_pslverr = 1``.

Release 1.1 adds ``CTRL.LIMITED`` (bit 2, reset 0), part of the set taken at
a frame start. While its active copy is 1, every output luma is clamped to
64..940, whatever ``ENABLE`` is. Software writes it with ``ENABLE`` and
``COMMIT`` in one ``CTRL`` write, reads the pending copy back in bit 2, and
sees the clamp from the first pixel of the next frame. A ``clk`` reset clears
both copies, and a ``presetn`` reset alone leaves them. Release 1.4 adds the
read-only ``CTRL.CLAMPING`` (bit 3), which reads the active copy (section
12.1).

8 Power and IR Drop
===================

Power is taken at the typical corner (TT, 0.70 V) in the functional mode, on
the activity of the testbench's workload with ``LIMITED`` at 1. For release
1.2 the workload runs ``clk`` at 909 ps and ``pclk`` at 10 ns for 20.30 us,
so that power and drop come from activity at 1.1 GHz. The activity comes
from a simulation without cell delays, so glitch power is left out. The
figures of run 014 (release 1.2) and run 009 (release 1.1, with ``clk`` at
1 ns) are listed below.

============================  ============  ============
Figure                        Run 014       Run 009
============================  ============  ============
Total on the workload         72.42 mW      65.30 mW
SRAM macros                   55.17 mW      50.29 mW
Registers                     9.70 mW       8.55 mW
Clock tree                    4.75 mW       4.39 mW
Combinational logic           2.80 mW       2.08 mW
Internal power                41.50 mW      37.41 mW
Switching power               5.37 mW       4.54 mW
Leakage power                 1.35 mW       1.34 mW
Energy of the workload        1,470.4 nJ    1,451.2 nJ
============================  ============  ============

Internal, switching and leakage power split the 48.22 mW that the cell and
SRAM libraries account for. The remaining 24.20 mW is a fixed macro power
that sign-off adds from the limits of the grade (2.2 mW for each
``fakeram_256x64`` and 3.3 mW for each ``fakeram_256x128``, scaled with the
clock), and it is counted in the SRAM figure. The SRAM views leak 1.29 mW,
as in release 1.1, so the standard cells leak about 0.06 mW against
0.05 mW, with SLVT cells at 11.7 % of the placed cells against 9.2 %.

The static drop is computed at TT with the workload's power and with each
rail held ideal on its 17 M9 straps. The drop of run 014 is listed below
with the worst point of each rail, in die coordinates.

=======  ========  =========  =======  ====================================
Rail     Drop      Drop (mV)  Limit    Worst point
=======  ========  =========  =======  ====================================
``VDD``  1.58 %    11.0       2 %      ``clkbuf_sram_7`` (74.79, 132.57)
``VSS``  1.60 %    11.2       2 %      ``clkbuf_sram_7`` (74.79, 132.30)
=======  ========  =========  =======  ====================================

The limit of 2 % per rail is the block's share of the chip's budget for
static drop. Drops of the levels add, since a cell in the block sees the
chip grid's drop at the block's supply pins plus the block's own drop below
them. The chip grid above the block must therefore keep its own drop at the
block's M8 and M9 pins within the chip's limit minus 1.60 % on ``VSS`` and
minus 1.58 % on ``VDD``, while it carries the block's 72.4 mW. If the chip
budgets the block its full share, the grid above is held to the chip's limit
minus 2 %, and the block leaves 0.40 points of that share unused on ``VSS``
and 0.42 points on ``VDD``. The figures assume that every M9 strap is held
at its rail, so the chip grid must connect to all 17 straps of each rail,
which stand where they stood in release 1.1.

9 Scan Test
===========

The block has full scan on both clocks, in nine chains that run from
``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` is held high for the whole
test. It bypasses both reset synchronizers, so the tester drives ``rst_n``
and ``presetn`` directly. ``scan_en`` high selects the scan input of every
flop and enables every clock gate, so the flops behind a clock gate shift
with the others. Shift runs at 10 ns on both clocks, and the scan ports have
40 % of that period (section 5). ``scan_en`` and ``test_mode`` are held low
in functional operation.

The chains of run 014 (release 1.2), as the scan-shift simulation of the
routed netlist measured them, are listed below. The new layout stitched the
7,889 scan flops of release 1.1 again by location.

=====  ========  ======  ========
Chain  Clock     Flops   Output
=====  ========  ======  ========
0      ``clk``   976     true
1      ``clk``   976     true
2      ``clk``   976     true
3      ``clk``   976     true
4      ``clk``   976     true
5      ``clk``   975     inverted
6      ``clk``   975     inverted
7      ``clk``   975     inverted
8      ``pclk``  84      true
=====  ========  ======  ========

The scan flops have a QN output only, so every flop inverts. Chains 5, 6 and
7 hold an odd number of flops and deliver the shifted bits inverted, and
chains 0 to 4 and 8 deliver them true. No chain crosses clocks. A load of the
``clk`` chains takes 976 shift clocks and chain 8 takes 84. The chains are
ordered by location, and the Scan Test document describes the order and the
checks.

10 Estimates
============

The SRAM macros (``fakeram_256x64`` and ``fakeram_256x128``) have typical
Liberty views only, and no layout. Every figure that passes through them is
therefore an estimate, as listed below for run 014.

==============================  ==========================================================
Figure                          How the SRAM views enter it
==============================  ==========================================================
Timing through the macros       The typical arcs stand in at SS and FF, derated by 10 %
                                (0.90 early, 1.10 late) in place of corner views. The worst
                                hold slack of run 014, +0.5 ps at FF, ends on an SRAM write
                                data pin (``u_line_buffer.u_rows1.u_macro/wd_in[97]``).
Macro power                     55.17 of the 72.42 mW, of which 30.97 mW come from the
                                typical tables and 24.20 mW from the fixed figures of
                                section 8.
IR drop                         The macros' share of the current follows from that power,
                                and the worst point of both rails is the clock buffer of an
                                SRAM in the reference band.
==============================  ==========================================================

The port budgets of section 5 do not depend on these views, because every
port path starts or ends at a register.


11 Release 1.3 Spare Cells
==========================

Release 1.3 is the routed layout of release 1.2 with 672 spare cells in 48
groups, placed in its free sites (Floorplan, section 15). It replaces
release 1.2 as the hand-off and is the base-layer tape-out, so every later
change of the function is made in the metal and via layers of this layout.
No cell of release 1.2 moves, and sign-off's frozen check finds the die,
the pins, their order, the M8, V8 and M9 shapes and the clock tree of
release 1.2 unchanged. The function, the registers, the constraints and the
port budgets are those of release 1.2. The final DEF of release 1.3 has
sha256
``c38860ed8f6472141fe34704e14f5f8623d32a998edb6b0d9e30b3025340f339``, and
its GDS, with the stream writer's dates zeroed (``scripts/gds_digest.py``),
``32c2715a53d268f651a1b27b32d9c18d81a8f89a3aef77f01f8d9cb43916c4a0`` (run
016). ``make release-layouts`` compares both with a rebuild.

A spare is named ``spare_GROUP_KIND``, for example ``spare_g20_inv`` or
``spare_g20_flop0``, and its tie nets ``spare_GROUP_hi`` and
``spare_GROUP_lo``. ``flow/spare_cells.csv`` gives the master, site,
orientation and tie net of every cell. The groups are listed below with the
place that each serves and its centre in die coordinates.

.. include:: spare_table.rst

12 Release 1.4 Metal-Only Change
================================

12.1 CTRL Bit 3
---------------

Release 1.4 adds ``CTRL`` bit 3, ``CLAMPING``, to release 1.3 in the metal
and via layers alone. The bit is read-only and resets to 0. It reads the
active ``LIMITED``, the copy taken at the last frame start, so software can
read back whether the frame in progress is clamped. Writes to it are
ignored. A ``CTRL`` read in the clock of a take returns ``COMMIT`` at 1 with
the old value, and a later read returns ``COMMIT`` at 0 with the new one. A
``clk`` reset clears the bit, and a ``presetn`` reset alone leaves it. Bits
0 to 2, the other registers and the output are those of release 1.1
(Interface, sections 3 and 4).

In the netlist the bit is added in front of the held read data. The D input
of ``u_regs.rdata[3]`` becomes its old D input ORed with the AND of the
access, the ``CTRL`` word address and the active ``LIMITED``. The cone
(``flow/clamping_logic.sv``) reads the QN outputs of 19 registers: the word
address ``u_bridge.addr_word[11:2]``, ``u_regs.settle[4:0]``,
``u_regs.u_req_sync.q``, ``u_regs.ack``, ``u_regs.req_low_seen`` and
``u_regs.cfg_limited``. Synthesized alone, with only the logic kinds of the
spare groups allowed, it gives 19 gates (8 NAND2, 7 NOR2, 1 AND2, 1 OR2,
1 INV and 1 OAI21). The active ``LIMITED`` comes from about 55 um east and
the old D input from the read multiplexer, so synthesis is given late
arrivals for both, and both enter the last gate (run 017).

12.2 Procedure
--------------

``make signoff-metal`` makes the change, signs it off and runs the
project's checks. Its steps are listed below in order.

1. The sources of release 1.1 are copied, and ``eco/bench_timing.patch``
   and ``eco/clamping.patch`` are applied to them in that order (``make
   metal-source``).
2. The patched RTL is synthesized on its own (``make metal-synth``).
   Sign-off proves the changed layout against this netlist and the patched
   RTL.
3. The cone is synthesized alone to the spare groups' logic kinds (``make
   metal-gates``).
4. ``make metal-start`` compares the checksum of release 1.3's rebuilt
   final DEF with the one recorded at its release and stops on any
   difference, because the change must start from the base layers that are
   on the wafers.
5. ``flow/clamping_eco.tcl`` reads release 1.3's final database. It finds
   the 19 registers and ``u_regs.rdata[3]`` by their RTL names and stops
   where a name does not match exactly one flop.
6. The script takes the unused spares from the spare table, less those
   that earlier changes used, and maps the gates from the inputs on. Each
   gate takes the nearest unused spare of its cell to the mean of its
   inputs' places and that of ``u_regs.rdata[3]``, where the cone ends, so
   that a gate of far inputs stands between them and the end. Each pin
   of a spare leaves its tie net and joins the cone's net, and the D pin of
   ``u_regs.rdata[3]`` moves to the cone's output.
7. The script compares every cell, fill included, with its master, place
   and orientation before the change, and stops on any difference. It then
   removes the wires of every net whose pins changed and writes the names
   of those nets and of the spares used.
8. Those nets are routed with every other wire held, spliced into the
   layout's DEF and read back, as for release 1.3 (Floorplan, section
   15.4). The final report, the GDS with its pin shapes, the DEF, the
   netlist and the database are written to ``build/metal/layout``.
9. Sign-off (``signoff/avesta_edr_metal.toml``) runs on the result, then
   the project's checks: the bench at 909 ps with the internal checks bound,
   scan shift through all nine chains, the four-state reset, the clock
   report against release 1.1, the stage table, the floorplan check and the
   spare check with the used spares named, and the threshold-voltage share.

In run 017 the change took spares in groups g12, g13, g15, g16, g18, g27,
g32, g34 and g36 and routed 54 nets: the 19 new nets of the cone, the 19
register outputs and the old D net that the cone reads, and 15 tie nets of
the groups whose cells it took. The tie-high net of g32 lost all its loads
and keeps only its tie cell, with no wire. Sign-off has its own design description
(``eco/design_metal.json``), which names the patched copies and runs
``clk`` at 909 ps in every bench run. Its frozen check starts from release
1.3's final DEF and keeps the base layers, the clock tree, the pins, their
order, the outline and the M8, V8 and M9 shapes. Its goals allow at most 54
nets routed again and require a hold slack of at least 2 ps.

The sign-off figures of the change are listed below against release 1.3.
The reach is that of the spare check (Floorplan, section 15.5), which in
release 1.4 leaves the used spares out. The change took the NAND2 of eight
groups and the NOR2 of seven around the register file, so the nearest unused NAND2 now
lies up to 50.1 um from a logic cell and 46.7 um in the close regions. The
spare check reports this reach after a metal change without judging it,
and it stays open for the next change, which must take its NAND2 and NOR2
from farther groups or use AND2, OR2, AOI21 and OAI21 in their place. The
new path into ``u_regs.rdata[3]`` has +162.3 ps of setup slack at SS
(run 017), against +300.3 ps on that end in release 1.3.

=======================================  ==================  ==================
Figure                                   Release 1.3 (016)   Release 1.4 (017)
=======================================  ==================  ==================
Setup slack at SS (ps)                   +29.95              +29.9
Hold slack at SS (ps)                    +13.6               +13.2
Hold slack at FF (ps)                    +2.5                +2.5
Worst reach, general regions (um)        19.6                50.1 (open)
Worst reach, close regions (um)          15.6                46.7 (open)
=======================================  ==================  ==================

12.3 Spare Flops
----------------

A change that needs a flop takes a spare scan flop in the steps below.

1. Choose the clock gate whose enable fits the flop's function, not merely
   the nearest clock leaf, and take a spare flop near a leaf net of that
   gate.
2. Disconnect CLK from the tie net and connect it to that leaf net.
3. Connect SE to the net of ``scan_en``.
4. Stitch the flop into a ``clk`` chain (0 to 7, never the ``pclk`` chain 8)
   behind a flop of that leaf. The new flop's SI takes that flop's QN, and
   the SI of that flop's former successor takes the new flop's QN.
5. Prove equivalence, shift all nine chains and run the clock report.

The scan shift check allows the ``clk`` chains to differ by one flop, so
with the chains of release 1.3 the flop must join a chain of 975 flops
(chains 5, 6 and 7, Scan Test, section 1). That chain then delivers its
bits true instead of inverted. The spare flop becomes a sink of the tree,
so the change's sign-off must list it under the frozen clock tree check's
exceptions, as release 1.3 lists its spare flops.

12.4 Views
----------

``make handoff`` builds views 1.4.1 of release 1.4 from
``build/metal/layout/final.def`` and the GDS beside it, timed with ``clk``
at 909 ps, and ``make check-views`` checks them against sign-off's run of
that layout (``build/signoff/avesta_edr_metal``). The views and the checks
are those of section 2. Both ran in the folder of run 018 after its
sign-off, in run 021, and the results are listed below. The layout,
netlist, GDS and parasitics are those that sign-off passed, and only the
timing models and their check are new since run 018.

=================================================  ==============================
Figure                                             Release 1.4 (run 021)
=================================================  ==============================
Final DEF, sha256 (first 16 digits)                ``dad1382b9d022bfc``
GDS, sha256 (first 16 digits)                      ``56080b1f90864308``
Netlist, sha256, equal to sign-off's               ``e6c0e6012dc37b77``
Views check                                        passed, 347 items
Timing models                                      8, late and early, SS and FF,
                                                   ``func`` and ``shift``
Setup and hold, offsets at SS                      +0.03 to +4.25 ps
Setup and hold, offsets at FF                      -0.17 to +1.68 ps
Clock-to-output, offsets at SS                     +0.03 to +3.73 ps
Clock-to-output, offsets at FF                     -0.27 to +1.30 ps
Clock insertion, offsets at SS and FF              -0.08 to +0.94 ps
Constraint copies, largest port slack offset       0.000 ps on 417 ports
=================================================  ==============================

A positive offset is on the safe side (section 2.4). The earliest
clock-to-output at ``out_luma[5]``, which lay 51.6 ps (SS) and 26.3 ps (FF)
before the single arc of the models of release 1.2, now has an arc of its
own in the early models, 0.42 ps (SS) and 0.01 ps (FF) before the flat
arrival.

13 Release 2.0 Compact Derivative
=================================

Release 2.0 is the function of release 1.4 at 909 ps in a new layout of
168.264 x 119.880 um (20,171.5 um2, 80 % of the released die less 1.3 um2),
for a cost-down chip of the same family. Release 1.4 with views 1.4.1 stays
the hand-off of the present chip. The ports, their function, the latency of
24 clocks, the fill windows, the port budgets and the constraints are those
of release 1.4, so the Interface document, the Specification and sections
2.1, 5 to 7 and 9 serve release 2.0 unchanged. What the chip sees
differently is given below. The figures come from the layout of run 022.

13.1 Outline and Pins
---------------------

The pins keep the edges and the order of release 1.4, and each group is
spread over its stretch of the new edges: ``in_*`` on M4 on the west edge
from 87.24 to 119.88 um, ``out_*`` on M4 on the east edge from 0 to
29.16 um, ``fill_prev_*`` and ``fill_next_*`` on M5 on the north edge over
55.35 to 96.67 um and 124.78 to 166.10 um, ``clk`` at 84.13 um on the south
edge, ``apb_*``, ``pclk`` and ``presetn`` from 47.48 to 83.13 um and
``rst_n``, ``test_mode`` and ``scan_*`` from 85.13 to 120.78 um (Floorplan,
section 16.5). The LEF of the release 2.0 views gives every pin shape.

13.2 Supplies
-------------

``VDD`` and ``VSS`` are the M9 and M8 straps of the block at a pitch of
8.64 um, each 1.6 um wide: 19 M9 straps of each supply, running north to
south, and 13 M8 straps of each supply, running east to west. Each ``VSS``
strap lies 3.2 um west of or below its ``VDD`` strap. The straps of the
final DEF of run 022 are listed below, as in section 3, and the LEF of the
release 2.0 views holds the same shapes (run 024).

.. Generated by scripts/pin_table.py from the final DEF of run 022, commit b46bee6.

=======  =====  ==========  ======  ==========  ==========  =========  ==========
Pin      Layer  Straps run  Straps  Width (um)  First (um)  Last (um)  Pitch (um)
=======  =====  ==========  ======  ==========  ==========  =========  ==========
``VDD``  M8     horizontal  13      1.600       9.680       113.360    8.640
``VDD``  M9     vertical    19      1.600       9.680       165.200    8.640
``VSS``  M8     horizontal  13      1.600       6.480       110.160    8.640
``VSS``  M9     vertical    19      1.600       6.480       162.000    8.640
=======  =====  ==========  ======  ==========  ==========  =========  ==========

The static drop inside the block is given in Floorplan, section 16.6, and
the top's own drop comes on top of it (section 8).

13.3 Clocks
-----------

The mean ``clk`` arrival stays matched to the gather and chroma blocks:
231.8 ps at the registers and 232.5 ps at the 325 port registers at SS
(release 1.1: 238.3 and 237.9 ps), and 133.9 and 133.2 ps at FF (135.0 and
139.0 ps). Insertion is at most 247.6 ps (SS) and skew 32.7 ps. ``pclk``
arrives at 106.8 ps (SS) and 57.4 ps (FF). Port budgets count from the
mean arrival at the port registers as in section 5, so the top times the
boundary as for release 1.4.

13.4 Spares
-----------

Release 2.0 carries 62 spare groups of the release 1.3 mix from the start,
868 cells, with every logic cell within 16.5 um of an unused spare of each
kind and within 14.7 um in the register file, the bridge and the stripe and
fill control. ``flow/compact/spare_cells.csv`` lists every spare cell with
its group, kind, master, place and tie net. A metal-only change takes them
by the procedure of section 12.2, with the spare table of release 2.0.

13.5 Views
----------

``make compact-handoff`` builds the views of release 2.0 into
``build/compact/handoff`` by the method of section 2, with the release in
every file name and Liberty library name: ``avesta_edr_2_0.gds``, ``.lef``,
``.v``, ``avesta_edr_2_0_ss.spef`` and ``_ff.spef``, the constraint copies
``avesta_edr_2_0_MODE_CORNER.sdc`` and the eight models
``avesta_edr_2_0_MODE_CORNER_BOUND.lib`` (library
``avesta_edr_2_0_MODE_CORNER_BOUND``). The cell in every view stays
``avesta_edr``, so a chip reads release 2.0's views in place of release
1.4's under their own names. ``make handoff`` still builds views 1.4.1 of
release 1.4 under the names of section 2. ``make compact-check-views``
checks the views of release 2.0 by section 2.3, and also holds each
library's name to its file's stem. The results on the layout of run 022
are listed below.

=================================================  ==============================
Figure                                             Release 2.0 (run 022)
=================================================  ==============================
Final DEF, sha256 (first 16 digits)                ``509e84a7a7e33f8e``
Views check                                        passed, 356 items, 24.4 minutes
Timing models                                      8, late and early, SS and FF,
                                                   ``func`` and ``shift``
Model arcs, offsets                                -0.35 ps (FF earliest output,
                                                   ``out_luma[7]``) to +5.72 ps
                                                   (SS setup at ``apb_penable``,
                                                   on 547.97 ps)
Constraint copies, largest port slack offset       0.000 ps on 417 ports
Self-test on altered views                         failed, 714 ``FAIL`` lines,
                                                   each alteration caught
=================================================  ==============================

14 Releases 1.5 and 2.1
=======================

Releases 1.5 and 2.1 are releases 1.4 and 2.0 with one change of function:
the stripe sequencer and the fill controllers act on each other's errors
from the edge after the error, and each fill window is judged at its
closing read (Specification, sections 3 and 7.4). Traffic without errors
leaves as before: the runs of release 1.4's bench give the same pixels on
both. After an upstream error the next legal
stripe is no longer lost, a dropped stripe sends no further row, and
``STATUS`` shows the bits that the Specification now gives for errors that
meet on one edge or fall next to a window's close.

Release 1.5 is a new layout in release 1.4's die, because the change missed
setup by 87.7 ps as a metal-only change on release 1.3's spares (run 025).
Every mask layer is therefore new, and release 1.5 needs a full mask set in
place of release 1.3's base layers. Release 2.1 is a new layout in release
2.0's outline. Sign-off holds each to the die, the pins, their order and the
M8 and M9 straps of the release it replaces, so sections 3 and 13.1 to 13.2
serve unchanged, as do the ports, the constraints and the port budgets. The
clock figures of run 026 are listed below.

=================================================  ======================  ======================
Figure at SS (FF)                                  Release 1.5             Release 2.1
=================================================  ======================  ======================
Mean ``clk`` arrival at the registers               245.1 ps (139.5 ps)     243.4 ps (142.2 ps)
Mean ``clk`` arrival at the port registers          245.9 ps (145.3 ps)     243.7 ps (143.3 ps)
Insertion delay, skew                               263.5 ps, 31.8 ps       265.6 ps, 33.2 ps
Port registers from their mean                      13.9 ps (10.1 ps)       7.3 ps (6.1 ps)
=================================================  ======================  ======================

Release 1.5 carries 51 spare groups of the release 1.3 mix (714 cells),
planned from its own final DEF and listed in ``flow/drop_spare_cells.csv``
with the group table in ``doc/spare_table_1_5.rst``, and release 2.1 the 62
groups of release 2.0 (``flow/compact/spare_cells.csv``). A metal-only
change takes them by the procedure of section 12.2.

``make drop-handoff`` and ``make compact-drop-handoff`` build the views of
both releases by the method of section 2 into ``build/drop/handoff`` and
``build/compact_drop/handoff``, under the stems ``avesta_edr_1_5`` and
``avesta_edr_2_1`` in every file and Liberty library name, with the cell
``avesta_edr``. ``make drop-check-views`` and ``make
compact-drop-check-views`` check them by section 2.3. Both passed with 356
items each in run 027, with offsets from -0.31 to +4.85 ps (release 1.5) and
from -0.33 to +4.41 ps (release 2.1) between each model and the flat layout
(Releases, sections 8 and 9).

