Hand-placed clock trunk
=======================

``flow/scripts/cts_trunk.tcl`` builds the trees the way the specification lays them out, as an alternative to the stock builder in ``cts.tcl`` (``make -C flow cts CTS_SCRIPT=cts_trunk.tcl``). The root muxes stay at their pins. Each root's flops and SRAM pins are grouped by k-means into groups of about 60, each behind a ``clkbuf_16`` tap at its centre, kept out of macros and their halos. A trunk of ``clkbuf_16`` runs from a buffer beside the mux to the taps and to the RTL's clock gates, with up to 16 loads on the first level and 5 below, and a repeater on any span over 1,500 um. ``clock_tree_synthesis -clk_nets`` then builds only the tap nets and the gated nets, so the trunk is not buffered again. Last, every tap and gate is padded with ``clkbuf_2`` to the latest arrival as seen from ``clk_scan``.

It was run on the place-8 database (trunk-1) beside ``cts.tcl`` on the same copy, without repair, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - trunk-1, slow (ns)
     - stock, slow (ns)
     - trunk-1, fast (ns)
     - stock, fast (ns)
   * - core
     - 6.19 to 8.02, skew 1.83
     - 4.92 to 8.70, skew 3.78
     - 2.45 to 3.32, skew 0.87
     - 1.95 to 3.38, skew 1.43
   * - cfg
     - 6.96 to 7.87, 0.91
     - 2.17 to 2.58, 0.41
     - 2.56 to 2.90, 0.34
     - 0.83 to 1.00, 0.18
   * - up0_rx
     - 7.13 to 8.21, 1.08
     - 3.25 to 3.80, 0.55
     - 2.64 to 3.05, 0.41
     - 1.20 to 1.46, 0.26
   * - up1_rx
     - 7.16 to 8.37, 1.21
     - 2.65 to 3.16, 0.51
     - 2.63 to 3.12, 0.49
     - 0.99 to 1.19, 0.21
   * - up_tx
     - 7.30 to 8.25, 0.95
     - 2.81 to 3.58, 0.77
     - 2.71 to 3.07, 0.35
     - 1.07 to 1.36, 0.28
   * - scan
     - 7.68 to 9.73, 2.06
     - 3.85 to 10.52, 6.66
     - 2.99 to 3.92, 0.93
     - 1.43 to 4.01, 2.58

The trunk halves the skew of core and scan and cuts the worst hold miss before repair from -1.442 to -0.709 ns at the slow corner, for 5,596 added cells against 4,103. It misses every insertion target, and padding the short trees to the core's arrival takes cfg and the uplinks from about 3 ns to 7 to 8 ns with 1,819 pads, which raises idle power. The flow therefore keeps the stock tree for now.

The core path shows where the time goes. The scan input buffer and the mux take 1.1 ns before the tree starts. A ``clkbuf_16`` stage takes 0.3 to 0.7 ns at the slow corner, and 1.3 ns where one trunk node drives six long branches. The gate adds about 0.5 ns, and the trees under the four largest gates (``queues.info_gate`` with 1,521 sinks, ``next_gate`` 922, ``link_gate`` 967, ``remap.vector_gate`` 837) add 1.0 to 1.2 ns. The plan's budget assumed regional gates beside about 250 flops with one buffer level after them, while the RTL has one gate for each enable, some of whose flops spread over 1.3 mm. Reaching 3.0 ns needs a shallower trunk, with fan-out only at its ends, and gates split by region.

Not checked: the trunk's wires are estimated on met3 and not steered into the channels, balancing covers the slow corner in scan mode only, the several hundred CTS-0179 warnings on the listed nets were not examined, and the script does not fail when padding stops short (it writes that into its report). ``-balance_levels``, given to ``cts.tcl`` for cts-2, is obsolete in this OpenROAD release and was ignored (CTS-0132), so cts-2 ran the plain stock builder; the flag is gone since.
