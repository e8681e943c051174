views-1: timing models against flat port timing
================================================

The hand-off views and their checks were tried on the tree database of the
present outline, because no routed database of it exists yet. The database is
``4_cts.odb`` of a flow run of commit 5d17950, whose global route then stopped
on congestion (GRT-0116). Every session ran OpenROAD 26Q2 on 2 threads. The
wires came from the placement estimate with ``flow/layer_rc.tcl``
(``VIEW_ESTIMATE=1``), the same SPEF for all three corners, so the extraction
step of ``write-views`` did not run.

Cause
-----

The models as ``write_timing_model`` writes them were compared with flat timing
of the block at its ports, ``func`` at the slow corner, inputs driven from 0 ns
against each clock and outputs loaded with 20 fF:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Flat timing
     - Setup, model less flat (ps)
     - Hold (ps)
     - Clock to output (ps)
   * - without derates
     - 0
     - 0
     - -615 to +94
   * - with the mode's derates
     - -353 to -36
     - -253 to -34
     - -883 to -178

Without derates every input arc agreed to the printed digit, and so did the
clock tree arcs (``clk`` 2.782 to 3.992 ns for the rising edge), so the tool
leaves out ``set_timing_derate``. With the derates the ``clk`` tree spans 2.643
to 4.192 ns. The outputs differ either way, the most on those with
long wires from the port buffer to the pin (``scan_out[7]``, ``ring_out``),
because the model times the buffer against the table's load alone. In the flat
timing the clock-to-output of ``plot_data[0]`` was the same at 1 fF and at
23.4 fF (4.625 ns) and grew only above that, which was not explained.

Fix
---

``write-views`` now times the ports flat with the derates after each model and
writes those figures into it, at each of the table's seven loads for the
outputs, and the clock tree arcs from the arrivals at the registers' and SRAMs'
clock pins (``fit_model.py``). Every arc of both sides matched, 7,476 figures
for ``func`` and 7,472 for ``shift`` at each corner. ``make check-models`` then
timed the block once more at 20 fF:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Arcs
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``func``
     - 1,184
     - 7.3
     - 4.6
     - 2.9
   * - ``shift``
     - 1,180
     - 7.3
     - 4.6
     - 2.8

The clock tree arcs agreed to the printed digit. The worst difference is on
outputs, from reading the load table linearly between 1 and 23.4 fF. The two
cases failed as they must::

   models_arc_missing: FAIL missing: shift fast plot_valid clk output fall is timed flat (2.458 ns) and has no arc in the model
   models_arc_scaled: FAIL hold: func slow smp_valid clk rise model 3.339 ns, flat 3.036 ns, off by +304 ps

Not run
-------

No view of a routed block exists, and the GDS copy was not exercised. The
extraction step ran once on the tree database, where OpenRCX found no wires and
``write_spef`` only noted it (RCX-0134). The step now fails when a SPEF is
missing, and the extraction of a routed block is untried. The check's cases ran
on these views, and the models of a routed block were never compared.
