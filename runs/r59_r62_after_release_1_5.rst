r59 to r62: checks after release 1.5
====================================

Release 1.5's layout is r57's (runs record "r49 to r58: release 1.5"). Runs r59 to r62 change no RTL,
constraint or flow script: two of the project's own checks were made stricter, and ``make signoff`` was run
again from clean checkouts. Every final DEF of these runs is r57's (SHA-256 ``69f39478…``).

Timing models ordered by corner (r59, r60)
------------------------------------------

A timing model written with several corners loaded carries the slow corner's delays at the fast one, which
hides hold misses at the chip. The flow writes each mode and corner in a session of its own, and the view
check now also requires every clock-to-output arc of each mode to be shorter at ff_n40C_1v95 than at
tt_025C_1v80 and at tt_025C_1v80 than at ss_100C_1v60 (commit 6dd7ddc). Run r59, ``make handoff`` on r57's
layout, is recorded in ``handoff_views.rst``: 324 clock-to-output tables a mode in order, the same views byte
for byte as r58's, and a bad copy (the ss functional model given as the ff one) failing the check with 324
arcs out of order.

Run r60 is ``make signoff`` (8 threads, the default) in a clone of commit fb3ee46 with an empty build folder: the block
from synthesis, the sign-off whole with the record check, the hand-off views and every project check, in
30 minutes 31 seconds, exit 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   VIEWS PASS
   VIEWS FAIL: 13 mismatches        (the bad copies, as the target requires)
   netlist bench: 12 runs
   BENCH PASS                       (make ring-gating)

The lock check is not applicable outside the project's own place; in the project it gives LOCK PASS.

The SRAM pin check and the tied address pin (r61)
-------------------------------------------------

Release 1.5's record listed that the project's SRAM pin check read the reference table's ``addr1[7]`` at
0.0010 ns, where the sign-off's electrical check reads 0.0393 ns, and that the cause was not found. The
reference table's port 1 reads only the up-chirp half, so ``ls_reftable`` gives its address bit 7 as a
constant 0. The pin keeps its three inverters (clkinv_8, clkinv_16 and the clkinv_16 at the pin), and synthesis
drives the first from a tie cell. The check's timer holds a tie's cone at its constant, so the pin had no
transition. The sign-off times the inverters all the same. The check now opens the output of every tie cell
but the spares' in its own session before timing (the database is not written), so that such a cone is timed
from a transition at its first input, and it reports the pins that a tie drives directly as tied (commit
f27432e). The check's old reading of the ring banks' port 1 address pins and of the mask pins (0.0005 to
0.0008 ns) was that of those tied nets.

Run r61 is ``make check-sram-pins BUILD=build/r57`` at f27432e, on r57's layout and the extraction of its whole
sign-off:

.. code-block:: text

   SRAM address and mask pins: 196 (108 tied), worst slew 0.0393 ns at u_reftable.u_ram.u_macro/addr1[7], over 0.04 ns: 0
   SRAM address and mask pins: 196 (108 tied), worst slew 0.2408 ns at u_reftable.u_ram.u_macro/addr1[7], over 0.04 ns: 1

The second line is the target's run on a weakened copy, in which the pin's last inverter is a clkinv_1; the
target fails unless the check fails there. The check before f27432e, run on the same weakened copy, printed
``worst slew 0.0371 ns, over 0.04 ns: 0`` and read the pin at 0.0010 ns, so it would have passed it. The 108
tied pins are the port 1 address pins of the eight ring banks (72) and the mask pins of all nine SRAMs (36).

Release 1.5 from a clean checkout with both checks (r62)
--------------------------------------------------------

Run r62 is ``make signoff`` (8 threads, the default) in a clone of commit f27432e with an empty build folder, which holds
both stricter checks. It rebuilt r57's layout from synthesis (the same final DEF), ran the sign-off whole with
the record check, the hand-off views and every project check, and exited 0 in 25 minutes 6 seconds.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
             func: 324 clock-to-output tables faster at ff_n40C_1v95 than at tt_025C_1v80 (at most 0.67 of it)
             func: 324 clock-to-output tables faster at tt_025C_1v80 than at ss_100C_1v60 (at most 0.56 of it)
   VIEWS PASS
   VIEWS FAIL: 13 mismatches        (the bad copies, as the target requires)
   SRAM address and mask pins: 196 (108 tied), worst slew 0.0393 ns at u_reftable.u_ram.u_macro/addr1[7], over 0.04 ns: 0
   SRAM address and mask pins: 196 (108 tied), worst slew 0.2408 ns at u_reftable.u_ram.u_macro/addr1[7], over 0.04 ns: 1
   insertion delay clk: 9534 pins, mean 2.780 ns, least 2.089 ns, most 3.151 ns
   PASS pattern through every chain: 16 of 16 chains give back their pattern after their flip-flop count
   spare distance: 54756 logic cells, farthest rebuffer4409 at 191.5 um from all of cluster 12's spares, limit 200 um
   netlist bench: 12 runs
   BENCH PASS                       (make ring-gating)

The second SRAM line is the weakened copy, which must fail. The record check passed on all 18 figures of
r57's record (``runs/signoff.csv``).

Mutant 110, set aside by the sign-off
-------------------------------------

The sign-off's mutants check of r57, r58, r60 and r62 sets aside mutant 110 of the control draw by its rule,
without proof: ``used[5]`` stuck at 1 as the condition of ``if (!searching)`` for ``centre_position`` in the
up-chirp search. Release 1.5 put that block behind a gate enabled by ``restart || used[5]``, so the mutant
differs from the design only at an edge at which ``restart`` is high and ``used[5]`` low, where it may load
``centre_position`` with the position. The position reaches the outputs only through ``held_position``,
which loads ``centre_position`` when ``close`` is high. The restart clears ``close`` and ``searching`` at the
same edge, ``close`` rises only while ``searching`` is high, and ``searching`` rises only at an edge with
``used[5]`` high and ``searching`` low, at which both the design and the mutant load ``centre_position`` with
the position. A value that the mutant writes at a restart is therefore always written over before any load
takes it; a load in the cycle of the restart itself takes the value from before that edge in both. By this
reasoning the mutant changes no output.

A formal proof was tried in a scratch folder and not kept. The miter held the design's and the mutant's
``ls_peak`` with a latch model of the clock gate and clocks toggling at every step. k-induction with the
invariant above failed on states that cannot be reached, because the copies of the sampled inputs that the
multi-clock model keeps are not constrained. An IC3 run was stopped undecided after about 12 minutes, with 12 of its
properties proved. Mutant 110 therefore stays listed as not proved by a tool.
