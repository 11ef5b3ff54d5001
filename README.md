# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at 37.5 MS/s, correlates them against an up-chirp and a down-chirp reference in an
overlap-save FFT correlator (N = 32), pairs the two correlation peaks into timing and carrier estimates, and
replays each frame from its first sample to the demodulator. It is one flat sky130hd block at 75 MHz with
eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to a
15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![routed layout](doc/images/routed.png)

The routed layout of release 1.4 (run r44): ring banks in the outer places of a three-by-three grid, the
reference table in the centre, and the logic and its routes in the channels. The routed clock nets alone are
in `doc/images/clock.png`, and the 72 spare-cell clusters in `doc/images/spares.png`.

Release 1.4 is a new base layout with two RTL changes. Release 1.3's fix of frames queued through a long
output stall, which 1.3 made as a metal-only ECO on 1.2's layout, is now in the RTL. And the AXI4-Lite
readies can no longer be high at an `axil_clk` edge inside a core reset: the core reset passes three more
`clk` stages after its synchronizer, and the front end lowers its readies on the synchronizer's output, the
core reset warning, and reads the register file only while the warning it last registered is high. Two stages
would have been one cycle short, and stages after the scan bypass would reset the core in mid-shift
(specification, Clocks, resets and modes). The testbench's two clocks now rise in one time step, as the timed
circuit samples them, and the AXI4-Lite minimum reset length is 7 `axil_clk` cycles. The outline, floorplan,
pins, power grid, clock structure and spare plan are release 1.2's, and the spares are all free.

The sign-off command passes on it: `SIGNOFF PASS lumbini_sync: 29 passed` in run r46, and every project check
passes, `make ready-reset` on the RTL and on the routed netlist included. From a clean checkout of the release
commit a414939, `make signoff` rebuilt the same layout and passed the same way, with every testbench run in
four states on the routed netlist among its checks (run r48, 27 minutes).

## Targets and results

Figures are from run r46, the whole sign-off of release 1.4's layout (r44) with the record of figures in
`runs/signoff.csv`, and from the project's own checks on the same layout (runs record "r43 to r48: release
1.4"). Releases 1.2 and 1.3 are compared there.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 37,000 | 40,506 synthesized at N = 32 | r46, 062178f |
| throughput | 2.0 cycles a sample | 2 (`bench_cycles_per_sample`) | r46, 062178f |
| input stalls | 0 | 0 (`bench_input_stalls`) | r46, 062178f |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (`bench_latency_cycles`), 133 derived with the largest carrier shift | r46, 062178f |
| setup at ss_100C_1v60 with the grade, extracted | slack ≥ 0 | +0.214 ns | r46, 062178f |
| hold at ss and ff_n40C_1v95 | slack ≥ 0 | +0.115 ns (ff_n40C_1v95; +0.469 ns at ss) | r46, 062178f |
| clk insertion delay at ss | mean 3.0 ± 0.25 ns, at most 3.5 ns (release aim 3.35 ns) | mean 3.008 ns, clock pins 2.522 to 3.220 ns as the clock tree check reads them, SRAM clock pins 2.942 ns (late) | r46, 062178f |
| clock slew at every tree pin | 0.5 ns | 0.321 ns ss | r46, 062178f |
| clock trunks on met3 and met4 at double width | every net above the leaf level | 177 of 177 | r46, 062178f |
| SRAM address pin transition at ss | 0.04 ns | 0.0380 ns worst, none over (sign-off holds it) | r46, 062178f |
| data transition at ss | 0.75 ns | none over (sign-off's electrical check, 19 of 19) | r46, 062178f |
| spare cells | every logic cell within 200 µm of a full cluster, at least 64 flip-flops | 72 clusters, 1,008 spares (144 flip-flops), all free, farthest cell 191.3 µm | r46, 062178f |
| static IR drop (estimate) | 2% per rail | 0.38% (6.85 mV) | r46, 062178f |
| power (estimate) | - | 150.8 mW | r46, 062178f |
| DRC, LVS, antennas | clean | clean | r46, 062178f |
| cell area | - | 645,863 µm² | r46, 062178f |
| utilization after the scan swap | 45% | 45.4% | r44, f0924f6 |
| outline | 1.5:1, at most 3,745,800 µm² | 2,370.38 × 1,580.25 µm (3,745,793 µm²) | r46, 062178f |
| pins | as `doc/pins.rst` of 1.2 | unchanged (pin table regenerated, view check) | r46, 062178f |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 passed) | r46, 062178f |
| project's own checks | all pass | all pass | r46, 062178f |

Power and IR figures rest on the typical-only SRAM model and are estimates.

## Status

The RTL is release 1.4's, and the outline is frozen. Release 1.3 (release 1.2's layout with a metal-only ECO)
and release 1.2 are rebuilt by `make signoff` at their release commits, 32c31ec and fe2fbb8.

Signed off by the sign-off command: function (bench, coverage, mutants, gate-level simulation), equivalence,
crossings, timing in both modes at three corners, slew (the SRAM address pins to their views' 0.04 ns),
capacitance and fanout, placement, routing, antennas, power grid and IR drop, DRC and LVS. The project's own
checks pass for the SRAM address pins, the clock tree (insertion delay and slew at every corner and mode),
the clock trunk layers, the scan shift through all 16 chains, the four-state start-up, the AXI4-Lite readies
in a core reset on the RTL and the routed netlist (`make ready-reset`), every testbench run in four states on
the routed netlist (`make netlist-bench`), the floorplan and scan targets, the
grade script on the built tree, the spare cells and the hand-off views with their pin places.

Nothing is open in `signoff/pending`. Still listed as weaknesses: the asynchronous clear of `core_ready` and
the acknowledge is not timed against `axil_clk` (the front end never reads them at that instant, by design
and by the bench's edge checks); the testbench's check of unknown inputs acts only in four-state runs, which
`make netlist-bench` gives on the routed netlist but CI does not; metal density fill is left to the chip
(integration notes); the flow's routed slew repair trusts its own extraction within a 15% margin.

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
bench, the sign-off command's function checks (bench, mutants, coverage), synthesis and the layout flow
through placement with its checks, the equivalence of the placed netlist with the RTL, and the early sign-off
on the placed DEF. `make signoff` rebuilds the block to GDS, runs the sign-off command whole, then builds the
hand-off views and runs the project's own checks (scan shift, four-state start-up, AXI4-Lite readies in a
core reset on the RTL and the routed netlist, every testbench run in four states on the routed netlist, clock
tree, clock trunks, SRAM pins, floorplan, grade script, spare cells), and fails if any of them failed. `make check-grade` runs there on the final database, not in CI, which builds no clock tree: it shows the grade script stopping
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
a sign-off run of the same layout first. It ends with a check that every view has the netlist's ports and
that every LEF pin has the layers and shapes of the DEF and the GDS, and it fails unless the check also fails
on a copy with one pin moved and one model missing (integration notes, Hand-off views).

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the sky130hd
platform, the sky130A kit with its SRAM macros, Verilator and Python 3 with NumPy. The tools that run
synthesis, layout, simulation and equivalence are named in `tools/README.rst`.
