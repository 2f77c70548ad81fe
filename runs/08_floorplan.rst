South channel and pin spacing
=============================

Synthesis changed at commit 0f0eade: bus ports stay whole and Yosys infers a clock gate for each group of eight or more load-enable flops (105 gates). The RTL is unchanged (content of d3002d1). With the floorplan of place-8, the global route estimate after placement rose from 2,313 to 6,183 overflow (place-10), so the floorplan was looked at again before the clock tree. Every run below is the same netlist through placement and the estimate (a global route on met1 to met4 with adjustments of 0.45, 0.35, 0.1 and 0.1 and ten rip-up rounds), at six threads.

Diagnosis
---------

The estimate's congestion markers were binned in 200 um tiles. In place-10 all of the overflow lay below y = 800 um: in the south channel (x 1,000 to 1,400 um, 1,061 in two tiles, where the south pins and the cfg logic sit), over the bottom macro row, and in the west strip beside the bottom row (about 1,350). Counting the placed cells by region showed why. The south channel held 12,189 cells on 0.42 mm\ :sup:`2` (29,000 a mm\ :sup:`2`), against 21,000 in the west strip and 18,000 in the north channel. It held ``registers`` (680 named cells), ``downstream`` (621), ``uplink0`` (266), ``remap`` and the cfg logic. The channel is 188 um high, walled by the bottom row and the die edge, and every net from its logic to the rest of the block must leave through the strips or the two vertical channels.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from place-10
     - Overflow
     - Core WNS (ns)
   * - place-10
     - none (floorplan of place-8, new synthesis)
     - 6,183
     - -1.448
   * - place-11a
     - AXI4-Lite pins at the south-east end, under the east strip
     - 26,839
     - -2.637
   * - place-11b
     - a partial blockage of 20% over the south channel
     - detailed placement failed (DPL-0036)
     - n/a
   * - place-11c
     - no logic in the south channel between the strips
     - 2,712
     - -3.006
   * - place-11d
     - as 11c, with the pins 6 um apart instead of 2
     - 1,533
     - -0.522
   * - place-11e
     - as 11d, with two sites of padding each side in global placement
     - 1,604
     - -1.525
   * - place-11f
     - as 11d, with logic allowed in the channels between the rows over the west column
     - 3,835
     - -0.692
   * - place-12
     - 11d in the flow (commit of this record), run again
     - 1,533
     - -0.522
   * - place-13
     - as place-12, with the west 500 um of the south channel open to logic
     - 1,091
     - -0.898
   * - place-14
     - as place-13, with every flop on an SRAM's read data moved beside its pin after global placement (239 flops)
     - 1,345
     - -0.898

Moving the AXI4-Lite pins to the south-east drew the registers and the cfg logic into the corner beside the reverse table and the queue table, which overflowed by 26,839. Closing the south channel to logic moved the overflow to the west strip at the height of the channel between rows 1 and 2 (x 0 to 600 um, y 800 to 1,000 um), where the server output pins met. At 6 um apart the 73 ``srv_out`` pins span 441 um of edge (y 628 to 1,069 um) instead of about 150 um, and their wires spread over the strip, and the overflow fell to 1,533 with the worst path back within 5% of the period (``downstream.writing[1]`` into ``downstream.reserved_end[8]``, -0.522 ns, 25 cells). place-12 repeated it exactly in the flow.

What remains
------------

The 1,533 left are nearly all vertical, on met2 (1,121) and met4 (335), in the west strip at x 0 to 400 um and y 800 to 1,200 um, with the per-login vectors (``nonempty``, ``held``) and ``srv_out_data`` among the nets. place-13, which lets the cfg logic sit in the west end of the south channel beside its pins, lowered the estimate to 1,091, with the worst path at -0.898 ns. place-14 adds the move of the read-data capture flops beside their SRAM pins, which the design review asked for (FR-1). It moved 239 flops and left 1,345 overflow, again in the west strip between y 600 and 1,000 um. A global route without overflow has not been reached on this floorplan. The south channel now holds only the pins, the clock root muxes and their entry buffers, so the cfg logic sits in the west strip and the bottom row's write ports are reached from the strips. The change has not had a design review before the run that followed it (see the design review).
