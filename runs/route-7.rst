route-7: make signoff on the frozen outline, lost before sign-off
==================================================================

``make signoff THREADS=10 FLOW_THREADS=10`` on a clean clone of commit 0b726f3,
in an empty build folder. It is the first full run on the frozen outline
(3,250.56 x 1,920.24 um die) and the first with the refitted RC table
(``corr-1``), the clock scripts of ``cts-2`` and hold repair after global route.

The machine was replaced while the final report ran, 2 h 17 min in, so the build
folder, the log and the databases are lost, and the sign-off command and the
own checks never ran. The figures below were read off the flow's log while the
run went on. None of them is a sign-off figure, and none can be read again.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Time and figures from the log
   * - Synthesis, floorplan
     - 322 s and 121 s; 50.0% utilization at the floorplan
   * - Global and detailed placement
     - 514 s and 227 s; the flow's repair ended at +0.124 ns
   * - Clock tree
     - 326 s; four SRAM input buffers, free tree mean insertion 4.185 ns, SRAM
       clocks advanced by 0.49 to 0.97 ns, setup after repair +0.047 ns,
       1,255 hold buffers
   * - Global route
     - no overflow; setup -0.120 ns after repair (margin 0.2 ns); hold repair
       with 267 buffers to +0.05 ns
   * - Detailed route
     - 3,532 s with global route; first ECO report setup -0.13 ns, hold -0.02 ns
   * - ECO
     - 2,840 s; +0.11 ns setup and +0.05 ns hold after round 2

What it decided
---------------

The routed block before the ECO read within about 0.01 ns of the global route's
worst setup slack, where ``route-6`` read -0.216 ns at global route and -1.9 ns
routed. The refitted table and the like-with-like comparison of ``corr-1`` hold
on a new placement. Hold before the ECO was -0.02 ns against -0.33 ns in
``route-6``, so the repair after global route does most of what the ECO did.

The final report stopped reading parts of the SPEF with ``STA-1652`` (pin
``clock_tap_5:8`` not found). ``clock_balance.tcl`` named each SRAM clock net as
its buffer, which the SPEF reader takes for the instance. The nets are named
``NAME_clock`` since commit c4fea8d.

Not run: the sign-off command, the own checks and the layout picture.
