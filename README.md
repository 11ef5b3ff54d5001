# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at 37.5 MS/s, correlates them against an up-chirp and a down-chirp reference in an
overlap-save FFT correlator (N = 32), pairs the two correlation peaks into timing and carrier estimates, and
replays each frame from its first sample to the demodulator. It is one flat sky130hd block at 75 MHz with
eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to a
15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![routed layout](doc/images/routed.png)

The routed layout of release 1.5 (run r57): ring banks in the outer places of a three-by-three grid, the
reference table in the centre, and the logic and its routes in the channels. The routed clock nets alone are
in `doc/images/clock.png`, and the 72 spare-cell clusters in `doc/images/spares.png`.

The project holds two designs with the same ports, pins, register map, clocks and grade, so a chip can take
either cell:

| design | cell | transform | outline | when to take it |
|---|---|---|---|---|
| base | `lumbini_sync` | N = 32 | 2,370.38 × 1,580.25 µm | the planned size; preambles are found where their peak falls within about 0.35 sample of an output |
| derivative | `lumbini_sync_n64` | N = 64 | 2,473.42 × 1,648.95 µm | long or noisy hops: preambles half a sample between outputs are found at the reset threshold, and noise crosses it about once in a million outputs a branch rather than once in 26,000 |

The derivative instantiates the base's RTL at `FFT_LEN` = 64 (`rtl/lumbini_sync_n64.sv`), on a die 9% larger
whose channels are sized by the units in each. It costs 7,779 cells and 15.9 mW more (an estimate) and 66
cycles of latency (specification, Derivative at N = 64). Its routed layout (run r64) is in
`doc/images/routed_n64.png`, with `clock_n64.png` and `spares_n64.png` beside it.

