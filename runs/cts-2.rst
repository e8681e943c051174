cts-2: clock gates and SRAM clocks set by target
================================================

Trials of the tree stage on ``route-6``'s placed database (old outline), in a
variant of its own at 4 threads: the tree built once by the flow's
``clock_tree_synthesis`` settings, then ``post_cts.tcl`` run on it with each
version of the clock scripts, then global route.

Cause
-----

The tree log shows how the builder splits the sinks::

   [INFO CTS-0011]  Clock net "clk" for macros has 79 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 10769 sinks.
   [INFO CTS-0036]  inserted 100 delay buffers

The 79 are the ten SRAMs and the 69 clock gates. They get a tree of their own,
which delay buffers balance against the register tree without counting the
branch that each gate drives. Our per-branch report (``clock_report.tcl``) on
``route-6`` after the tree, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Branch
     - Sinks
     - Mean offset from the free tree (ns)
     - SRAM clock slew (ns)
   * - 64 ``g_shape`` pending gates
     - 16 each
     - +0.30 to +0.33
     -
   * - ``u_active_config_gate``, ``u_pending_config_gate``
     - 50 each
     - +0.22, +0.19
     -
   * - ``u_active_shape_gate``
     - 1,024
     - +0.15
     -
   * - map update, engine gate
     - 491, 300
     - -0.05, +0.16
     -
   * - SRAMs, moved four buffers up
     - 1 each
     - -0.64 to +0.01
     - 0.08 to 0.80

The free tree itself arrives at 3.46 to 3.96 ns (mean 3.68 ns). Hold repair after
the tree needed 888 buffers, most of them on scan paths between branches, and
``u_feature1``'s clock pin hung on a trunk net at 0.80 ns of slew.

Fix
---

``clock_balance.tcl`` replaces the fixed four-buffer move:

* each late gate moves its clock input up its own chain of tree buffers, to the
  net whose arrival is earlier by the branch's offset, and the buffers below it
  are removed
* each SRAM gets an advance of half the difference between its input and read
  slacks, at most 1.0 ns, and a ``buf_8`` of its own beside the free-tree net
  whose arrival meets that target; the buffer and wire delay is fitted in each of
  three passes

A first version that hung the gates on free-tree nets through new buffers, as
for the SRAMs, did not converge: 64 gates in one corner of the block competed for
few nets near them, went up to 900 um away, and ended between -0.36 and +0.33 ns
with 2,045 hold buffers. That version was dropped.

``sram_inputs.tcl`` runs ahead of the tree and gives each SRAM a buffer of its
own on nets that feed two or more SRAMs (20 buffers, the feature macros' shared
address).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree, slow corner
     - ``route-6``
     - ``cts-2``
   * - Gated branches, offset from the free tree
     - -0.05 to +0.33 ns
     - -0.08 to +0.13 ns
   * - SRAM clock pins, offset and slew
     - -0.64 to +0.01 ns, up to 0.80 ns
     - -0.99 to -0.51 ns (as targeted), up to 0.42 ns
   * - Hold buffers of the tree's repair
     - 888
     - 1,209 (0.6% of area against 1.4%)
   * - Setup after the tree's repair (flow)
     - -0.004 ns
     - +0.086 ns

Global route of ``cts-2`` had no overflow, and its repair reached setup +0.009 ns
against the +0.20 ns margin.

Hold after global route still missed, by -0.41 ns at
``u_run_walker.write_word[47]`` on a scan input. The capture clock crosses
``clknet_8_191__leaf_clk_regs``, a leaf-level net of the register tree whose
loads sit up to 250 um from its driver on both sides of an SRAM. Its global
route gives it 0.39 pF and 0.59 ns of delay at the fast corner, where the
placement estimate gave it a few tens of picoseconds. ``route-6`` has the same
net and the same miss (-0.25 ns). The tree's repair cannot see this, so hold
is repaired again after global route (``route-7``).

The margin check itself read -0.219 ns of hold after the tree on ``route-6``,
where the flow's repair ended at +0.05 ns. The check estimated parasitics while
the clocks were still ideal, which leaves clock nets without wire (the root net
read 0.02 pF, and 0.27 pF in the flow). It now propagates the clocks first and
reads the constraints again after the estimate. On ``route-6`` after the tree it
reads setup -0.004 ns and hold +0.034 ns.
