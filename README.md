# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter. It takes interpolated frames as 256-pixel stripes of
10-bit luma with quarter-pel motion vectors, finds the edge orientation in a
5x5 window, takes the median of five neighbour vectors along it, refetches
both reference frames at half that vector, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence.
It delivers 256 pixels every 288 clocks with a latency of exactly 24 clocks,
and is one flat ASAP7 hard macro with ten SRAM macros. Two releases are
handed off: release 1.5 for the present chip at 1.1 GHz (909 ps), and
release 2.1 for a compact derivative in 80% of the die. Both act on every
stream and fill error from the clock after it, where releases 1.4 and 2.0
act one clock late, and both are new layouts.

![Releases 1.5 and 2.1 at one scale](doc/pictures/releases.png)

The final layouts of releases 1.5 and 2.1 (run 026) at one scale, SRAM
macros grey and logic cells blue, generated from the final DEFs by `make
readme-picture`. The [Releases](doc/releases.rst) document shows the routed
pictures of every release.

## Releases

Each release has a section in the Releases document, with its changes,
targets, pictures and items. GDS digests are taken with the dates zeroed.

| Release | Commit | Content | Sign-off configuration | Runs | Final DEF sha256 | GDS digest |
|---|---|---|---|---|---|---|
| 1.0 | 297a539 | first layout, 1.0 GHz | `avesta_edr.toml` | 006-008 | `bff9eab2b186237a` | -- |
| 1.1 | e3bbee4 | limited-range output, functional ECO | `avesta_edr_eco.toml` | 009, 010 | `828c6e1d30deb796` | -- |
| 1.2 | 9dc624d | release 1.1 at 909 ps, new layout | `avesta_edr_1g1.toml` | 011-015 | `2c2ce854b12f549d` | -- |
| 1.3 | f036bb3 | spare cells, base-layer tape-out | `avesta_edr_spare.toml` | 016, 018, 019 | `c38860ed8f647214` | `32c2715a53d268f6` |
| 1.4 | 1f4c874 | `CTRL` bit 3, metal layers only | `avesta_edr_metal.toml` | 017, 018, 020 | `dad1382b9d022bfc` | -- |
| Views 1.4.1 | 96f1d5c | eight timing models of 1.4 | `make check-views` | 021 | -- | -- |
| 2.0 | b46bee6 | release 1.4 in 80% of the die | `avesta_edr_compact.toml` | 022-024 | `509e84a7a7e33f8e` | `4371abd455cf72d3` |
| Views of 2.0 | fcb2ded | eight timing models of 2.0 | `make compact-check-views` | 022 | -- | -- |
| 1.5 | 87eef46 | 1.4 with errors acted on in their own clock, new layout | `avesta_edr_drop.toml` | 025-028 | `9b5d504d964d07ad` | `7c87ae0429e21a3a` |
| 2.1 | 87eef46 | 2.0 with the change of 1.5, new layout | `avesta_edr_compact_drop.toml` | 026-028 | `13833f74c390a938` | `572662cf791e3033` |
| Views of 1.5, 2.1 | 87eef46 | eight timing models of each | `make drop-check-views`, `make compact-drop-check-views` | 027, 028 | -- | -- |

## Targets and results

Figures come from run 026 (commit 837503c), whose layouts run 027 signed off
again with the final bench and run 028 rebuilt to the same DEF and GDS and
met again in its release sign-off, unless another run is named. Timing,
power and drop through the SRAMs rest on their typical-only views and are
estimates.

| Target | Limit | Release 1.5 | Release 2.1 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 909 ps | +31.3 ps func, +113.4 ps shift | +25.9 ps func, +119.6 ps shift |
| Hold at SS and FF, both modes | >= +2 ps (goal) | +14.5 ps SS, +2.6 ps FF | +14.3 ps SS, +3.2 ps FF |
| Latency, throughput | 24 clocks, 288 clocks a line | 24, 288 at 909 ps (bench) | 24, 288 at 909 ps (bench) |
| Insertion, skew at SS / FF | <= 350 ps, <= 80 ps | 263.5 / 155.0, 31.8 / 22.4 ps | 265.6 / 155.0, 33.2 / 21.7 ps |
| Port registers from their mean | <= 25 ps | 13.9 / 10.1 ps | 7.3 / 6.1 ps |
| Mean `clk` arrival against release 1.1, registers and port registers, SS / FF | within 10 ps | +6.8 / +4.5, +8.0 / +6.3 ps | +5.1 / +7.2, +5.8 / +4.3 ps |
| Port budgets | 400 / 450 / 500 ps, APB 40% | met | met |
| SLVT share | <= 32% of cells | 11.7% | 6.7% |
| Outline, starting utilization | 25,216 um2 at 53% (1.5), at most 20,172.8 um2 (2.1) | 186.786 x 135.000 um, 53.29% | 168.264 x 119.880 um, 67.08% |
| Static IR drop | <= 2% per rail | 1.67% | 1.27% |
| Layers, supply pins | signals M2-M7, supply M8, M9 | 17 M9 and 12 M8 straps a supply, as 1.4 | 19 M9 and 13 M8 straps a supply, as 2.0 |
| Routing | no violation | DRC and LVS pass | DRC and LVS pass |
| Cells | about 50,000, at most 100,000 | 31,925 placed | 32,007 placed |
| Interpolator and blender stages | within 272.7 ps | 92.9 ps spread | 36.8 ps spread |
| Timing models | safe to 0.5 ps, pessimism within 5 ps or 3% (in), 8 ps or 5% (out) | -0.31 to +4.85 ps (runs 027, 028) | -0.33 to +4.41 ps (runs 027, 028) |
| Power on the workload at 909 ps | -- | 72.7 mW | 72.5 mW |
| Spares | about 2%, reach 20 um (16 close) | 714 (2.2%), 20.0 um (15.9 close) | 868 (2.7%), 16.7 um (15.3 close) |

