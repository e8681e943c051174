Clutter-map detector and plot extractor
=======================================

The ``cmd`` block is the detector of the radar processor. It takes two 16-bit
magnitudes per ``clk`` cycle, keeps a clutter map of two gamma hypotheses per cell
in external memory, detects the bins that exceed both hypotheses' thresholds, and
groups the detections into plots. It is built flat on IHP SG13G2 with ten
single-port SRAMs, at 115 MHz (8.70 ns) for ``clk`` and 20 MHz for ``ring_clk``.
The ports, registers, record layouts and reset behaviour are given in the interface
document (*Interface of the cmd block*). This document gives the function exactly
enough for the reference model, and the structure, schedules and budgets of the
implementation.

Data flow
---------

.. code-block:: text

   smp_* --> sample_input --> detector ----------------> run_builder --> run_walker
                 |   |          ^  (thresholds)              |              |
                 |   |          |                       run lists      merge queue
                 |   +--> accumulator --> map_update --> mwr_*           |
                 |                          ^                  label_table / feature_store
   mrd_* ----> map_prefetch --------------+                          |
                 |                                              plot_closer --> plot_*
                 +--> threshold_unit --> detector (threshold row)
   ring_* <--> ring_node <==> control_registers (configuration, shape table, status)

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Job
     - Memories
   * - ``sample_input``
     - Port registers, sweep header, row and scan sequencing, column counter
     -
   * - ``detector``
     - Compares each bin with both thresholds of its column
     - ``u_thr_row`` 512x32
   * - ``accumulator``
     - Sum and sum of squares per cell over the sweeps of a row
     - ``u_acc_row`` 512x64
   * - ``map_prefetch``
     - Checks and holds the next row's map words, column valid bits
     - ``u_map_lo`` 512x64, ``u_map_hi`` 512x32
   * - ``threshold_unit``
     - Shape index, table factor and thresholds of each arriving word
     -
   * - ``map_update``
     - Moment update, hit history, map word out, write queue
     -
   * - ``run_builder``
     - Runs of detected bins with their amplitude sums
     -
   * - ``run_walker``
     - Overlap of the current sweep's runs with the previous sweep's, labels
     - ``u_run_list0``, ``u_run_list1`` 512x64
   * - ``label_table``
     - Union-find, free labels, open and closed state
     - ``u_parent`` 512x16
   * - ``feature_store``
     - Feature sums per label, merges
     - ``u_feature0`` to ``u_feature2`` 512x64
   * - ``plot_closer``
     - Closure, two centroid divisions, plot record, plot queue
     -
   * - ``ring_node``, ``control_registers``
     - Ring protocol, register bridge, configuration, shape table, status
     -

Sweeps, rows and scans
----------------------

A sweep is 4,096 beats of two bins (8,192 bins). Bin ``i`` of beat ``b`` is
``2b`` (low half of ``smp_data``) or ``2b+1``. A map cell is 16 bins, which is
8 beats, by the sweeps of one row, so a sweep crosses 512 cells. Range cell
``k = i / 16`` of a sweep lies in map column ``c = (k + o) mod 512``, where ``o``
is the ``smp_offset`` of the first sweep of the row and is held for the row.

A scan runs from one north crossing to the next, and is divided into rows of K
sweeps, numbered from 0 at north. Every scan has exactly R rows in the map streams.
K, R and the rest of the configuration are taken from the pending registers at the
sweep where a scan begins (the ``north`` pulse). The rules below decide, when each
sweep starts, which row it belongs to and whether it is the row's last sweep. All
cells of a row close during its last sweep, so this must be known when that sweep
starts.

For each sweep, with azimuth ``a``, the previous sweep's azimuth ``p`` and
``step = (a - p) mod 4096``:

* ``cross`` is true when a previous sweep exists since reset and ``a < p``.
* If the previous sweep was not the last of its row (a row is open):

  - if ``cross``, the sweep is the last of the open row, and the next sweep
    begins a scan (*early north*, see below);
  - otherwise it joins the row, and it is the last if it is the K-th sweep of the
    row or if ``a + step >= 4096`` (north predicted before the next sweep).

