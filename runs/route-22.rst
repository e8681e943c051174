route-22: decoded lookups in the label table, wider cut spacing
===============================================================

``make signoff THREADS=8 FLOW_THREADS=12 RECORD=1`` from a clean checkout of
6d61a39, stopped after synthesis and started again at 534d8d5 in the same clone.
The commits between change only the route stage's inputs and documents, so the
run equals one from 534d8d5. Its RTL is that of e680355: the merge queue holds its
follow labels also as one-hot selects, which the merge head's lookups of
``fresh`` and ``merged`` use, and the closure scan looks its labels up a cycle
ahead on one-hot selects registered from ``scan_pointer``. Synthesis gave 218,326
cells and 14,746 flip-flops. Against ``route-21`` the flow's driver step at
global route works on paths under 0.45 ns instead of 0.25 ns (6d61a39), and
detailed routing keeps Via1 to Via4 cuts 0.23 um apart (534d8d5).

Synthesis took 565 s, floorplan 170 s, global placement 1,086 s, placement
427 s, the tree 658 s and global and detailed routing 8,372 s (detailed routing
1:18:01 with the antenna repair), the ECO 4,234 s and the final step 1,135 s.
The run was stopped while it wrote the hand-off views, so the sign-off command
inside it did not run and it has no verdict.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-21``
     - ``route-22``
   * - Placement
     - +0.60 ns
     - +0.646 ns
     - +0.643 ns
   * - Tree
     - +0.35 ns, hold met
     - +0.415 ns, hold +0.049 ns
     - +0.381 ns, hold +0.050 ns
   * - Global route
     - +0.20 ns, hold met
     - +0.178 ns (missed), hold +0.037 ns
     - +0.001 ns (missed), hold +0.077 ns
   * - Routed before the ECO
     - 0 ns, hold met
     - -0.252 ns (missed), hold +0.033 ns
     - -0.365 ns (missed), hold +0.028 ns

Figures are ``check-margins`` on ``3_place``, ``4_cts``, ``5_1_grt`` and
``5_2_route``, run from the same clone with another output folder
(``CHECKS_OUT=build/checks_early``) while the run went on.

Global route
------------

No overflow (Metal2 55.9%, Metal3 55.5%, Metal4 23.1%, Metal5 20.1% used;
``route-21``: 55.9, 53.4, 21.8 and 15.9%). The driver step read 23 steep
drivers, resized 40 drivers and buffered 81. Setup repair ended at +0.254 ns in
its own estimate. Hold repair started from 915 endpoints (``route-21``: 549) and
put in 823 hold cells. ``check-margins`` then read::

   FAIL setup: WNS 0.001 ns at the slow corner, 0.20 ns required after grt

The endpoint is ``A_ADDR[0]`` of the parent SRAM, behind two ``dlygate4sd3_1``
(0.89 and 1.08 ns) that this stage's hold repair put in. The repair runs under a
larger hold uncertainty on the SRAMs' clock pins (``sram_hold.tcl``), and in
OpenSTA a pin's uncertainty replaces the clock's for setup too, so its setup
guard saw 0.26 ns more slack at SRAM inputs than there is. 1217d21 gives the
pins the SDC's setup uncertainty as well. The next endpoint,
``u_plot_closer.u_azimuth_divider.remainder[1]``, read +0.064 ns, against
+0.533 ns on the tree's database with the same cells; that loss was not traced.

Routed before the ECO
---------------------

Detailed routing ended with no violation (96 antenna violations after the first
pass, repaired). ``check-margins`` on ``5_2_route.odb``::

   FAIL setup: WNS -0.365 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.028 ns at the fast corner, 0.00 ns required after route

``check-rc`` on the global-routed and routed databases (``build/checks/base``)::

   FAIL capacitance Metal5: median estimate/extracted 0.904 over 3171 nets, within 0.08 required
   FAIL slack: largest difference 0.649 ns, median 0.477 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 75 of 100 endpoints over 0.25 ns, the largest at u_label_table.u_merge_queue.follow_b_group[7]$_DFFE_PP_/D (0.289 ns global route, -0.360 ns routed)

Metal2 to Metal4 passed at 1.022, 0.990 and 0.960. The lookups that the RTL
change aimed at are gone from the list: ``mq_fresh_b`` and ``scan_used[0]``,
the two largest differences of ``route-21``, are not among the 100 worst. Of the
75 over 0.25 ns, 33 are the merge queue's new one-hot selects, 17 the run
queue's loads (``run_start``, ``run_stop``, ``run_index``), 12 other label
table registers (``comp_root``, ``cache_label`` and two epochs), 12 the map
prefetch's ``entry_column`` and one in the feature store.

