# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter, built as one flat ASAP7 hard macro clocked at 1.0 GHz.
It takes interpolated frames as 256-pixel vertical stripes of 10-bit luma with
quarter-pel motion vectors, finds the local edge orientation in a 5x5 window,
takes the median of five neighbour vectors along it, refetches both reference
frames at half that vector from eight SRAM windows, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence. It
delivers 256 pixels every 288 clocks with a fixed latency of 24 clocks.

![Routed layout of release 1.1](doc/pictures/release_1_1.png)

The routed block of release 1.1 (run 009): the eight reference-window SRAMs
along the north edge, the two line-buffer SRAMs in the south-west corner, and
the logic between them from the input pins (west) to the output pins (east).
The 138 cells that the limited-range change added are drawn in red: the
register-file part near the centre and the clamp beside the output register
at the east edge. Drawn from the GDS by `make eco-picture`.

## Release 1.1

Release 1.1 adds a limited-range output mode: `CTRL` bit 2, `LIMITED`,
clamps every output luma to the 10-bit video range 64..940 from the next
frame start after `COMMIT` (Specification, section 5.8, and Interface,
section 3). With `LIMITED` at 0 the output is release 1.0's bit for bit. Ports,
latency, throughput and every other field are unchanged.

The change was made as a functional ECO on the routed layout of release 1.0,
which is commit 297a539. Its RTL, bench and layout scripts are unchanged,
and `make signoff` still rebuilds release 1.0 byte for byte (final DEF sha256
`bff9eab2b186237a` in runs 006, 007 and 009) and signs it off. The change to
the RTL, the model and the bench is `eco/limited_range.patch`, which make
applies to a copy under `build/eco/src`. The layout change
(`flow/limited_eco.tcl`, Floorplan, section 13) adds 138 cells to the
released database, moves none of its cells and keeps its pins and outline,
and the release's ECO stage then repairs on sign-off's parasitics.
`signoff/avesta_edr_eco.toml` signs off the result with a `[frozen]` table
that starts at the released DEF.

Release 1.1 is commit e3bbee4. Run 009 (`make signoff RECORD_RUN=009`
from a clean clone of commit 42e0720) gave SIGNOFF PASS on both
configurations, release 1.0 with 28 checks and release 1.1 with 29, and
every project script passed on both layouts. Run 010
(`signoff run signoff/avesta_edr_eco.toml --release` on that layout) passed
with 30 checks and nothing open, and the views of release 1.1 passed
`make check-views`.
`signoff/pending` is empty. Records are in `runs/`.

## Targets and results

Figures come from run 009, release 1.1, with the locked limits. The targets
and results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns | setup +24.8 ps (func), +123.6 ps (shift) | 009, sign-off |
| Hold at SS and FF | >= 0 | +11.7 ps at SS, +0.5 ps at FF | 009, sign-off |
| APB clock | 10 ns, asynchronous | met; crossings checked | 009, sign-off |
| Latency | <= 32 clocks | 24 clocks on every pixel, clamp on | 009, bench |
| Throughput | 256 pixels per 288 clocks | 288 clocks per output line, clamp on | 009, bench `+test=workload +limited=1` |
| Clock insertion delay | <= 350 ps | 261.7 ps at SS, 155.2 ps at FF | 009, clock report |
| Clock skew | <= 80 ps | 37.0 ps at SS, 29.5 ps at FF (sign-off 24.0 ps) | 009, clock report |
| Port registers from their mean | <= 25 ps | 13.1 ps at SS, 8.9 ps at FF | 009, clock report |
| Port budgets | 400 / 450 / 500 ps, APB 40% | worst port slack +241.6 ps (`fill_next_*`) | 009, sign-off |
| SLVT share | <= 32% of cells | 9.2% | 009, `scripts/vt_share.py` |
| Outline | 25,216 to 25,217 um2, 1.4:1 at 53% | die 186.786 x 135.000 um (25,216 um2), core 1.396:1 at 52.99% | 009, sign-off goal |
| Cells | about 50,000 placed, at most 100,000 | 30,999 placed (26,897 synthesized) | 009, sign-off |
| Routing | signals M2 to M7, supply M8 and M9 | as limits, 0 router violations, DRC and LVS pass | 009, sign-off |
| Static IR drop | <= 2% per rail | 1.56% (10.9 mV) | 009, sign-off |
| Interpolator and blender stages | within 300 ps | 106.4 ps spread | 009, `runs/stage_table.rst` |
| Power on the workload | -- | 65.30 mW, leakage 1.34 mW, clamp on | 009, sign-off |
| ECO cells added | <= 300 | 138 added, 0 moved, removed or resized | 009, sign-off goal |

