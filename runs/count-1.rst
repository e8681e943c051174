count-1: first synthesis, cells per unit
========================================

``make count`` synthesizes every unit on its own and the whole block, with the
slow-corner library and the SRAMs as black boxes, once with ``UPDATE_ENGINES`` at
1 and once at 2 (``flow/scripts/count_cells.tcl``), on commit 707ca91.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 16

   * - Unit
     - Cells (1)
     - Flops (1)
     - Cells (2)
     - Flops (2)
     - Plan's estimate
   * - ``sample_input``
     - 712
     - 223
     - 712
     - 223
     - 1,500 with the detector
   * - ``detector``
     - 1,551
     - 354
     - 1,551
     - 354
     -
   * - ``accumulator``
     - 3,233
     - 480
     - 3,233
     - 480
     - 2,500
   * - ``map_prefetch``
     - 7,840
     - 2,073
     - 7,840
     - 2,073
     - 3,000
   * - ``threshold_unit``
     - 2,519
     - 258
     - 2,519
     - 258
     - 3,500
   * - ``map_update``
     - 14,686
     - 1,522
     - 18,978
     - 1,713
     - 7,000 (two engines)
   * - ``run_builder``
     - 625
     - 147
     - 625
     - 147
     - 1,500
   * - ``run_walker``
     - 3,088
     - 663
     - 3,088
     - 663
     - 3,500 with the labels
   * - ``label_table``
     - 19,344
     - 2,894
     - 19,102
     - 2,894
     -
   * - ``feature_store``
     - 10,172
     - 1,571
     - 10,172
     - 1,571
     - 2,500
   * - ``plot_closer``
     - 5,190
     - 1,148
     - 5,190
     - 1,148
     - 3,500
   * - ``ring_node``
     - 312
     - 70
     - 312
     - 70
     - 3,500 with the registers
   * - ``control_registers``
     - 4,818
     - 2,236
     - 4,818
     - 2,236
     -
   * - ``cmd`` (whole block)
     - 74,460
     - 13,551
     - 78,383
     - 13,742
     - 32,000

One engine comes nearer 32,000, so ``UPDATE_ENGINES`` is 1 (the default of
``cmd``). Both counts are more than twice the plan's estimate, and the estimate
is corrected to these figures rather than trimmed:

* The kit has no full-adder cell, so a partial-product bit of a multiplier costs
  about 5.5 cells. The update engine's multipliers (24x17, 32x17 and two of
  22x16 for each hypothesis) account for most of ``map_update``.
* ``label_table`` holds three 512-bit label vectors, their decoders, six 512-way
  selections and the free-label search.
* Flip-flops come to 13,551 against the plan's 8,000 to 9,000: the double-buffered
  shape table (2,048 in ``control_registers``), the 512 column valid bits and the
  holding buffer of ``map_prefetch``, and the label vectors.

The flow's own synthesis (ORFS, ABC area script, flat) gave 91,939 cells without
ABC's buffers in run ``place-1``. That is the netlist that sign-off holds to 1.5
times the locked 64,000 (96,000), so the margin there is small.
