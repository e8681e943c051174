place-6: setup repair after detailed placement
==============================================

The placement reports of ``place-4`` were read with the platform's RC table,
because the stock detailed placement step sources it after loading the design,
over the table fitted to this block (``flow/layer_rc.tcl``). Read with the fitted
table, the ``place-4`` database has a worst slack of -0.76 ns instead of -1.19
ns. Its worst paths crossed the label table on single-strength gates that each
drove about a nanosecond of wire::

     1    1.05    5.06 v _192865_/Y (sg13g2_nand2_1)
     3    1.04    6.92 v _284145_/Y (sg13g2_nand2_1)

No setup repair ran between placement and the clock tree. Commit 521f210 adds
``flow/scripts/post_detail_place.tcl`` as the POST_DETAIL_PLACE hook. It reads
the fitted table again, repairs setup on the worst tenth of the endpoints below
the +0.60 ns placement margin (at most 400 iterations) and legalizes.

Trial on the ``place-4`` database (flow variants ``v2h`` and ``v2m``, 4 threads,
120 s): three gates sized up and two buffers inserted took the worst slack from
-0.76 to +0.27 ns and the TNS to 0. Allowing sizes of another footprint (the
platform forbids it) changed nothing there.

The placement of run ``route-2`` (clean checkout of commit 521f210, RTL of
commit fb997ea, 8 threads) is this run. Its repair took 265 s, sized 119 gates
up, inserted 19 buffers and swapped pins on 11 gates; legalization moved no cell
more than 9.5 um::

   [INFO RSZ-0094] Found 611 endpoints with setup violations.
       0* |  ... |   -1.006 |  -6.2 | -100.1 |  611 | u_map_prefetch.entry_column\[5\]\[8\]$_DFFE_PP_/D
    final |  ... |   -0.130 |  -0.1 |   -0.1 |  360 | u_run_builder.open_amp\[28\]$_SDFFCE_PP0P_/D
   tns max -0.16
   worst slack max -0.16

.. list-table:: Setup at the slow corner after detailed placement, ideal clocks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - RC table
     - WNS (ns)
     - TNS (ns)
   * - ``place-4``, no repair
     - platform
     - -1.19
     - -27.4
   * - ``place-4``, no repair
     - fitted
     - -0.76
     - -11.5
   * - ``place-4`` with the hook (trial)
     - fitted
     - +0.27
     - 0
   * - ``place-6`` (``route-2``), before repair
     - fitted
     - -1.01
     - -100.1
   * - ``place-6`` (``route-2``), after repair
     - fitted
     - -0.16
     - -0.16

The worst path after repair is the run builder's amplitude sum, a ripple carry
of 29 bits from ``held_pair`` to ``open_amp`` (8.21 ns arrival against 8.05 ns
required). It is the only failing endpoint group. Every other group has at least
+0.07 ns, and 33 groups lie below the +0.60 ns margin, among them the SRAM read
captures (``u_feature2`` +0.35 ns, ``u_parent`` +0.34 ns), whose macro
clock-to-output is 6.8 ns at the slow corner.

The placed design is within the -0.43 ns bound. The +0.60 ns placement margin is
not met (``signoff/pending``).
