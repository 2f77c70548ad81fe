Specification of npv_gateway
============================

The gateway is the N_Port virtualization datapath of the blade switch. It sits between the switch's 16 internal server ports and two 2GFC uplinks to the core fabric, and translates frame addresses in both directions, so that the servers' logins appear to the fabric as N_Ports behind the uplinks.

Upstream, a frame from a server carries its internal S_ID. Its port byte ``S_ID[7:0]`` selects one of 256 logins, whose forward entry gives the uplink, the server port that may use the login, and the fabric-assigned FCID. The gateway checks the frame's CRC and login, stores it in pages of the upstream buffer, and queues it behind the login's earlier frames. A round-robin scheduler takes queued frames of logins whose uplink is up and has credit. Each frame then leaves on its login's uplink with the FCID as S_ID and a regenerated CRC.

Downstream, a frame from uplink u is looked up in the reverse table at ``{u, D_ID[7:0]}``, which gives the login and server port. Its D_ID becomes ``{PREFIX, login}``, its CRC is regenerated, and it is passed cut-through to the server stream, so its first words leave before its end has arrived.

For example, take login 0x25 of server port 3, which the fabric knows as FCID 0x6A0C25 on uplink 1. Software writes the forward entry 0xCC6A0C25 at 0x1094 and the reverse entry 0x80000325 at 0x2494 (index 0x125). A frame from port 3 with ``S_ID[7:0]`` = 0x25 then leaves uplink 1 with S_ID 0x6A0C25, and a reply on uplink 1 with D_ID 0x6A0C25 reaches port 3 with D_ID ``{PREFIX, 0x25}``.

When an uplink fails, or when software moves a login to the other uplink, the remap controller holds the affected logins. Their frames already taken from the queue drain, and each login is released once software has written its new forward entry, so that the frames of one login never pass each other.

What is seen at the ports and registers is given in *Interface of npv_gateway*. This page is the plan behind it. It gives the units, memories, floorplan, clocks and modes, and derives the sizes and margins that the design rests on. Each figure here is either derived from stated inputs or marked as measured later, and the measured ones are kept in ``runs/`` rather than here.

Units and pipeline
------------------

The block is hardened flat as one level, ``npv_gateway``. Its units and their internal signals are given in *Units and internal interfaces*, and the upstream dequeue pipeline, which reads the queue and forward tables and writes them later, in *Upstream pipeline*.

.. list-table::
   :header-rows: 1

   * - Path
     - Units in order
     - Clocks
   * - Upstream
     - ``up_ingress``, ``queue_manager`` with ``upstream_buffer``, ``up_scheduler``, ``up_egress`` (one for each uplink), transmit ``async_fifo``, ``uplink_tx``
     - core, then up_tx
   * - Downstream
     - ``uplink_rx``, receive ``async_fifo``, ``down_ingress`` (one of each for each uplink), ``down_buffer``
     - upN_rx, then core
   * - Control
     - ``remap_controller``, ``core_regs``, ``cfg_regs`` with ``axi_lite_slave``, ``uplink_control`` and ``clock_monitor`` in each ``uplink_port``
     - core and cfg

The core clock runs the whole datapath at 64 bits a cycle. Each uplink moves one 32-bit word every 18.82 ns on its own clock, and the four ``async_fifo`` instances carry frame words between the uplink clocks and the core. Received and owed R_RDYs never travel through these FIFOs. They cross as Gray counts, as do the frames-sent counts that tell the remap controller when a frame has left.

Every SRAM is behind a wrapper whose read data is captured in a flop beside the macro, two cycles after the address. The CRC engine (``crc32_next``) takes one 64-bit word a cycle, with a 32-bit step for a half word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Insertion, skew (slow corner)
   * - ``core``
     - chip clock generator, 83.33 MHz
     - 12.0 ns
     - 0.36 ns
     - 3.5 ns, 0.6 ns
   * - ``cfg``
     - same generator divided by 2, separate tree
     - 24.0 ns
     - 0.72 ns
     - 3.0 ns, 0.5 ns
   * - ``up0_rx``, ``up1_rx``
     - recovered by each uplink PCS, 53.125 MHz, 100 ppm
     - 18.82 ns
     - 0.565 ns
     - 3.0 ns, 0.5 ns
   * - ``up_tx``
     - FC reference, 53.125 MHz
     - 18.82 ns
     - 0.565 ns
     - 3.0 ns, 0.5 ns
   * - ``scan``
     - tester, 25 MHz, scan shift only
     - 40.0 ns
     - 1.2 ns
     - 3.0 ns, 0.5 ns through all five trees

Hold uncertainty is 0.05 ns for every clock. The uncertainties are 3% of each period. All clocks are asynchronous to one another for sign-off, each pair in one clock group, the cfg and core pair included (see Timing exceptions).

Each domain has its own reset port, asserted asynchronously and released by a two-flop ``reset_sync`` in that domain. The core reset synchronizer is placed by the placer like the rest of the logic. It was first planned for the vertical channel nearest the die centre, but the vertical channels are soft blockages that keep logic out (see Floorplan). The placer puts its two flops in the west strip beside the low half of the downstream buffer, about 500 um above the south edge in place-21, and place-12 put them in the west strip too. Its output is buffered as a tree so that the release reaches every core flop within one 12.0 ns period. The reset report checks this rule at each corner (9.93 ns at the slow corner on route-11). The uplink domains take their resets inside ``uplink_port``. A clear from the core reset, ``rst_upN_rx_n``, ``rst_up_tx_n``, a stopped receive clock or a fall of ``upN_rx_link_active`` reaches both halves of every crossing of that uplink. The uplink half takes ``rst_upN_rx_n`` or ``rst_up_tx_n`` directly, so it is cleared even without its clock. The core half never sees those ports. It is cleared by the core reset, by the core's own hold, or by the uplink half's reset taken into ``clk_core`` through a ``bit_sync``, so every core flop changes in step with the core clock. The uplink half's reset stays low for at least one uplink cycle (18.82 ns), longer than a core cycle, so even a short pulse on a port reaches the core half. While the core half still runs, it must not mistake the uplink half's jump to its reset state for traffic. A Gray code that the core reads from the uplink half (the receive FIFO's write pointer, the received R_RDY count, the frames-sent count, the transmit FIFO's read pointer) therefore passes three flops, one more than the status of that half, and the core takes it only while the status shows the half running. Each half leaves the clear through its own synchronizer and takes no word until a synchronized status shows that the other half runs too. What each reset alone does at the ports is given in the Resets section of *Interface of npv_gateway*.

The core watches each receive clock with a toggle monitor, whose toggle flop is reset only by ``rst_upN_rx_n``. After 8 core cycles without a toggle the core holds that receive domain in reset and takes the uplink down. The order in which an uplink clear is handled follows from two rules:

