Clock trees on the gated netlist
================================

Synthesis now puts a gate in front of every group of eight or more load-enable flops (commit 0f0eade), so 1,227 sinks hang on the five root muxes instead of 3,502. The tree stage (``flow/scripts/cts.tcl``) gained three steps around the stock builder: an entry buffer (``clkbuf_16``) beside each root mux, so that the mux drives no wire, optional splitting of gates by placement region (``flow/scripts/split_gates.tcl``), and delay cells on the scan clock's branch into each mux, so that the five trees' mid arrivals meet in shift mode without touching the functional insertion. Three tree variants were built on place-10's database and measured with ``scripts/clock_report.tcl`` (slow corner, placement parasitics, func mode).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Core (ns)
     - up0_rx (ns)
     - cfg (ns)
     - Delay buffers added by the builder
   * - cts-3
     - stock builder, gates split by region (groups of 64 sinks within 500 um)
     - 4.57 to 10.22, skew 5.65
     - 2.79 to 7.21
     - 1.95 to 3.12
     - 414 (core 380)
   * - cts-4
     - as cts-3, but the nets below the entry buffers and every gate named with ``-clk_nets``
     - 0.83 to 9.98, skew 9.15
     - 1.78 to 4.37
     - 0.95 to 2.34
     - none
   * - trunk-2
     - the hand-placed trunk of ``cts_trunk.tcl``, taps of 60 sinks, every tap and gate padded to the latest arrival from ``clk_scan``, on place-12
     - 5.88 to 7.21, skew 1.33
     - 6.90 to 8.03
     - 7.30 to 8.33
     - none (the script pads 156 to 435 nodes a pass)
   * - cts-5
     - stock builder, no splitting (the flow's default), on place-12
     - see the routed figures in the README
     - 
     - 
     - 339 (core 307)

The builder balances every gated branch against the slowest one by chains of ``clkbuf_16`` used as delay buffers (CTS-0033, CTS-0036). The slowest branches are gates whose flops lie far apart: its log lists gated nets with an average sink wire length of 2.1 to 2.8 mm, such as the capture flops of the upstream buffer's read data (``upstream_pages.macro_pair[1].low_half.capture_clk1``, 32 sinks, 2,541 um) and inferred gates with 53 to 95 sinks. One flop in cts-3 sat behind 35 delay buffers. Splitting the gates by region (cts-3) did not help, because the builder still found slow branches to balance against, and naming the nets (cts-4) removed the balancing but left 9 ns between the nearest and the furthest flop.

In cts-5 the scan entry needed 4 to 8 delay cells on the branches into the cfg and uplink muxes, because the core tree's mid arrival was 10.1 ns against 3.4 to 7.2 ns for the others (``build/flow/reports/scan_entry.txt``).

What this leaves
----------------

None of the attempts meets 3.5 ns and 0.6 ns on core. The hand-placed trunk on the gated netlist (trunk-2) gives the smallest skew, 1.33 ns on core and 1.87 ns over the five trees in shift mode (7.65 to 9.52 ns), at the price of 6 to 8 ns of insertion on every clock, because its padding brings every tree to the latest arrival. Together with the hand-placed trunk of runs/06_clock_trunk.rst (6.2 to 8.4 ns) they show the cause. The gated groups that the RTL and synthesis form spread over up to 2.8 mm, so some branch is always slow, and any tree that balances against it is late everywhere. The fix lies in placement rather than in the builder: each gate's flops must be kept in one region (region constraints on the capture flops beside their macro and on each inferred group), after which the split gates of cts-3 have branches of equal depth to balance. That has not been run.

Repair and global route of cts-5 (grt-3)
----------------------------------------

The repair after cts-5 ran at the slow and fast corners in ``func`` and then for hold alone in ``scan_shift``. It inserted 5,146, 4,204, 1,217 and 2,210 hold buffers in the four sessions (12,777 in all) and left core setup at -4.542 ns on 351 endpoints, hold at -0.309 ns slow and +0.009 ns fast, and ``scan_shift`` hold at -2.041 ns slow and +0.049 ns fast, all on placement parasitics. The block grew to 86,850 cells (1,077,117 um\ :sup:`2`).

The global route of that database (grt-3, 30 rip-up rounds, no region derates) ended with 3,280 overflow and GRT-0115, and with no GRT-0114:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow
   * - met1
     - 577
   * - met2
     - 1,631
   * - met3
     - 667
   * - met4
     - 405

The overflow moved from the west strip of place-12's estimate to the east column, beside the queue table and the reverse table and across the bottom row there (``runs/grt-3_congestion.png``). The cfg and register nets and the clock's delay nets are among the nets on its tiles. With global-route parasitics core setup is -10.863 ns on 2,322 endpoints, recovery -2.498 ns and hold -2.762 ns at the slow corner, which follow from the 10 ns tree. Detailed routing was not started, since the route overflows and the timing is far from met.

The trunk on place-14 (cts-6, grt-4)
------------------------------------

trunk-2's small skew made the hand-placed trunk the better start for closure, so place-14 (place-13's floorplan with the read-data capture flops beside their SRAM pins) was taken through ``cts_trunk.tcl`` and the same four repair sessions and global route as cts-5. The repair needed 136, 871, 124 and 63 hold buffers (1,194 in all, against 12,777 after the stock tree):

