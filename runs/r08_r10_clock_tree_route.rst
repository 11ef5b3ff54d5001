r08 to r10: clock tree, routing and the first whole sign-offs
==============================================================

These runs take the placed database of the flow through the clock tree, timing repair at both corners,
global and detailed routing, antenna repair, fill cells and the GDS, and run the sign-off command whole on
the result. They ran on the working tree at 58e9de7 with the stages after placement added (not committed),
at 8 threads, from the netlist that synthesis gives at that commit.

Clock tree
----------

The plan's trunk was tried first as buffers of the project's own, from the clk pin down the west channel to
the middle of the die, with the tree builder starting below it. Neither way of handing that trunk to the
builder served, on the placed database of r06 at the slow corner:

========================================================= ==============================================
trial                                                     clk insertion delay, mean at the registers
========================================================= ==============================================
own trunk, its end and the 26 gated nets as the roots     6.7 to 7.1 ns (the ungated registers delayed
                                                          to meet the gated ones, 827 buffers)
own trunk, builder from the pin                           4.5 ns (the builder moved the trunk buffers)
builder from the pin, sink slew 0.3 ns, skew 0.3 ns       3.47 ns
the same, skew 0.15 ns                                    5.2 ns
the same, sink clusters of 64                             3.65 ns
========================================================= ==============================================

The builder's tree from the pin is kept, with its options set by ``flow/clock_tree.tcl``. The tree is eight
to ten levels of clkbuf_16, each about 0.4 ns at ss with the aging derate, and its mean moved between 3.11 ns
and 4.11 ns with the placement alone, so no setting was found that holds 3.0 ns. ``axil_clk`` is brought to
the mean of clk by delay cells at its pin (``flow/post_cts.tcl``).

r08: the trunk rule
-------------------

A first routed layout carried the grade's trunk rule on 54,367 nets, nearly every net of the design. The
walk in ``constraints/long_life_grade.tcl`` took a register for a buffer when its clock pin was missing
from the list of register clock pins, and walked on through the register's outputs. The router dropped the
rule on 6,546 nets to relieve congestion::

    [INFO GRT-9039] 6546 nets give up their rules.

The walk now passes only through buffers, inverters, delay cells and clock gates entered at their clock
input, and ends at any other load, which puts the rule on 197 nets. The global route hook also sets the
clock layer range again, because the router does not keep it from the floorplan. r08 is the first layout
with both, and the first whole sign-off. It failed on its own account in four places::

    fail rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at (770.39, 436.31) ...
    fail slew/func/tt_025C_1v80: 158.23 ps (at most 150), u_specmul_down.low_ri[5]$_DFF_P_/CLK; 626 of 9608 pins over
    fail slew/func/ss_100C_1v60: 15 pins over; worst _36066_/S 1.168 ns (at most 0.75)
    fail output_hold/func/ff_n40C_1v95: -0.30259 ns (at least 0), u_axil.s_axil_awready$_DFF_PP0_/Q to s_axil_awready

The ct.1_b markers lie where the router's li1 to met1 via on the SET_B pin of four sdfstp_1 cells overlaps an
mcon of the cell, which the LEF does not show. The slow slews are on nets behind ``scan_mode``, which the
functional constraints hold constant, so repair had left them alone.

r09: slews
----------

The sink slew aim was lowered from 0.3 ns to 0.25 ns, and the global route hook reads the constraints again
with the tree built and frees ``scan_mode`` while repair runs, setting it back after global routing. Both
slew items passed, and the ct.1_b markers were gone with the new routes. The AXI4-Lite output hold did not
change: the source latency range of ``axil_clk`` (0 to 0.6 ns) counts early at the launch and late at the
reference register, and repair does not work on paths into ports.

r10: port hold
--------------

The flow's timer takes the source latency range back as reconvergence pessimism (0.76 ns on the path into
``s_axil_awready``, which it showed with +0.28 ns of hold slack where sign-off reads -0.30 ns), so the hold
repair never saw these paths. The hook after global routing (``flow/post_global_route.tcl``) now judges the
paths into output ports with that pessimism kept, and put 85 delay cells (dlygate4sd3_1) ahead of the port
buffers of the outputs that missed, where setup left more than 2 ns. Every slack item of sign-off passed.

