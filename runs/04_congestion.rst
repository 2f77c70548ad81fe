Congestion after placement
==========================

At place-4 the global route estimate overflowed by 53,488 and the route after the clock tree by 57,621 (grt-1). Most of it lay in the channels between the macro rows, which the placer had packed with logic at a target density of 0.5, and over the SRAMs themselves. The SRAM views block met1 to met4 over 97% of their area, so a net that finds no room in a channel is pushed over a macro, where every tile has a capacity of zero. The runs below take the same RTL (d3002d1, unchanged at a9eb83b) through placement and the estimate, which is a global route on met1 to met4 with adjustments of 0.45, 0.35, 0.1 and 0.1 and ten rip-up rounds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before
     - Overflow
     - Core WNS (ns)
     - Core TNS (ns)
   * - place-4
     - channels of 195 um, density 0.5
     - 53,488
     - -0.115
     - -1.62
   * - place-5
     - channels between the rows widened to 250 um, the north channel narrowed to 180 um, logic kept off the crossroads of the channels, density 0.35
     - 36,754
     - -1.935
     - -20.8
   * - place-6
     - place-5 with routability-driven placement
     - 31,686
     - -3.608 (up_tx)
     - -194
   * - place-7
     - place-5 with no logic in the channels between the rows, over all three macro columns
     - 3,449
     - -1.103
     - -82.4
   * - place-8
     - as place-7, but the channels stay open to logic beside the east column
     - 2,313
     - -0.978
     - -21.3
   * - place-9
     - place-8 with the remap controller's new-hold reduction reordered (proved equal by Yosys equivalence)
     - 23,713
     - -3.426
     - -37.6

Diagnosis
---------

In place-5 the overflow sat over the western and middle macros of the two lower rows (x 400 to 1,600 um, y 300 to 1,200 um), two thirds of it on tiles of zero capacity. The nets there were long, point-to-point and horizontal, such as repair buffers on the per-login vectors (``held``, ``nonempty``, ``written_flags``) running 900 um along the channel between the lower rows. Those channels are walled by macros above and below, so their logic and every route between the strips compete for the same horizontal tracks. Keeping logic out of them (place-7) left them for the macros' pins and the traffic between the strips, and the overflow fell by a factor of ten. Over all three columns the west strip then overflowed instead (1,238 in one 400 by 300 um window), and leaving the channels beside the east column open to logic (place-8) relieved it.

The soft blockages raise the utilization of the free core to 38%, so the placer lifts any target density below 0.39 to that level; a run at 0.30 came out identical to one at 0.35. Routability-driven placement lowered the overflow little and broke the up_tx crossings, so it stays off.

The reordered reduction of place-9 was meant for the place-8 path from ``uplink1.control.down_event`` into ``remap.drain_pending`` (-0.554 ns). Its placement came out very different, with 23,713 overflow and a worse path into the same register from ``forward_write`` (24 cells). The gain is not robust, so the RTL stays as it was and place-8 goes on to the clock tree. place-8 was run twice and gave the same figures both times at six threads.

What remains
------------

place-8's 2,313 overflow lies in the south channel between x 800 and 1,600 um and at the mouth of the western vertical channel. Its worst paths are ``discard_pages`` into ``ingress.share_room`` (-0.978 ns, 20 cells), the down event into ``remap.drain_pending`` (-0.554 ns) and ``downstream.writing`` into the slot ends (-0.43 ns), left to repair after the clock tree.
