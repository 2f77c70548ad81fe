Interface of npv_gateway
========================

The gateway translates Fibre Channel frame addresses between 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric. This page gives what can be seen at its ports and registers. It is the reference that the testbench and the reference model are written from, so every rule that a check needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 83.33 MHz (12.0 ns). Datapath, queues, tables and registers.
   * - ``clk_cfg``
     - in
     - 41.67 MHz (24.0 ns), from the same generator as ``clk_core`` divided by 2, with no bound on phase. AXI4-Lite.
   * - ``clk_up0_rx``, ``clk_up1_rx``
     - in
     - 53.125 MHz, 100 ppm, recovered by each uplink PCS. Each stops on loss of signal.
   * - ``clk_up_tx``
     - in
     - 53.125 MHz FC reference for both transmitters.
   * - ``clk_scan``
     - in
     - Tester clock, 25 MHz, used in scan shift only.
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_up0_rx_n``, ``rst_up1_rx_n``, ``rst_up_tx_n``
     - in
     - Active-low resets, one for each domain. Each is asserted asynchronously and released through a two-flop synchronizer in its own domain.

All five functional clocks are asynchronous to one another. The cfg and core clocks have an exact 2:1 ratio but separate trees, so they are treated as asynchronous.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 selects ``clk_scan`` for every clock root, holds asynchronous resets off and holds SRAM selects inactive.
   * - ``scan_en``
     - in
     - 0 in functional operation. 1 shifts the scan chains.
   * - ``scan_in[23:0]``
     - in
     - Scan chain inputs. Unused in functional mode.
   * - ``scan_out[23:0]``
     - out
     - Scan chain outputs. Low whenever ``scan_en`` is 0: each is the AND of its chain's last flop with ``scan_en``, added when the chains are stitched.

Frame format
------------

A transmission word is 32 bits with one K flag for each byte. Byte ``[31:24]`` is the first on the link and its flag is ``k[3]``. An ordered set is a word whose first byte is K28.5 (``0xBC`` with its K flag set) and whose other bytes are data. The gateway recognizes these ordered sets:

