place-3: placement of the frozen RTL
====================================

The RTL of commit a9fd436 (label table offer queue, registered merge head, walker
flags, resolved feature moments, multiply-add map path) went through synthesis,
floorplan, global placement, timing repair and detailed placement (``make
flow-place``, 8 threads: 553 s, 310 s, 1,538 s and 1,020 s). The flat netlist
has 207,526 cells, of which 109,472 are ABC's ``sg13g2_buf_1`` that the floorplan
step removes, and 3.456 mm2 with those buffers. The outline followed the
netlist: the core is 3,178.56 by 1,871.10 um.

Setup at the slow corner, placement parasitics, ideal clocks::

   global placement      tns max -299.56   worst slack max -3.18
   detailed placement    tns max -244.31   worst slack max -3.17

.. list-table:: Worst setup slack by group (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - ``place-2``
     - ``place-3``
   * - label table free-label offer
     - -6.39
     - -3.17
   * - merge queue head, merged bits of the head
     - -3.54
     - -1.99
   * - label table run and find state
     - -2.52
     - -0.98
   * - update engine write queue (``segment_count``)
     - not failing
     - -1.09
   * - feature store
     - -1.77
     - met
   * - run walker
     - -1.25
     - met
   * - plot closer divider
     - -0.78
     - met
   * - threshold unit, prefetch, update engine, accumulator
     - -0.82
     - -0.16
   * - Failing groups
     - 94
     - 17

The offer path now starts at the registered pick and ends at the offer queue,
but between them it gathers bits of the 512-bit label vectors, and those flops
are spread over the label table's part of the die. Its gates are fast (4.7 ns in
a wire-free synthesis) and the placed path is 11.2 ns, of which a single
``sg13g2_nor4_1`` driving a long wire takes 2.15 ns::

   1    0.74    5.43 v _208155_/Y (sg13g2_o21ai_1)
   1    2.15    7.58 ^ _208157_/Y (sg13g2_nor4_1)
   1    0.87    8.45 v _208187_/Y (sg13g2_nand4_1)

The merge head's lookup of merged bits through the queue's read pointer is the
same kind of path. The next RTL step registers the gathered bits before any other
logic and keeps the merged bits with each queue entry, and splits the write
queue's segment count. The placed WNS is still outside the -0.43 ns bound of the
trial netlist.

Not run here: hold, which is judged from the clock tree on.
