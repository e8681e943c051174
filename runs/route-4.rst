route-4: make signoff from a clean checkout, current RTL
=========================================================

``make signoff THREADS=12 FLOW_THREADS=12`` on a clean checkout of commit
0bfe7f3 (RTL of commit fb997ea), with the SRAM clock pins moved up the tree
(``cts-1``). The run went from synthesis to GDS and the hand-off views in about
two hours, then through ``signoff run`` in both modes and the project's own
checks. It had no timing ECO stage, which was added afterwards.

.. image:: route-4_layout.png

Signal routing, supply nets hidden. ``route-4_grt_rudy.png`` is the RUDY map of
the global-route database.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 360 s and 149 s; 97,869 cells without buffers and ties
   * - Global placement
     - 458 s, read captures held at the SRAM outputs
   * - Placement with setup repair
     - 234 s; +0.371 ns after repair in the flow's view (+0.352 ns in the
       margin check)
   * - Clock tree and repair
     - 314 s; +0.127 ns of setup before hold repair, 888 hold buffers to
       +0.05 ns of hold in the flow's view
   * - Global route
     - 12 min 50 s, no overflow; Metal2 51.3%, Metal3 54.3%, Metal4 19.5%,
       Metal5 24.5% of their tracks; 11.04 m; 41 slew and 15 capacitance misses
       repaired (50 buffers); setup repair from -2.74 ns to -0.008 ns on the
       worst tenth of 1,005 failing endpoints; antenna repair 190, 7, 4, 0
   * - Detailed route
     - 58 min on 12 threads, 9.1 GB: 47,400 violations after the first pass, none
       after the sixth; two antenna repairs (44 and 2) with a reroute each;
       8.67 m of wire (Metal2 1.92, Metal3 3.82, Metal4 1.21, Metal5 1.73 m),
       937,472 vias
   * - Fill, final report, GDS
     - 929 s
   * - Hand-off views
     - GDS, LEF, netlists, SPEF, both modes' SDC, Liberty at three corners

The die is 3,189.12 x 1,886.22 um (6.02 mm2) and the core 3,174.72 x 1,871.10
um. Cells take 1.942 mm2 and the SRAMs 1.255 mm2, 53.8% of the core without
fill.

Sign-off
--------

