route-19: first layout of the mended RTL, to detailed routing
=============================================================

``make signoff THREADS=12 FLOW_THREADS=12 RECORD=1`` on a clean clone of commit
5cbab27. Against ``route-18`` the RTL changes in four places: the map prefetch
(idle ``mrd_data`` no longer ends the drop of unreached rows, an entry placed in
the cycle its row opens takes the opening, the row window loads at every sweep
start), the short-scan fill of the map update, which is now a run of its own and
counts towards the 1,023 owed words, the two views of the other domain's reset,
which pass a ``sync_bit`` each, and the label table, which does a merge of the
next sweep while the previous processing still runs. Synthesis gave 210,668
cells and 13,973 flip-flops. Synthesis took 654 s, floorplan 247 s, global
placement 1,327 s and placement 457 s, with bench, coverage and mutant runs
beside them.

Tree stage
----------

The tree stage stopped in its driver step::

   Clock fanout: 176 sinks of branch nets on clock buffers of their own
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

The step had resized four inverters and buffers with ``replace_cell`` and then
called ``insert_buffer`` at the output of ``_340953_`` (net ``_078196_``), which
stopped with the error. On the database saved just before the step, the same
drivers pass when the buffers go in before the resizes (6 resized, 16
buffered), and commit 22435da orders the step that way at every stage. The clone
was brought to 22435da, which redid placement (its driver step changed) and
went on from there at 14 threads, with lower priority than the trials beside
it.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Stage
     - Margin
     - ``route-18``
     - ``route-19``
   * - Placement
     - +0.60 ns
     - +0.607 ns
     - +0.436 ns (missed)
   * - Tree
     - +0.35 ns, hold met
     - +0.393 ns, hold +0.048 ns
     - +0.297 ns (missed), hold +0.048 ns
   * - Global route
     - +0.20 ns, hold met
     - +0.255 ns, hold +0.080 ns
     - +0.259 ns, hold +0.075 ns

Figures are ``check-margins`` on ``3_place``, ``4_cts`` and ``5_1_grt``. Global
route had no overflow (Metal2 53.1%, Metal3 51.0% used). The driver step found
8, 10 and 10 steep drivers at the three stages and resized 16, 6 and 17 drivers
and buffered 93, 16 and 19.

The worst endpoints after placement are the 96 ``in_word[0]`` registers of the
map prefetch's input queue, at +0.436 ns::

   u_map_prefetch.in_word[0][64]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.06    7.63    0.44 (MET)

The path starts at a column bit of the head word, fans out to the
``column_valid`` lookup and the holding buffer's column compares, runs through
about 20 levels of the duplicate, late and allocate decisions to ``consume``,
and ends through ``consume``'s fanout buffers at the queue's load mux. None of
the RTL changes above lies on it. Arrivals measured on the tree database
from each start point to ``in_word[0][64]`` were 0.37 ns of slack from column
bit 0, 0.68 ns from the row field and 1.34 ns from the ``column_valid`` flops,
so taking the column lookup off the path alone gains about 0.3 ns. A
registered lookup for the next head was tried outside the flow and dropped,
because the head can come straight from ``mrd_data``, which arrives 4.35 ns into
the cycle. After the tree the worst endpoint is
``u_map_prefetch.close_position[8]`` at +0.297 ns, the head position formed from
``mrd_data``.

Routed before the ECO
---------------------

Detailed routing ended with no violation. ``check-margins`` on ``5_2_route.odb``
(OpenRCX, scaled as sign-off scales it)::

   FAIL setup: WNS -0.067 ns at the slow corner, 0.00 ns required after route
   PASS hold: WNS 0.017 ns at the fast corner, 0.00 ns required after route

Three endpoints miss: ``u_label_table.mq_fresh_b`` (-0.067 ns),
``u_label_table.run_fresh[0]`` (-0.03 ns) and the azimuth divider's
``remainder[30]`` (0.00 ns). The worst path starts at ``find_parent[3]`` and
crosses three ``buf_1`` placement buffers of 1.41, 1.37 and 1.25 ns on long
wires before the lookup of the fresh bit, which the label table has read since
the merges of the next sweep stopped waiting for the previous processing.

ECO
---

The timing ECO's first extraction read ``worst slack max -0.20`` and ``worst
slack min 0.02`` (its own extraction and view of the clocks, not the margin
check's). Its first round resized 44 drivers and buffered 21 for slew and
capacitance, found 181 setup endpoints, resized 68 drivers (``RSZ-0062``: not all
repaired, -0.033 ns estimated, ``u_map_prefetch.close_position[8]`` the worst),
buffered 5 weak drivers and put in no hold cell; 210 cells and 321 nets were
changed. The second round's extraction read ``worst slack max -0.01`` and
``worst slack min 0.03``.

Not run
-------

The run was stopped in the ECO's second round, so the rest of the ECO, the final
stage, ``signoff`` and the own checks have no figure from it.

Trial b
-------

The RTL of 3d5da99, with the label table's links, was taken through placement in its own
folder at four threads (``make place``): synthesis 611 s, floorplan 216 s,
global placement 1,367 s. ``signoff run --early`` on its global placement passed
(sdc, constrained and exceptions). ``check-margins`` on its ``3_place.odb``::

   FAIL setup: WNS 0.413 ns at the slow corner, 0.60 ns required after place
   u_map_update.queue_word[0][68]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.99    7.58    0.41 (MET)

The label table's worst endpoints read +0.56 ns (``run_start[0]``,
``run_stop[0]``, ``offer_label[1]``), also under the margin. The map prefetch's
head path, the worst endpoint of ``route-19``, is not among the five worst here,
so the placement margin moves between endpoints from one synthesis to the next
and is short on several paths, not on one.
