route-6: make signoff with the diode-aware timing ECO
=====================================================

``make signoff THREADS=12 FLOW_THREADS=12`` on a clean clone of commit ff7c72f,
in an empty build folder. It is ``route-5`` with one change: the ECO holds the
antenna diodes apart from its slew, capacitance and fanout repair (``eco-1``,
trial ``r4eco7``). The RTL, the outline (3,189.12 x 1,886.22 um, still derived
from synthesis) and every stage before the ECO are those of ``route-5``.

The run took 2 h 20 min to GDS (synthesis 393 s, floorplan 138 s, placement
762 s, tree 293 s, global and detailed route 2,852 s, ECO 3,099 s, fill and GDS
701 s), then the hand-off views and 32 min of ``signoff run``. The project's own
checks were cut short by the end of the session after scan shift, four-state and
floorplan, and were run again on the same build folder afterwards.

.. image:: route-6_layout.png

Sign-off
--------

::

   OPEN  size         1 of 2 items passed, 52 s
           fail cells: 97869 cells (at most 96000), buffers and ties aside; 64000 planned
   OPEN  electrical   9 of 19 items passed, 783 s
           fail slew/func/slow_1p08V_125C: 31 pins over; worst u_feature_store.u_feature2.u_macro/A_ADDR[8] 1.125 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 28 pins over; worst output10249/X 347.8 fF (at most 300)
   OPEN  slack        35 of 36 items passed, 825 s
           fail setup/func/slow_1p08V_125C: -0.2229 ns (at least 0), u_detector.det_hit[0]$_DFF_PN0_/Q to u_run_builder.held_pair[15]$_DFFE_PP_/D; 1 of 28397 endpoints miss
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cmd (not signed off): 26 passed; open: size, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every other group passed, DRC (main, back-end and well decks) and LVS among
them; the kit's extra decks and density were not run. ``record`` passed against
the figures of ``route-5``. ``size`` was judged against the limit of 64,000
planned cells that stood at the time. The limit has since become 196,000, under
which the same netlist passes (``signoff run --only size`` on this build).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-5``
     - ``route-6``
   * - ``func`` setup, slow
     - -0.241 ns, 9 endpoints
     - -0.223 ns, 1 endpoint
   * - ``func`` hold, worst corner
     - +0.033 ns
     - +0.040 ns
   * - ``shift`` setup, slow
     - +0.409 ns
     - +0.388 ns
   * - Slew and capacitance misses, slow
     - 27 and 28
     - 31 and 28
   * - Power on the workload
     - 93.3 mW
     - 93.3 mW

With the diodes held apart, the ECO's fanout repair no longer adds the weak
buffer of ``route-5``'s worst path. The worst path is now an ``xnor2_1`` on
165 fF between the detector and the run builder. The four new slew misses are
SRAM address pins.

Own checks
----------

Scan shift passed on all nine chains, the four-state simulation and the
floorplan check passed. The margin check read::

   FAIL setup: WNS 0.352 ns at the slow corner, 0.60 ns required after place
   FAIL setup: WNS -0.150 ns at the slow corner, 0.35 ns required after cts
   FAIL hold: WNS -0.219 ns at the fast corner, 0.00 ns required after cts
   FAIL setup: WNS -0.012 ns at the slow corner, 0.20 ns required after grt
   FAIL hold: WNS -0.246 ns at the fast corner, 0.00 ns required after grt
   FAIL setup: WNS -0.223 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.036 ns at the fast corner, 0.00 ns required after route

The figures after the tree and after global route are wrong. The check estimated
parasitics while the clocks were still ideal, which gives clock nets no wire, and
then propagated the clocks. The root net ``clk`` read 0.02 pF in the check and
0.27 pF in the flow, so every clock arrival and its skew was off. With the
estimate taken after the clocks are propagated (``cts-2``), the same databases
read setup -0.004 ns and hold +0.034 ns after the tree, which matches the flow's
own repair (+0.05 ns hold margin), and setup -0.216 ns and hold -0.246 ns after
global route, where the flow repairs setup only.

The RC fit stayed within 8% (1.064, 1.023, 0.952 and 0.935 of extracted on
Metal2 to Metal5). The slack correlation failed at 0.773 ns (median 0.407 ns)
against 0.25 ns, between the global route and the routed block after the ECO.
Current density passed, at most 37.7% of the LEF's limit.
