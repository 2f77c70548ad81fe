# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![placement by unit](runs/place-12_units.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops) and the floorplan at ce84374 (no logic in the south channel, pins 6 um apart). The newest flow figures come from place-14, cts-6 and grt-4 (the flow as committed with this README, which builds the hand-placed trunk by default); no detailed route has been made on them yet, so the routed and sign-off figures still come from route-1 and signoff-1 (flow of db5ce15, old synthesis). Each row names its run, and `runs/` holds the records and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | setup WNS -0.898 ns after placement; -1.283 ns on one endpoint after the trunk and repair (placement parasitics); -11.824 ns on 425 endpoints with global-route parasitics, -3.493 ns on 6 once repaired there (grt-4r). On route-1: -7.059 ns in sign-off | place-14, cts-6, grt-4, signoff-1 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | positive slack after the tree and at global route | cts-6, grt-4 |
| Hold | 50 ps uncertainty, slow and fast corners | +0.055 ns slow, +0.050 ns fast after the trunk and repair, with 1,194 hold buffers (12,777 after the stock tree, cts-5); scan_shift +0.039 and +0.007 ns; -0.953 ns slow with global-route parasitics | cts-6, grt-4 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass; link reset released within 25 rx cycles; the four-state run passes on the RTL and on place-12's synthesized netlist, and fails on route-1's final netlist (`scan_out` unknown until 86.8 us) | bench restart, `make restart` |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutants check |
| Equivalence, gate-level bench | RTL against netlists | equiv passes on place-12's synthesized netlist with its inferred gates; the bench passes on it (gatesim 7 of 8, the eighth is route-1's final netlist) | `signoff run --only equiv,gatesim` |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,168 cells synthesized; 76,048 after the trunk and repair | synth, cts-6 |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.69%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2) | place-12 floorplan report |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops (place-8's scan shift run); 17 of 24 chains end on unreset flops | place-8, four-state restart |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: the trunk gives core 5.88 to 7.21 ns (skew 1.33 ns), the other clocks 6.8 to 8.3 ns, scan 7.65 to 9.52 ns (placement parasitics); the stock tree's core mid arrival is 10.1 ns (runs/09_clock_tree.rst) | trunk-2, cts-3 to cts-5 |
| Handshake skew | fields within 20.04 ns (command) and 43.78 ns (response) of their strobe | 1.89 and 1.69 ns at ss_100C_1v60, pass at all three corners | handshake skew script on route-1 |
| Reset release | recovery and removal at both corners, release within one period | every release within one period (core 9.08 of 12.0 ns); removal fails on core_reset_sync's flops by 0.738 ns slow, 0.185 ns fast | reset report on route-1 |
| Idle power | within 15% of full load | not met: 44.2% on route-1 (before the script read wires back as SPEF); 87% of idle is the ungated core clock; the inferred gates are estimated to bring it to 30% | idle power script on route-1 |
| Routing | met1 to met4, no violation | 1,318 overflow at global route (grt-4; 3,280 at grt-3); on route-1 8,620 router markers and 2,062 antenna nets | grt-4, route-1 |
| Static IR drop | 3% per rail | not measured: needs a routed database of the new synthesis | signoff-1 |
| Sign-off | SIGNOFF PASS at both corners | SIGNOFF FAIL on route-1: 16 checks pass | signoff-1 |

## What is closed and what is open

The design is **not signed off**. The last whole `signoff run` (signoff-1, on route-1) ended in SIGNOFF FAIL, and every miss stands in `signoff/pending` with its figure and what limits it.

Closed since then:
- Synthesis keeps bus ports whole, so the bench binds to the netlists, and equivalence holds with the inferred clock gates.
- The south channel's congestion: the global route estimate after placement fell from 6,183 to 1,533 (runs/08_floorplan.rst).
- The cause of route-1's LVS shorts and macro-edge faults: the global route's met2 region derates left tiles over the bottom-row macros with tens of thousands of tracks, so it sent wires across them; the derates are gone and the route gate stops on that warning.
- The restart run at 20 named points per uplink, in four states on the RTL and a netlist, with a failing case in CI; mutant 10 caught.
- The reset report over every asynchronously reset pin at three corners, the handshake skew check, and the idle power breakdown, each with failing cases.

Open:
- Global route still overflows: 1,318 at grt-4, in the west strip between y 400 and 800 um and in the south channel's open west end (runs/grt-4_congestion.png). The design review's FR-3 (per-login vectors crossing the west strip) is the lead. No detailed route has been started on a route with overflow, so the antenna stage and the timing ECO stage have not run.
- Core setup with global-route parasitics is -11.824 ns on 425 endpoints (grt-4), from drivers on nets that detour round the macros; a repair at global route on a copy brought it to -3.493 ns on 6 endpoints (grt-4r), and a stage of its own now runs it after the global route. Hold at global route is -0.953 ns and waits for the ECO stage.
- Clock trees miss insertion and skew on every variant tried: the hand-placed trunk (now the flow's tree) has core skew 1.33 ns at 5.9 to 7.2 ns, and the stock builder balances every gate against the slowest, spread one (core mid arrival 10.1 ns). Keeping each gate's flops in one region is the next step (runs/09_clock_tree.rst).
- Idle power 44.2% on route-1, estimated 30% with the inferred gates, against 15%.
- Removal on the core reset missed by 0.738 ns at the slow corner on route-1; on cts-6 it passes after repair (+0.050 ns) and misses by 0.059 ns with global-route parasitics.
- 17 of 24 scan chains end on unreset flops, so `scan_out` is unknown after reset on a stitched netlist.
- Two mutants survive (21 and 109), argued equivalent in the verification document (109 only under the specified clocks).
- The design review of the floorplan change (FR-1 to FR-6) ran after the change; FR-1 (capture flops beside the SRAMs) is in the flow since place-14, the others are open.
- No whole sign-off run since signoff-1, and so no hand-off views, reset or restart figures on a final database, and no release.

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