1. ``upN_tx_link_reset`` is raised first, so the PCS passes no frame. The transmitter then stops, cuts any frame in progress, and its FIFO and frames-sent count are cleared in both domains. Only after that (``transmit_flushed``) are the frames already taken from the queues written off and the drain of the uplink's held logins complete. No word of a written-off frame can therefore leave after the drain is complete, and the frames-sent count never counts a written-off frame.
2. The link reset request is held until both halves run, the transmitter has flushed, and the downstream buffer with that uplink's receive FIFO can take one more maximum frame on top of what is held and owed (``room_for_login``). R_RDYs still owed from before are cancelled, because the link reset restores the credit at both ends.

After power-up and every core reset, a walk of 512 cycles clears the forward and reverse tables, and one of 256 cycles clears the queue table. The server ports, uplink traffic and AXI table accesses wait for it.

Modes
-----

There are two modes, ``func`` and ``scan_shift``, with one SDC each. In ``scan_shift`` (``test_mode`` 1, ``scan_en`` 1) every clock root goes through a ``clock_mux`` to ``clk_scan``, clock gates are held open by their test enable, asynchronous resets are held off inside ``reset_sync`` and SRAM selects are held inactive. The flow inserts the scan flops and stitches 24 chains (``scan_in[23:0]``, ``scan_out[23:0]``). A chain never crosses a clock domain and never ends on a synchronizer's first stage. Each chain's last flop reaches its ``scan_out`` through an AND gate with ``scan_en`` (``scan_out_gate_N``, added at stitching), so that the outputs are low in functional mode on the stitched netlist as on the RTL, where they are tied low; the gatesim bench on route-10's final netlist stopped on the ungated outputs ("scan_out not low in functional mode"). The floorplan check fails a chain whose gate is missing or is not driven by ``scan_en``.

A chain has at most 1,200 flops, so one load takes at most 48 us at 25 MHz. The plan's estimate was about 13,450 flops at depth 48. Synthesis of commit d3002d1 gave 17,867, because the forward table's flop shadow and the per-login remap vectors were not in the estimate (see the first synthesis record in ``runs/``). Each receive FIFO's storage is written in its receive domain, and each transmit FIFO's storage in the core. The flow shares the 24 chains out by domain and stitches each by location:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
   * - core
     - 13,940
     - 17 of 820
   * - up0_rx
     - 1,719
     - 3 of 573
   * - up1_rx
     - 1,719
     - 2 of 860 and 859
   * - up_tx
     - 226
     - 1
   * - cfg
     - 263
     - 1

In ``scan_shift`` the tester's budget is 10 ns in and 10 ns out on every port, against the 40 ns scan clock. In ``func`` the scan ports are static, and their delays allow 2 ns for the tester's wiring so that no port is left unconstrained.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - Forward table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - port 0 for AXI access, port 1 for the egress lookup
   * - Queue table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - head page, tail page and frame count of each login, written on port 0 and read on port 1
   * - Reverse table
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1
     - port 0 for AXI access, port 1 for the downstream lookup
   * - Upstream buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4
     - two 64-bit pairs of 1,024 words in all, 128 pages of 8 words, written on port 0 and read on port 1
   * - Downstream buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - one 64-bit pair of 512 words, written on port 0 and read on port 1

Page links, end marks, the free list and the login shadow (``login_valid``, ``login_uplink``, ``login_port``) are flops. A read and a write of one address in one cycle are never issued, because the macro's read data is then undefined. A table lookup beats a write to the same address, and the write goes one cycle later.

The macros have a typical view only (1.8 V, 25 C). Every timing figure on an SRAM path, and every power and drop figure that uses the macros' power, is therefore an estimate. Sign-off derates those instances by 10% instead of 5%, and the capture flop beside each macro keeps the logic out of the read path, because the read data comes after the falling edge in the typical view.

Floorplan
---------

The macro sizes are taken from the kit's LEF views: 683.1 by 416.54 um for ``sky130_sram_2kbyte_1rw1r_32x512_8`` and 479.78 by 397.5 um for ``sky130_sram_1kbyte_1rw1r_32x256_8``. The nine macros form a grid of three columns and three rows.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - West column
     - Middle column
     - East column
   * - North
     - upstream pair A, low half
     - upstream pair A, high half
     - forward table
   * - Middle
     - upstream pair B, low half
     - upstream pair B, high half
     - queue table
   * - South
     - downstream buffer, low half
     - downstream buffer, high half
     - reverse table

Every column is as wide as the 2 KB macro, since the reverse table sits in the east column. Across the block we have a logic strip on each edge for the server logic (west) and the uplink logic (east), three columns of 683.1 um and two vertical channels of 100 um. Each macro has its read port's data pins on its top edge and its write port's data pins on its bottom edge (32 ``dout1`` pins on top, 32 ``din0`` and 32 ``dout0`` pins on the bottom, in the LEF), so every row needs a channel above and below it. Up the block we therefore have three rows of 416.54 um and four horizontal channels. The southern one first held all of the cfg logic. It is now closed to logic except at its west end, where the cfg logic sits beside its pins (see below).

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Length
   * - Width
     - 2 x 395 um strips, 3 x 683.1 um columns, 2 x 100 um channels
     - 3,039.3 um
   * - Height
     - 3 x 416.54 um rows, 4 x 195 um channels
     - 2,029.6 um

This gives a core of about 3.04 by 2.03 mm (6.17 mm\ :sup:`2`), which is 3:2. The synthesized count replaced this estimate at the floorplan stage. At commit d3002d1 the 58,751 cells (17,867 flops) give a core of 3,179.5 by 2,121.6 um at 46.9% starting utilization with 47,871 taps. The columns and vertical channels stay as above, the logic strips grow to 465 um, and the extra height goes to the south channel (284 um), with the north channel at 199 um and the two between the rows at 191 and 198 um, because each row's top edge sits on the 6.9 um grid. The nine macros cover 7 x 0.2845 + 2 x 0.1907 = 2.373 mm\ :sup:`2`, 38.5% of it.

The first placements at that size showed that the channels between the rows carry more than their own logic's wiring. They are walled by macros above and below, and every route between the strips and every pin of the adjacent rows shares their horizontal tracks. We therefore widened the two channels between the rows to 250 um and narrowed the north channel to 180 um. Each row's top edge is then set on the global route's 6.9 um tile just below the channel above it, so the floorplan of commit 2e36ee2 has a north channel of 185.1 um, channels of 245.8 and 252.6 um between the rows, and a south channel of 188.5 um below the bottom row. Logic is kept out of the crossroads of the vertical and horizontal channels and out of the channels between the rows beside the west and middle columns, which then carry only macro pins and traffic between the strips. The global route estimate after placement fell from 53,488 to 2,313 overflow with this (runs place-4 and place-8 in the run records).

