# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![routed layout of route-13](runs/route-13_layout.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops). The design's figures come from the flow of commit 226aa23, built from an empty build folder: place-21 (the scan outputs' port buffers added after global placement), cts-12, grt-13, the repair at global route grt-14 (long scan hops padded, the case analysis lifted for the slew repair), its detailed route route-13 (clean, without the timing ECO) and the sign-off run signoff-5 on it. The flow of commit 05261ca adds a timing ECO stage after the route; its run route-14 and sign-off run signoff-6 came within 29 ps of hold at every corner but lost setup, so they are set aside and the flow finishes without the ECO by default (`ECO ?= 0`), which rebuilds route-13. Every row that cites a run before route-13 was not measured again. Each row names its run; `runs/` holds the records (`runs/15_eco_reroute.rst` for the ECO, `runs/14_scan_hops.rst` for route-13) and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | not met: setup -1.733 ns on 248 endpoints (TNS -138.9 ns; route-12: -2.143 ns on 292, TNS -154.2 ns); -1.013 ns on 62 with global-route parasitics after the repair there; the worst paths run from `registers.remap_login` into `remap.drain_pending` over long data wires | signoff-5, grt-14 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | met: no cfg, uplink or up_tx path and no bounded crossing among sign-off's misses | signoff-5 |
| Hold | 50 ps uncertainty, every corner | not met: -0.332 ns at tt_025C_1v80, -0.244 ns at ss_100C_1v60 and -0.189 ns at ff_n40C_1v95, on 4 to 26 endpoints, all scan data pins of long chain hops (worst `forward_write_login[3]` into `uplink1.ingress.did_rewritten[1]` SCD); route-12: -0.198 ns; with the timing ECO (route-14, set aside for setup) -0.029 ns on 2 endpoints at tt_025C_1v80 only | signoff-5, signoff-6 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass in four states on the RTL, on `1_synth.v` and on route-13's `final.v` (337,773 output samples known) | `make restart`, `make restart-netlist`, route-13 |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 by the sign-off's check; of its two survivors, 21 is proved equivalent by induction and 109 is caught by a unit bench of `uplink_tx` that starves the transmit FIFO inside a frame (`make mutant-proofs`) | mutants check, `make mutant-proofs` |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,168 cells synthesized; 81,768 after the tree and repair; 116,594 with 28,315 antenna diodes | synth, cts-12, grt-14 |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.69%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2); 54.02% at the end | floorplan report, `make utilization` on route-13 |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops, each ending on a reset flop and reaching `scan_out` through an AND with `scan_en`; all 24 shift on place-19 (`scripts/scan_shift.sh`) | place-19 |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: core 6.328 to 9.594 ns at ss_100C_1v60 (3.266 ns of skew; route-12: 2.717), other clocks 6.6 to 8.7 ns, scan 8.791 to 12.316 ns (`scripts/clock_report.tcl`) | route-13 |
| Clock slew | 150 ps at registers' clock pins, tt_025C_1v80 | not met: 156.6 ps worst on 16 of 17,867 pins (route-12: 156.3 ps on 16), after 1,989 local clock buffers | signoff-5 |
| Clock port skew | port registers within 0.5 ns of the mean (core, with macros) | not met: 0.769 ns at ss_100C_1v60, 6 of 256 core port registers outside (route-12: 0.592 ns, 2) | signoff-5 |
| Handshake skew | fields within the bound derived from the synchronizer's latency (20.3 to 20.5 ns command, 43.4 to 43.9 ns response, by corner) | 1.489 and 2.026 ns of data spread at ss_100C_1v60; pass at all three corners, and the check fails on its two bad cases | route-13 |
| Reset release | recovery and removal at every corner, release within one period | pass at all three corners: all 8,550 asynchronously reset flops in 24 groups, none left out; core release 9.477 ns against 12.0 at ss_100C_1v60, recovery +1.597 ns, removal +1.178 ns | route-13 |
| Idle power | within 15% of full load | not met: 24.3% (23.796 against 97.980 mW, typical corner) | route-13 |
| Static IR drop, power | 3% a rail; the workload's power | pass; 142.91 mW | signoff-5 |
| Routing | met1 to met4, no violation | global route overflow 135 (grt-13); detailed route clean, 0 router markers; sign-off's drc, routing and LVS checks pass; 314 nets over the antenna rule; 1,532 slew and 9 capacitance pins over their limits at ss_100C_1v60 (route-12: 1,910 and 29) | grt-13, route-13, signoff-5 |
| Hand-off views | GDS, LEF, netlists, SDC, Liberty and SPEF at three corners, with their check | `make handoff` writes every view, its check passes (timing model within 0.0 ps for setup and hold and 15.6 ps for clock to output) and fails on its three bad views | route-13 |
| Sign-off | SIGNOFF PASS at every corner | not signed off: `SIGNOFF OPEN npv_gateway (not signed off): 24 passed; open: antenna, slack, clocks, electrical` (lock not applicable in the copy that the run was made from; it passes in the checkout; every miss on the pending list) | signoff-5 |

## What is closed and what is open

The design is **not signed off**. Every miss stands in `signoff/pending` with its figure and what limits it.

