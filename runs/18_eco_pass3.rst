Third and fourth ECO passes with the other wires kept: route-18 and route-19
============================================================================

This record covers a third pass of the timing ECO on route-17 (``ECO=3``, route-18) and a fourth on route-18 (``ECO=4``, route-19). Both reroute only the nets that their sessions rebuild, with every other wire kept, as route-17's hold stage does, and both run their antenna rounds in that routing session. Nothing before route-17's hold stage was run again. The stages were run by make (``make -C flow ... ECO=3`` and ``ECO=4``), except the third pass's ``func`` session, whose trial database was kept (below). The build folder held route-17's stages; after ``eco.tcl`` and ``eco_hold_route.tcl`` changed, their content stamps were brought up to date by hand so that make would not run the first pass and the hold stage again. Neither was run again under the changed scripts, whose first-pass and hold-stage branches are unchanged in what they do.

What route-17 left
------------------

A scratch session read route-17's database with signoff-9's SPEF at ss_100C_1v60 and listed every endpoint that misses setup (250, as in signoff-9):

- 128 start at ``uplink0.rx_fifo.read_index[0]``, 58 at ``uplink1.down_valid``, 20 at ``forward_write_entry``, 8 at ``forward_write_login``; 64 end at ``down_data0``, 17 at ``down_data1``, and the rest at the ingress rewrite registers of each uplink, the remap controller and nine clock gates of the downstream buffer.
- 54 of the 60 worst paths cross one net from ``place22952`` to ``place22951``: two ``clkbuf_16`` 2 mm apart, 1.572 ns with the second buffer, behind an ``a32oi_4`` that takes 1.039 ns to drive the 86 fF up to the first.
- The worst path (-1.916 ns, into ``_78923_/GATE``) also holds the chain of 13 ``buf_1`` setup repair buffers of the first pass (2.25 ns).
- Of the 1,095 slew pins over their limit at ss_100C_1v60, 1,010 are diode pins of the antenna round.

The third pass (``ECO=3``)
--------------------------

``flow/stages.mk`` adds three targets:

- ``eco3/eco_spef.md5``: ``eco_extract.tcl`` on ``5_eco_hold.odb`` (route-17), one corner a session.
- ``5_eco3_shift.odb``: ``eco.tcl`` with ``ECO_PASS=3`` at six threads. ``func`` takes out chains of three or more ``rebuffer`` cells (as the second pass), repairs slew and capacitance with a slew margin of 30% (10% before), so that the diodes of the antenna rounds after the route find room, then setup with ``-skip_buffering`` and hold. ``shift`` repairs hold in scan shift.
- ``5_eco3.odb``: ``eco_hold_route.tcl`` with ``PREFIX=eco3_route`` and ``ECO_ANTENNA_ROUNDS=3``. It lays again only the nets that the sessions listed and the nets on ``RESET_B`` pins, keeps every other wire, retries on DRT-1231 as the hold stage does, and then runs up to three antenna rounds in the same session (``repair_antennas -iterations 1 -ratio_margin 20``, then an incremental detailed route with the same retries). Without ``ECO_ANTENNA_ROUNDS`` the script does what it did for the hold stage.

Trials of the ``func`` session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was first timed alone in scratch sessions with the slow corner loaded and route-17's SPEF:

.. list-table::
   :header-rows: 1

   * - Step on route-17, ss_100C_1v60 alone
     - core setup
   * - none
     - -1.892 ns, 229 endpoints (signoff-9: -1.916 ns, 250)
   * - chains removed (27 buffers)
     - -1.648 ns, 226 endpoints
   * - chains removed, then repeaters on every long net of the missing paths (173 ``buf_8`` every 500 um on nets over 600 um)
     - -3.971 ns, 550 endpoints
   * - chains removed, then slew and capacitance repair at a 30% slew margin
     - -1.416 ns, 131 endpoints

