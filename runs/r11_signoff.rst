r11: the frozen RTL on the 45% outline, to GDS and sign-off
============================================================

r11 took the frozen RTL (commit 7464120) through the whole flow on the outline recomputed for 45%
utilization (commit 634a743: die 2,370.38 × 1,580.25 µm), at 6 threads, and ran the sign-off command whole
on the result with ``--record`` (10 threads). Its figures are in ``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL lumbini_sync (not signed off): 28 passed; failed: drc;
    not applicable: frozen, rebuilt, levels, faults, record
    FAIL  drc  3 of 4 items passed
          fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1576.77, 735.67),
          (1576.77, 735.50)

Every other check passed, among them:

=============================== ==================================================
figure                          r11
=============================== ==================================================
setup slack                     +0.157 ns ss, +1.513 ns tt, +2.029 ns ff (func)
hold slack                      +0.542 ns ss, +0.242 ns tt, +0.049 ns ff (func)
clock-pin slew at tt            145 ps (limit 150)
clk mean insertion delay        3.46 ns ss, 1.93 ns tt, 1.28 ns ff
port skew                       0.40 ns
router violations               0
IR drop                         0.36% (6.5 mV), fed at both ends of every met5 strap
power                           146.7 mW (91.6 mW of it the SRAMs' added 8 mW each),
                                an estimate on the typical-only SRAM model
cells                           39,970 logic cells, 53,451 placed, 605,362 µm²
utilization                     45.2% after the scan swap, 84.8% with the macros
                                after routing
bench figures                   2 cycles a sample, 0 stalls, latency 125 cycles
mutants, coverage               93.3% and 95% caught; 100% lines, 99.7% branches
=============================== ==================================================

The two DRC markers are one mcon of the router's pin access to the SET_B pin of
``u_regs.frame_length[6]`` (sky130_fd_sc_hd__sdfstp_2); r08 had eight of the same kind on four sdfstp_1
cells. The next step is an ECO on the routed database that moves that cell by a site and routes its nets
again.

The project's own checks on r11 (``make signoff``'s list, run one by one):

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - check
     - result
     - verdict
   * - floorplan and scan targets
     - 45.2% utilization, 16 chains, macros and pins in place
     - pass
   * - scan shift (final netlist)
     - 16 of 16 chains give back their pattern
     - pass
   * - four-state start-up (RTL)
     - no control output unknown after reset
     - pass
   * - clock slew, every tree pin
     - 0.430 ns ss, 0.262 ns tt, 0.195 ns ff (limit 0.5)
     - pass
   * - clk insertion delay at ss
     - mean 3.461 ns (3.0 ± 0.25), most 3.621 ns, macro clock pins up to 3.859 ns late (limit 3.5)
     - fail
   * - clock trunk layers
     - 45 of 177 trunk nets off the rule or off met3 and met4
     - fail
   * - SRAM address pin transition
     - 0.089 ns worst at ss after placement (0.04)
     - fail

