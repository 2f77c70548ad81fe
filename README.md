# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![routed layout of route-21](runs/route-21_layout.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. Synthesis changed at commit 0f0eade (bus ports kept whole, clock gates inferred for load-enable flops). The design's figures come from route-21 and its sign-off run signoff-14: place-21, cts-12, grt-13 and grt-14 and the detailed route route-13 of the flow of commit 226aa23; the timing ECO stage's first pass (the flow of 2aa2cfa) with its reroute route-15 and its hold repair route-17; the third and fourth passes (route-18, route-19, the flow of 02c6055); and a fifth and a sixth pass that change only the cells their misses name (route-20 and route-21, the flow of d547407). Every ECO pass after the first routes only the nets that it rebuilds, with every other wire kept. The flow finishes from the sixth pass by default (`ECO ?= 6`) from the commit that records signoff-14. route-17's stages were run with the committed scripts by hand, outside make, and the passes after it by make, in a build folder that held the earlier stages, not from an empty one. `ECO=1` finishes route-17 (signoff-9), `ECO=0` route-13 (signoff-5), and `ECO=2` to `ECO=5` the other passes (route-16 set aside; route-18, route-19 and route-20 signed off as signoff-10, signoff-12 and signoff-13). Every row that cites a run before route-21 was not measured again. Each row names its run; `runs/` holds the records (`runs/21_rebuild.rst` for a rebuild from an empty build folder and the ECO's extraction against the sign-off's, `runs/20_eco_pass7.rst` for the seventh pass, route-22, which the table does not yet take as the result, `runs/19_eco_pass5.rst` for the fifth and sixth passes, `runs/18_eco_pass3.rst` for the third and fourth, `runs/17_eco_pass2.rst` for route-15, the second pass and route-17, `runs/16_eco_spef.rst` for the ECO stage) and the run table.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | not met: setup -2.077 ns on 95 endpoints (TNS -45.37 ns; route-17: -1.916 ns on 250, TNS -145.8 ns); the worst path runs from the receive FIFO's `read_index` over a 0.749 pF net that the third ECO pass built into `uplink0.ingress.end_word[19]`, the others into `down_data0`, the clock gates and, over long wires, `remap.drain_pending` | signoff-14, signoff-9 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | met: no cfg, uplink or up_tx path and no bounded crossing among sign-off's misses | signoff-14 |
| Hold | 50 ps uncertainty, every corner | met at every corner in both modes (route-20: -0.068 ns at tt_025C_1v80 on 3 endpoints; route-13: -0.332 ns typical, -0.244 ns slow, -0.189 ns fast) | signoff-14 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each, no unknown output | 40 stops at 20 named points per uplink pass in four states on the RTL, on `1_synth.v` and on route-21's `final.v` | `make restart`, `make restart-netlist`, route-21 |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 by the sign-off's check; of its two survivors, 21 is proved equivalent by induction and 109 is caught by a unit bench of `uplink_tx` that starves the transmit FIFO inside a frame (`make mutant-proofs`) | mutants check, `make mutant-proofs` |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,168 cells synthesized; 81,768 after the tree and repair; 116,594 with 28,315 antenna diodes | synth, cts-12, grt-14 |
| Starting utilization, outline | 47%, 3:2, die area 6.85 to 6.86 mm2 | 46.69%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um (6.858 mm2); 54.38% at the end | floorplan report, `make utilization` on route-21 |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops, each ending on a reset flop and reaching `scan_out` through an AND with `scan_en`; all 24 shift on place-19 (`scripts/scan_shift.sh`) | place-19 |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met: core 6.309 to 9.642 ns at ss_100C_1v60 (3.333 ns of skew; route-17: 3.282), other clocks 6.6 to 8.8 ns, scan 8.855 to 12.457 ns (`scripts/clock_report.tcl`) | route-21 |
| Clock slew | 150 ps at registers' clock pins, tt_025C_1v80 | not met: 175.2 ps on 4 of 17,867 pins at tt_025C_1v80, worst `down_data1[51]`, on the nets of the two clock buffers that the fifth ECO pass added (route-17: passes after the first pass sized up one `clkbuf_8` leaf driver; route-13: 156.6 ps on 16 pins) | signoff-14 |
| Clock port skew | port registers within 0.5 ns of the mean (core, with macros) | not met: 0.545 ns at ss_100C_1v60 (2 of 256 core port registers outside, worst `downstream.queue_tail[0]`); passes at tt_025C_1v80 and ff_n40C_1v95 (route-17: 0.898 ns with 6 outside, and 0.572 ns at tt_025C_1v80) | signoff-14 |
| Handshake skew | fields within the bound derived from the synchronizer's latency (20.3 to 20.5 ns command, 43.4 to 43.9 ns response, by corner) | 1.482 and 1.947 ns of data spread at ss_100C_1v60; pass at all three corners, and the check fails on its two bad cases | route-21 |
| Reset release | recovery and removal at every corner, release within one period | pass at all three corners: all 8,550 asynchronously reset flops in 24 groups, none left out; core release 9.052 ns against 12.0 at ss_100C_1v60, recovery +2.146 ns, removal +1.271 ns | route-21 |
| Idle power | within 15% of full load | not met: 24.0% (23.807 against 99.121 mW, typical corner) | route-21 |
| Static IR drop, power | 3% a rail; the workload's power | pass; 143.35 mW | signoff-14 |
| Routing | met1 to met4, no violation | global route overflow 135 (grt-13); the ECO's reroutes clean, 0 router markers; sign-off's drc, routing and LVS checks pass; no net over the antenna rule (route-17: 56; route-13: 314); 245 slew pins over their limit at ss_100C_1v60, 190 at tt_025C_1v80 and 47 at ff_n40C_1v95, 1 pin over capacitance by 1.7 fF (route-17: 1,095, 32 and none, no capacitance pin) | grt-13, route-21, signoff-14 |
| Hand-off views | GDS, LEF, netlists, SDC, Liberty and SPEF at three corners, with their check | `make handoff` writes every view, its check passes (timing model within 0.0 ps for setup and hold and 15.4 ps for clock to output) and fails on its three bad views | route-21 |
| Sign-off | SIGNOFF PASS at every corner | not signed off: `SIGNOFF FAIL npv_gateway (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record`. The antenna check failed only on its pending row, under which nothing failed any more; the row is removed in the commit that records signoff-14, and the antenna check run again alone on the same database then passed (`--only antenna`, signoff-14b). Every other miss is on the pending list | signoff-14, signoff-14b |

