corr-3: short nets estimated on their Steiner trees at global route
===================================================================

``route-15`` met every per-layer capacitance figure of ``check-rc`` and failed
its slack correlation: over the 100 worst global-route endpoints the global
route was within 0.783 ns of routed slack before the ECO (median 0.145 ns, 34
over 0.25 ns). ``corr-2`` had traced the difference to short nets, which the
global-route estimate joins pin by pin to the centres of their routing cells.
This study measured a remedy on ``route-15``'s own databases. No flow stage was
run for it.

Set-up
------

OpenROAD 26Q2, ``func`` constraints, slow corner, propagated clocks, the RC
table ``flow/layer_rc.tcl`` that ``route-15`` ran with. Routed slack and
extracted capacitance are those of ``route-15``'s ``check-rc`` (OpenRCX on
``5_2_route.odb``, capacitance times 1.12 as sign-off scales it).

Capacitance by routed length
----------------------------

Wire capacitance of each signal net, estimated on ``5_1_grt.odb``, over its
extracted capacitance (median):

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Placement (Steiner) estimate
     - Global-route estimate
   * - under 10 um
     - 54,978
     - 0.95
     - 2.07
   * - 10 to 25 um
     - 23,060
     - 0.86
     - 1.31
   * - 25 to 50 um
     - 13,957
     - 0.89
     - 1.13
   * - 50 to 200 um
     - 24,150
     - 0.87
     - 1.02
   * - over 200 um
     - 8,982
     - 0.89
     - 0.97

Slack on each estimate alone
----------------------------

* Global route (as the flow and the check ran): WNS +0.172 ns, largest
  difference 0.783 ns, median 0.145 ns, 34 of 100 over 0.25 ns. The worst
  endpoint, ``azimuth_held[45]``, read +0.172 ns against +0.792 ns routed, on a
  path of 47 stages, most of them gates next to each other.
* Placement estimate on the same database: WNS +0.478 ns against +0.166 ns
  routed, largest difference 0.443 ns, median 0.212 ns, 24 over 0.25 ns. It
  leaves out the long nets' detours and layers.

Both estimates, by net
----------------------

Signal nets whose pins span less than 30 um of half-perimeter were estimated again
on their Steiner trees (``est::set_parasitics_src placement`` and
``est::estimate_parasitic_net``), and every other net kept its global route.
82,816 of 128,120 nets were re-estimated. ``check-rc`` then read::

   PASS capacitance Metal2: median estimate/extracted 1.040 over 15562 nets, within 0.08 required
   PASS slack: largest difference 0.233 ns, median 0.054 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: WNS 0.197 ns global route, 0.166 ns routed, largest rank-by-rank difference 0.091 ns

At 20 um of half-perimeter (74,780 nets) the largest difference was 0.250 ns;
30 um lies between the bins where the global route's excess falls from 1.31 to
1.13 times. The stage margin check on the same database read setup +0.200 ns
(FAIL at two decimals against +0.20 ns) and hold +0.049 ns, against +0.172 ns and
+0.051 ns before.

A side finding: ``estimate_parasitics -spef_file`` wrote nets of two nodes with
the capacitance of one, so that timing from that SPEF read +0.550 ns on
``azimuth_held[45]``. The figures above come from the estimate in memory only.

Change
------

``flow/scripts/grt_estimate.tcl`` makes this estimate. The flow's repair and hold
repair at global route, the stage margin check at global route and ``check-rc``
all use it. Nets that repair changes are estimated again by repair itself from
their global routes, so repair's own view of them stays pessimistic.

Not done
--------

* The estimate is judged here on the database that the stock estimate repaired;
  the next run repairs on it, which ``route-16`` shows.
* Finer routing cells, which would shorten the pin stubs for every net, were
  not tried.
