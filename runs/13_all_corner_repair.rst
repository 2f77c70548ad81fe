Repair at global route with every corner loaded, and antenna rounds in the routing session
==========================================================================================

This record covers the flow of commit 947c412: the repair at global route (``flow/scripts/grt_repair.tcl``) and the detailed route (``flow/scripts/detail_route.tcl``), run on grt-10's global route (the same ``5_grt.odb`` as route-11: place-19, cts-10, overflow 122). The repaired global route is grt-11, its detailed route route-12, and the sign-off run on it signoff-4. Figures name the run and database they come from.

What route-11 showed
--------------------

The worst setup path of signoff-3 (``egress0.last_word[1]`` into ``upstream_pages.macro_pair[1].low_half.macro/addr1[2]``, -1.669 ns at ss_100C_1v60) was read again on route-11's ``final.odb`` with the flow's extraction: 3.04 ns of its data path sit in one cell, ``hold41148`` (``buf_1``), driving 0.210 pF at a slew of 3.84 ns. That buffer was placed by the hold repair of the fast-corner session, which loads only the fast corner and so sees neither the slow corner's setup nor its capacitance limit. The 184 capacitance misses of signoff-3 are on such hold buffers, and the 4,096 slew misses on diode pins come from the antenna repair of the last session, after which no session repaired slew at the slow corner.

At the slow corner on route-11's ``final.odb``, 390 core endpoints miss setup: 378 flop data pins (worst -1.506 ns), 7 clock-gate enables (-1.414 ns) and 5 SRAM inputs (-1.669 ns). The same repaired global route read 94 endpoints (worst -1.175 ns) with global-route parasitics. The list and the paths were written by a session of ``report_checks`` and ``find_timing_paths`` on each database (slow corner, func SDC); they are not kept in the repository.

The clock tree's leaves were compared between the two databases: for every tap and clock gate, the middle of its registers' clock arrivals at the slow corner (func SDC, clock core and the others from their own ports). Over 383 leaves the middle moved by -1.01 to +1.14 ns from global-route to extracted parasitics (mean -0.05 ns), with the north leaves earlier and some south leaves later (``queues.link_gate`` -1.01 ns at y = 2,045 um; gate ``_78953_`` +1.14 ns at y = 199 um), and the spread inside one leaf grew to up to 1.76 ns (``registers.shadow_group[4]``, 201 registers). A padding of the leaves on global-route parasitics would therefore correct only part of the skew that sign-off reads; it was not built in this pass.

Changes
-------

- The repair at global route runs three sessions: the slow corner alone in functional mode as before (slew, capacitance, setup with a 0.1 ns margin, hold), then two sessions with ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 loaded together (``CORNERS``): scan shift's hold followed by the antenna repair, then functional mode's slew and capacitance with a 10% margin, setup with a 0.2 ns margin and hold with a 0.1 ns margin, all with the diodes in place. The design has no generated clock, so the latencies of the corners do not mix.
- The routing session repairs antennas itself: after the detailed route it writes ``5_route_first.odb``, then for up to three rounds checks antennas, places diodes (``repair_antennas -iterations 1 -ratio_margin 20``) and routes again incrementally in the same session. The router keeps its own view of the design between calls there, where a new session that reads the routed database back cannot reroute it (``runs/12_closure.rst``). The stage's time-out is 240 minutes.

Trials at global route
----------------------

- Repeaters on every net longer than 800 um in the first session (``repair_design -max_wire_length 800``), to cut the long nets before the antenna repair loads them with diodes: the repair found 1,773 long wires and added 2,770 buffers; setup after the session's repair was -2.229 ns on 97 endpoints against -1.959 ns on 54 without, and the session's incremental route ended congested (GRT-0116). The option stays (``MAX_WIRE_LENGTH``) and is off by default.
- The antenna repair in the first session, right after its repair: the repair placed 2,278 jumpers and 13,689 diodes, and its reroute stopped on a two-pin clock net with GRT-0183 (heap underflow in the maze router, ``clock_pad_2080_net``, no non-default rule on any net). In a session of its own after the scan-shift hold repair it ran to the end.
- The all-corner functional session alone, run on route-11's repaired global route (outside the flow's build folder): setup -1.175 to -0.982 ns (94 to 44 endpoints), 339 slew and 37 capacitance misses repaired, 759 hold buffers, hold +0.082 ns at every corner, 650 s.

grt-11
------

Global-route parasitics; the tables are in ``build/flow/reports/grt_*`` of the run.

.. list-table::
   :header-rows: 1

   * - session
     - before repair
     - after repair
     - time
   * - slow corner, func
     - setup -3.395 ns (324), hold -0.580 ns (178)
     - setup -1.954 ns (51), hold +0.066 ns
     - 247 s
   * - all corners, scan shift, then antennas
     - hold -0.700 ns (937)
     - hold -0.492 ns (34) after the antenna repair (+0.083 before it)
     - 572 s
   * - all corners, func
     - setup -1.808 ns (77), hold -0.029 ns (10)
     - setup -0.938 ns (48), hold -0.036 ns (3)
     - 549 s

