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
     - Both halves of every crossing, counts included, are cleared by the core reset, the uplink's own reset or the monitor's hold, and each half waits for the other. The uplink's own reset reaches the core half through a synchronizer, a few core cycles after the uplink half. The toggle flop is reset only by ``rst_upN_rx_n``.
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

The floorplan change that closed the south channel to logic and spread the pins (place-12) was reviewed by a fresh reader after it had been taken through the tree and a global route, not before as the team's rule asks. The reader reran the flow to placement on the same netlist and reproduced place-12 exactly. None of the fixes below is in the flow yet, so each row is open and stands in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FR-1
     - The rule that every SRAM read bus is captured in a flop beside the macro, with nothing in between, holds for the queue table alone. With the south channel closed, the capture flops of the reverse table's port 0 moved from the south channel into the east strip, 531 um away on average and up to 791 um, behind 6 buffers. Upstream pair B low half reads its data 1,679 um away on average (up to 2,355 um) through up to 17 buffers, with +0.408 ns of slack on a path whose SRAM delay comes from a typical-only view. Pair A reads through up to 15 buffers, even though its pins face the open north channel.
     - high
     - The floorplan or placement script finds each macro's capture flops by query (the flops on the dout nets) and places them in a row just outside the pin edge, where they are held. The soft blockages leave room for that row. In a trial on the closed database, 264 of the 329 capture flops were moved this way right after global placement. They came to 20 to 26 um from their pins with no buffer, the read slack rose to +4.75 ns, core WNS stayed at -0.522 ns and overflow rose from 1,533 to 1,723.
     - check in the CI floorplan script (capture flop within 50 um of its pin, no cell between), with a failing case; SRAM paths in timing sign-off
   * - FR-2
     - The high half of the server output register is far from its pins. In 29 of the 32 ``srv_out_data[63:32]`` bits, the register sits at x 2,122 to 2,412 um and y 647 to 724 um, in the channel between the lower rows over the east column. The pins are at x 0, y 628 to 1,069 um, so each output goes through 3 buffers and the port buffer (4.03 ns against 6.84 ns). The port budget's rule of a flop at every port with at most one buffer is broken. The two halves of the port group cannot share one leaf group, so port skew depends on the trunk (route-1 measured 1.49 ns against 0.5 ns). place-8 was the same (x up to 1,786 um).
     - medium
     - Place the port registers of each server, uplink and AXI4-Lite group by query (flops reached from a port through at most one buffer) in a band behind their pins before global placement, and hold them there.
     - check in the CI floorplan script (port register within 100 um of its pin, at most one buffer), with a failing case; port skew in sign-off
   * - FR-3
     - Of the 1,533 overflow, 1,193 lies in one tile of the west strip, x 0 to 400 um and y 800 to 1,200 um, all vertical. The nets there are the per-login vectors ``nonempty`` (611 gcell entries) and ``held`` (458), ``ingress.login_uplink`` (133), ``ingress.login_valid`` (51) and ``srv_out_data`` (104). The 256 ``nonempty`` flops sit at y 851 to 1,069 um (p10 to p90), against 359 to 1,006 um in place-8, because the cfg logic, ``core_regs`` and the downstream buffer control now fill the south end of the strip. Cell area in the two 200 um bands is 29.7% and 30.9%, against 29.7% and 28.6% in place-8, so the overflow comes from the wiring of 256-way selects and reductions. A strip sized by cell area cannot see it. The strip has about 1,080 vertical tracks, and two 256-bit vectors take about half of them.
     - high
     - Add a track budget of each strip band to the floorplan derivation. Spread the per-login state and its 256-way logic, found by query, with placement padding or a partial-density screen over that band. An RTL change would also work: ``core_regs`` registers the ingress's login lookup beside the login shadow, so only the selected entry crosses the strip. Detailed routing cannot start while any overflow is left.
     - congestion stage, zero overflow before detailed route
   * - FR-4
     - The clock insertion derivation still uses the earlier outline and pin positions. 3,478 of the 13,940 core flops lie more than 3.0 mm from ``clk_core`` at (1,597.7, 0), and the farthest is 3.69 mm away (2,926 flops and 3.66 mm in place-8). At the plan's 0.34 to 0.46 ns/mm this gives 2.82 to 3.29 ns, against the 3.0 ns scan target. The scan feed to the cfg mux is now 1.51 mm, because ``clk_cfg`` moved from x 960 to x 40. The feeds to the three uplink muxes are 1.51 to 1.53 mm. The plan assumes about 1.2 mm. At the slow end the feed takes 0.70 ns, and a tree built to the plan's 2.45 ns then reaches 3.15 ns.
     - medium
     - Derive the budget again from the fixed outline and the placed pins. The core trunk must run at no more than 0.38 ns/mm ((3.0 - 0.49 - 0.65 - 0.45) / 3.69), or the far groups drop the buffer level after their gate. The cfg, up0_rx, up1_rx and up_tx trees must be built to at most 2.29 ns from their muxes. The specification's Clock insertion section now derives the budget from place-21 with the root muxes at their pins, as measured by ``scripts/clock_reach.tcl`` (``make clock-reach``) on the tree stage of cts-12: 3,186 of the 13,949 core registers lie more than 3.0 mm from ``clk_core`` and the farthest 3.71 mm away, so the core trunk must run at no more than 0.38 ns/mm; the scan feeds to the other muxes are 1.51 to 1.57 mm, so those trees are built to at most 2.28 ns from their muxes. The tree as built does not meet that budget (clock report on route-21; ``clock_targets`` in ``signoff/pending``).
     - clock report in scan_shift at the slow corner on the next tree
   * - FR-5
     - The specification places the core reset synchronizer in the vertical channel nearest the die centre, but those channels are closed to logic. It was placed at (436, 615) in the west strip (place-8: (2,221, 716), in the channel over the east column). Its release reaches the farthest core flop, at (2,750, 520) in the east strip, at 7.56 ns. Recovery slack is +4.14 ns, against +4.74 ns in place-8. The one-period rule still holds, but neither the stated place nor the reason for it matches what is built.
     - low
     - The specification now names the place that is built. Its Clocks and resets section says that the placer puts the two ``core_reset_sync`` flops in the west strip beside the low half of the downstream buffer, because the vertical channels are soft blockages that keep logic out, and it keeps the one-period release rule. In place-21 the flops are at (342, 503) and (340, 506). The flow still leaves them to the placer. Fixing them in a vertical channel, at (1,991, 1,076) for example, is not done, and the floorplan check's blockage item would then need to allow them.
     - reset report at all three corners
   * - FR-6
     - The specification still contradicts the change in several places. It puts the cfg logic in the south channel (Floorplan, first paragraph, and Clock insertion), gives that channel "about 192 um" where 187.5 um is built, and states that every pin is at least 6 um from the next. In the closed database, ``rst_core_n`` is 2.8 um from ``clk_scan`` and the two clock pins are 4.6 um apart, because ``place_pins`` keeps its distance only between the pins it places itself. The run record of the change counts 90 ``srv_out`` pins taking 540 um at 6 um. There are 73, and they span 441 um (y 628 to 1,069 um). The design review has no row for the change. The CI floorplan check holds the south channel only to 0.9 x 195 um, so a placement that put logic back under the blockage would pass. In the closed database, 111 cells sit there, all buffers.
     - low
     - The specification is corrected from the floorplan of commit 2e36ee2, which is unchanged since, and from place-21. It gives the south channel as closed to logic except under the first 500 um of the bottom row, where the cfg logic sits with the south end of the west strip (Floorplan, placement table, Clock insertion). It gives the channels as built, 185.1 um north, 245.8 and 252.6 um between the rows and 188.5 um south. The 187.5 um above was place-12's, before the row edges moved to 1.3 um above the route tile. It gives the 73 ``srv_out`` pins over 441 um and states the pin exception. The clock pins are not moved, ``test_mode`` lies between them (0.9 and 3.7 um) and ``rst_core_n`` is 2.8 um from ``clk_scan``. A keep-out check now runs on the placed design, with a failing case that moves the cfg interrupt register into a blockage. It counts every cell whose centre lies inside a soft blockage, except taps, buffers, tie cells that hold only SRAM pins and flops fed by an SRAM read pin, which the flow places there by rule. On place-21 it fails with 59 cells in six blockages, 41 of them in the south channel, most of which drive SRAM write inputs. It therefore runs beside the CI floorplan check rather than inside it (``check-keepout``, listed in ``signoff/pending``), and CI runs its failing case. The placement fix is open. These six rows are the review rows of the change.
     - CI floorplan check and its failing case
