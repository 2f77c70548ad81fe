Four port defects mended, and the layout of the mended RTL: route-23
====================================================================

This record covers the RTL of commit 5c21fdb, which mends four defects found at the ports of the RTL of commit d3002d1, and the layout of that RTL from an empty build folder with the flow of commit 35491d5. Every earlier layout (route-1 to route-22) is of the RTL of d3002d1.

The four defects
----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Bench case, before and after
   * - ``srv_in_port_ready`` showed a frame only 7 cycles after its SOF, so after a short frame a port block that follows the bits started a frame on a stale bit, which then held the single stream at its login check while its uplink stayed down
     - the 34-page reservation reached ``used`` only after the login check, and the bits were registered twice from there
     - a frame open in stage A and not yet reserved clears admission for every uplink that its port's logins name, and the ``frame_start`` cycle clears it for its share uplink, so a 5-word frame shows from SOF+3
     - ``admission``: bit 3 read 1 in the cycle after the 27th frame's EOF, and none of four port-4 frames reached uplink 1 in 20 us; now ``fff7``, and all four pass
   * - an overlong downstream frame that met a full buffer lost its EOF at the full receive FIFO, so it never earned its R_RDY
     - ``uplink_rx`` wrote every word of a frame into the FIFO, while the credit accounting bounds only 537 words a frame
     - ``uplink_rx`` writes at most 537 words of a frame and after that only its EOF
     - ``overlong``, both ways of the item: no R_RDY for the 567- and 591-word frames; now exactly one each
   * - an uplink clear in the cycle in which ``down_ingress`` started a frame left ``srv_out`` open for good
     - ``start_fire`` had no term for ``clear``, while the state machine's clear branch, seeing no open frame, went idle
     - ``start_fire`` takes ``~clear``
     - ``clears``, 114 points in quarter words on both uplinks: 16 failed, now none
   * - ``rst_upN_rx_n`` and ``rst_up_tx_n`` cleared the core halves of the uplink crossings asynchronously, so core state took them at any phase of ``clk_core``
     - the raw ports joined the asynchronous clear of the core-clocked ``reset_sync`` of each crossing group
     - the raw ports reach only the uplink-clock ``reset_sync``; each core half is cleared from its uplink half's released reset through a core ``bit_sync``; the Gray codes that the core reads from an uplink half take three flops and the counts are taken only while that half runs
     - ``make reset-ports``: 230 core register bits cleared by a port, now none (``runs/reset_ports.txt``); ``make reset-split``: 16 of 192 points, now none

