Verification of npv_gateway
===========================

The gateway is verified at its ports. The self-checking testbench ``npv_gateway_tb`` drives the server stream, two fabric ports with their PCS and the AXI4-Lite master, and compares everything that leaves the gateway with the transaction-level reference model, which was written from *Interface of npv_gateway*. Every frame carries a tag in header word 5, so the model finds it again at the far side and checks its rewritten S_ID or D_ID, its regenerated CRC, its order within its login or uplink, and whether it was allowed to be lost. The sign-off command runs the bench on the RTL and on the netlists, measures coverage and draws mutants. The restart run is repeated in Icarus Verilog, so that unknown values are seen. Two unit benches cover conditions that the ports cannot reach: one of ``uplink_tx`` (see Mutants) and one of ``uplink_port`` for the uplink resets (see Uplink resets).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - ``frame_cycles``, D_ID latency, sustained downstream rate, mixed frames with stalls, back-to-back upstream frames of many lengths, counters, the idle tail for power
   * - ``restart``
     - 20 stops of each receive clock at the points listed below, and the transmit start at the wrap of the transmit FIFO
   * - ``remap``
     - software remaps, drains, discards at egress, uplink loss during a remap
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle after each
   * - ``errors``
     - CRC, login, port and format errors both ways, refused writes
   * - ``stalls``
     - a stalled ``srv_out`` at link-up, a full buffer, late link active, over-long frames
   * - ``registers``
     - every register and table entry, requests that meet, every login through holds and moves
   * - ``admission``
     - ``srv_in_port_ready`` in the cycle after the EOF of a short frame that leaves uplink 0's share with 33 pages while uplink 0 is down, with a port block that starts the oldest waiting frame whose bit is set, and frames of another port on uplink 1 meanwhile
   * - ``overlong``
     - downstream frames of 567 and 591 words against a full buffer, both ways of the credit example, each ending with EOFa after its 536th word and earning exactly one R_RDY
   * - ``clears``
     - a fall of link active, ``rst_upN_rx_n`` or ``rst_up_tx_n`` in quarter-word steps around the start of a downstream frame on each uplink (114 points), with no frame left open on ``srv_out`` and the uplink back up after each

Clock restart
-------------

An uplink must pass frames again within 64 of its own cycles after its receive clock restarts, with no held frame lost or reordered and no unknown output. The gateway's part of that is given in *Interface of npv_gateway*, section "Uplink operation": ``upN_tx_link_reset`` falls within 64 cycles of the restarted clock, provided the downstream buffer has room, and frames flow once the PCS raises link active. The fabric model counts the receive cycles from the first edge after the restart to the fall of the link reset, and fails the run past 64. Before each stop the other uplink's downstream traffic is paused until its frames have left the buffer, because the release waits for room.

The clock monitor declares a clock lost after 8 core cycles (96 ns) without a toggle. A short stop leaves 61 ns between two receive edges and stays inside that window, so the gateway sees nothing until the PCS, which drops link active on loss of signal, shows it link active low after the restart. A long stop lasts 400 to 800 ns and the monitor takes the uplink down while the clock is stopped. The fabric model checks which of the two happened: the link reset must rise during a long stop and must not rise during a short one.

At each stop the model writes off only what can be in flight: the downstream frame being sent, a downstream frame whose EOF was sent less than 4 receive cycles before the stop (it is still in the receive pipeline), and the oldest queued upstream frame of the uplink's login if that frame is on the wire or the gateway still has credit to take it while the login is not held. Every other frame, and every held frame, must arrive in order. With one transmit credit, an uplink never has more than one upstream frame taken and not yet sent.

Stop points
~~~~~~~~~~~

Each uplink is stopped at the 20 points below, uplink 0 and uplink 1 in turn, with login 0 on uplink 0 and login 8 on uplink 1. Before the stop the bench checks at the ports that the point has been reached, from the fabric model's word counts, ``STATUS``, ``HELD0``, ``DRAINED0`` and the AXI handshake, and fails the run if it has not.

