r34 to r39: spare-cell fabric, SRAM clock pins, routed slew repair and release 1.2
===================================================================================

All runs are of the frozen RTL (7464120) and the synthesized netlist of r31 (40,264 cells). Figures at
ss_100C_1v60 come from ``signoff run --only slack,electrical`` on the run's final DEF, the clock and SRAM pin
figures from ``make check-clock-tree`` and ``make check-sram-pins`` on that run's extraction, and the spare
figures from ``make check-spares``. Register insertion delays are midway between early and late, and SRAM
clock pins are read at their late arrival. Runs at 8 threads unless stated.

Spare-cell fabric (r34)
-----------------------

Release 1.1 had no spare cells. The fabric (dd90adf) puts 72 clusters of 14 spares and a tie into the base
layout before the first global placement (specification, Spare cells). The cluster plan is a greedy cover of
the free core, sampled every 10 µm, at 170 µm: 42 clusters in the channels and 30 in the rows between the outer
banks and the core edge. Those rows are soft-blocked for the global placer, but r31 had about 100 logic cells
in them (port buffers and hold cells near the pins, and repair buffers), so they are covered too. At 160 to
168 µm the plan takes 75 clusters, at 170 to 185 µm 72, at 190 µm 60.

The first trial placed the tie cell between the two flip-flops with a one-site gap on each side, which does
not fit the 15.6 µm rows beside the banks (``no free site near (20.18, 103.16) for spare_11_dff0``); the tie is
now flanked by the inv_2 and buf_2. The placed-design check then failed on the 144 spare flip-flops' clock
pins (``FAIL check_setup: spare_70_dff0/CLK``, tied low, so unclocked), and accepts a tied register clock pin
of a spare from then on.

``make check-spares`` on r34's final DEF: ``spare cells: 72 clusters, 1008 spares (144 flip-flops) and 72
ties; 2.52% of 39970 logic cells of synthesis`` and ``spare distance: 55284 logic cells, farthest
rebuffer3799 at 190.9 um from all of cluster 61's spares, limit 200 um``. The cluster spread (farthest spare
from its planned centre) was 7.7 to 12.6 µm. The check fails on r31 (``FAIL no spare cluster in the layout``)
and on a copy of r34's DEF without the 12 clusters planned in the west vertical channel (``FAIL 8820 logic
cells have no cluster within 200 um, the farthest _49914_ at 538.2 um``). No spare was removed or resized by
any later step of the flow.

r34 passed slack and electrical (setup +0.452 ns, hold +0.100 ns) with ``clk`` at mean 3.032 ns and 2.574 to
3.311 ns, but its latest SRAM clock pin was 3.398 ns late at ss (``u_ring.u_bank[4].u_sram.u_macro/clk0``),
above the release's 3.35 ns.

SRAM clock pins (r35)
---------------------

Each SRAM clock pin had a clkbuf_16 of its own at the leaf level, 0.28 ns early and 0.32 ns late into
8 fF. Registers are read midway between early and late, SRAM pins at their late arrival, which the aging
derate puts about 0.4 ns later. The paths at the SRAMs had room for an earlier clock: in r34, setup slack at
ss into the SRAMs was at least 5.78 ns and out of them at least 1.54 ns, hold into them at least 0.39 ns.
Fix (8c7db5d): the SRAM clock pins hang from the second level, beside the leaf drivers. r35: latest SRAM pin
3.108 ns, ``clk`` mean 3.029 ns, latest register 3.303 ns, clock slew 0.344 ns.

r35 failed the data slew limit: ``slew/func/ss_100C_1v60: 5 pins over; worst load_slew18947/A 0.7673 ns``.
The net (``net18386``, a buf_4 to four loads over 378 µm) was routed 746 µm, 195 µm of it on met1, round the
north-east corner of the reference table, where its guides already ran 545 µm.

Long nets after the last repair (r32 read again, r36)
-----------------------------------------------------

r32 (release 1.1 flow, PLACE_DENSITY 0.60) failed with ``rebuffer1387/A`` at 2.04 ns on ``net1370``, routed
2,386 µm. The net was read stage by stage in r32's databases and in a replay of its global route stage:

- The scan stitch did not make it. The net's only scan connection (``u_input.ring_write`` Q to the SCD of
  ``u_input.write_count[0]``) was 9.7 µm long at global placement. Timing-driven global placement rebuilt an
  inverter pair with 35 loads as a buffer tree, and ``rebuffer1386`` (buf_6) drives net1370 with the SCD pin,
  ``_65723_/B`` and ``rebuffer1387``, which detailed placement put under the reference table, 426 µm away.
