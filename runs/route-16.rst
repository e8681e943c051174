route-16: repair aimed above each margin, short nets on their Steiner trees at global route
==========================================================================================

``make signoff THREADS=11 FLOW_THREADS=11 RECORD=1`` on a clean clone of commit
aba2fd5. During global placement the folder was brought to 8039229, which adds
``grt_estimate.tcl`` and changes the global-route hooks, the margin check and
``check-rc``; synthesis, floorplan and global placement have the same inputs at
both commits, so the run equals one from a clean checkout of 8039229 at 11
threads. Synthesis took 338 s, floorplan 116 s, global placement 579 s,
placement 159 s, the tree 259 s, routing 2,840 s, the ECO 2,134 s and the final
step 593 s. The own checks ran after the sign-off, one at a time, in the run's
build folder.

What changed against ``route-15`` (``runs/route-15.rst``):

* Each stage's setup repair aims 0.05 ns above its margin (+0.65, +0.40 and
  +0.25 ns); hold repair keeps setup above +0.38 ns after the tree and +0.22 ns
  after global route; the hold margin at global route is 0.08 ns (aba2fd5).
* Timing at global route, in the flow's repairs and in the margin and
  correlation checks, estimates signal nets under 30 um of half-perimeter on
  their Steiner trees (8039229, ``runs/corr-3.rst``).
* ``check-current`` judges sign-off's grid currents at the workload's power
  (1deaf55, ``runs/em-1.rst``).

Synthesis, floorplan and global placement wrote the same databases as
``route-15``; placement, the tree and global route wrote the same databases as
trial ``w`` below, at 4 threads against 11.

Trial w
-------

