r85 to r91: release 1.8
=======================

Release 1.8 adds production test to both designs on their released layouts (specification, Production test).
No run changed the RTL or a layout: every run below reads r83's final database of the base and r64's of the
derivative (rebuilt in r83), except r89 and r91, which rebuild both from a clean checkout.

Capture timing (r85)
--------------------

The capture constraints and the two-clock test clock model of shift were timed on both layouts with the
sign-off's slack, clocks, electrical, constraint and crossing checks of all three configurations, at every
corner, and with its early sign-off on both placements. Every item passed: 60 slack items in each
configuration, the crossings search finding no crossing in capture, where both resets are held. The worst
capture setup is an SRAM read at ss (+16.137 ns, base), and ``scan_en`` keeps more than 17 ns at ss in both
designs:

::

   capture ss_100C_1v60: scan_en fall to capture at the scan flops, setup: 18.711 ns, scan_en to u_estimate.stored_metric[13]$_DFFE_PP_/SCE
   capture ss_100C_1v60: scan_en fall to capture at the clock gates, setup: 18.393 ns, scan_en to u_regs.u_register_gate.u_gate/SCE
   capture ff_n40C_1v95: clk to axil_clk, hold: 0.107 ns, u_regs.response_rdata[21]$_DFFE_PP0P_/Q to u_axil.s_axil_rdata[21]$_DFFE_PP0P_/D
   capture ff_n40C_1v95: axil_clk to clk, hold: 0.103 ns, u_axil.request_address[9]$_DFFE_PP0P_/Q to u_regs.access_address[9]$_DFF_P_/D

These lines are ``make report-test-timing``'s, which reads the sign-off's extraction and its constraints as
read and matches its worst setup and hold within 1 ps. The same script fails on a copy of the capture
constraints without ``scan_en``'s delays. Against release 1.7's single test clock, the shift paths inside the
block are unchanged; output setup at ss falls from +25.814 to +24.871 ns, since the ``axil_clk`` outputs now
carry the 0.6 ns offset.

``make report-reset-trees`` frees one reset at a time with ``scan_mode`` at 1 on the capture constraints at ss:

============================= =================== =================== =================== ===================
figure                        base ``rst_n``      base ``axil_rst_n`` derivative          derivative
                                                                      ``rst_n``           ``axil_rst_n``
============================= =================== =================== =================== ===================
clear and preset pins         592                 59                  623                 59
release, longest / shortest   8.698 / 2.489 ns    1.535 / 0.809 ns    9.217 / 3.484 ns    3.619 / 0.683 ns
assertion, longest / shortest 8.625 / 2.673 ns    1.673 / 0.985 ns    9.284 / 4.010 ns    3.678 / 0.977 ns
============================= =================== =================== =================== ===================

With about 0.34 ns of recovery at the clear pins, a dead time of 10 ns before and after a reset pulse covers
every tree, and the protocol leaves one test period.

Hand-off constraints (r86)
--------------------------

