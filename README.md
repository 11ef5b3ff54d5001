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

Release 1.5 recovers power, with no change of function, as a new base layout on release 1.4's outline,
floorplan, pins, power grid, trunk rule and spare plan. Release 1.4 spent 16.7 mW of its 150.8 mW on ring
SRAM clock edges in every cycle, for banks selected in 6.8% of the workload's cycles, and clocked its read
capture registers and about 1,300 enable registers in every cycle. Each ring bank's clock now passes a gate
on its registered select, with a closing edge after each access because the macro ends an access only at
its next rising edge; the capture registers and 22 register groups stand behind gates of their own. The
clock tree planner puts a gate that drives an SRAM pin in the SRAM driver's place, so the ring pins keep
their lead over the registers, and lets the root drive the top level of the tree, whose gated east half had
come 0.15 to 0.3 ns later than in release 1.4. The tree's drivers keep their size, because smaller ones would move the mean by
about 1.2 ns. Reasons and runs are in the release notes and the runs record "r49 to r58: release 1.5".

The sign-off command passes on it with the power goal: `SIGNOFF PASS lumbini_sync: 29 passed` in run r57,
128.7 mW against the goal of at most 135 mW, and every project check passes. From a clean checkout of the
release commit a3398a4, `make signoff` rebuilt the same layout and passed the same way, with the record check
(run r58, 29 minutes). Two of the project's checks became stricter after the release commit: the view
check orders each timing model's clock-to-output arcs by corner, and the SRAM pin check times a pin that a tie
drives through inverters. `make signoff` from a clean checkout of f27432e, which holds both, rebuilt the same
layout and passed again (run r62, 25 minutes). The testbench and test cases are release 1.4's, unchanged.

## Targets and results

