Integration notes
=================

``npv_gateway`` is one hard block of about 3.06 by 2.05 mm (a core of 3.04 by 2.03 mm with its margin), with nine SRAM macros inside, signals on met1 to met4 and its supply on met5. It is placed between the server port block on its west side and the two uplink PCSs on its east side, with the management block's AXI4-Lite on its south side. Its port behaviour is specified in *Interface of npv_gateway*, and this page gives what the chip needs around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Notes
   * - ``clk_core``
     - chip clock generator
     - 83.33 MHz
     - south edge centre, beside ``clk_scan``
   * - ``clk_cfg``
     - same generator, divided by 2, on its own tree
     - 41.67 MHz
     - south edge, west part, with the AXI4-Lite pins
   * - ``clk_up0_rx``, ``clk_up1_rx``
     - each uplink PCS's recovered clock
     - 53.125 MHz, 100 ppm
     - may stop on loss of signal, south edge, east end
   * - ``clk_up_tx``
     - FC reference, shared with both PCS transmitters
     - 53.125 MHz
     - south edge, east end
   * - ``clk_scan``
     - tester
     - 25 MHz
     - scan shift only

The block's trees are built to about 3.5 ns of insertion on core and 3.0 ns on the others at the slow corner, to match the neighbours. All five functional clocks are asynchronous for sign-off, the cfg and core pair included, because the chip gives no bound on their phase. The chip therefore needs no balancing between them. Every crossing inside the block is synchronized, and none crosses the block's edge.

The server ports are timed on ``clk_core`` with 4.8 ns in and out, the uplink ports on their own clocks with 7.5 ns, and the AXI4-Lite ports on ``clk_cfg`` with 12 ns. These delays are the neighbours' logic and wire, counted from the mean clock arrival at the block's port registers, so the neighbour must meet them from its own registers with a matching insertion.

Resets
------

``rst_core_n``, ``rst_cfg_n``, ``rst_up0_rx_n``, ``rst_up1_rx_n`` and ``rst_up_tx_n`` are active low and may be asserted at any time, in any order and without a clock. Each is released inside the block by a two-flop synchronizer on its own clock, so the chip may release them asynchronously. A reset of one domain alone is allowed at any time. What it does is listed in the Resets section of *Interface of npv_gateway*. After ``rst_core_n`` is released the block clears its tables for 512 core cycles, and ``STATUS[0]`` is set when it is done.

Uplink PCS
----------

Each uplink PCS gives one decoded word with its K flags every cycle of its recovered clock on ``upN_rx_data`` and ``upN_rx_k``, and takes one word every cycle of ``clk_up_tx`` from ``upN_tx_data`` and ``upN_tx_k``. The PCS handles link initialization and the primitives other than R_RDY. It must follow this contract:

* ``upN_rx_link_active`` (on ``clk_upN_rx``) is high only while the link can carry frames. It falls on loss of signal or link failure.
* While ``upN_tx_link_reset`` (on ``clk_up_tx``) is high, the PCS holds the link in link reset, keeps ``upN_rx_link_active`` low and passes no frame in either direction.
* After the request falls, the PCS completes the link reset, which restores the login credit of one frame at both ends, and then raises ``upN_rx_link_active``.
* The PCS sends words from ``upN_tx_data`` only while ``upN_rx_link_active`` is high, and picks each EOF's running-disparity form.

The fabric port on the other side must give the gateway a login credit of exactly one frame on each uplink. The gateway's credit accounting, and so its freedom from buffer overflow, rests on that. The transmit credit toward the fabric is set by software in ``TX_CREDIT`` and should equal the fabric port's buffer-to-buffer credit.

Server port block
-----------------

The port block offers upstream frames on one stream (``srv_in_*``) and takes downstream frames on another (``srv_out_*``), 64 bits a cycle with SOF, EOF and half marks. It must hold ``srv_in_port`` for a whole frame and keep frames contiguous.

It may start a frame from server port p only while ``srv_in_port_ready[p]`` is set. The bit is cleared while an uplink that one of the port's logins uses has less than one maximum frame of room in its page share. A port block that follows the bit keeps the other ports moving while one uplink is full or down. A port block that starts a frame regardless is still served correctly, but that frame waits on ``srv_in_ready`` and holds the whole stream behind it. ``srv_out_ready`` may be dropped at any time.

Configuration
-------------

The AXI4-Lite slave decodes a 16-bit byte address, so the chip's interconnect gives the block a 64 KB window. Within it the registers are at 0x0000 to 0x013C, the forward table at 0x1000 to 0x13FC and the reverse table at 0x2000 to 0x27FC. Other addresses return DECERR. The register map and the table entry formats are in the Registers and Table entries sections of *Interface of npv_gateway*. ``cfg_irq`` is a level, registered on ``clk_cfg``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``srv_in_*`` (north half), ``srv_out_*`` (south half)
     - 162
   * - East
     - ``up0_rx_*``, ``up0_tx_*`` (north half), ``up1_rx_*``, ``up1_tx_*`` (south half)
     - 148
   * - South
     - ``cfg_*`` with ``clk_cfg`` and ``rst_cfg_n`` (west part), ``clk_core``, ``clk_scan``, ``rst_core_n``, ``test_mode``, ``scan_en`` (centre), ``scan_in``, ``scan_out`` (east of centre), uplink clocks and resets (east end)
     - 160

Signal pins are on met2 on the south edge and on met3 on the west and east edges. The north edge has no pins.

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS`` in its LEF, at the core voltage of 1.8 V. They reach the cells' rails and each SRAM's ``vccd1`` and ``vssd1`` through met4 straps between the macros and met5 straps over the whole block. The block's supply pins are the ends of its met5 straps on the west and east edges, where the chip's grid should meet them on every strap.

The block's static drop is 3% of 1.8 V (54 mV) on each rail, measured from those strap ends with 6 mW in each SRAM and the standard cells at the workload's activity. That is the block's own share. The chip's grid must deliver the supply at the strap ends within its own share of the chip's limit, because the two drops add at every cell.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. With ``test_mode`` at 1 every clock root takes ``clk_scan``, asynchronous resets are held off and SRAM selects are inactive. There are 24 scan chains (``scan_in[23:0]`` to ``scan_out[23:0]``) of at most 1,200 flops each, so one load takes at most 48 us at 25 MHz. Chains never cross a clock domain. The SRAMs are not covered by scan.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, SRAMs included
   * - LEF
     - abstract with pins, met1 to met4 obstructions and met5 supply pins
   * - Liberty
     - timing model at the slow (ss, 1.60 V, 100 C), typical and fast corners, each written alone
   * - Netlist
     - Verilog of the routed block with scan stitched
   * - SPEF
     - parasitics for the max, nominal and min RC corners
   * - SDC
     - ``func`` and ``scan_shift``, with the clocks, port delays and crossing bounds

The SRAMs have a typical view only, so every timing arc of the Liberty model that passes through an SRAM is an estimate, derated by 10% in the block's sign-off. The views are written by the flow's last stages from the routed database. Those stages do not yet complete, because the block is not yet routed, so no view has been delivered so far (see the README for what is open).
