lumbini_sync design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it (area and pins against the floorplan, timing budgets across boundaries and corners, clock and power, and
the design's own hazards). A second review of the plan added cases C1 to C4. Each row gives the failing
case, its severity, the fix taken into the specification, and the test or run that covers it. Bench runs are
those of the top-level testbench (Testbenches, Runs); unit tests are named by file.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - O1
     - An inverse FFT built as the forward structure with conjugate twiddles reads bit-reversed bins as
       natural order; a lone bin 1 of a 4-point stream comes out as bin 2, and a chirp at lag 10 peaks at
       lag 27 with less than half its height.
     - ``ls_fft`` has two forms: decimation in frequency forward, decimation in time inverse with the
       rotations ahead of the butterflies.
     - unit bench ``tb/ls_fft_tb.sv`` (each form at N = 32, 64, 128 against the model); bench detection runs
   * - O2
     - The window energy for the threshold was formed as samples arrived and used 180 to 211 cycles later
       without storage, so the threshold used the energy of other samples: a preamble followed by silence
       crossed at noise lags, one followed by strong data was missed.
     - The energy of each sample's window is kept in an energy queue shared by both branches and read with
       the correlation output of the same window.
     - bench run ``detect`` (cases ``silence_after``, ``strong_after`` and ``half_sample``)
   * - L1
     - An asynchronously asserted reset cleared registers feeding the other clock domain at an untimed
       instant, so a register write in flight could land mangled.
     - Both edges of each reset pass through the domain's synchronizer, the chip keeps both clocks running
       in reset, the register file copies address and data when it takes a request, and the minimum reset
       lengths include the synchronizers.
     - recovery and removal at sign-off; bench run ``resets`` (each reset in each cycle of a transfer)
   * - L2
     - The reference table's port 0 serves the host and the down-chirp multiplier; a table write right after
       the disable write could meet the multiplier's reads, and a restart with half a block in the delay
       lines could raise a false detection.
     - Disable takes effect at a block boundary and sets STATUS.IDLE once the reads have stopped; table
       accesses before that get SLVERR; a restart ignores the outputs of its first two blocks.
     - bench run ``restart`` (table write in the first cycle after disable, access while enabled, restart,
       STATUS.IDLE within its bounds)
   * - L3
     - Back-to-back frames could be detected while the previous frame was still replayed, and read slots
       lost under back-pressure were never recovered.
     - A two-entry frame queue, banks interleaved on the low count bits, and replay reads in any cycle whose
       bank is not being written, up to one a cycle.
     - bench runs ``stalls`` (case ``back_to_back``, stalls of 1,000 cycles) and ``overflow``
   * - L4
     - A lone noise crossing in one branch was paired with an unrelated peak thousands of samples away,
       giving a nonsense carrier estimate and replaying stale data.
     - A down-chirp peak pairs only within S ± D of the stored up-chirp peak; unpaired peaks are counted.
     - bench run ``detect`` (case ``noise_cross``); case ``pairing_edges`` (down-chirp peaks just outside
       S ± D)
   * - L5
     - Timing as the plain mean of two ring addresses failed across the wrap, starting the replay 2,048
       samples off.
     - Timing and spacing in modular arithmetic on 16-bit sample counts, extended to 16.8 fixed point.
     - bench run ``detect`` (case ``wrap``)
   * - B1
     - The SRAM address pins allow 0.04 ns of transition, which no buffer meets at ss, and a bus shared by
       eight banks cannot meet at all.
     - A dedicated size-8 or size-16 inverter at every address pin inside the wrapper, each bank its own
       address net, wmask0 tied high.
     - slew at every SRAM pin at ss after placement (``runs/``)
   * - C1
     - The clock insertion delay had only an upper limit, so a tree of 2.3 ns passes here while the
       neighbours, built to 3.5 ns, miss setup on the sample input by 1.2 ns.
     - A target mean insertion delay with a tolerance at both corners, included in the port budgets
       (Clock and power).
     - not built yet: the insertion delay report on the routed database
   * - C2
     - A later, weaker up-chirp echo replaced the stored up-chirp peak, so the frame started at the echo.
     - A newer up-chirp peak replaces an unpaired one only if its metric is larger; the stored peak expires
       after S + D + 32 output positions.
     - bench run ``detect`` (case ``echo``)
   * - C3
     - Estimates left with their frame through the replay queue, so under back-pressure they came long after
       the 520-cycle limit.
     - The ``est_`` ports are driven by the estimator as soon as an estimate is formed, with a tag that the
       frame carries on ``m_axis_tuser``.
     - bench run ``overflow`` (the latency of every estimate, formed while the replay is held)
   * - C4
     - A queued frame could be overwritten before its first beat, and a full queue had no rule.
     - Queued frames are checked for overwriting and sent as one beat marked first, last and cut short; a
       frame that finds the queue full is dropped with STATUS.DROP and an interrupt.
     - bench run ``overflow`` (lost frame, cut beat and drop)

   * - L3b
     - With the write winning every bank conflict and reads in order, a replay that is behind the writer
       locks onto it once the two counts are equal modulo eight: every write cycle blocks the read, and
       the replay runs at exactly the input rate, so the backlog of a stall never clears while samples
       arrive. Found by the bench's stall run after the first RTL.
     - The read wins a bank conflict and the write follows one cycle later from a one-entry buffer.
     - bench run ``stalls`` (read slots after stalls of 1,000 cycles)

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - id
     - failing case
     - fix
   * - O3, B2
     - The latency table added a block wait and a spill that cannot coincide, and left out the output's
       position in the block.
     - Blocks enter the FFT at their first new sample; the latency is derived in the specification and the
       bench measures it at every block position.
   * - O4
     - Radix-2² needs an even log2 N, which 32 and 128 lack.
     - One radix-2 stage completes the pipeline; the FFT unit bench runs all three lengths.
   * - O6
     - A combinational path from an ``s_axil`` input to an output has -0.33 ns.
     - Every ``s_axil`` output and ``irq`` comes from an ``axil_clk`` register.
   * - O7
     - ``axil_clk`` trails ``clk`` at the ports by up to 0.57 ns, so aligned clocks make hold optimistic.
     - A source latency range on ``axil_clk`` in the constraints.
   * - O8, B3
     - Utilization named no stage, left out taps and underestimated the scan flop.
     - Measured right after the scan swap, taps included; outline from the first synthesis.
   * - O9, B7
     - ``axil_clk`` was on no edge.
     - South, with the AXI4-Lite pins.
   * - O10, L-a, B4
     - Port 1 pins of the outer banks face the core edge, with no row beside them for ties.
     - Outer banks stand about 20 µm inside the core edge.
   * - L-b
     - With 12-bit pointers a full ring reads as empty.
     - 16-bit sample counts; the ring address is the low 12 bits.
   * - L-c
     - All-zero input gives zero energy, and a non-strict compare fires on every output.
     - Strict compare and a minimum-energy register.
   * - L-d
     - A metric saturated over three lags gives a zero parabola denominator.
     - The divider is guarded and the fraction clamped to ±0.5.
   * - L-e
     - At overflow the held beat cannot change, so the frame ended short with no error on the stream.
     - An extra beat with ``m_axis_tuser[1]`` and ``m_axis_tlast`` ends the frame, with STATUS.CUT and an
       interrupt.
   * - L-f
     - A request held until the host takes its SLVERR lets a freshly reset register file perform it.
     - The front end withdraws the request at once; the register file takes one only after seeing it low.
   * - L-g
     - In shift mode the SRAM chip selects follow shifted data and write the macros.
     - Chip selects are held inactive while ``scan_mode`` is 1.
   * - B5
     - Seven of the eight up-chirp address pins of the reference table lie on its east and south edges.
     - Each address inverter is placed where its pin lies; the table has channels on all sides.
   * - B6
     - Adding 8 mW to every SRAM on top of its Liberty power overstates the requirement.
     - Kept as a deliberate upper bound and marked as an estimate.

Release 1.3
-----------

A review of the frozen RTL of release 1.2 against the interface and the specification, with a unit
simulation of ``ls_ring`` and ``ls_replay``, reported the cases below. The severity of each is given with it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - R1 (serious)
     - FRAME_LENGTH 5 with ``m_axis_tready`` held low: frame A fills the buffer and the port register, frame B
       (start 200) waits at the head with no credit, and after 40,000 samples B is replayed as six ordinary
       beats of samples 65,736 to 65,741, with no cut flag and no STATUS.CUT. The 16-bit distance had passed
       32,767 and read the start as not yet written. A frame in the queue's second entry failed the same way.
     - Release 1.3 marks a waiting frame once its start is overwritten, for both entries, and the mark goes
       with the frame to the head (Ring and replay). A metal-only ECO on 1.2's layout, 24 spares.
     - bench run ``held`` (two and four frames held for 40,000 samples and for a full turn of the count,
       released at w - F = 4,096 and 4,097), in the ECO's bench
   * - R2 (moderate)
     - With estimates 20 to 40 samples apart, the bench's drop window of four cycles round a last beat
       expected frames dropped that the RTL queued, because the RTL frees the head entry at its last ring
       read. The specification did not say when a frame leaves the queue.
     - The specification states it (at the last read or cut beat, four cycles before the last beat without
       back-pressure), and the bench's queue check follows it in every run. The RTL is unchanged.
     - bench run ``close``, in both benches
   * - R3 (minor)
     - Two samples one cycle apart, outside the specified rate but with ``s_axis_tready`` high, lose a ring
       write when a replay read delays the first, and the write count stays one behind until the next core
       reset.
     - The specification states the outcome. The front end guarantees the rate, so the RTL is unchanged.
     - not tested (outside the specified input)
   * - R4 (moderate)
     - A core reset that takes effect just before or at an ``axil_clk`` edge leaves the AXI4-Lite readies
       high for one more edge, and a transfer taken there, with the register file in reset, is answered
       SLVERR. The specification said the readies are low during either reset.
     - Open. Clearing the readies directly from the core reset moves their fall into mid-cycle, inside the
       masters' 13.3 ns budget, so it was not taken. The cure needs two more stages between the core's reset
       synchronizer and the core logic, which changes the base layers. The specification states the outcome.
     - ``make ready-reset`` (fails on 1.2 and 1.3, listed in signoff/pending)
   * - R5 (minor)
     - The sign-off's mutants check passed with three survivors: bit 5 of ``u_peak_down.metric_after``
       inverted, bit 2 of ``drain - 1`` inverted in ``ls_input``, and ``divide_count == 1`` stuck at 1 in
       ``ls_peak``. The ECO's draw added ``u_peak_up.used[5]`` stuck at 1 in the search's capture.
     - Cases ``long_window`` (WINDOW 15) and ``strong_echo`` catch the first and the last. The other two
       change no output (Testbenches, Limits).
     - bench runs ``detect`` with ``long_window`` and with ``strong_echo``

Release 1.9
-----------

Release 1.9 mends two functional faults and one untimed path of release 1.8 as delivered, each at its cause,
in one new layout of each design, signed off at both grades of the base and at 75 MHz for the derivative.
Each case below failed in the project's own checks on release 1.8 before the mend and passes after it (runs
record "r93 to r100: release 1.9").

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - E1 (serious)
     - ``lumbini_sync`` at N = 128 with THRESHOLD 0x0040 and MIN_ENERGY 1,916,928, fed full-scale samples whose
       parts round to -128 or +127: a window of 65 samples of -128 holds E = 2,129,920, which the 21-bit
       energy path kept as 32,768, below MIN_ENERGY, so no output crossed and no estimate was formed (with a
       small MIN_ENERGY, outputs would cross that must not). The specification's "2^15·65 < 2^21" was false.
     - The energy path (running sum, energy queue, threshold products and level) is 21 bits at N = 32 and 64
       and 22 bits at N = 128 (``ls_fft_pkg::energy_width``), so the base and the derivative elaborate as
       before. The model computes the exact sum at every N.
     - ``make bench-n128`` (case ``full_scale``: 51 estimates; release 1.8 gives none); the model's
       full-scale self-check at each N
   * - E2 (serious)
     - After power-up or a core reset, FRAME_OFFSET places a frame start 492 samples before count 0 (F =
       65,044). The replay read the distance w - F as a sample still in the ring and streamed the frame's 59
       beats from whatever the ring held, with no cut flag and no STATUS.CUT.
     - A flag set when the write count first reaches 4,096 after the core reset; until then a start beyond the
       write count (F before count 0) counts as overwritten and its frame is one cut beat with STATUS.CUT. The
       head test covers a frame that reaches the head from the second entry.
     - bench run ``early_start`` (after power-up, after a core reset in mid-traffic, from the second entry;
       base and derivative), in the sign-off's bench on the ``held`` run's line
   * - E3 (serious)
     - A core reset asserted alone in mid-traffic: ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast`` and ``est_valid`` fell through their registers' clears, through the reset tree, at an
       instant that no check compared with the port budgets. On release 1.8's layout that fall reached
       ``s_axis_tready`` 6.992 ns beyond the budget at ss and 90 MHz (4.770 ns at 75 MHz), inside a
       neighbour's setup window.
     - These registers take no clear from the core reset in functional mode and are lowered synchronously by
       ``port_enable``, which falls one edge ahead of the core reset, at the edges at which the clear changed
       them; the scan-mode reset still clears them at once. The AXI4-Lite reset's clears at its ports meet
       their budget and stay.
     - ``make check-clear-paths``, which now times every path from a reset through a cleared register to an
       output port against the port's budget at every corner and grade (release 1.8's layout fails it); bench
       runs ``resets`` and ``ready_reset``

