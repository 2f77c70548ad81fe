# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![routed layout of route-13](runs/route-13_layout.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops). The newest figures come from the flow of commit 226aa23, built from an empty build folder: place-21 (the scan outputs' port buffers added after global placement), cts-12, grt-13, the repair at global route grt-14 (long scan hops padded, the case analysis lifted for the slew repair), its detailed route route-13 (clean, without the timing ECO) and the sign-off run signoff-5 on it. Every row that cites a run before route-13 was not measured again. Each row names its run; `runs/` holds the records (`runs/14_scan_hops.rst` for this pass, `runs/13_all_corner_repair.rst` for the one before) and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | not met: setup -1.733 ns on 248 endpoints (TNS -138.9 ns; route-12: -2.143 ns on 292, TNS -154.2 ns); -1.013 ns on 62 with global-route parasitics after the repair there; the worst paths run from `registers.remap_login` into `remap.drain_pending` over long data wires | signoff-5, grt-14 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | met: no cfg, uplink or up_tx path and no bounded crossing among sign-off's misses | signoff-5 |
| Hold | 50 ps uncertainty, every corner | not met: -0.332 ns at tt_025C_1v80, -0.244 ns at ss_100C_1v60 and -0.189 ns at ff_n40C_1v95, on 4 to 26 endpoints, all scan data pins of long chain hops (worst `forward_write_login[3]` into `uplink1.ingress.did_rewritten[1]` SCD); route-12: -0.198 ns | signoff-5 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass in four states on the RTL, on `1_synth.v` and on route-13's `final.v` (337,773 output samples known) | `make restart`, `make restart-netlist`, route-13 |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; of the two survivors, 21 is proved equivalent by induction (`make mutant-proofs`) and 109 is not (its proof was undecided after 50 minutes) | mutants check, `make mutant-proofs` |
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

Closed in this pass (route-13, signoff-5):
- Every check that fails is on the pending list (`SIGNOFF OPEN`); drc, routing, LVS, gatesim, crossings, power and IR drop pass on route-13.
- The scan outputs have port buffers (sign-off's `port_buffers` passes), put in after global placement: put in before it, the same 24 buffers moved the placement so far that the global route overflowed by 1,085 (place-20, set aside).
- The repair at global route sees the scan enable and clock-gate test enable nets (case analysis lifted for the slew repair) and keeps 20% margins: the worst slew fell from 10.59 to 3.821 ns and the slew pins from 1,910 to 1,532, capacitance pins from 29 to 9, and the SRAM outputs are within their capacitance limit.
- Setup improved to -1.733 ns on 248 endpoints (route-12: -2.143 ns on 292).
- Mutant 21 is proved equivalent by induction (`make mutant-proofs`, in CI, with two failing cases).
- The specification matches the built floorplan (design review FR-5 and FR-6), and a keep-out check of the soft blockages exists, with its failing case in CI.
- Reset report, utilization, handshake skew, the restart run on `final.v` and `make handoff` pass on route-13.

Closed in earlier passes: scan outputs low in functional mode, npc.2 padding and one tie cell a load, local clock buffers (register clock slew from 1,048 pins over 150 ps to 16), setup repair at global route without buffer removal and every corner loaded.

Open:
- Setup -1.733 ns on 248 endpoints, on long data wires into the remap controller; the clock tree's leaves move by about a nanosecond from global-route to extracted parasitics, which the repair at global route cannot see.
- Hold on scan data pins of long chain hops (-0.332 ns worst, typical corner). Hops of 50 um or more are padded to 0.35 ns at global route, but the worst ones lose more than that to the same leaf movement.
- The timing ECO on the routed database (`ECO=1`), which would close both on extracted parasitics: its reroute now keeps unchanged wiring and rewrites the wires the router misreads, and does so on a 7,000-cell test, but on this block the router read 413,605 markers at 30% of its first iteration and stopped on DRT-1231. The cause has been traced (the sessions' extraction reorders every wire into a form the router misreads, and wire ends on a worker edge detach their pins), and with both rewritten the ECO database routed one iteration to 7,462 markers without an error; the fix is not yet in the flow, which keeps the ECO off by default.
- Antennas (314 nets) and the slew of the diodes on them (1,532 pins at the slow corner), which wait for a working reroute.
- Insertion and skew targets (core 6.328 to 9.594 ns at the slow corner against 3.5 and 0.6 ns), core port skew 0.769 ns (6 registers), clock slew 156.6 ps on 16 pins, and idle power (24.3% against 15%).
- Logic in six soft blockages (59 cells, `check-keepout`), and the design review's FR-2 to FR-4. Mutant 109 survives (argued equivalent under the specified clocks, its proof undecided). Release 1.0 is not cut.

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
| `make ci` | the test command that CI runs: lock, design rules, bench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check and its failing cases, the keep-out check's failing case, `signoff run --early` on the placed database, the four-state reset simulation with its failing cases, the proof of mutant 21 with its two failing cases, and a render of every document |
| `make model` | both Murphi models and their seeded faults (outside CI, about 7 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make four-state` | Icarus four-state simulation: no control output unknown after any reset |
| `make restart` | four-state restart run on the RTL, 20 stop points per uplink, with its failing case (`make restart-netlist` on the synthesized and final netlists) |
| `make scan-shift` | shift simulation of every scan chain on the placed netlist (about 7 minutes) |
| `make idle-power` | idle against full-load standard-cell power on the final database, with its failing case |
| `make utilization` | outline and utilization at the floorplan and at the end, with its failing case |
| `make mutant-proofs` | induction proof that mutant 21 is equivalent to the design, and the same proof failing on two bad inputs (about a second) |
| `make -C flow check-keepout` | logic cells inside the soft blockages of the placed design (open: fails on place-21); CI runs its failing case |
| `make -C flow handshake-skew` | skew of the cfg and core handshake fields at three corners, with two failing cases |
| `make signoff` | the whole flow to GDS, every script above, the clock, reset and handshake reports, and the full sign-off run |

`build/` holds every result. It is not committed and can be a link to a cache folder.
