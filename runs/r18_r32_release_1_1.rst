r18 to r32: SRAM address pre-drivers, light clock gates, fitted wire parasitics and a second placement
======================================================================================================

All runs are of the frozen RTL (7464120) and the same synthesized netlist (40,273 cells; the kit's SRAM
Liberty with its 0.04 ns pin limit gives the same netlist byte for byte as the run-time copy without it).
Figures at ss_100C_1v60 come from ``signoff run --only slack,electrical`` on the run's final DEF, and the clock
and SRAM pin figures from ``make check-clock-tree`` and ``make check-sram-pins`` on that run's sign-off
extraction. Clock insertion delays are midway between early and late, as the port budgets take them.

Before: r14 and r17
-------------------

``check-sram-pins``: 196 address and mask pins, worst 0.0427 ns, 18 of 88 inverter-driven pins over 0.04 ns.
``check-clock-tree`` at ss: ``clk`` mean 3.070 ns, 2.711 to 3.443 ns, macro pins 3.216 ns, clock slew 0.438 ns;
r16 (another placement) reached 3.701 ns.

SRAM address pins
-----------------

Read on r14's worst pin (``u_ring.u_bank[3].u_sram.u_macro/addr0[8]``) with the sign-off extraction: the
clkinv_16 drives 11.3 fF (6.9 fF pin, 4.4 fF of a 19.7 µm met3 route, the inverter 14.7 µm further out than
the halo because another chain's cell held the site), its own output edge is 0.0300 ns rising and 0.0320 ns
falling, and the pin reads 0.0400 and 0.0427 ns, with 0.0002 ns of wire delay. The timer turns the cells'
20 to 80% figure into the SRAM view's 10 to 90% by 4/3 (0.0320 x 4/3 = 0.0427), so the pin needs 0.030 ns
at the inverter's output. Its input edge came from the buf_16: 0.062 ns falling and 0.092 ns rising into
41 fF, set by the buf_16's own output stage.

From the slow-corner tables (``sky130_fd_sc_hd__ss_100C_1v60``), clkinv_16 is the sharpest cell into
9 fF (0.026 ns from a 0.03 ns edge; clkinv_8 0.031, inv_16 0.033 rising). A what-if on r14's database, with
the buf_16 replaced by each pre-driver chain and every other wire as extracted (STA only, no layout), gave
the worst pin: buf_16 as built 0.0427 ns; clkinv_8 then clkinv_16 0.0392; clkinv_4 then clkinv_16 0.0399;
buf_16 then two clkinv_16 0.0390; inv_4 then inv_16 0.0396; inv_2 then clkinv_16 0.0435.

Fix (a79800a, 0e3a77a): clkinv_8 then clkinv_16 ahead of each pin's clkinv_16, an even count so the logic
stands; every pin inverter is placed at its nearest free site before any chain, then each chain's cells on
the free sites beside it, then the register. Result: r18 0.0373 ns, r20 0.0375 ns (kit Liberty, sign-off's
electrical check holding the pins to 0.04 ns: 19 of 19), r22 0.0375 ns, r23 0.0376 ns (another placement).
Not checked: the pins at tt and ff (the views are typical only and the limit is read at ss, as before).

Clock gates
-----------

r14's tree, read stage by stage on the sign-off extraction: sdlclkp_4 gates at 0.08 pF took 0.54 to 0.73 ns
with 0.30 to 0.44 ns edges, and the clkbuf_16 after them up to 0.595 ns, against about 0.40 ns for a buffer.
Leaves behind a gate arrived 3.142 ns on average (most 3.439), the others 2.948 ns (most 3.143). The tables
give sdlclkp_4 0.49 ns and a 0.22 ns edge into 0.04 pF from a 0.26 ns edge, what clkbuf_16 takes into its
0.18 pF (0.49 ns, 0.29 ns edge). Fix (a79800a): gates drive at most 0.04 pF.

- r18 (97fbe89 with 0e3a77a): gated leaves 3.318 ns on average, others 3.280 (the gate cost is gone), but
  the tree grew to 8 levels: mean 3.304 ns, 3.018 to 3.578, macro pins 3.599, slew 0.381. Cause: buffers
  under a gate stayed at their groups' centres, so the gates, able to move little at 0.04 pF, stood far out and
  the tree above needed a level more to reach them. Fix (721d2fb): those buffers move toward the tree's centre
  as the ones above the gates do; the planner then gives 7 levels on r18's sinks.
- r19 (the same with 721d2fb's planner, uncommitted): the flow's estimate read 2.885 ns, below the 2.9 ns
  threshold, and the padding put in a 1 ns delay stage whose count came out 0 but which was never taken
  out (3.846 ns). Stopped at the final report. Fix (721d2fb): a trial stage that does not fit is removed; clk
  is never padded past its target.
- r20 (721d2fb's flow before the detour estimate): mean 3.016 ns, 2.651 to 3.234, macro pins 3.319, clock slew
  0.479 ns; axil_clk 2.688 ns; setup +0.477 ns, hold +0.048 ns (ff); electrical 19 of 19.
- r21 (as r20 with PLACE_DENSITY 0.60, 4 threads): mean 3.196, most 3.577, macro 3.603, slew 0.502 ns:
  over the cap. Also one SRAM data output (``u_ring.u_bank[5].u_sram.u_macro/dout0[27]``) at 29.27 fF against
  27.56 fF. The slowest stages drove nets round the reference table: the level-3 net of r20's worst slew was
  routed 1,162 µm where the planner's spanning tree counted about 700. Fix (721d2fb): the planner's load
  estimate goes round a macro that lies across every L-shaped path between two points.
- r22 (721d2fb): 7 levels, mean 2.960 ns, 2.603 to 3.224, macro pins 3.226, clock slew 0.326 ns, axil_clk
  2.949 ns (matched to the nearest); setup +0.461 ns; hold -0.060 ns at ff on one path, clk to axil_clk
  (``u_regs.response_rdata[19]`` to ``u_axil.s_axil_rdata[19]``), which the flow had read at +0.013 ns.
- r23 (as r22 with PLACE_DENSITY 0.60, 4 threads): mean 3.323, most 3.588, macro pins 3.725 ns, slew 0.415:
  over the cap. The sinks' centre lies on the reference table; r22 converged on its north edge, r23 on its
  south edge, so the root drove 1,300 µm round the macro (0.52 ns with a 0.40 ns edge, and 0.55 ns in the
  next stage). Fix (ede009a): the tree converges on the macro's side that leaves the shortest way on to the
  clock pin.

- r24 (95bc514, the fast-corner fit): stopped in placement once r23 was read; superseded by r25.
- r25 (ede009a, 8 threads): the release 1.1 layout. clk at ss: mean 2.952 ns, 2.626 to 3.431 ns, macro clock
  pins 3.259 ns, clock slew 0.384 ns; tt 1.658 ns mean (1.461 to 1.917); ff 1.113 ns (0.984 to 1.270);
  axil_clk 2.936 ns at ss. Setup +0.413 ns, hold +0.102 ns (ff). SRAM pins 0.0388 ns worst, none over.
  Gated leaves 2.940 ns on average, the others 2.957 ns. The latest register, 3.431 ns, is short of the
  release's aim of 3.35 ns: the gate ``u_fft_down.inverse.stage[0].u_second`` stands about 730 µm from its
  level-4 driver, whose stage takes 0.57 ns with 0.06 ns of wire and leaves the gate a 0.35 ns edge, and the
  gate then takes 0.60 ns late (0.49 ns from a 0.26 ns edge). Listed in ``signoff/pending``.
- r26 (ede009a with PLACE_DENSITY 0.60, 4 threads): the same tree rules on another placement. clk mean
  2.989 ns, 2.668 to 3.276 ns, macro clock pins 3.421 ns, clock slew 0.330 ns, SRAM pins 0.0373 ns, setup
  +0.511 ns, hold +0.112 ns; electrical 19 of 19. Under the cap where r21 (3.577, 3.603) and r23 (3.588, 3.725)
  were not.

Wire parasitics of the flow's estimates
---------------------------------------

``scripts/correlate_rc.py`` fitted per-layer resistance and capacitance by least squares to r14's routed DEF
and its sign-off extraction (56,355 signal nets, 502 clock leaf nets and 140 trunk nets; rms error 1.9 fF and
0.7 ohm for signal nets). At ss (max rules) against the platform's values used until then:

======== ================== ===================== ======================
layer    platform C / R     fitted at ss C / R    fitted at ff C / R
======== ================== ===================== ======================
met1     0.172 / 0.893      0.202 / 1.679         0.168 / 0.945
met2     0.136 / 0.893      0.182 / 1.671         0.142 / 0.940
met3     0.215 / 0.157      0.237 / 0.229         0.192 / 0.125
met4     0.148 / 0.157      0.205 / 0.230         0.172 / 0.126
via3     0.38 ohm           3.56 ohm              3.49 ohm
======== ================== ===================== ======================

(C in fF/µm, R in ohm/µm.) Clock nets before routing were estimated as met3 (0.157 ohm/µm, 0.215 fF/µm);
the fit weighted by the layers that r14's clock nets use gives 0.980 ohm/µm and 0.183 fF/µm at ss. With
each set, the flow's placement estimate of r14's own tree against its sign-off extraction (9,503 ``clk``
register pins):

=============================== ============ ========= =======================
parasitics                      mean error   std       at the 100 latest pins
=============================== ============ ========= =======================
platform (before)               -0.254 ns    0.052     -0.362 ns
fitted at ss (after)            -0.055 ns    0.046     -0.153 ns
=============================== ============ ========= =======================

The flow therefore builds ``clk`` to the specification's 3.0 ns instead of 2.6 ns. One set for both corners
read r22's worst hold path at +0.013 ns where sign-off reads -0.060 ns; with the fast corner's own fit to the
ff extraction (95bc514) it reads -0.073 ns, so the flow's hold repair sees it.

Still open from these runs: the fitted values come from r14 alone; the tt corner is not fitted (the flow times
ss and ff only); detailed placement's own report re-reads the platform's values (its stage repairs nothing).

Whole sign-off of r25
---------------------

``make signoff BUILD=build/r25 SIGNOFF_ARGS=--record`` on ede009a's flow (the layout was not rebuilt; 8
threads): ``SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``,
with drc 3 of 3 (1,125 s), lvs 11 of 11 (SRAMs black boxes), antenna, ir (0.38%, 6.8 mV), slack 42 of 42 and
electrical 19 of 19 (the SRAM address pins held to 0.04 ns). Figures: setup +0.413 ns, hold +0.102 ns, cell
area 626,590 µm², power 150.16 mW, wire 2,589 mm (``runs/signoff.csv``). Own checks: VIEWS PASS, floorplan,
SRAM pins (0.0388 ns), clock tree at every corner and mode, clock trunks (143 nets, none off), scan shift and
four-state start-up pass. The placed-design check failed with five lines such as ``supply pin
address_driver_1_1/VGND is not on a supply net``: the pre-driver cells, made after the floorplan's supply
connection, had their supply pins unconnected in the placed database. Fix (b201f21): the placement script
joins them (``global_connect``).

After the whole sign-off
------------------------

- r27: ``make signoff`` from a clean clone of 3b05db7, stopped in the floorplan when 0015d48 was written;
  ``.ci/run`` on a clean clone of the same commit passed (``1 passed, 0 failed``).
- r28 (0015d48: the tree converges on the macro side with the shortest sum of its shift, the way in from the
  pin and the way on to the farthest sink; north of the reference table): clk mean 3.137 ns, 2.599 to
  3.414 ns, macro clock pins 3.543 ns, over the cap; SRAM pins 0.0371 ns. Reverted.
- r29 (0015d48 with PLACE_DENSITY 0.60): built, not measured, once r28 was read.
- r30 (ede009a's flow with b201f21, 8 threads): the final DEF is r25's byte for byte (SHA-256 5875e808…), so
  r25's figures stand for it, and its placed database passes ``make check-placed``.

Lighter stages above the leaves: r31 and r32
---------------------------------------------

r25's latest register path ran root 0.41, then 0.43, 0.50, 0.57 (plus 0.06 of wire), the gate 0.60, 0.51 and
0.43 ns: every stage above the leaves loaded to the 0.18 pF cap, since each driver moves toward the centre
until its load reaches it. A clkbuf_16 from a 0.26 ns edge takes 0.489 ns with a 0.29 ns edge into 0.18 pF,
and 0.467 ns with a 0.25 ns edge into 0.16 pF. The planner found 7 levels at some lighter loads and 8 at
others (on r25's sinks: 0.13 pF 8, 0.14 pF 7, 0.15 pF 8, 0.16 pF 7), so a lighter fixed load can add a level.
Fix (ca2fe3b): each tree takes the lightest load from CLOCK_LOAD_MIN (0.14 pF) to CLOCK_LOAD (0.18 pF), in
steps of 0.01 pF, that keeps its fewest levels.

- r31 (ca2fe3b, 8 threads): clk 7 levels at 0.16 pF (508, 92, 21, 10, 4 and 1 buffers and the root). At ss:
  mean 3.001 ns, 2.616 to 3.335 ns, macro clock pins 3.343 ns (late), clock slew 0.313 ns, axil_clk 2.949 ns;
  tt 1.683 ns (1.483 to 1.851), ff 1.132 ns (1.004 to 1.234). Gated leaves 2.989 ns on average, the others
  2.997 ns. Setup +0.602 ns, hold +0.117 ns, electrical 19 of 19; SRAM pins 0.0378 ns. The latest register
  and the latest macro clock pin are 0.165 and 0.157 ns under the cap.
- r32 (ca2fe3b with PLACE_DENSITY 0.60, 4 threads): 7 levels at 0.16 pF; mean 3.009 ns, 2.753 to 3.247 ns,
  macro clock pins 3.340 ns, clock slew 0.305 ns; SRAM pins 0.0373 ns; setup +0.472 ns, hold +0.116 ns.
  Electrical failed on data slews (17 pins at ss, worst ``rebuffer1387/A`` 2.039 ns against 0.75 ns): the
  scan net ``net1370`` was routed 2,386 µm, 924 µm of it on met1, at this denser placement. The release
  layout (0.55) has no such net; the denser placement was run for the clock tree alone.

Whole sign-off of r31
---------------------

``make signoff BUILD=build/r31 SIGNOFF_ARGS=--record`` at ca2fe3b (the layout was not rebuilt; 8 threads):
``SIGNOFF PASS lumbini_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with drc
3 of 3 (1,101 s), lvs 11 of 11 (SRAMs black boxes), ir (0.38% VDD, 6.85 mV; 0.35% VSS), slack 42 of 42 and
electrical 19 of 19 (the SRAM address pins held to 0.04 ns). Figures: setup +0.602 ns, hold +0.117 ns, cell
area 630,200 µm², power 150.76 mW, wire 2,593 mm (``runs/signoff.csv``). Own checks, all passing: VIEWS PASS,
floorplan and scan (16 chains of 632 or 633 flip-flops and one of 115), placed design, SRAM pins
(0.0378 ns), clock tree at every corner and mode, clock trunks (162 nets, none off the rule or off met3 and
met4), scan shift through all 16 chains, four-state start-up. ``make signoff`` exited 0. Final DEF SHA-256
20bada7d….

Release 1.1 from a clean checkout: r33
--------------------------------------

``make signoff`` in a clean clone of 04e49d3 (the release commit), 8 threads, 21 minutes: synthesis and the
layout flow rebuilt r31's final DEF byte for byte (SHA-256 20bada7d…), and the run ended with
``SIGNOFF PASS lumbini_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (the record check
among them, against ``runs/signoff.csv``), VIEWS PASS and every project check passing; ``make signoff``
exited 0. ``.ci/run`` on another clean clone of 04e49d3 with an empty HOME passed.