- Every repair saw it in range: 0.34 ns at the first repair, 0.30 ns after the clock tree, 0.487 ns on the
  global routes after the last repair (target 0.6 ns with the 20% margin). It was not dont_touch, not beyond
  the 500 µm wire limit, and not made after the last repair.
- The last incremental global route, which no repair follows, reported an overflow of 185 and rerouted with
  the nets round the congestion in up to 50 passes. The tightest tile, (1393.8, 579.6) to (1421.4, 607.2) µm
  at 118%, lies on the net's short way south of the table; its guides grew from 1221-1601 × 448-642 µm to
  835-1601 × 504-1042 µm, round the other three sides. The estimate went from 0.148 pF and 0.487 ns to
  0.459 pF and 1.54 ns. Four more nets of 419 to 460 µm went the same way (17 pins over in all).

Fixes (c59599a, 68f0ec9): the last incremental route makes one pass against congestion; a loop of repair and
full reroute never settled (35, 42, 30 and 42 pins over), three passes still sent net1370 round (1.57 ns), and
no pass dropped the routing rule of 13 clock nets. The last repair on the global routes keeps 30% of slew
margin (``ROUTE_SLEW_MARGIN``), because in r31 the extracted slew reached 1.31 times the global routes'
estimate on pins above 0.5 ns. These runs were made without the spare fabric, at 4 threads:

===== ======= ======== ============================ ========= ========= =================
run   density commit   electrical                   worst     setup     hold
===== ======= ======== ============================ ========= ========= =================
r31   0.55    ca2fe3b  pass                         0.719 ns  +0.602    +0.117
r32   0.60    ca2fe3b  17 pins over                 2.039 ns  +0.472    +0.116
sn1   0.60    c59599a  pass                         0.692 ns  +0.476    +0.100
sn2   0.55    c59599a  4 pins over                  0.759 ns  +0.611    +0.106
sn5   0.55    68f0ec9  pass                         0.644 ns  +0.362    +0.090
sn6   0.60    68f0ec9  pass                         0.613 ns  +0.503    +0.107
===== ======= ======== ============================ ========= ========= =================

With the fabric, r36 (a0612bb, 0.55) still failed: ``5 pins over; worst
u_fft_forward.forward.stage[0].twiddle.u_rotator.low_ir[15]$_DFF_P_/SCD 0.8517 ns``. That net, a scan flip-flop's
Q (sdfxtp_1) to a load_slew buffer and the next flip-flop's SCD, spans 107 µm and was routed 225 µm near the
crossing of the west vertical and south horizontal channels; ``net18482`` (258 µm between its pins) was
routed 450 µm. The detours come from the detailed router after the last repair, so no estimate of the
global routes can show them. r37 (a0612bb, PLACE_DENSITY 0.60, 4 threads) passed (setup +0.437 ns, hold
+0.061 ns), and its whole sign-off passed every check but the record of figures (29 passed, ``fail
wire_length_um``), including structure, equiv, rtl, crossings, constrained, gatesim, drc and lvs with the spares.

Routed slew repair (r38, r39)
-----------------------------

