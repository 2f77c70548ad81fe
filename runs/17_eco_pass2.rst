Timing ECO, sign-off of route-15 and a second pass: route-16
============================================================

This record covers the sign-off run signoff-7 on route-15 (the timing ECO of ``16_eco_spef.rst``), the cause of route-15's setup loss, a second ECO pass on route-15 (``ECO=2``) with its reroute route-16, a second sign-off run of route-15 with ``--record`` (signoff-8), and a hold repair on route-15 that keeps every other wire (route-17, signoff-9). route-15 passes seven more of the sign-off's items than route-13 and route-17 eleven more; the flow's default becomes ``ECO ?= 1``, which finishes from route-17, the design's result. Nothing before the ECO stage was run again; route-13's database from the antenna stage is the first pass's input, as before. The finish stage, GDS and sign-off runs of route-15 were made with the committed scripts by hand, outside make, in the build folder that held route-13's stages.

signoff-7: route-15 signed off
------------------------------

The finish stage and the GDS of route-15 were made with the committed ``finish.tcl`` and ``gds.py`` of 2aa2cfa, by hand (``ECO=1``), and ``signoff run`` was run on them from the checkout (``runs/signoff-7_excerpt.txt``). The verdict line: ``SIGNOFF FAIL npv_gateway (not signed off): 25 passed; failed: record; open: antenna, slack, clocks, electrical``. The record check fails because hold moved by more than its allowance from the recorded figure (signoff-5's -0.332 ns); the run was made without ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-5 (route-13)
     - signoff-7 (route-15)
   * - setup, ss_100C_1v60
     - -1.733 ns, 248 endpoints, TNS -138.9 ns
     - -1.914 ns, 248 endpoints, TNS -145.4 ns; worst ``uplink0.rx_fifo.read_index[0]`` into ``_78923_/GATE``
   * - hold
     - -0.332 ns typical, -0.244 ns slow, -0.189 ns fast, 4 to 26 endpoints
     - -0.059 ns typical (3 endpoints), -0.010 ns fast (1), slow passes; all ``egress1.fifo_data1[23]`` into ``enqueue_last_word[1]`` SCD
   * - antenna
     - 314 nets
     - 56 nets
   * - slew
     - 1,532 pins slow, 396 typical, 84 fast
     - 1,092 pins slow, 32 typical, none fast; worst ``ANTENNA_16925/DIODE`` 2.323 ns against 1.5
   * - capacitance
     - 9 pins slow
     - none
   * - register clock slew, typical
     - 156.6 ps on 16 pins
     - passes (the clock session's ``clkbuf_8`` sized up)
   * - core port skew
     - 0.769 ns slow (6 registers)
     - 0.902 ns slow (6), 0.574 ns typical (2); worst ``down_data1[0]``
   * - drc, routing, LVS, IR drop, power
     - pass
     - pass (power 142.95 mW)

Why route-15 lost setup
-----------------------

One scratch session read route-15's database at ss_100C_1v60 twice. First, every net was estimated from placement and then the SPEF of route-15's own extraction was read with the sections of the 1,107 nets that the first pass rebuilt or removed dropped, which is how the ECO sessions see the design. Second, the whole SPEF was read:

.. list-table::
   :header-rows: 1

   * - View of route-15
     - core setup
     - core hold
   * - rebuilt nets estimated from placement, all others extracted
     - -0.677 ns, 17 endpoints, TNS -3.2 ns
     - -0.295 ns, 7 endpoints
   * - every net extracted
     - -1.890 ns, 228 endpoints, TNS -130.4 ns
     - +0.193 ns

So the reroute of the unchanged nets costs little: the loss is on the nets that the ECO built, where the placement estimate is short. The platform's estimate puts every signal wire on met1 (0.172 fF/um), and it is short for setup and hold alike.

The worst path shows one cause plainly. Between ``_46046_`` and the enable of the clock gate ``_78923_``, the first pass's setup repair strung 13 ``buf_1`` cells in series (``rebuffer44598`` to ``rebuffer44609`` and ``rebuffer38407``), each driving the next alone: 1.59 ns by the estimate and 2.26 ns extracted. A count of such chains of ``rebuffer`` cells in the netlists: route-13 has one each of 3, 4 and 5 cells; route-15 has one of 13, one of 5 and three of 3 (27 buffers). ``signoff help closing`` (ihp-sg13g2, at size) reports the same behaviour of ``repair_timing``.

The second pass
---------------

``ECO=2`` adds a second pass on the first pass's routed result (``flow/stages.mk``):

- ``eco_extract.tcl`` extracts ``5_eco.odb`` once a corner into ``build/flow/eco2/``. That SPEF holds the real wiring of every net that the first pass built, and the diodes of its antenna round.
- ``eco.tcl`` runs ``func`` and ``shift`` again (``ECO_PASS=2``), with no clock session. In ``func``, the second pass first removes every buffer in a chain of three or more ``rebuffer`` cells (``rebuffer_chains``), then repairs slew and capacitance as before. Setup is then repaired with ``-skip_buffering``, so that the chains are not strung again; the first pass's long-wire buffers stand.
- ``eco_route.tcl`` routes the whole design again on the guides of ``5_eco.odb``, with one antenna round, as in the first pass. Its reports are named ``eco2_route_*``.

The first pass is unchanged: its scripts behave as before at ``ECO_PASS`` 1.

The second pass's sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Session
     - Before (SPEF of route-15, all three corners)
     - Repair
     - After, by the session's estimate
   * - func
     - core setup -1.890 ns (228 endpoints, TNS -130.4 ns); core hold -0.033 ns (2)
     - 27 chain buffers removed. 124 slew and 7 capacitance misses: 18 resized, 21 buffers. Setup: 31 buffers removed, 144 resized, 10 cloned, 66 pin swaps. 5 hold buffers. 185 new or resized cells, 570 nets rebuilt, 58 removed
     - core setup -1.636 ns (82 endpoints, TNS -61.2 ns); hold +0.034 ns at every corner
   * - shift
     - scan hold -0.306 ns (2)
     - 2 new or resized cells
     - scan hold +0.031 ns

The session's figure before repair (-1.890 ns, SPEF from the project's extraction, three corners loaded) lies within 24 ps of signoff-7's -1.914 ns.


route-16
~~~~~~~~

The second pass's reroute (``5_eco2.odb``) converged to no marker; its detailed route took about 70 minutes at twelve threads, from 129,740 markers at the first iteration. The antenna round found 189 nets over the rule and left 29. The whole stage took 8,291 s, the two sessions 645 s and 140 s.

route-16 was not finished or signed off. Timed in scratch sessions with the flow's extraction, ``func`` mode, one corner a session (not sign-off figures):

.. list-table::
   :header-rows: 1

   * - Check
     - route-15 (signoff-7)
     - route-16, before the antenna round
     - route-16
   * - core setup, ss_100C_1v60
     - -1.914 ns, 248 endpoints, TNS -145.4 ns
     - -2.013 ns, 223 endpoints, TNS -147.6 ns
     - -1.986 ns, 222 endpoints, TNS -158.4 ns
   * - core hold
     - slow passes, -0.010 ns fast, -0.059 ns typical
     - +0.217 ns slow
     - -0.098 ns slow (1 endpoint), -0.083 ns fast (2)
   * - slew pins over, ss_100C_1v60
     - 1,092
     - 
     - 1,145, worst on antenna diodes (2.57 ns against 1.50)
   * - antenna nets
     - 56
     - 189
     - 29

The chains are gone, but the worst path moved to the receive FIFO read of uplink 0 into ``down_data0``: the net from ``place22952`` to ``place22951`` (two ``clkbuf_16``, 0.41 pF) took 1.773 ns of wire delay on route-16 against 0.770 ns on route-15 and 0.889 ns by the placement estimate. The first pass rebuilt that net (``net22952``) and the second did not; routing the whole design again laid it differently. The placement estimate on this 2 mm net is half the extracted delay, and a reroute of every net moves such long nets from run to run. route-16 is therefore set aside.

signoff-8
---------

route-15 was signed off again with ``--record`` from the checkout (``runs/signoff-8_excerpt.txt``), so that ``runs/signoff.csv`` holds its figures and the record check compares with them. The verdict line: ``SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``. Every figure and failing item equals signoff-7's; every miss is on the pending list.

The project's own reports on route-15's final database: the clock report (core 6.323 to 9.602 ns, 3.279 ns of skew at ss_100C_1v60), the reset report (all 8,550 asynchronously reset flops in 24 groups, every group passing at the three corners), the handshake skew (request 1.489 ns and response 2.026 ns of data spread at ss_100C_1v60, within 20.325 and 43.374 ns), utilization (54.12% at the end), idle power (24.3%, 23.822 against 98.167 mW, FAIL against 15%) and ``make handoff`` (every view written; the timing model within 0.0 ps of flat timing for setup and hold and 15.9 ps for clock to output at ss_100C_1v60; fails on its three bad views). The four-state restart run passes on route-15's ``final.v`` (40 stops, 337,773 output samples known) and on ``1_synth.v``. The clock report fails on its targets (open, ``clock_targets``) and idle power on its limit (open, ``idle_power``). The routed layout of route-15 is ``runs/route-15_layout.png`` (``make -C flow pictures``' layout target, caption naming flow commit 4ea5ef8, whose flow with ``ECO=1`` builds route-15).

