route-14: placement that repeats, the clock pins' own buffers and the ECO's driver step
=====================================================================================

``make signoff THREADS=12 FLOW_THREADS=12 RECORD=1`` on a clean clone of
commit 458d478. Synthesis took 323 s, floorplan 117 s, global placement 568 s,
placement 177 s, the tree 296 s, routing 2,739 s, the ECO 3,086 s and the final
step 641 s. The RTL is that of ``route-12`` (e7f9960).

What changed against ``route-12``:

* Port registers are placed in name order, so that placement repeats (commit
  04c9c4b, ``runs/route-13.rst``).
* The tree stage gives each register clock pin on a branch net of the tree a
  clock buffer of its own (76be1fd).
* The ECO buffers weak drivers on failing setup paths, and the timing models are
  fitted on finer load tables (d7cd380).

Stages
------

Margin check (``check-margins``) on the run's stage databases, and the ECO's
own extractions:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Margin
     - ``route-12``
     - ``route-14``
   * - Placement
     - +0.60 ns
     - +0.434 ns
     - +0.096 ns
   * - Tree, setup
     - +0.35 ns
     - +0.166 ns
     - +0.128 ns
   * - Tree, hold
     - met
     - +0.036 ns
     - +0.048 ns
   * - Global route, after repair
     - +0.20 ns
     - -0.077 ns, hold +0.050 ns
     - -0.210 ns, hold +0.050 ns
   * - Routed before the ECO (ECO's extraction)
     - 0
     - -0.37 ns, hold +0.01 ns
     - -0.15 ns, hold -0.01 ns
   * - Routed after the ECO
     - 0
     - -0.053 ns, hold +0.050 ns
     - +0.154 ns, hold +0.050 ns

Global route had no overflow. The placement that the fixed order gave is worse
than ``route-12``'s: before its repair it read -0.283 ns, and the repair, which
worked on the worst tenth of the 581 endpoints under +0.60 ns, ended at
+0.10 ns with 273 endpoints under the margin. The largest groups were the map
update's ``queue_word`` (159 endpoints from +0.20 ns, behind the ``mwr_ready``
input and its fanout tree), the accumulator's ``cell_square`` (+0.10 ns, a
carry chain of 44 gates), the label table's scan and run registers and the
prefetch's ``column_valid`` (+0.41 ns, seven levels of one-strength fanout
buffers). Most paths of the wall ran through the fanout trees of
``sg13g2_buf_1`` that the timing-driven global placement keeps (14,641 buffers
on 2,155 nets), with 0.3 to 0.9 ns a level.

ECO
---

The first extraction read -0.15 ns setup and -0.01 ns hold. No clock pin was
over the 170 ps bound at the slow corner, so the tree stage's leaf buffers did
their work. The first round resized 15 drivers and buffered 12 in its electrical
step, repaired all 57 failing setup endpoints by 13 resizes to an estimated
+0.096 ns, found no weak driver left on a failing path and put in 59 hold
buffers, for 199 changed cells and 227 rerouted nets. The second extraction read
+0.10 ns setup and +0.04 ns hold, so routing the changes cost nothing; the
second round added 16 hold buffers, and the third round's extraction read
+0.11 ns and +0.05 ns.

Sign-off
--------

