Integration notes for the chip top
==================================

The ``cmd`` block goes into the chip as one hard macro. It is built flat on IHP
SG13G2 with ten single-port SRAMs, routes its signals on Metal1 to Metal5, takes
its supply on TopMetal1 and leaves TopMetal2 to the chip. Its die is frozen at
3,250.56 x 1,920.24 um (6.242 mm2, core 3,236.16 x 1,905.12 um), as derived in
*Clutter-map detector and plot extractor*, section *Floorplan and sizes*. Runs
from ``route-8`` on use this outline. ``route-5`` and ``route-6`` used the earlier
die of 3,189.12 x 1,886.22 um, so figures quoted below from them are indicative.
The ports, protocols and resets are specified in *Interface of the cmd block*.
These notes cover what the chip top has to provide around them.

Pins and edges
--------------

All 423 signal pins sit on the south and west edges, and none on the north or
east edge. The south pins are on Metal2 and the west pins on Metal3.
``PINS_SOUTH`` and ``PINS_WEST`` in ``flow/config.mk`` hold the order, which the
pin script applies and the floorplan check holds.

The south edge carries 382 pins in four groups, in this order from west to east,
each bus LSB first. Each group sits in the channel that leads north past the
south macros, which start 100 um east of the core's west edge with 100 um between
them.

.. list-table::
   :header-rows: 1
   :widths: 8 44 8 40

   * - Group
     - Pins, in order
     - Count
     - Channel
   * - 1
     - ``smp_valid``, ``smp_sweep``, ``smp_data``, ``smp_azimuth``,
       ``smp_offset``
     - 55
     - West of ``u_thr_row``
   * - 2
     - ``mrd_valid``, ``mrd_ready``, ``mrd_data``
     - 98
     - Between ``u_thr_row`` and ``u_map_hi``
   * - 3
     - ``clk``, ``mwr_valid``, ``mwr_ready``, ``mwr_data``
     - 99
     - Between ``u_map_hi`` and ``u_map_lo``
   * - 4
     - ``plot_valid``, ``plot_ready``, ``plot_data``
     - 130
     - East of ``u_map_lo``

The west edge carries the other 41 pins in this order: ``ring_in``,
``ring_in_frame``, ``ring_out``, ``ring_out_frame``, ``ring_clk``,
``ring_rst_n``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``. The floorplan check holds only the set of west pins, not their
order.

The pin placer puts each south group, in order, anywhere inside its channel,
and the west pins anywhere along the west edge. Positions can therefore move from
run to run, and the chip top must take every position from the LEF of the run it
integrates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 8.70 ns (115 MHz)
     - 40 ns
     - South pin in group 3. Setup uncertainty 0.26 ns, hold 0.05 ns.
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - West pin. Asynchronous to ``clk``. Same uncertainties.

The two clocks are asynchronous and need no phase relation, but the register
bridge relies on ``ring_clk`` being the slower one. After a ``clk`` reset the
``clk`` side waits until the ring node has seen the reset and let it go, at the
fourth ``ring_clk`` edge after ``rst_n`` rises, and accepts requests about three
``clk`` cycles later. The node may raise a request from the fifth ``ring_clk``
edge. A request that is already up when the ``clk`` side gets ready is never
acknowledged, and the node then waits until the next reset.

Every crossing between the clocks is inside the block, through two-flop
synchronizers (``sync_bit``) for the request, acknowledge and collision toggle of
the register bridge and for the ring node's view of ``rst_n``, and through registers
held across that handshake for the address and data. The constraints bound each
crossing by ``set_max_delay`` of one ``clk`` period with ``-ignore_clock_latency``
and cut its hold check, and declare no clock groups. A chip top timed with the
Liberty models sees none of this. One that times the block's netlist flat must
carry these bounds over and must not put the two clocks in asynchronous clock
groups, which would drop them.

Both resets are active low and asynchronous. Assertion reaches every flop of the
domain at once, and release passes through a two-stage ``reset_sync`` in each
domain, so each domain leaves reset at the second rising edge of its clock after
the pin rises. The exact sequence is given in *Interface of the cmd block*,
section *Resets*. For the chip top this means:

* Both resets must be asserted after power-up, and both clocks must run for the
  release to happen.
* The reset nets must be free of glitches, since any low pulse resets the
  domain.
* ``mrd_ready``, ``mwr_valid``, ``plot_valid`` and ``ring_out_frame`` fall as
  soon as their reset is asserted, at any time in the cycle. A DMA, plot sink or
  next ring node that stays out of reset must either be reset with the block or
  see ``rst_n`` and ``ring_rst_n`` asserted in step with the block's clocks.
