Timing ECO on sign-off style parasitics: route-15
=================================================

This record covers the timing ECO stage as changed in this pass (flow of the commit that adds this record), run on route-13's database from the antenna stage, and its reroute route-15. No sign-off run was made on route-15 in this pass, so the flow's default stays ``ECO=0`` and route-13 with signoff-5 remains the design's result. Nothing before the ECO stage was run again.

What changed
------------

route-14 (``15_eco_reroute.rst``) lost setup because each ECO session timed the nets that it built with wire-load models, and because each session had extracted the wiring itself, which reorders the wires into a form the router misreads. The stage now works as follows.

- ``eco_extract.tcl`` extracts the routed database once a corner (max rules at ss_100C_1v60, nom at tt_025C_1v80, min at ff_n40C_1v95), in three sessions side by side (37 s), and writes SPEF only; the database it read is not written back.
- ``eco.tcl`` runs three sessions. Each estimates every net from placement first and then reads the SPEF of its corners, so the nets that it builds or changes are timed by their Steiner estimate and every other net by its extraction. ``clock`` loads the typical corner alone and sizes up the drivers of register clock pins over 140 ps. ``func`` and ``shift`` load all three corners at once, so a hold buffer is judged against setup at the slow corner. ``func`` repairs slew and capacitance with the case analysis lifted, then setup and hold; ``shift`` repairs hold. Each session lists the nets that it unrouted or removed. The next session drops their sections from the SPEF, and grounds the couplings of other nets to them (``spef_drop_nets.py``), so that the estimate stands on them. Before the couplings were grounded, the scan shift session warned that the removed nets were not found, and the flow stopped on the warning.
- ``eco_route.tcl`` takes every signal wire off and routes the design again. The nets that the sessions rebuilt get new guides from an incremental global route. Every other net keeps the guides of the global route stage, with the layer changes that its antenna repair made there. After the route comes one antenna round: diodes, then an incremental detailed route in the same session.

The sessions
------------

Each session's own tables are in ``build/flow/reports/eco_*``. They use extracted parasitics on the unchanged nets and placement estimates on the rebuilt ones:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After, by the session's estimate
     - Time
   * - clock, tt_025C_1v80
     - 20 clock pins over 140 ps
     - one ``clkbuf_8`` sized up; the other two drivers were ``clkbuf_16`` already
     - 
     - 207 s
   * - func, all three corners
     - core setup -1.712 ns (233 endpoints, TNS -124.5 ns; signoff-5: -1.733 ns on 248); one crossing bound at -0.141 ns; core hold -0.314 ns (20)
     - 236 slew and 6 capacitance misses: 64 resized, 103 buffers. Setup: 68 buffers removed, 175 resized, 75 inserted, 2 cloned, 44 pin swaps. 60 hold buffers. 419 new or resized cells, 977 nets rebuilt, 61 removed
     - core setup -1.076 ns (80 endpoints, TNS -36.1 ns), worst ``_78953_/GATE`` (the clock gate of ``down_data1``); crossing met; hold +0.030 ns at every corner
     - 734 s
   * - shift, all three corners
     - scan hold -0.305 ns (28)
     - 1 hold buffer; 34 new or resized cells
     - scan hold +0.030 ns
     - 133 s

The ``func`` session gave the same figures in all three of its runs in this pass, at twelve threads.

The reroute
-----------

The first try routed the whole design from a fresh global route (overflow 163; grt-13: 135). Its detailed route converged to no marker in 29 minutes. It is not the result, for three reasons.

- The flow's check found 999 nets over the antenna rule (route-13: 314). The fresh guides lose the layer changes that the antenna repair at global route had made.
- The antenna round then stopped. ``repair_antennas`` ran its own incremental global route without ``-allow_congestion``, which marked the guides congested, and the router refused them (DRT-0352).
- The clock nets were laid anew. Timed once in a scratch session with the flow's extraction, setup was -3.453 ns on 254 endpoints, hold -1.785 ns on 795 endpoints (scan data pins) and removal -0.823 ns at ss_100C_1v60.

The stage therefore keeps the guides of the global route stage. A new session's global router starts with no routes, and an incremental global route on it laid nothing in a trial (``Routed nets: 0``). The guides in the database are therefore written to a file and read back (``read_guides``). Even then, the incremental route laid no net whose pin was taken off and put back, or whose cell was moved in place (``rerouting 0 nets``). It lays nets created while it is open, so each rebuilt net is made anew under its own name, with its pins, ports and signal type. In a trial all ten test nets got guides. In the stage, 1,046 of the 1,107 listed nets were made anew (the rest had been removed), and no unrouted net was left without a guide.

route-15's detailed route converged to no marker after about 95 minutes at twelve threads, from 128,233 markers at the first iteration (route-13: 120,598). The antenna round found 323 nets over the rule (route-13: 314, route-14: 318). With ``-allow_congestion``, it placed diodes and rerouted to no marker again, which left 56 nets over the rule. The whole stage took 8,084 s.

Timing of route-15, outside the flow
------------------------------------

The finish stage was not run on route-15. One scratch session a corner read ``5_eco.odb`` with the flow's extraction (``extract_routed``, as the finish stage times), ``func`` mode only. These are not sign-off figures:

.. list-table::
   :header-rows: 1

   * - Check
     - route-13 (finish stage)
     - route-15 (scratch session)
   * - core setup, ss_100C_1v60
     - -1.731 ns, 247 endpoints, TNS -136.4 ns
     - -1.912 ns, 248 endpoints, TNS -144.9 ns; worst ``_78923_/GATE``, then ``remap.drain_pending`` (-1.62 ns) and ``down_data0`` (-1.52 ns)
   * - core hold
     - -0.243 ns slow, -0.188 ns fast
     - +0.182 ns slow, -0.010 ns fast on 1 endpoint
   * - removal
     - met
     - +0.552 ns slow, +0.190 ns fast
   * - crossing bounds
     - one at -0.223 ns
     - met (+0.08 ns worst)
   * - slew, ss_100C_1v60
     - 1,532 pins at sign-off
     - 1,092 pins, worst on antenna diodes (``ANTENNA_16925/DIODE``, 2.32 ns against 1.50)
   * - capacitance, ss_100C_1v60
     - 9 pins at sign-off
     - none

Hold nearly closed in ``func``. Setup came out 0.84 ns worse than the session's own estimate and 0.18 ns worse than route-13. Two causes are likely, and neither was measured. First, the placement estimate is shorter than the routed wire on the nets that the session rebuilt. Second, the antenna round's diodes, placed after the ``func`` session, load the nets on the worst paths and were never repaired. The slew misses at the diodes point the same way. So route-15 does not replace route-13.

What was not done
-----------------

- No finish stage, GDS or sign-off run was made on route-15 in this pass, so none of its figures is a sign-off figure. Until one is, the flow's default stays ``ECO=0``.
- The diodes of the antenna round came after the ``func`` session, so their load was never repaired for slew.
- Setup is not closed even by the session's estimate (-1.076 ns), and routed it is worse than route-13. The remaining paths are the receive FIFO read into ``down_data0``, ``down_data1`` and their clock gates, and the remap controller's long wires into ``drain_pending``, ``snapshot`` and ``dequeue_commit``.
