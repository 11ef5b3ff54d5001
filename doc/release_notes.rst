lumbini_sync release notes
==========================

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
