r63 to r69: release 1.6
=======================

Release 1.6 adds the derivative ``lumbini_sync_n64``, the base's RTL at ``FFT_LEN`` = 64 under a wrapper, on
an outline of its own (specification, Derivative at N = 64), and keeps the base as released. Layout runs are
at 8 threads. The runs are numbered by their part in the release, not in the order they ran: r66, the base's
CI before the derivative, ran first.

Size and first outline (r63)
----------------------------

Synthesis of the wrapper counts 48,325 cells, 14,146 of them registers, and 3,031,768 µm² with the macros
(the sign-off counts 48,316 cells). Attributed to units by register names and by the registers that the other
cells feed, almost all of the growth over the base lies in the transforms, the block buffer and the energy
alignment buffer (specification, Size under Derivative at N = 64):

::

   u_fft_down   87571  7980 |  120159 10253 | +32588
   u_fft_up     88607  8079 |  119689 10199 | +31081
   u_fft_forward 66885 6109 |   84910  7252 | +18025
   u_input      45601  3284 |   77121  5381 | +31520
   (µm² and cells at N = 32, r57, and at N = 64, r64; the other units change by under 600 µm²)

r63 placed the derivative on a first outline from the plan's estimate (core 2,440.30 × 1,626.56 µm, west and
south channels 260 and 167 µm). Right after the scan swap the cells took 656,260 µm² and 19,365 taps 24,229
µm², 45.3% of the area that the macros leave. From these the outline was derived and frozen at a core of
2,443.06 × 1,629.28 µm and a die of 2,473.42 × 1,648.95 µm (commit 2b62b29). Placement was legal with
+0.40 ns of setup slack at ss on estimated wires and ideal clocks, every chain was stitched (935 or 936
flip-flops on chains 0 to 14, 116 on chain 15), and the floorplan check passed. The placement log gives each
chain's tail under the wrapper's prefix:

::

   scan: chain 0 holds 935 flip-flops, ending on u_core.u_fft_up.inverse.stage\[2\].twiddle.u_rotator.high_rr\[13\]$_DFF_P_
   scan: chain 15 holds 116 flip-flops, ending on u_core.u_axil.s_axil_rdata\[12\]$_DFFE_PP0P_

Clock tree settings (r63, design review D1)
-------------------------------------------

``make cts`` on r63 listed 14,106 ``clk`` sinks and gates. ``make clock-tree-plan`` ran the planner on that
list with either design's settings, and on r57's list with the base's:

================================= ============================== ===========================================
sinks                             settings                       plan
================================= ============================== ===========================================
r57 (base)                        base: 0.14 to 0.18 pF, root    721 buffers, ``clk`` 6 levels at 0.18 pF,
                                  0.30 pF                        byte for byte r57's plan
r63 (derivative)                  base                           1,059 buffers, ``clk`` 7 levels at 0.14 pF
r63 (derivative)                  derivative: 0.18 to 0.22 pF,   997 buffers, ``clk`` 6 levels at 0.18 pF
                                  root 0.33 pF
================================= ============================== ===========================================

The planner reads the driver's input capacitance from the slow Liberty as the tree stage does (0.007894 pF,
the larger of rise and fall). The base stands at the edge of six levels: 0.007963 pF gives it seven.

The derivative's layout (r64)
-----------------------------

r64 is the derivative on the frozen outline, from synthesis to GDS in 5 min 17 s, then
``make signoff-one DESIGN=lumbini_sync_n64 BUILD=build/r64 SIGNOFF_ARGS=--record``: the whole sign-off with
the record, the hand-off views and every project check. The floorplan's scan swap gave 680,881 µm² of cells
and taps, 45.0% of the core less the macros. The tree planner took 0.20 pF on r64's sinks (955 buffers,
of which ``clk`` has 773, 121, 31, 8 and 5 drivers and the root). The flow's estimate of ``clk`` was 2.715 ns at ss, below the aim
of 2.75 ns by less than a stage, so no delay stage was added. The first global route reported 103 edges over
their capacity, the tightest area at 118% of what detailed routing can fill (r57: 1,068 edges, 130%), and
detailed routing left no violation.

