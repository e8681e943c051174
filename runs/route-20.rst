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

``rc-refit``, ``check-current`` and ``check-models`` ran after the sign-off
command below, in its folder (``make -k own-checks``, which also ran the checks
above again with the same results):

* ``rc-refit``: passed; the fit on this run's extraction moves the estimate to
  1.051, 1.018, 1.029 and 1.008 of extracted on Metal2 to Metal5 (from 1.111,
  0.964, 0.964 and 0.589 with the stock values). The committed RC table stays
  as it is.
* ``check-current``: passed at the workload's power from the sign-off's grid
  currents, 14.7% of the Metal1 limit on VDD and 14.3% on VSS, every via under
  1.3%; signal nets 30.3% at ``clknet_8_250__leaf_clk_regs``.
* ``check-models``: passed in both modes at every corner, worst 4.4 ps against
  10 ps.

Layout
------

``route-20_layout.png`` is the signal routing of ``6_final.odb``
(``make flow-report-layout``).

Sign-off
--------

The sign-off command of ``make signoff`` had not ended when the first version of
this record was written, and it had failed ``crossings`` on one crossing that no
entry named::

   func  u_clk_reset_seen.synced  ring_clk  u_control_registers.u_node_reset_sync.stage1  clk  UNLISTED

This is the ring node's view of ``rst_n`` on its way back into ``clk`` through
the ``sync_bit`` ``u_node_reset_sync``. The synchronizer entry of
``signoff/cmd.toml`` named it ``u_clk_reset_seen.stage2``, the flop inside the
``sync_bit``, where the command names the ``synced`` output; c60d258 corrects
the entry. The stop ended that sign-off before its other items reported.

The command was then run again in full on this run's build folder from a clone of
beb3ac9, which holds the corrected entry (``signoff run signoff/cmd.toml -j 6
--record``, 6,258 s). The flow scripts of beb3ac9 differ from 43a62b1 only in
the tree stage, which this command does not run. Verdict::

   SIGNOFF PASS cmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run:

* ``slack``: ``func`` setup +0.148 ns at the slow corner (``cell_stage[9]`` to
  the update engine's ``mean_difference[17]``), hold +0.048 ns at the fast
  corner (``mrd_data[18]`` to ``in_word[0][18]``); ``shift`` setup +1.202 ns,
  hold +0.048 ns; met in both modes at every corner.
* ``electrical``: no pin over at any corner; the worst slew is 0.585 against
  0.595 ns at an address pin of ``u_feature2``.
* ``clocks``: worst clock pin slew 81 ps at typical; port skew at most 0.149 ns.
* ``rtl`` and ``equiv``: passed, 14,716 registers' next states proved equal.
* ``bench``: 15 of 15; sweep period 4,096 cycles, map latency 14 cycles; the runs
  took 78 s.
* ``mutants``: 27 of 30 caught (90%), 16 of 20 in control logic (80%).
* ``coverage``: lines 98.3%, branches 95.5%.
* ``size``: 221,318 cells with buffers and ties, 104,520 without, 14,599
  registers.
* ``goals``: die 6.242 mm2, aspect 1.693.
* ``power``: 100.09 mW on the workload at typical; ``ir``: 0.53 mV on VDD and
  0.48 mV on VSS.
* ``routing``: 0 violations, 0 opens, 0 shorts, 9.29 m of wire.
* ``drc``: 590 KLayout rules, no violation (the kit's extra rules and density
  not run); ``lvs``: passed, 874,216 instances compared.

``--record`` wrote these figures to ``runs/signoff.csv``.
