Interface of the cmd block
==========================

The block has two clocks, ``clk`` (115 MHz) for everything but the ring node and
``ring_clk`` (20 MHz) for the ring node. Every input is sampled and every output
is driven by a register on the rising edge of its clock. Time in this document
is counted in ``clk`` cycles unless ``ring_clk`` is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 8.70 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low, asserted asynchronously and
       released through a two-stage synchronizer.
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - A sample beat is present. No backpressure.
   * - ``smp_sweep``
     - in
     - 1
     - ``clk``
     - The beat is the first of a sweep. Read only when ``smp_valid`` is high.
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - Two magnitudes, bin ``2b`` in bits 15:0 and bin ``2b+1`` in bits 31:16,
       for the ``b``-th beat of the sweep.
   * - ``smp_azimuth``
     - in
     - 12
     - ``clk``
     - Azimuth of the sweep, read on the beat that ``smp_sweep`` marks.
   * - ``smp_offset``
     - in
     - 9
     - ``clk``
     - Own-ship range offset in map cells, read on the same beat.
   * - ``mrd_valid``
     - in
     - 1
     - ``clk``
     - Map read stream: a word is offered.
   * - ``mrd_ready``
     - out
     - 1
     - ``clk``
     - The block takes the offered word in this cycle.
   * - ``mrd_data``
     - in
     - 96
     - ``clk``
     - Map word, layout below.
   * - ``mwr_valid``
     - out
     - 1
     - ``clk``
     - Map write stream: a word is offered.
   * - ``mwr_ready``
     - in
     - 1
     - ``clk``
     - The DMA takes the offered word in this cycle.
   * - ``mwr_data``
     - out
     - 96
     - ``clk``
     - Map word, layout below.
   * - ``plot_valid``
     - out
     - 1
     - ``clk``
     - A plot record is offered.
   * - ``plot_ready``
     - in
     - 1
     - ``clk``
     - The record is taken in this cycle.
   * - ``plot_data``
     - out
     - 128
     - ``clk``
     - Plot record, layout below.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ring node, active low, released through a synchronizer.
   * - ``ring_in``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - Byte from the previous node and its frame marker.
   * - ``ring_out``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - Byte to the next node and its frame marker.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers so that scan controls every reset.
       Held at 0 in functional use.
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs. Driven low in the RTL and connected by scan insertion.

A valid/ready transfer takes place in a cycle in which both are high. ``mwr_valid``
and ``plot_valid`` never fall without a transfer, and their data is stable while
they are high. ``mrd_ready`` may change in any cycle, with or without ``mrd_valid``.

Samples
-------

A sweep is exactly 4,096 beats. ``smp_sweep`` marks its first beat, and the next
``smp_sweep`` follows at the earliest 4,096 valid beats later. Gaps in
``smp_valid`` are allowed anywhere. A beat marked by ``smp_sweep`` before the
previous sweep has its 4,096 beats is taken as an ordinary beat of that sweep,
its header is ignored, and the sticky flag ``sweep_short`` is set, because the
cells of a row must all close. Beats after the 4,096th
and before the next ``smp_sweep`` are ignored. Beats before the first
``smp_sweep`` after reset are ignored.

Map word
--------

Both streams carry the same 96-bit word, one for each map cell.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``column``
     - Map column of the cell.
   * - 12:9
     - ``row``
     - Low four bits of the row number.
   * - 13
     - ``init``
     - The moments below are valid. A word with ``init`` low gives no
       thresholds, and its cell takes its own moments when it next closes.
   * - 17:14
     - ``hits``
     - Hit history, bit 14 for the latest scan.
   * - 35:18
     - ``slow_mean``
     - Slow hypothesis, mean magnitude, unsigned 16.2.
   * - 56:36
     - ``slow_square``
     - Slow hypothesis, mean square magnitude in units of 2\ :sup:`11`.
   * - 74:57
     - ``fast_mean``
     - Fast hypothesis, as ``slow_mean``.
   * - 95:75
     - ``fast_square``
     - Fast hypothesis, as ``slow_square``.

The arithmetic that makes these fields is given in the plan, under *Map update*.

