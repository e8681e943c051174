eco-1: the timing ECO in extraction rounds
==========================================

Two trials of ``flow-eco`` on copies of ``route-4``'s routed database
(``5_2_route.odb``), each taken through fill, the final report and the GDS, and
judged by ``signoff run -D variant=NAME`` with every group but DRC and the
bench's (bench, coverage and mutants, which do not read the layout). Both ran on
8 threads beside the DRC run of ``route-4``. ``r4eco4`` ran the script in two
rounds, ``r4eco5`` in the three rounds of commit ab4ada7.

Cause
-----

The one-round ECO of ``route-4`` (trial ``r4eco3``) left ``func`` setup at
-2.41 ns. An OpenROAD session on the routed database read the same worst slack three ways
at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Parasitics
     - Worst setup slack
   * - OpenRCX, capacitance times 1.12
     - -1.91 ns
   * - Placement estimate with the fitted layer table
     - +0.22 ns
   * - OpenRCX again, read over the estimate
     - -1.91 ns

The worst path's nets in the label table's merge logic span 800 to 950 um. The
estimate gives them 0.16 pF of wire and the extraction 0.23 to 0.27 pF, so the
estimate is about 1.4 times short on these nets once the corner's 1.12 is taken
out, although the per-layer medians agree within 8%. The
ECO's repair reads the extraction, and the resizer, which has no estimate of its
own there, keeps a resized cell's extracted wire. A net that a new buffer
creates, however, has no parasitics at all (EST-0027 in the log), so the first
round's buffers were judged with no wire. The ``r4eco3`` record put this down to
the global-route estimate, which the log does not bear out.

None of the 33 fanout misses that the first round repairs is a miss for sign-off.
Read from ``route-4``'s DEF, each of those nets has 8 loads or fewer once its
antenna diodes (1 to 10 a net) are left out. OpenSTA counts a diode as fanout and
sign-off does not ("antenna diodes count as capacitance, and not as fanout").

Fix
---

The ECO now extracts again after its own routing and repairs once more, so that
each buffer is judged on its routed load in the round after the one that added
it. Rounds after the first resize only (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``). A cell whose connections change without a move keeps
its place, and only its changed nets are routed again. Antenna repair and
rerouting repeat up to three times.

Rounds
------

Worst slack in the ECO's own view at the slow corner, on each round's extraction
and after its repair:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Round
     - Extracted
     - Repaired
     - Changes
   * - ``r4eco4`` 1
     - -1.91 ns
     - -0.13 ns
     - 66 buffers, 104 resized, 249 hold buffers; 3,920 nets routed again
   * - ``r4eco4`` 2
     - -2.70 ns
     - +0.01 ns
     - 71 resized, 1 hold buffer; 257 nets
   * - ``r4eco5`` 1
     - -1.91 ns
     - -0.13 ns
     - as ``r4eco4``; 920 nets; antenna repair 18, 2, 0
   * - ``r4eco5`` 2
     - -2.70 ns
     - -0.16 ns
     - 25 buffers, 77 resized, 4 hold buffers; 238 nets; antenna repair 8, 1, 0
   * - ``r4eco5`` 3
     - -1.17 ns
     - -0.05 ns
     - 26 resized, 1 hold buffer; 84 nets

Hold stayed at +0.05 ns from the first round on. Each round's extraction
confirms the cause: the first round's buffers took setup from -0.13 to -2.70 ns
once they were routed, and the second round's from -0.16 to -1.17 ns.

Sign-off
--------

Sign-off figures at the slow corner in ``func`` mode, except where named, against
``route-4`` without the ECO:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - ``route-4``
     - ``r4eco3``
     - ``r4eco4``
     - ``r4eco5``
   * - Setup
     - -1.816 ns, 136 endpoints
     - -2.414 ns, 110
     - -0.139 ns, 4
     - -0.098 ns, 6
   * - Hold, worst corner
     - -0.282 ns
     - +0.070 ns
     - +0.065 ns
     - +0.063 ns
   * - ``shift`` setup
     - -0.150 ns
     - +0.129 ns
     - +0.509 ns
     - +0.509 ns
   * - Slew, capacitance misses
     - 33, 37
     - 56, not read
     - 54, 30
     - 26, 28
   * - Antenna
     - pass
     - pass
     - 1 net (ratio 260)
     - pass
   * - ECO stage time
     - none
     - 63 min (4 threads)
     - 59 min
     - 105 min

On ``r4eco5`` the other groups that ran passed: lock, design, structure,
crossings, equiv, rtl, gatesim, placement, grid, parasitics, corners, macros,
clocks, constrained, exceptions, sdc, power, IR, routing and LVS. Size stays
open on the cell count. Hold and ``shift`` setup are met at every corner. The
worst ``func`` setup path goes from ``scan_delay[0][10]`` to ``scan_fresh[1]`` in
the label table, through a buffer that the second round added and the third
could only resize::

   3   69.6290    0.2298    0.4029    4.8453 ^ fanout61160/X (sg13g2_buf_2)
   8  348.5005    1.1048    0.8545    5.6997 ^ fanout61439/X (sg13g2_buf_2)
   8   68.2735    0.1104    0.6946    6.3943 ^ place50850/X (sg13g2_buf_8)

