# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at 37.5 MS/s, correlates them against an up-chirp and a down-chirp reference in an
overlap-save FFT correlator (N = 32), pairs the two correlation peaks into timing and carrier estimates, and
replays each frame from its first sample to the demodulator. It is one flat sky130hd block at 75 MHz with
eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to a
15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![placed design](doc/images/placed.png)

The placed design of run r11: ring banks in the outer places of a three-by-three grid, the reference table in
the centre, logic in the channels, met4 straps of the power grid.

The design is not signed off. In run r11 the sign-off command passed every check but one: the DRC deck finds
two markers of one contact at a flip-flop's set pin. Three of the project's own targets are missed: the
clock insertion delay, the clock trunk layers and the SRAM address pin transition.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 37,000 | 39,970 logic cells (40,264 synthesized) at N = 32 | r11, 634a743 |
| throughput | 2.0 cycles a sample | 2 (`bench_cycles_per_sample`) | r11 |
| input stalls | 0 | 0 (`bench_input_stalls`) | r11 |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (`bench_latency_cycles`), 133 derived with the largest carrier shift | r11 |
| setup at ss_100C_1v60, extracted | slack ≥ 0 | +0.157 ns | r11 |
| hold at ss and ff_n40C_1v95 | slack ≥ 0 | +0.542 ns ss, +0.049 ns ff | r11 |
| clock insertion delay at ss | mean 3.0 ± 0.25 ns, at most 3.5 ns | mean 3.461 ns, most 3.621 ns (missed) | r11 |
| clock slew at every tree pin | 0.5 ns | 0.430 ns ss | r11 |
| clock trunks on met3 and met4 at double width | every net above the leaf level | 45 of 177 off (missed) | r11 |
| SRAM address pin transition at ss | 0.04 ns | 0.089 ns worst (missed) | r11 |
| static IR drop (estimate) | 2% per rail | 0.36% | r11 |
| DRC, LVS, antennas | clean | 2 DRC markers (ct.1_b); LVS and antennas clean | r11 |
| utilization after the scan swap | 45% | 45.2% | r11 |
| outline | 1.5:1 | 2,370.38 × 1,580.25 µm (3,745,793 µm²) | 634a743 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (drc) | r11 |

Figures are from the whole sign-off run r11 (`runs/r11_signoff.rst`, recorded in `runs/signoff.csv`) and the
project's own checks on the same layout. Power and IR figures rest on the typical-only SRAM model and are
estimates.

## Status

The RTL is frozen at commit 7464120, and the outline above, which gives 45% utilization with it, is frozen
with it.

Closed: the specification, reference model and cases, the RTL of every unit at `FFT_LEN` = 32, the top-level
testbench (nine runs) and the FFT unit bench, mutants (93% and 95% caught) and coverage (100% of lines,
99.7% of branches), constraints by mode with the long-life grade, the flow to GDS with scan, clock tree,
routing and fill, equivalence, and a whole sign-off run in which every check but DRC passes.

Open, each in `signoff/pending` with its figure: the two DRC markers, the clock insertion delay, the clock
trunk layers and the SRAM address pin transition.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, case and twiddle generators |
| `tests/cases/` | generated test inputs and expected results |
| `tb/` | top-level testbench and the FFT unit bench |
| `constraints/` | functional and shift constraints, long-life grade script |
| `flow/` | floorplan, macro, pin, power grid, scan and check scripts for OpenROAD-flow-scripts |
| `scripts/` | floorplan and scan check of the placed design, check of the hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tools that run each step and their commands |

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-checks and its cases, the FFT unit
bench, the sign-off command's function checks (bench, mutants, coverage), synthesis and the layout flow
through placement with its checks, the equivalence of the placed netlist with the RTL, and the early sign-off
on the placed DEF. `make signoff` rebuilds the block to GDS, runs the sign-off command whole, then builds the
hand-off views and runs the project's own checks (scan shift, four-state start-up, clock tree, clock trunks,
SRAM pins, floorplan), and fails if any of them failed. Single steps are `make synth`, `make place`,
`make final`, `make equiv`, `make early`, `make check-*`, `make scan-shift`, `make four-state`,
`make handoff` and `make picture`. `FFT_LEN=64 make synth` synthesizes another length into a folder of its
own.

`make handoff` writes the hand-off views of the routed block to `build/handoff/`: the GDS with the SRAMs
merged, the netlist with and without supply ports, a LEF abstract with the met5 straps as VDD and VSS pins,
Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC of each mode. The SPEF is
the sign-off command's own extraction, so the target needs a sign-off run of the same layout first, and it
ends with a check that every view has the netlist's ports (`runs/handoff_views.rst`).

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the sky130hd
platform, the sky130A kit with its SRAM macros, Verilator and Python 3 with NumPy. The tools that run
synthesis, layout, simulation and equivalence are named in `tools/README.rst`.
