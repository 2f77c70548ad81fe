Scan nets by location
=====================

The global route of grt-4 overflowed by 1,318, most of it in the west strip between y = 400 and 800 um, beside the ``srv_out`` pins. The cell density there was not the cause: binned in 60 um tiles, the placed cells of ``5_grt.odb`` covered 25 to 40% of the strip, the same as elsewhere. The nets crossing the overflowing tiles were (from the global route's congestion report, 271 tiles, 1,028 nets):

- leaf nets of the scan enable tree, ``gain*`` buffers with 30 ``SCE`` pins each, spanning 377 by 386 um and, for one, 397 by 1,034 um;
- scan data nets (``SCD``) between flops of the per-login vectors (``held``, ``drained``, ``nonempty``) that lay 50 to 200 um apart;
- the per-login vectors' own repair buffers, and ``srv_out_data``.

Cause
-----

Both scan nets were built blind to the placement that the router saw:

- The placement stage buffered ``scan_en`` by fanout before global placement (``repair_design -pre_placement``). That tree, 636 ``buf_16`` over 17,867 ``SCE`` pins, grouped the pins by netlist order. Its 643 nets had a half-perimeter of 576,000 um, 8.5% of all nets' 6.8 million um, and every leaf net spread over hundreds of microns. The placer then pulled each buffer's 30 unrelated flops towards each other.
- The scan stage stitches the chains from a quick placement without timing, before the real one. On place-15's placement those chains measured 875,899 um from each ``SCD`` pin to its driver (Manhattan), 1,502 links over 100 um and 421 over 300 um.

Change
------

``flow/scripts/scan_nets.tcl`` holds the chain and tree procedures, shared by the scan and placement stages:

- ``scan_en``'s pins are taken off its net through global placement (where a net of 17,867 pins also stalls the timing-driven repair, seen in a first attempt with the net held by ``set_dont_touch``), and its tree is then built from the placed pins: leaf buffers (``buf_4``) at the centre of groups of at most 24 pins cut by median bisection of the longer side, and levels of ``buf_8`` over at most 8 buffers. Test mode (389 pins) keeps the tree by fanout.
- After global placement the chains are stitched again from the placed flops. Each chain keeps its ports and clock domain; a domain's chains share its flops out again in vertical slices walked in 40 um serpentines, as in the scan stage. The trace that reads the chains fails unless it reaches every flop with a scan data pin; it failed on the database of the first attempt, whose trace stopped at buffer chains deeper than four and left 1,814 flops on broken fragments (``scan chain 3 forks``).
- The restitched chain starts behind the scan input's port buffer. The first version tied the first flop to the port net itself, which left the port buffer without a load and the port with two loads, and early sign-off on that placement failed ``constrained``: the SDC's trace from ``scan_in[1]`` and ``scan_in[3]`` kept only the last buffer's fan-out on a net and found no clock. Both are fixed (the trace now follows every buffer on a net).
- Each chain now ends on a flop with an asynchronous reset that is not a synchronizer's first stage, so that ``scan_out`` is known once the reset is applied (17 of 24 chains ended on unreset flops before, and the four-state restart run saw ``scan_out`` unknown on route-1's netlist).

Runs
----

Both runs are the same netlist (synthesis of commit 0f0eade) on the same floorplan, at six threads; the estimate is a global route on met1 to met4 with adjustments of 0.45, 0.35, 0.1 and 0.1 and ten rip-up rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan nets
     - Estimate overflow
     - Estimate wirelength (um)
     - Placed core WNS (ns)
   * - place-14
     - tree by fanout before placement, chains from the scan stage
     - 1,345
     - n/a (the global route after the tree, grt-4: 11,771,883)
     - -0.898
   * - place-15
     - tree and chains from the placed flops
     - 161
     - 9,924,684
     - -1.804

In place-15 the scan data links fell from 875,899 um to 405,725 um, and the scan enable tree has 1,170 buffers placed among their pins. The worst placed path is now a 32-bit event counter in the registers (``registers.counter_active[5]`` into ``registers.counter[5].count[31]``, 24 cells), left to the repair after the clock tree.

After the clock tree
--------------------

