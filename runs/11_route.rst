Detailed route, antennas and clock slew
=======================================

route-9: the first detailed route on a clean global route
----------------------------------------------------------

grt-9 (no overflow) went through the repair at global route (slew and capacitance only, grt-9r: core setup -0.982 ns on 158 endpoints, hold -0.061 ns on one, global-route parasitics) to the detailed route on met1 to met4 at twelve threads. The router's markers by iteration were 58,560, 20,345, 17,903, 2,427, 482, 173, 97, 26, 16, 12, 5, 5 and 0: the route converged clean in 13 iterations and 1,233 s (6.8 GB). route-1, from a global route with 6,515 overflow, had stopped at 8,620.

The antenna stage then found 1,670 nets over their ratio (2,263 pins). Its repair placed 11,272 diodes, and the detailed placement that made room for them moved cells under finished wiring; the router's pass after it stopped with DRT-1231 (pins of ``downstream.slot_finished[3][0]`` and ``access_address[9]`` without an access point) with 22,529 markers open. A repair after detailed routing is the wrong place for that many nets: the diodes go in at global route now, before any wire is drawn (``grt_repair.tcl``, five rounds at a ratio margin of 30%), and the stage after detailed routing checks what is left.

Clock slew at global route
--------------------------

Sign-off holds every register clock pin to 150 ps at tt_025C_1v80. A probe on grt-9r's database with global-route parasitics at that corner (18,220 register clock pins) found 1,394 pins over it on 124 nets, worst 741 ps at ``registers.use_count[15].logins[3]``, all behind ``clkbuf_16`` drivers whose nets span 0.5 to 2.9 mm: the gates' and taps' registers lie far apart, and the wire's resistance sets the slew. Binned by the half-perimeter of each net's sinks, no net under 200 um had a pin over 150 ps (worst 147 ps). The same pins read a median 1.5 times slower at ss_100C_1v60, and every pin over 150 ps at the typical corner was over 221 ps there.

``flow/scripts/clock_sinks.tcl`` takes every clock net with a register clock pin over a slew limit, cuts its registers by median bisection into groups spanning less than 200 um, and puts a ``clkbuf_8`` at the centre of each group, leaving the net's other loads in place; a net whose registers lie close together gets one buffer beside them. On grt-9r's database at the typical corner's 150 ps it split 102 of the 124 nets with 343 buffers (a trial session); at the slow corner with a limit of 0.20 ns it split 262 nets with 782 buffers. It is not in the flow: run inside the repair at global route, the ``repair_design`` that followed stopped with EST-0104 (inconsistent parasitics state), both under the same incremental route and with the new nets routed and estimated in between, and there was no time left in this pass to find the cause. The register clock pins over 150 ps stay open.
