Design review
=============

The plan of the block was reviewed against the requirements by working concrete
cases through it. The findings below were fixed in the plan before design work
started (R1 to R12). A second reading of the plan gave four more cases (C1 to
C4), which are handled as shown. No requirement was eased. The last column names
the testbench run (``+test=NAME``) or flow run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Words tagged only by column. A K change at north, one dropped map word,
       a ``clk`` reset in mid-scan or one more sweep in a scan shifts every later
       row against the DMA stream, silently and for good.
     - Words carry the low four bits of their row and their column. Every scan
       writes exactly R rows. The reader discards stale words, holds off early
       ones and finds its place again.
     - ``rows`` (K change at north, one sweep more and one fewer), ``stall`` (dropped word), ``resets`` (``rst_n`` in mid-scan)
   * - R2
     - high
     - The short last row before north was only known to be last at the next
       header, up to 4,096 cycles after its cells had to close.
     - The last sweep of a row is decided when it starts (K-th sweep, or north
       predicted from the last azimuth step). An unannounced north crossing is
       the last sweep of the open row.
     - ``rows`` (K = 5, north on time, early and late)
   * - R3
     - high
     - Offset step of -1 between rows: the column that closes at the last beat
       of row n opens row n+1 two cycles later, but its new thresholds could only
       be made after its slot freed.
     - Thresholds are made from each word on arrival, also in the holding
       buffer, and reach the detector by a bypass.
     - ``offsets``
   * - R4
     - high
     - The walker ran at half the builder's rate behind a 16-run queue, and a
       run bridging 512 components took over 1,000 parent cycles and 1,533
       feature accesses.
     - Runs go straight into the run list, which is the queue. Root flags in
       flip-flops, merged features held in registers, access budgets per sweep.
     - ``runs``
   * - R5
     - high
     - A sweep in the first cycle after reset read unwritten threshold entries,
       and row 0's cells closed without old words.
     - Valid bit per column, cleared by reset. No detection without thresholds.
       A cell without an old word closes as a new cell.
     - ``resets`` (a sweep in the first cycle after each reset)
   * - R6
     - high
     - A south tier of four macros left about 220 um for all south-edge signals
       while Metal1 to Metal4 are blocked over the macros.
     - Only the threshold row and the prefetch stand in the south tier, with
       channels of 80 to 100 um above the pin groups.
     - Global route of run ``place-1``
   * - R7
     - medium
     - A separate header beat made back-to-back sweeps 4,097 cycles.
     - Azimuth and offset arrive on sideband pins with the first beat.
     - ``workload`` (``FIGURE sweep_cycles``)
   * - R8
     - medium
     - A far-range cell that wraps to the nearest range keeps its far-range
       moments, is hit every scan, never updates and gives a false plot every
       scan.
     - Columns whose range cell wrapped since the row was written close as new
       cells and give no thresholds.
     - ``offsets``
   * - R9
     - medium
     - Components starting at azimuth 4,090 and 2 joined at 10. Adding sums
       taken against different first azimuths moves the centroid.
     - Each label keeps its first azimuth, and the sums are moved to one
       reference on a merge (see C2 for which one).
     - ``centroid``
   * - R10
     - medium
     - A ring write while ``rst_n`` is low was applied after release, and a
       ring reset just after a request cleared the held data so that K became 0.
     - Each domain's reset state reaches the other. Accesses to a domain in reset
       answer busy. Held data has no reset.
     - ``resets``
   * - R11
     - medium
     - Sweep s-1 with 512 separate runs and sweep s with 512 runs touching none:
       the first new run needs a 513th label.
     - The 512 labels count across the previous and current sweep. Beyond that
       the run is dropped with a flag.
     - ``runs``
   * - R12
     - low
     - The update chain left out the port register and the transfer from the
       accumulator, 17 cycles from the pin.
     - The chain is counted from pin to pin and tabulated for one and two
       engines.
     - ``workload`` (``FIGURE map_latency_cycles``)
   * - C1
     - high
     - ``mwr_ready`` low for 200 cycles in a row's last sweep drops 21 words. The
       next scan reads every later word 21 columns early, discards them all, and
       the map stops detecting for good.
     - Cells that find the queue full are owed an uninitialized word with their
       tags, sent in order ahead of later words, so every scan still writes
       R x 512 words.
     - ``stall``
   * - C2
     - high
     - A older (first azimuth 100) met first, B (first azimuth 95) joins it. B's
       sum is moved by (95 - 100) mod 4,096, so the centroid lands half a turn
       away.
     - The merged reference is the older first azimuth, and only the younger
       component's sum is moved, by a difference that is never negative.
     - ``centroid``
   * - C3
     - high
     - With a masked label write per run, two dense sweeps at a sweep boundary
       leave about 256 runs waiting, 14,080 flip-flops of queue.
     - The walker works in step with the samples and writes each run once with
       its label. The feature store reads the runs back from the list.
     - ``runs``
   * - C4
     - high
     - Without ranks or path shortening, one component with 256 runs and 256
       isolated runs before them build a chain that costs 65,280 cycles in one
       sweep.
     - Union by rank (rank kept with the root's features) and the root written
       back into the starting label after a multi-hop find.
     - ``runs``
