# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter, built as one flat ASAP7 hard macro. Release 1.4 is the
hand-off: the layout of release 1.3, which adds spare cells to the 1.1 GHz
layout of release 1.2 and is the base-layer tape-out, with one register field
added in the metal and via layers alone. Releases 1.2 to 1.4 are closed at
1.1 GHz (909 ps), and releases 1.0 and 1.1 at 1.0 GHz.
Release 2.0 is a compact derivative for a cost-down chip of the same family:
the release 1.4 function at 909 ps in a new layout in 80% of the die, while
release 1.4 with views 1.4.1 stays the hand-off of the present chip.
It takes interpolated frames as 256-pixel vertical stripes of 10-bit luma with
quarter-pel motion vectors, finds the local edge orientation in a 5x5 window,
takes the median of five neighbour vectors along it, refetches both reference
frames at half that vector from eight SRAM windows, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence. It
delivers 256 pixels every 288 clocks with a fixed latency of 24 clocks.

![Routed layout of release 1.4](doc/pictures/release_1_4.png)

The routed block of release 1.4 (run 018): the eight reference-window SRAMs
along the north edge, the two line-buffer SRAMs in the south-west corner, and
the logic between them from the input pins (west) to the output pins (east),
with cells and M2 to M7 wiring drawn from the final DEF by `make
metal-pictures`. The 48 spare groups of release 1.3 are marked in
[spares_1_3.png](doc/pictures/spares_1_3.png), and the 19 spares and 54 nets
that release 1.4 changed in [change_1_4.png](doc/pictures/change_1_4.png).

## Release 2.0

![Routed layout of release 2.0](doc/pictures/release_2_0.png)

Release 2.0 (layout commit b46bee6, run 022, rebuilt in run 023) lays the release 1.4 sources,
synthesized at 909 ps, out anew in a die of 168.264 x 119.880 um (20,171.5
um2, under the locked ceiling of 20,172.8 um2), with the pins on the same
edges in the same order (Floorplan, section 16; Integration Notes, section
13). The released north band of eight reference macros cannot shrink, so
each frame's four banks form a block of two facing pairs stacked on one
channel, the blocks stand side by side under their fill ports with the
gather between them, and the line buffers keep the south-west corner. The
outline is derived from the ceiling, which gives a starting utilization of
67.09%, and the floorplan check holds the level to that figure. The supply
straps stand at 8.64 um from M5 to M9, 19 M9 pin straps a supply. 62 spare
groups of the release 1.3 mix (868 cells) are fixed and tied before global
placement from a greedy cover of the free rows, and the clock gates are
sized up before the tree so that the mean `clk` arrival stays within 6.5 ps
of release 1.1. Two ECO rounds on sign-off's parasitics take hold to +3.2 ps
at FF. The flow lives in `flow/compact` and `scripts/compact.mk` (`make
compact-layout`, `make signoff-compact`), and the level signs off with
`signoff/avesta_edr_compact.toml`. The spares are drawn in
[spares_2_0.png](doc/pictures/spares_2_0.png).

Release 2.0's targets and results are listed below, from run 022, whose
layout and sign-off figures run 023 rebuilt unchanged. The commits after
b46bee6 change only documents, records, tool notes, the view scripts and
the CI steps of the floorplan check.