.. list-table::
   :header-rows: 1

   * - Word
     - Value (``k = 4'b1000``)
     - Rule used by the gateway
   * - IDLE
     - ``BC 95 B5 B5``
     - exact
   * - R_RDY
     - ``BC 95 4A 4A``
     - exact
   * - SOF
     - ``BC B5 xx xx`` (SOFi3 ``BC B5 56 56``, SOFn3 ``BC B5 36 36`` and the other SOFs)
     - second byte ``B5`` and third byte not ``75``, ``D5`` or ``F5``
   * - EOF
     - EOFt ``BC 95 75 75``, EOFn ``BC 95 D5 D5``, EOFni ``BC 8A D5 D5``, EOFa ``BC 95 F5 F5``
     - third byte ``75``, ``D5`` or ``F5``

Other ordered sets (link primitives) are ignored on receive. Words with no K flag are data. A word with a K flag anywhere other than as above is ignored outside a frame and taken as data inside one. The EOFs that the gateway makes (EOFa, EOFni) are in the negative running disparity form shown above. Every other SOF and EOF passes through as given in both directions, and the PCS picks the form that its running disparity needs.

A frame is its SOF, a 24-byte header (six words), a payload of 0 to 528 words, a CRC word and its EOF, so 9 to 537 words. Header word 0 holds R_CTL and D_ID (``[23:0]``), and header word 1 holds CS_CTL and S_ID (``[23:0]``).

The CRC is CRC-32 with the polynomial ``0x04C11DB7``, preset to all ones, computed over the header and payload words with bit 31 of each word first and no bit reflection. The CRC word of the frame is the one's complement of the register after the last payload word. (For example, a frame whose header and payload are the six words 0 gives a CRC word that the reference model computes with the same rule, and the testbench checks both ends with that model.)

On the server side a bus word carries two transmission words, ``[63:32]`` first. A frame starts with its SOF in ``[63:32]`` of the word marked ``sof`` (so header word 0 is in ``[31:0]`` of that word) and ends with its EOF in the word marked ``eof``. When a frame has an odd number of words, ``half`` is set with ``eof`` and the EOF is in ``[63:32]``, with ``[31:0]`` unused. A frame of 537 words (2,148 bytes) is 269 bus words. The server bus carries no K flags: the SOF and EOF positions are given by ``sof``, ``eof`` and ``half``.

Server ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``srv_in_valid``
     - in
     - A word is offered.
   * - ``srv_in_ready``
     - out
     - The gateway takes the word in a cycle with ``srv_in_valid`` and ``srv_in_ready`` both high.
   * - ``srv_in_data[63:0]``, ``srv_in_sof``, ``srv_in_eof``, ``srv_in_half``
     - in
     - Frame word and its marks, as in Frame format.
   * - ``srv_in_port[3:0]``
     - in
     - Server port of the frame. It is read with the SOF word and must be held for the whole frame.
   * - ``srv_in_port_ready[15:0]``
     - out
     - The port block may start a frame from port p only while bit p is set. The gateway clears a bit while the uplinks that the port's logins use have too little room (see Upstream admission).
   * - ``srv_out_valid``
     - out
     - A word is offered. It stays high, with the word unchanged, until it is taken.
   * - ``srv_out_ready``
     - in
     - The server port block takes the word when ``srv_out_valid`` and ``srv_out_ready`` are both high. It can stall at any time.
   * - ``srv_out_data[63:0]``, ``srv_out_sof``, ``srv_out_eof``, ``srv_out_half``
     - out
     - Frame word and its marks.
   * - ``srv_out_port[3:0]``
     - out
     - Server port of the frame, held for the whole frame.

Frames on ``srv_in`` and on ``srv_out`` are contiguous: once a frame has started, every word up to its EOF belongs to it. Idle cycles (valid low) may come anywhere. Both ports are timed on ``clk_core`` with 4.8 ns in and out.

Uplink ports
------------

``N`` is 0 or 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``upN_rx_data[31:0]``, ``upN_rx_k[3:0]``
     - in
     - ``clk_upN_rx``
     - One decoded transmission word every cycle.
   * - ``upN_rx_link_active``
     - in
     - ``clk_upN_rx``
     - The PCS has completed link initialization and the link can carry frames.
   * - ``upN_tx_data[31:0]``, ``upN_tx_k[3:0]``
     - out
     - ``clk_up_tx``
     - One transmission word every cycle. IDLE when there is nothing to send.
   * - ``upN_tx_link_reset``
     - out
     - ``clk_up_tx``
     - Request to the PCS to hold the link in link reset.

The PCS behaves as follows, and the testbench's fabric model does the same. While ``upN_tx_link_reset`` is high the PCS holds the link in link reset, keeps ``upN_rx_link_active`` low and passes no frame. After the request falls it completes the link reset, which restores the login credit at both ends (one frame each way), and then raises ``upN_rx_link_active``. The PCS also drops ``upN_rx_link_active`` on its own on loss of signal or link failure. It sends words from ``upN_tx_data`` only while ``upN_rx_link_active`` is high.

Uplink operation
----------------

An uplink is up when its link is active, its receive clock runs, both of its receive and transmit halves are out of reset, and no link reset is requested. The core domain sees these conditions through synchronizers, a few cycles late.

Transmit credit. When an uplink comes up, its transmit credit is loaded from ``TX_CREDIT``. A frame is started only while the credit is above zero, and starting it takes one credit. Each R_RDY received on that uplink returns one credit, up to 255.

Receive credit. The fabric starts with a login credit of one frame each time the link comes up. The gateway returns an R_RDY for each frame received, once its downstream buffer and that uplink's receive FIFO can take another maximum frame on top of every frame that may already be on its way. Owed R_RDYs are sent between upstream frames.

Gaps. Between two frames on ``upN_tx`` there are at least six words, all IDLE or R_RDY, and the last two before a SOF are IDLE. Owed R_RDYs go out in the first gap. When an R_RDY is about to be owed, the next upstream SOF may be held back for up to 64 words so that it can go out first.

Loss and clear. An uplink goes down when its link active input falls, its receive clock stops for 8 core cycles, or either of its halves is reset (``rst_upN_rx_n``, ``rst_up_tx_n`` or ``rst_core_n``). When it goes down:

1. Every login whose valid forward entry names that uplink is held (see Remap).
2. The receive path is cleared in both domains. A downstream frame that is partly out on ``srv_out`` is ended with EOFa.
3. ``upN_tx_link_reset`` is raised. The transmitter stops and its FIFO is cleared in both domains. Frames already taken from the queues for that uplink are written off and counted in ``FRAMES_LOST``, and the drain of the uplink's held logins is then complete. A frame partly sent is cut, with no EOF.
4. ``upN_tx_link_reset`` is dropped once both halves run again, the transmit side has stopped as in step 3, and the downstream buffer can take one maximum frame from that uplink on top of what it already holds and owes. R_RDYs owed to the uplink from before the loss are cancelled, since the link reset restores the credit.

After a receive clock restarts, ``upN_tx_link_reset`` falls within 64 cycles of that clock, provided the downstream buffer has room as in step 4. Frames flow once the PCS raises ``upN_rx_link_active``.

Upstream path
-------------

A frame from ``srv_in`` belongs to the login given by ``S_ID[7:0]``. It is accepted when the login's forward entry is valid and names the frame's server port, and its CRC is good. It is then queued for that login behind the login's earlier frames. A frame that fails is discarded and counted (``UP_LOGIN_ERRORS`` or ``UP_CRC_ERRORS``). A frame shorter than 9 or longer than 537 words, or a word outside a frame, is discarded and counted in ``UP_FORMAT_ERRORS``. A SOF inside an open frame discards the open frame (a format error) and starts a new one.

Queued frames are sent round robin over the logins that have frames queued, are not held, and whose uplink is up with credit. When a frame is taken from its queue, its forward entry is read. The S_ID is replaced by the entry's fabric FCID, the CRC is regenerated and the frame is sent on the entry's uplink. If the entry has been made invalid meanwhile (under a hold), the frame is discarded and counted in ``UP_LOGIN_ERRORS``. The pages of a frame are freed as the egress reads them, so the next frame of the same uplink can be written while the previous one is still being sent. Frames of one login leave in the order in which they were accepted. Order between logins is free.

Upstream admission. The upstream buffer holds 128 pages of 8 bus words, and a maximum frame takes 34 pages. The pages that each uplink's logins hold, in queued frames and in the frame being written, are limited to 60, so the other uplink always has 68. Bit p of ``srv_in_port_ready`` is set only while every uplink that a valid login of port p names has at least 34 pages left in its share. A frame is counted against the uplink of its login's entry at the time it is accepted. Until its login is checked, a frame holds the shares of every uplink that a login of its port names. A frame therefore shows in the bits by the cycle after its EOF is taken, when the port block may start the next one. If a port block starts a frame from a port whose bit is clear, the frame waits on ``srv_in_ready`` until there is room. At 269 words, a maximum frame is taken in 269 core cycles when pages are free.

Downstream path
---------------

A frame from uplink u is looked up in the reverse table at index ``{u, D_ID[7:0]}``. If the entry is invalid the frame is discarded and counted in ``DOWN_LOOKUP_ERRORS`` alone, whatever its length. Otherwise its D_ID becomes ``{PREFIX[15:0], login}``, its CRC is regenerated, and it is passed to ``srv_out`` with ``srv_out_port`` set to the entry's server port. The frame is passed cut-through. Its first word can leave before its end has arrived, and the D_ID word leaves ``srv_out`` at most 16 core cycles after the edge of ``clk_upN_rx`` that sampled it, when ``srv_out`` is free and ready.

The received CRC is known to be bad only at the EOF. Such a frame leaves with EOFni (``BC 8A D5 D5``) and with the one's complement of its regenerated CRC, and is counted in ``DOWN_CRC_ERRORS``. A frame that arrives with a good CRC and ends in EOFa or EOFni keeps that EOF and gets its regenerated CRC, and it is counted in neither ``DOWN_ABORTED`` nor ``DOWN_CRC_ERRORS``. A frame that is cut by a loss or clear of its uplink, or is shorter than 9 words, ends with EOFa (``BC 95 F5 F5``) and is counted in ``DOWN_ABORTED``. Words of a frame beyond its 536th are dropped and the frame ends with EOFa. A frame of one or two words carries no D_ID, so nothing of it reaches ``srv_out``. It is counted in ``DOWN_ABORTED`` and not in ``DOWN_FRAMES``, and its R_RDY is returned. An SOF that arrives inside an open frame breaks the credit rule of the fabric. The open frame then ends with EOFa, and the count and the new frame's outcome are not specified.

Frames of one uplink leave ``srv_out`` in the order in which they arrived. Between the two uplinks, frames leave in the order in which their first words reached the buffer, and a frame that is waiting does not hold the other uplink's frames for longer than one frame.

Remap
-----

A login is held when software writes its index to ``REMAP`` or when its uplink goes down. A held login is not scheduled, and new frames for it are still accepted and queued. Its frames that had already left the queue drain, which means their EOF has been given to the uplink's transmitter or they have been written off (step 3 of Uplink operation). The login is released once its drain is complete and software has written its forward entry after the hold began. Its queued frames then leave, in order, with the new entry.

A forward write to a login that is not held and whose old entry is valid is refused with SLVERR when the new entry is invalid or names the other uplink. It is counted in ``REFUSED_WRITES`` and reported in ``IRQ_STATUS``. Every other forward write is accepted, so a login whose entry is invalid (after the clear, for example) can be set up on either uplink directly. Invalidating a login also needs a hold first, because a login could otherwise move to the other uplink through an invalid entry while its frames are still in flight. A ``REMAP`` write to a login that is already held has no effect.

Configuration port
------------------

The configuration port is an AXI4-Lite slave on ``clk_cfg`` with a 16-bit byte address and 32-bit data. Ports: ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[15:0]``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[15:0]``, ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]`` and the interrupt ``cfg_irq``. Address bits ``[1:0]`` are ignored.