## What is closed and what is open

The design is **not signed off**. Every miss stands in `signoff/pending` with its figure, its attempts and what limits it. The figures below come from the commit that records signoff-14 (route-21, `ECO=6`).

A seventh ECO pass (`ECO=7`, route-22, `runs/20_eco_pass7.rst`) has been judged only by a run of the sign-off's parasitics, corners, slack, clocks, electrical and antenna checks (signoff-15, `--only`, so no sign-off); its drc, routing, LVS, power, IR and the other checks have not run on it, so the flow's default stays `ECO ?= 6` and the figures above stay route-21's. The pass puts repeaters along the long nets that the third and fourth passes laid around kept wiring, shifts the clocks of the gates and registers at the ends of the failing setup paths within the slack and hold that their other paths leave (useful skew, by pad buffers ahead of the gates), pads early core port registers and gives register clock pins over the clock slew limit a short wire. On route-22, signoff-15 reads: setup -1.4195 ns on 29 endpoints (TNS -9.62 ns) against route-21's -2.077 ns on 95 (TNS -45.37 ns); slew pins over 36, 30 and 0 at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 against 245, 190 and 47, and no capacitance pin; the antenna check passes; but hold, which route-21 meets, misses by 42.5 ps at tt_025C_1v80 and 16.5 ps at ff_n40C_1v95 on two scan inputs (`down_data1[6]` and `[8]`), which the pass's own extraction read at +30 ps; register clock slew at tt_025C_1v80 passes, while core port skew misses by more (0.6626 ns at ss_100C_1v60, `down_data1[0]` late, padded on an estimate). Electrical passes 15 of 19 items against 11, slack 37 of 42 against 41, clocks 21 of 22 against 19.

