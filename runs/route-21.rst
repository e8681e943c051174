route-21: the RTL at the head, with the tree stage's second round
=================================================================

``make signoff THREADS=8 FLOW_THREADS=12 RECORD=1`` at commit beb3ac9, in the
clone that ran ``route-20``, on a copy of ``route-20``'s build folder. The
content hashes of synthesis, floorplan, global placement and placement equal
those of ``route-20`` (their inputs did not change between 43a62b1 and beb3ac9),
so the run took those four stages from that folder, as a clean checkout would
redo them at the same thread count, and began at the tree. Its RTL is that of
3d5da99, the RTL at the head: 221,328 cells and 14,599 flip-flops after
synthesis. Against ``route-20`` the tree stage runs a second repair round on the
legalized cells (38e1002). The tree took 1,081 s, global and detailed routing
7,026 s (detailed routing 1:27:40), the ECO 4,757 s and the final step
1,150 s with the hand-off views.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-20``
     - ``route-21``
   * - Placement
     - +0.60 ns
     - +0.646 ns
     - +0.646 ns (the same database)
   * - Tree
     - +0.35 ns, hold met
     - +0.265 ns (missed), hold -0.495 ns (missed)
     - +0.415 ns, hold +0.049 ns
   * - Global route
     - +0.20 ns, hold met
     - +0.197 ns (missed), hold +0.031 ns
     - +0.178 ns (missed), hold +0.037 ns
   * - Routed before the ECO
     - 0 ns, hold met
     - -0.130 ns (missed), hold +0.026 ns
     - -0.252 ns (missed), hold +0.033 ns

Figures are ``check-margins`` on ``3_place``, ``4_cts``, ``5_1_grt`` and
``5_2_route``, run from the same clone with another output folder
(``CHECKS_OUT=build/checks_early``) while the run went on.

Tree
~~~~

The first round went as in ``route-20``: setup repair ended at +0.415 ns, and
hold repair started from 1,379 endpoints under +0.05 ns, put in about 420 hold
cells and left the scan input ``mean_base[16]/SCD`` at -0.494 ns. The second
round (driver step: 2 resized, 3 buffers; setup repair found nothing under
+0.40 ns) started hold repair from 19 endpoints, put in 21 hold cells and ended
at +0.050 ns. After legalizing, ``check-margins`` read +0.415 ns setup and
+0.049 ns hold, so the tree margin is met for the first time on this RTL.

Global route
~~~~~~~~~~~~

No overflow (Metal2 55.9%, Metal3 53.4% used). Setup repair ended at +0.184 ns
in its own estimate, at the map update's ``queue_word[2][64]``, and hold repair
put in 514 hold cells. ``check-margins`` read +0.178 ns, at the update engine's
``square_difference[21]``, 22 ps under the margin.

Routed before the ECO
---------------------

Detailed routing ended with no violation, after antenna repair (one antenna
violation after the first pass, none left). ``check-margins`` on
``5_2_route.odb``::

   FAIL setup: WNS -0.252 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.033 ns at the fast corner, 0.00 ns required after route

The worst endpoint is again ``u_label_table.mq_fresh_b``, with 20 endpoints
under 0 and a TNS of -0.41 ns. The path from the merge queue's ``follow_b[2]``
was compared stage by stage at global route (``5_1_grt.odb``, the margin
check's estimate, +0.707 ns) and routed (``5_2_route.odb``, extracted,
-0.252 ns), with the same cells on it. The wire lengths agree (360 against
367 um on ``mq_follow_b[2]``, 1,196 against 1,228 um on the buffer net behind
it), but four nets carry much more capacitance routed than estimated:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Driver
     - Estimate
     - Routed
     - Delay added
   * - ``follow_b[2]`` (``sdfrbpq_1``)
     - 55 fF
     - 112 fF
     - 0.250 ns
   * - buffer ``place57859`` (``buf_4``)
     - 186 fF
     - 291 fF
     - 0.189 ns
   * - ``nor3_1`` of the lookup
     - 42 fF
     - 55 fF
     - 0.196 ns
   * - ``a21oi_1`` of the lookup
     - 32 fF
     - 38 fF
     - 0.070 ns

