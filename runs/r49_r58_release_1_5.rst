r49 to r58: release 1.5
=======================

Release 1.5 recovers power with clock gates on release 1.4's outline, floorplan, pins, power grid, trunk rule
and spare plan (specification, Clock gating and Power). Its RTL puts each ring bank's ``clk0`` behind a gate
on the bank's registered select with a closing edge, the ring's read capture registers behind gates of their
own, and 22 groups of registers with shared enables behind gates. Layout runs are at 8 threads, apart from
r53 to r56 at 6; the flow gives the same layout at 6 and 8 threads (the flow of r55's configuration at 8
threads gave r55's plan, estimate and sign-off figures exactly).

The gated SRAM pin in the clock tree (r49, r50)
-----------------------------------------------

Design review finding P2 held that the tree planner would put a ring gate among the leaf drivers. Two test
layouts were made from release 1.4's RTL with only the ring bank gates added (a local change, not committed),
the same netlist and placed database, once with the old planner and once with the rule of commit c4e5e15 (a
macro pin behind a gate is a macro, and the gate a level above it). Figures are from the sign-off's extraction
(``signoff run --only slack,clocks,electrical``) and the clock tree check.

============================================== ============== ============== ==============
figure                                         r46 (1.4)      r49 old rule   r50 new rule
============================================== ============== ============== ==============
depth of the ring gates                        -              1 (all 8)      2 (all 8)
latest ring ``clk0`` at ss, late               2.942 ns       3.471 ns       2.930 ns
``clk`` mean, least, most at ss                3.008, 2.522,  3.163, 2.745,  3.100, 2.575,
                                               3.220 ns       3.354 ns       3.280 ns
half-cycle read slack at ss                    2.284 ns       2.187 ns       2.384 ns
hold at the ring SRAM inputs at ff             0.312 ns       0.217 ns       0.406 ns
setup, hold (worst)                            +0.214,        +0.159,        +0.228,
                                               +0.115 ns      +0.018 ns      +0.111 ns
electrical check                               pass           2 data pins    pass
                                                              at 0.872 ns
============================================== ============== ============== ==============

With the old rule the ring pins came one cell later than in release 1.4, later than the review's estimate of
3.32 to 3.35 ns, and the read slack fell less than estimated because the registers moved later too. Release
1.4's own plan comes out byte for byte the same under the new rule (the planner on r44's and r38's sink files,
and ``make cts`` on release 1.4's RTL).

First layouts of the gated RTL (r51, r52)
-----------------------------------------

r51 is the RTL of the three items before the closing edge, r52 adds it (design review U5). Both were signed
off whole; r51 in a worktree of its own, r52 as ``make signoff BUILD=build/r52 SIGNOFF_ARGS=--record``.

.. code-block:: text

   r51  SIGNOFF FAIL lumbini_sync (not signed off): 28 passed; failed: record
   r52  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew23926/A 1.055 ns (at most 0.75), rebuffer16162/X 1.049 ns (at most 0.75)
   r52  Error: report_clock_tree.tcl, 110 clock tree: clk insertion delay 3.522 ns over 3.5 ns

r51's record check failed as expected, its figures being release 1.5's and the record release 1.4's. Power fell
to 128.9 mW (r51) and 129.8 mW (r52, with the closing edge), every other sign-off check passed, and so did
every own check but the clock tree's aims: the latest register came at 3.397 ns (r51) and 3.522 ns (r52), over
the release's 3.35 ns and in r52 over the 3.5 ns cap, and the ring clock pins at 3.004 and 3.087 ns (release
1.4: 2.919 ns).

The slew misses of r52 lie on the enable net of the ring's write data gate. That group's 44 registers stand
at the eight banks' data pins, 1,100 µm apart, so the planner gave its gate a subtree of its own four levels
deep and stood it near the tree's centre; its enable, from ``u_ring.write_pending``, crossed 1,200 µm of the
die to reach it (a 567 µm net driven by a buf_2). The group is on the free clock again (commit 6657033),
for about 0.15 mW.

