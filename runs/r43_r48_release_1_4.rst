r43 to r48: release 1.4
=======================

Release 1.4 is a new base layout on the outline, floorplan, pins, power grid, clock structure and spare plan
of release 1.2, from new RTL: release 1.3's overwritten marks in ``ls_replay``, and a core reset warning
three ``clk`` stages ahead of the core reset (specification, Clocks, resets and modes). The flow and the
constraints are unchanged. Layout runs are at 8 threads.

Testbench clocks
----------------

The testbench toggled ``axil_clk`` 0.3 ns after ``clk`` with zero-delay RTL, so at a shared edge an
``axil_clk`` register took the new value of a ``clk`` register, where the timed circuit (``axil_clk`` 0 to
0.6 ns late, hold repaired) takes the old one. Both clocks now rise in one time step. Every run was run again
on release 1.3's RTL (1.2's RTL with ``eco/release_1_3.patch`` of commit 32c31ec) under both clocks, in the
sign-off's bench check on a copy of the ECO's configuration with ``ready_reset`` added:

============================= ============ ===============================================================
run                           verdict      what changed from the old clocks to the corrected ones
============================= ============ ===============================================================
workload                      pass, pass   12,409 to 12,479 cycles, 6,180 to 6,215 irq checks; figures 2,
                                           0 and 125 unchanged
resets                        pass, pass   transfer sweep 95 to 92 of 112 transfers completed
detect (3 runs)               pass, pass   cycle counts only
restart                       pass, pass   first table write refused in 4 to 6 of 6 trials
stalls                        pass, pass   the disable's IDLE 0 bound reached (cycle 9,477), not before
overflow, latency, close      pass, pass   cycle counts only; close: 60 to 61 outcomes decided by bounds
held                          pass, pass   cycle counts only
ready_reset                   fail, fail   8 to 12 ready-high edges in the core resets
============================= ============ ===============================================================

The changes come from the register file's answers (acknowledge, read data, ``core_ready``, interrupt level)
that change at a shared edge and now reach the front end one ``axil_clk`` cycle later. The corrected clocks
also show a ready-high edge on 1.3 that the old ones hid: a read held in the front end starts at the edge at
which the core reset takes effect, sees ``core_ready`` still high, and raises ``arready`` for the next edge
(``ERROR at 733.4 ns, cycle 55: AXI4-Lite ready high (aw 0 w 0 ar 1) at the axil_clk edge 726.703 ns, 2 clk
edges after the core reset took effect``). The four-state bench had the same lag and gives the same 400
control lines after the change.

Failing lines on release 1.3 and on a two-stage cure
----------------------------------------------------

The bench was then brought to release 1.4's specification: the reset model (warning after the first stage's
edge s + 1, core reset at s + 4), the readies, responses and ``irq`` at every ``axil_clk`` edge in every run,
and new ``ready_reset`` and ``resets`` runs. It passes on release 1.4's RTL. On release 1.3's RTL every run
fails, and on a copy of 1.4's RTL with two warning stages (``WARNING_STAGES`` 2) every run fails too, with
these among the lines (runs with the 20-error stop lifted):

.. code-block:: text

   release 1.3
   ERROR at 62256.4 ns, cycle 4669: AXI4-Lite ready high (aw 1 w 1 ar 1) at the axil_clk edge 62249.779 ns during the core reset (s_axis_tready 0 after it): rst_n taken low at clk edge 4668 ...
   ERROR at 108525.4 ns, cycle 8139: ... before w: read 0 answered 10 with 00000000 at clk edge 8119, expected 10 with 00000000 at 8121 (k 8117, w 8119)
   ERROR at 119246.0 ns, cycle 8943: ... after w: read 0 taken at clk edge 8943, expected 8947 (k 8929, w 8931, m 8939, h 8945)
   two stages
   ERROR at 62309.8 ns, cycle 4673: AXI4-Lite ready high (aw 1 w 1 ar 1) at the axil_clk edge 62303.115 ns during the core reset (s_axis_tready 0 after it): rst_n taken low at clk edge 4670 ...
   ERROR at 62469.8 ns, cycle 4685: AXI4-Lite ready registered high (aw 1 w 1 ar 1) where the resets hold it low: ... high at 4680 ... this edge 4685
   ERROR at 119219.3 ns, cycle 8941: ... after w: read 0 taken at clk edge 8941, expected 8943 (k 8925, w 8927, m 8935, h 8941)