| Target | Limit | Release 2.0 | Source |
|---|---|---|---|
| Die | at most 20,172.8 um2, width to height 1.3 to 1.5 | 20,171.5 um2, 168.264 x 119.880 um, 1.404 | sign-off `die_area_um2`, floorplan check |
| Starting utilization | its own derivation within one point | 67.09% (target 67%) | `make compact-check-floorplan` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup +65.3 ps (func), +170.0 ps (shift) | sign-off |
| Hold at SS and FF | >= +2 ps (goal) | +12.8 ps at SS, +3.2 ps at FF, both modes | sign-off |
| Placed timing at SS, scan flops, gates, OCV, uncertainty | within about 5% of 909 ps | +87.0 ps, ideal clocks on estimated wires | `make compact-timing-placed` |
| Port budgets | 400 / 450 / 500 ps, APB 4 ns | met | sign-off |
| Clock insertion and skew | <= 350 ps, <= 80 ps | 247.6 / 141.4 ps, skew 32.7 / 20.0 ps at SS / FF | clock report |
| Port registers from their mean | <= 25 ps | 15.2 ps at SS, 7.4 ps at FF | clock report |
| Mean `clk` arrival, registers, against release 1.1 | within 10 ps at SS and FF | 231.8 ps (-6.5), 133.9 ps (-1.1) | clock report |
| Mean `clk` arrival, port registers, against release 1.1 | within 10 ps at SS and FF | 232.5 ps (-5.4), 133.2 ps (-5.8) | clock report |
| Pins | sides and order of release 1.4 | same edges and order | sign-off `frozen` (`pin_order`) |
| Static IR drop | <= 2% per rail | 1.29% (9.05 mV) | sign-off |
| Routing | signals M2 to M7, supply M8 and M9 | 0 router violations, DRC and LVS pass | sign-off |
| SLVT share | <= 32% of cells | 14.3% | `scripts/vt_share.py` |
| Spares | about 2% of placed cells, every kind within about 20 um (16 um close) | 868 in 62 groups (2.7%), worst reach 16.5 um, 14.7 um close | `make compact-spare-check` |
| Function, latency, throughput | release 1.4 bit for bit, 24 clocks, 288 clocks per line | bench 12 runs at 909 ps, equivalence to the release 1.4 sources | sign-off |
| Interpolator and blender stages | within 272.7 ps (30% of 909 ps) | 77.8 ps spread | `runs/stage_table_2.0.rst` |
| Hold buffers by class | -- | 1,721: 586 SRAM data, 460 register to register, 275 scan shift, 272 input port | `runs/hold_buffers_2.0.rst` |
| Power on the workload at 909 ps | -- | 72.5 mW (SRAMs 55.2 mW, estimate) | sign-off |
| Scan | nine chains, unused spare flops out | shift through all 9 chains, 104 spare flops out | `make compact-scripts` |
| Cells | at most 100,000 | 31,795 placed | sign-off |
| Views of release 2.0 | 8 models, every arc on the safe side to 0.5 ps, pessimism within 5 ps or 3% (inputs), 8 ps or 5% (outputs) | `avesta_edr_2_0_*`, offsets -0.35 to +5.72 ps, 356 items | `make compact-check-views` |

Release 2.0, closed:

- The layout meets every target of its table with the locked limits of
  `signoff/avesta_edr_compact.limits.toml`: SIGNOFF PASS with its figures
  recorded (29 checks), and the release sign-off (`--release`) passed with
  nothing open (30 checks), both on the layout of run 022.
- Run 023 (`make signoff RECORD_RUN=023` on a clean clone of b46bee6,
  202.4 minutes with other work beside it) gave SIGNOFF PASS on all six
  configurations, rebuilt releases 1.0 to 1.4 with their run 018 checksums
  and release 2.0 byte for byte (final DEF `509e84a7a7e33f8e`, GDS
  `4371abd455cf72d3` without dates), and every project script passed.
- The mean `clk` arrival stays within 6.5 ps of release 1.1 at SS and FF,
  after the clock gates were sized (run 022, section 4).
- The spares are designed in and tied before placement, and the CI flow
  through global placement finds no unconstrained endpoint.
- The views of release 2.0 pass their check and fail it on altered copies;
  `make handoff` still gives views 1.4.1 of release 1.4.

Release 2.0, open:

- Sign-off's drop analysis needs routed wires, so the drop was judged on the
  routed layout before the ECO (1.29%), not on the placed database.
- The spares take 2.7% of the placed cells, over the 2% aimed at: the
  narrow strips of the compact outline need 62 groups for a reach of 16 um.
- The edge detector is not held to the north-west as the review planned; an
  inclusive region for it lost 41 ps of setup, so the placement stays free
  and its region densities are reported (Floorplan, section 16.4).
- The model writer can order the timing groups of a pin differently from
  run to run (run 022, section 8), so a rebuild of the models may differ in
  order, not in content.


