route-5: make signoff from a clean checkout, with the timing ECO
================================================================

``make signoff THREADS=12 FLOW_THREADS=12`` on a clean checkout of commit
c612a9a, in an empty build folder. Before the run reached ``signoff run``, the
checkout was moved forward to commit 8ffdccb, which changes only the sign-off
configuration (``signoff/cmd.toml``: the kit's standard-cell Liberty at each
corner) and records. No flow stage reads that file, so the build equals one from
a clean checkout of 8ffdccb. The RTL is that of commit fb997ea. Beside it ran the
continuous-integration check of 8ffdccb and ECO trials on 3 and 4 threads at
a lower priority (``eco-1``).

The whole run took 3 h 05 min: 2 h 12 min to GDS, 4 min of hand-off views, 27 min
of ``signoff run`` and 23 min of the project's own checks.

.. image:: route-5_layout.png

Signal routing, supply nets hidden. Global and detailed routing are those of
``route-4``: the routed database before the ECO (``5_2_route.odb``) is the same
file, byte for byte, so ``route-4_grt_rudy.png`` is also this run's congestion
map at global route. The ECO's result (``5_route.odb``) is the same file as the
trial ``r4eco5`` (``eco-1``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 292 s and 100 s; 97,869 cells without buffers and ties
   * - Global placement, placement
     - 388 s and 163 s
   * - Clock tree and repair
     - 233 s
   * - Global and detailed route
     - 2,809 s together; no overflow, no router violation
   * - Timing ECO (``flow-eco``, three rounds)
     - 3,276 s; round by round in its own extraction, setup -1.91 to -0.05 ns
       and hold -0.33 to +0.05 ns; 66, 25 and 0 buffers, 249, 4 and 1 hold
       buffers, 33 and 6 fanout misses split (the 33 are
       caused by antenna diodes alone, ``eco-1``)
   * - Fill, final report, GDS
     - 638 s
   * - Hand-off views
     - GDS, LEF, netlists, SPEF, both modes' SDC, Liberty at three corners

The die is 3,189.12 x 1,886.22 um (6.02 mm2) and the core 3,174.72 x 1,871.10
um. Cells take 1.948 mm2 and the SRAMs 1.255 mm2, 53.9% of the core without
fill. Routed wire is 8.69 m (Metal2 1.92, Metal3 3.85, Metal4 1.21, Metal5 1.71
m) with 940,715 vias.

Sign-off
--------

``signoff run signoff/cmd.toml -j 12`` ran every group in both modes at the
slow, typical and fast corners::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 43 s
   OPEN  size         1 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 165 s
   PASS  crossings    7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  placement    3 of 3 items passed, 304 s
   PASS  gatesim      20 of 20 items passed, 570 s
   PASS  grid         7 of 7 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  parasitics   3 of 3 items passed, 777 s
   OPEN  electrical   9 of 19 items passed, 781 s
   OPEN  slack        35 of 36 items passed, 798 s
   PASS  corners      12 of 12 items passed, 803 s
   PASS  power        4 of 4 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 1027 s
   PASS  exceptions   3 of 3 items passed, 1027 s
   PASS  constrained  19 of 19 items passed, 1027 s
   PASS  sdc          21 of 21 items passed, 1028 s
   PASS  macros       15 of 15 items passed, 1030 s
   PASS  rtl          6 of 6 items passed, 1255 s
   PASS  routing      6 of 6 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1295 s
   PASS  lvs          12 of 12 items passed, 1517 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cmd: run once with --record, and commit it
   SIGNOFF FAIL cmd (not signed off): 25 passed; failed: record; open: size, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable because the checkout had no locked copy beside it;
in the project's own folder it passes. Size, slack and electrical failed only on
items that stand in ``signoff/pending``. ``record`` failed because the project
had no ``runs/signoff.csv`` yet. A second ``signoff run signoff/cmd.toml -j 8
--record`` on the same build gave every figure the same (the RTL simulation's
run time aside, 28.9 s against 24.1 s) and ended::

   SIGNOFF OPEN cmd (not signed off): 25 passed; open: size, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, which is committed as the command wrote it and
holds later runs' main figures to within 2%.

DRC ran the kit's main, back-end and well decks and found nothing. The kit's
extra decks were left out, as the configuration says, and density was not
checked; the command notes both. LVS passed, with the SRAMs as black boxes. The
power group gives 93.3 mW on the workload (37.3 mW of it in the clock network),
and the static drop is 0.53 mV (0.04%) with ideal supplies at every TopMetal1
pin shape.

Timing
------

Worst slack by mode and corner, from the sign-off reports (extracted parasitics,
5% OCV, maximum RC at the slow corner and minimum at the fast one, the kit's
standard-cell Liberty):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode, check
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``func`` setup
     - -0.241 ns, 9 of 28,397 endpoints (TNS -1.46 ns)
     - +1.713 ns
     - +2.551 ns
   * - ``func`` hold
     - +0.054 ns
     - +0.067 ns
     - +0.033 ns
   * - ``shift`` setup
     - +0.409 ns
     - +3.866 ns
     - +5.771 ns
   * - ``shift`` hold
     - +0.054 ns
     - +0.067 ns
     - +0.033 ns

The worst path of each check, start to end, as the sign-off reports give them
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` slow
     - ``u_label_table.arrive_label[0]`` to ``u_label_table.run_fresh[1]``
     - ``u_mean_step.sum_row[19]`` to ``u_map_prefetch.in_word[0][121]``
   * - ``func`` typical
     - ``mrd_data[1]`` to ``u_map_prefetch.close_position[7]``
     - ``u_mean_step.sum_row[7]`` to ``u_merge_queue.entry_a[1][5]``
   * - ``func`` fast
     - ``mrd_data[1]`` to ``u_map_prefetch.close_position[7]``
     - ``smp_azimuth[1]`` to ``u_sample_input.port_azimuth[1]``
   * - ``shift`` slow
     - ``u_ring_node.bridge_address[0]`` to
       ``u_control_registers.bridge_read_data[10]``
     - ``u_mean_step.sum_row[19]`` to ``u_map_prefetch.in_word[0][121]``
   * - ``shift`` typical
     - as at slow
     - ``u_mean_step.sum_row[7]`` to ``u_merge_queue.entry_a[1][5]``
   * - ``shift`` fast
     - as at slow
     - ``smp_azimuth[1]`` to ``u_sample_input.port_azimuth[1]``

The worst setup path runs from the label table's ``arrive_label[0]`` to
``run_fresh[1]``. Its weakest stage is ``fanout61434``, a ``sg13g2_buf_2`` that
the ECO's fanout repair added, on 210 fF::

   3   73.9921    0.4742    0.6653    4.1881 ^ u_label_table.arrive_label[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   5  319.9696    0.2453    0.3857    4.5738 ^ place55162/X (sg13g2_buf_8)
   5   65.6238    0.2182    0.5314    5.1052 ^ place55141/X (sg13g2_buf_2)
  11  209.9328    0.6690    0.5957    6.2515 ^ fanout61434/X (sg13g2_buf_2)
   8   81.2395    0.5177    0.6959    6.9474 ^ place55136/X (sg13g2_buf_1)
   1   53.7907    0.8333    0.7692    9.2798 ^ _289645_/Y (sg13g2_o21ai_1)

Electrical misses at the slow corner are 27 pins of slew and 28 of capacitance
in each mode; 6 and 4 at the typical corner, and 4 slew misses at the fast one.
The worst slews are the address inputs that ``u_feature1`` and ``u_feature2``
share (1.001 ns against 0.595 ns), ``u_run_list1`` ``A_ADDR[6]`` and
``u_feature1``'s clock pin. The worst loads are output buffers, such as
``output10249`` of ``plot_data[51]`` (348 fF against 300 fF), which stands 1.26
mm from its port.

Own checks
----------

Scan shift passed on all nine chains (1,713 or 1,714 flops, and 74), the
four-state simulation passed, and the floorplan check passed at 53.9%. Stage
margins at the slow corner for setup and the fast one for hold:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Database
     - Setup (required)
     - Hold (required)
     - Worst setup endpoint
   * - After placement
     - +0.352 ns (+0.60)
     - not judged
     -
   * - After the tree
     - -0.150 ns (+0.35)
     - -0.219 ns (0)
     - ``u_run_list0`` ``A_ADDR[7]``
   * - After global route
     - -0.012 ns (+0.20)
     - -0.246 ns (0)
     - ``follow_b[3]``
   * - Routed, after the ECO
     - -0.241 ns (0)
     - +0.031 ns (0)
     - ``run_fresh[1]``

The routed margin now equals sign-off's setup figure, since both time the
standard cells with the kit's Liberty. The fitted RC table against a fresh
OpenRCX extraction of the routed block is 1.064, 1.022, 0.951 and 0.934 on
Metal2 to Metal5 over nets of 50 um or more, within 8%. The slack correlation
fails: over the 100 worst global-route endpoints the largest difference is 0.809
ns and the median 0.449 ns, against 0.25 ns (the check times both databases at
nominal RC). Current density passes on every layer and via of both supply nets,
at most 37.7% of the technology LEF's limit (VSS, Metal1), and on signal nets at
most 33.6% (a clock delay net).

Misses
------

Every miss stands in ``signoff/pending`` with this run's figure: the cell count,
``func`` setup at the slow corner, the electrical misses, the stage margins after
placement, the tree and global route, the routed setup margin and the RC slack
correlation.
