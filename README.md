# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![routed layout of route-12](runs/route-12_layout.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops). The newest figures come from the flow of commit 947c412 with the routing session's antenna rounds off (the default of the commit that adds this README text): place-19, cts-10 and grt-10 as before, the repair at global route with every corner loaded (grt-11), its detailed route route-12 (clean, without antenna rounds or the timing ECO) and the sign-off run signoff-4 on it. Rows that still cite route-11 or signoff-3 were not measured again. Each row names its run; `runs/` holds the records (`runs/13_all_corner_repair.rst` for this pass, `runs/12_closure.rst` for the one before) and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | not met: setup -2.143 ns on 292 endpoints (sign-off; route-11: -1.67 ns on 391, TNS -270.9 against -154.2 ns); -0.938 ns on 48 with global-route parasitics after the repair there; the worst paths lose their slack on long data wires and at clock-gate enables | signoff-4, grt-11 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | met: no cfg, uplink or up_tx path and no bounded crossing among sign-off's misses (route-11 had two crossings into `up0_tx_data` over by up to 0.118 ns) | signoff-4 |
| Hold | 50 ps uncertainty, every corner | not met: -0.198 ns at tt_025C_1v80, -0.159 ns at ss_100C_1v60 and -0.115 ns at ff_n40C_1v95, on 4 to 12 endpoints, all on one scan data pin (`uplink1.ingress.did_rewritten[5]` SCD); no output hold misses | signoff-4 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass in four states on the RTL, on `1_synth.v` and on route-11's `final.v` (337,773 output samples known) | `make restart`, `make restart-netlist`, route-11 |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutants check |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,168 cells synthesized; 81,764 after the tree and repair; 118,849 with 27,468 antenna diodes | synth, cts-10, grt-11 |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.69%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2) | floorplan report |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops, each ending on a reset flop and reaching `scan_out` through an AND with `scan_en`; all 24 shift on place-19 (`scripts/scan_shift.sh`) | place-19 |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: core 6.206 to 8.924 ns at ss_100C_1v60 (2.717 ns of skew; route-11: 3.708), other clocks 6.6 to 8.8 ns, scan 9.292 to 12.345 ns (`scripts/clock_report.tcl`) | route-12 |
| Clock slew | 150 ps at registers' clock pins, tt_025C_1v80 | not met: 156.3 ps worst on 16 of 17,867 pins, from 998.8 ps on 1,048 pins on route-10, after 1,989 local clock buffers | signoff-4 |
| Clock port skew | port registers within 0.5 ns of the mean (core, with macros) | not met: 0.592 ns at ss_100C_1v60, 2 of 256 core port registers outside (route-11: 1.751 ns, 36) | signoff-4 |
| Handshake skew | fields within the bound derived from the synchronizer's latency (20.3 to 20.5 ns command, 43.4 to 43.9 ns response, by corner) | 1.457 and 1.860 ns of data spread at ss_100C_1v60; pass at all three corners (not run again on route-12) | route-11 |
| Reset release | recovery and removal at every corner, release within one period | pass at all three corners: all 8,550 asynchronously reset flops in 24 groups, none left out; core release 9.519 ns against 12.0 at ss_100C_1v60, recovery +1.707 ns, removal +1.183 ns | route-12 |
| Idle power | within 15% of full load | not met: 24.4% (23.752 against 97.225 mW, typical corner) | route-11 |
| Static IR drop, power | 3% a rail; the workload's power | pass; 142.95 mW | signoff-4 |
| Routing | met1 to met4, no violation | global route overflow 122 (grt-10); detailed route clean, 0 router markers; sign-off's drc, routing and LVS checks pass; 320 nets over the antenna rule; 1,910 slew and 29 capacitance pins over their limits at ss_100C_1v60 (route-11: 5,114 and 184) | grt-10, route-12, signoff-4 |
| Hand-off views | GDS, LEF, netlists, SDC, Liberty and SPEF at three corners, with their check | `make handoff` writes every view, its check passes and fails on its three bad views (not run again on route-12) | route-11 |
| Sign-off | SIGNOFF PASS at every corner | not signed off: `SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical` (every miss on the pending list) | signoff-4 |

## What is closed and what is open

The design is **not signed off**. Every miss stands in `signoff/pending` with its figure and what limits it.

Closed in this pass (route-12, signoff-4):
- Every check that fails is on the pending list (`SIGNOFF OPEN`, 25 passed); drc, routing, LVS, gatesim, power and IR drop pass on route-12.
- The repair at global route loads all three corners at once after its first session, so hold buffers are sized against the slow corner's setup and capacitance and the diodes' load is repaired: core port skew fell from 1.751 to 0.592 ns (2 of 256 port registers over), output hold misses are gone, slew pins fell from 5,114 to 1,910 and capacitance pins from 184 to 29.
- Reset report on route-12: all 8,550 asynchronously reset flops in 24 groups, none left out, pass at all three corners.

Closed in the pass before (route-11): scan outputs low in functional mode, npc.2 padding and one tie cell a load, local clock buffers (register clock slew from 1,048 pins over 150 ps to 16), setup repair at global route without buffer removal, and the restart run on the final netlist and the hand-off views (not run again on route-12).

Open:
- Setup -2.143 ns on 292 endpoints (worse worst slack, better total than route-11's -1.67 ns): long data wires (`forward_write` across the die) and clock-gate enables; the leaves of the clock tree move by -1.0 to +1.1 ns from global-route to extracted parasitics.
- Hold on one scan data pin at every corner (-0.198 ns worst, typical corner).
- Electrical: 1,910 slew pins, worst 10.59 ns on the clock gates' SCE net, which case analysis holds constant in both modes and which the antenna repair loaded with diodes; three SRAM outputs over capacitance at the typical corner; four scan outputs without a port buffer.
- Antennas (320 nets): the rounds inside the routing session are written (`ANTENNA_DRT_ROUNDS`) but converged too slowly to fit this pass (one round stopped at 11,840 markers after three passes) and are off by default. This machine's router cannot reroute a routed database that a new session has read back (DRT-1010, then 1.31 million markers over the old wiring), so the antenna stage only checks and the ECO (`ECO=1`, whole-design reroute) is off by default.
- Insertion and skew targets (core 6.206 to 8.924 ns at the slow corner against 3.5 and 0.6 ns), clock slew 156.3 ps on 16 pins, and idle power (24.4% against 15%, route-11, not measured again).
- The design review's FR-2 to FR-6 remain open; two mutants (21 and 109) survive, argued equivalent. Release 1.0 is not cut.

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
