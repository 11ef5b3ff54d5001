lumbini_sync integration notes
==============================

lumbini_sync, the Zadoff-Chu preamble synchronizer of the modem, is one flat sky130hd block of
2,370.38 × 1,580.25 µm, laid out once and signed off at 90 MHz and at 75 MHz (Speed grades). Its derivative at
N = 64, lumbini_sync_n64, is a second cell with the same interface on an outline of 2,473.42 × 1,648.95 µm
(Derivative at N = 64). It takes samples from the front end on its west edge, hands the replayed frames and the
estimates to the demodulator on its east edge, is configured over AXI4-Lite from the south, and takes its core
clock, core reset and scan ports from the north. Its supplies are met5 straps across the whole core. These notes
give what the chip must provide and what it can rely on. The behaviour at the ports is specified in the
interface document (lumbini_sync interface), and the design in the specification (lumbini_sync specification).

Figures are from release 1.9: run r99, ``make signoff`` from a clean checkout of the release commit 64234f0,
which rebuilds the released layouts of both designs byte for byte and runs their whole sign-off at every grade,
the project's checks, the test patterns and the checks of the patterns. A figure of another run names it.

Clocks
------

============ ============ ============ ============ ================================================================
clock        pin          period at    period at    source
                          90 MHz       75 MHz
============ ============ ============ ============ ================================================================
``clk``      north, met2  11.111 ns    13.333 ns    the chip's core clock
``axil_clk`` south, met2  22.222 ns    26.666 ns    ``clk`` divided by two in the chip's clock unit, each rising edge
                                                    aligned with every second rising edge of ``clk``
============ ============ ============ ============ ================================================================

The two clocks are related, and every path between them is timed as an ordinary synchronous path, with no
synchronizer. The constraints give ``axil_clk`` a source latency of 0 ns early and 0.6 ns late against ``clk``,
so its rising edge must reach the ``axil_clk`` pin between 0 and 0.6 ns after the matching ``clk`` edge
reaches the ``clk`` pin, at every corner. A divider whose output arrives earlier than ``clk`` or more than
0.6 ns after it breaks the setup and hold budgets of the paths between the two domains. The ``axil_clk``
period is written as exactly twice the ``clk`` period, so that the timer finds their common period. The
``axil_clk`` tree is local to the AXI4-Lite front end at the south edge and is built to the mean insertion delay
of ``clk``.

The ``clk`` tree is built to a mean insertion delay of 3.0 ns at ss_100C_1v60 within ±0.25 ns, and to at most
3.5 ns at any register or macro clock pin (specification, Clock and power). The neighbours on the stream ports
must be built to the same mean within the same tolerance at each corner, because the port budgets below
assume that the clocks of two neighbours differ by at most 0.5 ns. The mean is aimed just below 3.0 ns, so that
the SRAM clock pins come no more than 0.1 ns later than release 1.4's latest (2.942 ns at ss), on which the SRAM
read and input margins rest (specification, Clock tree).

The tree of run r99 has six ``clk`` levels. Each driver above the leaves may take up to 0.20 pF (0.14 pF at
the lightest), and the root up to 0.30 pF. This tree takes 0.18 pF above the leaves, and its root drives four
top drivers. One delay stage at the ``clk`` pin, ahead of the root, brings the mean up to the flow's aim. The
mean at ss is 2.965 ns, and the latest SRAM clock pin comes at 3.000 ns, 0.058 ns after release 1.4's latest.
Run r99 gives, on the sign-off extraction, the registers' arrivals and the SRAM clock pins' late arrival as the
project's clock tree check reads them:

============== =========== ======================== ==================== ===================== ============
corner         ``clk``     spread at the registers  latest macro clock   ``axil_clk`` mean     clock slew
               mean                                 pin (late)                                 (worst pin)
============== =========== ======================== ==================== ===================== ============
ss_100C_1v60   2.965 ns    2.268 to 3.367 ns        3.000 ns             2.986 ns              0.415 ns
tt_025C_1v80   1.646 ns    1.250 to 1.892 ns        1.649 ns             1.768 ns              0.264 ns
ff_n40C_1v95   1.099 ns    0.833 to 1.256 ns        1.084 ns             1.275 ns              0.187 ns
============== =========== ======================== ==================== ===================== ============

The worst clock slew of run r99 lies at the reference table's ``clk0`` (``u_reftable.u_ram.u_macro/clk0``) at every
corner and in every mode, 0.085 ns inside the long-life grade's limit of 0.5 ns on clock nets at ss, so the
project's clock tree check passes at every corner and mode. The sign-off command judges slew against the data nets'
0.75 ns, and the 0.5 ns limit on clock nets rests on this check. At ss the mean lies within its tolerance and every
pin under the 3.5 ns cap.

The SRAM clock pins hang one level nearer the clock pin than the registers, so their late arrival lies near the
registers' midway figures. Registers behind a clock gate arrive as early as the others on average (run r31:
2.989 ns against 2.997 ns at ss), since a gate drives no more than 0.04 pF. In shift mode the test clock reaches
the same pins through the same trees.

Each ring bank's ``clk0`` passes a clock gate enabled by the bank's registered select, so the macro is clocked
only at the edge of a write or read and at the edge after it, at which it closes the access (specification, Clock
gating). The gate stands where the pin's driver stood in release 1.4, so the pin still hangs one cell nearer the
clock pin than the registers. In run r99 the ring banks' clock pins have late arrivals of 2.433 to 3.000 ns at
ss, and the latest macro clock pin in the table is ring bank 2's ``clk0``. The reference table's ``clk1``, which
has no gate, comes at 2.614 ns. The project's report of the SRAM read and input paths (``make
report-sram-paths``) on r99 gives the half-cycle reads +2.909 ns of setup slack at ss at 90 MHz and +4.020 ns at
75 MHz, and the SRAM inputs +0.335 ns of hold slack at ff and +0.786 ns at ss. A chip flow that re-times the
block flat must keep these gates and must not move or resize them, because both margins rest on the pin's lead of
one cell. They are ordinary sky130_fd_sc_hd__sdlclkp_4 cells with their test enable on ``scan_en``, so in shift
mode every gate is open.

Speed grades
------------

The base cell is laid out once and closed at 90 MHz, and the one layout is signed off at 90 MHz and at 75 MHz.
The derivative has a layout of its own and is signed off at 75 MHz only (Derivative at N = 64).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 28 22

   * - cell and grade
     - ``clk``
     - ``axil_clk``
     - functional constraints in ``sdc/``
     - timing models
   * - ``lumbini_sync``, 90 MHz
     - 11.111 ns
     - 22.222 ns
     - ``lumbini_sync_90mhz_func.sdc``
     - ``lib/lumbini_sync_90mhz/``
   * - ``lumbini_sync``, 75 MHz
     - 13.333 ns
     - 26.666 ns
     - ``lumbini_sync_func.sdc``
     - ``lib/lumbini_sync/``
   * - ``lumbini_sync_n64``, 75 MHz
     - 13.333 ns
     - 26.666 ns
     - ``lumbini_sync_n64_func.sdc``
     - ``lib/lumbini_sync_n64/`` in ``build/n64/handoff``

