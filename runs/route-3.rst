route-3: make signoff from a clean checkout, current RTL
=========================================================

``make signoff THREADS=12 FLOW_THREADS=12`` on a clean checkout of commit
884e7e6, RTL of commit fb997ea. Commit 9f8564f (extra hold margin at the SRAM
inputs, setup-only repair at global route) was pulled into the checkout during
global placement, before the stages that it changes ran, so the databases are
those of 9f8564f. The run went from synthesis to GDS and the hand-off views.
The machine was replaced while ``signoff run`` was still working, so the sign-off
report, the project's own checks and the databases were lost.

.. image:: route-3_layout.png

Signal routing, supply nets hidden. ``route-3_grt_rudy.png`` is the RUDY map of
the global-route database.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 545 s and 226 s; 97,869 cells without buffers and ties
   * - Global placement
     - 970 s, read captures held at the SRAM outputs
   * - Placement with setup repair
     - 367 s; +0.35 ns after repair, TNS 0 (as ``place-7``)
   * - Clock tree and repair
     - 660 s; setup +0.127 ns before hold repair; 1,763 hold buffers, with
       0.35 ns extra margin at the SRAM inputs, then -0.39 ns of setup on the
       SRAM write paths (``runs/cts-1.rst``)
   * - Global route
     - pin access 354 s, routing 396 s, no overflow; Metal2 51.5%, Metal3
       54.6%, Metal4 19.5%, Metal5 24.4% of their tracks; 11.08 m; 70 slew and
       15 capacitance misses repaired (85 buffers); setup repair to -0.163 ns
       (163 gates sized, 44 buffers); antenna repair 398, 208, 10, 6, 0
   * - Detailed route
     - 1 h 49 min on 12 threads, 9.3 GB: 60 min to no violation (47,630 after
       the first pass), then two antenna repairs (42 and 2) with a reroute each;
       8.69 m of wire (Metal2 1.93, Metal3 3.83, Metal4 1.21, Metal5 1.72 m),
       944,315 vias
   * - Fill, final report, GDS
     - 1,009 s
   * - Hand-off views
     - GDS, LEF, netlists, SPEF, both modes' SDC, Liberty at three corners

Sign-off
--------

These groups of ``signoff run signoff/cmd.toml`` had passed when the run was
cut off: design, bench (68 s, its runs 53 s), structure, placement, equiv,
crossings and coverage. Size failed at 97,869 cells (``signoff/pending``).
Timing, electrical, power, IR drop, DRC and LVS were still running, and the
project's own checks had not started, so none of them was judged on this run.


A timing ECO on the routed database
-----------------------------------

``flow/scripts/post_detail_route.tcl`` was tried on a copy of this run's
detailed routing (flow variant ``r3eco``). It extracted the block with OpenRCX,
read the SPEF and repaired, with the unchanged cells held::

   Timing ECO: before
   worst slack min -0.29
   worst slack max -0.90
   final |  36 resized  | -0.226 | u_label_table.mq_merged_a$_DFF_P_/D
   [INFO RSZ-0032] Inserted 110 hold buffers.          (hold 0.020 ns)
   Timing ECO: 218 cells added, resized or removed, 454 nets routed again

The detailed router then refused the database::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3031.205, 1062.31) end=(3032.16, 1060.92), layer Metal2 on net net1193

Whether the nets it named were among those routed again was not checked. A
likely cause is the extraction in the same session, which is known to drop the
router's patches, so a second attempt extracted in a session of its own and
passed only the SPEF on. Its result was lost with the machine. The ECO is not
part of the flow.
