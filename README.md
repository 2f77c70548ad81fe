# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![routed layout of route-15](runs/route-15_layout.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops). The design's figures come from route-17 and its sign-off run signoff-9: place-21, cts-12, grt-13 and grt-14 and the detailed route route-13 of the flow of commit 226aa23; the timing ECO stage's first pass (the flow of 2aa2cfa) with its reroute route-15; and a hold repair on route-15 that routes only the nets it rebuilt, with every other wire kept (route-17). The flow finishes from that hold repair by default (`ECO ?= 1`) from the commit that records signoff-9. route-17's stages, finish stage, GDS and sign-off were run with the committed scripts by hand, outside make, in a build folder that held route-13's stages, not from an empty one. `ECO=0` finishes route-13 (signoff-5), `ECO=2` adds a second ECO pass (route-16, set aside), and `ECO=3` and `ECO=4` a third and a fourth pass that reroute only the nets they rebuild (route-18 and route-19, signed off as signoff-10 and signoff-12 and set aside: each fails items that route-17 passes). Every row that cites a run before route-17 was not measured again. Each row names its run; `runs/` holds the records (`runs/17_eco_pass2.rst` for route-15's sign-off, the second pass and route-17, `runs/18_eco_pass3.rst` for the third and fourth passes and this pass's reports on route-17, `runs/16_eco_spef.rst` for the ECO stage) and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | not met: setup -1.916 ns on 250 endpoints (TNS -145.8 ns; route-13: -1.733 ns, TNS -138.9 ns); the worst paths run from the receive FIFO's `read_index` into `down_data0`, `down_data1` and their clock gates, and over long wires into `remap.drain_pending` | signoff-9, signoff-5 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | met: no cfg, uplink or up_tx path and no bounded crossing among sign-off's misses | signoff-9 |
| Hold | 50 ps uncertainty, every corner | met at every corner in both modes (route-15: -0.059 ns at tt_025C_1v80 on 3 endpoints; route-13: -0.332 ns typical, -0.244 ns slow, -0.189 ns fast) | signoff-9 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass in four states on the RTL, on `1_synth.v` and on route-17's `final.v` (337,773 output samples known) | `make restart`, `make restart-netlist`, route-17 |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 by the sign-off's check; of its two survivors, 21 is proved equivalent by induction and 109 is caught by a unit bench of `uplink_tx` that starves the transmit FIFO inside a frame (`make mutant-proofs`) | mutants check, `make mutant-proofs` |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,168 cells synthesized; 81,768 after the tree and repair; 116,594 with 28,315 antenna diodes | synth, cts-12, grt-14 |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.69%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2); 54.12% at the end | floorplan report, `make utilization` on route-17 |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops, each ending on a reset flop and reaching `scan_out` through an AND with `scan_en`; all 24 shift on place-19 (`scripts/scan_shift.sh`) | place-19 |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: core 6.325 to 9.607 ns at ss_100C_1v60 (3.282 ns of skew; route-13: 3.266), other clocks 6.6 to 8.8 ns, scan 8.882 to 12.434 ns (`scripts/clock_report.tcl`) | route-17 |
| Clock slew | 150 ps at registers' clock pins, tt_025C_1v80 | met: the sign-off's clock slew items pass after the ECO sized up one `clkbuf_8` leaf driver (route-13: 156.6 ps on 16 of 17,867 pins) | signoff-9 |
| Clock port skew | port registers within 0.5 ns of the mean (core, with macros) | not met: 0.898 ns at ss_100C_1v60 (6 of 256 core port registers outside) and 0.572 ns at tt_025C_1v80 (2), worst `down_data1[0]` (route-13: 0.769 ns, 6) | signoff-9 |
| Handshake skew | fields within the bound derived from the synchronizer's latency (20.3 to 20.5 ns command, 43.4 to 43.9 ns response, by corner) | 1.489 and 2.026 ns of data spread at ss_100C_1v60; pass at all three corners, and the check fails on its two bad cases | route-17 |
| Reset release | recovery and removal at every corner, release within one period | pass at all three corners: all 8,550 asynchronously reset flops in 24 groups, none left out; core release 9.226 ns against 12.0 at ss_100C_1v60, recovery +1.828 ns, removal +1.289 ns | route-17 |
| Idle power | within 15% of full load | not met: 24.3% (23.824 against 98.173 mW, typical corner) | route-17 |
| Static IR drop, power | 3% a rail; the workload's power | pass; 142.95 mW | signoff-9 |
| Routing | met1 to met4, no violation | global route overflow 135 (grt-13); the ECO's reroutes clean, 0 router markers; sign-off's drc, routing and LVS checks pass; 56 nets over the antenna rule (route-13: 314); 1,095 slew pins over their limit at ss_100C_1v60, 32 at tt_025C_1v80, none over capacitance (route-13: 1,532 slew and 9 capacitance pins at the slow corner) | grt-13, route-17, signoff-9 |
| Hand-off views | GDS, LEF, netlists, SDC, Liberty and SPEF at three corners, with their check | `make handoff` writes every view, its check passes (timing model within 0.0 ps for setup and hold and 16.0 ps for clock to output) and fails on its three bad views | route-17 |
| Sign-off | SIGNOFF PASS at every corner | not signed off: `SIGNOFF OPEN npv_gateway (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record` (every miss on the pending list; signoff-5 on route-13 passed eleven fewer items of the open checks) | signoff-9 |