The antenna repair found 1,817 nets over their ratio and ended at 53 after five rounds, with 2,385 + 564 + 113 + 44 + 17 jumpers and 12,822 + 6,062 + 3,689 + 2,731 + 2,164 = 27,468 diodes (route-11: 28,176). The functional session repaired 334 slew and 36 capacitance misses (251 cells resized, 160 buffers). grt-11 has 118,849 cells. Scan shift's hold is left at -0.492 ns on 34 endpoints with global-route parasitics: the antenna repair after the hold repair changed those nets, and the last session repairs functional mode only.

route-12
--------

The detailed route of grt-11 converged to no marker in 77 minutes at twelve threads (8,773,844 um of wire) and left 320 nets over their antenna ratio by the flow's check (route-11: 305). The first antenna round in the routing session then placed 1,263 diodes for them, and its incremental route read 37,628 markers at its first pass, 13,875 at its second and 11,840 at its third, about four minutes a pass. At that rate three rounds would not have left time for the finish and the sign-off run in this pass, so the round was stopped and route-12 is the route before it (``5_route_first.odb``, which the flow with ``ANTENNA_DRT_ROUNDS=0``, now the default, writes as ``5_route.odb``). Whether a round converges, and to how many antenna nets, is not known.

The finish stage read, with the flow's extraction: setup -2.141 ns on 293 endpoints at ss_100C_1v60 (TNS -154.4 ns; route-11: -1.669 ns on 388, TNS -270.5 ns), hold -0.160 ns on 4 at ss_100C_1v60 and -0.116 ns on 10 at ff_n40C_1v95, and 320 nets over their antenna ratio. The worst path, ``forward_write`` into ``remap.drain_pending``, loses its slack on long wires of the data path: an ``a222oi_1`` driving 0.258 pF (1.338 ns) and an ``a21o_1`` whose input net from a ``buf_12`` with 26 loads and 0.473 pF takes 1.731 ns; the launch register's clock arrives at 7.414 ns and the capture register's at 6.812 ns. The endpoints over at the slow corner are 284 flop data pins (worst -1.941 ns), 6 clock-gate enables (-1.534 ns) and 3 SRAM inputs (-2.141 ns).

The project's own scripts on route-12's final database: the clock report gives core 6.206 to 8.924 ns at ss_100C_1v60 (skew 2.717 ns; route-11: 6.277 to 9.985 ns, 3.708 ns) and 2.181 to 3.131 ns at ff_n40C_1v95, other clocks 6.6 to 8.8 ns with 1.20 to 1.64 ns of skew, scan 9.292 to 12.345 ns; the reset report accounts for all 8,550 asynchronously reset flops in 24 groups with none left out and passes at all three corners (core release 9.519 ns against 12.0 at ss_100C_1v60, recovery +1.707 ns, removal +1.183 ns). Handshake skew, idle power, the restart run on ``final.v`` and ``make handoff`` were not run again on route-12.

signoff-4
---------

``signoff run signoff/npv_gateway.toml -j 9 --record`` on route-12 (excerpt in ``signoff-4_excerpt.txt``):
``SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical``. Every check that failed is on the pending list; drc, routing, LVS, gatesim, power (142.95 mW) and IR drop pass. Against signoff-3 on route-11:

- clocks: core port skew 0.592 ns at ss_100C_1v60, 2 of 256 port registers over 0.5 ns (route-11: 1.751 ns, 36 over); register clock slew unchanged at 156.3 ps on 16 pins at tt_025C_1v80.
- slack: setup -2.143 ns on 292 endpoints at ss_100C_1v60 (route-11: -1.670 ns on 391); hold -0.198 ns at tt_025C_1v80 on 8 to 9 endpoints, -0.159 ns at ss_100C_1v60 on 4 and -0.115 ns at ff_n40C_1v95 on 10 to 12, in both modes, all on the same scan data pin (``down_data0[2]`` into ``uplink1.ingress.did_rewritten[5]`` SCD) (route-11: -0.247 ns on about 30, output holds included). No output hold misses any more.
- electrical: 1,910 slew pins at ss_100C_1v60 (route-11: 5,114), 29 capacitance pins (184); worst slew 10.59 ns on ``net4915``, a ``buf_16`` over the clock gates' SCE pins with 149 pins and diodes. Two new misses: three SRAM output pins over capacitance at tt_025C_1v80 (30.26 fF against 27.56) and four scan outputs driven by their AND gates with no buffer between (``port_buffers``); their cause has not been traced.
- antenna: 320 nets (route-11: 305).

What the next pass takes up
---------------------------

- The constant nets: the SCE net of the clock gates is held by case analysis in both modes, so no repair sees its slew once diodes load it; it wants buffering by location (as ``scan_en`` has) before the antenna repair, and a diode limit per net.
- Antenna rounds inside the routing session converge slowly at this size (one pass of about four minutes at 11,840 markers); a run with one round and nothing else after it would show whether it converges and what it leaves.
- Setup on long data wires (``forward_write``'s fan-out across the die) and at the clock-gate enables; the leaf skew that moves by up to 1.1 ns from global-route to extracted parasitics.
- Scan shift hold on one scan data pin at every corner, and the scan outputs' port buffers.
