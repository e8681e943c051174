route-24: antenna diodes at the SRAMs
=====================================

``make signoff THREADS=8 FLOW_THREADS=14 RECORD=1`` in a clean clone of 117ddf7,
stopped at its first global route and started again in the same clone at
f4f2875, at 6e85555 and at 92a0556. The commits between change only the route
stage's scripts, the project's own checks and their documents, so the stages up
to the tree were taken as up to date by their content hashes, and the run equals
one from 92a0556. Its RTL is the head's: against ``route-23`` it has the run
lists' data select of 6dac221, and the flow has the short nets' estimate of
dd76c5d and a diode at each SRAM input and at each gate that an SRAM output drives
(``macro_diodes.tcl``, f4f2875 and 92a0556).

A layout of 117ddf7 from a clean checkout broke the kit's antenna rule once the
SRAMs' inner metal and gates were counted, with a diffusion protecting a gate
only from the metal layer that joins them: ``u_feature_store.u_feature0.u_macro``'s
``A_ADDR[6]`` read 250 on Metal4 against 200. Sign-off's ``antenna`` item and
``check_antennas`` had passed it. The diodes are the mend, and ``check-antenna``
(``flow/checks.mk``) measures the final GDS with the strict deck.

Synthesis gave 240,938 cells. It took 318 s, floorplan 105 s, global placement
519 s, placement 268 s, the tree 393 s (all at 117ddf7), the route stage 4,184 s,
the ECO 3,331 s and the final step 623 s.

Two starts before it
--------------------

At f4f2875 the diodes went in before the first global route, and the wrapper
that held them off their nets during the stage's ``repair_design`` stopped it
with EST-0104 (inconsistent parasitics state). At 6e85555 the wrapper was gone:
the global route stage ran to its end, and ``check-margins`` read +0.109 ns at
``u_feature1``'s ``A_BM[53]`` to ``A_BM[58]``. ``repair_design`` counts a diode as
fanout, and the bit-mask nets, eight SRAM pins to a buffer, now carried eight
diodes too: it had split them into a chain of 24 new buffers. That start was
stopped in detailed routing. 92a0556 puts the diodes in after the stage's hold
cells.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-23``
     - ``route-24``
   * - Placement
     - +0.60 ns
     - +0.650 ns
     - +0.651 ns
   * - Tree
     - +0.35 ns, hold met
     - +0.414 ns, hold +0.043 ns
     - +0.369 ns, hold +0.050 ns
   * - Global route
     - +0.20 ns, hold met
     - +0.179 ns (missed), hold +0.077 ns
     - -0.474 ns (missed), hold +0.073 ns
   * - Routed before the ECO
     - 0 ns, hold met
     - -0.148 ns (missed), hold -0.002 ns (missed)
     - -0.144 ns (missed), hold +0.020 ns
   * - After the ECO
     - 0 ns, hold met
     - +0.100 ns, hold +0.035 ns
     - +0.105 ns, hold +0.052 ns

Figures are ``check-margins`` on ``3_place``, ``4_cts``, ``5_1_grt``,
``5_2_route`` and ``5_route``, run from the same clone with other output folders
while the run went on.

Global route
------------

No overflow at the first route (Metal2 59.6%, Metal3 53.7%, Metal4 22.3%,
Metal5 12.5% of their tracks). Hold repair started from 581 endpoints and put in
531 hold cells. The diodes then went in: 2,282 for the 2,392 SRAM inputs (the
others share a net with a neighbouring pin within reach of one diode) and 509 for
the 509 gate inputs behind SRAM outputs. The incremental route after them needed
no fallback. ``check-margins`` then read::

   FAIL setup: WNS -0.474 ns at the slow corner, 0.20 ns required after grt
   PASS hold: WNS 0.073 ns at the fast corner, 0.00 ns required after grt
   u_feature_store.u_feature1.u_macro/A_BM[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)   11.65   12.12   -0.47 (VIOLATED)

