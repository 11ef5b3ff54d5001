# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at 37.5 MS/s, correlates them against an up-chirp and a down-chirp reference in an
overlap-save FFT correlator (N = 32), pairs the two correlation peaks into timing and carrier estimates, and
replays each frame from its first sample to the demodulator. It is one flat sky130hd block at 75 MHz with
eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to a
15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![placed design](doc/images/placed.png)

The placed design (run r07): ring banks in the outer places of a three-by-three grid, the reference table in
the centre, logic in the channels, met4 straps of the power grid.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 37,000 | 40,273 at N = 32 | r06, 7464120 |
| throughput | 2.0 cycles a sample | 2 (`bench_cycles_per_sample`) | bench workload, 7464120 |
| input stalls | 0 | 0 (`bench_input_stalls`) | bench workload, 7464120 |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (`bench_latency_cycles`), 133 derived with the largest carrier shift | bench, 7464120 |
| setup at ss_100C_1v60, placed, ideal clocks | within 5% of the period (-0.67 ns) at placement | 0.00 ns (met) | r07, d560208 |
| utilization after the scan swap | 45% | 46.3% | r06 |
| scan chains | 16, one for `axil_clk` | 16 (632 or 633 flops, and 115 on `axil_clk`) | r06 |
| SRAM address pin transition at ss | 0.04 ns | 0.084 ns worst, 87 of 88 over | r07 (open) |
| clock insertion delay | ≤ 3.5 ns, mean 3.0 ± 0.25 ns | no clock tree yet | - |
| static IR drop | ≤ 2% per rail | no analysis yet | - |
| sign-off | SIGNOFF PASS | not signed off: see `signoff/pending` | - |

The bench figures are those of the sign-off command's bench check (`signoff run signoff/lumbini_sync.toml
--only bench,mutants`), in which all nine runs passed and the mutant bars were met with five survivors.

## Status

Closed: the specification, reference model and cases, the RTL of every unit at `FFT_LEN` = 32, the top-level
testbench (all nine runs pass) and the FFT unit bench (both forms at N = 32, 64 and 128 against the model),
constraints by mode with the long-life grade, and the flow through detailed placement on the designed
floorplan with scan stitched and placed setup within 5% of the period.

Open: the SRAM address pins' transition at the slow corner, the five surviving mutants, and everything from
the clock tree on (tree, routing, GDS, a whole sign-off run). Every open item is listed in `signoff/pending`.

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
| `scripts/` | floorplan and scan check of the placed design |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tools that run each step and their commands |

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-checks and its cases, the FFT unit
bench, the sign-off command's function checks, synthesis and the layout flow through placement with its
checks, the equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF. Single
steps are `make synth`, `make floorplan`, `make place`, `make check-placed`, `make check-floorplan`,
`make equiv`, `make early` and `make picture`. `FFT_LEN=64 make synth` synthesizes another length into a
folder of its own.

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the sky130hd
platform, the sky130A kit with its SRAM macros, Verilator and Python 3 with NumPy. The tools that run
synthesis, layout, simulation and equivalence are named in `tools/README.rst`.
