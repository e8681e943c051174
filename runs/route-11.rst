route-11: the wider run-list channel and repair without buffering
==================================================================

``make signoff THREADS=12 FLOW_THREADS=12 RECORD=1`` on a clean clone of
commit f74f9d9. The tree stage stopped there on ``EST-0104 inconsistent
parasitics state``, because the clock twins' nets were made in the database
after the placement estimate. Commit 79a185d estimates again after the twins,
and the same folder was updated to it and ``make signoff`` started again. The
stages up to placement had the same input hashes and were kept, so the run
equals one from a clean checkout of 79a185d at 12 threads. Synthesis took 270 s,
floorplan 100 s, global placement 621 s, placement 172 s, the tree 285 s and
routing 3,031 s.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (margin check)
     - Margin
     - ``route-9``
     - ``route-10``
     - ``route-11``
   * - Placement
     - +0.60 ns
     - +0.405 ns
     - -1.196 ns
     - +0.229 ns
   * - Tree, setup
     - +0.35 ns
     - +0.054 ns
     - -1.294 ns
     - +0.130 ns
   * - Tree, hold
     - met
     - +0.047 ns
     - +0.047 ns
     - +0.042 ns
   * - Global route, after repair
     - +0.20 ns
     - -0.446 ns (flow's report)
     - overflow 41
     - -0.485 ns, hold +0.050 ns
   * - Routed before the ECO
     - 0
     - -0.38 ns (ECO's extraction)
     -
     - -0.52 ns, hold -0.07 ns (ECO's extraction)

Placement repair without buffering now agrees with the legalized block (+0.259
ns at its end, +0.229 ns in the margin check), and so does the tree's repair
(+0.130 ns both). Global route had no overflow, with the most used layer,
Metal2, at 52%.

Where the margin goes
---------------------

The wall after placement is broad. Thirty groups of endpoints lie between
+0.23 and +0.60 ns, led by the azimuth divider's remainder (+0.229 ns), the run
builder's ``open_amp`` (+0.234 ns), the feature store's held sums and the
accumulator's ``cell_square`` (+0.26 ns), and the map update's write queue
(+0.30 ns, 46 endpoints). Repair by sizing alone does not reach the +0.60 ns
margin, and the gap is spread over many units.

From the tree to global route the worst slack fell from +0.130 to -1.130 ns
before repair. On the global-routed database, timed once with the placement
estimate and once with the global routes (same netlist, ``flow/layer_rc.tcl``,
slow corner), the worst endpoints read::

   endpoint                                         global route  placement
   u_plot_closer.u_azimuth_divider.remainder[28]        -0.485      +0.209
   u_plot_closer.u_range_divider.remainder[31]          -0.314      +0.318
   u_label_table.cache_label[3][6]                      -0.210      +0.362
   u_label_table.run_fresh[2]                           -0.131      +0.138

so the placement estimate is 0.3 to 0.7 ns optimistic on these paths, against
the 0.035 ns between global route (-0.485 ns) and the routed block before the
ECO (-0.52 ns) at the worst endpoint. The stage margins before global route
therefore have to cover the estimate's error, and the RC table, which is fitted
to routed nets, does not correct it. Its cause (layer assignment, detours or the
estimate's Steiner trees) was not traced in this run.

Correlation
-----------

``make check-rc`` on this run's global-routed and routed databases (before the
ECO), with the committed RC table, read::

   PASS capacitance Metal2: median estimate/extracted 1.024 over 16021 nets
   PASS capacitance Metal3: median estimate/extracted 0.999 over 20376 nets
   PASS capacitance Metal4: median estimate/extracted 1.062 over 2836 nets
   FAIL capacitance Metal5: median estimate/extracted 1.138 over 1766 nets
   FAIL slack: largest difference 0.849 ns, median 0.279 ns, over the 100 worst global-route endpoints
   INFO slack: 61 of 100 endpoints over 0.25 ns, the largest at u_map_update.u_square_product.product[48]$_DFF_P_/D (-0.006 ns global route, 0.843 ns routed)
   INFO slack: WNS -0.485 ns global route, -0.517 ns routed, largest rank-by-rank difference 0.211 ns

The worst slack agrees within 0.03 ns, but endpoint by endpoint the global
route is pessimistic on most of the 100 worst, by 0.28 ns at the median. Metal5
is now overestimated by 14% (``corr-1`` on ``route-6``: 0.935). A refit to this
extraction (``make rc-refit``, into the build folder) gives Metal5 1.85e-4
pF/um against the committed 2.20e-4 and brings every layer's median within 6%.
The refit table was not committed or tried in this run, so the slack figure with
it is not known.

ECO and sign-off
----------------

The ECO took 2,415 s and the final step 600 s. Its extractions read -0.52,
-0.24 and -0.23 ns before rounds 1 to 3, and each round's repair ended at 0.00
to +0.05 ns on its own estimate, so most of what a round gains is lost again
when its changed nets are routed. The hand-off views were written from the
routed database for both modes at all three corners, with the abstract check
passing (382 signal pins south, 41 west, TopMetal2 free). ``signoff`` then
ended::

   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 13 pins over; worst u_run_walker...u_run_list0.u_macro/A_DIN[5] 0.7578 ns (at most 0.5952), _316870_/A1 2.638 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _210373_/Y 309.6 fF (at most 300)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.28542 ns (at least 0), u_plot_closer.div_amplitude[1]$_DFFE_PP_/Q
           to u_plot_closer.u_azimuth_divider.remainder[28]$_DFFE_PP_/D; 2 of 28622 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 154.56 ps (at most 150), u_map_update.u_square_product.product[26]$_DFF_P_/CLK; 2 of 13894 pins over
   FAIL  rtl          4 of 6 items passed
           fail registers: 4343 of 13238 registers' next states differ from the RTL: u_label_table.group_any[15], ...
           fail macros: 48 of 2392 macro inputs differ from the RTL: ...u_run_list1.u_macro/A_MEN, ...
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row cmd:record: remove the row
   SIGNOFF FAIL cmd (not signed off): 24 passed; failed: rtl, record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-9``
     - ``route-11``
   * - ``func`` setup, slow
     - -0.069 ns, 1 endpoint
     - -0.285 ns, 2 endpoints
   * - Hold
     - met
     - met, +0.050 ns
   * - Slew misses, slow, ``func``
     - 13
     - 13
   * - Capacitance misses, slow, ``func``
     - 3
     - 4
   * - Fanout misses
     - 3 at every corner
     - 0
   * - Clock slew misses at typical
     - 2, 162.8 ps
     - 2, 154.6 ps
   * - Power
     - 92.63 mW
     - 93.06 mW

The clock twins removed every fanout miss. The figures were recorded
(``--record``) into ``runs/signoff.csv``, so the ``cmd:record`` row was removed.
DRC, LVS, routing, antennas, IR drop, power, equivalence with the synthesized
netlist, the gate-level bench, crossings, structure and the goals passed.

``rtl`` compares the final netlist with the RTL register by register. It passed
in ``route-9``, whose RTL came before the label table changes of ``label-1``.
Here it leaves 4,086 registers unmatched, in every unit (label table 1,639, map
prefetch 1,575, feature store 404, plot closer 137), lists 1,412 as only in the
final netlist (``u_accumulator.s3_row`` among them, which the RTL has) and finds
257 that differ, most of them fed by unmatched ones. Equivalence with the
synthesized netlist and the gate-level bench passed in this run, so the
difference lies between the RTL and synthesis, or in the comparison's register
matching. It was not traced before this record.

The project's own checks after sign-off: scan shift on all nine chains,
four-state reset, the floorplan check and current density (at most 52.9% of
the LEF's limit, on Metal1 rails, judged before the ECO) passed; the margin check failed after
placement and the tree as above; the correlation figures above come from a
separate ``make check-rc`` on the same databases.

Not run or not traced
---------------------

* The cause of the 2.6 ns slew at ``_316870_/A1``. The worst SRAM input,
  ``u_run_list0`` ``A_DIN[5]``, is driven straight by a ``nor2_1``
  (``_210879_``) over 90 um (30 fF), which reaches 0.76 ns at the slow corner
  with the views' SPEF. Why the ECO's slew repair left it, sizing it neither up
  nor buffering it, was not found.

The typical clock slew was traced after sign-off, at the typical corner with the
views' SPEF: ``product[26]``'s clock pin hangs directly on a branch net of the
map update's gated tree, ``clknet_4_9_0_u_map_update.common_clk``, which also
feeds four leaf buffers and a load buffer spread from y = 561 to 1,294 um
(0.171 pF of wire), so the register sees that net's slew (0.15 ns). A register
on a branch net rather than on a leaf is the cause; the fix (moving such sinks to
a leaf of their own after the tree) was not made.
* The refitted RC table in a run.
* The routed margin check read -0.285 ns setup and +0.050 ns hold.
* ``check-models`` passed at the typical and fast corners in both modes (worst
  6.8 ps against 10 ps) and failed at the slow corner on two outputs, each off
  by just over its 10 ps tolerance::

     FAIL output: func slow plot_data[118] clk rise model 4.303 ns, flat 4.293 ns, off by +10 ps
     FAIL output: func slow plot_data[63] clk rise model 4.038 ns, flat 4.028 ns, off by +10 ps

  The cause in the fit was not looked into.