place-15 went on through the trunk and its repairs (cts-7: core setup -0.773 ns on 10 endpoints, hold +0.055 ns, 2,645 padding buffers, 76,684 cells) to the global route (grt-6, 30 rip-up rounds): 1,139 overflow (met1 81, met2 246, met3 394, met4 418) and 11,131,845 um of wire, against 1,318 and 11,771,883 um in grt-4. The estimate's gain did not carry through the tree: binned in 200 um tiles, the markers lie in the west strip at the height of the channel between the lower rows (x 0 to 600 um, y 600 to 800 um, 342), at the west end of the south channel beside the clock root muxes (x 400 to 800 um, y 0 to 200 um, 130), and at the north-west corner of ``downstream.buffer_low`` (70). Clock nets, which the flow routes on met3 and met4 only, are among the nets of 364 of the 604 markers (``clock_trunk_core_1``, the leaf nets of the registers' gates). After the repair at global route, core setup is -1.589 ns on 23 endpoints and hold -0.399 ns (grt-6r, against -3.493 and -0.953 ns in grt-4r).

Macro edges and the route's tiles
---------------------------------

The macros' top-edge pins are 1.06 um tall. The floorplan put each row's top edge 0.8 um above a multiple of the global route's tile (6.9 um), and the placed edges came out 0.89, 0.97 and 1.15 um above it, so that on the two upper rows each pin reached 0.1 to 0.2 um into the tile below the edge, which lies over the macro and has no capacity. place-16 moves the edges to 1.3 um above a multiple (placed at 1.57 um), which puts every top-edge pin wholly in the tile above; its estimate overflowed by 80 against place-15's 161 (wirelength 10,012,631 um).

Clock layers and the grid
-------------------------

Two global routes of cts-7's database differed from grt-6 only in the layers open to clock nets (four threads each, 30 rip-up rounds): met2 to met4 overflowed by 879 and met1 to met4 by 597 (met1 110, met2 235, met3 141, met4 111), against 1,139 with met3 and met4. The flow now routes clocks on met1 to met4.

In that route the west strip's overflow lies in a band from y = 600 to 750 um across the strip's whole width, nearly all vertical, by one or two tracks a tile. The tiles there that hold a met4 strap had a capacity of 11 where the others had 15 or 16: the straps and the via stacks from the met1 rails up to them take three to five vertical tracks. The grid's met4 straps are now one pair every 54.28 um instead of 27.14 um. The rails carry about 16 nA a micron (72 mW at 1.8 V over 780 rows of 3.18 mm), so the longer stretch of rail between straps adds microvolts; the drop is set by the met5 straps (see the specification's power section) and is measured at sign-off.

With both changes (place-17, the row edges of place-16 and the halved met4 straps; cts-8; grt-7) the global route overflowed by 2 (met2), from 1,139 in grt-6, with 10,642,187 um of wire. The grid's change gave met2 6% and met3 3% more tracks after derating (780,035 and 812,604 against 735,245 and 785,990). The two were wires into pins of ``upstream_pages.macro_pair[0].high_half`` at the north row's top edge (``macro_dout1[0]`` and ``[10]``); a route of the same database with up to 60 rip-up rounds ended with none after 33 (grt-7c), and the flow now allows 60. After the repair at global route core setup is -0.867 ns on 19 endpoints and hold +0.027 ns (grt-7r).

The fix of the scan inputs' port buffers took the flow through placement again (place-18, the same placement figures as place-17), the trunk (cts-9: core setup -0.849 ns on 7 endpoints, hold +0.051 ns slow and +0.050 ns fast, 78,760 cells) and the global route (grt-9): no overflow after 27 rip-up rounds, 10,567,632 um of wire, core setup -2.157 ns on 168 endpoints and hold -0.061 ns on one with global-route parasitics. The congestion map is ``grt-9_congestion.png``. The repair at global route then stopped in ``repair_timing`` with GRT-0228 (an edge usage of 65,535, an underflow in the incremental router) at its first move; it now repairs slew and capacitance only, and setup goes to the ECO stage on extracted parasitics.

What remained after place-15
----------------------------

The estimate's 161 lie in two places. About 80 are at the north-west corner of ``downstream.buffer_low`` (x 460 to 540 um, y 550 to 620 um), on nets that reach its pins on the west and top edges (``csb1``, the read-data capture flops ``downstream.arriving``), several routed through tiles over the macro. About 60 lie along the top edge of the north row, where tiles of zero capacity carry one wire each to a pin on the macro's top edge.
