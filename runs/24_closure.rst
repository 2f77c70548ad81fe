Closure of the present RTL's layout by ECO: route-26 and route-27
=================================================================

This record covers the tenth pass of ``flow/scripts/eco.tcl`` (``ECO=10``) on route-25, the ninth pass's routed result (``runs/23_closure.rst``), its routed result route-26, and the eleventh pass (``ECO=11``, hold alone) on route-26, whose routed result route-27 the flow now finishes from (``ECO ?= 11``). Nothing before the ninth pass's route was run again.

What route-25 leaves
--------------------

signoff-18 on route-25 and a scratch session that read route-25's database with signoff-18's SPEF (one corner, clocks propagated) show:

- Hold. The worst misses (-0.414 ns at tt_025C_1v80 into ``enqueue_last_word[2]``, -0.387 ns into the scan input of ``discard_pages[1]``, -0.371 to -0.342 ns into ``enqueue_pages``) are captured behind the clock gate ``_79500_``, which hangs at the far end of the trunk net ``clock_trunk_core_20_net`` (90 loads, 1,035 fF at ss_100C_1v60). The ninth pass rebuilt that net (its loads changed when pads ahead of gates were taken out) and timed it by the Steiner estimate; the route laid it so that the slew at ``_79500_/CLK`` is 2.130 ns at tt_025C_1v80 (1.518 ns on route-23) and the wire delay to it 1.070 ns (0.666 ns), and the gate's output comes 0.241 ns later than on route-23 (4.059 against 3.818 ns, late edge). The pass's hold repair, made against its estimate of the net, fell short on the paths captured behind the gate.
- Antenna. 49 nets over a rule at 59 pins, all on a side-area rule of met1 to met3. At 47 pins one or two diodes mend the ratio with a margin of 1.2 (most have no diode: a ratio of 400 to 2,410 against 400); at eleven pins that already have diodes the ratio is 1.0 to 1.6 times the required one, and the diodes it would take run from 4 to 79 (``frames_lost_add[6]/D`` at 23,139 against 14,076). The ninth pass's antenna round had found 432 nets by ``repair_antennas``, which judges the global router's segments, where ``check_antennas`` on the router's wires found 282.
- Slew and capacitance. The 438 pin entries over their slew limit at ss_100C_1v60 lie mostly on clock nets: 78 on ``clock_trunk_core_20_net`` (up to 3.418 ns at its antenna diodes), 33 on ``clknet_2_3_0__39230_``, a few on ``clock_trunk_core_35_net`` and three leaf nets; the rest on eight signal nets of up to 37 pins driven by repair buffers, most of them already ``buf_16``. The capacitance misses are ``clock_trunk_core_20/X`` and the hold buffer ``hold43187/X`` (a ``clkbuf_2``).
- Setup. -3.366 ns on 142 endpoints, ``registers.remap_request`` into ``remap.drain_pending``; the path is 13.8 ns of data through long nets, some of them driven by small cells (an ``a221oi_2`` into 34 fF at 1.07 ns of slew, a ``buf_1``, a ``nor3_1``).

The tenth pass (``ECO=10``)
---------------------------

``flow/stages.mk`` adds ``eco10/eco_spef.md5`` (``eco_extract.tcl`` on route-25's ``5_eco9.odb`` with the kit's cut resistances, as the sign-off extracts), ``5_eco10_shift.odb`` and ``5_eco10.odb``. The pass changes no clock net that it can leave, so that every clock arrival it times is that of route-25's extraction. The func session (``ECO_PASS=10``, every corner loaded, six threads) runs, in this order:

1. ``mend_heavy_antenna_pins 1.2 4`` (new): ``check_antennas`` on the routed input, parsed (``antenna_fix.tcl``); each pin over a rule that asks for more than four diodes at a margin of 1.2, by the technology LEF's diffusion-area table of its layer, is sized up to the largest of its own family if that gate's area mends the ratio (clock buffers to ``clkbuf_16``), or else gets a ``buf_16`` beside it, so that the long wire ends on the buffer's larger gate (an SRAM input gets a ``buf_8``, as in the sixth pass).
2. ``upsize_overloaded_drivers`` (the fifth pass's procedure), with the case analysis on ``scan_en`` and ``test_mode`` lifted: the drivers of nets over their slew or capacitance limit sized up to the largest of their family.
3. Setup repair by sizing alone: ``repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 8 -skip_buffering -skip_gate_cloning -skip_buffer_removal``, so that no new net and no net longer than before is timed by its estimate.
4. Hold repair with a margin of 0.08 ns, every corner.

The shift session repairs hold in scan shift with the same margin. The route session (``eco_hold_route.tcl``, eight threads) lays the nets that both sessions listed with every other wire kept, and then runs up to three antenna rounds with ``ECO_ANTENNA_REPAIR=diodes`` and ``ECO_ANTENNA_MACROS=1``: each pin over a rule on the wires as routed, SRAM inputs included, gets the diodes that its ratio asks for at a margin of 1.2 (at most eight a pin), inside an incremental global route so that the nets given diodes get new guides, and the router lays them.

What the sessions did
~~~~~~~~~~~~~~~~~~~~~

Session figures, from the pass's own extraction with the changed nets estimated from placement (core clock, every corner loaded; ``build/flow/reports/eco10_*.txt``):

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS (ns)
     - Setup TNS (ns), endpoints
     - Hold WNS (ns), endpoints
     - Removal WNS (ns)
   * - nothing (route-25)
     - -3.366
     - -81.27, 142
     - -0.414, 51
     - +0.088
   * - antenna gates and drivers sized
     - -3.366
     - -75.19, 125
     - -0.750, 61
     - +0.088
   * - setup repair by sizing
     - -1.553
     - -2.82, 2
     - -0.750, 62
     - +0.073
   * - hold repair (legalized)
     - -1.553
     - -2.82, 2
     - +0.080
     - +0.109

- ``mend_heavy_antenna_pins``: ten pins. Four buffers sized up to ``buf_16`` (``place27517``, ``place28039``, ``scan_out_buffer_1728791``, ``place26134``; ratios 3,052 to 10,854 down to 509 to 1,162 by the gate areas) and one clock buffer to ``clkbuf_16`` (``clknet_3_7_0__39135__local_029649``, 5,381 down to 2,690 against 3,872); five pins given a ``buf_16`` (the scan input of ``uplink1.monitor.quiet_cycles[0]``, of ``cfg_arready``, the data inputs of ``frames_lost_add[6]`` and ``downstream.queue_entry[0][35]``, and ``_72822_/B``). No clock pin was left.
- ``upsize_overloaded_drivers``: 276 pins over slew or capacitance; 5 of their 16 drivers sized up (``hold43187`` from ``clkbuf_2`` to ``clkbuf_16``, four repair buffers to ``buf_16``); the other 11 were at their largest size already, among them the clock trunk and leaf drivers (``clock_trunk_core_20``, ``clock_trunk_core_35``, ``clkbuf_2_3_0__39230_``) and four ``buf_16``. The hold buffer's new size made its paths faster, hence the hold figure of the second row.
- Setup repair: 130 cells sized up and pins swapped on 25; the optimizer's own figure ended at -1.926 ns on 4 endpoints, the table's, with every changed net estimated again, at -1.553 ns on 2.
- Hold repair: 488 endpoints, 369 hold buffers; 741 new or resized cells in the session, 1,553 nets rebuilt. The shift session found 246 hold misses (-0.745 ns) and ended at +0.028 ns (RSZ-0064: not every endpoint reached the margin) with 80 cells; 1,677 nets were listed for the route in all.
- The func session took 1,000 s, the shift session 170 s (six threads).

The route: route-26
~~~~~~~~~~~~~~~~~~~

The routing session (``eco_hold_route.tcl``, eight threads) gave all 1,677 listed nets new guides and took the wires off the 340 nets on ``RESET_B`` pins (332 of them had wires); its first route converged in 7 iterations (11,288 markers at the first, none at the end), and the check then found 56 nets over an antenna rule at 74 pins.

Three trials of the stage came before the run that made route-26, all from the same sessions' database:

- In the first, the antenna round made the diodes in plain odb. The router then converged at once and left them unconnected: the second check found the same 56 nets and 74 pins, and the second round made another 111 diodes beside the first. The stage was stopped and its database set aside; the rounds now make the diodes inside an incremental global route, so that the nets given diodes get new guides.
- In the second, round 1 made 111 diodes at 72 pins (the two others were inputs of SRAMs, which the rounds then passed over); its route converged in about 20 minutes and left 9 nets. Round 2 made 10 diodes at 10 pins, converged in about 20 minutes and left one net, ``net27385``, at the ``din0[19]`` inputs of two upstream SRAMs (met4, 4,533.6 against 4,025.6), whose driver the func session had sized up, so that its route changed. The session then exited with status 1 after it had written its database (3,505 s), and make deleted the target (``.DELETE_ON_ERROR``); its log was overwritten by the next start, so the error was not read. The routing script had been edited (the option for SRAM inputs) while the session ran, and OpenSTA's ``source`` reads a script command by command, so the session most likely read the commands after its antenna loop from the edited file at the old offset, as the third trial did.
- The third, with SRAM inputs taking diodes (``ECO_ANTENNA_MACROS=1``) and up to three rounds, stopped after its first route with a Tcl error in the antenna loop (``wrong # args: extra words after "else" clause``): the script had been edited again while the session ran (the name of the round's congestion report), and the session read the loop from the edited file at the old offset. No script of a running stage was edited after that.

The run that made route-26 (``5_eco10.odb``; 3,352 s at eight threads) repeated the first route of the trials: 1,677 nets given new guides, 340 nets on ``RESET_B`` pins laid again, converged in 7 iterations, then 56 nets over an antenna rule at 74 pins. Round 1 made 127 diodes at 74 pins (the SRAM inputs of ``net27385`` among them) and left 6 nets; round 2 made 8 diodes at 8 pins and left 1; round 3 made 1 diode and left none. Each round's route converged with no router marker. The check that the stage ends with, ``check_antennas`` on the wires as routed, found no net over a rule (``build/flow/reports/eco10_route_summary.txt``).

The incremental global routes of the session write congestion reports. The files named by ``-congestion_report_file`` were never written (neither the first route's ``eco10_route_congestion.rpt`` nor the rounds' ``eco10_route_congestion_round_N.rpt``, nor ``eco9_route_congestion.rpt`` of the ninth pass); instead a file named by a control character appeared in the working folder (the repository's top) in the second trial and in this run, and in this run the antenna report of round 1 (``eco10_route_antennas_round_1.rpt``) was overwritten by a congestion report of two entries after the round had read it. That file is not part of the repository and was deleted after each run.

signoff-19
----------

signoff-19 is the whole sign-off run on route-26 (``ECO=10``), with ``--record``, at ten threads beside the project's reports. By its checks:

- slack: setup -2.843 ns at ss_100C_1v60 on 49 endpoints (TNS -16.87 ns), still ``registers.remap_request`` into ``remap.drain_pending``; hold one endpoint short at tt_025C_1v80 (-0.009 ns, ``uplink1.ingress.hold_step_received.data[53]`` into the scan input of ``downstream.queue_entry[1][35]``) and one at ff_n40C_1v95 (-0.027 ns, ``srv_out_data[32]`` into the scan input of ``downstream.queue_entry[1][39]``), the same in scan shift; none at ss_100C_1v60. Both capture registers hang on the leaf net ``clknet_3_7_0__39135_``, whose clock buffer ``clknet_3_7_0__39135__local_029649`` the pass had sized up for its antenna ratio: the net was rebuilt, timed in the session by its estimate, and the route laid it otherwise.
- antenna: no net over a rule; the check failed only on its pending row, which had nothing left to cover.
- electrical: 320, 103 and 46 slew pins over at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (route-25: 275, 101, 43), worst the diodes of ``clock_trunk_core_20_net`` at 3.557 ns; three capacitance pins (``hold43160/X`` at 263.8 fF against 181.3, ``clock_trunk_core_20/X`` at 1,030 fF against 1,017, and one more). Of the 483 slew entries at ss_100C_1v60, 82 are on ``clock_trunk_core_20_net`` and 33 on ``clknet_2_3_0__39230_``, which the pass leaves; new among them are ``net20787`` (67 entries, up to 1.917 ns) and ``net43159`` (13), the long nets that the pass ended on a ``buf_16`` beside ``frames_lost_add[6]`` and ``downstream.queue_entry[0][35]``: the pass rebuilt them with their 40 to 80 diodes of the ninth pass's round, which the new gate no longer needs, and their route changed.
- clocks: core port skew 1.859 ns at ss_100C_1v60 (53 of 256 port registers over; worst ``forward_write_entry[14]`` at 9.991 ns against a mean of 8.132), 1.106 ns at tt_025C_1v80 (15 over) and 0.596 ns at ff_n40C_1v95 (4 over); scan port skew 1.906 ns at ss_100C_1v60 (7 of 537 over) and met at tt_025C_1v80; register clock slew passes.
- routing, LVS, power, IR and the rest pass.

The eleventh pass (``ECO=11``): route-27
----------------------------------------

The eleventh pass repairs hold alone on route-26: ``eco11/eco_spef.md5`` (the extraction of ``5_eco10.odb`` with the kit's cut resistances), ``5_eco11_shift.odb`` (a func session with ``ECO_STEP=hold``, then the shift session, both with the margin of 0.08 ns, six threads) and ``5_eco11.odb`` (the same route as the tenth pass's: the listed nets, every other wire kept, up to three diode rounds).

- The func session read route-26 as signoff-19 did: setup -2.843 ns on 49 endpoints (TNS -17.47 ns), hold -0.027 ns on 2, removal +0.089 ns. At the margin it found 53 endpoints and ended at +0.080 ns with 2 hold buffers (44 new or resized cells and 88 nets in its count); setup stayed at -2.843 ns.
- The shift session found 40 endpoints (-0.174 ns on 4 below zero) and ended at +0.080 ns with 10 hold buffers (15 cells, 30 nets); 117 nets were listed for the route.
- The route laid the 117 nets and the 340 nets on ``RESET_B`` pins, converged in its first route (6,398 markers at the first iteration, none at the end), found 2 nets over an antenna rule; round 1 made 2 diodes and left 1, round 2 made 1 and left none.
- The sessions took 649 s and 195 s, the route 1,859 s.


signoff-20
----------

signoff-20 is the whole sign-off run on route-27 (``ECO=11``), with ``--record``, at eight threads beside the project's reports (``runs/signoff-20_excerpt.txt``). Against the figures that the README stated for route-21 on the earlier RTL (signoff-14) and for route-25 (signoff-18):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-21 (earlier RTL)
     - route-25
     - route-27
   * - hold, func and scan shift
     - met
     - -0.374, -0.414, -0.204 ns (ss, tt, ff)
     - met at every corner (worst reported +0.077 ns at tt_025C_1v80, +0.078 ns at ff_n40C_1v95)
   * - recovery and removal
     - met
     - met
     - met at every corner
   * - antenna
     - no net
     - 49 nets
     - no net
   * - setup at ss_100C_1v60
     - -2.077 ns, 95 endpoints, TNS -45.37 ns
     - -3.366 ns, 142, TNS -80.74 ns
     - -2.839 ns, 49, TNS -16.84 ns
   * - slew pins over (ss, tt, ff); capacitance
     - 245, 190, 47; 1
     - 275, 101, 43; 2
     - 318, 103, 46; 3
   * - core port skew (ss, tt, ff)
     - 0.545 ns, met, met
     - 1.979 ns (43 over), 1.176 ns, 0.637 ns
     - 1.858 ns (53 over), 1.105 ns, 0.596 ns
   * - scan port skew
     - met
     - 2.033 ns at ss, 1.218 ns at tt
     - 1.905 ns at ss, met at tt
   * - core insertion at ss_100C_1v60
     - 6.309 to 9.642 ns
     - 6.287 to 11.796 ns
     - 6.202 to 11.780 ns
   * - idle power
     - 24.0%
     - 24.7%
     - 24.6%
   * - keep-out (placement)
     - 59 cells in 6 blockages
     - 64 cells in 9
     - 64 cells in 9 (the same placement)
   * - hand-off views
     - made, check passes
     - made, check passes
     - made, check passes

The project's own reports on route-27 (``final.odb`` of ``ECO=11``), run beside signoff-20: ``make handoff`` passes (clock to output within 29.3, 22.4 and 17.2 ps of flat timing at the three corners, model early) and fails on its three bad cases; ``make utilization`` passes (53.91% at the end); ``make restart-netlist`` passes on ``1_synth.v`` and ``final.v`` (40 stops, every output sample known); ``make idle-power`` fails at 24.6% (24.356 against 98.890 mW); ``make -C flow check-keepout`` fails (9 of the 17 soft blockages hold logic, the placement of route-23); ``make -C flow clock-report`` fails (core 6.202 to 11.780 ns at ss_100C_1v60, 2.163 to 4.118 ns at ff_n40C_1v95; scan 7.324 to 13.019 ns); ``make -C flow reset-report`` passes at all three corners (core release 9.598 ns against 12.0 at ss_100C_1v60, recovery +0.387 ns, removal at least +0.293, +0.138 and +0.086 ns; 8,622 asynchronous pins in 24 groups); ``make -C flow handshake-skew`` passes at all three corners (data spread 1.691 and 1.102 ns at ss_100C_1v60 against bounds of 19.303 and 43.769 ns) and fails on its two bad cases.

So hold, recovery and removal, antenna and the hand-off check pass, and setup, core port skew, scan port skew at ss_100C_1v60, insertion and idle power read better than on route-25. Setup, slew, capacitance, port skew, insertion, idle power and the keep-out still read worse than route-21's figures; they stay open in ``signoff/pending``.

Weaknesses and what was not done
--------------------------------

- Setup is still short of route-21's -2.077 ns. The tenth pass's session read -1.553 ns on 2 endpoints after its sizing, and the finish and the sign-off read -2.835 and -2.843 ns on 48 and 49: the sized cells' nets were routed again and were timed in the session by their Steiner estimate. Which of those nets came out slower than their estimate was not analysed net by net.
- The tenth pass sized up the clock buffer ``clknet_3_7_0__39135__local_029649`` for its antenna ratio, and so rebuilt a clock leaf net that its session could only estimate; two hold endpoints behind it missed by 9 and 27 ps on route-26, and the eleventh pass was needed for them. A pass that wants every clock arrival from its extraction must leave clock nets alone, the antenna pins on them included.
- ``mend_heavy_antenna_pins`` ended two long nets (``net20787``, ``net43159``) on a ``buf_16`` and kept the 40 to 80 diodes that the ninth pass's round had put on them, which the larger gate no longer needs; their route changed and their diodes' slew now counts among the electrical misses (67 and 13 entries at ss_100C_1v60). The pass takes no diode out.
- The drivers that ``upsize_overloaded_drivers`` sized up did not bring the slew count down: 11 of the 16 drivers over a limit were at their largest size (the clock trunks and leaves among them), and the slew and capacitance counts at ss_100C_1v60 are higher than on route-25. ``clock_trunk_core_20_net`` (90 loads over 3.4 mm, up to 3.557 ns of slew at its diodes) and ``clknet_2_3_0__39230_`` want a repeater on the trunk, which changes the clock arrivals of their loads; no pass did that.
- The clock trees were not changed: core port skew, insertion and idle power stay where the ninth pass left them, and the soft blockages hold the placement's 64 cells.
- The routing script was edited twice while a stage that sourced it ran, which cost two of the three trials of the tenth pass's route (above). The content stamps of ``eco.tcl``, ``eco_hold_route.tcl`` and ``antenna_fix.tcl`` in the build folder were rewritten to the new checksums with their times kept after edits that leave the earlier stages' behaviour as it was (the new pass's branch and procedures, the options for the diode rounds that are off unless set, the round's report name), so that make did not run the ninth pass or the tenth pass's sessions again; a rebuild from an empty build folder runs every stage with the committed scripts.
- The detailed router at eight threads does not repeat a long round exactly (``runs/23_closure.rst``); the tenth pass's first route repeated its trials' marker counts iteration for iteration, but a rebuild from an empty build folder was not run and need not reproduce route-27 marker for marker.
- ``make scan-shift`` ran on place-22 during this work: all 24 chains shift with their 1,024 pattern bits intact, and the run on a cut chain fails as it must (chain 5). The shift simulation of the routed netlist was not run.
