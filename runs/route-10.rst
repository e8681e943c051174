route-10: first full run with the label table changes, stopped at global route
==============================================================================

``make signoff THREADS=10 FLOW_THREADS=10 RECORD=1`` on a clean clone of
commit 21f4707, in an empty build folder. It is the first full run with the
label table and plot divider changes of ``label-1`` and with the hand-off
scripts. Synthesis took 288 s, floorplan 117 s, global placement 499 s,
placement 273 s and the tree 326 s. Global route then stopped at the same place
as ``route-8``::

   Metal2          512967        261934           51.06%             0 /  1 /  4
   Metal3         1155745        572062           49.50%             2 /  0 / 21
   Metal4          875615        166153           18.98%             0 /  1 /  2
   Metal5         1092993        137027           12.54%             1 /  0 / 14
   Total          3637320       1137176           31.26%             3 /  2 / 41
   [ERROR GRT-0116] Global routing finished with congestion.

Congestion
----------

Every overflowed tile of ``congestion.rpt`` lies between x = 2,455 and 2,499 um
and y = 1,020 and 1,131 um, the west mouth of the channel between
``u_run_list0`` and ``u_run_list1`` (x = 2,458.56 um is their west edge). The
nets listed there are the two run lists' ``read_data`` and the label table's
``arrive_*`` and ``run_*`` fields. The layer adjustments of ``route-9`` (0.25
on Metal3, 0.15 above) had routed ``route-8``'s placement without overflow, so
the mouth stays marginal whenever the placement moves. We widened the channel
from 100 to 160 um in ``macro_place.tcl`` (commit d67165c). The macros below it
keep more than 500 um to the south tier.

Placement
---------

The margin check read::

   FAIL setup: WNS -1.196 ns at the slow corner, 0.60 ns required after place
   FAIL setup: WNS -1.294 ns at the slow corner, 0.35 ns required after cts
   PASS hold: WNS 0.047 ns at the fast corner, 0.00 ns required after cts

and ``label-1c`` had read -0.092 ns on nearly the same RTL. The worst path,
``u_plot_closer.div_amplitude[2]`` to ``u_range_divider.remainder[13]``, runs
through a chain of about 50 ``buf_1`` cells named ``rebuffer*``, each with one
load and about 0.12 ns::

   0.131    0.001    2.554 ^ rebuffer59215/A (sg13g2_buf_1)
   0.058    0.000    2.716 ^ rebuffer59215/X (sg13g2_buf_1)
   ...
   0.040    0.000    8.521 ^ _320243_/A1 (sg13g2_a21o_1)
                    -1.196   slack (VIOLATED)

Placement repair had reported -0.259 ns at its end, and the stage's own report
after legalizing -1.20 ns. We ran the repair again on this run's resized
database (2 threads), with timing read at each step:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Trial
     - End of repair
     - Parasitics estimated again
     - After legalizing
   * - as in the flow
     - -0.19 ns, 133 buffers
     - -0.19 ns
     - -1.34 ns
   * - ``-skip_buffering``
     - -0.045 ns
     - -0.04 ns
     - -0.11 ns, TNS -0.14 ns

So the buffers that repair inserts are not timed as they stand until the cells
move, and a new estimate alone does not show them. The trial without buffering
ended 1.2 ns better. All three repairs before routing (placement, tree, global
route) now run without buffering (commit f74f9d9). Slew, capacitance and long
wires are still buffered by ``repair_design``.

A second run at d67165c (wider channel, clock fanout) was stopped in the tree
stage once its placement showed the same: repair ended at +0.102 ns and
legalizing gave -0.89 ns.

Clock fanout
------------

A probe on this run's tree database (placement parasitics) listed three clock
drivers over Liberty's fanout limit of 8, which sign-off also holds on clocks::

   clkbuf_0_ring_clk/X                       8     16     -8 (VIOLATED)
   delaybuf_13_clk/X                         8     15     -7 (VIOLATED)
   delaybuf_55_clk/X                         8     11     -3 (VIOLATED)

``clock_fanout.tcl`` gives each a twin of the same cell and shares out its sinks
in strips. On the same database it split each into two strips, left no fanout
violation on the nets above, and legalized with at most 4.8 um of
displacement. It runs after the tree's arrival targets (commit d67165c, which
also called it in the timing ECO; 79a185d dropped that call after the twins'
nets upset the tree stage's estimate, see ``route-11.rst``).

Not run
-------

Routing, the ECO, sign-off and the project's own checks after the tree. The
clock slew at typical was not probed here, because the placement estimate gives
the tree's nets no routed wire (it read up to 0.53 ns at the SRAM clock pins,
where ``route-9``'s routed sign-off had no miss).
