place-1: first full placement
=============================

The first netlist of the whole block went through synthesis, floorplan and global
placement (``make flow-ci``, 4 threads: 514 s, 371 s and 1,437 s). The core was
derived from the synthesized area (``flow/README.rst``) and came out at 3,144.96
by 1,852.20 um, against the plan's 2,600 by 1,530, because the cell area is 1.6
times the estimate (``count-1``).

.. image:: first_placement.png
   :width: 100%

The macros sit as the floorplan puts them: accumulator row and two feature macros
on the north edge, the run lists, the third feature macro and the parent table in
the east, and only the threshold row and the prefetch in the south tier. The flow
check passed on this database (pins 382 south and 41 west in order, macro
orientation and halos, eight chains of 1,684 or 1,685 flops on ``clk`` and one of
74 on ``ring_clk``, signals on Metal1 to Metal5).

Timing
------

Setup at global placement, slow corner, ideal clocks::

   worst slack max -7.67
   tns max -5094.08
   u_label_table.race$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.04   15.71   -7.67 (VIOLATED)
   u_run_walker.fifo_start[1][7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.08   15.59   -7.51 (VIOLATED)

.. list-table:: Failing endpoints and worst slack by unit
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Failing endpoints
     - Worst slack (ns)
   * - ``label_table``
     - 1,903
     - -7.67
   * - ``run_walker``
     - 382
     - -7.51
   * - ``feature_store``
     - 148
     - -2.45
   * - ``plot_closer``
     - 72
     - -1.58
   * - ``threshold_unit``
     - 14
     - -1.20
   * - ``map_update``
     - 48
     - -0.83
   * - ``accumulator``
     - 3
     - -0.32
   * - ``map_prefetch``
     - 80
     - -0.29
   * - ``detector``
     - 2
     - -0.15

The worst path runs through about 60 cells in one cycle of the label table, from
a group flag of the closure scan through the selection of the next root to the
``race`` flag. The walker's worst path selects the next previous-run entry of its
six-entry buffer behind the overlap decision. These are RTL faults: no placement
can close them, and the plot extractor units are being pipelined. The map path is
within about 1 ns, which timing repair at placement is expected to recover.

Congestion
----------

Global routing of this placement (``flow-report-place``) ended with 328 overflows,
207 of them on Metal3, at 34.9% usage. The wiring estimate (RUDY) below is densest
in horizontal bands across the middle of the core. The channels beside the macros
are not among the densest areas.

.. image:: first_placement_congestion.png
   :width: 100%

Not run: timing repair, detailed placement, the clock tree and routing.
