route-1: first pass to GDS, on the place-2 database
===================================================

The detailed placement of ``place-2`` (RTL of commit 67124ab) went through the
clock tree, global and detailed routing, fill, the final report and the GDS as
flow variant ``shake``, to bring up the back half of the flow and the sign-off
configuration while the RTL was being pipelined. It is dirty on purpose: the tree
was built with the stock settings of ``cts-0`` and without timing repair after
it, and global route ran without its repair, because the logic was still 6.4 ns
short and repair there ran for an hour without moving the worst path. The RTL
predates the map prefetch fix of commit 0e7ed97, so the current bench does not
pass on this netlist.

.. image:: route-1_layout.png

Signal routing (supply nets hidden); the RUDY map of the same database is
``route-1_rudy.png``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Clock tree (stock settings, no repair)
     - 3 min; ``clk`` registers at 4.04 to 5.60 ns, slow corner
   * - Global route (flat 0.3 layer adjustment)
     - 17 min, of which 9 min pin access; no overflow; Metal2 47.7%, Metal3
       58.3%, Metal4 15.7%, Metal5 23.3% of their tracks; 11.44 m of wire;
       antenna repair 350, 143, 5, 3, 0
   * - Detailed route
     - 3 h 30 min on 8 threads, 8.7 GB: 105 min to no violation (44,000 after
       the first pass), then four antenna repairs (93, 3, 2, 1) with a reroute
       each; 9.02 m of wire (Metal2 2.40, Metal3 4.30, Metal4 0.90, Metal5
       1.42 m), 952,312 vias
   * - Fill, final report, GDS
     - 694,150 filler cells; 55% utilization; report 14 min; GDS 194 MB

Sign-off and own checks on this database
----------------------------------------

``signoff run -D variant=shake`` with groups chosen while the block was still
routing (``--only timing,layout,size,structure,crossings`` and ``--only
drc,lvs``). What had finished when this record was written::

   FAIL  size         fail cells: 97884 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           the workload test=workload fails on the final netlist

Timing, both modes, on the extracted parasitics with 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, check
     - Slow (1.08 V, 125 C)
     - Typical
     - Fast (1.32 V, -40 C)
   * - ``func`` setup
     - -7.78 ns, 3,232 endpoints
     - -1.03 ns, 10 endpoints
     - met
   * - ``func`` hold
     - -0.89 ns, 906 endpoints
     - -0.58 ns, 1,024 endpoints
     - -0.47 ns, 1,311 endpoints
   * - ``shift`` setup
     - -0.03 ns, 1 endpoint
     - met
     - met
   * - ``shift`` hold
     - -0.89 ns
     - -0.58 ns
     - -0.47 ns

The worst setup path is the free-label search of that RTL (``group_any`` to
``alloc_label``), since replaced. The worst hold paths end at SRAM inputs
(``u_run_list0`` ``A_DIN``, ``u_run_list1`` ``A_ADDR``), whose clock pins arrive
after the registers that feed them, and at scan inputs. Electrical fails on 77
pins of slew and 47 of capacitance at the slow corner; the worst load is 174.6
fF on ``u_feature2``'s ``A_DOUT[45]`` against the macro's 64 fF::

   FAIL  slack        27 of 36 items passed
   FAIL  electrical   7 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 203.06 ps (at most 150),
           u_run_walker.g_list[1].g_list1.u_run_list1.read_data[48]$_DFFE_PP_/CLK; 2 of 13716 pins over

The clock tree of this run had the stock settings of ``cts-0``; two clock pins
beside ``u_run_list1`` see 203 ps of slew at the typical corner.

Power and IR drop need the workload on the final netlist, which fails because
this netlist predates the bench's map prefetch rules. ORFS's own report gave
0.316 W and 0.48% of static drop on VDD from its default activity, which is not
the sign-off figure.

The RC fit (``make rc-fit``) ran on this database. The platform's table read
these ratios of the global-route estimate to the extracted capacitance, over
nets of 50 um or more, and the fitted table reads 1.000 on each:

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 20 25

   * - Layer
     - Nets
     - C fitted (pF/um)
     - C stock (pF/um)
     - Stock estimate/extracted
   * - Metal2
     - 17,439
     - 1.283e-4
     - 1.691e-4
     - 1.201
   * - Metal3
     - 21,977
     - 1.781e-4
     - 1.828e-4
     - 1.091
   * - Metal4
     - 1,387
     - 1.407e-4
     - 1.665e-4
     - 1.130
   * - Metal5
     - 3,034
     - 1.753e-4
     - 8.574e-5
     - 0.647

The slack correlation misses its target with either table: over the 100 worst
global-route endpoints the largest difference to the routed slack is 0.81 ns
with the stock table and 0.73 ns with the fitted one (median 0.11 and 0.34 ns),
against 0.25 ns. WNS was -7.81 ns (stock) and -6.39 ns (fitted) at global route,
and -7.05 ns routed. Paths of this netlist are up to 15 ns long, so the same
relative error gives a large absolute one; the figure is to be judged again on a
netlist that meets timing.

``make check-margins`` on this run's databases, with the fitted RC table before
routing and the final extraction after it:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Stage
     - Setup WNS, slow (ns)
     - Required
     - Hold WNS, fast (ns)
   * - Placement
     - -5.73
     - +0.60
     - -0.25 (not judged)
   * - Clock tree
     - -5.98
     - +0.35
     - -0.49
   * - Global route
     - -6.39
     - +0.20
     - -0.80
   * - Routed
     - -7.05
     - 0
     - -0.53

Hold was never repaired in this run, and setup carries the place-2 logic.

``make check-current`` did not reach a verdict on this run: it stops with
``FAIL VDD: 8544 of 885705 grid resistors lie on no supply shape``, because it
cannot tell which layer and width those resistors of OpenROAD's grid model stand
for (most likely the SRAMs' own supply pins). The check has to learn the macro
pins before it can judge the block.

Not run on this database: gatesim, equiv and rtl (the netlist is older than the
bench), and the function checks (they judge the RTL).
