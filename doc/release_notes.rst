lumbini_sync release notes
==========================

Release 1.9
-----------

Release 1.9 mends two functional faults and one untimed path of release 1.8, each at its cause, and lays out
both designs again. The interface, the register map, the pins and the outlines are unchanged. Figures come
from run r99, ``make signoff`` from a clean checkout of the release commit (runs record "r93 to r100: release
1.9").

What changed, and why:

- The window energy is as wide as its largest sum: 21 bits at N = 32 and 64 and 22 bits at N = 128, where 65
  samples of 2^15 reach 2,129,920 and 21 bits wrapped, so a full-scale input gave no estimate at N = 128
  (design review E1). The base and the derivative elaborate as before. ``make bench-n128`` runs the base's top
  at N = 128 on a full-scale case.
- A frame start that lies before the first sample since a core reset is lost like an overwritten one, as one
  cut beat with STATUS.CUT, instead of being replayed from whatever the ring held (E2). A flag set when the
  write count first reaches 4,096 after the reset ends the test. The bench run ``early_start`` covers it
  after power-up, after a core reset in mid-traffic and from the second queue entry.
- The core's registers at the ports (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
  and ``est_valid``) no longer take the core reset's clear in functional mode. Its fall reached the ports
  through the reset tree up to 6.992 ns beyond the budget at ss and 90 MHz, inside the setup window of a
  neighbour outside the reset (E3). They are lowered synchronously at the same edges, so every change at a
  port is a timed path. ``make check-clear-paths`` now times every path from a reset through a cleared
  register to an output port against the port's budget at every corner and grade.
- ``make check-released`` holds both designs' synthesized netlists and final DEFs to this release's.
- The base's flow aims the clock tree's mean at 2.90 ns in its own estimate, which adds one delay stage at the
  pin to this layout's tree; without it the mean came to 2.721 ns at sign-off, below the band. The
  derivative's flow keeps the reset pins' input buffers through repair, which removed ``axil_rst_n``'s.
- Documents: seven gaps and two wrong statements in the interface and the specification are closed (the
  SLVERR edge around a core reset, the pairing range, the order of the expiry and the peaks, DEPTH at N = 128,
  the W of an open window, the restart's instant and its unpaired count, the counters' strobes, and the
  ``irq`` and DETECT edges).

The base at 90 MHz has +0.358 ns of setup at ss and +0.108 ns of hold at ff, 155.6 mW and 0.43% of IR drop, and at
75 MHz +1.374 ns, 129.7 mW and 0.36%. Its clock mean at ss is 2.965 ns, with the latest register at 3.367 ns. The
derivative has +0.875 ns of setup and +0.046 ns of hold, 145.4 mW and 0.39% of IR drop, and a clock mean of
2.773 ns. Their patterns give test coverages of 96.96% and 96.74%.

Status
~~~~~~

From two clean checkouts of the release commit 64234f0, ``make signoff``'s two halves (run r99: ``make
signoff-one`` of the base in one and of the derivative in the other, side by side, so that the base's own checks
ran while the derivative's sign-off did) rebuilt both layouts to the DEFs that ``make check-released`` holds, gave
``SIGNOFF PASS lumbini_sync_90mhz``, ``SIGNOFF PASS lumbini_sync`` and ``SIGNOFF PASS lumbini_sync_n64``, each
from its whole sign-off with the functional, shift and capture modes and the record, generated and checked the
patterns of both designs and passed every project check. CI of both designs passed in 22 min 28 s with a
sign-off running beside it (run r100) and in 21 min 26 s alone (run r101). Nothing is open in ``signoff/pending``, and no bench run misses.