::

   SIGNOFF PASS lumbini_sync_n64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=48316 die_area_um2=4.0785e+06 core_area_um2=3.9804e+06 cell_area_um2=8.0517e+05
     wire_length_um=3.0646e+06 setup_slack_ns=0.36334 hold_slack_ns=0.048492 power_mw=144.594
   clock slew: 16378 pins, worst 0.494 ns at u_core.u_reftable.u_ram.u_macro/clk1
   insertion delay clk: 14050 pins, mean 2.791 ns, least 2.145 ns, most 3.170 ns
   SRAM address and mask pins: 196 (108 tied), worst slew 0.0381 ns at u_core.u_reftable.u_ram.u_macro/addr1[7], over 0.04 ns: 0
   SRAM address and mask pins: 196 (108 tied), worst slew 0.2209 ns at u_core.u_reftable.u_ram.u_macro/addr1[7], over 0.04 ns: 1
   ss_100C_1v60: SRAM reads, setup: 576 pins, worst 3.704 ns, u_core.u_ring.u_bank[0].u_sram.u_macro/dout0[29] to ...read_data[29]
   spare distance: 66324 logic cells, farthest rebuffer12937 at 193.7 um from all of cluster 71's spares, limit 200 um
   clock trunk nets: 231 (115432 um of wire), leaf nets: 794, trunk nets off the rule or off met3 and met4: 0

The second SRAM pin line is the check's own weakened copy, with the table's last ``addr1[7]`` inverter made a
clkinv_1 under the prefix ``u_core.``, which must fail. IR drop is 0.38% on each rail (6.76 mV on VDD, 6.90 mV
on VSS) at the 124 VDD and 120 VSS feed points of the derivative's own configuration.

Power by part (``make power-parts DESIGN=lumbini_sync_n64 BUILD=build/r64 POWER_BEFORE=build/r57``), an
estimate at the workload's activity with every SRAM taken as active:

::

   part                                  r57                r64  change mW
   ring SRAMs                 2.107 (     8)     2.141 (     8)     +0.035
   reference table            2.920 (     1)     2.922 (     1)     +0.002
   clock tree                12.694 (   724)    16.715 (   956)     +4.021
   clock gates                0.318 (    64)     0.341 (    67)     +0.023
   flip-flops                21.474 (  9774)    31.150 ( 14304)     +9.676
   other logic               17.187 (143748)    19.325 (182081)     +2.138
   fixed SRAM power          72.000 (     9)    72.000 (     9)     +0.000
   total                             128.699            144.594    +15.894

The plan expected 18 to 21 mW more, by the base's figures for each register and leaf driver. The 4,530 more
flip-flops of the power table draw 9.7 mW more, and the 232 more tree cells 4.0 mW.

The base at the new commit (r65, r66)
-------------------------------------

r65 rebuilt the base from synthesis to its final DEF with the flow for two designs at 8 threads, in 4 min
48 s. The synthesized netlist equals release 1.5's (SHA-256 714b9ea6...), and the final DEF is r57's
byte for byte (SHA-256 69f3947889fa59c5...). r66 ran ``bash .ci/run`` on a clean clone of 7c1b03a, the base
alone before the derivative was added, with an empty HOME: 6 min 24 s, mutants 202 s, the twelve bench runs
10.9 s in the simulator.

CI with both designs (r67)
--------------------------

``bash .ci/run`` on a clean clone of 250e9e2 with an empty HOME, while r64's sign-off ran beside it: both
designs through placement with their function checks, equivalence and early sign-off, "1 passed, 0 failed" in
12 min 40 s. The base's mutants took 176 s and the derivative's 244 s. The twelve bench runs took 11.4 s and
9.6 s in the simulator.

Both designs from a clean checkout of the release commit (r68, r69)
-------------------------------------------------------------------

r68 ran ``make signoff`` at 8 threads in a fresh clone of 0ee6b1b, the release commit, beside the project
(so the lock check ran) with an empty build folder: both designs from synthesis to GDS, each signed off
whole with the record check, with the hand-off views and every project check. It took 65 min 30 s and
exited 0:

::

   SIGNOFF PASS lumbini_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumbini_sync_n64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s        (each design, against runs/signoff.csv)
   VIEWS PASS                                           (each design; its bad copies fail with 13 mismatches)
   netlist bench: 12 runs                               (each design)

