lumbini_sync build and checks
=============================

The project builds two cells from one RTL: the base ``lumbini_sync`` (N = 32), laid out once and signed off at
90 MHz and at 75 MHz, and the derivative ``lumbini_sync_n64`` (N = 64) at 75 MHz. Every target takes one design,
``lumbini_sync`` unless ``DESIGN=lumbini_sync_n64`` names the derivative (``designs/NAME.mk`` gives its transform
length, description, build folder, instance prefix and sign-off configurations). The layout's clock period comes
from the design's flow settings (``CORE_CLOCK_PERIOD`` in ``flow/NAME.mk``), and each sign-off configuration sets
its own grade's.

Sign-off and CI
---------------

The test command is ``bash .ci/run``, which runs ``make ci``: the model's self-checks and the cases of every
length, the FFT unit bench, the ring clock gating unit bench and the base's top at N = 128 on a window energy
above 2^21 in the simulator (``make bench-n128``), then for each design the sign-off command's function
checks (bench, mutants, coverage), the differential runs of ``make output-trace``, the mutant that ``make
bench-mutants`` must see at the ports, the check of the core reset's clears in the simulator (``make reset-clear``), synthesis and the layout flow through placement with its checks, the IR
feed points against the floorplan, the equivalence of the placed netlist with the RTL, and the early sign-off
of each of its grades on the placed DEF. ``make signoff`` rebuilds both designs to GDS, the base in ``build`` and the derivative in
``build/n64``, and for each runs the sign-off command whole at each of its grades (the base at 90 MHz and at 75 MHz), then builds the hand-off views and runs the
project's own checks (scan shift, four-state start-up, AXI4-Lite readies in a core reset on the RTL and the
routed netlist, for the base ``make bench-n128``, every testbench run in four states on the routed netlist, the ring's clock gating, clock
tree, clock trunks, SRAM pins, IR feed points, floorplan, grade script, spare cells, differential runs, the
mutant caught at the ports, the resets' clears in the simulator and in timing, and the production test patterns: every pattern simulated,
the injected faults and the untestable verdicts proved again). It
fails if any of them
failed for either design, after both have run. ``DESIGN=lumbini_sync_n64`` points every single target at the
derivative (``designs/lumbini_sync_n64.mk``), and ``make signoff-one`` signs off the one design that ``DESIGN`` names.
``make power-parts`` splits the final layout's power by part and by each clock gate's branch,
beside that of another layout (``POWER_BEFORE``, by default ``build/r44``, which ``make signoff`` builds at
release 1.4's commit; the derivative's run r64 is set beside the base's r57). ``make check-grade`` runs there on the final database, not in CI, which builds no clock tree: it shows the grade script stopping
without the SRAM views and on a bad ``APPLY_CLOCK_TRUNK_RULE``, and ruling exactly the trunk nets that
``make check-clock-trunk`` finds. ``make check-spares`` measures the spare clusters on the final DEF, and
``make spare-table RUN=NAME`` writes ``doc/spare_cells.rst`` from it (``doc/spare_cells_n64.rst`` for the derivative). ``make eco-route EDITED_DEF=FILE ECO_DIR=DIR``
routes a metal-only fix on the spares of the build's final layout, only the nets whose pins changed
(integration notes, Metal-only ECO routing). ``make ready-reset`` runs the testbench's ``ready_reset`` run in
the simulator on the RTL and on the routed netlist. ``make output-trace`` runs every testbench run in four
states on the RTL and on a copy with one change from ``tb/mutants``, and compares every output of the core
(testbench notes, Differential runs). ``make bench-mutants`` runs the wrap run on the RTL, which must pass,
and on a copy whose replay never sets ``ring_filled`` (``tb/mutants``), which must fail on the frame read across
the counter's wrap (testbench notes, Mutants caught at the ports). ``make check-clear-paths`` times every path from a reset through a
register's clear or preset arc to a register or an output port on the final layout with the sign-off
extraction, at ss, tt and ff and at each grade, and fails unless it also fails with the arcs off, with a 10 ns
setup margin and with a 10 ns hold margin at the ports; ``make reset-clear`` runs ``ready_reset`` on
the RTL with a check bound into the front end, and on a copy with two warning stages, where it must stop
(specification, Verification; testbench notes, Clears of the core reset). ``make check-released`` holds each design's synthesized netlist and final DEF to release 1.9's (runs r97 and r98), whose hashes
its design settings name, and fails on a changed copy; it is the first of ``make signoff``'s own checks. ``make
report-sram-paths`` gives the half-cycle read slack of the SRAMs and the hold into their inputs. The flow's wire parasitics, ``flow/set_rc.tcl``, are generated
by ``scripts/correlate_rc.py`` from a routed DEF and the sign-off extraction of the same layout, once for the
slow corner and once with ``--append`` for the fast (the file's header names the run). ``make read-rc BUILD=build/NAME
READ_RC_DIR=DIR`` reads another routed layout against that file at both corners, beside the spread of the fit on
the layout it came from (``RC_REFERENCE``, r14), with the flow's estimate of ``clk`` against the sign-off extraction. Single steps are ``make synth``, ``make place``,
``make final``, ``make equiv``, ``make early``, ``make check-*``, ``make scan-shift``, ``make four-state``,
``make pattern-sim``, ``make fault-inject``, ``make untestable-proof``,
``make handoff``, ``make pin-table``, ``make spare-table``, ``make picture``, ``make report-sram-paths`` and ``make
clock-tree-plan``, which runs the tree planner on a tree stage's sinks with either design's settings
(``TREE_SETTINGS``). ``FFT_LEN=128 make synth`` synthesizes another length of the base into a folder of its own. ``BUILD=build/NAME`` keeps a run in a folder of its own, and the layout flow redoes a stage
only when the content of its inputs has changed. Runs of the flow repeat exactly at a fixed ``NUM_CORES``; r44
was made at 8.

``make handoff`` writes the hand-off views of the routed block to ``build/handoff/`` (the derivative's to
``build/n64/handoff/``, named after its cell): the GDS with the SRAMs
merged, the netlist with and without supply ports, a LEF abstract with the met5 straps as VDD and VSS pins,
SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the shift and capture SDCs, and for each grade of the
design its functional SDC (``sdc/GRADE_func.sdc``, with the grade's period) and its Liberty models of functional
operation, scan shift and scan capture (``lib/GRADE/``). Every SDC is written by ``scripts/handoff_sdc.py`` so
that it loads from the hand-off folder alone, with the grade script beside it and the reference pins of the port
budgets that the sign-off chose at each corner. The SPEF is the sign-off command's own extraction, and the
reference pins come from its constraints as read, so the target needs a sign-off run of the same layout first,
in ``BUILD/signoff/GRADE`` for each grade. Each mode, grade and corner is modelled in a session of its own, up to
``NUM_CORES`` side by side. A check follows that every view has the netlist's ports, that every LEF pin has the
layers and shapes of the DEF and the GDS, and that every clock-to-output arc is shorter at ff than at tt and at tt
than at ss, and it fails unless the check also fails on a copy with one pin moved, one model missing and the ss
model given as the ff one (integration notes, Hand-off views; run r59). The target ends with the check of the
hand-off SDCs (``scripts/check_handoff_sdc.py``), which times a copy of the hand-off folder alone in a
temporary folder at each grade, mode and corner, and fails unless every port's worst setup and hold and the
internal worst equal the sign-off's within 1 ps, and unless it also fails on a copy of the SDCs that sources the
grade script from the repository and on one without the output delay of ``est_valid`` (integration notes,
Hand-off constraints).

``make patterns`` generates the stuck-at patterns of the design's routed netlist, its fault list and coverage
report in ``BUILD/patterns`` (Stuck-at test patterns), and copies the three files into the hand-off's
``patterns`` folder, where the pattern checks read them. It first runs ``make setup``, which
installs the pinned Python packages of ``dft/requirements.txt`` into ``build/venv`` without a cache and
without reading HOME, and compiles the fault simulator with g++.

The project needs the installed ``signoff`` command (its sign-off), OpenROAD-flow-scripts with the sky130hd
platform, the sky130A kit with its SRAM macros, Verilator, g++, Z3 (for ``make untestable-proof``), and Python 3 with NumPy and with the
packages that ``make setup`` installs. The tools that run
synthesis, layout, simulation and equivalence are named in ``tools/README.rst``.

What is checked
---------------

Signed off by the sign-off command, for each design and grade: function (bench, coverage, mutants, gate-level
simulation), equivalence, crossings, timing in both modes at three corners, slew (the SRAM address pins to
their views' 0.04 ns), capacitance and fanout, placement, routing, antennas, power grid and IR drop, power,
DRC and LVS. The project's own checks pass on both designs for the SRAM address pins, the SRAM read and input
paths, the clock tree (insertion delay and slew at every corner and mode), the clock trunk layers, the IR feed
points against the floorplan, the scan shift through all 16 chains, the four-state start-up, the AXI4-Lite
readies in a core reset on the RTL and the routed netlist (``make ready-reset``), every testbench run in four
states on the routed netlist (``make netlist-bench``), the ring's clock gating at every edge (``make
ring-gating``), the floorplan and scan targets, the grade script on the built tree, the spare cells and the
hand-off views with their pin places, the differential runs of the down-chirp multiplier's ``out_valid``
without its reset (``make output-trace``), and the resets' clears: every path through a register's clear or
preset arc timed on the final layout at three corners and each grade, into registers and to the output ports
(``make check-clear-paths``), and the front end's
registered warning low before every clear of ``core_ready`` in the simulator (``make reset-clear``).


Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``doc/``
     - specification, interface, integration notes, pin order and spare cell tables of each design, design review table, release notes
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``model/``
     - bit-accurate reference model, case and twiddle generators
   * - ``tests/cases/``
     - generated test inputs and expected results, the derivative's in ``tests/cases/n64/``
   * - ``tb/``
     - top-level testbench, the FFT unit bench, and the scan shift and four-state benches
   * - ``constraints/``
     - functional and shift constraints, long-life grade script
   * - ``flow/``
     - each design's outline, channel and clock tree settings (``flow/NAME.mk``), floorplan, macro, pin, power grid, scan, spare cell, clock tree, routing, routed repair, hand-off and check scripts for OpenROAD-flow-scripts, and the metal-only ECO routing stage
   * - ``scripts/``
     - floorplan and scan check of the placed design, check of the hand-off views, pin table, check and table of the spare cells, fit and reading of the flow's wire parasitics against the sign-off extraction
   * - ``designs/``
     - each design's make settings (length, description, build folder, instance prefix) and the derivative's design description
   * - ``signoff/``
     - sign-off configuration and locked limits of each design, open items
   * - ``runs/``
     - table of runs and a record of each run that decided something
   * - ``tools/``
     - the tools that run each step and their commands