## What is closed and what is open

The design is **not signed off**. Every miss stands in `signoff/pending` with its figure and what limits it. The figures below come from the commit that records signoff-9 (route-17, `ECO=1`).

Tried in this pass, and set aside (`runs/18_eco_pass3.rst`):
- A third and a fourth ECO pass (`ECO=3`, `ECO=4`) that take out the chains of setup repair buffers, repair slew with a 30% margin, repair setup and hold on the last route's own extraction, and reroute only the nets they rebuild with every other wire kept, with three antenna rounds in the same session. Antennas nearly close that way (route-18: 4 nets; route-19: 1 net, against 56), and route-19's setup misses by a third of route-17's total (TNS -46.3 against -145.8 ns, 99 endpoints). But each pass's worst path is a long net that the pass before it built and the router detoured around the kept wiring, so the worst slack got worse (route-19: -2.106 ns), and route-19 fails hold by 1 ps at tt_025C_1v80, capacitance on 4 pins and slew at ff_n40C_1v95, which route-17 passes. Repeaters along the long wires of the missing paths were tried in the ECO session and did worse by its estimate.

Closed in the pass before:
- Hold, at every corner in both modes (signoff-9). route-15, the timing ECO's first pass on route-13, brought hold from -0.332 ns to -0.059 ns at the typical corner; a hold repair on route-15 then added 5 buffers and routed only the 10 nets it rebuilt and the 323 nets on asynchronous reset pins, keeping every other wire (route-17). The reroute that keeps wires had stopped on DRT-1231; in a trial every pin it stopped on was a `RESET_B` pin, so those nets are routed again whole, and the route converged in 16 minutes. Run again outside make, the stage reproduced its trial's database exactly; its procedures were moved into `reroute.tcl` after that run, without another.
- Against route-13 (signoff-5): antenna nets fell from 314 to 56; slew misses from 1,532 to 1,095 pins at the slow corner and from 396 to 32 at the typical one, and none at the fast one; no pin is over capacitance; the registers' clock slew passes. signoff-9 passes eleven more items of the open checks than signoff-5.
- The cause of the ECO's setup loss is measured: with the nets that the ECO built timed by placement estimate, route-15 reads -0.677 ns; extracted, -1.890 ns. The worst path runs through a chain of 13 setup repair buffers in series (`runs/17_eco_pass2.rst`).

Closed in earlier passes: route-13 and signoff-5 (every failing check on the pending list, with drc, routing, LVS, gatesim, crossings, power and IR drop passing); port buffers on the scan outputs; slew repair at global route with the case analysis lifted and 20% margins; mutant 21 proved equivalent and mutant 109 caught by a unit bench of `uplink_tx` (`make mutant-proofs`, in CI; the sign-off's own mutants check still lists both as survivors, since the gateway bench cannot reach 109's state at the specified clocks); the specification matched to the built floorplan, with a keep-out check; the reset report, utilization, handshake skew, the restart run on `final.v` and `make handoff`. Before that: scan outputs low in functional mode, npc.2 padding and one tie cell a load, local clock buffers, setup repair at global route without buffer removal and every corner loaded.

Open:
- Setup -1.916 ns on 250 endpoints (route-17; route-13: -1.733 ns). Most are in the receive FIFO read path of each uplink, where one `read_index` selects among 48 rows through four buffer levels into `down_data0`, `down_data1` and the clock gates that load them, and in the remap controller's long wires into `drain_pending`. The ECO's sessions time the nets that they build by placement estimate, which is short on long nets (0.889 ns against 1.773 ns extracted on one 2 mm net of route-16). A second ECO pass (`ECO=2`, route-16) removed the chains of repair buffers and repaired setup without new buffers, but routing the whole design again laid that net longer, and setup came out at -1.986 ns with hold misses at two corners; route-16 is set aside. A third and a fourth pass that reroute only the rebuilt nets (route-18, route-19) moved the worst path onto another long net that the pass before built. Paths out of the failing registers have about 9.8 ns to spare (signoff-5), which a later clock at them could use; otherwise this is RTL and placement work.
- Antennas (56 nets) and the slew of the diodes of the ECO's antenna round (1,095 pins at the slow corner), which come after the ECO's repair. The reroute that keeps wires, with antenna rounds after it, took antennas to 1 net and slew to 313 pins on route-19, but route-19 is set aside (above).
- Insertion and skew targets (core 6.323 to 9.602 ns at the slow corner against 3.5 and 0.6 ns), core port skew 0.898 ns (6 registers), and idle power (24.3% against 15%).
- Every project report named in the table ran on route-17: the clock report, handshake skew and idle power in this pass, from a copy of its final database, and the reset report, utilization, the restart run on `final.v` and `make handoff` in the pass before.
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
| `make signoff` | the whole flow to GDS (with the timing ECO's first pass, `ECO ?= 1`), every script above, the clock, reset and handshake reports, and the full sign-off run. Not timed end to end from an empty build folder: the stages from the clock tree to the finish stage add up to about 4.7 hours at twelve threads by their own times (`build/flow/reports/stage_times.txt`), of which the ECO's reroute is 2.2; synthesis and placement are not timed there; the sign-off run takes about 40 minutes at eight |

`build/` holds every result. It is not committed and can be a link to a cache folder.
