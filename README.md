# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter, built as one flat ASAP7 hard macro clocked at 1.0 GHz.
It takes interpolated frames as 256-pixel vertical stripes of 10-bit luma with
quarter-pel motion vectors, finds the local edge orientation in a 5x5 window,
takes the median of five neighbour vectors along it, refetches both reference
frames at half that vector from eight SRAM windows, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence. It
delivers 256 pixels every 288 clocks with a fixed latency of 24 clocks.

![Routed layout](doc/pictures/final.png)

The routed block of run 006: the eight reference-window SRAMs along the north
edge, the two line-buffer SRAMs in the south-west corner, and the logic
between them from the input pins (west) to the output pins (east). Drawn by
`make picture-final` and reduced to 800 pixels wide.

## Targets and results

Figures come from run 006 (`make signoff` on the working build of commit
6a6d1f7). Run 007 rebuilt the same layout, byte for byte, from a clean clone
of commit c0dd7a6, and run 008 passed the release sign-off on it. Sign-off ran
with the locked limits in all three. The targets and results are listed
below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns | setup +29.9 ps (func), +128.2 ps (shift) | 006, sign-off |
| Hold at SS and FF | >= 0 | +11.7 ps at SS, +0.5 ps at FF | 006, sign-off |
| APB clock | 10 ns, asynchronous | met; crossings checked | 006, sign-off |
| Latency | <= 32 clocks | 24 clocks on every pixel | 006, bench |
| Throughput | 256 pixels per 288 clocks | 288 clocks per output line | 006, bench `+test=workload` |
| Clock insertion delay | <= 350 ps | 261.7 ps at SS, 155.2 ps at FF | 006, clock report |
| Clock skew | <= 80 ps | 37.0 ps at SS, 29.5 ps at FF (sign-off 24.0 ps) | 006, clock report |
| Port registers from their mean | <= 25 ps | 13.1 ps at SS, 8.9 ps at FF | 006, clock report |
| Port budgets | 400 / 450 / 500 ps, APB 40% | worst port slack +241.4 ps (`fill_next_*`) | 006, sign-off |
| SLVT share | <= 32% of cells | 9.1% | 006, `scripts/vt_share.py` |
| Outline | 25,216 to 25,217 um2, 1.4:1 at 53% | die 186.786 x 135.000 um (25,216 um2), core 1.396:1 at 52.99% | 006, sign-off goal |
| Cells | about 50,000 placed, at most 100,000 | 30,861 placed (26,860 synthesized) | 006, sign-off |
| Routing | signals M2 to M7, supply M8 and M9 | as limits, 0 router violations, DRC and LVS pass | 006, sign-off |
| Static IR drop | <= 2% per rail | 1.56% (10.9 mV) | 006, sign-off |
| Interpolator and blender stages | within 300 ps | 103.0 ps spread | 006, `runs/stage_table.rst` |
| Power on the workload | -- | 65.28 mW, leakage 1.34 mW | 006, sign-off |

Timing, power and IR drop through the SRAM macros rest on their typical-only
views and are estimates.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its layout is that of commit
c0dd7a6 (unchanged since 6a6d1f7), which `make signoff` rebuilds from a clean
clone to SIGNOFF PASS with every recorded figure within 2% (run 007), and
which passes `signoff run signoff/avesta_edr.toml --release` with nothing
open (run 008). `signoff/pending` is empty. Records are in `runs/`.

Closed:

- Sign-off passes every check and target with the locked limits, from a
  clean checkout (runs 007 and 008) as on the working build (run 006).
- The RTL was frozen at commit 2dd6928 with the outline; the two later RTL
  changes serve the phase copies and name their reasons.
- Hold is repaired at its cause, with 1,895 hold cells against 7,417 in
  run 004 (`runs/hold_buffers.rst`, run 006 record).
- Hand-off views are built by `make handoff` and checked against the layout
  by `make check-views` (Integration Notes, section 2).

Open:

- The block holds 30,861 placed cells, below the requested 50,000. All
  orientation counts stay below it, and the largest (8) is used (run 001).
- Hold at FF has 0.5 ps in hand after the ECO.
- Sign-off counts one mutant as a survivor (`edr_gather.sv:182`). The
  internal checks of the bench catch it and the second port-invisible mutant,
  but sign-off simulates a flattened netlist in which they cannot be bound.
- The phase copies still start the worst path (stage 15, 922.6 ps), which is
  set by the coefficient select and the product in one clock.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants in the sign-off command, the flow
through global placement, the equivalence of its netlist to the RTL, the early
sign-off on the placed DEF, the floorplan and scan check with its failing
case, the scan shift through all chains with its failing case, the
four-state reset test, the internal checks with their failing cases, and the
bench at four orientations (about 13 minutes).

`make signoff` rebuilds the layout from the RTL to the GDS, extracts it with
the sign-off command, runs the ECO stage on those parasitics, the whole
sign-off and then the project's checks and records (`signoff-scripts`).
With `RECORD_RUN=N` it records the figures in `runs/signoff.csv`; without it
they are compared with that file. `make handoff` writes the views for chip
integration and `make check-views` checks them (Integration Notes,
section 2).
Other targets: `synth`, `place`, `cts`, `route`, `layout`, `eco`,
`clock-report`, `stage-table`, `clone-record`, `hold-table`, `picture`,
`picture-final`. Results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout. The synthesis, layout, simulation and equivalence tools and their
versions are described in `tools/README.rst`.

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, testbench and internal checks |
| `tests/` | further tests (four orientations, scan shift, reset, clone merge) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, ECO and view scripts |
| `tools/` | synthesis script, tool make includes and tool notes |
| `scripts/` | the project's checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review |
| `runs/` | run table, run records, per-stage table, clone record, hold-buffer table, recorded sign-off figures |
