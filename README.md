# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![routed layout of route-23](runs/route-23_layout.png)

## Targets and results

The RTL is that of commit 5c21fdb. It mends four defects at the ports of the RTL of commit d3002d1: `srv_in_port_ready` now shows a frame by the cycle after its EOF, an overlong downstream frame keeps its EOF and earns its R_RDY against a full buffer, an uplink clear in the cycle that a downstream frame starts no longer leaves `srv_out` open, and the uplink reset ports reach the core only through synchronizers (`runs/22_port_defects.rst`). The design's figures come from route-23 and its sign-off run signoff-16: place-22, cts-13, grt-15, grt-16 and the detailed route route-23, built by make from an empty build folder with the flow of commit 35491d5 and finished from the antenna stage without a timing ECO (`ECO ?= 0`).

Every earlier layout (route-1 to route-22, signoff-1 to signoff-15) is of the RTL of d3002d1, and the run table keeps their figures. The timing ECO's passes that made route-15 to route-22 (`ECO=1` to `ECO=8` in `flow/stages.mk`, records `runs/15_eco_reroute.rst` to `runs/21_rebuild.rst`) ran with the flow of commit 9381469 on that layout. They name some of its cells and nets, stay in the tree for it, and are not run on the present RTL.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | not met: setup -4.35 ns on 149 endpoints (TNS -62.42 ns), worst `registers.remap_request` into `remap.drain_pending`, the remap controller's path of 22 cells over long wires (-2.32 ns by the global route's estimate after its repair) | signoff-16 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | met: no cfg, uplink or up_tx path among the sign-off's misses (up_tx +0.316 ns at ss_100C_1v60) | signoff-16 |
| Hold | 50 ps uncertainty, every corner | not met: -0.154, -0.235 and -0.125 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in func (7, 32 and 19 endpoints), -0.273 ns at tt_025C_1v80 in scan shift; removal -0.092 ns at tt_025C_1v80 on 2 endpoints | signoff-16 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 15 (14.1 by the specification's budget, with three flops on the receive write pointer) | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass in four states on the RTL, on `1_synth.v` and on route-23's `final.v` | `make restart`, `make restart-netlist` |
| Coverage | 90% of lines and branches | 98.45% of lines, 98.34% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 by the sign-off's check; of its two survivors, 21 is proved equivalent by induction and 109 is caught by a unit bench of `uplink_tx` that starves the transmit FIFO inside a frame (`make mutant-proofs`) | mutants check, `make mutant-proofs` |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,510 cells synthesized (sign-off's count); 112,792 placed cells after the repair at global route, diodes included | signoff-16, grt-16 |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.73%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2); 53.69% at the end | `make utilization` on route-23 |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 865 flops, each ending on a reset flop and reaching `scan_out` through an AND with `scan_en`; the shift simulation (`make scan-shift`) last ran on place-19, not on place-22 | place-22 |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: core 6.576 to 10.950 ns at ss_100C_1v60 (4.374 ns of skew), other clocks 6.2 to 8.7 ns, scan 7.685 to 12.176 ns (`make -C flow clock-report`) | route-23 |
| Clock slew | 150 ps at registers' clock pins, tt_025C_1v80 | met: 147.2 ps worst | signoff-16 |
| Clock port skew | port registers within 0.5 ns of the mean (core, with macros) | not met: 1.374 ns at ss_100C_1v60 (207 of 256 core port registers outside, worst `forward_write_entry[19]`, late) and 0.799 ns at tt_025C_1v80; scan 1.408 ns against 1.2 | signoff-16 |
| Handshake skew | fields within the bound derived from the synchronizer's latency and the measured clock arrivals, at each corner | pass at all three corners: 1.683 and 0.952 ns of data spread at ss_100C_1v60 against bounds of 19.468 and 43.769 ns (command, response); the check fails on its two bad cases | route-23 |
| Reset release | recovery and removal at every corner, release within one period | not met: removal -0.089 ns at tt_025C_1v80 from `core_reset_sync` (the sign-off's -0.092 ns); passes at the slow and fast corners, core release 9.205 ns against 12.0 at ss_100C_1v60 (recovery +0.913 ns, removal +0.008 ns); all 8,622 asynchronously reset pins in 24 groups, none left out | route-23 |
| Idle power | within 15% of full load | not met: 24.8% (24.333 against 98.275 mW, typical corner) | route-23 |
| Static IR drop, power | 3% a rail; the workload's power | pass: 0.056% on VDD; 144.4 mW | signoff-16 |
| Routing | met1 to met4, no violation | global route overflow 0 (grt-15); 0 router markers; the sign-off's drc, routing and LVS checks pass; 273 nets over the antenna rule; 438 slew pins over their limit at ss_100C_1v60, 66 at tt_025C_1v80 and none at ff_n40C_1v95, 5 pins over capacitance | grt-15, route-23, signoff-16 |
| Hand-off views | GDS, LEF, netlists, SDC, Liberty and SPEF at three corners, with their check | not made for route-23; `make handoff` last ran on route-21 | |
| Sign-off | SIGNOFF PASS at every corner | not signed off: `SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record`; every miss is on the pending list | signoff-16 |

## What is closed and what is open

The design is **not signed off**. Every miss stands in `signoff/pending` with its figure and what limits it. The figures above come from the commit that records signoff-16 (route-23, `ECO=0`).

Closed on this RTL (`runs/22_port_defects.rst`): the four defects at the ports, each with a bench run or check that fails on the RTL of d3002d1 (`admission`, `overlong`, `clears`, `make reset-ports`, `make reset-split`); the global route without overflow (grt-15: 0, against 135 on the earlier RTL); register clock slew at tt_025C_1v80. CI (`.ci/run`, empty HOME, a fresh clone) passed at commit da52930, which has this RTL and its checks.

A pass of the timing ECO straight on route-23 (`ECO=direct`, route-24) has been judged by a run of the sign-off's parasitics, corners, slack, clocks, electrical and antenna checks alone, on a copy of the configuration that names its database (`--only`, no sign-off). It closes most antenna nets (9 left) but reads worse on every timing check: setup -6.417 ns, hold -0.708 ns at ss_100C_1v60, 520 slew pins and 25 capacitance pins at ss_100C_1v60. It is not taken as the result, and the flow's default is `ECO ?= 0` (`runs/22_port_defects.rst`).

Open:
- Setup -4.35 ns on 149 endpoints, hold at every corner in both modes, 273 antenna nets, slew (438 and 66 pins) and 5 capacitance pins, and core port skew (1.374 ns). No repair on the routed design is in the result; the one tried (route-24) read worse. On the earlier RTL, six ECO passes on the routed design had closed hold and the antennas and brought setup to -2.077 ns, slew to 245 pins and port skew to 0.545 ns (route-21, signoff-14).
- The remap controller's path into `remap.drain_pending` is the worst setup path at placement, after the global route's repair and on the routed design, as it was on route-13 of the earlier RTL. It is RTL and placement work.
- Insertion and skew targets and idle power (above), logic in the soft blockages (64 cells counted over 9 of the 17 blockages on place-22, `check-keepout`), and the design review's FR-2 and FR-3 (port registers behind their pins, the west strip's track budget). FR-4's insertion budget is derived from the placed pins (`make clock-reach`, specification, Clock insertion); the tree as built does not meet it. Hand-off views and the scan shift simulation have not been made for route-23. Release 1.0 is not cut.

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
| `make ci` | the test command that CI runs: lock, design rules, bench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check and its failing cases, the keep-out check's failing case, `signoff run --early` on the placed database, the four-state reset simulation with its failing cases, the uplink reset checks (`make reset-ports`, `make reset-split`) with their failing case, the proof of mutant 21 with its two failing cases, the unit bench of `uplink_tx` on the RTL and on mutant 109, and a render of every document |
| `make model` | both Murphi models and their seeded faults (outside CI, about 7 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make four-state` | Icarus four-state simulation: no control output unknown after any reset |
| `make restart` | four-state restart run on the RTL, 20 stop points per uplink, with its failing case (`make restart-netlist` on the synthesized and final netlists) |
| `make scan-shift` | shift simulation of every scan chain on the placed netlist (about 7 minutes) |
| `make idle-power` | idle against full-load standard-cell power on the final database, with its failing case |
| `make clock-reach` | reach of each clock tree on the tree stage's placement, for the insertion budget (a measurement) |
| `make utilization` | outline and utilization at the floorplan and at the end, with its failing case |
| `make reset-ports` | registers that the uplink reset ports clear and the core registers they feed, from the RTL in Yosys (`runs/reset_ports.txt`), with its failing case |
| `make reset-split` | unit bench of `uplink_port` with each uplink reset alone at 48 points of the core period and a core edge split between `state` and `request`, with its failing case |
| `make mutant-proofs` | induction proof that mutant 21 is equivalent to the design, and the same proof failing on two bad inputs; the unit bench of `uplink_tx`, passing on the RTL and failing on mutant 109 (about two seconds) |
| `make -C flow check-keepout` | logic cells inside the soft blockages of the placed design (open: fails on place-22); CI runs its failing case |
| `make -C flow handshake-skew` | skew of the cfg and core handshake fields at three corners, with two failing cases |
| `make signoff` | the whole flow to GDS (finished from the antenna stage, `ECO ?= 0`), every script above, the clock, reset and handshake reports, and the full sign-off run. Not timed end to end: for route-23 from an empty build folder, synthesis to placement took about 9 minutes, the tree 16, global route and repair 38, detailed route 103 (twelve threads) and the finish 5, about 2.9 hours in all; the sign-off run took about 40 minutes at six to seven threads (`runs/22_port_defects.rst`) |

`build/` holds every result. It is not committed and can be a link to a cache folder.
