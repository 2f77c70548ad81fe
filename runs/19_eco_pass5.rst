A fifth ECO pass that touches only what route-19 misses: route-20
=================================================================

This record covers a fifth pass of the timing ECO (``ECO=5``) on route-19, the fourth pass's routed result (``runs/18_eco_pass3.rst``). The third and fourth passes repaired setup and slew across the design and rebuilt 4,500 nets; the router that keeps every other wire laid some of the long ones around the kept wiring, and each pass's worst path was a net that the pass before had built. This pass therefore changes no cell that its misses do not name, inserts no buffer on a data net, and repairs no setup. It aims at the items of signoff-12 that a few cells decide: hold (1 ps at tt_025C_1v80), capacitance (4 pins), the last antenna net, and core port skew. Nothing before route-19 was run again. The stages were run by make (``make -C flow ... ECO=5``).

What route-19 leaves
--------------------

Scratch sessions read route-19's database with signoff-12's SPEF at ss_100C_1v60 (not sign-off figures):

- Slew: 311 pins over their limit on 27 nets. 19 of the drivers are already the largest cell of their family: 13 ``buf_16`` repair buffers of the third and fourth passes on nets of 1.1 to 2.0 mm with up to 45 diodes (``wire44851``'s net, 0.749 pF over 1.67 mm, is the worst at 4.38 ns), four clock nets of the trunk and the SRAM capture clocks, a ``nand2_8`` and an ``sdfrtp_4``. 8 drivers are smaller: ``place26696`` (``clkbuf_8``, 720.7 fF against 585.9, a capacitance miss), ``place24425`` (``clkbuf_2``, 281 fF against 181.3) and six ``buf_2`` to ``buf_12``.
- Antenna: ``net31686`` on met3 at the ``A1`` input of ``_57795_``, a ``mux2_1`` with 0.126 um2 of gate area, at a ratio of 15,553 against 11,676 with the diodes of three rounds. The same input of ``mux2_8`` has 0.492 um2.
- Port skew: the sign-off measures each port register's clock arrival against its clock's reference, a register near the mean of all of the clock's registers (7.407 ns at ss_100C_1v60 on route-19). The registers that a port reaches through buffers alone, on any data pin, or that drive an output port so, were listed from the database, leaving out the clock ports, ``scan_en``, ``test_mode`` and the reset ports; 177 are clocked by core. Against 7.407 ns from signoff-12's own arrivals, four of them lie more than 0.5 ns away: ``down_data1[0]`` (+0.969 ns) and ``down_data1[51]`` (+0.905 ns), the heads of scan chains 15 and 14, and ``downstream.slot_finished[0][0]`` (-0.526 ns) and ``slot_finished[14][0]`` (-0.559 ns), the heads of chains 0 and 1. The sign-off counts 256 port registers and 6 over, so its list is wider than this one; the two that this list does not find were not identified.

The fifth pass (``ECO=5``)
--------------------------

``flow/stages.mk`` adds ``eco5/eco_spef.md5`` (``eco_extract.tcl`` on ``5_eco4.odb``), ``5_eco5_shift.odb`` (``eco.tcl`` with ``ECO_PASS=5``, six threads) and ``5_eco5.odb`` (``eco_hold_route.tcl`` with ``PREFIX=eco5_route`` and three antenna rounds); ``ECO=5`` finishes from it. The ``func`` session of ``ECO_PASS=5``, with all three corners loaded and the pass's own extraction:

1. ``upsize_overloaded_drivers``: each driver of a net with a pin over its slew or capacitance limit at a loaded corner (with the case analysis on ``scan_en`` and ``test_mode`` lifted) is sized to the largest cell of its family that is not barred. Nothing is inserted. 8 of 27 drivers were sized up; the 19 others are listed in the log as at their largest size.
2. ``upsize_antenna_gates``: ``check_antennas`` on the routed database found 2 nets; the gate of the one with a pin named over its ratio, ``_57795_``, became a ``mux2_8``.
3. ``rehang_port_registers 0.40 0.30 600``: each core port register more than 0.40 ns from the mean clock arrival of all 13,958 core registers at the slow corner is hung on the nearest net of the same clock and enable (reached through clock buffers alone from the first net that a gate, a mux or a port drives) whose registers are clocked within 0.30 ns of that mean, up to 600 um from the register. A late register with no such net gets a ``clkbuf_16`` of its own on the nearest net of its clock that is clocked 0.15 to 0.8 ns before the mean, placed halfway between that net's driver and the register. The register does not move. The session's arrivals run 0.36 ns later than the sign-off's (mean 7.764 ns against the reference's 7.407 ns) and are used only against their own mean.
4. The estimator's view of the changed nets is stale after these edits (the first trial stopped with EST-0104 in the hold repair), so every net is estimated again and the extraction read over all but the changed ones; then hold repair as in the other passes.