Routing
-------

The first global routes overflowed by 6,787 tracks, mostly on met1, with met1 and met2 held back by 0.45
and 0.35 and the trunk rule still on every net. The worst place was the strip between the south banks and
the core edge, where the placer had put the AXI4-Lite front end. Soft blockages over the strips between the
outer banks and the core edge, met1 and met2 held back by 0.2 and met3 by nothing, and the trunk rule on the
trunks alone left only tracks over the adjusted capacity (GRT-9010: "all have free tracks"). Detailed routing
then converged to zero violations in about 4 minutes.

Results
-------

Sign-off figures, except where the flow is named.

============================================== ============ ============ ============
figure                                         r08          r09          r10
============================================== ============ ============ ============
setup slack, ss_100C_1v60                      +0.275 ns    +0.210 ns    +0.208 ns
hold slack, ff_n40C_1v95 (func)                -0.303 ns    -0.301 ns    +0.121 ns
hold slack, tt_025C_1v80 / ss_100C_1v60 (func) -            -0.106 /     +0.228 /
                                                            +0.426 ns    +0.445 ns
clk mean insertion delay, ss / tt / ff         -            3.85 / 2.14  3.84 / 2.13
                                                            / 1.42 ns    / 1.42 ns
axil_clk mean insertion delay, ss / ff         -            3.57 / 1.51  3.58 / 1.51 ns
clk insertion delay at ss, registers, most     -            3.91 ns      3.90 ns
(flow, midway between early and late)
clk insertion delay at ss, macro pins, late    -            4.19 ns      4.18 ns
(flow)
clock-pin slew at tt, worst                    158 ps       146 ps       139 ps
clock slew at ss, worst tree pin (flow)        -            0.393 ns     0.391 ns
global route, tracks over adjusted capacity    327          260          259
global route, tracks over real capacity        0            0            0
router violations                              0            0            0
DRC markers (KLayout, sky130A_mr)              8 (ct.1_b)   0            0
antenna violations                             0            0            0
LVS                                            pass         pass         pass
static IR drop, worst rail                     -            0.36%        0.36% (6.5 mV)
power (workload, tt)                           146 mW       146 mW       146 mW
utilization (cells, taps and macros / core)    85%          85.2%        85.2%
cell area (no fill, decap or tap)              602,280 um2  596,852 um2  597,733 um2
trunk nets, all / off met3 and met4            197 / 73     185 / 53     185 / 53
============================================== ============ ============ ============

The trunk count comes from ``flow/report_clock_trunk.py`` on the final DEF, which allows 5 um of met1 and met2
for each pin of a net. The 53 nets that still use met1 and met2 beyond that are mostly short nets between
the axil_clk delay cells and the gates' input nets, and a few leaf-level buffer nets that the router took
down to met1 for up to 250 um. Exit criterion B is therefore not met yet.

Unchecked or open
-----------------

- The insertion delay of clk misses its target in r10: mean 3.84 ns at ss against 3.0 ns within 0.25 ns,
  and up to 3.90 ns at the registers and 4.18 ns (late) at the macro clock pins against 3.5 ns.
- 53 trunk nets have wires on met1 or met2 beyond the jogs into their pins.
- Metal density fill was not run, and the density rules were not checked.
- The SRAM address pins are held to 0.75 ns in sign-off through [[timing.macro_pin]], and to 0.04 ns only
  by the project's own check, which was not run on the routed layout.
- The mean of the clk tree at ff_n40C_1v95 is 1.42 ns, for the neighbours' figures.
- r10 fails sign-off only on 18 rows of the pending list that no longer fail, on five AXI4-Lite address and
  strobe inputs that the RTL never reads (structure), and on the missing record of a whole run (record).
- The flow's figures marked "flow" come from ``flow/report_clock_tree.tcl`` with the flow's own extraction
  at nominal RC, not from sign-off.