Release 1.6 adds the derivative and keeps the base as released: release 1.5's layout of the base rebuilds
byte for byte (final DEF SHA-256 69f3947889fa59c5...), and the sign-off command passes on both designs. From
a clean checkout of the release commit 0ee6b1b, `make signoff` rebuilt both layouts (the base's release 1.5
DEF, the derivative's r64 DEF) and gave `SIGNOFF PASS lumbini_sync: 30 passed` and `SIGNOFF PASS
lumbini_sync_n64: 30 passed`, both with the lock and record checks, with every project check on both, and
exited 0 (run r68, 65 minutes at 8 threads). Release 1.5 recovered power with clock
gates on release 1.4's outline; its reasons are in the release notes and the runs record "r49 to r58:
release 1.5", and the derivative's in the runs record "r63 to r69: release 1.6".

## Targets and results

The base's figures are from run r57, the layout of release 1.5 and its whole sign-off, which r65 rebuilds
exactly at the new commit. The derivative's are from run r64, its layout on the frozen outline at commit
2b62b29, whose flow inputs are unchanged since, with its whole sign-off and record. Both come with the
project's own checks on the same layout. The record of figures is `runs/signoff.csv`.

| target | limit | base, r57 (007331f) | derivative, r64 (2b62b29) |
|---|---|---|---|
| cells (estimate) | about 37,000; the derivative's limits allow 96,000 | 40,537 | 48,316 |
| throughput | 2.0 cycles a sample | 2 (`bench_cycles_per_sample`) | 2 |
| input stalls | 0 | 0 (`bench_input_stalls`) | 0 |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (`bench_latency_cycles`), 141 bound at the reset SHIFT_MAX | 191, 207 bound |
| detection at the reset THRESHOLD | - | peaks within about 0.35 sample of an output | half a sample off found (`half_sample` case) |
| power (estimate) | base: at most 135 mW (release goal); derivative: reported | 128.7 mW | 144.6 mW |
| setup at ss_100C_1v60 with the grade, extracted | slack ≥ 0 | +0.485 ns | +0.363 ns |
| hold at ss and ff_n40C_1v95 | slack ≥ 0 | +0.062 ns ff, +0.444 ns ss | +0.048 ns ff, +0.427 ns ss |
| clk insertion delay at ss | mean 3.0 ± 0.25 ns, at most 3.5 ns (aim 3.35 ns) | mean 2.780 ns, registers 2.089 to 3.151 ns | mean 2.791 ns, registers 2.145 to 3.170 ns |
| SRAM clock pins at ss, late, one stage ahead | base: ring pins within 0.1 ns of r46's 2.942 ns | ring 2.757 ns, table 2.917 ns; read slack 3.215 ns | ring 2.774 ns, table 2.577 ns; read slack 3.704 ns |
| clock slew at every tree pin | 0.5 ns | 0.401 ns ss | 0.494 ns ss |
| clock trunks on met3 and met4 at double width | every net above the leaf level | 216 of 216 | 231 of 231 |
| SRAM address pin transition at ss | 0.04 ns | 0.0393 ns at the table's `addr1[7]` | 0.0381 ns at the table's `addr1[7]` |
| data transition at ss | 0.75 ns | none over (sign-off's electrical check) | none over |
| spare cells | every logic cell within 200 µm of a full cluster, at least 64 flip-flops | 72 clusters, 1,008 spares (144 flip-flops), farthest 191.5 µm | 79 clusters, 1,106 spares (158 flip-flops), farthest 193.7 µm |
| static IR drop (estimate) | 2% per rail | 0.35% (6.27 mV) | 0.38% (6.90 mV), own feed points |
| DRC, LVS, antennas | clean | clean | clean |
| cell area | - | 642,262 µm² | 805,170 µm² |
| utilization after the scan swap | 45% | 45.1% | 45.0% |
| outline | 1.5:1 at 45% | 3,745,793 µm² (goal at most 3,745,800) | 4,078,546 µm² (goal at most 4,078,600) |
| scan | 16 chains | 16, 9,630 flip-flops | 16, 14,146 flip-flops |
| pins | the base's order and sides | `doc/pins.rst` | `doc/pins_n64.rst`, same order and sides |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 passed in r57; 30 with lock and record in r68) | SIGNOFF PASS (29 passed in r64; 30 with lock and record in r68) |
| resets' clears, timed through the clear arcs at every corner (own check, run r74) | into the other clock: one cycle; within the clock: the reset's minimum length | axil_rst_n into clk +7.577 ns ss; rst_n within clk +103.061 ns over 9 cycles (−3.603 ns at one cycle); rst_n into axil_clk none with `core_running` at 0 (+0.442 ns ss without it) | +5.327 ns ss; +101.825 ns over 9 cycles (−4.839 ns at one cycle); none with `core_running` at 0 (−0.677 ns ss without it) |
| project's own checks | all pass | all pass | all pass |

Power and IR figures rest on the typical-only SRAM model and are estimates.

## Status

The base's RTL is release 1.5's, and both outlines are frozen. `make signoff` builds and signs off both
designs, and from a clean checkout of the release commit 0ee6b1b it passes for both (run r68), as it does
with the differential runs added (run r73, commit ee78e7a) and with the checks of the resets' clears (run
r74, commit 391d59f, 83 minutes), each time to the same final DEFs. CI runs both
designs through placement, with the differential runs, in 16 to 19 minutes (run r72, 15 min 57 s; run r75,
18 min 29 s, with `make reset-clear`, which takes about 2 s a design; 13 min 31 s before the differential
runs were added, run r69; the base alone took 6 min 24 s, run r66). Release 1.5 is rebuilt by `make
signoff` at its release commit a3398a4, release 1.4 at a414939 (again in run r70, to the same final DEF),
release 1.3 (release 1.2's layout with a metal-only ECO) at 32c31ec, and release 1.2 at fe2fbb8.

Signed off by the sign-off command, for each design: function (bench, coverage, mutants, gate-level
simulation), equivalence, crossings, timing in both modes at three corners, slew (the SRAM address pins to
their views' 0.04 ns), capacitance and fanout, placement, routing, antennas, power grid and IR drop, power,
DRC and LVS. The project's own checks pass on both designs for the SRAM address pins, the SRAM read and input
paths, the clock tree (insertion delay and slew at every corner and mode), the clock trunk layers, the IR feed
points against the floorplan, the scan shift through all 16 chains, the four-state start-up, the AXI4-Lite
readies in a core reset on the RTL and the routed netlist (`make ready-reset`), every testbench run in four
states on the routed netlist (`make netlist-bench`), the ring's clock gating at every edge (`make
ring-gating`), the floorplan and scan targets, the grade script on the built tree, the spare cells and the
hand-off views with their pin places, the differential runs of the down-chirp multiplier's `out_valid`
without its reset (`make output-trace`), and the resets' clears: every path through a register's clear or
preset arc timed on the final layout at three corners (`make check-clear-paths`), and the front end's
registered warning low before every clear of `core_ready` in the simulator (`make reset-clear`).

Nothing is open in `signoff/pending`, the project's list of open items, which is absent while nothing is
listed. Still listed as weaknesses: the derivative's worst clock slew (0.494 ns at the reference table's
`clk1` at ss) lies 6 ps inside its limit, and its hold at ff (+0.048 ns) is below the base's; both `clk`
means lie about 0.03 to 0.04 ns above the lower end of their tolerance; the flow's estimate of the tree reads
0.11 ns (base) and 0.076 ns (derivative) below the sign-off extraction; the derivative's mutant 103 survives
and is shown to change no output by reasoning and by the differential runs of `make output-trace`, which
reach it at 17 edges in twelve runs, not by a proof; the macro's word line after an access is not simulated
(the kit's model does not show it), so the closing edge rests on the macro's control logic as its netlist
shows it; the core reset's clears into `axil_clk` meet one cycle only through the front end's gating: timed
as if `core_running` could be 1, the derivative's worst is −0.677 ns at ss (the base's +0.442 ns), and with it
at 0 no path is left, which rests on `make reset-clear`'s check in the RTL's `ready_reset` run, not on the
routed netlist or a proof; within `clk` a core reset's clears take up to 3.6 ns (base) and 4.8 ns
(derivative) more than one cycle at ss to settle, well inside the 9 cycles that the minimum reset length
gives; the testbench's check
of unknown inputs acts only in four-state runs, which `make netlist-bench` gives on the routed netlist and
`make output-trace` (in CI) on the RTL; metal density fill is left to the chip (integration notes); the flow's routed slew repair trusts its
own extraction within a 15% margin.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin order and spare cell tables of each design, design review table, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, case and twiddle generators |
| `tests/cases/` | generated test inputs and expected results, the derivative's in `tests/cases/n64/` |
| `tb/` | top-level testbench, the FFT unit bench, and the scan shift and four-state benches |
| `constraints/` | functional and shift constraints, long-life grade script |
| `flow/` | each design's outline, channel and clock tree settings (`flow/NAME.mk`), floorplan, macro, pin, power grid, scan, spare cell, clock tree, routing, routed repair, hand-off and check scripts for OpenROAD-flow-scripts, and the metal-only ECO routing stage |
| `scripts/` | floorplan and scan check of the placed design, check of the hand-off views, pin table, check and table of the spare cells, fit and reading of the flow's wire parasitics against the sign-off extraction |
| `designs/` | each design's make settings (length, description, build folder, instance prefix) and the derivative's design description |
| `signoff/` | sign-off configuration and locked limits of each design, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tools that run each step and their commands |

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-checks and both sets of cases, the
FFT unit bench and the ring clock gating unit bench, then for each design the sign-off command's function
checks (bench, mutants, coverage), the differential runs of `make output-trace`, the check of the core
reset's clears in the simulator (`make reset-clear`), synthesis and the layout flow through placement with its checks, the IR
feed points against the floorplan, the equivalence of the placed netlist with the RTL, and the early sign-off
on the placed DEF. `make signoff` rebuilds both designs to GDS, the base in `build` and the derivative in
`build/n64`, and for each runs the sign-off command whole, then builds the hand-off views and runs the
project's own checks (scan shift, four-state start-up, AXI4-Lite readies in a core reset on the RTL and the
routed netlist, every testbench run in four states on the routed netlist, the ring's clock gating, clock
tree, clock trunks, SRAM pins, IR feed points, floorplan, grade script, spare cells, differential runs, the
resets' clears in the simulator and in timing). It
fails if any of them
failed for either design, after both have run. `DESIGN=lumbini_sync_n64` points every single target at the
derivative (`designs/lumbini_sync_n64.mk`), and `make signoff-one` signs off the one design that `DESIGN` names.
`make power-parts` splits the final layout's power by part and by each clock gate's branch,
beside that of another layout (`POWER_BEFORE`, by default `build/r44`, which `make signoff` builds at
release 1.4's commit; the derivative's run r64 is set beside the base's r57). `make check-grade` runs there on the final database, not in CI, which builds no clock tree: it shows the grade script stopping
without the SRAM views and on a bad `APPLY_CLOCK_TRUNK_RULE`, and ruling exactly the trunk nets that
`make check-clock-trunk` finds. `make check-spares` measures the spare clusters on the final DEF, and
`make spare-table RUN=NAME` writes `doc/spare_cells.rst` from it (`doc/spare_cells_n64.rst` for the derivative). `make eco-route EDITED_DEF=FILE ECO_DIR=DIR`
routes a metal-only fix on the spares of the build's final layout, only the nets whose pins changed
(integration notes, Metal-only ECO routing). `make ready-reset` runs the testbench's `ready_reset` run in
the simulator on the RTL and on the routed netlist. `make output-trace` runs every testbench run in four
states on the RTL and on a copy with one change from `tb/mutants`, and compares every output of the core
(testbench notes, Differential runs). `make check-clear-paths` times every path from a reset through a
register's clear or preset arc on the final layout with the sign-off extraction, at ss, tt and ff, and fails
unless it also fails with the arcs off and with a 10 ns setup margin; `make reset-clear` runs `ready_reset` on
the RTL with a check bound into the front end, and on a copy with two warning stages, where it must stop
(specification, Verification; testbench notes, Clears of the core reset). The flow's wire parasitics, `flow/set_rc.tcl`, are generated
by `scripts/correlate_rc.py` from a routed DEF and the sign-off extraction of the same layout, once for the
slow corner and once with `--append` for the fast (the file's header names the run). `make read-rc BUILD=build/NAME
READ_RC_DIR=DIR` reads another routed layout against that file at both corners, beside the spread of the fit on
the layout it came from (`RC_REFERENCE`, r14), with the flow's estimate of `clk` against the sign-off extraction. Single steps are `make synth`, `make place`,
`make final`, `make equiv`, `make early`, `make check-*`, `make scan-shift`, `make four-state`,
`make handoff`, `make pin-table`, `make spare-table`, `make picture`, `make report-sram-paths` and `make
clock-tree-plan`, which runs the tree planner on a tree stage's sinks with either design's settings
(`TREE_SETTINGS`). `FFT_LEN=128 make synth` synthesizes another length of the base into a folder of its own. `BUILD=build/NAME` keeps a run in a folder of its own, and the layout flow redoes a stage
only when the content of its inputs has changed. Runs of the flow repeat exactly at a fixed `NUM_CORES`; r44
was made at 8.

`make handoff` writes the hand-off views of the routed block to `build/handoff/` (the derivative's to
`build/n64/handoff/`, named after its cell): the GDS with the SRAMs
merged, the netlist with and without supply ports, a LEF abstract with the met5 straps as VDD and VSS pins,
Liberty models of functional operation and of scan shift and SPEF at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, and the SDC of each mode. The SPEF is the sign-off command's own extraction, so the target needs
a sign-off run of the same layout first. Each mode and corner is modelled in a session of its own. It ends
with a check that every view has the netlist's ports, that every LEF pin has the layers and shapes of the DEF
and the GDS, and that every clock-to-output arc is shorter at ff than at tt and at tt than at ss, and it fails
unless the check also fails on a copy with one pin moved, one model missing and the ss model given as the ff
one (integration notes, Hand-off views; run r59).

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the sky130hd
platform, the sky130A kit with its SRAM macros, Verilator and Python 3 with NumPy. The tools that run
synthesis, layout, simulation and equivalence are named in `tools/README.rst`.