The sign-off's slack check was run on both layouts with the release's constraints (7 min 41 s, 7 min 53 s and
8 min 29 s, 60 of 60 items each), for the constraints as read of every mode and corner, from which the hand-off
SDCs take their reference pins. ``make handoff`` then wrote the stand-alone SDCs and ran their check in 27
sessions on a copy of the hand-off folder alone (18 for the base's two grades, 9 for the derivative). Every port's
worst setup and hold slack and the internal worst lie within 0.002 ps of the sign-off's, the reports' last
digit. The bad copies fail as they must:

::

   sdc/lumbini_sync_90mhz_func.sdc:39: reads a file outside the hand-off folder: source constraints/long_life_grade.tcl
   lumbini_sync_90mhz func ss_100C_1v60: check_setup: There is 1 output port missing set_output_delay. est_valid
   lumbini_sync_90mhz func ss_100C_1v60: port est_valid setup: hand-off none, sign-off 0.933143 ns

The sign-off chose another ``clk`` reference pin at each corner, so each SDC holds the three corners' pins and
selects them by the corner of the session.

Patterns (r87) and their checks (r88)
-------------------------------------

The first complete fault lists, written before commit 23173e1, gave test coverage of 96.90% (base) and 96.78%
(derivative), with 69 and 27 faults called "blocked by a tie". The independent proof disagreed with every one
of them, and its witness patterns detected 19 of the 20 sampled on the base in the simulator:

::

   DISAGREE fault 411419 u_peak_down.square_im_2[1]$_DFF_P_ D stuck-at-1 BL tie: free: sat, pattern with 1 inputs (scan_en=0) and 2 state bits set; capture: sat, the checks' own fault simulation of that pattern detects it (0.6 s)

Each is a fault on a net that a tie holds, at the other value. The generator had judged the paths from such a
fault with the tie's own constants in place, which the fault undoes. Since 23173e1 these faults go to the
search: on the base 62 are detected and 7 reach only an SRAM input.

r87 ran ``make patterns`` at 8 threads on both final netlists with 23173e1, and r88 the three checks on its
files:

================================================= ===================== =====================
figure                                            base                  derivative
================================================= ===================== =====================
faults (after collapsing)                         429,604 (286,883)     484,708 (336,792)
test coverage (after collapsing)                  96.90% (97.35%)       96.78% (97.00%)
fault coverage                                    96.38%                96.29%
patterns: flush, reset, random, search            1, 2, 1,230, 372      1, 2, 1,347, 411
generation                                        144 s                 203 s
unload bits compared in two states (masked)       15,152,694 (303,456)  24,575,042 (336,064)
four-state sample: masked but known, unmasked X   0, 0                  0, 0
injected faults caught                            104 of 104            104 of 104
untestable verdicts proved, disagreed             220, 0                231, 0
================================================= ===================== =====================

The base's generation ran beside the derivative's, so its time is not a quiet one.

The release commit from a clean checkout (r89, r91) and CI (r90)
----------------------------------------------------------------

r89 ran ``make signoff`` with the record from a fresh clone of the release commit 23173e1, with an empty build
folder and 8 threads. The base rebuilt r83's final DEF byte for byte (3152b0c9...), gave ``SIGNOFF PASS
lumbini_sync_90mhz: 29 passed`` and ``SIGNOFF PASS lumbini_sync: 29 passed`` with capture in both, and passed
every project check, the pattern generation and the three pattern checks among them, with the figures of r86
to r88. The derivative's sign-off then stopped when the machine's disk filled up, on the helper folders of the
earlier runs of this release, and ended in errors at its simulator builds:

::

   OSError: [Errno 28] No space left on device
   ERROR slack        0 of 1 items passed, 42 s

The earlier runs' folders were removed, and r91 ran the same command from another fresh clone of 23173e1.

r91 ran from its fresh clone with an empty build folder and 8 threads, and exited 0 in 1 h 18 min 6 s:

::

   SIGNOFF PASS lumbini_sync_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lumbini_sync_n64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released views: synthesized netlist aca1c02e... and final DEF 61678860d4c8e419... as released; a changed copy fails
   hand-off SDC check: pass, 18 sessions of the hand-off within 1 ps of sign-off
   hand-off SDC check: pass, 9 sessions of the hand-off within 1 ps of sign-off
   PASS fault injection: 104 of 104 faults caught at an unmasked bit of their own pattern; runs 8 s
   PASS untestable proof: 220 of 220 verdicts confirmed, 0 disagreed, 0 undecided; 1 s
   PASS untestable proof: 231 of 231 verdicts confirmed, 0 disagreed, 0 undecided; 1 s

Both final DEFs are the released ones (base 3152b0c9..., r83's; derivative 61678860d4c8e419..., r64's), and the
pattern files, fault lists and coverage figures equal r87's, the pattern checks' counts r88's (the generator
took 130.9 s and 171.5 s here). The record check was not applicable, since the run renewed
``runs/signoff.csv``: the configurations now count 9 exceptions instead of 7 (the capture mode's case
analyses of ``scan_mode`` and the resets) and more timed endpoints, and every other figure is as in r83. The
functional figures are release 1.7's: setup +0.430 ns at 90 MHz and +2.652 ns at 75 MHz, hold +0.045 ns at ff,
157.0 and 130.9 mW, and the derivative's +0.735 ns, +0.048 ns and 144.6 mW.

r90 ran ``bash .ci/run`` on a fresh clone of 23173e1 with an empty HOME, beside r89's first phase: "1 passed,
0 failed" in 12 min 3 s, with the early sign-off of both grades and of the derivative in three modes each.
