Interface of the cmd block
==========================

The block has two clocks, ``clk`` (115 MHz, 8.70 ns) for everything but the ring
node and ``ring_clk`` (20 MHz, 50 ns) for the ring node. Every input but the resets
and the two static test inputs is sampled on the rising edge of its clock. Every
output but ``plot_valid`` comes straight from a register, and ``plot_valid`` is
decoded from the three-bit count of the plot queue. Time in this document is counted
in ``clk`` cycles unless ``ring_clk`` is named. The function behind the ports is
specified in *Clutter-map detector and plot extractor* (the plan), which this
document cites by section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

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
     - Reset of the ``clk`` domain, active low. Asserted asynchronously and
       released through a two-stage synchronizer on ``clk``. A second
       synchronizer passes it to the ``ring_clk`` domain.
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
     - Reset of the ring node, active low. Asserted asynchronously and released
       through a two-stage synchronizer on ``ring_clk``. A second synchronizer
       passes it to the ``clk`` domain.
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - Byte from the previous node. Ignored outside a frame.
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - Frame marker of ``ring_in``.
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - Byte to the next node, zero outside a frame.
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - Frame marker of ``ring_out``.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also the test enable of every clock gate. Held at 0
       in functional use.
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the four reset synchronizers, so that ``rst_n`` and
       ``ring_rst_n`` reach every flop directly and scan controls every reset.
       Held at 0 in functional use.
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - Scan chain inputs, chain ``k`` starting at bit ``k``.
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - Scan chain outputs. Driven low in the RTL and connected to the last flop
       of each chain by scan insertion.

A valid/ready transfer takes place in a cycle in which both are high. ``mwr_valid``
and ``plot_valid`` never fall without a transfer, and their data is stable while
they are high. ``mrd_ready`` may change in any cycle, with or without ``mrd_valid``.
``mwr_data`` and ``plot_data`` hold no reset value. They are unknown until the
first word or record after reset and are defined only while their valid is high.

Samples
-------

A sweep is exactly 4,096 beats. ``smp_sweep`` marks its first beat, and the next
``smp_sweep`` follows at the earliest 4,096 valid beats later. Gaps in
``smp_valid`` are allowed anywhere. A beat marked by ``smp_sweep`` before the
previous sweep has its 4,096 beats is taken as an ordinary beat of that sweep,
its header is ignored, and the sticky flag ``sweep_short`` is set, because the
cells of a row must all close. Beats after the 4,096th and before the next
``smp_sweep`` are ignored. Beats before the first ``smp_sweep`` after reset are
ignored.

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

The arithmetic that makes these fields is given in the plan, section *Map update*.
An uninitialized word, whether owed or written for a missing row, carries its
``row`` and ``column`` and zero in every other field.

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
     - Last sweep less first sweep, modulo 4,096, so 0 for a component of one
       sweep.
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

Plots leave in the order in which they close.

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
     - Bit 7 high for a write. Bits 6:0 are sent as zero and ignored.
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
     - Data bits 15:8. A write returns its write data. A read returns the
       register, or zero when it is answered busy or finds no register.
   * - 4
     - Data bits 7:0.

The node forwards every frame whose first byte has bit 7 high (a response), and
every request whose hop count is not zero with the hop count less one. A
forwarded frame leaves one ``ring_clk`` cycle later, otherwise unchanged and
whatever its length. A request with hop count zero is for this node. The node
takes it when it has no access of its own in progress, and answers it with a
response frame once the access is done and its output is idle, so a frame being
forwarded goes first. Such a request shorter than five bytes is dropped without
an answer, and bytes after its fifth are ignored.

The controller keeps one request outstanding on the ring. A request for this node
that arrives while the node still works on the previous one, before its response
starts, is dropped without a flag. Any frame that starts while the node sends its
response is dropped, and the sticky flag ``ring_collision`` is set.

An access to a register is done in the ``clk`` domain. The ring node passes the
address, write flag and data to it in held registers, which have no reset, by a
request and acknowledge handshake through two-stage synchronizers. The answer is
``busy``, and the access is not done, when the ``clk`` side is in reset at the
time of the request or enters reset before its acknowledge reaches the node.

Registers
---------