* Otherwise a row begins:

  - if ``cross``, or an early north is pending, a scan begins and the row is row
    0 (``north`` pulse, configuration applied);
  - else if the previous row was row ``r`` of this scan and ``r + 1 < R``, the
    row is ``r + 1``;
  - else the sweep is not mapped (``scan_long``), and no row begins.

  The sweep is the last of the new row under the same two conditions as above
  (K-th sweep, with K at least 2, or north predicted).

* After reset no sweep is mapped until the first ``cross``, and these sweeps set
  no flag.

A sweep that is not mapped detects nothing and adds to no cell. It still passes
through the plot extractor, as a sweep without runs.

When a scan ends after row ``r`` with ``r + 1 < R`` (``scan_short``), rows
``r + 1`` to ``R - 1`` are written as uninitialized words (``init`` low, moments
and hits zero, ``row`` and ``column`` as for a full row, range order from the
offset of row ``r``), after the last word of row ``r`` and before any word of the
new scan. Their words in the read stream are taken and dropped without a flag.
These words leave at one per cycle as the write queue allows. After a scan that
is short by more than seven rows, the first words of the next scan would leave
beyond the latency limit, so they are replaced by uninitialized words and
``mwr_dropped`` is set, and their map data is lost. This only happens after a
change of K or of the antenna speed that R does not follow.

Early north keeps every row's last sweep known at its start: the sweep that
crosses north unannounced is counted in the row that was open, and the new scan
begins with the sweep after it. With north one sweep late, the predicted last sweep
closes the row, the next sweep begins a row of its own (again predicted last), and
the scan begins at the crossing.

Detection
---------

For bin ``i`` with magnitude ``x`` in column ``c`` of a mapped sweep, the bin
detects when ``CONTROL.detect`` is set, column ``c`` holds a word of the row
(``valid[c]``), and ``x > thr_slow[c]`` and ``x > thr_fast[c]``. Thresholds are
16 bits, and a column whose word is uninitialized has both at 65,535, so it
cannot detect.

The detector reads ``u_thr_row`` once per cell, one slot ahead, and passes the
thresholds through a bypass from the threshold unit when the entry for the
column is written later than that read (see *Map prefetch*).

Accumulation
------------

For each range cell ``k`` of a mapped sweep, over its 16 bins:

* ``s = sum(x)``, 20 bits
* ``q = sum(x * x >> 8)``, 28 bits
* ``h = OR(detect)``

and over the ``n`` sweeps of the row so far ``S = sum(s)`` (24 bits),
``Q = sum(q)`` (32 bits), ``H = OR(h)`` and ``n`` (5 bits). The first sweep of a
row starts the sums from zero. ``u_acc_row`` holds S, Q, H and n per column
between sweeps.

Map update
----------

When a cell closes in the last sweep of its row, the engine forms its new word
from S, Q, H, n and the cell's old word, if one came. Integer arithmetic,
``>>`` is a floor shift of a two's complement value:

.. code-block:: text

   rn  = (65536 + n/2) / n                 # 17 bits, n = 1..16, integer division
   mu  = min((S * rn + 2^17) >> 18, 2^18 - 1)   # mean magnitude, 16.2
   nu  = min((Q * rn + 2^22) >> 23, 2^21 - 1)   # mean square / 2^11

   if no old word, or old.init == 0:
       mean = mu, square = nu for both hypotheses, hits = 0
   else:
       hits = {old.hits[2:0], H}
       for each hypothesis with factor alpha (ALPHA_SLOW or ALPHA_FAST):
           if hits != 0:
               mean, square unchanged
           else:
               mean   = clamp(m + ((alpha * (mu - m) + 2^15) >> 16), 0, 2^18 - 1)
               square = clamp(v + ((alpha * (nu - v) + 2^15) >> 16), 0, 2^21 - 1)

   new word: column, row (low 4 bits), init = 1, hits, both hypotheses

``m`` and ``v`` are the old word's mean and square for that hypothesis. The
factors are those active in the scan in which the cell closes. Note that H can
only be set in a cell that had thresholds, which means an initialized old word.

Thresholds
----------