Repeaters on every long net added a stage to nets that the first pass had already buffered, and the placement estimate times the wire pieces between them as short, so each one only cost delay in the session. A narrower rule (``repeat_long_nets``: only a net that a missing path crosses with at least 0.3 ns of wire between driver and load on the extracted parasitics, with its loads close together, one ``buf_8`` every 700 um, 75 repeaters on 48 nets) was run as a whole ``func`` session with all three corners loaded, beside the same session without it:

.. list-table::
   :header-rows: 1

   * - ``func`` session, three corners
     - core setup before setup repair
     - after the session
     - nets rebuilt
   * - with ``repeat_long_nets``
     - -1.776 ns, 289 endpoints
     - -1.137 ns, 38 endpoints
     - 3,748
   * - without
     - -1.416 ns, 149 endpoints
     - -0.874 ns, 33 endpoints (TNS -13.2 ns)
     - 3,576

The repeaters were dropped from the script, and the session without them is the stage's: its database (run from a copy of ``eco.tcl`` that differed from the committed one only in the unused procedure and one message) was kept as ``5_eco3_func.odb``. In that session the slew repair found 1,242 slew and 4 capacitance misses and resized 848 cells and inserted 263 buffers; setup repair removed 24 buffers, resized 124 cells, cloned 7 and swapped 50 pin pairs; hold took 2 buffers. 1,231 cells are new or resized and 3,576 nets rebuilt. ``shift`` found 103 hold misses in scan shift and left +0.030 ns, with 44 new or resized cells.

route-18
~~~~~~~~

The routing session took 3,409 s at eight threads. It laid 3,703 listed nets and the wires of 237 nets on ``RESET_B`` pins again; the router converged to no marker in its first run, with no DRT-1231 stop. Antenna rounds: 223 nets over the rule after the route, 31 after the first round, 7 after the second, 4 after the third, each round converging to no marker.

Timed in scratch sessions with the flow's extraction (``func``, one corner a session; not sign-off figures):

.. list-table::
   :header-rows: 1

   * - Check
     - route-17 (signoff-9)
     - route-18
   * - core setup, ss_100C_1v60
     - -1.916 ns, 250 endpoints, TNS -145.8 ns
     - -2.742 ns, 183 endpoints, TNS -123.5 ns
   * - core hold
     - passes (+10.6 ps)
     - +0.157 ns slow, +0.024 ns fast
   * - slew pins over 1.5 ns, ss_100C_1v60
     - 1,095
     - 474, worst ``place22389/A`` 4.45 ns
   * - antenna nets
     - 56
     - 4

The worst path of route-18 runs from ``uplink0.rx_fifo.read_index[1]`` through six levels of its fan-out buffers and the read multiplexer into ``uplink0.ingress.end_word[19]``; on it the net from ``wire44851`` to ``place22389`` (two ``buf_16`` 1.67 mm apart across the die) carries 0.777 pF and takes 2.09 ns, with a slew of 3.96 ns at its load. The session had timed that rebuilt net by its placement estimate. The setup figure's shortfall against the session (-0.874 ns) has the cause measured on route-15: a net that a session builds is timed by an estimate that is short on long wires.

signoff-10
~~~~~~~~~~

route-18 was finished by ``make -C flow final gds ECO=3`` and signed off with ``--record`` from the checkout (``runs/signoff-10_excerpt.txt``). The verdict line: ``SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``. Against signoff-9 it passes fewer items of the open checks:

- slack: 39 of 42 items (signoff-9: 41). Setup -2.755 ns at ss_100C_1v60 on 185 endpoints (TNS -124.2 ns), worst ``uplink0.rx_fifo.read_index[1]`` into ``uplink0.ingress.end_word[19]``; hold -0.005 ns at tt_025C_1v80 on one endpoint in both modes (``queues.q3_entry[13]`` into the scan input of ``enqueue_login[4]``).
- electrical: 9 of 19 items (signoff-9: 15). Slew 478 pins at ss_100C_1v60, 283 at tt_025C_1v80 and 126 at ff_n40C_1v95, worst ``place22389/A`` 4.463 ns; capacitance 16 pins at ss_100C_1v60 and 3 at tt_025C_1v80, worst ``place22787/X`` 636.1 fF against 330.5.
- antenna: 4 nets, each already with diodes (signoff-9: 56).
- clocks: core port skew 0.983 ns at ss_100C_1v60 and 0.621 ns at tt_025C_1v80, worst ``down_data1[0]`` again.
- drc, routing, LVS, IR drop and power pass.