Registers are 16 bits wide. Reads of reserved bits give zero, and writes to them
are ignored. The configuration registers (``CONTROL`` to ``ALPHA_FAST`` and
``SHAPE``) are written into a pending copy, which is what a read returns. The
datapath uses only the active copy, which loads the whole pending copy at the
next north crossing (the ``north`` pulse of the plan, section *Sweeps, rows and
scans*).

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
     - K, sweeps per map row, bits 4:0. Bits 4:0 of a write below 2 store 2,
       and above 16 store 16.
   * - ``0x03``
     - ``ROWS``
     - RW
     - ``0x0100``
     - R, rows per scan, bits 11:0. A write whose bits 11:0 are 0 stores 1.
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
     - Sticky flags, bits 12:0, below. Writing 1 clears a flag.
   * - ``0x07``
     - ``LABELS``
     - RO
     - ``0x0000``
     - Labels in use, bits 9:0.
   * - ``0x08``
     - ``PLOTS``
     - RO
     - ``0x0000``
     - Plots transferred on ``plot_*``, modulo 65,536.
   * - ``0x40`` to ``0x7F``
     - ``SHAPE``
     - RW
     - ``0x0300``
     - Threshold factor for shape index 0 to 63 (address less ``0x40``),
       unsigned 8.8.

A write to a read-only register answers done and changes nothing. Any other
address answers ``no such register``, and a write there changes nothing.

.. list-table:: Sticky flags in ``STATUS``
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``mwr_dropped``
     - A map word found the write queue full, or owed words ahead of it, and was
       replaced by an uninitialized word sent later.
   * - 1
     - ``mwr_lost``
     - A map word could not be owed, because 1,023 words were owed already or
       a fifth run of owed cells would have been needed. The word is lost. Words
       of the rows written for a short scan are lost under the rules of *Map
       streams and the DMA*.
   * - 2
     - ``mrd_discarded``
     - A map word was discarded because its row or column was not expected.
   * - 3
     - ``mrd_late``
     - A map word arrived after its cell had closed, or a held word's cell
       closed before the word reached its slot.
   * - 4
     - ``runs_dropped``
     - A sweep had more than 512 runs. The later runs were dropped.
   * - 5
     - ``labels_full``
     - A run needed a new label and none was free. The run was dropped.
   * - 6
     - ``merge_dropped``
     - A merge was dropped, so its two components can stay apart. This
       happens only when the runs of a sweep and the merges that it spilled need
       more than the 512 words of its run list (three spilled merges share a
       word), or when a spilled merge is still waiting as its list's next sweep
       begins.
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

Unless a word is lost with ``mwr_lost``, the block writes exactly R × 512 words in
every scan, R being ``ROWS`` as it was at the scan's north crossing. Rows 0 to R-1
come in order, and within a row the cells in the order in which they close, which is
range order from the nearest cell. The DMA gives them back in the next scan on
``mrd_*`` in the same order. No address is exchanged.

The block fetches each row's words from the start of the last sweep of the row
before. A taken word waits in an eight-word holding buffer until its slot is free
(its column has closed in the open row), and words behind it can pass. Because
``mrd_ready`` comes from a register, words first enter a two-word input queue,
and the rules below apply to a word as it leaves that queue, in stream order. A
word that goes into the holding buffer leaves the queue at most every other
cycle, since the threshold unit takes one word per two cycles. A discarded word
leaves it in any cycle. No word leaves in cycle 5 after a sweep's marker beat at
the pins, counted as in the plan, section *Latency*, because the row state changes
in that cycle. A word that leaves the queue before that cycle is judged by the old
row state, and one that leaves after it by the new. The DMA is expected to offer
words as fast as the block takes them.

The block checks the ``row`` and ``column`` fields of every word it reads, so that
a stream that has slipped finds its place again:

* A word of the row being fetched is taken. A word of the open row is still taken
  as a late word until the 4,096th beat of the row's last sweep.
* A word of a row already passed is discarded at full rate (stale), with
  ``mrd_discarded``.
* A word of a later row waits until that row is fetched, and stops the stream
  with at most two words in the input queue, which are used once their row is
  fetched.
* A word whose column already holds or has queued a word of its row is discarded
  with ``mrd_discarded``. One whose cell has closed is discarded with
  ``mrd_late``.