After the release, the wrap case gained a frame that starts before the sample counter's wrap and is read across
it, the one place where the replay's ring flag decides, and ``make bench-mutants`` runs the detect run on it on
the RTL and on a copy that never sets the flag, which must fail (testbench notes, Mutants caught at the ports).
The design is unchanged. From clean checkouts of edf9bff, both designs were signed off again with the same DEFs
and figures (run r102; the base's lock check ran on its own), and CI passed in 15 min 27 s beside the
derivative's sign-off (run r103; runs record "r102 and r103: a frame read across the counter's wrap").

Listed weaknesses:

- The scan outputs' paths from a reset's clear are reported and not judged by ``make check-clear-paths``,
  because no register takes them in functional mode and the resets are held in the test modes; on this layout
  the AXI4-Lite reset's reaches ``scan_out[15]`` with +12.4 ns at ss and 90 MHz.
- The base's latest register sits at 3.367 ns at ss, above the plan's 3.35 ns aim and below the 3.5 ns cap,
  since the one delay stage that brings the mean into its band adds 0.22 ns to every sink. The derivative's mean
  of 2.773 ns lies 0.023 ns inside the band's lower edge.
- The sign-off's bench takes twelve runs at most, so ``early_start`` shares a run with ``held``; a failure in
  either fails that run. The N = 128 case runs in the simulator alone (``make bench-n128``), outside the
  sign-off's bench, coverage and mutants, since no signed-off design has that length.
- CI takes 21 min 26 s (run r101), above the 20 min aim, against 12 min 3 s for release 1.8; the cause was not
  analyzed, nor why r103 took 15 min 27 s beside a sign-off.
- The sign-off counts 10 endpoints under the exceptions on the base (8 before) and 12 (8 before) on the derivative; the
  added ones were not traced to their paths.
- The derivative's flow keeps the reset pins' input buffers by name (``KEEP_PORT_BUFFERS``) and pads its output
  hold at a 0.25 ns margin; the base's flow does neither, and its own layout needs neither.
- From release 1.8, with this release's figures: faults counted possibly detected after the flush
  (1.40% of the base's testable faults, 1.74% of the derivative's), the SRAMs' shadow in the test
  coverage's denominator, the search's conflict limit, the untestable proof sharing the generator's fault model,
  zero-delay pattern simulations, the shift path faults from 64 random states, ``scan_in`` unknown in capture,
  and the hand-off SDC check's accepted ``check_setup`` findings. From release 1.7: the core reset's clears into
  ``axil_clk`` rely on the front end's gating, the scan ports' functional budget is a requirement on the chip,
  surviving mutants (the base's ``drain - 1`` bit) are shown harmless by reasoning, the macro's word line is not
  simulated, metal fill is left to the chip, and IR drop is static only.

Release 1.8
-----------

Release 1.8 adds production test to both designs. The capture cycle is timed in every sign-off configuration,
stuck-at patterns are generated from each design's routed netlist with their coverage and checked on it, and
every SDC of the hand-off loads from the hand-off folder alone. The RTL and both layouts are unchanged: the
base's final DEF is run r83's and the derivative's run r64's, byte for byte. Figures come from run r91,
``make signoff`` from a clean checkout of the release commit (runs record "r85 to r91: release 1.8").

What changed, and why:

- A ``capture`` mode (``constraints/lumbini_sync_capture.sdc``) joins ``func`` and ``shift`` in the three
  sign-off configurations. It holds ``scan_mode`` and both resets and leaves ``scan_en`` free at the tester's
  10 ns, so the fall of ``scan_en`` before the capture edge and its rise after it are timed to every scan mux
  and clock gate test enable (design review T1). The resets stay held, and a reset pattern pulses them with
  the clocks stopped behind a dead time that the reset trees' delay at ss gives (T2).
- Shift and capture take the chip's test clock as two related clocks of 40 ns, ``axil_clk`` 0 to 0.6 ns after
  ``clk``, in place of one clock on both ports (T4). The integration notes state it as a requirement on the
  chip's clock unit.
- ``make patterns`` generates stuck-at patterns for each design with the project's own generator (random
  patterns, then a search for satisfiability with python-sat's Glucose, every test confirmed by fault
  simulation), settles every fault in the usual classes, and writes the patterns, the fault list and a
  coverage report into the hand-off. ``make setup`` installs its pinned packages, for ``.ci/run`` and
  ``make signoff`` alike.
- ``make pattern-sim``, ``make fault-inject`` and ``make untestable-proof`` check the patterns on the routed
  netlists: every pattern in the simulator with the kit's cell models, masks against a four-state run,
  about 100 injected faults, and the untestable verdicts proved again on Z3 (T5, T6). The proof found the
  generator's first "blocked by a tie" verdicts wrong, which were then searched.
- The hand-off SDCs are written from the project's constraints with the grade script beside them and the
  reference pins that the sign-off chose, and a check on a copy of the hand-off folder alone holds every
  port's and the internal worst slacks to the sign-off's within 1 ps (T3, L4). Capture models join the
  hand-off views.
- Documents: the interface gives both grades' clocks, run r77 is named release 1.6's RTL, and the runs table
  counts standard cells as the records do (L1 to L3).

The base at both grades keeps release 1.7's functional figures (setup +0.430 ns at ss at 90 MHz and +2.652 ns
at 75 MHz, hold +0.045 ns at ff, 157.0 and 130.9 mW). In capture it has +16.137 ns of setup at ss and
+0.102 ns of hold at ff, with ``scan_en`` at +18.393 ns to the clock gates and +18.711 ns to the scan flops at
ss and +1.221 ns of hold at ff. Its 1,605 patterns give a test coverage of 96.90% and a fault coverage of
96.38%. The derivative has +17.011 ns and +0.057 ns in capture, ``scan_en`` at +17.010 ns, and 1,761 patterns
with 96.78% test coverage and 96.29% fault coverage. Every hand-off SDC loads from the hand-off folder alone
and reads every port's worst slack within 0.002 ps of the sign-off's.

Status
~~~~~~

From a clean checkout of the release commit 23173e1, ``make signoff`` (run r91) rebuilt both layouts byte for
byte, gave ``SIGNOFF PASS lumbini_sync_90mhz``, ``SIGNOFF PASS lumbini_sync`` and ``SIGNOFF PASS
lumbini_sync_n64``, each from its whole sign-off with the functional, shift and capture modes and the record,
generated and checked the patterns of both designs, passed every project check and exited 0 in 1 h 18 min 6 s.
A first such run (r89) passed the base and broke in the derivative's sign-off when the machine's disk filled.
CI of both designs takes 12 min 3 s (run r90). Nothing is open in ``signoff/pending``, and no bench run misses.
Release 1.7 stays at its release commit fcb66d3, which this release did not build again.

Listed weaknesses:

- Faults that change the shift but whose cell the flush, started from an unknown state, unloads as an unknown
  bit are counted possibly detected with no credit: 1.35% of the base's testable faults and 1.75% of the
  derivative's, mostly a scan flop's scan enable stuck at 0.
- The SRAMs are not tested by scan, and the faults in their shadow stay untestable in the test coverage's
  denominator (1.7% of the base's testable faults, 1.4% of the derivative's). A memory test is the chip's.
