place-5: placement of the registered merge-queue pop (failed)
=============================================================

Commit f1ae6bf registered the merge queue's pop, so that the label table's issue
decision drives one flop, and added merged bits for the queue's next entry, looked
up in the 512-bit merged vector as that entry loads. The block was synthesized and
placed as flow variant ``v3`` (4 threads: synthesis, 284 s floorplan, global
placement, 243 s of repair and detailed placement).

Setup at the slow corner after detailed placement, placement parasitics, ideal
clocks::

   place-4   tns max  -27.37   worst slack max -1.19
   place-5   tns max -105.94   worst slack max -3.59

The issue loop itself closed: ``follow_a`` went from -1.19 to -0.96 ns and the
head registers no longer fail. The new lookup took its place::

   -3.59 u_label_table.mq_follow_merged_b   from u_run_builder.beat_valid   arrival 11.66
   -1.24 u_label_table.cache_label          from u_label_table.mq_popped    arrival  9.31
   -1.19 u_feature_store.held               from u_feature_store.load_keeps arrival  9.28

In a wire-free synthesis the next entry's merged-bit lookup was 3.67 ns, behind
the 16-entry select. Placed, the select's result has to reach the merged flops of
the whole label table, and the path is 11.7 ns. The change was taken back
(commit fb997ea), so the RTL is again that of ``place-4``. A pop that does not
wait on the issue decision needs the next entry's merged bits kept with each
queue entry from the push on, not looked up when the entry loads.