* A cell whose word did not come detects nothing in the row and is written as a
  new cell from its own moments.

Rows are compared along the order in which they are written: rows 0 to R-1 of a
scan, then row 0 of the next scan. With ``e`` the row being fetched, a word whose
four-bit ``row`` field equals that of one of the seven rows after ``e`` in this
order is of a later row, and any other word is of an earlier row (stale). In the
sweep of the north pulse the comparison still uses R of the scan that ended, and
the new R from the next sweep start. A row field that names more than one of these
rows is taken as the row being fetched first, then as the open row, then as a
later row. With R = 2 the DMA must therefore not offer a word before the last word
of its row has been written.

When a scan ends early (``scan_short``), the words of the rows it did not reach
are still in the read stream ahead of the next scan's row 0. The block takes them
at full rate and drops them without a flag, by their row field, until a word of
the row being fetched comes. A row that opens while another row is being fetched
clears every slot and every held word without a flag. This happens
when a scan begins at a sweep that starts a row, before the last row of the scan
was reached.

Words leave through a four-deep write queue. When a word cannot enter the queue
because ``mwr_ready`` has been low, it is not sent. The block owes such cells and,
once the queue has room, sends for each one an uninitialized word, in order and
ahead of later words. Later words join the owed words until none are left, so that
the order of the stream stays that of the cells. The owed words are kept as at
most four runs of consecutive cells and count at most 1,023 words. A cell that
would exceed either is lost with ``mwr_lost``.

The uninitialized rows of a short scan (plan, section *Sweeps, rows and scans*)
are sent from a run of their own, which is not one of the four. One of their words
falls due in each cycle, starting one cycle after a cell closing at the beat of the
north crossing would have entered the write queue. A due word that cannot enter
the queue is owed and counts towards the 1,023. When 1,023 words are owed and no
word leaves in that cycle, the first of these rows' words still to be sent is lost
with ``mwr_lost``, and the due word is owed in its place. A word that closes while
these rows are still being written is replaced. When a scan ends short while the
rows of the previous short scan still have words to send, its own rows are lost
with ``mwr_lost``.

The latency from the beat that closes a cell to ``mwr_valid`` of its word, both at
the pins, is given in the plan, section *Latency*, for an empty write queue. A
word queued behind others leaves later, one per cycle.

Plots
-----

``plot_*`` leaves through a four-deep queue. A plot that finds the queue full is
dropped with ``plot_dropped``, because the sample stream cannot be stopped. The
queue counts as full when four records remain after this cycle's transfer. The
closer takes a closed component every eight cycles, and the label table holds
its closures until the closer can take them, so no plot is lost before the
queue.

Resets
------

Each reset is asserted asynchronously and released through two synchronizer stages
on its own clock, unless ``test_mode`` is high. Count the rising edges of ``clk``
from the first one after ``rst_n`` rises, with ``rst_n`` meeting recovery to it. The
``clk`` domain leaves reset at edge 2. At edge 3 the port registers take the first
sample beat and ``mrd_ready`` rises, so a word offered in the cycle after edge 3 is
taken at edge 4. The ``ring_clk`` domain behaves the same on its own edges after
``ring_rst_n`` rises, and the first frame byte it takes is the one at edge 3. Each
domain also sees the other's reset through a synchronizer of its own, so that either
side sees the other in reset for at least two of its own cycles however short the
pulse.

No port accepts a transfer while the logic behind it is in reset:

* ``smp_*``: the port register of ``smp_valid`` is held low, so no beat is taken.
* ``mrd_*``: ``mrd_ready`` is low from the assertion until edge 3.
* ``mwr_*``, ``plot_*``: ``mwr_valid`` and ``plot_valid`` are low from the
  assertion until a word or record is queued.
* ``ring_*``: the node in reset takes no frame and ``ring_out_frame`` is low. A
  frame under way when the ring reset ends is dropped to its end.
* Register accesses: the node sees the ``clk`` side in reset from the second
  ``ring_clk`` edge after ``rst_n`` falls (the third when the fall misses the
  setup window of the first) until the fourth ``ring_clk`` edge after it rises.
  From the edge after the first of these to the last, it answers ``busy`` to an
  access still waiting for its acknowledge and to every request whose last byte
  arrives. A request whose last byte arrives at the fifth edge after the rise is
  carried out. The ``clk`` side sees the ring node in reset from the second
  ``clk`` edge after ``ring_rst_n`` falls (the third likewise) until the fourth
  ``clk`` edge after it rises, and takes no request in that time.

