route-20: the mended RTL, with the label table's links
=======================================================

``make signoff THREADS=12 FLOW_THREADS=12 RECORD=1`` on a clean clone of commit
8c2ba83, brought to 43a62b1 during synthesis, before any later stage had started,
so the run equals one from a clean checkout of 43a62b1. Its RTL is that of
3d5da99, the RTL at the head of the repository: the mended map prefetch, map
update and register bridge, and the label table that does merges of the next
sweep during the previous processing and links two roots at once under a
backlog. Against ``route-19`` the flow repairs setup a second time after
placement, on the legalized cells (43a62b1). Synthesis gave 221,328 cells and
14,599 flip-flops. Synthesis took 337 s, floorplan 77 s, global placement
1,131 s, placement 379 s, the tree 645 s and global route 1,563 s.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-19``
     - ``route-20``
   * - Placement
     - +0.60 ns
     - +0.436 ns (missed)
     - +0.646 ns
   * - Tree
     - +0.35 ns, hold met
     - +0.297 ns (missed), hold +0.048 ns
     - +0.265 ns (missed), hold -0.495 ns (missed)
   * - Global route
     - +0.20 ns, hold met
     - +0.259 ns, hold +0.075 ns
     - +0.197 ns (missed), hold +0.031 ns

Figures are ``check-margins`` on ``3_place``, ``4_cts`` and ``5_1_grt``, run
from another folder while the run went on. The placement margin is met for the
first time since the RTL was mended.

Placement
~~~~~~~~~

The first repair round ended at +0.612 ns in its own estimate, and legalizing its
46 resized cells and 103 driver buffers took the map update's queue, whose load
follows ``mwr_ready`` (arriving 4.35 ns into the cycle), down to +0.41 ns, as in
trial b of ``route-19``. The second round resized 9 cells and buffered 13
drivers and ended at +0.646 ns; the stage's own report after legalizing read
``worst slack max 0.65``.

Tree
~~~~

Setup repair after the tree ended at +0.415 ns. Hold repair then started from
1,379 endpoints under +0.05 ns, mostly scan inputs of the update engine, put in
about 420 hold cells and left one endpoint::

   u_map_update.g_one_engine.u_engine.mean_base[16]$_DFF_P_/SCD   -0.495 (VIOLATED)

The scan hop from ``u_map_update.cell_stage[9]`` has no logic on it, and the
capture clock arrives 0.81 ns after the launch clock at the fast corner (2.537
against 1.728 ns). After legalizing, the label table's ``find_merged`` read
+0.26 ns. Run again on the saved tree database outside the flow, a second round
of driver step, setup repair and hold repair took setup to +0.38 ns and hold to
+0.05 ns with 20 hold cells; commit 38e1002 adds that round to the tree stage
for later runs. The global-route stage's hold repair fixed the scan input in
this run (hold +0.080 ns after it).

Global route
~~~~~~~~~~~~

Global route had no overflow (Metal2 55.9%, Metal3 53.4% used). Setup repair
ended at +0.128 ns in its own estimate, on the map update's queue
(``queue_word[2][62]``), and hold repair put in 537 hold cells.

The worst endpoint at global route is again on the map update's queue behind
``mwr_ready``, 3 ps under the margin.

Routed before the ECO
---------------------

Detailed routing took 3,078 s and ended with no violation, after antenna repair
(85 antenna violations at global route, none left). ``check-margins`` on
``5_2_route.odb``::

   FAIL setup: WNS -0.130 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.026 ns at the fast corner, 0.00 ns required after route

The worst endpoint is ``u_label_table.mq_fresh_b``, as in ``route-19``: the
lookup of the fresh bit, ``fresh[mq_follow_b]``, a 512-to-1 selection whose
index comes from the parent read, on long wires.

ECO
---

The ECO took 5,374 s in three rounds on OpenRCX extractions (its own view of the
clocks, not the margin check's):

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Round
     - Extraction read
     - Changes
   * - 1
     - setup -0.13, hold 0.03
     - 36 drivers resized and 30 buffered for slew and capacitance, 13 resized
       for setup (``RSZ-0062``: estimated +0.073 ns at ``mq_fresh_b``), 1
       resized and 5 buffered as weak drivers, 14 hold cells; 163 cells and 231
       nets changed
   * - 2
     - setup 0.08, hold 0.05
     - 1 buffer for slew, 1 resize for setup, 1 hold cell; 8 cells, 11 nets
   * - 3
     - setup 0.15, hold 0.05
     - 1 buffer for slew; 2 cells, 2 nets

Final block
-----------

``check-margins`` on ``6_final.odb``::

   PASS setup: WNS 0.148 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.047 ns at the fast corner, 0.00 ns required after route

The final step took 1,295 s with the hand-off views.

Own checks
----------

Run from another folder of the same clone on this run's databases with the
committed scripts while ``signoff`` ran (``make -k scan-shift four-state
flow-check-floorplan check-margins check-rc check-setup``, two threads each):

* ``scan-shift`` on ``6_final.odb``: passed, nine chains, eight of 1,815 or 1,816
  flops and one of 76, 473 s of simulation.
* ``four-state``: passed, 6 control outputs known after reset.
* Floorplan check on ``6_final.odb`` and ``check-setup``: passed.
* ``check-rc``: the capacitance estimate per layer passed (1.032, 1.003, 0.995
  and 0.952 of extracted on Metal2 to Metal5), the slack correlation failed::

     FAIL slack: largest difference 0.453 ns, median 0.163 ns, over the 100 worst global-route endpoints, within 0.25 required
     INFO slack: 24 of 100 endpoints over 0.25 ns, the largest at u_label_table.scan_used[0]$_DFF_P_/D (0.439 ns global route, -0.013 ns routed)

  ``route-18`` had one endpoint over. Why global route reads these paths
  better than routing does was not examined in this run.

``rc-refit``, ``check-current`` and ``check-models`` run inside ``make
signoff`` after the command and are reported under *Sign-off*.

Layout
------

``route-20_layout.png`` is the signal routing of ``6_final.odb``
(``make flow-report-layout``).

Sign-off
--------

The sign-off command had not ended when this record was written, so the run
has no verdict. The first items to report passed: ``design``
(14 of 14), ``size`` (2 of 2), ``bench`` (15 of 15; its note says the runs took
80 s in all), ``structure`` (7 of 7), ``coverage`` (3 of 3), ``equiv`` (6 of 6,
compared with ``scan_en`` and ``test_mode`` at 0), ``antenna`` (1 of 1),
``gatesim`` (22 of 22, 1,445 s) and ``placement`` (3 of 3, 1,654 s). Then
``crossings`` failed (5 of 7, 1,723 s) on one crossing that no entry named::

   func  u_clk_reset_seen.synced  ring_clk  u_control_registers.u_node_reset_sync.stage1  clk  UNLISTED

This is the ring node's view of ``rst_n`` on its way back into ``clk`` through
the ``sync_bit`` ``u_node_reset_sync``. The synchronizer entry of
``signoff/cmd.toml`` named it ``u_clk_reset_seen.stage2``, the flop inside the
``sync_bit``, where the command names the ``synced`` output. With the entry
corrected (c60d258), ``signoff run --only crossings`` on this run's build
folder passed 7 of 7. So this run cannot end ``SIGNOFF PASS``. The rest,
among them ``mutants``, ``slack``, ``drc``, ``lvs``, ``ir`` and ``record``, and
the own checks that ``make signoff`` runs after the command (``rc-refit``,
``check-current``, ``check-models``), have no figure from this run.