Fix (dc9abd8): after detailed routing the flow extracts the routes (OpenRCX with the platform's rules),
repairs slew with a 15% margin, lets only the new and resized cells move, removes the wires of the nets at
them, and routes those again with every other wire kept. On r36's routes the flow's extraction read the
worst pin at 0.903 ns, where sign-off read 0.852 ns; on r32's net it read 1.78 ns against 2.04 ns, hence the
margin. The first r38 found no pin over, because the extraction reached the timer's corners only through
``read_spef``; the stage now writes and reads it back.

- r38 (dc9abd8, 0.55): ``slew on the detailed routes: 9 pins over the limit``; the repair resized 7 cells and
  put in 11 buffers, and 12 nets were routed again; ``slew after the repair: 0 pins over the limit``.
  Sign-off: electrical 19 of 19, slack 42 of 42, setup +0.419 ns, hold +0.094 ns. ``clk`` mean 3.013 ns,
  2.340 to 3.319 ns, SRAM clock pins 3.089 ns, clock slew 0.341 ns; SRAM pins 0.0373 ns; farthest logic cell
  190.9 µm from a cluster.
- r39 (dc9abd8, PLACE_DENSITY 0.60, 4 threads): 0 pins over on the detailed routes; the repair still put one
  buffer in and resized one cell. Electrical 19 of 19, setup +0.437 ns, hold +0.061 ns; ``clk`` mean 2.994 ns,
  2.495 to 3.202 ns, SRAM clock pins 3.007 ns, clock slew 0.361 ns; SRAM pins 0.0373 ns; farthest logic cell
  190.4 µm.

Wire parasitics read on r31 and r38
-----------------------------------

``make read-rc`` reads the fit of ``flow/set_rc.tcl`` (r14) on another layout: it refits that layout's DEF
to its extraction per layer and sets the drift beside the spread of the fit on r14 (standard error, the
spread of the fits to r14's four quarters, and the per-net scatter), and compares the flow's estimate of
``clk`` with the extraction at the 9,493 register pins.

========= ============================ ============================ ======================================
layout    largest drift at ss          signal nets, rms error       ``clk`` estimate against extraction
========= ============================ ============================ ======================================
r14       (the fit)                    1.89 fF, 0.69 ohm            -0.055 ns mean, 0.046 std, -0.153 ns
r31       C met4 -0.9%, R via +0.4%    1.72 fF, 0.69 ohm (own 1.72) -0.085 ns, 0.053, -0.213 ns
r38       C met4 +2.2%, R met2 +0.17%  1.88 fF, 0.69 ohm (own 1.86) -0.082 ns, 0.045, -0.206 ns
========= ============================ ============================ ======================================

(``make read-rc BUILD=build/r31 READ_RC_DIR=build/rc/r31_read`` and ``make read-rc BUILD=build/r38
SIGNOFF_OUT=build/r38/so READ_RC_DIR=build/rc/r38_read``; the last column is mean error, std and the error at
the 100 latest pins, with the placement estimate on the final database.) On r31 every drift lies within one
standard deviation of the regional fits. On r38 only the met2 resistance lies beyond twice that spread (+0.0029
against 0.0009 ohm/µm at ss); it is a seventh of the per-net scatter (0.0208 ohm/µm) and moves a 500 µm met2
net by 1.5 ohm. r38's signal nets are estimated as well by r14's values as by their own fit, and a refit to
r31 moved the clock estimate by 3 ps (-0.088 ns). No refit was made. The clock estimate reads 0.03 ns further
below sign-off on r31 and r38 than on r14; the per-layer values are not its cause, and the estimate carries
17 to 19% more wire capacitance than the extraction on the leaf nets and about 10% less on the trunk nets.

The reading also found that the fit's DEF reader dropped route pieces marked TAPER with their vias, which
only the trunk nets have (trunk resistance fit 8.4 ohm rms, 0.9 after the fix, 300f9b2). The clock lines of
``flow/set_rc.tcl`` were made with the old reader; made again they would be 0.4% (ss) and 0.9% (ff) higher in
resistance, less than 0.1 ps on the estimate, and the file was left as it is.

Grade check on the built tree
-----------------------------

``make check-grade`` now compares the nets that the grade script rules on the final database with the trunk
nets that ``check-clock-trunk`` finds on the final DEF (27b13e7). On r31 it failed: ``grade script: trunk
rule on 161 nets, trunk check 162 nets``. The port net of ``axil_clk`` carries an antenna diode, which the
script took for a leaf load. With the diode passed over, r31 reads 162 and 162 and r34 192 and 192; on r34's
placed database, with no tree, it reads 0 against 192 and fails. The check runs in ``make signoff``, and no
longer in CI, which builds no tree.

Hand-off views
--------------

``make handoff`` on r31 (d8fb926) wrote the functional and shift models at the three corners and passed the
extended view check; its pass and failure lines are in the integration notes (Hand-off views).

Whole sign-off of r38
---------------------

``make signoff BUILD=build/r38 SIGNOFF_ARGS=--record`` (flow of dc9abd8, 8 threads; the layout was not
rebuilt): ``SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``,
and ``make signoff`` exited 0. drc 3 of 3 (1,211 s), lvs 11 of 11 (SRAMs black boxes), antenna, electrical
19 of 19, slack 42 of 42, ir (VDD 0.387%, 6.97 mV; VSS 0.361%), rtl (1,434 of 29,499 compare points on random
cycles), equiv, structure, crossings and gatesim with the spares in the netlist. Own checks: VIEWS PASS (and
the bad copies fail), floorplan (144 spare flip-flops off the chains), placed design, SRAM pins 0.0373 ns, clock
tree at every corner and mode, clock trunks (183 nets, none off), grade (183 ruled, 183 found), spares (190.9
µm farthest), scan shift through all 16 chains, four-state start-up. Figures against release 1.1 (r31):

======================================= ======================== ========================
figure                                  r31 (1.1)                r38 (1.2)
======================================= ======================== ========================
cell area                               630,197 µm²              650,747 µm²
placed cells                            55,784                   57,198
cell area over the core less the macros 53.4%                    55.1%
sign-off utilisation figure             85.4%                    86.0%
power at tt (estimate)                  150.76 mW                151.74 mW
leakage at tt                           0.15158 mW               0.15160 mW
setup at ss / hold                      +0.602 / +0.117 ns       +0.419 / +0.094 ns
IR drop VDD                             0.381% (6.85 mV)         0.387% (6.97 mV)
wire length                             2,593 mm                 2,648 mm
======================================= ======================== ========================

The spares take 11,531 µm² with their ties. Their leakage from the cells' tables is 5.3 nW at tt_025C_1v80
(sign-off's power corner) and 7.2 µW at ss_100C_1v60; with their inputs held low they do not switch.

Worst setup path at ss (``timing/func/ss_100C_1v60/setup.rpt``), +0.419 ns: from ``scan_in[13]`` (10.0 ns input
budget after the clock's mean arrival) through seven repeaters to the SCD pin of
``u_ring.u_bank[2].u_sram.read_data[19]$_DFF_P_``. The budget takes most of it; of the cells, the buf_12
``max_length18956`` takes the most (0.320 ns), and the seven repeaters 1.53 ns in all across the die.

::

     1   11.2018    0.1040    0.0777    0.0777 ^ clk (in)
                             10.0000   13.2342 v input external delay
     1   95.7077    0.1035    0.3203   14.0507 v max_length18956/X (sky130_fd_sc_hd__buf_12)
                    0.0937    0.0076   14.8620 v u_ring.u_bank[2].u_sram.read_data[19]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                             -0.5447   15.2813   library setup time
                                        0.4193   slack (MET)

Worst hold path at ff (``timing/func/ff_n40C_1v95/hold.rpt``), +0.094 ns: ``u_input.push_2$_DFF_PP0_`` to the SCD
pin of ``u_peak_up.product_high_3[16]$_DFF_P_`` through the hold buffer ``hold18264``. The capture clock comes
0.243 ns after the launch clock (1.306 against 1.063 ns), which takes most of the path's 0.273 ns of data
delay; the flip-flop's clock-to-output takes 0.210 ns.

::

                    0.0705    0.0019    1.0632 ^ u_input.push_2$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
     1    9.2409    0.0458    0.2095    1.2727 ^ u_input.push_2$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
     2    4.7846    0.0486    0.0636    1.3363 ^ hold18264/X (sky130_fd_sc_hd__clkbuf_1)
                    0.0642    0.0034    1.3061 ^ u_peak_up.product_high_3[16]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                        0.0941   slack (MET)

Latest ``clk`` register at ss, ``u_estimate.output_position_1[2]$_DFF_P_/CLK``: 3.319 ns midway (3.076 ns
early, 3.561 ns late). Its late stages from the layout tool's timer on the sign-off extraction:

::

     1    0.011    0.104    0.077    0.077 ^ clk (in)
     1    0.164    0.270    0.427    0.504 ^ clk_root15771/X (sky130_fd_sc_hd__clkbuf_16)
     8    0.147    0.244    0.530    1.034 ^ clk_tree_6_68815770/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.168    0.275    0.508    1.542 ^ clk_tree_5_68415766/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.178    0.291    0.529    2.071 ^ clk_tree_4_67915761/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.157    0.261    0.547    2.617 ^ clk_tree_3_67015752/X (sky130_fd_sc_hd__clkbuf_16)
     6    0.148    0.247    0.511    3.129 ^ clk_tree_2_64715729/X (sky130_fd_sc_hd__clkbuf_16)
    24    0.083    0.153    0.428    3.556 ^ clk_tree_1_57215654/X (sky130_fd_sc_hd__clkbuf_16)
                   0.153    0.004    3.561 ^ u_estimate.output_position_1[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

The level-3 driver takes the most (0.547 ns late), behind a level-4 driver that carries one load over 0.178 pF
of wire. The latest SRAM clock pin is ``u_ring.u_bank[4].u_sram.u_macro/clk0`` at 3.089 ns late.

Clean checkout of the release (r40)
-----------------------------------

``make signoff`` in a clean clone of fe2fbb8, with its own empty build folder, from synthesis at 8 threads:
the final DEF equals r38's (SHA-256 6858797f...), ``SIGNOFF PASS lumbini_sync: 29 passed; not applicable:
lock, frozen, rebuilt, levels, faults`` with the record of figures passing 18 of 18 (the lock check compares
only in the project's own place), VIEWS PASS, every own check passing, exit 0, in 28 minutes.

Still open
----------

- The margin at the latest register is 31 ps under the release's 3.35 ns (r38), 148 ps on the denser
  placement (r39).
- The routed slew repair judges the flow's own extraction, which read 13% below sign-off on r32's worst net
  and 6% above it on r36's; its 15% margin covers both, not more.
- ``make read-rc`` flags met2 resistance on r38 beyond twice the regional spread; it was judged against the
  per-net scatter and not refitted.
- The scan-shift models carry the arcs of the data ports too, and no capture-mode model exists.
- Not run for this release: metal density, tt-corner wire fit, a spare-cell ECO itself (the next release).