.. list-table::
   :header-rows: 1
   :widths: 5 20 7 42 26

   * - Point
     - In flight
     - Stop
     - Checked at the stop
     - May be written off
   * - 0
     - nothing
     - short
     - no frame on either wire, nothing queued
     - nothing
   * - 1
     - nothing
     - long
     - as point 0
     - nothing
   * - 2
     - downstream SOF and header
     - long
     - the fabric has sent words 2 to 7 of a 150-word frame
     - that frame, which leaves ``srv_out`` with EOFa
   * - 3
     - downstream payload
     - long
     - the fabric has sent words 40 to 100
     - that frame
   * - 4
     - downstream CRC
     - long
     - the fabric has sent the CRC word and not the EOF
     - that frame
   * - 5
     - downstream payload
     - short
     - as point 3
     - that frame
   * - 6
     - upstream SOF and header
     - long
     - the fabric has received words 2 to 7 of a 150-word frame
     - that frame
   * - 7
     - upstream payload
     - long
     - the fabric has received words 40 to 100
     - that frame
   * - 8
     - upstream CRC
     - long
     - the fabric has received 148 or 149 words
     - that frame, which the PCS drops if its EOF comes after the loss
   * - 9
     - upstream payload
     - short
     - as point 7
     - that frame
   * - 10
     - both directions
     - long
     - 300-word frames on both wires, each between words 40 and 250
     - both frames
   * - 11
     - both directions
     - short
     - as point 10
     - both frames
   * - 12
     - transmit credit exhausted
     - long
     - one frame delivered with its R_RDY withheld, ``STATUS`` shows a transmit credit of 0, a second frame queued
     - nothing
   * - 13
     - transmit credit exhausted
     - short
     - as point 12
     - nothing
   * - 14
     - R_RDY owed
     - long
     - a 537-word upstream frame on the wire short of word 500, a 20-word downstream frame through ``srv_out`` whose R_RDY has not come back (fabric credit 0)
     - the upstream frame; the owed R_RDY is cancelled
   * - 15
     - R_RDY owed
     - short
     - as point 14
     - as point 14
   * - 16
     - remap hold, drain under way
     - long
     - ``REMAP`` written while a 537-word frame of the login is on the wire, ``HELD0`` set and ``DRAINED0`` clear for the login, a 30-word frame queued behind the hold
     - the frame on the wire
   * - 17
     - remap drained
     - short
     - ``HELD0`` and ``DRAINED0`` set, two frames queued
     - nothing
   * - 18
     - remap forward write
     - long
     - as point 17, and the new forward entry's write has had its address taken and no response
     - the first queued frame, because the write may release the login before the clear
   * - 19
     - remap release
     - short
     - entry written and ``HELD0`` clear, the first of two held frames (150 words) on the wire at words 40 to 100
     - that frame

After every stop the bench writes the login's forward entry once the clear has held it (at point 18 only if the login is still held, since the write may have reached the core before the clear or after it), waits for the link, and sends one frame each way. The run then checks that every frame that may not be lost has arrived in order, that ``FRAMES_LOST`` has risen by at most one, and by none at points 0 to 5, 12, 13 and 17, where no upstream frame was taken.

Four-state run
~~~~~~~~~~~~~~

The bench and its model use classes and queues that Icarus cannot compile, so ``tb/restart_four_state_tb.v`` repeats the restart run in plain Verilog with a reduced reference. Frames there are numbered by a tag in header word 5 and every word follows from the tag. The bench keeps the order of each uplink's frames both ways, checks the rewritten S_ID, D_ID and CRC of every word, applies the same write-off rule, the same PCS behaviour, the same 64-cycle bound and the same checks at each point. It leaves out the transmit start case and the counter comparison of ``check_counters``, and keeps the ``FRAMES_LOST`` checks. Every output is checked for an unknown or floating bit at each edge of its own clock, from three edges after its domain's reset is released to the end. Data outputs are included whether or not they are valid.

``scripts/restart_four_state.sh`` builds it with the kit's cell models (``-DFUNCTIONAL -DUNIT_DELAY=#1``, so only flops and latches have a delay) and the OpenRAM SRAM models. With ``--netlist`` it runs a gate-level netlist, and wraps one whose bus ports were split into bits so that the bench binds to it. With ``--case`` it applies a patch from ``tests/cases/`` to a copy of the RTL. ``--points`` takes a mask of stop points (bit p for point p). It prints one ``PASS`` or ``FAIL`` line and exits non-zero on failure.