Timing, power and IR drop through the SRAM macros rest on their typical-only
views and are estimates. Release 1.0's figures are in the record of run 006.

Closed:

- Both releases pass sign-off from a clean checkout (run 009), with the
  locked limits and the released RTL under the lock.
- The change keeps the pins, their order, the outline and the place of
  every start cell (sign-off's `frozen` check). Stage 23 went from +55.3 to
  +24.8 ps: the select costs 20.1 ps and the operand taps 9.1 ps, because
  the range tests are taken from the operands of the final add (run 009
  record).
- The patched bench has twelve runs, two of them new, and the release 1.0
  bench runs on the patched RTL with the only difference allowed, the `CTRL`
  bit-2 read-back (Verification, section 9).
- Hand-off views of release 1.1 are built by `make handoff` and checked by
  `make check-views` (Integration Notes, section 2).

Open:

- The block holds 30,999 placed cells, below the requested 50,000. All
  orientation counts stay below it, and the largest (8) is used (run 001).
- Hold at FF has 0.5 ps in hand, at an SRAM write-data pin.
- Sign-off counts one mutant as a survivor (`edr_gather.sv:182`) in both
  releases. The internal checks of the bench catch it and the second
  port-invisible mutant, but sign-off simulates a flattened netlist in which
  they cannot be bound.
- The worst path of release 1.1 is now stage 23 (+24.8 ps), ahead of the
  phase copies of stage 15 (+29.9 ps).
- The take sweep of `+test=limited` lands its write at the take only at a
  1 ns clock period.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants in the sign-off command, the flow
through global placement, the equivalence of its netlist to the RTL, the early
sign-off on the placed DEF, the floorplan and scan check with its failing
case, the scan shift through all chains with its failing case, the
four-state reset test, the internal checks with their failing cases, the
bench at four orientations, and for release 1.1 the patched bench with
coverage and mutants and the release 1.0 bench on the patched RTL (about 15
minutes).

`make signoff` rebuilds release 1.0 from the RTL to the GDS, extracts it with
the sign-off command, runs the ECO stage on those parasitics, the whole
sign-off and the project's checks and records (`signoff-scripts`). It then
makes release 1.1 (`signoff-eco`): the patched sources and their synthesis,
the layout change and its repair, the whole sign-off of
`signoff/avesta_edr_eco.toml` and the project's checks on that layout
(`eco-scripts`). With `RECORD_RUN=N` it records the figures of both in
`runs/signoff.csv`, and without it they are compared with that file. `make
handoff` writes the views of release 1.1 for chip integration and `make
check-views` checks them (Integration Notes, section 2).
Other targets: `synth`, `place`, `cts`, `route`, `layout`, `eco`,
`clock-report`, `stage-table`, `clone-record`, `hold-table`, `picture`,
`picture-final`, `eco-source`, `eco-synth`, `eco-gates`, `eco-change`,
`eco-layout`, `eco-release-bench`, `eco-picture`. Results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout. The synthesis, layout, simulation and equivalence tools and their
versions are described in `tools/README.rst`.

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the release 1.1 patch to the RTL, model and bench, and its design description |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, testbench and internal checks |
| `tests/` | further tests (four orientations, scan shift, reset, clone merge, release 1.0 bench log) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, ECO, release 1.1 change and view scripts |
| `tools/` | synthesis script, tool make includes and tool notes |
| `scripts/` | the project's checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review |
| `runs/` | run table, run records, per-stage table, clone record, hold-buffer table, recorded sign-off figures |
