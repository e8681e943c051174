em-1: the Metal1 current density miss of route-14 and route-15
==============================================================

``check-current`` of ``route-15`` failed on one Metal1 segment of the VDD grid at
(805.37, 593.46) um: 0.4460 mA, 101.4% of the technology LEF's DC limit, where the
next segment of the whole grid carried 0.260 mA. The check then ran OpenROAD's own
power grid analysis on the routed block before the ECO, with the power of
``report_power`` at the typical corner and an activity of 0.1 on every input,
propagated through the logic by OpenSTA. No flow stage was run for this study;
it read ``route-15``'s databases and sign-off folder.

What draws the current
----------------------

The segment runs from the via stack under the TopMetal1 VDD strap at x = 797.2 um
to ``place42069``, an ``sg13g2_buf_8`` at x = 806.4 um in the row above. In the same
set-up as the check, ``report_power -instances`` gave that buffer 0.402 mW (0.227 mW
internal, 0.175 mW switching): about 0.33 mA at 1.2 V, nearly all of it from the
strap on its left.

``get_property [get_pins place42069/X] activity`` read 6.25e9 transitions a second,
propagated, the same on its input and on its driver ``_267636_``. At 115 MHz that
is 54 transitions a clock cycle. Its neighbours are registers of the accumulator
and the detector; the logic cone behind ``_267636_`` was not traced. Transition
density propagation counts an output transition for each input transition of
an XOR-like gate, so densities grow along arithmetic chains. The whole block read
451 mW this way, against 94.35 mW that sign-off computed from the sustained
workload.

Sign-off's currents
-------------------

Sign-off's IR check computes the power of every instance from the sustained
workload's simulated activity on the final netlist (glitches not counted) and
writes each grid segment's current to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``. The specification names that workload as the activity
for power. Its largest Metal1 current in ``route-15`` is 0.057 mA on VDD
(2262.83, 1379.70) and 0.091 mA on VSS.

Change
------

``check-current`` now judges sign-off's current tables of the final layout,
segment by segment, against the same LEF limits and with the same matching of
resistors to grid shapes, on the database that sign-off analysed
(``layout/final.odb``). OpenROAD's own vectorless analysis stays available with
``CURRENT_CSV_DIR=none``. The check's bad-input case (every limit scaled by
1e-6) runs on the new source and fails on it.

Run on ``route-15``'s sign-off folder, the check passed::

   PASS current VDD Metal1: 0.0570 mA on 0.44 um at (2262.83, 1379.70), 13.0% of the limit
   PASS current VSS Metal1: 0.0910 mA on 0.44 um at (2450.89, 1383.48), 20.7% of the limit
   PASS current VDD Via1: 0.0447 mA on 12 cuts, 0.9% of the limit
   PASS current VSS Via1: 0.0799 mA on 12 cuts, 1.7% of the limit
   PASS current signal: 0.0434 mA on clknet_8_252__leaf_clk_regs at 8.7 ns, 27.1% of 0.160 mA

Limits of this study
--------------------

* The workload's activity is that of the bench's sustained workload. A workload
  with more activity would draw more current; the vectorless figure above, with
  its 54 transitions a cycle, bounds nothing either.
* Sign-off feeds the grid at every TopMetal1 pin shape, so the currents in
  TopMetal1 and the vias below it are understated, as before.
* The earlier difference between two runs of the vectorless check on one
  database (101.4% and 102.6%) was not explained.