The routed worst paths to ``follow_b_group[7]`` and to ``run_stop[3][8]``
(-0.365 ns, the block's worst) share their first half: from ``win_root[0][33]``
through the compare of the window's roots with the head labels, a ``nor4_2`` on
a 245 um net, 238 um of it on Metal5, estimated at about 46 fF of wire and
extracted at 62.5 fF before the slow corner's scale, and a ``nand4_1`` on
130 um. The two cost 1.46 ns routed. At global route the worst paths to these
endpoints started at ``head_a`` instead, and the driver step reads only the
worst path of each endpoint, so it did not see this segment. The one-hot selects hang 96 more enables on the decision
that loads the merge head, and their 144 nets run the length of the label
vectors; Metal5 carried 27% more of the global route than in ``route-21``, and
its estimate fell from 0.951 to 0.904 of extracted.

So the decoded selects took the two lookups off the worst paths, and the block
came out slower and its estimate worse. 2b90ab8 takes the merge queue's selects
out again and keeps the scan's lookahead as a plain lookup of ``scan_delay[0]``,
since the scan's selects loaded ``scan_pointer``, which also drives the parent
SRAM's address. The weak gates on long nets of the issue decision are not
mended by that change.

ECO
---------------------

Detailed routing ended with no violation (96 antenna violations after the first
pass, repaired). ``check-margins`` on ``5_2_route.odb``::

   FAIL setup: WNS -0.365 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.028 ns at the fast corner, 0.00 ns required after route

``check-rc`` on the global-routed and routed databases (``build/checks/base``)::

   FAIL capacitance Metal5: median estimate/extracted 0.904 over 3171 nets, within 0.08 required
   FAIL slack: largest difference 0.649 ns, median 0.477 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 75 of 100 endpoints over 0.25 ns, the largest at u_label_table.u_merge_queue.follow_b_group[7]$_DFFE_PP_/D (0.289 ns global route, -0.360 ns routed)

Metal2 to Metal4 passed at 1.022, 0.990 and 0.960. The lookups that the RTL
change aimed at are gone from the list: ``mq_fresh_b`` and ``scan_used[0]``,
the two largest differences of ``route-21``, are not among the 100 worst. In
their place stand the merge queue's new one-hot selects (33 of the 75 over
0.25 ns), the run queue's loads (``run_start``, ``run_stop``, ``run_index``,
17) and other label table registers (``comp_root``, ``cache_label`` and two
epochs, 12), behind the decision that loads the merge head, which now enables 96
more flip-flops spread along the label vectors. The other 13 are 12 of the map
prefetch's ``entry_column`` registers and one of the feature store's. The worst routed path starts at
``win_root[0][33]`` and runs through a ``nor4_2`` on a 245 um net, 238 um of it
on Metal5, estimated at about 46 fF and extracted at 62.5 fF before the slow
corner's scale, and a ``nand4_1`` on 130 um; the two cost 1.46 ns routed. The
144 one-hot select nets run the length of the vectors, Metal5 carried 27% more
of the global route than in ``route-21``, and its estimate fell from 0.951 to
0.904 of extracted.

So the decoded selects took the two lookups off the worst paths and made the
block slower and its estimate worse elsewhere. 2b90ab8 takes the merge queue's
selects out again and keeps the scan's lookahead as a plain lookup of
``scan_delay[0]``, since the scan's selects loaded ``scan_pointer``, which also
drives the parent SRAM's address.

ECO
---

The ECO took 4,234 s in three rounds. Its first round read -0.37 ns
of setup and +0.03 ns of hold on its extraction, resized 48 drivers and
buffered 40 for slew and capacitance, buffered 9 weak drivers on setup paths,
and changed 277 cells and rerouted 452 nets. The second round read -0.06 ns and
+0.02 ns, changed 17 cells and 20 nets, and ended at +0.09 ns and +0.05 ns in
its own estimate; the third read +0.10 ns and +0.05 ns. ``check-margins`` on
``5_route.odb``::

   PASS setup: WNS 0.104 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.051 ns at the fast corner, 0.00 ns required after route

Trial g
-------

The route stage again at 1217d21, which gives the SRAM clock pins their setup
uncertainty during hold repair, on a copy of this run's folder from the tree
on (``FLOW_THREADS=3``, same netlist and tree database). The driver step did the
same as in the run (40 resized, 81 buffers), and hold repair started from the
same 915 endpoints and put in 814 hold cells instead of 823. The incremental
global route after it then stopped the stage::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

so no global-route database and no margin figure came out. The overflow's place
and size were not read; the run's own incremental route after 823 hold cells
had passed. The incremental route runs without the congestion iterations of
the first global route, and whether they would clear it was not tried.

Layout
------

``route-22_layout.png`` is the signal routing of ``5_2_route.odb``
(``make flow-report-layout REPORT_DB=...``).

Not run
-------

The hand-off views, the sign-off command and the own checks after the ECO
(``scan-shift``, ``four-state``, ``check-current``, ``check-models``,
``rc-refit``) did not run on this layout. The sign-off's ``lvs`` item was started
alone on ``6_final.gds`` and stopped during its extraction, before it reported,
so whether the raised cut spacing clears the short is not shown.