Only the period differs between the grades. Each functional SDC of the hand-off holds the constraints that
every grade shares with its grade's period written in, so ``axil_clk`` is still ``clk`` divided by two, with the
same source latency range of 0 to 0.6 ns, and every port budget stays the same in nanoseconds (Port budgets).
The scan shift and capture constraints and their models do not depend on the grade.

A chip takes either grade of the base from the same GDS, LEF, netlists and SPEF, since both grades come from
one layout and one extraction. It reads the functional SDC and the models of its grade, and the shift and capture
SDCs and models, which are the same files in both model folders. In run r99 all nine files of the two model
folders are equal byte for byte (``cmp``), the functional models among them, since no arc of a model depends on
the period.

The parameter ``GRADE_90MHZ`` of ``lumbini_sync`` (1 by default) serves the 90 MHz grade. With it at 1 the
replay unit takes ``m_axis_tready`` only as the last select between values worked out for both of its levels
(``LATE_READY`` of ``ls_replay``), so that the path from the port stays short. Both grades of the base are the
one netlist with the parameter at 1, and the derivative sets it to 0. The behaviour, the latency and the ports
do not change, and the host sees no difference between the grades (lumbini_sync interface). The scan ports
have a functional budget of 2.0 ns in both grades, and the chip must hold them as given under Scan.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and asynchronous at the pins. Each passes through a two-stage
synchronizer on its own clock for both assertion and release, so the chip need not time either edge against
a clock. In functional mode each pin reaches only the first stage of its synchronizer inside the block, within
5.0 ns. The core reset passes through three more ``clk`` stages after its synchronizer, and the AXI4-Lite front
end lowers its readies on the synchronizer's output, the core reset warning, so that no transfer is taken once
the core logic is in reset. A low ``rst_n`` therefore reaches the core logic at the fourth ``clk`` edge after
the first stage takes it, and the core leaves reset as many edges after the pin rises. Transfers that the
front end has not answered by the first ``axil_clk`` edge after the warning are answered SLVERR
(specification, Clocks, resets and modes, gives every edge). Every output port changes only through a path
from a clock edge within its output budget, also when a reset is asserted alone: the core's stream and
estimate registers fall synchronously at the edge at which the core reset takes effect, and the AXI4-Lite
reset's clears reach ``irq`` and the AXI4-Lite outputs within their budget at every corner and grade. A
neighbour that is not in reset can therefore sample them at every edge.

=============== ============ ================================= ================================================
reset           pin          minimum low time                  clears
=============== ============ ================================= ================================================
``rst_n``       north, met2  10 ``clk`` cycles                 the core's control logic and the register file
``axil_rst_n``  south, met2  7 ``axil_clk`` cycles             the AXI4-Lite front end and ``irq``
=============== ============ ================================= ================================================

Both clocks must keep running while either reset is low, because the minimum lengths include the cycles in
which the other domain sees the reset. Either reset may be asserted again at any time after its release. The
reference table keeps its contents through both resets. In functional operation ``scan_mode`` and ``scan_en``
must be held at 0. With ``scan_mode`` at 1 both resets bypass their synchronizers and the warning stages and
act at once.

``scan_mode`` may change only while both resets are low and the clocks are stopped, so that no register
leaves reset through the bypass and no value that shift left in the reset stages reaches the core:

#. To enter test, hold both resets low for their minimum lengths with the functional clocks running, stop
   the clocks, raise ``scan_mode``, release both resets, and raise ``scan_en`` before the first shift clock.
#. To leave test, stop shifting, lower ``scan_en``, assert both resets, and run the functional clocks for the
   minimum lengths with ``scan_mode`` still high. Stop the clocks, lower ``scan_mode``, start the clocks, and
   hold both resets low for their minimum lengths from then before releasing them.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, and they are the same in nanoseconds in
both grades. The stream ports carry 0.5 ns more than the specification's budget, which is the insertion delay
tolerance of the two neighbours.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - constrained in the block
     - the neighbour must give
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``m_axis_tready``
     - input delay 5.8 ns max and -0.5 ns min, on ``clk``
     - data valid within 5.3 ns of its own clock, held for 0 ns after it
   * - ``s_axis_tready``, ``m_axis_`` outputs, ``est_*``
     - output delay 6.5 ns max and -0.5 ns min, on ``clk``
     - capture within a 6.0 ns budget, with no hold need beyond 0 ns
   * - ``s_axil_*``, ``irq``
     - 13.3 ns max and 0 ns min each way, on ``axil_clk``
     - inputs valid within 13.3 ns of its clock and held for 0 ns after it, outputs captured within a
       13.3 ns budget
   * - ``scan_in``, ``scan_out`` in functional mode
     - 2.0 ns max and 0 ns min each way, on ``clk`` (chain 15 on ``axil_clk``)
     - every ``scan_in`` held steady from a register of the test controller or a tie, no ``scan_out`` taken
       into a register, and at most 2.0 ns on the chip's side of any path to or from them (Scan)
   * - every timed port in shift mode
     - 10 ns max and 0 ns min, on the test clock
     - the tester's own budget

Every input is driven as by sky130_fd_sc_hd__buf_2, every output drives 20 fF (40 fF on the AXI4-Lite side), and
every port has a buffer at its pin.

Pins
----

The pin order document (lumbini_sync pin order) lists every pin with its edge, its order along the edge, its offset
from the die's lower-left corner, its layer and its size, and the runs of each bus. It is generated from the routed
layout of run r99, and the pins are those of release 1.2. Pins on the west and east edges are met3 shapes of
0.80 × 0.30 µm, and those on the north and south edges are met2 shapes of 0.14 × 0.49 µm. Pins lie only at the
mouths of the channels between the macros, never behind a macro.

Every bus runs from bit 0 upwards in the direction in which its edge is counted: from the bottom on the west
and east edges, from the left on the north and south edges. A neighbour across an edge counts its own facing
edge along the same axis, so a neighbour that orders its pins the same way joins the block with parallel wires
that never cross. Each group lies at the channel mouth nearest the logic that it serves.

============ ======================================= ================================================================
edge         group and position                      order along the edge, and why
============ ======================================= ================================================================
west         sample input, y 1,004.02 to             ``s_axis_tdata[0]`` to ``[23]``, ``s_axis_tvalid``,
             1,120.98 µm, at the mouth of the north  ``s_axis_tready``. The input stage, block buffer and forward
             horizontal channel                      transform sit in the west channel just inside. I[0] is the
                                                     lowest pin and Q[11] the highest, below the handshake.
east         estimates, y 454.58 to 571.54 µm, at    ``est_valid``, ``est_timing[0]`` to ``[23]``, ``est_cfo``,
             the mouth of the south horizontal       ``est_metric``, ``est_tag``, each from bit 0. The estimator's
             channel                                 output registers sit in the east channel.
east         replay stream, y 1,004.02 to 1,120.98   ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tvalid``,
             µm, at the mouth of the north           ``m_axis_tready``, ``m_axis_tuser[0]`` to ``[5]``,
             horizontal channel                      ``m_axis_tlast``. It leaves at the height at which the
                                                     samples enter on the west edge, from the replay unit in the
                                                     east channel.
