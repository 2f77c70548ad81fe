Units and internal interfaces
=============================

The block is one flat level, but its RTL is split into units that meet at the interfaces below. Every signal name is the port name in the RTL. Where ``npv_gateway`` joins the ports of the two uplinks or the two egresses, it gives the wire a suffix (``0``, ``1``) or a two-bit vector indexed by uplink, and the tables show that form. A pulse is high for one core cycle. Every signal is in the core domain unless its table says otherwise.

Unit map
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Contains
   * - ``npv_gateway``
     - all
     - clock muxes, core and cfg reset synchronizers, instances below
   * - ``up_ingress``
     - core
     - ``srv_in`` skid register, framing checks, login check, CRC check, page writes into the upstream buffer, enqueue at EOF
   * - ``queue_manager``
     - core
     - queue table (``sram_256x32``), page links, frame descriptors, free list, per-uplink page shares, ``srv_in_port_ready``, queue table clear walk
   * - ``up_scheduler``
     - core
     - round robin over eligible logins, dequeue commits, forward lookups
   * - ``remap_controller``
     - core
     - held, drained and written vectors, drain accounting, forward write decisions, ``FRAMES_LOST`` increments
   * - ``up_egress`` (x2)
     - core
     - page reads, page returns, S_ID rewrite, CRC regeneration, 64 to 32 split, transmit FIFO write
   * - ``upstream_buffer``
     - core
     - four ``sram_512x32`` as two 64-bit pairs, write from the ingress, read port shared by the two egresses
   * - ``uplink_port`` (x2)
     - rx, core, up_tx
     - ``uplink_rx``, receive ``async_fifo``, ``down_ingress``, transmit ``async_fifo``, ``uplink_tx``, ``clock_monitor``, ``uplink_control`` and the uplink's reset synchronizers
   * - ``down_buffer``
     - core
     - downstream buffer (two ``sram_512x32``), frame order, cut-through, R_RDY accounting, ``srv_out``
   * - ``axi_lite_slave``, ``cfg_regs``
     - cfg
     - AXI4-Lite, request side of the cfg to core handshake, ``cfg_irq``
   * - ``core_regs``
     - core
     - acknowledge side of the handshake, registers, counters, forward and reverse tables (``sram_256x32``, ``sram_512x32``), their clear walk, login shadow
   * - ``crc32_next``
     - any
     - combinational CRC-32 step over 32 or 64 bits
   * - ``reset_sync``, ``bit_sync``, ``clock_gate``, ``clock_mux``, ``sram_256x32``, ``sram_512x32``
     - any
     - wrappers

Wrappers
--------

``reset_sync (clk, rst_in_n, test_mode, rst_out_n)``: asynchronous assertion, two-flop release. ``rst_out_n`` is forced high while ``test_mode`` is 1.

``bit_sync #(WIDTH, STAGES) (clk, rst_n, d, q)``: two flops for each bit, or three when ``STAGES`` is 3, reset to 0. Used only on levels, Gray counts and handshake signals. The Gray codes that the core reads from an uplink half take three flops (see Clocks and resets in the specification).

``clock_gate (clk, enable, test_enable, gclk)``: ``sky130_fd_sc_hd__sdlclkp_4``. ``test_enable`` is tied to ``test_mode`` so every gate is open during scan shift. A gated register that needs its reset value has ``~rst_n`` in its enable, so that the gate is open while reset is asserted.

``clock_mux (clk_functional, clk_scan, select, clk_out)``: ``sky130_fd_sc_hd__mux2_4`` at the clock root, ``select`` is ``test_mode``.

``sram_256x32`` and ``sram_512x32 (clk, test_mode, enable0, write0, mask0[3:0], address0, wdata0[31:0], rdata0[31:0], enable1, address1, rdata1[31:0])``: port 0 reads or writes, port 1 reads. An address given in cycle c returns its data on ``rdata0`` or ``rdata1`` in cycle c+2, from a flop that sits beside the macro with no logic before it. Selects are inactive while ``test_mode`` is 1. The user must never read and write one address in one cycle.

``crc32_next (crc_in[31:0], data[63:0], half, crc_out[31:0])``: with ``half`` set only ``data[63:32]`` is taken. Bit 31 of each word goes first, polynomial ``0x04C11DB7``, no reflection. Each output bit is one XOR reduction whose taps a constant function works out, which keeps the 64-bit step to a few gate levels. ``up_ingress``, ``up_egress`` and ``down_ingress`` all use it.

Clocks, resets and test
-----------------------

