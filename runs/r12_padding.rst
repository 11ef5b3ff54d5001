r12: padding around the set flip-flops (not kept)
=================================================

The two ct.1_b markers of r11 sit on one mcon at the SET_B pin of ``u_regs.frame_length[6]``
(sky130_fd_sc_hd__sdfstp_2); r08 had eight of the same kind on four sdfstp_1 cells. r12 tried one site of
placement padding on each side of every movable sdfstp and conb_1 cell, set in the detailed placement,
clock tree and global routing stages, from the same netlist and outline as r11 (at 12 threads).

The sign-off command's drc check on r12::

    OPEN  drc  3 of 4 items passed
          fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1226.71, 1054.26),
          (1226.71, 1054.09)

The markers moved to another place and did not go, so the cause is not a neighbour crowding the pin. Its
slack check passed (setup +0.230 ns, hold +0.067 ns) and its clk mean insertion delay was 3.609 ns. The
padding was not kept. The next step is to read the router's access path to SET_B at the marker and mend it
by an ECO on the routed database. r12 ran on the working tree of 24b542b with the padding added; no commit
holds it.
