r93 to r100: release 1.9
========================

Release 1.9 mends two functional faults and one untimed path of release 1.8 at their cause and lays both
designs out again (design review, Release 1.9). Run r93 reads release 1.8's base layout (r83's final DEF,
rebuilt byte for byte on this machine), r94 simulates release 1.8's RTL and the mended RTL, r95 makes the first
new layouts, r96 signs them off in the development tree, r97 and r98 mend what r96 found in the base's clock
tree and the derivative's port buffers and hold, r99 rebuilds and signs off both from a clean checkout of the
release commit, and r100 and r101 are CI.

Clears at the output ports (r93)
--------------------------------

``make check-clear-paths`` timed a reset's clear only up to register data pins. The session now also times
every path from a reset synchronizer's last register through a cleared register to an output port, against
that port's output budget in one cycle, at every corner and at each grade. On release 1.8's base layout, with
the sign-off's extraction from its slack check (333 s, setup +0.430 ns and hold +0.045 ns as released), the
core reset's clears miss at ss at both grades:

::

   lumbini_sync_90mhz ss_100C_1v60: clear paths: u_core_reset.g_warning.stages[2]$_DFF_P_ (clk) to s_axis_tready, setup: -6.992 ns: NEGATIVE
   lumbini_sync_90mhz ss_100C_1v60: clear paths: u_core_reset.g_warning.stages[2]$_DFF_P_ (clk) to m_axis_tuser[1], setup: -3.811 ns: NEGATIVE
   lumbini_sync_90mhz ss_100C_1v60: clear paths: u_core_reset.g_warning.stages[2]$_DFF_P_ (clk) to m_axis_tvalid, setup: -3.450 ns: NEGATIVE
   lumbini_sync_90mhz ss_100C_1v60: clear paths: u_core_reset.g_warning.stages[2]$_DFF_P_ (clk) to est_valid, setup: -3.108 ns: NEGATIVE
   lumbini_sync_90mhz ss_100C_1v60: clear paths: u_axil_reset.u_sync.data_out$_DFF_P_ (axil_clk) to output ports, setup: 42 ports, worst 2.432 ns at s_axil_rdata[19]

========================== ============= ============= ============= ============= ============= =============
worst slack at the ports   ss, 90 MHz    ss, 75 MHz    tt, 90 MHz    tt, 75 MHz    ff, 90 MHz    ff, 75 MHz
========================== ============= ============= ============= ============= ============= =============
core reset, setup          -6.992 ns     -4.770 ns     -1.656 ns     +0.566 ns     +0.405 ns     +2.627 ns
core reset, hold           +5.080 ns     +5.080 ns     +2.357 ns     +2.357 ns     +1.334 ns     +1.334 ns
AXI4-Lite reset, setup     +2.432 ns     +6.876 ns     +5.463 ns     +9.907 ns     +6.548 ns     +10.992 ns
AXI4-Lite reset, hold      +4.380 ns     +4.380 ns     +2.153 ns     +2.153 ns     +1.368 ns     +1.368 ns
========================== ============= ============= ============= ============= ============= =============

The core reset reaches ten port registers (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast`` and ``est_valid``) through its whole tree and the clear-to-output arc, so a fall that a
neighbour outside the reset samples at the next edge arrives in its setup window. The AXI4-Lite reset's tree is short and its budget 13.3 ns, so its 42
ports meet with margin at both grades. A chain's last register can also be cleared (``scan_out[6]``, -0.745 ns
at ss and 90 MHz); the scan outputs are reported and not judged, since no register takes them in functional
mode and the resets are held in the test modes.

The fix lowers the core's port registers synchronously. ``ls_reset_sync`` gives ``port_enable``, the AND of
the third warning stage and its input, which falls one ``clk`` edge ahead of the core reset and rises with it,
so the registers fall at the edge at which the core reset takes effect and rise at the first edge after its
release, the edges of the clear. In functional mode they have no clear. In scan mode the pin clears them at
once, which the ``resets`` run checks at scan-mode exit; a first version without that clear failed it
(``control output left its reset value after the first shift``) and was not laid out.

