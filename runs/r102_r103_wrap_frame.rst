r102 and r103: a frame read across the counter's wrap
=====================================================

Commit edf9bff adds a frame to the wrap case that starts before the counter's wrap at 65,536 and is read
across it, and ``make bench-mutants``, which runs the detect run on that case on the RTL and on a copy whose
replay never sets ``ring_filled`` (testbench notes, Mutants caught at the ports). The RTL, the constraints and
the flow are release 1.9's. Run r102 signs both designs off again on the new case, and r103 is CI.

The change that no test saw
---------------------------

With ``ring_filled`` kept at 0, the replay takes a head start that lies above the written count by fewer than
4,096 samples for a start before count 0. That happens only once the count has wrapped while a frame's head
start still lies below 65,536. Release 1.9's wrap case has its last frame start at count 10, after the wrap, and
the copy passes ``+test=detect +case=wrap`` there (simulator, four states, base). With the new case:

::

   design: 138545 cycles, 66652 samples, 4 estimates, 4 frames replayed, 0 cut, 0 lost, 0 dropped, 3072 beats, ...
   design: BENCH PASS
   copy:   ERROR at 1506398.3 ns, cycle 135565: frame at 64934 cut at beat 599, but sample 65533 was not overwritten (65539 accepted)
   copy:   ERROR at 1506398.3 ns, cycle 135565: frame at 64934 cut at beat 599 in a run without long stalls
   copy:   BENCH FAIL

The derivative's copy cuts its frame from 64,966 at beat 567 in the same cycle. With release 1.9's wrap case put
back, ``make bench-mutants`` stops at the copy's ``BENCH PASS``. The sign-off's function checks (lock, design,
bench, coverage, mutants) passed with the new case on both designs in the development tree before r102.

Sign-off (r102) and CI (r103)
-----------------------------

Run r102 is ``make signoff-one`` of each design, with ``--record``, from two clean clones of edf9bff at 8
threads, the derivative's started when the base's second sign-off had ended, so that no two sign-offs ran at
once. The base's half took 59 min 21 s and the derivative's 43 min 32 s. Both rebuilt the DEFs and synthesized
netlists that ``make check-released`` holds (base d964670a..., derivative 1635d378...), and every step passed:

::

   SIGNOFF PASS lumbini_sync_90mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync_n64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   netlist bench, +test=detect +case=wrap +case2=pairing_edges +case3=strong_echo: BENCH PASS   (both designs)
   bench mutants: +test=detect +case=wrap passes on the RTL and fails on replay_ring_filled_never_set.patch   (both)
   PASS fault injection: 104 of 104 faults caught at an unmasked bit of their own pattern   (both)
   PASS untestable proof: 230 of 230 verdicts confirmed (base), 232 of 232 (derivative)

The base's clone could not reach the locked copies while its two sign-offs ran, so their lock check was not
applicable; ``signoff run --only lock`` of both base configurations in that clone afterwards gave ``PASS lock 2
of 2 items``. The derivative's sign-off ran its lock check in full. ``--record`` left ``runs/signoff.csv``
unchanged: every figure is the one of run r99, on the same layouts. All twelve bench runs passed on both routed
netlists in four states (``make netlist-bench``).

CI (r103) ran ``bash .ci/run`` on a clean clone of edf9bff with an empty HOME, beside the derivative's half of
r102: ``1 passed, 0 failed`` in 15 min 27 s. The spread against r101's 21 min 26 s alone was not analyzed.