The extraction gives ``mq_follow_b[2]`` 97 fF over 360 um, about 0.27 fF/um
(0.30 at the slow corner's scale), where the estimate gives it 55 fF with its
three pins,
while the median of each layer stays within 5%. The lookup drives these long
nets from the weakest cells, whose delay grows steeply with load. At global
route this path reads +0.707 ns and the endpoint's worst path +0.285 ns, so no
repair step before routing touches it. The endpoint is also the worst of the
correlation below.

ECO
---

The ECO took 4,757 s in three rounds on OpenRCX extractions (its own view of the
clocks, not the margin check's):

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Round
     - Extraction read
     - Changes
   * - 1
     - setup -0.25, hold 0.03
     - 46 drivers resized and 34 buffered for slew and capacitance, 3 resized
       and 5 buffered by the design repair, 5 resized for setup (``RSZ-0062``:
       estimated +0.095 ns at ``mq_fresh_b``), 1 resized and 5 buffered as weak
       drivers, 12 hold cells; 170 cells and 229 nets changed
   * - 2
     - setup 0.12, hold 0.05
     - 1 buffer for capacitance; 5 cells, 4 nets
   * - 3
     - setup 0.12, hold 0.05
     - nothing to change

Final block
-----------

``check-margins`` on ``6_final.odb``::

   PASS setup: WNS 0.124 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.051 ns at the fast corner, 0.00 ns required after route

Own checks
----------

Run from the same clone with other output folders (``CHECKS_OUT=build/checks_early``,
``TESTS_WORK=build/sim_early``) on this run's databases with the committed
scripts, while the run went on:

* ``scan-shift`` on ``6_final.odb``: passed, nine chains, eight of 1,815 or 1,816
  flops and one of 76, 435 s of simulation.
* ``four-state``: passed, 6 control outputs known after reset.
* Floorplan check on ``6_final.odb`` and ``check-setup``: passed.
* ``check-margins``: as in the tables above.
* ``check-rc`` and ``rc-refit`` (in ``build/checks/base``, where ``make
  signoff`` finds the extraction): the capacitance estimate per layer passed
  (1.036, 1.002, 0.989 and 0.951 of extracted on Metal2 to Metal5), and the
  slack correlation failed::

     FAIL slack: largest difference 0.537 ns, median 0.075 ns, over the 100 worst global-route endpoints, within 0.25 required
     INFO slack: 17 of 100 endpoints over 0.25 ns, the largest at u_label_table.mq_fresh_b$_DFF_P_/D (0.285 ns global route, -0.252 ns routed)

  The median fell from 0.163 ns in ``route-20`` to 0.075 ns; the largest
  difference is the lookup described under *Routed before the ECO*. The refit
  passed and moves the estimate to 1.053, 1.012, 1.037 and 1.006 of extracted;
  the committed RC table stays as it is.

* ``check-models``: passed in both modes at every corner, worst 4.5 ps against
  10 ps.
* ``check-current``: passed at the workload's power from this run's sign-off
  grid currents, 15.3% of the Metal1 limit on VDD and 13.4% on VSS, every via
  under 1.3%; signal nets 32.2% at ``clknet_8_250__leaf_clk_regs``.

The own checks inside ``make signoff`` were still running when this record was
written, so the figures above are those of the runs from the other folders.

Layout
------

``route-21_layout.png`` is the signal routing of ``6_final.odb``
(``make flow-report-layout``).

Sign-off
--------

The sign-off command inside ``make signoff`` (``-j 8``, 4,058 s)::

   SIGNOFF FAIL cmd (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record

``lvs`` found one short, and its other 11 items passed::

   fail shorts: 1 shorts: net50335 [_362585_/B (609.84, 697.41)] with net51266 [_362585_/C (609.84, 697.41)]

The two nets are the B and C inputs of one ``nor3_1``. Their Via1 accesses sit
in line at y = 697.225 um, with the cuts at x 610.02 to 610.21 and 610.43 to
610.62 um, exactly 0.22 um apart, the kit's minimum cut spacing. Their Metal1
and Metal2 shapes stay 0.20 and 0.21 um apart. The layout extraction of
sign-off reads Via1 to Via4 by growing each cut by 5 nm and closing gaps with a
105 nm grow and shrink, which joins two such cuts into one contact: its
extraction of this layout lists ``merge "i157631/C" "i157631/B"`` for this cell,
and the same extraction of a clip with one via moved 5 nm keeps the pins apart.
``drc`` (590 KLayout rules), ``routing`` (0 shorts in the router's checker)
and a KLayout connectivity trace of ``6_final.gds`` keep the two nets apart. The
wires are the same in ``5_2_route.odb`` and every later database, so detailed
routing placed them, not the ECO. A scan of the routed database for cuts of two
nets that this extraction joins found this pair only, and none in ``route-20``.

From commit 534d8d5 the flow raises the cut spacing of Via1 to Via4 to
0.23 um in the database before detailed routing (``flow/README.rst``,
*Routing*). With that rule, the router's checker flags this pair and nothing
else on ``route-21``'s routed database. ``flow/eco/route21_via_access.py``
moves the C access 35 nm to the pin's centre on this run's routed databases
(commit 534d8d5 or earlier). It stays outside the flow and CI, since later
layouts are routed under the raised rule. On a copy of ``6_final.odb`` it
changed only that net's wire, the router's checker with the raised rule then
found no violation over 100 by 100 um around the cell, and the extraction of a
clip with the move drawn in kept the two pins apart. The mended database was not
taken through the final step or sign-off.

Figures of the other items:

* ``slack``: ``func`` setup +0.124 ns at the slow corner (the merge queue's
  ``head_b[6]`` to ``run_index[3][2]``), hold +0.051 ns at the fast corner; met
  in both modes at every corner.
* ``electrical``: no pin over at any corner; ``clocks``: worst clock pin slew
  81 ps at typical.
* ``rtl`` and ``equiv``: passed.
* ``bench``: 15 of 15, the runs took 53 s; ``mutants``: 27 of 30 (90%) and 17 of
  20 in control logic (85%), mutant 90 now proved equivalent; ``coverage``:
  lines 98.3%, branches 95.5%.
* ``power``: 100.13 mW on the workload; ``ir``: 0.51 mV on VDD.
* ``drc``, ``routing``, ``antenna``, ``grid``, ``gatesim``, ``placement``:
  passed; 9.30 m of wire.

``--record`` wrote this run's figures to the clone's ``runs/signoff.csv``. The
committed file keeps ``route-20``'s, since this run is not signed off.
