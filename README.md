# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter, built as one flat ASAP7 hard macro clocked at 1.0 GHz.
It takes interpolated frames as 256-pixel vertical stripes of 10-bit luma with
quarter-pel motion vectors, finds the local edge orientation in a 5x5 window,
takes the median of five neighbour vectors along it, refetches both reference
frames at half that vector from eight SRAM windows, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence. It
delivers 256 pixels every 288 clocks with a fixed latency of 24 clocks.

![Placed layout](doc/pictures/placed.png)

The picture shows the placed design of run 002: the reference band of eight
SRAM macros on the north edge, the two line-buffer macros in the south-west
corner, and the logic between them. It is drawn by `make picture`
(`flow/picture.tcl`) and reduced to 800 pixels wide.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through detailed placement are in place; the clock tree, routing,
GDS and the whole sign-off run are open. Figures below come from commit
eb8bf61 unless the table says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, WNS >= 0 | +49.9 ps placed, ideal clock | run 002 |
| Hold at FF | >= 0 | -11.5 ps placed, before repair | run 002 (open) |
| Latency | <= 32 clocks | 24 clocks on every pixel | bench, every run |
| Throughput | <= 288 clocks per line | 288 | bench `+test=workload` |
| Clock insertion delay | <= 350 ps | not built yet | open |
| Clock skew | <= 80 ps | not built yet | open |
| SLVT share | <= 32% of cells | 7.3% placed | run 002 |
| Outline | near 1.4:1 at 53% | 1.382, 52.99% | run 002 |
| Cells | about 50,000 placed, at most 100,000 | 27,281 placed (+ 4,027 taps) | run 002 |
| Signal routing | M2 to M7 | set in the flow; not routed yet | open |
| Static IR drop | <= 2% per rail | not measured yet | open |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not run | open |

What is closed:

- Specification, interface and review table (`doc/`).
- Bit-exact reference model and self-checking testbench, nine runs, all
  passing in the sign-off bench check (41 s); coverage and the mutant bar pass.
- RTL of all units at full size with `NUM_ORIENT = 8` (run 001 says why).
- Constraints for the `func` and `shift` modes and the flow.
- Flow through detailed placement with scan flops and stitched chains;
  the placed netlist is proved equal to the RTL.

What is open:

- Clock tree, hold repair, routing, GDS and the whole sign-off run.
- Four mutants of one draw survived and need better tests (`signoff/pending`).
- The per-stage delay table and the clone record, which need signed-off
  timing.
- Flat timing across a hierarchy does not apply: the block is one level.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants in the sign-off command, the flow
through global placement, the equivalence of its netlist to the RTL, the early
sign-off on the placed DEF, the floorplan and scan check with its own failing
case, and the bench at four orientations. Other targets: `make synth`,
`make place`, `make timing-placed`, `make check-floorplan`, `make picture`.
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
| `tests/` | further tests (four orientations, scan shift, reset) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, macros, power grid, scan and layout hooks |
| `tools/` | synthesis script, tool make includes and tool notes |
| `scripts/` | checks and reports of the project's own |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, floorplan, constraints, verification, review |
| `runs/` | run table and run records |