south        AXI4-Lite, x 1,534.79 to 1,643.81 µm,   ``axil_clk``, ``axil_rst_n``, ``irq``, then the write
             at the mouth of the east vertical       address, write data, write response, read address and read
             channel                                 data channels, each with its payload from bit 0 and then its
                                                     valid and ready. The register file and the front end sit at
                                                     this mouth, so the ``axil_clk`` tree stays local.
north        clock, reset and scan inputs, x 726.57  ``scan_in[0]`` to ``[15]``, ``rst_n``, ``clk``, ``scan_en``,
             to 835.59 µm, at the mouth of the west  ``scan_mode``. ``clk`` enters here, and its trunk runs to the
             vertical channel                        centre of the die.
north        scan outputs, x 1,534.79 to 1,643.81    ``scan_out[0]`` to ``[15]``. Chain k below 15 is the k-th strip
             µm, at the mouth of the east vertical   of ``clk`` registers from the west (Scan), so both scan buses
             channel                                 follow the chains from west to east.
============ ======================================= ================================================================

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are its met5 straps (lumbini_sync pin order,
Supply pins). Each net has 58 horizontal straps of 1.6 µm at a 27.2 µm pitch, VDD and VSS alternating, across
the whole core and over the macros. Inside, met4 straps of 1.6 µm at a 27.14 µm pitch in the channels
join them to the met1 rails of the cells, and each SRAM's met4 supply ring joins the met5 straps that cross it.
Signals use met1 to met4 only.

The straps end at the core edge, 15.18 µm inside the west and east edges of the die (x 15.18 and
2,355.20 µm). The chip's grid must join every strap at both ends, on the west and the east, by met5 that
reaches those ends. The lowest VDD strap (y 11.90 µm) ends at x 2,350.02 µm in the east, and the highest VSS
strap (y 1,552.10 µm) begins at x 27.95 µm in the west. Both are cut at the mouths of the two vertical channels,
so their middle pieces are fed only through the met4 straps.

The power of run r99 at the workload run's activity at tt_025C_1v80 is 129.7 mW at 75 MHz and 155.6 mW at
90 MHz. Both are estimates, because every SRAM is taken as active with
8 mW at 75 MHz, or 9.6 mW at 90 MHz, added to its Liberty power, and the SRAM model is typical only. The activity
comes from the workload run without cell delays, so glitch power is left out. The 75 MHz sign-off configuration
holds the power to at most 135 mW as a goal, which r99 meets, and the 90 MHz one sets no power goal. ``make
power-parts`` splits the sign-off's power by part:

=============================== =========== ===========
part                            r99, 75 MHz r99, 90 MHz
=============================== =========== ===========
ring SRAMs                      2.1 mW      2.5 mW
reference table                 2.9 mW      3.5 mW
clock tree                      12.8 mW     15.4 mW
clock gates                     0.3 mW      0.4 mW
flip-flops                      21.4 mW     25.7 mW
other logic                     18.2 mW     21.8 mW
fixed SRAM power                72.0 mW     86.4 mW
total                           129.7 mW    155.6 mW
=============================== =========== ===========

The clock tree has 694 cells, the delay stage at the ``clk`` pin among them, and the block 9,775 flip-flops
with the spares. The ring banks' supply current is concentrated in
the cycles of their accesses, where in release 1.4 every bank drew it at every clock edge.

The static IR drop in run r99 is 0.36% (6.41 mV) on VDD and 0.33% (5.96 mV) on VSS at 75 MHz, and 0.43% (7.69 mV)
on VDD and 0.40% (7.16 mV) on VSS at 90 MHz, against the specification's 2%, with ideal supplies at one strap width
inside each end of every strap. The drop rests on the same
SRAM power as the figures above and is an estimate too. The drop of the chip's grid up to the strap ends adds to
the block's own.

Scan
----

The block has full scan in 16 chains of multiplexed scan flip-flops. Chains never mix clock domains: chains 0
to 14 hold the ``clk`` registers and chain 15 the ``axil_clk`` registers. The ``clk`` registers are cut into 15
vertical strips of equal count from west to east, and each chain runs down the west half of its strip and back
up the east half, so that it starts and ends near the north edge. No chain ends on the first stage of a
synchronizer, and a falling-edge register, if any, leads its chain (r99 has none). The chains have no lock-up
latches, and the spare flip-flops are on none. The project's scan shift check on the layout of run r99 traced
these lengths in the final netlist and shifted a pattern through all 16 chains.

==================================== =============== ================================
chains                               clock           flip-flops each (r99)
==================================== =============== ================================
2, 5, 8, 11 and 14                   ``clk``         635
0, 1, 3, 4, 6, 7, 9, 10, 12 and 13   ``clk``         634
15                                   ``axil_clk``    116
==================================== =============== ================================

That is 9,631 scan flip-flops in all, the reset warning stages among them. Every clock gate is ``ls_clock_gate``
around sky130_fd_sc_hd__sdlclkp_4, 64 in all, with its test enable on ``scan_en``, so every gate is transparent
in shift and every gated branch and ring bank clocks.

================================= =============== =============== ====================================================
signal                            shift           capture         functional operation
================================= =============== =============== ====================================================
``scan_en``                       1               0, falls and    0
                                                  rises within
                                                  10 ns of an
                                                  edge
``scan_mode``                     1               1               0
``rst_n``, ``axil_rst_n``         1 (released)    1 (released)    as described under Resets
``clk``, ``axil_clk``             25 MHz test     one pulse of    90 MHz and 45 MHz, or 75 MHz and
                                  clock on both   the test clock  37.5 MHz, by grade
                                                  on both
================================= =============== =============== ====================================================

In functional mode (``scan_en`` and ``scan_mode`` at 0) the chip must hold every ``scan_in`` steady, from a
register of its test controller or a tie, and must take ``scan_out`` into none of its registers. Its side of any
path to or from these ports must take at most 2.0 ns. The functional constraints of both grades give the scan ports
2.0 ns outside the block (0 ns min, so hold is still checked), on ``clk`` and, for chain 15, on ``axil_clk``. Up to
release 1.6 they took the tester's shift budget of 10 ns, which at 90 MHz would leave a chain's last register
0.711 ns to reach its ``scan_out`` pin, where it needs about 1.06 ns at ss.

``scan_mode`` at 1 takes both resets straight from their pins and holds every SRAM select inactive, so neither
shift nor capture writes or reads a macro. The SRAMs are not covered by scan. The test protocol, the test
clock and the patterns are described under Production test.

Production test
---------------

A tester checks the block for stuck-at faults through its 16 chains with the patterns of the hand-off
(``patterns/``), in the plain text format and protocol of the Stuck-at test patterns document. Every tester
cycle is one period of the 40 ns test clock:

1. Load: ``scan_mode`` and ``scan_en`` at 1 and both resets released, the chains shifted for the length of the
   longest chain (635 cells in the base, 936 in the derivative).