The threshold unit makes both thresholds from every word that the prefetch
takes. The slow hypothesis's threshold uses the shape table that is active two
cycles after the word is taken, and the fast one's the table active three cycles
after, so a word taken two cycles before the table loads at north gets its slow
threshold from the old table and its fast one from the new. For a word with
``init`` high, for each hypothesis with mean ``m`` and square ``v``:

.. code-block:: text

   L(0) = 0
   L(x) = 8 * p + f      # p = index of the leading one of x, f = the next three bits below it
                         # (padded with zeros when p < 3)
   index = clamp(L(v) + 120 - 2 * L(m), 0, 63)
   thr   = min((m * SHAPE[index]) >> 10, 65535)

The index is eight times log2 of ``E[x^2] / E[x]^2``, which is 1 + 1/shape for a
gamma distribution. A word with ``init`` low, or marked uninitialized by the
wrap rule below, gives 65,535 for both.

Map prefetch
------------

Each column has a slot in ``u_map_lo`` and ``u_map_hi`` (96 bits) and a valid
bit in flip-flops (512, cleared by reset). During row ``n`` the slots hold row
``n``'s old words. A slot becomes free when its cell closes in the last sweep of
row ``n`` and its word has been read for the update. Row ``n+1``'s word for the
column is then written into it, its thresholds into ``u_thr_row``, and the valid
bit is set again.

The read stream of row ``n+1`` comes in the range order of the previous scan,
which is rotated against the current one by the own-ship motion over a scan. A
word whose slot is not yet free waits in an eight-word holding buffer, with its
thresholds already made, and the words behind it can pass. The block therefore
keeps up with a rotation of up to 7 cells in either direction without stopping
the stream. A larger rotation fills the holding buffer and stops ``mrd_ready``
until slots free, so some words arrive after the cells that needed their
thresholds. For a cell whose slot frees at the last beat of row ``n`` and which
opens row ``n+1`` two cycles later (offset step of -1 between rows), the detector
takes the thresholds by a bypass from the holding buffer or the write pipeline.

A word is checked against the row being fetched, as the interface document says
(stale rows discarded, later rows held off, duplicates and late words discarded).
The block counts the words of each row in the stream. The first word of a row
in the stream, taken or discarded as late, gives the offset
``ow = column - position`` at which that row was written. When
the row opens with offset ``o`` and ``d = o - ow``, taken modulo 512 as a signed
value from -256 to 255, is not zero, the cells whose range cell wrapped since the row was written are marked uninitialized: for
``d > 0`` the columns ``ow`` to ``ow + d - 1``, for ``d < 0`` the columns
``ow + 512 + d`` to ``ow + 511`` (modulo 512). Their thresholds are 65,535 and
they close as new cells. The rule is applied to words already taken when the row
opens and to later words of the row as they arrive. It is meant for steps of up
to 7 cells, and holds for any step.

Map write
---------

Words leave through a four-deep queue to ``mwr_*``. A cell that closes while the
queue is full, or while replacement words are owed, is owed a replacement word, as
the interface document describes. Every scan thus writes exactly R x 512 words
unless words are lost with ``mwr_lost``.

Latency
-------

The latency limit is 15 cycles from the beat that closes a cell, at the pins, to
``mwr_valid`` of its word at the pins. Old words and the accumulated sums of the
earlier sweeps are read before the closing beat. The closing beat is at the pins
in cycle 0, and each row gives the cycle at the end of which a stage's register
loads.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - 2 engines
     - 1 engine
   * - ``smp_*`` port register
     - 1
     - 1
   * - Beat decode (index, column, row flags), squares, first stage
     - 2
     - 2
   * - Squares, second stage
     - 3
     - 3
   * - Cell sums of the sweep, closing beat included
     - 4
     - 4
   * - Row totals S and Q from ``u_acc_row`` data held beside the macro,
       reciprocal of n, old-word read issued
     - 5
     - 5
   * - S x rn and Q x rn: carry-save tree with the rounding constant as a row,
       then the low and the high half of the final add
     - 6 to 8
     - 6 to 8
   * - Clamp and difference from the old moments
     - 9
     - 9 (slow), 10 (fast)
   * - Forgetting multiply: carry-save tree holding the rounding constant and the
       old moment times 2^16, then the final add
     - 10, 11
     - 10, 11 and 11, 12
   * - Saturate
     - 12
     - 12, 13
   * - ``mwr_*`` output register (head of the write queue)
     - 13
     - 14

