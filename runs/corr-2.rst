corr-2: short nets in the global-route estimate
===============================================

The correlation check of ``route-11`` failed at 0.849 ns worst and 0.279 ns
median over the 100 worst global-route endpoints, against 0.25 ns, while its
per-layer capacitance passed on Metal2 to Metal4 (1.024, 0.999, 1.062) and failed
on Metal5 (1.138). Unlike ``route-6`` (``runs/corr-1.rst``), the global route now
reads worse than routing: 61 of the 100 endpoints differ by more than 0.25 ns,
and 60 of those 61 read better once routed (89 of the 100 do). We looked for the cause on
``route-11``'s own databases. No flow stage was run for this study.

Setup
-----

Both sides were timed in OpenROAD 26Q2 on one thread, ``func`` constraints, slow
corner, propagated clocks:

* global route: ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` and
  the RC table that ``route-11`` ran with (fitted on ``route-6``)
* routed: ``5_2_route.odb`` (before the ECO) with the SPEF of ``make rc-refit``,
  OpenRCX at 1.12 times the rules' capacitance, as sign-off's slow SPEF

The per-net figures come from the tables that ``make rc-refit`` writes
(``5_2_route.nets.tsv`` and ``5_1_grt.lengths.tsv``), with the wire capacitance
of the estimate taken as each layer's length times that layer's capacitance in
the refitted table.

Worst endpoint
--------------

The largest difference is ``u_map_update.u_square_product.product[48]``, at
-0.09 ns on the global route and +0.84 ns routed, on the same path from
``g_three.high_sum_row[24]``. Its clock arrives 0.21 ns later at launch and
0.20 ns later at capture on the global route, which cancels. The data path
(50 cells, mostly ``o21ai_1``, ``a21oi_1`` and ``nand2_1``) takes 7.45 ns on
the global route and 6.57 ns routed. Every stage is slower on the estimate, by
10 to 20 ps, and every net carries a few femtofarads more, for example::

   Cell              Slew est./routed  Delay est./routed (ns)
   xnor2_1           0.18 / 0.16       0.31 / 0.28
   o21ai_1           0.29 / 0.25       0.31 / 0.26
   a21oi_1           0.25 / 0.19       0.33 / 0.27
   o21ai_1           0.22 / 0.18       0.31 / 0.26

Nets by length
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 20 20

   * - Routed length
     - Signal nets
     - Global route / routed length (median)
     - Estimated wire C (median)
     - Extracted C (median)
   * - under 10 um
     - 54,915
     - 2.48
     - 2.1 fF
     - 0.9 fF
   * - 10 to 25 um
     - 23,366
     - 1.56
     - 4.0 fF
     - 2.9 fF
   * - 25 to 50 um
     - 13,935
     - 1.27
     - 7.8 fF
     - 6.8 fF
   * - 50 to 200 um
     - 23,917
     - 1.14
     - 19.1 fF
     - 18.2 fF
   * - over 200 um
     - 9,281
     - 1.03
     - 64.1 fF
     - 64.6 fF

The extracted figure includes the pins' share that OpenRCX assigns to the net,
the estimate only the wire, so the estimate's excess on short nets is larger
still. The table is fitted on nets of 50 um or more and holds there. Under
25 um, where 61% of the signal nets lie and most logic paths run, the global
route counts a pin access on Metal2 for every pin, as ``corr-1`` found, and
the estimate carries about twice the routed wire. A table of one figure per
layer cannot correct both groups at once.

Cause and what follows
----------------------

The remaining difference between global-route and routed slack comes from the
short nets, which the estimate overstates by its pin access, and no longer
from the capacitance per unit length. It makes every stage margin measured at
global route pessimistic by roughly 10% of the logic delay on long paths, up
to 0.88 ns on ``product[48]``, while the worst endpoints of both sides agree
(WNS -0.485 against -0.517 ns, largest rank-by-rank difference 0.211 ns).

The refitted table of ``route-11`` (Metal5 1.845e-4 against 2.204e-4 pF/um) was
committed for the next run. It addresses the Metal5 capacitance miss and leaves
the short-net excess as it is.

Not done
--------

* No fix of the short-net estimate was tried. A fit over all nets would lower
  Metal2 for the long nets too, and a finer global-route grid would change
  congestion and run time. Either needs a run to judge.
* The clock arrivals were compared on this one path only.