The outline is fixed since RTL freeze at a core of 3,179.52 by 2,121.60 um (die 3,199.76 by 2,143.36 um), and congestion is solved inside it. Once synthesis inferred its clock gates (commit 0f0eade), the south channel filled with logic and overflowed (29,000 cells a mm\ :sup:`2` in a channel 188 um high, walled by the bottom row and the die edge). The south channel therefore keeps no logic except at its west end, under the first 500 um of the bottom row. The cfg logic sits there and at the south end of the west strip, beside its pins. Every flop on an SRAM's read data is moved beside its pin after global placement, so each read bus is captured at the macro as the plan states. The pins are placed 6 um apart so that a 64-bit bus spreads over about 400 um of the strip behind it (run records place-10 to place-14). In the floorplan of commit 2e36ee2, the 73 ``srv_out`` pins span 441 um of the west edge, from y 628 to 1,069 um.

The rest of the south channel is a soft blockage, like the vertical channels, the crossroads and the channels between the rows over the west and middle columns. A soft blockage is meant to keep the placer's logic out, but not the cells that the flow puts there by rule: taps, repair buffers, a tie cell beside each SRAM pin that it holds and the capture flops beside the SRAM read pins. The clock tree stage later adds the clock root muxes beside their pins. The floorplan check runs on the placed design and fails on any other cell whose centre lies inside a soft blockage. In place-21 the placer still left 59 such cells in six of the 17 blockages, 41 of them in the south channel. Most of them drive SRAM write data, address or write enable inputs (37 directly, among them 28 write-data muxes of ``downstream.buffer_high``), and the placer drew them toward those pins (design review FR-6).

Units are placed as the data flow draws them, and the placer keeps to this without region constraints so far:

.. list-table::
   :header-rows: 1

   * - Area
     - Units
     - Reason
   * - West strip, north half
     - ``ingress``, ``scheduler``
     - beside ``srv_in`` and the write ports of the upstream buffer rows
   * - West strip, south half
     - ``remap``, ``downstream`` read side, ``registers``, and the cfg logic at the strip's south end and in the open west end of the south channel
     - beside ``srv_out``, the AXI4-Lite pins at the south-west and the read ports of the downstream buffer
   * - North channel
     - ``queues``, ``registers`` forward-table logic, ``egress``
     - along the read ports of the top row
   * - East strip and the channels between the rows over the east column
     - ``uplink0`` (north), ``uplink1`` (south), ``queues``, ``egress0``, ``egress1``
     - beside the uplink pins, the queue table and the forward table
   * - Vertical channels, crossroads, channels between the rows over the west and middle columns, south channel east of its first 500 um
     - none
     - routing between the strips and the macros' pins only

The picture ``runs/place-12_units.png`` shows this placement coloured by unit. The track budget of each passage is taken from the global route of the same run and kept in the run records, since it moves with every netlist.

The cell count is estimated by part, with the FIFOs at depth 48. Each step of 8 in depth costs about 1,700 cells across the four FIFOs.

.. list-table::
   :header-rows: 1

   * - Part
     - Placed cells, estimate
   * - Four FIFOs at depth 48
     - 10,200 (6,800 at depth 32)
   * - Downstream ingress and buffer
     - 9,100
   * - Upstream ingress, queue manager, scheduler, egress
     - 15,000
   * - Uplink receive and transmit, remap, clocking
     - 1,600
   * - Configuration
     - 3,000
   * - Repair and tree buffers
     - 2,500
   * - Total
     - 41,400, of which about 13,450 flops

The starting utilization counts synthesized cells, taps and macros over the core. Taps go every 14 um in a checkerboard, so the rows outside the macros (3.80 mm\ :sup:`2`) hold at most one 1.25 um\ :sup:`2` tap for every 28 by 2.72 um of row, about 50,000 taps or 0.06 mm\ :sup:`2`. The cell area follows from the 41,400 cells and 13,450 flops of that table. Most flops need no reset and map to ``dfxtp_1`` (20.0 um\ :sup:`2`), the rest to ``dfrtp_1`` (25.0 um\ :sup:`2`), so we take 21 um\ :sup:`2` a flop, and 6.5 um\ :sup:`2` for the other cells, which are mostly two-input gates, muxes and buffers. That is 0.28 + 0.18 = 0.46 mm\ :sup:`2` of cells, and

   (2.373 + 0.06 + 0.46) / 6.17 = 47%.

The 47% is an estimate, and the synthesized cell area will replace it in the floorplan stage's report. Scan flops later add about 6.3 um\ :sup:`2` for each flop (``sdfxtp_1`` against ``dfxtp_1``), 0.08 mm\ :sup:`2` or 1.4 points. If the synthesized count moves the utilization, the strips are resized and the grid stays as it is.

The upstream buffer macros stay R0, so that their write ports (bottom and left edges) face the ingress and their read ports (top and right edges) face the egress. The downstream buffer is mirrored (MY), so that its write side faces east, towards the uplinks, and its read side faces west, towards ``srv_out``.

Pins are placed by the data flow. The server ports are on the west edge and the uplinks on the east, uplink 0 north of uplink 1. AXI4-Lite, clocks, resets and test pins are on the south edge, with AXI4-Lite at its west end, ``clk_core`` and ``clk_scan`` side by side at its centre and the uplink clocks at its east end. The five clock pins are fixed before the pin placer runs, and the pin placer keeps its 6 um only between the pins that it places itself. The pins that it puts beside ``clk_core`` and ``clk_scan`` are therefore closer. In the floorplan of commit 2e36ee2, ``clk_core`` and ``clk_scan`` are 4.6 um apart, ``test_mode`` lies between them (0.9 um from ``clk_core`` and 3.7 um from ``clk_scan``), and ``rst_core_n`` is 2.8 um from ``clk_scan``. Every other pair of signal pins is at least 6 um apart. The clock pins keep their fixed places for now, so these four pins are the exception to the 6 um spacing. Signals route on met1 to met4. The grid has met4 straps between the macros and met5 straps over everything, tied to each SRAM's met4 supply pins, and the supply pins of the block are the met5 strap ends on the west and east edges.

Derivations
-----------

Throughput and frame_cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A maximum frame is 537 transmission words (2,148 bytes), which is 269 bus words with the last one half used. One bus word moves each core cycle, so a maximum frame takes 269 core cycles (3.23 us) at ``srv_in`` and at ``srv_out``. The server bus carries 8 bytes in 12.0 ns, 667 MB/s, of which a maximum frame uses 2,148 of the 2,152 bytes in its 269 words.

