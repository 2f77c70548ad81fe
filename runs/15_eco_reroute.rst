Timing ECO on route-13 and its reroute
======================================

This record covers the timing ECO stage (``ECO=1``) as changed in this pass (flow of commit 05261ca), run on route-13's database from the antenna stage, its reroute route-14 and the sign-off run signoff-6 on it. Nothing before the ECO stage was run again. route-14 is set aside: the ECO met hold, but it left setup far worse than route-13, so the flow's default stays ``ECO=0`` and route-13 with signoff-5 remains the design's result.

The ECO sessions
----------------

The stage now has six sessions, one corner each, every one on extracted parasitics of the wiring as the session reads it. The slow corner in ``func`` repairs slew and capacitance with the case analysis on ``scan_en`` and ``test_mode`` lifted and 10% margins, then setup and hold. The typical corner in ``func`` sizes up each clock driver whose register clock pins read over 140 ps, then repairs hold. The fast corner in ``func`` and all three corners in ``scan_shift`` repair hold. The typical corner was added because signoff-5's worst hold miss was there (-0.332 ns), on paths that the fast corner's repair leaves clear.

Each session copies every routed wire before its extraction and puts the copy back before it writes the database. The extraction rewrites every wire of the block into long paths that the router reads back wrongly (``14_scan_hops.rst``). With the copies, every session put back all of the wires that it had not taken off (86,031 in the first).

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair, from the session's extraction
     - Repair
     - Time
   * - func, ss_100C_1v60
     - setup -1.731 ns (247), hold -0.243 ns (4)
     - 241 slew and 6 capacitance misses, 64 resized and 104 buffers; setup to -1.319 ns (90) by the session's estimate, with 315 resized, 19 cloned and 53 pin swaps; 9 hold buffers; 428 cells in all
     - 398 s
   * - func, tt_025C_1v80
     - hold -0.428 ns (119)
     - 20 clock pins over 140 ps; one clock buffer sized up (the other two drivers were ``clkbuf_16`` already); 365 hold buffers for 200 endpoints under the 0.03 ns margin
     - 317 s
   * - func, ff_n40C_1v95
     - hold -0.168 ns on core (79), -0.015 ns on up1_rx (27)
     - 422 hold buffers for 376 endpoints under the margin
     - 272 s
   * - scan_shift, ff_n40C_1v95
     - hold -0.097 ns (7)
     - 36 hold buffers
     - 117 s
   * - scan_shift, tt_025C_1v80
     - hold -0.028 ns (1)
     - 3 hold buffers
     - 100 s
   * - scan_shift, ss_100C_1v60
     - hold +0.082 ns
     - none
     - 101 s

The hold misses at the typical corner in ``func`` before the repair (119) are more than signoff-5 found (5). The nets of the first session's new and resized cells have no wire in the later sessions, and the timer then falls back on wire-load models for them.

The reroute
-----------

The reroute that keeps every wire the ECO did not touch was run three times more on the sessions' output, and none got through the first iteration.

1. The rewrite of every wire as one segment or via a path could not read the router's patches: ``dbWireDecoder getRect`` takes its four offsets as output arguments, which Tcl cannot pass. The patches (9,750) are now left out of the rewrite, for the router to lay again where a minimum-area rule needs one.
2. ``repair_antennas`` leaves the global route's wires on the nets that had none (2,112 here, the nets that the ECO had taken off). The router read them as detailed wiring and stopped on one of their pins (``place30985/A``, DRT-1231) with 41,295 markers at half of its first iteration. Those wires are now taken off again after the repair.
3. With both of those, the router stopped with DRT-1231 on ``ingress.login_port[867]$_DFFE_PN0P_/RESET_B`` at about a quarter of its first iteration, the same pin on which a reroute of the untouched route-13 had stopped. In the router's source, a worker collects the pins on which a wire of the net ends inside its box, and then needs one of each pin's access points inside that box. The access points are computed afresh for every route, so where an old wire enters a pin at a point that is no longer an access point, and the new ones lie across the worker's edge, the router stops. Joining straight runs, which ``14_scan_hops.rst`` reported as the cure, does not touch that case: the one-iteration test there ran on a database whose wires the extraction had already reordered.