Release 1.8
-----------

Release 1.8 adds production test to both designs without changing the RTL or either layout: capture is timed
in every sign-off configuration, stuck-at patterns with their coverage are generated from the routed netlists
and checked on them, and every hand-off SDC loads from the hand-off folder alone. The plan's production test
section was reviewed in two parts, each by one reviewer with no part in it: the capture mode and the hand-off
constraints from the requirements, the whole plan, the locked limits, the constraints, the sign-off files, the
hand-off target, the integration notes and the sign-off's help, with one small SDC-reading test and no flow;
and pattern generation with the scan RTL, the shift constraints and the sign-off's notes on test, with
estimates from cell counts and no run. Release 1.7 as delivered was read in the same way, with one proof and no
flow, and found the late ready equal to release 1.6's replay in every state. Run r85 is the first capture
sign-off, r86 the hand-off constraints and their check, r87 the pattern generation, r88 the pattern checks and
r91 the release commit's ``make signoff`` from a clean checkout (runs record "r85 to r91: release 1.8").

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - T1 (serious)
     - Capture as first planned timed nothing new. ``scan_mode`` acts only at the reset bypass and the SRAM
       selects, so with the resets and ``scan_en`` held every path left is a functional path at 40 ns with
       looser port budgets, and capture could not fail where functional mode passes.
     - ``scan_en`` is free in capture at the tester's 10 ns, and the protocol puts the capture pulse one test
       period after the last shift edge, so its fall is timed to every scan mux and clock gate test enable
       before the capture edge, and its rise after it before the first unload edge.
     - the capture items of each configuration's sign-off (r85, r91); ``make report-test-timing``: base
       ``scan_en`` +18.393 ns at ss to the gates, +18.711 ns to the scan flops, hold +1.221 ns at ff
   * - T2 (serious)
     - Resets free in capture would make removal checks at ff through the bypass (sdfrtp removal 0.18 to
       0.53 ns) against the 0 ns minimum that the locked test budget forces, for pulses that the protocol
       gives with the clocks stopped.
     - The resets stay released in capture as in shift. A reset pattern pulses them with the clocks stopped,
       with a dead time of one test period on each side, derived from the reset trees' delay at ss (up to
       9.3 ns) in the specification and the integration notes.
     - ``make report-reset-trees`` on both layouts (r85); the reset patterns in the pattern simulation (r88,
       r91)
   * - T3 (serious)
     - A stand-alone SDC check on worst setup and hold alone would pass an SDC that lost every output delay,
       since the worst paths start at inputs. The sign-off's port budget procedure also counts from a
       register's pin.
     - The check compares every port's worst setup and hold and the internal worst at each corner, grade and
       mode within 1 ps, with ``check_setup`` giving nothing beyond the sign-off's own constraints, and the
       hand-off SDCs name the reference pins that the sign-off chose for the layout.
     - ``make handoff`` (r86, r91): 27 sessions, largest difference 0.002 ps; fails on a copy with the
       repository's ``source`` line and on one without the output delay of ``est_valid``
   * - T4 (lesser)
     - Shift timed the test clock as one clock at both ports, while capture took a 0 to 0.6 ns offset for the
       same path.
     - Both test modes take two related clocks of 40 ns, ``axil_clk`` 0 to 0.6 ns after ``clk``, stated
       once in the integration notes as a requirement on the chip's clock unit.
     - the shift and capture items of each sign-off (r85, r91)
   * - T5 (serious)
     - A check that an untestable fault passes a pattern sample cannot fail, since the generator's own
       simulation already found no pattern for it.
     - A sample of the untestable verdicts of each cause is proved again by a miter of the good and faulty
       capture logic, built by a netlist reader of its own and solved by Z3, a solver other than the
       generator's. A disagreement fails the check.
     - ``make untestable-proof`` (r88, r91). It found every "blocked by a tie" verdict of the first complete
       lists wrong (faults on a tied net at the other value), which the generator then sent to its search.
   * - T6 (serious)
     - A sample of patterns with unloads compared cannot catch a systematically wrong generator (over-masking,
       a bus in the wrong order, errors in one class of faults).
     - Every pattern, read from the hand-off's pattern file, runs on the routed netlist with the kit's cell
       models through the protocol, with strobed outputs and unloads compared; on a sample the masked bits
       must be exactly the unknown ones in four states; about 100 claimed-detected faults of every kind are
       injected, each failing at an unmasked bit of its own pattern.
     - ``make pattern-sim`` and ``make fault-inject`` (r88, r91)
   * - T7 (serious)
     - Faults on the scan path (about 9% of all) cannot be seen by capture, and untestable faults could
       leave the test coverage's denominator.
     - The chain flush detects scan path faults by implication (``DI``). Test coverage keeps faults that are
       untestable under test conditions (``AU``) in its denominator; only ``UU``, ``TI``, ``BL`` and ``RE``
       leave it.
     - the coverage reports (r87, r91)
   * - L1 to L3 (lesser)
     - The interface gave the clocks at 75 MHz only, and the clock table had no 22.222 ns; r77 was called the
       present RTL at 90 MHz though it ran release 1.6's RTL; the runs record gave r57 at 40,546 cells once.
     - Corrected where they stood; the runs table counts standard cells without the SRAMs, as the records do.
     - the documents
   * - L4 (lesser)
     - The hand-off SDCs sourced the grade script by a repository path and the sign-off's port budget
       procedures by an absolute one.
     - As T3.
     - as T3