Each uplink carries one word every 18.82 ns, 212.5 MB/s, so a maximum frame takes 537 x 18.82 = 10.11 us on the wire, and both uplinks together bring 425 MB/s. Two frames arriving at once on both uplinks keep the server bus busy for 2 x 3.23 = 6.46 us of every 10.11 us, which is 64%. Either direction of the core therefore has 1.57 times the bandwidth of both uplinks.

``frame_cycles`` is the bench's figure for this. It counts the cycles from the SOF beat to the EOF beat of a 2,148-byte frame at ``srv_in`` when the frame is taken with pages free, and at ``srv_out`` for a frame read from the downstream buffer after it has fully arrived, with ``srv_out_ready`` high. It reports the worse of the two, and the limit is 269. The uplink-paced rates are printed beside it and are not part of it, because in a sustained workload both directions wait for the uplinks, one frame each 10.11 us.

D_ID latency
~~~~~~~~~~~~

A downstream frame's rewritten D_ID must leave ``srv_out`` at most 16 core cycles (192 ns) after the edge of ``clk_upN_rx`` that sampled its word at ``upN_rx_data``, when ``srv_out`` is free and ready and the other uplink does not ask for the reverse table in the same cycle. The D_ID is header word 0, which follows the SOF and shares its bus word, so the packed word is complete when the D_ID word is.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Time
     - Total
   * - Input register samples the D_ID word
     - upN_rx
     - 0
     - 0
   * - Delimiter decode register
     - upN_rx
     - 18.82 ns
     - 18.82 ns
   * - FIFO storage and Gray write pointer written
     - upN_rx
     - 18.82 ns
     - 37.64 ns
   * - Wait for the next core edge, at most
     - core
     - 12 ns
     - 49.64 ns
   * - Three synchronizer flops on the write pointer
     - core
     - 36 ns
     - 85.64 ns
   * - FIFO read, packed with the SOF word
     - core
     - 12 ns
     - 97.64 ns
   * - Reverse table address, read, capture flop
     - core
     - 24 ns
     - 121.64 ns
   * - D_ID rewrite register
     - core
     - 12 ns
     - 133.64 ns
   * - Buffer write and read back, or bypass
     - core
     - 24 ns
     - 157.64 ns
   * - ``srv_out`` register
     - core
     - 12 ns
     - 169.64 ns

The sum is 169.6 ns, 14.1 core cycles, against 16. The write pointer takes a third flop so that its jump to the start value when the receive half is reset arrives after that half's status (Clocks and resets). The 1.9 cycles left cover the loss of one arbitration to the other uplink, which the limit excludes. The latency is measured by the bench in the workload run.

Lossless receive FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive side of an uplink cannot stop the fabric, and a word that finds its receive FIFO full is lost. The depth must therefore hold whatever part of a frame the downstream buffer cannot take, in the worst case that the credit rule allows.

That case is a link-up with ``srv_out`` stalled. Both uplinks come up with their login credit of one frame, and each sends a maximum frame of 269 bus words, 538 in all against the buffer's 512. The buffer takes words from both uplinks as they arrive, so the shortfall of 26 bus words can fall on the uplinks in any split. The worst split puts all of it on one uplink, when its peer's frame arrives first and takes 269 words and this uplink's frame finds 243. Its last 269 - 243 = 26 bus words, which are 2 x 26 - 1 = 51 transmission words since the last bus word of a maximum frame holds only its EOF, must then wait in that uplink's own ingress pipeline and receive FIFO.

When the buffer is full, the ``down_ingress`` pipeline stops with a word in each of its stages. It holds about 8 transmission words (four bus-word stages from the FIFO read to the buffer write), and the FIFO must hold the rest.

   ``UPLINK_FIFO_DEPTH`` >= 51 - 8 = 43

The lag of the Gray pointers does not add to this. The writer sees the read pointer about 3 receive cycles late (one Gray register in the core and two synchronizer flops), so it counts as occupied the words read in those cycles. Those words and the ones still in the FIFO were all among the words left outside the buffer when it filled, which the credit rule limits to the 43 above. No new credit is granted before the buffer has drained to 269 words, long after the FIFO has emptied, so the count that the writer sees stays within 43 as well.

``UPLINK_FIFO_DEPTH`` is 48. The credit accounting below takes its room of 26 bus words for one uplink from the depth, as (48 + 4) / 2. At a smaller depth it lets only one uplink at a time hold a frame of credit, so an uplink stays in link reset while the other is up with its login credit. The depth of 48 also keeps the FIFO lossless for a pipeline that holds as few as 3 words when stalled, so the result does not hang on the stage count of ``down_ingress``, and it would still leave 2 entries if the writer's lag of 3 were counted on top of 43. A depth of 48 needs Gray pointers over 96 states (7 bits). The first synthesis gives the cell count that this depth costs, and the stall run shows that no word is lost.

Downstream credit accounting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``down_buffer`` keeps a committed count in bus words:

   committed = words held in the downstream buffer + words still owed by every frame that a peer may send on credit already granted

A frame whose SOF has reached the buffer counts the rest of its maximum size (269 less the words it has written). A granted credit whose frame has not started counts 269. The login credit of an uplink counts as granted from the cycle in which the core decides to drop ``upN_tx_link_reset`` until the uplink goes down. The rules are:

1. Every frame received on an uplink, whether kept, discarded after its lookup, or ended with EOFa, earns one R_RDY.
2. An R_RDY is granted to uplink u only while committed + 269 <= 512 + 26. Granting it adds 269 to committed and pulses ``rrdy_owed``.
3. ``upN_tx_link_reset`` is dropped only while committed + 269 <= 512 + 26 (``room_for_login``), and the login credit is then added to committed.
4. When an uplink goes down, its granted credits and owed words leave committed, and every R_RDY that it is still owed, granted or not, is cancelled. Its words already in the buffer stay in it until they have left ``srv_out``.

The term 26 is the room of one uplink's receive FIFO and ingress pipeline in bus words, the 51 transmission words derived above.

Rules 2 and 3 keep committed <= 538 at all times, and nothing else raises it. A word arriving moves one word from owed to held, a word read out of the buffer lowers it, and a frame that ends short gives back its unused words. Whenever the buffer is full, the words of both uplinks that are still outside it total at most 538 - 512 = 26 bus words, however they are split between the uplinks, so each uplink's FIFO and pipeline hold them. The fabric never sends without credit, so no word is lost (DR-3). The bound counts a frame at its maximum size, so ``uplink_rx`` writes at most 537 words of a frame into the receive FIFO and after that only its EOF. The 537th word, when it is not the EOF, tells ``down_ingress`` to cut the frame, and the kept EOF ends its discard and earns its R_RDY. The R_RDYs cross to ``uplink_tx`` as a Gray count of owed R_RDYs, and the received R_RDYs cross to the core as a Gray count, so neither waits behind frame words in a stalled FIFO (DR-4).