The late registers lay in the east half, where most of the new gates stand. Per level of the tree, the east
branches of r52 took 0.47 to 0.49 ns a stage against 0.43 to 0.45 ns in r44, and reached their leaf drivers
at 3.281 ns on average against 3.072 ns in r44; the west half moved by 0.04 ns. The gates add nodes at the
upper levels (r52: 564 leaf drivers and 131 at the second level at 0.14 pF, against 498 and 108 in r44), so at
the lightest loads the tree needed a seventh level of drivers, and the planner took 0.16 pF on every level
instead, which slowed every stage. Where the tree's last driver sat near the centre with only two loads, the
root at the pin could drive those loads with the same load as it drove the one driver. The flow's estimate
read r52's tree 0.15 ns below the sign-off extraction on average (0.20 ns for registers on no gate, 0.24 ns
behind the new gates), against 0.055 ns when its wire values were fitted (r14).

Tree rules (r53 to r56)
-----------------------

All four from the RTL without the write gate. r53 lets the root drive the top level itself up to 0.22 pF and
converges where the longest route from the pin to a sink is shortest; r54 keeps release 1.4's convergence
side (the reference table's side nearest the pin) with the same root rule; r55 and r56 allow the root 0.30 and
0.35 pF, and aim the flow's mean lower so that no delay stage is added to a tree that is already early.
Figures from ``signoff run --only parasitics,slack,clocks,electrical`` and ``make check-clock-tree``, at ss.

===================== ============ ============ ============ ============ ==========================
run                   levels, load mean, most   SRAM pins    clock slew   sign-off
===================== ============ ============ ============ ============ ==========================
r52 (release 1.4's    7 at 0.16 pF 3.119,       3.087 ns     0.351 ns     electrical fails
rules)                             3.522 ns
r53 (root 0.22 pF)    7 at 0.14 pF 3.123,       3.055 ns     0.324 ns     pass; setup +0.394, hold
                                   3.382 ns                               +0.038 ns
r54 (old side)        7 at 0.16 pF 3.173,       3.173 ns     0.374 ns     electrical fails (2 pins
                                   3.481 ns                               at 0.919 ns)
r55 (root 0.30 pF)    6 at 0.18 pF 2.780,       2.917 ns     0.401 ns     pass; setup +0.485, hold
                                   3.151 ns                               +0.062 ns
r56 (root 0.35 pF)    6 at 0.17 pF 2.907,       2.807 ns     0.507 ns     hold fails at ff (-0.098 ns
                                   3.299 ns                               at ``s_axis_tdata[10]``)
===================== ============ ============ ============ ============ ==========================

r53 cut the latest register by 0.14 ns but left it 0.03 ns over the release's aim, and the latest SRAM clock
pin 0.013 ns past 0.1 ns after release 1.4's. The SRAM pins column gives the latest of the ring and the
reference table at its late arrival. r55 removes a level: the root drives the five top drivers and one capture gate (0.30 pF, 0.401 ns of
slew at its loads), and the tree is 0.34 ns faster than r53's. Its mean of 2.780 ns lies within the
specification's 3.0 ± 0.25 ns, 0.03 ns above the lower bound. The latest SRAM clock pin, the reference
table's, comes 0.14 ns after the mean at its late arrival (2.917 ns), and the ring pins come at 2.757 ns at
the latest. A mean nearer 3.0 ns would put the reference table's pin past 3.042 ns, so the flow aims at 2.75 ns by its estimate (0.11 ns below the extraction in r55) and adds
no stage. The spread at the registers grew to 2.089 to 3.151 ns (r46: 2.522 to 3.220 ns); hold and the
registers at ports stay within the sign-off's bounds. r56 broke the clock slew limit at the root's loads.

Release layout and sign-off (r57)
---------------------------------

``make signoff BUILD=build/r57 SIGNOFF_ARGS=--record NUM_CORES=8`` at commit 007331f (with documents only
uncommitted) built the layout from synthesis and ran the sign-off and every project check in 30 minutes; it
exited 0. The flow of its configuration had been run once before at 8 threads, with the same plan and
figures as r55.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6.4226e+05 wire_length_um=2.6414e+06 power_mw=128.7 period_ns=13.333 setup_slack_ns=0.48455 hold_slack_ns=0.062466
   insertion delay clk: 9534 pins, mean 2.780 ns, least 2.089 ns, most 3.151 ns
   macro clock pins: latest arrival 2.917 ns
   SRAM address and mask pins: 196, worst slew 0.0371 ns, over 0.04 ns: 0
   clock trunk nets: 216 (95182 um of wire), leaf nets: 574, trunk nets off the rule or off met3 and met4: 0
   spare distance: 54756 logic cells, farthest rebuffer4409 at 191.5 um from all of cluster 12's spares, limit 200 um
   PASS pattern through every chain: 16 of 16 chains give back their pattern after their flip-flop count
   VIEWS PASS
   netlist bench: 12 runs
   ring gating: 4213 edges, 3789 accesses, 3191 closing edges, 2470 reads checked, 2510 captures checked

The record check is not applicable in a run that renews the record (``runs/signoff.csv`` now holds r57's
figures). The worst setup path ends at the ``scan_out[0]`` port (+0.485 ns at ss); release 1.4's worst, in
``u_fft_forward`` stage 1, is no longer among the worst. The pin table and the spare table, made again from
r57's DEF, differ from release 1.4's only in the run they name, and so do the pin shapes in the view check.

Power by part, from ``make power-parts BUILD=build/r57``, and each item's saving against its estimate (the
specification, Power, has the basis):

