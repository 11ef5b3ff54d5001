r13 to r16: DRC class, clock trees, trunk layers and SRAM address pins
========================================================================

These runs took the frozen RTL (7464120) from synthesis to GDS with the flow changes of commits 7780f17 to
6edf311, each at 8 threads, and judged each layout with ``signoff run --only slack,electrical`` (r13 also
with ``drc``) in an output folder of its own, and with the project's own checks on the same extraction.
Figures are at ss_100C_1v60 with the long-life grade unless a corner is named.

DRC: contacts that the cell LEF leaves out
------------------------------------------

The ct.1_b markers of r08 and r11 sat where the router's contact to an li1 port of SET_B overlapped a
contact of the cell's own. A comparison of every cell's layout with its LEF found 41 mcon shapes in 24 cells
that the LEF does not list, among them one on the li1 port of SET_B in sdfstp_1, _2 and _4 and one on the
li1 port of RESET_B in sdfrtp and dfrtp. ``flow/cell_contacts.py`` now writes a run-time copy of the cell
LEF with those contacts as mcon obstructions, and the flow reads it in place of the platform's. The netlist
keeps its 68 set flip-flops.

r13, the first layout with it, had no DRC marker::

    FAIL  drc          3 of 4 items passed, 767 s
          fail pending/rule/ct.1_b: nothing fails under the pending row lumbini_sync:drc:rule/ct.1_b: remove the row

The whole run on r14 is the check of the final layout (``runs/r14_signoff.rst``).

Clock trees
-----------

The builder's trees were binary, eight to ten levels of clkbuf_16 from the pin, and their depth followed
the placement: 3.46 ns at ss in r11 and 4.72 ns in a r14 layout (``clkbuf_3_1_0_clk`` to ``clkbuf_5_1_0_clk``,
three buffers of fanout one in a row, added for balance). ``flow/clock_tree_plan.py`` builds the tree
instead, from the sinks up: sinks are halved along the longer side of their box until each group fits a
driver's fanout and load, a clkbuf_16 goes to the middle of each group, each level above the leaves moves
toward the tree's centre as far as its load allows, a clock gate takes the level of its own subtree and
moves beside what it drives, and each SRAM clock pin has a leaf buffer of its own. A root buffer at the pin
drives the centre. The builder is then run with ``-keep_tree``.

The level budget is derived in the specification (Clock tree): seven levels from the pin, the root
included, at about 0.42 ns each midway between early and late, give the 3.0 ns mean.

============================================= ========= ========= ========= ========= ========= =========
tree (clk, sign-off extraction)               mean      least     most      macro     slew      levels
============================================= ========= ========= ========= ========= ========= =========
r11, builder                                  3.461     3.313     3.621     3.859     0.430     8 to 10
r13, own, leaf 0.10 pF, above 0.20 pF         3.497     2.991     3.992     3.707     0.441     7
r14, builder (layout e of the list below)     4.715     4.614     4.873     5.222     0.429     10 to 11
r14, own, above 0.20 pF, aim 2.6 ns           3.075     2.636     3.790     3.301     0.503     7
r14, own, above 0.18 pF, aim 2.6 ns (kept)    3.070     2.711     3.443     3.216     0.438     7
============================================= ========= ========= ========= ========= ========= =========

Levels count the root. In r13 the upper nets came out at 0.26 to 0.27 pF against the plan's 0.20, and
the flow's estimate after the tree read 3.10 ns against the extraction's 3.50 ns. The kept tree plans at
0.18 pF above the leaves, and the flow pads clk to 2.6 ns on its own estimate, 0.4 ns below the
specification's 3.0 ns (``CLOCK_LATENCY_TARGET``). In the kept r14 layout the estimate was 2.810 ns, so no
delay stage went in, and axil_clk took four to reach 2.917 ns. The latest sinks are behind the clock gates
of ``u_fft_down.inverse``, whose gate stage takes 0.7 to 0.8 ns against 0.45 ns for a buffer.

Trunk layers
------------

The router keeps ``set_routing_layers -clock`` only for nets that reach no register or macro clock pin,
and took nets into clock gates and between delay cells to met1 and met2 (45 of 177 in r11, and the guides
of ``clknet_leaf_3_clk`` had no met3 or met4 at all). A hook in ``tools/`` gives every net with the trunk
rule met3 to met4 by name before global routing, after the grade script has put the rule on every net above
the leaf level, the tree's delay cells included. ``make check-clock-trunk``: 0 of 141 nets off in r13, 0 of
165 in the first r14 layout and 0 of 140 in the kept one.

