route-23: merge spill in the run lists
======================================

``make signoff THREADS=8 FLOW_THREADS=14 RECORD=1`` in a clean clone of 1a3b2cb,
stopped at its first global route and started again at be287b2 in the same clone.
The commit between changes only the Metal3 adjustment of the route stage, and the
stages up to the tree were taken as up to date by their content hashes, so the
run equals one from be287b2. Its RTL is that of 1a3b2cb: merges that find the
merge queue full are marked against the previous run list and read back later
(abaf1b9), and the read-back starts from registered flags (1a3b2cb). Against
``route-22`` the driver step reads up to eight paths per endpoint, and a global
route that stops on congestion after hold repair falls back to a full route
(cdd36a4).

Synthesis gave 243,391 cells and 15,723 flip-flops (``route-22``: 218,326 and
14,746). It took 165 s, floorplan 35 s, global placement 739 s, placement 272 s,
the tree 467 s and global route 1,215 s.

Two starts before it
--------------------

``make signoff`` at cdd36a4, with the first form of the spill (abaf1b9), was
stopped after the tree. ``check-margins`` on its tree database::

   FAIL setup: WNS -0.126 ns at the slow corner, 0.35 ns required after cts
   u_run_walker.spill_count[19]$_DFF_PN0_/D   11.79   11.92   -0.13 (VIOLATED)

The path ran from ``spill_count`` through the choice of the list to read back,
the 512-to-1 lookup of the mark at the scan pointer and the start of a read-back
into the counters again, 7.6 ns of logic. 1a3b2cb starts the read-back from a
registered flag that the scan sets when it stops at a mark, checks a walker write
against the marks in the cycle of its keep, and registers the waiting flags to the
label table.

The first start of this run, at 1a3b2cb, met the placement margin (+0.650 ns) and
the tree margin (+0.414 ns, hold +0.043 ns), and its first global route stopped::

   Metal3         1155725        702256           60.76%             1 /  0 / 12
   Total          3636061       1413516           38.87%             2 /  2 / 17
   [ERROR GRT-0116] Global routing finished with congestion.

All 17 overflowing cells lay at the west mouth of the channel between
``u_run_list1`` and ``u_feature2`` (x 2,448 to 2,477 um, y 1,274 to 1,418 um),
crossed by nets of the label table, the feature store and the plot closer, and
rip-up had stalled at about 15 from its tenth iteration. Global route alone on
the same tree database gave 4 of overflow with 0.20 on Metal3 and none with 0.15,
with Metal3 at 56% and Metal5 at 12% of their tracks. be287b2 sets 0.15.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-22``
     - ``route-23``
   * - Placement
     - +0.60 ns
     - +0.643 ns
     - +0.650 ns
   * - Tree
     - +0.35 ns, hold met
     - +0.381 ns, hold +0.050 ns
     - +0.414 ns, hold +0.043 ns
   * - Global route
     - +0.20 ns, hold met
     - +0.001 ns (missed), hold +0.077 ns
     - +0.179 ns (missed), hold +0.077 ns
   * - Routed before the ECO
     - 0 ns, hold met
     - -0.365 ns (missed), hold +0.028 ns
     - -0.148 ns (missed), hold -0.002 ns (missed)

Figures are ``check-margins`` on ``3_place``, ``4_cts``, ``5_1_grt`` and
``5_2_route``, run from the same clone with another output folder while the run
went on.

Global route
------------

No overflow at the first route (Metal2 61.7%, Metal3 56.4%, Metal4 24.3%,
Metal5 12.3% of their tracks; ``route-22``: 55.9, 55.5, 23.1 and 20.1%). The
driver step read 50 steep drivers, resized 58 drivers and buffered 105. Hold
repair started from 469 endpoints and put in 44 hold cells (``route-22``: 915 and
823), and the incremental route after it needed no fallback. ``check-margins``
then read::

   u_run_walker.g_list[0].g_list0.u_run_list0.u_macro/A_DIN[60]   12.46   12.28    0.18 (MET)

