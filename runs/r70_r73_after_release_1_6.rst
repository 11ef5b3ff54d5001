r70 to r73: checks after release 1.6
====================================

Release 1.6 is commit 0ee6b1b, with the base's layout r57 and the derivative's r64 (runs record "r63 to r69:
release 1.6"). Runs r70 to r73 change no RTL, constraint or flow script. r70 rebuilds release 1.4 at its
own commit, r71 runs the new differential check on both designs, r72 is CI with that check added, and r73 is
``make signoff`` of both designs with it.

Release 1.4 from its commit (r70)
---------------------------------

r70 ran ``make signoff`` at 8 threads in a fresh clone of a414939, release 1.4's commit, with an empty build
folder and away from the project's place, so the lock check was not applicable. It rebuilt r44's layout
exactly (final DEF SHA-256 e5c2c581..., as r47 and r48) in 31 min 42 s and exited 0:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   GDS PASS
   VIEWS PASS
   netlist bench: 12 runs                    (each BENCH PASS)

Setup is +0.214 ns at ss and hold +0.115 ns at ff, as release 1.4 gave them. The sign-off's mutants check
names the two survivors that the testbench notes give for that release (``ls_input.sv`` line 240 and
``ls_peak.sv`` line 235).

Differential runs of mutant 103 (r71)
-------------------------------------

At release 1.6 the derivative's mutant 103, the down-chirp multiplier's ``out_valid`` never reset, was shown
to change no output by reasoning alone. Commit c2ebefe adds ``make output-trace`` (testbench notes,
Differential runs), which runs the twelve bench runs in the simulator, in four states, on the RTL and on a copy
with that reset removed, traces every output of the core whenever it changes, and compares the traces. r71
ran it in a fresh clone of c2ebefe for each design, in 50 s each with four runs side by side:

::

   lumbini_sync      OUTPUT TRACE PASS: 12 runs, the change reached at 17 clk edges, every output the same
   lumbini_sync_n64  OUTPUT TRACE PASS: 12 runs, the change reached at 17 clk edges, every output the same

The copy's ``out_valid`` is 1 under the reset at one edge of the resets run and 16 of the ready_reset run in
each design, and no edge of the design's. Both bad inputs fail as the target requires. The unchanged copy
fails with "the change was never reached". The copy whose down-chirp fraction clamp gives 0 differs in the
``est_timing`` and ``est_cfo`` ports. In the base it differs only in the shift-mode stretch of the resets run,
where the bench checks no output, and in the derivative also at strong_echo's estimates, where the bench
fails too.

CI with the differential runs (r72)
-----------------------------------

``bash .ci/run`` on a clean clone of ac5f5a0 with an empty HOME, nothing else running: "1 passed, 0 failed" in
15 min 57 s, against 13 min 31 s in r69. The differential runs add about 50 s a design, and the mutants took
196 s (base) and 272 s (derivative).

Both designs with the differential runs (r73)
---------------------------------------------

r73 ran ``make signoff`` at 8 threads in a fresh clone of ee78e7a beside the project (so the lock check ran),
with an empty build folder. Both designs were built from synthesis to GDS and signed off whole with the
record check, and every project check passed, ``make output-trace`` among them. It took 77 min 20 s and
exited 0:

::

   SIGNOFF PASS lumbini_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumbini_sync_n64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OUTPUT TRACE PASS: 12 runs, the change reached at 17 clk edges, every output the same   (each design)

The final DEFs are r57's (SHA-256 69f3947889fa59c5...) and r64's (SHA-256 61678860d4c8e419...) byte for
byte, so every figure of release 1.6 stands.

Not checked, or still open
--------------------------

- The differential runs show mutant 103 changing no output in twelve runs with 17 reaching edges. They do not
  prove it for every input, and no formal proof was run.
- The weaknesses that the runs record of release 1.6 lists stand as they were (README, Status).
