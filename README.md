# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at one every two core cycles, correlates them against an up-chirp and a down-chirp
reference in an overlap-save FFT correlator, pairs the two correlation peaks into timing and carrier
estimates, and replays each frame from its first sample to the demodulator. It is one flat sky130hd block
with eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to
a 15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![routed layout](doc/images/routed.png)

The routed base cell of release 1.9 (run r99): ring banks in the outer places of a three-by-three grid, the
reference table in the centre, and the logic in the channels.

| cell | transform | outline | signed off at | layout |
|---|---|---|---|---|
| `lumbini_sync` | N = 32 | 2,370.38 × 1,580.25 µm | 90 MHz and 75 MHz, one layout | run r99, release 1.9 |
| `lumbini_sync_n64` | N = 64 | 2,473.42 × 1,648.95 µm | 75 MHz | run r99, release 1.9 |

Both cells have the same ports, pins, register map and grade. A chip takes one GDS, LEF and netlist of the base
for either clock, with the SDC of its grade (integration notes, Speed grades).

## Targets and results

All figures are from run r99: the two halves of `make signoff` (`make signoff-one` of each design) from two
clean checkouts of the release commit 64234f0 of release 1.9, which rebuilt both layouts to the final DEFs that
`make check-released` holds, ran the sign-off command whole at each grade with its functional, shift and capture
modes, generated and checked the test patterns of both designs, and ran the project's own checks. The SRAM
half-cycle reads and `scan_en`'s capture timing come from `make report-sram-paths` and `make report-test-timing`
on the same layouts. Power and IR rest on the typical-only SRAM model and are estimates.

| target | limit | base at 90 MHz | base at 75 MHz | derivative at 75 MHz |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| setup at ss with the grade, extracted | slack ≥ 0 | +0.358 ns | +1.374 ns | +0.875 ns |
| hold at ff and ss | slack ≥ 0 | +0.108 ns ff, +0.464 ns ss | +0.108 ns ff, +0.464 ns ss | +0.046 ns ff, +0.433 ns ss |
| throughput, input stalls | 2.0 cycles a sample, 0 | 2, 0 | 2, 0 | 2, 0 |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (141 bound) | 125 | 191 (207 bound) |
| power (estimate) | 75 MHz: at most 135 mW | 155.6 mW (9.6 mW a macro) | 129.7 mW | 145.4 mW |
| static IR drop (estimate) | 2% per rail | 0.43% (7.69 mV) | 0.36% (6.41 mV) | 0.39% (6.99 mV) |
| clk insertion delay at ss | mean 3.0 ± 0.25 ns, every pin within 3.5 ns (aim 3.35 ns) | mean 2.965 ns, registers 2.268 to 3.367 ns | the same layout | mean 2.773 ns, 2.139 to 3.119 ns |
| SRAM clock pins and half-cycle reads at ss | one stage ahead; read slack ≥ 0 | pins up to 3.000 ns, read slack +2.909 ns | read slack +4.020 ns | pins up to 2.634 ns, +3.264 ns |
| clock slew at every tree pin | 0.5 ns | 0.415 ns ss | the same layout | 0.425 ns ss |
| clock trunks at double width on met3 and met4 | every net above the leaves | 201 of 201 | the same | 247 of 247 |
| SRAM address and mask pin transition | 0.04 ns | 0.0375 ns | the same | 0.0378 ns |
| spare cells | every logic cell within 200 µm of a full cluster, 64 flip-flops | 1,008 (144 flip-flops), farthest 191.3 µm | the same | 1,106 (158), 196.3 µm |
| resets' clears (own check) | other clock one cycle, own clock the minimum reset length, output ports their budget in one cycle | all met; at the ports +1.564 ns (AXI4-Lite reset), none from the core reset | all met; at the ports +6.008 ns | all met; at the ports +4.483 ns (AXI4-Lite reset), none from the core reset |
| cells of synthesis (estimate) | about 37,000 | 43,681, 9,631 registers | the same | 48,305, 14,147 registers |
| utilization after the scan swap | 45% at the outline's freeze | 46.0% | the same | 45.0% |
| outline | 1.5:1, frozen | 3,745,793 µm² | the same | 4,078,546 µm² |
| DRC, LVS, antennas | clean | clean | clean | clean |
| scan | 16 chains | 16, 9,631 flip-flops | the same | 16, 14,147 |
| capture at 40 ns: setup at ss, hold at ff, `scan_en` to the test enables at ss | slack ≥ 0 | +17.353 ns setup, +0.108 ns hold (`scan_en` +18.351 ns) | the same | +16.598 ns, +0.046 ns (`scan_en` +16.634 ns) |
| stuck-at test coverage, own patterns (fault coverage) | aim at least 95% | 96.96% (96.58%), 1,564 patterns | the same | 96.74% (96.18%), 1,793 patterns |
| hand-off SDCs from the hand-off folder alone, against the sign-off | every port and the internal worst within 1 ps | 0.002 ps at most | the same | 0.002 ps at most |

## Status

Release 1.9 is signed off. It mends the window energy's width at N = 128, loses a frame whose start lies before
the first sample since a core reset instead of replaying stale ring contents, and lowers the core's port
registers at clock edges instead of through the core reset's clear, whose fall reached the ports untimed; `make
check-clear-paths` now times every reset's path through a clear to an output port. Both designs were laid out
again. From clean checkouts of the release commit 64234f0, the two halves of `make signoff` (run r99) gave
`SIGNOFF PASS lumbini_sync_90mhz`, `SIGNOFF PASS lumbini_sync` and `SIGNOFF PASS lumbini_sync_n64`, generated and
checked the stuck-at patterns of both designs and passed every project check. `make check-released` holds the
base to its final DEF of run r97 (d964670a...) and the derivative to its of run r98 (1635d378...), with their
synthesized netlists. CI runs both designs through placement with the early sign-off of three modes in each
configuration and the N = 128 case in 21 min 26 s (run r101), above the 20 min aim. Since the release the wrap case
also reads a frame across the sample counter's wrap, and `make bench-mutants` requires a replay that never sets its
ring flag to fail there; with it, both designs were signed off again from clean checkouts of edf9bff with the same
DEFs and figures (run r102), and CI passed in 15 min 27 s beside a sign-off (run r103). Nothing is open in `signoff/pending`. The listed weaknesses are in
the release notes (Release 1.9, Status).

The metal-only ECO routing stage (`make eco-route`) stays in the tree for a later fix on the spares, outside `make
signoff` and CI; it last ran at commit 3a5ad8c, on release 1.3's fix (runs record "r43 to r48: release 1.4").
Release 1.3's ECO itself (its RTL patch, database edit and sign-off configuration) runs at its release commit
32c31ec (run r42). Neither layout of this release needs them.

## More

The make targets, what each check covers and the layout of the repository are in `doc/building.rst`; the
design in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, what a chip must provide in
`doc/integration.rst`, the test patterns' format and generation in `doc/patterns.rst` with each design's
coverage report in `doc/coverage.rst` and `doc/coverage_n64.rst`, the design review in `doc/design_review.rst`,
and the release notes with the listed weaknesses in `doc/release_notes.rst`. Runs are in `runs/`. The test
command is `bash .ci/run`. The project needs the installed `signoff` command (its sign-off),
OpenROAD-flow-scripts with the sky130hd platform, the sky130A kit with its SRAM macros, Verilator, g++, Z3 and
Python 3 with NumPy (`make setup` installs the pinned packages of the pattern generator); the tools that run
synthesis, layout, simulation and equivalence are named in `tools/README.rst`.