Cancelling the owed R_RDYs matters as much as the check. A link reset restores one frame of credit at both ends, so an R_RDY from before the reset would give the fabric a second frame that committed does not count.

For example, take ``srv_out`` stalled, the buffer empty, uplink 0 up and uplink 1 in link reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Held
     - Owed
     - Committed
     - Result
   * - Uplink 0 is up, login credit
     - 0
     - 269
     - 269
     -
   * - Frame A (269 words) arrives on uplink 0
     - 269
     - 0
     - 269
     - R_RDY for A: 269 + 269 <= 538, granted
   * - After the grant
     - 269
     - 269
     - 538
     - uplink 1 asks to come up: 538 + 269 > 538, link reset held
   * - Frame B (269 words) arrives on uplink 0
     - 512
     - 26
     - 538
     - 26 bus words of B wait in uplink 0's FIFO and pipeline, and the R_RDY for B waits
   * - ``srv_out`` takes A, and the rest of B enters
     - 269
     - 0
     - 269
     - R_RDY for B: 269 + 269 <= 538, granted, committed 538. Uplink 1's link-up could equally go first, and the R_RDY would then wait.
   * - ``srv_out`` takes B
     - 0
     - 269
     - 269
     - uplink 1 may come up: 269 + 269 <= 538
   * - Uplink 1 is up, login credit
     - 0
     - 538
     - 538
     - both uplinks may now send one maximum frame

Without the check in rule 3, uplink 1 would have come up in the third row and sent 269 words into a buffer whose only free room is 26 words (DR-3).

Sustained downstream rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric's login credit toward the gateway is one frame for each uplink, so each uplink can have only one downstream frame on its way, and the next one starts only after the gateway's R_RDY for it has reached the fabric. The sustained rate is therefore set by the round trip of that R_RDY, and the 4 KB buffer's part is to let the R_RDY go as soon as the uplink's own frame has left. With both uplinks carrying one frame each, committed is 269 for the other uplink plus what this uplink still holds, so by rule 2 the R_RDY is granted once this uplink's frame has left the buffer. A smaller buffer would hold it back until the other uplink's frame had left too.

The R_RDY can only go out between upstream frames. With upstream frames back to back, an R_RDY that becomes owed just after an upstream SOF would wait for the whole upstream frame, one frame per about 1,086 words on each uplink, which is about 105 MB/s (DR-7). To avoid this, ``down_buffer`` raises ``rrdy_soon`` for an uplink while its current frame has at most 40 words left to its maximum size, or has ended and not yet left the buffer, and the R_RDY would be granted once it has left. While ``rrdy_soon`` is high, ``uplink_tx`` holds the next upstream SOF for at most 64 words so that the R_RDY goes first.

We count in words of 18.82 ns on the uplink and assume:

* ``srv_out_ready`` is always high, and every frame in both directions is a maximum frame.
* The upstream queues always hold a frame for each uplink, and ``TX_CREDIT`` is at least 2 on each, so that only the gap rule and the hold delay an upstream SOF.
* The gateway's turnaround t\ :sub:`g`, from the EOF word at ``upN_rx_data`` to the R_RDY word at ``upN_tx_data``, is at most 15 words. The EOF reaches ``srv_out`` within the 16 core cycles of the latency budget (192 ns), and the owed count then crosses to ``uplink_tx`` and its output register in one core cycle and four up_tx cycles (87 ns). That is 279 ns, 14.8 words.
* The fabric's turnaround t\ :sub:`f`, from the R_RDY word at ``upN_tx_data`` to the next SOF at ``upN_rx_data``, both PCSs and the wire included, is at most 8 words. The testbench's fabric model is within this.

In steady state the transmitter sends an R_RDY in word 0, two IDLEs, and the next upstream SOF in word 3, so that upstream frame ends in word 539 and the earliest next SOF is in word 546. The fabric's SOF arrives in word t\ :sub:`f`, its EOF in word t\ :sub:`f` + 536, and the next R_RDY goes out in word t\ :sub:`f` + 536 + t\ :sub:`g`. The next upstream SOF is held from word 546 for t\ :sub:`f` + t\ :sub:`g` - 7 words, 16 words here against the limit of 64, and ``rrdy_soon`` came up in time for the hold, as shown below. The upstream frames thus lock behind the R_RDYs, and one frame of each direction passes on each uplink every

   P = 536 + t\ :sub:`f` + t\ :sub:`g` = 536 + 8 + 15 = 559 words = 10.52 us

.. list-table::
   :header-rows: 1

   * - Figure
     - Per uplink
     - Both uplinks
   * - Line rate
     - 212.5 MB/s
     - 425 MB/s
   * - Sustained, P = 559 words
     - 2,148 B / 10.52 us = 204.2 MB/s
     - 408.4 MB/s
   * - Strict rule of DR-7, about 1,086 words
     - 105 MB/s
     - 210 MB/s

The lock holds while the hold fits, t\ :sub:`f` + t\ :sub:`g` - 7 <= 64, and while ``rrdy_soon`` is seen by ``uplink_tx`` by word 546. It rises when the frame's 497th word reaches the buffer, about 8 words after that word arrives, and takes about 5 more words to cross to up_tx, so it is seen in word t\ :sub:`f` + 510. The lock therefore needs t\ :sub:`f` <= 36. Out of the lock, an SOF that meets ``rrdy_soon`` is held for at most about 44 words (until the R_RDY and two IDLEs have gone), well inside 64. A fabric with a turnaround of 32 words gives P = 583 and 195.8 MB/s per uplink.

``srv_out`` serves one frame at a time, in the order in which the frames' first words reached the buffer. A frame that starts less than 171 words after the other uplink's waits for it, because that frame holds ``srv_out`` until its EOF arrives, and then catches up at 3.14 words for each word that arrives. Its drain, and so its R_RDY, is late by at most 537 / 2.14 = 251 words. That delay moves the later uplink's frames away from the earlier one's, so it happens once and not in every period. The phase between the two uplinks then only drifts with their 200 ppm difference.

The bench measures each uplink's rate from the SOF of its second downstream frame in the sustained part to the SOF of the tenth after it. The first period is left out, because an upstream frame that is already under way when the sustained part starts can hold that period's R_RDY back by up to one whole upstream frame, before the SOF hold has anything to act on. Allowing the one delay of 251 words in the ten periods measured gives 559 + 25 = 584 words a frame, so the workload run passes when each uplink sustains at least 195 MB/s downstream and both together at least 390 MB/s.

