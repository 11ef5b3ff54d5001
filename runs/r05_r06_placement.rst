r05 to r07: address inverters at the SRAM pins, and the replay change
=====================================================================

Design review B1 asks for the transition at every SRAM address pin at the slow corner after placement. On
r03 the report of ``flow/report_sram_pins.tcl`` (slow corner, placement parasitics) gave::

    SRAM address and mask pins: 196, worst slew 0.5364 ns, over 0.04 ns: 87

Cause
-----

Two faults in the flow, read from the inverters' masters and places:

- The floorplan stage's first timing repair, which runs before the post-floorplan hook, had resized all 88
  dedicated inverters from sky130_fd_sc_hd__inv_8 to inv_1.
- The placer put the inverters anywhere along their nets, up to hundreds of micrometres from their pins.

Fix
---

The inverters are found by the pin they drive and kept from resizing and buffering (inverter and output net)
in the pre-floorplan hook, before that repair. Before the main global placement they are fixed at the nearest
free site just outside the macro's halo, level with their pin, so that repair sees the real length of the net
that feeds each one.

Result
------

=============================== ============ ============ ============
figure                          r03          r05          r06
=============================== ============ ============ ============
inverter master                 inv_1        inv_8        inv_8
worst address pin transition    0.536 ns     0.129 ns     0.130 ns
pins over 0.04 ns (of 88)       87           87           87
setup WNS, placed, ideal clocks +0.34 ns     +0.15 ns     -0.20 ns
=============================== ============ ============ ============

The inverters now drive a few micrometres of wire, but their own input comes from an address register away
from the bank, at about 0.6 ns (``u_ring.bank_address_n[6][5]``: 0.60 ns at the inverter input, 0.10 ns at its
output, 0.13 ns at the pin). The 0.04 ns of the pin is still not met. The next step is to fix each bank's
address register next to its inverters as well, so that the inverter's input is sharp; that is open in
``signoff/pending`` (sram_address_slew).

r06 ran on commit 7464120, whose replay reads win bank conflicts and whose cut drops the read-ahead beats.
Its worst placed slack is -0.20 ns (TNS -0.46 ns, 4 endpoints), inside the 5% (0.67 ns) that the placement
stage allows; the worst paths are in the inverse transforms' first butterflies and the forward rotator, not
in the replay. Scan chains: 16, of 632 or 633 flops and one of 115 on ``axil_clk``; the floorplan check and
the placed-design checks passed on r06.

r07: drivers beside the inverters
---------------------------------

In r07 each inverter's driver, the bank's address register or the table's address select, is fixed beside
the inverter at its strongest size before the first global placement, so that the scan chains are stitched
with those registers where they stand. The path into the worst pin of r06 now reads::

    u_ring.bank_address_n[2][8]$_DFF_P_/Q (sdfxtp_4)   slew 0.13
    u_ring.u_bank[2].u_sram.u_address_inverter[8].u_cell/Y (inv_8)   slew 0.03
    u_ring.u_bank[2].u_sram.u_macro/addr0[8]   slew 0.04

=============================== ============ ============
figure                          r06          r07
=============================== ============ ============
worst address pin transition    0.130 ns     0.084 ns
pins over 0.05 ns (of 88)       87           87
pins over 0.06 ns               -            6
setup WNS, placed, ideal clocks -0.20 ns     0.00 ns
=============================== ============ ============

An inverter of size 16 in place of size 8 gave 0.087 ns (a trial on the same database, not kept). The rest
of each pin's transition is the inverter's rise into the pin and its few micrometres of wire at the slow
corner; the 0.04 ns of the pins comes from a typical-only view. The item stays open in ``signoff/pending``.
The placed-design checks, the floorplan check and the equivalence of the placed netlist with the RTL passed
on r07.
