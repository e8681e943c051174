corr-1: global-route slack against routed slack
===============================================

The pre-route estimate missed routed timing by about 2 ns. Run ``route-6`` read
-0.012 ns of setup slack at global route and -1.906 ns on its routed block before
the timing ECO, and the correlation check of ``route-5`` failed at 0.809 ns worst
and 0.449 ns median over the 100 worst endpoints, against 0.25 ns. We measured the
estimate against routing on ``route-6``'s own databases, found the causes, refitted
the RC table and made the check compare like with like. No flow stage was run.

Setup
-----

Every session ran OpenROAD 26Q2 on 3 threads or fewer, on two databases of
``route-6`` (commit ff7c72f, RTL of fb997ea): ``5_1_grt.odb`` after global route
and ``5_2_route.odb`` after detailed routing, before the ECO. Both sides were
timed as sign-off times the ``func`` mode at the slow corner:

* the kit's standard-cell Liberty (revision 0.1.4) and the SRAMs' slow views,
  one corner in the session
* ``flow/constraints/cmd_func.sdc``, read again once the parasitics are in, with
  propagated clocks
* routed side: OpenRCX with the kit's rules, the file that sign-off reads,
  capacitance times 1.12 and nominal resistance, as in sign-off's slow SPEF
  (``*C_UNIT 1.12 PF``), and cuts at the technology LEF's 20 ohm
* global-route side: ``estimate_parasitics -global_routing`` with the RC table

The two databases hold the same netlist but for 78 antenna diodes that detailed
routing added (131,709 and 131,787 instances, 131,789 nets in each). Read on the
global-route database, the routed SPEF gives every one of the 100 worst
endpoints within 0.007 ns of the routed database, so placement and netlist play
no part. The committed check had compared the global route with ``5_route.odb``,
after the ECO, which holds 287 nets that the global route never saw.

The diagnosis used short OpenROAD sessions that were kept in the build folder
and are not committed. The check was then run as committed here::

   make rc-fit CHECKS_RESULTS=<route-6 results> CHECKS_OUT=build/checks/route6 RC_RUN=route-6
   make check-rc CHECKS_RESULTS=<route-6 results> CHECKS_OUT=build/checks/route6
   make check-own-cases CHECKS_RESULTS=<route-6 results> CHECKS_OUT=build/checks/route6 OWN_CASES="tests/cases/rc_*"

``rc-fit`` took 2 min 54 s with its extraction and the global-route layer
lengths, ``check-rc`` 48 s and the three cases 5 min 10 s.

Diagnosis
---------