Bench runs before and after the mends (r94)
-------------------------------------------

Each new run fails on release 1.8's RTL (commit 7c67ea4) and passes on the mended RTL (commit 69ef45f):

========================================= ============================================= ===========================
run                                       release 1.8                                   mended
========================================= ============================================= ===========================
``make bench-n128`` (``full_scale``)      BENCH FAIL, 0 of 51 estimates, 16,073 cycles  BENCH PASS, 51 estimates
``early_start``, base                     BENCH FAIL, 12 errors in all three parts      BENCH PASS, 19,143 cycles
``early_start``, derivative               BENCH FAIL                                    BENCH PASS, 20,465 cycles
sign-off bench, base and derivative       15 of 16 items (the ``early_start`` line)     16 of 16 items
========================================= ============================================= ===========================

The first error of each ``early_start`` part on release 1.8 reads ``frame at -492 (tag 0) starts before the
first sample since the core reset, so a lost beat is due``. On release 1.8 the ``full_scale`` case gives no
estimate, because its windows of up to 2,129,920 wrap to 32,768 and less in 21 bits, below MIN_ENERGY; one
window in the case's zero tail falls between MIN_ENERGY and 2^21 and crosses, so UNPAIRED reads 0x00010000,
as the model predicts for that RTL. The sign-off's bench takes twelve runs at most, so ``early_start`` shares
the line of ``held``, which follows it after a core reset; the other eleven runs keep their cycle counts, and
all twelve lines still pass on release 1.8 but for that one. The reference model keeps the exact window sum at
every N and asserts it below 2^21 at N = 32 and 64 and below 2^22 at N = 128; its new self-check of a
full-scale window at each N fails on release 1.8's model.

Layouts (r95 to r98)
--------------------