Release 1.7
-----------

Release 1.7 adds the 90 MHz grade of ``lumbini_sync`` on release 1.5's outline and signs the one layout off at
90 MHz and at 75 MHz, with the interface and the derivative unchanged. The plan's speed grade section was
reviewed by one reviewer with no part in it, from the requirements, the whole plan, the earlier findings, the
locked 75 MHz limits and the sign-off command's help on timing, limits and the lock, with short calculations
and no tool run. The crossings and port budgets at 90 MHz, the half-cycle SRAM reads, the macros' minimum
period, the latency, the reset lengths in cycles, shift at 40 ns and two configurations on one layout were found
to hold. Run r77 is release 1.6's RTL at 90 MHz, r78 the first with the cut, r79 and r81 the layouts of the two tree
settings that followed, r80 the derivative rebuilt, and r83 the layout of the release commit with its three
whole sign-offs from a clean checkout (runs record "r76 to r84: release 1.7").

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - G1 (serious)
     - Release 1.5's goal of 135 mW is judged at 75 MHz on the new layout, 6.3 mW above r57's 128.7 mW. A
       register clocked every cycle costs about 4.4 µW at 75 MHz with its share of the tree, and the
       datapath that needs the cuts runs in nearly every cycle, so gates help little there.
     - Cuts budgeted in power as in area (about 1,000 always-clocked registers before upsizing), existing
       stages moved before new ones are added, and power by part at 75 MHz on the first 90 MHz layout. The
       one cut adds no register; the rest is upsizing by the flow.
     - power at 75 MHz on r77, the first 90 MHz layout (129.7 mW), and by part on r83 (130.9 mW); the
       power goal in r83's 75 MHz sign-off
   * - G2 (serious)
     - r57 reaches six ``clk`` levels only at both of its settings. About 5% more sinks, or sinks spread
       further, put about 0.33 pF on the root and a seventh level, 0.2 to 0.4 ns more insertion delay.
     - The planner is run on the 90 MHz placed sinks with the base's settings. It gives six levels on r77's
       sinks and seven on r78's, whose tree put the latest register at 3.397 ns. A root of 0.33 pF kept six
       levels in r79 but drove a top driver 1,300 µm down the trunk, at 0.528 ns of clock slew. The grade takes
       up to 0.20 pF above the leaves with the root at 0.30 pF, which gives six levels on every 90 MHz
       placement with the root driving two to four top drivers, and 0.18 pF on r57's sinks. No register was added.
     - ``make clock-tree-plan`` on the sinks of r76 to r79 and r57 (runs record); the clock tree check of r83
       at every corner and mode (2.864 ns mean, registers up to 3.317 ns, slew 0.440 ns at ss)
   * - G3 (serious)
     - Cuts in shared units change the derivative's elaboration, cost about 1.2 times as many registers at
       N = 64 and land on a tree already at 0.494 ns of clock slew, for no gain at 75 MHz.
     - The cut stands behind ``GRADE_90MHZ`` of ``lumbini_sync`` (default 1, the 90 MHz structure); the
       derivative's wrapper sets 0. Its flow keeps release 1.6's scan budget, so its layout is r64's.
     - r80: the derivative's synthesized netlist (aca1c02e...) and final DEF (61678860d4c8e419...) equal r64's;
       make signoff checks both hashes (r83)
   * - G4 (lesser)
     - The project's 10 ns functional budget on the scan ports leaves 0.711 ns at 90 MHz, where a chain's last
       register needs about 1.06 ns at ss (r57's worst path, at ``scan_out[0]``, would be at -1.737 ns).
     - The chip holds ``scan_in`` steady and leaves ``scan_out`` unread in functional mode, so the ports get
       2.0 ns outside the block in both grades, with the hold check at 0 ns kept; the reason stands in the
       constraints and the requirement in the integration notes (Scan).
     - the early sign-off of both grades and the derivative (sdc, constrained), and the slack items of r83's
       sign-offs
   * - lesser
     - The derivative's clock slew (0.494 ns) and hold at ff (+0.048 ns) may not get thinner, since its layout
       must stay r64's.
     - Its layout is r64's byte for byte; its sign-off runs on it at 75 MHz.
     - r80 and r83: the same DEF; slew and hold as in r64
   * - lesser
     - The README had grown to 192 lines, with walls of text in Status and Use.
     - A short README with the design, one picture and the targets of each grade and of the derivative; the
       make targets and the listed weaknesses go to the documents (tb/README.rst, the release notes).
     - the README
   * - lesser
     - ``flow/report_clear_paths.tcl`` opened with sixteen lines on its steps and options.
     - It keeps the hazard (the timer does not follow a cleared register's output by default); the steps and
       options stand where the target is described (Makefile).
     - ``make check-clear-paths`` in r83, with its bad inputs failing

Release 1.6
-----------

Release 1.6 adds the derivative ``lumbini_sync_n64`` at N = 64 on an outline of its own, and keeps the base
as released. The plan's derivative section was reviewed by one reviewer with no part in it, from the
requirements, the plan, the earlier findings and the released project (specification, RTL, flow settings
and scripts, Makefile, sign-off files, runs r49 to r62), with short calculations and no tool run. Outline,
channel sizes, latency, datapath widths, the reference table, power and IR were recomputed and held, but for
the findings below. Run r64 is the derivative's layout and whole sign-off, r63 its first placement, and r65
the base rebuilt at the new commit, and r68 both designs signed off from a clean checkout of the release
commit (runs record "r63 to r69: release 1.6").

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - D1 (serious)
     - The base reaches six levels of ``clk`` tree only at both of its limits (0.18 pF a driver above the
       leaves, 0.30 pF at the root; 0.35 pF broke the 0.5 ns slew in r56). Scaled to about 14,100 sinks on the
       larger core, the planner adds a seventh level, and the base's seven-level trees put the latest
       register at 3.38 to 3.52 ns.
     - The derivative takes loads of its own: the lightest from 0.18 to 0.22 pF above the leaves that keeps
       the fewest levels, and up to 0.33 pF at the root (``flow/lumbini_sync_n64.mk``). The base's settings
       stay.
     - ``make clock-tree-plan``: on r57's sinks the base's settings write r57's plan byte for byte; on the
       derivative's first placed sinks (r63) the base's settings give seven levels at 0.14 pF (1,059 buffers)
       and the derivative's six at 0.18 pF (997). The clock tree check on r64 at every corner and mode: mean
       2.791 ns at ss, registers 2.145 to 3.170 ns, clock slew 0.494 ns at ss
   * - D2 (serious)
     - The shared sign-off file held the base's met5 feed points (x = 16.78 and 2,353.60 µm, 58 straps a
       rail). Included by the derivative, its top straps would get no feed and its east feeds would sit about
       100 µm inside the strap ends, and an included file cannot be overridden.
     - The points stand in each design's own configuration, written from its own floorplan by
       ``flow/power_sources.tcl``; the base's keep their values, and the shared file holds nothing that
       follows an outline.
     - ``signoff validate`` on both configurations; ``make check-power-sources`` (base: 116 and 116 points as
       on r57's floorplan; derivative: 124 and 120 points as on r64's, 62 VDD and 60 VSS straps), which fails
       with the other design's points; the IR item of r64 (0.38% at 124 and 120 points)
   * - D3 (serious)
     - Flattened under the wrapper, every name gains its instance's prefix: the SRAM pin check's weakened copy
       named ``u_reftable.u_ram...`` and would stop with "no cell", the power by part booked ring SRAMs by the
       prefix ``u_ring.``, and the unanchored scan tail pattern ``sync`` would match every register under an
       instance whose name holds it.
     - The instance is ``u_core``; the design's settings give the prefix (``INSTANCE_PREFIX``) to the SRAM pin
       check and the power by part, which fails unless it finds eight banks and the table under it; the tail
       pattern is anchored on the synchronizer instance (``(^|[.])u_sync[.]``). Pins, macros and the clock tree
       find their objects by master and pin, not by name.
     - r64's placement log gives each chain's tail (chain 15 on ``u_core.u_axil.s_axil_rdata[9]``); the
       derivative's SRAM pin check passes at 0.0381 ns and fails on its weakened copy (0.2209 ns at
       ``u_core.u_reftable.u_ram.u_macro/addr1[7]``); its power by part finds eight ring banks and the table;
       the base's chains and final DEF are unchanged (r65: the final DEF of r57)
   * - D4 (minor)
     - The widths that grow with N are the last inverse stage's rotator (17 bits) and the new forward stage
       (13 and 14 bits), not the first butterflies, as the plan said.
     - The specification's derivative section gives the widths of both lengths.
     - the FFT unit bench holds both forms to the model at N = 32, 64 and 128 (``make fft-bench``); the
       derivative's bench (r64: 16 of 16)
   * - D5 (minor)
     - The base's CI and bench times were not recorded, so the 20-minute and 40 s rules could not be checked
       with both designs.
     - Measured before the derivative was added, and with both.
     - r66: the base's CI alone on a clean clone, 6 min 24 s, its twelve runs 10.9 s in the simulator
       (``rtl_simulation_s``); r67: CI of both designs, 12 min 40 s, the twelve runs 11.4 s for the base and
       9.6 s for the derivative, against the sign-off's 40 s; r69 on the release commit, 13 min 31 s
   * - D6 (minor)
     - The plan's latency at N = 64 left out the carrier term, and its corrected figures (191 cycles at
       W = 8, 199 with SHIFT_MAX 8, 332 at the register maxima) count a shift of k samples as k cycles. A
       sample comes every two cycles and the shifted peak can still stand at the worst block position, so the
       bound is 2·DEPTH + 29 + 2·W + 2·SHIFT_MAX: 207 cycles at the reset values and 459 at the maxima (the
       base's 141 and 393, where releases up to 1.5 gave 133).
     - The specification's Latency and derivative sections give the corrected bound. Every figure stays
       within 520 cycles.
     - the derivative's bench: 191 cycles at the worst block position (``bench_latency_cycles``, r64)
   * - D7 (minor)
     - The reference table's ``addr1[5]`` becomes active at N = 64, and ``addr1[7]`` stays tie-driven
       through its inverters at 0.0393 ns in the base, 0.7 ps inside the 0.04 ns limit.
     - The SRAM pins are measured again on the derivative's layout.
     - ``make check-sram-pins`` on r64: 196 pins (108 tied), worst 0.0381 ns at ``addr1[7]``, ``addr1[5]``
       0.0363 ns; the sign-off's electrical check
   * - D8 (minor)
     - The lock held the derivative's limits before the project had a copy, so the lock check failed until
       the first commit of the release copied them.
     - Copied in the release's first commit (7c1b03a).
     - ``signoff lock``: LOCK PASS
   * - D9 (minor)
     - From release 1.5's review: hold at ff was +0.062 ns (r46 +0.115 ns) with the register clock pins over
       2.089 to 3.151 ns, and the flow's tree estimate read 0.11 ns below the sign-off's extraction where its
       wire values were fitted at 0.055 ns.
     - The derivative's offset is measured on its own tree (0.076 ns, r64), and its aim is set from it
       (specification, Derivative at N = 64).
     - r64: hold +0.048 ns at ff and +0.427 ns at ss, registers 2.145 to 3.170 ns (base r57: +0.062 ns,
       2.089 to 3.151 ns)

Release 1.5
-----------

Release 1.5 recovers power with clock gates on release 1.4's layout plan. The plan's power recovery was first
reviewed from the requirements, release 1.4's specification, RTL and sign-off reports, with Liberty lookups
(P1, P2 and the corrected estimates). The changed clock and gating design was then reviewed by one reviewer
with no part in it, from the requirements, the plan, the changed specification and the proposed enable of
every group against release 1.4's RTL, with static timing on r44's layout, Liberty lookups and the changed
tree planner on a test sink list, before the RTL was merged. The reviewer went through all 19 kinds of gated
group at reset, restart, table load, register writes, start-up and scan, found no fault in them, and found
five wrong or unclear statements (U1 to U5), which were corrected in the specification before the RTL was
merged. Rows R1 and R2 come from the review of release 1.4. Run r57 is release 1.5's layout and its whole sign-off, and r58 the same from a clean checkout of the release
commit (runs record "r49 to r58: release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - P1 (serious)
     - Resizing the clock drivers to the smallest that hold 0.5 ns at ss (clkbuf_8 and clkbuf_4 for
       clkbuf_16) adds 1.20 ns of cell delay at ss (0.41 ns at ff) on r46's worst setup path: a mean near
       4.2 ns against 3.0 ± 0.25 ns and the 3.5 ns cap, and 1.2 ns of skew against the front end and the
       demodulator, which the sign-off cannot see because it measures port budgets from the block's own mean.
       Leaf drivers alone at clkbuf_4 put a full leaf near 3.45 ns.
     - Every driver stays a clkbuf_16 (specification, Clock tree); a leaf driver may become a clkbuf_8 only
       where the clock tree check still passes, and release 1.5 makes none.
     - every driver in r57 is a clkbuf_16 (724 tree cells); the clock tree check on r57: mean 2.780 ns,
       latest register 3.151 ns, slew 0.401 ns at ss
   * - P2 (serious)
     - The tree planner listed every load of a gate's output as a plain sink, found that one SRAM pin fits
       under a gate at depth 1, and hung the ring gate among the leaf drivers, so the SRAM pin lost its
       one-stage lead over its capture registers (review estimate: latest ring pin 3.32 to 3.35 ns at ss,
       read slack about 1.9 ns, hold at bank 7 about 0.18 ns at ff).
     - A macro pin behind a gate is a macro to the planner, and the gate a level above it, in the SRAM
       driver's place at the second level (c4e5e15); release 1.4's plan comes out byte for byte the same.
     - test layouts with the ring gates: old rule 3.471 ns at the latest ring pin, setup +0.159 ns, hold
       +0.018 ns and two slew misses; new rule 2.930 ns, +0.228 ns and +0.111 ns (runs record of release
       1.5); r57: ring clock pins up to 2.757 ns at ss (r46 2.919 ns), half-cycle read slack 3.215 ns at ss,
       hold at the ring SRAM inputs 0.327 ns at ff
   * - E (minor)
     - The plan's estimates: each bank's select is high in 6.8% of the workload's cycles (3,694 writes and
       3,072 reads over 12,483 cycles), so the ring's clock energy falls to about 1.1 mW (15.4 mW saved, not
       14.6); the gated read registers save about 0.7 mW; the timing plan's 5.5 ns of half-cycle read slack
       was 2.28 ns at ss in r46.
     - Corrected in the specification (Timing plan, Power), with the closing edge of U5 (14.3 mW for the
       ring) and item 3 counted group by group (5.3 mW).
     - make power-parts on r57 against r46: ring SRAMs with their gates 16.72 to 2.16 mW (14.6 mW saved),
       capture registers 0.79 to 0.13 mW, the register groups' branches 4.76 to 0.88 mW; 128.7 mW in all
   * - R1 (minor)
     - The spare check's share divided by release 1.2's 39,970 logic cells of synthesis.
     - The share counts the layout's own logic cells (r44: 1,008 spares, 1.78% of 56,500); a layout with no
       logic cell fails the check.
     - make check-spares on r57: 1,008 spares, 1.84% of the layout's 54,756 logic cells
   * - R2 (minor)
     - The worst setup path of release 1.4 (+0.214 ns at ss) is a ripple of nine fa_1 carries in
       ``u_fft_forward`` stage 1's second butterfly, which a power release must not make worse.
     - No FFT or multiplier register is gated or changed; the transforms keep their 26 gates.
     - sign-off slack on r57: +0.485 ns at ss, worst at the ``scan_out[0]`` port; r46's path in
       ``u_fft_forward`` stage 1 is no longer the worst
   * - U1 (serious)
     - The draft defined an exact enable as one under which the group's registers load without a condition
       of their own, which the divider and the front end's request registers, labelled exact, do not allow:
       built so, the divider would reload its held peak on every step and report a position 8 to 15 samples
       late, and a second write address would overwrite a held read's address.
     - An exact enable is the OR of the group's load conditions, and registers that load at different times
       keep their own conditions (specification, Clock gating). The RTL keeps them.
     - every bench run (the divider's report and the front end's held read), on the RTL and the routed
       netlist
   * - U2 (minor)
     - The draft said enables come from registers by at most four levels, one tree level below the gate;
       gates stand one to three cells above their registers, the request enable comes from input ports, and
       the deepest enables have six levels.
     - The specification gives the enable budget and the least slack at a gate's enable (5.8 ns at ss on the
       placed design).
     - sign-off gating checks (slack, gating) on the release layout
   * - U3 (minor)
     - The draft counted 1,450 registers under the group gates and 1,706 with the capture registers; the
       RTL's widths give 1,342 and 1,598.
     - Corrected.
     - make power-parts on the release layout (registers under each gate)
   * - U4 (minor)
     - The clock tree text was still release 1.4's (26 gates, 10 SRAM pins on drivers), the old rule's
       estimate lay below its test layout's 3.471 ns, and an ss figure was applied to hold at ff.
     - The level table and the estimates restated (specification, Clock tree).
     - clock tree check on r57 (level table of the specification, Clock tree)
   * - U5 (serious)
     - The macro ends an access only at its next rising clock edge (its control logic holds the word line,
       sense and write enables with the clock low), so a bank whose gate closes after an access keeps the
       access on until its next one, on average 15 cycles in the workload and through a core reset, where
       release 1.4 ended every access at the next edge. The kit's characterisation does not cover it.
     - The bank's gate also passes the edge after each access, from a register of the select without reset,
       so every access is closed by the next edge as in release 1.4 (about 1.1 mW).
     - ``make ring-gating`` (every bank clocked at each access and the edge after it, at every edge of random
       traffic and resets); it fails on a gate without the closing edge (``edge 11: bank 0 access at edge 10 not
       closed: clk0 stopped low at edge 11``). The macro's word line itself is not simulated: the kit's model
       does not show it