The path runs from ``kind_link`` through a chain of 13 ``buf_1`` along the bit-mask
pins of the feature SRAMs. Each buffer drives seven bit-mask pins, the next buffer
and four diodes (pins of one net within a diode's reach share it), about 0.07 pF
in the estimate, and reads 0.5 to 0.6 ns. The next endpoints are the same chain's
``A_BM[46]`` to ``A_BM[52]`` (+0.168 ns). Resizing alone, on this database in a
session of its own, took the block to +0.254 ns setup and +0.07 ns hold; in the
session that put the diodes in, the same repair stops with EST-0104. 9542a77
does that resizing at the start of detailed routing; it is not in this run.

Detailed routing
----------------

Detailed routing ended with no violation. ``check-margins`` on ``5_2_route``::

   FAIL setup: WNS -0.144 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.020 ns at the fast corner, 0.00 ns required after route
   u_label_table.run_stop[2][8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.69   11.84   -0.14 (VIOLATED)

Routed, the bit-mask chain reads +0.276 ns: the global-route estimate put far
more wire on the diodes than routing did.

Correlation
-----------

``check-rc`` on ``5_1_grt`` and ``5_2_route``::

   PASS capacitance Metal2: median estimate/extracted 1.013 over 19010 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 0.963 over 26113 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 0.974 over 3144 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.967 over 1835 nets, within 0.08 required
   FAIL slack: largest difference 0.749 ns, median 0.111 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 38 of 100 endpoints over 0.25 ns, the largest at u_feature_store.u_feature1.u_macro/A_BM[57] (-0.474 ns global route, 0.276 ns routed)

Timing ECO
----------

The ECO took 3,331 s in three rounds. Its first round read -0.14 ns of setup and
+0.02 ns of hold, and its rounds changed 412, 33 and 20 cells and routed 230, 28
and 20 nets again. They added 18, 8 and 8 diodes at pins whose diode stood out of
reach after their nets changed or legalization moved it. ``check-margins`` on
``5_route``::

   PASS setup: WNS 0.105 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.052 ns at the fast corner, 0.00 ns required after route

The final step then ran, and the hand-off views were written.

Antennas
--------

Sign-off's ``antenna`` item passed, and ``check_antennas`` found no violation
after detailed routing and after each round of the ECO. ``check-antenna`` ran the
strict deck on ``6_final.gds`` with six threads for 51 minutes, beside the views
and the sign-off, and its report, as the report script of the head prints it
(two decimals)::

   FAIL Ant.b_Metal2: 2 gate shapes, largest cumulative ratio 200.32
   FAIL Ant.b_Metal3: 4 gate shapes, largest cumulative ratio 200.32
   FAIL Ant.b_Metal4: 4 gate shapes, largest cumulative ratio 200.32
   FAIL Ant.b_Metal5: 4 gate shapes, largest cumulative ratio 200.32
   FAIL Ant.b_TopMetal1: 4 gate shapes, largest cumulative ratio 200.32
   FAIL Ant.b_TopMetal2: 4 gate shapes, largest cumulative ratio 200.32

No marker lies inside an SRAM: the four gate shapes are two inputs of two cells
in the top cell, each input with two poly fingers, and each cumulative ratio is
repeated on the layers above the one that reached the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell, gate at
     - Cumulative ratio
     - Made of
   * - ``u_map_update.queue_word[0][76]`` (``sdfrbpq_1``), 1128.34, 255.71 um
     - 200.32 on Metal2
     - Metal2 197.87, Metal1 2.45
   * - ``_342812_`` (``nand3_1``), 1954.74, 1009.79 um
     - 200.05 on Metal3
     - Metal3 198.80, Metal2 0.60, Metal1 0.65

Both are single long wires on one gate, which ``check_antennas`` computes just
under the limit. aaf9595 makes each routing of the ECO repair antennas on every
net within 10% of the limit first; it is not in this run. The fault of the 117ddf7
layout, ``A_ADDR[6]`` of ``u_feature0`` at 250 on Metal4, does not recur: no SRAM
input or gate behind an SRAM output is marked.

Sign-off
--------

The sign-off command ran on the build folder after the views (3,697 s to its
last item)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  crossings    7 of 7 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  antenna      1 of 1 items passed, 670 s
   PASS  placement    3 of 3 items passed, 832 s
   PASS  power        4 of 4 items passed, 1091 s
   PASS  gatesim      24 of 24 items passed, 1367 s
   PASS  parasitics   3 of 3 items passed, 1674 s
   PASS  electrical   19 of 19 items passed, 1675 s
   PASS  slack        36 of 36 items passed, 1685 s
   PASS  corners      12 of 12 items passed, 1690 s
   PASS  grid         7 of 7 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 2237 s
   PASS  exceptions   3 of 3 items passed, 2396 s
   PASS  constrained  19 of 19 items passed, 2397 s
   PASS  clocks       16 of 16 items passed, 2397 s
   PASS  sdc          21 of 21 items passed, 2398 s
   PASS  macros       15 of 15 items passed, 2406 s
   PASS  lvs          12 of 12 items passed, 2600 s
   PASS  rtl          6 of 6 items passed, 2772 s
   PASS  drc          3 of 3 items passed, 2846 s
   PASS  ir           2 of 2 items passed, 3395 s
   PASS  routing      6 of 6 items passed, 3697 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the run's clone, which has no locked copy beside
it; the project's copy of the locked limits equals the locked one. ``record``
wrote the run's figures to ``runs/signoff.csv`` (``--record``), which replaces
``route-20``'s there. The ``routing`` item's tile reports of tiles 37 and 46 and their
sub-tiles hold Metal Spacing markers, and the item passed; how it judges them was
not read. Detailed routing and each ECO routing had ended with no violation.

The project's own checks after it:

``make -k own-checks`` was stopped in ``scan-shift`` to save time, and the same
targets were run again with ``make -k -j 6 own-checks`` on the same build folder.
Under ``-j``, ``rc-refit`` and ``check-rc`` built the same extraction at once,
and ``check-rc`` stopped on the broken one (STA-1670); ``make check-rc`` alone,
afterwards, read the figures under *Correlation* again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - ``check-setup``
     - passed
   * - ``scan-shift``
     - passed on all nine chains (eight of 1,956 or 1,957 flops, one of 76)
   * - ``four-state``
     - passed, 6 control outputs known after reset
   * - ``flow-check-floorplan`` on ``6_final.odb``
     - failed on one item: ``FAIL utilization: 56.5%, planned 52% (-8 to +3
       points at placement)``, with 2,229,765 um2 of cells and 1,255,466 um2 of
       macros; the check sets its band for placement, and the final database
       holds the tree, the repairs' buffers, the hold cells and the SRAM diodes
   * - ``check-margins``
     - as under *Stages*: place and tree passed, global route and the routed
       block before the ECO failed, the final database passed (+0.105 ns setup,
       +0.052 ns hold)
   * - ``rc-refit``, ``check-rc``
     - refit written; correlation failed as under *Correlation*
   * - ``check-current``
     - passed: 14.0% of the Metal1 limit on VDD and on VSS, signal nets 35.2%
   * - ``check-models``
     - passed: both modes at every corner, worst 4.7 ps
   * - ``check-antenna``
     - failed as under *Antennas* (the report of the earlier run, kept by its
       hash)

Layout
------

``route-24_layout.png`` is the signal routing of ``5_route.odb``, after the ECO
(``make flow-report-layout REPORT_DB=...``).
