Scan hops, constant nets and the scan output buffers
====================================================

This record covers the flow of commit 226aa23 and the runs made with it: place-20 (set aside), place-21, cts-12, grt-13, the repair at global route grt-14, its detailed route route-13 and the sign-off run signoff-5. The build folder started empty, so every stage ran again from synthesis.

The scan output buffers and a placement set aside
-------------------------------------------------

signoff-4 found four scan outputs driven by their AND gates with nothing between (``port_buffers``). ``buffer_ports`` passes over outputs that case analysis holds constant, and ``scan_out`` is an AND of the chain's last flop with ``scan_en``, which is 0 in ``func``. None of the 24 scan outputs got a port buffer; 20 had a repair buffer by chance. The placement stage now gives each unbuffered scan output a ``buf_4`` at its pin by name.

The first run put the buffers in before global placement (place-20). Those 24 cells moved the global placement far: worst setup at placement went from -1.620 to -2.989 ns, and the global route after the tree (grt-12) overflowed by 1,085 against 122 on grt-10, nearly all of it between x 0 and 800 um and y 0 and 800 um. Setup with global-route parasitics was -11.020 ns, on a path whose clock leaf was fed through a net of 1.116 pF (a detour round the congested south-west), and the first repair session left -4.730 ns. The run was stopped there. With the buffers put in after global placement (place-21), placement gave -1.620 ns (TNS -87.4 ns), as place-19 did, and the tree and its repair (cts-12) gave -2.076 ns as cts-10 did. The placer is that sensitive to its netlist (place-9 in ``04_congestion.rst`` is the same effect), which is one more reason the floorplan wants the track budget of FR-3.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan output buffers
     - Placement WNS (ns)
     - Overflow after the tree
     - Setup at global route (ns)
   * - place-19, grt-10
     - none
     - -1.620
     - 122
     - -3.395
   * - place-20, grt-12 (set aside)
     - before global placement
     - -2.989
     - 1,085
     - -11.020
   * - place-21, grt-13
     - after global placement
     - -1.620
     - 135
     - -3.361

Repair at global route
----------------------

Three changes to ``grt_repair.tcl``:

- Long scan hops get their own hold margin. On route-12 every hold miss was on a scan data pin (-0.198 ns), after the repair had left those paths 0.1 ns clear with global-route parasitics. A chain hop has no logic between its flops, and where the flops are far apart their clock paths part early in a tree whose leaves move by up to 1.1 ns from global-route to extracted parasitics. A margin on every hop would cost too much: on cts-11, 16,041 of the 17,867 scan data pins were under 0.35 ns at the fast corner. Only 407 hops are 50 um or longer, so in the scan shift session each of those under 0.35 ns (at any corner) gets a ``dlygate4sd1_1`` in front of its scan data pin, for up to three rounds.
- The case analysis on ``scan_en`` and ``test_mode`` is lifted for the slew and capacitance repair of the all-corner functional session. The timer computes no slew on a net that it holds constant, so the repair never saw the scan enable and clock-gate test enable nets, which signoff-4 found at up to 10.59 ns with their diodes.
- The slew and capacitance margins of that repair go from 10% to 20%, since three SRAM outputs ended 10% over their capacitance limit at tt_025C_1v80 once extracted.

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - After repair
     - Time
   * - slow corner, func
     - setup -3.361 ns (319), hold -0.159 ns (7)
     - setup -1.294 ns (46), hold 0.000 ns
     - 269 s
   * - all corners, scan shift, then antennas
     - hold -0.806 ns (463)
     - 175 hold buffers, 427 scan hop buffers (276, 138 and 13 pins in three rounds); hold -0.592 ns (27) after the antenna repair
     - 436 s
   * - all corners, func
     - setup -1.968 ns (85), hold -0.013 ns (1)
     - setup -1.013 ns (62), hold -0.093 ns (3)
     - 721 s

The antenna repair found 1,826 nets over their ratio and left 57, with 3,082 jumpers and 28,315 diodes. The functional session found 699 slew and 67 capacitance misses with the case analysis lifted (grt-11: 334 and 36), resized 559 cells and added 284 buffers. The global route overflow stayed at 135.

