# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![placement by unit](runs/place-17_units.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops). The newest figures come from the flow as committed with this README: place-18, cts-9, grt-9 and grt-10r, route-10 (detailed route clean, finished without the timing ECO by `make -C flow ECO=0 ANTENNA_ROUNDS=0 gds`) and the sign-off run signoff-2 on it. Each row names its run, and `runs/` holds the records and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | setup -2.683 ns on 326 endpoints on the routed database (flow's extraction); -1.313 ns on 179 with global-route parasitics after the diodes; -0.849 ns on 7 after the trunk and repair | route-10, grt-10r, cts-9 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | positive setup slack on the routed database (up_tx crossing +0.114 ns the least) | route-10 |
| Hold | 50 ps uncertainty, slow and fast corners | -1.188 ns slow (68 endpoints) and -0.493 ns fast (265) on the routed database, left to the ECO stage, which has not run; +0.051 and +0.050 ns after the trunk and repair with 2,653 hold buffers | route-10, cts-9 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass on the RTL in four states; not yet run on route-10's netlist (every chain now ends on a reset flop, the cause of route-1's unknown `scan_out`) | bench restart, `make restart` |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutants check |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,168 cells synthesized; 78,760 after the trunk and repair; 95,234 with 16,211 antenna diodes | synth, cts-9, grt-10r |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.69%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2) | floorplan report |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops, restitched from the placement and each ending on a reset flop; all 24 shift 1,024 pattern bits on place-17 (`scripts/scan_shift.sh`) | place-17 |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: the trunk pads every leaf to the slowest, about 10 ns from `clk_scan` on cts-9 (7.8 ns on place-14, runs/09_clock_tree.rst) | cts-9 |
| Clock slew | 150 ps at registers' clock pins, tt_025C_1v80 | not met: 1,394 pins over on 124 long nets at global route (worst 741 ps); local buffers written (clock_sinks.tcl) but not in the flow (runs/11_route.rst) | grt-9r |
| Handshake skew | fields within 20.04 ns (command) and 43.78 ns (response) of their strobe | 1.89 and 1.69 ns at ss_100C_1v60 on route-1; not rerun on route-10 | handshake skew script |
| Reset release | recovery and removal at both corners, release within one period | recovery and removal pass at both corners on route-10 (flow's timing, func); the reset report has not been run on it | route-10 |
| Idle power | within 15% of full load | not met on route-1 (44.2%); not measured on route-10 | idle power script |
| Routing | met1 to met4, no violation | global route without overflow (grt-9, from 1,318 at grt-4); detailed route clean, 0 router markers (route-9, route-10); sign-off's routing and LVS checks pass on route-10; 269 nets over the antenna rule | grt-9, route-10, signoff-2 |
| Clock port skew | port registers within 0.5 ns of the mean (core, with macros) | 0.553 ns at ss_100C_1v60, 148 of 273 core port registers over | signoff-2 |
| Sign-off | SIGNOFF PASS at both corners | not signed off. signoff-2 on route-10: 17 checks pass (lock, design, size, structure, bench, equiv, coverage, grid, placement, crossings, mutants, macros, parasitics, corners, rtl, exceptions, sdc), and routing, LVS and constrained failed only on their stale pending rows, now removed; gatesim, power, ir, antenna, electrical, slack and clocks open; the drc check had not finished when this pass landed, so the run gave no verdict line (runs/signoff-2_excerpt.txt) | signoff-2 |

## What is closed and what is open

The design is **not signed off**. Every miss stands in `signoff/pending` with its figure and what limits it.

Closed in this pass:
- Global route overflow: the scan enable tree and the scan chains are built from the placed flops (runs/10_scan_nets.rst; estimate 1,345 to 161), clocks route on met1 to met4 (1,139 to 597), the met4 straps are halved and the macro rows' top edges sit 1.3 um above a route tile (to 2), and 60 rip-up rounds end with none (grt-9, runs/grt-9_congestion.png).
- Detailed routing converges to zero markers (route-9 in 13 iterations, route-10 in 14), against 8,620 on route-1; on route-10 sign-off's routing, LVS, parasitics, corners, SDC, constrained, exceptions, crossings, equivalence, RTL, structure and placement checks pass.
- Every scan chain ends on a flop with an asynchronous reset, and the chains shift on the placed netlist; the shift run reads whole bus ports again.
- Trunk nets that shared their buffers' names, which stopped Yosys on the final netlist and the SPEF read-back, are renamed at finish.

Open:
- Timing: core setup -2.683 ns and hold -1.188 ns slow, -0.493 ns fast on route-10 (flow's extraction); the ECO stage (slow setup and hold, fast hold, scan-shift hold) has not run. Repair of setup at global route stopped with GRT-0228 and is left out.
- Antennas: 269 nets on route-10 after 16,211 diodes at global route; a repair after routing ended in DRT-1231 on route-9.
- Clock slew over 150 ps on long nets below the trunk, and the insertion and skew targets of the specification (the trunk pads to about 10 ns).
- The bench fails on route-10's final netlist at its first check, "scan_out not low in functional mode": stitched chains drive `scan_out` from their last flops, and the bench holds the RTL's tied-low ports. That stops gatesim, power and IR drop in sign-off. `scan_out` is to be gated with `scan_en` when the chains are stitched, so that it is low in functional mode on every netlist.
- Electrical: 3,290 pins over their slew limit at the slow corner (worst 13.98 ns at the forward table's `wmask0`) and 153 over capacitance, with no timing ECO run.
- Idle power, static IR drop, the reset report, the restart run on the final netlist, the hand-off views and release 1.0 have not been run on route-10.
- The design review's FR-2 to FR-6 remain open; two mutants (21 and 109) survive, argued equivalent.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `npv_gateway` |
| `tb/` | self-checking testbench (`npv_gateway_tb`), fabric and PCS model |
| `model/` | transaction-level reference model used as the scoreboard, and the Murphi models of the remap protocol and the dequeue pipeline |
| `doc/` | specification, interface, units, upstream pipeline, design review, integration notes (reStructuredText) |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | Yosys and OpenROAD stage scripts driven by make |
| `scripts/` | checks of the project's own (floorplan and scan targets) |
| `signoff/` | sign-off configuration; `npv_gateway.limits.toml` holds the specification's limits and is not edited here |
| `runs/` | run table, run records, layout picture and report excerpts |
| `tests/cases/` | inputs on which the project's own checks must fail |

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, and, for `make model` only, the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design rules, bench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check and its failing cases, `signoff run --early` on the placed database, the four-state reset simulation with its failing cases, and a render of every document |
| `make model` | both Murphi models and their seeded faults (outside CI, about 7 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make four-state` | Icarus four-state simulation: no control output unknown after any reset |
| `make restart` | four-state restart run on the RTL, 20 stop points per uplink, with its failing case (`make restart-netlist` on the synthesized and final netlists) |
| `make scan-shift` | shift simulation of every scan chain on the placed netlist (about 7 minutes) |
| `make idle-power` | idle against full-load standard-cell power on the final database, with its failing case |
| `make utilization` | outline and utilization at the floorplan and at the end, with its failing case |
| `make -C flow handshake-skew` | skew of the cfg and core handshake fields at three corners, with two failing cases |
| `make signoff` | the whole flow to GDS, every script above, the clock, reset and handshake reports, and the full sign-off run |

`build/` holds every result. It is not committed and can be a link to a cache folder.
