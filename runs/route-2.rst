route-2: clean checkout of commit 521f210, stopped at global route
===================================================================

``make signoff`` on a clean checkout of commit 521f210 (RTL of commit fb997ea,
8 threads), the first pass of the current RTL with timing repair at every stage.
It was stopped during the hold repair after global route, which had become the
longest step of the run. Its placement is recorded as ``place-6``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 755 s and 263 s
   * - Global placement
     - 1,262 s
   * - Placement with setup repair
     - 614 s; WNS -1.01 ns before repair, -0.16 ns after (``place-6``)
   * - Clock tree and repair
     - 697 s: tree 51 s; setup repair 192 s (193 gates sized, 39 buffers);
       hold repair 148 s (2,250 hold buffers, +1.4% area)
   * - Global route
     - pin access 480 s, routing 312 s, no overflow; Metal2 52.6%, Metal3
       55.4%, Metal4 19.4%, Metal5 21.6% of their tracks; 10.94 m of wire;
       repair of 29 slew and 31 capacitance misses (54 buffers); setup repair
       (182 gates sized, 91 buffers) to a WNS of -0.166 ns
   * - Hold repair at global route
     - stopped after 10 iterations in 15 minutes

After the tree (placement parasitics, propagated clocks, slow corner for setup
and fast for hold) only one endpoint group missed setup and none missed hold::

   tns max -0.06
   worst slack max -0.06
   worst slack min 0.05
   max slow   -0.064 u_feature_store.u_feature2.read_data   from u_feature_store.u_feature2.u_macro/A_DOUT[29]
   max slow    0.024 u_feature_store.azimuth_held           from u_feature_store.azimuth_land[1]$_DFF_P_/Q

The tree was balanced: 80% of the 13,728 register clock pins of ``clk`` arrive
between 3.92 and 4.05 ns (median 3.96 ns, latest 4.44 ns) and the ten SRAM clock
pins between 3.84 and 4.11 ns. The read capture miss was one of placement and led
to ``place-7``.

With global-route parasitics hold failed again on 223 endpoints, worst at the
SRAM address inputs::

   [INFO RSZ-0046] Found 223 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.257 |  -8.057 | u_run_walker.g_list[0].g_list0.u_run_list0.u_macro/A_ADDR[8]
          10 |       2 |      29 |            0 |    +0.0% |  -0.217 |  -6.848 | u_run_walker.g_list[0].g_list0.u_run_list0.u_macro/A_ADDR[7]

The stock step legalizes the whole block after every hold iteration, at about
90 s each. Commit 9f8564f limits the repair at global route to setup and gives
the SRAM clock pins 0.35 ns more hold margin in the repair after the tree, where
an iteration costs seconds. Whether that margin covers the routed parasitics is
judged in ``route-3``.

Not reached: detailed routing, fill, GDS, sign-off.
