route-15: repair on every failing endpoint, stronger drivers before routing, the release run
===========================================================================================

``make signoff THREADS=12 FLOW_THREADS=12 RECORD=1`` on a clean clone of
commit 7dc4576. While routing ran, the same folder was brought to 64d2bba, which
changes the ECO's electrical step (4eed330) and ``signoff/pending`` only, before
the ECO stage read them. The stages before the ECO have the same inputs at both
commits, so the run equals one from a clean checkout of 64d2bba at 12 threads.
Synthesis took 244 s, floorplan 101 s, global placement 564 s, placement 191 s,
the tree 331 s, routing 3,444 s, the ECO 2,786 s and the final step 473 s.
Routing and the first half of the ECO shared the machine with ``route-14``'s
sign-off.

The project's own checks were run on the run's databases by
``make -k -j 4 own-checks`` in the same folder while the sign-off ran, with
their output in a folder of their own; at four jobs the RC refit started before
its extraction table existed and failed for that reason, and run again alone it
passed. ``make signoff`` then ran the same checks after the
sign-off, one at a time in its build folder, with the same verdicts and figures,
except current density: 0.4460 mA, 101.4% of the limit, on the same segment,
against 0.4516 mA in the first run of the check on the same database. Why the
two runs differ was not found.

What changed against ``route-14`` (``runs/route-14.rst``, *Trials after the
run*):

* The repairs after placement, after the tree and after global route work on
  every failing endpoint (13ab47a).
* Before each of them, small drivers at over 0.45 ns slew on failing paths are
  sized up or get a ``buf_8`` at their pin (7dc4576).
* The ECO's electrical step also strengthens every driver over 90% of its
  capacitance limit (4eed330).

Synthesis, floorplan and global placement wrote the same databases as
``route-14``, and placement and the tree the same as trial ``r2``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Margin
     - ``route-14``
     - ``route-15``
   * - Placement
     - +0.60 ns
     - +0.096 ns
     - +0.571 ns
   * - Tree, setup
     - +0.35 ns
     - +0.128 ns
     - +0.303 ns
   * - Tree, hold
     - met
     - +0.048 ns
     - +0.048 ns
   * - Global route, after repair
     - +0.20 ns
     - -0.210 ns, hold +0.050 ns
     - +0.172 ns, hold +0.051 ns
   * - Routed before the ECO (ECO's extraction)
     - 0
     - -0.15 ns, hold -0.01 ns
     - +0.15 ns, hold -0.00 ns
   * - Routed after the ECO
     - 0
     - +0.154 ns, hold +0.050 ns
     - +0.167 ns, hold +0.050 ns

Stage figures are the margin check's; the routed rows before the ECO are the
ECO's own extraction, which reports two decimals. Global route had no overflow.
After placement 19 endpoints stayed under +0.60 ns, 13 of them the map
prefetch's ``entry_column``. After the tree one endpoint stayed under +0.35 ns,
``close_position[8]`` from the ``mrd_data[4]`` input, behind a 0.63 ns hold
delay cell that the tree's hold repair put at the port.

ECO
---

The first extraction read +0.15 ns setup and a hold miss under 5 ps, so no setup
endpoint needed repair. The first round strengthened 38 drivers in its
electrical step (26 of them over 90% of their capacitance limit; 21 resized, 17
buffered) and put in 103 hold buffers, for 291 changed cells and 310 rerouted
nets. The second extraction read +0.16 ns and +0.05 ns; the second round
buffered two drivers and added 4 hold buffers, and the third resized one driver
and buffered one.

Sign-off
--------

The hand-off views were written from the routed database, with the abstract
check passing. ``signoff`` ended::

   SIGNOFF PASS cmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``func`` setup was +0.168 ns at the slow corner and hold +0.050 ns, in both
modes at every corner, with no slew, capacitance, fanout or clock slew miss.
DRC, LVS, routing, antennas, IR drop, power (94.35 mW), equivalence, ``rtl``,
the gate-level bench, crossings, structure, size and the goals passed; cell
area 1.915 mm2. DRC ran the kit's main, back-end and well decks; the extra decks
and the density rules were not run. ``record`` was not applicable, since this
run wrote ``runs/signoff.csv``; ``lock`` was not applicable because the run's
folder holds no copy of the locked limits beside it (``signoff lock`` passes in
the working repository).

Own checks
----------

``check-setup``, scan shift on all nine chains, the four-state simulation, the
floorplan check on the final database and ``check-models`` (both modes, every
corner, worst 4.8 ps against 10 ps) passed. The margin check::

   FAIL setup: WNS 0.571 ns at the slow corner, 0.60 ns required after place
   FAIL setup: WNS 0.303 ns at the slow corner, 0.35 ns required after cts
   PASS hold: WNS 0.048 ns at the fast corner, 0.00 ns required after cts
   FAIL setup: WNS 0.172 ns at the slow corner, 0.20 ns required after grt
   PASS hold: WNS 0.051 ns at the fast corner, 0.00 ns required after grt
   PASS setup: WNS 0.167 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.050 ns at the fast corner, 0.00 ns required after route

The correlation::

   PASS capacitance Metal2: median estimate/extracted 1.057 over 15562 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 1.018 over 20694 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.008 over 2637 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.976 over 1987 nets, within 0.08 required
   FAIL slack: largest difference 0.783 ns, median 0.145 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 34 of 100 endpoints over 0.25 ns, the largest at u_map_update.u_mean_product.product[40]$_DFF_P_/D (0.212 ns global route, 0.995 ns routed)
   INFO slack: WNS 0.172 ns global route, 0.166 ns routed, largest rank-by-rank difference 0.118 ns

The worst slacks now agree (0.006 ns apart, 0.118 ns at most rank by rank),
but endpoint by endpoint a third of the 100 worst differ by more than 0.25 ns;
the largest, ``product[40]``, routed 0.78 ns better than its estimate. The
endpoints were not traced one by one in this run.

Current density failed on the same Metal1 segment of the VDD grid as in
``route-14``::

   FAIL current VDD Metal1: 0.4516 mA on 0.44 um at (805.37, 593.46), 102.6% of the limit

Every other layer and via stayed under 7% of its limit and VSS Metal1 at 68.8%.
The check judges the routed block before the ECO. The cause was not traced.