- The search stops at its conflict limit on 162 of the base's faults and 143 of the derivative's.
- The proof of the untestable verdicts shares the generator's fault model (one capture, three values, SRAM
  outputs unknown), and it confirms most ``AU`` causes because a test constant blocks the fault before any
  observation point, a step of its own that was held to the solver's verdicts on 40 faults only.
- The pattern simulations run at zero delay. Capture timing rests on the sign-off's timing alone.
- Shift path faults are found by a one-cycle shift from 64 random states; one that changes the shift only in
  other states would be treated as a capture target.
- The pattern format leaves ``scan_in`` unknown in capture, so 15 of the base's faults and 14 of the
  derivative's stay untestable for that alone.
- The hand-off SDC check accepts the ``check_setup`` findings that the sign-off's own constraints give (register
  clock pins held constant at the spares and the ring SRAMs' second ports, the resets' bounded inputs and the
  first stages of their synchronizers), and its bad copies cover the first grade's functional mode at
  ss_100C_1v60 only. A session with several corners loaded counts every budget from one corner's reference
  pins.
- From release 1.7, unchanged: the base's hold at ff is +0.045 ns on ``s_axis_tvalid``; the flow's tree
  estimate lies 0.149 ns below the sign-off's; the SRAM half-cycle reads keep 1.692 ns at 90 MHz; the core
  reset's clears into ``axil_clk`` rely on the front end's gating; the scan ports' functional budget is a
  requirement on the chip; surviving mutants are shown harmless by reasoning; the macro's word line is not
  simulated; metal fill is left to the chip; IR drop is static only.

Release 1.7
-----------

Release 1.7 adds a 90 MHz grade of ``lumbini_sync`` for modems with a 45 MS/s front end. The base cell is laid
out once on release 1.5's outline, pins, macro places, grid, tree structure and spare plan, closed at 90 MHz,
and signed off at 90 MHz and at 75 MHz on the same files, so a chip takes one GDS, LEF and netlist for either
grade with the SDC of its grade. The interface is unchanged, and the derivative ``lumbini_sync_n64`` keeps
release 1.6's layout byte for byte. Figures come from run r83, ``make signoff`` from a clean checkout of the release
commit (runs record "r76 to r84: release 1.7").

What changed, and why:

- One set of functional constraints serves both grades: it takes the ``clk`` period from
  ``CORE_CLOCK_PERIOD``, which each sign-off configuration's functional mode and each design's flow settings
  give, with ``axil_clk`` at twice it. ``signoff/lumbini_sync_90mhz.toml`` signs off the base's build at
  90 MHz beside ``signoff/lumbini_sync.toml`` at 75 MHz, on the same feed points.
- Synthesis at 11.111 ns and the flow's repair close the datapath without a pipeline cut: release 1.5's
  layout timed at 90 MHz had 994 endpoints below zero (worst -1.460 ns), mostly ripple-carry adders that
  synthesis at 13.333 ns had left, and release 1.6's RTL at 90 MHz met setup at +0.478 ns (run r77). No register
  was added, so the latency and STATUS.IDLE are as before, and the power at 75 MHz rises by the upsizing alone.
- The replay takes ``m_axis_tready`` only as the last select between values worked out for both of its
  levels (``GRADE_90MHZ``, default 1). At 90 MHz the ready's paths into the replay's counters left no room for
  hold delay, and r77 missed hold at ff by 0.226 ns (design review G3 keeps the derivative's structure).
- The scan ports get a functional budget of 2.0 ns, derived from the chip's use of them (held and unread in
  functional mode), in place of the tester's 10 ns, which left 0.7 ns at 90 MHz (G4). The integration notes
  state the requirement on the chip. The derivative's flow keeps release 1.6's 10 ns, under which its layout
  was made, so that it rebuilds byte for byte.
- The tree takes up to 0.20 pF above the leaves (0.18 pF), which keeps six ``clk`` levels on every 90 MHz
  placement, where the base's settings gave seven on one of them and put its latest register at 3.397 ns
  (G2). A root of 0.33 pF, tried first, kept six levels but drove a top driver 1,300 µm down the trunk at
  0.528 ns of clock slew (run r79).
- ``make signoff`` signs off the base at both grades and the derivative, and checks the derivative's
  synthesized netlist and final DEF against release 1.6's (``make check-released``). CI runs the early
  sign-off of both grades on the base's 90 MHz placement.
- The README is short, and the make targets and checks are described in ``doc/building.rst``.

The base at 90 MHz: setup +0.430 ns at ss, hold +0.045 ns at ff and +0.458 ns at ss, ``clk`` mean
2.864 ns with the registers at 2.350 to 3.317 ns and the SRAM clock pins up to 2.750 ns, 1.692 ns of
half-cycle read slack, clock slew 0.440 ns, 198 of 198 trunk nets on the rule, SRAM address pins at
0.0386 ns, IR drop 0.42% at 9.6 mW a macro, 1,008 spares (144 flip-flops) with the farthest logic cell
193.0 µm from a full cluster, 16 chains, 45.8% utilization after the scan swap (45.1% in release 1.5),
125 cycles of latency, and 157.0 mW. At 75 MHz the same layout gives setup +2.652 ns and 130.9 mW
(release 1.5: 128.7 mW; the goal is at most 135 mW) with 0.35% of IR drop. Power and IR are estimates.

Status
~~~~~~