The three handshake outputs and ``ring_out_frame`` fall as soon as their reset is
asserted, at any time in the cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every register of the ``clk`` domain that has a reset takes its reset
       value, the configuration, both shape tables, ``STATUS``, ``LABELS`` and
       ``PLOTS`` included. Open components, queued and owed words, queued plots
       and the row state are lost. Column valid bits are cleared, so no bin
       detects until thresholds arrive. The SRAMs are not cleared, but the valid
       bits, label vectors and list counts that guard their words are. The block
       then waits for the next north crossing before it maps or detects, and
       fetches and places row 0's words meanwhile. The ring node keeps
       forwarding, and answers accesses with ``busy`` as above.
   * - ``ring_rst_n`` alone
     - The ring node drops any frame in progress and any pending request, sends
       no response for it, and drives ``ring_out_frame`` low. Frames passing
       through the node are lost while it is in reset. The ``clk`` side stops
       waiting for the request. A write that the ``clk`` side had taken before
       the ring reset reached it is done once. A write that it had not taken is
       not done. Nothing else in the ``clk`` domain changes, and no
       ``ring_collision`` is raised by the reset.
   * - Both
     - Both of the above. The block must see both resets after power-up, since
       a domain that was never reset starts from unknown state.

Where requests meet
-------------------

The tables list every place where two requests can meet on one port, register,
memory or queue, with the outcome. Where the order is free, the table says so. The
access schedules and budgets of the memories are in the plan, section *Memories
and access schedules*.

.. list-table:: Ports and registers
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Flag set and its clear in one cycle
     - The flag stays set.
   * - Flag set in the cycle of a ``STATUS`` read
     - The read returns the flags as they were before that cycle. The new flag
       stays set for the next read. ``LABELS`` and ``PLOTS`` are read the same
       way.
   * - Ring write and north crossing
     - The write goes into the pending copy. A write done in the cycle of the
       ``north`` pulse or later takes effect at the next crossing, and an earlier
       one at this crossing. Since the ring is asynchronous, which crossing a
       write near north meets is free.
   * - Shape table load at north and a word in the threshold unit
     - A word's slow threshold uses the table active two cycles after the word is
       taken and its fast threshold the table active three cycles after. A word
       taken two cycles before the load gets its slow threshold from the old
       table and its fast threshold from the new one.
   * - Forgetting factors and the cells of two scans
     - The update takes the new factors behind the last cell of the old scan, so
       every cell uses the factors of the scan in which it closes.
   * - Request for this node during its own access
     - The request is dropped without an answer or a flag.
   * - Frame start while the node sends its response
     - The frame is dropped, whatever its kind, and ``ring_collision`` is set.
   * - Response ready while a frame is forwarded
     - The forwarded frame goes first, also one whose first byte arrives on
       ``ring_in`` in the cycle in which the response would start, and the
       response waits for the output to be idle.
   * - Ring access and either reset
     - As in *Resets*: ``busy`` while the ``clk`` side is in reset, no answer when
       the ring node is reset.

.. list-table:: Map streams
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two words for one column of one row
     - The second is discarded with ``mrd_discarded``, or with ``mrd_late`` once
       the cell has closed.
   * - Late word of the open row and the close of its cell
     - A word placed before the cell's close read is used by the close. A word
       still held when its cell closes is dropped with ``mrd_late``.
   * - Next-row word and the close of its column
     - The word is placed no earlier than the cycle after the column's close
       read.
   * - Map word closing and owed words
     - The owed words leave first, and the closing word is replaced.
   * - Map word closing and a full write queue
     - The queue is full when it held four words at the start of the cycle,
       even if one leaves in that cycle. The word is replaced.
   * - Read stream and write stream
     - They share no port, queue or memory, and a stall of one never stops the
       other. A read word reaches the write stream only through its column's
       slot, as in the rows above.