The slew misses are on SRAM inputs shared by ``u_feature1`` and ``u_feature2``
(``A_ADDR[0]`` at 0.996 ns against 0.595 ns) and ``u_run_list1``, and on
``u_feature1``'s clock pin at the typical and fast corners. The capacitance
misses are output buffers with up to 328 fF of wire to their port, besides the
port's 20 fF, and buffers like ``fanout61439`` above.

On ``r4eco5`` the project's scan shift simulation passed on all nine chains and
the four-state simulation passed. The stage margin check passed the routed
database at +0.225 ns of setup and +0.046 ns of hold, because it read the flow's
nominal SPEF while sign-off scales capacitance by 1.12 at the slow corner. The
check now extracts the routed block itself with each corner's scale. On the same
database it then fails, with -0.241 ns of setup at ``run_fresh[1]`` and +0.031 ns
of hold, 0.14 ns below sign-off's setup figure. Its slow SPEF gives every net
the capacitance of sign-off's within 0.001%. Timed with the ``func`` constraints
in place of the flow's, it gives the same -0.241 ns. On ``run_fresh[1]`` the
required time is the same as sign-off's (11.49 ns), and the data arrives 0.14 ns
later (11.73 against 11.59 ns). The cause is the standard cells' Liberty:
the flow and the check read the kit's own views (revision 0.1.4), and sign-off
read the flow platform's older copy (revision 0.1.3). A one-corner OpenSTA
session on ``r4eco5`` with sign-off's slow SPEF gives -0.241 ns with the first
and -0.098 ns with the second. The sign-off configuration now names the kit's
views for every corner. ``signoff run --only timing`` on ``r4eco5`` with it
gives -0.241 ns of ``func`` setup on 9 endpoints (TNS -1.46 ns), +0.033 ns of
hold, and 27 slew and 28 capacitance misses at the slow corner.

A fourth round was tried on ``r4eco5``'s routed database (trial ``r4eco6``, not
committed): fill removed, slew and capacitance repaired again (12 buffers), setup
resized, then routed and filled. Its own extraction read -0.24 ns before the
repair and +0.02 ns after it, but sign-off found -0.393 ns at ``run_fresh[1]``
(6 endpoints), with 24 slew and 27 capacitance misses. The output buffers' loads
did not change. So the script stays at three rounds. Note also that the ECO's
extraction read -0.24 ns on ``r4eco5``, where sign-off read -0.098 ns.

Next, the fanout repair should leave diodes out, a round that repairs slew and
capacitance again should follow the third, and output buffers should be placed
at their pins. Every round
costs 15 to 35 minutes, most of it in the router's first passes.

Not run on either trial: DRC, and the bench, coverage and mutant groups. The
three-round script then ran inside ``make signoff`` as run ``route-5``, whose
ECO result is the same file as ``r4eco5``'s.

Diodes held apart (``r4eco7``)
------------------------------

The three rounds again, on ``route-4``'s routed database, with the antenna
diodes disconnected while ``repair_design`` runs and connected to the same nets
after it. The flow ran on 3 threads beside ``route-5``. It was killed for lack of
memory after its third round's routing, before fill, so round 3 was run again
alone (``r4eco7b``, 4 threads) on the database that round 2 had routed, then
fill and the final report. Each round in the ECO's own extraction, against
``r4eco5``'s:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Round
     - ``r4eco7`` (diodes held apart)
     - ``r4eco5``
   * - 1
     - no fanout miss; 24 buffers; before -1.91 ns, 716 cells changed
     - 33 fanout misses; 66 buffers; before -1.91 ns
   * - 2
     - before -0.34 ns, after -0.02 ns; 9 buffers
     - before -2.70 ns, after -0.16 ns; 6 fanout misses, 25 buffers
   * - 3
     - before -0.17 ns, after -0.06 ns (``r4eco7b``)
     - before -1.17 ns, after -0.05 ns

``signoff run -D variant=r4eco7b --only timing,antenna,routing`` (kit Liberty):
``func`` setup -0.223 ns on 1 of 28,397 endpoints, from
``u_detector.det_hit[0]`` to ``u_run_builder.held_pair[15]``, where an
``sg13g2_xnor2_1`` drives 165 fF with a 2.1 ns slew. Hold +0.039 ns at the
worst; ``shift`` setup +0.386 ns. Antenna and routing passed. Electrical: 31
slew misses (``u_feature2`` ``A_ADDR[8]`` 1.125 ns the worst) and 28
capacitance misses at the slow corner, against ``route-5``'s 27 and 28. The
script of the flow now holds the diodes apart in this way; as a whole, in one
session, it has not run yet.