The slave serves one access at a time. A write needs both its address and its data, which may come in either order. When a read and a complete write are both waiting in one cycle, the read goes first. Registers and tables are in the core domain, so each access crosses to the core and back, and takes about 10 cfg cycles. Responses are OKAY (0), SLVERR (2) for a refused write or a table write with a strobe other than ``4'b1111``, and DECERR (3) for an unmapped address, whose reads return 0. A table write with a strobe other than ``4'b1111`` is not made, and it is not counted in ``REFUSED_WRITES`` or ``IRQ_STATUS[5]``. Register writes honour the byte strobes.

``cfg_irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is a registered output on ``clk_cfg`` and follows the core by a few cycles.

Registers
---------

All registers are 32 bits. Bits not listed read as 0 and ignore writes. Counters count up by one for each event, wrap at 2\ :sup:`32`, are read-only and are cleared only by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4E505631``
     - Block identifier.
   * - ``0x0004``
     - ``PREFIX``
     - RW
     - 0
     - ``[15:0]`` internal D_ID domain and area, given to downstream frames.
   * - ``0x0008``
     - ``TX_CREDIT``
     - RW
     - ``0x0000_0101``
     - ``[7:0]`` uplink 0 and ``[15:8]`` uplink 1 transmit credit, loaded when the uplink comes up.
   * - ``0x000C``
     - ``STATUS``
     - RO
     - 
     - ``[0]`` tables cleared and ready, ``[1]`` uplink 0 up, ``[2]`` uplink 1 up, ``[3]`` uplink 0 link reset requested, ``[4]`` uplink 1 link reset requested, ``[5]`` uplink 0 receive clock present, ``[6]`` uplink 1 receive clock present, ``[15:8]`` uplink 0 transmit credit, ``[23:16]`` uplink 1 transmit credit.
   * - ``0x0010``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``[0]`` a held login's drain completed, ``[1]`` uplink 0 went down, ``[2]`` uplink 1 went down, ``[3]`` uplink 0 came up, ``[4]`` uplink 1 came up, ``[5]`` a forward write was refused. A bit set by an event in the same cycle as a write of 1 to it stays set.
   * - ``0x0014``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables for the bits of ``IRQ_STATUS``.
   * - ``0x0018``
     - ``REMAP``
     - WO
     - 
     - ``[7:0]`` login to hold. A write whose strobe leaves out byte 0 has no effect. Reads return 0.
   * - ``0x0040``
     - ``UP_FRAMES``
     - RO
     - 0
     - Upstream frames accepted and queued.
   * - ``0x0044``
     - ``UP_CRC_ERRORS``
     - RO
     - 0
     - Upstream frames discarded for a bad CRC.
   * - ``0x0048``
     - ``UP_LOGIN_ERRORS``
     - RO
     - 0
     - Upstream frames discarded for an invalid forward entry or a server port that does not match it.
   * - ``0x004C``
     - ``UP_FORMAT_ERRORS``
     - RO
     - 0
     - Upstream frames discarded for their length or for a SOF inside them, and each word outside a frame.
   * - ``0x0050``
     - ``UP_SENT0``
     - RO
     - 0
     - Upstream frames sent on uplink 0 (EOF given to the transmitter).
   * - ``0x0054``
     - ``UP_SENT1``
     - RO
     - 0
     - The same for uplink 1.
   * - ``0x0058``
     - ``DOWN_FRAMES0``
     - RO
     - 0
     - Downstream frames received on uplink 0 and passed to ``srv_out``, including those ending in EOFni or EOFa.
   * - ``0x005C``
     - ``DOWN_FRAMES1``
     - RO
     - 0
     - The same for uplink 1.
   * - ``0x0060``
     - ``DOWN_CRC_ERRORS``
     - RO
     - 0
     - Downstream frames passed with EOFni for a bad received CRC.
   * - ``0x0064``
     - ``DOWN_LOOKUP_ERRORS``
     - RO
     - 0
     - Downstream frames discarded for an invalid reverse entry.
   * - ``0x0068``
     - ``DOWN_ABORTED``
     - RO
     - 0
     - Downstream frames that the gateway ends with EOFa, and frames of one or two words.
   * - ``0x006C``
     - ``REFUSED_WRITES``
     - RO
     - 0
     - Forward writes refused with SLVERR.
   * - ``0x0070``
     - ``FRAMES_LOST``
     - RO
     - 0
     - Upstream frames taken from their queue and written off by an uplink clear. After ``rst_up_tx_n`` it can include one frame for each uplink whose EOF had just been given to the PCS, because that frame's count was still crossing to the core when the reset cleared it.
   * - ``0x0100`` to ``0x011C``
     - ``HELD0`` to ``HELD7``
     - RO
     - 0
     - Bit i of ``HELDw`` is set while login ``32w + i`` is held.
   * - ``0x0120`` to ``0x013C``
     - ``DRAINED0`` to ``DRAINED7``
     - RO
     - 0
     - Bit i of ``DRAINEDw`` is set while login ``32w + i`` is held and its drain is complete.
   * - ``0x1000`` to ``0x13FC``
     - forward table
     - RW
     - 0
     - Entry of login i at ``0x1000 + 4i``.
   * - ``0x2000`` to ``0x27FC``
     - reverse table
     - RW
     - 0
     - Entry of index ``{uplink, D_ID[7:0]}`` at ``0x2000 + 4 * index``.