With one engine the two hypotheses share one datapath and issue in consecutive
cycles, so the fast hypothesis finishes one cycle later. Both meet the limit, with
two cycles to spare for two engines and one for one. An empty write queue is
assumed. A word queued behind others leaves later, one per cycle. Detection is
made at stage 5, because the thresholds of cell 0 can only be read once the sweep
header has been decoded. The hit flag is needed only at the end of the chain, so
this costs no latency.

Plot extractor
--------------

Runs
~~~~

A run is a maximal set of consecutive detected bins of one sweep, with its first
bin ``start``, last bin ``end`` and amplitude ``amp``, the sum of its magnitudes.
At most one run ends per beat. Only the first 512 runs of a sweep are kept, and
later ones are dropped with ``runs_dropped``. A run of the current sweep overlaps
a run of the previous sweep when ``start_c <= end_p`` and ``start_p <= end_c``.
The previous sweep is the one before in time, mapped or not.

A component is a set of runs joined by overlaps. It closes after the first sweep
that has no run overlapping it, and its plot is then computed from the sums of
its runs:

.. code-block:: text

   A    = sum(amp)                               # 32 bits, saturating
   RM   = sum(amp * (start + end))               # 46 bits
   AM   = sum(amp * ((azimuth - first_azimuth) mod 4096))   # 44 bits
   range   = (RM * 4) / A                        # 13.3 bins, integer division
   azimuth = (first_azimuth * 16 + (AM * 16) / A) mod 65536  # 12.4

``first_azimuth`` is the azimuth of the component's first sweep. The other fields
are defined in the interface document. If A would exceed 2^32 - 1, or RM or AM
their widths, the sums stop at their largest values and the plot has
``saturated``. The azimuth centroid of a component that extends over more than a
full turn of azimuth is not defined.

A component whose span reaches 4,095 sweeps is closed with ``split`` at the sweep
that would make it 4,095: its plot is sent without that sweep's runs, and the
component goes on as a new one from that sweep, with ``continued``.

Labels
~~~~~~

Each component has a root label (0 to 511). A run is written into the current
run list with a label:

* A run that overlaps no previous run takes a free label. If none is free it is
  dropped with ``labels_full``. Which free label is taken is not visible outside.
* A run that overlaps previous runs takes the label stored with the first of them,
  and a merge of its label with the label of each further one is queued.

The labels stored in the lists need not be roots. ``u_parent`` holds, for each
label that is not a root, a parent label. A find follows parents to the root at
one SRAM read per hop (two cycles). A root flag per label in flip-flops makes a
find on a root free. After a find of two or more hops, the root is written back
into the starting label, so the next find from it takes one hop. The write-back
is skipped when a merge's link write or a root's last-active write takes
``u_parent`` in that cycle, which costs only the shortcut.

A merge joins two roots. The root of lower rank goes under the other, and equal
ranks put the merged label under the held root and raise its rank. The rank is
kept with the root's features, in word 2 and again in word 1, and stops at 7. A
root of rank 7 has at least 128 labels under it, so at most four exist, and a
tree is at most 10 levels deep. The write-back keeps repeated finds short. The
features of the root that the current run joins are held in registers while
further components join it, so a run that bridges many components costs one read
per joined component and one write at the end.

A merge of two roots outside the held component costs a switch, about five
cycles. When four or more merges are queued, such a merge is linked at once
instead, unless the next merge shares its first label (a bridge, which the
switch serves better):

* The link reads both ranks in one cycle, one root's from ``u_feature1`` and the
  other's from ``u_feature2``, puts the lower rank under the higher (the first
  root on a tie), writes the link into ``u_parent`` and, on a tie, the raised
  rank into both words. It takes two cycles and no switch.
* The loser is marked *owed* in a 512-bit vector and keeps its features at its
  own address. Adds and finds reach the winner through the link at once.
