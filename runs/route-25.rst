route-25: spilled merges kept in the run list of their own sweep
================================================================

``make signoff THREADS=8 FLOW_THREADS=12 RECORD=1`` in a clean clone of 982d31c,
brought to 132ec79 and then to e5c7af3 by ``git pull`` while the tree stage ran.
Those two commits change only scripts of the route stage (``grt_estimate.tcl``
and ``pre_detail_route.tcl``), which the route stage reads when it starts, so the
run equals one from e5c7af3. Its RTL is the head's: against ``route-24`` the
walker keeps spilled merges as label pairs at the top of the current run list
(982d31c). The flow adds three changes that ``route-24`` did not have: the
resize before detailed routing (9542a77), aimed at +0.45 ns (e5c7af3), the
Steiner estimate for nets with an antenna diode (132ec79), and the antenna repair
in each ECO routing (aaf9595).

Synthesis gave 224,535 cells, 16,403 fewer than ``route-24``: the walker's two
512-bit mark vectors and their scan are gone. It took 306 s, floorplan 105 s,
global placement 669 s, placement 305 s, the tree 386 s, the route stage
3,689 s, the ECO 3,382 s and the final step 670 s.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-24``
     - ``route-25``
   * - Placement
     - +0.60 ns
     - +0.651 ns
     - +0.391 ns (missed)
   * - Tree
     - +0.35 ns, hold met
     - +0.369 ns, hold +0.050 ns
     - +0.176 ns (missed), hold +0.050 ns
   * - Global route
     - +0.20 ns, hold met
     - -0.474 ns (missed), hold +0.073 ns
     - +0.155 ns (missed), hold +0.065 ns
   * - Routed before the ECO
     - 0 ns, hold met
     - -0.144 ns (missed), hold +0.020 ns
     - -0.232 ns (missed), hold +0.009 ns
   * - After the ECO
     - 0 ns, hold met
     - +0.105 ns, hold +0.052 ns
     - +0.068 ns, hold +0.041 ns

Figures are ``check-margins`` on ``3_place``, ``4_cts``, ``5_1_grt_sized``,
``5_2_route`` and ``5_route``, run from the same clone with other output folders
while the run went on. On ``5_1_grt``, before the resize, it read +0.057 ns and
hold +0.065 ns.

``route-18``, ``route-23`` and ``route-24`` met the placement and tree margins.
Here the worst endpoints are all in the label table: the merge queue's
follow entry at placement (``follow_parity``, +0.391 ns, then ``follow_a`` and
``follow_b`` from +0.53 ns) and ``find_merged`` after the tree::

   u_label_table.u_merge_queue.follow_parity$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.11    7.71    0.39 (MET)
   u_label_table.find_merged$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.82   11.64    0.18 (MET)

The placement path runs from the queue's head label through the issue decision
and back to the follow entry over about 1.3 mm: its cells stand at x 2,015 um,
y 1,142 um, then at 2,353, 692 and at 2,760, 412, with three nets of about
0.16 pF. The walker change adds one signal from the queue to the walker
(``merge_backlog``), and removes the walker's 1,024 mark flip-flops. We
have not found why the queue was placed this far from the label table's issue
logic, and no change for it is in the head.

Global route
------------

No overflow at the first route (Metal2 59.4%, Metal3 54.6%, Metal4 23.4%,
Metal5 13.6% of their tracks). Hold repair started from 705 endpoints and put in
666 hold cells, against 531 in ``route-24``. The worst hold endpoint was
``u_run_list0``'s ``A_DIN[43]``, whose data now select between the walker's run
word and a spilled merge. The diodes went in: 2,269 for the 2,392 SRAM inputs
and 509 for the 509 gate inputs behind SRAM outputs.

The resize before detailed routing read -0.28 ns in its own session, upsized 687
cells and ended at -0.03 ns, with hold -0.18 ns in that session's view.
``check-margins`` read hold +0.065 ns on the result. The session starts from the
SDC that global route wrote, which may carry the SRAMs' extra hold uncertainty
of ``sram_hold.tcl`` (0.17 ns); we did not look up which endpoint read -0.18 ns.
On ``route-24``'s database the same resize had upsized 107 cells.