Figures are from run r57, the layout of release 1.5 and its whole sign-off with the record of figures in
`runs/signoff.csv`, and from the project's own checks on the same layout. Release 1.4's run r46 is compared in
the runs record.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 37,000 | 40,537 synthesized at N = 32 | r57, 007331f |
| throughput | 2.0 cycles a sample | 2 (`bench_cycles_per_sample`) | r57, 007331f |
| input stalls | 0 | 0 (`bench_input_stalls`) | r57, 007331f |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (`bench_latency_cycles`), 133 derived with the largest carrier shift | r57, 007331f |
| power (estimate) | at most 135 mW (release goal) | 128.7 mW (r46: 150.8 mW) | r57, 007331f |
| setup at ss_100C_1v60 with the grade, extracted | slack ≥ 0 (not below r46's +0.214 ns) | +0.485 ns | r57, 007331f |
| hold at ss and ff_n40C_1v95 | slack ≥ 0 | +0.062 ns (ff_n40C_1v95; +0.444 ns at ss) | r57, 007331f |
| clk insertion delay at ss | mean 3.0 ± 0.25 ns, at most 3.5 ns (release aim 3.35 ns) | mean 2.780 ns, clock pins 2.089 to 3.151 ns as the clock tree check reads them | r57, 007331f |
| SRAM clock pins at ss, late | ring pins within 0.1 ns of r46's SRAM pins (2.942 ns) | ring pins 2.757 ns (r46 2.919 ns), reference table 2.917 ns; half-cycle read slack of the ring 3.215 ns | r57, 007331f |
| clock slew at every tree pin | 0.5 ns | 0.401 ns ss | r57, 007331f |
| clock trunks on met3 and met4 at double width | every net above the leaf level | 216 of 216 | r57, 007331f |
| SRAM address pin transition at ss | 0.04 ns | 0.0393 ns worst (the sign-off's reading, at the reference table's `addr1[7]`; the project's check reads the same since r61), none over | r57, 007331f; r61, f27432e |
| data transition at ss | 0.75 ns | none over (sign-off's electrical check, 19 of 19) | r57, 007331f |
| spare cells | every logic cell within 200 µm of a full cluster, at least 64 flip-flops | 72 clusters, 1,008 spares (144 flip-flops), all free, farthest cell 191.5 µm | r57, 007331f |
| static IR drop (estimate) | 2% per rail | 0.35% (6.27 mV) | r57, 007331f |
| DRC, LVS, antennas | clean | clean | r57, 007331f |
| cell area | - | 642,262 µm² | r57, 007331f |
| utilization after the scan swap | 45% | 45.1% | r57, 007331f |
| outline | 1.5:1, at most 3,745,800 µm² | 2,370.38 × 1,580.25 µm (3,745,793 µm²) | r57, 007331f |
| pins | as `doc/pins.rst` of 1.2 | unchanged (pin table regenerated, view check) | r57, 007331f |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 passed) | r57, 007331f |
| project's own checks | all pass | all pass | r57, 007331f |

Power and IR figures rest on the typical-only SRAM model and are estimates.

## Status

The RTL is release 1.5's, and the outline is frozen. Release 1.4 is rebuilt by `make signoff` at its release
commit a414939, release 1.3 (release 1.2's layout with a metal-only ECO) at 32c31ec, and release 1.2 at
fe2fbb8.

Signed off by the sign-off command: function (bench, coverage, mutants, gate-level simulation), equivalence,
crossings, timing in both modes at three corners, slew (the SRAM address pins to their views' 0.04 ns),
capacitance and fanout, placement, routing, antennas, power grid and IR drop, power against its goal, DRC
and LVS. The project's own checks pass for the SRAM address pins, the clock tree (insertion delay and slew at
every corner and mode), the clock trunk layers, the scan shift through all 16 chains, the four-state start-up,
the AXI4-Lite readies in a core reset on the RTL and the routed netlist (`make ready-reset`), every testbench
run in four states on the routed netlist (`make netlist-bench`), the ring's clock gating at every edge (`make
ring-gating`), the floorplan and scan targets, the grade script on the built tree, the spare cells and the
hand-off views with their pin places.

Nothing is open in `signoff/pending`, the project's list of open items, which is absent while nothing is listed. Still listed as weaknesses: the `clk`
mean of 2.780 ns lies 0.03 ns above the lower end of its tolerance, which the SRAM clock pins' aim leaves,
and the registers spread 0.36 ns wider than in release 1.4; the flow's estimate of the tree reads 0.11 ns
below the sign-off extraction, where its wire values were fitted at 0.055 ns; the macro's word line after an
access is not simulated (the kit's model does not show it), so the closing edge rests on the macro's control
logic as its netlist shows it; the asynchronous clear of `core_ready` and the acknowledge is not timed
against `axil_clk` (the front end never reads them at that instant, by design and by the bench's edge
checks); the testbench's check of unknown inputs acts only in four-state runs, which `make netlist-bench`
gives on the routed netlist but CI does not; metal density fill is left to the chip (integration notes); the
flow's routed slew repair trusts its own extraction within a 15% margin. The project's SRAM pin check, which
had read the reference table's `addr1[7]` at 0.0010 ns because its timer held the tie-driven pin constant,
opens the tie outputs and reads the sign-off's 0.0393 ns since run r61.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin order, spare cell table, design review table, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, case and twiddle generators |
| `tests/cases/` | generated test inputs and expected results |
| `tb/` | top-level testbench, the FFT unit bench, and the scan shift and four-state benches |
| `constraints/` | functional and shift constraints, long-life grade script |
| `flow/` | floorplan, macro, pin, power grid, scan, spare cell, clock tree, routing, routed repair, hand-off and check scripts for OpenROAD-flow-scripts, and the metal-only ECO routing stage |
| `scripts/` | floorplan and scan check of the placed design, check of the hand-off views, pin table, check and table of the spare cells, fit and reading of the flow's wire parasitics against the sign-off extraction |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tools that run each step and their commands |

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-checks and its cases, the FFT unit
bench, the ring clock gating unit bench, the sign-off command's function checks (bench, mutants, coverage), synthesis and the layout flow
through placement with its checks, the equivalence of the placed netlist with the RTL, and the early sign-off
on the placed DEF. `make signoff` rebuilds the block to GDS, runs the sign-off command whole, then builds the
hand-off views and runs the project's own checks (scan shift, four-state start-up, AXI4-Lite readies in a
core reset on the RTL and the routed netlist, every testbench run in four states on the routed netlist, the
ring's clock gating, clock tree, clock trunks, SRAM pins, floorplan, grade script, spare cells), and fails if
any of them failed. `make power-parts` splits the final layout's power by part and by each clock gate's branch,
beside that of release 1.4's layout (`POWER_BEFORE`, by default `build/r44`, which `make signoff` builds at
release 1.4's commit). `make check-grade` runs there on the final database, not in CI, which builds no clock tree: it shows the grade script stopping
without the SRAM views and on a bad `APPLY_CLOCK_TRUNK_RULE`, and ruling exactly the trunk nets that
`make check-clock-trunk` finds. `make check-spares` measures the spare clusters on the final DEF, and
`make spare-table RUN=NAME` writes `doc/spare_cells.rst` from it. `make eco-route EDITED_DEF=FILE ECO_DIR=DIR`
routes a metal-only fix on the spares of the build's final layout, only the nets whose pins changed
(integration notes, Metal-only ECO routing). `make ready-reset` runs the testbench's `ready_reset` run in
the simulator on the RTL and on the routed netlist. The flow's wire parasitics, `flow/set_rc.tcl`, are generated
by `scripts/correlate_rc.py` from a routed DEF and the sign-off extraction of the same layout, once for the
slow corner and once with `--append` for the fast (the file's header names the run). `make read-rc BUILD=build/NAME
READ_RC_DIR=DIR` reads another routed layout against that file at both corners, beside the spread of the fit on
the layout it came from (`RC_REFERENCE`, r14), with the flow's estimate of `clk` against the sign-off extraction. Single steps are `make synth`, `make place`,
`make final`, `make equiv`, `make early`, `make check-*`, `make scan-shift`, `make four-state`,
`make handoff`, `make pin-table`, `make spare-table` and `make picture`. `FFT_LEN=64 make synth` synthesizes another length into
a folder of its own. `BUILD=build/NAME` keeps a run in a folder of its own, and the layout flow redoes a stage
only when the content of its inputs has changed. Runs of the flow repeat exactly at a fixed `NUM_CORES`; r44
was made at 8.

`make handoff` writes the hand-off views of the routed block to `build/handoff/`: the GDS with the SRAMs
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