* After ``rst_n`` the configuration is back at its reset values and the
  controller must write it again.
* The reset pins are constrained by ``set_max_delay`` of 8.70 ns from the port to
  the synchronizers, with no hold check. The chip top's own reset path to the
  pins is its own to time.
* ``test_mode`` must be held at 0 in functional use, because it bypasses the
  synchronizers.

Port budgets
------------

The budgets below are external delays from ``flow/constraints/cmd_interfaces.sdc``,
which both modes read, and ``signoff/cmd.limits.toml`` holds the same figures for
``func`` sign-off. Every minimum delay is 0. They count from the mean arrival of
each clock at the block's registers after the clock tree, because the flow reads
the constraints again once the tree is built (*Clutter-map detector and plot
extractor*, section *Clocks, resets and modes*). An input budget is therefore the
time the chip top has, from a register clocked with the block's registers, to
bring the signal to the pin. An output budget is the time left to the chip top
after the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Mode
   * - ``smp_*``
     - ``clk``
     - 3.5
     -
     - both
   * - ``mrd_valid``, ``mrd_data`` and ``mrd_ready``
     - ``clk``
     - 4.35
     - 4.35
     - both
   * - ``mwr_ready`` and ``mwr_valid``, ``mwr_data``
     - ``clk``
     - 4.35
     - 4.35
     - both
   * - ``plot_ready`` and ``plot_valid``, ``plot_data``
     - ``clk``
     - 3.9
     - 3.9
     - both
   * - ``ring_in*`` and ``ring_out*``
     - ``ring_clk``
     - 20.0
     - 20.0
     - both
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.48, 16.0
     - 3.48, 16.0
     - ``func``, ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 3.48, 16.0
     - 3.48, 16.0
     - ``func``, ``shift``

Every input is assumed driven by an ``sg13g2_buf_4`` and every output loaded with
20 fF. The chip top must drive each input at least that strongly and keep the load
on each output at or below 20 fF, which means a buffer near the pin. On the
block's side the port buffers stand within 59 um of their pins (run ``units-1``
on ``route-8``'s placement). ``scan_en`` and ``test_mode`` are held constant in
both sign-off modes, so no block constraint times their changes, and the chip top
must keep them static in each mode.

Because the budgets count from the mean arrival at the registers, the block's
side of every port sits behind its clock tree. The timing models give that tree
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``ring_clk``. On the tree database of the frozen outline the ``clk`` tree spanned
2.643 to 4.192 ns at the slow corner with the derates (run ``views-1``). The
chip's clock tree must therefore treat the ``clk`` pin as a sink with that
insertion delay, so that the registers on both sides of each port see the clock
together. A chip tree balanced to the pin itself puts the block's registers that
much later than the chip's, and the inputs can then miss hold.

Map DMA timing
--------------

An updated map word must leave at most 15 cycles after the beat that closes its
cell, both counted at the pins (*Clutter-map detector and plot extractor*, section
*Latency*). With one update engine (``UPDATE_ENGINES`` = 1) and an empty write
queue the RTL puts ``mwr_valid`` up in cycle 14, and the testbench measures 14
cycles on the sustained workload. A word that finds others queued leaves one cycle
later for each.

* Write side: during the last sweep of a row a cell closes at most every eight
  cycles, so the four-deep queue rides out about 32 cycles of ``mwr_ready`` low
  when it starts empty. A longer stop replaces words with uninitialized ones
  (``mwr_dropped``). Owed words and the rows written for a short scan leave at one
  per cycle while ``mwr_ready`` is high.
* Read side: the block takes row n+1's 512 words from the start of row n's last
  sweep, at most one word every other cycle, in the order they were written. The
  DMA should offer them from that point on without gaps, so that each word is in
  its slot before its cell opens in row n+1.

Power grid
----------

The block has one supply pair, VDD and VSS. The SRAMs' ``VDD!``, ``VDDARRAY!``
and ``VSS!`` join them inside the block, whose grid is:

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 40

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - 3.78 um
     - Rails on every row
   * - Metal5
     - horizontal
     - 2.0 um
     - 30.24 um
     - Straps, VDD and VSS four rows apart
   * - Metal5
     - horizontal
     - 2.0 um
     - 12.0 um
     - Stripes over each SRAM, to its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 5.0 um
     - 40.0 um
     - Straps across the whole die height, which are the supply pins

Each TopMetal1 strap is a pin of its net, VDD and VSS alternating 20 um apart
across the whole die width. The chip top connects by horizontal TopMetal2 straps
laid across the block with vias onto every TopMetal1 strap they cross. TopMetal2
is empty inside the block. ``route-5`` drew 93.3 mW on the workload, 37.3 mW of it
in the clock network, which is about 78 mA at 1.20 V.