route-13
--------

The detailed route of grt-14 converged to no marker in 30 iterations and 69 minutes at twelve threads, and left 314 nets over their antenna ratio by the flow's check (route-12: 320). The finish stage read, with the flow's extraction: setup -1.731 ns on 247 endpoints at ss_100C_1v60 (TNS -136.4 ns; route-12: -2.141 ns on 293, TNS -154.4 ns) and hold -0.243 ns on 4 at ss_100C_1v60 and -0.188 ns on 19 at ff_n40C_1v95 (route-12: -0.160 and -0.116 ns). route-13 has 116,594 cells and 54.02% utilization at the end.

The hold misses are still on scan data pins, but on hops that the padding did not take. The worst, ``forward_write_login[3]`` into ``uplink1.ingress.did_rewritten[1]`` SCD (-0.188 ns at ff_n40C_1v95), is a long hop with three hold buffers from the repair, which was more than 0.35 ns clear at global route. Its two clock paths part at the second trunk buffer, and with extracted parasitics the capture clock arrives 0.65 ns after the launch clock at the fast corner. The leaves move by more between global-route and extracted parasitics than the margin of 0.35 ns covers, so the padding at global route does not close these, and the ECO on extracted parasitics is where they belong.

signoff-5
---------

``signoff run signoff/npv_gateway.toml -j 8 --record`` on route-13 (excerpt in ``signoff-5_excerpt.txt``): ``SIGNOFF OPEN npv_gateway (not signed off): 24 passed; open: antenna, slack, clocks, electrical``. The run was made from a copy of the checkout outside the project folder, where the lock check had nothing to compare with (not applicable); ``signoff run --only lock`` in the checkout passed. drc, routing, LVS, gatesim, crossings, power (142.91 mW) and IR drop pass. Against signoff-4 on route-12:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-4 (route-12)
     - signoff-5 (route-13)
   * - setup, ss_100C_1v60
     - -2.143 ns, 292 endpoints, TNS -154.2 ns
     - -1.733 ns, 248 endpoints, TNS -138.9 ns
   * - hold, worst corner
     - -0.198 ns (tt_025C_1v80), 8 to 12 endpoints a corner
     - -0.332 ns (tt_025C_1v80), 4 to 26 endpoints a corner
   * - slew pins, ss_100C_1v60
     - 1,910, worst 10.59 ns (clock gate SCE net)
     - 1,532, worst 3.821 ns (an antenna diode)
   * - capacitance pins, ss_100C_1v60
     - 29
     - 9
   * - SRAM outputs over capacitance, tt_025C_1v80
     - 3
     - 0
   * - scan outputs without a port buffer
     - 4
     - 0
   * - core port skew, ss_100C_1v60
     - 0.592 ns, 2 of 256 over
     - 0.769 ns, 6 of 256 over
   * - register clock slew, tt_025C_1v80
     - 156.3 ps, 16 pins
     - 156.6 ps, 16 pins
   * - antenna nets
     - 320
     - 314

The project's own scripts on route-13's final database: the clock report gives core 6.328 to 9.594 ns at ss_100C_1v60 (skew 3.266 ns; route-12: 6.206 to 8.924 ns, 2.717 ns) and 2.208 to 3.343 ns at ff_n40C_1v95, other clocks 6.589 to 8.749 ns with 1.24 to 1.48 ns of skew, scan 8.791 to 12.316 ns. The reset report accounts for all 8,550 asynchronously reset flops in 24 groups with none left out and passes at all three corners (core release 9.477 ns against 12.0 at ss_100C_1v60, recovery +1.597 ns, removal +1.178 ns). The utilization check passes (46.69% at the floorplan, 54.02% at the end). The handshake skew check passes at all three corners (data spread 1.489 ns on the command and 2.026 ns on the response at ss_100C_1v60, against bounds of 20.325 and 43.374 ns) and fails on its two bad cases. The four-state restart run passes 40 stops on ``1_synth.v`` and on route-13's ``final.v`` (337,773 output samples known). ``make handoff`` writes every view, its check passes (timing model within 0.0 ps for setup and hold and 15.6 ps for clock to output) and fails on its three bad views.