Each candidate was measured on the same two databases:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Candidate
     - Figure
     - Verdict
   * - Table fitted at nominal RC, timed at the slow corner's 1.12
     - Refit on ``route-6`` at nominal: global-route WNS -0.317 ns, worst
       difference 1.589 ns, median 0.392 ns. The same fit times 1.12: -1.017
       ns, 0.890 ns, 0.212 ns
     - main cause
   * - Table fitted on another variant
     - The committed table came from variant ``shake`` after its ECO. Its
       Metal5 is 1.753e-4 pF/um against 1.933e-4 from ``route-6`` at the same
       nominal RC, and global-route WNS reads -0.012 against -0.317 ns
     - cause
   * - Median fit led by short nets
     - Per-layer medians are led by the nets of 50 to 200 um, whose global
       route is about 15% longer than their wire, mostly on Metal2. On nets over
       500 um the median fit was 3.3% short, a least-squares fit 1.6%; worst
       difference 0.890 against 0.802 ns
     - minor
   * - ECO netlist in the check
     - ``5_route.odb`` against ``5_1_grt.odb``: 287 nets more; the routed WNS
       at nominal RC reads +0.182 ns instead of -1.111 ns
     - cause in the check
   * - Metal1 at the 1e-10 pF/um placeholder
     - 0 um of Metal1 in the estimate and in the routed wires, since
       ``MIN_ROUTING_LAYER`` is Metal2
     - no effect
   * - Layer assignment, detours, congestion
     - Nets over 500 um: global route 1.015 times the routed length; Metal3,
       Metal4 and Metal5 within 2% of the routed length each; 39 of 2,968
       nets change their main layer. The worst path's three 1 mm nets run
       1,136, 1,038 and 1,059 um at global route and 1,127, 1,019 and 1,059 um
       routed, on the same layers
     - ruled out
   * - Via resistance
     - 2 ohm a cut in the table, 20 ohm in the LEF, OpenRCX and sign-off, with
       about 22 cuts on each net over 500 um. With the new capacitance and a
       resistance fitted around 2 ohm cuts the worst difference is 0.754 ns and
       the median 0.195 ns, with 20 ohm cuts 0.802 and 0.193 ns
     - small; set to the LEF
   * - Clock-net parasitics
     - Clock nets from the estimate and data nets from the routed SPEF: worst
       0.130 ns, median 0.031 ns. The estimate uses the guides' layers for
       clock nets, not ``set_wire_rc -clock``
     - up to 0.13 ns
   * - Clock nets estimated while the clocks are ideal
     - The check estimates, then reads the SDC again with propagated clocks.
       The clock root ``clk`` has 0.290 pF of wire either way, and WNS and TNS
       are the same as when the estimate follows propagation. Estimating last
       instead moves 1,246 port endpoints by up to 0.11 ns, because the SDC is
       then read while the tree has no wire and its port budgets count from
       that. The check keeps sign-off's order, parasitics before the last
       reading of the SDC
     - ruled out
   * - Pin and via capacitance
     - Nets under 50 um are estimated at 1.51 times their extraction with the
       new table, because the global route counts pin access on Metal2 (10.7 um
       against 3.2 um on nets under 10 um), so nothing is missed
     - ruled out

Fix
---

``rc_fit.py`` now fits the table to the slow corner that sign-off times: its
extraction scales capacitance by 1.12 and keeps nominal resistance, and the
same SPEF gives the routed slack. Per-layer capacitance and resistance come
from a least-squares fit of each net's total over the 41,786 nets with 50 um or
more of global route, cuts are charged at the technology LEF's resistance, and
the cut resistance is spread over the length for ``set_wire_rc``, which the
placement estimate uses. Metal1 carries no route, so it takes Metal2's
capacitance and the extraction rules' 0.6875 ohm/um. The table was refitted on
``route-6`` before the ECO:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - C before (pF/um)
     - C after
     - R before (kohm/um)
     - R after
   * - Metal1
     - 1.0e-10
     - 1.389e-4
     - 8.55e-3
     - 6.88e-4
   * - Metal2
     - 1.283e-4
     - 1.389e-4
     - 3.41e-3
     - 3.67e-4
   * - Metal3
     - 1.781e-4
     - 1.979e-4
     - 1.23e-3
     - 4.33e-4
   * - Metal4
     - 1.407e-4
     - 1.765e-4
     - 6.67e-4
     - 4.38e-4
   * - Metal5
     - 1.753e-4
     - 2.204e-4
     - 7.29e-4
     - 4.40e-4

The fitted wire resistance of Metal3 to Metal5 lies within 2% of the rules'
0.44 ohm/um. The correlation check reads ``5_2_route.odb`` by default, times
both sides with ``cmd_func.sdc`` at the slow corner only, and fails when the
routed nets are not the global-routed ones.

Results
-------

Over the 100 worst global-route endpoints (differences in ns):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Setting
     - Worst
     - Median
     - Over 0.25
     - WNS global route
     - WNS routed
   * - Check as committed, ``5_route.odb`` after the ECO, nominal RC,
       ``cmd_flow.sdc`` (``route-5``)
     - 0.809
     - 0.449
     -
     - -0.012
     -
   * - The same on ``route-6``
     - 0.773
     - 0.407
     -
     - -0.012
     - +0.182
   * - ``5_2_route.odb``, otherwise as committed
     - 1.133
     - 0.240
     -
     - -0.012
     - -1.111
   * - ``5_2_route.odb`` at the slow corner, ``cmd_func.sdc``, old table
     - 1.928
     - 0.357
     -
     - -0.012
     - -1.906
   * - Refitted table, this commit
     - 0.802
     - 0.193
     - 31
     - -1.129
     - -1.906
   * - Each net given its extracted total capacitance (diagnosis only)
     - 0.227
     - 0.152
     -
     - -1.798
     - -1.906

