# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter. It takes interpolated frames as 256-pixel stripes of
10-bit luma with quarter-pel motion vectors, finds the edge orientation in a
5x5 window, takes the median of five neighbour vectors along it, refetches
both reference frames at half that vector, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence.
It delivers 256 pixels every 288 clocks with a latency of exactly 24 clocks,
and is one flat ASAP7 hard macro with ten SRAM macros. Two releases are
handed off: release 1.4 with views 1.4.1 for the present chip at 1.1 GHz
(909 ps), and release 2.0 with its views for a compact derivative, the
release 1.4 function in 80% of the die.

![Releases 1.4 and 2.0 at one scale](doc/pictures/releases.png)

The final layouts of release 1.4 (run 018) and release 2.0 (run 022) at one
scale, SRAM macros grey and logic cells blue, generated from the final DEFs
by `make readme-picture`. The [Releases](doc/releases.rst) document shows
the routed pictures of every release.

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

## Targets and results

Figures of release 1.4 come from run 018 (commit 965d412) and those of
release 2.0 from run 022 (commit b46bee6), unless another run is named.
Timing, power and drop through the SRAMs rest on their typical-only views
and are estimates.

| Target | Limit | Release 1.4 | Release 2.0 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 909 ps | +29.9 ps func, +161.8 ps shift | +65.3 ps func, +170.0 ps shift |
| Hold at SS and FF, both modes | >= +2 ps (goal) | +13.2 ps SS, +2.5 ps FF | +12.8 ps SS, +3.2 ps FF |
| Latency, throughput | 24 clocks, 288 clocks a line | 24, 288 at 909 ps (bench) | 24, 288 at 909 ps (bench) |
| Insertion, skew at SS / FF | <= 350 ps, <= 80 ps | 263.0 / 157.5, 35.6 / 31.2 ps | 247.6 / 141.4, 32.7 / 20.0 ps |
| Port registers from their mean | <= 25 ps | 10.8 / 11.0 ps | 15.2 / 7.4 ps |
| Mean `clk` arrival against release 1.1, registers and port registers, SS / FF | within 10 ps | +0.6 / +0.3, +3.0 / +1.6 ps | -6.5 / -1.1, -5.4 / -5.8 ps |
| Port budgets | 400 / 450 / 500 ps, APB 40% | met | met |
| SLVT share | <= 32% of cells | 11.4% | 14.3% |
| Outline, starting utilization | 25,216 um2 at 53% (1.4), at most 20,172.8 um2 (2.0) | 186.786 x 135.000 um, 53.27% (run 014) | 168.264 x 119.880 um, 67.09% |
| Static IR drop | <= 2% per rail | 1.60% | 1.29% |
| Layers, supply pins | signals M2-M7, supply M8, M9 | 17 M9 and 12 M8 straps a supply (run 024) | 19 M9 and 13 M8 straps a supply (run 024) |
| Routing | no violation | DRC and LVS pass | DRC and LVS pass |
| Cells | about 50,000, at most 100,000 | 31,626 placed | 31,795 placed |
| Interpolator and blender stages | within 272.7 ps | 93.6 ps spread | 77.8 ps spread |
| Timing models | safe to 0.5 ps, pessimism within 5 ps or 3% (in), 8 ps or 5% (out) | -0.27 to +4.25 ps (run 021) | -0.35 to +5.72 ps |
| Power on the workload at 909 ps | -- | 72.43 mW | 72.5 mW |
| Spares | about 2%, reach 20 um (16 close) | 672 (2.2%) in release 1.3 | 868 (2.7%), 16.5 um (14.7 close) |

## State

Closed:

- Sign-off: run 023 (`make signoff RECORD_RUN=023`, clean clone of b46bee6,
  202.4 minutes) gave SIGNOFF PASS on all six configurations and every
  project script passed. Releases 1.0 to 1.3 and 2.0 came out with their
  recorded checksums and release 1.4 with the DEF of run 018.
- Each release's own sign-off with `--release` passed with nothing open
  (runs 008, 010, 015, 019, 020, 022). `signoff/pending` is empty.
- Run 024 rebuilt release 2.0 after a comment fix in its grid script, to the
  same DEF and GDS.
- Views 1.4.1 and the views of release 2.0 pass `make check-views` and `make
  compact-check-views`, and fail them on altered copies (runs 021, 022).

Open, each described in the Releases document:

- 31,626 and 31,795 placed cells, below the requested 50,000 (section 1.4).
- One mutant survives sign-off, `edr_gather.sv:182` (section 1.4).
- The locked bench fails `core_reset` at 909 ps, so releases 1.2 and 1.3 are judged at 1 ns (section 3.4).
- No hold-buffer table by class for release 1.3 (section 4.4).
- The spare configuration's comment gives 98 tie nets, the release has 96 (section 4.4).
- Spare reach after release 1.4's change, NAND2 up to 50.1 um (section 5.4).
- Timing models assume the planned port transitions and loads (section 6.3).
- Release 2.0's drop was judged on the routed layout, not the placed one (section 7.5).
- Release 2.0's spares take 2.7%, over the 2% aimed at (section 7.5).
- Release 2.0's edge detector is placed freely, not in its planned region (section 7.5).
- The model writer's order of timing groups can vary between runs (section 7.5).

## Building and testing

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
sign-off's bench, coverage and mutants, the flow through global placement
with its checks and the early sign-off for releases 1.0, 1.2 and 2.0, the
equivalence of the placed netlists of releases 1.0 and 2.0, and the
project's own checks with their failing cases, in four lanes. On a clean
clone of 01d7bae with an empty home folder it gave 30 passed, 0 failed in
11.7 minutes.

`make signoff` rebuilds releases 1.0 to 2.0 from the RTL to the GDS, ECOs
included, runs the whole sign-off and the project's scripts on each, and
compares the final layouts with their checksums (202.4 minutes in run 023).
`make handoff` writes views 1.4.1 and `make check-views` checks them, and
`make compact-handoff` and `make compact-check-views` do the same for
release 2.0. The Releases document, section 8, lists every target and the CI lanes.
Results go to `build/`.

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
| `eco/` | patches and design descriptions of releases 1.1, 1.2 and 1.4 |
| `constraints/` | SDC by mode, and the constraints of the changed logic |
| `flow/` | layout scripts of releases 1.0 to 1.4, and `flow/compact/` of release 2.0 |
| `scripts/` | the project's checks and reports, and the make includes of each release |
| `tools/` | synthesis script, tool make includes and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review, releases |
| `runs/` | run table, run records and the generated tables of each run |