Plot record
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``range``
     - Range centroid in bins, unsigned 13.3.
   * - 31:16
     - ``azimuth``
     - Azimuth centroid, unsigned 12.4, modulo 4,096.
   * - 63:32
     - ``amplitude``
     - Sum of the magnitudes of all detected bins, saturating.
   * - 76:64
     - ``range_first``
     - Lowest detected bin.
   * - 89:77
     - ``range_last``
     - Highest detected bin.
   * - 101:90
     - ``azimuth_first``
     - Azimuth of the first sweep.
   * - 113:102
     - ``span``
     - Sweeps from the first to the last sweep, modulo 4,096.
   * - 121:114
     - ``runs``
     - Number of runs, saturating at 255.
   * - 122
     - ``saturated``
     - A sum saturated. The centroids are then not defined.
   * - 123
     - ``split``
     - The component reached the span limit and was closed there.
   * - 124
     - ``continued``
     - The component continues one that was closed at the span limit.
   * - 127:125
     -
     - Zero.

Plots leave in the order in which they close. The order of the plots that close
after the same sweep is free.

Control ring
------------

The ring is a daisy chain of nodes on ``ring_clk``. A frame is a run of bytes
with the frame marker high in consecutive cycles. The block is one node.

.. list-table:: Request frame
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Contents
   * - 0
     - Bit 7 low (request), bits 6:0 hop count.
   * - 1
     - Bit 7 high for a write, bits 6:0 zero.
   * - 2
     - Register address.
   * - 3
     - Write data, bits 15:8.
   * - 4
     - Write data, bits 7:0.

.. list-table:: Response frame
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Contents
   * - 0
     - ``0x80`` (response).
   * - 1
     - Status: ``0x00`` done, ``0x01`` busy, ``0x02`` no such register.
   * - 2
     - Register address.
   * - 3
     - Data bits 15:8: read data, or the write data.
   * - 4
     - Data bits 7:0.

The node forwards every response frame, and every request whose hop count is not
zero with the hop count less one, one ``ring_clk`` cycle later and otherwise
unchanged. A request with hop count zero is consumed. The node answers it with a
response frame once the access is done, as soon as its output is idle. A frame
shorter than five bytes is dropped. Bytes after the fifth are ignored.

The controller keeps one request outstanding on the ring. A frame that reaches the
node while the node sends its own response is dropped, and the sticky flag
``ring_collision`` is set.

An access to a register is done in the ``clk`` domain. The ring node passes the
address, write flag and data to it in held registers, by a request and acknowledge
handshake through two-stage synchronizers. The answer is ``busy``, and the access
is not done, when the ``clk`` side is in reset at the time of the request or
enters reset before it acknowledges.

Registers
---------

Registers are 16 bits wide. Reads of reserved bits give zero, and writes to them
are ignored. The configuration registers (``CONTROL`` to ``ALPHA_FAST`` and
``SHAPE``) are written into a pending copy, which is read back, and take effect at
the next north crossing (see the plan).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xC3D1``
     - Block identifier.
   * - ``0x01``
     - ``CONTROL``
     - RW
     - ``0x0000``
     - Bit 0 ``detect``: bins may detect. With it low no bin detects, and the
       map is still updated.
   * - ``0x02``
     - ``SWEEPS``
     - RW
     - ``0x0004``
     - K, sweeps per map row, bits 4:0. A write below 2 stores 2, and one above
       16 stores 16.
   * - ``0x03``
     - ``ROWS``
     - RW
     - ``0x0100``
     - R, rows per scan, bits 11:0. A write of 0 stores 1.
   * - ``0x04``
     - ``ALPHA_SLOW``
     - RW
     - ``0x0800``
     - Forgetting factor of the slow hypothesis, unsigned 0.16.
   * - ``0x05``
     - ``ALPHA_FAST``
     - RW
     - ``0x4000``
     - Forgetting factor of the fast hypothesis, unsigned 0.16.
   * - ``0x06``
     - ``STATUS``
     - RW1C
     - ``0x0000``
     - Sticky flags, below. Writing 1 clears a flag. A flag set in the same
       cycle as its clear stays set.
   * - ``0x07``
     - ``LABELS``
     - RO
     - ``0x0000``
     - Labels in use, bits 9:0.
   * - ``0x08``
     - ``PLOTS``
     - RO
     - ``0x0000``
     - Plots sent, modulo 65,536.
   * - ``0x40`` to ``0x7F``
     - ``SHAPE``
     - RW
     - ``0x0300``
     - Threshold factor for shape index 0 to 63, unsigned 8.8.

Any other address answers ``no such register``, and a write there changes nothing.