* A combine takes the owed labels in label order, in cycles that merges and adds
  leave free: a find to the loser's root, a switch to that root unless it is
  held, and a read of the loser's features, which are added as a merge adds them
  (older first azimuth, AM moved, span limit checked), without a link.
* A link may name a root of the latest link still in flight. The feature store
  forwards that link's result (loser, winner, new rank), so a chain of merges
  two beats apart is linked at the same rate. Any other operation that names a
  root of a link in flight waits until the link has landed.

When two components merge, the merged first azimuth is that of the older
component, the one whose first sweep is further back (larger
``(sweep - first_sweep) mod 4096``, the older root on a tie). Only the younger
component's AM is moved, by ``A_young * ((first_azimuth_young -
first_azimuth_old) mod 4096)``, which is never negative. Moving by the difference
of first azimuths without choosing the older reference puts the centroid up to
half a turn away when the younger component is met first.

Label life cycle
~~~~~~~~~~~~~~~~

A label is in use from its allocation to its release, and at most 512 are in use
at once. This counts every label that a stored run or a parent can still refer
to, which are the labels of the components open in the previous and the current
sweep.

* Allocation: by the walker, for a run that overlaps nothing. The walker takes
  the head of a queue of four free labels, which a two-stage search over the
  in-use flags refills at one label per cycle. A label is marked in use when it
  enters the queue, so the search cannot offer it twice, but ``LABELS`` counts it
  only once the walker has taken it. A released label can be offered again three
  cycles after its release.
* Merge: the label goes under another root and stays in use, because runs of the
  previous and current sweep still carry it. A linked label also keeps its
  features until they have been combined.
* Release of merged labels: a label merged by a run of sweep ``t`` is released
  when the processing of sweep ``t + 1`` ends, whether the merge was done in the
  processing of ``t`` or, ahead of its adds, in that of ``t - 1``. By then
  neither run list holds a run that carries it, and every label under it was
  merged no later, so it is released too.
* Release at closure: a root that closes after sweep ``t`` is released when the
  processing of sweep ``t`` ends, once its features have been read for the plot.

The processing of a sweep ends when all its runs have been added, all its merges
done and no combine is owed. It does not wait for the next sweep, so plots also
leave during a pause of the samples. With sweeps back to back this is at most D
cycles after the next sweep's first beat, with D given under *Budgets*. The number
of runs dropped by ``labels_full`` is exact for runs that end outside those first D
cycles.

Processing order
~~~~~~~~~~~~~~~~

The run list is the queue between the walker and the feature store, so no run
waits in flip-flops. The builder writes each run once, with its label, into the
current list. The feature store reads the runs back from that list in the cycles
that the builder leaves free, through a register and a 4-deep queue, finds each
label's root, and adds the run's sums to the root's features. Merges from the
walker wait in a 16-deep queue and are done ahead of the adds. A merge pushed into
an empty queue reaches its head two cycles later.

A burst of merges can outrun the queue, since merges that need finds or links take
two to five cycles each and can come one per beat. A merge that finds the queue
full is spilled instead, and so is every later merge until the spilled ones have
been read back:

* A spilled merge is written into the current list as the two labels that the
  walker saw, three merges to a word, from entry 511 down, while the runs of the
  sweep fill the list from entry 0. A 4-deep queue holds it until the list's port
  is free. A beat that spills ends no run, except the last beat of the spilling
  run, so that queue should never hold more than two merges; in the bench it
  holds one at most (``make processing-bound``). A merge that finds it full
  would be dropped with ``merge_dropped``.
* The spilled merges are read back in their order, those of the older list first,
  by one run-list read each, into a 4-deep buffer ahead of the merge queue. A
  read is issued only with room in that buffer.
* While merges of the processed sweep are spilled, its adds wait, so that a run's
  merges still come ahead of its add, which marks the merged root active. Its
  processing also waits for them.
* A list keeps its spilled merges until the sweep after next begins to fill it,
  and they are all read back before the processing of their sweep ends, at most
  D cycles after the next sweep's first beat. A merge is lost, with
  ``merge_dropped``, only when a sweep's runs and its spilled merges need more
  than the list's 512 words. The words of spilled merges are free again only
  once all of them have been read back, so a sweep of n runs has room for
  3 (512 - n) merges spilled in one burst. The most that a bench run holds is 200
  merges beside 255 runs, against room for 771.