route-17: the last hold misses, with the other wires kept
---------------------------------------------------------

signoff-8's hold misses (-0.059 ns at tt_025C_1v80 on 3 endpoints, -0.010 ns at ff_n40C_1v95 on 1) are repaired on route-15 as a scripted stage of the flow (``5_eco_hold.odb`` in ``flow/stages.mk``):

- ``eco.tcl`` with ``ECO_STEP=hold`` loads all three corners in functional mode with route-15's SPEF (the second pass's extraction) and repairs hold alone, at four threads: 5 hold buffers, 10 nets rebuilt; hold +0.034 ns by the session's estimate, setup unchanged (-1.890 ns).
- ``eco_hold_route.tcl`` routes again only the nets that the session rebuilt and keeps every other wire, so that long nets keep their delay (route-16 lost 1 ns on one long net to a whole-design reroute). The router stopped twice with DRT-1231 in a trial, both times on asynchronous reset pins (``RESET_B``) that old wires enter away from the freshly computed access points, at five pins in all. The stage therefore takes the wires off all 323 nets on ``RESET_B`` pins before the route, and routes them again from their guides; should the router stop on another pin, that pin's net loses its wire and the route runs again, a bounded number of times. So run, the route converged to no marker in 12 iterations from 8,194 markers, about 16 minutes for the session at eight threads.