Static drops add along the path from a pad to a cell, so the chip's IR-drop limit
has to be shared out between the levels of the hierarchy rather than given whole
to each. The block's share is 2% static drop per rail, set in
``signoff/cmd.limits.toml`` and measured from its TopMetal1 pins to its cells with
an ideal supply at every TopMetal1 pin shape. ``route-9`` passed it in sign-off,
and ``route-5`` measured 0.53 mV (0.04%). The chip grid, from the pads to the
block's TopMetal1 straps, must then stay within the chip's limit less 2% on VDD
and on VSS separately, because a rise on VSS takes from the cells' supply as much
as a drop on VDD. The sum must be confirmed in one chip-level analysis with the
block's grid included. That analysis also covers the straps themselves, which the
block's current-density check understates because it feeds the grid at every
TopMetal1 node (*Physical flow of the cmd block*, section *Own checks*).

Keep-outs and blockages
-----------------------

* The abstract LEF obstructs Metal1 to Metal5 over the whole die. TopMetal1 holds
  only the supply straps, which are pins, and TopMetal2 is free, so chip signals
  and supplies cross the block on TopMetal2 or between the TopMetal1 straps.
* The pins lie on the south and west die edges only. The chip top must keep
  routing room outside those edges for 382 Metal2 pins and 41 Metal3 pins. The
  north and east edges have no pins.
* The 7.20 um (east and west) and 7.56 um (north and south) margins between core
  and die hold no cells. The macro halos of 20 um are inside the core.
* The block has no seal ring, pads or metal fill. Only filler cells were inserted,
  and the density rules were not run, so the chip top fills and checks density
  with the block in place.
* The abstract step adds no antenna figures for the pins and does not check
  them, so a chip-level antenna check must run on the merged GDS, or the chip top
  places its own diodes at the pins.

Scan
----

Every flop is a scan flop, stitched after the first global placement into nine
chains (*Physical flow of the cmd block*, section *Scan*).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Chain
     - Clock
     - Ports
   * - 0 to 7
     - ``clk``
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 8
     - ``ring_clk``
     - ``scan_in[8]`` to ``scan_out[8]``

Each clock's scan flops are cut into horizontal bands of equal count, chain 0 the
southernmost, so the eight ``clk`` chains differ in length by at most one flop
and chain 8 holds every ``ring_clk`` flop. The lengths therefore follow from the
netlist of each run. The flow prints them under ``Scan chains`` in the global
placement log and writes them to ``scan_chains.rpt`` in the run's reports folder
(``build/flow/reports/ihp-sg13g2/cmd/VARIANT``), against which the scan shift
check holds each traced chain. In ``route-5`` they were 1,713 or 1,714 flops on
``clk`` and 74 on ``ring_clk``.

Each chain runs east along the lower half of its band and back west, so both ends
lie towards the west edge. No chain changes clock, so there is no lockup latch,
and a chip top that joins chains of the two clocks must add one. The shift
simulation of ``route-6`` passed on all nine chains.

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate. ``test_mode`` hands every reset to its pin. In ``shift`` both clocks
run at 40 ns, ``scan_en`` and ``test_mode`` are 1 and the tester holds ``rst_n``
and ``ring_rst_n`` high. The SRAMs are not on any chain, and their BIST ports are
tied off in the RTL, so the chip cannot test the memories through the block.

Hand-off views
--------------

``make flow-views`` writes the views of the routed database ``6_final.odb`` into
``build/views/VARIANT`` (``base`` by default). ``make write-views VIEW_DB=...
VIEW_GDS=...`` writes them from another routed database without running the flow.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``cmd.gds``
     - Layout, merged with the SRAMs' GDS (the flow's ``6_final.gds``).
   * - ``cmd.lef``
     - Abstract. The 382 south pins on Metal2 and the 41 west pins on Metal3, the
       VDD and VSS straps on TopMetal1 as pins, Metal1 to Metal5 obstructed over
       the whole die, and nothing on TopMetal2.
   * - ``cmd.v``
     - Netlist without physical cells (fill, decap and antenna diodes; the kit has
       no tap or end cells), for simulation and timing.
   * - ``cmd_physical.v``, ``cmd_physical_pg.v``
     - Netlist with every cell, without and with supply connections.
   * - ``cmd_slow.spef``, ``cmd_typ.spef``, ``cmd_fast.spef``
     - One OpenRCX extraction with the kit's rules, which are nominal. The slow
       and fast files scale coupling and ground capacitance by 1.12 and 0.88, as
       sign-off does. Resistance is not scaled.
   * - ``cmd_slow.lib``, ``cmd_typ.lib``, ``cmd_fast.lib``
     - Timing models of ``func``.
   * - ``cmd_shift_slow.lib``, ``cmd_shift_typ.lib``, ``cmd_shift_fast.lib``
     - Timing models of ``shift``, whose periods, case analysis and scan budgets
       differ from ``func``.
   * - ``cmd_func.sdc``, ``cmd_shift.sdc``
     - Both modes' constraints resolved by OpenSTA at the slow corner, with the
       input driver. Each budget refers to the clock pin of a register at the mean
       clock arrival.