The stage therefore takes every signal wire off after the sessions and routes the whole design again from its guides, as the route stage does (``ECO_KEEP_WIRES=1`` keeps the incremental path for trials). The diodes of the repair at global route stay, and no new ones are added: a repair on guides alone added 3,733 diodes, after which the incremental global route stopped on a clock net (GRT-0183). Antenna rounds after the route (``ECO_ANTENNA_ROUNDS``) are off by default, since each one is an incremental reroute.

route-14
--------

The full reroute converged to no marker in 20 iterations and 72 minutes at twelve threads (route-13: 30 iterations, 69 minutes), with 318 nets over their antenna ratio by the flow's check (route-13: 314). Its last few iterations ran one worker at a time, about four minutes each, on 51 to 47 markers before the count fell to 3 and then 0. The design has 117,552 cells (route-13: 116,594), of which 835 are new hold buffers, 102 long-wire buffers, 19 clones and 2 slew buffers; 297 cells were resized.

The finish stage's timing, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - route-13
     - route-14
   * - core setup, ss_100C_1v60
     - -1.731 ns, 247 endpoints, TNS -136.4 ns
     - -5.707 ns, 251 endpoints, TNS -280.4 ns
   * - core crossing bounds, ss_100C_1v60
     - one at -0.223 ns
     - -2.270 ns, 4
   * - core hold, ss_100C_1v60
     - -0.243 ns
     - +0.246 ns
   * - core hold, ff_n40C_1v95
     - -0.188 ns
     - +0.009 ns
   * - other clocks
     - met
     - met; up_tx setup +0.189 ns, up0_rx and up1_rx hold +0.043 and +0.042 ns at ff_n40C_1v95

The hold repair did what it was for. The setup loss comes from the slow session's long-wire buffers. The worst path runs from ``uplink0.rx_fifo.read_index[0]`` into ``uplink0.ingress.end_word[6]`` (-6.420 ns with a fresh extraction), and 5.677 ns of it is one ``clkbuf_1``, ``wire44507``, driving 0.453 pF with a slew of 8.35 ns:

.. code-block:: text

     1    0.075    0.139    0.331   15.702 ^ place22636/X (sky130_fd_sc_hd__buf_16)
     1    0.453    8.348    5.677   21.379 ^ wire44507/X (sky130_fd_sc_hd__clkbuf_1)
     7    0.162    0.554    2.836   24.214 ^ place22635/X (sky130_fd_sc_hd__buf_6)

``repair_design`` split long nets in the session with buffers such as this one. A session times the nets that it creates with no parasitics at all: the extraction covers only the wires that exist, and for the rest the timer falls back on wire-load models (EST-0027 in every session log), under which a 2 mm segment costs next to nothing. A ``clkbuf_1`` then looks strong enough. Of the 958 new cells, 118 sit on a net with a half-perimeter over 500 um, up to 2.4 mm. The session's own estimate after its repair (-1.319 ns) could not see this, and nothing between the session and the finish stage times the design.

signoff-6
---------