Closed in this pass:
- Mutant 109 is caught by a unit bench of `uplink_tx` that starves the transmit FIFO inside a frame with an R_RDY owed; it passes on the RTL and fails on the mutant (`make mutant-proofs`, in CI). The gateway bench cannot reach that state at the specified clocks, so the sign-off's mutants check still lists 109 and 21 as survivors.
- The timing ECO stage runs to the end: six one-corner sessions on extracted parasitics (the typical corner added for hold and the registers' clock slew, scan shift at all three corners), the routed wires kept through each session's extraction, and a reroute of the whole design that converged to no marker in 20 iterations (route-14). On signoff-6 hold missed only at the typical corner, by 29 ps on two endpoints (signoff-5: -0.332 ns, misses at every corner), and the register clock slew passed; setup, slew and capacitance got worse, so route-14 is set aside (see Open).

Closed in earlier passes (route-13, signoff-5): every failing check on the pending list (`SIGNOFF OPEN`), with drc, routing, LVS, gatesim, crossings, power and IR drop passing; port buffers on the scan outputs; slew repair at global route with the case analysis lifted and 20% margins; setup to -1.733 ns; mutant 21 proved equivalent; the specification matched to the built floorplan, with a keep-out check; reset report, utilization, handshake skew, the restart run on `final.v` and `make handoff` passing on route-13. Before that: scan outputs low in functional mode, npc.2 padding and one tie cell a load, local clock buffers, setup repair at global route without buffer removal and every corner loaded.

Open:
- Setup -1.733 ns on 248 endpoints (route-13). Most are in the receive FIFO read path of each uplink, where one `read_index` selects among 48 rows through four buffer levels into `down_data0`, `down_data1` and the clock gates that load them, and in `remap_login` into `drain_pending`. Paths out of those registers have about 9.8 ns to spare (signoff-5), which a later clock at them could use; otherwise this is RTL and placement work.
- Hold on scan data pins of long chain hops (-0.332 ns worst, typical corner, route-13). The timing ECO nearly closes it (signoff-6: -0.029 ns on two endpoints), but on route-14 the slow session's long-wire buffers left setup at -5.707 ns: the session times the nets that it creates with wire-load models (EST-0027), so a `clkbuf_1` was chosen to drive what became 0.453 pF. Placement estimates ahead of the extraction stopped the repair with GRT-0703 while an incremental global route was open; without it, a trial of the slow session ran through with setup at -0.922 ns by its own estimate (route-14's session: -1.319 ns). Until the new nets are timed in the flow, the ECO stays off by default.
- A new form of the timing ECO (route-15, `runs/16_eco_spef.rst`) reads SPEF extracted once a corner into sessions that estimate the nets they build from placement, repairs functional mode and scan shift with every corner loaded, and routes again on the global route stage's guides. The `func` session's own estimate puts setup at -1.076 ns on 80 endpoints and hold at +0.030 ns at every corner. The route converged clean, and one antenna round left 56 nets over the rule (route-13: 314). Timed outside the flow with the flow's extraction, route-15 has hold at +0.182 ns (slow) and -0.010 ns on one endpoint (fast), but setup at -1.912 ns (route-13: -1.731) and 1,092 slew pins, the worst on antenna diodes. No finish stage or sign-off run was made on route-15 in this pass, so `ECO ?= 0` stays the default and the figures above are route-13's.
- The reroute that keeps unchanged wires stops on DRT-1231 wherever an old wire enters a pin at a point that is no longer one of its freshly computed access points and the new ones lie across a worker's edge, even on pins that the ECO did not touch. The ECO therefore reroutes the whole design.
- Antennas (314 nets on route-13, 318 on route-14) and the slew of the diodes on them (1,532 pins at the slow corner on route-13), since diodes after the route need a reroute that keeps wires.
- Insertion and skew targets (core 6.328 to 9.594 ns at the slow corner against 3.5 and 0.6 ns), core port skew 0.769 ns (6 registers), clock slew 156.6 ps on 16 pins, and idle power (24.3% against 15%).
- Logic in six soft blockages (59 cells, `check-keepout`), and the design review's FR-2 to FR-4. Release 1.0 is not cut.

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
| `make ci` | the test command that CI runs: lock, design rules, bench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check and its failing cases, the keep-out check's failing case, `signoff run --early` on the placed database, the four-state reset simulation with its failing cases, the proof of mutant 21 with its two failing cases, the unit bench of `uplink_tx` on the RTL and on mutant 109, and a render of every document |
| `make model` | both Murphi models and their seeded faults (outside CI, about 7 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make four-state` | Icarus four-state simulation: no control output unknown after any reset |
| `make restart` | four-state restart run on the RTL, 20 stop points per uplink, with its failing case (`make restart-netlist` on the synthesized and final netlists) |
| `make scan-shift` | shift simulation of every scan chain on the placed netlist (about 7 minutes) |
| `make idle-power` | idle against full-load standard-cell power on the final database, with its failing case |
| `make utilization` | outline and utilization at the floorplan and at the end, with its failing case |
| `make mutant-proofs` | induction proof that mutant 21 is equivalent to the design, and the same proof failing on two bad inputs; the unit bench of `uplink_tx`, passing on the RTL and failing on mutant 109 (about two seconds) |
| `make -C flow check-keepout` | logic cells inside the soft blockages of the placed design (open: fails on place-21); CI runs its failing case |
| `make -C flow handshake-skew` | skew of the cfg and core handshake fields at three corners, with two failing cases |
| `make signoff` | the whole flow to GDS, every script above, the clock, reset and handshake reports, and the full sign-off run |

`build/` holds every result. It is not committed and can be a link to a cache folder.
