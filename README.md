# lumbini_sync

lumbini_sync is the Zadoff-Chu preamble synchronizer of a microwave backhaul modem. It takes the front end's
12-bit I/Q samples at one every two core cycles, correlates them against an up-chirp and a down-chirp
reference in an overlap-save FFT correlator, pairs the two correlation peaks into timing and carrier
estimates, and replays each frame from its first sample to the demodulator. It is one flat sky130hd block
with eight 512x32 SRAMs for a 4,096-sample frame ring and one 256x32 SRAM for the reference spectra, built to
a 15-year long-life grade (5% aging derate on top of 5% OCV, 0.75 ns data and 0.5 ns clock transitions, clock
trunks on met3 and met4 at twice the minimum width).

![routed layout](doc/images/routed.png)

The routed base cell of releases 1.7 and 1.8 (run r83, rebuilt byte for byte in r91): ring banks in the outer places of a three-by-three grid, the
reference table in the centre, and the logic in the channels.

| cell | transform | outline | signed off at | layout |
|---|---|---|---|---|
| `lumbini_sync` | N = 32 | 2,370.38 × 1,580.25 µm | 90 MHz and 75 MHz, one layout | run r83, release 1.7 |
| `lumbini_sync_n64` | N = 64 | 2,473.42 × 1,648.95 µm | 75 MHz | run r64, release 1.6 |

Both cells have the same ports, pins, register map and grade. A chip takes one GDS, LEF and netlist of the base
for either clock, with the SDC of its grade (integration notes, Speed grades).

## Targets and results

All figures are from run r91: `make signoff` from a clean checkout of the release commit 23173e1 of release
1.8, which rebuilt both layouts byte for byte (the base's as r83's, the derivative's as r64's), ran the sign-off
command whole at each grade with its functional, shift and capture modes, generated and checked the test
patterns of both designs, and ran the project's own checks. Power and IR rest on the typical-only SRAM model and
are estimates.

| target | limit | base at 90 MHz | base at 75 MHz | derivative at 75 MHz |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| setup at ss with the grade, extracted | slack ≥ 0 | +0.430 ns | +2.652 ns | +0.735 ns |
| hold at ff and ss | slack ≥ 0 | +0.045 ns ff, +0.458 ns ss | +0.045 ns ff, +0.458 ns ss | +0.048 ns ff, +0.427 ns ss |
| throughput, input stalls | 2.0 cycles a sample, 0 | 2, 0 | 2, 0 | 2, 0 |
| latency, last preamble sample to `est_valid` | 520 cycles | 125 (141 bound) | 125 | 191 (207 bound) |
| power (estimate) | 75 MHz: at most 135 mW | 157.0 mW (9.6 mW a macro) | 130.9 mW | 144.6 mW |
| static IR drop (estimate) | 2% per rail | 0.42% (7.60 mV) | 0.35% (6.34 mV) | 0.38% (6.90 mV) |
| clk insertion delay at ss | mean 3.0 ± 0.25 ns, every pin within 3.5 ns (aim 3.35 ns) | mean 2.864 ns, registers 2.350 to 3.317 ns | the same layout | mean 2.791 ns, 2.145 to 3.170 ns |
| SRAM clock pins and half-cycle reads at ss | one stage ahead; read slack ≥ 0 | pins up to 2.750 ns, read slack +1.692 ns | read slack +2.803 ns | pins up to 2.774 ns, +3.704 ns |
| clock slew at every tree pin | 0.5 ns | 0.440 ns ss | the same layout | 0.494 ns ss |
| clock trunks at double width on met3 and met4 | every net above the leaves | 198 of 198 | the same | 231 of 231 |
| SRAM address and mask pin transition | 0.04 ns | 0.0386 ns | the same | 0.0381 ns |
| spare cells | every logic cell within 200 µm of a full cluster, 64 flip-flops | 1,008 (144 flip-flops), farthest 193.0 µm | the same | 1,106 (158), 193.7 µm |
| resets' clears (own check) | other clock one cycle, own clock the minimum reset length | all met | checked at 90 MHz, whose cycles are shorter | all met |
| cells of synthesis (estimate) | about 37,000 | 43,293, 9,630 registers | the same | 48,316, 14,146 registers |
| utilization after the scan swap | 45% at the outline's freeze | 45.8% (release 1.5: 45.1%) | the same | 45.0% |
| outline | 1.5:1, frozen | 3,745,793 µm² | the same | 4,078,546 µm² |
| DRC, LVS, antennas | clean | clean | clean | clean |
| scan | 16 chains | 16, 9,630 flip-flops | the same | 16, 14,146 |
| capture at 40 ns: setup at ss, hold at ff, `scan_en` to the test enables at ss | slack ≥ 0 | +16.137 ns setup, +0.102 ns hold (`scan_en` +18.393 ns, run r85) | the same | +17.011 ns, +0.057 ns (`scan_en` +17.010 ns) |
| stuck-at test coverage, own patterns (fault coverage) | aim at least 95% | 96.90% (96.38%), 1,605 patterns | the same | 96.78% (96.29%), 1,761 patterns |
| hand-off SDCs from the hand-off folder alone, against the sign-off | every port and the internal worst within 1 ps | 0.002 ps at most | the same | 0.002 ps at most |

## Status

Release 1.8 is signed off. From a clean checkout of the release commit 23173e1, `make signoff` (run r91)
rebuilt both layouts byte for byte (the base's final DEF as r83's, the derivative's as r64's), gave `SIGNOFF PASS
lumbini_sync_90mhz`, `SIGNOFF PASS lumbini_sync` and `SIGNOFF PASS lumbini_sync_n64` with the functional, shift
and capture modes, generated and checked the stuck-at patterns of both designs, passed every project check, and
exited 0 in 1 h 18 min 6 s. CI runs both designs through placement with the early sign-off of three modes in
each configuration in 12 min 3 s (run r90). Nothing is open in `signoff/pending`. The RTL is release 1.7's and
neither layout changed. The listed weaknesses, the flush faults counted without credit and the SRAMs' shadow
among them, are in the release notes (Release 1.8, Status).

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