``npv_gateway`` passes each functional clock through a ``clock_mux`` to ``clk_scan`` when ``test_mode`` is 1 and gives every unit the muxed root (``clk_core_root``, ``clk_cfg_root``, ``clk_up0_rx_root``, ``clk_up1_rx_root``, ``clk_up_tx_root``). It synchronizes ``rst_core_n`` into ``core_rst_n`` and ``rst_cfg_n`` into ``cfg_rst_n``. The uplink domains' resets are made inside ``uplink_port``, which gets the raw ``rst_core_n``, ``rst_upN_rx_n`` and ``rst_up_tx_n`` because a clear from any of them must reach both halves of each crossing. The uplink ports reach only the uplink-clock halves directly. The core halves follow the uplink halves' resets through a ``bit_sync`` each (``rx_uplink_sync``, ``tx_uplink_sync``). Every unit that has clock gates or SRAMs gets ``test_mode``.

Large register groups whose load enable is mostly idle (FIFO storage, page links, login vectors, datapath pipeline registers) are clocked through a ``clock_gate`` with that enable, so that the block's idle power stays within 15% of its full-load power.

Upstream interfaces
-------------------

The cycle-by-cycle behaviour behind these signals, with the hazards between them, is in *Upstream pipeline*.

.. list-table:: ``up_ingress`` and ``queue_manager``
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``queue_ready``
     - queue to ingress
     - the queue table clear walk and the table clear are done
   * - ``share_room[1:0]``
     - queue to ingress
     - the uplink's share can take a 34-page reservation (``used <= 26``)
   * - ``frame_start``, ``frame_start_uplink``
     - ingress to queue
     - a frame for a valid login has begun, and 34 pages of that uplink's share are reserved until its end
   * - ``page_request``, ``page_number[6:0]``
     - both
     - ``page_number`` is the free list head, and ``page_request`` takes it in the same cycle
   * - ``enqueue``, ``enqueue_login[7:0]``, ``enqueue_first_page[6:0]``, ``enqueue_last_word[2:0]``, ``enqueue_half``, ``enqueue_pages[5:0]``
     - ingress to queue
     - the frame is complete and good; link it behind the login's queue
   * - ``discard``, ``discard_first_page[6:0]``, ``discard_last_page[6:0]``, ``discard_pages[5:0]``
     - ingress to queue
     - the frame is dropped; return its page chain (none when ``discard_pages`` is 0) and end its reservation

.. list-table:: ``up_ingress`` and ``upstream_buffer`` (write)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``write_enable``, ``write_address[9:0]``, ``write_data[63:0]``
     - ingress to buffer
     - one bus word written at ``{page, word}``

.. list-table:: Dequeue (``up_scheduler``, ``queue_manager``, ``up_egress``)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``nonempty[255:0]``
     - queue to scheduler
     - the login has at least one queued frame
   * - ``dequeue_request[1:0]``, ``dequeue_login[7:0]``
     - scheduler to queue and egress
     - the commit for uplink u, one cycle long (``dequeue_commit`` at the egress)
   * - ``dequeue_valid[1:0]``, ``dequeue_first_page[6:0]``, ``dequeue_last_word[2:0]``, ``dequeue_half``, ``dequeue_pages[5:0]``, ``dequeue_share_uplink``
     - queue to egress and scheduler
     - the dequeued frame: first page, last bus word in its last page, ``half``, page count and the uplink whose share holds it
   * - ``egress_done[1:0]``
     - egress to scheduler
     - the egress is free again

.. list-table:: Forward lookup (``up_scheduler``, ``core_regs``, ``up_egress``)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``forward_lookup``, ``forward_lookup_login[7:0]``
     - scheduler to regs
     - read the forward entry of the committed login, at the commit
   * - ``forward_lookup_entry[31:0]``
     - regs to egress
     - the entry, two cycles after the lookup
   * - ``entry_valid[1:0]``
     - scheduler to egress
     - ``forward_lookup_entry`` belongs to this egress

.. list-table:: Page links and returns (``up_egress`` and ``queue_manager``)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``link_page0[6:0]``, ``link_page1[6:0]``
     - egress to queue
     - the page that the egress reads or walks
   * - ``link_next0[6:0]``, ``link_next1[6:0]``
     - queue to egress
     - the page link of ``link_page`` of the previous cycle
   * - ``page_return[1:0]``, ``page_return_page0[6:0]``, ``page_return_page1[6:0]``, ``page_return_uplink[1:0]``
     - egress to queue
     - one page goes back to the free list and to the share of ``page_return_uplink``, held until accepted
   * - ``page_return_accept[1:0]``
     - queue to egress
     - the page is appended in this cycle; an ingress ``discard`` goes first, then the egresses in turn

