A rebuild from an empty build folder, and the ECO's extraction against the sign-off's
=====================================================================================

This record covers a rebuild of the flow from an empty build folder on a new machine, with ``make -C flow all`` at the flow's default (``ECO=6``), from synthesis through the first pass of the timing ECO and its hold repair (route-17), and a comparison of the ECO stage's extraction with the sign-off's on route-13. The flow of the stages that ran is that of commit 130ec67: the eighth pass's changes to ``eco.tcl`` and ``eco_extract.tcl`` (commit a1ed89f) add branches that the earlier passes do not take. Nothing was signed off.

What the rebuild reproduced
---------------------------

Every stage that finished gave the figures of its run record, where the record has them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rebuild
     - Record
   * - synthesis
     - 58,177 cells by the synthesis report, 105 clock gates inferred
     - not recorded (the records give the sign-off's own count, 58,168 ``synth_cells``)
   * - floorplan
     - 46.69% starting utilization, core 3,179.52 by 2,121.60 um
     - 46.69% (README)
   * - place-21
     - setup -1.620 ns, TNS -87.436 ns
     - -1.620, -87.4 (``14_scan_hops.rst``)
   * - cts-12
     - setup -2.076 ns, TNS -5.472 ns, 13 endpoints; hold +0.050 ns
     - -2.076, -5.5; +0.050 (run table)
   * - grt-13
     - total overflow 135
     - 135
   * - grt-14
     - 116,594 cells after the repair
     - 116,594
   * - route-13
     - 120,598 markers at the first iteration, none at the end; 314 nets over the antenna rule
     - 120,598 (``16_eco_spef.rst``); 0; 314
   * - first ECO pass, sessions
     - func: core setup -1.712 ns on 233 endpoints before, -1.076 ns on 80 (TNS -36.076 ns) after; 419 new or resized cells, 977 nets rebuilt, 61 removed. shift: 34 new or resized cells; 1,107 nets unrouted or removed in all
     - the same (``16_eco_spef.rst``)

The first pass's reroute (``5_eco.odb``, route-15) converged to no marker and its check found 323 nets over the antenna rule, as recorded in ``16_eco_spef.rst``; its antenna round then left 56 nets over the rule, as recorded, and the stage took 10,324 s (8,084 s in the record). The hold repair that makes route-17 (``5_eco_hold.odb``) then ran, its session in 453 s at four threads and its route in 877 s at eight; the rebuild was stopped at the third pass's extraction, and the later passes did not run.

Stage times
-----------

Wall time of each stage on this machine (``build/flow/reports/stage_times.txt``, and the files' times for the stages before the tree, which that file does not time), one stage at a time except where a project check ran beside it:

.. list-table::
   :header-rows: 1

   * - Stages
     - Threads
     - Time
   * - synthesis, floorplan, power grid, scan, placement
     - 1 to 6
     - about 8 minutes
   * - tree and its four repair sessions
     - 12
     - 1,144 s
   * - global route and its three repair sessions
     - 12
     - 3,244 s
   * - detailed route (route-13)
     - 12
     - 5,954 s
   * - antenna check
     - 12
     - 18 s
   * - first ECO pass: extraction (three corners side by side), clock, func and shift sessions
     - 4, 12
     - about 1 minute, 229 s, 857 s, 154 s
   * - first ECO pass: reroute
     - 12
     - 10,324 s for the stage (8,084 s in ``16_eco_spef.rst``); the route converged to no marker between 85 and 106 minutes in (the log was read at those two times)

From an empty build folder to the end of the first pass's sessions took 3.5 hours (15:53 to 19:22 by the files' times), and to route-17 6.6 hours. Adding the later stages' times from their records (the third pass about 1.3 hours, the fourth about 1 hour, the fifth and sixth about 1.2 hours together; their extractions take about a minute), the flow to route-21 takes about 10 hours, and a whole ``make signoff`` 12 hours or more with the finish stage, the project's reports and the sign-off run (about an hour at eight threads). A build from an empty folder therefore runs for about half a day. The detailed route here took 99 minutes where ``14_scan_hops.rst`` gives 69 for its detailed part alone; the stage's time includes its antenna repair.

The ECO's extraction against the sign-off's
-------------------------------------------

Every ECO pass so far reads SPEF from ``eco_extract.tcl``, and ``20_eco_pass7.rst`` found the sign-off's timing apart from the pass's own by up to 0.14 ns from register to register and by 72 ps on two hold paths. The sign-off sets each cut layer's resistance to the kit's before it extracts (via resistance as for its IR drop). ``eco_extract.tcl`` reads no Liberty, and ``set_wire_models`` (the platform's ``setRC.tcl``) then writes the platform's figures, which are in kilohms, into the database as ohms: mcon 0.0092, via 0.0045, via2 0.0034, via3 0.00038 and via4 0.0000058 ohm, so the vias count for nothing. The kit's technology LEF gives 9.30, 4.50, 3.41, 3.41 and 0.38 ohm.

On route-13 (``5_antenna.odb``), at ss_100C_1v60:

- ``eco_extract.tcl`` with ``KIT_CUTS=1``, which sets each cut to the kit's figure, wrote a SPEF equal to the sign-off's (``signoff run --only parasitics`` on the same database) in every byte after the header's date.
- A timing session at the slow corner alone with each SPEF: core setup -1.52 ns (TNS -15.70 ns) with the flow's extraction against -1.61 ns (TNS -19.05 ns) with the kit's cuts; the mean core clock arrival 7.727 ns against 7.742 ns, and each of the 13,958 core register clock pins 0.003 ns earlier to 0.054 ns later with the kit's cuts (mean 0.015 ns), the latest change at ``upstream_pages.macro_pair[0].low_half.data1[17]``.

So the passes have judged setup about 0.09 ns better than the sign-off on route-13 and clock arrivals up to 0.054 ns apart, which accounts for part of the hold gap of the seventh pass; the rest is the placement estimate of the nets that a pass changes. The earlier passes keep the flow's extraction, so that the flow rebuilds route-21 and route-22 as recorded; the eighth pass (``ECO=8``, not run) extracts with ``KIT_CUTS=1``. The 0.36 ns by which the passes' mean clock arrival stood above the sign-off's (``19_eco_pass5.rst``) is not the vias (0.015 ns): the passes take each register's late arrival, and the sign-off's clocks check the mean of its early and late arrivals. On route-13 with the sign-off's SPEF that mean is 7.371 ns against 7.742 ns for the late arrivals, a ratio of 1.050, the SDC's 5% derate. A port register's distance from the mean therefore reads about 5% larger in a pass than in the sign-off. The finish stage and the project's reports read Liberty before ``set_wire_models``, so their via resistances are the platform's (via3 0.377 and via4 0.0058 ohm against the kit's 3.41 and 0.38), which was not measured.

The eighth pass's session, tried on route-13
--------------------------------------------

The eighth pass's ``func`` session (``ECO_PASS=8``, four threads) was run once on route-13 (``5_antenna.odb``, with the first pass's SPEF of the flow's extraction) into a scratch folder, to try its code on a routed database; its figures say nothing of route-22, whose port registers the seventh pass has already padded. It ran through. With no bound, ``rehang_port_registers`` moved 88 of the 256 port registers and put 40 of them on one ``clkbuf_8`` leaf (``clknet_3_0__leaf__38921__local_1_net32684``), each chosen by that net's arrival before any was added, which would slow the leaf and its slew; the pass now hangs at most four registers on any one net (``::rehang_cap``, 0 and so unbounded for the fifth pass). Run again, it moved 49, at most four a net, and left 38 with no net in reach. ``upsize_overloaded_drivers`` sized up 84 of 115 drivers, and hold repair ended at +0.051 ns; core setup went from -1.712 ns (233 endpoints) to -1.490 ns (191), by the session's estimate. No idle clock buffer was left, since route-13 has none of the seventh pass's pads.

Clock insertion budget
----------------------

``scripts/clock_reach.tcl`` (``make clock-reach``) measured the reach of each tree on the tree stage of cts-12 (``4_cts_tree.odb``, where the root muxes stand at their pins), for the budget in the specification (Clock insertion) and design review row FR-4: 3,186 of the 13,949 core registers lie more than 3.0 mm from ``clk_core``, the farthest 3.71 mm away; the scan feeds from ``clk_scan`` to the cfg, up0_rx, up1_rx and up_tx muxes are 1.57, 1.51, 1.53 and 1.55 mm, and the farthest registers of those clocks 0.94, 1.45, 0.99 and 2.51 mm from their pins. On the placed database (``3_place.odb``), before the tree stage places the muxes, the same script reads the core mux 1.3 mm from its pin.

What was not run
----------------

- The third to sixth passes, the seventh (route-22) and the eighth pass, the finish stage and the sign-off did not run on the rebuild.
- ``make signoff`` was therefore still not timed end to end; the figure above adds recorded stage times.
- The finish stage's and the reports' via resistances (the platform's, in ohms) were not compared with the sign-off's.
- The content stamps of ``eco.tcl`` and ``eco_extract.tcl`` in the build folder were rewritten by hand, with their times kept, after the eighth pass's bound and the corrected comment went into those files while the rebuild's first pass was running: the first to seventh passes take none of the changed lines, and without that the next ``make`` would run every pass again from the first. The stamps of any other build folder follow the files' content as usual.
