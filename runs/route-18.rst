route-18: steep drivers strengthened at every stage before routing
==================================================================

``make signoff THREADS=11 FLOW_THREADS=11 RECORD=1`` on a clean clone of commit
c06fe5b, which adds to da5af86 (``route-17``) one change: the driver step before
each repair after placement, the tree and global route also strengthens every
output over 1.0 ns of slew on a path under 1.0 ns of slack, whatever the stage's
aim (``drive_procs.tcl``). Synthesis took 241 s, floorplan 46 s, global
placement 1,029 s (a trial run of ``make test`` used four threads beside it),
placement 322 s, the tree 504 s, global route 1,144 s, routing 5,087 s, the ECO
3,492 s and the final step 1,434 s with the hand-off views. The margin and
correlation checks of the stages below were run from another folder on the
run's databases while it went on, at two threads each.

Driver step
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Stage
     - Steep drivers found
     - Resized
     - Buffered (``buf_8`` at the pin)
   * - Placement
     - 16
     - 16
     - 49
   * - Tree
     - 5
     - 1
     - 10
   * - Global route
     - 19
     - 17
     - 21

The resized and buffered counts include the drivers on paths under each
stage's aim with more than 0.45 ns of slew, as before. ``route-17`` read no count
of steep drivers, since its step did not look for them.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Margin
     - ``route-17``
     - ``route-18``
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
     - +0.255 ns, hold +0.080 ns
   * - Routed before the ECO
     - 0, hold met
     - -0.037 ns, hold +0.029 ns
     - +0.147 ns, hold +0.034 ns
   * - Routed after the ECO
     - 0, hold met
     - +0.16 ns, hold +0.03 ns (the ECO's extraction)
     - +0.151 ns, hold +0.052 ns (``check-margins`` on ``6_final.odb``)

Every figure is ``check-margins`` on the stage's database (``3_place``,
``4_cts``, ``5_1_grt``, ``5_2_route``, ``6_final``). The worst endpoints after
placement and the tree are the same as in ``route-17``, which the steep drivers
did not touch. ``range_operand_b[11]``, -0.037 ns routed in ``route-17``, reads
+0.944 ns routed here. The worst routed endpoint before the ECO is
``u_map_update.segment_count[20]`` at +0.147 ns; the worst hold endpoint a scan
input of ``u_control_registers`` at +0.034 ns. The ECO's first extraction read
+0.15 ns and +0.03 ns. Its first round found 33 drivers over 90% of their
capacitance limit and, for slew and capacitance, resized 20 drivers and
buffered 28; it found no weak driver on a setup path and put in no hold cell.
The second round resized one driver and buffered one, the third changed
nothing, and its last extraction read +0.15 ns and +0.05 ns.

Correlation
-----------

``check-rc`` on ``5_1_grt.odb`` and ``5_2_route.odb``::

   PASS capacitance Metal2: median estimate/extracted 1.040 over 15473 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 1.016 over 20763 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.010 over 2646 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.980 over 2009 nets, within 0.08 required
   FAIL slack: largest difference 0.368 ns, median 0.071 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 1 of 100 endpoints over 0.25 ns, the largest at u_accumulator.total_square[30]$_DFFE_PP_/D (0.308 ns global route, 0.676 ns routed)

The one endpoint over the bound is again the carry chain of ``runs/corr-4.rst``
(0.308 ns at global route in ``route-16``, ``route-17`` and here), whose long
nets run through sparse routing and extract under their layer's capacitance.
Its drivers stay under 1.0 ns of slew, so the steep-driver step leaves it.

The occupancy lines of commit 81a9693, fitted on ``route-16``, were applied to
this run's two databases with that commit's ``check-rc`` (the flow's repairs had
run without them). They read 0.265 ns, median 0.060 ns, 1 of 100 over, at
``u_map_update.segment_count[20]`` (0.413 ns at global route, 0.147 ns routed),
where the lines read the path light; per-layer medians 1.010, 0.999, 0.975 and
0.989. This is the lines' first reading on databases that they were not fitted
to. A run that repairs on the lines together with the steep-driver step was not
made.

Sign-off
--------

``signoff`` ended ``SIGNOFF PASS cmd: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``, after 5,218 s; LVS, IR drop, routing and
DRC were the last to pass. The own checks inside ``make signoff`` had begun
(``check-setup`` passed) and the others had not reported when this record was
written, so this run does not yet replace ``route-16`` as the release run.

Own checks
----------

Run from another folder on this run's databases with the committed scripts, at
two threads each: ``check-margins`` on the five stage databases (all passed,
figures above), ``check-rc`` (failed, above) and ``scan-shift`` on
``6_final.odb`` (passed: nine chains, eight of 1,727 or 1,728 flops and one of 74,
516 s of simulation). The own checks inside ``make signoff`` run only after
the command, so ``four-state``, the floorplan check, ``rc-refit``,
``check-current``, ``check-models`` and ``check-setup`` had not run on this run
when this was written. The before-ECO database was judged by hand here; from
commit 7852cfc ``check-margins`` judges it by default.

Layout
------

``route-18_layout.png`` is the signal routing of ``6_final.odb``
(``make flow-report-layout``).