Release 1.4
-----------

A review of release 1.3's reset and clock-domain design (reading, with unit simulations of ``ls_axil``,
``ls_regs``, ``ls_reset_sync`` and ``ls_sync``) found no fault in the handshake at the specified reset
lengths, but found F1 to F3 and (g) to (l) in the cure and the testbench. The changed reset design was then
reviewed again, from the requirements and the changed specification before the RTL, hunting failures of
mode changes and limits (V1 to V4, and the unclear statements S1 to S8). Runs r44 and r46 are release 1.4's
layout and its sign-off (runs record "r43 to r48: release 1.4").

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - id
     - failing case
     - fix
     - covered by
   * - F1 (serious)
     - The cure listed for 1.3, two stages between the core's reset synchronizer and the core logic, is one
       ``clk`` cycle short. With the warning at edge k on an ``axil_clk`` edge, a ready registered at k is
       still high at k + 2, where the core reset would take effect, and a transfer taken there is answered
       SLVERR (2 of 4 resets fail in the unit simulation).
     - Three stages inside ``ls_reset_sync``; only the readies fall on the warning (Clocks, resets and
       modes). Derived in both phases of ``axil_clk`` in the specification.
     - bench run ``ready_reset`` (80 core resets) and ``make ready-reset`` on the RTL and the routed netlist;
       both fail on 1.3's RTL and on a two-stage copy (runs record)
   * - F2 (serious)
     - The testbench toggled ``axil_clk`` 0.3 ns after ``clk`` with zero-delay RTL, so at a shared edge an
       ``axil_clk`` register took the new value of a ``clk`` register, the opposite of the timed circuit. On
       1.3's RTL it showed 8 ready-high edges in the core resets where the corrected clocks show 12.
     - Both clocks rise in one time step of one process. Every run was run again on 1.3's RTL; none changed
       its verdict, and the changes in timing and counts are in the runs record.
     - every bench run
   * - F3 (serious)
     - Stages placed after the scan multiplexer in ``ls_reset_sync`` are ordinary scan flops, and a 0 shifted
       through them resets the core in mid-shift.
     - The stages sit ahead of the bypass, and the warning is a separate output.
     - ``make scan-shift`` on the release layout (16 of 16 chains); a scratch layout with the stages after
       the bypass fails it (13 of 16 chains lose their pattern)
   * - (g) (minor)
     - The scan-mode entry and exit sequence was stated nowhere.
     - Stated in the specification and the integration notes (resets low, clocks stopped around the change
       of ``scan_mode``, the minimum lengths with ``scan_mode`` high before exit).
     - bench run ``resets`` (entry and exit, every control output watched on the way)
   * - (h) (minor)
     - A table access taken at an AXI4-Lite reset's edge holds the register file's acknowledge to the fifth
       ``clk`` edge, where the minimum-length derivation counted four.
     - The derivation counts it (acknowledge up at the fifth edge and down at the sixth); the minimum is 7
       ``axil_clk`` cycles.
     - bench run ``resets`` (transfer sweep over a table write and read at the minimum lengths)
   * - (i) (minor)
     - The interface's "from the second ``axil_clk`` edge after a core reset" held only with a strict
       "after".
     - The specification gives every edge at assertion and release in each phase; the interface names them.
     - bench run ``ready_reset`` (each take edge checked exactly)
   * - (j) (minor)
     - ``next_passed`` sets the second entry's mark from a stale start while the entry is empty (harmless).
     - Gated by ``next_valid`` in the RTL.
     - bench run ``held``
   * - (k) (minor)
     - This table said 22 spares for release 1.3, where 24 were used.
     - Corrected in row R1.
     - not a test
   * - (l) (minor)
     - The ECO routing stage's own checks were never seen to fail on a bad input.
     - Each was run on a bad input made from release 1.3's fix; three passed a bad input (a segment of a
       rerouted net removed, a held net added to the list, a dont_touch mark that names nothing) and were
       mended.
     - runs record of release 1.4 (bad inputs and failing lines)
   * - V1 (serious)
     - The core reset clears ``core_ready``, the acknowledge and the response through asynchronous resets,
       an instant not timed against ``axil_clk``. With the reset taking effect at an ``axil_clk`` edge, the
       front end can sample them while they change, and a reset asserted again right after its release
       gives a short pulse of ``core_ready``.
     - The front end registers the warning and reads the four (with the interrupt level) only while its
       registered warning is high; three stages also keep the edge of effect away from the last edge that
       reads them.
     - bench runs ``ready_reset`` and ``resets`` (responses SLVERR from w + 2, irq low from w + 2, reset
       again one cycle after release); the timing of the clear itself is not simulated
   * - V2 (serious)
     - The draft said that a transfer taken one or two edges before the core reset is answered SLVERR because
       the register file is in reset first, which its own rules did not bear out.
     - The specification gives the responses around a core reset: SLVERR for every transfer answered from
       w + 2, and a table write answered so may or may not have reached the table.
     - bench run ``ready_reset`` (register and table reads in the core at the warning)
   * - V3 (serious)
     - A write whose address is taken at the last edge before a core reset and whose data comes after it had
       no specified outcome.
     - Held and carried out as usual once its other half is taken.
     - bench runs ``ready_reset`` and ``resets`` (either half first)
   * - V4 (minor)
     - The draft's exit sequence counted five ``clk`` edges with ``scan_mode`` high, which a reset taken one
       edge late does not fill.
     - The exit runs the minimum lengths with ``scan_mode`` high, with the clocks stopped around the change.
     - bench run ``resets`` (the watch fails when the exit runs no clocks with ``scan_mode`` high)
   * - S1 to S8 (minor)
     - Unclear statements: the reset latency off by one edge, the edge of effect not defined, the responses
       at each edge, the derivation of the minimum lengths, the edges after an AXI4-Lite reset, the entry
       sequence, the ports table on the warning, and the evidence rows of the constraints predating the
       change.
     - Each is restated in the specification and the interface; the crossings and transfer-sweep rows name
       release 1.4's runs.
     - bench runs ``resets`` and ``ready_reset``; sign-off's crossings check on r46
