corr-4: global route against routing on route-16, setup and SRAM hold
====================================================================

``route-16`` signed off, but two of its own checks on the routed block before the
ECO failed. ``check-rc`` found the 100 worst global-route endpoints within 0.410 ns
of routed slack (median 0.078 ns, 2 over 0.25 ns), and ``check-margins`` on
``5_2_route.odb`` read hold -0.017 ns at an SRAM input. This study looked for the
causes on ``route-16``'s own databases (commit 8039229). No flow stage was run for
it; its one change to the flow, the SRAM hold margin at global route, runs first
in ``route-17``.

Set-up
------

OpenROAD 26Q2, propagated clocks, the RC table ``flow/layer_rc.tcl`` that
``route-16`` ran with. Global route: ``5_1_grt.odb`` with the flow's estimate
(``grt_estimate.tcl``: global routes, and Steiner trees for nets under 30 um of
half-perimeter). Routed: ``5_2_route.odb`` with the SPEF of ``route-16``'s
``check-rc`` (slow corner, capacitance times 1.12) and of its margin check on
that database (fast corner). Setup was read with ``cmd_func.sdc`` at the slow
corner, hold with ``cmd_flow.sdc`` at the fast corner, as the checks read them.

Setup: the two endpoints over 0.25 ns
-------------------------------------

``total_square[30]`` (0.308 ns at global route, 0.718 ns routed) ends a carry
chain of 34 gates from ``cell_square[1]``. The data path reads 7.086 ns at global
route and 6.739 ns routed; the clock tree's nets read 20 to 30% more capacitance at
global route too (the launch clock arrives 0.196 ns later, the capture clock 0.159
ns later). Most of the data path's excess sits on five nets of 99 to 175 um that
global route put on Metal4 and Metal5:

.. list-table::
   :header-rows: 1

   * - Driver
     - Half-perimeter (um)
     - Global-route estimate (fF)
     - Extracted (fF)
     - Extracted per um (fF)
   * - ``_376687_`` (inv_1)
     - 124
     - 26.4
     - 20.9
     - 0.17
   * - ``_376768_`` (nand3_1), Metal4
     - 116
     - 19.6
     - 14.9
     - 0.13
   * - ``_376819_`` (nand3_1), Metal4
     - 117
     - 20.9
     - 14.9
     - 0.13
   * - ``_376943_`` (a21oi_1)
     - 99
     - 24.5
     - 20.2
     - 0.18
   * - ``_379721_`` (nand3_1), Metal5
     - 175
     - 32.5
     - 19.6
     - 0.11

