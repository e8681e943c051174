units-1: placement by unit and the south ports of route-8
==========================================================

``make flow-report-units`` and ``make flow-report-ports`` on ``route-8``'s placed
database (commit 5d17950, frozen outline, port placement in the flow). The
picture colours each cell by its unit, outlines the SRAMs in the colour of the
unit that owns them and marks each unit's centre.

.. image:: units-1_place.png

Units
-----

Reach is the median distance of a unit's cells from the pins of its own SRAMs
or ports, where it has any.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 14 14 14

   * - Unit
     - Cells
     - Area (um2)
     - Centre x (um)
     - Centre y (um)
     - Reach (um)
   * - ``u_label_table``
     - 36,896
     - 488,545
     - 1,836
     - 826
     - 1,716
   * - ``u_map_update``
     - 19,971
     - 254,201
     - 1,484
     - 792
     - 1,551
   * - ``u_feature_store``
     - 16,973
     - 224,276
     - 2,003
     - 1,539
     - 115
   * - ``u_map_prefetch``
     - 14,835
     - 241,899
     - 701
     - 518
     - 408
   * - ``u_control_registers``
     - 9,717
     - 206,188
     - 748
     - 1,169
     -
   * - ``u_plot_closer``
     - 8,994
     - 138,050
     - 1,940
     - 843
     - 1,378
   * - ``u_run_walker``
     - 5,408
     - 83,197
     - 2,901
     - 611
     - 293
   * - ``u_accumulator``
     - 4,992
     - 70,283
     - 285
     - 1,307
     - 482
   * - ``u_threshold_unit``
     - 3,617
     - 45,168
     - 670
     - 612
     -
   * - ``u_detector``
     - 3,236
     - 44,070
     - 341
     - 529
     - 310
   * - ``u_sample_input``
     - 1,107
     - 21,127
     - 555
     - 445
     - 1,150
   * - ``u_run_builder``
     - 919
     - 14,963
     - 2,101
     - 542
     -

The front of the data flow (sample input, detector, threshold unit, map
prefetch, accumulator) sits in the west half next to its SRAMs, and the feature
store and the run walker sit at theirs. The label table covers most of the
centre and east, from the run walker to the feature store, with a reach of
1.7 mm from its one SRAM in the north-east corner. Most of its area is the
512-entry label state in registers, which is placed between the units it serves
rather than at the SRAM, so the reach says little by itself. The map update's
and the plot closer's reach counts from their south ports, which lie far from
the queues' logic in the middle. Their port registers are held at the pins, so
the long wires start after the first register.

``route-8`` then overflowed at the west mouth of the channel between the two run
lists (``runs/route-8.rst``), where the label table's nets meet both run lists'
pins. A wider channel there was placed in a trial of its own, but it was not
carried to global route or recorded, so the floorplan is unchanged.

South ports
-----------

::

   group  ports  cell_max  cell_med   reg_max   reg_med   net_max inner_max noreg
   smp_      55      31.9      15.3     170.2      78.7       8.1      30.2     0
   mrd_      98      58.9      26.6     371.1     303.3      27.8     101.8     0
   mwr_      98      54.7      24.7     290.6     217.7      30.0     140.5     0
   plot_    130      53.7      22.5     147.0     118.6      29.1      87.5     3
   max slew            3 violations,    0 at port cells
   max capacitance     0 violations,    0 at port cells

Distances are in um from the pin, loads in fF. Every port buffer stands within
59 um of its pin and every first register within 372 um, against 1.68 and
2.48 mm in ``route-6``, and no port net carries more than 30 fF (348 fF on
``output10249`` in ``route-6``). Three plot ports reach no register within two
cells (``noreg``). The three slew misses at placement are SRAM inputs (two data
inputs and a memory enable), not port nets.

Not done: no unit was moved through the floorplan, and the picture of the
global-route congestion was not made.
