place-2: placement after the first pipelining of the plot extractor
===================================================================

The label table's free-label search, decisions and run handling, the divider and
the run builder's amplitude sum were pipelined after ``place-1`` (commit
67124ab), and the block went through synthesis, floorplan, global placement,
timing repair and detailed placement (``make flow-place``, 8 threads: 438 s, 298
s, 1,256 s and 921 s). Floorplan, outline and macro placement are those of
``place-1``. The feature store's carry-select sums (commit 2466713) came after
this run and are not in it.

Setup at the end of detailed placement, slow corner, ideal clocks, placement
parasitics::

   detailed place report_wns
   wns max -6.39
   detailed place report_tns
   tns max -2650.23
   u_label_table.alloc_label[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.06   14.45   -6.39 (VIOLATED)
   u_label_table.alloc_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.08   14.44   -6.36 (VIOLATED)
   u_label_table.u_merge_queue.head_a[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.11   11.65   -3.54 (VIOLATED)

.. list-table:: Worst setup slack (ns) and failing endpoints by unit
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - ``place-1``, global placement
     - ``place-2``, global placement and repair
     - Failing in ``place-2``
   * - ``label_table``
     - -7.67
     - -6.39
     - 1,804
   * - ``run_walker``
     - -7.51
     - -1.25
     - 220
   * - ``feature_store``
     - -2.45
     - -1.77
     - 153
   * - ``plot_closer``
     - -1.58
     - -0.78
     - 40
   * - ``threshold_unit``
     - -1.20
     - -0.82
     - 78
   * - ``map_prefetch``
     - -0.29
     - -0.81
     - 271
   * - ``map_update``
     - -0.83
     - -0.50
     - 41
   * - ``accumulator``
     - -0.32
     - -0.56
     - 3

The walker's loop is now within 1.3 ns, but the label table's new free-label
offer is the worst path of the block: its registered output is fed by a search
over the 512 in-use bits that keeps the three lowest free labels of each group of
16, and the search still arrives at 14.4 ns. It has to be split over two
cycles, with the labels taken meanwhile skipped. The merge queue's head (-3.5
ns) is the next path. The map path units are within 0.9 ns, which timing repair
after the clock tree is expected to recover only in part.

The placed WNS is not yet within the -0.43 ns bound that the trial netlist must
meet. Hold, at -0.59 ns with ideal clocks in the same slow-corner report, is not judged
before the clock tree.

Not run: the clock tree, routing, and a picture of this placement (the floorplan
and macros are those of ``place-1``).