Detailed routing
----------------

Detailed routing ended with no violation. ``check-margins`` on ``5_2_route``::

   FAIL setup: WNS -0.232 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.009 ns at the fast corner, 0.00 ns required after route
   u_label_table.group_second[1][58]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.26   11.49   -0.23 (VIOLATED)

Correlation
-----------

``check-rc`` on ``5_1_grt_sized`` and ``5_2_route``::

   PASS capacitance Metal2: median estimate/extracted 1.018 over 17829 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 0.964 over 25201 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.000 over 3170 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.944 over 1834 nets, within 0.08 required
   FAIL slack: largest difference 0.543 ns, median 0.067 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 10 of 100 endpoints over 0.25 ns, the largest at u_run_walker.g_list[1].g_list1.u_run_list1.u_macro/A_WEN (0.400 ns global route, -0.143 ns routed)

The bit-mask chain of ``route-24`` is no longer among the ten: the resize
upsized it, and the diode rule estimates its nets on their Steiner trees. The
worst endpoint is now the run list's write enable. Its path is the same cell for
cell at both stages within 0.05 ns, except for its last net, to the SRAM pin and
two other loads, which has a diode: the Steiner estimate gives it 0.100 pF and
extraction 0.293 pF. The next nine are label-table endpoints that read 0.28 to
0.50 ns worse routed (``run_start[2][2]``, ``cache_label[2][1]`` to
``cache_label[2][8]``, ``cache_valid[3]``, ``follow_parity``).

The correlation script was run again on this run's databases with the diode rule
off, and with it limited to nets under 100 um of half-perimeter: both read
0.502 ns (median 0.065 ns, 9 over), the largest at ``run_start[2][12]`` (+0.424
ns at global route, -0.078 ns routed). On ``route-24``'s databases the rule took
the largest difference from 0.749 to 0.402 ns, and limited to 100 um it gave
0.739 ns, since the chain's nets span more than that.

Timing ECO
----------

The ECO took 3,382 s in three rounds. Its first round read -0.23 ns of setup and
-0.18 ns of hold in its own session, as the resize before detailed routing had. The rounds changed 1,029, 132 and 33 cells and routed 893, 118 and 34
nets again; the first put in 219 hold cells. The antenna repair that each
routing of the ECO now starts with (aaf9595) put 49 diodes on 25 nets within 10%
of the limit in the first round and 3 in the second, and the SRAM diodes went
back in beside 46, 27 and 26 pins that the rounds had moved out of reach.