``signoff run signoff/cmd.toml -j 12`` was killed by the kernel for lack of
memory after 31 minutes, while DRC and LVS were running, because two timing ECO
trials (below) had been started beside it. The groups that had reported by then
stand as it gave them. The rest (rtl, routing, ir, drc, lvs) were run again on
the same database with ``--only`` into a folder of their own::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 71 s
   OPEN  size         1 of 2 items passed, 76 s
           fail cells: 97869 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  structure    7 of 7 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  crossings    7 of 7 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  antenna      1 of 1 items passed, 439 s
   PASS  placement    3 of 3 items passed, 716 s
   PASS  grid         7 of 7 items passed, 899 s
   PASS  gatesim      20 of 20 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1231 s
   PASS  parasitics   3 of 3 items passed, 1334 s
   OPEN  electrical   7 of 19 items passed, 1334 s
   OPEN  slack        28 of 36 items passed, 1458 s
   PASS  corners      12 of 12 items passed, 1481 s
   PASS  exceptions   3 of 3 items passed, 1753 s
   PASS  constrained  19 of 19 items passed, 1753 s
   FAIL  clocks       16 of 17 items passed, 1754 s
           fail pending/*: nothing fails under the pending row cmd:clocks: remove the row
   PASS  sdc          21 of 21 items passed, 1755 s
   PASS  macros       15 of 15 items passed, 1856 s
   FAIL  power        4 of 5 items passed, 1889 s
           fail pending/*: nothing fails under the pending row cmd:power: remove the row

The groups run again (``--only rtl,routing,ir,drc,lvs``)::

   PASS  routing      6 of 6 items passed, 1088 s
   FAIL  ir           2 of 3 items passed, 2065 s
           fail pending/*: nothing fails under the pending row cmd:ir: remove the row
   PASS  rtl          6 of 6 items passed, 2067 s
   PASS  lvs          12 of 12 items passed, 2544 s

DRC was still running when this record was first written. It was run again alone
(``signoff run --only drc -j 8``) on the same GDS. Its front-end, back-end and
well decks and five of its six extra decks found nothing. The front-end rules
with a single thread (``extra0``) took 4 h 16 min. The latchup rules (``extra4``,
LU.c and LU.c1) ran for 5 h 25 min on one thread without ending, until the
machine stopped, so DRC is not judged on this GDS. Since then the sign-off
configuration leaves the extra decks out (``extra_rules = false``), as a release
run of a block over 10,000 cells does; the command prints that on every run.

Clocks, power and IR failed only on their stale pending rows, which are now
removed. The power group's per-instance table sums to 92.5 mW on the workload,
and the static drop is 0.53 mV on VDD and 0.45 mV on VSS (0.04%), with ideal
supplies at every TopMetal1 pin shape. LVS treats the SRAMs as black boxes.

Timing
------

Worst slack by mode and corner, from the sign-off reports (extracted parasitics,
5% OCV, maximum RC at the slow corner and minimum at the fast one):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode, check
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``func`` setup
     - -1.816 ns, 136 of 28,397 endpoints
     - +1.830 ns
     - +2.634 ns
   * - ``func`` hold
     - -0.282 ns, 127 endpoints
     - -0.148 ns, 113 endpoints
     - -0.103 ns, 138 endpoints
   * - ``shift`` setup
     - -0.150 ns, 2 endpoints
     - +3.598 ns
     - +5.628 ns
   * - ``shift`` hold
     - -0.282 ns
     - -0.148 ns
     - -0.103 ns

The worst setup path runs from the merge queue's ``follow_a[3]`` to the label
table's ``mq_merged_a``. Three weak cells in a row drive routed loads of 250 to
285 fF, with slews of 1.5 to 1.9 ns::

   5  284.7989    1.4710    1.3506    4.8345 v u_label_table.u_merge_queue.follow_a[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   4  281.1599    1.9048    2.2088    7.0433 ^ _286534_/Y (sg13g2_inv_1)
   7  252.5871    1.5856    1.6544    8.6977 ^ place51327/X (sg13g2_buf_1)

Global route saw no path worse than -0.008 ns, so its estimate missed those loads. The
worst hold paths go from registers behind the map update's clock gate straight
into scan inputs of the plot closer, whose clock arrives 0.8 ns later on the
free branch of the tree::

   3.1317 v u_plot_closer.queue_data[2][96]$_DFFE_PP_/SCD   data arrival
   3.6023 ^ u_plot_closer.queue_data[2][96]$_DFFE_PP_/CLK   clock arrival
   -0.2816   slack (VIOLATED)

The two ``shift`` setup misses are on the register bridge, from ``ring_clk``'s
``bridge_address`` into ``clk``'s ``bridge_read_data``. Electrical misses at the
slow corner are 33 pins of slew and 37 of capacitance. The worst slews are at
``u_run_list1`` ``A_ADDR[6]`` (1.33 ns) and at ``u_feature1``'s clock pin (0.82
ns, against 0.595 ns), which now hangs on a net four buffers up the tree. The
worst load is 386 fF on the output buffer of ``mwr_data[52]`` against 300 fF.

Own checks
----------

Scan shift passed on all nine chains (1,713 or 1,714 flops, and 74), and the
four-state simulation passed. The floorplan check failed at 95.5% utilization
because it counted the fill cells, which it now leaves out. It then passes on
this database at 53.8%. Stage margins at the slow corner for setup and the fast
one for hold:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Database
     - Setup (required)
     - Hold (required)
     - Worst setup endpoint
   * - After placement
     - +0.352 ns (+0.60)
     - not judged
     -
   * - After the tree
     - -0.150 ns (+0.35)
     - -0.219 ns (0)
     - ``u_run_list0`` ``A_ADDR[7]``
   * - After global route
     - -0.012 ns (+0.20)
     - -0.246 ns (0)
     - ``follow_b[3]``
   * - Routed
     - -1.111 ns (0)
     - -0.119 ns (0)
     - ``mq_merged_a``

The per-layer capacitance of the fitted table against a fresh OpenRCX extraction
is 1.064, 1.024, 0.952 and 0.928 on Metal2 to Metal5 over nets of 50 um or more,
within 8%. The slack correlation fails: over the 100 worst global-route endpoints
the largest difference is 1.133 ns and the median 0.240 ns, against 0.25 ns.
Current density passes on every layer and via of both supply nets, at most
37.7% of the technology LEF's limit (VSS, Metal1), and on signal nets at most
33.7% (a clock delay net).

Timing ECO trials
-----------------

The routed database of this run was copied into three flow variants, each
running ``flow-eco`` (``flow/scripts/route_eco.tcl``) on 4 threads beside the
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Variant
     - Settings
     - Result in the flow's view
   * - ``r4eco``
     - nominal extraction, setup and hold repair
     - setup -1.11 to -0.09 ns, hold -0.32 to -0.20 ns (144 hold buffers,
       RSZ-0064 on the rest); the router reached no violation from 3,646, so
       extracting in a session of its own cured DRT-1010; stopped in its
       antenna reroute to free memory
   * - ``r4eco2``
     - as ``r4eco``, with slew and capacitance repair at 20% margin, moved cells
       routed again and delay cells at the endpoints left
     - setup -0.03 ns, hold +0.04 ns (90 buffers, 23 resized, 232 hold buffers);
       stopped in detailed routing for ``r4eco3``
   * - ``r4eco3``
     - as ``r4eco2``, with each corner's SPEF scaled as sign-off scales it
       (1.12 and 0.88), repair at 10% margin and setup aimed at +0.10 ns
     - before: setup -1.91 ns, hold -0.33 ns, close to sign-off's -1.82 and
       -0.28 ns; after: setup -0.13 ns, hold +0.05 ns (66 buffers, 104 resized,
       254 hold buffers, 902 nets routed again)

``r4eco3`` went on through fill, the final report and the GDS, and ``signoff
run -D variant=r4eco3 --only
equiv,placement,routing,antenna,parasitics,corners,slack,clocks,electrical``
judged it::

   PASS  equiv        6 of 6 items passed, 102 s
   PASS  placement    3 of 3 items passed, 140 s
   PASS  antenna      1 of 1 items passed, 184 s
   OPEN  electrical   7 of 19 items passed, 962 s
   PASS  parasitics   3 of 3 items passed, 964 s
   OPEN  slack        35 of 36 items passed, 968 s
           fail setup/func/slow_1p08V_125C: -2.4139 ns (at least 0), u_label_table.u_merge_queue.follow_b[2]$_DFFE_PP_/Q to u_label_table.mq_merged_b$_DFF_P_/D; 110 of 28397 endpoints miss, by 61.41 ns in all
   PASS  corners      12 of 12 items passed, 969 s
   PASS  routing      6 of 6 items passed, 1373 s
   PASS  clocks       16 of 16 items passed, 1437 s

Hold is met in both modes at every corner (+0.070 ns at the worst, fast corner),
and ``shift`` setup too (+0.129 ns). ``func`` setup at the slow corner is worse
than without the ECO, -2.41 ns against -1.82 ns. The slew and capacitance repair
found 33 fanout misses that sign-off, which leaves antenna diodes out of
fanout, does not report. It split them with chains of ``sg13g2_buf_1``, which
the routed wires then load with 225 to 270 fF::

   2   38.5231    0.2568    0.4986    3.9874 ^ u_label_table.u_merge_queue.follow_b[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   1    7.7409    0.0509    0.2482    4.2356 ^ place54303/X (sg13g2_buf_4)
   6  269.9772    1.7060    1.1838    5.4194 ^ fanout61156/X (sg13g2_buf_1)
   4  225.0217    1.4187    1.4017    6.8211 ^ fanout61155/X (sg13g2_buf_1)
   8  101.8526    0.6491    0.9261    7.7471 ^ fanout61154/X (sg13g2_buf_1)

Setup repair saw these new nets with no wire at all (EST-0027), so it judged the
path met. Each of the 33 nets has 8 loads or fewer without its antenna diodes
(``eco-1``). The next ECO should repair slew and capacitance without the
fanout rule, and extract and repair setup once more after its own routing. Electrical misses rose to 56 slew pins at the slow corner, the worst at
the write enables of ``u_feature1`` and ``u_feature2`` (1.09 ns).
