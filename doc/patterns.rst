Stuck-at test patterns
======================

Each design's stuck-at patterns are generated from its routed netlist by ``make patterns`` (``dft/atpg.py``)
and handed off as three files in the hand-off's ``patterns`` folder (``BUILD/handoff/patterns``, copied from
``BUILD/patterns``): ``NAME.patterns``, the patterns themselves,
``NAME.faults.tsv``, every fault with its class, and ``NAME.coverage.rst``, the coverage report. ``NAME`` is
``lumbini_sync`` or ``lumbini_sync_n64``. The files are plain ASCII.

Test protocol
-------------

Every tester cycle is one 40 ns period of the test clock, and both clock ports pulse together.

1. Load. ``scan_mode`` and ``scan_en`` are 1, ``rst_n`` and ``axil_rst_n`` are 1, and the 16 chains shift
   ``L`` cycles, where ``L`` is the longest chain. A shorter chain gets its filler bits (value 0) first, so
   that after ``L`` shifts every cell holds its load value.
2. Capture. After the last shift edge the pattern's data inputs are applied and ``scan_en`` falls within
   10 ns. The outputs are strobed just before the capture edge, both clocks pulse once exactly one period after
   the last shift edge, and ``scan_en`` rises within 10 ns of the capture edge.
3. Unload, while the next pattern loads. Scan output ``c`` shows the chain's last cell (position
   ``length - 1``) before the first unload shift edge, then each cell towards position 0. Every unmasked bit
   is compared.
4. The flush pattern loads, changes no data input, has no capture, and unloads: the unload equals the load.
5. A reset pattern loads, then, with the clocks stopped and ``scan_en`` still 1, drives the named reset port
   low for one test period, with the dead time before and after the pulse that the integration notes give,
   and unloads.

No chain has an inverter between its scan input, its cells and its scan output, so the bit shifted in for a
cell is the cell's value.

Pattern file
------------

One record a line, fields separated by single spaces. A line that starts with ``#`` is a comment, and an
unknown keyword is an error for the reader. The header comes first, then the patterns in file order.

=============================================  ==================================================================
record                                         meaning
=============================================  ==================================================================
``format lumbini_sync_patterns 1``             format and version
``design NAME``                                the design
``chains 16``                                  number of chains
``chain C LENGTH SCAN_IN SCAN_OUT``            one line a chain, with its ports
``cell C POS INSTANCE``                        one line a scan cell; position 0 is next to the scan input
``input K PORT``                               data input ``K`` of the ``pi`` strings (bit names such as
                                               ``s_axis_tdata[3]``)
``output K PORT``                              output ``K`` of the ``po`` strings (scan outputs excluded)
``hold PORT VALUE``                            a port the protocol holds in capture: ``scan_mode 1``,
                                               ``rst_n 1``, ``axil_rst_n 1``
``pattern N KIND [RESET_PORT]``                starts pattern ``N`` (from 0, in file order); ``KIND`` is
                                               ``flush``, ``reset`` or ``capture``
``load C BITS``                                the load of chain ``C``: character ``k`` is the value of cell
                                               ``k``, 0 or 1
``pi BITS``                                    capture only: one character a data input, 0 or 1
``po BITS``                                    capture only: expected outputs at the strobe, 0, 1 or X
``unload C BITS``                              expected value of cell ``k`` after the capture, reset or flush,
                                               0, 1 or X
``end``                                        ends the pattern
=============================================  ==================================================================

Every pattern has one ``load`` and one ``unload`` line for every chain. ``X`` masks a bit that the patterns
cannot predict, because it depends on an SRAM output. Instance names are those of the routed netlist, with
an escaped name written without its leading backslash and trailing space. Pattern 0 is the chain flush,
patterns 1 and 2 are the reset patterns of ``rst_n`` and ``axil_rst_n``, and the capture patterns follow.
The scan input ports, ``scan_en`` and the clocks carry no ``pi`` character; during a capture the scan inputs
are unknown to the patterns.

Fault list
----------

``NAME.faults.tsv`` is tab-separated with a header line, one row a fault: a stuck-at-0 and a stuck-at-1 fault
on every input and output pin of every cell of the netlist but the SRAM macros.