The idle power script reads 24.3% of full load on route-13 (23.796 against 97.980 mW at the typical corner; route-11: 24.4%), against 15%.

The timing ECO on route-13 (route-13e, a trial)
-----------------------------------------------

A new session's reroute of a routed database was tried again, on a smaller test first. On a routed block of about 7,000 cells built with the stock flow of this machine (outside the repository), a new session that reads the routed database, makes an ECO of 40 buffers or of 608 hold cells with every other cell held, unroutes the changed nets and routes again, reached no marker in four to six iterations in about two minutes, and kept the wiring of the other nets. That test also showed the two forms of wire that the router misreads: a path that turns and then carries an extended point (DRT-1010), and a segment ending in a non-zero extension, which the router drops without a warning and so leaves the net open. Both can be rewritten with the same geometry. ``eco_route.tcl`` now keeps every unchanged wire, rewrites or unroutes the wires of those two forms (``mend_extended_wires`` in ``reroute.tcl``), checks that every unrouted net has a guide, and adds diodes for the nets over the antenna rule with every other cell held.

On route-13 the three ECO sessions (``ECO=1``) ran: at the slow corner 362 new or resized cells (setup from -1.709 to -1.377 ns on 214 endpoints by the session's own estimate, 9 hold buffers), at the fast corner 303 hold buffers (hold -0.274 ns on 124 endpoints, with the changed nets of the first session read without parasitics), in scan shift 109 cells. The route session found 297 nets over the antenna rule on the wiring read and placed diodes on 523 nets.

Its first run stopped in the first iteration with DRT-1010 on ``net29287``, a turn followed by an extended point after a pin entry in the wire, which the detection had read as the start of a path. With that fixed, 826 wires of the two forms were found, none of which could be rewritten (each holds junctions or pin entries, which the rewrite leaves alone), so they were unrouted. The router then stopped with DRT-1231 (``place30985/A`` has no access point), and had read 413,605 markers at 30% of its first iteration, against 120,598 at the end of the first iteration of route-13 itself: it was laying the whole design again, as on route-10's trial. The ECO stays off by default (``ECO ?= 0``), and route-13e was not finished or signed off.

The cause was traced afterwards on copies of the databases, with ``drt::check_drc`` on the wiring as read and one-iteration routes. The router does route incrementally here: with any net routed it rips up only what it must. The markers come from the old wiring as it reads back. Each ECO session extracts parasitics, and the extraction first orders every wire of the block into one long path with junctions and shorts, dropping the router's patches. The router's reader changes layer only at a path or junction statement, so after a via that goes down the next segment lands on the wrong layer. On route-13's wiring as read, the check finds 220 markers; on the ECO sessions' output it finds more than 30,000 (shorts, spacing and minimum area each at the report's cap of 10,000), and 2,769 once each path is rewritten as one segment or via. A copy of each wire taken before extraction and put back afterwards left all 87,669 nets identical to the route. The DRT-1231 stop is a second fault: a wire end on a worker edge of the first iteration attaches its pin to the worker on the other side, and it stopped even a reroute of the untouched route-13 at about 20% of its first iteration. Joining straight runs that are split where no via stands removed it. With both rewrites, the ECO database routed one iteration without an error, from 18,739 markers at the end of the first iteration to 7,462 after the second, against 120,598 after the first iteration of route-13. The diodes, iterations past the second and convergence were not tried.

What the next pass takes up
---------------------------

- Hold on long scan hops needs the extracted clock arrivals. A padding at global route sized from the arrival shift of each leaf pair, or a working ECO, would close it.
- The ECO's reroute: keep each routed wire aside before the sessions' extraction and put it back before the database is written, rewrite wires as one segment or via a path with straight runs joined before the route, and run the ECO stage with its diodes to convergence.
- Antennas (314 nets) and the diode slew misses (1,532 pins at the slow corner, worst 3.821 ns) both wait for a reroute that works.
- Setup (-1.733 ns) on the remap controller's paths, and the core port skew (0.769 ns), which grew with the tree's skew (3.266 ns).
