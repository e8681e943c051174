route-8: make signoff with the port placement, stopped at global route
=======================================================================

``make signoff THREADS=10 FLOW_THREADS=10`` on a clean clone of commit 5d17950,
in an empty build folder. It is ``route-7`` with the south port registers held
at their pins and the port buffers moved to the pin rows, and with the SRAM
clock nets renamed. Synthesis took 188 s, floorplan 70 s, global placement
373 s, placement 169 s and the tree 247 s. Global route then stopped::

   Metal3         1023137        527865           51.59%             1 /  0 / 18
   Metal5         1029836        188207           18.28%             1 /  0 / 21
   Total          3434262       1146867           33.39%             2 /  2 / 48
   [ERROR GRT-0116] Global routing finished with congestion.

Stages before it
----------------

The project's margin check on the stage databases read::

   FAIL setup: WNS 0.405 ns at the slow corner, 0.60 ns required after place
   FAIL setup: WNS 0.054 ns at the slow corner, 0.35 ns required after cts
   PASS hold: WNS 0.047 ns at the fast corner, 0.00 ns required after cts

Placement repair works on the worst tenth of the failing endpoints, 95 of 953
here, and stopped at +0.384 ns with a wall of endpoints between +0.40 and
+0.52 ns that it never took up. Run again on the placed database with every
endpoint (trial ``tns100``), it reached +0.522 ns and stopped on
``u_run_builder.open_amp[28]``, whose 29-bit sum is a ripple of 35 cells. So
the repair alone does not reach +0.60 ns, and the trial was not carried into the
flow. After the tree the worst path,
``u_feature_store.range_held[2]`` to ``range_held[42]``, starts with a
``dlygate4sd3_1`` of 0.66 ns that hold repair put on the register's output,
which also feeds the scan input of the next register in its chain.

The tree report (``make flow-report-clocks``) gave the free tree 10,769 sinks
from 4.041 to 4.443 ns at the slow corner, and each SRAM 0.63 to 1.02 ns
ahead of it, as ``clock_balance.tcl`` aims. The two map update gates' branches
landed about 0.2 ns ahead of the free tree, which that script does not correct
(it only moves late gates up), and hold repair then took 1,224 buffers, the
worst misses on scan inputs of the map update engine.

Cause and fix
-------------

Every overflow lay within 50 um of x = 2,458 um, between y = 980 and 1,130 um.
That is the west mouth of the 104 um channel between ``u_run_list0`` (MX, pins
north) and ``u_run_list1`` (R0, pins south), so every pin of both SRAMs leaves
the channel there, among the label table's nets. ``route-7`` routed the same
macro placement without overflow, so the mouth is marginal at these
adjustments rather than new. Global route alone on this run's tree database:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Trial
     - Adjustments, Metal2 / Metal3 / Metal4 and 5
     - Overflow
   * - ``route-8``
     - 0.5 / 0.35 / 0.2, 30 iterations
     - 48
   * - ``grtB``
     - 0.5 / 0.35 / 0.2, 100 iterations
     - 48
   * - ``grtA``
     - 0.5 / 0.30 / 0.15
     - 4
   * - ``grtC``
     - as ``grtA``, with 0.1 on Metal2 and Metal3 over the mouth
     - 172
   * - ``grtD``
     - 0.5 / 0.25 / 0.15
     - 0
   * - ``grtE``
     - 0.5 / 0.25 / 0.10
     - 0

More rip-up iterations changed nothing, and the regional setting in ``grtC`` was
read in a way that we did not work out, so it was dropped. ``grtD``'s
adjustments went into ``pre_global_route.tcl`` (commit 4b0aa28), the less
generous of the two that routed. The channel itself, with both SRAMs' pins
facing into it, is left as it is and noted for the floorplan.

The run was continued from its tree database as ``route-9``.
