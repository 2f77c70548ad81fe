First route to GDS
==================

The place-8 placement (RTL of d3002d1, flow of db5ce15) was taken through the clock tree, its repair at both corners, a global route and a detailed route that was allowed to start from an overflowing global route, so that the whole sign-off run could see a routed database and a GDS. It is a first pass and is not clean.

Clock tree (cts-2)
------------------

The stock tree builder was given ``-balance_levels``, which this OpenROAD release ignores with a warning (CTS-0132), so the tree is the stock one. After repair on placement parasitics the core clock misses setup by 0.450 ns on 9 endpoints (TNS -2.95 ns), and hold passes at both corners (+0.040 ns slow, +0.047 ns fast). The repair added 3,241 hold buffers, and the design came to 80,676 cells and 1,066,328 um2. The tree still misses its insertion and skew targets by far:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss_100C_1v60 (ns)
     - Skew (ns)
     - Target (ns)
   * - core
     - 4.92 to 8.70
     - 3.78
     - 3.5, 0.6
   * - cfg
     - 2.17 to 2.58
     - 0.41
     - 3.0, 0.5
   * - up0_rx
     - 3.25 to 3.80
     - 0.55
     - 3.0, 0.5
   * - up1_rx
     - 2.65 to 3.16
     - 0.51
     - 3.0, 0.5
   * - up_tx
     - 2.81 to 3.58
     - 0.77
     - 3.0, 0.5

These come from ``scripts/clock_report.tcl`` on the repaired database with placement parasitics. cts-1 had 4.82 to 7.60 ns on core on an older placement. The core root drives 2,821 ungated flops, 152 clock gates and 18 SRAM clock pins directly, and the builder balances the gated branches against the free ones only coarsely.

Global route (grt-2)
--------------------

The first global route after the tree overflowed by 7,821, nearly all of it vertical and over the bottom macro row (y 300 to 600 um), on tiles whose capacity is zero. The nets there are the AXI4-Lite data and the cfg clock, ``forward_write_entry`` and the core register clocks, which run between the south channel and the core above the bottom row. The vertical channels hold no cells, so met2 keeps 95% of its tracks there (0.32 on top of the global 0.05 elsewhere, which is 0.35 in total, as before). That lowered the overflow to 6,515 (met1 582, met2 3,733, met3 658, met4 1,542)::

    [WARNING GRT-0115] Global routing finished with congestion.

With global-route parasitics the core clock fails setup by 4.374 ns (TNS -1,510 ns, 1,707 endpoints) and hold by 1.163 ns, and 19 core crossings exceed their bound by up to 1.846 ns, all on detoured nets. Repair under incremental routing made no progress over 81,511 nets in ten minutes, and each round of antenna repair rerouted for over ten minutes (3,364 violations, then 2,546, with 10,044 diodes after two rounds), so both were taken out of the stage. The routed database carries the antenna violations, 2,199 nets and 3,025 pins at global route.

A placement with the bottom row turned so that its write ports face north (R180 and MX) did not reach global route in time and is not judged.

Detailed route (route-1)
------------------------

``detailed_route`` ran from the overflowing guides (``ALLOW_OVERFLOW=1``) at 12 threads for four iterations, in 26 minutes and 7.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - Router markers
     - 79,144
     - 29,947
     - 26,550
     - 8,620

Of the last 8,620, 6,793 are shorts and 1,795 metal spacing, and the third iteration was still falling fast when the run stopped. ``check_antennas`` finds 2,062 nets (2,799 pins) over their ratio, since no diodes went in. Fill, the final database, DEF, netlist and GDS were written from this route (80,676 cells, 52.0% of the core with macros).

With parasitics that ``extract_parasitics`` takes from these wires, the flow's own table gives core setup +0.125 ns and hold -0.849 ns (325 endpoints) at ss_100C_1v60, setup +3.390 ns and hold -0.436 ns (736 endpoints) at ff_n40C_1v95, and core removal -0.066 ns. The shorts make the wiring of many nets meaningless, so these figures describe the route and not the design.

``scripts/clock_report.tcl`` on the routed database gives core insertion 2.30 to 5.40 ns with 3.10 ns of skew at the slow corner, cfg 1.02 to 1.15 ns (0.12), up0_rx and up1_rx 1.55 to 1.96 ns (0.40), up_tx 0.81 to 1.24 ns (0.43), and the scan clock over all trees 1.14 to 5.75 ns (4.62). Every clock but core and scan meets its target on this database, which is far shorter than the placement estimates of cts-2.

``scripts/reset_report.tcl`` finds every release within one period at both corners (the core release reaches its 7,710 pins in 3.74 ns at the slow corner), but removal fails at the two uplink receive-side core resets, by 0.066 ns at ss_100C_1v60 (``uplink0.rx_core_reset``) and 0.050 ns at ff_n40C_1v95.

Whole sign-off run (signoff-1)
------------------------------

``signoff run signoff/npv_gateway.toml -j 12 --record`` ran on route-1's database, GDS and the place-8 synthesis netlist, in both modes at both corners, in 40 minutes. Its verdict::

    SIGNOFF FAIL npv_gateway (not signed off): 16 passed; failed: gatesim, structure, crossings, antenna, power, ir, drc, lvs, slack, electrical, constrained; open: routing, clocks; not applicable: frozen, rebuilt, levels, faults, record

lock, size, design, bench, coverage, mutants, equiv, rtl, grid, macros, placement, parasitics, corners, sdc, exceptions and goals pass. ``runs/signoff-1_excerpt.txt`` holds every check's line and its failed items.

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Next step
   * - gatesim, power, ir
     - synthesis splits bus ports (``splitnets -ports``), so the bench cannot bind to either netlist
     - keep bus ports in synthesis
   * - structure, crossings
     - no ``[[allow]]`` for the ignored AXI4-Lite address bits and no ``[[crossing]]`` entries
     - entries added after this run; both pass in a run of those two checks alone on the same netlist
   * - routing, drc, lvs, antenna
     - the markers of the first route (262 shorts in lvs, m1.2 4,006 in drc) and no antenna repair
     - clear the overflow over the bottom row, route to the end, repair antennas
   * - slack, electrical
     - setup -7.059 ns and hold -1.909 ns at ss_100C_1v60, slew up to 17.1 ns, all on nets that the route left shorted or detoured
     - repair on extracted parasitics after a clean route
   * - constrained
     - ``scan_in[8]`` and ``scan_in[12]`` have no input delay in func
     - the SDC traced through at most eight buffers, and hold repair put more on these two; it now traces 64, not yet rerun
   * - clocks
     - core port skew 1.49 ns against 0.5 and scan 4.50 ns against 1.2, clock slew 1.88 ns at the typical corner
     - the tree work of runs/06_clock_trunk.rst

The run wrote its figures to ``runs/signoff.csv``; the record check compares against that file from the next run on. Measured beside it with the project's own scripts on route-1: idle power 31.7 mW against 71.8 mW at full load (44.2%, limit 15%, typical corner, extracted parasitics), utilization 46.92% at the floorplan and 52.02% at the end, both outlines 3:2 within 0.5%.

Correction
----------

The "extracted" figures of this record from the flow's finish stage, the clock report and the reset report (core setup +0.125 ns, the clock insertions of 2.30 to 5.40 ns, the removal miss of 0.066 ns) were taken with ``extract_parasitics`` alone, and the timer does not see what that command finds until it is written out and read back as SPEF. Read back, the core reset misses removal by 0.738 ns at ss_100C_1v60, which agrees with the sign-off run's -0.722 ns. The scripts now read the SPEF back. The sign-off run's own figures (signoff-1) were never affected.