From a clean checkout of the release commit fcb66d3, ``make signoff`` (run r83) rebuilt the base's layout at
90 MHz and the derivative's r64 layout byte for byte, gave ``SIGNOFF PASS lumbini_sync_90mhz``, ``SIGNOFF PASS
lumbini_sync`` and ``SIGNOFF PASS lumbini_sync_n64``, each from its whole sign-off with the record, passed
every project check of both designs and exited 0 in 1 h 46 min 27 s. CI of both designs takes 19 min 9 s (run
r84). Nothing is open in ``signoff/pending``, and no bench run misses, so the project holds no ``tb/pending``. Release 1.6 stays at its
release commit 0ee6b1b, which this release did not change and did not build again.

Listed weaknesses:

- The base's hold at ff is +0.045 ns, on ``s_axis_tvalid`` into the input stage, below release 1.5's
  +0.062 ns: the stream inputs' window at 90 MHz (5.8 ns late, 0.5 ns early) is the tightest margin of the
  layout. The derivative's hold at ff stays +0.048 ns and its clock slew 0.494 ns, 6 ps inside the limit.
- The flow's estimate reads the base's tree 0.149 ns below the sign-off extraction (2.715 ns against
  2.864 ns at ss; 0.112 ns in release 1.5), and the derivative's 0.076 ns below.
- The SRAM half-cycle reads keep 1.692 ns at 90 MHz (2.803 ns at 75 MHz), less than the plan's 2.1 ns.
- The core reset's clears into ``axil_clk`` meet one cycle only through the front end's gating: timed as if
  ``core_running`` could be 1, the base's worst is -0.867 ns at ss at 90 MHz and the derivative's -0.677 ns.
  With it at 0 no path is left, which rests on ``make reset-clear``'s check of the RTL's ``ready_reset`` run,
  not on the routed netlist or a proof. Within ``clk`` a core reset's clears settle up to 6.4 ns beyond one
  cycle at 90 MHz, well inside the 9 cycles of the minimum reset length.
- The scan ports' functional budget of 2.0 ns is a requirement on the chip (integration notes, Scan), which
  the block cannot check. The derivative's layout is made under release 1.6's 10 ns scan budget and signed off
  under 2.0 ns.
- Mutants that survive the draw (the base's 19, a ``drain`` bit of the input stage, and the derivative's 103) are
  shown to change no output by reasoning, and 103 also by the differential runs, not by a proof.
- The macro's word line after an access is not simulated; the testbench's check of unknown inputs acts only
  in four-state runs; metal density fill is left to the chip; IR drop is static only; the flow's routed slew
  repair trusts its own extraction within 15%.

Between releases 1.6 and 1.7
----------------------------

No design input has changed since release 1.6. ``make output-trace`` runs every testbench run on the RTL and
on a copy whose down-chirp multiplier's ``out_valid`` has no reset, the derivative's surviving mutant 103, and
compares every output of the core. Both designs give the same outputs in all twelve runs, with the change
reached at 17 ``clk`` edges (run r71). The check is one of CI's and of ``make signoff``'s, which passes for both
designs with it and rebuilds both final DEFs byte for byte (run r73). Release 1.4 was rebuilt again from its
commit a414939 to the same final DEF and passes its sign-off (run r70).