.. list-table:: Memories
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - ``u_thr_row``: detector read and prefetch write
     - The read takes the port. The prefetch writes only in cycles without a
       read. A write to the column whose read is in flight, or whose beats are
       being compared, reaches the detector by a bypass, so the cell uses the new
       thresholds.
   * - ``u_acc_row``: read and write
     - Never in one cycle. The next cell's read comes at least one cycle after
       the write of the cell before.
   * - ``u_map_lo``, ``u_map_hi``: close read and word placement
     - A word is never placed in a cycle of a close read or of a threshold read.
       Outcomes are as under *Map streams*.
   * - ``u_run_list0``, ``u_run_list1``: five users
     - Priority: walker write, walker read, spill write, spill read, label
       rewrite (masked write of bits 63:55), feature-store read. The others
       wait, and a label rewrite also waits while a spilled merge waits to be
       written into that list. The feature store reads a run only after its
       write. A walker read of an entry before its rewrite is detected, and the
       merged labels due for release at the end of that processing are then
       kept one processing longer. Runs fill a list from entry 0 and spilled
       merges from entry 511 down. A run written into an entry that holds
       spilled merges drops the spilled merges of that list with
       ``merge_dropped``.
   * - ``u_parent``: merges, finds and the closure scan
     - Priority: link write of a merge, last-active write of a root's
       write-back, root write-back of a find, find read, closure-scan read. Reads
       wait. The root write-back of a find is skipped when a link or last-active
       write takes the port in the cycle the find ends, which costs only a longer
       find later. A scan entry rewritten while the scan holds it is ignored by
       that scan, so its label is neither closed nor released there.
   * - ``u_feature0`` to ``u_feature2``: read and write-back
     - All three share one address, except for a link, which reads the ranks of
       its two roots from ``u_feature1`` and ``u_feature2`` and writes a raised
       rank into both. The label table issues no read in the cycle before a
       write-back or a link's rank write, and holds a read of the root being
       written back until the write is done.

.. list-table:: Merges and closures
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Merge or add and a closure
     - Merges issue first, then adds. A closure takes a cycle that they leave
       free, once the closer can take its record. A closing root had no run in
       the sweep just processed, so no merge of the next processing names it.
   * - Merges of the next sweep and the running processing
     - A merge is done when it reaches the head of the merge queue, ahead of the
       adds of the running processing. One that names a label taken in the
       processed sweep whose first add is still queued waits, and the adds go
       ahead of it until that add is done. While merges of the processed sweep
       are spilled, its adds wait. A processing ends only when no merge of its
       own sweep is left in the queue or spilled.
   * - Merges under a backlog
     - With four or more merges queued, a merge of two roots outside the held
       component is linked at once, and the features of the root that lost are
       combined later, after the merges and adds. A processing ends only when no
       combine is owed.
   * - Release at closure and release by the closure scan
     - The closure's release goes first, and the scan's waits.
   * - Load checked for the span limit and closures
     - The load issues only once every closure of the last processing has
       issued and the closer can take a record, and nothing else issues while it
       is in flight. A split plot thus follows those closures.

.. list-table:: Queues and overflow
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Holding buffer full
     - The stream stops at the word that needs an entry until one frees.
   * - Owed words at their limit
     - A closing word that would be the 1,024th owed word, or would need a fifth
       run of owed cells, is lost with ``mwr_lost``. When a word of a short
       scan's rows falls due with 1,023 words owed and none leaving, one word of
       those rows is lost with ``mwr_lost``.
   * - More than 512 runs in a sweep
     - The later runs are dropped with ``runs_dropped``.
   * - No free label for a new run
     - The run is dropped with ``labels_full``.
   * - Merge and a full merge queue
     - The queue is full when it held 16 merges at the start of the cycle. The
       merge is spilled, as is every later merge until the spilled ones have
       been read back into the queue. A spilled merge is written as its two
       labels into the current run list, and the spilled merges are read back
       in their order, those of the older list first. A sweep can spill all its
       merges, and none is lost while its runs and a third of the merges that it
       spills in one burst fit in 512 entries.
   * - Plot and a full plot queue
     - The plot is dropped with ``plot_dropped``.
   * - Plots that close after the same sweep
     - Their order on ``plot_*`` is free.
   * - Sum beyond its width
     - The sums stop at their largest values, the plot has ``saturated`` and
       ``sum_saturated`` is set.
