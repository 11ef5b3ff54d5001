lumbini_sync integration notes
==============================

These notes are for the chip that instantiates lumbini_sync. The block is flat, with its supplies on met5
and its signal pins on met2 and met3 at the channel mouths of its edges.

Clocks
------

``clk`` is the 75 MHz core clock. ``axil_clk`` must come from the chip's clock unit as ``clk`` divided by two,
with each rising edge aligned with every second rising edge of ``clk``. The block's constraints allow
``axil_clk`` to reach its port from 0 to 0.6 ns after ``clk``, as a source latency range; a divider whose
output trails by more breaks the hold and setup budgets of the paths between the two domains. In scan shift
both clock ports carry the 25 MHz test clock.

The ``clk`` tree is built to a mean insertion delay of 3.0 ns at ss_100C_1v60, within ±0.25 ns, and never
more than 3.5 ns at any register or macro clock pin. The front end and the demodulator must be built to the
same mean within the same tolerance, because the stream budgets below assume that the clocks of two
neighbours differ by at most 0.5 ns.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and asynchronous at the pins. Both clocks must keep running
while either reset is low. ``rst_n`` must stay low for at least 10 ``clk`` cycles and ``axil_rst_n`` for at
least 6 ``axil_clk`` cycles. The block synchronizes both edges of each reset itself. ``scan_mode`` takes both
resets straight from the pins, so the tester holds them high during shift.

Port budgets
------------

================================ =============================== ====================================
ports                            budget inside the block         the neighbour must give
================================ =============================== ====================================
``s_axis_tdata``,                input delay 5.8 ns max,         data within 5.3 ns of its clock,
``s_axis_tvalid``,               -0.5 ns min                     held at least 0 ns
``m_axis_tready``
``m_axis_*``, ``est_*``,         output delay 6.5 ns max,        capture with 6.0 ns of setup budget,
``s_axis_tready``                -0.5 ns min                     no hold need beyond 0 ns
``s_axil_*``, ``irq``            13.3 ns each way, of            the same, across the die
                                 ``axil_clk``
================================ =============================== ====================================

The extra 0.5 ns on each stream budget is the insertion delay tolerance of the two neighbours. Every input
is driven as by sky130_fd_sc_hd__buf_2, every output drives 20 fF (40 fF on the AXI4-Lite side), and every
port has a buffer at its pin.

Pins
----

The sample input is on the west edge, the replay stream and the estimates on the east edge, AXI4-Lite,
``axil_clk``, ``axil_rst_n`` and ``irq`` on the south edge, and ``clk``, ``rst_n`` and the scan ports on
the north edge, each group at a channel mouth. The placed DEF gives the pin order. Scan chain 15 runs
through the ``axil_clk`` registers and chains 0 to 14 through the ``clk`` registers.

Power
-----

VDD and VSS are the block's met5 straps, 1.6 µm wide at a 27.2 µm pitch across the whole die. The chip's
grid joins them at both ends of every strap, on the west and east edges.