.. code-block:: text

   part                                  r44                r57  change mW
   ring SRAMs                16.719 (     8)     2.107 (     8)    -14.612
   reference table            2.927 (     1)     2.920 (     1)     -0.007
   clock tree                15.212 (   662)    12.694 (   724)     -2.518
   clock gates                0.210 (    26)     0.318 (    64)     +0.108
   flip-flops                26.406 (  9758)    21.474 (  9774)     -4.932
   other logic               17.374 (146619)    17.187 (143748)     -0.187
   fixed SRAM power          72.000 (     9)    72.000 (     9)     +0.000
   total                             150.847            128.699    -22.148

=========================== ============== ================================================================
item                        estimate       r57 against r46
=========================== ============== ================================================================
ring bank gates             14.3 mW        14.6 mW (ring SRAMs, gates and closing registers 16.72 to 2.16 mW)
read capture gates          0.7 to 0.9 mW  0.66 mW (registers, gates, enable registers, drivers 0.79 to
                                           0.13 mW)
register groups             5.2 mW         3.89 mW on their branches (4.76 to 0.88 mW); the tree outside
                                           every gate fell 2.73 mW (9.43 to 6.70 mW) with these groups, the
                                           capture registers and the new tree together
=========================== ============== ================================================================

Release 1.4's r44 is the same layout as r46's sign-off (r46 signed off r44).

Clean checkout (r58)
--------------------

``make signoff NUM_CORES=8`` in a clone of the release commit a3398a4 with an empty build folder rebuilt the
block from synthesis, ran the sign-off whole with the record check against r57's figures, the hand-off
views and every project check, and exited 0 in 29 minutes 25 seconds. Its final DEF is r57's (SHA-256
69f39478...). The lock check is not applicable outside the project's own place; in the project it gives LOCK
PASS.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   insertion delay clk: 9534 pins, mean 2.780 ns, least 2.089 ns, most 3.151 ns
   VIEWS PASS
   netlist bench: 12 runs
   BENCH PASS

Before and after
----------------

Release 1.4's sign-off r46 (layout r44) against release 1.5's r57, at ss unless stated.

=============================================== ======================== ========================
figure                                          r46 (release 1.4)        r57 (release 1.5)
=============================================== ======================== ========================
power (estimate)                                150.8 mW                 128.7 mW
  ring SRAMs, reference table                   16.7, 2.9 mW             2.1, 2.9 mW
  clock tree, clock gates                       15.2, 0.2 mW             12.7, 0.3 mW
  flip-flops, other logic                       26.4, 17.4 mW            21.5, 17.2 mW