Each view of a corner is built from that corner's files alone:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``cmd_slow.spef``, C x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``cmd_typ.spef``, nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``cmd_fast.spef``, C x 0.88

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own, with one corner's
libraries and SPEF loaded, because with several corners loaded the fast model
takes the slow corner's delays. The constraints are read without the input
driver, which ``write_timing_model`` would count into every arc, and the clocks
are propagated with zero source latency, so the arcs hold the insertion delay.

``write_timing_model`` gives the pins and arcs, but its figures leave out the
mode's derates (0.95 early, 1.05 late) and, for an output, the wire between the
driving buffer and the pin. On the tree database of the present outline (run
``views-1``, with the placement estimate for the wires) its setup and hold
figures were up to 0.35 ns better than flat timing at the slow corner, and its
clock-to-output up to 0.88 ns shorter on the outputs with long port wires
(``scan_out``). Every figure of the model is therefore replaced by the flat one,
timed on the routed block with the derates and without uncertainty
(``flow/scripts/fit_model.py``):

* setup and hold of each input, for data rising and falling, from the input at
  0 ns against each clock in turn,
* clock to output and output transition of each output, at each of the table's
  seven loads from 1 to 300 fF,
* the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
  ``ring_clk``, the earliest and latest arrival at the clock pins of the clock's
  registers and SRAMs, for the rising and the falling edge,
* only paths that one clock launches and captures, since the crossings are bounded
  inside the block.

For the chip top this means:

* The models already carry the block's derates. The chip top must not derate the
  block's arcs again (``set_timing_derate`` of 1.0 on the ``cmd`` instance), and
  adds its own clock uncertainty.
* Setup and hold are single values, at an ideal input transition. A model holds
  one clock-to-output, the late one with the late derate, which a chip top also
  reads for hold. The early figure is about 10% shorter, so a hold check across
  the boundary against the fast model is optimistic by that much and needs the
  margin or flat timing.
* Inputs held by case analysis have no arcs: ``scan_en`` and ``test_mode`` in
  ``func``, and also ``rst_n`` and ``ring_rst_n`` in ``shift``. The resets have
  setup (recovery) arcs and no hold arcs in ``func``, as their hold is cut.

``make check-models`` times the routed block flat once more at each mode and
corner, with the outputs at the budgets' 20 fF, and compares every arc of each
model, the clock tree paths included, within 10 ps, a fifth of the hold
uncertainty. It fails on a port or arc that only one side has. Because the
figures come from the same flat timing, the check holds the build of the models
(corner, SPEF, driver, interpolation of the load tables) rather than the timer.

Not signed off
--------------

The release run, ``route-16``, ends ``SIGNOFF PASS`` from the ``signoff``
command: setup and hold in both modes at every corner, slew, capacitance,
fanout and clock slew, DRC, LVS, IR drop and the rest of its checks. The block
is not closed against every target of its own, though: hold on the routed block
before the timing ECO misses by 0.017 ns at one SRAM data input (the ECO mends
it, and sign-off meets hold), and the correlation of global-route slack with
routed slack misses its 0.25 ns bound on 2 of the 100 worst endpoints (0.410 ns
at the worst). The stage margins after placement, the tree and global route and
the current density of the grid are met. The figures stand in *Jaspilite-CMD*,
section *Targets and results*, and every open item, with the run that measured
it, in ``signoff/pending``.

For the chip top this means:

* The models and budgets describe a block that meets its period and its
  electrical limits at sign-off; the open items concern how the block was
  built, not the views.
* Current density is judged at the power of the sustained workload, from
  sign-off's grid analysis (13.3% of the Metal1 limit on VDD, 21.3% on VSS). A
  workload with more activity draws more current.
* The GDS, the LEF and the models must come from one run, and the chip is timed
  again whenever the block is replaced.
* Sign-off runs neither the kit's extra DRC decks nor the density rules, and no
  view carries checked antenna figures for the pins, so these checks fall to the
  chip level in any case.