Release 1.3 (first made at commit f036bb3, run 016) places 672 spare cells in 48 groups of
14 in the free sites of the routed layout of release 1.2, by a scripted ECO
stage on its database (`scripts/spare.mk`, Floorplan, section 15). No cell of
release 1.2 moves or changes size and the clock tree stays as it is: the 96
tie nets are routed with every other net held, and the release's repair then
runs twice on sign-off's parasitics with the start cells locked, taking every
hold end to at least +2 ps at SS and FF. Each group has an inverter, a
buffer, the RVT hold buffer, NAND2, NOR2, AND2, OR2, XOR2, AOI21 and OAI21,
two scan flops without reset and a tie-high and a tie-low cell; the spares
are LVT apart from the hold buffers, their inputs tied, their outputs open,
and the flops out of the chains. `scripts/check_spares.py` checks the final
layout against the generated spare table and reports the reach from every
logic cell to the nearest unused spare of each kind. Release 1.3's final DEF
and GDS have recorded checksums, and `make signoff` compares a rebuild with
them byte for byte (the GDS with the stream writer's dates zeroed).

Release 1.4 (commit 1f4c874, run 017; final DEF sha256 `dad1382b9d022bfc`
in run 018) adds `CTRL` bit 3 `CLAMPING`, a
read-only copy of the active `LIMITED`, as a metal-only change on release 1.3
(`scripts/metal.mk`, Integration Notes, section 12). `eco/clamping.patch`
changes the RTL, model and bench after the release 1.1 patch, and
`eco/bench_timing.patch` corrects the bench's planning of its first beat after
a reset, so that every bench run of release 1.4 runs `clk` at 909 ps. The
cone of the new read bit is synthesized alone to the spare kinds and mapped
onto 19 unused spares in nine groups, and only the changed nets and released
tie connections (54) are routed, with every other wire held: no cell is added,
moved, resized or removed, fill included, and sign-off finds no base-layer
change. The change starts only from a release 1.3 DEF with the recorded
checksum.

`signoff/avesta_edr_spare.toml` and `signoff/avesta_edr_metal.toml` sign the
two releases off with the grade's locked limits, each frozen to the release
before it. Run 018 (`make signoff RECORD_RUN=018` from a clean clone of commit
965d412, 155.3 minutes) gave SIGNOFF PASS on all five
configurations, releases 1.0 to 1.4, and every project script passed on each
layout. Releases 1.0, 1.1 and 1.2 still build byte for byte (final DEF sha256
`bff9eab2b186237a`, `828c6e1d30deb796` and `2c2ce854b12f549d`) and sign off,
and release 1.3 rebuilds to its recorded DEF (`c38860ed8f647214`) and GDS
(`32c2715a53d268f6` without dates). Runs 019 and 020 (`signoff run
signoff/avesta_edr_spare.toml --release`, and the same for
`avesta_edr_metal.toml`, on run 018's layouts) passed with 30 checks each
and nothing open. The commits after 965d412 change only the documents, the
records, the tool notes, the lanes of CI and the scripts of the hand-off
views below. `signoff/pending` is empty. Records are in `runs/`.

## Views 1.4.1

Views 1.4.1 (commit 96f1d5c, run 021) are the hand-off views of release 1.4
with eight Liberty timing models: late and early, at SS and FF, for the
functional and the scan shift mode. The top reads one corner at a time, the
late model as its maximum library and the early one as its minimum, with a
derate of 1.0 on the block. The late model and the early model's setup and
hold arcs come from the released timing session, and the early model's
earliest clock-to-output and insertion from a second session with the early
libraries, parasitics and transitions on both sides; every timing group names
its session. Cell derates, wire derates, the outputs' planned load and the
planned port drivers' transitions go into the sessions through library
copies, scaled parasitics and input transitions, because the model writer
sets derates, loads and port delays aside (Integration Notes, section 2).
`make check-views` compares every arc of every model with the flat layout
with sign-off's parasitics and 5% OCV: in run 021, on release 1.4's layout,
every arc was on the safe side to 0.5 ps (-0.27 ps at worst) and at most
4.25 ps pessimistic, where the models of run 018 read up to 44.1 ps
optimistic at the earliest clock-to-output. The layout, netlist, GDS and
parasitics keep their checksums.

Release 1.2 (commit 9dc624d, runs 014 and 015) is the function of release 1.1
closed at 909 ps at SS for the SoC's 1.1 GHz bin, dropped into release 1.1's
place: die, pins, pin order and M8 and M9 straps unchanged, and both mean
`clk` arrivals within 3.0 ps of release 1.1 (Floorplan, section 14). Release
1.1 (commit e3bbee4, runs 009 and 010) added the limited-range output, `CTRL`
bit 2 `LIMITED`, as a functional ECO on the routed layout of release 1.0
(commit 297a539).

## Targets and results

Figures come from run 018, releases 1.3 and 1.4, except the Liberty models'
row, which comes from run 021, with the locked limits of the
grade. The targets and results are listed below.

| Target | Limit | Release 1.3 | Release 1.4 | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps (1.1 GHz) | setup +30.0 ps (func), +174.4 ps (shift) | +29.9 ps (func), +161.8 ps (shift) | sign-off |
| Read path into `rdata[3]` at SS (`pclk` to `clk` crossing) | 909 ps max delay | +300.3 ps (run 016) | +162.3 ps, through two spares | sign-off setup report |
| Hold at SS and FF | >= +2 ps (goal of both releases) | +13.6 ps at SS, +2.5 ps at FF | +13.2 ps at SS, +2.5 ps at FF | sign-off |
| Hold ends under +2 ps at FF, func and shift | none | 0 and 0 (release 1.2: 10 and 10) | 0 and 0 | `runs/hold_ends_1.3.rst`, `_1.4` |
| APB clock | 10 ns, asynchronous | met; crossings checked | met; crossings checked | sign-off |
| Latency | exactly 24 clocks | 24 clocks, clamp on | 24 clocks, clamp on | bench |
| Throughput | 256 pixels per 288 clocks | 288 clocks per line at 909 ps | 288 clocks per line at 909 ps | bench `+test=workload +limited=1` |
| Bench at 909 ps | every run in release 1.4 | workload at 909 ps, other runs at 1 ns (locked bench, see Open) | all 12 runs | sign-off bench, `metal-internal-checks` |
| Mean `clk` arrival, registers, against release 1.1 | within 10 ps at SS and FF | 238.9 ps (+0.6), 135.3 ps (+0.3) | 238.9 ps (+0.6), 135.3 ps (+0.3) | clock report |
| Mean `clk` arrival, port registers, against release 1.1 | within 10 ps at SS and FF | 240.9 ps (+3.0), 140.6 ps (+1.6) | 240.9 ps (+3.0), 140.6 ps (+1.6) | clock report |
| Clock tree | release 1.2's, unchanged | 0 changes | 0 changes | sign-off `frozen` |
| Clock insertion delay and skew | <= 350 ps, <= 80 ps | 263.0 / 157.5 ps, skew 35.6 / 31.2 ps at SS / FF (sign-off 26.9 ps) | the same | clock report |
| Port registers from their mean | <= 25 ps | 10.8 ps at SS, 11.0 ps at FF (sign-off port skew 17.9 ps) | the same | clock report |
| Placement and base layers | release 1.2's cells unmoved (1.3); every base layer (1.4) | 705 added, 0 moved, removed or resized | 0 base-layer changes, 0 cells added | sign-off `frozen` |
| Nets routed again | goal | 162 (goal 162) | 54 (goal 54) | sign-off `frozen` |
| Spares | about 2% of placed cells, every kind within about 20 um (16 um close) | 672 in 48 groups (2.2%), worst reach 19.6 um (general), 15.6 um (close) | 19 used in 9 groups; reach reported, not judged: NAND2 up to 50.1 um, NOR2 43.5 um, inverter 27.4 um (see Open) | `scripts/check_spares.py` |
| Port budgets | 400 / 450 / 500 ps, APB 40% | met | met | sign-off |
| SLVT share | <= 32% of cells | 11.4% | 11.4% | `scripts/vt_share.py` |
| Footprint | die, pins, pin order, M8 and M9 straps of release 1.2 | 0 changes | 0 changes | sign-off `frozen` |
| Cells | about 50,000 placed, at most 100,000 | 31,626 placed | 31,626 placed | sign-off |
| Routing | signals M2 to M7, supply M8 and M9 | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| Static IR drop | <= 2% per rail | 1.60% | 1.60% | sign-off |
| Interpolator and blender stages | within 272.7 ps (30% of 909 ps) | 93.6 ps spread | 93.6 ps spread | `runs/stage_table_1.3.rst`, `_1.4` |
| Power on the workload at 909 ps | -- | 72.42 mW, leakage 1.35 mW | 72.43 mW | sign-off |
| Function | release 1.1 bit for bit (1.3); plus `CTRL` bit 3 (1.4) | bench 12 runs, equivalence | bench 12 runs at 909 ps, equivalence to the patched sources | sign-off |
| Scan | nine chains, unused spare flops out | shift through all 9 chains | shift through all 9 chains | `tests/scan/scan_chains.py` |
| Liberty models at SS and FF | every arc on the safe side of the layout to 0.5 ps, pessimism within 5 ps or 3% (inputs), 8 ps or 5% (outputs) | -- | views 1.4.1: 8 models, offsets -0.27 to +4.25 ps (run 021) | `make check-views` |

Timing, power and IR drop through the SRAM macros rest on their typical-only
views and are estimates. Release 1.2's figures are in the record of run 014,
release 1.1's in that of run 009, and release 1.0's in that of run 006.

Closed:

- All five releases pass sign-off from a clean checkout (run 018), with the
  locked limits, the released RTL, the bench and the release 1.1 patch under
  the lock. Releases 1.0 to 1.2 are rebuilt byte for byte, and release 1.3
  rebuilds to its recorded DEF and GDS.
- Release 1.3 holds 672 spares (2.2% of release 1.2's placed cells) within
  20 um of every logic cell (16 um in the register file and the stripe and
  fill control), moves no cell of release 1.2, keeps its tree, and lifts hold
  at FF from +0.5 ps to +2.5 ps, with no end under +2 ps at SS or FF.
- Release 1.4 adds `CTRL` bit 3 in the metal and via layers alone, with 0
  base-layer changes, and every bench run, the new checks included, passes
  at 909 ps.
- The release sign-offs of releases 1.3 and 1.4 pass with nothing open
  (runs 019 and 020, 30 checks each).
- Views 1.4.1 of release 1.4 are built by `make handoff`, timed at 909 ps,
  with late and early timing models for both modes, and pass `make
  check-views` with every arc on the safe side (run 021, Integration Notes,
  sections 2 and 12.4). Each corner and mode's models are written in
  sessions of their own.

Open:

- After release 1.4, 35 reach figures of the spare check exceed the limits
  of release 1.3: the nearest unused NAND2 lies up to 50.1 um from a logic
  cell (46.7 um in the close regions), NOR2 up to 43.5 um, the inverter up to
  27.4 um, and AND2, OR2 and OAI21 up to 25.1 um in the register file, since
  the change took 19 spares from nine groups around it. The spare check
  reports this reach after a metal change and does not judge it (run 018
  record, section 3); a next change must take those kinds from farther
  groups or map onto the kinds that remain.
- The block holds 31,626 placed cells, below the requested 50,000. All
  orientation counts stay below it, and the largest (8) is used (run 001).
- Sign-off counts one mutant as a survivor (`edr_gather.sv:182`) in every
  release. The internal checks of the bench catch it, but sign-off simulates
  a flattened netlist in which they cannot be bound.
- The locked bench's `+test=core_reset` run fails at a 909 ps bench clock,
  from its own planning of the next beat after a reset. For releases 1.2 and
  1.3 the functional runs are therefore judged at 1 ns and the workload at
  909 ps (Verification, section 10); release 1.4 corrects the bench by patch.
- The timing models hold the planned input transitions and count the port
  nets' wire delay for the planned 10 fF output load; a top with slower
  drivers or other loads must allow for the sensitivity figures of the
  Integration Notes, section 2.4 (up to 13.0 ps at SS at twice the
  transition). `make check-views` takes 22 minutes on 8 cores and runs
  outside CI, on the routed layout.
- The hold-buffer table by class was not made again for release 1.3, whose
  tree stage is release 1.2's; the table of hold ends under +2 ps
  (`runs/hold_ends_1.3.rst`) stands in for the change.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants in the sign-off command, the flow
through global placement, the equivalence of its netlist to the RTL, the early
sign-off on the placed DEF, the floorplan and scan check with its failing
case, the scan shift through all chains with its failing case, the
four-state reset test, the internal checks with their failing cases, the
bench at four orientations, for release 1.1 the patched bench with coverage
and mutants and the release 1.0 bench on the patched RTL, for release 1.2 the
internal checks and the bench of its sources and its layout through placement
with the flow checks and the early sign-off, and for releases 1.3 and 1.4 both
patches applied, the twelve bench runs of release 1.4 at 909 ps with the
internal checks, and the spare check's failing case, and for release 2.0
the spare table, its flow through global placement with the flow checks
(no unconstrained endpoint, spares included), the equivalence of that
netlist to the release 1.4 sources, the early sign-off, the bench with the
lock, and the floorplan and scan check of its placed layout with its
failing case. The steps of releases 1.1 and 1.2 run in a second lane beside
those of release 1.0, those of releases 1.3 and 1.4 with the bench at four
orientations in a third, and those of release 2.0 in a fourth. On a
clean clone of commit cec78f2, with an empty home folder, it gave 30 passed
and 0 failed in 13.2 minutes, 11.5 of them in the lane of release 2.0, while
a clean `make signoff` ran beside it (23 steps in 13.5 minutes on ce7225d
before release 2.0). With the orientation bench in the first lane, a clean clone of
3769afb took 21.2 minutes, over the 20-minute aim.

`make signoff` rebuilds release 1.0 from the RTL to the GDS, extracts it with
the sign-off command, runs the ECO stage on those parasitics, the whole
sign-off and the project's checks and records (`signoff-scripts`). It then
makes release 1.1 (`signoff-eco`), release 1.2 (`signoff-grade`), release
1.3 (`signoff-spare`: the spare stage on release 1.2's routed layout, its
repair, the whole sign-off of `signoff/avesta_edr_spare.toml` and the
project's checks, `spare-scripts`), compares the final layouts of releases
1.0 to 1.3 with their released checksums (`release-layouts`), and makes
release 1.4 (`signoff-metal`: the patched sources, their synthesis, the
cone's synthesis, the change on release 1.3 once its checksum is found, the
whole sign-off of `signoff/avesta_edr_metal.toml` and `metal-scripts`), and
last release 2.0 (`signoff-compact`: its synthesis, layout and two ECO
rounds, the whole sign-off of `signoff/avesta_edr_compact.toml` and
`compact-scripts`) and compares its final DEF and GDS with their recorded
checksums (`compact-release-layout`). With `RECORD_RUN=N` it records the
figures of all six in `runs/signoff.csv`, and without it they are compared
with that file. `make handoff` writes the views
of release 1.4 for chip integration, views 1.4.1, and `make check-views`
checks them (Integration Notes, sections 2 and 12); `make
check-views-selftest` must see the check fail on altered views.
Other targets: `synth`, `place`, `cts`, `route`, `layout`, `eco`,
`clock-report`, `stage-table`, `clone-record`, `hold-table`, `picture`,
`picture-final`, `eco-source`, `eco-synth`, `eco-gates`, `eco-change`,
`eco-layout`, `eco-release-bench`, `eco-picture`, `grade-source`,
`grade-synth`, `grade-place`, `grade-layout`, `grade-internal-checks`,
`grade-clock-selftest`, `grade-picture`, `spare-plan`, `spare-layout`,
`spare-check`, `spare-check-selftest`, `spare-check-case`,
`spare-names-selftest`, `hold-ends`, `hold-ends-selftest`,
`release-layouts-selftest`, `metal-source`, `metal-synth`, `metal-gates`,
`metal-start`, `metal-layout`, `metal-internal-checks`, `metal-pictures`,
`compact-synth`, `compact-place`, `compact-layout`, `compact-reports`,
`compact-timing-placed`, `compact-clock-report`, `compact-check-floorplan`,
`compact-check-floorplan-selftest`, `compact-spare-table`,
`compact-spare-check`, `compact-spare-check-selftest`,
`compact-release-layout-selftest`, `compact-pictures`, `compact-handoff`,
`compact-check-views`, `compact-check-views-selftest`.
Results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout. The synthesis, layout, simulation and equivalence tools and their
versions are described in `tools/README.rst`.

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the release 1.1 patch, the release 1.4 patches (`clamping.patch`, `bench_timing.patch`) and the design descriptions of releases 1.1, 1.2 and 1.4 |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, testbench and internal checks |
| `tests/` | further tests (four orientations, scan shift, reset, clone merge, release 1.0 bench log, spare check case) |
| `constraints/` | SDC by mode, and the constraints of the changed logic of releases 1.1 and 1.4 |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, ECO, view scripts, the release 1.1 change, the spare plan and stage of release 1.3 and the metal change of release 1.4; `flow/compact/` the settings, hooks and spare table of release 2.0 |
| `tools/` | synthesis scripts, tool make includes and tool notes |
| `scripts/` | the project's checks and reports (the spare check among them), and the make includes of releases 1.1 to 1.4 and 2.0 and the hand-off |
| `signoff/` | sign-off configurations, locked limits and pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review, spare table |
| `runs/` | run table, run records, per-stage tables, clone records, hold-buffer and hold-end tables, recorded sign-off figures |