The result of the trial, route-17, was finished with the committed ``finish.tcl`` and ``gds.py`` by hand. The finish stage's own timing: setup -1.914 ns at ss_100C_1v60 (250 endpoints, TNS -145.3 ns), hold +0.185 ns at ss_100C_1v60 and +0.013 ns at ff_n40C_1v95; 56 antenna nets, as on route-15. The committed stage's two commands were then run again outside make in a scratch folder from route-15: the hold session listed the same nets as the trial, and the reroute converged in the same 12 iterations to a database identical byte for byte to the trial's (equal md5 sums). The stage itself has not been run by make. After that run, the guide reload, the remaking of nets and the routing settings of ``eco_route.tcl`` and ``eco_hold_route.tcl`` were moved into procedures of ``reroute.tcl`` with the same commands; no stage was run again after that change, and one short session only read the hold session's database, reloaded its guides, remade two nets under an incremental global route and found no net without a guide.

signoff-9
---------

route-17 was signed off with ``--record`` from the checkout (``runs/signoff-9_excerpt.txt``). The verdict line: ``SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``.

- slack: 41 of 42 items pass. Hold passes at every corner in both modes, with 10.6 ps to spare at the worst. Setup misses at ss_100C_1v60 by 1.916 ns on 250 endpoints (TNS -145.8 ns), worst ``uplink0.rx_fifo.read_index[0]`` into ``_78923_/GATE``.
- electrical: 1,095 slew pins at ss_100C_1v60 and 32 at tt_025C_1v80, worst on the antenna round's diodes (2.323 ns); no capacitance miss.
- clocks: core port skew 0.898 ns at ss_100C_1v60 (6 registers) and 0.572 ns at tt_025C_1v80 (2); register clock slew passes.
- antenna: 56 nets. drc, routing, LVS, IR drop and power (142.95 mW) pass.

The reset report was run again on route-17 (all 8,550 asynchronously reset flops in 24 groups, every group passing at all three corners; core release 9.226 ns, recovery +1.828 ns, removal +1.289 ns at ss_100C_1v60). The four-state restart run passes on route-17's ``final.v`` (40 stops, 337,773 output samples known) and utilization is 54.12% at the end. The clock, handshake and idle power figures and ``make handoff`` are route-15's; route-17 differs from it by five hold buffers and the routes of 333 nets, and those scripts were not run again on it.

What was not done
-----------------

- The estimate's shortfall on long nets was measured on one path only; the wire-delay error of the placement estimate on every rebuilt net was not measured (the scratch script that would list it read no wire capacitance from ``report_net`` and was not repaired).
- No limit on wire length was given to the slew repair in the ECO sessions, which would buffer nets such as ``place22952``'s; that would need a third reroute.
- route-16 had no finish stage, GDS or sign-off run.
- A reroute that keeps the unchanged nets' wires, which would keep long nets such as ``place22952``'s as they were, stops on DRT-1231 (``15_eco_reroute.rst``) and was not tried again.