Upstream pages and shares
~~~~~~~~~~~~~~~~~~~~~~~~~

The upstream buffer is four 512 x 32 macros used as two 64-bit pairs, 1,024 bus words, which ``queue_manager`` hands out as 128 pages of 8 words. A maximum frame of 269 words takes 34 pages (the last one with 5 words).

The pages that one uplink's logins hold, in queued frames and in the reservation of the frame being written, are limited to a share of 60 at all times. A frame reserves 34 pages of its login's uplink at its start, and the reservation turns into the real page count at its EOF. Bit p of ``srv_in_port_ready`` is set only while every uplink named by a valid login of port p has at least 34 pages left in its share. A reservation is therefore only made while the uplink uses at most 26 pages, so its use never passes 26 + 34 = 60, and the other uplink always has 128 - 60 = 68 pages, two maximum frames. With two frames it can send one while the next is written (269 core cycles, against 10.11 us on the wire), so its uplink never waits for pages (DR-6).

This holds for one busy uplink too, provided that ``up_egress`` returns each page to the free list as soon as it has read the page's last word. Take frame A of 34 pages on the wire and frame B for the same uplink waiting at ``srv_in``. B can start once A has returned 8 pages, about 80 words into A on the wire (8 pages are 128 words, and the transmit FIFO runs up to 48 words ahead). B is then written in 3.23 us and is queued well before A ends at 10.11 us. If pages came back only after a frame's EOF word had gone into the transmit FIFO, B could start only 48 words (0.90 us) before A ends on the wire. The uplink would then stand idle for 3.23 - 0.90 = 2.33 us of every 12.44 us, which is 173 MB/s instead of 212.5 MB/s on each uplink.

For example, take uplink 0 down and all 16 ports sending to logins of uplink 0. Uplink 0's share takes one 34-page frame. The bits of every port with a login on uplink 0 then fall, the port block offers frames only from other ports, and uplink 1 keeps its 68 pages. A port with logins on both uplinks stops in this case for both, because its next frame could be for either.

The server stream is one stream, and the gateway cannot reorder it (DR-12). When each port's logins use one uplink and the port block follows ``srv_in_port_ready``, a congested uplink stops only its own ports. When the port block starts frames in arrival order regardless, a frame for a full share waits on ``srv_in_ready`` and holds the frames behind it. If servers then offer 400 MB/s to uplink 0 and 200 MB/s to uplink 1, the stream moves at the pace of uplink 0 (212.5 MB/s for its frames) and uplink 1 gets half as much, 106 MB/s.

Clock insertion
~~~~~~~~~~~~~~~

The insertion targets are 3.5 ns for core and 3.0 ns for the other clocks at the slow corner, so that the neighbours' trees match. The scan clock reaches every flop through the ``clock_mux`` at the root of each of the five functional trees, and is held to 3.0 ns and 0.5 ns of skew over all of them.

A macro covers the die centre, so no gate can sit in the middle of the core tree. The core tree is therefore an ungated trunk from the south-centre pins up the vertical channels and along the horizontal channels, then regional clock gates, each beside a group of about 250 flops, and one buffer level after each gate. The budget uses slow-corner delays of 0.49 ns for the mux, 0.65 ns for a gate, 0.43 to 0.45 ns for a buffer level and 0.34 to 0.46 ns for each mm of trunk.

The reach of each tree is measured on the placed design by ``scripts/clock_reach.tcl`` (``make clock-reach``), with the root muxes where the clock tree stage puts them, beside their pins. On the tree stage of cts-12 (place-21, rebuilt from an empty build folder with the same placement slack), the core pins are at (1,597.8, 0.5) um and the farthest core register, in the upstream queue table's frame information at the north-east corner (3,176, 2,128), is 3.71 mm of Manhattan distance from them; 3,186 of the 13,949 core registers lie more than 3.0 mm away. The trunk runs that distance in the worst case.

.. list-table::
   :header-rows: 1

   * - Part
     - Fastest
     - Slowest
   * - Clock mux
     - 0.49 ns
     - 0.49 ns
   * - Trunk, 3.71 mm
     - 1.26 ns
     - 1.71 ns
   * - Regional gate
     - 0.65 ns
     - 0.65 ns
   * - Last buffer level
     - 0.43 ns
     - 0.45 ns
   * - Total
     - 2.83 ns
     - 3.30 ns

The core meets its own 3.5 ns at either end of the trunk's range, but the scan clock, which enters the core tree through the core mux 0.02 mm from ``clk_scan``, is held to 3.0 ns: the trunk to the farthest groups must therefore run at no more than (3.0 - 0.49 - 0.65 - 0.45) / 3.71 = 0.38 ns/mm, or those groups drop the buffer level after their gate, which allows (3.0 - 0.49 - 0.65) / 3.71 = 0.50 ns/mm. The gate of each far group is placed at the side of its group nearest the trunk, and the last buffer level covers the group. Nearer groups are padded at their gates' inputs, so that every core register sees 2.5 to 3.0 ns, which also keeps the core skew within 0.6 ns.

The other trees are shorter. The cfg logic sits in the south-west corner, at the south end of the west strip and in the open west end of the south channel, near its pins, and the uplink logic in the east strip with its clock pins at the south edge's east end. Their muxes sit at their pins, so the scan clock reaches them through a feed of 1.51 to 1.57 mm from ``clk_scan`` (cfg 1.57, up0_rx 1.51, up1_rx 1.53 and up_tx 1.55 mm), 0.51 to 0.72 ns at 0.34 to 0.46 ns/mm. Each of these trees is therefore built to at most 2.28 ns from its mux, which keeps the scan path through it within 3.0 ns and its functional insertion under 3.0 ns. Their farthest registers are 0.94 mm (cfg), 1.45 mm (up0_rx), 0.99 mm (up1_rx) and 2.51 mm (up_tx, a transmit FIFO synchronizer of uplink 0 in the east strip) from their pins; at the slowest trunk rate the up_tx tree reaches 0.49 + 1.15 + 0.45 = 2.09 ns without a gate, and the others leave room for a gate level.

These are estimates. The clock tree stage and the project's insertion and skew script measure each clock at each corner (DR-9).

Below each tap and gate, the tree builder's nets can reach registers far apart, and the slew at a far register is then the wire's. Sign-off holds register clock pins to 150 ps at tt_025C_1v80. The clock tree stage therefore splits every clock net below the trunk that spans 200 um or more and has a register clock pin over 0.15 ns at ss_100C_1v60 (placement parasitics, about 0.10 ns at the typical corner): its registers are cut by median bisection into groups of less than 200 um, each behind a ``clkbuf_8`` at its centre (``flow/scripts/clock_sinks.tcl``). The trunk's padding, which follows, counts the new stage in every leaf's arrival. On cts-10 this put 7,461 registers behind 1,989 local buffers on 751 nets (runs/12_closure.rst).