Slack and slew after the new tree
---------------------------------

The first r14 layout missed setup at sign-off::

    fail setup/func/ss_100C_1v60: -0.27362 ns (at least 0), u_specmul_down.out_im[0]$_DFF_P_/Q to
      u_fft_down.inverse.first.u_butterfly.line_im[0][13]$_DFF_P_/D; 9 of 20658 endpoints miss

The path is a chain of eleven fa_1 carries. Repair after global routing had spent itself on recovery paths
that exist only with scan_mode free (the 5 ns bound from the reset pins reaches every set and reset pin
through the scan bypass), and had stopped at -0.40 ns on those. The global route hook now repairs slew
with scan_mode free before routing and holds it again for timing repair. The next layouts then missed the
0.75 ns slew limit at three pins, 900 um nets whose far ends the extraction put at 0.83 ns where the
router's estimate had met them, and one of them behind a buffer of antenna repair::

    fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer5617/A 0.8332 ns (at most 0.75)
    fail slew/func/ss_100C_1v60: 1 pins over; worst antbuf19283/A 0.81 ns (at most 0.75)

Slew is now repaired with a 20% margin, nets are cut at 500 um before global routing, and slew is repaired
once more after antenna repair. Setup keeps a 0.1 ns margin in the flow.

======= ================================================ ========= ========= ==================
layout  change                                           setup     hold      slew pins over
======= ================================================ ========= ========= ==================
a       builder tree, trunk layers, contacts, address     -0.274    +0.117    0
b       scan_mode held for timing repair, setup margin   +0.133    +0.107    3 (0.833 ns)
c       slew margin 20%                                  +0.234    +0.133    1 (0.81 ns)
d       slew repair after antenna repair                 +0.230    +0.132    3 (0.823 ns)
e       nets cut at 500 um                               +0.141    +0.126    0
f       own tree, above 0.20 pF                          +0.164    +0.104    0
g       own tree, above 0.18 pF (kept as r14)            +0.118    +0.097    0
======= ================================================ ========= ========= ==================

Layouts a to e ran on the working tree between c477558 and e4e901a, f and g on de39873.

SRAM address pins
-----------------

Each address pin has an inverter at the nearest free site outside the macro's halo. Its edge into the pin
follows its own input's, and the pin's 6.9 fF with about 4 fF of route is its load. Three arrangements,
each on the sign-off extraction at ss:

================================================ ============= ==================
arrangement                                      worst         pins over 0.04 ns
================================================ ============= ==================
inv_8, driven by its register beside it (r11)    0.089 ns      87 of 88 (placed)
clkinv_16 with a buf_16 of its own (r14)         0.0427 ns     18 of 88
clkinv_8 with a buf_16 of its own (r15)          0.0435 ns     47 of 88
clkinv_16 and buf_16, every inverter placed      0.0412 ns     6 of 88
before any buffer or register (r16)
================================================ ============= ==================

In r14 the worst pin, ``u_ring.u_bank[3].u_sram.u_macro/addr0[8]``, sees 11.3 fF (6.9 fF of pin, 4.4 fF of
a 19.7 um route) from a clkinv_16 whose input edge is 0.092 ns, the buffer's edge into the inverter's
38 fF. The inverter stands 15.6 um from the macro, because the register placed for the pin below it had
taken the site by the macro. r16 (commit 358c340) placed every inverter before any buffer or register and
reached 0.0412 ns, but the placement that followed gave the clock tree 3.701 ns at the latest register,
0.521 ns of clock slew and a mean of 3.205 ns, so it was taken back (6edf311). r15 also lost setup margin
(+0.049 ns) and is not kept. The pins stay in ``signoff/pending`` at r14's 0.0427 ns, and sign-off holds
them to 0.75 ns under ``[[timing.macro_pin]]``.

Not checked
-----------

- r13, r15 and r16 had no whole sign-off run; the whole run is on r14 (``r14_signoff.rst``).
- The trials of the tree's settings on the r11 and r14 placements used the flow's placement estimate, and
  only the layouts of the table above were extracted.