setup (grade in force)                          +0.214 ns                +0.485 ns
hold at ss, at ff                               +0.519, +0.115 ns        +0.444, +0.062 ns
``clk`` mean at ss, tt, ff                      3.008, 1.679, 1.125 ns   2.780, 1.550, 1.031 ns
registers at ss (clock tree check)              2.522 to 3.220 ns        2.089 to 3.151 ns
SRAM clock pins at ss, late: ring, table        2.919, 2.942 ns          2.757, 2.917 ns
half-cycle read slack of the ring, ss           2.284 ns                 3.215 ns
hold at the ring SRAM inputs, ff                0.312 ns                 0.327 ns
clock slew worst, ss / tt / ff                  0.321 / 0.196 / 0.141 ns 0.401 / 0.255 / 0.186 ns
clock trunk nets on the rule                    177 of 177               216 of 216
clock tree cells (all clkbuf_16 but delays)     662                      724
clock gates                                     26                       64
SRAM address and mask pins, worst (sign-off)    0.0380 ns                0.0393 ns
IR drop (estimate)                              0.38%                    0.35% (6.27 mV)
cell area                                       645,863 µm²              642,262 µm²
cells of synthesis                              40,506                   40,537
utilization after the scan swap                 45.4%                    45.1%
wire length                                     2,579,170 µm             2,641,398 µm
scan flip-flops on the 16 chains                9,614                    9,630
spares (flip-flops), farthest logic cell        1,008 (144), 191.3 µm    1,008 (144), 191.5 µm
=============================================== ======================== ========================

Not checked, or still open
--------------------------

- The ``clk`` mean of 2.780 ns lies 0.03 ns above the lower end of the specification's 3.0 ± 0.25 ns,
  against which the neighbours' budgets hold, and the spread at the registers (2.089 to 3.151 ns) is 0.36 ns
  wider than release 1.4's. A mean nearer 3.0 ns would put the reference table's clock pin more than 0.1 ns
  past release 1.4's SRAM pins. The flow's pads are too coarse to set the mean finer than about 0.25 ns.
- The flow's estimate of the tree reads 0.11 ns below the sign-off extraction on average (r55), against the
  0.055 ns to which its wire values were fitted (r14); the values were not fitted again.
- The macro's word line and enables after an access are not simulated: the kit's SRAM model does not show
  them. The closing edge follows from the macro's control logic as its netlist shows it.
- The ring bank gates leave each bank's supply current in the cycles of its accesses; the static IR drop
  (0.35%) takes every SRAM as active with 8 mW, as before, and no dynamic drop is computed.
- The project's SRAM pin check (``make check-sram-pins``) reads the reference table's ``addr1[7]`` at 0.0010 ns,
  in r44 and in r57 alike, where the sign-off's electrical check reads 0.0393 ns on it in r57 (0.00074 ns
  inside the limit), so the check's worst figure (0.0371 ns) is not the pin's. The sign-off holds every SRAM
  pin to 0.04 ns; the cause in the check was not found. (Run r61 found it after the release: the pin's
  inverters start at a tie cell, whose cone the check's timer held constant; runs record "r59 to r62: checks
  after release 1.5".)
- The sign-off's mutants check (r57, r58) leaves one survivor, ``ls_input.sv`` bit 2 of ``drain - 3'd1``,
  which the testbench notes show can change no output (release 1.4's survivor 19), and sets aside three by its
  rule: a gate's test enable stuck at 0, ``used[5]`` stuck at 1 inside the gated search block of
  ``u_peak_up`` (not proved; the block is clocked only when ``used[5]`` or a restart is high, so the mutant
  can differ only in a restart cycle), and a ring bank's closing register stuck at 1. The last is caught by
  ``make ring-gating`` on a copy of the RTL with that change (``ERROR: edge 5: bank 4 clk0 rose with no access
  at edge 4 or 5``).
- The planner is sensitive to the point where the tree converges and to the load limits: r53 to r56 show
  single changes that moved the latest register by up to 0.3 ns. Its levels are balanced by count, not by
  delay.