The tree as built does not meet the insertion and skew targets above. The trunk is padded so that every tap's and gate's registers meet, in their middle, the latest leaf as seen from ``clk_scan``, about 10.5 ns on cts-10 at the slow corner on placement parasitics. The padding is computed on placement parasitics, which take the trunk's wires as met3; the global route then lays part of the trunk on met1 and met2, and on grt-10 a single trunk stage (``clock_trunk_core_31``) took 1.81 ns with its input slewed to 1.05 ns by the 0.79 pF of the stage before it. On the worst setup path of grt-10 before its repair (``scheduler.pick[2]`` into ``egress0.dequeue_commit``, -3.395 ns with global-route parasitics) the launching register's clock arrived at 8.34 ns and the capturing register's at 6.76 ns, so 1.58 ns of the miss is skew. With the clock layers set to met3 and met4 (``set_routing_layers -clock met3-met4``) in a trial of the same global route, core setup before repair was -2.189 ns, but the route overflowed by 667 against 122 (runs/12_closure.rst).

Port budgets
~~~~~~~~~~~~

The input and output delays describe the neighbour's logic and wire, not margin (*create_clock and I/O Delay Budgets*, section "I/O delays model the world outside the boundary"). What the block has for its own logic is the period less the outside delay and the setup uncertainty, less the flop's own setup (same document, section "How much time does alu8's logic actually get?"). Port budgets count from the mean clock arrival at the port registers, so the registers of each port group are kept on one leaf group near their pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, period
     - Outside delay
     - Left inside
     - Rule
   * - ``srv_in_*``, ``srv_out_*``
     - core, 12.0 ns
     - 4.8 ns in and out
     - 6.84 ns
     - a flop at every input and output, with at most a buffer between
   * - ``upN_rx_*``
     - upN_rx, 18.82 ns
     - 7.5 ns in
     - 10.76 ns
     - input register in ``uplink_rx``
   * - ``upN_tx_*``
     - up_tx, 18.82 ns
     - 7.5 ns out
     - 10.76 ns
     - output register in ``uplink_tx``
   * - ``cfg_*``
     - cfg, 24.0 ns
     - 12 ns in and out
     - 11.28 ns
     - registered ``axi_lite_slave`` ports and ``cfg_irq``

Every server port is registered at the boundary, so the 6.84 ns is spent on the wire across the west strip and on the port flops themselves. The input delays' minimum is 0 ns, and every clocked port keeps its hold check.

Timing exceptions
~~~~~~~~~~~~~~~~~

The cfg clock is the core clock divided by 2, but the two leave the generator on separate trees with no bound on their phase. A synchronous crossing would need the skew between the trees to be bounded at every flop, and nothing bounds it, so the pair is signed off as one asynchronous clock group. The only extra constraints on its crossings are bounded delay and skew on the handshake data (*Synchronous or Asynchronous for Signoff*, in its decision for phase-related clocks on separate trees). The other clocks are unrelated in frequency or stop, and are asynchronous anyway.

Every crossing and every reset input then has ``set_max_delay -ignore_clock_latency`` of 12.0 ns with ``set_false_path -hold``, and nothing else crosses:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - What the bound keeps
   * - Receive FIFO write pointer, read pointer and storage read
     - upN_rx and core, both ways
     - the pointer bits change one at a time within one core period, and the storage is settled before the pointer that exposes it is seen
   * - Transmit FIFO pointers and storage read
     - core and up_tx, both ways
     - the same
   * - Received R_RDY count
     - upN_rx to core
     - one Gray bit in flight
   * - Owed R_RDY count
     - core to up_tx
     - one Gray bit in flight
   * - Frames-sent count
     - up_tx to core
     - one Gray bit in flight
   * - Request, address, data and strobe
     - cfg to core
     - the data is settled before the synchronized request is seen
   * - Acknowledge and response
     - core to cfg
     - the response is settled before the synchronized acknowledge is seen
   * - Status levels (link active, clock present, reset states, interrupt)
     - between domains
     - a level reaches its synchronizer within one core period
   * - Reset ports and clears of the uplink halves
     - to the reset pins and synchronizers
     - assertion reaches its flops within one core period

The bound is 12.0 ns because the fastest clock that any crossing reaches is the core, and a pointer bit or a piece of held data must arrive within one period of its fastest clock. A synchronizer's two flops take at least one full destination period, so data bounded to 12.0 ns is settled before the signal that guards it is seen. The hold check is left out because the phase between the clocks is unbounded, so a hold check would be measured against an arbitrary edge. The synchronizers and the Gray and handshake coding are correct whichever edge takes the change.

Handshake skew
~~~~~~~~~~~~~~

The configuration handshake carries a command from cfg to core and a response back. Each is a set of field registers qualified by one strobe. ``cfg_regs`` loads the command fields (``request_write``, ``request_address``, ``request_data`` and ``request_strobe``, 51 bits) on the cfg edge that raises ``request``. ``core_regs`` writes the response fields (``response_data`` and ``response_code``, 34 bits) no later than the core edge that raises ``acknowledge``. The receiving side takes the fields only once the strobe has passed its two-flop ``bit_sync``, and they then stay unchanged until the handshake has gone round. A field bit that arrives early is therefore harmless, because the receiving side took the previous value long before. Only a bit that arrives late against its strobe can be taken wrong.

The receiving side loads the fields on the third edge of its clock that can see the strobe:

.. list-table::
   :header-rows: 1

   * - Receiving edge
     - Command (core)
     - Response (cfg)
   * - 1
     - ``request_sync`` first flop takes ``request``
     - ``core_sync`` first flop takes ``acknowledge``
   * - 2
     - ``request_seen`` rises
     - ``acknowledge_seen`` rises
   * - 3
     - the command registers load, in the idle state
     - ``access_response_data`` and ``access_response_code`` load, in the wait state

Let s be the earliest arrival of the rising strobe at the D pin of the first synchronizer flop. A change inside that flop's setup and hold window may resolve either way, so edge 1 can come as early as s less the hold time, with the phase between the clocks unknown. Edge 3 follows two receiving periods later, so every field bit must reach its capture flop by s + 2T - u - w - Δ. Here T is the receiving period and u its setup uncertainty (3% of T). w is the setup and hold window of the flops, which we take as 3.0 ns. That covers the widest setup time (2.39 ns) plus the widest hold time (0.38 ns) of the hd scan flops anywhere in the ss table. Δ is the latest clock arrival at the first synchronizer flop less the earliest clock arrival at any capture flop, taken as 0 when it is negative.

