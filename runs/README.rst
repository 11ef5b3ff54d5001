Runs
====

Runs r06 to r42 use the RTL frozen at commit 7464120, and r41 and r42 add the ECO of release 1.3 on r38's
layout. Runs r43 to r48 use release 1.4's RTL (commit f0924f6), whose layout is made anew, and runs from r49 on
release 1.5's (runs records "r49 to r58: release 1.5" and "r59 to r62: checks after release 1.5"). Runs r63 to
r69 add the derivative ``lumbini_sync_n64`` at N = 64 (runs record "r63 to r69: release 1.6"), and name the
design they ran on. Runs r70 to r73 change no design input (runs record "r70 to r73: checks after release
1.6"), nor do r74 and r75, which add the checks of the resets' clears (runs record "r74 and r75: timing of the
resets' clears"). Runs r76 to r84 make release 1.7, the base at 90 MHz and at 75 MHz on one layout (runs record
"r76 to r84: release 1.7"). Runs r85 to r91 make release 1.8, production test on both released layouts (runs
record "r85 to r91: release 1.8"). Runs r93 to r100 make release 1.9, the mended RTL on new layouts of both
designs (runs record "r93 to r100: release 1.9"). Runs r102 and r103 sign both off again and run CI on release 1.9's
design with a frame read across the counter's wrap added to the wrap case (runs record "r102 and r103: a frame
read across the counter's wrap"). Cell counts of synthesis in rows r63 on are standard cells without the nine SRAMs,
which the synthesis log counts as cells too (r77's log gives 43,295). Each row
is one run of the flow or of a trial. A run whose inputs were not yet committed names the commit that first
held the same RTL and constraints, or says that none did. Slack is at ss_100C_1v60 with the
long-life grade in force, from the placed database with estimated wires and ideal clocks, unless the stage
says otherwise. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 9 8 8 6 12 16

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - decided
   * - r01
     - none (first assembly)
     - synthesis at N = 32, 64, 128
     - -
     - -
     - -
     - -
     - -
     - 38,701 / 46,267 / 66,679 cells
     - FFT_LEN = 32 (``r01_r04_lengths.rst``)
   * - r02
     - none (first assembly)
     - detailed placement
     - -15.52 (-1.60 register to register)
     - -4,310
     - not timed
     - 0.10 (global placement)
     - -
     - 35.4% utilization
     - constraints fixed, products split (``r02_r03_placement.rst``)
   * - r03
     - 9c94f94 RTL without its counter and phase changes
     - detailed placement
     - +0.34
     - 0
     - not timed
     - not recorded
     - -
     - 46.1% utilization, 40,354 cells
     - placed timing met at the slow corner
   * - r04
     - 634fb27
     - synthesis at N = 32, 64, 128
     - -
     - -
     - -
     - -
     - -
     - 40,348 / 47,919 / 69,780 cells
     - N = 32 confirmed
   * - r05
     - 634fb27 RTL, flow as in r06
     - detailed placement
     - +0.15
     - 0
     - not timed
     - not recorded
     - -
     - 46.1% utilization
     - address inverters fixed at their pins (``r05_r06_placement.rst``)
   * - r06
     - 7464120 RTL, flow of the commit after it
     - detailed placement
     - -0.20
     - -0.46
     - not timed
     - not recorded
     - -
     - 46.3% utilization, 40,273 cells
     - placed timing within 5% of the period; replay change timed
   * - r07
     - d560208 (RTL of 7464120)
     - detailed placement
     - 0.00 (met)
     - 0
     - not timed
     - 0.10 (first global placement)
     - -
     - 46.3% utilization
     - address registers beside their inverters (``r05_r06_placement.rst``)
   * - r08
     - none (58e9de7 with the stages after placement, uncommitted)
     - GDS, whole sign-off
     - +0.275 (ss, extracted)
     - 0
     - -0.303 (ff, AXI4-Lite outputs)
     - none over capacity (327 tracks over the adjusted capacity)
     - 8 (ct.1_b)
     - 602,280 um2 of cells, 85% with macros
     - trunk rule on the trunks alone (``r08_r10_clock_tree_route.rst``)
   * - r09
     - as r08
     - GDS, whole sign-off
     - +0.210 (ss, extracted)
     - 0
     - -0.301 (ff), -0.106 (tt), AXI4-Lite outputs
     - none over capacity (260 tracks over the adjusted capacity)
     - 0
     - 596,852 um2 of cells, 85.2% with macros
     - clock-pin and scan_mode slews met (``r08_r10_clock_tree_route.rst``)
   * - r10
     - as r08
     - GDS, whole sign-off
     - +0.208 (ss, extracted)
     - 0
     - +0.121 (ff)
     - none over capacity (259 tracks over the adjusted capacity)
     - 0
     - 597,733 um2 of cells, 85.2% with macros
     - hold of the AXI4-Lite outputs met, all slack items pass (``r08_r10_clock_tree_route.rst``)
   * - r11
     - 634a743 (RTL frozen at 7464120)
     - GDS, whole sign-off with --record
     - +0.157 (ss, extracted)
     - 0
     - +0.049 (ff)
     - none over capacity
     - 2 (ct.1_b)
     - 605,362 um2 of cells, 45.2% after the scan swap
     - outline at 45%; every sign-off check but drc passes (``r11_signoff.rst``)
   * - r11 views
     - 26ac796 (scripts), on r11's layout and extraction
     - ``make handoff`` on the routed layout of r11
     - -
     - -
     - -
     - -
     - -
     - as r11
     - hand-off views built and their ports checked; VIEWS PASS (``handoff_views.rst``)
   * - r12
     - none (24b542b with padding added)
     - GDS; sign-off drc, slack and electrical only
     - +0.230 (ss, extracted)
     - 0
     - +0.067
     - none over capacity
     - 2 (ct.1_b, elsewhere)
     - as r11
     - padding does not cure ct.1_b; not kept (``r12_padding.rst``)
   * - r13
     - none (52e97af with the own clock tree of b9479c1 at leaf 0.10 pF, 0.20 pF above and 0.22 fF/um)
     - GDS; sign-off drc, slack and electrical only
     - -0.226 (ss, extracted; scan input to a scan data pin)
     - -0.391
     - +0.124
     - none over capacity
     - 0
     - not recorded
     - ct.1_b gone with the cell contacts; own tree's mean 3.497 ns, most 3.992 ns (``r13_r16_closure.rst``)
   * - r14
     - de39873 (layout); whole sign-off at 876abb9
     - GDS, whole sign-off with --record
     - +0.118 (ss, extracted)
     - 0
     - +0.097 (ff)
     - none over capacity (672 tracks over the adjusted capacity)
     - 0
     - 609,448 um2 of cells, 45.3% after the scan swap
     - SIGNOFF PASS; clock, trunk and slew targets met; SRAM address pins 0.0427 ns (``r14_signoff.rst``,
       ``r13_r16_closure.rst``)
   * - r15
     - none (de39873 with clkinv_8 at the SRAM address pins)
     - GDS; sign-off slack and electrical only
     - +0.049 (ss, extracted)
     - 0
     - +0.060
     - not recorded
     - -
     - not recorded
     - clkinv_8 worse at the SRAM pins (0.0435 ns); not kept (``r13_r16_closure.rst``)
   * - r16
     - 358c340
     - GDS; sign-off slack and electrical only
     - +0.290 (ss, extracted)
     - 0
     - +0.094
     - not recorded
     - -
     - not recorded
     - SRAM pins 0.0412 ns, clock tree 3.701 ns most; taken back (``r13_r16_closure.rst``)
   * - r17
     - ffb4f85, clean checkout (release 1.0)
     - make signoff from synthesis: GDS, whole sign-off, hand-off views, own checks
     - +0.118 (ss, extracted)
     - 0
     - +0.097 (ff)
     - as r14
     - 0
     - as r14 (the same final DEF, SHA-256 ec8ce16e…)
     - SIGNOFF PASS, 30 checks with record; views pass; every own check passes but the SRAM address pins
       (0.0427 ns); 17 minutes at 8 threads
   * - r18
     - none (97fbe89 with 0e3a77a's fix)
     - GDS; sign-off slack and electrical only
     - +0.475 (ss, extracted)
     - 0
     - +0.008 (ff)
     - not recorded
     - -
     - not recorded
     - SRAM pre-drivers 0.0373 ns; gates at 0.04 pF balanced but 8 levels, clk mean 3.304 ns, most 3.578 ns
       (``r18_r32_release_1_1.rst``)
   * - r19
     - none (0e3a77a with 721d2fb's subtree rule)
     - final report (stopped)
     - not measured
     - -
     - -
     - -
     - -
     - -
     - 7 levels; a trial delay stage left in (3.846 ns estimated); padding fixed
   * - r20
     - none (0e3a77a with 721d2fb's subtree rule and padding)
     - GDS; sign-off slack and electrical only
     - +0.477 (ss, extracted)
     - 0
     - +0.048 (ff)
     - not recorded
     - -
     - not recorded
     - kit SRAM Liberty held by sign-off (electrical 19 of 19, 0.0375 ns); clk 3.016 ns mean, 3.234 most,
       slew 0.479 ns
   * - r21
     - as r20, PLACE_DENSITY 0.60, 4 threads
     - GDS; sign-off slack and electrical only
     - +0.563 (ss, extracted)
     - 0
     - +0.033 (ff)
     - not recorded
     - -
     - not recorded
     - other placement over the cap (3.577 ns, macro 3.603, slew 0.502); routes round the reference table
   * - r22
     - 721d2fb
     - GDS; sign-off slack and electrical only
     - +0.461 (ss, extracted)
     - 0
     - -0.060 (ff, clk to axil_clk)
     - not recorded
     - -
     - not recorded
     - clk 2.960 ns mean, 3.224 most, slew 0.326; hold miss read +0.013 ns by the flow: fast-corner fit
   * - r23
     - 721d2fb, PLACE_DENSITY 0.60, 4 threads
     - GDS; sign-off slack and electrical only
     - +0.413 (ss, extracted)
     - 0
     - +0.041 (ff)
     - not recorded
     - -
     - not recorded
     - other placement over the cap (3.588 ns, macro 3.725): tree converged south of the reference table
   * - r24
     - 95bc514
     - stopped in placement
     - not measured
     - -
     - -
     - -
     - -
     - -
     - superseded by r25 once r23 showed the south-edge convergence
   * - r25
     - ede009a (layout); whole sign-off at the commit after it
     - GDS, whole sign-off with --record
     - +0.413 (ss, extracted)
     - 0
     - +0.102 (ff)
     - see the record
     - 0
     - see the record
     - first release 1.1 candidate: SRAM pins 0.0388 ns, clk 2.952 ns mean, 2.626 to 3.431 ns, macro 3.259, slew 0.384
       (``r18_r32_release_1_1.rst``)
   * - r26
     - ede009a, PLACE_DENSITY 0.60, 4 threads
     - GDS; sign-off slack and electrical only
     - +0.511 (ss, extracted)
     - 0
     - +0.112 (ff)
     - not recorded
     - -
     - not recorded
     - the same tree on another placement: clk 2.989 ns mean, 3.276 most, macro 3.421, slew 0.330; SRAM 0.0373
   * - r27
     - 3b05db7, clean clone
     - stopped in the floorplan
     - not measured
     - -
     - -
     - -
     - -
     - -
     - superseded; ``.ci/run`` on a clean clone of 3b05db7 passed
   * - r28
     - 0015d48
     - GDS; sign-off slack and electrical only
     - not recorded
     - -
     - -
     - not recorded
     - -
     - not recorded
     - north-side convergence: clk 3.137 ns mean, 3.414 most, macro 3.543 (over the cap); reverted
   * - r29
     - 0015d48, PLACE_DENSITY 0.60, 4 threads
     - GDS
     - not measured
     - -
     - -
     - -
     - -
     - -
     - not measured once r28 was read
   * - r30
     - b8e6d65 (ede009a's flow with b201f21)
     - GDS
     - as r25
     - 0
     - as r25
     - as r25
     - -
     - as r25
     - final DEF equal to r25's (SHA-256 5875e808…); placed-design check passes
   * - r31
     - ca2fe3b (layout); whole sign-off at the commit after it
     - GDS, whole sign-off with --record
     - +0.602 (ss, extracted)
     - 0
     - +0.117 (ff)
     - see the record
     - 0
     - see the record
     - release 1.1 layout: clk 3.001 ns mean, 2.616 to 3.335 ns, macro 3.343, slew 0.313; SRAM pins 0.0378 ns
       (``r18_r32_release_1_1.rst``)
   * - r32
     - ca2fe3b, PLACE_DENSITY 0.60, 4 threads
     - GDS; sign-off slack and electrical only
     - +0.472 (ss, extracted)
     - 0
     - +0.116 (ff)
     - not recorded
     - -
     - not recorded
     - the same tree on another placement: 3.009 ns mean, 3.247 most, macro 3.340; electrical fails on one
       scan net routed 2,386 µm
   * - r33
     - 04e49d3, clean checkout (release 1.1)
     - make signoff from synthesis: GDS, whole sign-off, hand-off views, own checks
     - +0.602 (ss, extracted)
     - 0
     - +0.117 (ff)
     - as r31
     - 0
     - as r31 (the same final DEF, SHA-256 20bada7d…)
     - SIGNOFF PASS, 30 checks with record; views and every own check pass; make signoff exits 0;
       21 minutes at 8 threads
   * - r34
     - dd90adf's spare fabric with the grade script of 7958a82 (no commit held exactly these inputs)
     - GDS; slack, electrical
     - +0.452 (ss, extracted)
     - 0
     - +0.100 (ff)
     - see the record
     - 0
     - see the record
     - 72 spare clusters, 1,008 spares, farthest cell 190.9 µm; SRAM clock pin 3.398 ns late, over the 3.35 ns aim (``r34_r39_release_1_2.rst``)
   * - r35
     - 8c7db5d
     - GDS; slack, electrical
     - +0.404 (ss, extracted)
     - 0
     - +0.112 (ff)
     - see the record
     - 0
     - see the record
     - SRAM clock pins from the second level: 3.108 ns; clk 3.029 ns mean, most 3.303; electrical fails: 5 pins, 0.767 ns on a net routed 746 µm
   * - sn1
     - c59599a, PLACE_DENSITY 0.60, no spares, 4 threads
     - GDS; slack, electrical
     - +0.476 (ss, extracted)
     - 0
     - +0.100 (ff)
     - -
     - 0
     - -
     - one congestion pass on the last route: r32's placement passes electrical (0.692 ns worst)
   * - sn2
     - c59599a, no spares, 4 threads
     - GDS; slack, electrical
     - +0.611 (ss, extracted)
     - 0
     - +0.106 (ff)
     - -
     - 0
     - -
     - electrical fails: 4 pins, 0.759 ns (detailed route 33 µm longer than r31)
   * - sn5
     - 68f0ec9, no spares, 4 threads
     - GDS; slack, electrical
     - +0.362 (ss, extracted)
     - 0
     - +0.090 (ff)
     - -
     - 0
     - -
     - 30% slew margin on the last repair: passes, 0.644 ns worst
   * - sn6
     - 68f0ec9, PLACE_DENSITY 0.60, no spares, 4 threads
     - GDS; slack, electrical
     - +0.503 (ss, extracted)
     - 0
     - +0.107 (ff)
     - -
     - 0
     - -
     - passes, 0.613 ns worst; net1370 routed 706 µm, 0.503 ns
   * - r36
     - a0612bb
     - GDS; slack, electrical
     - +0.421 (ss, extracted)
     - 0
     - +0.091 (ff)
     - see the record
     - 0
     - see the record
     - with the spares still 5 pins over, 0.852 ns: detours by the detailed router after the last repair
   * - r37
     - a0612bb, PLACE_DENSITY 0.60, 4 threads
     - GDS; slack, electrical; whole sign-off
     - +0.437 (ss, extracted)
     - 0
     - +0.061 (ff)
     - see the record
     - 0
     - 637,780 µm²
     - passes electrical; whole sign-off 29 passed, record of figures failed (wire length)
   * - r38
     - dc9abd8
     - GDS, whole sign-off with --record, make signoff
     - +0.419 (ss, extracted)
     - 0
     - +0.094 (ff)
     - see the record
     - 0
     - 650,747 µm²
     - release 1.2 layout: routed slew repair (9 pins found, 11 buffers); SIGNOFF PASS 29 passed; clk 3.014 ns mean, registers to 3.319, SRAM clock pins 3.089; farthest cell 190.9 µm
   * - r39
     - dc9abd8, PLACE_DENSITY 0.60, 4 threads
     - GDS; slack, electrical
     - +0.437 (ss, extracted)
     - 0
     - +0.061 (ff)
     - see the record
     - 0
     - see the record
     - another placement with the fabric passes electrical; clk 2.994 ns mean, most 3.202, SRAM pins 3.007
   * - r40
     - fe2fbb8, clean checkout (release 1.2)
     - make signoff from synthesis: GDS, whole sign-off, hand-off views, own checks
     - +0.419 (ss, extracted)
     - 0
     - +0.094 (ff)
     - as r38
     - 0
     - as r38 (the same final DEF, SHA-256 6858797f…)
     - SIGNOFF PASS, 29 checks with record (lock not applicable outside the project's place); views and every own check pass; make signoff exits 0; 28 minutes at 8 threads
   * - r41
     - c0f8e62 (ECO of release 1.3 on r38; spare check a9a8979)
     - ECO: patch in spares, 44 nets rerouted, GDS; whole sign-off of ``lumbini_sync_eco1`` with record, own checks
     - +0.419 (ss, extracted)
     - 0
     - +0.094 (ff)
     - 0 (44 nets)
     - 0
     - 650,747 µm², no cell added, moved, resized or removed
     - release 1.3: SIGNOFF PASS 30 passed with frozen and goals; queued frames marked at any stall length; 24 spares used, 984 left; readies in a core reset left open (``r41_release_1_3_eco.rst``)
   * - r42
     - 32c31ec, clean checkout (release 1.3)
     - make signoff from synthesis: 1.2's GDS, whole sign-off, views and own checks, then the ECO and the same
     - +0.419 (ss, extracted)
     - 0
     - +0.094 (ff)
     - as r38 and r41
     - 0
     - as r38 (the same final DEF, SHA-256 6858797f…); the ECO's DEF as r41's (80ac0f55…)
     - SIGNOFF PASS for lumbini_sync (29) and lumbini_sync_eco1 (30, with record); views and every own check pass on both; make signoff exits 0; 41 minutes at 8 threads
   * - r43
     - none (a draft of release 1.4's RTL)
     - GDS
     - +0.40 (the flow's own report)
     - 0
     - -
     - 0
     - 0
     - -
     - the flow closes the changed netlist at the first try; the draft lacked the front end's registered warning
   * - r44
     - f0924f6
     - GDS; slack, clocks, electrical and the layout checks of the sign-off; own checks
     - +0.214 (ss, extracted)
     - 0
     - +0.115
     - 0
     - 0
     - 645,860 µm²
     - release 1.4 layout: clk 3.008 ns mean, registers to 3.220, SRAM clock pins 2.942, slew 0.321; SRAM pins 0.0380; utilization 45.4%; 177 trunks; farthest cell 191.3 µm (``r43_r48_release_1_4.rst``)
   * - r45
     - 2b99800 on r44's layout
     - whole sign-off with --record, own checks
     - +0.214 (ss, extracted)
     - 0
     - +0.115
     - 0
     - 0
     - 645,860 µm²
     - gate-level check fails the resets run from every start: the bench judged outputs while the chains shifted; every layout check passes
   * - r46
     - 062178f on r44's layout
     - whole sign-off with --record, hand-off views, own checks
     - +0.214 (ss, extracted)
     - 0
     - +0.115 (ff)
     - 0
     - 0
     - 645,863 µm²
     - release 1.4: SIGNOFF PASS 29 passed; gate-level check 24 of 24 with the bench judging nothing in shift; views and every own check pass, make ready-reset on the RTL and the routed netlist; make signoff exits 0
   * - r47
     - 644d539, clean checkout (release 1.4)
     - make signoff from synthesis: GDS, whole sign-off, hand-off views, own checks
     - +0.214 (ss, extracted)
     - 0
     - +0.115 (ff)
     - 0
     - 0
     - as r44 (the same final DEF, SHA-256 e5c2c581…)
     - SIGNOFF PASS, 29 checks with record (lock not applicable outside the project's place); views and every own check pass; make signoff exits 0; 25 minutes at 8 threads
   * - r48
     - a414939, clean checkout (release 1.4)
     - make signoff from synthesis, with make netlist-bench among the own checks
     - +0.214 (ss, extracted)
     - 0
     - +0.115 (ff)
     - 0
     - 0
     - as r44 (the same final DEF, SHA-256 e5c2c581…)
     - SIGNOFF PASS, 29 checks with record; views, every own check and all twelve bench runs in four states on the routed netlist pass; make signoff exits 0; 27 minutes at 8 threads
   * - r49
     - none (release 1.4 with a local ring gate change, old planner)
     - final and sign-off slack, clocks, electrical
     - +0.159 (ss, extracted)
     - 0
     - +0.018 (ff)
     - 0
     - -
     - -
     - ring gates at depth 1: ring clock pins 3.471 ns, read slack 2.187, two data pins at 0.872 ns (design review P2 confirmed)
   * - r50
     - none (as r49, planner of c4e5e15)
     - final and sign-off slack, clocks, electrical
     - +0.228 (ss, extracted)
     - 0
     - +0.111 (ff)
     - 0
     - -
     - -
     - ring gates at depth 2: ring clock pins 2.930 ns, read slack 2.384, hold 0.406 at the ring inputs; rule kept
   * - r51
     - none (RTL of a1f5c4b with the flow of c39e64a)
     - make signoff, whole
     - +0.487 (ss, extracted)
     - 0
     - +0.039 (ff)
     - 0
     - 0
     - 651,542 µm²
     - SIGNOFF FAIL on record only (figures of a new release); 128.9 mW; latest register 3.397 ns, ring pins 3.004 (over the release aims)
   * - r52
     - e832675
     - make signoff, whole, with record
     - +0.428 (ss, extracted)
     - 0
     - +0.039 (ff)
     - 0
     - 0
     - 645,044 µm²
     - electrical fails (1.055 ns on the ring write gate's enable net); latest register 3.522 ns over the 3.5 ns cap; 129.8 mW with the closing edge; write gate dropped
   * - r53
     - none (6657033 with root load 0.22 pF and the new convergence point, 6 threads)
     - final and sign-off slack, clocks, electrical
     - +0.394 (ss, extracted)
     - 0
     - +0.038 (ff)
     - 0
     - -
     - -
     - 7 levels at 0.14 pF: mean 3.123 ns, latest 3.382, SRAM pins 3.055 (over the aims by 0.03 and 0.013)
   * - r54
     - none (as r53, release 1.4's convergence side)
     - final and sign-off slack, clocks, electrical
     - +0.433 (ss, extracted)
     - 0
     - +0.104 (ff)
     - 0
     - -
     - -
     - electrical fails (0.919 ns); latest 3.481 ns
   * - r55
     - none (as r53, root load 0.30 pF, flow aim 2.9 ns; 007331f aims at 2.75 ns and gave the same layout at 8 threads)
     - final and sign-off slack, clocks, electrical
     - +0.485 (ss, extracted)
     - 0
     - +0.062 (ff)
     - 0
     - -
     - -
     - 6 levels at 0.18 pF: mean 2.780 ns, latest 3.151, ring pins 2.757, reference table 2.917, slew 0.401; kept
   * - r56
     - none (as r55, root load 0.35 pF)
     - final and sign-off slack, clocks, electrical
     - +0.544 (ss, extracted)
     - 0
     - -0.098 (ff)
     - 0
     - -
     - -
     - hold fails at s_axis_tdata[10], clock slew 0.507 ns over 0.5
   * - r57
     - 007331f (release 1.5 flow and RTL)
     - make signoff from synthesis, whole, with record
     - +0.485 (ss, extracted)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 642,262 µm²
     - SIGNOFF PASS, 29 checks (record renewed); 128.7 mW; every own check passes; make signoff exits 0; 30 minutes at 8 threads
   * - r58
     - a3398a4, clean checkout (release 1.5)
     - make signoff from synthesis, with the record check
     - +0.485 (ss, extracted)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - as r57 (the same final DEF, SHA-256 69f39478…)
     - SIGNOFF PASS, 29 checks with record (lock not applicable outside the project's place); views and every own check pass; make signoff exits 0; 29 minutes at 8 threads
   * - r59
     - 6dd7ddc
     - make handoff on r57's layout and sign-off extraction
     - -
     - -
     - -
     - -
     - -
     - as r57 (views byte for byte as r58's)
     - VIEWS PASS with the clock-to-output arcs ordered ff, tt, ss in both modes; the bad copy with the ss model as ff fails (``handoff_views.rst``)
   * - r60
     - fb3ee46, clean checkout
     - make signoff from synthesis, with the record check
     - +0.485 (ss, extracted)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - as r57 (the same final DEF)
     - SIGNOFF PASS, 29 checks with record; views with the corner order and every own check pass; make signoff exits 0; 31 minutes at 8 threads
   * - r61
     - f27432e
     - make check-sram-pins on r57's layout and sign-off extraction
     - -
     - -
     - -
     - -
     - -
     - as r57
     - the project's SRAM pin check reads the sign-off's 0.0393 ns at the reference table's ``addr1[7]`` (was 0.0010 ns, a tie's cone held constant); 108 pins tied; fails on a weakened driver (0.2408 ns)
   * - r62
     - f27432e, clean checkout
     - make signoff from synthesis, with the record check
     - +0.485 (ss, extracted)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - as r57 (the same final DEF)
     - SIGNOFF PASS, 29 checks with record; views with the corner order, the SRAM pin check with tie outputs opened (0.0393 ns) and every own check pass; make signoff exits 0; 25 minutes at 8 threads
   * - r63
     - b8562ae (derivative, first outline)
     - synthesis, placement and clock tree of lumbini_sync_n64
     - +0.40 (placement)
     - 0
     - -
     - -
     - -
     - 48,316 cells of synthesis; 680,489 µm² of cells and taps after the scan swap (45.3%)
     - outline derived and frozen (2b62b29); the tree planner on its sinks: seven levels under the base's settings, six under the derivative's
   * - r64
     - 2b62b29 (derivative, frozen outline)
     - make signoff-one for lumbini_sync_n64 from synthesis, whole, with record
     - +0.363 (ss, extracted)
     - 0
     - +0.048 (ff)
     - 0
     - 0
     - 805,170 µm²
     - SIGNOFF PASS lumbini_sync_n64, 29 checks (record written); views and every own check pass; 144.6 mW (estimate)
   * - r65
     - f7a76bf (base)
     - make final for lumbini_sync from synthesis
     - -
     - -
     - -
     - -
     - 0
     - as r57 (the same final DEF, SHA-256 69f39478…)
     - the base's netlist and final DEF are release 1.5's with the flow for two designs; 4 min 48 s at 8 threads
   * - r66
     - 7c1b03a, clean clone (base alone)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - the base's CI time before the derivative: 6 min 24 s; mutants 202 s; twelve bench runs 10.9 s
   * - r67
     - 250e9e2, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs: 1 passed, 12 min 40 s beside r64's sign-off; mutants 176 s and 244 s
   * - r68
     - 0ee6b1b, clean checkout (release 1.6)
     - make signoff from synthesis, both designs, with the record check
     - +0.485 / +0.363 (ss, extracted)
     - 0
     - +0.062 / +0.048 (ff)
     - 0
     - 0
     - as r57 and r64 (the same final DEFs)
     - SIGNOFF PASS lumbini_sync and lumbini_sync_n64, 30 checks each with lock and record; views and every own check pass for both; make signoff exits 0; 65 minutes at 8 threads
   * - r69
     - 0ee6b1b, clean clone (release 1.6)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs: 1 passed, 13 min 31 s beside r68; mutants 170 s and 293 s
   * - r70
     - a414939, clean checkout (release 1.4)
     - make signoff from synthesis, whole sign-off with the record check
     - +0.214 (ss, extracted)
     - 0
     - +0.115 (ff)
     - 0
     - 0
     - as r44 (the same final DEF, SHA-256 e5c2c581…)
     - SIGNOFF PASS, 29 checks with record (lock not applicable outside the project's place); views, every own check and the twelve netlist bench runs pass; make signoff exits 0; 31 min 42 s at 8 threads
   * - r71
     - c2ebefe, clean clone (both designs)
     - make output-trace
     - -
     - -
     - -
     - -
     - -
     - -
     - OUTPUT TRACE PASS for both designs: mutant 103's change reached at 17 clk edges, every core output the same in all twelve runs; both bad inputs fail; 50 s each
   * - r72
     - ac5f5a0, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs with make output-trace: 1 passed, 15 min 57 s; mutants 196 s and 272 s
   * - r73
     - ee78e7a, clean checkout (both designs)
     - make signoff from synthesis, both designs, with the record check and make output-trace
     - +0.485 / +0.363 (ss, extracted)
     - 0
     - +0.062 / +0.048 (ff)
     - 0
     - 0
     - as r57 and r64 (the same final DEFs)
     - SIGNOFF PASS lumbini_sync and lumbini_sync_n64, 30 checks each with lock and record; views and every own check pass for both, the differential runs among them; make signoff exits 0; 77 min 20 s at 8 threads
   * - r74
     - 391d59f, clean checkout (both designs)
     - make signoff from synthesis, both designs, with make reset-clear and make check-clear-paths among the own checks
     - +0.485 / +0.363 (ss, extracted)
     - 0
     - +0.062 / +0.048 (ff)
     - 0
     - 0
     - as r57 and r64 (the same final DEFs)
     - SIGNOFF PASS lumbini_sync and lumbini_sync_n64, 30 checks each with lock and record; every own check passes for both; resets' clears: into the other clock worst +5.327 ns (n64 axil_rst_n into clk, ss), within clk -3.603 / -4.839 ns at one cycle and +103.061 / +101.825 ns over 9 cycles, rst_n into axil_clk none with core_running at 0 (+0.442 / -0.677 ns without); 81 clears checked a design; make signoff exits 0; 83 min 11 s at 8 threads
   * - r75
     - 8edf65a, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs with make reset-clear: 1 passed, 18 min 29 s; 81 clears checked a design, the copies with two warning stages stop
   * - r76
     - none (release 1.6's RTL; a first scan port bound, not committed)
     - lumbini_sync at 90 MHz: synthesis to final layout, flow only
     - +0.39 (flow, final)
     - 0
     - -0.214 (flow, after CTS, with its margin)
     - 0
     - 0
     - -
     - the 5 ns scan port bound pulled chain ends and an axil_clk register to the north pins; the planner gave seven clk and seven axil_clk levels; the bound was replaced by a 2.0 ns budget
   * - r77
     - 8e3a5ec (release 1.6's RTL)
     - lumbini_sync at 90 MHz: final layout, sign-off slack, clocks and electrical at 90 MHz, power at 75 MHz
     - +0.478 (ss, extracted)
     - 0
     - -0.226 (ff), -0.045 (tt)
     - 0
     - 0
     - 43,286 cells of synthesis
     - release 1.6's RTL at 90 MHz: setup met by synthesis at 11.111 ns and repair, 9 endpoints below zero after placement (ideal clocks); five replay registers miss hold from m_axis_tready, whose counters left setup no room for the delay; planner six levels at 0.17 pF; 129.7 mW at 75 MHz; the cut followed
   * - r78
     - none (5af20bd's RTL, the base's tree settings, 7 threads)
     - lumbini_sync at 90 MHz: final layout, sign-off slack, clocks and electrical at 90 MHz, hand-off views of both grades
     - +0.499 (ss, extracted)
     - 0
     - +0.084 (ff)
     - 0
     - 0
     - 43,293 cells of synthesis
     - the late-ready replay closes every slack item; planner seven levels at 0.14 pF, latest register 3.397 ns; the two grades' functional models differ in one digit; root load taken to 0.33 pF
   * - r79
     - 5af20bd
     - lumbini_sync: final layout, whole sign-off at 90 and 75 MHz with record, own checks
     - +0.501 (ss, 90 MHz), +2.004 (75 MHz)
     - 0
     - +0.087 (ff)
     - 0
     - 0
     - 671,454 µm² of cells
     - SIGNOFF PASS lumbini_sync_90mhz and lumbini_sync, 29 checks each; 131.6 mW at 75 MHz, 157.9 mW at 90 MHz; the own clock tree check fails: 0.528 ns of clock slew at ss on the root's net, where the root drove a top driver 1,300 µm down the trunk
   * - r80
     - 5af20bd (derivative)
     - lumbini_sync_n64: synthesis to final layout; sign-off slack with record
     - +0.735 (ss, extracted)
     - 0
     - +0.048 (ff)
     - 0
     - 0
     - as r64 (the same final DEF)
     - the derivative's synthesized netlist and final DEF are r64's byte for byte with GRADE_90MHZ at 0 and its flow's 10 ns scan budget; under the 2.0 ns scan budget its worst setup moves from scan_in[7] (+0.363 ns) to s_axis_tvalid (+0.735 ns)
   * - r81
     - fcb66d3 (the same flow settings, one comment apart)
     - lumbini_sync at 90 MHz: final layout, sign-off slack and clocks at 90 MHz, own layout checks
     - +0.430 (ss, extracted)
     - 0
     - +0.045 (ff)
     - 0
     - 0
     - -
     - up to 0.20 pF above the leaves, root 0.30 pF: six levels at 0.19 pF, worst clock slew 0.440 ns at ss, latest register 3.317 ns; SRAM pins 0.0386 ns, 198 trunk nets on the rule, spares within 193.0 µm, clears met; taken
   * - r82
     - none (root 0.31 pF, 6 threads)
     - lumbini_sync at 90 MHz: final layout, sign-off slack and clocks at 90 MHz, clock tree check
     - +0.080 (ss, extracted)
     - 0
     - +0.031 (ff)
     - 0
     - 0
     - -
     - root 0.31 pF with 0.18 pF above the leaves: six levels at 0.17 pF, clock slew 0.467 ns on the root's net; setup and slew margins below r81's, not taken
   * - r83
     - fcb66d3, clean checkout (both designs)
     - make signoff with the record, from synthesis: the base at 90 and 75 MHz, the derivative at 75 MHz
     - +0.430 (ss, 90 MHz), +2.652 (75 MHz), +0.735 (n64)
     - 0
     - +0.045 / +0.048 (ff)
     - 0
     - 0
     - base 663,416 µm² of cells, 45.8% after the scan swap; derivative as r64 (the same final DEF)
     - SIGNOFF PASS lumbini_sync_90mhz, lumbini_sync and lumbini_sync_n64, 29 checks each with the record renewed; base DEF as r81's; derivative's netlist and DEF as r64's; 130.9 mW at 75 MHz, 157.0 mW at 90 MHz; every own check passes for both; make signoff exits 0; 1 h 46 min 27 s at 8 threads
   * - r84
     - fcb66d3, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs, the base at 90 MHz with the early sign-off of both grades: 1 passed, 19 min 9 s
   * - r85
     - eb91147 (the first capture constraints)
     - r83's base and derivative layouts: sign-off timing and crossings of all three configurations, early sign-off on their placements
     - +16.137 (capture, ss)
     - 0
     - +0.102 (capture, ff)
     - -
     - -
     - -
     - capture timed in every configuration, every mode and corner passing; scan_en +18.393 ns to the clock gates and +18.711 ns to the scan flops at ss, hold +1.221 ns at ff; reset trees up to 8.698 ns (rst_n) at ss, 9.284 ns in the derivative
   * - r86
     - 3fc5743
     - r83's layouts: sign-off slack of the three configurations, make handoff with the stand-alone SDC check
     - -
     - -
     - -
     - -
     - -
     - -
     - 27 sessions on a copy of the hand-off folder alone, every port and the internal worst within 0.002 ps of the sign-off; fails on a repository source line and on a lost output delay; base 4 min 23 s, derivative 3 min 33 s
   * - r87
     - 23173e1
     - make patterns on r83's final netlists of both designs, 8 threads
     - -
     - -
     - -
     - -
     - -
     - -
     - test coverage 96.90% (base, 1,605 patterns, 144 s) and 96.78% (derivative, 1,761 patterns, 203 s); the first complete lists (generator before 23173e1) had 69 and 27 wrong "blocked by a tie" verdicts
   * - r88
     - 23173e1
     - make pattern-sim fault-inject untestable-proof on r87's files
     - -
     - -
     - -
     - -
     - -
     - -
     - every pattern passes in two states, masks equal to the four-state unknowns on 11 patterns, 104 of 104 injected faults caught, 220 and 231 untestable verdicts confirmed; 1 min 41 s and 2 min 3 s
   * - r89
     - 23173e1, clean clone
     - make signoff of both designs, 8 threads, with the record
     - +0.430 (90 MHz, ss)
     - 0
     - +0.045 (ff)
     - 0
     - 0
     - -
     - base SIGNOFF PASS at both grades with every own check and the patterns; the derivative's sign-off broke on a full disk (Errno 28), and the run was repeated as r91
   * - r90
     - 23173e1, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs with the early sign-off of three modes in each configuration: 1 passed, 12 min 3 s
   * - r91
     - 23173e1, clean clone
     - make signoff of both designs, 8 threads, with the record
     - +0.430 (90 MHz, ss)
     - 0
     - +0.045 (ff)
     - 0
     - 0
     - 43,293 and 48,316 cells of synthesis
     - SIGNOFF PASS lumbini_sync_90mhz, lumbini_sync and lumbini_sync_n64 (29 each, with capture), every own check, patterns and pattern checks; both final DEFs as released; 1 h 18 min 6 s
   * - r93
     - 7c67ea4 RTL, ad hoc check (the clear-path check with ports)
     - make check-clear-paths on release 1.8's base layout (r83's DEF), both grades
     - +0.430 (90 MHz, ss)
     - 0
     - +0.045 (ff)
     - -
     - -
     - -
     - core reset's clears to the ports: worst -6.992 ns at ss and 90 MHz (s_axis_tready), -4.770 ns at 75 MHz; AXI4-Lite reset's +2.432 ns; the check fails
   * - r94
     - 7c67ea4 and 69ef45f
     - simulator and sign-off bench, release 1.8's and the mended RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - make bench-n128 and early_start fail on release 1.8 (0 of 51 estimates; 12 errors) and pass on the mended RTL; sign-off bench 15 and 16 of 16 items
   * - r95
     - 6236bee (RTL 69ef45f)
     - final (both designs, 8 threads)
     - +0.458 (90 MHz, ss)
     - 0
     - +0.046 (ff)
     - 0
     - 0
     - 43,681 and 48,305 cells of synthesis
     - first new layouts; base DEF 87fc12ec, derivative 50eb0db8
   * - r96
     - bd2f110, development tree
     - whole sign-off of r95 at every grade, own checks of the base
     - +0.458 (90 MHz), +1.912 (75 MHz)
     - 0
     - +0.046 (ff)
     - 0
     - 0
     - -
     - base: every item but the record (new layout) and make check-clock-tree (clk mean 2.721 ns); derivative: electrical fails (axil_rst_n without a port buffer)
   * - r97
     - fc9f822 (target 2.90 ns)
     - base final, slack, electrical and clocks at 90 MHz, make check-clock-tree
     - +0.358 (90 MHz, ss)
     - 0
     - +0.108 (ff)
     - 0
     - 0
     - -
     - one delay stage at the clock pin: clk mean 2.965 ns, latest register 3.367 ns; DEF d964670a (2.85 ns: no stage, stopped in detailed routing)
   * - r98
     - 64234f0
     - derivative final with kept reset buffers and a 0.25 ns port hold margin; base rebuilt
     - +0.875 (75 MHz, ss)
     - 0
     - +0.046 (ff)
     - 0
     - 0
     - -
     - derivative DEF 1635d378 (kept buffers alone: 0013d2a4, output hold -0.042 ns at est_timing[0]); base DEF d964670a again
   * - r99
     - 64234f0, two clean clones
     - make signoff in its two halves (signoff-one of each design), 8 threads, with the record
     - +0.358 (90 MHz, ss)
     - 0
     - +0.108 (ff)
     - 0
     - 0
     - 43,681 and 48,305 cells of synthesis
     - SIGNOFF PASS lumbini_sync_90mhz, lumbini_sync and lumbini_sync_n64 (29 each, with capture), every own check, patterns and pattern checks; both DEFs as check-released holds; base half 1 h 25 min, derivative half 56 min 48 s, side by side
   * - r100
     - 64234f0, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - CI of both designs with the early sign-off and the N = 128 case: 1 passed, 22 min 28 s, with r99's base sign-off running beside it
   * - r101
     - a500feb, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - 1 passed, 21 min 26 s with no other run beside it, above the 20 min aim (release 1.8's r90: 12 min 3 s); the cause was not analyzed
   * - r102
     - edf9bff, two clean clones
     - make signoff-one of each design, 8 threads, with the record
     - +0.358 (90 MHz, ss)
     - 0
     - +0.108 (ff)
     - 0
     - 0
     - 43,681 and 48,305 cells of synthesis
     - the wrap case's frame read across the counter's wrap: SIGNOFF PASS lumbini_sync_90mhz, lumbini_sync (28 each, lock run on its own) and lumbini_sync_n64 (29), every own check with make bench-mutants; both DEFs as check-released holds, figures as r99 (``r102_r103_wrap_frame.rst``)
   * - r103
     - edf9bff, clean clone (both designs)
     - bash .ci/run, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - 1 passed, 15 min 27 s, with r102's derivative half running beside it