With two stages the hazard itself fired in 28 of the 40 trials where the warning falls at an ``axil_clk``
edge (a ready registered at k still high at k + 2, where that copy's reset takes effect); the other 12 had
the channel holding a transfer. The simulator cannot show the untimed clear of ``core_ready`` itself, so the
bench catches that copy through the edge of effect and the release edges. ``make ready-reset`` fails on both
copies and passes on release 1.4's RTL and on the routed netlist of r44: ``ready reset: 80 trials, 505
axil_clk edges checked in the core resets, 40 transfers taken after the last edge that takes one, 81 release
edges checked``.

Two faults of the bench itself were found on the netlist. The stream tails offered one sample slot that was
never written, so a four-state run of the routed netlist took an unknown sample, which reached the peak search
and made ``est_`` and ``irq`` unknown after the disable (``ERROR at 166061.6 ns, cycle 12454: est_ ports changed
without est_valid: timing xxxxxx``, on r44 and on r38 alike). The RTL hid it, because an if statement with an
unknown condition takes its else branch. The bench now zeroes such a slot and fails on any unknown input it
drives (``s_axis_tdata xxxxxx unknown with s_axis_tvalid high, sample 3600 of the stream`` on a copy without
the zeroing). And the ``resets`` run judged the outputs while ``scan_en`` shifted the netlist's chains, which
failed the sign-off's gate-level check in r45 (below). Since the sign-off's gate-level runs are two-state,
``make netlist-bench`` now runs all twelve runs in four states on the routed netlist as one of ``make
signoff``'s own checks: all twelve pass on r44's netlist (90 s), and on release 1.2's netlist of r38, as a bad
input, every run fails (``netlist bench, +test=workload +case=workload: BENCH FAIL``, ``ERROR at 173.3 ns,
cycle 13: s_axis_tready high during the core reset (rst_n taken low at edge 1, high at edge 11, now 13)``).

Scan bypass
-----------

The warning stages sit ahead of the scan bypass in ``ls_reset_sync``. A scratch copy with the stages after it
(the bypass on the synchronizer's output and the stages driving the core reset) was synthesized and placed,
and ``make scan-shift`` failed on it: ``FAIL pattern through every chain: 3 of 16 chains give back their
pattern after their flip-flop count``, because a 0 shifted through the third stage reset the core in
mid-shift. On release 1.4's layout every chain gives back its pattern (16 of 16), with the three stages,
``core_running`` and the two marks on chains: 9,614 scan flip-flops, all chained.

ECO routing stage
-----------------

The stage was kept for a later fix on release 1.4's spares, and each of its own checks was run once on a bad
input made from release 1.3's ECO on r38 (the edited and final DEFs, the net list, the technology LEF), in a
scratch folder with the committed scripts. The unchanged inputs give the stage's r41 result exactly (exit 0,
the same final DEF). Every bad input ends the stage with exit 2:

===================================== =====================================================================
bad input                             failing line
===================================== =====================================================================
a held net's wire end moved 10 nm     ``net _00001_: wiring differs from the start layout``
a cell moved one site (edited DEF)    ``ECO nets: 1 changes of cells or top-level pins, which a metal-only
                                      ECO keeps``
a cell resized (final DEF)            ``cell _35613_ changed: ... inv_2 ... -> ... inv_4``
a rerouted net's wiring removed       ``net eco_head_mark_held: 2 pins and no wiring``
one 35 µm segment of a rerouted net   ``final layout: 96 wiring faults``
removed
a met1 blockage over a rerouted       ``detailed routing left violations``; the report's
net's pin (edited DEF)                ``Short ... net:eco_head_mark_held obstruction`` on met1
met1 antenna ratio a ten-thousandth   ``ECO antenna: 44 of 44 nets over the rule``
(copy of the technology LEF)
a held net added to the list          ``ECO list differs from the nets whose pins changed: ['_00001_']``
a dont_touch mark naming nothing      ``1 dont_touch marks name no object of the final layout``
a top-level pin moved                 ``top-level pins differ in more than their nets``
the edited DEF equal to the start     ``ECO nets: no net changed``
a blockage, a via or a net added to   ``DEF outside the nets, vias, cells and pins differs ...``,
the final DEF                         ``VIAS of the start layout changed``, ``net extra_net: new net that is
                                      not on the ECO list``
===================================== =====================================================================

Three of them passed before this release (the removed segment, the held net on the list and the mark that
names nothing), and the checks were mended: the final layout's wiring is checked on every net, the list must
equal the nets whose pins changed, and every mark must find its object. A met4 antenna rule made a hundred
times stricter did not fail the stage, because the router moved the 15 nets concerned to other layers and
cured it. The router was never made to leave a net unrouted in its own session, so that message was not seen.

Layouts
-------

r43 placed and routed a draft of the RTL without the front end's registered warning, which was not committed;
it routed clean in the flow's own report (worst setup +0.40 ns at the flow's estimate). r44 is release 1.4's
RTL (commit f0924f6, the flow of dc9abd8 unchanged) from synthesis to GDS in 3 minutes. It met every figure
at the first try, so no other layout was made:

.. code-block:: text

   clock tree, ss_100C_1v60, func
   clock slew: 11162 pins, worst 0.321 ns at u_ring.u_bank[7].u_sram.u_macro/clk0
   insertion delay clk: 9518 pins, mean 3.008 ns, least 2.522 ns, most 3.220 ns
   insertion delay axil_clk: 116 pins, mean 2.947 ns, least 2.936 ns, most 2.958 ns
   macro clock pins: latest arrival 2.942 ns
   SRAM address and mask pins: 196, worst slew 0.0380 ns, over 0.04 ns: 0
   PASS utilization: 45.4% of the core less the macros, target 45.0% +/- 2.5 (535260 um2 of cells and taps)
   clock trunk nets: 177 (66095 um of wire), leaf nets: 513, trunk nets off the rule or off met3 and met4: 0
   spare distance: 56500 logic cells, farthest _43789_ at 191.3 um from all of cluster 62's spares, limit 200 um

r45 was the whole ``make signoff BUILD=build/r44 SIGNOFF_ARGS=--record`` on it. Every layout check passed, and
the gate-level check failed on the ``resets`` run from every start (``ERROR at 354417.7 ns, cycle 26575:
unexpected estimate 0: timing 7c6080 cfo 8219 metric 0c3b8 tag e``): the bench judged the outputs while the
chains shifted. The bench then judged nothing while ``scan_en`` shifts, and shifts the chains itself as a
tester would (2 × 1,000 test-clock cycles, all ones and then random bits), after which the run checks every
register's reset value and the table. r46 repeated the whole ``make signoff`` on r44's layout with the corrected
bench (commit 062178f): ``SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, gate-level check 24 of 24, the hand-off views (``VIEWS PASS``) and every project check,
``make ready-reset`` among them, pass, and ``make signoff`` exits 0 (20 minutes, the layout not rebuilt).
Its figures are in ``runs/signoff.csv``.

r47 is ``make signoff`` from a clean checkout of the release commit 644d539, in a folder of its own with an
empty build folder, from synthesis at 8 threads (25 minutes). It rebuilt r44's layout exactly (final DEF
SHA-256 e5c2c581..., the same as r44's, and the same synthesized netlist) and gave ``SIGNOFF PASS lumbini_sync:
29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with the record check against
``runs/signoff.csv`` among the 29 and lock not applicable only because the checkout lies outside the project's
place. ``GDS PASS``, ``VIEWS PASS``, every project check and ``make ready-reset`` on the RTL and the routed
netlist passed, and ``make signoff`` exited 0.

r48 repeated it from a clean checkout of a414939, which adds ``make netlist-bench`` to ``make signoff``'s
own checks and changes no input of the layout (27 minutes): the same final DEF (e5c2c581...), ``SIGNOFF PASS
lumbini_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, ``GDS PASS``, ``VIEWS
PASS``, every project check, ``make ready-reset`` on the RTL and the routed netlist, and ``netlist bench: 12
runs``, each ``BENCH PASS``; ``make signoff`` exited 0. a414939 is the release commit.

Before and after
----------------

=================================== ================= ================= =================
figure                              r38 (1.2)         r41 (1.3)         r46 (1.4)
=================================== ================= ================= =================
setup slack, ss, extracted          +0.419 ns         +0.419 ns         +0.214 ns
hold slack, worst corner            +0.094 ns         +0.094 ns         +0.115 ns
``clk`` insertion mean, ss          3.014 ns          3.014 ns          3.008 ns
latest register clock pin, ss       3.319 ns          3.322 ns          3.220 ns
latest SRAM clock pin, ss           3.089 ns          3.090 ns          2.942 ns
clock slew, worst pin, ss           0.341 ns          0.341 ns          0.321 ns
clock trunk nets on the rule        183 of 183        183 of 183        177 of 177
SRAM address pin slew, ss           0.0373 ns         0.0373 ns         0.0380 ns
static IR drop, VDD (estimate)      0.39%             0.39%             0.38%
power (estimate)                    151.7 mW          151.8 mW          150.8 mW
cell area                           650,747 µm²       650,747 µm²       645,863 µm²
cells of synthesis                  40,264            40,569            40,506
utilization after the scan swap     45.3%             45.3%             45.4%
wire length                         2,647,650 µm      2,650,810 µm      2,579,170 µm
scan flip-flops                     9,608             9,608 (2 off)     9,614
spares free                         1,008 (144 FF)    984 (142 FF)      1,008 (144 FF)
farthest cell from a full cluster   190.9 µm          190.9 µm          191.3 µm
=================================== ================= ================= =================

Not checked
-----------

The timing of the asynchronous clear of ``core_ready`` and the acknowledge against ``axil_clk`` is not
analysed; the design avoids reading them at that instant, and the bench checks the edges in zero delay. The
bench's scan-mode sequence shifts the chains only as far as the run's cycles go. Metal density, the SRAMs'
insides in DRC and LVS, and the 1,433 compare points of the rtl check left to random cycles are unchanged
from earlier releases.