The ``shift`` session repairs hold in scan shift as before.

What the sessions did:

- Port registers: ``slot_finished[0][0]`` (7.219 ns in the session's terms) and ``slot_finished[14][0]`` (7.184 ns) moved to a leaf of their tree clocked at 7.501 ns, 129 and 168 um away; ``srv_in_port_ready[1]``, ``[6]`` and ``[8]`` (8.168 to 8.186 ns, 0.40 to 0.42 ns from the session's mean, inside the sign-off's limit) moved to a leaf at 7.85 ns. No net of the clock gate that clocks ``down_data1[51]`` and ``down_data1[0]`` lies within reach at the mean: ``down_data1[51]`` (8.678 ns) got ``port_clock_buffer_1`` on ``clknet_0__38933_`` (6.992 ns, 1,009 um away), and ``down_data1[0]`` (8.746 ns) got ``port_clock_buffer_2`` on the first buffer's net (607 um away), since the two registers are more than 300 um apart.
- Core setup in the session: -1.960 ns on 79 endpoints (TNS -39.9 ns) before, -1.960 ns on 83 (TNS -41.5 ns) after the clock moves; hold -0.089 ns on 4 endpoints after them, +0.030 ns after 6 hold buffers.
- 19 new or resized cells, 46 nets rebuilt; ``shift`` changed nothing.

Trials of the session
~~~~~~~~~~~~~~~~~~~~~

Five trials of the ``func`` session were stopped or failed before the one that made the stage's database: the first stopped with EST-0104 in the hold repair (step 4 above came from it); in the second, the rule looked only at leaf nets with registers and found no net within reach for the ``down_data1`` registers; the third found that the clock gate's nets within reach are all late, which led to the buffer of step 3; the fourth failed on a net made with ``make_net``, which the database did not see (the buffer and its net are now made in the database); the fifth placed each buffer beside its source net's driver and was stopped before it routed, since that buffer would have driven 1.1 mm of wire into one clock pin, whose slew the sign-off holds to 150 ps. The stage's database comes from the committed script, run by make.

route-20
~~~~~~~~

The routing session took 1,951 s at eight threads. It laid the 46 listed nets and the wires of 325 nets on ``RESET_B`` pins again and converged to no marker in its first run. Antenna nets: 3 after the route, 3, 1 and 1 after the three rounds. Two of the three were nets that this pass had rerouted by sizing up their drivers: ``net22302`` (``place22302``, now ``buf_16``) into ``addr0[2]`` of ``downstream.buffer_high`` and ``net29665`` (``place29665``, now ``buf_16``) into ``din0[20]`` of the upstream page ``macro_pair[1].high_half``; the first was mended by diodes, and the second stayed at a ratio of 11,788 against 7,851 with its diodes. ``_57795_``'s net, the last antenna net of route-19, no longer breaks the rule. The finish stage and GDS ran by ``make -C flow final.odb final.gds ECO=5``.

signoff-13
~~~~~~~~~~

route-20 was signed off from a clean worktree of d547407 beside the checkout, whose build folder held copies of route-20's ``final.odb``, ``final.gds``, ``1_synth.v`` and the SRAM views, so that the checkout's build folder could go on to the sixth pass (``runs/signoff-13_excerpt.txt``). The verdict line: ``SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-12 (route-19)
     - signoff-13 (route-20)
   * - setup, ss_100C_1v60
     - -2.106 ns, 99 endpoints, TNS -46.27 ns
     - -2.077 ns, 94 endpoints, TNS -45.4 ns; worst ``read_index[2]`` into ``end_word[19]``
   * - hold
     - -0.001 ns at tt_025C_1v80, 1 endpoint
     - -0.068 ns at tt_025C_1v80 (3 endpoints) and -0.039 ns at ff_n40C_1v95 (2), into the scan input of ``down_data1[45]``
   * - core port skew, ss_100C_1v60
     - 0.969 ns, 6 of 256 registers over
     - 0.545 ns, 2 of 256 over (``downstream.queue_tail[0]`` early at 6.875 ns against 7.42)
   * - core port skew, tt_025C_1v80
     - 0.614 ns, 2 over
     - passes
   * - register clock slew, tt_025C_1v80
     - passes
     - 175.2 ps on 4 pins against 150 (``down_data1[51]``: the two new clock buffers' nets)
   * - slew pins over (ss, tt, ff)
     - 313, 198, 47
     - 245, 190, 47; worst ``place22389/A`` 4.375 ns
   * - capacitance pins over
     - 4, worst ``place26696/X`` 720.7 fF
     - 1, ``ingress.skid_half`` 367 fF against 365.3 (an ``sdfrtp_4``, the largest of its family)
   * - antenna nets
     - 1 (``net31686``)
     - 1 (``net29665``)

drc, routing, LVS, IR drop and power pass. The hold misses were seen by the sixth pass's extraction of route-20 too (-0.039 ns on 2 core endpoints). Their cause was not traced path by path; the endpoint is a register of the clock gate whose tree the new clock buffers load, and the session had timed those buffers' nets by their estimate.

The sixth pass (``ECO=6``) and route-21
---------------------------------------

``ECO=6`` repeats the fifth pass's three targets on route-20 (``eco6/``, ``5_eco6_shift.odb``, ``5_eco6.odb``). Its ``func`` session (``ECO_PASS=6``) runs ``check_antennas`` on the routed database and gives each SRAM input that breaks a rule a ``buf_8`` beside it (``buffer_macro_antenna_pins``): the SRAM views give each input 0.06 um2 of gate area, so that no number of diodes mends a long wire into one, while the buffer's input has more gate area and the SRAM pin then sees a short wire. It buffered ``din0[20]`` of the upstream page (``antenna_buffer_0`` on ``net29665``), estimated the changed nets again, and repaired hold: 4 endpoints, 5 buffers; core hold went from -0.039 ns to +0.033 ns in the session. 6 new cells and 12 nets rebuilt; the ``shift`` session changed nothing. The session took 628 s and 164 s at six threads.

route-21: the routing session took 546 s at eight threads, laid the 12 nets and the 325 ``RESET_B`` nets again, converged in its first run and found no net over an antenna rule, so no round ran. The finish stage and GDS ran by ``make -C flow final.odb final.gds ECO=6``.

signoff-14
~~~~~~~~~~

route-21 was signed off from the checkout with ``--record`` (``runs/signoff-14_excerpt.txt``), with the pending list of the commit before the one that records it. The verdict line: ``SIGNOFF FAIL npv_gateway (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``. The antenna check failed only on its pending row ("nothing fails under the pending row npv_gateway:antenna: remove the row"): no net breaks an antenna rule. The row was taken off the pending list, and the antenna check alone, run again on the same database with ``--only antenna`` and its own output folder (signoff-14b), passed: ``PASS  antenna      1 of 1 items passed``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-9 (route-17)
     - signoff-14 (route-21)
   * - setup, ss_100C_1v60
     - -1.916 ns, 250 endpoints, TNS -145.8 ns
     - -2.077 ns, 95 endpoints, TNS -45.37 ns; worst ``read_index[2]`` into ``end_word[19]``
   * - hold
     - passes at every corner
     - passes at every corner (+0.012 ns at worst)
   * - slack items
     - 41 of 42
     - 41 of 42
   * - antenna nets
     - 56
     - none
   * - core port skew
     - 0.898 ns at ss_100C_1v60 (6 over), 0.572 ns at tt_025C_1v80 (2 over)
     - 0.545 ns at ss_100C_1v60 (2 over, ``downstream.queue_tail[0]`` early at 6.875 ns against 7.420); passes at tt_025C_1v80
   * - register clock slew, tt_025C_1v80
     - passes
     - 175.2 ps on 4 pins, worst ``down_data1[51]``
   * - clocks items
     - 20 of 22
     - 19 of 22
   * - slew pins over (ss, tt, ff)
     - 1,095, 32, 0
     - 245, 190, 47; worst ``place22389/A`` 4.375 ns
   * - capacitance pins over
     - none
     - 1, ``ingress.skid_half`` 367 fF against 365.3
   * - electrical items
     - 15 of 19
     - 11 of 19
   * - power
     - 142.95 mW
     - 143.35 mW

drc, routing, LVS, IR drop, power, gatesim, crossings and the rest pass, as on signoff-9. The routed layout of route-21 is ``runs/route-21_layout.png`` (the flow's layout picture target on route-21's ``final.gds``, caption naming d547407, whose flow with ``ECO=6`` builds route-21).

The project's reports on route-21
---------------------------------

Run on route-21's final database by the committed targets (``make -C flow ... ECO=6`` and the top-level targets):

- Clock report: core 6.309 to 9.642 ns (3.333 ns of skew) at ss_100C_1v60 and 2.198 to 3.349 ns at ff_n40C_1v95; cfg, up0_rx, up1_rx and up_tx 6.592 to 8.773 ns with 1.26 to 1.47 ns of skew; scan 8.855 to 12.457 ns. FAIL against the targets, as on route-17.
- Reset report: all 8,550 asynchronously reset flops in 24 groups, none left out, every group passing at the three corners; core release 9.052 ns against 12.0 at ss_100C_1v60, recovery +2.146 ns, removal +1.271 ns. Its two failing cases fail.
- Handshake skew: data spread 1.482 ns (request) and 1.947 ns (response) at ss_100C_1v60, within 20.325 and 43.374 ns; pass at the three corners, and its two failing cases fail.
- Utilization: 46.69% at the floorplan, 54.38% at the end; pass.
- Idle power: 23.807 against 99.121 mW, 24.0%, FAIL against 15% (route-17: 24.3%). The target stopped at that failure, so its two failing cases did not run in this pass.
- Restart run in four states on ``1_synth.v`` and route-21's ``final.v``: 40 stops, 337,773 output samples known, pass.
- ``make handoff``: every view written; its check passes (outline, 486 signal and 2 supply pins against 488 GDS labels, obstructions, netlist ports, both modes' constraints in plain OpenSTA, parasitics, and the timing model within 0.0 ps of flat timing for setup and hold and 15.4 ps (ss_100C_1v60), 12.0 ps (tt_025C_1v80) and 9.2 ps (ff_n40C_1v95) for clock to output), and fails on its three bad views.

What the fifth and sixth passes show
------------------------------------

- Changing only the cells that the misses name keeps the long nets' wires: route-21's setup (-2.077 ns, TNS -45.37 ns) is within 0.03 ns of route-19's, and its slew misses fell from 313 to 245 pins at the slow corner.
- Antennas close on the routed design once the SRAM inputs, whose views give them 0.06 um2 of gate area, are buffered: diodes cannot mend a long wire into one.
- Port skew at the slow corner came down from 0.969 to 0.545 ns, but the two ``down_data1`` chain heads lie more than 600 um from any net of their clock gate that is clocked near the mean. The buffer that each got, placed halfway, leaves about 500 um of wire to its register and breaks the register clock slew limit at tt_025C_1v80 by 25 ps. A second buffer beside each register would bound that slew; it was not tried.
- Three of the changes reached nets that this pass did not aim at: sizing up ``place22302`` and ``place29665`` rerouted two SRAM input nets that then broke the antenna rule (one mended by diodes, one by the sixth pass), and the antenna rounds' diodes put ``ingress.skid_half``, already the largest flop of its family, 1.7 fF over its capacitance limit.

Not done
~~~~~~~~

- The early port register ``downstream.queue_tail[0]`` (0.545 ns at ss_100C_1v60) was inside the session's 0.40 ns limit by its own arrivals, which run 0.36 ns later than the sign-off's, and was not moved.
- The fifth pass's port register list (177 core registers) is narrower than the sign-off's (256); the difference was not identified.
- The idle power target's two failing cases were not run on route-21.
