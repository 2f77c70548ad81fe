Design review
=============

The plan was reviewed before design work by working concrete cases through it, and reviewed again when its fixes changed the architecture. Each row below is a fault that was shown with a failing case, and the fix that the specification and RTL carry. Rows DR-1 to DR-12 come from the first review and SR-1 to SR-6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The up0_rx clock stops with both FIFO pointers at 23. The hold clears the write pointer alone, so the core sees 41 stale words and replays old frames and unwritten entries. A core or up_tx reset alone does the same, and a frames-sent count that restarts at 0 leaves a drain that never completes.
     - serious
     - Both halves of every crossing, counts included, are cleared together by the core reset, the uplink's own reset or the monitor's hold, and each half waits for the other. The toggle flop is reset only by ``rst_upN_rx_n``.
     - restart run, resets run
   * - DR-2
     - An owed R_RDY is lost in an ``rst_up_tx_n`` pulse. The fabric has no credit left, and nothing restores it because the receive clock never stopped.
     - serious
     - Every uplink clear raises ``upN_tx_link_reset``. The link reset restores the login credit at both ends, and the gateway reloads its transmit credit.
     - resets run, with credit tracked by the fabric model
   * - DR-3
     - With ``srv_out`` stalled, uplink 0 fills the buffer on early R_RDYs, then uplink 1 comes up and sends a maximum frame into it.
     - serious
     - R_RDYs and the link reset release are given by committed-space accounting, in which the login credit of every uplink that is up counts.
     - stalls run, uplink 1 up late
   * - DR-4
     - R_RDYs received through the FIFO wait behind a stalled frame's tail, so upstream on that uplink stops, and an R_RDY that finds the FIFO full is lost.
     - serious
     - Received and owed R_RDYs cross as Gray counts. The FIFOs carry frame words only.
     - stalls run, upstream on both uplinks
   * - DR-5
     - Both uplinks come up into a stalled ``srv_out``. The second frame finds 243 buffer words, and 51 words of its tail need more than the planned depth of 32. The plan's size slope for the FIFOs was half the true one.
     - serious
     - The specification derives a lossless minimum of 43 and sets ``UPLINK_FIFO_DEPTH`` to 48. The size table is corrected.
     - stalls run, both uplinks at link-up, and the first synthesis count
   * - DR-6
     - Uplink 0 is down and every port sends to its logins. Held frames take all 128 pages, and ``srv_in_ready`` stops uplink 1's traffic too.
     - serious
     - Each uplink's pages are limited to a share of 60, so the other always has 68 (SR-4 widened this to all frames).
     - remap run, uplink 0 down with every port sending
   * - DR-7
     - With credit only for a whole free frame, each R_RDY waits for its frame to end and then for an upstream gap, about 105 MB/s per uplink.
     - serious
     - Credit by accounting, R_RDYs as counts, and the SOF hold of SR-6. The specification derives 204 MB/s per uplink.
     - workload run, downstream rates against the pass bound
   * - DR-8
     - ``frame_cycles`` averaged over an uplink-paced workload is about 426 core cycles and can never reach 269.
     - serious
     - It counts a frame taken with pages free at ``srv_in`` and one read after full arrival at ``srv_out``, and reports the worse. Uplink rates are printed apart.
     - workload run, FIGURE frame_cycles against the locked goal
   * - DR-9
     - With gates in a channel and slow-corner delays, the core tree comes to 3.3 to 4.1 ns against 3.5 ns, and the scan clock through it misses 3.0 ns.
     - serious
     - Scan mux at the south-centre pins, ungated trunk in the channels, regional gates beside groups of about 250 flops and one level after them (2.6 to 3.0 ns), every tree built to 2.5 to 3.0 ns as seen from ``clk_scan``.
     - clock tree stage, insertion and skew script
   * - DR-10
     - Taps and the deeper FIFOs raise the starting utilization to about 49%, and the grid used 2,969 of 2,970 um of width.
     - minor
     - Utilization counts cells, taps and macros, which gives a core of about 3.04 by 2.03 mm.
     - floorplan stage, floorplan check script
   * - DR-11
     - Software moves login L to uplink 1 while L has a frame in flight on uplink 0. The next frame leaves on uplink 1 ahead of it.
     - minor
     - A forward write to a login that is not held, over a valid entry, is refused with SLVERR and counted when the new entry is invalid or names the other uplink. The remap model found that refusing only a change between two valid entries lets a login move through an invalid entry, so invalidating needs a hold too.
     - registers run, remap and dequeue models
   * - DR-12
     - Servers offer 400 MB/s to uplink 0 and 200 MB/s to uplink 1 in one stream. Uplink 0's backlog blocks the stream, and uplink 1 gets about 106 MB/s.
     - minor
     - None in hardware, because the server side is one stream. ``srv_in_port_ready`` lets a port block skip ports of a full share, and the specification states both outcomes.
     - workload run, shared-stream case
   * - SR-1
     - An uplink's receive side is cleared alone. Frames taken for that uplink are written off and the drain completes while the transmitter still holds their words, which then leave after the login has been released with a new entry.
     - serious
     - Every clear raises the link reset first, the transmitter stops, cuts its frame and is cleared in both domains, and only then are the frames written off and the drain completed.
     - resets run, restart run, remap model
   * - SR-2
     - A link reset after a clock loss ends while the buffer is full, and R_RDYs owed from before still go out, so the fabric holds more credit than the accounting counts.
     - serious
     - The link reset is held after every clear until both halves run, the transmitter has flushed and ``room_for_login`` holds. Owed R_RDYs are cancelled.
     - restart run, stalls run
   * - SR-3
     - The gateway has no view of link state, so it schedules frames and loads credit while the PCS is still initializing the link, and those frames are lost.
     - serious
     - New input ``upN_rx_link_active``. Scheduling and credit loading happen only while it is high, and its fall takes the uplink down.
     - restart run, resets run
   * - SR-4
     - The page limit covered held logins only, so a busy uplink that is not held still takes every page and stops the other.
     - serious
     - The share of 60 applies to every frame, a frame reserves 34 pages at its start, and ``srv_in_port_ready`` follows every uplink that the port's logins use.
     - remap run, workload run
   * - SR-5
     - After power-up the tables hold random contents, so lookups and AXI reads see arbitrary entries.
     - serious
     - A 512-cycle walk clears the forward and reverse tables and a 256-cycle walk the queue table, and traffic and table accesses wait for them.
     - registers run, resets run
   * - SR-6
     - An R_RDY that becomes owed just after an upstream SOF waits for the whole upstream frame, which halves the downstream rate again.
     - serious
     - ``rrdy_soon`` makes ``uplink_tx`` hold the next upstream SOF for at most 64 words so that the R_RDY goes first. The specification derives the rate and the pass bound.
     - workload run

The two Murphi models found two more faults before the remap and dequeue RTL was written, and both are fixed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - A login that is not held is written invalid and then valid on the other uplink. Its next frame leaves on the new uplink while an older frame is still in the old uplink's transmit FIFO.
     - serious
     - The refusal rule of DR-11 covers an invalid new entry over a valid one.
     - remap and dequeue models (seeded fault), registers run
   * - MC-2
     - A frame discarded at the egress counts back at once while older frames of the same uplink are still in the transmit FIFO, so a held login is marked drained with a frame still in flight.
     - serious
     - The egress holds the discard's credit return until that frame is the only one outstanding on its uplink.
     - dequeue model (seeded fault), remap run
