First clock tree and global route
=================================

The placement of place-2 (the RTL working tree just before commit d3021c6, placed at 05:09) was taken through ``clock_tree_synthesis`` with the stock tree builder, the SDC read again with ``clock_tree_built`` set, setup and hold repair at the slow corner and then at the fast corner (one corner a session), and a global route. That placement is older than place-4, whose worst long path was fixed since, so these figures show the clock tree's and the router's behaviour rather than the final netlist's timing. The stage scripts are ``flow/scripts/cts.tcl``, ``cts_repair.tcl`` and ``global_route.tcl``, driven by ``flow/stages.mk``. The insertion and skew figures come from ``scripts/clock_report.tcl``.

Clock tree (cts-1)
------------------

After the repair, with placement parasitics, every check passes at both corners: core setup +0.069 ns and hold +0.048 ns at ss_100C_1v60, hold +0.046 ns at ff_n40C_1v95, and recovery and removal positive everywhere (core removal +0.054 ns at the fast corner is the smallest). The repair took the design to 75,224 cells (1,019,916 um2), mostly hold buffers on the 1,627 core endpoints that failed hold at the fast corner before repair (-0.188 ns).

The tree itself misses its targets:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Target
   * - core
     - ss_100C_1v60
     - 4.82 to 7.60
     - 2.78
     - 3.5, 0.6
   * - core
     - ff_n40C_1v95
     - 1.86 to 2.93
     - 1.08
     - 3.5, 0.6
   * - up1_rx
     - ss_100C_1v60
     - 3.67 to 4.45
     - 0.78
     - 3.0, 0.5
   * - up_tx
     - ss_100C_1v60
     - 3.32 to 3.72
     - 0.40
     - 3.0, 0.5
   * - scan
     - ss_100C_1v60
     - 2.01 to 8.18
     - 6.17
     - 3.0, 0.5

cfg meets its targets at both corners (1.45 to 1.64 ns, 0.20 ns at the slow corner). The stock builder starts each tree at the clock mux beside the south pins, clusters the 14,000 core sinks without regard to the 249 regional clock gates, and balances the gated branches against the free ones only coarsely, so the core tree is both late and uneven. The specification's tree (an ungated trunk up the vertical channels to regional gates, one buffer level after each, short trees padded at their roots) is the fix, and it is not built yet.

Reset trees
-----------

``scripts/reset_report.tcl`` measured every reset synchronizer's release at both corners after the repair. All 12 pass. The core release reaches all 7,726 asynchronously reset pins of its domain 7.95 ns after its clock edge at ss_100C_1v60 (2.97 ns at ff_n40C_1v95), within the 12.0 ns period, with recovery +2.83 ns and removal +1.81 ns. Flops reset only by a raw reset port are not in this table. The script was seen to fail on a 5 pF load on the core release (25.1 ns, recovery -14.3 ns).

Global route (grt-1)
--------------------

The global route after the tree still overflows, 57,621 in total (met1 18,764, met2 24,778, met3 9,492, met4 4,587), and ends with::

    [WARNING GRT-0115] Global routing finished with congestion.

With global-route parasitics the core clock fails setup by 18.2 ns, recovery by 5.4 ns and hold by 3.9 ns, because the detoured clock and reset nets are far longer than placement estimated. Detailed routing is not started from such a guide set (``flow/stages.mk`` stops there). The causes to fix next are the placer's packing of the horizontal channels with the west strip left nearly empty, the SRAM pin edges, and the clock tree above.

Not run: detailed routing, GDS, parasitic extraction and the whole sign-off run.