2. Capture: within 10 ns of the last shift edge the data inputs take the pattern's values and ``scan_en``
   falls; the outputs are strobed before the next edge; both clock ports pulse once exactly one period after
   the last shift edge; ``scan_en`` rises within 10 ns of that edge.
3. Unload while the next pattern loads, comparing every bit that the pattern does not mask.

The set opens with a chain flush (0011 repeated, loaded and unloaded with no capture) and a reset pattern for
each reset, which stops the clocks, pulses the reset low for one test period and unloads the cleared
registers. ``scan_mode`` takes the reset pins straight to the clears, which they reach at ss in up to 9.8 ns
from ``rst_n`` and 2.4 ns from ``axil_rst_n`` in the base (8.4 and 2.7 ns in the derivative, ``make
report-reset-trees``), and the clear pins need about 0.34 ns of recovery. The chip must therefore give no clock
edge for at least 11 ns before the reset falls and after it rises. The protocol leaves one test period on each side.

The chip's clock unit must bring the test clock to both clock pins in shift and capture as in functional
operation: ``axil_clk``'s edge 0 to 0.6 ns after ``clk``'s at the pins, at every corner. The shift and capture
constraints model it that way, as two related clocks of 40 ns, and every data and scan port, ``scan_en`` in
capture among them, takes 10 ns of the tester's budget outside the block, counted from the block's mean clock
arrival. Capture holds the resets released and ``scan_mode`` at 1, as shift does.

========================== ======================== ============================
figure                     ``lumbini_sync`` (r99)   ``lumbini_sync_n64`` (r99)
========================== ======================== ============================
flush and reset patterns   3                        3
capture patterns           1,561                    1,790
test coverage              96.96%                   96.74%
fault coverage             96.58%                   96.18%
test clock cycles, about   0.99 million             1.68 million
test time at 40 ns, about  40 ms                    67 ms
========================== ======================== ============================

A pattern takes the longest chain's length plus one cycle, since each unload overlaps the next load. The SRAM
outputs are unknown in test, so the patterns mask every bit that depends on them, and the SRAMs need a memory
test of their own. The specification (Production test) gives the coverage by class and cause and the checks
of the patterns on the routed netlists.

SRAM address pins
-----------------

The SRAM views allow 0.04 ns of transition at the address and mask pins, and sign-off holds the block to it. Each
of the 88 driven address pins has its own clkinv_16 at the free site nearest the pin, with two inverters ahead of
it (clkinv_8, then clkinv_16) and the address register beside them; all are fixed and kept from resizing. The mask
pins and the unused port 1 address pins of the ring banks are tied. The reference table's ``addr1[7]`` is constant
too, since port 1 reads only the up-chirp half, but keeps its inverters, whose first stage a tie cell drives. A
timer that holds a tie's cone at its constant gives that pin no transition, so the project's own check opens the
tie outputs in its session. In run r99 the sign-off and the project's check both read 0.0375 ns at ss at the
worst pin, the reference table's ``addr1[5]``, at both grades. A chip flow that re-times the block flat keeps
these cells as they are.

Spare cells
-----------

The layout carries 72 clusters of spare cells for a functional fix in metal and vias only, so that the base
layers of this release can be kept (specification, Spare cells). Each cluster holds an inv_2, inv_4, buf_2,
buf_4, nand2_2, nor2_2, and2_2, or2_2, xor2_2, mux2_2, a21oi_2, o21ai_2 and two sdfrtp_1, with one conb_1
whose ``LO`` holds every spare input low. Every logic cell has a cluster within 200 µm (Manhattan, centre to
centre) that holds every spare type. The spare cell document (Spare cells) lists every spare with its cell,
cluster, place and tie net, generated from the final layout by ``make spare-table``. On the layout of run r99
the project's spare check finds 72 clusters of 1,008 spares (144 flip-flops) with 72 ties, and the farthest
logic cell 191.3 µm from a cluster that holds every type.

A fix starts from release 1.9's routed database, ``build/final/lumbini_sync.odb`` and its DEF as ``make
signoff`` builds them at the release commit, and keeps every cell where it is, fill cells included:

#. Choose the spares from the table, in the cluster nearest the logic that changes.
#. Disconnect each used input from the cluster's tie net ``spare_NN_low`` and connect it and the output to the
   logic. Inputs that the fix does not use stay on the tie net.
#. A spare flip-flop takes ``CLK`` from the leaf clock net of a nearby register of its domain, ``RESET_B`` from
   the same reset as that register, and ``D`` and ``Q`` from the logic. ``SCE`` and ``SCD`` stay low, so the
   flip-flop stays out of the chains, unless the fix also rewires a chain and the chain lengths in the Scan
   section change with it.
#. Reroute only the nets whose pins changed with ``make eco-route`` (Metal-only ECO routing).
#. Sign off at each grade with a configuration of its own that has the check of frozen layers against
   release 1.9's final database (``base_layers``, ``pins`` and ``outline``), and the functional checks against
   the fixed RTL, as release 1.3 did on release 1.2 (``signoff/lumbini_sync_eco1.toml`` at its release
   commit).

The spares are of drive strength 2, enough for a net of 200 µm to the cluster and back at 75 MHz. The spare
gates and ties are marked so that no step of the layout flow changes them. The flip-flops are not marked,
because the clock tree builder stops on a flip-flop that it may not change, but no step of the flow resizes or
removes them, and ``make check-spares`` shows every one in place on the final layout.

Metal-only ECO routing
----------------------

``make eco-route START_DEF=FILE EDITED_DEF=FILE ECO_DIR=DIR`` routes a fix that has been made in the
connectivity of a routed DEF. ``START_DEF`` is the routed layout of the release (by default
``build/final/lumbini_sync.def``), and ``EDITED_DEF`` the same layout with the spares connected: the same cells
in the same places, with changed nets that may still carry their old wires. The stage stops if a cell was
added, removed, moved or resized, or if a top-level pin changed in more than its net.

A net is routed again if its pins differ between the two layouts, which takes in new nets and the tie nets
that lose spare inputs. Removed nets lose their wires, and every other net keeps the start layout's wiring,
the clock trunks included. The router moves neighbouring wires to make way even where they are FIXED or
dont_touch, so the stage routes in a session of its own in which every other net is special wiring of the
same shapes. It routes on met1 to met4 with the flow's capacity adjustments, clock and trunk layers and seed,
and repairs antennas with metal bridges alone, because a metal-only fix can't add a diode.

========================== ================================================================================
file in ``ECO_DIR``        content
========================== ================================================================================
``nets.txt``               the added, removed and changed nets
``final/lumbini_sync.def`` the edited layout with the new wiring of those nets and, text for text, the start
                           layout's wiring of every other net
``final/lumbini_sync.odb`` the database read from that DEF, with the dont_touch marks of ``START_ODB`` (by
                           default the database beside ``START_DEF``), which DEF can't carry
``final/lumbini_sync.v``   the gate netlist without physical-only cells
``final/lumbini_sync.gds`` the GDS merged as in the flow's finish stage, with the pin shapes also on the
                           drawing datatype
``eco_nets.txt``           the routed length of each rerouted net by layer, their count and the check of the
                           held wiring
