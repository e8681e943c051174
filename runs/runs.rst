Runs
====

Each run is named by its record below. Figures are from the slow corner with the
functional constraints (``flow/constraints/cmd_flow.sdc``), ideal clocks and
placement parasitics unless the record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 10 8 9 7 19

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``count-1``
     - 707ca91
     - synthesis, per unit
     -
     -
     -
     -
     -
     - 74,460 cells (1 engine), 78,383 (2)
   * - ``place-1``
     - e6ce773 [#]_
     - global placement
     - -7.67
     - -5,094
     - -0.57
     - 328
     - not run
     - core 3,144.96 x 1,852.20 um, 53.4%
   * - ``place-2``
     - 67124ab
     - detailed placement
     - -6.39
     - -2,650
     - -0.59
     - not run
     - not run
     - 3.15 mm2 of cells, 53%

   * - ``cts-0``
     - 67124ab
     - clock tree, three settings
     - not judged
     -
     -
     -
     -
     - see record
   * - ``place-3``
     - a9fd436
     - detailed placement
     - -3.17
     - -244
     - not run
     - not run
     - not run
     - 3.46 mm2 of cells with ABC buffers; core 3,178.56 x 1,871.10 um

   * - ``place-4``
     - 0bcbee2
     - detailed placement
     - -1.19
     - -27
     - not run
     - not run
     - not run
     - core 3,174.72 x 1,871.10 um, 51.9% at the floorplan

   * - ``place-5``
     - f1ae6bf
     - detailed placement (failed, taken back)
     - -3.59
     - -106
     - not run
     - not run
     - not run
     - as ``place-4``

   * - ``place-6``
     - fb997ea
     - detailed placement with setup repair (run ``route-2``)
     - -0.16
     - -0.16
     - not run
     - not run
     - not run
     - as ``place-4``

   * - ``route-2``
     - fb997ea
     - global route (stopped in hold repair)
     - -0.17 at global route
     - see record
     - -0.26 at global route
     - 0
     - not run
     - as ``place-4``

   * - ``cts-1``
     - fb997ea
     - clock tree, SRAM clock pins moved up
     - -0.004 after the tree
     - -0.01
     - +0.03
     - not run
     - not run
     - 888 hold buffers

   * - ``place-7``
     - fb997ea
     - detailed placement, read captures held at the SRAMs
     - +0.35
     - 0
     - not run
     - not run
     - not run
     - as ``place-4``

   * - ``route-1``
     - 67124ab
     - GDS (no repair after placement)
     - -7.05 routed
     - see record
     - see record
     - 0
     - 0 (router)
     - 55% utilization with fill

   * - ``route-3``
     - fb997ea
     - GDS and views (sign-off cut off)
     - -0.16 at global route
     - see record
     - not judged
     - 0
     - 0 (router)
     - 97,869 cells

   * - ``route-4``
     - fb997ea
     - GDS, views and a complete sign-off report
     - -1.82 routed (sign-off)
     - -35.3
     - -0.28 routed (sign-off)
     - 0
     - 0 (router); DRC: main, well and five extra decks clean, the latchup deck unfinished after 5 h 25 min
     - 97,869 cells; 53.8% without fill

   * - ``route-4`` ECO ``r4eco3``
     - fb997ea
     - ECO on the routed database, GDS, sign-off timing groups
     - -2.41 routed (sign-off)
     - -61.4
     - +0.070 routed (sign-off)
     - 0
     - 0 (router); DRC not run
     - 426 cells changed, 902 nets routed again

   * - ``eco-1`` ``r4eco4``
     - fb997ea
     - ECO in two rounds on ``route-4``'s routed database, GDS, sign-off but
       DRC and the bench's groups
     - -0.14 routed (sign-off)
     - -0.31
     - +0.065 routed (sign-off)
     - 0
     - 0 (router); DRC not run; 1 antenna net
     - 54 slew and 30 capacitance misses

   * - ``eco-1`` ``r4eco5``
     - fb997ea
     - ECO in three rounds (ab4ada7) on ``route-4``'s routed database, GDS,
       sign-off but DRC and the bench's groups
     - -0.10 routed (sign-off, platform Liberty); -0.241 with the kit's
     - -0.34
     - +0.063 routed (sign-off)
     - 0
     - 0 (router); DRC not run
     - 26 slew and 28 capacitance misses

   * - ``eco-1`` ``r4eco6``
     - fb997ea
     - a fourth round on ``r4eco5``'s routed database, GDS, sign-off slack,
       electrical, antenna, routing and equivalence
     - -0.39 routed (sign-off)
     - -1.96
     - +0.063 routed (sign-off)
     - 0
     - 0 (router); DRC not run
     - 24 slew and 27 capacitance misses

   * - ``eco-1`` ``r4eco7``
     - fb997ea
     - ECO in three rounds with antenna diodes held apart from the slew,
       capacitance and fanout repair, on ``route-4``'s routed database
       (round 3 run again alone as ``r4eco7b``); sign-off timing, antenna,
       routing
     - -0.223 routed (sign-off)
     - -0.22
     - +0.039 routed (sign-off)
     - 0
     - 0 (router); DRC not run
     - 31 slew and 28 capacitance misses

   * - ``route-5``
     - fb997ea
     - GDS with the timing ECO, views and a complete sign-off report
     - -0.241 routed (sign-off)
     - -1.46
     - +0.033 routed (sign-off)
     - 0
     - 0 (main, back-end and well decks; extra decks not run)
     - 53.9% without fill; 27 slew and 28 capacitance misses
   * - ``route-6``
     - fb997ea
     - GDS with the diode-aware ECO, views and a complete sign-off report
     - -0.223 routed (sign-off)
     - -0.22
     - +0.040 routed (sign-off)
     - 0
     - 0 (main, back-end and well decks; extra decks not run)
     - 53.9% without fill; 31 slew and 28 capacitance misses

   * - ``corr-1``
     - fb997ea
     - global route against routing on ``route-6``'s databases before the
       ECO; no flow stage run
     - -1.129 at global route, -1.906 routed (``cmd_func.sdc``, propagated
       clocks, slow RC)
     - see record
     - not judged
     - not run
     - not run
     - as ``route-6``; slack correlation 0.802 ns worst, 0.193 ns median

   * - ``cts-2``
     - fb997ea
     - clock tree and global route, trials on ``route-6``'s placement
     - see record
     -
     - see record
     - 0
     - not run
     - as ``route-6``
   * - ``route-7``
     - fb997ea
     - final report of a full run; machine replaced before sign-off
     - -0.13 routed before the ECO, +0.11 after (flow's reports)
     - not read
     - -0.02 before the ECO, +0.05 after (flow's reports)
     - 0
     - not run
     - 50.0% at the floorplan; build folder lost

   * - ``route-8``
     - fb997ea
     - global route of a full run, stopped on congestion (GRT-0116); global
       route trials on its tree database
     - +0.405 placed, +0.054 after the tree (margin check)
     - 0.00
     - +0.047 after the tree (margin check)
     - 48
     - not run
     - 50.2% after placement (floorplan check)
   * - ``route-9``
     - fb997ea
     - ``route-8`` continued from its tree database with commit 4b0aa28;
       complete ``signoff`` slack and electrical groups
     - -0.069 routed (sign-off); -0.446 at global route, -0.38 before the ECO
     - -0.07
     - met at every corner (sign-off); -0.12 before the ECO
     - 0
     - not read when recorded
     - 50.2% after placement; 13 slew, 3 capacitance and 3 fanout misses
   * - ``route-10``
     - ab18a6a
     - global route of a full run at 21f4707, stopped on congestion
       (GRT-0116); placement repair trials on its database
     - -1.196 placed, -1.294 after the tree (margin check)
     - -15.34 placed
     - +0.047 after the tree (margin check)
     - 41
     - not run
     - see record
   * - ``route-11``
     - ab18a6a
     - ``signoff`` of a full run at 79a185d (release 1.0)
     - +0.229 placed, +0.130 after the tree, -0.485 at global route, -0.52
       before the ECO, -0.285 routed (sign-off)
     - -0.31 routed (sign-off)
     - met at every corner (sign-off); +0.042 after the tree
     - 0
     - DRC passed
     - 1.914 mm2 of cells (sign-off), utilization within the floorplan check's
       44% to 55%; 13 slew, 4 capacitance, no fanout misses
   * - ``route-12``
     - e7f9960
     - ``signoff`` of a full run at 19ace3a (release 1.0)
     - +0.434 placed, +0.166 after the tree, -0.077 at global route, -0.37
       before the ECO, -0.053 routed (sign-off)
     - -0.07 routed (sign-off)
     - met at every corner (sign-off); +0.036 after the tree
     - 0
     - DRC passed
     - 1.910 mm2 of cells (sign-off); no slew, capacitance or fanout miss;
       one clock pin at 180.9 ps at typical
   * - ``l``, ``m``, ``n``
     - e7f9960
     - trials after ``route-12``: synthesis with flip-flops kept apart (``l``,
       ``m``), leaf buffers after the tree (``l``), ABC's speed script (``n``)
     - +0.226 (``l``), -0.121 (``m``) and -0.494 (``n``) placed; ``l`` +0.148
       after the tree, -0.284 at global route
     - see record
     - ``l`` +0.048 after the tree
     - 0 (``l``)
     - not run
     - 14,351 and 14,288 flip-flops against 13,894
   * - ``route-13``
     - e7f9960
     - full run at d7cd380 (stages before the ECO from 511a5a4), cut off in
       the second ECO round when the machine was shut down
     - +0.29 placed (the flow's report), -0.21 before the ECO
     - not judged
     - -0.03 before the ECO
     - not read
     - not run
     - 192 clock pins buffered by the tree stage; no clock pin over 170 ps
       before the ECO
   * - ``p``
     - e7f9960
     - detailed placement at 04c9c4b, 4 threads
     - +0.10 placed (the flow's report)
     - not read
     - not read
     - not run
     - not run
     - placement repeats from this commit on
   * - ``route-14``
     - e7f9960
     - ``signoff`` of a full run at 458d478
     - +0.096 placed, +0.128 after the tree, -0.210 at global route, -0.15
       before the ECO, +0.154 routed (sign-off)
     - 0 routed (sign-off)
     - met at every corner (sign-off); +0.048 after the tree
     - 0
     - DRC passed
     - 1.912 mm2 of cells; one net at 300.2 fF over its 300 fF limit; no
       clock slew miss
   * - ``r``, ``r2``
     - e7f9960
     - trials on ``route-14``'s global placement to global route, 3 threads:
       repair on every failing endpoint (``r``), and stronger drivers (``r2``)
     - ``r`` +0.331 placed, +0.219 after the tree, -0.137 at global route;
       ``r2`` +0.571, +0.303 and +0.172
     - see record
     - +0.048 after the tree, +0.051 at global route
     - 0
     - not run
     - 25 (``r``) and 19 (``r2``) endpoints under +0.60 ns after placement
   * - ``route-15``
     - e7f9960
     - ``signoff`` of a full run at 64d2bba, ``SIGNOFF PASS``
     - +0.571 placed, +0.303 after the tree, +0.172 at global route, +0.15
       before the ECO, +0.168 routed (sign-off)
     - 0 routed (sign-off)
     - met at every corner (sign-off); +0.048 after the tree
     - 0
     - DRC passed
     - 1.915 mm2 of cells (sign-off); no slew, capacitance, fanout or clock
       slew miss
   * - ``em-1``
     - e7f9960
     - current density of ``route-15``'s grid, vectorless and at the workload's
       power; no flow stage run
     - as ``route-15``
     - as ``route-15``
     - as ``route-15``
     - as ``route-15``
     - as ``route-15``
     - Metal1 101.4% vectorless (54 transitions a cycle on one net), 13.0% at
       the workload's power
   * - ``corr-3``
     - e7f9960
     - global route against routing on ``route-15``'s databases, short nets on
       their Steiner trees; no flow stage run
     - +0.197 at global route, +0.166 routed (``cmd_func.sdc``, slow RC)
     - see record
     - +0.049 at global route
     - 0
     - as ``route-15``
     - 100 worst endpoints within 0.233 ns of routed, from 0.783 ns
   * - ``w``
     - e7f9960
     - trial on ``route-15``'s global placement to global route, 4 threads,
       repairs aimed above each margin
     - +0.607 placed, +0.393 after the tree, +0.253 at global route
     - see record
     - +0.048 after the tree, +0.079 at global route
     - 0
     - not run
     - every stage margin met
   * - ``route-16``
     - e7f9960
     - ``signoff`` of a full run at 8039229 (release 1.0), ``SIGNOFF PASS``
     - +0.607 placed, +0.393 after the tree, +0.253 at global route, +0.118
       before the ECO, +0.115 routed (sign-off)
     - 0 routed (sign-off)
     - met at every corner (sign-off); -0.017 before the ECO
     - 0
     - DRC passed
     - 1.917 mm2 of cells (sign-off); no slew, capacitance, fanout or clock
       slew miss
   * - ``corr-4``
     - e7f9960
     - global route against routing on ``route-16``'s databases, setup at the
       slow corner and hold at SRAM inputs at the fast corner; no flow stage
       run
     - +0.254 at global route, +0.119 routed (``cmd_func.sdc``, slow RC)
     - see record
     - SRAM inputs lost 0.083 ns at the median, 0.314 ns at most
     - 0
     - as ``route-16``
     - estimate over extracted capacitance falls from 1.15 to 0.94 as routing
       occupancy rises; no estimate tried met 0.25 ns
   * - ``y``
     - e7f9960
     - trial at da5af86 on ``route-16``'s tree, global route only, 4 threads
     - +0.253 at global route
     - see record
     - +0.079 at global route; every SRAM input +0.201 or more
     - 0
     - not run
     - 396 hold buffers at global route, against 346 in ``route-16``
   * - ``z``
     - e7f9960
     - full run at 8ea56ec (occupancy lines in the global-route estimate),
       stopped in its ECO
     - +0.266 at global route, -0.132 routed before the ECO
     - see record
     - +0.079 at global route, +0.038 before the ECO
     - 0
     - not run
     - correlation 0.484 ns (median 0.060 ns, 6 over); lines taken out again
   * - ``route-17``
     - e7f9960
     - full run at da5af86; flow complete, ``signoff`` still running when
       recorded
     - +0.607 placed, +0.393 after the tree, +0.253 at global route, -0.037
       before the ECO, +0.16 after it (ECO's extraction)
     - see record
     - +0.079 at global route, +0.029 before the ECO, +0.03 after it
     - 0
     - not reported when recorded
     - correlation 0.424 ns (median 0.050 ns, 1 over)
   * - ``route-18``
     - e7f9960
     - full run at c06fe5b (steep drivers strengthened before every repair);
       ``SIGNOFF PASS``, own checks running when recorded
     - +0.607 placed, +0.393 after the tree, +0.255 at global route, +0.147
       before the ECO, +0.151 after it
     - see record
     - +0.080 at global route, +0.034 before the ECO, +0.052 after it
     - 0
     - DRC passed
     - every stage margin met; correlation 0.368 ns (median 0.071 ns, 1 over)
   * - ``route-19``
     - 5cbab27
     - full run at 5cbab27 (mended RTL), tree stage stopped (EST-0104),
       from placement at 22435da; stopped in its ECO
     - +0.436 placed, +0.297 after the tree, +0.259 at global route, -0.067
       routed before the ECO
     - see record
     - +0.048 after the tree, +0.075 at global route, +0.017 routed
     - 0
     - detailed routing: 0 violations
     - 210,668 cells, 13,973 flip-flops after synthesis
   * - ``route-20``
     - 3d5da99
     - full run at 43a62b1 (mended RTL with the label table's links); its
       ``signoff`` failed ``crossings`` on a misnamed entry and was stopped;
       ``signoff`` again at beb3ac9 (entry corrected): ``SIGNOFF PASS``
     - +0.646 placed, +0.265 after the tree, +0.197 at global route, -0.130
       before the ECO, +0.148 after it
     - see record
     - -0.495 after the tree, +0.031 at global route, +0.026 before the ECO,
       +0.047 after it
     - 0
     - detailed routing: 0 violations
     - 221,328 cells, 14,599 flip-flops after synthesis; correlation 0.453 ns
       (median 0.163 ns, 24 over)
   * - ``route-21``
     - 3d5da99
     - full run at beb3ac9 (second repair round in the tree stage), from
       ``route-20``'s placement; ``SIGNOFF FAIL`` on one ``lvs`` short
     - +0.646 placed, +0.415 after the tree, +0.178 at global route, -0.252
       before the ECO, +0.124 after it
     - see record
     - +0.049 after the tree, +0.037 at global route, +0.033 before the ECO,
       +0.051 after it
     - 0
     - detailed routing: 0 violations
     - 221,328 cells, 14,599 flip-flops after synthesis; correlation 0.537 ns
       (median 0.075 ns, 17 over)
   * - ``route-22``
     - e680355
     - full run at 534d8d5 (decoded lookups, driver step at global route to
       0.45 ns, 0.23 um cut spacing); stopped after the final step, no sign-off
     - +0.643 placed, +0.381 after the tree, +0.001 at global route, -0.365
       before the ECO, +0.104 after it
     - see record
     - +0.050 after the tree, +0.077 at global route, +0.028 before the ECO,
       +0.051 after it
     - 0
     - detailed routing: 0 violations
     - 218,326 cells, 14,746 flip-flops after synthesis; correlation 0.649 ns
       (median 0.477 ns, 75 over)
   * - ``route-23``
     - 1a3b2cb
     - full run at be287b2 (merge spill, driver step on eight paths per
       endpoint, Metal3 adjustment 0.15); stopped in its sign-off after 21
       items had passed and ``lvs`` had failed only on a stale pending row;
       no verdict
     - +0.650 placed, +0.414 after the tree, +0.179 at global route, -0.148
       before the ECO, +0.100 after it
     - see record
     - +0.043 after the tree, +0.077 at global route, -0.002 before the ECO,
       +0.035 after it
     - 0
     - detailed routing: 0 violations
     - 243,391 cells, 15,723 flip-flops after synthesis; correlation
       0.560 ns (median 0.151 ns, 27 over)
   * - ``route-24``
     - 6dac221
     - full run at 92a0556 (a diode at each SRAM input and behind each SRAM
       output, after global route's hold cells; short nets' estimate of
       dd76c5d); ``SIGNOFF PASS``; ``check-antenna`` 2 inputs at 200.32 and
       200.05
     - +0.651 placed, +0.369 after the tree, -0.474 at global route, -0.144
       before the ECO, +0.105 after it
     - see record
     - +0.050 after the tree, +0.073 at global route, +0.020 before the ECO,
       +0.052 after it
     - 0
     - detailed routing: 0 violations
     - 240,938 cells after synthesis; correlation 0.749 ns (median 0.111 ns,
       38 over)
   * - ``route-25``
     - 982d31c
     - full run of 982d31c, brought to e5c7af3 before its route stage (spilled
       merges in the run list of their own sweep; resize before detailed
       routing at +0.45 ns; diode nets on Steiner trees; antenna repair in the
       ECO); ``SIGNOFF PASS``; ``check-antenna`` 3 inputs at 202.04, 200.42 and
       200.05
     - +0.391 placed, +0.176 after the tree, +0.155 at global route, -0.232
       before the ECO, +0.068 after it
     - see record
     - +0.050 after the tree, +0.065 at global route, +0.009 before the ECO,
       +0.036 at sign-off
     - 0
     - detailed routing: 0 violations
     - 224,535 cells after synthesis; correlation 0.543 ns (median 0.067 ns,
       10 over)
   * - ``corr-2``
     - ab18a6a
     - global route against routing on ``route-11``'s databases before the
       ECO; no flow stage run
     - -0.485 at global route, -0.517 routed (``cmd_func.sdc``, propagated
       clocks, slow RC)
     - see record
     - not judged
     - not run
     - not run
     - as ``route-11``; nets under 10 um estimated at 2.48 times their routed
       length
   * - ``label-1c``
     - 6f147d3
     - detailed placement, 3 threads
     - -0.092 (-0.180 for 5d17950 placed the same way)
     - -0.09
     - -0.24, not judged
     - not run
     - not run
     - 124,423 instances, 13,894 flip-flops

.. [#] Synthesized from the working RTL while the plot extractor's last edits of
   that commit were still being made, so its netlist is close to, but not proved
   equal to, that commit.

Records
-------

* ``count-1``: ``count-1.rst``
* ``place-1``: ``place-1.rst``
* ``place-2``: ``place-2.rst``
* ``cts-0``: ``cts-0.rst``
* ``place-3``: ``place-3.rst``
* ``place-4``: ``place-4.rst``
* ``place-5``: ``place-5.rst``
* ``route-1``: ``route-1.rst``
* ``place-6``: ``place-6.rst``
* ``route-2``: ``route-2.rst``
* ``place-7``: ``place-7.rst``
* ``cts-1``: ``cts-1.rst``
* ``route-3``: ``route-3.rst``
* ``route-4``: ``route-4.rst``
* ``eco-1``: ``eco-1.rst``
* ``route-5``: ``route-5.rst``
* ``route-6``: ``route-6.rst``
* ``corr-1``: ``corr-1.rst``
* ``cts-2``: ``cts-2.rst``
* ``route-7``: ``route-7.rst``
* ``route-8``: ``route-8.rst``
* ``route-9``: ``route-9.rst``
* ``route-10``: ``route-10.rst``
* ``route-11``: ``route-11.rst``, with ``route-11_layout.png``
* ``corr-2``: ``corr-2.rst``
* ``route-12``: ``route-12.rst``, with ``route-12_layout.png``
* ``l``, ``m``, ``n``: ``route-12.rst``, *Trials after the run*
* ``route-13``: ``route-13.rst``
* ``p``: ``route-13.rst``, *Trial p*
* ``route-14``: ``route-14.rst``
* ``r``, ``r2``: ``route-14.rst``, *Trials after the run*
* ``route-15``: ``route-15.rst``, with ``route-15_layout.png``
* ``em-1``: ``em-1.rst``
* ``corr-3``: ``corr-3.rst``
* ``w``: ``route-16.rst``, *Trial w*
* ``route-16``: ``route-16.rst``, with ``route-16_layout.png``
* ``corr-4``: ``corr-4.rst``
* ``y``, ``z``: ``route-17.rst``, *Trial y* and *Run z*
* ``route-17``: ``route-17.rst``
* ``route-18``: ``route-18.rst``, with ``route-18_layout.png``
* ``route-19``: ``route-19.rst``
* ``route-20``: ``route-20.rst``, with ``route-20_layout.png``
* ``route-21``: ``route-21.rst``, with ``route-21_layout.png``
* ``route-22``: ``route-22.rst``, with ``route-22_layout.png``
* ``g``: ``route-22.rst``, *Trial g*
* ``route-23``: ``route-23.rst``, with ``route-23_layout.png``
* ``route-24``: ``route-24.rst``, with ``route-24_layout.png``
* ``route-25``: ``route-25.rst``, with ``route-25_layout.png``
* ``units-1``: ``units-1.rst``, on ``route-8``'s placement
* ``views-1``: ``views-1.rst``
* ``label-1a`` to ``label-1c``, ``label-1m``: ``label-1.rst``

``signoff.csv`` holds ``route-25``'s main figures as ``signoff run --record``
wrote them (``make signoff RECORD=1`` of 982d31c, ``route-25.rst``), in place of
``route-24``'s. The command's record check holds later runs to them.