.. list-table:: Sticky flags in ``STATUS``
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``mwr_dropped``
     - A map word found the write queue full and was replaced by an
       uninitialized word sent later.
   * - 1
     - ``mwr_lost``
     - More than 1,023 replacement words were owed. Words are then lost.
   * - 2
     - ``mrd_discarded``
     - A map word was discarded because its row or column was not expected.
   * - 3
     - ``mrd_late``
     - A map word arrived after its cell had closed.
   * - 4
     - ``runs_dropped``
     - A sweep had more than 512 runs. The later runs were dropped.
   * - 5
     - ``labels_full``
     - A run needed a new label and none was free. The run was dropped.
   * - 6
     - ``merge_dropped``
     - The merge queue was full, so two components stayed apart.
   * - 7
     - ``plot_dropped``
     - A plot found the plot queue full and was dropped.
   * - 8
     - ``scan_long``
     - Sweeps came after the last of R rows, before north. They were not mapped.
   * - 9
     - ``scan_short``
     - North came before R rows. The missing rows were written uninitialized.
   * - 10
     - ``sweep_short``
     - A sweep marker came before the 4,096th beat of a sweep.
   * - 11
     - ``sum_saturated``
     - A plot sum saturated.
   * - 12
     - ``ring_collision``
     - A frame reached the node while it sent its response.

Map streams and the DMA
-----------------------

The block writes exactly R × 512 words in every scan, R being ``ROWS`` as it was
at the scan's north crossing: rows 0 to R-1 in order, and within a row the cells
in the order in which they close, which is range order from the nearest cell. The
DMA gives them back in the next scan on ``mrd_*`` in the same order. The block
takes each row's words during the last sweep of the row before (slots free as the
cells close), and holds up to eight words whose slots are not yet free. The DMA is
expected to offer words as fast as the block takes them. No address is exchanged.

The block checks the ``row`` and ``column`` fields of every word it reads, so that
a stream that has slipped finds its place again:

* A word of the row being fetched is taken. One of a row already passed is
  discarded at full rate (stale), with ``mrd_discarded``. One of a later row
  waits until that row is fetched.

Because ``mrd_ready`` comes from a register, the block takes words into a
two-word input queue before it checks them. The rules above apply to a word when
it leaves that queue, in stream order. A word of a later row therefore stops the
stream with at most two words taken, and those two are used once their row is
fetched.
* A word whose column already holds a word of its row, or whose cell has closed,
  is discarded (``mrd_discarded`` or ``mrd_late``).
* A cell whose word did not come detects nothing in the row and is written as a
  new cell from its own moments.

Rows are compared along the order in which they are written: rows 0 to R-1 of a
scan, then row 0 of the next scan. With ``e`` the row being fetched, a word whose
four-bit ``row`` field equals that of one of the seven rows after ``e`` in this
order is of a later row, and any other word is of an earlier row (stale).

When a word cannot enter the four-deep write queue because ``mwr_ready`` has been
low, it is not sent. The block counts such cells and, once the queue has room,
sends for each one an uninitialized word with its ``row`` and ``column`` and all
other fields zero, in order and ahead of later words. Later words join the owed
count until it is back to zero, so that the order of the stream stays that of the
cells. The owed count saturates at 1,023 (``mwr_lost``).

Plots
-----

``plot_*`` leaves through a four-deep queue. A plot that finds the queue full is
dropped with ``plot_dropped``, because the sample stream cannot be stopped.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every register of the ``clk`` domain takes its reset value. Open
       components, queued words and plots and the row state are lost. Column
       valid bits are cleared, so no bin detects until thresholds arrive.
       ``mrd_ready``, ``mwr_valid`` and ``plot_valid`` are low from the
       assertion until three cycles after ``rst_n`` rises. The block then waits
       for the next north crossing before it maps or detects, and fetches row
       0's words meanwhile. The ring node keeps forwarding, and answers accesses
       with ``busy`` until the ``clk`` side is out of reset.
   * - ``ring_rst_n`` alone
     - The ring node drops any frame in progress and any pending request, and
       drives ``ring_out_frame`` low. The ``clk`` side stops waiting for the
       request. A write that the ``clk`` side had taken before the ring reset
       reached it is done once. A write that it had not taken is not done.
       Nothing else in the ``clk`` domain changes.

The first cycle after either reset ends accepts a transfer on every port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Flag set and its clear in one cycle
     - The flag stays set.
   * - Ring write and north crossing in one cycle
     - The write goes into the pending copy. Whether it takes effect at this
       crossing or the next is free.
   * - Two words for one column of one row
     - The second is discarded with ``mrd_discarded``.
   * - Map word closing and replacement words owed
     - The owed words leave first.
   * - Plots that close after the same sweep
     - Their order on ``plot_*`` is free.
