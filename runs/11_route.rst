Detailed route, antennas and clock slew
=======================================

route-9: the first detailed route on a clean global route
----------------------------------------------------------

grt-9 (no overflow) went through the repair at global route (slew and capacitance only, grt-9r: core setup -0.982 ns on 158 endpoints, hold -0.061 ns on one, global-route parasitics) to the detailed route on met1 to met4 at twelve threads. The router's markers by iteration were 58,560, 20,345, 17,903, 2,427, 482, 173, 97, 26, 16, 12, 5, 5 and 0: the route converged clean in 13 iterations and 1,233 s (6.8 GB). route-1, from a global route with 6,515 overflow, had stopped at 8,620.

The antenna stage then found 1,670 nets over their ratio (2,263 pins). Its repair placed 11,272 diodes, and the detailed placement that made room for them moved cells under finished wiring; the router's pass after it stopped with DRT-1231 (pins of ``downstream.slot_finished[3][0]`` and ``access_address[9]`` without an access point) with 22,529 markers open. A repair after detailed routing is the wrong place for that many nets: the diodes go in at global route now, before any wire is drawn (``grt_repair.tcl``, five rounds at a ratio margin of 30%), and the stage after detailed routing checks what is left.

route-10: diodes at global route, no timing ECO
-----------------------------------------------

The repair at global route now also repairs antennas on the global route (grt-10r): 1,821 nets over their ratio before it, 16,211 diodes in five rounds, 25 nets left by the global route's estimate, 95,234 cells (1,092,306 um2), core setup -1.313 ns on 179 endpoints and hold +0.018 ns with global-route parasitics. The detailed route converged again, more slowly with the diodes: 87,953, 44,518, 40,286, 7,436, 1,703, 536, 338, 222, 133, 115, 7, 6, 6 and 0 markers, 2,526 s at twelve threads (6.9 GB).

On the routed wires 269 nets still break an antenna rule (355 pins). With the time this pass had, the antenna stage ran as a check only (``ANTENNA_ROUNDS=0``) and the database was finished without the timing ECO (``ECO=0``), by ``make -C flow ECO=0 ANTENNA_ROUNDS=0 gds``, so that a whole sign-off run could be made on it. The flow's own timing of the first finished database, on its SPEF read back (slow corner, func mode), was core setup -3.261 ns on 163 endpoints and hold -0.457 ns on 168, and at the fast corner core hold -0.249 ns on 419 endpoints. The read-back left nodes of the trunk's nets unmatched (STA-1652, over 1,000 warnings): the trunk names each net like the buffer that drives it, and the SPEF's net nodes then read as that instance's pins, so these figures lack some clock wiring. The same names stopped the first sign-off run on route-10 at once: Yosys would not read ``final.v`` (``Cannot add cell \clock_pad_1 because a signal with the same name was already created``), so ``rtl``, ``structure``, ``crossings`` and ``equiv`` could not run. The finish stage now gives each of the 2,465 such nets the suffix ``_net`` before it writes any view, and the database was finished again; its read-back leaves no node unmatched. With the trunk's wiring now counted, the flow's timing of route-10 is: core setup -2.683 ns on 326 endpoints (total -205.0 ns), hold -1.188 ns on 68 at the slow corner, and hold -0.493 ns on 265 at the fast corner; every other clock's setup and hold, and every recovery and removal check, pass at the slow corner (cfg, up0_rx and up1_rx hold +0.042, +0.013 ns and above at the fast corner). The ECO stage (slow, fast, then scan shift hold) is written and has not run.

Clock slew at global route
--------------------------

Sign-off holds every register clock pin to 150 ps at tt_025C_1v80. A probe on grt-9r's database with global-route parasitics at that corner (18,220 register clock pins) found 1,394 pins over it on 124 nets, worst 741 ps at ``registers.use_count[15].logins[3]``, all behind ``clkbuf_16`` drivers whose nets span 0.5 to 2.9 mm: the gates' and taps' registers lie far apart, and the wire's resistance sets the slew. Binned by the half-perimeter of each net's sinks, no net under 200 um had a pin over 150 ps (worst 147 ps). The same pins read a median 1.5 times slower at ss_100C_1v60, and every pin over 150 ps at the typical corner was over 221 ps there.

``flow/scripts/clock_sinks.tcl`` takes every clock net with a register clock pin over a slew limit, cuts its registers by median bisection into groups spanning less than 200 um, and puts a ``clkbuf_8`` at the centre of each group, leaving the net's other loads in place; a net whose registers lie close together gets one buffer beside them. On grt-9r's database at the typical corner's 150 ps it split 102 of the 124 nets with 343 buffers (a trial session); at the slow corner with a limit of 0.20 ns it split 262 nets with 782 buffers. It is not in the flow: run inside the repair at global route, the ``repair_design`` that followed stopped with EST-0104 (inconsistent parasitics state), both under the same incremental route and with the new nets routed and estimated in between, and there was no time left in this pass to find the cause. The register clock pins over 150 ps stay open.