==================  ===========================================================================================
column              meaning
==================  ===========================================================================================
``id``              fault number
``instance``        instance, as in the pattern file
``cell``            library cell
``pin``             pin of the cell
``stuck``           0 or 1
``class``           ``DS``, ``DI``, ``PT``, ``AU``, ``UU``, ``TI``, ``BL``, ``RE`` or ``ND`` (below)
``cause``           for ``AU``, ``ND``, ``PT`` and the structural classes a short word, else ``-``
``pattern``         for ``DS`` the first pattern that detects the fault, else ``-`` (a ``DI`` fault's pattern is the flush, 0)
``found_by``        ``random``, ``sat``, ``reset`` or ``flush``, else ``-``
``representative``  ``id`` of the fault that stands for its equivalence class (itself where it is one)
``group``           ``logic``, or ``spare`` for the spare cells, which are counted apart
==================  ===========================================================================================

===========  ======================================================================================================
class        meaning
===========  ======================================================================================================
``DS``       detected by simulation at an unmasked bit of a capture or reset pattern
``DI``       detected by implication: the fault breaks the shift, and the chain flush does not unload its load
``PT``       possibly detected: the flush unloads an unknown bit where the fault-free unload is known; no credit
``AU``       untestable under the test conditions; cause ``macro_x`` (needs an SRAM output), ``macro_input`` (seen
             only at an SRAM input), ``scan_mode``, ``held_port``, ``scan_in``, ``scan_enable`` (needs that port
             free in capture), several of these joined by ``+`` (needs each of them freed), ``mixed`` (needs more
             than one freed, but none in every test) or ``unobservable``
``UU``       unused: no path to a register, an output or an SRAM input
``TI``       tied: stuck at the value that a tie cell holds its net at
``BL``       blocked: every path from the fault passes an input that a tie makes idle
``RE``       redundant: no test even with every test condition freed (SRAM outputs free, SRAM inputs observed,
             held ports, scan inputs and ``scan_en`` free)
``ND``       not detected; cause ``aborted`` (search stopped at its conflict limit), ``shift``, ``unconfirmed``
             or ``untargeted``
===========  ======================================================================================================

Fault coverage is ``DS`` and ``DI`` over every fault. Test coverage is the same over every fault but ``UU``,
``TI``, ``BL`` and ``RE``, so ``AU`` faults stay in its denominator. The report gives both, for all faults and
after collapsing, for the logic and apart for the spare cells, and lists what stays undetected by cause.
Fill, tap and antenna diode cells are in the DEF only and have no logic pins; the report counts them.

Generation
----------

``make setup`` installs the pinned Python packages of ``dft/requirements.txt`` (numpy and the python-sat
solvers) into ``build/venv``. ``make patterns`` compiles the simulator (``dft/fsim.cpp``) and runs the
generator on ``BUILD/final/NAME.v``; ``PATTERN_NETLIST``, ``PATTERN_DEF`` and ``PATTERN_OUT`` may name another
layout and output folder.

The generator reads the cell functions from the kit's Liberty. Capture is modelled in three values (0, 1 and
unknown) with ``scan_en`` 0, ``scan_mode``, ``rst_n`` and ``axil_rst_n`` 1: every scan cell takes its next
state (``D``, or ``DE ? D : Q``) where every clock gate on its clock path is open (``GATE | SCE``, from the
loaded state and the data inputs), an unknown enable gives an unknown value where the next state differs from
the held one, and SRAM outputs are unknown. Each cell's output is computed from its prime implicants, so the
three-valued result is exact for the cell. Every clock pin is traced to a clock port through buffers,
inverters and clock gates, and a falling-edge register, a latch or a clock from logic stops the run.

Faults that change the shift are found by a one-cycle shift from random states. Those that hold one cell's scan
data at a constant (its scan data pin, the cell before it, or a buffer between) are settled by that argument,
and the chain flush is simulated from an unknown state with each of the others. Faults on the clock tree stop
the registers below them, each of which, with the later cells of its chain, then unloads one value while the
flush data holds both. Random patterns come next, with fault dropping, and only those that detect a new fault
are kept. A search by satisfiability (python-sat's Glucose) then targets each fault left, with several targets
a pattern and a random fill; every test is fault-simulated, and a fault counts as detected only where the
simulation detects it. A fault without a test is searched again with the SRAM outputs free, the SRAM inputs
observed and the held ports, scan inputs and ``scan_en`` free, which tells ``AU`` from ``RE``, and then with
one condition freed at a time, which gives the cause of an ``AU``. Finally every saved pattern is simulated again
without faults and its expected values are held to the file.
