route-9: route-8 continued with the wider global-route adjustments
===================================================================

``route-8``'s build folder, updated to commit 4b0aa28, which changes only the
global-route layer adjustments (0.25 on Metal3, 0.15 on Metal4 and Metal5), and
``make signoff THREADS=10 FLOW_THREADS=10`` run again in it. The stages up to
the tree had the same input hashes and were kept, so the run equals one from a
clean checkout of 4b0aa28 at 10 threads. Route took 3,204 s, the ECO 3,041 s and
the final step 630 s. The ``signoff`` run ended ``SIGNOFF FAIL`` (failed: clocks, record; open:
slack, electrical). This record was written before the project's own checks
had finished, so they are not in it.

Stages
------

Global route finished without overflow. Its repair aimed at +0.20 ns and left
-0.446 ns on ``u_map_update...square_difference[10]``, from -1.403 ns on
``u_run_builder.open_amp[28]``, and hold repair on the global routes took 124
buffers to +0.05 ns. The ECO's first extraction of the routed block read::

   Timing ECO: 5_3_eco1
   worst slack max -0.38
   worst slack min -0.12

so the routed block before the ECO was within about 0.07 ns of the global
route at the worst endpoint. After three rounds it read -0.02 ns setup and
+0.05 ns hold on its own extraction.

Sign-off
--------

::

   OPEN  electrical   7 of 19 items passed, 1122 s
   OPEN  slack        35 of 36 items passed, 1156 s
           fail setup/func/slow_1p08V_125C: -0.068511 ns (at least 0), u_map_update.u_square_product.product[46]$_DFF_P_/Q
           to u_map_update.g_one_engine.u_engine.square_difference[10]$_DFF_P_/D; 1 of 28396 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1353 s
           fail slew/func/typ_1p20V_25C: 162.84 ps (at most 150), u_map_update.u_square_product.g_three.low_sum[23]$_DFF_P_/CLK; 2 of 13782 pins over

Design, bench, size, structure, placement, crossings, antenna, equivalence,
coverage, gate-level simulation, grid, parasitics, mutants, corners, power,
exceptions, constraints, SDC, macros, RTL, LVS, IR drop, routing, DRC (main,
back-end and well decks) and goals (die area and aspect) passed. ``record``
failed because ``runs/signoff.csv`` still holds ``route-5``'s figures from the
outline derived from synthesis (die area 6.242 against 6.015 mm2 recorded) and
has no ``die_aspect``. Hold is met in both modes at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-6``
     - ``route-9``
   * - ``func`` setup, slow
     - -0.223 ns, 1 endpoint
     - -0.069 ns, 1 endpoint
   * - Slew misses, slow, ``func``
     - 31
     - 13
   * - Capacitance misses, slow, ``func``
     - 28
     - 3
   * - Fanout misses
     - 0
     - 3 at every corner
   * - Clock slew misses
     - 0
     - 2 at typical

The port placement took the capacitance misses from 28 to 3, and the worst
slew is now an SRAM data input (``u_feature2`` ``A_DIN[8]``, 0.849 ns against
0.595 ns), with ``u_run_list1`` ``A_DIN[28]`` next. The report names two of the three
fanout misses, both clock buffers with 16 loads against Liberty's 8:
``clkbuf_0_ring_clk``, the root of the ``ring_clk`` tree, and
``delaybuf_12_clk``, one of the tree builder's delay buffers. The clock slew misses at typical sit on the map update's square
product registers. None of these has been traced to its cause yet.