The fourth pass (``ECO=4``)
---------------------------

``ECO=4`` repeats the third pass's three targets on route-18 (``eco4/``, ``5_eco4_shift.odb``, ``5_eco4.odb``), so that its sessions see the third pass's nets as routed.

- ``func``: before, core setup -2.614 ns on 167 endpoints (TNS -113.4 ns) with all three corners; no chain of three ``rebuffer`` cells; 369 slew misses, 153 cells resized and 51 buffers in 230 nets; setup repair removed 9 buffers, resized 126 cells, cloned 14 and swapped 46 pin pairs; after the session -1.769 ns on 35 endpoints (TNS -18.1 ns); 327 new or resized cells, 931 nets rebuilt.
- ``shift``: 17 hold misses in scan shift, 3 new or resized cells.

route-19
~~~~~~~~

The fourth pass's routing session took 2,389 s at eight threads: 945 listed nets and the wires of 297 nets on ``RESET_B`` pins laid again, converging to no marker in its first run. Antenna rounds: 34 nets over the rule after the route, 5, 2 and 1 after the three rounds.

Timed in scratch sessions with the flow's extraction as above (not sign-off figures):

.. list-table::
   :header-rows: 1

   * - Check
     - route-17 (signoff-9)
     - route-18 (signoff-10)
     - route-19 (scratch)
   * - core setup, ss_100C_1v60
     - -1.916 ns, 250 endpoints, TNS -145.8 ns
     - -2.755 ns, 185 endpoints, TNS -124.2 ns
     - -2.092 ns, 99 endpoints, TNS -45.8 ns
   * - core hold
     - passes at every corner
     - -0.005 ns at tt_025C_1v80 (1 endpoint)
     - +0.140 ns slow, +0.023 ns fast
   * - slew pins over, ss_100C_1v60
     - 1,095
     - 478 (worst 4.463 ns)
     - 313 (worst 4.37 ns)
   * - capacitance pins over, ss_100C_1v60
     - none
     - 16
     - 4
   * - antenna nets
     - 56
     - 4
     - 1

On route-19, 22 of the worst 40 endpoints are ``down_data0`` at -0.89 ns at worst (route-17: -1.53 ns). The worst path is route-18's: the net from ``wire44851`` to ``place22389`` still slews at 4.37 ns at its load (on route-18 it carried 0.777 pF between two cells 1.67 mm apart, about 4.5 mm of wire at the estimate's 0.172 fF/um). The fourth pass's slew repair did not split it. The likely cause, not measured net by net: with every other wire kept, a long net that is laid again finds its tracks taken and detours, which neither the placement estimate nor the repair sees. This is the kept-wire reroute's weakness on long nets, against the whole-design reroute's weakness of moving long nets that no session changed (route-16).

signoff-11 and signoff-12
~~~~~~~~~~~~~~~~~~~~~~~~~