``scratch/``               the routing session's log and its DRC and antenna reports
========================== ================================================================================

The target fails if the router leaves a DRC violation, an unrouted net or an open, or if the wiring of any
other net differs from ``START_DEF``, or anything else in the DEF but the nets and new vias (cells, special
nets, rows, tracks, blockages, rules, and pins in more than their nets). It also fails if an antenna violation
is left on a rerouted net, after every file is written, and such a net must then be rerouted by hand. ``make -f
flow/eco.mk eco-check FINAL_DEF=FILE ECO_REPORT=FILE`` with the same ``START_DEF``, ``EDITED_DEF`` and
``ECO_DIR`` judges another DEF against the same start and list.

A net whose pins changed is routed anew as a whole, not only where it changed. The new wires keep the minimum
spacing from the clock trunks, not the trunk rule's 0.6 µm, because the trunks are special wiring in the
routing session, and ``eco_nets.txt`` lists every rerouted net that comes closer. The lengths are centre-line
lengths of the wire segments, without vias. The stage runs no timing analysis, so the sign-off command's slack
and electrical checks judge the fix.

The stage routed release 1.3's fix on release 1.2's layout (44 nets). Each of its own checks was then seen
to fail once on a bad input made from that fix's data (runs record of release 1.4): a held net's wire end
moved by 10 nm, a cell moved by a site in the edited DEF and one resized in the final DEF, the wiring of a
rerouted net removed whole and one 35 µm segment of another removed, a met1 blockage over the pin that a
rerouted net must reach (a short from the router), an antenna rule made a thousand times stricter in a copy
of the technology LEF, a top-level pin moved, an edited DEF equal to the start, the list of rerouted nets
with a held net added, a dont_touch mark that names no object, and a blockage, via or net added to the final
DEF. Three of them passed before the checks were mended for release 1.4: the removed segment, the held net
on the list and the mark that names nothing.

Derivative at N = 64
--------------------

``lumbini_sync_n64`` is the same block at N = 64, for modems that need its detection gain (specification,
Derivative at N = 64). Its ports, pin names, pin order and sides, register map, clocks, modes, resets, scan
ports, grade and port budgets are the base's, and every section above holds for it except where this one
differs. It has one speed grade, 75 MHz (Speed grades). Its hand-off views are made in its own build folder
(``build/n64/handoff`` from ``make signoff``), named after the cell, with its functional constraints in
``sdc/lumbini_sync_n64_func.sdc`` and its models in ``lib/lumbini_sync_n64/``. Its layout is made under a
scan port budget of 10 ns in its flow, which is the stricter at 75 MHz, and it is signed off with the same
2.0 ns as the base (Scan). Figures are from run r99, as for the base.

============================ ================================= =================================
item                         ``lumbini_sync`` (r99)            ``lumbini_sync_n64`` (r99)
============================ ================================= =================================
transform length             32                                64
die                          2,370.38 × 1,580.25 µm            2,473.42 × 1,648.95 µm
core                         (15.18, 8.16) to                  (15.18, 8.16) to
                             (2,355.20, 1,566.72) µm           (2,458.24, 1,637.44) µm
cells of synthesis           43,681                            48,305
met5 straps, VDD and VSS     58 and 58                         62 and 60
pin order document           lumbini_sync pin order            lumbini_sync_n64 pin order
spare cells                  72 clusters, 1,008 spares         79 clusters, 1,106 spares
                             (144 flip-flops)                  (158 flip-flops)
scan chains 0 to 14, 15      634 or 635, 116 flip-flops        935 or 936, 116 flip-flops
power, 75 MHz (estimate)     129.7 mW                          145.4 mW
IR drop, 75 MHz (estimate)   0.36% (6.41 mV)                   0.39% (6.99 mV)
============================ ================================= =================================

The pins keep their order and sides at the derivative's channel mouths, which lie elsewhere on its larger
edges: its pin order document gives every offset. A chip that plans for either cell reserves the larger
outline and joins the pins by name.

The ``clk`` tree has six levels, as the base's, at loads of its own (specification, Derivative at N = 64).
On run r99's sign-off extraction the project's clock tree check reads:

============== =========== ======================== ==================== ===================== ============
corner         ``clk``     spread at the registers  latest macro clock   ``axil_clk`` mean     clock slew
               mean                                 pin (late)                                 (worst pin)
============== =========== ======================== ==================== ===================== ============
ss_100C_1v60   2.773 ns    2.139 to 3.119 ns        2.634 ns             2.673 ns              0.425 ns
tt_025C_1v80   1.542 ns    1.185 to 1.722 ns        1.495 ns             1.619 ns              0.267 ns
ff_n40C_1v95   1.028 ns    0.787 to 1.141 ns        1.005 ns             1.184 ns              0.192 ns
============== =========== ======================== ==================== ===================== ============

The neighbours are held to the same mean and tolerance as for the base. The latest macro clock pin is the
reference table's ``clk0``, with the ring banks' ``clk0`` at 2.294 to 2.618 ns at ss. The ring's half-cycle
reads keep 3.264 ns of setup slack at ss, and the SRAM inputs 0.289 ns of hold slack at ff. The worst clock slew
lies at the input of a cluster-level buffer of the tree, 0.075 ns inside the 0.5 ns limit at ss, at every
corner and in every mode. The derivative has 67 clock gates, the base 64.

Its met5 straps end at the core edge, x 15.18 and 2,458.24 µm, and the chip's grid feeds both ends of each.
Near the north edge the VDD straps at y 1,620.10 and 1,633.70 µm are cut at the pin mouths: the first runs
from the west edge to x 1,997.20 µm in three pieces, the second from x 1,344.24 µm to the east edge in two,
and their middle pieces are fed only through the met4 straps. The sign-off configuration of the derivative
holds its own feed points. Its power in run r99 is 145.4 mW at the workload's activity, an estimate on the same
basis as the base's, and the static IR drop 0.39% (6.99 mV). The split by part below is that of its release 1.6
layout (run r64), beside the base's release 1.5 layout; the present layouts were not split:

=============================== ======== ========
part                            run r57  run r64
=============================== ======== ========
ring SRAMs                      2.1 mW   2.1 mW
reference table                 2.9 mW   2.9 mW
clock tree                      12.7 mW  16.7 mW
clock gates                     0.3 mW   0.3 mW
flip-flops                      21.5 mW  31.2 mW
other logic                     17.2 mW  19.3 mW
fixed SRAM power                72.0 mW  72.0 mW
total                           128.7 mW 144.6 mW
=============================== ======== ========

Every address pin of the derivative's SRAMs has its three inverters as in the base. At N = 64 the reference
table's port 1 reads entries 0 to 63, so ``addr1[5]`` now changes and ``addr1[6]`` and ``addr1[7]`` stay
constant through their inverters. The sign-off holds every pin within 0.04 ns, and the project's check reads
0.0378 ns at the worst, ``addr1[7]``, in run r99. The host loads each cell with the spectra of its own length
(lumbini_sync interface, Register map). The metal-only ECO routing above is written for the base's layout,
and a fix on the derivative starts from its own database and spare table (lumbini_sync_n64 spare cells).

