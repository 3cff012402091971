# AVESTA-EDR

AVESTA-EDR is the motion-compensated edge refinement stage of a 4K TV
frame-rate converter, built as one flat ASAP7 hard macro. Release 1.2 is
closed at 1.1 GHz (909 ps), and releases 1.0 and 1.1 at 1.0 GHz.
It takes interpolated frames as 256-pixel vertical stripes of 10-bit luma with
quarter-pel motion vectors, finds the local edge orientation in a 5x5 window,
takes the median of five neighbour vectors along it, refetches both reference
frames at half that vector from eight SRAM windows, interpolates at quarter-pel
precision and blends the result with the incoming pixel by edge confidence. It
delivers 256 pixels every 288 clocks with a fixed latency of 24 clocks.

![Routed layout of release 1.2](doc/pictures/release_1_2.png)

The routed block of release 1.2 (run 014): the eight reference-window SRAMs
along the north edge, the two line-buffer SRAMs in the south-west corner, and
the logic between them from the input pins (west) to the output pins (east).
Drawn from the GDS by `make grade-picture`.

## Release 1.2

Release 1.2 is the function of release 1.1, unchanged, in a new layout closed
at 909 ps at SS for the SoC's 1.1 GHz bin. Both bins are the same silicon,
and hold and the port budgets do not depend on the period, so release 1.2
serves the 1.0 GHz bin too and replaces release 1.1 as the hand-off. It drops
into the chip floorplan of release 1.1: the die, the pins and their order and
the M8 and M9 supply straps are unchanged (sign-off's `frozen` check against
release 1.1's final DEF), and the mean `clk` arrival at the registers and at
the port registers stays within 3.0 ps of release 1.1 at SS and FF.

The release 1.1 sources are synthesized and laid out again with the core
clock period at 909 ps (`CLK_PERIOD_PS`, written once in each constraints
file), by the same flow scripts and settings as releases 1.0 and 1.1
(`scripts/grade.mk`, Floorplan, section 14). Synthesis at the period closed
the twelve stages that release 1.1 missed at 909 ps by up to 66.2 ps, with
no RTL change and no useful skew (Timing Constraints, section 6).
`signoff/avesta_edr_1g1.toml` signs it off with the locked limits of the
grade.

Release 1.2 is commit 9dc624d. Run 014 (`make signoff RECORD_RUN=014`
from a clean clone of commit e8ed16d, 74.5 minutes) gave SIGNOFF PASS on all
three configurations, and every project script passed on each layout. Releases 1.0
and 1.1 still build byte for byte (final DEF sha256 `bff9eab2b186237a` and
`828c6e1d30deb796`) and sign off. Run 015 (`signoff run
signoff/avesta_edr_1g1.toml --release` on that layout) passed with 30 checks
and nothing open, and the views of release 1.2, timed at 909 ps, passed
`make check-views` once the check looked the layout up by its own path
(commit 8cc9d17). The commits after e8ed16d change only the documents, the
records, the picture target, that check and the lanes of CI. `signoff/pending`
is empty.
Records are in `runs/`.

Release 1.1 (commit e3bbee4, runs 009 and 010) added the limited-range
output, `CTRL` bit 2 `LIMITED`, as a functional ECO on the routed layout of
release 1.0 (commit 297a539): `eco/limited_range.patch`,
`flow/limited_eco.tcl` and `signoff/avesta_edr_eco.toml` (Floorplan,
section 13). Release 1.2 has the same function.

## Targets and results

Figures come from run 014, release 1.2, with the locked limits of the grade.
The targets and results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps (1.1 GHz) | setup +30.0 ps (func), +174.9 ps (shift) | 014, sign-off |
| Hold at SS and FF | >= 0 | +11.6 ps at SS, +0.5 ps at FF | 014, sign-off |
| APB clock | 10 ns, asynchronous | met; crossings checked | 014, sign-off |
| Latency | exactly 24 clocks | 24 clocks on every pixel, clamp on | 014, bench |
| Throughput | 256 pixels per 288 clocks | 288 clocks per output line at 909 ps, clamp on | 014, bench `+test=workload +limited=1 +period_ns=0.909` |
| Mean `clk` arrival, registers, against release 1.1 | within 10 ps at SS and FF | 238.9 ps (+0.6) at SS, 135.3 ps (+0.3) at FF | 014, clock report |
| Mean `clk` arrival, port registers, against release 1.1 | within 10 ps at SS and FF | 240.9 ps (+3.0) at SS, 140.5 ps (+1.5) at FF | 014, clock report |
| Clock insertion delay | <= 350 ps | 263.0 ps at SS, 157.5 ps at FF | 014, clock report |
| Clock skew | <= 80 ps | 35.5 ps at SS, 31.1 ps at FF (sign-off 26.9 ps) | 014, clock report |
| Port registers from their mean | <= 25 ps | 10.8 ps at SS, 11.0 ps at FF | 014, clock report |
| Port budgets | 400 / 450 / 500 ps, APB 40% | worst port slack +159.2 ps (`fill_prev_*`) | 014, sign-off |
| SLVT share | <= 32% of cells | 11.7% | 014, `scripts/vt_share.py` |
| Footprint | die, pins, pin order, M8 and M9 straps of release 1.1 | 0 changes | 014, sign-off `frozen` |
| Outline | 25,216 to 25,217 um2, 1.4:1 at 53% | die 186.786 x 135.000 um (25,216 um2) | 014, sign-off goal |
| Synthesized area | 53% starting utilization within 1 point | 4,104.1 um2, 53.27% | 014, floorplan check |
| Cells | about 50,000 placed, at most 100,000 | 30,921 placed (27,261 synthesized) | 014, sign-off |
| Routing | signals M2 to M7, supply M8 and M9 | as limits, 0 router violations, DRC and LVS pass | 014, sign-off |
| Static IR drop | <= 2% per rail, 2.2 and 3.3 mW per macro | 1.60% (11.2 mV) | 014, sign-off |
| Interpolator and blender stages | within 272.7 ps (30% of 909 ps) | 93.6 ps spread, every stage at least +30.0 ps | 014, `runs/stage_table_1.2.rst` |
| Power on the workload at 909 ps | -- | 72.42 mW, leakage 1.35 mW, clamp on | 014, sign-off |
| Function | release 1.1 bit for bit | bench 12 runs, equivalence to the release 1.1 sources | 014, sign-off |

Timing, power and IR drop through the SRAM macros rest on their typical-only
views and are estimates. Release 1.1's figures are in the record of run 009,
and release 1.0's in that of run 006.

Closed:

- All three releases pass sign-off from a clean checkout (run 014), with the
  locked limits, the released RTL, the bench and the release 1.1 patch under
  the lock. Releases 1.0 and 1.1 are rebuilt byte for byte.
- Release 1.2 closes every stage at 909 ps by synthesis at the period and
  the flow's repair, with no RTL change and no useful skew. Release 1.1 at
  909 ps missed by up to 66.2 ps in twelve stages (run 011). Every stage of
  release 1.2 has at least +30.0 ps (run 014 record, section 4).
- The grade drops into release 1.1's place: die, pins, pin order and the M8,
  V8 and M9 shapes unchanged, and both mean `clk` arrivals within 3.0 ps of
  release 1.1 at SS and FF (Clock Tree, section 5).
- Power and drop come from the workload at 909 ps (72.42 mW against 65.30 mW
  at 1 ns in release 1.1).
- Hand-off views of release 1.2 are built by `make handoff`, timed at 909 ps,
  and checked by `make check-views` (Integration Notes, section 2).

Open:

- The block holds 30,921 placed cells, below the requested 50,000. All
  orientation counts stay below it, and the largest (8) is used (run 001).
- Hold at FF has 0.5 ps in hand, at an SRAM write-data pin.
- Sign-off counts one mutant as a survivor (`edr_gather.sv:182`) in all three
  releases. The internal checks of the bench catch it and the second
  port-invisible mutant, but sign-off simulates a flattened netlist in which
  they cannot be bound.
- The locked bench's `+test=core_reset` run fails at a 909 ps bench clock,
  from its own planning of the next beat after the reset (Verification,
  section 10). The bench's functional runs are judged at 1 ns, and only the
  workload runs at 909 ps.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants in the sign-off command, the flow
through global placement, the equivalence of its netlist to the RTL, the early
sign-off on the placed DEF, the floorplan and scan check with its failing
case, the scan shift through all chains with its failing case, the
four-state reset test, the internal checks with their failing cases, the
bench at four orientations, for release 1.1 the patched bench with coverage
and mutants and the release 1.0 bench on the patched RTL, and for release
1.2 the internal checks and the bench of its sources and its layout through
placement with the flow checks and the early sign-off. The steps of releases
1.1 and 1.2 run in a second lane beside those of release 1.0. On a clean
clone of commit 352c6b8 it gave 20 passed and 0 failed in 12.9 minutes.

`make signoff` rebuilds release 1.0 from the RTL to the GDS, extracts it with
the sign-off command, runs the ECO stage on those parasitics, the whole
sign-off and the project's checks and records (`signoff-scripts`). It then
makes release 1.1 (`signoff-eco`): the patched sources and their synthesis,
the layout change and its repair, the whole sign-off of
`signoff/avesta_edr_eco.toml` and the project's checks on that layout
(`eco-scripts`). It compares both final DEFs with their released checksums
(`release-layouts`), and makes release 1.2 (`signoff-grade`): the layout at
909 ps, the ECO stage, the whole sign-off of `signoff/avesta_edr_1g1.toml`
and the project's checks (`grade-scripts`). With `RECORD_RUN=N` it records
the figures of all three in `runs/signoff.csv`, and without it they are
compared with that file. `make handoff` writes the views of release 1.2 for
chip integration and `make check-views` checks them (Integration Notes,
section 2).
Other targets: `synth`, `place`, `cts`, `route`, `layout`, `eco`,
`clock-report`, `stage-table`, `clone-record`, `hold-table`, `picture`,
`picture-final`, `eco-source`, `eco-synth`, `eco-gates`, `eco-change`,
`eco-layout`, `eco-release-bench`, `eco-picture`, `grade-source`,
`grade-synth`, `grade-place`, `grade-layout`, `grade-internal-checks`,
`grade-clock-selftest`, `grade-picture`. Results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout. The synthesis, layout, simulation and equivalence tools and their
versions are described in `tools/README.rst`.

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the release 1.1 patch to the RTL, model and bench, and the design descriptions of releases 1.1 and 1.2 |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, testbench and internal checks |
| `tests/` | further tests (four orientations, scan shift, reset, clone merge, release 1.0 bench log) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, ECO, release 1.1 change and view scripts |
| `tools/` | synthesis script, tool make includes and tool notes |
| `scripts/` | the project's checks and reports, and the make includes of releases 1.1, 1.2 and the hand-off |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, floorplan, clock tree, constraints, verification, test, integration, review |
| `runs/` | run table, run records, per-stage table, clone record, hold-buffer table, recorded sign-off figures |