Placement, the tree and global route of aba2fd5 were run on ``route-15``'s global
placement at 4 threads, global route with 8039229's hooks. The margin check
read +0.607 ns after placement, +0.393 ns after the tree (hold +0.048 ns) and
+0.253 ns after global route (hold +0.079 ns). This was taken as the go-ahead
for the run, which had started at the same time.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Margin
     - ``route-15``
     - ``route-16``
   * - Placement
     - +0.60 ns
     - +0.571 ns
     - +0.607 ns
   * - Tree, setup
     - +0.35 ns
     - +0.303 ns
     - +0.393 ns
   * - Tree, hold
     - met
     - +0.048 ns
     - +0.048 ns
   * - Global route
     - +0.20 ns
     - +0.172 ns, hold +0.051 ns
     - +0.253 ns, hold +0.079 ns
   * - Routed before the ECO
     - 0
     - +0.15 ns, hold -0.00 ns (ECO's extraction)
     - +0.118 ns, hold -0.017 ns
   * - Routed after the ECO
     - 0
     - +0.167 ns, hold +0.050 ns
     - +0.114 ns, hold +0.050 ns

The ``route-16`` figures are the margin check's, the routed one before the ECO
from ``make check-margins`` on ``5_2_route.odb`` after the run (the ECO's own
extraction read +0.13 and -0.02 ns). Global route had no overflow. The
``route-15`` global-route figure was measured with the global-route estimate
alone; on the same database with short nets on their Steiner trees it reads
+0.200 ns (``runs/corr-3.rst``).

The setup repair after global route ended at +0.239 ns with one endpoint
under its +0.25 ns aim (trial ``w``'s log, the same database). Hold repair after
global route put in 346 buffers, against 95 at the 0.05 ns margin of
``route-15``.

Hold before the ECO
-------------------

One endpoint missed hold on the routed block: the ``u_run_list0`` SRAM's
``A_DIN[52]``, from ``u_run_walker.write_word[52]`` through an inverter and a
``nor2_1``, at -0.017 ns. At global route the same path read +0.081 ns. The
register's output net carried 45 fF there and 26 fF routed, so the data
arrived 0.195 ns after the clock edge against 0.288 ns, and the SRAM's hold time
rose from 0.316 to 0.331 ns with the sharper slew. A larger wire estimate makes
hold look better, so the global route's pessimism for setup is optimism for
hold. The ECO's first round put in 29 hold buffers (every endpoint under its
0.05 ns margin) and its second 3.

ECO
---

The first extraction read setup +0.13 ns and hold -0.02 ns. The first round
strengthened 48 drivers in its electrical step (32 of them over 90% of their
capacitance limit; 21 resized, 27 buffered) and put in 29 hold buffers, for 162
changed cells and 182 rerouted nets. The second extraction read +0.13 and
+0.03 ns; the second round resized one driver, buffered two and added 3 hold
buffers. The third found nothing to do.

Sign-off
--------

The hand-off views were written from the routed database, with the abstract
check passing. ``signoff`` ended::

   SIGNOFF PASS cmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``func`` setup was +0.115 ns at the slow corner and hold +0.050 ns, in both
modes at every corner, with no slew, capacitance, fanout or clock slew miss.
DRC, LVS, routing, antennas, IR drop, power (94.37 mW), equivalence, ``rtl``,
the gate-level bench, crossings, structure, size and the goals passed; cell
area 1.917 mm2, 6.242 mm2 of die at an aspect of 1.693. DRC ran the kit's main,
back-end and well decks; the extra decks and the density rules were not run.
``record`` was not applicable, since this run wrote ``runs/signoff.csv``;
``lock`` was not applicable because the run's folder holds no copy of the
locked limits beside it.

Own checks
----------

``check-setup``, scan shift on all nine chains, the four-state simulation, the
floorplan check on the final database and ``check-models`` (both modes, every
corner, worst 4.9 ps against 10 ps) passed. The margin check::

   PASS setup: WNS 0.607 ns at the slow corner, 0.60 ns required after place
   PASS setup: WNS 0.393 ns at the slow corner, 0.35 ns required after cts
   PASS hold: WNS 0.048 ns at the fast corner, 0.00 ns required after cts
   PASS setup: WNS 0.253 ns at the slow corner, 0.20 ns required after grt
   PASS hold: WNS 0.079 ns at the fast corner, 0.00 ns required after grt
   PASS setup: WNS 0.114 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.050 ns at the fast corner, 0.00 ns required after route

and, run afterwards on the routed block before the ECO::

   PASS setup: WNS 0.118 ns at the slow corner, 0.00 ns required after route
   FAIL hold: WNS -0.017 ns at the fast corner, 0.00 ns required after route

The correlation::

   PASS capacitance Metal2: median estimate/extracted 1.042 over 15460 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 1.018 over 20771 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.011 over 2649 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.976 over 2016 nets, within 0.08 required
   FAIL slack: largest difference 0.410 ns, median 0.078 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 2 of 100 endpoints over 0.25 ns, the largest at u_accumulator.total_square[30]$_DFFE_PP_/D (0.308 ns global route, 0.718 ns routed)
   INFO slack: WNS 0.254 ns global route, 0.119 ns routed, largest rank-by-rank difference 0.139 ns

The second endpoint over 0.25 ns is ``u_map_update.queue_word[2][11]``, at
+0.400 ns on the global route and +0.143 ns routed, from the ``mwr_ready``
input. Its worst routed path runs through a different chain of placement
buffers of the ready net's fanout than its global-route path does; neither
endpoint was traced further. The worst slacks now differ by 0.135 ns, the
global route reading better than routed, against 0.006 ns in ``route-15``.

Current density, from sign-off's grid currents::

   PASS current VDD Metal1: 0.0587 mA on 0.44 um at (2270.30, 1379.70), 13.3% of the limit
   PASS current VSS Metal1: 0.0937 mA on 0.44 um at (2450.89, 1383.48), 21.3% of the limit
   PASS current signal: 0.0471 mA on clknet_8_252__leaf_clk_regs at 8.7 ns, 29.5% of 0.160 mA

Every other layer and via stayed under 2% of its limit.

Bad inputs
----------

After the run, ``make check-own-cases`` ran every case in ``tests/cases``
against ``route-16``'s databases and sign-off folder, and each made its check
fail with the expected line, ``current_limit_scaled`` on sign-off's current
tables among them. In a separate output folder the two RC table cases first
stopped for want of the extraction tables; run in the build folder, which holds
them, they failed on their capacitance as expected.

Open after this run
-------------------

* Hold on the routed block before the ECO, -0.017 ns at one SRAM input. A hold
  margin at global route that follows the estimate's excess at SRAM inputs,
  or delay cells at SRAM inputs under a larger margin, was not tried.
* The slack correlation, 0.410 ns on 2 of the 100 worst endpoints.
