cts-1: SRAM clock pins ahead of the registers
============================================

Every run after the tree repaired hold at the SRAM inputs with long delay chains.
On the placement of ``route-3`` the hold repair started from -1.18 ns at
``u_acc_row``'s ``A_DIN[37]`` (fast corner) and inserted 1,440 hold buffers. The
macro's own hold time reaches 0.64 ns at the fast corner, and the tree clocked the
SRAMs with, or up to 0.35 ns after, the registers that drive them. In ``route-3``,
where the SRAM inputs were given 0.35 ns of extra hold margin, the delay cells
then cost setup on the SRAM write paths::

   max slow   -0.386 u_run_walker.g_list                            from u_run_walker.write_valid$_DFF_PN0_/Q
   max slow   -0.289 u_map_prefetch.u_map_lo.u_macro/A_DIN          from u_map_prefetch.place_index[0]$_DFF_PN0_/Q
   max slow   -0.270 u_map_prefetch.u_map_hi.u_macro/A_DIN          from u_map_prefetch.place_index[1]$_DFF_PN0_/Q

The trials below start from the placement of ``route-3`` (flow variants ``r4``
and ``r5``) and differ only after the tree. ``r5`` moves each SRAM clock pin four
buffers up its branch (``flow/scripts/sram_clock_skew.tcl``), which put the SRAM
clock pins at 3.05 to 3.69 ns against a register median of 3.69 ns, where they
had been at 3.48 to 4.04 ns. Setup and hold are timed after the tree's repair,
with placement parasitics and propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After the tree
     - ``route-3`` (extra SRAM hold margin)
     - ``r4`` (plain tree)
     - ``r5`` (SRAMs four buffers up)
   * - Hold buffers inserted
     - 1,763
     - 1,440
     - 888
   * - Setup WNS, slow (ns)
     - -0.39
     - not timed
     - -0.004
   * - Endpoints under the +0.35 ns margin before hold repair
     - 304
     - 304
     - 167
   * - Hold WNS, fast (ns)
     - +0.03
     - +0.05 (repair log)
     - +0.03

The remaining setup miss of ``r5`` is the ``mwr_ready`` port into the map
update's queue (-0.004 ns). The flow now makes the move after every tree
(``post_cts.tcl``) and no longer gives the SRAM inputs extra hold margin. Global
route and routing of ``r5`` had not finished when this was written.
