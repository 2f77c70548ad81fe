A seventh ECO pass: repeaters on the long nets and clock skew by gate: route-22
===============================================================================

This record covers a seventh pass of the timing ECO (``ECO=7``) on route-21, the sixth pass's routed result (``runs/19_eco_pass5.rst``). Where the fifth and sixth passes changed only the cells that their misses named, this pass changes the two things that signoff-14 showed to hold setup and slew back: the long nets that the third and fourth passes laid around kept wiring, and the clock arrivals of the registers at the ends of the failing paths. Nothing before route-21 was run again.

What route-21 leaves
--------------------

A scratch session read route-21's database with signoff-14's SPEF at all three corners (not sign-off figures):

- Setup: 95 endpoints fail at ss_100C_1v60 (the sign-off's count). The worst, ``uplink0.rx_fifo.read_index[2]`` into ``uplink0.ingress.end_word[19]`` at -2.077 ns, spends 3.65 ns on one net: ``wire44851`` (``buf_16``) at (1708.9, 633.8) um drives 0.761 pF of wire to ``place22389`` at (199.2, 473.3) um, 1.67 mm away. In the same path the launch clock arrives at 7.890 ns and the capture clock at 6.927 ns, so 0.96 ns of the miss is skew between the two registers' branches of the core tree.
- The failing paths start at 15 registers: the receive FIFOs' ``read_index`` of both uplinks, ``registers.remap_login[2]``, ``forward_write_login[0..2]``, ``uplink1.down_valid``, ``scheduler.pick[0]``, ``discard_pages[4]`` and a few others. Most sit behind a clock gate whose clock passes a chain of single-load ``clkbuf_2`` pad buffers that the tree builder put ahead of it to balance the gate against the latest leaf (seven pads, 1.5 ns, ahead of the gate of ``uplink0.rx_fifo.read_index``).
- Slew: the 245 pins over their limit at ss_100C_1v60 lie on 21 nets. 16 are signal nets, most of them a ``buf_16`` of the third or fourth pass driving one load 1.1 to 1.7 mm away with up to 55 antenna diodes on the wire; 4 are clock nets (two trunk nets, an SRAM capture clock and a gated root); one is ``ingress.skid_half``, the capacitance miss.
- Register clock slew: a session of the typical corner alone reads 170.2 ps at ``down_data1[51]`` (sign-off: 175.2) and 166 ps at ``srv_in_port_ready[1]``, ``[6]`` and ``[8]``, the registers that the fifth pass hung on other nets of their clock.

The seventh pass (``ECO=7``)
----------------------------

``flow/stages.mk`` adds ``eco7/eco_spef.md5`` (``eco_extract.tcl`` on ``5_eco6.odb``), ``5_eco7_shift.odb`` and ``5_eco7.odb`` (``eco_hold_route.tcl`` with ``PREFIX=eco7_route`` and three antenna rounds); ``ECO=7`` finishes from it. Its ``5_eco7_shift.odb`` rule runs three sessions of ``eco.tcl`` with ``ECO_PASS=7`` at six threads:

1. ``clock`` (the typical corner alone, the pass's own extraction): ``buffer_slow_clock_pins 0.140 60``. Each register clock pin over 140 ps of slew (SRAM clock pins aside) is given a short wire: where the clock buffer that drives it drives no other register, the buffer moves to within 30 um of it; otherwise the pins of one net within 60 um of each other get a ``clkbuf_4`` at their centre.
2. ``func`` (all three corners):

   a. ``repeat_long_nets 400 150``, with the case analysis on ``scan_en`` and ``test_mode`` lifted: a signal net over its slew or capacitance limit whose loads lie within 150 um of their centre (or a quarter of their distance), at least 400 um from its driver, gets ``buf_8`` repeaters at even steps on the line from the driver to the loads, no two more than 400 um apart, moved off the SRAMs; a net whose loads lie nearer or wider and whose driver is a logic cell or a register gets a ``buf_16`` beside its driver that takes every load. Each such net loses its antenna diodes, and the antenna rounds after the route give the shorter nets what they need. Clock nets, nets of ports and buffer-driven nets with loads near or wide are left.
   b. The changed nets are timed by their placement estimate and the extraction is read over the rest.
   c. ``shift_gate_clocks 0.15 0.17 0.35`` (useful skew by clock gate). A gate whose registers start a failing setup path is clocked earlier by taking pads out of the chain ahead of it, by no more than the setup slack of the paths into its registers and into the gate itself less 0.15 ns; then a gate, or an ungated register, whose registers end a failing path is clocked later by ``clkbuf_2`` pads ahead of it (0.17 ns each at the slow corner), by no more than the slack of the paths out of its registers less 0.15 ns and their hold slack at each corner (a pad's delay taken as 0.55 of the slow one's at the typical corner and 0.36 at the fast). A register on a core port path keeps within 0.35 ns of the mean clock arrival of all core registers. SRAMs are not moved.
   d. ``pad_early_port_registers 0.40 0.17``: a register on a core port path clocked more than 0.40 ns before that mean gets pads enough to bring it within 0.20 ns, unless its clock net was changed by this pass and is timed by an estimate. Registers on port paths are the ends of timed paths from input ports and the starts of timed paths to output ports, flip-flops only, leaving out the clock and reset ports, ``scan_en`` and ``test_mode``: 256 core registers, the sign-off's count (the fifth pass's list, through buffers alone, had 177).
   e. Every changed net estimated again, the extraction read over the rest, and hold repair as in the other passes.
3. ``shift``: hold repair in scan shift.

What the sessions did
~~~~~~~~~~~~~~~~~~~~~

- ``clock``: ``port_clock_buffer_1`` (the fifth pass's buffer for ``down_data1[51]``, 512 um from it) moved to the register; ``srv_in_port_ready[1]`` and ``[8]`` got ``clock_pin_buffer_1`` and ``srv_in_port_ready[6]`` got ``clock_pin_buffer_2``.
- ``repeat_long_nets``: 48 buffers on 16 nets, 197 diodes removed. ``wire44851``'s net got 4 repeaters over 1,670 um; 12 other nets of 1.1 to 1.6 mm got 2 to 4; ``net29640``, into ``din0[28]`` of the upstream page ``macro_pair[1].high_half``, got 2 over 422 um, the last beside the pin; ``_09516_`` (the ``nand2_8`` in the remap controller's path into ``drain_pending``) and ``ingress.skid_half`` got a ``buf_16`` beside their driver.
- ``shift_gate_clocks`` (session figures, the pass's own extraction):

  - earlier: gate ``_78893_`` (``uplink0.rx_fifo.read_index``, 20 sinks) by 0.716 ns (4 of its 7 pads), limited by 0.891 ns of slack into its registers; ``_78968_`` (21 sinks) by 0.534 ns; ``_78984_`` (54 sinks) by 0.200 ns. ``_78975_`` (1 pad ahead) and ``_78962_`` (-0.044 ns into its own registers) were left.
  - later: ``remap.drain_pending`` 3 pads, ``remap.snapshot`` 1, gate ``_78927_`` 1, ``egress0.dequeue_commit`` 5, ``scheduler.pending[0]`` 3, gate ``_78950_`` 2, ``uplink0.tx_fifo.full`` 2, ``egress0.read_credit[2]`` 1, gate ``_78958_`` 1. The gate ``_78953_`` of uplink 1's receive FIFO (-1.350 ns at its enable) had 0.114 ns of room and was left.
- ``pad_early_port_registers``: ``downstream.queue_tail[0]`` and ``[1]`` (0.567 and 0.562 ns before the session's mean of 7.774 ns) 2 pads each, ``down_data1[0]`` (0.404 ns) 1 pad; ``down_data1[51]`` (0.706 ns before it, on the buffer that the clock session moved) was left.
- Core setup in the session: -1.930 ns on 86 endpoints (TNS -40.9 ns) before, -1.612 ns on 73 (TNS -29.0 ns) after the repeaters, -1.391 ns on 20 (TNS -7.05 ns) after the clock changes; hold -0.115 ns on 9 endpoints after them and +0.030 ns after hold repair. 93 new or resized cells, 137 nets rebuilt, 8 nets removed. The ``shift`` session mended hold in scan shift from -0.144 ns (8 endpoints) to +0.030 ns. (Figures of the session whose database the route took; the one before it, whose route crashed, differed only in ``net29640``'s repeaters.)

Trials of the session
~~~~~~~~~~~~~~~~~~~~~

Seven trials of the ``func`` session came before the one whose database the route took. The first six stopped or were stopped:

1. The first took every ``buf`` load for a clock load and repeated one net; its clock-slew step, then in this session, listed no pin against ``set_max_transition -clock_path``; and it stopped in the skew step on instance names it could not find (the timer's names lack the database's escapes).
2. The second stopped with a Tcl error (``wrong # args`` for ``set``) after the repeaters' reload, where only the slack table and that clock-slew step came next; a later trial ran the same code up to the clock-slew step through, so the error was in that step, which was not looked into further. The step moved into a session of the typical corner alone, where a pin's slew is that corner's.
3. A scratch run found no ``all_fanout`` in this OpenROAD: the registers on port paths are now read from timed paths.
4. A scratch run found no gate for any startpoint, since a list of names with escaped brackets, given to ``get_cells`` at once, matched none of them (``cells_of`` now looks each name up alone), and stopped on a NULL net.
5. The fifth stopped on a NULL net in the step that clocks groups later. The procedures that read a net now return nothing for a NULL net, and that step logs and leaves any group that it cannot finish, with the error; the session whose database the route took logged none.
6. The sixth counted the enables of clock gates as port registers and padded six gates by up to 1.5 ns; it was stopped.

The seventh ran through: its log held 85 warnings for SPEF sections of the nets of the pad buffers that the session had removed, which fails the stage's log check, so its ``shift`` session was run by hand with the command line of the make rule. The script now leaves those nets' sections out as well. The route of that database converged to no marker, found 3 nets over an antenna rule, and crashed (SIGSEGV in ``repair_antennas``, ``RepairAntennas::setDiodeLoc``) in the first antenna round. One of the 3 nets was a repeater's net of about 400 um into ``din0[28]`` of the upstream page ``macro_pair[1].high_half``: the SRAM views give each input 0.06 um2 of gate area, so no diode mends such a wire (the sixth pass's finding). The last repeater of a net into an SRAM input now stands beside the pin, and the pass's three sessions and the route were run again by make from route-21 (``make -C flow ECO=7 final.odb final.gds``). That route also converged to no marker, found 2 nets over an antenna rule (``net31246`` at ``repeat_buffer_22/A`` and ``repeat_net_17`` at ``place30575/A``, side-area ratios of about 800 and 1,570 against 400) and crashed the same way. The cause: ``repair_antennas`` names each new diode ``ANTENNA_`` and the count of diodes plus one. route-21's 31,333 diodes were numbered 1 to 31,333; with 197 taken out by this pass, the 31,136 left still reached 31,333, so the first new name was taken, the diode was not made, and the repair read the bounding box of no instance. The routing session (``eco_hold_route.tcl``) now renames the diodes numbered above the count into the free numbers (197 here; none on a design numbered without gaps). In a third trial it did so after the first route, which converged again, and the router's next call stopped with DRT-0297 (``ANTENNA_31151`` not found in its own view of the design, which it keeps between calls and reads by name); the renaming now comes before the first route, and the route was run again by make from the same database.

route-22
~~~~~~~~

The routing session that made ``5_eco7.odb`` took 1,955 s at eight threads. It renamed 197 diodes into the free numbers, laid the 190 listed nets (182 given new guides) and the wires of 325 nets on ``RESET_B`` pins again, and converged to no marker in its first run. Antenna nets: 2 after the route, then 1, 2 and 0 after the three rounds. The finish stage and GDS ran by the same make command. The finish stage's own slack table at the slow corner (its own extraction, not a sign-off figure): core setup -1.412 ns on 28 endpoints, TNS -9.507 ns, hold +0.127 ns (route-21: -2.063 ns on 92, TNS -44.956 ns).

signoff-15
~~~~~~~~~~

route-22 was judged by a run of the sign-off's parasitics, corners, slack, clocks, electrical and antenna checks alone, from the checkout (``signoff run signoff/npv_gateway.toml -j 12 --only parasitics,corners,slack,clocks,electrical,antenna --out build/signoff/r22``; ``runs/signoff-15_excerpt.txt``). A run with ``--only`` is no sign-off, and the checks it left out (drc, routing, LVS, power, IR, gatesim, crossings and the rest) have not run on route-22.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-14 (route-21)
     - signoff-15 (route-22)
   * - setup, ss_100C_1v60
     - -2.077 ns, 95 endpoints, TNS -45.37 ns
     - -1.4195 ns, 29 endpoints, TNS -9.62 ns; worst ``uplink1.control.down_event`` into ``remap.snapshot``
   * - hold
     - passes at every corner in both modes
     - -0.0425 ns at tt_025C_1v80 and -0.0165 ns at ff_n40C_1v95 in both modes, 2 endpoints: the scan inputs of ``down_data1[6]`` and ``[8]`` from ``uplink0.ingress``
   * - slew pins over, ss / tt / ff
     - 245 / 190 / 47
     - 36 / 30 / 0; worst on the leaf nets of an SRAM capture clock (2.304 ns at ss_100C_1v60)
   * - capacitance pins over
     - 1 (``ingress.skid_half``, by 1.7 fF)
     - 0
   * - electrical items passed
     - 11 of 19
     - 15 of 19
   * - slack items passed
     - 41 of 42
     - 37 of 42
   * - antenna
     - 0 nets (passes once its stale row is removed)
     - passes
   * - clocks
     - 19 of 22: core port skew 0.545 ns at ss_100C_1v60, register clock slew 175.2 ps at tt_025C_1v80
     - 21 of 22: register clock slew passes at tt_025C_1v80 in both modes; core port skew 0.6626 ns at ss_100C_1v60, 1 of 256 over: ``down_data1[0]`` late at 8.081 ns against a mean of 7.419, the register that the pass padded on a clock arrival that it read from an estimate of the net it had changed upstream (``downstream.queue_tail[0]`` no longer over)

What the seventh pass shows
---------------------------

- The long nets were the larger part of both misses. Repeaters on 16 nets took the slow corner's slew misses from 245 pins to 36, the fast corner's from 47 to none, and the capacitance miss away; the worst setup path of route-21 no longer appears among the misses. What slew is left lies mostly on the leaf nets of an SRAM capture clock, which this pass leaves to the tree (clock nets are not repeated).
- Clock skew by gate did what the session predicted in kind: failing setup endpoints fell from 95 to 29 and TNS from -45.37 to -9.62 ns. The worst path, ``uplink1.control.down_event`` into ``remap.snapshot`` at -1.4195 ns, ends at a register that the session could delay by one pad only (0.295 ns of room, bound by hold at the fast corner), and the gate of uplink 1's receive FIFO read side had 0.114 ns of room. Those paths need logic or placement work, as before.
- Hold now misses by 42.5 ps at tt_025C_1v80 and 16.5 ps at ff_n40C_1v95 on two scan inputs, ``down_data1[6]`` and ``[8]``, whose launch registers in ``uplink0.ingress`` are clocked 0.57 ns before them at the fast corner. The session's hold repair, on the pass's own extraction, read +0.030 ns there. Why the two extractions part by about 45 ps on these paths was not looked into; a hold pass on route-22 with the sign-off's own margin is the next step.

Weaknesses and what was not done
--------------------------------

- route-22 has no whole sign-off run. drc, routing, LVS, power, IR, gatesim and crossings have not run on it, and the project's own reports (clock report, reset report, handshake skew, idle power, utilization, restart run on ``final.v``, hand-off) were not run on it either. The flow's default stays ``ECO=6``.
- ``shift_gate_clocks`` and ``pad_early_port_registers`` judge by the pass's own extraction, whose clock arrivals run about 0.36 ns later than the sign-off's and part from them by up to 0.14 ns from register to register (route-21); the hold misses above come from the same gap.
- Register clock slew and port skew are judged from nets that the pass estimates from placement where it changed them: ``down_data1[51]``'s buffer moved 512 um and the session read the register 0.706 ns early on that estimate, so it was left unpadded; ``down_data1[0]``, on a net behind that buffer, was read 0.404 ns early and given a pad, and the sign-off finds it 0.662 ns late. The rule that leaves a register on a changed clock net must also leave the registers downstream of one.
- Useful skew widens the core tree's spread against the specification's 0.6 ns skew target, which the tree misses by far already (3.333 ns on route-21); the clock report was not run on route-22.
- The earlier passes' stamps were brought up to date by hand after ``eco.tcl`` and ``eco_hold_route.tcl`` changed (the changes touch only the seventh pass, and a design whose diodes are numbered without gaps keeps every name), and those passes were not run again.
- The second trial's Tcl error in the clock-slew step was not explained.