Release 1.9
-----------

Release 1.9 makes a new layout of each design on the outline, floorplan, pins, power grid and spare plan of
release 1.8, from corrected RTL. For the chip:

- The pins, their order and shapes, the outlines and the supply straps are unchanged, and the pin order
  documents generated from the new layouts are those of release 1.8 but for the run they name. The GDS, the
  netlists, the SPEF, the timing models, the LEF and the patterns are made again from the new layouts.
- ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and ``est_valid`` fall at the
  ``clk`` edge at which the core reset takes effect and rise at the edge after its release, through
  clock-to-output paths within their budgets (Resets). The core reset's clear no longer reaches them.
- A frame whose start lies before the first sample since a core reset is sent as one cut beat with
  STATUS.CUT, as an overwritten start is (lumbini_sync interface).
- The resets and their minimum lengths, the ``scan_mode`` and shift sequences, the port budgets and the
  register map are unchanged.
- The spare fabric is fresh: every spare is free (spare cell documents).

Release 1.5
-----------

Release 1.5 is a new base layout that recovers power with clock gates, on the outline, floorplan, pins, power
grid and spare plan of release 1.4. Each ring bank's ``clk0``, the ring's read capture registers and 22 groups
of registers with a shared enable now stand behind clock gates (64 in the block, against 26 in release 1.4),
and the clock tree is built again around them. For the chip:

- The pins, their order and shapes, the outline and the supply straps are unchanged, and the view check
  shows it. The GDS, the netlists, the SPEF, the timing models and the LEF are made again from the new layout.
- The function, the resets and their minimum lengths, and the ``scan_mode`` and shift sequences are
  unchanged.
- The ``clk`` mean at ss is 2.780 ns against 3.008 ns in release 1.4, and the ring banks' clocks are gated
  (Clocks).
- The spare fabric is fresh: every spare is free (spare cell document).

Release 1.4
-----------

Release 1.4 is a new base layout, on the outline, floorplan, pins and power grid of releases 1.1 to 1.3, with
the fix of release 1.3 in the RTL and the core reset warning above. For the chip:

- The pins, their order and shapes, the outline and the supply straps are unchanged, and the view check
  shows it. The GDS, the netlists, the SPEF, the timing models and the LEF are made again from the new layout.
- The core reset reaches the core logic three ``clk`` cycles later than in 1.3, the AXI4-Lite minimum reset
  length is 7 ``axil_clk`` cycles instead of 6, and ``scan_mode`` follows the sequence above.
- The spare fabric is fresh: every spare is free (spare cell document).

Release 1.3 was release 1.2's layout with a metal-only ECO; ``make signoff`` at its release commit rebuilds it.

Long-life grade script
----------------------