## State

Closed:

- Sign-off: run 028 (`make signoff RECORD_RUN=028` at commit de44ec5, on a
  machine with an empty build folder, 139.4 minutes) gave SIGNOFF PASS on
  all eight configurations, every project script passed, and every release
  came out with its recorded DEF and GDS checksums (release 1.4 with the DEF
  of run 018). `signoff/pending` is empty.
- Release sign-off (`--release`) of releases 1.5 and 2.1: SIGNOFF PASS, 30
  checks each, nothing open (run 028), as for the earlier releases (runs
  008, 010, 015, 019, 020, 022).
- The change of releases 1.5 and 2.1: the directed cases of the errors run
  fail on the RTL of release 1.4 and pass on the patched RTL (Verification,
  section 13). The paths that it adds into the stripe sequencer leave
  +89.9 ps and +109.3 ps at SS (run 028 record, section 4).
- Equivalence: sign-off's comparison of each final layout with its RTL
  leaves 263 to 454 compare points, most of them product bits, to random
  cycles; the netlists that it
  wrote from the final layouts of all eight releases were proven equal to
  their sources at every point (run 028, `make release-equivalence`, `make
  drop-final-equivalence`, `make compact-drop-final-equivalence`), and the
  proof fails on a netlist with one inverter made a buffer.
- The views of releases 1.5 and 2.1 pass `make drop-check-views` and `make
  compact-drop-check-views`, 356 items each (runs 027 and 028), and fail
  them on altered copies (run 028). Views 1.4.1 and the views of release
  2.0 passed theirs and failed on altered copies (runs 021, 022).

Not run: a whole `make signoff` with the equivalence proofs inside it; each
proof ran on its own on the layouts of run 028.

Open, each described in the Releases document:

- Release 1.5 is a new layout with new base layers: the change missed setup by 87.7 ps as a metal-only change (section 8.4, run 025); its script `flow/drop_timing_eco.tcl` stays in the tree outside the build and runs by `make drop-layout` at commit c4c0aa5.
- Release 1.5's spares reach 20.0 um, at the limit, outside the close regions (section 8.4).
- Weaknesses of the bench of the change, among them a fill error while idle, after which the RTL resynchronizes and the model does not (Verification, section 13.3).
- 31,925 and 32,007 placed cells, below the requested 50,000 (section 1.4).
- One mutant survives sign-off of release 1.0, `edr_gather.sv:182` (section 1.4).
- The locked bench fails `core_reset` at 909 ps, so releases 1.2 and 1.3 are judged at 1 ns (section 3.4).
- No hold-buffer table by class for release 1.3 (section 4.4).
- The spare configuration's comment gives 98 tie nets, release 1.3 has 96 (section 4.4).
- Spare reach after release 1.4's change, NAND2 up to 50.1 um (section 5.4).
- Timing models assume the planned port transitions and loads (section 6.3).
- Releases 2.0 and 2.1: the drop was judged on the routed layout, the spares take 2.7%, and the edge detector is placed freely (sections 7.5, 9.4).
- The model writer's order of timing groups can vary between runs (section 7.5).

## Building and testing

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
sign-off's bench, coverage and mutants, the flow through global placement
with its checks and the early sign-off for releases 1.0, 1.2, 1.5, 2.0 and
2.1, the equivalence of their placed netlists, and the project's own checks
with their failing cases, in five lanes. On a clean clone of 7fc6254 with
an empty home folder and nothing else running, `.ci/run` gave 40 passed, 0
failed in 9.3 minutes (559 s).

`make signoff` rebuilds releases 1.0 to 1.5, 2.0 and 2.1 from the RTL to the
GDS, ECOs included, runs the whole sign-off and the project's scripts on
each, compares the final layouts with their checksums and proves their
final netlists equal to their sources (139.4 minutes in run 028, before the
proofs were part of it). `make drop-check-views` and `make
compact-drop-check-views` build and check the views of releases 1.5 and 2.1,
as `make check-views` and `make compact-check-views` do for views 1.4.1 and
the views of release 2.0. The Releases document, section 10, lists every
target and the CI lanes. Results go to `build/`.

## Tools

The project's sign-off is the installed `signoff` command, and only its
SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, Yosys and KLayout. The synthesis,
layout, simulation and equivalence tools, their versions and the steps
they run are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/`, `tests/` | RTL of release 1.0, SRAM models, testbench and reference model, further tests |
| `eco/` | patches and design descriptions of releases 1.1, 1.2, 1.4 and 1.5 |
| `constraints/` | SDC by mode, and the constraints of the changed logic |
| `flow/` | layout scripts of releases 1.0 to 1.5, and `flow/compact/` of releases 2.0 and 2.1 |
| `scripts/` | the project's checks and reports, and the make includes of each release |
| `tools/` | synthesis script, tool make includes and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review, releases |
| `runs/` | run table, run records and the generated tables of each run |