The hand-off views were written from the routed database, with the abstract
check passing. ``signoff`` ended::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _204487_/Y 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _204487_/Y 300.2 fF (at most 300)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row cmd:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row cmd:clocks: remove the row
   SIGNOFF FAIL cmd (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup was met at every corner in both modes (+0.154 ns at the slow corner),
hold at +0.050 ns, and every clock pin within the slew limit, so the rows
``cmd:slack`` and ``cmd:clocks`` were removed (commit 64d2bba). The one
electrical miss is an ``sg13g2_inv_1`` whose net sign-off's extraction puts
0.2 fF over the 300 fF limit; the ECO's own extraction had not shown it as a
miss. From commit 4eed330 the ECO's electrical step also strengthens every
driver over 90% of its capacitance limit. DRC, LVS, routing, antennas, IR drop,
power (94.34 mW), equivalence, ``rtl``, the gate-level bench, crossings,
structure, size and the goals passed; cell area 1.912 mm2. ``record`` was not
applicable, since this run wrote the record.

Own checks
----------

``check-setup``, scan shift on all nine chains, the four-state simulation and
the floorplan check passed. ``check-models`` passed in both modes at every
corner, worst 4.9 ps at the slow corner against the 10 ps tolerance, so the
finer load tables of d7cd380 closed that item. The margin check::

   FAIL setup: WNS 0.096 ns at the slow corner, 0.60 ns required after place
   FAIL setup: WNS 0.128 ns at the slow corner, 0.35 ns required after cts
   PASS hold: WNS 0.048 ns at the fast corner, 0.00 ns required after cts
   FAIL setup: WNS -0.210 ns at the slow corner, 0.20 ns required after grt
   PASS hold: WNS 0.050 ns at the fast corner, 0.00 ns required after grt
   PASS setup: WNS 0.154 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.050 ns at the fast corner, 0.00 ns required after route

The per-layer capacitance passed (1.059, 1.018, 1.006 and 0.974 of extracted
on Metal2 to Metal5). The slack correlation failed::

   FAIL slack: largest difference 0.909 ns, median 0.077 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 33 of 100 endpoints over 0.25 ns, the largest at u_accumulator.total_square[30]$_DFFE_PP_/D (-0.019 ns global route, 0.890 ns routed)
   INFO slack: WNS -0.210 ns global route, -0.090 ns routed, largest rank-by-rank difference 0.120 ns

Current density failed on one Metal1 segment of the VDD grid::

   FAIL current VDD Metal1: 0.4457 mA on 0.44 um at (805.37, 593.46), 101.3% of the limit

against 49.7% at most in ``route-12``; every other layer and via stayed under
7%, and VSS Metal1 reached 67.7%. The cause was not traced in this run.

Trials after the run
--------------------

Two trials started from this run's global placement, which the new order makes
the same in every run (equal ``3_3_place_gp.odb`` at 3 and 12 threads), and
judged each change by the margin check:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - ``route-14``
     - ``r``: repair on every failing endpoint
     - ``r2``: and stronger drivers
   * - Placement
     - +0.096 ns, 273 under +0.60 ns
     - +0.331 ns, 25 under
     - +0.571 ns, 19 under
   * - Tree, setup and hold
     - +0.128 ns, +0.048 ns
     - +0.219 ns, +0.048 ns
     - +0.303 ns, +0.048 ns
   * - Global route, setup and hold
     - -0.210 ns, +0.050 ns
     - -0.137 ns, +0.051 ns
     - +0.172 ns, +0.051 ns

``r`` (commit 13ab47a) lets the three repairs before routing work on every
failing endpoint rather than on the worst tenth. Each took under a minute more.
After it, the worst paths had a small gate on a long wire: the map update's
``square_difference[20]`` behind a ``nor4_2`` on 120 fF at 1.60 ns slew (the
saturation of the square product, which selects 21 bits), the run builder's
``open_amp[27]`` behind a ``nand2_2`` on 253 fF at 1.23 ns, and
``cell_square[27]`` behind a ``nand3_1`` on 49 fF. The repairs run without
buffering, and the kit has no larger ``nor4`` or ``nand2``.

``r2`` (commit 7dc4576) first makes every driver over 0.45 ns slew on a path
under the stage margin stronger, by sizing an inverter or buffer four times up
or putting a ``buf_8`` at its pin: 13 resized and 42 buffered after placement,
one buffered after the tree, 23 resized and 42 buffered after global route.
After placement 19 endpoints stayed under +0.60 ns, 13 of them the prefetch's
``entry_column`` (+0.571 ns); legalization took 0.03 ns from the repair's
+0.601 ns. After the tree only ``close_position[8]`` stayed under +0.35 ns
(+0.304 ns), a path from the ``mrd_data[4]`` input through a 0.63 ns hold delay
cell that the tree's hold repair put at the port. Neither trial was routed in
detail.

A change of the accumulator's cell sum to one sum of three operands (so that
synthesis could reduce it in carry-save form) was proved equal to the RTL with
Yosys ``equiv_simple`` (785 points, and a copy with a wrong constant failed) but
was not carried into a placement, since ``r`` already lifted ``cell_square``
over the placement margin by sizing; it was not committed.
