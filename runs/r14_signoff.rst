r14: whole sign-off and exit criteria
=====================================

r14 is the layout that the flow of commit de39873 makes from the frozen RTL (7464120) at 8 threads. Its whole
sign-off ran as ``make signoff BUILD=build/r14 SIGNOFF_ARGS=--record NUM_CORES=10`` at commit 876abb9, whose
flow is that of de39873, and renewed ``runs/signoff.csv``. The project's own checks ran in the same call on
the same layout and extraction.

Verdict::

    SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command passes every check. ``make signoff`` still fails, on the project's own SRAM address pin
check, so the block is not signed off::

    SRAM address and mask pins: 196, worst slew 0.0427 ns, over 0.04 ns: 18

Every other own check passed: hand-off views (``VIEWS PASS``), floorplan and scan targets, placed-design
checks, clock tree at every corner and mode, clock trunk layers, scan shift through 16 of 16 chains, and
the four-state start-up from X and from three random starts.

A. Timing
---------

From ``report.json`` of the run; slack at ss_100C_1v60 includes the 5% aging derate on top of OCV, 0.75 ns
data and 0.5 ns clock transitions, and 0.4 ns of setup and 0.05 ns of hold uncertainty::

    setup_slack_func_ss_100C_1v60_ns 0.117611
    setup_slack_func_tt_025C_1v80_ns 1.416628
    setup_slack_func_ff_n40C_1v95_ns 1.952254
    hold_slack_func_ss_100C_1v60_ns 0.453272
    hold_slack_func_tt_025C_1v80_ns 0.211478
    hold_slack_func_ff_n40C_1v95_ns 0.096641
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed

In shift mode the worst setup slack is 15.64 ns at ss and the worst hold slack 0.097 ns at ff.

B. Clock trunks and insertion delay
-----------------------------------

``make check-clock-trunk`` on the final DEF (5 um of met1 and met2 allowed for each pin)::

    clock trunk nets: 140 (60673 um of wire), leaf nets: 502, trunk nets off the rule or off met3 and met4: 0

``make check-clock-tree`` on the sign-off extraction at ss, midway between early and late delay::

    clock slew: 10916 pins, worst 0.438 ns at clk_tree_1_25112816/A
    insertion delay clk: 9513 pins, mean 3.070 ns, least 2.711 ns, most 3.443 ns
    insertion delay axil_clk: 115 pins, mean 2.917 ns, least 2.907 ns, most 2.926 ns
    macro clock pins: latest arrival 3.216 ns

The requirement's cap of 3.5 ns holds at every register and macro clock pin, and the specification's mean
of 3.0 ns within 0.25 ns holds. The tt and ff figures are in the integration notes (Clocks).

C. Power and IR drop (estimates)
--------------------------------

::

    power_mw 149.46 (macros 91.64, clock 14.76, sequential 26.57, combinational 16.50, leakage 0.15)
    ir_drop_mv 6.675
    ir_drop_pct 0.371
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 116 points of power.sources

Both figures are estimates: the SRAM views are typical only, every SRAM is taken as active with 8 mW added
to its Liberty power, and the activity comes from the bench's workload run without cell delays.

Other figures
-------------

================================ ==============================================
figure                           r14
================================ ==============================================
cells                            40,264 synthesized, 39,970 logic, 53,553 placed
cell area                        609,448 µm² (84.9% of the core with the macros)
utilization after the scan swap  45.3%
wire                             2,568,703 µm, 474,807 vias, no met5 signal wire
DRC, LVS, antennas               clean (``PASS drc``, ``PASS lvs``, ``PASS antenna``)
port skew                        0.457 ns
bench                            2 cycles a sample, 0 stalls, latency 125 cycles
mutants, coverage                93.3% and 95% caught, 100% lines, 99.7% branches
================================ ==============================================

Hand-off views
--------------

``make handoff`` built every view from this layout and the run's extraction, and the view check passed. The
timing models' worst slacks, each written in a session of its own: ss setup +0.184 ns and hold +0.453 ns,
tt +1.477 ns and +0.212 ns, ff +1.990 ns and +0.097 ns.

Not checked
-----------

- Metal density was not checked (``note: density was not checked``), and no metal fill was made.
- The SRAMs are black boxes for DRC and LVS, and their power and timing rest on typical views.
- The ``rtl`` check left 1,431 of 29,499 compare points to 20,000 random cycles.
