Hand-off views of r11
=====================

``make handoff`` was run on the routed layout of r11 (its ``final`` database, DEF and GDS, DEF SHA-256
``1723c8b1…6dde``) with the scripts of the commit that adds this record. The SPEF and the parasitics under the
Liberty models are the extraction of r11's whole sign-off run (``runs/r11_signoff.rst``), whose report names
the same DEF. A sign-off run of the same layout with ``--only slack`` wrote the same three SPEF files, equal
to the whole run's apart from the ``*DATE`` line. The target took 39 s on one thread.

========================================== ============= ============================================
view                                       size (bytes)  made by
========================================== ============= ============================================
``lumbini_sync.gds``                       104,252,200   copy of the flow's final GDS
``lumbini_sync.v``                         8,080,070     router, 53,460 cells (fill and taps left out)
``lumbini_sync.pg.v``                      21,627,452    router, all 157,066 cells, VDD and VSS ports
``lumbini_sync.lef``                       121,743       router's abstract, met5 taken out of the
                                                         obstructions
``lib/lumbini_sync_ss_100C_1v60.lib``      662,077       router's timing model, one corner a session
``lib/lumbini_sync_tt_025C_1v80.lib``      754,312
``lib/lumbini_sync_ff_n40C_1v95.lib``      762,885
``spef/lumbini_sync_ss_100C_1v60.spef``    77,863,768    sign-off extraction, copied
``spef/lumbini_sync_tt_025C_1v80.spef``    76,816,644
``spef/lumbini_sync_ff_n40C_1v95.spef``    76,010,245
``sdc/lumbini_sync_func.sdc``, ``_shift``  4,559, 1,556  copies of the constraints
========================================== ============= ============================================

The netlist without supplies keeps the 88 antenna diodes, which the flow's own ``6_final.v`` leaves out, so
that every pin of the SPEF has its cell.

Supply pins on met5
-------------------

The router's abstract gives the 60 met5 straps of each supply as shapes of the VDD and VSS pins, as pdngen
made them pins of the block. With ``-bloat_occupied_layers`` it also blocks all of met5 over the die, and
with its default bloat it blocks the whole area that the straps span. Either way the obstruction covers the
pins, so the level above could neither reach the straps nor cross the block on met5.
``flow/handoff_layout.tcl`` therefore takes the met5 straps and the 3,765 met4-to-met5 vias out of its own
session's database before it writes the abstract, once it has found each of them inside a pin shape of its
own net. The abstract then obstructs nwell, pwell, li1 and met1 to met4 over the whole die, and has only the
supply pins on met5.

Timing models
-------------

Each model was written in a session with one corner, from the functional SDC without its
``set_driving_cell`` line and with the sign-off SPEF of that corner. The worst slacks of those sessions,
and of the same sessions with the SDC unchanged, against the sign-off run:

============== ================== ================== ==================
corner         stripped SDC       committed SDC      sign-off, r11
               setup / hold (ns)  setup / hold (ns)  setup / hold (ns)
============== ================== ================== ==================
ss_100C_1v60   +0.117 / +0.463    +0.117 / +0.542    +0.157 / +0.542
tt_025C_1v80   +1.513 / +0.216    +1.513 / +0.243    +1.513 / +0.242
ff_n40C_1v95   +2.001 / +0.063    +2.001 / +0.049    +2.029 / +0.049
============== ================== ================== ==================

The router's timer finds the worst setup slack at ss 40 ps below sign-off's. On its worst path, which ends
at ``u_fft_up.inverse.stage[0].twiddle.u_rotator.high_ri[19]``, it reads an arrival of 16.066 ns where
sign-off reads 16.013 ns. The models written with and without the ``set_driving_cell`` line are identical
byte for byte at all three corners. At tt the session finds 495 drivers without parasitics, and none of their
nets has a load (unread address bits, tie outputs, carry outputs and SRAM read bits that nothing uses).

Check
-----