The long-life grade is one script that the constraints of both modes read, so synthesis, the layout flow,
the sign-off and the project's checks all apply it on top of the installed kit. The kit's libraries and
technology files stay as installed, and the script adds only timer settings and, in the layout database, a
routing rule for the clock. (The run-time copies of the SRAM LEF views, which give every input a gate area for
antenna repair, are made by the build, not by this script; the SRAM Liberty is the kit's own.) It tightens:

- A 5% aging derate on every cell on top of 5% on-chip variation, so late cell delays take 1.05 × 1.05
  and early ones 0.95. Nets take 1.05 late and 0.95 early. The SRAMs, whose views are typical only, take
  1.10 × 1.05 late and 0.90 early.
- A transition limit of 0.75 ns on data nets and 0.5 ns on clock nets.
- Clock nets above the leaf level on met3 and met4, at twice the minimum width and spacing.

It only tightens: every late derate is above 1 and every early one below, both limits lie below the cell
library's own, and the routing rule only narrows the clock's layers and widens its trunk nets. Its commands
replace earlier settings of the same kind rather than combining with them, so a chip flow that sets derates or
limits of its own must read the one it means to keep last. The SRAM derate needs the SRAM Liberty: a session
that reads the script before the timing views of both SRAMs are loaded stops with an error that names the
missing ones, so no timing of the block can lack the derate (``make check-grade`` shows it).

The routing part acts only where the environment variable ``APPLY_CLOCK_TRUNK_RULE`` is 1, the Tcl variable
``::clock_tree_built`` is 1, and the layout database is open in a tool with OpenROAD's commands. The variable
takes 0 or 1: 0, or no such variable, leaves the routing part out, and any other value stops the script with
an error. The constraints must therefore be read again once the clock tree is built,
and again before global routing, because the router keeps no layer range from an earlier step. The script
then sets the clock layer range to met3 and met4, creates the rule ``clock_trunk`` once, and assigns it to
every clock net above the leaf level. It finds those nets from each clock's source port through buffers,
inverters, delay cells and clock gates, entered at their clock input. A net with any other load is a leaf and
keeps the default rule. It reports the number of nets that it ruled. The layout flow also gives every ruled
net the layer range met3 to met4 by name before global routing, because the router keeps the clock layer
range only for nets that reach no register or clock gate. In run r99 none of the 201 trunk nets is off the
rule or off met3 and met4, and the script rules the same 201 nets on the final database (``make check-grade``).
Antenna diodes on a trunk net count as no load.

Hand-off views
--------------

``make handoff`` writes the views of the routed block to ``build/handoff``. The SPEF files and the parasitics
under the timing models are the sign-off extraction of the final layout, which is the same for both grades.

================================================ ======================================================================
view                                             content
================================================ ======================================================================
``lumbini_sync.gds``                             layout with the SRAMs merged; the top pins on datatype 16 (pin), their
                                                 names on datatype 5 (label) and a copy of each pin on datatype 20
``lumbini_sync.lef``                             abstract with the signal pins on met2 and met3, VDD and VSS on the
                                                 met5 straps, and met1 to met4 obstructed
``lumbini_sync.v``, ``lumbini_sync.pg.v``        routed netlist without and with the supply ports
``lib/GRADE/lumbini_sync_func_CORNER.lib``       timing model of functional operation at the grade's period
``lib/GRADE/lumbini_sync_shift_CORNER.lib``      timing model of scan shift, the same file in both folders
``lib/GRADE/lumbini_sync_capture_CORNER.lib``    timing model of scan capture, the same file in both folders
``spef/lumbini_sync_CORNER.spef``                parasitics
``sdc/lumbini_sync_90mhz_func.sdc``              functional constraints at 90 MHz
``sdc/lumbini_sync_func.sdc``                    functional constraints at 75 MHz
``sdc/lumbini_sync_shift.sdc``                   scan shift constraints
``sdc/lumbini_sync_capture.sdc``                 scan capture constraints
``sdc/long_life_grade.tcl``                      the long-life grade script, which every SDC of the folder reads
``patterns/lumbini_sync.patterns``               stuck-at test patterns (Production test)
``patterns/lumbini_sync.faults.tsv``             every fault with its class
``patterns/lumbini_sync.coverage.rst``           coverage report
================================================ ======================================================================

GRADE is ``lumbini_sync_90mhz`` (90 MHz) or ``lumbini_sync`` (75 MHz). CORNER is ss_100C_1v60, tt_025C_1v80 or
ff_n40C_1v95, and every library is named as its file, without the extension
(``lumbini_sync_shift_ss_100C_1v60``), so the two grades' models carry the same names and a chip loads the
folder of one grade only.

Timing models
~~~~~~~~~~~~~

The functional models time normal operation, with ``scan_en`` and ``scan_mode`` at 0, ``clk`` at 90 MHz or 75 MHz
by grade and ``axil_clk`` at half of it. The shift models time scan shift at 25 MHz, with ``scan_en``,
``scan_mode``, ``rst_n`` and ``axil_rst_n`` at 1 and the test clock on both clock pins (Scan). The capture models
time the capture cycle at the same 25 MHz, with ``scan_mode``, ``rst_n`` and ``axil_rst_n`` at 1 and ``scan_en``
free under the tester's 10 ns budget. The chip times each mode with the models and constraints of that mode.

Each model is written in a session of its own, with one corner loaded, because with several corners loaded the
fast model takes the slow delays. The session reads the constraints of its mode without their
``set_driving_cell`` lines, so that no arc includes a driver at the clock pin. The port budgets do not enter the
arcs.

The model generator relates every arc of a clock to the first of its pins. Before release 1.8 the shift
constraints took the test clock as one clock on both clock pins, so the model session gives each pin of such a
clock a clock of its own with the same waveform before the model is written. Without this step every arc of
the shift model related to ``clk``. Since release 1.8 the shift and capture constraints give each clock pin its
own clock of the test period, so the step finds nothing to split, and chain 15 and the AXI4-Lite ports relate to
``axil_clk`` as in the functional model, and every other port to ``clk``. The chip's test constraints must bring
the test clock to both pins.

In the models written from run r31, and again in those of run r57, the shift model at each corner has the same
arcs as the functional model at 273 of the 275 ports. The two resets, which shift holds at 1, have no arcs in
the shift model. Both modes carry setup and hold arcs at every ``scan_in`` bit and clock-to-output arcs at every
``scan_out`` bit, and both carry the arcs of the data ports, because the model keeps the arcs of both inputs of
a scan flip-flop whatever ``scan_en`` selects. An arc that a mode does not use, such as ``scan_in`` in
functional operation or a data input in shift, is timed at the chip only where the chip's constraints of that
mode give the port a budget. The layout tool's timer read these worst slacks in the model sessions of run r99,
on its extraction, and with the constraints that the models are written from, which leave out the driving cells
at the inputs. They are not sign-off figures. On the same extraction the sign-off reads +0.358 ns of functional
setup slack at ss at 90 MHz, on ``s_axis_tvalid`` into the input stage, and +1.374 ns at 75 MHz, on ``rst_n``
into its synchronizer under the 5.0 ns bound, and +0.108 ns of hold slack at ff in both grades.

============== ================== ================== ==================
corner         functional 90 MHz  functional 75 MHz  shift and capture
               setup / hold (ns)  setup / hold (ns)  setup / hold (ns)
============== ================== ================== ==================
ss_100C_1v60   +0.342 / +0.465    +1.500 / +0.465    +17.339 / +0.465
tt_025C_1v80   +2.262 / +0.202    +3.110 / +0.202    +18.183 / +0.202
ff_n40C_1v95   +2.939 / +0.086    +3.758 / +0.086    +18.516 / +0.109
============== ================== ================== ==================

In the model sessions the functional hold at ff_n40C_1v95 reads +0.086 ns in both grades, on ``m_axis_tready``
into the replay's ``buffer_read_pointer[2]``, where the sign-off reads +0.129 ns on that path and +0.108 ns at
worst. The session has no driving cell at the inputs, and its budgets count from the register that its own
session finds nearest the mean, where the sign-off's session chose another (Hand-off constraints). Neither
enters the model's arcs.

View check
~~~~~~~~~~

``make handoff`` ends with a check of the views, run once with each grade's model folder, which fails the
target on any difference:

- Every view has the ports of the netlist, with their directions.
- Every pin of the LEF has exactly the layers and rectangles of the same pin in the PINS of the final DEF,
  counted in the DEF's units with the LEF's origin and the DEF's pin orientations applied. The pin shapes in the
  GDS top cell are exactly those of the LEF, each has an equal rectangle on the drawing datatype, and every pin
  has a label that lies on one of its own shapes.
- Each of the nine models of the folder is present, is named for its mode and corner, and gives that corner's
  temperature and voltage.
- The shift models have setup and hold arcs at every ``scan_in`` bit and a clock-to-output arc at every
  ``scan_out`` bit, from ``clk`` or ``axil_clk``, and every port of a shift model relates to the same clock pins
  as in the functional model of its corner.
- In each mode, every clock-to-output arc (the least entry of each rise and fall table) is shorter at
  ff_n40C_1v95 than at tt_025C_1v80, and at tt_025C_1v80 than at ss_100C_1v60, and no corner lacks an arc that
  another has. A fast model written with several corners loaded would carry the slow corner's delays and hide
  hold misses at the chip; this part of the check would fail on it.

``make handoff`` in the ``make signoff`` of run r99, on its own layout and sign-off extraction, printed these lines
of the check among the port counts of each view, the same for each grade's model folder:

.. code-block:: text

   places    277 pins, 395 shapes (met2 145, met3 130, met5 120) in the LEF, the DEF's PINS and the GDS (277 labels): the same
             shift at ss_100C_1v60: scan_in setup and hold from clk 15, axil_clk 1; scan_out clock-to-output from clk 15, axil_clk 1
             func: 324 clock-to-output tables faster at ff_n40C_1v95 than at tt_025C_1v80 (at most 0.67 of it)
             func: 324 clock-to-output tables faster at tt_025C_1v80 than at ss_100C_1v60 (at most 0.56 of it)
   VIEWS PASS

The target then runs the check on bad copies, and fails unless the check exits with 1 and prints the first
three of these lines. The copy of the LEF has the rectangle of ``scan_in[0]`` moved by one met2 track
(0.46 µm); the copy of the 90 MHz model folder lacks the shift model at tt_025C_1v80, and its functional model
at ff_n40C_1v95 is the one of ss_100C_1v60 with only the library name and the nominal temperature and voltage
changed. In r99 it printed, among other lines:

.. code-block:: text

   pin scan_in[0]: LEF shape met2 (726960 1579760 727100 1580250) is not in the DEF
   Liberty: no shift model at tt_025C_1v80 (lumbini_sync_shift_tt_025C_1v80.lib)
   Liberty func: est_cfo[0] from clk (rising_edge, cell_fall) takes 5.5519 ns at ff_n40C_1v95, not less than 2.9313 ns at tt_025C_1v80
   Liberty func: 319 more clock-to-output arcs out of order between ff_n40C_1v95 and tt_025C_1v80
   VIEWS FAIL: 13 mismatches

The check does not compare the values of the arcs with sign-off's timing; it only orders them by corner. Paths through the SRAMs use their
typical view at every corner. The GDS names VDD and VSS with one label each, so it shows which met5 pin shape
belongs to which supply only through the DEF, which the LEF matches. The capture models carry setup and hold
arcs at ``scan_en``, which the functional and shift models hold constant.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Every SDC of the hand-off loads in a timing session that has the hand-off folder and nothing else.
``make handoff`` writes them with ``scripts/handoff_sdc.py`` from the project's constraints, which stay as they
are, and each says so in its first lines. A hand-off SDC differs from the project's file in these ways:

- It reads the grade script from its own folder (``sdc/long_life_grade.tcl``), by a path relative to the SDC's
  own (``[file dirname [info script]]``), so the working folder of the session does not matter.
- The functional SDC of each grade has the grade's period written in, where the project's file takes it from
  ``CORE_CLOCK_PERIOD``. The settings that only the layout flow gives (``LAYOUT_SCAN_FREE``, which leaves
  ``scan_en`` free for repair, and ``LAYOUT_SCAN_PORT_DELAY``, the derivative's layout budget on the scan ports)
  are left out, as the sign-off reads the constraints without them, so no hand-off SDC reads the environment
  but for the corner below.
- The project's constraints count every port budget from the mean clock arrival through a procedure of the
  sign-off installation, which names the register clock pin nearest the mean arrival at each corner as the
  budgets' reference pin (Port budgets). The hand-off SDC names the pins that the sign-off chose for this
  layout, as its constraints read in each mode at each corner record them. It also sets every clock propagated
  and the analysis to on-chip variation, as the sign-off does.

The sign-off chooses the pin in a session of one corner, and for ``clk`` it chooses another pin at each corner.
Each SDC therefore holds the pins of the three corners and selects them by the corner of the session: that of
the one sky130_fd_sc_hd library that the session has loaded, or the one that the environment variable
``LUMBINI_SYNC_CORNER`` names, which a session with more than one corner loaded must set. Any other value stops
the SDC with an error that lists the three corners. A session with several corners loaded counts every budget
from the pins of the named corner, which at the other corners lie off that corner's mean by a few picoseconds.
The session must load the cell Liberty and both SRAM Liberty files before the SDC, because the grade script
stops without the SRAM views (Long-life grade script). The pins of run r99's layout are the same in every mode
and in both grades:

============ ====================================================================== =====================================
corner       ``clk``                                                                ``axil_clk``
============ ====================================================================== =====================================
ss_100C_1v60 ``u_replay.m_axis_tdata[8]$_DFFE_PP_``                                 ``u_axil.s_axil_rvalid$_DFFE_PP0P_``
tt_025C_1v80 ``u_fft_down.inverse.stage[0].twiddle.u_rotator.high_ri[14]$_DFF_P_``  ``u_axil.s_axil_rvalid$_DFFE_PP0P_``
ff_n40C_1v95 ``u_fft_up.inverse.stage[1].u_first.line_re[5][11]$_DFF_P_``           ``u_axil.s_axil_rvalid$_DFFE_PP0P_``
============ ====================================================================== =====================================

Each pin is the ``CLK`` pin of the register named. The derivative's SDCs carry the pins of its own layout,
which differ from the base's at every corner for both clocks, and are again the same in every mode.

SDC check
~~~~~~~~~

``make handoff`` ends with ``scripts/check_handoff_sdc.py``, which tries the SDCs as a new user would. It copies the
hand-off folder alone to a new temporary folder and, from there, runs OpenSTA at each grade, mode and corner,
with the kit's cell Liberty of the corner and the two SRAM Liberty files as the only other inputs, in an
environment that holds only the search path and the home folder. Each session reads the hand-off netlist, the
SPEF of its corner and the SDC. The check fails the target on any of these:

- a session that stops, prints a warning or an error, or writes a report that the check cannot read;
- a ``check_setup`` finding other than those that the sign-off accepts (register clock pins held constant,
  which are the spare flip-flops' and the ring SRAMs' second ports; the two reset inputs, which have no input
  delay but a ``set_max_delay`` bound, and the first stages of their synchronizers), or a finding that the
  sign-off's constraints as read do not give;
- a port whose worst setup or worst hold slack differs from the sign-off's by more than 1 ps, or which has a path
  in one and none in the other, each port taken alone, inputs and outputs;
- a worst internal setup or hold slack (from no input to no output, setup and hold checks only) that differs from
  the sign-off's by more than 1 ps.

The sign-off's figures come from its own lists where they hold them: each output's worst slacks, and the worst
internal slack wherever no endpoint whose worst path starts at an input is worse than it. The sign-off lists
only each endpoint's worst path, so an input's worst slack, and the internal worst elsewhere, come from a session
on the same netlist and SPEF with the sign-off's constraints as read, run with the sign-off's settings. That
session must itself match every figure of the sign-off's lists within 1 ps, or the check fails.

The target then runs the check once on a copy of the SDCs in which every SDC sources
``constraints/long_life_grade.tcl`` as the project's files do, and once on a copy whose functional SDC of the
first grade has lost the output delay of ``est_valid``. Each run takes the first grade's functional mode at
ss_100C_1v60 only, and the target fails unless the check fails with these lines (the base, run r99):

.. code-block:: text

   sdc/lumbini_sync_90mhz_func.sdc:39: reads a file outside the hand-off folder: source constraints/long_life_grade.tcl
   lumbini_sync_90mhz func ss_100C_1v60: session failed: Error: lumbini_sync_90mhz_func.sdc, 39 couldn't read file "constraints/long_life_grade.tcl": no such file or directory

   lumbini_sync_90mhz func ss_100C_1v60: check_setup: There is 1 output port missing set_output_delay. est_valid
   lumbini_sync_90mhz func ss_100C_1v60: port est_valid setup: hand-off none, sign-off 1.220324 ns

In run r99 every session of the base (both grades, 18 sessions) matched the sign-off at every port and
internally within 0.002 ps, the rounding of the reports. The derivative's 9 sessions matched in the same way on
its layout in run r99. On release 1.8's layouts (run r91) ``make handoff`` with ``NUM_CORES`` at 8 took
4 min 23 s for the base and 3 min 33 s for the derivative. In the base's run the views and models took under a
minute, the SDC check 2 min 30 s (36 sessions, 8 side by side) and its two bad copies 1 min.

Left to the chip
----------------

- Metal density fill is not done at the block level. The layout has filler cells but no metal fill, and the
  sign-off DRC of run r99 did not check density at either grade. The chip must fill the block's area and check
  density over it.
- The ``axil_clk`` divider, with the phase given under Clocks, and both resets with their minimum lengths.
- ``scan_en`` and ``scan_mode`` held at 0 in functional operation, every ``scan_in`` held steady and no
  ``scan_out`` taken into a register there (Scan), the test clock on both clock pins in shift and capture as
  Production test requires, the patterns applied by that protocol with the reset pattern's dead time, and the
  test of the SRAMs.
- The functional constraints and timing models of the chip's grade (Speed grades).
- The chip's grid up to both ends of every met5 strap, and its own drop.
- The neighbours' clock trees built to the block's mean insertion delay within 0.25 ns, and their port timing
  to the budgets above.
- Design-rule and antenna checks of the chip's own wires at the block's pins.