route-19 was finished by ``make -C flow final gds ECO=4``. A first sign-off run of it (signoff-11) was stopped and is void: a report target run beside it without ``ECO=4`` made the finish stage run again from route-17's hold stage (the flow's default, ``ECO ?= 1``), which rewrote ``final.odb``, ``final.def`` and ``final.v`` under the running check. The finish stage was then run again with ``ECO=4``, which wrote the same ``final.odb`` as before (equal size, and the GDS's input ``final.def`` unchanged), and route-19 was signed off with ``--record`` (signoff-12, ``runs/signoff-12_excerpt.txt``). The verdict line: ``SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``; drc, routing, LVS, IR drop and power pass. Against signoff-9:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-9 (route-17)
     - signoff-12 (route-19)
   * - slack items
     - 41 of 42
     - 39 of 42
   * - setup, ss_100C_1v60
     - -1.916 ns, 250 endpoints, TNS -145.8 ns
     - -2.106 ns, 99 endpoints, TNS -46.27 ns; worst ``uplink0.rx_fifo.read_index[2]`` into ``uplink0.ingress.end_word[19]``
   * - hold
     - passes at every corner
     - -0.001 ns at tt_025C_1v80 on one endpoint in both modes (``uplink0.control.sent_seen_code[1]`` into the scan input of ``enqueue_login[2]``)
   * - electrical items
     - 15 of 19
     - 11 of 19
   * - slew pins over
     - 1,095 ss, 32 tt, none ff
     - 313 ss, 198 tt, 47 ff; worst ``place22389/A`` 4.382 ns
   * - capacitance pins over
     - none
     - 4 at ss_100C_1v60, worst ``place26696/X`` 720.7 fF against 585.9
   * - antenna nets
     - 56
     - 1 (``net31686`` on met3, with diodes)

The routed layout of route-19 is ``runs/route-19_layout.png`` (the flow's layout picture target, caption naming 02c6055 with ``ECO=4``).

route-19 misses by less in total (setup TNS a third of route-17's, 71% fewer slew pins at the slow corner, one antenna net against 56), but it fails four items of the sign-off that route-17 passes: hold at the typical corner in both modes, capacitance at the slow corner and slew at the fast one. route-17 therefore stays the design's result, and the flow's default stays ``ECO ?= 1``; ``ECO=4`` builds route-19. The clock report on route-19 gave core 6.307 to 9.640 ns at ss_100C_1v60 (route-17: 6.325 to 9.607 ns).

On route-17 itself, the clock report, the handshake skew and idle power were run again in this pass from a copy of its final database (``REPORT_ODB``, and ``ODB`` for the idle power script): core 6.325 to 9.607 ns (3.282 ns of skew) at ss_100C_1v60 and 2.204 to 3.343 ns at ff_n40C_1v95; handshake data spread 1.489 ns (request) and 2.026 ns (response) at ss_100C_1v60, within 20.325 and 43.374 ns; idle power 23.824 against 98.173 mW, 24.3%, FAIL against 15%.

What the third and fourth passes show
-------------------------------------

- Antennas close on a routed design with the other wires kept: three rounds in the routing session took 223 nets to 4 (route-18) and 34 to 1 (route-19), against 323 to 56 in the first pass's single round after a whole-design reroute. The last nets already carry diodes (``net31686``: ratio 15,553 against 11,676 with them).
- Setup does not converge this way. Each pass times the nets that it builds by their placement estimate, and the kept-wire router detours long ones around the kept wiring, so each pass's worst path is a net that the pass before it built: ``place22952`` on route-15 and route-16, ``wire44851`` to ``place22389`` on route-18 and route-19. The fourth pass, which saw that net extracted, did not split it.
- The remaining paths are the receive FIFO's read multiplexer (``read_index`` through six levels of fan-out buffers and ``mux4`` cells across up to 2.6 mm) and the remap controller's long wires. With the RTL frozen, the ECO's tools reach them only through long wires whose routes they cannot foresee.

Not done
~~~~~~~~

- The estimate of a rebuilt net was not replaced by one from an incremental global route (``estimate_parasitics -global_routing``), which would see detours; no session was written for it.
- Repeaters were tried only as the two rules above; a repeater placed by hand on ``wire44851``'s net was not tried.
- The reset report, utilization, the restart run on ``final.v`` and ``make handoff`` were not run on route-18 or route-19, and the handshake skew on route-19 was stopped unfinished.
- Core port skew was not worked on (route-18: 0.983 ns, route-19: 0.969 ns at ss_100C_1v60, worst ``down_data1[0]`` on both).
