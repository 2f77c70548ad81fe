Units and internal interfaces
=============================

The block is one flat level, but its RTL is split into units that meet at the interfaces below. Names of signals are those used in ``rtl/npv_gateway.v``. A pulse is high for one core cycle. Every signal here is in the core domain unless its row says otherwise.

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
     - queue table (``sram_256x32``), page links, end marks, free list, per-uplink page shares, ``srv_in_port_ready``, queue table clear walk
   * - ``up_scheduler``
     - core
     - round robin over eligible logins, dequeue requests
   * - ``remap_controller``
     - core
     - held, drained and written vectors, drain accounting, forward write decisions, ``FRAMES_LOST``
   * - ``up_egress`` (x2)
     - core
     - page reads, forward lookup, S_ID rewrite, CRC regeneration, 64 to 32 split, transmit FIFO write
   * - ``upstream_buffer``
     - core
     - four ``sram_512x32`` as two 64-bit pairs, write from ingress, read port shared by the two egresses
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
     - acknowledge side of the handshake, registers, counters, forward and reverse tables (``sram_256x32``, ``sram_512x32``), their clear walk, login shadow vectors
   * - ``crc32_next``
     - any
     - combinational CRC-32 step over 32 or 64 bits
   * - ``reset_sync``, ``bit_sync``, ``clock_gate``, ``clock_mux``, ``sram_256x32``, ``sram_512x32``
     - any
     - wrappers

Wrappers
--------

``reset_sync (clk, rst_in_n, test_mode, rst_out_n)``: asynchronous assertion, two-flop release. ``rst_out_n`` is forced high while ``test_mode`` is 1.

``bit_sync #(WIDTH) (clk, rst_n, d, q)``: two flops for each bit, reset to 0. Used only on levels, Gray counts and handshake signals.

``clock_gate (clk, enable, test_enable, gclk)``: ``sky130_fd_sc_hd__sdlclkp_4``. ``test_enable`` is tied to ``test_mode`` so every gate is open during scan shift.

``clock_mux (clk_functional, clk_scan, select, clk_out)``: ``sky130_fd_sc_hd__mux2_4`` at the clock root, ``select`` is ``test_mode``.

``sram_256x32`` and ``sram_512x32 (clk, test_mode, enable0, write0, mask0[3:0], address0, wdata0[31:0], rdata0[31:0], enable1, address1, rdata1[31:0])``: port 0 reads or writes, port 1 reads. An address given in cycle c returns its data on ``rdata0`` or ``rdata1`` in cycle c+2, from a flop that sits beside the macro with no logic before it. Selects are inactive while ``test_mode`` is 1. The user must never read and write one address in one cycle.

``crc32_next (crc_in[31:0], data[63:0], half, crc_out[31:0])``: with ``half`` set only ``data[63:32]`` is taken. Bit 31 of each word goes first, polynomial ``0x04C11DB7``, no reflection.

Clocks, resets and test
-----------------------

``npv_gateway`` passes each functional clock through a ``clock_mux`` to ``clk_scan`` when ``test_mode`` is 1 and gives every unit the muxed root (``clk_core_root``, ``clk_cfg_root``, ``clk_up0_rx_root``, ``clk_up1_rx_root``, ``clk_up_tx_root``). It synchronizes ``rst_core_n`` into ``core_rst_n`` and ``rst_cfg_n`` into ``cfg_rst_n``. The uplink domains' resets are made inside ``uplink_port``, which gets the raw ``rst_core_n``, ``rst_upN_rx_n`` and ``rst_up_tx_n`` because a clear from any of them must reach both halves of each crossing. Every unit that has clock gates or SRAMs gets ``test_mode``.

Large register groups whose load enable is mostly idle (FIFO storage, page links, login vectors, datapath pipeline registers) are clocked through a ``clock_gate`` with that enable, so that the block's idle power stays within 15% of its full-load power.

Upstream interfaces
-------------------

``up_ingress`` to ``queue_manager``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``frame_start``, ``frame_start_uplink``
     - ingress to queue
     - a frame for a valid login has begun; 34 pages of that uplink's share are reserved until its end
   * - ``page_request``, ``page_grant``, ``page_number[6:0]``
     - both
     - a free page is taken for the next 8 words
   * - ``enqueue``, ``enqueue_login[7:0]``, ``enqueue_first_page``, ``enqueue_last_page``, ``enqueue_last_word[2:0]``, ``enqueue_half``, ``enqueue_pages[5:0]``
     - ingress to queue
     - the frame is complete and good; link it behind the login's queue
   * - ``discard``, ``discard_first_page``, ``discard_last_page``
     - ingress to queue
     - the frame is dropped; return its pages and end its reservation
   * - ``queue_ready``
     - queue to ingress
     - the queue table clear walk is done

