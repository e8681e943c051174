route-12: the quartered divider, the refitted RC table and the ECO's own slew step
==================================================================================

``make signoff THREADS=11 FLOW_THREADS=11 RECORD=1`` on a clean clone of
commit e7f9960. While routing ran, the same folder was brought to 19ace3a, which
changes only ``flow/scripts/route_eco.tcl``, before the ECO stage read it. The
stages before the ECO had the same input hashes at both commits, so the run
equals one from a clean checkout of 19ace3a at 11 threads. Synthesis took
325 s, floorplan 122 s, global placement 512 s, placement 164 s, the tree
316 s, routing 2,949 s, the ECO 2,865 s and the final step 525 s.

What changed against ``route-11``:

* ``plot_divider.sv``: the step's compares and differences are formed in
  quarters and joined by a short select chain. ``route-11``'s worst path ran 34
  cells of one 17-bit compare (6.3 ns). The new step was proved equal to the old
  one with Yosys ``equiv_simple`` and ``equiv_induct`` (304 points), and a copy
  with a wrong borrow failed the same proof (48 points).
* ``flow/layer_rc.tcl``: the table refitted on ``route-11``'s databases (Metal5
  1.845e-4 pF/um for 2.204e-4).
* The ECO mends slew and capacitance misses of its own extraction (an inverter
  or buffer resized four times up, any other driver buffered at its pin) and
  resizes the clock buffers of clock pins over 170 ps at the slow corner. It
  repairs every violating endpoint and swaps no pins (``flow/README.rst``,
  *Timing ECO*).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (margin check)
     - Margin
     - ``route-11``
     - ``route-12``
   * - Placement
     - +0.60 ns
     - +0.229 ns
     - +0.434 ns
   * - Tree, setup
     - +0.35 ns
     - +0.130 ns
     - +0.166 ns
   * - Tree, hold
     - met
     - +0.042 ns
     - +0.036 ns
   * - Global route, after repair
     - +0.20 ns
     - -0.485 ns, hold +0.050 ns
     - -0.077 ns, hold +0.050 ns
   * - Routed before the ECO (ECO's extraction)
     - 0
     - -0.52 ns, hold -0.07 ns
     - -0.37 ns, hold +0.01 ns
   * - Routed after the ECO
     - 0
     - -0.285 ns, hold +0.050 ns
     - -0.053 ns, hold +0.050 ns

Global route had no overflow. The divider no longer leads: after placement its
worst path reads +0.50 ns, but it still runs about 40 cells, because ABC's area
script folds the quarters into long chains again. The script ignores the
clock period (``ABC_CLOCK_PERIOD_IN_PS`` of 7,000 gave a netlist identical to
8,700), so synthesis has no timing target at all. The wall after placement is
now 78 endpoints between +0.43 and +0.60 ns, led by the map update's
``square_difference`` (+0.434 ns), the feature store's ``range_held`` and the
accumulator's ``cell_square`` (+0.436 ns), the plot queue from ``plot_ready``
(+0.454 ns) and the run builder's ``open_amp`` (+0.466 ns).

ECO
---

The first extraction read -0.37 ns on 14 endpoints. The first round repaired
all 14 by resizing (13 cells) and ended at -0.021 ns. The next extraction read
-0.05 ns, so routing took back 0.03 ns, against 0.34 ns per round in
``route-11``. The second and third rounds could not move the last path by
resizing. The electrical step resized 12 drivers, buffered 8 and resized 8 clock
buffers in the first round, and one more driver in the second.

Sign-off
--------

The hand-off views were written from the routed database, with the abstract
check passing. ``signoff`` ended::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row cmd:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.053396 ns (at least 0), u_feature_store.execute[53]$_DFFE_PN_/Q
           to u_feature_store.range_operand_b[13]$_DFF_P_/D; 2 of 28622 endpoints miss, by 0.07451 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 180.85 ps (at most 150), u_feature_store.u_feature2.read_data[58]$_DFFE_PP_/CLK; 1 of 13894 pins over
   FAIL  rtl          6 of 7 items passed
           fail pending/*: nothing fails under the pending row cmd:rtl: remove the row
   SIGNOFF FAIL cmd (not signed off): 24 passed; failed: rtl, electrical; open: slack, clocks

Electrical and ``rtl`` failed only on their own pending rows, which were removed
(commit 8c463d6). The same databases were then judged again with the new list,
with ``signoff run signoff/cmd.toml -j 8 --out build/signoff/cmd2`` in the same
folder, which ended::

   OPEN  slack        35 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN cmd (not signed off): 27 passed; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults

with the same slack and clock figures. ``lock`` was not applicable because the
run's folder holds no copy of the locked limits beside it; the limits file is
the locked one (``signoff lock`` passes in the working repository).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-11``
     - ``route-12``
   * - ``func`` setup, slow
     - -0.285 ns, 2 endpoints
     - -0.053 ns, 2 endpoints
   * - Hold
     - met, +0.050 ns
     - met, +0.050 ns
   * - Slew and capacitance misses
     - 13 and 4 at the slow corner
     - none
   * - Clock slew misses at typical
     - 2, 154.6 ps
     - 1, 180.9 ps
   * - ``rtl``
     - failed, 4,343 registers differ
     - passed
   * - Power
     - 93.06 mW
     - 93.89 mW
   * - Cell area
     - 1.914 mm2
     - 1.910 mm2

The remaining setup path is a chain of long wires in the feature store: the
register ``execute[53]`` drives 305 fF (1.03 ns), an ``o21ai_1`` 93 fF at
1.40 ns slew, and another ``o21ai_1`` 72 fF. Resizing alone cannot mend it, and
the ECO's later rounds do not buffer.

The clock slew miss is a register clock pin hung on a branch net beside five
leaf buffers, the same pattern as ``route-11``'s ``product[26]``. The net's
driver is a ``buf_16``, and the pin sits at the end of the branch's wire.
Commit 76be1fd gives every such pin a clock buffer of its own after the tree.
On this run's tree database with the placement estimate it found 204 such pins
and took the slowest clock pin at the slow corner from 0.465 to 0.134 ns. It
has not been through a run.

``rtl`` passed. Synthesized netlists of seven RTL commits, each judged by the
``rtl`` check alone on a database without layout, passed or failed with no link
to what each commit changed (4b0aa28, 7b6c455, 74e5f9e, 6f147d3 and this run's
e7f9960 passed; fcc5a91, 6e47dcb and ``route-11``'s ab18a6a failed). Every
failing netlist holds flip-flops that synthesis made by joining equal registers
of two units, named after one register and driving the other's net (for
example ``u_run_walker.eng_rd_list_delay[0]`` driving
``u_feature_store.stage1[11]``), and arrays whose words synthesis widened and
renamed. Why the check resolves such pairs on some netlists and not on others
was not found. Keeping every flip-flop apart in synthesis made the check pass
on the RTL of ``route-11`` and of this run, but costs timing (see *Trials after
the run*), and was reverted.

DRC, LVS, routing, antennas, IR drop, power, equivalence, the gate-level bench,
crossings, structure, size and the goals passed. ``runs/signoff.csv`` holds
this run's figures (``--record``).

Own checks
----------

::

   PASS setup: 15 dont_use, 2 clock_buffer, 4 hold_buffer, 2 fill_cell
   PASS floorplan check of build/flow/results/ihp-sg13g2/cmd/base/6_final.odb
   FAIL setup: WNS 0.434 ns at the slow corner, 0.60 ns required after place
   FAIL setup: WNS 0.166 ns at the slow corner, 0.35 ns required after cts
   PASS hold: WNS 0.036 ns at the fast corner, 0.00 ns required after cts
   FAIL setup: WNS -0.077 ns at the slow corner, 0.20 ns required after grt
   PASS hold: WNS 0.050 ns at the fast corner, 0.00 ns required after grt
   FAIL setup: WNS -0.053 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.050 ns at the fast corner, 0.00 ns required after route
   PASS capacitance Metal2: median estimate/extracted 1.056 over 15620 nets, within 0.08 required
   PASS capacitance Metal3: median estimate/extracted 1.016 over 21366 nets, within 0.08 required
   PASS capacitance Metal4: median estimate/extracted 1.007 over 2647 nets, within 0.08 required
   PASS capacitance Metal5: median estimate/extracted 0.977 over 2026 nets, within 0.08 required
   FAIL slack: largest difference 0.678 ns, median 0.249 ns, over the 100 worst global-route endpoints, within 0.25 required
   INFO slack: 50 of 100 endpoints over 0.25 ns, the largest at u_map_update.u_mean_product.product[39]$_DFF_P_/D (0.231 ns global route, 0.909 ns routed)
   INFO slack: WNS -0.077 ns global route, -0.366 ns routed, largest rank-by-rank difference 0.290 ns

Scan shift passed on all nine chains, the four-state simulation passed, and
current density (judged on the routed block before the ECO) reached at most
49.7% of the LEF's limits. ``check-models`` passed at the typical and fast
corners (worst 6.6 ps) and failed at the slow corner in both modes on one
output::

   FAIL output: func slow mwr_data[51] clk rise model 4.225 ns, flat 4.215 ns, off by +10 ps

The refitted table holds every layer within 6% of extraction, so the capacitance
part of the correlation is met. The slack part is not: ``runs/corr-2.rst``
traces the remaining difference to nets under 25 um, whose global-route length
is 1.6 to 2.5 times the routed one.

Trials after the run
--------------------

Two short runs on this run's RTL, each from a clean clone, judged the commits
that followed it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``l``: flip-flops kept apart, arrays mapped early, leaf buffers
     - ``m``: flip-flops kept apart
   * - Flip-flops after synthesis
     - 14,351 (13,894 in ``route-12``)
     - 14,288
   * - Cell area after synthesis
     - +1.1%
     - +1.0%
   * - Setup after placement
     - +0.226 ns, over 400 endpoints under +0.60 ns
     - -0.121 ns
   * - Tree
     - +0.148 ns setup, +0.048 ns hold; 187 clock pins buffered, the slowest
       clock pin 0.140 ns at the slow corner (placement estimate)
     - not run
   * - Global route, after repair
     - no overflow, -0.284 ns
     - not run

Against +0.434 ns after placement in ``route-12``, keeping the flip-flops apart
costs 0.2 to 0.55 ns, so commit 9477df6 was reverted (9ccaa9d). The leaf buffers
of 76be1fd did what they were meant to at the tree stage, and the tree's setup
and hold stayed near ``route-12``'s. Neither trial was routed.

A third trial, ``n``, synthesized this run's RTL with ABC's speed script
(``ABC_AREA = 0``), which does take the clock period. It gave 167,288 cells and
3.33 mm2 against 206,004 and 3.45 mm2, and -0.494 ns after placement against
+0.434 ns, so the area script stays.