The resets' clears are now timed and checked (runs record "r74 and r75"). ``make check-clear-paths`` times
every path from a reset through a register's clear or preset arc on the final layout at three corners, and
``make reset-clear`` checks on the RTL that the front end's registered warning is low from an earlier step at
every clear of ``core_ready``. The core reset's clears reach ``axil_clk`` only through gates that this
registered warning holds shut: timed as if they did not, the derivative's worst would miss one cycle by
0.677 ns at ss (the base's meets it by 0.442 ns). Both checks are among ``make signoff``'s, which passes for
both designs with them and rebuilds both final DEFs byte for byte (run r74); ``make reset-clear`` is also in CI.

Release 1.6
-----------

Release 1.6 adds the derivative ``lumbini_sync_n64``, the same design at N = 64 on an outline of its own, for
modems that need the longer transform's detection gain, and keeps the base exactly as released: the base's
RTL elaborates to release 1.5's netlist, and its layout rebuilds to release 1.5's final DEF byte for byte
(run r65). Its figures come from run r64, the derivative's layout and its whole sign-off (runs record "r63 to
r69: release 1.6").

What changed, and why:

- ``rtl/lumbini_sync_n64.sv`` instantiates ``lumbini_sync`` at ``FFT_LEN`` = 64 as ``u_core``, with the base's
  ports. At N = 64 the register file resets THRESHOLD to 0x0300, which the model puts below every preamble half
  a sample off an output (815 and up) and above all but about one noise output in a million. Every other
  length keeps 0x0480.
- The model writes the derivative's cases into ``tests/cases/n64``, and the testbenches run them on the
  derivative under the define ``LUMBINI_SYNC_N64``; the base's cases stand as released.
- The flow takes a design (``DESIGN``): its length, description, build folder and instance prefix stand in
  ``designs/NAME.mk``, its outline, channel widths and clock tree loads in ``flow/NAME.mk``. The derivative's
  west channel is about twice the base's, for the input stage and forward transform that grow most, and its
  tree takes 0.18 to 0.22 pF above the leaves and 0.33 pF at the root to keep six levels (design review D1).
- The IR feed points stand in each design's own sign-off configuration, from its own floorplan (D2), and
  ``make check-power-sources`` holds them to it. The scripts that find objects by name take the instance
  prefix from the design's settings, and the scan tail pattern is anchored (D3).
- ``make signoff`` and ``make ci`` take both designs. ``make report-sram-paths`` gives the SRAM read slack and
  the hold into the SRAM inputs, and ``make clock-tree-plan`` sets plans under either design's settings side
  by side.
- The specification's latency bound counts a carrier shift of k samples as 2k cycles: 141 cycles for the
  base at its reset values, 207 for the derivative, where earlier releases gave 133 (D6).

The derivative meets every target of the base: setup +0.363 ns at ss, hold +0.048 ns at ff and +0.427 ns at
ss, ``clk`` mean 2.791 ns with the registers at 2.145 to 3.170 ns and the SRAM clock pins up to 2.774 ns,
3.704 ns of half-cycle read slack, clock slew 0.494 ns, 231 of 231 trunk nets on the rule, SRAM address pins
at 0.0381 ns, IR drop 0.38% with its own feed points, 1,106 spares (158 flip-flops) with the farthest logic
cell 193.7 µm from a full cluster, 16 chains, 191 cycles of latency, and 144.6 mW of power as an estimate
(the base 128.7 mW). Its worst clock slew lies 6 ps inside its limit, at the reference table's ``clk1``.

Status
~~~~~~

Run r64 gives ``SIGNOFF PASS lumbini_sync_n64: 29 passed``, and its hand-off views and every project check
pass. From a clean checkout of the release commit 0ee6b1b, ``make signoff`` (run r68) rebuilt the base's
release 1.5 layout and the derivative's r64 layout byte for byte and gave ``SIGNOFF PASS lumbini_sync: 30
passed`` and ``SIGNOFF PASS lumbini_sync_n64: 30 passed`` with the lock and record checks, the views and every
project check of both, and exited 0 in 65 minutes. CI of both designs takes 13 min 31 s (run r69). Nothing is
open in ``signoff/pending``.

Release 1.5
-----------

Release 1.5 is a new base layout for power, made from synthesis on the outline, floorplan, pins, power grid,
trunk rule and spare plan of release 1.4, with no change of function: the testbench and test cases are release
1.4's, unchanged, and pass. Its figures come from run r57, the layout and its whole sign-off (runs record "r49
to r58: release 1.5").

What changed, and why:

- Each ring bank's ``clk0`` passes a clock gate enabled by the bank's registered select, so a bank is clocked
  only at the edge of a write or read and at the edge after it. The plan's power table (release 1.4, r46)
  gave 16.7 mW of the ring SRAMs' Liberty clock energy in every cycle, for banks selected in 6.8% of the
  workload's cycles. The edge after each access closes it: the macro ends an access only at its next rising
  clock edge, and a clock stopped low would hold its word line on (design review U5).
- Each bank's 32 read capture registers load only in the cycle after the bank is read, under a gate of their
  own (0.79 mW in r46).
- 22 groups of registers that share an enable and are idle in most cycles, in the peak searches, the
  estimator, the replay, the register file, the AXI4-Lite front end and the input stage, stand behind gates
  (1,298 registers; 1,056 enable flip-flops drew 4.0 mW in r46). The ring's write data register was gated in
  the first layouts and is not: its registers stand at all eight banks, and its gate's enable missed the slew
  limit in run r52.
- The clock tree planner treats a macro pin behind a gate as a macro, with the gate in the SRAM driver's place
  at the second level (design review P2). The root at the pin drives the top level of the tree itself, and the
  tree converges where the longest route from the pin to a sink is shortest; with the new gates the tree had
  become one level deeper or heavier, and its east half 0.15 to 0.3 ns later (runs r51 to r56). The flow aims
  the mean at 2.75 ns by its estimate, so that the SRAM clock pins stay within 0.1 ns of release 1.4's. The
  tree's drivers stay clkbuf_16 (design review P1).
- The sign-off configuration holds power to at most 135 mW as a goal, ``make power-parts`` splits the power by
  part and by clock gate, ``make ring-gating`` tests the ring's gating at every edge, and the spare check
  counts its share over the layout's own logic cells.

Power is 128.7 mW (an estimate, on the grounds of release 1.4's figure), against 150.8 mW in r46 and the
goal of at most 135 mW. Setup (+0.485 ns at ss), hold (+0.062 ns at ff, +0.444 ns at ss), the clock tree
(``clk`` mean 2.780 ns, within 3.0 ± 0.25 ns, latest register 3.151 ns, ring SRAM clock pins up to 2.757 ns
with 3.215 ns of half-cycle read slack, the reference table's 2.917 ns), clock slew (0.401 ns), the trunks
(216 of 216 on the rule), the SRAM address pins (0.0393 ns by the sign-off), IR drop (0.35%) and utilization after the scan swap (45.1%) meet every target; cell
area is 642,262 µm². All 1,008 spares (144 flip-flops) are free, the farthest logic cell 191.5 µm from a full
cluster. The pins, their order and shapes are those of 1.2. The ``clk`` mean lies 0.03 ns above the lower
end of its tolerance, which the SRAM clock pins' aim leaves, and the registers spread from 2.089 to 3.151 ns.

Status
~~~~~~

Run r57, the layout and its whole sign-off with the record of figures, gives ``SIGNOFF PASS lumbini_sync: 29
passed`` with the power goal, and the hand-off views and every project check pass, ``make ready-reset``,
``make netlist-bench`` and ``make ring-gating`` included, so ``make signoff`` exits 0. From a clean checkout of the release commit a3398a4, ``make signoff`` (run r58) rebuilt the same layout (the same final DEF as r57) and gave ``SIGNOFF PASS lumbini_sync: 29 passed`` with the record check, the views and every project check, and exited 0. Nothing is
open in ``tb/pending``.

After the release commit, two of the project's own checks became stricter, with no change of RTL,
constraints, flow or layout (runs record "r59 to r62: checks after release 1.5"). The view check requires every
clock-to-output arc of each timing model to be shorter at ff than at tt and at tt than at ss, as models written
one corner a session are, and fails on a fast model that carries the slow corner's delays. The SRAM pin check
opens the tie outputs in its session, so that it times the reference table's ``addr1[7]``, whose inverters
start at a tie, as the sign-off does (0.0393 ns, where it had read 0.0010 ns). ``make signoff`` from a clean
checkout of f27432e (run r62) rebuilt the same layout and passed with both.

Release 1.4
-----------

Release 1.4 is a new base layout, made from synthesis on the outline, floorplan, pins, power grid, clock
structure and spare plan of release 1.2, for two RTL changes. Its figures come from runs r44 (layout) and r46
(sign-off) (runs record "r43 to r48: release 1.4").

What changed, and why:

- ``ls_replay`` holds release 1.3's overwritten marks, which 1.3 made as a metal-only ECO, with the rule of
  the specification (Ring and replay) unchanged. The second entry's mark is now set only while the entry holds
  a frame, where 1.3 also set it from a stale start in an empty entry, which did no harm.
- ``ls_reset_sync`` of the core has three ``clk`` stages after its synchronizer, ahead of the scan bypass, and
  gives the synchronizer's output as the core reset warning. ``ls_axil`` registers its readies low on the
  warning and reads ``core_ready``, the acknowledge, the response and the interrupt level only while the
  warning it last registered is high. In 1.2 and 1.3 a ready could be high at an ``axil_clk`` edge inside a
  core reset (``make ready-reset`` failed). The cure listed in 1.3, two stages, was one cycle short, and
  stages after the bypass would reset the core in mid-shift. A core reset now reaches the core logic three
  ``clk`` cycles later than before, transfers not answered by the first ``axil_clk`` edge after the warning
  are answered SLVERR, and the readies rise again at a given edge after the reset (specification, Clocks,
  resets and modes).
- The AXI4-Lite minimum reset length is 7 ``axil_clk`` cycles (6 before), because a table access taken at the
  reset's edge holds the acknowledge to the sixth ``clk`` edge. ``scan_mode`` changes only while both resets
  are low and the clocks are stopped (the entry and exit sequence of the specification).
- The testbench's two clocks rise in one time step, as the timed circuit samples them, where ``axil_clk``
  trailed by 0.3 ns and every path from ``clk`` to ``axil_clk`` was one cycle optimistic at shared edges. The
  bench follows the new reset rules in every run, ``held`` and ``ready_reset`` join the sign-off's bench, and
  the bench fails on any unknown input it drives. ``make netlist-bench`` runs every run in four states on the
  routed netlist, as one of ``make signoff``'s own checks.
- Release 1.3's ECO configuration, patch and patch script leave the build and CI. The ECO routing stage stays
  for a later fix on release 1.4's spares, and three of its checks were mended after they passed bad inputs.

Setup (+0.214 ns at ss), hold (+0.115 ns at ff), the clock tree (``clk`` mean 3.008 ns, latest clock pin
3.220 ns, SRAM clock pins 2.942 ns), clock slew (0.321 ns), the SRAM address pins (0.0380 ns), IR drop (0.38%)
and utilization (45.4%) meet every target; power is 150.8 mW and cell area 645,863 µm². All 1,008 spares
(144 flip-flops) are free, the farthest logic cell 191.3 µm from a full cluster. The pins, their order and
shapes are those of 1.2.

Status
~~~~~~

Run r46, the whole sign-off of r44's layout with the record of figures, gives ``SIGNOFF PASS lumbini_sync: 29
passed``, and the hand-off views and every project check pass, ``make ready-reset`` on the RTL and the routed
netlist included, so ``make signoff`` exits 0. From a clean checkout of the release commit a414939, ``make
signoff`` (run r48) rebuilt the same layout (the same final DEF as r44) and gave ``SIGNOFF PASS lumbini_sync:
29 passed`` with the record check, the views and every project check, ``make netlist-bench`` among them, and
exited 0. Nothing is open in
``signoff/pending``.

Release 1.3
-----------

Release 1.3 fixes the replay of frames queued through a long output stall, as a functional ECO in metal and
vias on release 1.2's routed layout. A queued frame whose start is overwritten while ``m_axis_tready`` stays
low is now sent as its single cut beat however long the stall, for the head of the queue and for the frame
behind it; 1.2 replayed such a frame from the data 65,536 samples later once the write count ran 32,768
samples past the frame's start before the stall ended. Its figures come from run r41 (runs record "r41: ECO of release 1.3 on release 1.2's layout").

What changed:

- The frozen RTL stays in ``rtl/`` and the flow is unchanged, so ``make`` rebuilds 1.2's layout exactly. The
  change to ``ls_replay`` is ``eco/release_1_3.patch``, applied to a copy by ``make eco-source``.
- ``flow/eco1_patch.tcl`` writes the change into 1.2's final database in 24 spares of clusters 38, 33 and 18,
  and the ECO's routing stage routes only the 44 nets whose pins changed, holding every other wire, the clock
  trunks included. No cell is added, removed, moved or resized (the sign-off's frozen check).
- ``signoff/lumbini_sync_eco1.toml`` signs off the ECO with the same limits, a frozen-layer check against 1.2's
  final layout and goals of no cell changed and at most 44 nets rerouted; its equivalence check proves the
  ECO's netlist equal to the patched RTL's synthesis. ``make signoff`` builds and signs off 1.2, then the ECO.
- The specification and the interface state when a frame leaves the queue (at its last read, four cycles
  before its last beat without back-pressure), FRAME_OFFSET's range and the outcome outside it, and what
  samples closer than two cycles do. The testbench follows the queue rule in every run and has new runs
  ``close`` and ``held`` (the ECO's bench), and new cases catch two mutants that 1.2's bench let through.

Setup (+0.419 ns), hold (+0.094 ns), the clock tree (``clk`` mean 3.014 ns, latest clock pin 3.322 ns, SRAM
clock pins 3.090 ns), clock slew (0.341 ns), the SRAM address pins (0.0373 ns) and IR drop (0.39%) stay as in
1.2; power is 151.8 mW. 984 spares (142 flip-flops) remain.

Status
~~~~~~

``make signoff`` from a clean checkout of the release commit 32c31ec (run r42) rebuilds release 1.2's layout
exactly (the same DEF as r38) and gives ``SIGNOFF PASS lumbini_sync: 29 passed``, then makes the ECO (the same
DEF as r41) and gives ``SIGNOFF PASS lumbini_sync_eco1: 30 passed`` with the record of figures, and the hand-off
views and every project check pass on both layouts, so ``make signoff`` exits 0.

Still listed: an AXI4-Lite ready can be high at the first ``axil_clk`` edge after a core reset takes effect,
and a transfer taken there is answered SLVERR (``make ready-reset``, in ``signoff/pending``); clearing the
readies from the core reset broke the port's handshake timing, and the cure changes the base layers. The two
mark registers are off the scan chains. The items that 1.2 listed stand.

Release 1.2
-----------

Release 1.2 puts a spare-cell fabric into the base layout for later fixes in metal only, adds timing models
of scan shift to the hand-off, checks the places of the hand-off pins, and closes the weaknesses that release
1.1 listed. The RTL is unchanged (frozen at commit 7464120), as are the synthesized netlist and the outline.
Its figures come from run r38, whose layout the flow of commit dc9abd8 makes (runs record "r34 to r39:
spare-cell fabric, SRAM clock pins, routed slew repair and release 1.2").

What changed:

- 72 spare clusters, each with an inv_2, inv_4, buf_2, buf_4, nand2_2, nor2_2, and2_2, or2_2, xor2_2, mux2_2,
  a21oi_2, o21ai_2 and two sdfrtp_1 on one tie cell: 1,008 spares (144 flip-flops), 2.5% of the logic cells
  of synthesis, fixed before the first global placement. Every logic cell has a cluster with every spare type
  within 200 µm (190.9 µm farthest in r38), which ``make check-spares`` measures. ``doc/spare_cells.rst`` lists
  every spare, and the integration notes say how a fix uses them.
- SRAM clock pins hang from the second level of the ``clk`` tree, beside the leaf drivers, because sign-off
  reads them at late arrival. The latest SRAM clock pin is 3.089 ns at ss (3.343 ns in 1.1, and 3.398 ns on
  the first layout with the spares).
- The last global route makes one pass against congestion and the last repair on it keeps 30% of slew margin,
  and after detailed routing the flow repairs slew on its own extraction and routes only the changed nets
  again. The denser placement that failed in 1.1 (2.04 ns on a rerouted repair net, r32) passes with the
  fabric (r39), and so does the release layout, which without the routed repair had five pins over the limit
  (r36).
- The hand-off has shift-mode timing models at ss, tt and ff beside the functional ones, named by mode and
  corner, and the view check compares every LEF pin's layers and rectangles with the DEF and the GDS.
- ``make check-grade`` runs on the final database and requires the grade script to rule as many nets as the
  trunk check finds, and more than none; the script passes over antenna diodes, which had made the port net
  of ``axil_clk`` a leaf.
- ``make read-rc`` reads the flow's wire values on any routed layout. On r31 and r38, which they were not
  fitted to, they stay within the fit's spread but for met2 resistance on r38 (+0.17%), and were not refitted.

The spares and the routed repair add 20,550 µm² of cell area (650,747 µm² against 630,197 µm² in 1.1), of
which the spares and their ties take 11,531 µm². Power at tt is 151.7 mW (150.8 mW in 1.1), and leakage
0.1516 mW in both, since the spares leak 5.3 nW at tt (7.2 µW at ss_100C_1v60). The cells take 55.1% of the
core less the macros (53.4% in 1.1), and the utilization after the scan swap is 45.3%, as before.

Status
~~~~~~

``make signoff`` from a clean checkout of the release commit fe2fbb8 (run r40) rebuilds r38's layout exactly
(the same DEF) and gives ``SIGNOFF PASS lumbini_sync: 29 passed``, with the record of figures passing, the
hand-off views (VIEWS PASS) and every project check, so ``make signoff`` exits 0 and the block is signed off.

Still listed: the latest ``clk`` register is 31 ps under the release's 3.35 ns aim; the routed slew repair
trusts the flow's own extraction within a 15% margin; the wire values were read on r38 and not refitted; the
shift models carry the data ports' arcs too, and capture mode has no model; metal density fill is not done at
the block level. The fabric has not yet served a fix.

Release 1.1
-----------

Release 1.1 closes the SRAM address pin transition, balances the clock gates against the buffers of the
``clk`` tree and gives the tree margin under its cap, builds the tree against wire parasitics fitted to the
sign-off extraction, and mends two defects of the long-life grade script. The RTL is unchanged (frozen at
commit 7464120) and so is the synthesized netlist. Its figures come from run r31, whose layout the flow of
commit ca2fe3b makes and whose whole sign-off ran at the same commit (runs record "r18 to r32: SRAM address
pre-drivers, light clock gates, fitted wire parasitics and a second placement").

What changed:

- Each SRAM address pin's clkinv_16 has two inverters ahead of it (clkinv_8, then clkinv_16) in place of a
  buf_16, and every pin inverter takes its site before any chain does. Worst pin 0.0378 ns at ss (0.0427 ns
  in 1.0). The SRAM views are now the kit's own, with the 0.04 ns limit, in synthesis, layout and sign-off,
  and the ``[[timing.macro_pin]]`` exception is gone.
- Clock gates drive at most 0.04 pF, where a gate takes what a buffer takes at 0.18 pF; buffers under a gate
  move toward the tree's centre like those above; the planner's load estimate routes round macros; the tree
  converges on the side of the reference table that faces the clock pin; and each tree takes the lightest
  load above the leaves (0.14 to 0.18 pF) that keeps its fewest levels. ``clk`` at ss: mean 3.001 ns, 2.616
  to 3.335 ns (3.070, 2.711 to 3.443 ns in 1.0), macro clock pins 3.343 ns, clock slew 0.313 ns; on another
  placement (r32) 3.247 and 3.340 ns. ``axil_clk`` is matched to the nearest delay stage (2.949 ns).
- The layout flow estimates wires with per-layer resistance and capacitance fitted to the sign-off
  extraction of r14, at ss and at ff (``scripts/correlate_rc.py``, ``flow/set_rc.tcl``); its estimate of the
  tree moved from 0.254 ns to 0.055 ns below sign-off on average, and it builds ``clk`` to 3.0 ns.
- The grade script reads ``APPLY_CLOCK_TRUNK_RULE`` by value (0 or 1) and stops with an error that names the
  SRAM views when they are not loaded, where it skipped their derate without a word; ``make check-grade``
  shows both.

Status
~~~~~~

``make signoff`` from a clean checkout of the release commit 04e49d3 (run r33) rebuilds r31's layout exactly
(the same DEF) and gives ``SIGNOFF PASS lumbini_sync: 30 passed``, with the hand-off views (VIEWS PASS) and
every project check passing, so ``make signoff`` exits 0 and the block is signed off.

Still listed: metal density fill is not done at the block level, and density was not checked. The denser
placement run for the clock tree alone (r32) failed the data slew limit on one scan net routed 2,386 µm; the
release layout has no such net.

Release 1.0
-----------

Release 1.0 hands the block to chip integration. Its figures come from run r14, whose layout the flow of
commit de39873 makes from the RTL frozen at commit 7464120, and whose whole sign-off ran at commit 876abb9
(runs record "r14: whole sign-off and exit criteria"). Later commits change documents, pictures and the
records, and keep the flow of de39873.

The release contains:

- the RTL, the top-level testbench and the unit benches, the reference model and its cases
- the constraints of the functional and shift modes and the long-life grade script, each exception with its
  reason (specification, Constraints)
- the synthesis, scan, floorplan, power grid, placement, clock tree, routing and repair scripts, which
  rebuild the layout with ``make final``
- the sign-off configuration with the locked limits and the pending list
- ``make handoff``, which builds the GDS with the SRAMs merged, the routed netlist with and without supply
  pins, a LEF abstract, Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC
  of each mode, and checks that the views agree on the ports
- the integration notes and the pin order (lumbini_sync pin order, generated from r14's DEF)

Status
~~~~~~

``make signoff`` from a clean checkout rebuilds r14's layout exactly (the same DEF) and gives
``SIGNOFF PASS lumbini_sync: 30 passed``, with the hand-off views and every project check passing but one
(runs table, r17). The block is therefore not signed off: the missed check stays in ``signoff/pending``.

============================ =================================================================
miss                         figure
============================ =================================================================
SRAM address pin transition  0.0427 ns worst at ss against the SRAM views' 0.04 ns, 18 of 88
                             pins; sign-off holds these pins to the constraints' 0.75 ns
============================ =================================================================

Metal density fill is not done at the block level, and density was not checked.

Changes since the first whole sign-off (r11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock trees are the project's own, built level by level from the sinks: the ``clk`` mean is 3.070 ns
  at ss (3.461 ns in r11) and the latest register 3.443 ns (3.621 ns).
- Every clock trunk net is routed on met3 and met4 with the double-width rule (45 of 177 were not).
- The router keeps clear of contacts that the cells' LEF leaves out, which removed the ct.1_b markers.
- Each SRAM address pin has a clkinv_16 with a buf_16 of its own (0.089 ns to 0.0427 ns).
- The FFT unit bench and the scan shift run in the team's simulator.
- The layout flow redoes a stage only when the content of its inputs changes.