The check now prints::

   PASS netlist: 131762 routed nets, each in the global route
   PASS capacitance Metal2: median estimate/extracted 1.042 over 15182 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 1.016 over 20443 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.023 over 2280 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 1.019 over 3881 nets, within 0.08 required
   FAIL slack: largest difference 0.802 ns, median 0.193 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 31 of 100 endpoints over 0.25 ns, the largest at u_detector.u_thr_row.u_macro/A_ADDR[3] (-0.486 ns global route, 0.315 ns routed)

The median is within 0.25 ns and the worst is not. Of the endpoints over 0.25 ns
all but one read worse at global route than routed, on SRAM address and data
inputs and the map update's square difference. The one that reads better is
``u_label_table.mq_merged_a`` (-1.129 against -1.906 ns).

Each bad input makes the check fail, on ``route-6``::

   rc_after_eco: FAIL input: 287 routed nets are not in the global route and 0 global-routed nets are not routed, so the routed database does not hold the global-routed netlist
   rc_capacitance_tripled: FAIL capacitance Metal2: median estimate/extracted 3.421 over 15182 nets, within 0.08 required
   rc_nominal_corner: FAIL capacitance Metal3: median estimate/extracted 0.907 over 20443 nets, within 0.08 required

Remaining cause
---------------

What is left is the capacitance of single nets, which a table per layer cannot
give. On nets over 500 um the estimate lies between 0.84 and 1.23 times the
extraction for 80% of them, at the same length and layers, because coupling to
neighbouring wires sets most of it. Given each net's extracted total, the
estimate comes within 0.227 ns. The worst paths to ``mq_merged_a`` (first three
nets) and to ``u_thr_row`` ``A_ADDR[3]`` (last) show both sides of it::

   Driver             Net length (um)    Layers      C est.  C routed  Ground share  Stage delay est./routed
   follow_a[3]/Q      1,136 / 1,127      mostly M5   242 fF  273 fF    0.34          1.269 / 1.355 ns
   _286534_/Y inv_1   1,038 / 1,019      mostly M5   222 fF  266 fF    0.28          1.833 / 2.094 ns
   place51327/X buf_1 1,059 / 1,059      M3 to M5    208 fF  232 fF    0.48          1.430 / 1.569 ns
   _231753_/Y nor3_1  365 / 349          M3 to M5    73 fF   45 fF     0.89          1.415 / 1.022 ns

The ground share is the part of the extracted capacitance that goes to ground
rather than to other nets. The first three nets carry 0.22 to 0.26 fF/um among
other wires, the last 0.13 fF/um almost alone, against 0.18 to 0.22 fF/um in the
table for Metal3 to Metal5. Weak cells on 1 mm nets turn those errors into large
delays: the ``sg13g2_inv_1`` above slews at 1.9 ns and gains 0.26 ns for 44 fF.
Clock nets add up to 0.13 ns.

Not checked
-----------

* No flow stage ran with the new table. With it, the stage margin check reads
  setup on ``route-6`` at -0.385 ns after placement, -0.465 ns after the tree
  and -1.129 ns after global route, against +0.352, -0.150 and -0.012 ns with
  the old table, so the repairs of a next run will work against a larger miss.
  How close that run's global route comes to its routing is not known.
* The table stands for the slow corner, and the flow reads it at the fast corner
  too, where sign-off's capacitance is 0.88 of nominal. Hold after global route
  on ``route-6`` reads -0.158 ns with it against -0.246 ns with the old table.
* The fit and the check use the same database, so the fit is not tested on a
  block it has not seen.
* ``check-current`` takes its database and SPEF from the RC checks, so it now
  reads the block before the ECO with the slow corner's capacitance. It was not
  run.
* The case ``rc_after_eco`` extracts ``5_route.odb`` in a folder of its own, which
  adds about 5 min to ``check-own-cases``. The cases were run on ``route-6``
  alone.