.. list-table:: ``up_egress`` and ``upstream_buffer`` (read)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``read_request[1:0]``, ``read_address0[9:0]``, ``read_address1[9:0]``
     - egress to buffer
     - the egress asks to read one bus word
   * - ``read_grant[1:0]``
     - buffer to egress
     - the read is taken in this cycle, round robin when both ask
   * - ``read_data[63:0]``
     - buffer to egress
     - the word, two cycles after its grant

.. list-table:: ``up_egress`` and ``uplink_port``
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``tx_valid``, ``tx_data[31:0]``, ``tx_k[3:0]``, ``tx_ready``
     - egress to port
     - transmit FIFO write (``tx_valid0`` and so on in ``npv_gateway``)
   * - ``uplink_up``
     - port to egress
     - the uplink is up; ``tx_valid`` is held low while it is not
   * - ``transmit_flushed``
     - port to egress
     - the transmitter has stopped and its FIFO is cleared; the egress abandons its frame
   * - ``credit_return``
     - egress to port and remap
     - a frame taken for this uplink was discarded at the egress and never reaches the transmitter

Remap interfaces
----------------

.. list-table:: ``core_regs`` and ``remap_controller``
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``remap_request``, ``remap_login[7:0]``
     - regs to remap
     - software hold of one login (a ``REMAP`` write)
   * - ``forward_write``, ``forward_write_login[7:0]``, ``forward_write_entry[31:0]``
     - regs to remap
     - a forward table write waits for a decision
   * - ``forward_write_old_valid``, ``forward_write_old_uplink``
     - regs to remap
     - valid and uplink of the entry that the write replaces, read from the table with ``forward_write``
   * - ``forward_write_done``, ``forward_write_refused``
     - remap to regs
     - the decision, one cycle later; an accepted write to a held login marks it written
   * - ``held[255:0]``, ``drained[255:0]``
     - remap to regs and scheduler
     - ``HELD`` and ``DRAINED`` register views; the scheduler skips held logins
   * - ``drain_event``
     - remap to regs
     - a batch of held logins has drained (``IRQ_STATUS[0]``)
   * - ``frames_lost_add[7:0]``
     - remap to regs
     - frames written off by a flush, added into ``FRAMES_LOST``

.. list-table:: ``remap_controller`` and the uplinks, scheduler and egresses
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``credit_take[1:0]``
     - scheduler to port and remap
     - a frame was committed for the uplink
   * - ``credit_return[1:0]``
     - egress to port and remap
     - that frame was discarded at the egress
   * - ``frame_sent[1:0]``
     - port to remap
     - the transmitter has given one more EOF to the PCS
   * - ``uplink_down[1:0]``
     - port to remap
     - the uplink went down; hold its logins
   * - ``transmit_flushed[1:0]``
     - port to remap and egress
     - the transmitter has stopped and its FIFO is cleared; every frame taken for this uplink is written off
   * - ``outstanding_one[1:0]``
     - remap to egress
     - exactly one frame is outstanding on the uplink, the condition for a discard's ``credit_return``

Login shadow
------------

``core_regs`` keeps valid, uplink and server port of every forward entry in flops, written two cycles after an accepted forward write, and exports its table clear state.

.. list-table:: ``core_regs`` to the upstream units
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``login_valid[255:0]``
     - ingress, remap
     - the login's forward entry is valid
   * - ``login_uplink[255:0]``
     - ingress, scheduler, remap
     - the entry's uplink bit
   * - ``login_port[1023:0]``
     - ingress
     - the entry's server port, four bits for each login
   * - ``port_uplink_used[31:0]``
     - queue
     - bit ``2p + u`` is set while a valid login of port p names uplink u
   * - ``tables_ready``
     - queue, uplinks
     - the 512-cycle clear walk of both tables is done

Downstream and uplink interfaces
--------------------------------