``signoff run signoff/npv_gateway.toml -j 8`` on route-14, with its own output folder and without ``--record``: ``SIGNOFF FAIL npv_gateway (not signed off): 25 passed; failed: record; open: antenna, slack, clocks, electrical``. The check ``record`` fails because setup is further from the figure recorded by signoff-5 than its tolerance. drc, routing, LVS, gatesim, crossings, power and IR drop pass, as on route-13.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-5 (route-13)
     - signoff-6 (route-14)
   * - setup, ss_100C_1v60
     - -1.733 ns, 248 endpoints
     - -6.420 ns, 255 endpoints, 305.1 ns in all
   * - hold
     - -0.332 ns (tt_025C_1v80), 4 to 26 endpoints a corner, every corner
     - -0.029 ns on 2 endpoints at tt_025C_1v80 only (``down_data0[15]`` into ``uplink1.ingress.did_rewritten[2]`` SCD); ss_100C_1v60 and ff_n40C_1v95 pass
   * - register clock slew, tt_025C_1v80
     - 156.6 ps, 16 pins
     - passes
   * - core port skew
     - 0.769 ns at ss_100C_1v60, 6 of 256
     - 0.867 ns at ss_100C_1v60, 6 of 256; 0.544 ns at tt_025C_1v80, 2 of 256
   * - slew pins, ss_100C_1v60
     - 1,532, worst 3.821 ns (a diode)
     - 661, worst 8.515 ns (``place22635/A``, behind ``wire44507``)
   * - capacitance pins, ss_100C_1v60
     - 9
     - 57, worst 476.1 fF on ``_57658_/Y``
   * - antenna nets
     - 314
     - 318

The ECO did what its hold and clock sessions were for: hold went from misses at every corner to two endpoints 29 ps short at the typical corner, and the one clock buffer sized up cleared the register clock slew. The slew misses fell by more than half. What it broke comes from the same cause as the setup loss: buffers and clones placed by the slow session onto nets that it could not time.

What is still open
------------------

The ECO needs timing for its new nets before it can be the default. One try was made in this pass: ``estimate_parasitics -placement`` ahead of the extraction, so that the nets a repair creates would get a Steiner estimate and the existing ones keep their extracted parasitics. The slow session then stopped in the first pass of ``repair_timing`` with GRT-0703 (no segment of the routing connects to a pin position), with the incremental global route open; the repair of slew before it had run (241 slew and 6 capacitance misses, 104 buffers). The line is not in the flow. Two more tries of the slow session alone were made afterwards, outside the flow, on route-13's database:

- With ``estimate_parasitics -global_routing`` in place of the placement estimate, the repair stopped at once with RSZ-0074: the global route's guides no longer reach every pin (595 EST-0026 warnings, such as the diodes added after the global route).
- With the placement estimate and no incremental global route open in the session, the session ran through. ``repair_design`` fixed the same 241 slew and 6 capacitance misses with 104 buffers, and ``repair_timing`` brought setup from -1.731 ns (extracted) to -0.922 ns on 64 endpoints by the session's own estimate (route-14's session: -1.319 ns on 90), with 66 buffers removed, 218 cells resized, 67 buffers added and 2 clones. Timed once more after legalization with placement estimates on every net, setup read -0.810 ns on 15 endpoints and hold -0.096 ns on 3 (these estimates run shorter than extraction, so the two figures are not comparable with the extracted ones).

Since the reroute lays every net again anyway, the sessions do not need the incremental global route for guides: a full global route at the start of the reroute can give every net its guides. That is the next form of the ECO to run to sign-off; it needs about three hours from the antenna stage to a sign-off verdict. A run of its six sessions, again outside the flow, got through the slow one (405 new or resized cells, 8 hold buffers) and stopped in the typical one: after ``replace_cell`` had sized up the clock driver, ``repair_timing -hold`` stopped with EST-0104 (inconsistent parasitics state). With placement estimates in force, the clock driver has to be resized in a way that updates them, or the estimates made again afterwards, before that form can run. With hold buffers in one-corner sessions, setup at the slow corner is also not checked when the fast and typical corners add delay; an all-corner session on SPEF from three one-corner extractions would see both.

The kept-wire reroute remains blocked by DRT-1231. Antennas (318 nets on route-14) need either a reroute that keeps wires or diodes that the repair at global route places with a larger margin. Setup on route-13 (-1.733 ns at sign-off) is in the receive FIFO read path of each uplink (``read_index`` into ``down_data0``, ``down_data1`` and the clock gates that load them, 48 rows selected by one index through four buffer levels) and in ``remap_login`` into ``drain_pending``. Those are RTL and placement work.
