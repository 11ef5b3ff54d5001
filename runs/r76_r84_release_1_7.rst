r76 to r84: release 1.7
=======================

Release 1.7 closes the base ``lumbini_sync`` at 90 MHz on release 1.5's outline and signs the one layout off
at 90 MHz and at 75 MHz (specification, Speed grades). The derivative keeps release 1.6's layout.

Release 1.5's layout at 90 MHz
------------------------------

Before any run, r57's final database was timed at 11.111 ns with its own sign-off extraction at ss (a timing
session on the layout, with the functional constraints of this release). 994 setup endpoints lie below zero,
the worst at -1.460 ns, from ``u_fft_up.inverse.stage[1].twiddle.u_rotator.out_im[0]`` to the butterfly
behind it. That path runs through eight ripple-carry full adders at about 0.8 ns each, which synthesis at
13.333 ns had no reason to shorten:

::

   0.88  4.18 v u_fft_up.inverse.stage[1].twiddle.u_rotator.out_im[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
   0.77  5.80 v _41014_/COUT (sky130_fd_sc_hd__fa_2)
   0.79  6.59 v _41015_/COUT (sky130_fd_sc_hd__fa_2)
   ...
   0.85 11.56 v _41032_/COUT (sky130_fd_sc_hd__fa_2)
        14.55   data arrival time
        -1.46   slack (VIOLATED)

The specification (Speed grades, Where the time goes) gives the endpoints by unit.

Release 1.6's RTL at 90 MHz (r76, r77)
--------------------------------------

r76 took release 1.6's RTL through the flow at 90 MHz with a first form of the scan ports' functional
constraint: a 5 ns bound from and to the pins with clock latency left out. Placement pulled the chains' end
registers and an ``axil_clk`` register to the north pins, and on its sinks the tree planner gave seven levels
of ``clk`` and seven of ``axil_clk`` (three in r57). The bound was dropped for a 2.0 ns budget outside the
block with the hold check kept (commit 8e3a5ec), since the sign-off's constraint check wants a budget above
zero on a port with a delay.

r77 is release 1.6's RTL at 90 MHz with the final constraints. Synthesis at 11.111 ns builds faster adders
(43,286 standard cells against r57's 40,537, the same 9,630 registers), placement with ideal clocks leaves 21 endpoints
below zero (worst -0.75 ns), 9 after its repair, and the flow's repair closes setup. The sign-off's timing at
90 MHz on r77's layout:

::

   PASS  slack ... setup func ss_100C_1v60 +0.478 ns, m_axis_tready to u_replay.reserved[2]$_DFF_PP0_/D
   FAIL  slack        40 of 42 items passed
     fail hold/func/tt_025C_1v80: -0.045321 ns (at least 0), m_axis_tready to u_replay.m_axis_tvalid$_DFF_PP0_/D
     fail hold/func/ff_n40C_1v95: -0.22576 ns (at least 0), m_axis_tready to u_replay.m_axis_tvalid$_DFF_PP0_/D;
          5 of 20372 endpoints miss, by 0.5309 ns in all

The five misses are the replay's registers that take ``m_axis_tready`` (``m_axis_tvalid``, ``reserved[0]``,
``head_shown``, ``reserved[1]``, ``buffer_count[0]``). The demodulator gives the ready 5.8 ns into the cycle and
may change it 0.5 ns before the mean clock arrival, and these registers' clocks arrive 0.16 ns after the mean
at ff. The longest of its paths, into the 3-bit counters through two full adders, needed 4.4 ns at ss, so the
flow's hold repair took its delay out again ("setup repair did not win the slack back") and the flow's
estimate read the miss 0.24 ns smaller than the sign-off. The tree planner gave six levels at 0.17 pF on r77's
sinks with the base's settings, and the sign-off gave 129.7 mW at 75 MHz on this first 90 MHz layout.

The cut (r78)
-------------

The replay now takes the ready only as the last select, between the pop and the counts worked out for both of
its levels (``LATE_READY``, behind ``GRADE_90MHZ``). r78 (7 threads) meets every slack item at 90 MHz: setup
+0.499 ns at ss, hold +0.084 ns at ff and +0.439 ns at ss, with the flow's hold repair met within its margin at
every stage and nothing taken back. On r78's sinks, however, the planner gave seven ``clk`` levels at 0.14 pF
with the base's settings, and the tree built from them read, on the sign-off extraction at ss:

::

   insertion delay clk: 9534 pins, mean 2.923 ns, least 2.370 ns, most 3.397 ns

The latest register lies past the 3.35 ns aim. The hand-off views of both grades were written on r78 as a
trial: the functional models of the two grades differ in one value, in its last digit.

The tree (r79, r81, r82)
------------------------

r79 raised the root's load to 0.33 pF, at which the planner gives six levels on the sinks of r76 to r78 and of
r57 (commit 5af20bd). Its whole sign-off passes at both grades with the record (``SIGNOFF PASS
lumbini_sync_90mhz: 29 passed``, ``SIGNOFF PASS lumbini_sync: 29 passed``; setup +0.501 ns at 90 MHz and
+2.004 ns at 75 MHz, hold +0.087 ns at ff, 131.6 mW at 75 MHz). The project's clock tree check fails:

::

   clock slew: 11382 pins, worst 0.528 ns at clk_tree_5_77616060/A
   Error: report_clock_tree.tcl, 110 clock tree: clock slew 0.528 ns over 0.5 ns

The root drove six top drivers, five at the tree's centre (937, 800 µm) and one at (1,122, 580 µm), about
1,300 µm of trunk from the pin, whose input is the pin above. Two settings were laid out side by side, each
through the sign-off's slack and clocks at 90 MHz and the clock tree check:

=================================== ================= ================= =================
                                    r79               r81               r82
=================================== ================= ================= =================
above the leaves, root (pF)         0.14-0.18, 0.33   0.14-0.20, 0.30   0.14-0.18, 0.31
levels, load, top drivers           6, 0.16, 6        6, 0.19, 2        6, 0.17, 5
worst clock slew at ss              0.528 ns          0.440 ns          0.467 ns
``clk`` mean, latest register       2.952, 3.295 ns   2.864, 3.317 ns   2.838, 3.237 ns
setup at 90 MHz, hold at ff         +0.501, +0.087    +0.430, +0.045    +0.080, +0.031
=================================== ================= ================= =================

r81's setting (commit fcb66d3) keeps the most slew and setup margin, and on r57's sinks it still takes
0.18 pF. Its layout also passed the project's layout checks: SRAM address pins 0.0386 ns, 198 trunk nets on the
rule, spares within 193.0 µm, the grade script on every trunk net, 16 chains, 45.8% utilization after the scan
swap, and every reset clear met. Its hold at ff, +0.045 ns on ``s_axis_tvalid`` into the input stage, is below
r57's +0.062 ns; no hold margin of the flow was changed.

The derivative (r80)
--------------------

r80 rebuilt ``lumbini_sync_n64`` from synthesis with ``GRADE_90MHZ`` at 0. Its synthesized netlist is r64's
byte for byte (aca1c02e...). Its first final DEF was not (d630239a... against 61678860...): the global placement
already differed, because the scan ports' functional budget, 10 ns in release 1.6 and 2.0 ns now, drives the
timing-driven placement of the chain ends. With release 1.6's 10 ns given to its flow alone
(``LAYOUT_SCAN_PORT_DELAY``) the final DEF is r64's (61678860d4c8e419...). Its sign-off keeps the base's
constraints, so under the 2.0 ns budget its worst setup moves from ``scan_in[7]`` (+0.363 ns) to
``s_axis_tvalid`` (+0.735 ns at ss); ``--only slack --record`` renewed that figure of the record.

The release commit from a clean checkout (r83)
----------------------------------------------

r83 ran ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone of the release commit fcb66d3,
with an empty build folder. The base's final DEF is r81's byte for byte (3152b0c9...), and the derivative's is
r64's (61678860d4c8e419...), with its synthesized netlist (``make check-released``). It exited 0 in
1 h 46 min 27 s:

::

   SIGNOFF PASS lumbini_sync_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync_n64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released views: synthesized netlist aca1c02e... and final DEF 61678860d4c8e419... as released; a changed copy fails

Each record check is "not applicable" because the run renewed ``runs/signoff.csv``, which the commit after the
release holds. Every project check passed on both designs, the hand-off views of each grade among them.

==================================== ============== ============== ============== ==============
figure                               r57, 75 MHz    r83, 75 MHz    r83, 90 MHz    r64/r83,
                                                                                  derivative
==================================== ============== ============== ============== ==============
cells of synthesis, registers        40,537, 9,630  43,293, 9,630  the same       48,316, 14,146
utilization after the scan swap      45.1%          45.8%          the same       45.0%
cell area                            642,262 µm²    663,416 µm²    the same       805,170 µm²
wire length                          2.64 m         2.80 m         the same       3.06 m
setup at ss                          +0.485 ns      +2.652 ns      +0.430 ns      +0.735 ns
hold at ff / ss                      +0.062 /       +0.045 /       +0.045 /       +0.048 /
                                     +0.444 ns      +0.458 ns      +0.458 ns      +0.427 ns
``clk`` mean at ss, registers        2.780 ns,      2.864 ns,      the same       2.791 ns,
                                     2.089-3.151    2.350-3.317                   2.145-3.170
clock slew at ss                     0.401 ns       0.440 ns       the same       0.494 ns
SRAM clock pins (latest), half-cycle 2.917 ns,      2.750 ns,      2.750 ns,      2.774 ns,
read slack                           +3.215 ns      +2.803 ns      +1.692 ns      +3.704 ns
SRAM address pins                    0.0393 ns      0.0386 ns      the same       0.0381 ns
clock trunks on the rule             216 of 216     198 of 198     the same       231 of 231
IR drop (estimate)                   0.35%          0.35%          0.42%          0.38%
power (estimate)                     128.7 mW       130.9 mW       157.0 mW       144.6 mW
spares, farthest logic cell          1,008, 191.5   1,008, 193.0   the same       1,106, 193.7
                                     µm             µm                            µm
latency (workload)                   125 cycles     125 cycles     125 cycles     191 cycles
==================================== ============== ============== ============== ==============

Power by part at 75 MHz against r57 (``make power-parts``), and at 90 MHz:

::

   part                            r57, 75 MHz   r83, 75 MHz   change mW   r83, 90 MHz
   ring SRAMs                          2.107         2.108        +0.001        2.501
   reference table                     2.920         2.928        +0.008        3.512
   clock tree                         12.694        12.854        +0.160       15.424
   clock gates                         0.318         0.307        -0.011        0.368
   flip-flops                         21.474        21.339        -0.135       25.606
   other logic                        17.187        19.342        +2.155       23.209
   fixed SRAM power                   72.000        72.000         0.000       86.400
   total                             128.699       130.878        +2.178      157.021

The first 90 MHz layout, r77, gave 129.667 mW at 75 MHz (other logic +0.915 mW, clock tree +0.105 mW), on its routed
layout: the sign-off's power check stops on r77's clock tree database ("extraction found no routed net"), so the
first placement's power by part was taken on that placement routed. r83
spends 2.2 mW of the 6.3 mW that release 1.5's goal leaves, in the upsizing and the hold delay of the stream
ports, with no register added. Its hold at ff, +0.045 ns on ``s_axis_tvalid``, is below r57's +0.062 ns: the
stream inputs keep the least margin of the layout, and the model sessions of the hand-off, which have no
driving cell at the inputs and count from the register nearest the mean rather than the mean itself, read
-0.013 ns on that path.

What was not run: release 1.6 was not built again at 0ee6b1b (no file of that commit changed). The 90 MHz
grade's power by part counts the SRAMs at 9.6 mW each, as its limits state.

