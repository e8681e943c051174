route-17: hold repaired to +0.20 ns at SRAM inputs at global route
==================================================================

``make signoff THREADS=11 FLOW_THREADS=11 RECORD=1`` on a clean clone of commit
da5af86, which adds to 8039229 only the SRAM hold margin at global route
(``GRT_SRAM_HOLD_MARGIN``, ``sram_hold.tcl``; ``runs/corr-4.rst``). Synthesis
took 238 s, floorplan 105 s, global placement 587 s, placement 192 s, the tree
456 s, routing 11,597 s, the ECO 4,176 s and the final step 675 s. Routing and
the ECO ran long because the run was stopped (``kill -STOP``) for two hours in
detailed routing while run ``z`` below used the machine, and then went on; the
checks of other folders ran beside it. The placement and tree databases equal
those of run ``z`` byte for byte.

**State at the time of this record.** The flow had finished and ``signoff`` was
running: the views, ``design``, ``bench``, ``size`` and ``structure`` had
passed, and timing, DRC, LVS and the rest had not yet reported. The run's own
checks had not run inside it. The figures below come from ``make
check-margins`` and ``make check-rc`` run on the run's databases from other
folders, and from the ECO's log. This run does not replace ``route-16`` as the
release run.

Trial y
-------

Global route of da5af86 on ``route-16``'s tree database, at 4 threads. The hold
repair found 422 endpoints and put in 396 buffers (``route-16``: 385 and 346).
The margin check read setup +0.253 ns and hold +0.079 ns, as in ``route-16``,
and every SRAM input read +0.201 ns or more at the fast corner, where 34 had
read under +0.195 ns before.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Margin
     - ``route-16``
     - ``route-17``
   * - Placement
     - +0.60 ns
     - +0.607 ns
     - +0.607 ns
   * - Tree
     - +0.35 ns, hold met
     - +0.393 ns, hold +0.048 ns
     - +0.393 ns, hold +0.048 ns
   * - Global route
     - +0.20 ns, hold met
     - +0.253 ns, hold +0.079 ns
     - +0.253 ns, hold +0.079 ns
   * - Routed before the ECO
     - 0, hold met
     - +0.118 ns, hold -0.017 ns
     - **-0.037 ns**, hold +0.029 ns
   * - Routed after the ECO
     - 0, hold met
     - +0.114 ns, hold +0.050 ns (sign-off)
     - +0.16 ns, hold +0.03 ns (the ECO's second extraction); sign-off not
       yet reported

Hold before the ECO is now met: the worst endpoint is a scan input of
``u_control_registers`` at +0.029 ns. The ECO put in no hold cell.

Setup before the ECO
--------------------

``u_feature_store.range_operand_b[11]`` read +0.529 ns at global route and
-0.037 ns routed (``route-16``: +0.165 ns routed). Its path starts at
``execute[53]``, a ``sdfrbpq_1`` whose output net carried 234 fF at global
route and 256 fF routed, at 1.47 and 1.61 ns of slope, and goes on through an
``inv_1`` that drove 196 fF and 238 fF (1.23 and 1.47 ns): that inverter alone
took 0.235 ns more once routed. The driver step before routing strengthens
drivers over 0.45 ns of slope only on paths under the stage's aim (+0.25 ns at
global route), so these two were left as they were. On the global-routed
database 28 drivers over 1.0 ns of slope stand on paths under 1.0 ns of slack
(48 over 0.8 ns), most of them registers and one-strength gates on long nets.
Strengthening those at each stage, whatever their path's slack, is the next
change to try; it was not tried here. The ECO's first round found 36 drivers
over 90% of their capacitance limit and resized 24 and buffered 25, after which
setup read +0.16 ns.

Correlation
-----------

``check-rc`` on ``5_1_grt.odb`` and ``5_2_route.odb``::

   PASS capacitance Metal2: median estimate/extracted 1.040 over 15465 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 1.019 over 20771 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.009 over 2654 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.976 over 2015 nets, within 0.08 required
   FAIL slack: largest difference 0.424 ns, median 0.050 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 1 of 100 endpoints over 0.25 ns, the largest at u_accumulator.total_square[30]$_DFFE_PP_/D (0.308 ns global route, 0.732 ns routed)

The one endpoint over the bound is the carry chain of ``runs/corr-4.rst``, whose
long nets run through sparse routing. ``range_operand_b[11]`` is not among the
100 worst at global route.

Run z
-----

``make signoff THREADS=11 FLOW_THREADS=11 RECORD=1`` on a clean clone of commit
8ea56ec, which adds to da5af86 the occupancy lines in the global-route estimate
(``runs/corr-4.rst``). While it ran, this run's folder was stopped in detailed
routing (``kill -STOP``) and went on, unchanged, once ``z`` had been stopped.
Synthesis took 316 s, floorplan 105 s, global placement 445 s, placement 171 s
and the tree 341 s, with a tree database equal byte for byte to this run's.
Routing took 5,112 s, with the margin and correlation checks of other folders
running beside it. ``z`` was stopped in its ECO, once the checks below had read
its routed block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check on ``z``'s databases
     - Setup
     - Hold
   * - Global route (``check-margins``, occupancy lines)
     - +0.266 ns
     - +0.079 ns
   * - Routed before the ECO (``check-margins``)
     - -0.132 ns at ``u_run_list1`` ``A_DIN[63]``
     - +0.038 ns at a scan input; every SRAM input +0.115 ns or more
   * - ``check-rc``, occupancy lines
     - largest 0.484 ns, median 0.060 ns, 6 of 100 over 0.25 ns
     -
   * - ``check-rc``, the same databases with ``GRT_OCCUPANCY_FILE=none``
     - largest 0.475 ns, median 0.130 ns, 10 of 100 over 0.25 ns
     -

The SRAM hold margin did its part: no SRAM input came under +0.115 ns routed,
where ``route-16`` had one at -0.017 ns. Setup did not. The path to
``A_DIN[63]`` of ``u_run_list1`` runs from ``prefetch_index[0]`` through
placement buffers ``place42749`` (``buf_2``, 351 fF at global route, 388 fF
routed, 1.23 ns of slope) and ``place42533`` (``buf_2``, 319 fF and 376 fF) and
the repeater ``wire58337``. Global route read it at +0.352 ns and routing at
-0.132 ns. In ``route-16`` the global-route repair, on the estimate without the
lines, had sized ``place42749`` up to ``buf_8``, and the routed path read +0.744
ns. With the lines, the nets of that path read lighter, the path stood above the
+0.25 ns aim of the repair, and nothing was sized. The correlation's median fell
from 0.130 to 0.060 ns on these databases, but the worst endpoints are long,
weakly driven nets whose routed capacitance the lines do not predict. The lines
were therefore taken out of the flow again (0dea38b).

After the record
----------------

After this record was written, ``signoff`` also passed ``slack``,
``electrical``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``parasitics``, ``macros``, ``mutants``, ``gatesim``, ``grid`` and
``antenna``. DRC, LVS, IR drop and the verdict were still running when the
machine's work stopped, which ended the run, and the build folder was not kept.
This run has therefore no sign-off verdict, and its own checks never ran.

Not run
-------

The own checks inside ``make signoff`` (scan shift, four-state, floorplan,
current density, models, the margin check on the final database) had not run
when this was written, nor had ``check-own-cases`` on this run's folders.
