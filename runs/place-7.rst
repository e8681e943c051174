place-7: read capture registers held at the SRAM outputs
========================================================

After the tree of ``route-2`` (timed with placement parasitics and propagated
clocks) one endpoint group missed setup, the read capture of ``u_feature2``::

   max slow   -0.064 u_feature_store.u_feature2.read_data   from u_feature_store.u_feature2.u_macro/A_DOUT[29]

The clock tree was not the cause. The SRAM clock pins arrived between 3.84 and
4.11 ns and 80% of the register clock pins between 3.92 and 4.05 ns, with
``u_feature2`` itself among the earliest. The path is the macro's 6.82 ns
clock-to-output at the slow corner, then a wire of about 500 um: the placer had
put ``u_feature2``'s capture registers at x = 1,990 to 2,070 um, west of the
macro and near their loads, while its output pins lie at x = 2,355 to 2,456 um
on its north edge. The enable multiplexer in front of each register sat with the
register, so the whole wire lay inside the 1.2 ns that the macro leaves.

Commit 884e7e6 adds ``capture_place.tcl`` (PRE_GLOBAL_PLACE_SKIP_IO), which puts
every read capture register in front of its ``A_DOUT`` pin, in the first two rows
outside the halo, and holds it through both global placements, and
``capture_release.tcl`` (POST_GLOBAL_PLACE), which lets the 513 registers go
before repair and legalization. The trial reused the synthesis and floorplan of
``route-2`` (flow variant ``capt``, 6 threads). A first attempt with an exclusive
region per macro stopped the global placer at once (``GPL-0304``, divergence at
the first iteration, with a target density of zero in every region) and was
dropped.

.. list-table:: Setup at the slow corner after detailed placement, ideal clocks, fitted RC
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS before repair (ns)
     - WNS after repair (ns)
     - Endpoint groups under +0.60 ns
   * - ``place-6`` (``route-2``)
     - -1.01
     - -0.16
     - 33
   * - ``place-7`` (``capt``)
     - -0.42
     - +0.35
     - 22

No SRAM read capture is left among the groups under +0.60 ns. The worst group is
now the label table's find cache (``cache_label`` from ``find_parent``, +0.35
ns). The floorplan check passes on the globally placed database.

Not run on this variant: the clock tree, routing and sign-off. Those follow in
run ``route-3``.