Run r95 laid out both designs from the mended RTL with the released flow at 8 threads. The base's synthesis
gives 43,681 standard cells and 9,631 registers (release 1.8: 43,293 and 9,630; the added register is the
ring's filled flag, and the rest of the difference lies in cells that synthesis names by number), the
derivative's 48,305 and 14,147. Run r96 signed both off in the development tree and ran every own check on the
base and the simulations of both. Besides the record check, whose figures a new layout renews, it found two
faults:

::

   clock tree: clk mean insertion delay 2.721 ns, target 3.0 within 0.25 ns          (base, make check-clock-tree)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_rst_n    (derivative, electrical)

The base's flow estimated its tree at 2.642 ns, 0.108 ns short of its 2.75 ns target, and added no delay stage,
because a stage is added only where a whole one fits below the target and a short stage at the pin adds 0.21
to 0.23 ns at ss (measured on the same tree with clkbuf_2 to clkbuf_16). At 2.85 ns none fitted either (that
run was stopped in detailed routing). At 2.90 ns one clkbuf_2 stage took the estimate to 2.864 ns, and run r97
read 2.965 ns at sign-off, the latest register at 3.367 ns and the latest SRAM clock pin at 3.000 ns, against
the 3.5 ns cap, with setup at +0.358 ns at ss and 90 MHz and hold at +0.108 ns at ff. The stage stands ahead of
the whole tree, so it moves every sink alike.

In the derivative, global placement's timing repair had taken out ``axil_rst_n``'s input buffer, which the
base kept. Its flow now names the reset pins in ``KEEP_PORT_BUFFERS``: before the tree stage each keeps its
buffer under a dont_touch mark, and a pin without one gets a buffer 10 µm inside the core, which the
legalization after the tree places (``port axil_rst_n: input buffer axil_rst_n_input16301 kept``). That layout
passed the port buffers and missed output hold at ff by 0.042 ns at ``est_timing[0]``, which the flow's port
hold padding at global route had judged above its 0.15 ns margin. At a margin of 0.25 ns for the derivative
(``PORT_HOLD_MARGIN``), 137 delay cells in place of 76, run r98 gave setup +0.875 ns at ss, hold +0.046 ns at
ff, every electrical item and a clock mean of 2.773 ns. The base, rebuilt with both flow changes, which its
settings leave off, gave r97's DEF again.

============ ================================ ==================================== =====================
run          base                             derivative                           decided
============ ================================ ==================================== =====================
r95          DEF 87fc12ec, clk mean 2.721 ns  DEF 50eb0db8, no buffer at           both faults above
                                              ``axil_rst_n``
r97          DEF d964670a, clk mean 2.965 ns  -                                    the base's layout
r98          DEF d964670a again               DEF 1635d378, hold +0.046 ns at ff   the derivative's
============ ================================ ==================================== =====================

Release sign-off (r99) and CI (r100)
------------------------------------

Run r99 is ``make signoff`` of the release commit 64234f0 from clean checkouts, in its two halves: ``make
signoff-one`` of the base in one clone (its recursive derivative half stopped at its synthesis) and of the
derivative in a second clone, with ``make setup`` and the derivative's flow started when the base's second
sign-off had finished, so that the base's own checks ran beside the derivative's sign-off and never two
sign-offs at once. Both rebuilt the DEFs that ``make check-released`` holds (base d964670a..., derivative
1635d378..., with the synthesized netlists 6c2b3181... and 86266619...), and every step passed:

::

   SIGNOFF PASS lumbini_sync_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync_n64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   hand-off SDC check: pass, 18 sessions of the hand-off within 1 ps of sign-off
   clear paths: fail with the arcs off, with a 10 ns setup margin and with a 10 ns hold margin at the ports
   PASS fault injection: 104 of 104 faults caught at an unmasked bit of their own pattern; runs 13 s
   PASS untestable proof: 230 of 230 verdicts confirmed, 0 disagreed, 0 undecided; 2 s

The record check is not applicable in each configuration because ``--record`` renewed its rows of
``runs/signoff.csv``, committed after the run. Figures, base at 90 MHz, base at 75 MHz and derivative at 75 MHz:

======================================= ======================= ======================= =======================
figure                                  base, 90 MHz            base, 75 MHz            derivative
======================================= ======================= ======================= =======================
setup at ss                             +0.358 ns               +1.374 ns               +0.875 ns
hold at ff / ss                         +0.108 / +0.464 ns      +0.108 / +0.464 ns      +0.046 / +0.433 ns
power (estimate)                        155.6 mW                129.7 mW                145.4 mW
IR drop (estimate)                      0.43% (7.69 mV)         0.36% (6.41 mV)         0.39% (6.99 mV)
clk mean at ss, latest register         2.965 / 3.367 ns        the same layout         2.773 / 3.119 ns
SRAM half-cycle reads at ss             +2.909 ns               +4.020 ns               +3.264 ns
clear paths at the ports, worst setup   +1.564 ns (AXI4-Lite)   +6.008 ns               +4.483 ns
capture setup at ss / hold at ff        +17.353 / +0.108 ns     the same                +16.598 / +0.046 ns
test coverage (fault coverage)          96.96% (96.58%)         the same                96.74% (96.18%)
patterns                                1,564                   the same                1,793
======================================= ======================= ======================= =======================

The core reset's clears reach no output port on either layout (``to output ports, setup: none``), and the
AXI4-Lite reset's reach its 42 ports within their budget at every corner and grade. Against release 1.8 the
base's setup at 90 MHz falls from +0.430 to +0.358 ns on a different placement, its hold at ff rises from +0.045
to +0.108 ns, and its SRAM half-cycle reads at 90 MHz from +1.692 to +2.909 ns.

CI (r100) ran ``bash .ci/run`` on a clean clone of 64234f0 with an empty HOME: ``1 passed, 0 failed`` in 22 min
28 s, with the base's sign-off of r99 running beside it, and on a clean clone of the documents' commit a500feb
with nothing beside it (r101) in 21 min 26 s, above the 20 min aim; release 1.8's CI took 12 min 3 s (r90), and
the cause of the difference was not analyzed. Not run in this release: the
trial chip top, and any check of the design at N = 128 beyond ``make bench-n128``.