.. list-table::
   :header-rows: 1

   * - Design
     - Stops
     - Result
     - Run time
   * - RTL of commit d3002d1
     - 40
     - PASS, 337,845 output samples known, 60 upstream and 54 downstream frames in order, link reset released within 25 receive cycles
     - 9 s, 17 s with the build
   * - ``1_synth.v`` of route-1 (flow commit db5ce15), bits wrapped
     - 40
     - PASS, 337,773 output samples known, the same frames
     - 32 s, 35 s with the build
   * - ``final.v`` of route-1, bits wrapped
     - 40
     - FAIL: every frame passes, but ``scan_out`` is unknown in 7,201 samples up to 86.8 us
     - 65 s, 70 s with the build
   * - ``1_synth.v`` and ``final.v`` of route-11 (flow commit 04b426d)
     - 40
     - PASS on both, 337,773 output samples known, the same frames
     - 18 s and 45 s
   * - RTL with ``restart_unreset_link_request.patch``, point 0 only
     - 2
     - FAIL as it must: ``up0_tx_link_reset`` and ``up1_tx_link_reset`` unknown from 492.4 ns
     - 9 s with the build

Run times are on the project machine with the flow running beside, one thread. The failure on ``final.v`` is in the design, not the bench. After stitching, each ``scan_out`` bit is the output of its chain's last flop, and 17 of the 24 chains end on flops without a reset, most of them transmit and receive FIFO storage (for example ``uplink0.tx_fifo.rows[12].word[3]`` on chain 2). Those bits stay unknown until the row is written. *Interface of npv_gateway*, section "Resets", promises a known ``scan_out`` after any reset, and the self-checking bench expects it low in functional mode, which no stitched netlist will give. Either the chains end on reset flops or the interface and the bench's check change. The bus-port netlist of the next synthesis has not been run. Since place-17 every chain ends on a flop with an asynchronous reset, and since place-19 each ``scan_out`` is the AND of its chain's last flop with ``scan_en``; route-11's ``final.v`` passes.

Uplink resets
-------------

``rst_upN_rx_n`` and ``rst_up_tx_n`` may be asserted at any phase of ``clk_core``, and RTL simulation has no metastability, so two checks stand in for it. ``make reset-ports`` reads the RTL into Yosys, lists every register that an uplink reset port clears and every core register that such a register feeds, and fails if a register on ``clk_core`` is cleared from a port through logic alone, or if an uplink register cleared by a port feeds a core register other than a synchronizer's first flop. On the RTL it finds 430 register bits cleared by the three ports, all on the uplink clocks, and 58 core register bits fed by them, each the first flop of a synchronizer. ``make reset-split`` runs ``tb/uplink_reset_tb.v``, one ``uplink_port`` in Icarus Verilog, and asserts each reset alone at 48 points of the core period. At a core edge that comes less than 1 ns after a change of the next value of ``state`` or ``request`` in ``uplink_control`` that no edge caused, the bench holds one of them at its old value for that edge, as a flop that misses its setup window would. After each point the uplink must go down, pass through the transmit hold and come back up. Both checks are seen to fail on ``tests/cases/reset_ports_raw_core_clear.patch``, which lets the raw ports clear the core halves again (246 core register bits found, and 16 of 192 points with the uplink stuck or the transmit hold skipped).