The fourth mend has a consequence that the first three do not. The core half of a crossing now runs for a few core cycles after its uplink half has been reset, and in that time it sees the uplink half's codes jump to their reset values. A jump of a Gray code is not a single-bit step, and a count that jumps would be taken as R_RDYs or frames sent. The status of the uplink half passes two flops and the codes three, so the status has fallen by the edge at which a jump can first be seen, and the core takes the counts and the FIFO's words only while the status shows the half running. The third flop on the receive write pointer adds a core cycle to the downstream latency (the bench's D_ID latency is 15 cycles against 14 before, limit 16).

``signoff run --only lock,design,bench,coverage,mutants`` on this RTL: every check passes. The bench has ten runs (12.6 s of runs). Coverage is 98.45% of lines and 98.34% of branches (99.13% and 98.72% before). Among the points not reached is ``down_ingress``'s branch for an SOF inside an open frame, which the interface leaves unspecified because such a frame breaks the fabric's credit rule. The list of the points reached before was not compared. Mutants: the same two survivors as before (21 and 109), both answered by ``make mutant-proofs``.

The layout
----------

The RTL was laid out from an empty build folder. Synthesis gave 58,519 cells by its report (the sign-off counts 58,510), 342 more than on the earlier RTL (58,177 and 58,168), and the floorplan is unchanged (46.73% starting utilization). The scan stage stopped at first: one of the three chains of the ``up0_rx`` domain, a vertical slice of 577 flops, held receive FIFO storage alone, and no flop in it could end the chain with a known value. The stage now trades such a slice's last flop for the nearest reset flop of another slice of the same domain (commit 35491d5), so every chain still ends on a reset flop.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Before, on the RTL of d3002d1
   * - place-22
     - setup -2.071 ns, TNS -39.5 ns on 61 endpoints (placement parasitics)
     - place-21: -1.620, -87.4
   * - cts-13
     - setup -1.943 ns, TNS -3.9 ns on 5 endpoints; hold +0.050 ns (slow corner)
     - cts-12: -2.076, -5.5; +0.050
   * - grt-15
     - total overflow 0 (617 s)
     - grt-13: 135
   * - grt-16
     - after the repair at all corners: setup -2.356 ns, TNS -5.2 ns on 5 endpoints, hold -0.049 ns on 9; 112,792 cells
     - grt-14: -1.013, -32.0, hold -0.093; 116,594 cells
   * - route-23
     - 113,365 markers at the first iteration, none after 35 (6,153 s at twelve threads); 273 nets over the antenna rule
     - route-13: 120,598, none; 314 nets

The worst setup path at placement, after the global route's repair and on the routed design is the remap controller's, from ``registers.remap_request`` to ``remap.drain_pending`` (22 cells at placement), as on route-13 (``registers.remap_login[3]`` to the same flop). The global route's estimate read it at -2.32 ns after the repair; the routed design reads -4.35 ns.

signoff-16 is the whole sign-off run on route-23 finished with no timing ECO (``ECO=0``), with ``--record``, at seven threads in 2,263 s (``runs/signoff-16_excerpt.txt``). The same run without ``--record`` and with the pending list of the commit before gave the same figures (2,371 s at six threads):

.. code-block:: text

   OPEN  antenna      273 nets break an antenna rule
   OPEN  electrical   13 of 19 items passed: 438 slew pins over at ss_100C_1v60 (worst clock_pad_235/A 2.861 ns), 66 at tt_025C_1v80, none at ff_n40C_1v95; 5 capacitance pins
   OPEN  slack        34 of 42 items passed: setup -4.35 ns at ss_100C_1v60, registers.remap_request to remap.drain_pending, 149 endpoints, TNS -62.42 ns; hold -0.154, -0.235 and -0.125 ns (ss, tt, ff), removal -0.092 ns at tt_025C_1v80 (core_reset_sync to prefix[3])
   OPEN  clocks       19 of 22 items passed: core port skew 1.374 ns at ss_100C_1v60 (207 of 256 over), 0.799 ns at tt_025C_1v80; scan port skew 1.408 ns
   SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passes: structure, equivalence, bench, gate simulation on ``1_synth.v`` and ``final.v``, crossings (the new ``rx_uplink_sync`` and ``tx_uplink_sync`` among the synchronizers), placement, macros, grid, power (144.4 mW), IR drop, routing, LVS, DRC, the RTL check and the SDC checks. The run without ``--record`` failed the record check (D_ID latency 15 cycles against the 14 recorded on the earlier RTL) and the antenna check, which then had no pending row.

The project's own reports ran on route-23's ``final.odb`` (``ECO=0``):

.. list-table::
   :header-rows: 1

   * - Report
     - route-23
     - route-21, the earlier RTL
   * - ``make utilization``
     - pass: 46.73% at the floorplan, 53.69% at the end, both outlines within 0.5% of 3:2
     - pass: 46.69%, 54.38%
   * - ``make restart-netlist``
     - pass on ``1_synth.v`` and ``final.v``: 40 stops, every output sample known, link reset released within 28 receive cycles
     - pass
   * - ``make idle-power``
     - fail: idle 24.333 mW against 98.275 mW at full load, 24.8% (limit 15%)
     - fail: 24.0%
   * - ``make -C flow check-keepout``
     - fail: logic cells in 9 of the 17 soft blockages (64 counted: 19 in the upper channel between the rows, 18 in the south channel, 16 at the north edge)
     - fail: 59 cells in 6
   * - ``make -C flow clock-report``
     - fail: core 6.576 to 10.950 ns at ss_100C_1v60 (4.374 ns of skew), 2.311 to 3.824 ns at ff_n40C_1v95; other clocks 6.165 to 8.656 ns at ss_100C_1v60; scan 7.685 to 12.176 ns
     - fail: core 6.309 to 9.642 ns (3.333 ns)
   * - ``make -C flow reset-report``
     - fail at tt_025C_1v80: removal -0.089 ns from ``core_reset_sync``; pass at the slow and fast corners (core release 9.205 ns against 12.0 at ss_100C_1v60); 8,622 asynchronous pins in 24 groups
     - pass
   * - ``make -C flow handshake-skew``
     - pass at all three corners: data spread 1.683 ns (command) and 0.952 ns (response) at ss_100C_1v60, against bounds of 19.468 and 43.769 ns; fails on its two bad cases
     - pass

A pass straight on the detailed route: route-24, not taken
----------------------------------------------------------

``ECO=direct`` (``flow/stages.mk``) runs one kept-wiring pass of the timing ECO on route-23, as the third pass ran on route-17 on the earlier RTL: the extraction with the kit's cut resistances, a typical-corner session that sized 3 drivers of register clock pins, a func session with every corner loaded (8 chained repair buffers removed, slew repair at a 30% margin, setup without new buffers, hold; 1,265 new or resized cells and 3,475 nets rebuilt), a shift session (179 cells), and the route of the 3,839 nets that they listed with every other wire kept, with three antenna rounds (432, 70, 23 and then 9 nets over the rule). The func session's own estimate read setup -4.350 ns on 149 endpoints before and -3.009 ns on 4 after, and hold met.

Routed and finished by hand into a separate folder (``finish.tcl`` on ``5_direct.odb``), and judged by the sign-off's parasitics, corners, slack, clocks, electrical and antenna checks alone with a copy of the configuration that names that database (signoff-17, ``--only``, no sign-off, ``runs/signoff-17_excerpt.txt``), it reads worse than route-23 on every timing check:

.. list-table::
   :header-rows: 1

   * - Check
     - route-24 (``ECO=direct``)
     - route-23 (``ECO=0``)
   * - setup at ss_100C_1v60
     - -6.417 ns on 109 endpoints, TNS -84.25 ns
     - -4.35 ns on 149, TNS -62.42 ns
   * - hold
     - -0.708, -0.618 and -0.244 ns in func (ss, tt, ff); -0.914 ns in scan shift
     - -0.154, -0.235 and -0.125 ns; -0.273 ns
   * - slew and capacitance pins over
     - 520, 324 and 110 slew; 25, 11 and 8 capacitance (worst 7.843 ns at ss_100C_1v60)
     - 438, 66 and 0 slew; 5 capacitance
   * - antenna
     - 9 nets
     - 273 nets
   * - core port skew at ss_100C_1v60
     - 2.552 ns
     - 1.374 ns
   * - ``srv_out`` output setup
     - -0.377 ns on ``srv_out_data[11]``
     - passes

The sessions time the nets that they rebuild by their placement estimate, and the route then lays those nets around the kept wiring, which on the earlier layout made each pass's worst paths. The paths of route-24 were not analysed net by net. The pass is kept in the flow (``ECO=direct``) as the record of this trial and is not the flow's default.


Weaknesses and what was not done
--------------------------------

- No repair has run on the routed design of this RTL in the result. The six ECO passes that closed hold and the antennas on the earlier layout name some of its cells and nets, so they were not run here.
- The bench runs for the first three defects are at the default ``UPLINK_FIFO_DEPTH`` of 48 only, since the bench may not override parameters. The clear sweep's phase against ``clk_core`` follows the seed. The bounds of 1 us for bit 3 to rise again and 2 us for the overlong frame's R_RDY are the bench's own, not figures of the documents.
- The edge-splitting bench of the fourth defect models only ``state`` and ``request`` of ``uplink_control``, with the link idle. The structural check judges a synchronizer's first flop by its structure alone, and does not check that a code crossing through it is Gray.
- That the third flop keeps every jump of a Gray code behind its half's status is an argument from the synchronizers' depths; RTL simulation shows no metastability, and no simulation splits those flops.
- Hand-off views, the scan shift simulation and ``make clock-reach`` were not run on this layout.
