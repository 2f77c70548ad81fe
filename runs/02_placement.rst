Placement at 12.0 ns
====================

The trial netlist is placed on the designed floorplan (core 3179.5 by 2121.6 um, 46.9% starting utilization with taps and macros) with scan flops, 24 stitched chains, the clock gates and the full SDC. Timing below is setup at ss_100C_1v60 with placement parasitics, before the clock tree.

Timing-driven placement stalled
-------------------------------

The first placement used ``global_placement -timing_driven`` directly after scan insertion. It sat for over 20 minutes in its first resize pass with no progress line::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     61961

The cause is the unbuffered ``scan_en``, ``test_mode`` and reset nets, each with about 19,000 sinks after scan insertion. The fix was a wire-driven global placement followed by ``repair_design``, which buffers these nets, and only then timing. Global placement then took about a minute and the repair under two. With the nets buffered, the flow later returned to timing-driven placement.

Long paths fixed in the RTL
---------------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Core WNS (ns)
     - Core TNS (ns)
     - Worst path
     - Fix that followed
   * - working tree before d3021c6
     - -0.572
     - -25.9
     - ``scheduler.pick`` through the 256-bit eligibility check into ``dequeue_login`` (16 cells)
     - ``dequeue_login`` loads at every check and the last-pick state one cycle after the commit
   * - d3021c6
     - -0.939
     - -2.28
     - ``ingress.share_room`` through the stall into the page mux and the free-list head (22 cells)
     - page choice of SOF and EOF words from frame state only (proved equal by Yosys equivalence)
   * - d3002d1
     - -0.115
     - -1.62
     - ``downstream.writing`` into the ring slot end registers (19 cells)
     - none yet, it is within the 0.6 ns allowance

At d3002d1 every other clock has positive slack (cfg +7.4, up0_rx +7.2, up1_rx +4.9 and up_tx +2.6 ns), crossings keep at least 0.69 ns inside their 12.0 ns bound, and recovery checks pass.

Congestion
----------

A global route that is allowed to overflow, run after placement as an estimate, gave a total overflow of 53,488 at d3002d1 (met1 20,975, met2 14,692, met3 11,550, met4 6,271), with at most 17 in any one tile. The picture shows why: the placer fills the horizontal channels between the SRAM rows and leaves much of the west strip empty, so the channel mouths are crowded. This is the first thing to fix before detailed routing.

Not checked here: hold, the fast corner and clock insertion, which need the clock tree.