The split bench models only ``state`` and ``request``, with the link idle. The other core registers that once took the raw clears (``down_ingress``, the egress, the remap controller's counts) are covered by the structural check alone.

Mutants
-------

The mutants check draws 30 mutants over all modules and 20 in control logic. Three survived the bench of commit 57b952d (28 of 30 and 19 of 20 caught). One is now caught by a directed case, one is proved equivalent to the design under the reset that ``reset_sync`` gives, and one changes no output of the gateway under the specified clocks by the argument below, which no proof confirms yet. Its effect is shown by the unit bench of ``uplink_tx``, which starves the transmitter inside a frame.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Mutant
     - Effect
     - Answer
   * - 10, ``async_fifo`` of ``uplink0.tx_fifo``: bit 4 of ``read_level`` stuck at 1 when the pointers have wrapped
     - With the pointers wrapped and fewer than 16 words visible, the level reads 16 too high, so the transmitter starts a frame before 9 of its words are in the FIFO
     - caught by the transmit start case of the restart run
   * - 21, ``upstream_buffer`` (line 44): ``read_pair`` without reset
     - none
     - proved equivalent (``make mutant-proofs``), see below
   * - 109, ``uplink_tx`` (line 108) of ``uplink0``: ``~in_frame`` dropped from ``send_rrdy``
     - an R_RDY instead of IDLE inside a frame whose words have run out
     - equivalent at the gateway's ports under the specified clocks by argument, caught by the unit bench of ``uplink_tx`` (``make mutant-proofs``), see below

Transmit start at the FIFO wrap. Right after the clear at restart point 1, with the other uplink down so that the scheduler serves one uplink, 40-word frames are placed alternately with their SOF in the last FIFO entry before the pointers wrap (entry 95 of 96) and at entry 39, six of each. Each is timed from its EOF beat on ``srv_in`` to its SOF on the uplink. The scheduler's free-running passes add up to 6 core cycles to that time at random, so the least time of each set is compared, and the run fails if they differ by more than 4 core cycles. On the RTL the least times are 413.4 and 409.3 ns on uplink 0 and 419.1 and 415.0 ns on uplink 1. With mutant 10 uplink 0 gives 321.4 ns at the wrap against 405.6 ns.

Mutant 21 is equivalent. ``read_pair`` only delays ``read_address[9]`` by two cycles to select the pair whose data is returned. ``core_rst_n`` comes from a ``reset_sync`` and is released by its second flop, so every reset holds ``core_rst_n`` low over at least two rising edges of ``clk_core``, and the clock has no gate. Both egresses are held in reset as long, so their ``read_page`` and ``read_word`` are 0 and neither requests a read, and ``read_address`` is 0. The unreset flop therefore holds 0 in both bits at every release, as the reset one does, and the two evolve alike from there. Between the assertion and the second edge they can differ, but ``read_data`` is taken only into the egress read-ahead by ``fifo_push``, which is 0 while the egresses are in reset.

We prove this in Yosys. ``scripts/mutant_proof.sh`` copies the RTL, applies the mutant as a patch (``tests/mutants/mutant_21_read_pair_unreset.patch``) and reads the original and the mutated ``upstream_buffer`` into the miter ``scripts/mutant_proof_buffer.v``. The four SRAM wrappers are cut out, so both copies read the same free pair data, and the macro address and selects are compared instead. ``clk2fflogic`` turns the clock and the asynchronous resets into steps of the solver, with the core clock toggling every step, so a reset can be asserted and released between any two edges. ``sat -tempinduct`` then proves that the miter's ``mismatch`` output stays low in every reachable state, from any starting state of the registers. The proof rests on these assumptions, each written into the miter:

- Functional mode, ``test_mode`` low. In scan mode ``reset_sync`` holds the reset off, and the two flops are the same register.
- The core reset reaches ``upstream_buffer`` through the design's own ``reset_sync``, so each assertion of ``rst_core_n`` holds ``core_rst_n`` low over at least two rising edges of ``clk_core``. ``rst_core_n`` is asserted in the first step (power-on reset).
- While ``core_rst_n`` is low, both egresses request nothing and present address 0, because their ``state``, ``read_page`` and ``read_word`` are reset by the same signal.
- ``read_data`` is compared only while ``core_rst_n`` is high, because the egress read-ahead registers are held in reset otherwise. The grants, ``last_grant``, the macro read address and the read and write selects are compared in every step.

The same script is seen to fail on two bad inputs in ``tests/cases/``. One resets ``read_pair`` to 3, which is not equivalent. The other releases the core reset from the first flop of ``reset_sync``, which removes the two-edge assumption, and the solver finds a reset pulse between two rising edges after which ``read_pair[1]`` still holds a bit from before the reset.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``tests/mutants/mutant_21_read_pair_unreset.patch``
     - PASS, induction closes at length 6
   * - ``tests/cases/mutant_21_reset_to_pair1.patch``
     - FAIL as it must, counterexample of 5 steps from power-on
   * - ``tests/cases/mutant_21_one_flop_release.patch``
     - FAIL as it must, counterexample of 3 steps

Each proof takes under a second. ``make mutant-proofs`` runs all three and checks that the two bad inputs fail with a counterexample.

Mutant 109 is equivalent under the specified clocks. ``send_rrdy`` without ``~in_frame`` differs from the original only when ``in_frame`` and ``release_seen`` are set, the transmit FIFO is empty and an R_RDY is pending. The state register gives ``in_frame`` priority over ``send_rrdy``, so only the output word can change. The FIFO is never empty inside a frame:

1. A frame starts only with at least 9 words visible in the FIFO (``START_LEVEL``).
2. Once its SOF is written, ``up_egress`` writes the frame's words one per core cycle until the FIFO is full or the uplink goes down. It keeps four bus words (eight words) read ahead, needs one read every two cycles, and gets at least every other grant of the shared read port, so a page-return wait of a cycle or two does not stop it.
3. A word every 12.0 ns against one every 18.82 ns read, with the same crossing delay for every word, keeps the visible count from falling below its value at the start.
4. When the uplink goes down, ``up`` falls and ``request`` rises at the same core edge. The last word's write pointer and ``link_release`` therefore cross through two-flop synchronizers of the same depth, and ``release_seen`` falls no later than the transmitter could reach the end of what was written. ``rst_up_tx_n``, the core reset and the transmit hold reset ``uplink_tx`` and clear ``in_frame`` at once.

The mutants check treats the clocks as free inputs, and with ``clk_up_tx`` faster than the core writes the FIFO does run dry, so it cannot prove this. In silicon a synchronizer may resolve one cycle later for the pointer than for ``link_release``, which is what the start level of 9 covers.

No case of the gateway bench can show mutant 109 at the specified clocks, because by the argument above the FIFO never runs dry inside a frame there, a case with ``clk_up_tx`` faster than specified would test outside the specification, and the bench does not reach inside the gateway. RTL assertions are not added for this, since the RTL stays as it is. We also tried a proof under explicit clock and rate assumptions. A miter held the original and the mutated ``uplink_tx`` behind one transmit ``async_fifo`` of 48 words, with a ``reset_sync`` on each side for the transmit group. It assumed a power-on reset, a rising edge of ``clk_core`` between any two rising edges of ``clk_up_tx``, a writer that inside a frame falls no more than four words behind one word a ``clk_up_tx`` cycle, and a ``link_release`` that rises only after a clear of the transmit group. SymbiYosys ran it with ABC's PDR engine until its limit of 50 minutes, with one of the five compared outputs proved and the other four open, so it is undecided and the model is not kept. PDR has to find by itself the invariant that ties the two Gray pointers, their synchronizers and the words of the frame in the FIFO together, and we did not write that invariant out for it.

The mutant's effect is shown instead at the unit, where the transmit FIFO is a model that can be starved on purpose. The unit bench ``tb/uplink_tx_tb.v`` drives one ``uplink_tx`` on a 53.125 MHz clock. A queue of 36-bit words stands for the FIFO, with ``fifo_valid``, ``fifo_level`` and one word taken on each ``fifo_take``. ``link_release`` rises after reset, and the owed R_RDYs are given as a 6-bit Gray count on ``owed_code``. The bench sends 14 frames built as in *Interface of npv_gateway*, section "Frame format" (SOFi3 or SOFn3, six header words, payload, CRC word, EOFt or EOFn), with R_RDYs owed in the gaps and while frames are on the line. Header words 4 and 5 carry the values of IDLE and R_RDY as data without K flags, so an ordered set is only recognized by its K flag.

Frame 5 is the directed underrun. Its first 9 words (``START_LEVEL``) are written, the transmitter starts it, an R_RDY becomes owed, and the FIFO then stays empty for 8 cycles before the rest of the frame arrives. It runs empty again for 6 cycles before its EOF, with a second R_RDY owed. Frames 7 to 12 reach the start level with an R_RDY owed from three cycles before to two cycles after, so that one of them meets the R_RDY in the cycle where it would start. Frames 13 and 14 are held by ``rrdy_soon``, the first until its R_RDY is owed and the second with none owed.

The bench checks every word on ``tx_data`` and ``tx_k`` in the cycle it is sent:

- No R_RDY is sent between a SOF and its EOF, and never more R_RDYs than are owed.
- Frame words leave in the order written and unchanged. Inside a frame only IDLE may come between them, and it is counted as underrun fill.
- Frames are at least six words apart, the last two IDLE, and no SOF leaves once an R_RDY has been owed for 4 cycles (two edges through ``owed_sync``, one to choose the word and one to sample it) without being sent.
- A frame starts only with 9 words in the FIFO, and ``rrdy_soon`` holds a SOF for at most 64 words after it reaches the head of the FIFO.
- No word is unknown, and the line carries IDLE while ``tx_link_reset`` is high.

At the end of the run, 100 cycles after the last R_RDY becomes owed, the R_RDYs sent must equal those owed, every written word must have left, and ``sent_code`` must be 14 in Gray code. The FIFO must also have been empty inside a frame with an R_RDY owed for at least 8 cycles, so that a bench that no longer reaches the underrun fails. The bench prints one PASS or FAIL line, the latter with the first error, and exits non-zero on failure.

On the RTL the starved cycles are filled with IDLE, and both owed R_RDYs leave after the EOF. IDLE inside a frame is not a valid frame on a real link either, and it is the argument above that keeps the gateway from ever needing it. The mutant sends an R_RDY in every starved cycle without counting it in ``rrdy_sent``, and then the owed ones once more after the EOF. The fabric would therefore see R_RDYs inside a frame and 15 credits that were never granted, which the accounting of *Specification of npv_gateway*, section "Downstream credit accounting", does not count.

``scripts/mutant_unit_test.sh`` builds the bench with Icarus Verilog (``iverilog -g2012``, version 13.0 in the runs below) on a fresh copy of the RTL under ``build/mutant_unit/`` and runs it. Given a patch, it also applies the patch to a second copy and runs the bench there, and it reports FAIL when the bench fails on the patched copy. A missing tool, patch or result line, or a failure on the unpatched RTL, is a FAIL too. ``make mutant-proofs`` runs it on the RTL and with ``tests/mutants/mutant_109_rrdy_in_frame.patch``, which must fail with an R_RDY inside a frame.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Run time
   * - RTL of commit 6ebf20e
     - PASS, 14 frames of 214 words in order, 14 R_RDYs sent of 14 owed, 14 cycles of underrun with an R_RDY owed, 15 IDLEs inside frames, SOF held 64 words by ``rrdy_soon``
     - 0.10 s with the build
   * - RTL with ``mutant_109_rrdy_in_frame.patch``
     - FAIL as it must, 40 errors, the first an R_RDY inside frame 5 after 9 of its words, and 29 R_RDYs sent against 14 owed at the end
     - 0.18 s, both runs with their builds

The check itself does not read the project's proof or the unit bench, so it still lists both 21 and 109 as survivors.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - Commit 57b952d
     - 28 of 30
     - 19 of 20
   * - With the transmit start case
     - 29 of 30
     - 19 of 20

The mutant figures come from ``signoff run --only mutants`` on the RTL of commit d3002d1 with the default draw. A run of the same check on commit 2e36ee2, whose RTL is unchanged, gives the same result (29 of 30 and 19 of 20 caught, survivors 21 and 109) in 699 s with three cores. With the bench of this page, lock, design, bench and coverage pass, with 99.13% of lines and 98.72% of branches covered.

What was not run
----------------

The sign-off gate simulation of the self-checking bench now runs on the synthesized and final netlists, which keep their bus ports, and it passed in signoff-5 on route-13. The four-state restart run has been made on the RTL, on ``1_synth.v`` and on route-13's ``final.v``, not yet on a netlist after the timing ECO. The unit bench of ``uplink_tx`` does not drop ``link_release`` or reset the transmitter in mid-frame, and its owed count stays below the 64 at which the Gray count wraps.
