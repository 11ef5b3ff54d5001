# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at 37.5 MS/s, correlates them against an up-chirp and a down-chirp reference in an
overlap-save FFT correlator (N = 32), pairs the two correlation peaks into timing and carrier estimates, and
replays each frame from its first sample to the demodulator. It is one flat sky130hd block at 75 MHz with
eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to a
15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![routed layout](doc/images/routed.png)

The routed layout of run r31: ring banks in the outer places of a three-by-three grid, the reference table in
the centre, and the logic and its routes in the channels. The routed clock nets alone are in
`doc/images/clock.png`.

The sign-off command passes on r31 (`SIGNOFF PASS lumbini_sync: 29 passed`), and `make signoff` passes:
the hand-off views and every project check pass on the same layout, so the block is signed off. From a clean
checkout of the release commit 04e49d3, `make signoff` rebuilt the same layout and passed again (run r33,
`SIGNOFF PASS lumbini_sync: 30 passed` with the record check).

## Targets and results

Layout and sign-off figures are from run r31, made by the flow of commit ca2fe3b and signed off at the same
commit (runs record "r18 to r32: SRAM address pre-drivers, light clock gates, fitted wire parasitics and a
second placement", figures in `runs/signoff.csv`), with the project's own checks on the same layout. The
function figures are from the same run.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 37,000 | 40,264 synthesized at N = 32 (the netlist of 1.0) | r31, ca2fe3b |
| throughput | 2.0 cycles a sample | 2 (`bench_cycles_per_sample`) | r31, ca2fe3b |
| input stalls | 0 | 0 (`bench_input_stalls`) | r31, ca2fe3b |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (`bench_latency_cycles`), 133 derived with the largest carrier shift | r31, ca2fe3b |
| setup at ss_100C_1v60 with the grade, extracted | slack ≥ 0 | +0.602 ns | r31, ca2fe3b |
| hold at ss and ff_n40C_1v95 | slack ≥ 0 | +0.117 ns (worst corner) | r31, ca2fe3b |
| clk insertion delay at ss | mean 3.0 ± 0.25 ns, at most 3.5 ns | mean 3.001 ns, 2.616 to 3.335 ns, macro clock pins 3.343 ns | r31, ca2fe3b |
| clock slew at every tree pin | 0.5 ns | 0.313 ns ss | r31, ca2fe3b |
| clock trunks on met3 and met4 at double width | every net above the leaf level | 162 of 162 | r31, ca2fe3b |
| SRAM address pin transition at ss | 0.04 ns | 0.0378 ns worst, none over (sign-off holds it) | r31, ca2fe3b |
| static IR drop (estimate) | 2% per rail | 0.38% (6.9 mV) | r31, ca2fe3b |
| power (estimate) | - | 150.8 mW | r31, ca2fe3b |
| DRC, LVS, antennas | clean | clean | r31, ca2fe3b |
| cell area | - | 630,200 µm² | r31, ca2fe3b |
| utilization after the scan swap | 45% | 45.3% | r31, ca2fe3b |
| outline | 1.5:1, at most 3,745,800 µm² | 2,370.38 × 1,580.25 µm (3,745,793 µm²) | r31, ca2fe3b |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS | r31, ca2fe3b |
| project's own checks | all pass | all pass | r31, ca2fe3b |

Power and IR figures rest on the typical-only SRAM model and are estimates.

## Status

The RTL is frozen at commit 7464120, and the outline above, which gives 45% utilization with it, is frozen
with it. Release 1.1 is described in the release notes (lumbini_sync release notes, Release 1.1).

Signed off by the sign-off command: function (bench, coverage, mutants, gate-level simulation), equivalence,
crossings, timing in both modes at three corners, slew (the SRAM address pins to their views' 0.04 ns),
capacitance and fanout, placement, routing, antennas, power grid and IR drop, DRC and LVS. The project's own
checks pass for the SRAM address pins, the clock tree (insertion delay and slew at every corner and mode),
the clock trunk layers, the scan shift through all 16 chains, the four-state start-up, the floorplan and scan
targets, the grade script and the hand-off views.

Nothing is open in `signoff/pending`. Metal density fill is not done at the block level and is left to the
chip (integration notes).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin order, design review table, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, case and twiddle generators |
| `tests/cases/` | generated test inputs and expected results |
| `tb/` | top-level testbench, the FFT unit bench, and the scan shift and four-state benches |
| `constraints/` | functional and shift constraints, long-life grade script |
| `flow/` | floorplan, macro, pin, power grid, scan, clock tree, routing, hand-off and check scripts for OpenROAD-flow-scripts |
| `scripts/` | floorplan and scan check of the placed design, check of the hand-off views, pin table, fit of the flow's wire parasitics to the sign-off extraction |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tools that run each step and their commands |

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-checks and its cases, the FFT unit
bench, the sign-off command's function checks (bench, mutants, coverage), synthesis and the layout flow
through placement with its checks, the equivalence of the placed netlist with the RTL, and the early sign-off
on the placed DEF. `make signoff` rebuilds the block to GDS, runs the sign-off command whole, then builds the
hand-off views and runs the project's own checks (scan shift, four-state start-up, clock tree, clock trunks,
SRAM pins, floorplan), and fails if any of them failed. `make check-grade` (in CI) shows the grade script
stopping without the SRAM views and on a bad `APPLY_CLOCK_TRUNK_RULE`. The flow's wire parasitics, `flow/set_rc.tcl`, are generated
by `scripts/correlate_rc.py` from a routed DEF and the sign-off extraction of the same layout, once for the
slow corner and once with `--append` for the fast (the file's header names the run). `make read-rc BUILD=build/NAME
READ_RC_DIR=DIR` reads another routed layout against that file at both corners, beside the spread of the fit on
the layout it came from (`RC_REFERENCE`, r14), with the flow's estimate of `clk` against the sign-off extraction. Single steps are `make synth`, `make place`,
`make final`, `make equiv`, `make early`, `make check-*`, `make scan-shift`, `make four-state`,
`make handoff`, `make pin-table` and `make picture`. `FFT_LEN=64 make synth` synthesizes another length into
a folder of its own. `BUILD=build/NAME` keeps a run in a folder of its own, and the layout flow redoes a stage
only when the content of its inputs has changed. Runs of the flow repeat exactly at a fixed `NUM_CORES`; r31
was made at 8.

`make handoff` writes the hand-off views of the routed block to `build/handoff/`: the GDS with the SRAMs
merged, the netlist with and without supply ports, a LEF abstract with the met5 straps as VDD and VSS pins,
Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC of each mode. The SPEF is
the sign-off command's own extraction, so the target needs a sign-off run of the same layout first, and it
ends with a check that every view has the netlist's ports (runs record "Hand-off views of r11").

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the sky130hd
platform, the sky130A kit with its SRAM macros, Verilator and Python 3 with NumPy. The tools that run
synthesis, layout, simulation and equivalence are named in `tools/README.rst`.
