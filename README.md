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

The picture shows the routed block of run 004: the reference band of eight
SRAM macros on the north edge, the two line-buffer macros in the south-west
corner, the logic between them, and fill in the east third. It is drawn by
`make picture-final` (`flow/picture.tcl`) and reduced to 800 pixels wide.

## Status

The design of commit f149b29 gives **SIGNOFF PASS** when `make signoff`
rebuilds it from a clean checkout, ECO included (run 005,
`runs/005_clean_signoff.rst`), and the project's own checks pass on the same
layout. The working build of commit 2cc71f0 passed the same way (run 004,
28 checks). The figures below come from run 005. The outline is not yet a locked
goal: it joins the limits when the RTL is frozen.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns | setup +29.0 ps (func), +132.7 ps (shift) | 005, sign-off |
| Hold at SS and FF | >= 0 | +27.1 ps at SS, +7.1 ps at FF | 005, sign-off |
| APB clock | 10 ns, asynchronous | met; crossings bounded and checked | 005, sign-off |
| Latency | <= 32 clocks | 24 clocks on every pixel | bench, every run |
| Throughput | 256 pixels per 288 clocks | 288 clocks per output line | bench `+test=workload` |
| Clock insertion delay | <= 350 ps | 246.6 ps at SS, 144.6 ps at FF | 005, clock report |
| Clock skew | <= 80 ps | 27.9 ps at SS, 22.7 ps at FF (sign-off 17.6 ps) | 005, clock report |
| Port registers from their mean | <= 25 ps | 10.9 ps at SS, 6.3 ps at FF | 005, clock report |
| Port budgets | 400 / 450 / 500 ps, APB 40% | as limits; sign-off sdc and slack pass | 005, sign-off |
| SLVT share | <= 32% of cells | 6.9% | 005, `scripts/vt_share.py` |
| Outline | near 1.4:1 at 53% | 186.8 x 135.0 um die, core 1.396:1 at 52.99% | 005, floorplan check |
| Cells | about 50,000 placed, at most 100,000 | 35,975 placed (26,434 synthesized) | 005, sign-off |
| Routing | signals M2 to M7, supply M8 and M9 | as limits, 0 router violations | 005, sign-off |
| Static IR drop | <= 2% per rail | 1.66% (11.7 mV), macros at 2 and 3 mW | 005, sign-off |
| Interpolator and blender stages | within 300 ps | 96.5 ps spread | 005, `runs/stage_table.rst` |
| Power on the workload | -- | 65.5 mW | 005, sign-off |

Timing, power and IR drop through the SRAM macros rest on their typical-only
views and are estimates. The block is one level, so flat timing across a
hierarchy does not apply.

The RTL freeze candidate is the RTL of commit 2dd6928, unchanged since. At it
the die is 186.786 x 135.000 um (25,216 um2), the core 23,845 um2, and the
starting utilization 52.99%.

What is open or weak:

- The block holds 35,975 placed cells, below the requested 50,000: every
  orientation count is below it, and the largest (8) is used (run 001).
- One mutant of the standard draw survives (`u_gather.row_end_10` inverted);
  the verification document explains why no input sequence can show it.
- The ECO repairs hold with a margin of 5 ps, so it added 1,432 buffers where
  a single end missed at sign-off; most of the block's buffers are for hold.
- The placer packs the logic into the west two thirds of the core.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants in the sign-off command, the flow
through global placement, the equivalence of its netlist to the RTL, the early
sign-off on the placed DEF, the floorplan and scan check with its own failing
case, the scan shift through every chain with its failing case, the
four-state reset test, and the bench at four orientations (about 11 minutes).

`make signoff` rebuilds the layout from the RTL to the GDS, runs the ECO stage
and the whole sign-off, and then the project's own checks (`signoff-scripts`).
`make handoff` writes the views for chip integration (`doc/integration.rst`).
Other targets: `synth`, `place`, `cts`, `route`, `layout`, `eco`,
`clock-report`, `stage-table`, `clone-record`, `picture`, `picture-final`.
Results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout. The synthesis, layout, simulation and equivalence tools and their
versions are described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and testbench |
| `tests/` | further tests (four orientations, scan shift, reset, clone merge) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, ECO and view scripts |
| `tools/` | synthesis script, tool make includes and tool notes |
| `scripts/` | checks and reports of the project's own |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review |
| `runs/` | run table, run records, per-stage table, clone record, recorded sign-off figures |