The base's synthesized netlist and final DEF are release 1.5's (SHA-256 714b9ea6... and 69f3947889fa59c5...),
and the derivative's final DEF is r64's (SHA-256 61678860d4c8e419...). Every figure of the project's checks
equals r57's for the base and r64's for the derivative. r69 ran ``bash .ci/run`` on a clean clone of the
same commit with an empty HOME, beside r68: "1 passed, 0 failed" in 13 min 31 s, with the mutants in 170 s
(base) and 293 s (derivative).

Before and after
----------------

The base's release 1.5 layout r57 against the derivative's r64, at ss unless stated.

=============================================== ======================== ========================
figure                                          r57 (base, N = 32)       r64 (derivative, N = 64)
=============================================== ======================== ========================
outline (die)                                   2,370.38 × 1,580.25 µm   2,473.42 × 1,648.95 µm
die area                                        3,745,793 µm²            4,078,546 µm²
cells of synthesis, registers                   40,537, 9,630            48,316, 14,146
cell area                                       642,262 µm²              805,170 µm²
utilization after the scan swap                 45.1%                    45.0%
setup (grade in force)                          +0.485 ns                +0.363 ns
hold at ss, at ff                               +0.444, +0.062 ns        +0.427, +0.048 ns
``clk`` mean at ss, tt, ff                      2.780, 1.550, 1.031 ns   2.791, 1.556, 1.039 ns
registers at ss (clock tree check)              2.089 to 3.151 ns        2.145 to 3.170 ns
SRAM clock pins at ss, late: ring, table        2.757, 2.917 ns          2.774, 2.577 ns
half-cycle read slack, ss                       3.215 ns                 3.704 ns
hold into the SRAM inputs, ff                   0.247 ns                 0.344 ns
clock slew worst, ss / tt / ff                  0.401 / 0.255 / 0.186 ns 0.494 / 0.329 / 0.238 ns
clock tree levels of ``clk``, load above leaves 6, 0.18 pF               6, 0.20 pF
clock tree cells, clock gates                   724, 64                  956, 67
clock trunk nets on the rule                    216 of 216               231 of 231
SRAM address and mask pins, worst               0.0393 ns                0.0381 ns
IR drop (estimate)                              0.35% (6.27 mV)          0.38% (6.90 mV)
power (estimate)                                128.7 mW                 144.6 mW
wire length                                     2,641,398 µm             3,064,614 µm
scan flip-flops on the 16 chains                9,630                    14,146
spares (flip-flops), farthest logic cell        1,008 (144), 191.5 µm    1,106 (158), 193.7 µm
latency, ``bench_latency_cycles``               125                      191
half_sample preambles at the reset THRESHOLD    not found (0x0480)       found (0x0300)
=============================================== ======================== ========================

Not checked, or still open
--------------------------

- The derivative's worst clock slew, 0.494 ns at the reference table's ``clk1`` at ss, lies 6 ps inside the
  0.5 ns limit. Its second-level driver stands west of the table, toward the tree's centre, and its net runs
  757 µm round the table to four leaf drivers in the north channel and the pin (0.15 pF of wire): the leaf
  drivers' inputs see 0.32 to 0.37 ns, and the pin's own access adds about 0.12 ns more. The base's table pin
  shows the same step on a 625 µm net (0.31 ns at the leaves, 0.395 ns at the pin, r57). The flow makes the same
  layout at 8 threads every time, but a change that moves the table's driver can break the limit.
- Hold at ff is +0.048 ns on the derivative, below the base's +0.062 ns.
- The ``clk`` mean of 2.791 ns lies 0.04 ns above the lower end of 3.0 ± 0.25 ns, as the base's does.
- Mutant 103 of the derivative's draw (``u_core.u_specmul_down.out_valid`` never reset) survives and is shown by
  reasoning alone to change no output (testbench notes); the sign-off's bars pass with it (19 of 20). The
  differential runs of r71 were added after the release (runs record "r70 to r73: checks after release 1.6").
- The derivative's ``strong_echo`` case carries preambles that a search with the model found, so that a rounding
  error of one rotator shows; the model keeps a bias argument that only the generator uses for that search.