The merges of sweep ``t + 1`` do not wait for the processing of sweep ``t`` to
end. They are done as they reach the head, ahead of the remaining adds of ``t``.
Their roots all have runs in ``t``, so the sums come out the same as if the merges
followed those adds. For AM this holds for components within one turn of azimuth,
because an add after the merge takes its offset from the older first azimuth
directly. A label taken in sweep ``t`` has no features until its first add, so a
merge that names such a root waits at the head, and the adds go on until that one
is done.

A combine adds a loser's features after adds that went to the winner. The sums
are the same as if the merge had come first, for the same reason. The loser's
first azimuth is compared with the root's when they are combined, and AM of the
younger is moved then. A root with owed losers never closes with them owed,
because a processing ends only when no combine is owed, and a linked label is
released no earlier than a merged one.

When the processing of sweep ``t`` ends, every root that had a
run in sweep ``t - 1`` and none in sweep ``t`` closes, and the closer reads its
features, divides and queues the plot.

Memories and access schedules
-----------------------------

Every SRAM is single-port, and every read is captured in a register beside the
macro, so data read in cycle t is used in cycle t+2. The schedules below give,
for each macro, who reads and writes it and what happens where a read and a write
of one address meet. Budgets count accesses in one sweep of 4,096 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Macro
     - Schedule
     - Read and write of one address
     - Worst accesses per sweep
   * - ``u_thr_row``
     - Detector reads each cell's thresholds at stage 2 of its first beat, in
       every accepted sweep. The prefetch writes a word's thresholds when it
       places the word, never in a read cycle (it is warned one cycle ahead).
     - A write to a cell whose read is in flight goes into the detector's cell
       context. A write in the cycle of the compare is bypassed into it.
     - 512 reads, 512 writes
   * - ``u_acc_row``
     - Read at stage 2 of each cell's fifth beat, except in a row's first sweep.
       Written at stage 6 of the cell's last beat, except in the row's last sweep.
     - Never meet: the next cell's read is at least five beats later.
     - 512 reads, 512 writes
   * - ``u_map_lo``, ``u_map_hi``
     - Read when a cell closes (stage 5 of its last beat in the row's last
       sweep). Written when a word is placed, never in a close-read or
       threshold-read cycle.
     - A late word of the open row written before the close read is seen by it.
       A next-row word is written no earlier than the cycle after its column's
       close read.
     - 512 reads, 1,024 writes (after a north that clears the slots)
   * - ``u_run_list0``, ``u_run_list1``
     - The walker writes each kept run once, in the cycle after its end beat,
       into the current list, and reads the previous list ahead at up to one word
       per cycle. Spilled merges are written into the current list from entry
       511 down, one masked write each, and read back from either list. The
       feature store reads runs back and rewrites their root label (masked write
       of bits 63:55). Priority: walker write, walker read, spill write, spill
       read, label rewrite, feature-store read.
     - The feature store reads a run only after its write. A walker read of an
       entry before its rewrite is detected, and the merged labels are then kept
       one processing longer.
     - 3,066 per list (512 writes, 508 walker reads, 511 spill writes, 511
       spill reads, 512 reads and 512 rewrites)
   * - ``u_parent``
     - Link writes at merges and links (up to one per cycle), last-active writes
       at a root's write-back, find reads (one per hop, also for combines), and a
       scan of 512 reads after each processing that finds the closing roots.
       Priority in that order. A find's root write-back yields to the first two
       and is then dropped.
     - A scan entry rewritten while its read is in flight is ignored by the scan.
     - About 2,600 (one run bridging 512 components: 511 link writes; 511
       links and their combine finds)
   * - ``u_feature0`` to ``u_feature2``
     - One address in all three, except for a link, which reads ``u_feature1``
       at one root and ``u_feature2`` at the other and writes a raised rank into
       both in its execute stage. Read one cycle after an operation issues,
       written back when it executes. The label table leaves the port free in the
       cycle before a write-back or a link's execute stage, and holds reads of a
       root being written.
     - A read of the root being written waits for the write. A root named by a
       link in flight is read only by a further link, which gets its rank
       forwarded.
     - 1,024 for 512 runs to separate roots, 511 reads for one run bridging 512
       components, 512 closure reads. A link takes one read and at most one
       write, its combine one read and a switch (one write, one read) unless
       the root is held.

