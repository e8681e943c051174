place-4: placement after the wide lookups were registered
=========================================================

The RTL of commit 0bcbee2 registers the lookups that ``place-3`` named: the free
label offer's check reads one flop computed a cycle early, the merge queue keeps
its next head in registers, the find result's merged bit is a flop, and the
write queue registers its column base and a last-segment flag. The block went
through synthesis, floorplan, global placement, repair and detailed placement as
flow variant ``v2`` (``make flow-place FLOW_VARIANT=v2``, 4 threads: 705 s, 237
s, 1,116 s and 321 s). The core is 3,174.72 by 1,871.10 um.

Setup at the slow corner after detailed placement, placement parasitics, ideal
clocks::

   place-3   tns max -244.31   worst slack max -3.17   17 failing groups
   place-4   tns max  -27.37   worst slack max -1.19    7 failing groups

Worst path before (``place-3``)::

   Startpoint: u_label_table.pick_label[2]$_DFF_P_
   Endpoint: u_label_table.offer_label[0][0]$_DFFE_PP_
        1    2.15    7.58 ^ _208157_/Y (sg13g2_nor4_1)
                    11.23   data arrival time
                    -3.17   slack (VIOLATED)

Worst path after (``place-4``)::

   Startpoint: u_label_table.u_merge_queue.head_a[1]$_DFFE_PP_
   Endpoint: u_label_table.u_merge_queue.follow_a[6]$_DFFE_PP_
        1    1.05    5.06 v _192865_/Y (sg13g2_nand2_1)
        3    1.04    6.92 v _284145_/Y (sg13g2_nand2_1)
                     9.28   data arrival time
                    -1.19   slack (VIOLATED)

.. list-table:: Failing groups after detailed placement (ns)
   :header-rows: 1
   :widths: 55 20 25

   * - Group
     - ``place-3``
     - ``place-4``
   * - label table free-label offer
     - -3.17
     - met
   * - merge queue head and next head (``follow_a``, ``head_a``, ``mq_merged_a``)
     - -1.99
     - -1.19
   * - label table find and ``u_parent`` controls
     - -0.98
     - met
   * - write queue ``segment_count``
     - -1.09
     - met
   * - run builder, prefetch
     - -0.25
     - met

Every failing endpoint now lies on one loop: the merge queue's head feeds the
label table's member and issue decision, whose pop selects what the head and
next-head registers load. Its gates take 3.7 to 4.4 ns without wires, and single
gates driving the decision across the label table add about 1 ns each. The
placed WNS is not yet within the -0.43 ns bound.

Not run: the clock tree and routing of this variant, and hold.