The third round started from -0.116 ns in its own view, at
``u_map_prefetch.close_position[7]``, on a path from the input ``mrd_data[1]``
through a 14-stage compare whose capture flop is clocked 1.1 ns before the
clock arrival that the port's budget is measured from, and resizing found no
move for it::

   u_map_prefetch.close_position[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.18   11.30   -0.12 (VIOLATED)
   u_map_prefetch.close_position[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.22   11.32   -0.10 (VIOLATED)
   u_map_update.queue_word[2][76]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.18   11.20   -0.02 (VIOLATED)

``check-margins`` on ``5_route``, after that round's routing, read::

   PASS setup: WNS 0.068 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.041 ns at the fast corner, 0.00 ns required after route
   u_feature_store.range_held[46]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.94   11.87    0.07 (MET)

We did not find out why the two views of the input paths differ by 0.18 ns.

Antennas
--------

Sign-off's ``antenna`` item passed, and ``check_antennas`` found no violation
after detailed routing and after each round of the ECO. ``check-antenna`` ran the
strict deck on ``6_final.gds`` with six threads for 52 minutes, beside the views
and the sign-off::

   FAIL Ant.b_Metal3: 2 gate shapes, largest cumulative ratio 202.04
   FAIL Ant.b_Metal4: 6 gate shapes, largest cumulative ratio 202.04
   FAIL Ant.b_Metal5: 6 gate shapes, largest cumulative ratio 202.04
   FAIL Ant.b_TopMetal1: 6 gate shapes, largest cumulative ratio 202.04
   FAIL Ant.b_TopMetal2: 6 gate shapes, largest cumulative ratio 202.04

No marker lies inside an SRAM. The six gate shapes are three inputs in the top
cell, two poly fingers each, found by position in ``6_final.odb``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cell, marker at
     - Cumulative ratio
     - Layer
   * - ``_385797_`` (``a22oi_1``), 587.94, 212.16 um
     - 202.04
     - Metal3
   * - ``_329083_`` (``o21ai_1``), 1617.14, 873.68 um
     - 200.42
     - Metal4
   * - ``_330499_`` (``o21ai_1``), 1617.14, 1096.75 um
     - 200.05
     - Metal4

The ECO's repair of every net within 10% of the limit (aaf9595) did not reach
these nets, on which ``check_antennas`` reads under its limit.

Sign-off
--------

The sign-off command ran on the build folder after the views (3,026 s to its
last item) and ended ``SIGNOFF PASS cmd: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  crossings    7 of 7 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  antenna      1 of 1 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  grid         7 of 7 items passed, 918 s
   PASS  placement    3 of 3 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 1280 s
   PASS  electrical   19 of 19 items passed, 1323 s
   PASS  parasitics   3 of 3 items passed, 1327 s
   PASS  slack        36 of 36 items passed, 1332 s
   PASS  corners      12 of 12 items passed, 1333 s
   PASS  power        4 of 4 items passed, 1437 s
   PASS  exceptions   3 of 3 items passed, 1815 s
   PASS  clocks       16 of 16 items passed, 1817 s
   PASS  constrained  19 of 19 items passed, 1817 s
   PASS  sdc          21 of 21 items passed, 1819 s
   PASS  macros       15 of 15 items passed, 1862 s
   PASS  lvs          12 of 12 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 2286 s
   PASS  rtl          6 of 6 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 2577 s
   PASS  ir           2 of 2 items passed, 2785 s
   PASS  routing      6 of 6 items passed, 3026 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

``slack`` read setup +0.068 ns in ``func`` at the slow corner and hold +0.036 ns
at the fast corner, power 103.32 mW on the workload, the worst clock pin slew
83 ps at typical, and ``size`` 106,041 cells with buffers and ties aside. The
``record`` item wrote its figures into ``runs/signoff.csv``.

Own checks
----------

``make signoff`` runs the project's own checks after the command. Most of them
were also run from the same clone with other output folders while the run went
on, and ``make signoff``'s own run of each gave the same figures:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - ``scan-shift``
     - passed on all nine chains (1,843 or 1,844 flops on ``clk``, 76 on
       ``ring_clk``)
   * - ``four-state``
     - passed: every control output known after reset
   * - ``flow-check-floorplan``
     - passed on ``6_final.odb``: utilization 54.8% (cells 2,120,308 um2,
       macros 1,255,466 um2), within the band of 44% to 55%
   * - ``check-margins``
     - failed as under *Stages*
   * - ``check-rc``
     - failed as under *Correlation*
   * - ``rc-refit``
     - passed: the RC table fitted to this run's extraction was written into the
       build folder (the committed table is unchanged)
   * - ``check-current``
     - passed: 11.5% of the Metal1 limit on VDD and 10.3% on VSS, signal nets
       35.1%
   * - ``check-models``
     - passed: both modes at every corner, worst 4.3 ps
   * - ``check-antenna``
     - failed as under *Antennas*

Not found
---------

We did not find the cause of the placement and tree misses, nor of the 0.18 ns
between the ECO's view of the input paths and ``check-margins``. The kit's extra
DRC decks and the density rules were not run, as in every layout.

Layout
------

``route-25_layout.png`` is the signal routing of ``5_route.odb``, after the ECO
(``make flow-report-layout REPORT_DB=...``).