The processing of a sweep (all its adds, merges and combines) ends at most D
cycles after the next sweep's first beat. An add to a root other than the held
one takes a slot every 4 cycles, so D is about 12 cycles plus 4 for each such add
left at the sweep end, plus about 4 for each find hop. Merges of the next sweep
done meanwhile add their own cycles, about 2 for each merge into the held root and
about 11 for each link, whose combine comes after the adds. Links occur only while
four or more merges are queued and never for a bridge. A spilled merge is pushed
back into the queue only while at most one merge waits there, so that a burst read
back from the list is merged into held roots instead of being linked.

We measure D with ``make processing-bound``, which runs every bench run with a
probe on the walker and the label table and takes the largest D over sweeps that
follow each other back to back:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Bench run
     - Largest D
     - Load at the sweep end
   * - ``pairs``
     - 2,832
     - the late burst of 255 merges from beat 3,584, with up to 200 merges
       spilled at once beside 255 runs
   * - ``labels``
     - 1,640
     - merge bursts of the label scenarios
   * - ``status``
     - 1,283
     - the bridge in the first beats, with up to 155 merges spilled beside 200
       runs
   * - ``runs``
     - 645
     - dense runs in the last beats
   * - others
     - 5 or less
     - no burst near a sweep end (the bridge run has no sweeps back to back)

With the spilled merges pushed whenever the queue had room, the late burst was
linked and combined and took 3,938 cycles.

Patterns that lose runs
~~~~~~~~~~~~~~~~~~~~~~~

The required patterns (a run every beat for 512 beats continuing the previous
sweep, one run bridging 512 components followed by a dense sweep, the component
with 256 runs behind 256 isolated runs, and sustained clutter) lose nothing in the
unit simulation of the plot extractor. The following do, and stay listed:

* Sweeps n-1 and n with 512 separate runs each in their last 512 beats, and
  sweep n+1 with 512 in its first 512: n+1's runs find no free label, because
  1,024 components are open at once. The closures after sweep n free labels at
  one per 8 cycles, so a further dense sweep loses 448 more.
* A new label needed within the first D cycles while labels merged in the last
  processing are still held: one run lost after a bridge followed by dense sweeps.

Size
----

The first synthesis (run ``count-1``) gave 74,460 cells and 13,551 flip-flops with
one update engine, and 78,383 cells with two. ``UPDATE_ENGINES`` is therefore 1,
and the update engine alternates the two hypotheses. The first estimate of about
32,000 cells and 8,000 to 9,000 flip-flops is replaced by these figures. The
largest units are the label table (19,344 cells, its label vectors and
selections), the update engine (14,686, its multipliers, since the kit has no
full-adder cell) and the feature store (10,172).

Floorplan and sizes
-------------------

The outline is a rectangle of 1.7:1, wide side south, at 52% utilization of the
core by standard cells and macros. The ten macros take 1.255 mm2 (seven of
784.48 x 191.34 um, two of 416.64 x 191.34 um and one of 236.8 x 191.34 um).
Until RTL freeze the core was derived from each synthesized netlist, from its
cell area A without the buffers that ABC leaves, grown by 30% for scan, the clock
tree and timing repair: ``core = (1.30 A + 1.255 mm2) / 0.52`` (5.825 mm2 in run
``place-1``, 5.940 mm2 in ``route-5``).

At RTL freeze the outline is fixed from the routed block instead. In run
``route-5`` the standard cells take 1.948 mm2 after scan, the tree, repair and the
ECO, without fill:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Width x height (um)
     - Area (mm2)
   * - Core at 52%: (1.948 + 1.255) / 0.52
     -
     - 6.160
   * - Core at 1.7:1
     - 3,236 x 1,904
     - 6.160
   * - Core on the grid: 6,742 sites of 0.48 um, 504 rows of 3.78 um
     - 3,236.16 x 1,905.12
     - 6.165
   * - Die: 7.20 um and 7.56 um margins, on the same grid
     - 3,250.56 x 1,920.24
     - 6.242