``scripts/check_gds_macros.py`` found the eight 512x32 and the one 256x32 SRAM cells in the GDS, each placed
as often as in the DEF and drawn at its LEF size. ``scripts/check_views.py`` passed::

    netlist   build/handoff/lumbini_sync.v: 275 ports (113 input, 162 output)
    LEF       build/handoff/lumbini_sync.lef: 275 signal pins, supplies VDD (60 shapes on met5),
              VSS (60 shapes on met5); obstructions on li1, met1, met2, met3, met4, nwell, pwell
    netlist   build/handoff/lumbini_sync.pg.v: 277 ports (113 input, 162 output, 2 inout)
    Liberty   build/handoff/lib/lumbini_sync_ss_100C_1v60.lib: 275 pins, supplies VDD, VSS
    ...
    SPEF      extracted by the sign-off run of build/signoff/lumbini_sync/report.json from
              build/final/lumbini_sync.def
    VIEWS PASS

The check was seen to fail on copies of the LEF made in ``build/bad``: with the pin ``scan_out[3]`` removed
it printed ``LEF: port scan_out[3] is missing`` and exited 1, and with ``m_axis_tready`` made an output it
printed ``LEF: m_axis_tready is output, the netlist has input`` and exited 1. It also failed on the stock
abstract (obstruction on met5), on a pin with an unread statement and a Liberty ``bundle`` (exit 2), on a
missing Liberty file (exit 2) and on the DEF of another layout. The GDS check failed on a copy whose 256x32
SRAM cell was emptied, the layout script stopped on a database with one VDD pin shape removed, and
``make handoff`` with an empty ``SIGNOFF_OUT`` stopped at the missing SPEF.

Not checked
-----------

- The position and layer of the signal pins in the LEF against the DEF or the GDS, and the LEF's antenna
  figures.
- The arcs of the Liberty models against sign-off's timing, beyond the worst slacks above. Paths through
  the SRAMs use their typical view at every corner.
- Shift mode, which has no model.
- The GDS beyond its SRAM cells. Sign-off's drc check compares the GDS with the database.
- The SDC copies source ``constraints/long_life_grade.tcl`` by its path in the repository and the sign-off
  command's helper for the port budgets, so they are read from the repository's root and are not complete
  alone.

Corner order of the models (run r59)
------------------------------------

Run r59 is ``make handoff BUILD=build/r57`` at commit 6dd7ddc, on the final layout of r57 and the extraction
of its whole sign-off run, after the view check learned to order the clock-to-output arcs by corner. A model
written with several corners loaded carries the slow corner's delays at the fast one, which would hide hold
misses at the chip. The flow writes each mode and corner in a session of its own, so the models of r57 were
expected to be in order; the check now shows it. The target took 72 s. It wrote the six models, the LEF and the
netlist byte for byte as the ``make signoff`` of run r58 had, and the check printed:

.. code-block:: text

   func: 324 clock-to-output tables faster at ff_n40C_1v95 than at tt_025C_1v80 (at most 0.67 of it)
   func: 324 clock-to-output tables faster at tt_025C_1v80 than at ss_100C_1v60 (at most 0.56 of it)
   shift: 324 clock-to-output tables faster at ff_n40C_1v95 than at tt_025C_1v80 (at most 0.67 of it)
   shift: 324 clock-to-output tables faster at tt_025C_1v80 than at ss_100C_1v60 (at most 0.56 of it)
   VIEWS PASS

Each of the 162 outputs has a rise and a fall table from its clock; the check compares the least entry of
each table. On the bad copy, whose functional model at ff_n40C_1v95 is the one of ss_100C_1v60 with only its
library name and nominal temperature and voltage changed, the check printed 324 arcs out of order between
ff_n40C_1v95 and tt_025C_1v80 (the first five by name, then "319 more"), with the LEF and missing-model
faults of the same copy, "VIEWS FAIL: 13 mismatches", and exited 1, as the target requires. The arcs' values
are still not compared with sign-off's timing.