The skew bound is the largest allowed spread from the earliest strobe arrival to the latest field bit arrival, B = 2T - u - w - Δ. The same bound is applied to the spread between the earliest and the latest field bit, so that a command or response is always taken as one word. With the clock tree skew limits in place of Δ:

.. list-table::
   :header-rows: 1

   * - Direction
     - Receiving clock
     - 2T
     - u
     - w
     - Δ (skew limit)
     - Bound B
   * - Command, cfg to core
     - core
     - 24.0 ns
     - 0.36 ns
     - 3.0 ns
     - 0.6 ns
     - 20.04 ns
   * - Response, core to cfg
     - cfg
     - 48.0 ns
     - 0.72 ns
     - 3.0 ns
     - 0.5 ns
     - 43.78 ns

The 12.0 ns ``set_max_delay -ignore_clock_latency`` on the field paths already keeps the spread inside these bounds. It counts from the clock pin of the field register, and the strobe leaves a register of the same domain on the same edge. The spread is therefore at most 12.0 ns plus the source tree's skew between the strobe register and the field registers. With the skew limits that is 12.5 ns for the command and 12.6 ns for the response. No further constraint is needed while the source trees meet their skew limits. Because that condition is not checked on these registers, the handshake skew script measures the spread itself.

The script reads a placed or routed database at one corner (slow, fast or typical) with the functional constraints. Each arrival counts from the rising edge of the source clock at its port, so it includes the source clock latency. Field bits take the late derate and the strobe takes the early derate. The script takes Δ from the measured clock arrivals instead of the limit. The check fails when either spread exceeds B, when the strobe's first flop or any of the 51 command or 34 response field registers is not found, or when a field register reaches no capture flop in the receiving domain.

A ``set_data_check`` from the strobe's synchronizer pin to each capture pin would also express the bound. OpenSTA times it as a same-edge check against the strobe's early arrival. We do not use it. The capture pins also receive the receiving domain's own load enable through the enable multiplexer, and the check would time those paths against the other clock at an arbitrary phase. Removing them needs a false path from the receiving clock to those pins, and that would also remove their own setup check.

Idle power
~~~~~~~~~~

Standard-cell power when idle must be at most 15% of its full-load power, for the blade's idle-port budget. Idle means both uplinks up and sending IDLEs, no frames, and every clock running. Data then hardly switches (IDLE words are constant), so idle power is leakage plus the clock power of whatever stays clocked. The design keeps that small in two ways:

* The core tree is gated regionally, each gate beside a group of about 250 flops, with the trunk above the gates left ungated to meet the insertion limit.
* Large register groups whose load enable is mostly idle are clocked through explicit ``clock_gate`` wrappers: FIFO storage (written only with frame words), page links and end marks, the login shadow (written only with forward entries), and the datapath pipeline registers (enabled by their valid).

What stays clocked when idle is the trunks, the synchronizers, the clock monitors, the counters' and state machines' flops, and the uplink input registers. The full-load power comes from the activity of the workload run's sustained part and the idle power from its idle tail. Both are measured later and are kept in ``runs/``.

Static IR drop
~~~~~~~~~~~~~~

The drop on each rail is held to 3% of 1.80 V, 54 mV, measured from the met5 strap ends at the west and east edges. Each SRAM is taken at 6 mW, so the nine draw 54 mW, 30 mA. Spread over their 2.373 mm\ :sup:`2`, that is 12.6 mA/mm\ :sup:`2`.

A met5 strap of width w, fed at both ends and collecting current from a band of height p over length L, drops J p R\ :sub:`sq` L\ :sup:`2` / (8 w) at its middle. With the grid's met5 straps (1.6 um every 27.2 um, 0.0285 ohm a square), L = 3.04 mm and J = 12.6 mA/mm\ :sup:`2` taken over the whole length, the SRAMs alone give 7 mV. That leaves about 47 mV for the standard cells, whose power comes from the workload run. This rests on the SRAMs' assumed power and is an estimate. Sign-off's drop analysis with the workload activity gives the measured figure.

Protocol model
--------------

The remap protocol and the dequeue pipeline that reads the queue and forward tables and writes them later are model-checked in Murphi before their RTL, at two logins, two uplinks and three frames. ``make model`` runs them, and the model directory's README gives their state counts, checks and what each leaves out (among others, ``dequeue.m`` runs with uplink events switched off and checks deadlock as a state with no move, not as liveness). Each counterexample is a test of the bench.

The models found two faults in the plan as first written, and the specification now carries their fixes:

- A login that is not held could move to the other uplink through an invalid entry (written invalid, then valid on the other uplink), and its next frame could pass one still in the old uplink's transmit FIFO. A forward write to a login that is not held is therefore refused over a valid entry when the new entry is invalid or names the other uplink (review row MC-1).
- A frame discarded at the egress counted back at once, while older frames of the same uplink were still in the transmit FIFO, so a held login could be marked drained too early. The egress now holds the discard's credit return until that frame is the only one outstanding on its uplink (review row MC-2).

They also confirmed three rules that the writer had to decide: frames taken for an uplink are written off only after its transmitter has stopped behind a link reset; a frame's pages go back to the share that counted them, not to its login's current uplink; and after ``rst_up_tx_n`` a frames-sent increment still crossing is cleared with its crossing, so ``FRAMES_LOST`` may include at most one frame per uplink that did reach the fabric.

Figures, derived and measured
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value here
     - Kind
     - Measured by
   * - ``frame_cycles``
     - 269 core cycles
     - derived, limit
     - workload run
   * - D_ID latency
     - 14.1 core cycles, limit 16
     - derived
     - workload run
   * - ``UPLINK_FIFO_DEPTH``
     - 48
     - derived
     - stall run, first synthesis
   * - Sustained downstream rate
     - 204.2 MB/s per uplink, pass at 195 and 390 MB/s
     - derived
     - workload run
   * - Upstream share and reserve
     - 60 and 68 pages
     - derived
     - remap run
   * - Core outline
     - 3.04 by 2.03 mm
     - derived
     - floorplan stage
   * - Starting utilization
     - 47%
     - estimate
     - floorplan stage
   * - Clock insertion, core
     - 2.61 to 3.00 ns
     - estimate
     - clock tree stage, insertion and skew script
   * - SRAM paths
     -
     - estimate, typical view only
     - timing sign-off
   * - Idle power ratio
     - limit 15%
     - measured
     - workload run activity, power script
   * - Static drop, SRAM share
     - 7 mV of 54 mV
     - estimate
     - drop sign-off
   * - Cell count, flops per domain
     - 41,400 and 13,450 planned
     - estimate
     - synthesis
