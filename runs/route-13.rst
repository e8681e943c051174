route-13: the clock pins' own buffers and the ECO's driver step, cut off in the ECO
===================================================================================

``make signoff THREADS=11 FLOW_THREADS=11 RECORD=1`` on a clean clone of
commit 511a5a4. While routing ran, the same folder was brought to d7cd380,
which changes only the ECO script, the model fit and the flow notes, before the
ECO stage read them, so up to the ECO the run equals one from a clean checkout
of d7cd380 at 11 threads. The machine was shut down during the second ECO
round, which ended the run; its build folder and logs were lost with it. The
figures below were read from the logs while the run went on. Synthesis took
290 s, floorplan 112 s, global placement 508 s, placement 188 s, the tree
346 s and routing 3,103 s.

What changed against ``route-12``:

* The tree stage gives each register clock pin on a branch net of the tree a
  clock buffer of its own (commit 76be1fd, ``flow/README.rst``, *Clock tree*).
* The ECO buffers weak drivers on failing setup paths (d7cd380,
  ``flow/README.rst``, *Timing ECO*).
* The timing models are fitted on finer load tables (d7cd380).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-12``
     - ``route-13``
   * - Setup after placement (the flow's report)
     - +0.434 ns
     - +0.29 ns
   * - Clock pins buffered by the tree stage
     - none (no such step)
     - 192
   * - Routed before the ECO (ECO's first extraction)
     - -0.37 ns, hold +0.01 ns
     - -0.21 ns, hold -0.03 ns
   * - Clock pins over the ECO's 170 ps bound at the slow corner
     - 8 clock buffers resized
     - none

The ECO's first round resized 18 drivers and buffered 5 in its electrical step,
repaired 74 endpoints to an estimated +0.094 ns, added 3 driver buffers on
failing setup paths and 82 hold buffers, and rerouted 292 nets for 243 changed
cells. The run was cut off in the second round, so no sign-off verdict, views or
own checks exist for it.

Placement differed from ``route-12`` with the same floorplan
--------------------------------------------------------------

``route-12`` and this run wrote equal floorplan databases but different
placements (the ``mwr_data`` input registers' rows at 408.2 and 404.5 um), and
the placement's worst slack differed by 0.14 ns. The cause was the port
register step of the floorplan hooks, which sorted each port's cells by their
database handles, whose order follows memory addresses and changes from run to
run. Commit 04c9c4b sorts them by name; two placements of the same floorplan at
2 threads then wrote equal databases.

Trial p
-------

``make -f flow/flow.mk flow-place FLOW_THREADS=4`` on a clean clone of 04c9c4b.
Synthesis took 335 s, floorplan 121 s, global placement 430 s and placement
138 s. The flow's report after placement read +0.10 ns, against +0.29 ns here
and +0.434 ns in ``route-12``, both at 11 threads. The RTL is the same in all
three, so the slack after placement moves by 0.3 ns between placements of one
netlist, and a margin of 0.17 ns over +0.43 ns is not met by placement chance
alone. Trial ``p`` was not carried further.
