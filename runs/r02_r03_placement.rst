r02 and r03: first placements at 13.333 ns
==========================================

r02 took the first full netlist at N = 32 through the floorplan, the scan swap, global placement, stitching
and detailed placement. The flow's own report after detailed placement gave::

    wns max -15.52
    tns max -4310.43
    clk period_min = 17.07 fmax = 58.57

Cause
-----

Three separate causes, read from the worst paths of each group:

- ``scan_mode`` was left free in the layout constraints, with a 10 ns input delay, so its paths through the
  reset bypass and the SRAM chip-select gates were timed as functional paths (-15.52 ns at the ``axil_clk``
  registers' recovery, -2.81 ns at every bank's ``csb0``). It is a static pin in both modes.
- ``axil_clk`` was created with a period of 26.667 ns against 13.333 ns for ``clk``. The timer found no common
  period and timed every crossing between the two from the same edge, which made the ``scan_en`` and
  register-file paths into ``axil_clk`` registers fail by 12 to 13 ns.
- Register to register, the worst 260 endpoints were multiplier products: the inverse transforms'
  rotations (-1.60 ns, ``u_fft_down.inverse.stage[1].twiddle.u_rotator.product_ir``), the spectral
  multipliers (-1.20 ns) and the peak searches' metric and divisor (-1.36 ns). A full 18 × 16 product in one
  stage takes about 13 ns at ss under the derates.

Fix
---

- The layout constraints hold ``scan_mode`` at 0 and leave only ``scan_en`` free, with a placeholder delay of
  2 ns, so that repair sees the shift paths through the scan inputs.
- ``axil_clk`` is created with 26.666 ns, exactly twice the core period (within the specification's bound).
- Each rotation and spectral product is formed as two partial products, by the signed high byte and the
  unsigned low byte of the twiddle or reference word, registered in the first of the multiplier's two
  stages and added in the second. The latency is unchanged, so the model and the depths stay as they were.

Result (r03)
------------

The same flow on the changed RTL and constraints (register-to-register report from the placed database,
ideal clocks)::

    wns max 0.00
    u_input.energy_new[15]$_DFF_P_/D      required 12.46  actual 12.12  slack 0.34
    u_fft_up.inverse.stage[1].twiddle.u_rotator.high_ir[21]$_DFF_P_/D   slack 0.41

=================== ============ ============
figure              r02          r03
=================== ============ ============
WNS                 -15.52 ns    +0.34 ns
TNS                 -4,310 ns    0 ns
violating endpoints 260 (clk)    0
cells               38,701       40,354
utilization         35.4%        46.1%
=================== ============ ============

r02 also had the die of the N = 64 estimate (35.4% utilization); r03 ran on the outline recomputed for
N = 32. Hold was not timed at placement, and the timing-driven placement's own worst slack was not read.
r03's RTL is that of commit 9c94f94 without that commit's change to the transform counters and phase, which
came after; a placement of the committed RTL is still to be recorded.