The RC table gives Metal4 0.169 and Metal5 0.185 fF/um, the median of each
layer over the block. These wires run through sparse routing cells (Metal4 at
39% of its tracks along ``_376768_``'s route), so they have few neighbours to
couple to.

``queue_word[2][11]`` (0.400 ns at global route, 0.143 ns routed) is the other
way round. It starts at the port ``mwr_ready`` and reaches the queue's enables
through placement buffers in a crowded area: ``place44265`` drives 70 fF at
global route and 87 fF routed, and the last gate ``_338701_`` 23 fF and 29 fF.
Routing took another branch of the ready logic as the worst (``_206822_`` to
``_206828_`` in place of ``place50685``, ``_206836_``), but both branches reach
``_337835_`` within 0.061 ns of each other, so the branch is not the cause.

Capacitance against routing density
-----------------------------------

For each of the 42,362 signal nets of 30 um of half-perimeter or more, the mean
occupancy (usage over capacity) of the global-routing cells that its guides
cover on Metal2 to Metal5 was read from the database's routing grid, and its
global-route estimate set against its extracted capacitance (median of each
tenth):

.. list-table::
   :header-rows: 1

   * - Occupancy (median of the tenth)
     - Estimate over extracted
   * - 0.61
     - 1.152
   * - 0.70
     - 1.114
   * - 0.75
     - 1.077
   * - 0.78
     - 1.054
   * - 0.80
     - 1.038
   * - 0.82
     - 1.010
   * - 0.85
     - 0.996
   * - 0.87
     - 0.976
   * - 0.89
     - 0.960
   * - 0.92
     - 0.942

A straight line through these reads 1.032 - 0.723 (occupancy - 0.799). One
capacitance per layer is therefore about 15% high in sparse areas and 6% low in
crowded ones, and a path of many such nets adds the difference up. This is the
cause of both endpoints, and the per-layer medians of ``check-rc`` (1.042, 1.018,
1.011, 0.976) cannot show it.

Estimates tried
---------------

Each was timed against the same routed slack, with ``rc_correlation.tcl`` and
a changed copy of ``grt_estimate.tcl`` (not committed):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Largest difference (ns)
     - Median (ns)
     - Over 0.25 ns
   * - as the flow: Steiner trees under 30 um
     - 0.410
     - 0.078
     - 2
   * - Steiner trees under 30 um, their wire capacitance times 1.13
     - 0.498
     - 0.099
     - 1
   * - Steiner trees under 45 um, times 1.13
     - 0.411
     - 0.089
     - 1
   * - Steiner trees under 50 um
     - 0.267
     - 0.082
     - 3
   * - Steiner trees under 60 um, times 1.13
     - 0.411
     - 0.092
     - 1
   * - Steiner trees under 80 um, times 1.13
     - 0.411
     - 0.091
     - 2

The factor 1.13 is the inverse of the Steiner estimate's median over extracted
capacitance on nets under 30 um (0.88 here). None of these brings both endpoints
within 0.25 ns, since neither endpoint's excess lies on short nets.

A capacitance by occupancy was tried next: nets grouped by the factor that the
line above gives, ``set_layer_rc`` scaled for each group, and each net estimated
again with ``est::estimate_parasitic_net``. OpenROAD's estimate of a single net
ignored the changed layer values and returned its Steiner estimate even with
the global routes as its source (``_114310_``: 19.6 fF from the global route,
20.8 fF from the per-net call, at half and at the full layer capacitance alike).
The per-layer medians then fell to 0.89 to 0.97, and that form was dropped.

The per-net call does take the signal wire values of ``set_wire_rc``. So each net
of 30 um or more was carried on its Steiner tree with wire values of its own:
capacitance per um so that the tree held the net's global-route capacitance
times a factor, and resistance per um so that it held the net's global-route
lengths times each layer's resistance (vias left out). With a factor of 1 this
reproduced the global-route figures (0.406 ns, per-layer medians unchanged).

The factor came from occupancy, layer by layer. Nets with 70% or more of their
global-route length on one layer, estimate over extracted against that layer's
occupancy along the net (line through the medians of each sixth):

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Estimate over extracted
   * - Metal2
     - 4,882
     - 1.039 - 0.683 (occupancy - 0.877); 1.122 at 0.77, 0.994 at 0.96
   * - Metal3
     - 6,923
     - 1.025 - 1.078 (occupancy - 0.782); 1.217 at 0.63, 0.908 at 0.90
   * - Metal4
     - 898
     - 1.038 - 0.860 (occupancy - 0.614); 1.296 at 0.39, 0.902 at 0.84
   * - Metal5
     - 1,010
     - 1.010 - 1.357 (occupancy - 0.565); 1.304 at 0.38, 0.789 at 0.74

Each net's factor weighed the inverse of its layers' lines (bounded to 0.7 to
1.4) by its capacitance on each layer. ``check-rc`` then read::

   PASS capacitance Metal2: median estimate/extracted 1.008 over 15460 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 0.997 over 20771 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 0.972 over 2649 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.985 over 2016 nets, within 0.08 required
   PASS slack: largest difference 0.247 ns, median 0.103 ns, over the 100 worst global-route endpoints, within 0.25 required

This passes by 3 ps, on the very nets that the lines were fitted to, and the
median rose from 0.078 to 0.103 ns. A single factor on all layers (1.032 - 0.723
(occupancy - 0.799), occupancy over all layers) read 0.316 ns and put Metal4 and
Metal5 at 0.914 and 0.857. The trial scripts above were not committed.

The per-layer form then went into the flow at commit 8ea56ec: the estimate takes
each layer's length from the change of every net's capacitance when that layer's
value alone is raised, and ``make rc-occupancy-fit`` fits the lines
(``flow/grt_occupancy.tcl``, from ``route-16``). On ``route-16``'s databases
``check-rc`` read 0.244 ns (median 0.099 ns). Run ``z`` repaired on it
(``runs/route-17.rst``, *Run z*): a long net that the lines read light was left
unrepaired at global route, the routed block before the ECO missed setup by
0.132 ns, and the correlation read 0.484 ns. The change was taken out again, and
stays in the history at 8ea56ec and b0d8201.

Hold at SRAM inputs
-------------------

All 776 SRAM input pins with a hold check were timed on both databases at the
fast corner. Between global route and routing they lost 0.083 ns of hold at the
median and 0.314 ns at most (an ``A_BM`` pin). Flop inputs were not tabled in
the same way:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Median loss (ns)
     - Largest loss (ns)
   * - ``A_DIN``
     - 520
     - 0.075
     - 0.272
   * - ``A_ADDR``
     - 90
     - 0.092
     - 0.263
   * - ``A_BM``
     - 126
     - 0.143
     - 0.314
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 30
     - 0.097 to 0.123
     - 0.274

The global route's excess wire slows each input's slope, and the SRAM's hold
time rises as the slope sharpens once routed; ``A_DIN[52]`` of ``u_run_list0``
read +0.081 ns at global route and -0.017 ns routed, with 45 fF on its
register's output net against 26 fF routed. Of the 38 pins that global route
read under +0.20 ns, none lost more than 0.129 ns; every pin read at +0.20 ns or
more stayed above +0.10 ns routed.

Change
------

Hold repair at global route now aims at +0.20 ns at SRAM inputs
(``GRT_SRAM_HOLD_MARGIN``) and +0.08 ns elsewhere (``GRT_HOLD_MARGIN``). For the
repair only, the SRAMs' clock pins carry a hold uncertainty larger by the
difference (``flow/scripts/sram_hold.tcl``); a pin's clock uncertainty replaces
its clock's in OpenSTA, and timing elsewhere was unchanged in a trial on
``5_1_grt.odb``.
