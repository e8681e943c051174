cts-0: clock tree settings on the place-2 database
==================================================

The clock tree was first built with the stock settings of the previous flow
(clusters of 8 within 60 um, buffers every 100 um) on the detailed placement of
``place-2`` (RTL of commit 67124ab), without timing repair. Two trials with
changed settings were built on copies of the same database. Each tree was timed
at the slow corner with placement parasitics and propagated clocks
(``report_clock_latency`` and the clock arrival at every register and macro).

The stock tree reached 5.6 ns of insertion. Its register tree had path depth 20
to 21, with six buffers in a row on each first-level branch, and 14 delay
buffers at its root that waited for the branches behind the clock gates::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 11272
   [INFO CTS-0100]  Leaf buffers 1536
   [INFO CTS-0102]  Path depth 20 - 21
   ...
   4.035   5.598 latency
           1.563 skew

Buffers 200 um apart, clusters within 100 um and balanced levels (trial ``a``)
shortened every branch. Leaving out the insertion delay of the clock gates'
branches (trial ``b``) moved the free registers earlier but left the gated ones
where they were, so the spread grew.

.. list-table:: Clock arrival at the registers of ``clk``, slow corner (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Settings
     - Earliest
     - Latest
     - Worst pair skew
   * - Stock: 8 within 60 um, 100 um
     - 4.04
     - 5.60
     - 1.56
   * - ``a``: 8 within 100 um, 200 um, balanced levels
     - 3.42
     - 5.01
     - 1.59
   * - ``b``: as ``a``, no insertion delay
     - 2.63
     - 4.91
     - 2.28

In trial ``a`` 90% of the 13,644 register clock pins lie between 4.31 and 4.64
ns, and the ungated registers between 4.20 and 4.68 ns. The outliers are a few
hundred registers behind the update engine's common clock gate (3.4 to 4.0 ns)
and the shape table's pending registers (up to 5.0 ns). The SRAM clock pins lie
between 4.14 and 4.87 ns. The worst pair skew is set by those outliers, not by
the bulk of the tree. Trial ``a`` became the flow's setting (``CTS_ARGS`` in
``flow/config.mk``).

The ``ring_clk`` tree has 72 registers at 1.21 to 1.30 ns in every trial.

Not done: timing repair after these trees, and hold at the fast corner. The
setup and hold figures of these trees rest on the unrepaired ``place-2`` logic
and are not recorded.