``up_scheduler``, ``queue_manager``, ``remap_controller`` and ``up_egress`` share the dequeue: the scheduler picks a login that is non-empty (``queue_manager.nonempty[255:0]``), not held (``remap_controller.held[255:0]``), whose uplink (``core_regs.login_uplink[255:0]``) is up with credit (``uplink_port.uplink_up``, ``uplink_port.credit_available``) and whose egress is free. ``queue_manager`` returns the head frame's pages, ``up_egress`` reads and sends it, and returns its pages when done. The pipeline that reads the queue table and writes it later is designed in the specification and model-checked before its RTL.

``up_egress`` to ``upstream_buffer``: ``read_request``, ``read_address[9:0]``, ``read_grant``, and the 64-bit data two cycles after the grant. The two egresses take turns when both ask.

``up_egress`` to ``core_regs`` (forward lookup): ``forward_lookup``, ``forward_lookup_login[7:0]``, ``forward_lookup_entry[31:0]`` two cycles later. The egresses take turns through a round robin in ``up_scheduler``'s dequeue path, so at most one lookup is issued in a cycle.

``up_egress`` to ``uplink_port`` (transmit FIFO write): ``tx_valid``, ``tx_data[31:0]``, ``tx_k[3:0]``, ``tx_ready``.

``remap_controller`` to and from the rest:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``remap_request``, ``remap_login[7:0]``
     - regs to remap
     - software hold of one login
   * - ``forward_write``, ``forward_write_login[7:0]``, ``forward_write_entry[31:0]``
     - regs to remap
     - a forward table write is waiting for a decision
   * - ``forward_write_done``, ``forward_write_refused``
     - remap to regs
     - the decision, one cycle later; an accepted write marks the login written
   * - ``credit_take[1:0]``
     - scheduler to uplink
     - a frame was dequeued for the uplink
   * - ``credit_return[1:0]``
     - egress to uplink
     - that frame was discarded at egress and never reaches the transmitter
   * - ``frame_sent[1:0]``
     - uplink to remap
     - the transmitter has given one more EOF to the PCS
   * - ``uplink_down[1:0]``
     - uplink to remap
     - the uplink went down; hold its logins
   * - ``transmit_flushed[1:0]``
     - uplink to remap and egress
     - the transmitter has stopped and its FIFO is cleared; write off every frame taken for this uplink, and the egress ends any frame that it is sending
   * - ``held[255:0]``, ``drained[255:0]``, ``drain_event``, ``frames_lost_add[7:0]``
     - remap to regs
     - register views, interrupt and counter

Downstream and uplink interfaces
--------------------------------

``uplink_port`` (index N) to ``down_buffer``: ``down_valid``, ``down_ready``, ``down_data[63:0]``, ``down_sof``, ``down_eof``, ``down_half``, ``down_port[3:0]``, with the frame already rewritten, and ``down_abort`` with ``down_eof`` when the frame must end with EOFa. ``down_buffer`` to ``uplink_port``: ``rrdy_owed`` pulses (one R_RDY more for the uplink), ``rrdy_soon`` (an R_RDY is expected shortly) and ``room_for_login`` (the buffer can take the login credit of this uplink, for the release of the link reset). ``uplink_port`` to ``down_buffer``: ``uplink_committed`` (the uplink is up, so its login credit counts as committed) and ``uplink_clear`` (its frame words in the buffer's input are cut).

``uplink_port`` to ``core_regs`` (reverse lookup): ``reverse_lookup``, ``reverse_lookup_index[8:0]``, ``reverse_lookup_grant``, ``reverse_lookup_entry[31:0]`` two cycles after the grant. Uplink 0 goes first when both ask in one cycle.

``uplink_port`` status to ``core_regs``: ``uplink_up``, ``link_reset_requested``, ``clock_present``, ``credit[7:0]``, ``up_event``, ``down_event``, and the counter pulses ``count_sent``, ``count_down_frames``, ``count_down_crc``, ``count_down_lookup``, ``count_down_aborted``. ``core_regs`` to ``uplink_port``: ``prefix[15:0]``, ``transmit_credit[7:0]``, ``tables_ready``.

Configuration interfaces
------------------------

``cfg_regs`` to ``core_regs``: a four-phase handshake. ``request`` (cfg) is raised with ``request_write``, ``request_address[15:2]``, ``request_data[31:0]`` and ``request_strobe[3:0]`` held stable; ``core_regs`` answers with ``response_data[31:0]`` and ``response_code[1:0]`` held stable and raises ``acknowledge`` (core); ``request`` falls, then ``acknowledge`` falls. ``core_in_reset`` (core reset state, synchronized into cfg) keeps the slave from accepting. ``interrupt`` (core level) is synchronized into cfg and registered as ``cfg_irq``.

``core_regs`` exports the login shadow of the forward table in flops: ``login_valid[255:0]``, ``login_uplink[255:0]``, ``login_port[1023:0]`` and ``port_uplink_used[31:0]`` (bit ``2p + u`` is set while a valid login of port p names uplink u). It exports ``tables_ready`` when its clear walk of 512 cycles is done.