.. list-table::
   :header-rows: 1

   * - Figure, ss_100C_1v60 unless named
     - cts-5, stock tree on place-12
     - cts-6, trunk on place-14
   * - Core setup after repair (placement parasitics)
     - -4.542 ns, 351 endpoints
     - -1.283 ns, 1 endpoint
   * - Core hold after repair, slow and fast
     - -0.309 and +0.009 ns
     - +0.055 and +0.050 ns
   * - scan_shift hold after repair, slow and fast
     - -2.041 and +0.049 ns
     - +0.039 and +0.007 ns
   * - Cells after repair
     - 86,850
     - 76,048
   * - Global route overflow
     - 3,280 (grt-3)
     - 1,318 (grt-4): met1 122, met2 403, met3 409, met4 384
   * - Core setup, recovery and hold with global-route parasitics
     - -10.863, -2.498 and -2.762 ns
     - -11.824 ns on 425 endpoints, -0.346 and -0.953 ns

grt-4's overflow sits in the west strip between y 400 and 800 um and in the south channel's open west end, with ``held``, ``drained``, ``srv_out_data``, the downstream read logic and one core trunk net among its nets (``runs/grt-4_congestion.png``; the trees are drawn in ``runs/cts-6_clocks.png``). The setup figure at global route rests on 425 endpoints, against 2,322 at grt-3. Its worst path, ``registers.remap_login[1]`` into ``remap.drain_pending``, loses 9.8 ns in two drivers: a ``nor2b_4`` on 0.98 pF (9.4 ns slew) and a ``buf_2`` on 0.69 pF, nets that detour round the macros where placement's estimate drew them straight. A repair at global route on a copy of grt-4 (grt-4r: ``repair_design`` and setup repair under incremental global routing, 485 buffers and 429 resized cells in about two minutes) brought core setup to -3.493 ns on 6 endpoints, with recovery at +1.175 ns and removal at -0.059 ns. Hold stayed at -0.953 ns on 164 endpoints, since hold was not repaired there, and the incremental route printed no overflow figure. A stage of its own, ``flow/scripts/grt_repair.tcl``, now runs that repair on the global route's database. Run inside the global route's own session after the route, the same ``repair_design`` had made no progress after ten minutes, so that session was stopped. In the flow (grt-5 and its repair, from the committed scripts) the route and the repair gave exactly grt-4's and grt-4r's figures: 1,318 overflow, then -3.493 ns on 6 endpoints with 76,530 cells. The incremental route after the repair writes no congestion report, so the overflow after it is not known. The flow now builds this tree by default. Detailed routing was not started, since the route still overflows.