The die's aspect is 1.693. The flow takes the core as ``CORE_SIZE`` and no longer
derives it from the netlist.

.. code-block:: text

    north (no pins)
    +---------------------------------------------------------------------+
    | acc_row (R0)         feature0 (R0)               feature1 (R0)      |
    |                                             feature2 (MX)  parent   |
    |  accumulator, run builder,                  run_list1 (R0)          |
    |  detector, update engines,                  run_list0 (MX)          |
    |  threshold unit            walker, labels, feature datapath         |
    |     thr_row (MX)   map_hi (MX)   map_lo (MX)       plot closer       |
    | samples      map read     clk    map write        plots             |
    +---------------------------------------------------------------------+
    south (382 pins)                                       ring, resets, scan: west

* The south tier holds only the threshold row and the prefetch macros, pins
  facing north. Metal1 to Metal4 are blocked over a macro and Metal5 runs east to
  west, so the south pins need channels of 80 to 100 um between and beside the
  south macros. The macros start 100 um from the west edge, with 100 um between
  them, and the plot closer's pins have no macro in front of them.
* The accumulator row and two feature macros line the north edge, pins facing
  south. The run lists, the third feature macro and the parent table stand in the
  east around the walker, labels and feature datapath, so that the walker's loop
  and the union-find hop stay short.
* Macros use R0 and MX only, with a halo of 20 um and channels of at least 40 um.

An SRAM read at the slow corner takes 6.42 to 6.59 ns from the clock to
``A_DOUT`` for loads of 1 to 34 fF. With the 5% late derate this is at most
6.92 ns, and the capture flop's setup of about 0.4 ns brings it to 7.3 ns, against
8.44 ns of the period left after uncertainty. The remaining 1.1 ns covers the skew
between the macro's clock pin and the capture flop and one 2:1 multiplexer, but
no wire across the block, so every read is captured by a register placed beside
the macro. Left to itself the placer moves those registers towards their loads,
up to 500 um from the pins (run ``route-2``), so the flow holds each one in front
of its output pin through global placement.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Contents
   * - ``clk``
     - 8.70 ns
     - 40 ns
     - Everything but the ring node
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - Ring node and its half of the register bridge

The clocks are asynchronous. Register accesses cross by a request and acknowledge
handshake with held data, the request and acknowledge through two-stage
synchronizers. Every crossing is bounded by ``set_max_delay -ignore_clock_latency``
of one ``clk`` period with ``set_false_path -hold``, and no clock groups are used.
Each domain's reset is asserted asynchronously and released through a
``reset_sync``. Each domain's reset also reaches the other domain through a
``reset_sync`` and a ``sync_bit`` of its own there, so that either side sees the
other in reset for at least two of its own cycles, and both edges of that view
fall on its own clock. After ``rst_n`` the ``clk`` side takes requests only once
the ring node's view of the reset, passed back through a ``sync_bit``, has risen
and fallen.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) switch the shape table,
the configuration registers and the update engines. ``scan_en`` drives their test
enable. In ``shift`` both clocks run at 25 MHz and ``scan_en`` and ``test_mode``
are held at 1. ``test_mode`` bypasses the reset synchronizers. There are eight
scan chains on ``clk`` and one on ``ring_clk``, stitched by location.

Each clock has one tree, built after placement with leaf clusters of at most
eight sinks within 100 um (the kit's fanout limit of 8 binds clock nets too),
buffers 200 um apart on the trunks and balanced levels, so that the branches
behind the clock gates land with the free ones. The SRAM clock pins hang on the
same tree. The constraints are read again after the tree, so that port budgets
count from the mean clock arrival at the registers, and hold is repaired at the
fast corner from then on. On the ``place-2`` database the tree put 90% of the
register clock pins of ``clk`` within 0.33 ns of each other (run ``cts-0``).

RTL freeze
----------

The RTL was frozen at commit a9fd436, the RTL of the first full pass to GDS.
Every later change to ``rtl/`` names, in its commit message, the report line, the
review finding or the failing test that calls for it.
