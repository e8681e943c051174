label-1: label table lookups, run amplitude and divider steps
=============================================================

The placed database of 5d17950's sign-off flow (10 threads) had a worst setup
slack of +0.405 ns at the slow corner, against the +0.60 ns placement margin,
with 122 endpoints below the margin. The run word's lookup in the label table
was one of the worst groups::

   2   0.060   0.392   0.562   0.562 ^ u_label_table.arrive_label[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   5   0.319   0.978   0.762   1.324 ^ place58899/X (sg13g2_buf_2)
   8   0.112   0.711   1.299   2.623 ^ place58898/X (sg13g2_buf_1)
   8   0.091   0.577   0.712   3.335 ^ place58897/X (sg13g2_buf_1)
                                   7.675   data arrival time
                                   0.424   slack (MET)     u_label_table.run_fresh[1]

All figures below are read from ``3_place.odb`` with the flow's SDC, the fitted
RC table and placement parasitics, ideal clocks. The trials ran ``make place``
at 3 threads, each in a variant of its own.

Cause
-----

The label table keeps its fresh, merged and in-use bits as 512-bit vectors. An
index held in a register selected one bit of a vector through a multiplexer
tree, so the index's low bits each drove hundreds of leaves spread over the
table's area. The arriving run word's label waited 3.3 ns for its buffers
before the first multiplexer switched. The free-label search decoded the pick
and the released label to 512 bits in its own cycle, which took 3.9 and 4.4 ns
of it (``group_two`` and ``group_second``).

Two arithmetic groups had no wire problem. The run builder's 29-bit amplitude
sum and the divider's 34-bit compares map to carry chains as long as their
operands, about 35 gates.

Fix
---

* ``fcc5a91`` decodes the arriving label into 512 flip-flops, loaded in every
  cycle from the list read data. Its trial (``label-1a``) took the lookup off
  the worst paths, but the free-label offer beside it fell by about 1 ns,
  because the decode and its flops spread the table.
* ``74e5f9e`` replaces it with a decode into 32 group and 16 place flip-flops. A
  lookup is an AND-OR of 16 bits in each group and of the 32 group results.
* ``7b6c455`` keeps the pick's place and the released label's group and place
  one-hot in 64 flip-flops, decoded a cycle ahead, so each entry's bit in the
  search is one AND of two flops.
* ``6e47dcb`` adds only the low 17 bits of the run amplitude. Their carry picks
  the upper 12 bits or their increment, formed from the register alongside.
* ``6f147d3`` splits each compare and difference of the divider step into
  halves, and the low half picks the high half's result.

No change moves a value by a cycle. Each commit passed ``make function`` with the
same seven mutant survivors as 5d17950.

Results
-------

The same RTL placed twice gives very different slacks. 5d17950 at 3 threads
(``label-1m``) ended at -0.180 ns with 496 endpoints below the margin, against
+0.405 ns and 122 in the sign-off flow at 10 threads, so the trials are compared
with ``label-1m``. A single group moves by up to 0.5 ns between runs.

.. list-table:: Worst slack of each group after placement (ns)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - sign-off flow
     - ``label-1m``
     - ``label-1a``
     - ``label-1b``
     - ``label-1c``
     - Changed in
   * - ``run_fresh`` (arriving label)
     - +0.42
     - +0.68
     - +0.74
     - +0.75
     - +0.81
     - ``fcc5a91``, ``74e5f9e``
   * - ``run_merged``
     - +0.67
     - +0.40
     - +0.80
     - +0.79
     - +0.67
     - ``fcc5a91``, ``74e5f9e``
   * - ``group_two``, ``group_second``
     - +0.50
     - +0.90
     - +0.27
     - +0.81
     - +1.35
     - ``7b6c455``
   * - ``reserved``, ``offer_label``, ``pick_group``
     - +0.92
     - +1.05
     - +0.04
     - +0.40
     - +0.88
     -
   * - ``open_amp`` (run builder)
     - +0.40
     - +0.54
     - +0.52
     - +0.44
     - +0.43
     - ``6e47dcb``
   * - divider quotients
     - +0.50
     - -0.18
     - +0.19
     - +0.40
     - +1.19
     - ``6f147d3``
   * - divider remainders
     - +0.60
     - +0.11
     - +0.16
     - +0.30
     - +0.25
     - ``6f147d3``
   * - merge queue ``follow_a``
     - +0.44
     - +0.59
     - +0.47
     - +0.50
     - +0.84
     -
   * - ``map_prefetch.in_word``
     - +0.52
     - +0.45
     - +0.43
     - +0.10
     - +0.57
     -
   * - ``map_update.queue_word`` (``mwr_ready``)
     - +0.42
     - +0.06
     - +0.07
     - +0.32
     - +0.35
     -

.. list-table:: Whole block after placement
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - RTL
     - WNS (ns)
     - Endpoints below +0.60 ns
     - Instances placed (flip-flops)
   * - sign-off flow
     - 5d17950
     - +0.405
     - 122
     - 127,154 (13,782)
   * - ``label-1m``
     - 5d17950
     - -0.180
     - 496
     - 127,218 (13,782)
   * - ``label-1a``
     - fcc5a91
     - +0.038
     - 361
     - 127,695 (14,294)
   * - ``label-1b``
     - 74e5f9e
     - +0.095
     - 486
     - 123,194 (13,894)
   * - ``label-1c``
     - 6f147d3
     - -0.092
     - 144
     - 124,423 (13,894)

In ``label-1c`` the worst path is ``u_feature_store.azimuth_held[4]`` from
``load_keeps`` (-0.092 ns), a group this run did not touch. The run builder's
sum did not gain. Its path in ``label-1c`` still runs through 37 gates from
``held_pair[1]``, with the upper bits rippling behind the low sum's carry, so
synthesis took the carry select of ``6e47dcb`` back into one chain. The
divider's remainders gained no more than the spread between runs.

Misses and what was not checked
-------------------------------

* ``6e47dcb`` leaves the run amplitude's chain as it was in the netlist, so it
  was reverted after these trials, and its group needs another form.
* The +0.60 ns margin is not reached. ``make check-margins`` fails on every
  trial (``label-1c``: WNS -0.092 ns).
* Each trial ran once. The spread between runs of one RTL was not measured at 3
  threads, so gains under about 0.5 ns in one group are not shown to be real.
* The groups left below the margin were not worked on: the write queue from
  ``mwr_ready``, the plot queue from ``plot_ready``, the feature store's held
  sums, the prefetch's input word, the accumulator's squares and the label
  table's issue loop (``run_label``, ``follow_a``).
* Not run: the clock tree, routing, gate-level simulation, equivalence and the
  scan checks. The divider's split compare and difference were checked against
  the plain operators on two million random operands in a separate simulation,
  not by proof.