Table entries
-------------

.. list-table:: Forward entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31]``
     - valid
   * - ``[30]``
     - uplink
   * - ``[29:26]``
     - server port
   * - ``[25:24]``
     - reserved, write 0, read as written
   * - ``[23:0]``
     - fabric FCID, given as S_ID to the login's upstream frames

.. list-table:: Reverse entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31]``
     - valid
   * - ``[30:12]``
     - reserved, write 0, read as written
   * - ``[11:8]``
     - server port
   * - ``[7:0]``
     - login

Both tables are cleared to 0 (every entry invalid) after a core reset, as is the queue table. The clear takes 512 core cycles after the core reset is released.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests in one core cycle
     - Outcome
   * - Forward write and the egress lookup of the same login
     - The lookup reads the old entry and the write takes effect in the next cycle. The uplink cannot change, because such a write to a login that is not held is refused, and a held login is not scheduled.
   * - Reverse write and the downstream lookup of the same index
     - The lookup reads the old entry and the write takes effect in the next cycle.
   * - Enqueue of a new frame and dequeue of the same login
     - Both take effect. The new frame is behind every earlier frame of the login and no frame is lost.
   * - ``REMAP`` write and the dequeue of a frame of that login
     - The dequeued frame leaves with the old entry and is part of the drain.
   * - Uplink down and a forward write to one of its logins
     - The login is held first, so the write is accepted and counts as written after the hold began.
   * - Uplink down and the dequeue of a frame for it
     - The dequeued frame is written off with the others.
   * - Frames from both uplinks ready for ``srv_out``
     - Order is free between uplinks, and each uplink keeps its own order.
   * - Logins ready for the same uplink
     - Round robin, order between logins is free.
   * - An R_RDY owed to one uplink and the link-up of the other, both waiting for room for one maximum frame in the downstream buffer
     - Either can go first, by the phase of the buffer's turns, and the other waits until there is room again. The buffer never grants both beyond its room.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_core_n``
     - Clears queues, pages, tables, registers and counters, and both uplinks go down as in Uplink operation. ``srv_in_ready``, ``srv_in_port_ready`` and ``srv_out_valid`` are low during the reset and until the tables are cleared (512 cycles after release). A frame partly out on ``srv_out`` is cut, with no EOF. AXI accesses wait until the core is out of reset, and table accesses until the clear is done. The cfg domain is not reset. Neither the uplinks' fall nor the frames that the reset takes show afterwards in ``IRQ_STATUS`` or ``FRAMES_LOST``.
   * - ``rst_cfg_n``
     - Resets the AXI slave. An access in progress is lost, but a write that has reached the core takes effect. ``cfg_irq`` is low during the reset. The core and its registers are not affected.
   * - ``rst_upN_rx_n``
     - Uplink N goes down as in Uplink operation. The other uplink and the upstream queues are not affected.
   * - ``rst_up_tx_n``
     - Both uplinks go down as in Uplink operation. ``upN_tx_data`` is IDLE and ``upN_tx_link_reset`` is high during the reset.

No port accepts a transfer while the logic behind it is in reset. An access on the first cycle after a reset ends waits until the port is ready: ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low while the cfg reset is asserted, for about five cfg cycles after ``rst_cfg_n`` rises (the reset synchronizer and the synchronized core state) and while the core is in reset, and ``srv_in_ready`` is low until the tables are cleared. Receive words before the uplink is up are ignored.

After any reset every output is known: ``srv_in_ready``, ``srv_in_port_ready``, ``srv_out_valid``, ``cfg_*`` outputs, ``cfg_irq``, ``upN_tx_*`` and ``scan_out`` are driven to defined levels as soon as their domain's reset is asserted.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``srv_in`` beats for a 537-word frame, pages free
     - 269 core cycles
   * - ``srv_out`` beats for a buffered 537-word frame, port ready
     - 269 core cycles
   * - Rate of each uplink
     - 212.5 MB/s each way (one word per 18.82 ns)
   * - D_ID word from ``upN_rx_data`` to ``srv_out``
     - at most 16 core cycles, port free and ready