.. list-table:: ``uplink_port`` and ``down_buffer``
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``down_valid[1:0]``, ``down_ready[1:0]``
     - port to buffer
     - one rewritten bus word of a downstream frame is offered and taken
   * - ``down_data0[63:0]``, ``down_data1[63:0]``, ``down_sof[1:0]``, ``down_eof[1:0]``, ``down_half[1:0]``, ``down_port0[3:0]``, ``down_port1[3:0]``
     - port to buffer
     - the word, its marks and the server port of its frame
   * - ``down_discard[1:0]``
     - port to buffer
     - a received frame is dropped before it reaches the buffer (short, or its reverse entry is invalid); it no longer needs the credit that it came on
   * - ``down_frame_end[1:0]``
     - port to buffer
     - a received frame has ended on the link, whether it was passed or dropped, and earns one R_RDY
   * - ``down_frame_closing[1:0]``
     - port to buffer
     - the frame being received is within 40 words of its maximum size, or has ended and is still being passed on; it raises ``rrdy_soon``
   * - ``rrdy_owed[1:0]``
     - buffer to port
     - one R_RDY more is owed to the uplink
   * - ``rrdy_soon[1:0]``
     - buffer to port
     - an R_RDY is expected shortly, so the next upstream SOF may wait for it
   * - ``room_for_login[1:0]``
     - buffer to port
     - the buffer can take the uplink's login credit, for the release of the link reset
   * - ``uplink_committed[1:0]``
     - port to buffer
     - the uplink is up, so its login credit counts as committed
   * - ``uplink_clear[1:0]``
     - port to buffer
     - the uplink is cleared; its frame words in the buffer's input are cut

.. list-table:: Reverse lookup (``uplink_port`` and ``core_regs``)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``reverse_lookup[1:0]``, ``reverse_lookup_index0[8:0]``, ``reverse_lookup_index1[8:0]``
     - port to regs
     - read the reverse entry ``{u, D_ID[7:0]}``
   * - ``reverse_lookup_grant[1:0]``
     - regs to port
     - the read is taken in this cycle, uplink 0 first
   * - ``reverse_lookup_entry[31:0]``
     - regs to port
     - the entry, two cycles after the grant

.. list-table:: ``uplink_port`` status, credit and counters
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``uplink_up[1:0]``, ``link_reset_requested[1:0]``, ``clock_present[1:0]``, ``credit0[7:0]``, ``credit1[7:0]``
     - port to regs
     - ``STATUS`` fields; ``uplink_up`` also goes to the scheduler and egress
   * - ``up_event[1:0]``, ``down_event[1:0]``
     - port to regs
     - the uplink came up or went down (``IRQ_STATUS``)
   * - ``credit_available[1:0]``
     - port to scheduler
     - the transmit credit is above zero
   * - ``count_sent[1:0]``, ``count_down_frames[1:0]``, ``count_down_crc[1:0]``, ``count_down_lookup[1:0]``, ``count_down_aborted[1:0]``
     - port to regs
     - counter events
   * - ``prefix[15:0]``, ``transmit_credit0[7:0]``, ``transmit_credit1[7:0]``, ``tables_ready``
     - regs to port
     - ``PREFIX``, ``TX_CREDIT`` and the table clear state

.. list-table:: Upstream counter events to ``core_regs``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``count_up_frames``, ``count_up_crc``, ``count_up_format``
     - ingress
     - ``UP_FRAMES``, ``UP_CRC_ERRORS``, ``UP_FORMAT_ERRORS``
   * - ``count_up_login[2:0]``
     - ingress (bit 0), egress 0 and 1 (bits 1 and 2)
     - one login error each, added into ``UP_LOGIN_ERRORS``

Configuration interfaces
------------------------

.. list-table:: ``axi_lite_slave`` and ``cfg_regs`` (cfg domain)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``access_valid``, ``access_write``, ``access_address[15:2]``, ``access_data[31:0]``, ``access_strobe[3:0]``
     - slave to cfg_regs
     - one access, held until done
   * - ``access_done``, ``access_response_data[31:0]``, ``access_response_code[1:0]``
     - cfg_regs to slave
     - the access is complete, with its answer
   * - ``core_in_reset``
     - cfg_regs to slave
     - the core is in reset (synchronized into cfg); the slave accepts nothing

.. list-table:: ``cfg_regs`` (cfg) and ``core_regs`` (core)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``request``, ``request_write``, ``request_address[15:2]``, ``request_data[31:0]``, ``request_strobe[3:0]``
     - cfg to core
     - ``request`` rises with the command held stable and falls after ``acknowledge``
   * - ``acknowledge``, ``response_data[31:0]``, ``response_code[1:0]``
     - core to cfg
     - ``acknowledge`` rises with the answer held stable and falls after ``request`` falls
   * - ``core_running``
     - core to cfg
     - the core is out of reset, synchronized into cfg as ``core_in_reset``
   * - ``interrupt``
     - core to cfg
     - any enabled ``IRQ_STATUS`` bit is set, synchronized into cfg and registered as ``cfg_irq``