An eighth pass (`ECO=8`, on route-22) is in the flow but has not run: its extraction takes the kit's cut resistances, it hangs core port registers far from their clock's mean on another net of the clock, takes out the clock pads left idle, sizes up drivers of nets over their slew or capacitance limit and repairs hold with 0.05 ns of margin (`flow/stages.mk`). The reason for its extraction (`runs/21_rebuild.rst`): every earlier pass extracted with the vias at nearly zero ohms (the platform's kilohm figures written as ohms in a session without Liberty), and on route-13 that extraction reads setup 0.09 ns better and clock arrivals up to 0.054 ns earlier than the sign-off's, while the same script with the kit's cut resistances writes the sign-off's SPEF byte for byte.

A rebuild from an empty build folder on a new machine (rebuild-1, `runs/21_rebuild.rst`) reproduced every recorded figure it reached: place-21, cts-12, grt-13, grt-14, route-13 and the first ECO pass's sessions. It went on through the first pass's reroute (route-15: no marker, 56 antenna nets after its round, as recorded) and hold repair (route-17) and was stopped at the third pass; it had not reached route-21, so the build of the figures above from an empty folder is still not shown end to end. CI (`.ci/run`, empty HOME) passed on this machine at the commit that adds the eighth pass's bound.

Closed in this pass (`runs/19_eco_pass5.rst`):
- Antennas: no net breaks a rule on route-21 (route-17: 56). A fifth ECO pass sized up the gate of route-19's last antenna net, and a sixth gave the SRAM input of the last one after it a `buf_8` beside the pin, since the SRAM views give each input 0.06 um2 of gate area and no number of diodes mends a long wire into one.
- Core port skew at tt_025C_1v80 (route-17: 0.572 ns), by hanging port registers on other nets of their clock.
- Hold stays met at every corner in both modes; route-20, the fifth pass alone, had missed it by 68 ps at tt_025C_1v80.

Gained but not closed: setup TNS -45.37 ns on 95 endpoints against route-17's -145.8 ns on 250 (worst -2.077 ns against -1.916 ns), slew misses 245 pins at ss_100C_1v60 against 1,095, core port skew 0.545 ns at ss_100C_1v60 against 0.898 ns.

Lost against route-17, which passed them: register clock slew at tt_025C_1v80 (175.2 ps against 150 on 4 pins, the two clock buffers that the fifth pass added for the `down_data1` chain heads, each about 500 um from its register), slew at ff_n40C_1v95 (47 pins, from the third and fourth passes' detoured long nets) and capacitance on one pin (`ingress.skid_half`, 367 fF against 365.3). route-21 is taken as the result because it passes a check that route-17 fails (antenna) and misses setup, slew and port skew by less; route-17 stays buildable with `ECO=1`.

Closed in earlier passes: hold at every corner (route-17); route-13 and signoff-5 (every failing check on the pending list, with drc, routing, LVS, gatesim, crossings, power and IR drop passing); port buffers on the scan outputs; slew repair at global route with the case analysis lifted and 20% margins; mutant 21 proved equivalent and mutant 109 caught by a unit bench of `uplink_tx` (`make mutant-proofs`, in CI; the sign-off's own mutants check still lists both as survivors, since the gateway bench cannot reach 109's state at the specified clocks); the specification matched to the built floorplan, with a keep-out check; the reset report, utilization, handshake skew, the restart run on `final.v` and `make handoff`. Before that: scan outputs low in functional mode, npc.2 padding and one tie cell a load, local clock buffers, setup repair at global route without buffer removal and every corner loaded.

Open:
- Setup -2.077 ns on 95 endpoints (route-21). Six ECO passes have not closed it (each in `signoff/pending` with its figure). The worst path crosses a net that the third pass built and its route laid around kept wiring (0.749 pF over 1.67 mm); the others are the receive FIFO read path of each uplink, where one `read_index` selects among 48 rows through several buffer levels into `down_data0` and the clock gates that load it, and the remap controller's long wires into `drain_pending`. A pass that repairs setup times the nets it builds by placement estimate, which is short on long nets, so each pass's worst path is a long net that the pass before it built. What is left is RTL and placement work.
- Slew (245, 190 and 47 pins) and one capacitance pin: 19 of the drivers of the slew nets are already the largest of their family, most of them repair buffers on long detoured nets.
- Clocks: core port skew 0.545 ns at ss_100C_1v60 (2 registers, worst `downstream.queue_tail[0]`, early), and register clock slew at tt_025C_1v80 on the fifth pass's two clock buffers.
- Insertion and skew targets (core 6.309 to 9.642 ns at the slow corner against 3.5 and 0.6 ns) and idle power (24.0% against 15%).
- Every project report named in the table ran on route-21: the clock report, reset report, handshake skew, utilization, idle power, the restart run on `final.v` and `make handoff`.
- Logic in six soft blockages (59 cells, `check-keepout`), and the design review's FR-2 and FR-3 (port registers behind their pins, the west strip's track budget). FR-4's insertion budget is derived again from the placed pins (`make clock-reach`, specification, Clock insertion); the tree as built does not meet it (above). Release 1.0 is not cut.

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
| `make -C flow check-keepout` | logic cells inside the soft blockages of the placed design (open: fails on place-21); CI runs its failing case |
| `make -C flow handshake-skew` | skew of the cfg and core handshake fields at three corners, with two failing cases |
| `make signoff` | the whole flow to GDS (with six passes of the timing ECO, `ECO ?= 6`), every script above, the clock, reset and handshake reports, and the full sign-off run. Not timed end to end: from an empty build folder, rebuild-1 took 3.5 hours to the end of the first pass's sessions (placement 8 minutes, the tree 19, global route and repair 54, detailed route 99, at up to twelve threads); with the later stages' recorded times (the first pass's reroute 2.2 hours, the later passes about 4 hours at six and eight threads, the sign-off run about an hour at eight) the whole command takes 12 hours or more (`runs/21_rebuild.rst`) |

`build/` holds every result. It is not committed and can be a link to a cache folder.
