r74 and r75: timing of the resets' clears
========================================

Up to release 1.6 the asynchronous clear of ``core_ready``, the acknowledge and the response by the core reset
was listed as not timed against ``axil_clk``: the timer times a reset synchronizer's edge to the clear pins
(recovery and removal), but by default does not follow a cleared register's clear-to-output arc, so what a
clear changes downstream went untimed in both clocks. Commit 391d59f adds two checks and changes no RTL,
constraint, flow stage or sign-off configuration:

- ``make check-clear-paths`` (``flow/report_clear_paths.tcl``) loads the final layout with the sign-off
  command's extraction at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 under the functional constraints, turns
  the clear and preset arcs on, and times every path from a register that drives a clear or preset pin through
  the output of a cleared register, by capture clock. A path into the other clock's registers is judged at one
  cycle. A path within the reset's own clock is judged over the reset's minimum length once synchronized (9
  ``clk`` or 6 ``axil_clk`` cycles, specification, Minimum reset lengths), since the release edge is the first
  at which a cleared register takes its input again, and is reported at one cycle too. The core reset's paths
  into ``axil_clk`` are reported as timed, then judged with the front end's ``core_running`` held at 0. The
  target fails unless the script also fails with the arcs off and with a 10 ns setup margin.
- ``make reset-clear`` runs the testbench's ``ready_reset`` run on the RTL with ``tb/reset_clear_check.sv``
  bound into ``ls_axil``, which stops the run if ``core_ready`` falls from 1 while ``core_running`` is not 0
  or fell in the same time step. It then runs a copy whose core reset has two warning stages and must see it
  stop. It takes about 2 s a design and is in CI.

Both designs from a clean checkout (r74)
----------------------------------------

r74 ran ``make signoff`` at 8 threads in a fresh clone of 391d59f beside the project, with an empty build
folder. Both designs were built from synthesis to GDS and signed off whole, with every own check, the two new
ones among them. Both final DEFs are byte for byte those of r57 and r64 (SHA-256 69f3947889fa59c5... and
61678860d4c8e419...). It exited 0 in 83 min 11 s:

::

   SIGNOFF PASS lumbini_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumbini_sync_n64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   reset clear: lumbini_sync_tb.dut.u_axil.u_reset_clear_check: 81 falls of core_ready, core_running low from an earlier step at each
   reset clear: lumbini_sync_tb.dut.u_core.u_axil.u_reset_clear_check: 81 falls of core_ready, core_running low from an earlier step at each

The copies with two warning stages stop at the first trial in which the clear comes at the edge at which
``core_running`` falls:

::

   reset clear: lumbini_sync_tb.dut.u_axil.u_reset_clear_check: core_ready fell at 62676.467 ns with core_running 0 (low since 62676.467 ns)
   reset clear: lumbini_sync_tb.dut.u_core.u_axil.u_reset_clear_check: core_ready fell at 64943.247 ns with core_running 0 (low since 64943.247 ns)

Worst slack of the clear paths (ns), from ``build/checks/clear_paths_CORNER.log`` of each design; each
reset is driven by the last register of its synchronizer, and 795 (base) and 840 (derivative) registers have a
clear or preset pin:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - paths
     - base ss
     - base tt
     - base ff
     - n64 ss
     - n64 tt
     - n64 ff
   * - ``axil_rst_n`` into ``clk``, setup (15 endpoints)
     - +7.577
     - +9.952
     - +10.805
     - +5.327
     - +8.783
     - +10.077
   * - ``axil_rst_n`` into ``clk``, hold
     - +2.352
     - +1.108
     - +0.666
     - +4.409
     - +2.213
     - +1.382
   * - ``axil_rst_n`` within ``axil_clk``, setup at one cycle (171 endpoints)
     - +17.916
     - +22.024
     - +23.512
     - +14.377
     - +20.183
     - +22.334
   * - ``axil_rst_n`` within ``axil_clk``, hold
     - +2.158
     - +1.094
     - +0.680
     - +3.123
     - +1.533
     - +0.966
   * - ``rst_n`` within ``clk``, setup at one cycle (3,443 / 3,742 endpoints)
     - −3.603
     - +4.626
     - +7.801
     - −4.839
     - +3.935
     - +7.395
   * - ``rst_n`` within ``clk``, setup over 9 cycles (judged)
     - +103.061
     - +111.290
     - +114.465
     - +101.825
     - +110.599
     - +114.059
   * - ``rst_n`` within ``clk``, hold
     - +2.706
     - +1.372
     - +0.860
     - +2.252
     - +1.081
     - +0.683
   * - ``rst_n`` into ``axil_clk``, setup, timed as if ``core_running`` could be 1 (58 endpoints, not judged)
     - +0.442
     - +6.426
     - +8.687
     - −0.677
     - +5.922
     - +8.364
   * - ``rst_n`` into ``axil_clk``, hold, the same
     - +5.123
     - +2.326
     - +1.227
     - +4.317
     - +1.861
     - +0.920
   * - ``rst_n`` into ``axil_clk`` with ``core_running`` at 0, setup and hold (judged)
     - none
     - none
     - none
     - none
     - none
     - none

The worst core-reset path into ``axil_clk`` ends at ``s_axil_bvalid``, through ``core_ready``'s clear in the
base and the acknowledge's in the derivative (its own ``report_checks`` at ss on r73's identical layouts).
Timed as if the front end read them at any edge, it meets one cycle in the base by 0.442 ns and misses it in
the derivative by 0.677 ns at ss. With ``core_running`` at 0 the timer finds no
path left, so every such clear passes through a gate that ``core_running`` holds shut, and none can reach an
``axil_clk`` register. The design rests on that gating, as the specification gives it (Clocks, resets and
modes), and on ``core_running`` being low from an earlier edge at every clear, which ``make reset-clear``
checks in the ``ready_reset`` run on the RTL (81 clears a design) but not on the routed netlist and not by a
proof.

Within ``clk``, the core reset's clears take up to 3.6 ns (base) and 4.8 ns (derivative) more than one cycle
to settle at ss. The worst paths (the same reports) run from a transform stage's cleared ``position``
register into that stage's data registers, which have no reset
(``u_fft_up.inverse.stage[0].u_second.position[1]`` to ``line_im[0][15]`` in the base,
``u_core.u_fft_down.inverse.stage[1].u_first.position[2]`` to ``out_im[15]`` in the derivative), and which
hold an arbitrary value at the release, as after power-up. A core reset of at least 10 ``clk`` cycles at the
pin leaves them 9 cycles.

The ``/SCD`` endpoints in the hold rows are scan inputs of the next register in a chain: the functional
constraints hold ``scan_en`` at 0, and the timer still checks hold at those pins.

CI (r75)
--------

``bash .ci/run`` on a clean clone of 8edf65a with an empty HOME, nothing else running: "1 passed, 0 failed" in
18 min 29 s, against 15 min 57 s in r72. ``make reset-clear`` gave the same lines as in r74 for both designs
in about 2 s each. The sign-off's mutants check took 237 s (base) and 324 s (derivative), against 196 s and
272 s in r72; the rest of the difference was not traced to a step.