The path starts at ``prefetch_index``, goes through the list arbitration (the
prefetch compare, the walker read, the spill read and the engine's write grant)
to the data select of both run lists, which reaches their 128 data pins through
a chain of five ``buf_1``, and ends behind a hold cell of 0.66 ns. The next
endpoints read +0.239 ns (``azimuth_held[43]`` of the feature store) and
+0.269 ns (the map update's queue behind ``mwr_ready``). 6dac221 makes the data
and mask of the run lists follow the walker's own write, which comes from flops;
it is not in this run.

Detailed routing
----------------

Detailed routing took 43:44 with two antenna repairs and their reroutes
(``route-22``: 1:18:01) and ended with no violation. ``check-margins`` on
``5_2_route``::

   FAIL setup: WNS -0.148 ns at the slow corner, 0.00 ns required after route
   FAIL hold: WNS -0.002 ns at the fast corner, 0.00 ns required after route
   u_label_table.writeback_addr[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.30   11.45   -0.15 (VIOLATED)

The setup path starts at the run label ``run_label[0][0]`` and loses 0.93 ns in two
``buf_2`` of its fanout, each driving about 0.12 pF; the hold miss is the scan
input of ``u_control_registers.g_shape[4].pending_value[1]``.

Correlation
-----------

``check-rc`` on ``5_1_grt`` and ``5_2_route``::

   PASS capacitance Metal2: median estimate/extracted 1.002 over 18284 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 0.959 over 26700 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 0.982 over 3498 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.984 over 1622 nets, within 0.08 required
   FAIL slack: largest difference 0.560 ns, median 0.151 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 27 of 100 endpoints over 0.25 ns, the largest at u_plot_closer.u_range_divider.remainder[28]$_DFFE_PP_/D (0.429 ns global route, -0.131 ns routed)

Metal5 is back within the bar (0.904 in ``route-22``), as it now carries 12% of
its tracks. The worst endpoint's path is a chain of about 30 gates on short nets,
and nearly every stage is 10 to 20 ps slower routed, 0.46 ns in all. The Steiner
estimate of short nets, which the global-route estimate uses under 30 um of
half-perimeter, read 0.907 of their extracted capacitance under 10 um and 0.843
from 10 to 30 um, in one net of twenty; global-routed nets of 30 to 50 um read
1.071 and longer ones 0.964. With the short nets' wire capacitance raised 1.14
times, the same check on the same databases gives::

   FAIL slack: largest difference 0.477 ns, median 0.112 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: WNS 0.111 ns global route, -0.148 ns routed, largest rank-by-rank difference 0.273 ns

dd76c5d puts the factor into the flow's estimate. It is not in this run, and it
does not reach 0.368 ns, the figure the correlation is listed with.

Timing ECO
----------

The ECO took 4,158 s in three rounds. Its first round read -0.61 ns of setup (the
map update's queue behind ``mwr_ready``) and -0.27 ns of hold (the output
``mrd_ready``) in its own view, which reads the constraints once, before any
parasitics, and its rounds changed 1,020, 247 and 66 cells and routed 1,262, 416
and 148 nets again. ``check-margins`` on ``5_route``::

   PASS setup: WNS 0.100 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.035 ns at the fast corner, 0.00 ns required after route

(``route-22``: +0.104 and +0.051 ns.) The final step then ran (743 s), and the
hand-off views were written.

Sign-off
--------

When this record was last written, these items had reported::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  placement    3 of 3 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  crossings    7 of 7 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  grid         7 of 7 items passed, 539 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  antenna      1 of 1 items passed, 1058 s
   PASS  parasitics   3 of 3 items passed, 1221 s
   PASS  electrical   19 of 19 items passed, 1221 s
   PASS  slack        36 of 36 items passed, 1226 s
   PASS  corners      12 of 12 items passed, 1228 s
   FAIL  lvs          12 of 13 items passed, 1874 s
           fail pending/shorts: nothing fails under the pending row cmd:lvs:shorts: remove the row
   PASS  macros       15 of 15 items passed, 2039 s
   PASS  exceptions   3 of 3 items passed, 2094 s
   PASS  constrained  19 of 19 items passed, 2094 s
   PASS  clocks       16 of 16 items passed, 2095 s
   PASS  sdc          21 of 21 items passed, 2095 s
   PASS  power        4 of 4 items passed, 2206 s

``lvs`` found no short: with Via1 to Via4 cuts 0.23 um apart, the joined cuts of
``route-21`` do not occur, and its one failure is the pending row for that short,
which no longer fails. The row is removed from ``signoff/pending`` after the run.
The other items (among them ``drc``, ``routing``, ``gatesim``, ``rtl`` and
``ir``) had not reported, and the run was stopped there, so it has no verdict.

Layout
------

``route-23_layout.png`` is the signal routing of ``5_route.odb``, after the ECO
(``make flow-report-layout REPORT_DB=...``).

Not run
-------

The own checks after the sign-off (``scan-shift``, ``four-state``,
``check-current``, ``check-models``) did not run on this layout, nor did the
sign-off items listed above as not reported.
